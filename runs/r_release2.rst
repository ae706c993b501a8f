.. ===========================================================================
.. r_release2.rst : runs R14 and R15 (the trunk judged on extracted wires)
.. ===========================================================================

=============================================================
Runs R14 and R15: the trunk judged on extracted wires
=============================================================

The cause of run R13's trunk spread
===================================

Run R13's clock report failed at SS on the trunk spread (29.4 ps against
25 ps; runs/r_release1.rst). Its final database and extraction were read
again, arrival by arrival along the trunk, with the flow's own corner
setup (6_final.odb and 6_final.spef of run R13, functional constraints):

.. code-block:: text

   pin                       SS (ps)   FF (ps)
   trunk_stem/Y               71.8      36.9
   trunk_west/Y              143.2      89.9
   trunk_east/Y              146.4      91.9
   trunk_lane01/Y            180.1     113.9
   trunk_lane23/Y            180.9     114.5
   trunk_lane45/Y            182.8     116.1
   trunk_lane67/Y            182.7     115.7
   trunk_trim_1/Y to _4/Y    210.8 to 212.2
   gates of partitions 0-3   183.6 to 186.0
   gates of partitions 4-7   210.9 to 212.3

So the trunk itself was balanced to 2.7 ps at its pair buffers. The whole
spread came from the four trim buffers (BUFx2, 26 ps at SS each) ahead of
the gates of partitions 4 to 7. The tune stage (flow/top/clock_tune.tcl)
had put them there on the routes of its own global route, where those
gates read 203 ps against 234 ps for partitions 0 to 3. The global route
stage then routed every net again (commit f899783), and its routes, which
detailed routing follows, no longer delayed the west half. Run R11 had
kept the tune stage's routes through an incremental route, and its 44
trim buffers then matched its routed trunk. The stem itself runs on other
layers on its two sides (west: 73 µm of M6 and 29 µm of M4; east: 39 µm
of M6 and 72 µm of M4, from the final DEF), which the extraction reads as
3 ps.

Fix (commit 6ceec58): eco_func_hold.tcl judges the trims again on the
extraction of the routed database, before it lists the functional hold
pins (flow/top/trunk_correct.tcl). A gate more than 15 ps after the
earliest trunk endpoint loses the trim buffer ahead of it; a gate more
than 15 ps before the latest one gets one; removals and additions never
share a round. It writes its edits, and eco.tcl makes the same edits
first and routes their nets again with the rest. On run R13's routed
database the procedure removed the four trims in one round, and the
spread went from 31.5 ps to 5.1 ps at SS on that extraction.

Run R14
=======

Run R14 is ``make signoff`` at commit 6ceec58 in the clone of runs R12
and R13, with its build folder kept. The partition reran from its route
repair stage, whose threshold swap script had changed (commit bd81f6a
added a procedure that the partition does not call), and its views came
out unchanged. The top reran from its ECO stage.

.. code-block:: text

   PASS  bench_counters (14 s)
   PASS  lane_layout (515 s)
   PASS  lane_signoff (1244 s)      SIGNOFF PASS kkr_lane: 26 passed
   PASS  top_layout (3017 s)

The ECO removed the four trims as listed, inserted 71 functional and 207
shift hold buffers and 4 slew buffers, and routed 262 nets again to 0
markers. On the final database's own extraction (6_final_clock.rpt) the
trunk spread was 11.3 ps at SS and 7.0 ps at FF.

The flow's final report then showed one setup miss at SS, −31.0 ps (TNS
the same), at ``u_lane_status.lane_gate_enable[0]/D``, with 380.4 ps of
slew there against the 320 ps limit. That register stands beside
partition 0's gate at x = 29 µm, and its enable logic ends in a BUFx10
(wire2484) at x = 217 µm. The ECO's slew repair had put its BUFx4f beside
that driver, so the weaker buffer drove the whole 190 µm wire (47.1 fF on
the ECO's extraction, against 34.1 fF in the same repair run on run R13's
database, where the path met setup). The top's sign-off was stopped,
since its slack and electrical groups could only fail on it.

Fix (commit 801355b): once a pin is more than 40 µm from its driver, the
slew buffer stands halfway between them, so that each drives half of the
wire.

Run R15
=======

Run R15 is ``make signoff`` at commit 801355b in the same clone, with its
build folder kept; the top reran from its ECO stage.

.. code-block:: text

   PASS  lane_layout (0 s)
   PASS  bench_counters (14 s)
   PASS  lane_signoff (1329 s)
   PASS  top_layout (2855 s)

``signoff run --release`` on the partition, started once its sign-off
had ended, gave SIGNOFF PASS kkr_lane: 27 passed (24 min 15 s).

The ECO made the same trunk edits and hold buffers as in run R14 and put
its four slew buffers halfway (104.7, 204.9, 187.9 and 86.3 µm from their
drivers), and routed 262 nets again to 0 markers. On the final database's
extraction the setup miss was gone (setup +5.6 ps at SS) and the trunk
spread was 11.6 ps, but functional hold at FF read −10.8 ps, with 82
endpoints under 3 ps after the hold swaps, all at u_err_input.e1_radial
(run R14: +1.8 ps at the same registers). One of the four slew buffers
sat on a clock net: top_north_tree_clk, 205 µm from top_north_driver in
the south strip to the top_north tree's first buffer. Halfway along it,
the buffer brought that tree 13 ps earlier (top flops from 483.8 ps at
the earliest in run R14 to 470.9 ps), after the ECO's hold rounds had
been judged on the old arrival. The top's sign-off and its ``--release``
run were stopped.

Fix (commit 5a9f8e2): a clock net's slew buffer stays beside its
driver, as in runs R13 and R14, whose clock arrivals the hold rounds
had judged; the midpoint holds for signal nets only.

Run R16
=======

Run R16 is ``make signoff`` at commit 5a9f8e2 in the same clone, with its
build folder kept. The partition's layout found every input unchanged;
the top reran from its ECO stage.

Layout
------

The top's stages that ran, with their times and their own timing
estimates on the flow's extraction:

.. code-block:: text

   stage        time     result
   5_4_eco      2,267 s  trunk: the four trims removed (spread 31.5 -> 5.1 ps
                         at SS on the routed extraction); 2 clock buffers,
                         71 functional and 207 shift hold buffers (rounds of
                         116, 54, 32 and 5), 4 slew buffers (three halfway
                         along signal nets, one beside top_north_driver on
                         its clock net); 262 nets routed again, 0 markers
   5_5_swap        77 s  49 setup swaps, 46 hold swaps; setup +10.5 ps at
                         SS, hold +1.8 ps at FF, +6.0 ps in shift mode
   6_final        147 s  trunk spread 11.4 ps at SS, 7.1 ps at FF; block
                         skew 84.0 ps at SS; largest insertion 567.7 ps

Results
-------

.. code-block:: text

   PASS  lane_layout (0 s)
   PASS  bench_counters (13 s)
   PASS  lane_signoff (1330 s)
   PASS  top_layout (2742 s)
   PASS  top_signoff (3428 s)
   PASS  floorplan_check (14 s)
   PASS  design_report (6 s)
   PASS  pin_report (6 s)
   PASS  scan_shift (399 s)
   PASS  clock_report (598 s)
   PASS  boundary_paths (782 s)
   PASS  reset_four_state (512 s)
   PASS  handoff (181 s)
   PASS  flat_timing (1160 s)
   SIGNOFF PASS kkr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS detmold_kkr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   14 passed, 0 failed

``signoff run --release`` on the top, started once the top's layout had
passed and run beside its sign-off at a lower priority, gave SIGNOFF PASS
detmold_kkr: 30 passed (56 min 49 s). The partition's ``--release`` run
of run R15 judged the same partition database (SIGNOFF PASS kkr_lane: 27
passed).

The sign-off figures (report.json of each level):

.. code-block:: text

   figure                          kkr_lane             detmold_kkr
   setup, func, SS                 +10.1 ps             +9.8 ps
   hold, func, FF                  +21.9 ps             +1.8 ps
   hold, shift, SS / FF            +32.9 / +11.9 ps     +9.6 / +1.8 ps
   IR drop, worst rail             0.25%                2.13% (14.9 mV)
   power at TT                     24.46 mW             331.35 mW
   cell area                       6,875.4 µm²          3,998.3 µm² (top cells)
   placed cells                    53,700               28,948
   DRC markers judged              0                    0

The own checks (runs/reports, all of run R16):

- flat timing across both levels: setup +9.8 ps at SS (func), +401.6 ps
  (shift); hold +1.8 ps at FF in both modes, at
  u_err_input.e1_radial[28]/D, the same endpoint and figure as the top's
  sign-off;
- clock report at SS: trunk spread 10.8 ps (ten endpoints, 168.0 to
  178.8 ps), insertion 529.3 ps at flops and 523.9 ps at SRAM pins, block
  skew 80.3 ps, worst partition skew 46.8 ps, gating worst setup 338.2 ps
  and hold 365.5 ps, lane_clk 184.7 ps with 18.9 ps of skew; at FF every
  item passes, trunk spread 6.8 ps;
- design report: SLVT 9.9% partition, 8.5% top, 9.8% block; IR 2.263% VDD
  and 2.380% VSS over both levels;
- boundary comparison: for setup at SS the views read the partition's
  word_ok outputs 62.7 ps worse than flat and the scan outputs 6.8 ps
  worse; for hold at FF they read the raw_data outputs up to 21.1 ps
  better than flat and the scan inputs 7.6 ps better, the partition's
  lumped clock wires as in runs R11 and R13;
- the pin report is the same as run R11's, line for line;
- scan shift through all 45 chains, the four-state reset simulation (10
  cases), the floorplan check and ``make handoff`` (25 views and their
  checksums) pass.

The trunk spread at SS went from 29.4 ps (run R13) to 10.8 ps; the ECO
route added about 8 ps on the side of partitions 4 to 7 (5.1 ps on the
routed extraction before the ECO, 11.4 ps on the final one), where the
four gates' clock pins were routed again.

Weaknesses that stand:

- functional hold at FF is +1.8 ps, and the hold swaps of the last stage
  left three endpoints under their 3 ps margin without a swap on them
  (its log: "3 endpoints under 3 ps, 0 swaps, 0 cells without setup
  room");
- the partition's views read hold on its outputs up to 21 ps better than
  flat timing; the top's ECO keeps 35 ps of hold margin on such paths
  instead of a view that models the clock wires;
- the run continued a build folder, so it is not the release run; run
  R17 (runs/r_release3.rst) is the release run, from an empty build folder.
