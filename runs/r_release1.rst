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
