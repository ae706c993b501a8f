.. ===========================================================================
.. integration.rst : what the chip must provide to Detmold-KKR
.. ===========================================================================

==============================
Detmold-KKR integration notes
==============================

Detmold-KKR is the receive front end of one wavelength. The chip holds four
instances, one per wavelength, which share the same views and differ only in
their connections. Each instance sits between its converter, which drives
eight sample lanes with their forwarded clocks, and its equalizer, which
takes the rebuilt field and returns tagged errors. Both neighbours abut the
north edge. The register master reaches the block on the south part of the
west edge, and ``core_clk`` comes from the chip spine at mid-south. The
ports are defined in the Detmold-KKR interface, section 1.

These notes describe release 1.1, which ``make handoff`` hands off (section
10). Its layout figures come from run R19, its release run, and are not yet
filled in. Until they are, the layout figures below are release 1.0's, from
run R17, the release run in which both levels of release 1.0 gave SIGNOFF
PASS (section 11), and each table names its release and run. The pin
tables of section 6 come from run R11, whose pin report run R17 repeats.
The main facts of one instance are listed below.

.. table:: One instance (release 1.0, run R17)

   ==========================  ==================================================
   Item                        Value
   ==========================  ==================================================
   outline                     447.840 × 229.536 µm, long side north
   signal pins                 1,562 north, 81 south, 80 west, none east
   signal layers inside        M1 to M7 (M1 to M5 inside each partition)
   supply layers               M8 and M9 mesh over the whole outline
   supply pins                 VDD and VSS on M9 straps, 34.56 µm pitch per rail
   core_clk                    941 ps
   power on the workload       331.35 mW at TT
   ==========================  ==================================================

1. Converter
============

Each lane launches its eight samples and ``adc_valid[k]`` on the rising edge
of ``lane_clk[k]`` and forwards ``lane_clk[k]`` beside the data. At the pins,
data and valid must be stable from 420 ps after that edge until 60 ps after
the next one. The block times these ports against the ``lane_clk`` pin and
captures them on the falling edge of its own lane clock (Detmold-KKR plan,
section 4.5). Every ``lane_clk`` must come from the same reference as
``core_clk``, at any phase, because the FIFOs and the lane health check rely
on equal rates.

After the release of ``lane_rst_n`` the converter must hold ``adc_valid`` low
on every lane for at least 16 ``lane_clk`` cycles, and then raise it on all
eight lanes in the same sample cycle. It must also hold ``adc_valid`` low for
the whole time that ``lane_rst_n`` is asserted. Each lane starts its FIFO
write ring only on a low-to-high change of ``adc_valid`` seen after the
release, so equal write positions in the eight FIFOs hold the same sample
cycle (Detmold-KKR interface, section 3.1).

Once a run has started, ``adc_valid`` must stay high. A low bit read during
a run ends the run and latches a lane fault, and so does a stopped or
restarted ``lane_clk``, before or during a run, where the lane health rule
of the Detmold-KKR interface, section 3.2, detects it. The block then waits
for ``lane_rst_n`` (or ``core_rst_n``) before it starts another run, so the
converter recovers a lane by the sequence above.

2. Equalizer
============

The field leaves on ``fld_data`` with ``fld_valid`` on ``core_clk``. Field
sample ``j`` lies in ``fld_data[16j+15:16j]`` as ``{Q[7:0], I[7:0]}``. The
equalizer must count ``fld_valid`` words modulo 256 from the release of
``core_rst_n`` to derive the tag of each word, so the first valid word after
that reset has tag 0. The count runs on across runs, and neither
``lane_rst_n`` nor the end of a run clears it. Only ``core_rst_n`` does
(Detmold-KKR interface, section 3.5).

Each word on ``err_data`` with ``err_valid`` carries four errors of one
sample cycle, so all four tags must be equal. The radial error is the target
amplitude minus the received amplitude. At most one error word may arrive per
cycle, and no error may be older than 240 words, counted as in the
Detmold-KKR interface, section 4.1. Words that break these rules, or arrive
while adaptation is frozen or no run is in progress, are dropped and counted.
The words that are ignored at ``core_rst_n`` are given in the Detmold-KKR
interface, section 6.

3. Register master
==================

The register master must follow the four-phase handshake of the Detmold-KKR
interface, section 5.1, on ``cfg_clk``. It holds ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable from the rise of ``reg_req`` until ``reg_ack`` rises,
and starts a new request only after ``reg_ack`` has fallen. What happens to
a request at ``core_rst_n`` is given in the Detmold-KKR interface, section 6.
After ``cfg_rst_n`` the master must lower ``reg_req`` and repeat any access
that it still needs, because the access in progress may or may not have been
performed.

Release 1.1 reads ``ID`` as 0x4B4B5202 and adds ``LANE_EXCLUDE`` at 0x02C,
which reset clears (interface, section 4.4). Release 1.0 reads 0x4B4B5201
and ignores writes to 0x02C, so software that must serve both releases
tells them apart by ``ID`` and writes 0x02C only on release 1.1.

4. Resets
=========

The three resets are asserted asynchronously and released through a
two-flop synchronizer in every domain that they reach. Each must stay low
for at least the length below while every clock that it reaches runs.

.. table:: Minimum reset lengths

   ===========  ================================  =================================================
   Reset        Minimum length                    Clears
   ===========  ================================  =================================================
   core_rst_n   16 ``core_clk`` cycles            run, lane fault, tag counter, history position,
                                                  update pipeline, coefficients, registers
   lane_rst_n   16 cycles of every ``lane_clk``   every lane's write ring, run, lane fault
   cfg_rst_n    8 ``cfg_clk`` cycles              cfg side of the register port
   ===========  ================================  =================================================

The resets may be asserted and released in any order and together, and all
three must be asserted at power-up. ``test_mode`` and ``scan_en`` must be low
in functional operation. A start from power-up or from scan runs as below.

1. Hold ``test_mode`` and ``scan_en`` low and start every clock.
2. Assert all three resets for at least their minimum lengths. The converter
   holds ``adc_valid`` low on every lane.
3. Release the resets in any order. The equalizer starts its tag count at
   the release of ``core_rst_n``.
4. At least 16 ``lane_clk`` cycles after the release of ``lane_rst_n``, the
   converter raises ``adc_valid`` on all lanes in the same sample cycle.
5. A run starts once every lane has been healthy for 8 cycles, and
   ``fld_valid`` rises with the second word of the run.

5. Port timing
==============

The port budgets of functional mode are listed below, from the
``func`` constraints. Every port is timed with a ``BUFx4_ASAP7_75t_R``
driver and a load of 4 fF, with 28 ps of setup and 8 ps of hold uncertainty.
Budgets on ``core_clk`` and ``cfg_clk`` count from the clock pin of the
register nearest the block's mean clock arrival at its registers (section
7.1), which is another register at each corner (section 10.1), and those on
``lane_clk[k]`` from the pin.

.. table:: Functional mode

   =================================  ====================  ========================  =============
   Ports                              Clock                 Input delay, min and max  Output delay
   =================================  ====================  ========================  =============
   ``adc_data``, ``adc_valid``        ``lane_clk[k]`` rise  60 ps, 420 ps
   ``err_data``, ``err_valid``        ``core_clk``          0, 500 ps
   ``fld_data``, ``fld_valid``        ``core_clk``                                    0, 470 ps
   ``reg_req``, ``reg_we``,           ``cfg_clk``           0, 2.0 ns
   ``reg_addr``, ``reg_wdata``
   ``reg_rdata``, ``reg_ack``         ``cfg_clk``                                     0, 2.0 ns
   ``scan_in[5k]`` to ``[5k+3]``,     ``core_clk``          0, 470 ps                 0, 470 ps
   ``scan_in[40]`` to ``[43]``
   and their ``scan_out``
   ``scan_in[5k+4]``                  ``lane_clk[k]`` fall  0, 470 ps
   ``scan_out[5k+4]``                 ``lane_clk[k]`` rise                            0, 470 ps
   ``scan_in[44]``, ``scan_out[44]``  ``cfg_clk``           0, 2.0 ns                 0, 2.0 ns
   =================================  ====================  ========================  =============

The reset pins enter the reset synchronizers only. Their paths are bounded to
900 ps from the pin without clock latency, and hold is not checked there.
``test_mode`` and ``scan_en`` are static in each mode.

The port budgets of scan shift are listed below, from the ``shift``
constraints. ``scan_clk`` has a period of 10 ns, and the tester takes 30% of
it on each side.

.. table:: Scan shift mode

   ====================================================  ==========  =========================  =============
   Ports                                                 Clock       Input delay, min and max   Output delay
   ====================================================  ==========  =========================  =============
   ``scan_in``, ``adc_*``, ``err_*``, ``reg_req``,       scan_clk    0, 3.0 ns
   ``reg_we``, ``reg_addr``, ``reg_wdata``
   every output                                          scan_clk                               0, 3.0 ns
   ====================================================  ==========  =========================  =============

6. Pins
=======

The positions below are those of the pin report of run R11 (make
pin-report, scripts/pin_report.tcl, on the final database; runs/reports,
pin report). The report lists every signal pin in its order along each
edge, and the tables below summarize it. The pin report of run R17, release
1.0's release run from an empty build folder, lists the same pins at the
same positions and layers, line for line (it also gives the pin shapes and
the partitions' sizes, which the report gained after run R11). The pin
report of run R19 is to be compared with it in the same way. x counts from
the west edge and y from the south edge of the die, in µm, at the pin's
centre.

6.1 North edge
--------------

The north edge carries 1,562 pins in the converter's lane order and the
equalizer's sample order. From west to east it holds the groups of lanes 0
to 3, the error group above the spine and the groups of lanes 4 to 7. Every
bus runs in ascending bit order from west to east.

.. table:: North edge, west to east (run R11)

   =========  ====================================================  =====  =====  ===========================
   Group      Pins, in order                                        Count  Layer  x (µm)
   =========  ====================================================  =====  =====  ===========================
   lane k     ``scan_in[5k+4]``, ``lane_clk[k]``,                   180    M5     x_k + 1.020 to x_k + 45.516
   (0 to 3)   ``adc_valid[k]``, ``adc_data[48k]`` to
              ``[48k+47]``, ``fld_data[128k]`` to ``[128k+127]``,
              ``scan_out[5k+4]``
   error      ``err_data[0]`` to ``[119]``, ``err_valid``,          122    M7     201.424 to 224.656
              ``fld_valid``
   lane k     as lanes 0 to 3                                       180    M5     x_k + 1.020 to x_k + 45.516
   (4 to 7)
   =========  ====================================================  =====  =====  ===========================

A lane group sits straight above partition k, whose west edge is at x_k.
Sample ``8k+i`` of a sample cycle lies in ``adc_data[48k+6i+5:48k+6i]`` and
leaves as field sample ``8k+i`` in ``fld_data[128k+16i+15:128k+16i]``. The
positions inside a group are listed below, at a pitch of 0.240 µm. The
error pins are at a pitch of 0.192 µm.

.. table:: Lane group k (run R11)

   ======================================  ============================
   Pins                                    x (µm)
   ======================================  ============================
   ``scan_in[5k+4]``                       x_k + 1.020
   ``lane_clk[k]``                         x_k + 1.260
   ``adc_valid[k]``                        x_k + 1.500
   ``adc_data[48k]`` to ``[48k+47]``       x_k + 1.740 to x_k + 13.452
   ``fld_data[128k]`` to ``[128k+127]``    x_k + 13.692 to x_k + 45.276
   ``scan_out[5k+4]``                      x_k + 45.516
   ======================================  ============================

The partitions sit at y = 8.640 µm, unrotated (R0), with their west edges
x_k below. Each is 46.494 × 218.700 µm.

.. table:: Partition positions (run R11)

   =========  ========  ========  ========  ========  ========  ========  ========  ========
   k          0         1         2         3         4         5         6         7
   =========  ========  ========  ========  ========  ========  ========  ========  ========
   x_k (µm)   6.048     55.584    105.120   154.656   246.672   296.208   345.744   395.280
   =========  ========  ========  ========  ========  ========  ========  ========  ========

6.2 South edge
--------------

The south edge carries 81 pins, all on M5 except ``core_clk`` on M7. The
partitions' core-chain scan ports sit below each partition, and the shared
clock, reset and test pins below the spine, in the order below from west
to east.

.. table:: South edge, west to east (run R11)

   ==========================================  =====  ===================================
   Pins                                        Count  x (µm)
   ==========================================  =====  ===================================
   ``cfg_rst_n``                               1      7.068
   below partition k (0 to 3):                 8      x_k + 43.164 to x_k + 44.172,
   ``scan_in[5k]`` to ``[5k+3]``, then                x_k + 44.508 to x_k + 45.468
   ``scan_out[5k]`` to ``[5k+3]``
   ``core_rst_n``, ``lane_rst_n``,             4      203.916, 206.604, 209.292, 211.980
   ``scan_clk``, ``scan_en``
   ``scan_in[40]`` to ``[43]``                 4      214.668 to 222.732
   ``core_clk``                                1      223.952 (M7)
   ``scan_in[44]``                             1      225.420
   ``scan_out[40]`` to ``[44]``                5      228.108 to 238.860
   ``test_mode``                               1      241.548
   below partition k (4 to 7), as for 0 to 3   8      as for 0 to 3
   ==========================================  =====  ===================================

The pins of the spine group stand 2.688 µm apart.

6.3 West edge
-------------

The west edge carries 80 pins from y = 3.084 µm to 63.760 µm, south to
north, at a pitch of about 0.77 µm. They alternate between M4 and M6,
starting with ``cfg_clk`` on M4. The order is ``cfg_clk``, ``reg_ack``,
``reg_addr[0]`` to ``[11]``, ``reg_rdata[0]`` to ``[31]``, ``reg_req``,
``reg_wdata[0]`` to ``[31]`` and ``reg_we``. The east edge has no pins.

Every signal pin touches the die edge and is 0.384 µm deep. It is 0.024 µm
wide on M4 and M5 and 0.032 µm wide on M6 and M7.

6.4 Lane-chain scan ports
-------------------------

The ports of each partition's ``lane_clk`` chain sit on the north edge at
the two ends of its lane group, beside the chain's flops. The partition's
pins lie 1.017 µm and 45.516 µm from its west edge, and each top port
stands straight above its pin (within 3 nm, on the top's pin grid), at
x_k + 1.020 and x_k + 45.516.

7. Clocks
=========

7.1 core_clk
------------

``core_clk`` enters at x = 223.952 µm on the south edge (M7), at the middle
of the die, where the chip spine must deliver it. It feeds the root mux and
the trunk of the south strip. The insertion delays from the pin are listed
below, from the clock report of release 1.0's run R17
(scripts/clock_report.tcl, flat across both levels on the sign-off
parasitics; runs/reports, clock report at SS and at FF). Release 1.1's
figures are those of run R19.

.. table:: core_clk insertion from the pin (release 1.0, run R17)

   ==========================================  =================  =================
   Figure                                      SS                 FF
   ==========================================  =================  =================
   trunk arrival at the ten endpoints          168.0 to 178.8 ps  109.2 to 116.0 ps
   top flops, earliest to latest (3,342)       448.9 to 529.3 ps  272.3 to 338.4 ps
   every flop of the block, latest (32,118)    529.3 ps           338.4 ps
   SRAM clock pins, latest (24 pins)           523.9 ps           331.0 ps
   skew across the block                       80.3 ps            66.1 ps
   skew within a partition, worst              46.8 ps            39.7 ps
   port budget reference register              472.8 ps           298.5 ps
   ==========================================  =================  =================

The ``err_*`` and ``fld_*`` budgets of section 5 count from the ``core_clk``
arrival at the reference register that the top's sign-off takes for them
(the clock report names it: u_lms.e4_round[2] at SS and
u_err_input.err_data_q[5] at FF in release 1.0). The chip must therefore
clock the equalizer's interface registers so that they see ``core_clk`` as
late as that register does, which is the chip's delay to the ``core_clk``
pin plus 472.8 ps at SS and 298.5 ps at FF in release 1.0 (run R17), and
(run R19) at SS and (run R19) at FF in release 1.1. Any difference comes out
of the 500 ps and 470 ps budgets of section 5. The top's Liberty view
(section 10) carries the same insertion as its clock tree path.

7.2 lane_clk, cfg_clk and scan_clk
----------------------------------

``lane_clk[k]`` enters on the north edge above partition k (section 6.1),
on M5. The converter budgets count from that pin, so the chip need not match
the internal lane tree, which is 184.7 ps at SS and 97.5 ps at FF at the
latest flop, with a skew of 18.9 ps and 5.6 ps within a lane (release 1.0,
run R17).

``cfg_clk`` enters at y = 3.084 µm on the west edge (M4), beside the
register port. The 2.0 ns budgets of section 5 count from its arrival at
the register port's reference register, 520.2 ps at SS and 295.3 ps at FF in
release 1.0 (run R17), and (run R19) at SS and (run R19) at FF in release
1.1.

``scan_clk`` enters at x = 209.292 µm on the south edge (M5, section 6.2)
and is used in scan shift only.

8. Power
========

8.1 Bumps and current
---------------------

The block is fed from bumps of both rails in seven rows across the die, one
bump of each rail on every M9 strap pair. Four rows lie over the SRAM rows
and three more continue at their 33.6 µm pitch. The sites below are those
that flow/top/pdn.tcl writes into the sign-off configuration.

.. table:: Bump sites

   =====  ==============================  ==============================  =====
   Rail   x of the M9 straps (µm)         y of the rows (µm)              Bumps
   =====  ==============================  ==============================  =====
   VDD    31.328 + 34.56·n, n = 0 to 11   8.832 + 33.6·m, m = 0 to 6      84
   VSS    14.048 + 34.56·n, n = 0 to 12   8.832 + 33.6·m, m = 0 to 6      91
   =====  ==============================  ==============================  =====

Each bump is modelled in the IR analysis as five feed points on its strap, 2
µm apart and centred on the row (420 points on VDD, 455 on VSS). The power
on the workload is listed below with the current that it draws, from the
top's sign-off of release 1.0's run R17 (TT at 0.7 V). The sign-off counts
each partition with the power of its own sign-off run, and the SRAMs with
their Liberty view and the configured macro power, so the partition and SRAM
lines are estimates in that sense.

.. table:: Power and current (release 1.0, run R17)

   ======================================  ===========
   Item                                    Value
   ======================================  ===========
   eight partitions, 24.46 mW each         195.7 mW
   twelve SRAMs                            118.2 mW
   top-level standard cells                17.5 mW
   total                                   331.35 mW
   current of each rail                    473 mA
   average per VDD bump (84 bumps)         5.6 mA
   average per VSS bump (91 bumps)         5.2 mA
   ======================================  ===========

8.2 IR drop
-----------

The static IR drop limit of 3% per rail belongs to the block. It is split
as 0.5% inside a partition and 2.5% at the top, counted from the bumps, so
no part of it is left for the chip. The chip must deliver the nominal supply
at the bump sites, and its own package and bump drop must be budgeted outside
the block's 3%.

In release 1.0's run R17 the partition meets its share, with 0.202% on VDD
and 0.250% on VSS, and so does the top, with 2.061% on VDD and 2.130% on VSS
(14.9 mV, the top's sign-off); the two levels together reach 2.263% and
2.380% (the design report). The IR analysis is static, with ideal supplies
at the feed points above.

9. Scan shift
=============

Shift mode is entered by holding ``test_mode`` and ``scan_en`` at 1. Every
clock root mux then selects ``scan_clk``, every regional clock gate is held
open and every synchronized reset is held inactive. The tester drives the
pins below.

.. table:: Tester pins in shift mode

   ====================  ===========================================================
   Pins                  Drive
   ====================  ===========================================================
   ``test_mode``         1, static
   ``scan_en``           1, static
   ``scan_clk``          10 ns clock
   ``scan_in[44:0]``     shift data, budgets of section 5
   ``scan_out[44:0]``    observed, budgets of section 5
   ``lane_clk[7:0]``     held low, as the shift constraints time them
   ====================  ===========================================================

``core_clk``, ``cfg_clk`` and the reset pins are not used in shift. The 45
chains are listed below with their lengths and their inversion parity. The
flow stitches each level's chains by placement, so release 1.1 has chains of
its own, and shift patterns are made for each release from its own chains.
The top's ``core_clk`` chains of release 1.1 hold the eight ``LANE_EXCLUDE``
flops and the flops that the lane health rule adds. Release 1.0's lengths
come from the scan shift simulation of run R11 (make scan-sim), and release
1.1's from that of run R19. The scan flops have only an inverted output, so
a chain of odd parity inverts its data.

.. table:: Scan chains

   ===========  =========================  ===================  =====================
   Bits         Flops                      Release 1.0 (R11)    Release 1.1 (R19)
   ===========  =========================  ===================  =====================
   5k to 5k+2   partition k, ``core_clk``  900, even            (run R19)
   5k+3         partition k, ``core_clk``  897, odd             (run R19)
   5k+4         partition k, ``lane_clk``  448, even            (run R19)
   40 to 43     top, ``core_clk``          822, even            (run R19)
   44           top, ``cfg_clk``           80, even             (run R19)
   ===========  =========================  ===================  =====================

A lane chain starts with 49 falling-edge flops, so its first bit reaches
``scan_out[5k+4]`` after 447 ``scan_clk`` cycles. Shift leaves every register
in an arbitrary state, so all three resets must be applied after
``test_mode`` falls and before functional use.

10. Hand-off views
==================

``make handoff`` builds the views below of release 1.1 from the final
databases and the sign-off parasitics into build/handoff, and writes their
checksums to build/handoff/SHA256SUMS. ``make signoff`` builds both levels
and ends with it and its checks. No view is kept in the repository. The
databases and the sign-off runs that judged them are named by
HANDOFF_TOP_BUILD, HANDOFF_TOP_SIGNOFF, HANDOFF_LANE_BUILD and
HANDOFF_LANE_SIGNOFF (build/detmold_kkr, build/signoff/detmold_kkr,
build/kkr_lane and build/signoff/kkr_lane by default), and the folder by
HANDOFF_DIR. No view needs a file outside the kit and the hand-off folder.

.. table:: Hand-off views (make handoff)

   ==========================================  ===========  ==============================================
   File                                        Corners      Content and source
   ==========================================  ===========  ==============================================
   detmold_kkr.gds                                          layout, partitions and SRAMs merged
   detmold_kkr.lef                                          abstract with pins, blockages and supply
   detmold_kkr_{ss,tt,ff}.lib                  SS, TT, FF   timing model of the ports, from flat timing
   detmold_kkr.v                                            final netlist, scan inserted
   detmold_kkr_{ss,tt,ff}.spef                 SS, TT, FF   parasitics extracted by the top's sign-off
   detmold_kkr_{ss,tt,ff}.{func,shift}.sdc     SS, TT, FF   constraints of each mode, budgets resolved
   kkr_lane.gds                                             partition layout
   kkr_lane.lef                                             partition abstract, as the top reads it
   kkr_lane_{ss,tt,ff}.lib                     SS, TT, FF   partition timing model, as the top reads it
   kkr_lane.v                                               partition netlist, scan inserted
   kkr_lane_{ss,tt,ff}.spef                    SS, TT, FF   parasitics extracted by the partition's sign-off
   kkr_lane_{ss,tt,ff}.{func,shift}.sdc        SS, TT, FF   partition constraints, budgets resolved
   SHA256SUMS                                               checksums of the files above
   ==========================================  ===========  ==============================================

The corners are SS (0.63 V, 100 °C), TT (0.7 V, 25 °C) and FF (0.77 V,
0 °C). The kit has one set of extraction rules, so the three SPEF files of
a level hold the same parasitics. The trunk-latency and clock-gating
reports at SS and FF are in the repository (runs/reports, clock report at
SS and at FF). Those kept there are release 1.0's, from run R17, until run
R19's replace them.

10.1 Constraints
----------------

Each port budget on ``core_clk``, ``cfg_clk`` and ``scan_clk`` (and on
``lane_clk`` in the partition) counts from the clock pin of one register,
the one whose arrival is nearest the mean arrival over the level's
registers in the sign-off of that mode and corner. flow/handoff/constraints.tcl
writes the committed constraints of each level, mode and corner with that
register named as ``-reference_pin``, for timing on the netlist and SPEF,
and with its arrival as a number in the comment above the budgets. A
``-max`` budget counts from the late arrival and a ``-min`` budget from
the early one, with the 5% derates of the constraints. The files also set
every clock propagated, because the final netlists hold the built trees.
A session took 40 to 50 s and under 1 GB, and the twelve took 4.3 min two
at a time.
The reference registers are listed below with the late and early arrival
at their clock pin (CLK), counted from the level's clock port (make handoff
on release 1.0's databases of run R17). Release 1.1's reference registers
and arrivals are those of run R19, and its hand-off constraints name them.

.. table:: Port budget reference registers, detmold_kkr (release 1.0, run R17)

   =====  ========  ======  ===========================================  ========  ========
   Mode   Clock     Corner  Reference register                           Late      Early
   =====  ========  ======  ===========================================  ========  ========
   func   core_clk  SS      ``u_lms.e4_round[2]$_DFF_P_``                508.4 ps  437.1 ps
   func   core_clk  TT      ``u_err_input.e1_select[2][10]$_SDFF_PP0_``  388.0 ps  335.0 ps
   func   core_clk  FF      ``u_err_input.err_data_q[5]$_DFF_P_``        319.5 ps  277.5 ps
   func   cfg_clk   SS      ``u_reg_port.reg_rdata[1]$_SDFFE_PP0P_``     556.3 ps  484.1 ps
   func   cfg_clk   TT      ``u_reg_port.reg_rdata[15]$_SDFFE_PP0P_``    403.9 ps  352.7 ps
   func   cfg_clk   FF      ``u_reg_port.reg_rdata[5]$_SDFFE_PP0P_``     314.8 ps  275.7 ps
   shift  scan_clk  SS      ``u_err_input.e1_select[0][45]$_SDFF_PN0_``  586.1 ps  504.9 ps
   shift  scan_clk  TT      ``u_err_input.e1_select[3][60]$_SDFF_PN0_``  437.4 ps  378.6 ps
   shift  scan_clk  FF      ``u_history.write_data_q2[234]$_DFF_P_``     353.9 ps  306.9 ps
   =====  ========  ======  ===========================================  ========  ========

.. table:: Port budget reference registers, kkr_lane (release 1.0, run R17)

   =====  ========  ======  ===================================================================  ========  ========
   Mode   Clock     Corner  Reference register                                                   Late      Early
   =====  ========  ======  ===================================================================  ========  ========
   func   core_clk  SS      ``u_log_sqrt.g_sample[3].g_step[6].g_registered.root_q[2]$_DFF_P_``  270.9 ps  235.2 ps
   func   core_clk  TT      ``u_hilbert.own_block[23]$_DFF_P_``                                  202.6 ps  176.1 ps
   func   core_clk  FF      ``u_log_sqrt.log_intensity[58]$_DFF_P_``                             165.7 ps  144.4 ps
   func   lane_clk  SS      ``u_lane_rx.ring[343]$_DFFE_PP_``                                    148.8 ps  124.2 ps
   func   lane_clk  TT      ``u_lane_rx.ring[151]$_DFFE_PP_``                                    107.2 ps  89.6 ps
   func   lane_clk  FF      ``u_lane_rx.ring[39]$_DFFE_PP_``                                     83.9 ps   70.8 ps
   shift  scan_clk  SS      ``u_hilbert.phase_rows[3]$_DFF_P_``                                  272.3 ps  236.2 ps
   shift  scan_clk  TT      ``u_linearizer.partial_sum[992]$_DFF_P_``                            203.8 ps  178.1 ps
   shift  scan_clk  FF      ``u_linearizer.partial_sum[739]$_DFF_P_``                            167.4 ps  146.3 ps
   =====  ========  ======  ===================================================================  ========  ========

The budgets on ``lane_clk[k]`` at the top's converter ports, and the reset
pins' zero input delays, count from the clock pin of the block and need no
reference.

``make handoff-slacks`` (scripts/handoff_slacks.tcl) reads only the hand-off
files and the kit's Liberty in a fresh sta session for each level, mode and
corner, at SS and FF. Each is timed once with the hand-off constraints and
once with the constraints as the sign-off read them, and the setup and hold
slack of every port must agree within 0.01 ps. Where the sign-off report
names a worst path that starts or ends at a port, that port's slack must
also be the reported one, to the report's five digits. The results are
listed below (make handoff-slacks on the hand-off of release 1.0's
databases of run R17).

.. table:: Port slacks from the hand-off views against the sign-off (release 1.0, run R17)

   ===========  =====  ======  ======  ==========  ========================================================
   Level        Mode   Corner  Slacks  Largest     Worst port paths of the sign-off, hand-off slack
                                       difference
   ===========  =====  ======  ======  ==========  ========================================================
   detmold_kkr  func   SS      3,417   0.0001 ps   setup ``err_data[31]`` 9.794 ps, output setup
                                                   ``scan_out[19]`` 55.276 ps, output hold
                                                   ``scan_out[42]`` 93.075 ps
   detmold_kkr  func   FF      3,417   0.0001 ps   setup ``adc_data[125]`` 46.230 ps, output setup
                                                   ``scan_out[19]`` 237.770 ps, output hold
                                                   ``scan_out[42]`` 34.845 ps
   detmold_kkr  shift  SS      2,601   0.0002 ps   setup ``lane_rst_n`` 706.554 ps, output setup
                                                   ``reg_rdata[29]`` 6,426.927 ps, output hold
                                                   ``scan_out[42]`` 90.732 ps
   detmold_kkr  shift  FF      2,601   0.0010 ps   setup ``lane_rst_n`` 793.086 ps, output setup
                                                   ``reg_rdata[26]`` 6,720.243 ps, output hold
                                                   ``scan_out[42]`` 34.369 ps
   kkr_lane     func   SS      1,217   0.0001 ps   hold ``east_head[15]`` 41.913 ps, output setup
                                                   ``raw_data[0]`` 16.945 ps, output hold
                                                   ``fld_data[120]`` 76.649 ps
   kkr_lane     func   FF      1,217   0.0001 ps   setup ``adc_data[4]`` 66.898 ps, output setup
                                                   ``raw_data[12]`` 177.290 ps, output hold
                                                   ``fld_data[120]`` 33.367 ps
   kkr_lane     shift  SS      1,217   0.0010 ps   setup ``lane_rst_n`` 714.151 ps, hold ``east_head[15]``
                                                   32.911 ps, output setup ``raw_data[0]`` 6,547.327 ps,
                                                   output hold ``fld_data[120]`` 65.651 ps
   kkr_lane     shift  FF      1,217   0.0010 ps   setup ``lane_rst_n`` 786.755 ps, output setup
                                                   ``raw_data[12]`` 6,707.962 ps, output hold
                                                   ``fld_data[120]`` 21.528 ps
   ===========  =====  ======  ======  ==========  ========================================================

A session of the top took 35 s and 0.6 GB, one of the partition 53 s and
0.8 GB, and the 16 sessions took 6 to 8 min with the two corners side by
side.
The TT constraints are written in the same way but not compared.

10.2 Top timing view
--------------------

flow/handoff/top_views.tcl writes each top Liberty view in an sta session of
its own corner, from both final netlists linked flat with both levels'
sign-off parasitics, as flat timing reads them (scripts/flat_load.tcl). The
partitions' clock wires therefore count as wires. In the first hand-off of
release 1.0, written on the partition's own view, they were lumped pin
capacitance, and the partition's outputs read 20 ps late at FF (run R10,
record of run R11) and 29 ps late at SS (``fld_data[0]``, against the flat
view). The view is written from the ``func`` constraints of its corner
without ``set_driving_cell``, since the model would count an input's driver
into every arc of that input, and without derates. The partition's own views
(flow/lane/views.tcl) are copied unchanged, because the top's flow and
sign-off read them.

write_timing_model gives each clock-to-output arc the arrival with nothing
outside the pin and adds the driver's table along the load axis as if the
output net had no load of its own, which puts a long output net too early.
Each clock-to-output table is therefore moved to pass through the flat
arrival and slew at the constraints' 4 fF, and keeps the driver's slope. In
the views of release 1.0's databases of run R17 the largest move was 77.5 ps
at SS (``fld_valid``). A Liberty arc holds one value, so the SS and TT views
carry the late paths, for setup, and the FF view carries the early ones, for
hold. A view took 9 to 10 min and 4.2 GB, of which 4.5 min in
write_timing_model.

``make top-view-check`` (scripts/top_view_check.tcl) loads the hand-off
netlists and SPEF flat at SS and at FF through scripts/flat_load.tcl and
takes every port arc as the model does, without derates or port budgets:
the setup and hold margin of each input, from the input at zero on the
default clock, and the clock-to-output of each output at 4 fF. It compares
them with the view's arcs at 4 fF, and an arc on one side only fails. The
input margins and the clock-to-output side that the corner's view carries
must agree within 2.0 ps. The other side is listed and not judged. The
results are listed below, as the view less flat timing (make top-view-check
on the hand-off of release 1.0's databases of run R17).

.. table:: Top view against flat timing (release 1.0, run R17)

   ========================  =====  =======================  =======================
   Arcs                      Count  SS, lowest to highest    FF, lowest to highest
   ========================  =====  =======================  =======================
   setup at inputs           1,198  0.00 to 0.00 ps          0.00 to 0.00 ps
   hold at inputs            1,176  0.00 to 0.00 ps          0.00 to 0.00 ps
   clock to output, late     2,206  0.00 to 0.00 ps          −19.40 to −6.96 ps,
                                                             listed
   clock to output, early    2,206  +14.32 to +39.38 ps,     0.00 to 0.00 ps
                                    listed
   ========================  =====  =======================  =======================

A corner took 19 to 26 min and 4.5 GB, 16 to 22 min of it in the path
searches of the 609 data inputs, with the two corners side by side. The largest
differences on the listed sides belong to ``fld_valid``, whose output net
crosses the die.

``make handoff-check`` runs both checks. ``make handoff-check-bad``
(tests/cases/handoff_bad.tcl) gives them a copy of the SS constraints whose
``core_clk`` budgets count from the FF reference register, and a copy of the
FF view with ``fld_data[130]`` 20 ps late, the hold arc of ``err_data[7]`` on
a falling input 10 ps short and no setup arc at ``adc_data[17]``. Each must
fail with its own line, and each did. With the FF register at SS, 2,436 of
the 3,417 slacks moved, by up to 15.3 ps, and ``err_data[31]`` read 25.112 ps
of setup slack against the sign-off's 9.794 ps. The spoiled view read
``fld_data[130]`` 20.0 ps above the flat early path and ``err_data[7]``
10.0 ps short, and lacked the two setup arcs of ``adc_data[17]`` (make
handoff-check-bad on the hand-off of release 1.0's databases of run R17).

The abstracts leave out what is listed below, so the chip must take these
items from this document or from the full views.

.. table:: What the abstracts do not model

   ========  ==============================================================================
   View      Not modelled
   ========  ==============================================================================
   LEF       routing over the block: M1 to M9 are blocked over the whole outline
   LEF       bump sites and the supply current (section 8)
   LEF       antenna data of the pins
   LEF       resistance of the supply mesh, so the IR drop cannot be analysed from it
   Liberty   scan shift: written in ``func`` only, so ``scan_clk``, ``scan_en`` and
             ``test_mode`` have no arcs
   Liberty   power and leakage
   Liberty   the reset pins' 900 ps bound without clock latency: they appear only as
             setup arcs to their clocks
   Liberty   the crossings between clocks, which are bounded to 900 ps inside the block
   Liberty   the other side of each clock-to-output arc: at SS the early paths are 14
             to 39 ps sooner than the view, and at FF the late ones 7 to 19 ps later
             (release 1.0, run R17)
   Liberty   kkr_lane only: the partition's clock wires, which its view carries as
             lumped pin capacitance on ``core_clk`` and ``scan_clk`` (24.6 and 31.1 fF
             at FF, run R10), which the top's view no longer reads
   ========  ==============================================================================

11. Status and open items
=========================

Release 1.1 is built by the release flow from synthesis at both levels, and
``make handoff`` hands it off from build/kkr_lane and build/detmold_kkr by
default. Its release run, run R19, is ``make signoff`` from an empty build
folder: both levels to GDS, ``signoff run`` on kkr_lane and detmold_kkr, the
own checks, and the hand-off with ``make handoff-check``. Its results are
pending (run R19). Release 1.1 is signed off when that run gives SIGNOFF
PASS at both levels and its other steps pass.

Release 1.0 (frozen at commit f7c9378) was signed off in run R17
(runs/r_release3.rst), ``make signoff`` on a clean checkout of commit
56dacc0 whose build folder began empty. It gave SIGNOFF PASS at both levels
(kkr_lane 26 passed, detmold_kkr 29 passed), and ``signoff run --release``
on the same databases passed at both levels (kkr_lane 27 passed,
detmold_kkr 30 passed). Every other step of that ``make signoff`` passed,
the own checks and ``make handoff`` among them, except the scan shift
simulation, whose build of the top failed at the link (a race in its
parallel build). With the script fixed (commit 95a6a2f), ``make scan-sim``
on the same build shifted every chain. Nothing that its sign-off judged
was left open. Release 1.0 lacks the lane health rule of the Detmold-KKR
interface, section 3.2. A lane that loses one ``lane_clk`` edge at a steady
phase stays healthy there, and a lane that stops before a run latches no
fault.

The first hand-off of release 1.0 had two faults, which the hand-off
described in section 10 corrects on the same databases. Its constraints
read their port budgets through a file that only this project's machine
holds, and one file per mode could not give the reference register of every
corner. Its top Liberty view was written from the partition's view, which
put the partition's outputs about 20 ps late at FF, so that the chip's hold
check on ``fld_data`` at the equalizer was about 20 ps optimistic. ``make
handoff-check`` and ``make handoff-check-bad`` hold both to the sign-off
and to flat timing.

Open for the chip:

- the top view's clock-to-output arcs carry the late paths at SS and TT
  and the early ones at FF (section 10.2), so setup at FF and hold at SS
  read the view's value on the other side;
- the SRAM views are typical only and derated by 10%, so paths through
  the SRAMs, and their power, are estimates;
- the top's functional hold at FF is +1.8 ps in release 1.0 at its worst
  endpoint (u_err_input.e1_radial[28]), so the chip's own hold analysis
  of the block on its final views leaves little room there. Release 1.1
  gates the input of those registers, and its figure is (run R19).
