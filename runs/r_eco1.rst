.. ===========================================================================
.. r_eco1.rst : release 1.1, the lane exclusion ECO
.. ===========================================================================

=========================================
Runs R18a to R18d: the lane exclusion ECO
=========================================

Release 1.1's ECO starts from run R17's final top database (release 1.0)
in a build folder that holds all of run R17's results. The patched RTL
synthesizes in 71 s with the release's own script. The generic netlists of both releases show
91 register inputs whose logic changed: the 64 bits of
``u_err_input.e1_radial``, 19 bits of ``u_reg_file.core_read_data`` (the
read multiplexer with its new address and ``ID``) and the eight new
``LANE_EXCLUDE`` flops. The patch removes 242 cells of the old cones (29 of
them hold buffers in front of ``e1_radial``) and adds 325 cone cells and the
eight flops. Synthesis of the patched RTL numbered 187 words of
``u_lms.e5_product_sum`` otherwise and gave ``e1_radial`` a sync-reset type
suffix, so those 251 registers are matched by the function of their inputs
and renamed in the database.

1. Run R18a: flops beside the error input
=========================================

Run R18a placed the new flops beside ``u_err_input.err_data_q[19]`` in the
north of the spine and each cone cell at the mean of the placed cells on its
nets. Detailed routing of the patch converged in 43 minutes (5,686
violations after the first iteration, 670 after the second, 0 at the end).
The route repair stage then read:

.. code-block:: text

   worst slack max -507.58
   worst slack min -9.18
   u_reg_file.core_read_data[30]$_SDFFCE_PP0P_/D  876.73 1384.32 -507.58 (VIOLATED)
   u_reg_file.lane_exclude[1]$_SDFFE_PP0P_/D      855.90 1072.26 -216.36 (VIOLATED)

The read-back multiplexer had been drawn up the spine after the flops, so
every read path from the register port's hold registers ran about 215 µm
north and back, and the flops' own write path crossed the spine. The flops
now stand beside the register file's ``FREEZE`` flop in the south strip, on
its leaf net and in its scan chain (chain 40), so the only wire up the
spine is the one from the flops to the exclusion select, a core_clk path of
a whole cycle. The hold miss was that of the removed hold buffers, which
the ECO's hold stage replaces.

2. Run R18b: cone cells at their loads
======================================

Run R18b kept the flops in the south and placed each cone cell at the mean
of its loads. The placement estimate of the patched database read +354 ps
of setup on ``core_read_data``, +535 ps on ``LANE_EXCLUDE`` and +558 ps on
``e1_radial``, but the cones now stood on top of the registers that they
feed, and detailed routing had 18,266 violations after its first
iteration and still 2,709 after its fourth (12 minutes an iteration). The
run was stopped there.

3. Run R18
==========

Run R18 places each cone cell at the mean of all placed cells on its nets
again, over six rounds, with the flops in the south. The placement
estimate reads +354 ps, +536 ps and +506 ps of setup on the three groups
and −20.5 ps of hold on ``e1_radial`` before the hold stage.

Its detailed routing converged far more slowly than run R18a's:

.. code-block:: text

   R18a  5,686   670   472    27    24    24     0
   R18  11,782 2,771 12,022 2,727 2,106 1,556 1,400

The violations of its fifth iteration were mostly shorts and end-of-line
keep-outs on M2 to M4 (574 shorts on M2, 233 on M4). Of the 333 new cells,
91 stand in one square of 20 µm at x = 200 µm in the south strip, beside
``core_read_data`` and the ``FREEZE`` flop, at the root of the core_clk
trunk. In run R18a that square took none of the read-back cells, which had
followed the flops up the spine.

4. Run R18c
===========

Run R18c moved each cone cell from its mean place to the nearest free
place of a removed cell within 20 µm, so that the new cones would spread
over the old cones' sites. The old read-back multiplexer had stood in the
same square, so 96 of the new cells still stood there, and its first
routing iteration ended with 12,322 violations, as run R18's did. It gave
nothing over run R18 and was stopped; the patch script is run R18's.

5. Run R18d: only the changed cones
===================================

The generic netlists flag all 19 kept bits of ``core_read_data``, because
the new address reshapes the sync reset of the read multiplexer. Only bits
[7:0] read a new value. The patch now has z3 prove each flagged register's
next state against its release 1.0 namesake (the check answers sat for
bits [7:0] and for all 64 bits of ``e1_radial``, and unsat for the other
11 bits), and keeps the old cones where it answers unsat. The patch then
moves 80 cones: it removes 141 cells and adds 259 cone cells and the
eight flops, and 43 of the new cells stand in the crowded square at the
trunk's root instead of 91. Its route started as run R18a's had and then
rose again in its third iteration, as run R18's did:

.. code-block:: text

   R18d  5,644   676 5,822

The route was stopped after its third iteration, when the machine that ran
it was replaced, so whether it converges is not known. Release 1.1 was then
built by the release flow instead (run R19, runs/r_release4.rst), and the
ECO's scripts were left as they are at commit 02ec42a.

6. State
========

No run has reached the ECO's final database at the time of this record,
so release 1.1 has no sign-off run yet. What was run:

.. table:: Checks run on release 1.1

   ================================================  ==========================================================
   Check                                             Result
   ================================================  ==========================================================
   ``signoff --only lock,design,bench`` (copy of     PASS, bench 25 of 25, figures 64, 17 and 10
   commit 8c38197)
   ``signoff --only ...,coverage,mutants,faults``    coverage PASS, mutants PASS with survivor 100 (the freeze
   (copy of commit bf60c59)                          condition in the reopening state), 7 of 10 faults seen
                                                     failing the bench before the run's own one-hour limit
   ``make eco1-reset-sim``                           PASS, 10 cases, 653 s
   ``frozen`` on the patched database of run R18a    ports, pins, pin order, outline and layers M8, V8, M9
                                                     unchanged; the 242 removed cells, 8 added flops and 92
                                                     changed registers are those that the frozen table names
   ================================================  ==========================================================

Not run: the ECO's full sign-off, the own checks on its database (flat
timing, the clock and design reports, the floorplan check, the pin report,
the scan shift simulation) and release 1.1's hand-off.

