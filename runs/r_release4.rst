.. ===========================================================================
.. r_release4.rst : run R19, release 1.1 from an empty build folder
.. ===========================================================================

=========================================================
Run R19: release 1.1 from an empty build folder
=========================================================

Run R19 builds release 1.1 by the release flow from synthesis: the lane
exclusion folded into the source (commit 9720c95) and the lane health rule
that latches a lane which loses or gains a word (commit d9a37ba). It ran in
two build folders that began empty on a new machine. R19 is the
development run in the working checkout, whose partition and top stages
ran from the content of commit d9a37ba (later commits changed only the
bench and documents until f2b0d64). R19b is ``make signoff`` on a clean
clone of commit 90a5e4b. Neither reached a final top database.

Partition
=========

Both runs built and signed off the partition. The partition's sources are
those of release 1.0.

.. code-block:: text

   run   layout    sign-off                         setup SS   hold    wire length
   R19   2,883 s   SIGNOFF PASS kkr_lane: 26 passed  +10.2 ps  +13.5 ps  287,570 um
   R19b  3,860 s   SIGNOFF PASS kkr_lane: 26 passed  +10.1 ps  +11.9 ps  287,620 um

R19's first sign-off failed bench, coverage, mutants and gatesim on one run
(``lms``): the exclusion test read its error words from the ECO's copy
(build/eco1/src/tests/cases), which a clean checkout does not have. Commit
3be21b3 reads them from tests/cases, and the sign-off passed on the same
databases.

R19b gives run R17's figures (+10.1 ps, +11.9 ps). R19 does not: its
synthesis, floorplan and placement databases have the checksums of R19b's,
and its clock tree database (4_cts.odb) differs. The clock tree stage runs
with eight threads, so it is not repeatable in every run; the stages after
it follow from its database. This is listed as a weakness.

Top
===

Synthesis gives 19,730 cells, against 18,902 for release 1.0. The stages
of R19 (flow reports at SS on the stage's own parasitics):

.. code-block:: text

   stage            time      setup SS     hold FF
   3_place          n/a       -75.7 ps     n/a
   4_cts            118 s     -69.0 ps     +10.3 ps
   4_3_tune         239 s     -232.3 ps    n/a
   5_1_grt          1,035 s   -330.4 ps    -10.6 ps
   5_2_route        2,465 s   routed, 0 violations
   5_3_repair       54 s      -107.1 ps    -13.7 ps
   5_4_eco          stopped in detailed routing

After the route repair the worst setup path runs from ``u_lane6/word_ok``
to ``u_lane_status.lane_gate_enable[0]``. The partition pin drives the
129 um wire to the sequencer with no buffer (41.9 fF, 278.6 ps slew), which
the AND4 that takes all eight ``word_ok`` bits turns into 161 ps. The ECO
stage buffered that net (``eco_slew_11``), but its route did not finish, so
the effect of that buffer is not measured. The input paths of ``err_data``
carry up to nine hold buffers each and miss setup by up to 80.6 ps.

The ECO stage added 4 clock buffers, 326 hold buffers (118 functional
inputs, 62 of them ``u_err_input.e1_radial``, and shift-mode inputs in
four rounds) and 26 slew buffers, and routed the 342 touched nets again.
Its detailed route went from 4,333 violations to 268 by the 7th iteration,
stayed at 268 to the 16th, and then swung between 160 and 1,669 up to
about the 50th, where the run was stopped. Of the 3,539 buffers that the
repairs and the ECO placed in the top, about 1,100 stand in the north band
at x 180 to 230 um, y 210 to 230 um, beside the ``err_data`` inputs, which
is taken to be the cause.

To see the markers, the ECO stage's edits were made again on R19's route
repair database, with the same script up to its route, and the route was
run for 8 iterations in a session of its own. It gave the same first
iterations (4,333 violations, then 337 at the 8th) and these markers:

.. code-block:: text

   337 markers, all at x 170 to 210 um, y 220 to 230 um (the north edge)
   types   191 Short, 90 EOL keep-out, 19 cut spacing, 16 EOL spacing
   layers  141 M2, 103 M4, 37 M3, 19 V3/V4/V5, 16 M5/M6
   nets    151 fld_data[*], 58 err_data[*], 61 eco_hold_134_net9092,
           22 scan_out[*], about 100 on hold buffer nets

So the route fails under the north pins, where the ``fld_data`` outputs
and the ``err_data`` inputs leave the die beside about 620 hold buffers
of the earlier repairs. A fifth of the markers lie on the net of one ECO
hold buffer that the legalizer put in the top row, at (169.6, 228.7) um,
right under the pins. Keeping the repairs' and the ECO's buffers out of
the rows under the north pins, or giving the ``err_data`` inputs their
hold delay with fewer cells, is the next step; neither has been run.

R19b was stopped during the top's global route, because the lane health
RTL changed again (commit f2b0d64), so its top would not have been
release 1.1.

Function
========

On the RTL of commit d9a37ba with the bench of 90a5e4b: ``signoff run
--only lock,design,bench`` 25 of 25 items, and ``--only mutants`` PASS
with the one known survivor (the freeze condition in the reopening state).

Not run
=======

The top's sign-off, the own checks on a final database, the hand-off and
its checks, and ``signoff run --release`` at both levels.
