.. ===========================================================================
.. r_closure.rst : closure run R2 on both levels
.. ===========================================================================

====================================
Run R2: closure changes, both levels
====================================

Run R2 is ``make signoff`` on a fresh clone of commit 7c0484d with an empty
build folder, brought forward to commit ad570f7 after the partition's global
route. Commit ad570f7 changed only inputs of later stages (the partition's
shift constraints, its bench clock table and the floorplan check), so every
stage that had run was unchanged in content, and make redid the partition
from its shift-mode hold stage on. The run carries the closure changes of
both levels, each aimed at a class of miss found in run R1.

.. table:: Causes found in run R1 and the changes of run R2

   =======================  ===================================================  ==================================================
   Miss in run R1           Cause                                                Change
   =======================  ===================================================  ==================================================
   top setup −135.7 ps,     one broadcast register drove all eight partitions    one register a partition, kept apart in synthesis
   flat setup −429.4 ps     from one INVx11 (1,884 ps slew at the pin)           and placed under the partition's coefficient pins
   views 294 ps optimistic  the partition's setup arcs were written at a sharp   views characterized at the 320 ps slew limit, with
                            input slew, and its pins had no slew limit           max_transition 320 on every input (boundary-paths)
   flat shift hold          scan_clk and core_clk reached the partition's pins   each partition's scan_clk pin driven from its own
   −99.6 ps                 through different top branches (37 to 196 ps apart   gate, 0.15 µm from core_clk; 10 ps of hold
                            at FF)                                               uncertainty for the rest; shift-hold stages
   scan_out[5k+4]           the lane chain's flops lie at the north edge, its    lane-chain ports on the north edge, chain run
   −103.6 ps                ports at the south edge                              north
   top IR 6.48% / 6.57%     each partition strap's current enters at its middle  0.408 µm partition straps, M6 pair centred on the
                            and crossed 1.5 µm of 0.12 µm M5 and two cuts        middle row, denser M7 and M8, wider M9, bump rows
                                                                                 over the whole die (plan, section 8)
   partition slew 344 ps    one BUFx16f drove 50 scan enable pins                fanout limit of 24 for the resizer
   top slew, 77 pins        no repair after detailed routing                     threshold voltage swaps on the routed top
   =======================  ===================================================  ==================================================

Partition
=========

The partition's verdict is SIGNOFF FAIL: 22 checks pass, and slack,
electrical, power and IR drop fail. Three of the four come from the changes
themselves.

.. code-block:: text

   FAIL  slack   fail output_setup/func/SS: -0.059379 ns (at least 0),
                 u_linearizer.g_sample[1].linear_digits[0]$_DFF_P_/QN to raw_data[6]
                 fail hold/shift/FF: -0.001742 ns (at least 0),
                 u_lane_read.raw_data[27]$_DFF_P_/QN to u_lane_read.raw_data[26]$_DFF_P_/SI
   FAIL  electrical  fail slew/func/SS: 7 pins over; worst _79562_/A2 0.3407 ns
   FAIL  power   fail period/scan_clk: the workload test=workload runs scan_clk at
                 0.941 ns, and the mode func signs it off at 10 ns
   ERROR ir      the workload's power is not known

- The fanout limit of 24 made the resizer build a chain of four BUFx2 on
  ``linear_digits[0]`` of sample 1, which feeds 40 loads and the output
  ``raw_data[6]``, so that output misses its 470 ps budget by 59.4 ps. The
  limit is meant for the scan enable alone and must be confined to it.
- Driving the partition's scan_clk pin from its gate makes the pin toggle
  at the core period in functional mode. The partition's functional
  constraints do not clock it, so the power check refuses the workload and
  the partition's IR drop is not computed. Either the functional
  constraints clock scan_clk at the core period, or the top balances the
  two pins another way.
- Shift-mode hold misses by 1.7 ps on one scan link after routing (the
  stage repaired to a 10 ps margin at global route).

The partition passes DRC, LVS, routing, equivalence, the RTL match, gate
simulation, crossings, clocks, sdc, constrained, exceptions, coverage and
mutants (100%). Its global route needed 10 extra iterations with the wider
straps and the lowered reserves on M3 and M5, and ended with no overflow.

.. table:: Partition figures, runs R1 and R2

   ==============================  ================  ==================
   Figure                          Run R1            Run R2
   ==============================  ================  ==================
   setup slack, func, SS           +10.1 ps          −59.4 ps
   hold slack, func, FF            +8.3 ps           +8.3 ps
   hold slack, shift, FF           passed            −1.7 ps
   slew misses                     30 pins (FF, TT)  7 pins (SS)
   cell area                       6,540.1 µm²       6,683.6 µm²
   wire length                     286,042 µm        310,700 µm
   power on the workload           23.65 mW          not computed
   ==============================  ================  ==================

Top
===

The top was built on the partition's new views. Its flow reports show two
regressions against run R1 and against a pilot of the same top changes on
run R1's partition views (build outside the repository, stopped during
detailed routing).

.. table:: Top flow figures at SS (flow reports on estimated wires)

   ===================================  ==============  ==============  ==============
   Figure                               Run R1          Pilot           Run R2
   ===================================  ==============  ==============  ==============
   setup after the tree and repair      n/a             −103.4 ps       −6.8 ps
   insertion after the clock tuning     532.2 ps        581.6 ps        733.2 ps
   block skew after the clock tuning    75.5 ps         78.4 ps         227.9 ps
   setup at global route                −184.8 ps       −109.3 ps       −477.5 ps
   hold at global route (FF)            −11.2 ps        −31.3 ps        −43.4 ps
   ===================================  ==============  ==============  ==============

- The clock tuning stage, which re-times the tree on a fresh global route,
  raised the insertion from 532.0 ps after the tree to 733.2 ps. The cause
  is not yet found. The partitions' internal insertion in the new views is
  only 11 ps above run R1's, and the top has 475 more cells after the
  tree, most of them buffers for the 320 ps slew limit that the views now
  place on the partitions' inputs.
- The worst setup path at global route runs from
  ``u_reg_port.hold_wdata[8]`` through an INVx1 that drives 64.8 fF with an
  822 ps slew, which the design repair at global route left unbuffered.
- Hold repair at global route left 898 endpoints open (RSZ-0064), the
  worst at ``u_lane2/scan_in[1]`` (−52.9 ps).
- Detailed routing converged more slowly than in run R1 (3,544 markers
  after its fifth pass).

The top's sign-off figures of run R2 (IR drop on the new grid, slack, slew,
DRC) are not in this record, because the top had not finished when the
record was written.

Not run or not finished
=======================

The top's routing, sign-off and the own checks of run R2 (floorplan check,
scan shift, four-state reset, flat timing, boundary paths, clock and design
reports) and the hand-off views had not run when this record was written.
The own checks' reports in runs/reports are those of run R1. The partition
figures above are from build/signoff/kkr_lane of run R2 and its
runs/signoff.csv rows.
