.. ===========================================================================
.. p_lane_placement.rst : partition placement and linearizer timing
.. ===========================================================================

=============================================
Runs P1 and P2: placement of kkr_lane
=============================================

Run P1 placed the 15-tap partition (floorplan at 58%, scan swapped and
stitched, timing-driven global placement, repair, detailed placement). The
linearizer missed badly:

.. code-block:: text

   worst slack max -453.61
   u_linearizer.intensity[24]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)  854.49 1308.10 -453.61 (VIOLATED)
   u_linearizer.partial_sum[350]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.74 1319.54 -429.79 (VIOLATED)

The P1 to P2 cycle held the cube of x, its Booth digit lookup and the
coefficient partial products, and the P2 to P3 cycle the 37-bit final add.
The RTL was reworked in steps: carry-save rows in P2 and a Sklansky adder in
P3, then the Booth digit codes of x, x² and x³ looked up from the FIFO read
word and registered at P1. The coefficient stays sampled in the same cycle,
so nothing changes at the ports, and the testbench passes all eleven runs.

Run P2 is the 11-tap partition with that linearizer, placed by the flow of
flow/lane (4 threads, fixed seed). It reports, with the current constraints:

.. code-block:: text

   worst slack max -26.35
   tns max -1362.89
   u_linearizer.partial_sum[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.56  902.15  -12.59 (VIOLATED)
   u_lane_rx.capture_data[10]$_DFF_N_/D (SDFLx1_ASAP7_75t_L)    413.68  440.02  -26.35 (VIOLATED)

The figures before and after are listed below.

.. table:: Partition placement

   ============================  ===========  ==========
   Figure                        P1           P2
   ============================  ===========  ==========
   WNS, core_clk (ps)            −453.6       −12.6
   WNS, lane_clk (ps)            n/a          −26.4
   TNS (ns)                      −182.5       −1.36
   Cells placed                  n/a          46,389
   Utilization placed            n/a          62.2%
   SLVT share                    8%           8.9%
   Longest scan chain            740          900
   ============================  ===========  ==========

The converter capture paths are timed from the lane_clk pin with an ideal
clock. The plan counts on the lane tree (at least 150 ps) to move the falling
edge into the data window, so these misses are expected to close once the
tree is built, and are checked again then. The scan input of the lane chain
first read −230 ps, because the chain starts on the falling-edge capture flops
and its input was launched on the rising edge; the functional-mode budget now
launches it on the falling edge.

Not checked in these runs: hold, slew after the tree, and the shift mode's
placed timing. The placement picture is runs/kkr_lane_placed.png.

The checks that ``make lane-gpl`` makes on the globally placed partition
(flow/lane/check.tcl, both modes) were each seen to fail once on a spoiled
input, listed below. The spoiled inputs were made by hand outside the
repository.

.. table:: Flow checks on spoiled inputs

   ======================================================  ==============================================
   Spoiled input                                           Result
   ======================================================  ==============================================
   SDC plus a false path from a port that does not exist   fails: 2 SDC warnings (STA-0366, STA-0471)
   fld_data removed from the output-delay list             fails: 128 unconstrained endpoints
   an SRAM instance added at x = −5 µm                     fails: macro outside the core, supply off grid
   one cell's VDD disconnected                             fails: pin not on VDD
   ======================================================  ==============================================

The floorplan check (scripts/check_floorplan.tcl) runs in CI on the placed
partition and on a copy spoiled by tests/cases/floorplan_bad.tcl (an overlap
pin moved to the north edge on M5, routing allowed to M7, a lane flop at the
head of a core chain), where it must report exactly those three failures.
