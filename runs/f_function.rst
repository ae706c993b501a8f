.. ===========================================================================
.. f_function.rst : bench and mutants under signoff
.. ===========================================================================

=====================================
Run F1: function checks
=====================================

Run F1 is ``signoff run signoff/detmold_kkr.toml --only lock,design,bench``
on commit d67d6c2:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        17 of 17 items passed, 84 s
   figures: bench_samples_per_cycle=64 bench_field_latency_cycles=17 bench_coef_loop_cycles=9

The partition's configuration (``signoff/kkr_lane.toml``) passes the same
checks through the top's bench, with all eight instances tested.

The coefficient loop is measured from lanes 1 to 6. Lane 0's Hilbert window
reaches one sample cycle back and lane 7's one ahead, so their words around a
change mix the two coefficient sets; measured on all eight lanes the figure
reads one cycle more.

A first mutant run on the bench of commit ff416d7 caught the required share
with three survivors: the enable of partition gate 3 stuck at 1, the freeze
condition inverted in the reopening state, and the write enable of the lane
ring stuck at 1. The bench then gained a check that fld_data holds while no
run is in progress and a burst of eight back-to-back error words that must
all be accepted outside a freeze. The CI run on a clean clone of commit
00b58f3 (``signoff run --only lock,design,bench,mutants``, 573 s for the
mutants) catches the gate mutant and leaves one survivor:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 573 s
   note: survivor 97 (control): rtl/kkr_freeze.sv:47: u_reg_file.freeze inverted
         as the condition of 'state_next = FREEZING;', in the logic of u_freeze.state_next

In that mutant the reopening state passes through FREEZING for one cycle and
reaches ACTIVE in the same cycle as the design does, with the gate open and
acceptance blocked throughout. The only difference is STATUS.FREEZING for
that one cycle, which no register read can reach, because a read starts
only after the unfreeze write has been acknowledged. No port test can catch
it, so it stays listed here as a survivor.

The counters' saturation at 65,535 is not exercised by any run, because it
needs more cycles than the bench allows.
