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

Each table names the run that its figures come from. The clock, power and
IR figures come from run R17, the release run, in which both levels give SIGNOFF PASS
(section 11); its pin report is the same as run R11's, from which the pin
tables of section 6 come. The main facts of one instance are listed below.

.. table:: One instance (run R17)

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
restarted ``lane_clk``. The block then waits for ``lane_rst_n`` (or
``core_rst_n``) before it starts another run, so the converter recovers a
lane by the sequence above.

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
Words that arrive during ``core_rst_n`` are ignored.

3. Register master
==================

The register master must follow the four-phase handshake of the Detmold-KKR
interface, section 5.1, on ``cfg_clk``. It holds ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable from the rise of ``reg_req`` until ``reg_ack`` rises,
and starts a new request only after ``reg_ack`` has fallen. A request is
neither performed nor acknowledged during ``cfg_rst_n`` or ``core_rst_n``.
After ``cfg_rst_n`` the master must lower ``reg_req`` and repeat any access
that it still needs, because the access in progress may or may not have been
performed.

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
Budgets on ``core_clk`` and ``cfg_clk`` count from the block's mean clock
arrival at its registers (section 7.1), and those on ``lane_clk[k]`` from the
pin.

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
edge, and the tables below summarize it. The pin report of run R17, the release run
from an empty build folder, lists the same pins at the same positions and
layers, line for line (it also gives the pin shapes and the partitions'
sizes, which the report gained after run R11). x counts from the west edge and y
from the south edge of the die, in µm, at the pin's centre.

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
below, from the clock report of run R17 (scripts/clock_report.tcl, flat
across both levels on the sign-off parasitics; runs/reports, clock report
at SS and at FF).

.. table:: core_clk insertion from the pin (run R17)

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

The ``err_*`` and ``fld_*`` budgets of section 5 count from the
``core_clk`` arrival at the reference register that the top's sign-off
takes for them (the clock report names it: u_lms.e4_round[2] at SS,
u_err_input.err_data_q[5] at FF). The chip must therefore clock the
equalizer's interface registers so that they see ``core_clk`` as late as
that register does, which is the chip's delay to the ``core_clk`` pin plus
472.8 ps at SS and 298.5 ps at FF (run R17). Any difference comes out of
the 500 ps and 470 ps budgets of section 5. The top's Liberty view
(section 10) carries the same insertion as its clock tree path.

7.2 lane_clk, cfg_clk and scan_clk
----------------------------------

``lane_clk[k]`` enters on the north edge above partition k (section 6.1),
on M5. The converter budgets count from that pin, so the chip need not match
the internal lane tree, which is 184.7 ps at SS and 97.5 ps at FF at the
latest flop, with a skew of 18.9 ps and 5.6 ps within a lane (run R17).

``cfg_clk`` enters at y = 3.084 µm on the west edge (M4), beside the
register port. The 2.0 ns budgets of section 5 count from its arrival at
the register port's reference register, 520.2 ps at SS and 295.3 ps at FF
(run R17).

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

Each bump is modelled in the IR analysis as five feed points on its strap,
2 µm apart and centred on the row (420 points on VDD, 455 on VSS). The
power on the workload is listed below with the current that it draws, from
the top's sign-off of run R17 (TT at 0.7 V). The sign-off counts each
partition with the power of its own sign-off run, and the SRAMs with
their Liberty view and the configured macro power, so the partition and
SRAM lines are estimates in that sense.

.. table:: Power and current (run R17)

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

In run R17 the partition meets its share, with 0.202% on VDD and 0.250% on
VSS, and so does the top, with 2.061% on VDD and 2.130% on VSS (14.9 mV,
the top's sign-off); the two levels together reach 2.263% and 2.380% (the
design report). The IR analysis is static, with ideal supplies at the
feed points above.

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
chains are listed below with their lengths and their inversion parity (scan
shift simulation of run R11, make scan-sim). The scan flops have only an
inverted output, so a chain of odd parity inverts its data.

.. table:: Scan chains (run R11)

   ==================  =========================  ========  ======
   Bits                Flops                      Length    Parity
   ==================  =========================  ========  ======
   5k to 5k+2          partition k, ``core_clk``  900       even
   5k+3                partition k, ``core_clk``  897       odd
   5k+4                partition k, ``lane_clk``  448       even
   40 to 43            top, ``core_clk``          822       even
   44                  top, ``cfg_clk``           80        even
   ==================  =========================  ========  ======

A lane chain starts with 49 falling-edge flops, so its first bit reaches
``scan_out[5k+4]`` after 447 ``scan_clk`` cycles. Shift leaves every register
in an arbitrary state, so all three resets must be applied after
``test_mode`` falls and before functional use.

10. Hand-off views
==================

``make handoff`` builds the views below from the final databases and the
sign-off parasitics into build/handoff, and writes their checksums to
build/handoff/SHA256SUMS. ``make signoff`` ends with it. No view is kept in
the repository. The views listed are those of run R17, built by its
``make signoff`` at commit 56dacc0; each top Liberty view
and the top LEF were written in a session of their own corner
(flow/handoff/top_views.tcl), from the constraints without
``set_driving_cell``, as the partition's views are (flow/lane/views.tcl).

.. table:: Hand-off views (make handoff, run R17)

   ====================================  ===========  =============================================
   File                                  Corners      Content and source
   ====================================  ===========  =============================================
   detmold_kkr.gds                                    layout, partitions and SRAMs merged
   detmold_kkr.lef                                    abstract with pins, blockages and supply
   detmold_kkr_{ss,tt,ff}.lib            SS, TT, FF   timing model of the ports, one session each
   detmold_kkr.v                                      final netlist, scan inserted
   detmold_kkr_{ss,tt,ff}.spef           SS, TT, FF   parasitics extracted by the top's sign-off
   detmold_kkr.func.sdc, .shift.sdc                   constraints of the two modes
   kkr_lane.gds                                       partition layout
   kkr_lane.lef                                       partition abstract, as the top reads it
   kkr_lane_{ss,tt,ff}.lib               SS, TT, FF   partition timing model, one session each
   kkr_lane.v                                         partition netlist, scan inserted
   kkr_lane_{ss,tt,ff}.spef              SS, TT, FF   parasitics extracted by the partition's sign-off
   kkr_lane.func.sdc, .shift.sdc                      partition constraints of the two modes
   SHA256SUMS                                         checksums of the files above
   ====================================  ===========  =============================================

The corners are SS (0.63 V, 100 °C), TT (0.7 V, 25 °C) and FF (0.77 V,
0 °C). The kit has one set of extraction rules, so the three SPEF files of
a level hold the same parasitics. The trunk-latency and clock-gating
reports at SS and FF are in the repository (runs/reports, clock report at
SS and at FF, run R17).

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
   Liberty   the partitions' lane trees: the ``lane_clk`` tree paths end at the
             partitions (34.4 ps at SS, run R1)
   Liberty   the crossings between clocks, which are bounded to 900 ps inside the block
   Liberty   the partition's clock wires as wires: kkr_lane's ``core_clk`` and ``scan_clk``
             carry them as lumped pin capacitance (24.6 and 31.1 fF at FF), so the gate
             that drives them reads 41.9 ps on the view against 24.1 ps flat, and the
             partition's outputs look 20 ps later than they are (run R10, record of
             run R11); the top's own ``core_clk`` pin drives its root mux beside
             it (0.8 fF of load in run R10), so its view is not affected
   ========  ==============================================================================

11. Status and open items
=========================

This is release 1.0. Run R17 (runs/r_release3.rst), ``make signoff`` on
a clean checkout of commit 56dacc0 whose build folder began empty, gave
SIGNOFF PASS at both levels (kkr_lane 26 passed, detmold_kkr 29 passed),
and ``signoff run --release`` on the same databases passed at both levels
(kkr_lane 27 passed, detmold_kkr 30 passed). Every other step of that
``make signoff`` passed, the own checks and ``make handoff`` among them,
except the scan shift simulation, whose build of the top failed at the
link (a race in its parallel build); with the script fixed (commit
95a6a2f), ``make scan-sim`` on the same build shifted every chain.
Nothing that the sign-off judges is open, and no pending item stands.
Open for the chip:

- the partition's timing view puts the partition's clock about 20 ps
  late for hold at FF (section 10); the top covers it with hold margin,
  and the boundary comparison of each run lists the difference;
- the SRAM views are typical only and derated by 10%, so paths through
  the SRAMs, and their power, are estimates;
- the top's functional hold at FF is +1.8 ps at its worst endpoint
  (u_err_input.e1_radial[28]), so the chip's own hold analysis of the
  block on its final views leaves little room there.
