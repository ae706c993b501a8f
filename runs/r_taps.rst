.. ===========================================================================
.. r_taps.rst : run R11 (make signoff with window taps and the ECO stages)
.. ===========================================================================

======================================================================
Run R11: taps in every window, functional hold and setup after the ECO
======================================================================

Run R11 is ``make signoff`` in the clone of runs R7, R9 and R10, with its
build folder kept. The partition reran from its final stage (the extra
taps) and the top from its route repair, since flow/top/extract.tcl
changed; every stage before those found its inputs unchanged. The
top's ECO routing stopped twice before the third start (below).

What run R10 left
=================

Run R10's top sign-off failed on three groups. Each was read again
before this run:

- ``drc``: 58 markers of ACTIVE.LUP.1, two to a window (one for the
  n-type and one for the p-type transistors) in 29 of the 207 sampled
  windows, spread over the whole die (x = 9 to 439 µm), not in two
  partitions as run R10's record said. Each marker covers its whole
  window of about 10 µm. The rule sizes the transistors' active area by
  30 µm and marks what then touches no bulk contact; judged on a clip of
  about 10 µm, a clip without a tap is marked even where a tap stands
  12 µm away. ``tapcell -distance 25`` leaves taps only at the row ends
  and, in every second row, at 25.164 µm in the partition, so every
  window between x = 25.4 and 46.2 µm of a partition had none.
- ``slack``: −2.8 ps at SS on ``u_err_input.e2_sample[3]`` from the SRAM
  ``u_history.u_ram_b0_c5`` (rdata_out[31]), through an INVx1 and an
  AO21x1 of the regular threshold voltage driving 18.7 fF. The path has
  no ECO buffer; run R10's record blamed one, which was wrong. No
  threshold swap followed the ECO, whose extraction was the one before
  it.
- ``electrical``: ``wire4350/A`` (322.7 ps) is a buffer 121 µm of wire
  away from the partition pin ``u_lane0/head_now[12]`` that drives it
  (33.5 fF of wire), and ``wrap_west_tail_q[0]/SI`` (323.1 ps) is 72 µm
  of wire from the QN of an SDFHx1 in the history.

The partition views' hold optimism at FF (20 ps on the raw_data
outputs) was traced as well; see `Partition views`_.

Changes
=======

Commit d005ef1 and the commits after it:

- flow/common/window_taps.tcl, called by both finish stages before the
  fill: extra taps in every 12th row, one near each multiple of 6 µm,
  then one in each square of 9 µm that still holds logic and no tap (the
  partitions' own taps, read from their final DEF, count at the top). It
  counts the squares without a tap before and after, and the stage stops
  if any is left. doc/plan.rst section 7.9 describes it.
- scripts/keep_if_same.sh and stamps in flow/lane.mk: a partition view is
  replaced only when its content changes. The taps leave the LEF and the
  three Liberty views identical to the byte, so the top's layout was not
  redone for them.
- flow/top/eco_func_hold.tcl, a session ahead of the ECO: lists the
  register inputs under functional hold margin, 35 ps for paths from a
  partition and 5 ps for the top's own, each with at least 80 ps of
  setup at SS.
- flow/top/eco.tcl: buffers those inputs, then shift-mode hold in rounds
  at 15 ps; buffers each pin still over 310 ps of slew beside its
  driver (replacing the resize of run R10); retries detailed routing
  after DRT-1231 with the pin's net cleared.
- flow/top/eco_swap.tcl, stage 5_5_swap: extracts the ECO's database,
  swaps every cell of a functional path under 10 ps of setup at SS one
  threshold voltage faster and the drivers of pins over 310 ps, and
  reads shift mode once more as a report. On run R10's ECO database it
  gave setup −2.84 ps before (the sign-off's −2.8) and +10.4 ps after,
  with hold unchanged (+3.6 ps func FF, +0.4 ps shift SS).
- scripts/budget_reference.tcl: flat timing and the boundary comparison
  count the port budgets from the reference pins of the top's sign-off
  (see `Flat timing`_).

ECO starts
==========

.. code-block:: text

   start  commit   shift margin  hold buffers      router
   1      115fe52  20 ps         96 func + 757     4,340 and 649 markers, then
                                 shift (652, 93,   DRT-1231 on u_coef.coef_broadcast[503]/SI
                                 12 in rounds)     in the third pass
   2      c87819a  15 ps         96 func + 126     1,101 and 180 markers, then
                                 shift             DRT-1231 on the same pin
   3      5ed0636  15 ps         as start 2        pin access computed again first: 1,101
                                                   and 180 markers, DRT-1231 on the same pin;
                                                   the retry cleared only the pin's net
                                                   (without wires); stopped for start 4
   4      58edd07  15 ps         as start 2        DRT-1231 on the same pin, then the wires
                                                   of 90 nets around its register destroyed
                                                   and routed again: 1,383, 185, 137, 1 and
                                                   0 markers

Start 1's margin of 20 ps took 652 register inputs in its first round,
against 104 at 15 ps in run R10, and was dropped. The retry of start 2
did not find the pin, because it dropped the escapes of the name that the
router prints. The flop ``u_coef.coef_broadcast[503]`` has no new cell
within 2 µm after the ECO's legalization (its neighbours are run R10's),
so start 3 computes the pin access of every pin again before routing;
that did not help. Start 4 destroys, as the sign-off command's notes on
closure describe, the wires of the signal nets of every cell within 2 µm
of the pin's register and routes again, and its second routing ended
with no marker. Start 4 ran eco.tcl of commit 58edd07 on the same inputs
in a folder of its own (2,706 s with 8 threads), and its database was
copied into the clone's build folder; make then went on from the next
stage. Each failed start let scripts/signoff.sh go on to the top's
sign-off on the old database; it was stopped each time.

Layout results
==============

Partition, from its final stage: the taps script counted 5,908 squares of
9 µm without a tap before and 0 after 406 extra taps (2 targets found no
free site in seven rows). The LEF and the three Liberty views came out
unchanged (``keep_if_same``). Its sign-off, run twice in this run, gave
``SIGNOFF PASS kkr_lane: 26 passed`` both times, with run R10's figures
(setup +10.2 ps, hold +13.5 ps, 6,875.4 µm², 24.46 mW).

Top, flow reports:

.. code-block:: text

   stage                      figure
   eco_func_hold              96 register inputs listed (95 from the partitions), 0 without
                              setup room
   eco                        2 clock buffers, 96 functional and 126 shift hold buffers
                              (rounds of 103 and 23), 3 slew buffers beside their drivers
   eco_swap, before           setup -2.76 ps SS, hold +3.08 ps FF (functional)
   eco_swap, swaps            73 + 3 cells one threshold voltage faster
   eco_swap, after            setup +10.2 ps SS, +46.2 ps FF; hold +13.9 ps SS, +3.1 ps FF
   eco_swap, shift mode       hold +2.0 ps SS, +3.1 ps FF
   finish, taps               2,250 squares without a tap before, 248 taps in rows and 6 in
                              squares, 0 after

Sign-off
========

The partition's sign-off of this run (scripts/signoff.sh, ``--record``)::

   SIGNOFF PASS kkr_lane: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

The top's first sign-off of this run, from scripts/signoff.sh, was stopped
after its timing groups: ``slack`` and ``electrical`` failed only on
their pending rows ("nothing fails under the pending row ...: remove the
row"). The rows of slack, electrical and drc were then removed (commit
ee58871) and the top's sign-off was run again by hand, ``signoff run
signoff/detmold_kkr.toml --out build/signoff/detmold_kkr --record``::

   SIGNOFF PASS detmold_kkr: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The drc row was removed before the drc group had judged the new GDS, on
the taps script's count; the group then passed (0 markers in the sampled
windows; 271,464 markers of the rules that stock blocks break too, which
it does not judge).

.. code-block:: text

   figure (top sign-off)        run R10               run R11
   setup, func                  -2.8 ps SS            +9.6 ps SS, +58.4 TT, +46.2 FF
   hold, func                   +3.6 ps FF            +13.9 SS, +9.8 TT, +3.1 ps FF
   hold, shift                  +0.4 ps SS            +2.0 ps SS, +9.8 TT, +3.1 FF
   setup, shift                 n/a                   +705.0 ps SS
   drc                          58 (ACTIVE.LUP.1)     0
   lvs, clocks, ir              pass                  pass; IR 2.11% (14.8 mV)
   electrical                   2 pins over 320 ps    pass
   placed cells                 28,464                28,562
   cell area                    3,961 um2             3,968.7 um2
   power                        331.3 mW              331.3 mW

Own checks, run in the clone after the top's sign-off (scripts/signoff.sh
was stopped with the top's first sign-off, so each was started by hand
with make, at commit ee58871):

.. code-block:: text

   check            result
   flat-timing      PASS: setup +9.6 ps func SS (err_data[87] into err_data_q), hold
                    +3.1 ps func FF and shift FF, setup +412.0 ps shift SS
   design-report    PASS: SLVT 9.9% partition, 8.6% top, 9.9% block; IR VDD/VSS
                    0.202/0.250% partition, 2.060/2.110% top, 2.262/2.359% both
   clock-report     FAIL: the SS session passes every item (runs/reports/clock_report_SS.txt);
                    the FF session stopped after reading its constraints, with no item
                    and no message in its log; the cause was not found
   boundary-paths   not finished: its sessions were ended with the shell that ran them
                    (the SS comparison had finished: views and flat within 6.8 to 6.9 ps
                    on the worst scan_out paths)

Flat timing is met for the first time. Setup now reads +9.6 ps flat
against +9.6 ps on the views; hold at FF +3.1 ps both ways, since the
ECO's 35 ps margin covers the view's 20 ps.

Checks completed after the run
==============================

In the session after run R11, on the same databases and sign-off views,
one at a time beside a clean-checkout run (commit 16b8366, whose changes
to the own checks only give each sta session its own scratch folder):

.. code-block:: text

   check                      result
   clock-report               PASS, both sessions (10 min): FF trunk spread 12.3 ps,
                              gating worst setup 571.5 ps and hold 212.9 ps, insertion
                              368.0 ps at flops and 372.8 ps at SRAM pins, block skew
                              61.0 ps, partition skew 39.8 ps, lane_clk 97.5 ps and 5.6 ps
                              (runs/reports/clock_report_FF.txt)
   boundary-paths             PASS (19 min): setup at SS, views and flat agree within
                              6.8 to 7.0 ps on the scan_out[5k+4] outputs and read 29.3 to
                              30.5 ps pessimistic on the scan_in[5k+3] inputs; hold at FF,
                              the views read 20.5 to 20.7 ps optimistic on the raw_data
                              outputs and 7.5 to 7.6 ps on the scan_in[5k+4] inputs
                              (runs/reports/boundary_paths.txt)
   signoff run --release      SIGNOFF PASS kkr_lane: 27 passed (38 min)
   signoff run --release      SIGNOFF PASS detmold_kkr: 30 passed (44 min)

The FF clock session of the run most likely ended for lack of memory:
the kernel log of that night shows sta and openroad sessions killed for
memory while the release runs and a CI run shared the machine. Alone it
completed.

What stays open
===============

- Release 1.0 needs one ``make signoff`` from a clean checkout at the
  release commit. Run R11 reused the build folder of runs R7 to R10 and
  was run in pieces (four ECO starts, the top's sign-off by hand), so it
  is not that run.
- The partition's timing view lumps its clock wires into pin capacitance
  (`Partition views`_); a clock buffer beside each clock pin inside the
  partition would make it exact. Until then the top relies on the ECO's
  35 ps hold margin on paths from the partitions.
- The ECO router's DRT-1231 on u_coef.coef_broadcast[503]/SI was cleared
  by destroying the wires around the pin; why that pin had no access
  point was not found.
- The top's stem route and the trim buffers of clock tuning (run R9's
  record) are unchanged.

Partition views
===============

On run R10's databases the top on the partition's fast view read hold
19.7 to 20.9 ps better than flat timing on all ten worst raw_data
outputs (runs/reports/boundary_paths.txt). The view was first suspected
of carrying the SDC's derates in its arcs; a fast view written without
the derates has the same arcs to the last digit (raw_data[45]: 218.58 ps
at the smallest load in both), so that is not it. The two paths to
``u_history.write_data_q1[381]/D`` at FF, stage by stage:

.. code-block:: text

   stage                                  flat             top, view
   trunk to trunk_trim_8/Y                129.6 ps         129.6 ps
   u_gate_lane7 ICGx5 GCLK                +24.1 (54.7 fF)  +41.9 (55.8 fF)
   wire to the partition's clock pin      inside the next  +3.0
   clock pin to raw_data[45]              +207.9           +207.8 (arc)
   capture clock, CRPR, hold time         365.1            365.1
   slack                                  -3.2 ps          +17.3 ps

The view lumps the partition's internal clock wires into the pin
capacitance of core_clk (24.6 fF) and scan_clk (31.1 fF), both driven by
the partition's clock gate at the top. Flat, the gate drives the same
55 fF through the wires' resistance and reads 24.1 ps; into the lumped
load it reads 41.9 ps. The view thus puts the partition's clock 20.8 ps
late, which is optimistic for hold out of the partition and pessimistic
for setup out of it (run R10: 6.8 to 11.4 ps). A clock buffer beside each
clock pin inside the partition would make the pin load that of one buffer
input and the view exact; that needs a new partition layout and a new
top, and is the next step. Until then the ECO stage buffers functional
hold from the partitions to 35 ps (eco_func_hold.tcl).

Flat timing
===========

The top's constraints count the err_* and fld_* budgets from the register
nearest the mean clock arrival (at_mean_arrival). Flat, the partitions'
registers join that mean and another register is chosen, so the same
budget counted from another time: run R10's flat run read −8.2 ps on 23
err_data inputs that the top's sign-off met. The budgets are the block's
interface and are fixed at the top, so the flat runs now take the top
sign-off's reference pins from its effective constraints for the same
mode and corner (scripts/budget_reference.tcl). On run R10's data flat
setup at SS then read −2.8 ps on the one endpoint that the sign-off
missed (u_err_input.e2_sample[3]), the next ones at +5.6 ps and more, and
flat hold at FF was unchanged (−3.2 ps, the four raw_data paths above).
A missing reference file stops the run (flat-timing-bad).
