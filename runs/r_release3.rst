.. ===========================================================================
.. r_release3.rst : run R17, the release run of release 1.0
.. ===========================================================================

=============================================
Run R17: the release run of release 1.0
=============================================

Run R17 is ``make signoff`` on a clean clone of commit 56dacc0 (main),
whose build folder began empty, so that every stage of both levels was
built from the committed files. The two ``signoff run --release`` runs
were started beside it: the partition's once the partition's sign-off had
passed, the top's once the top's layout had passed, each at a lower
priority and in an output folder of its own.

Repeatability
=============

The flow pins its thread counts (four threads for most stages, eight for
the detailed route of both levels and the top's ECO), so its stages
repeat. Run R17 was compared with the build folder of run R16, whose
partition is run R12's build from an empty folder (commit 16b8366; the
partition's inputs are unchanged by content since) and whose top reached
its stages through runs R12 to R16:

- partition: the final netlist (6_final.v), the Liberty views at SS, TT
  and FF and the LEF have the same checksums;
- top: every stage report and database from synthesis to 6_final.odb,
  and the final netlist, have the same checksums, and so has the layout
  picture;
- GDS of both levels: the same records, one by one, except the time
  stamps of the library and structure headers (a record-level comparison
  of the two streams).

So run R17 repeats run R16 stage by stage, and its figures are run R16's.

Layout
======

Stage times (the .time file of each stage; the partition's from the
stamps of its databases):

.. code-block:: text

   partition (start 17:30:07, lane_layout 6,503 s)
   synthesis, floorplan        145 s
   power grid                   10 s
   global placement            808 s
   detailed placement          220 s
   clock tree                  284 s
   global route              1,403 s
   shift-mode repair           379 s
   detailed route            2,737 s
   route repair                134 s
   final, GDS, views, image    383 s

   top (start 19:18:30, top_layout 10,018 s)
   synthesis, floorplan         83 s
   power grid                   74 s
   global placement            210 s
   detailed placement          460 s
   4_1_trunk                    46 s
   4_2_tree                    875 s
   4_cts                       229 s
   4_3_tune                    487 s
   5_1_grt                   1,895 s
   5_1_shift                   159 s
   5_2_route                 2,963 s
   5_3_repair                   74 s
   5_4_eco                   1,893 s   trunk trims judged on the routed
                                       extraction, hold and slew buffers
   5_5_swap                     78 s   setup swaps in 8 rounds; hold: 47
                                       endpoints under 3 ps, 46 swaps,
                                       then 3 endpoints left, 0 swaps
   6_final                     155 s   trunk spread 11.4 ps at SS, 7.1 ps
                                       at FF; block skew 84.0 ps at SS;
                                       largest insertion 567.7 ps
   GDS, image                  ~170 s

Results
=======

.. code-block:: text

   PASS  bench_counters (706 s)
   PASS  lane_layout (6503 s)
   PASS  lane_signoff (1235 s)
   PASS  top_layout (10018 s)
   PASS  top_signoff (4043 s)
   PASS  floorplan_check (21 s)
   PASS  design_report (8 s)
   PASS  pin_report (8 s)
   FAIL  scan_shift (509 s)
   PASS  clock_report (779 s)
   PASS  boundary_paths (982 s)
   PASS  reset_four_state (634 s)
   PASS  handoff (185 s)
   PASS  flat_timing (1451 s)
   SIGNOFF PASS kkr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS detmold_kkr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   13 passed, 1 failed

The whole run took 6 h 7 min (17:30 to 23:37).

The scan shift step failed before it simulated. Its partition part passed
(five chains in Icarus); the top's Verilator build, which builds the
partition once as a hierarchical block and links it eight times, failed
at the link on the partition's symbols (undefined reference to
``kkr_lane_protectlib_seq_update`` and two more). The partition's library
libkkr_lane.a was 8 bytes, an empty archive, with the same time stamp
(23:21:51) as the partition's last object file. With two jobs, the top's
own build had started while the partition's library was still compiling,
and make's pattern rule for archives made an empty libkkr_lane.a for it.
In every earlier run that reached this step, the library was complete by
then. The chain trace of the same step (45 chains, 0 failures) had run.

Fix (commit 95a6a2f, scripts/sim/scan_shift.sh): the hierarchical build
runs one job at a time, so that the partition's library is complete before
the top is built. ``make scan-sim`` at commit 95a6a2f, on run R17's build
folder (the same databases and netlists), then gave:

.. code-block:: text

   trace chains 5, failures 0
   SCAN SHIFT PASS  5 chains, 1924 cycles
   SCAN SHIFT PASS  lane_6_final, 5 chains, 237 s
   trace chains 45, failures 0
   SCAN SHIFT PASS  45 chains, 1924 cycles
   SCAN SHIFT PASS  top_6_final, 45 chains, 273 s
   (make scan-sim, 8 min 32 s)

So the step that failed in run R17 passed only in this rerun with the
fixed script; the full ``make signoff`` was not repeated at commit
95a6a2f, since it takes six hours.

``signoff run --release``:

.. code-block:: text

   SIGNOFF PASS kkr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   (started 19:39:25 after the partition's sign-off, 20 min 54 s)
   SIGNOFF PASS detmold_kkr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (started 22:05:50 after the top's layout, beside the top's sign-off, 67 min 30 s)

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

Every figure of both report.json files equals run R16's, except the
function check's simulation time.

The own checks (runs/reports, all of run R17):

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
  better than flat and the scan inputs 7.6 ps better;
- the pin report lists the same pins as run R16's, line for line;
- the four-state reset simulation (10 cases), the floorplan check and
  ``make handoff`` (25 views and their checksums) pass;
- the scan shift simulation failed at its build, as described above, and
  passed in the rerun with the fixed script.

Each committed report (runs/reports) is the same as run R16's, apart from
the header line that names the run.

Weaknesses that stand
=====================

- Functional hold at FF is +1.8 ps at the top. The hold swaps of the last
  stage left three endpoints under their own 3 ps margin without a swap
  on them.
- The partition's views read hold on its outputs up to 21 ps better than
  flat timing, because its clock wires are lumped into pin capacitance;
  the top's ECO keeps 35 ps of hold margin on such paths instead of a view
  that models the clock wires.
- The SRAM views are typical only and derated by 10%.
- The scan shift simulation of the release run itself failed at its
  build; it passed in a rerun on the same build with the fixed script
  (commit 95a6a2f), not in a full ``make signoff`` at that commit.
- The run takes about six hours from an empty folder; the partition's
  layout alone took 1 h 48 min (6,503 s) and the top's 2 h 47 min (10,018 s).
