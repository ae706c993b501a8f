.. ===========================================================================
.. c_own_checks.rst : scan shift, reset simulation and flat timing
.. ===========================================================================

=============================================
Run C1: the project's own checks
=============================================

The sign-off command does not trace scan chains, run a four-state reset
simulation or time the two levels flat. Run C1 ran the project's scripts for
these on the databases of runs P2, L1 and T3, and each script was seen to
fail on a spoiled input made by a committed script in tests/cases.

Scan shift
----------

``make scan-sim`` traces every chain of the netlist (length and inversion
parity, falling-edge flops included) and shifts 1,024 pseudo-random bits
through all chains at once in shift mode, the partition in Icarus and the
top with eight partitions in Verilator. Every chain passed on the placed
netlists, and the partition's chains passed again on the netlist after the
clock tree and global route.

.. table:: Scan chains

   ============  ======  ==========================================  ======
   Level         Chains  Lengths                                     Result
   ============  ======  ==========================================  ======
   kkr_lane      5       900, 900, 900, 897, 448                     PASS
   detmold_kkr   44      40 through the partitions, 867, 867, 865,   PASS
                         80 of the top's own
   ============  ======  ==========================================  ======

The spoiled copies (a broken link, two swapped links, one flop's scan enable
tied low) failed, the last one in simulation only:

.. code-block:: text

   FAIL  chain 1 trace: after 273 flops, _01577_ feeds u_hilbert.phase_rows[39]$_DFF_P_, amplitude_delay[87]$_DFF_P_
   chain  3  length  897  parity odd   delay  897  bits 1024  mismatches 1024  unknown 1024  FAIL

Four-state reset
----------------

``make reset-sim`` runs the RTL of both levels in Icarus with every register
starting unknown, applies the resets at their minimum lengths alone, together
and in order, and fails when a control output is unknown afterwards. The
first run failed in the partition:

.. code-block:: text

   FAIL  kkr_lane minimum: word_ok unknown in 64 of 64 cycles, first at 25407 ps

word_ok is the stored adc_valid bit of a FIFO word that was never written.
The lane reset now clears the eight valid bits, and all cases pass at both
levels (the partition in 8 s, both levels in about 4 minutes, most of it
compiling the top). A copy of the lane receive RTL without the write
pointer's reset fails at both levels:

.. code-block:: text

   FAIL  kkr_lane minimum: wr_gray unknown in 64 of 64 cycles, first at 25407 ps
   FAIL  detmold_kkr minimum: reg_rdata unknown in 13 cycles, first at 142091 ps

Flat timing
-----------

``make flat-timing`` reads both final netlists and the parasitics that the
sign-off runs of L1 and T3 extracted, one corner a session.

.. table:: Flat timing of L1 and T3

   ============  ======  ========  =========  ==========  =====================================
   Mode          Corner  Worst     TNS        Violations  Worst endpoint
   ============  ======  ========  =========  ==========  =====================================
   func, setup   SS      −238.5    −7.666 ns  131         u_reg_port.hold_addr[2] from scan_in[43]
   func, hold    FF      −3.7      −0.008 ns  3           u_history.write_data_q1[258]
   shift, setup  SS      +448.9    0          0           u_lane0/u_lane_rst_sync stage 1
   ============  ======  ========  =========  ==========  =====================================

Apart from the scan input, the worst functional paths are the coefficient
broadcast into partitions 6 and 7 (−193 ps), which the hierarchical run
does not see, because the partition's view gives that input 470 ps outside.

Not covered
-----------

The own checks have not yet run on a top routed from the frozen RTL, and the
clock report of the hand-off (trunk arrivals, gating, insertion and skew at
SS and FF) comes from the top flow's report on the T3 database
(runs/t_top_routing.rst), not yet from the flat netlists.
