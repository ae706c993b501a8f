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

   ============  ======  ========  ==========  ==========  ========================================
   Mode          Corner  Worst     TNS         Violations  Worst endpoint
   ============  ======  ========  ==========  ==========  ========================================
   func, setup   SS      −238.5    −7.666 ns   131         u_reg_port.hold_addr[2] from scan_in[43]
   func, hold    FF      −3.7      −0.008 ns   3           u_history.write_data_q1[258]
   shift, setup  SS      +448.9    0           0           u_lane0/u_lane_rst_sync stage 1
   shift, hold   FF      −197.4    −31.855 ns  746         u_reg_file.u_request_sync stage 1
   ============  ======  ========  ==========  ==========  ========================================

The worst endpoints and slacks agree with the top's own sign-off items
(−234.8, −3.7 and −196.7 ps). Apart from the scan input, the worst functional paths are the coefficient
broadcast into partitions 4 to 7, down to −193.2 ps at
u_lane7/u_linearizer.coef_q[11], which the hierarchical run does not see.
One top inverter drives 111 fF of broadcast wire (1,504 ps of slew), and the
partition's view gives that input 470 ps outside. The top's SPEF must be read
before the partitions' own, because in the other order the tool drops the
top half of every net that crosses a partition edge.

Clock report
------------

``make clock-report`` is the hand-off report of the clock structure. It
times the flat netlists of L1 and T3 with their extracted parasitics and
propagated clocks, one corner a session, and takes each latency as the
midpoint of the early and late arrival. Every item passes at both corners
(runs/reports/clock_report.txt).

.. table:: Clock report of L1 and T3 (ps)

   ========================================  ===============  ===============  =========
   Item                                      SS               FF               Target
   ========================================  ===============  ===============  =========
   trunk spread, nine gates / ten endpoints  5.2 / 5.5        3.9 / 3.9        25
   worst gating slack, setup / hold          336.8 / 362.4    593.6 / 208.2    0 or more
   core_clk insertion, flops / SRAM pins     504.8 / 524.4    319.0 / 337.1    595 at SS
   block skew / worst partition skew         77.6 / 47.5      53.8 / 40.1      100 / 80
   lane_clk insertion / skew                 149.8 / 12.9     83.1 / 5.9       350 / 80
   ========================================  ===============  ===============  =========

Six buffers added ahead of one gate in a copy of the database make it fail:

.. code-block:: text

   FAIL  trunk spread, nine gates  147.4 ps (at most 25), u_gate_lane7 175.6 to u_gate_lane3 323.0 ps

SLVT share and IR split
-----------------------

``make design-report`` counts SLVT cells at each level and over the block,
and reads the IR drop of both levels from their sign-off reports
(runs/reports/design_report.txt). The SLVT share is 14.1% in the partition,
12.6% at the top and 14.0% over the 407,032 cells of the block, against 25%.
The partition drops 0.300% on VDD and 0.342% on VSS against 0.5%. The top
has no IR figure, because the sign-off ir check stopped on the trunk buffers
without supply, so the split fails. A copy with half the partition's cells
on SLVT and a report with an IR figure over the limit fails on both.

Not covered
-----------

The own checks have not yet run on a top routed from the frozen RTL. Hold is
judged at FF, and the sign-off run shows the worst shift-mode hold at SS.
ASAP7 has one extraction rule set, so the SS and FF parasitics are the same.
