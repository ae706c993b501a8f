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

Release 1.1's interface (section 4.3) now states what ``STATUS`` reads in
the two reopening cycles: FREEZING and FROZEN both read 0, and the errors of
those cycles are dropped as FROZEN. It also derives why no read can see
them: a read is performed in the core at the earliest about 15 cycles after
the write that cleared ``CTRL.FREEZE``, because the write's acknowledge
must cross to ``cfg_clk`` and the next request back. The bench of release
1.1 was written against that statement and no port-level test reaches the
two cycles (its requests take about 21 core cycles from request to
acknowledge). The ECO's mutant check (``signoff run
signoff/detmold_kkr_eco1.toml --only lock,design,bench,coverage,mutants,faults``
on the patched copy of commit bf60c59, 2,340 s for the mutants) drew the same survivor, number
100 in its draw, and it stays listed with this reasoning.

At RTL freeze (the error path with its E3 table stage and the lane reset of
the FIFO valid bits) the bench gives the figures below, with the coefficient
loop at 10 cycles against the limit of 10.

.. code-block:: text

   PASS  bench        24 of 24 items passed, 100 s
   figures: bench_samples_per_cycle=64 bench_field_latency_cycles=17 bench_coef_loop_cycles=10

Coverage passes at both levels. The partition reaches 100% of 97 lines and
38 branches, the top 99.1% of 441 lines and 98.7% of 159 branches. The only
code not reached is in rtl/kkr_freeze.sv, an unfreeze while FREEZING and a
freeze while REOPENING. FREEZING lasts at most the eight cycles of the update
pipeline and REOPENING two cycles, and two register accesses reach the core
at least about 12 core cycles apart through the four-phase handshake, so the
interface makes both unreachable. The mutant check on that commit caught 30
of 30 mutants and 19 of 20 in control logic, with the same freeze survivor.

The counters' saturation at 65,535 is checked by the bench run ``counters``
(tb/run_bench.sh counters, 8 s in Verilator, 66,349 checks). It drives
65,536 words into ERR_DROP with no run in progress and into ERR_ACCEPT in a
run, with radial errors that round to no coefficient change, and checks
each counter at 65,534, at 65,535, held there and cleared. It fails on a
copy of the RTL with broken saturation (4 checks). Under the sign-off
coverage build it would take about 35 minutes, so it is not one of the
sign-off bench runs. It runs in ``make signoff`` and is not exercised by CI.

Lane slips
==========

The bench run ``lane_slip`` (in design.json with ``lane_stop`` as
``+test=lane_stop+lane_slip``, since sign-off takes at most twelve runs)
covers the lane health rule of the interface, section 3.2. It was written
from that section by other engineers than the RTL's author, and run on the
lane health RTL of commit d9a37ba and on release 1.0's (commit 9720c95,
the two files ``kkr_lane_health.sv`` and ``kkr_lane_status.sv``):

.. code-block:: text

   step                                               d9a37ba   release 1.0
   one edge lost in a run, phases 744 ... 674 ps,
     lane 5 held high, start 16 or 17 cycles late    pass      FAIL (wrong words valid,
                                                                STATUS 0x1ff or 0x2ff)
     lane 2, missing pulse                           pass      FAIL
   one edge lost near the core edge, no jitter,
     lane 2 at +2 ps, lane 6 at 939 ps, both kinds   pass      FAIL (2 of 4 with wrong words)
   lane 1 stops 1, 7, 9 cycles from block 3 before
     the lanes are healthy, held low and held high   pass      FAIL (a run starts by itself)
   lane 0 at 0 ps with ±3 ps jitter, 4,000 cycles    pass      pass

With d9a37ba a slip at a steady lane ended the run 11 cycles after the lost
edge, before the first wrong word. A probe of the same engineers found the
case that d9a37ba misses: a lane at the core edge that has taken two
offsets under jitter, whose jitter then stops, loses an edge in a run and
is never flagged (10 of 10 trials). Commit f2b0d64 makes such a lane take
an offset that it keeps for 65 cycles as its new home. A unit simulation of
the lane status block alone (not part of the project) then flagged 20 of 20
such slips at 939, 938, 1 and 2 ps, where d9a37ba flagged 0 of 10 at
939 ps, and gave no fault in 40 seeds at each of six phases within 5 ps of
the core edge with ±4 ps jitter. lane_slip then gained that case (lanes 6
at 939 ps and 2 at 2 ps with ±3 ps jitter until block 400, then an edge lost
at block 600, held high and as a missing pulse) and checks of the run end
and LANE_FAULT latencies; all its steps pass on the RTL of commit f2b0d64.

On the RTL of commit 9ffe9ac (the lane health of f2b0d64), ``signoff run
--only lock,design,bench,mutants`` passed: bench 25 of 25, and mutants with
the one known survivor.

The figures of the interface, section 3.2, as the bench measures them at
the ports on the RTL of commit f2b0d64:

.. code-block:: text

   figure                                   section 3.2        measured
   stopped lane_clk to run end              within 6 cycles    5 cycles
   one-word slip at a steady lane, shifted
     offset to run end (11 slip steps)      within 10 cycles   9 cycles
   last valid word before the lost block    before it          7 blocks before
   slip before a run, LANE_FAULT            within 34 cycles   a read raised at +36
                                                               shows it (the lane
                                                               block's fault output
                                                               rises at +32 in a
                                                               simulation of that
                                                               block alone)
   jittered sound lane at the core edge     stays healthy      4,000 cycles, one run

The release 1.0 lane health fails every slip and stop step of lane_slip,
including the settled-jitter steps; the step with the jittered sound lane
passes on every version.

The CI run at commit 3fd4b8b (``signoff run --only
lock,design,bench,coverage,mutants``) passed with a different survivor: in
lane 2's lane health, ``seen_high_q`` cleared in every cycle, so the rule of
a step to the other side never fired on the +1 side. lane_slip then gained
two steps: lane 2 at +2 ps with ±3 ps jitter kept on through a lost edge at
block 600 (held high and missing pulse). On the present RTL both pass (run
end 4 cycles after the lost edge, 13 words before the lost block); on a
copy without the line that sets ``seen_high_q`` they fail with wrong words
marked valid (571 and 578 failed checks). The whole bench passes on the
present RTL. These steps expect all lanes healthy after the fault, since a
lane caught by the other-side rule fixes a new home (section 3.2).
