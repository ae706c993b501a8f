.. ===========================================================================
.. r_release1.rst : runs R12 and R13 (make signoff from a clean checkout)
.. ===========================================================================

=============================================================
Runs R12 and R13: make signoff from a clean checkout
=============================================================

Run R12
=======

Run R12 is ``make signoff`` on a fresh clone of commit 16b8366 with an
empty build folder, started as the release 1.0 run. It rebuilt the
partition from the RTL and stopped in the top's global route stage.

.. code-block:: text

   PASS  bench_counters (680 s)
   PASS  lane_layout (7400 s)
   PASS  lane_signoff (1351 s)
   FAIL  top_layout (4049 s)

The partition's sign-off gave SIGNOFF PASS kkr_lane: 25 passed (setup
+10.1 ps, hold +11.9 ps, 6,875.4 µm², 24.46 mW). ``lock`` and ``record``
were N/A in that run only because the clone lay where the locked limits
could not be found; ``signoff run --release`` on the same partition
database, with the limits in reach, then gave SIGNOFF PASS kkr_lane: 27
passed (lock and record among them). The partition's Liberty views differ
from those of run R7's clean build by at most a few fs per arc, and its
LEF is the same to the byte.

The top's global route stage (flow/top/global_route.tcl) reached no
overflow in its first route after nine extra iterations. Its hold repair
then found 194 endpoints short of hold (worst −39.6 ps, at
``u_coef.coef_broadcast[247]/SI``) and inserted 213 hold buffers, mostly
at the scan inputs of the south strip's coefficient registers and of the
history registers in the spine. The incremental route of the moved nets
then stopped the stage:

.. code-block:: text

   [INFO RSZ-0032] Inserted 213 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run R9's global route, with the same top flow and nearly the same
partition views, had inserted 90 hold buffers at 81 endpoints. The top's
placement is timing-driven and read the partition's new views, so its
result differs, and the margin of the incremental route was too small.
The stage now legalizes the repairs' buffers and routes every net again
(commit f899783), since a full route can rip up the old nets around the
new cells; the shift-mode hold stage does the same with the same layer
reserves. The top sign-off that scripts/signoff.sh started after the
failed layout was stopped; it had no final database to judge.

Run R13
=======

Run R13 is ``make signoff`` at commit f899783 in the clone of run R12,
with its build folder kept. Every stage whose inputs were unchanged by
content was kept, so the partition and the top up to its clock tuning
are those of run R12's clean build, and the top reran from its global
route stage.

Results
-------

.. code-block:: text

   PASS  lane_layout (1 s)
   PASS  bench_counters (18 s)
   PASS  lane_signoff (1135 s)
   PASS  top_layout (7967 s)
   FAIL  top_signoff
   SIGNOFF PASS kkr_lane: 25 passed
   SIGNOFF FAIL detmold_kkr (not signed off): 28 passed; failed: slack

The partition's sign-off repeated run R12's figures (setup +10.1 ps,
hold +11.9 ps). The top's sign-off passed every group but ``slack``:
setup +10.7 ps at SS, DRC clean (0 GDS differences, the deck on its 207
sampled windows), LVS clean, IR drop 2.061% VDD and 2.131% VSS
(14.9 mV), 331.35 mW at TT, 3,994.3 µm² of cells at the top. ``slack``
failed on hold:

.. code-block:: text

   fail hold/func/FF: -0.003318 ns (at least 0), u_err_input.err_data_q[106]$_DFF_P_/QN
        to u_err_input.e1_radial[35]$_DFF_P_/SI; 7 of 9678 endpoints miss, by 0.009459 ns in all
   fail hold/shift/SS: -0.009833 ns (at least 0), u_reg_file.core_read_data[0]$_SDFFCE_PP0P_/QN
        to u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/D; 4 of 9271 endpoints miss, by 0.03143 ns in all
   fail hold/shift/FF: -0.003318 ns (at least 0), the first path again; 7 of 9271 endpoints miss

The design report of the run passes (SLVT 9.9% partition, 8.5% top,
9.9% block; IR 2.263% VDD and 2.380% VSS over both levels), as do the
floorplan check and the pin report. ``lock`` passed at the top; ``record``
wrote its figures and compared none, as in run R12. ``signoff run
--release`` on the top was started beside the sign-off and stopped, since
the slack group had already failed.

Layout
------

The top's stages of run R13, with their times and their own timing
estimates (flow/top/stage_report.tcl, on global-route estimates before
detailed routing and on the flow's extraction after it):

.. code-block:: text

   stage        time     result
   5_1_grt      1,976 s  first route: no overflow after 9 extra iterations;
                         213 hold buffers; full route again: no overflow
                         after 11 extra iterations; setup -53.5 ps (estimate)
   5_1_shift      163 s  49 shift hold buffers; full route: no overflow
   5_2_route    3,002 s  detailed route to 0 markers
   5_3_repair      86 s  setup +6.7 ps, hold -2.6 ps
   5_4_eco      2,200 s  2 clock buffers, 7 functional and 212 shift hold
                         buffers (rounds of 125, 53, 31 and 3), 4 slew
                         buffers; 219 nets routed again, 0 markers, no
                         DRT-1231
   5_5_swap        83 s  setup +10.7 ps at SS; hold -3.3 ps in functional
                         mode, -9.8 ps in shift mode
   6_final        120 s

Unlike run R11 (hold +3.1 ps and +2.0 ps after the same stage), the ECO
left hold short in both modes, and the top's sign-off judges the same
figures.

- Shift mode: u_reg_port.reg_rdata[0], [10], [8] and [3] at -9.8 to
  -6.4 ps. Their capture clock passes eco_clock_19091, a BUFx4f that the
  ECO's clock-pin slew repair put ahead of the register port's far clock
  pins. Routed, it reads 48.5 ps with 15.4 fF; the ECO session timed its
  new net without wires, so the hold rounds saw these inputs at 15 ps or
  more and buffered them no further.
- Functional mode: four of the top's own u_err_input registers at -0.3
  to -1.5 ps at FF after the routing around the new buffers, against the
  5 ps margin that eco_func_hold.tcl gives the top's own paths.

Changes after run R13
=====================

Both misses come from the ECO's own estimate, not from the design, so
the ECO stages get wider margins and a last hold step on their own
extraction:

- eco.tcl: register inputs whose capture clock passes one of the
  stage's own clock buffers get 30 ps more than the 15 ps margin of the
  shift hold rounds (the buffer's routed delay of run R13, 48.5 ps, less
  what the session saw without its wire, came to at least 25 ps).
- eco_func_hold.tcl: the top's own paths get 10 ps instead of 5.
  u_err_input.e1_radial[35]/SI stood at +9.0 ps before the ECO and at
  −3.3 ps after it, so it is now listed.
- eco_swap.tcl with vt_swap.tcl: after the setup swaps, each cell with
  the low or super-low threshold voltage on a functional path under
  3 ps of hold at FF moves one threshold voltage slower, where the setup
  slack through it at SS keeps 40 ps. A swap keeps the footprint and every
  wire.

The last step was tried on run R13's own swapped database with its own
extraction (a copy, in a folder of its own). Functional hold went from
−3.32 ps to +3.09 ps in three rounds of 29, 1 and 1 swaps, and setup stayed
at +10.74 ps. Shift hold stayed at −9.83 ps, since every cell on those
paths but the launching register is already of the regular threshold
voltage. That miss is the first change's to fix.

All three changes were then run on run R13's routed database before its
ECO (5_3_repair, a copy in a folder of its own, the ECO at 8 threads as
in the flow): eco_func_hold.tcl listed 26 register inputs (7 before),
eco.tcl inserted 2 clock and 233 hold buffers and 4 slew buffers and
routed to 0 markers, and eco_swap.tcl made 49 setup swaps and 34 hold
swaps. On the stage's own extraction, which matched sign-off's hold to
0.1 ps in runs R11 and R13 and its setup within 0.7 ps in run R11, that gave:

.. code-block:: text

   figure                    run R13 (ECO as run)   same database, changed ECO stages
   setup at SS, func         +10.7 ps               +10.5 ps
   hold at FF, func          -3.3 ps                +3.0 ps
   hold in shift mode        -9.8 ps                +6.9 ps

No sign-off of that database has been run; the next clean ``make
signoff`` judges it.

Own checks of run R13
=====================

scripts/signoff.sh ran the own checks after the top's sign-off: the
floorplan check, the design report, the pin report and the scan shift
simulation (45 chains, every chain shifts) pass. The clock report fails
at SS on the trunk:

.. code-block:: text

   FAIL  trunk spread, nine gates           29.1 ps (at most 25), u_gate_adapt 168.0 to u_gate_lane6 197.2 ps
   FAIL  trunk spread, ten endpoints        29.4 ps (at most 25), u_top_clk_buf 167.8 to u_gate_lane6 197.2 ps
   pass  core_clk insertion at flops        539.8 ps (at most 595)
   pass  core_clk skew across the block     91.1 ps (at most 100)

The gates of partitions 0 to 3 see the trunk at 170.1 to 172.3 ps and
those of partitions 4 to 7 at 195.9 to 197.2 ps. The flow's own clock
reports show where it came in: after the global route stage the spread
was 8.1 ps on global-route estimates (226 ps west, 230 ps east). On the
final database's extraction it is 31.5 ps (184 ps west, 211 ps east),
where run R11's final database read 8.3 ps. So the detailed route or the
ECO routed the trunk's west and east branches unequally. Which of the
two it was, and whether the full routes of the global route and shift
hold stages (commit f899783) gave the trunk other guides, was not found
in this session. No stage after the global route checks the trunk; that
is a gap of the flow. The cause was found afterwards, on this run's own
databases (runs/r_release2.rst): the trunk itself was balanced to 3 ps,
and the four trim buffers that the tune stage had put ahead of the gates
of partitions 4 to 7 on its own global route made the spread.

The rest of the clock report passes: at SS the insertion (539.8 ps at
flops, 523.5 ps at SRAM pins), the skew across the block (91.1 ps) and
within the partitions (46.8 ps at most), the nine gating checks (worst
setup 338.6 ps, hold 341.0 ps) and lane_clk (184.7 ps, skew 18.9 ps);
at FF every item, the trunk spread 15.4 ps among them.

The other own checks:

.. code-block:: text

   check              result
   reset-sim          PASS
   boundary-paths     PASS; hold at FF, the views read 20.9 to 21.1 ps optimistic
                      on the worst raw_data outputs, as in run R11
   flat-timing        FAIL: setup +9.9 ps func SS and +401.6 ps shift SS; hold
                      -3.3 ps at FF in both modes (7 endpoints), the top's own miss
   handoff            PASS: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF,
                      and the SDC of both modes, for both levels, with SHA256SUMS
                      (25 files, 197 s)

The run took 228 min 53 s and ended with 11 steps passed and 3 failed
(top_signoff, clock_report, flat_timing). Its partition sign-off, run
again by scripts/signoff.sh, gave SIGNOFF PASS kkr_lane: 26 passed, with
``lock`` among them.
