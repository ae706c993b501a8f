.. ===========================================================================
.. integration.rst : what Detmold-KKR needs from its neighbours
.. ===========================================================================

==============================
Detmold-KKR integration notes
==============================

Detmold-KKR sits between the converter, which drives eight sample lanes with
their forwarded clocks, and the equalizer, which takes the rebuilt field and
returns tagged errors. Both neighbours abut the north edge. The register
master reaches the block on the south part of the west edge, and ``core_clk``
comes from the chip spine at mid-south. The ports are defined in the
Detmold-KKR interface, section 1, and the conditions below are what the
neighbours must guarantee for that behaviour to hold.

1. Converter
============

Each lane launches its eight samples and ``adc_valid[k]`` on the rising edge
of ``lane_clk[k]`` and forwards ``lane_clk[k]`` beside the data. At the pins,
data and valid must be stable from 420 ps after that edge until 60 ps after
the next one. The block times these ports against the ``lane_clk`` pin, not
against its internal clock arrival (Detmold-KKR plan, section 4.5). Every
``lane_clk`` must come from the same reference as ``core_clk``, at any phase,
because the FIFOs and the lane health check rely on equal rates.

The converter must raise ``adc_valid`` on all eight lanes in the same sample
cycle, so that equal write positions in the eight FIFOs hold the same sample
cycle. It must hold ``adc_valid`` low on every lane from the assertion of
``lane_rst_n`` until 16 ``lane_clk`` cycles after its release (Detmold-KKR
interface, section 3.1).

Once a run has started, ``adc_valid`` should stay high. A low bit read during
a run ends the run and latches a lane fault, and so does a stopped or
restarted ``lane_clk``. The block then waits for ``lane_rst_n`` (or
``core_rst_n``) before it starts another run.

2. Equalizer
============

The field leaves on ``fld_data`` with ``fld_valid`` on ``core_clk``. The
equalizer must count ``fld_valid`` words modulo 256 from the release of
``core_rst_n`` to derive the tag of each word, so the first valid word after
that reset has tag 0. The count runs on across runs and is cleared only by
``core_rst_n`` (Detmold-KKR interface, section 3.5).

Each word on ``err_data`` with ``err_valid`` carries four errors of one
sample cycle, so all four tags must be equal. The radial error is the target
amplitude minus the received amplitude. At most one error word may arrive per
cycle. The equalizer must not return errors older than 240 words, counted as
in the Detmold-KKR interface, section 4.1. Words that break these rules, or
arrive while adaptation is frozen or no run is in progress, are dropped and
counted rather than used. Words that arrive during ``core_rst_n`` are
ignored.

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

The three resets are independent. They may be asserted and released in any
order and together, and all three must be asserted at power-up. Each must stay
low for at least its minimum length while its clocks run. These lengths are
16 ``core_clk`` cycles for ``core_rst_n``, 16 cycles of every ``lane_clk``
for ``lane_rst_n`` and 8 ``cfg_clk`` cycles for ``cfg_rst_n`` (Detmold-KKR
interface, section 6). ``test_mode`` and ``scan_en`` must be low in
functional operation. After ``test_mode`` falls, all three resets must be
applied before functional use, because scan shift leaves every register in an
arbitrary state.

5. Port timing
==============

The port budgets are listed below. Every data port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a load of 4 fF.

.. table:: Port budgets

   ==========  ==============  ==============================================================
   Ports       Clock           Budget at the pin
   ==========  ==============  ==============================================================
   adc_*       lane_clk[k]     input delay 60 ps minimum, 420 ps maximum, from the lane_clk pin
   err_*       core_clk        input delay 500 ps maximum
   fld_*       core_clk        output delay 470 ps
   reg_*       cfg_clk         input and output delay 2.0 ns
   ==========  ==============  ==============================================================

6. Pins
=======

The wide buses sit on the north edge in the converter's lane order and the
equalizer's sample order. The pins are listed below by edge, west to east
on the north and south edges and south to north on the west edge. Bits of a
bus run in ascending order.

.. table:: Pin order

   =====  =========================================  ======  ==========================================
   Edge   Pins, in order                             Count   Place
   =====  =========================================  ======  ==========================================
   north  group k for k = 0 to 3                     712     above partitions 0 to 3
   north  ``err_data[0]`` to ``err_data[119]``,      122     above the spine
          ``err_valid``, ``fld_valid``
   north  group k for k = 4 to 7                     712     above partitions 4 to 7
   west   ``cfg_clk``, ``cfg_rst_n``, ``reg_req``,   81      south part of the west edge
          ``reg_we``, ``reg_addr``, ``reg_wdata``,
          ``reg_rdata``, ``reg_ack``
   south  ``scan_clk``, ``scan_en``, ``test_mode``,  47      west of ``core_clk``
          ``scan_in``
   south  ``core_clk``                               1       middle of the south edge
   south  ``core_rst_n``, ``lane_rst_n``,            46      east of ``core_clk``
          ``scan_out``
   =====  =========================================  ======  ==========================================

Group k holds the 178 pins of lane k, which are ``adc_data[48k]`` to
``adc_data[48k+47]``, ``adc_valid[k]``, ``lane_clk[k]`` and
``fld_data[128k]`` to ``fld_data[128k+127]``. The north edge carries 1,546
pins in all. North and south pins are on M5 and M7, and west pins on M4 and
M6. The east edge has no pins. M8 and M9 carry the block's power mesh over
the whole outline and must not be used for routing across it.

7. Power
========

The IR analysis assumes bumps of both rails over the four SRAM rows of the
spine, at a pitch of 35 µm or less. With the plan outline and its origin at
the south-west corner, the spine runs from about x = 170 µm to 215 µm and the
SRAM rows from about y = 38 µm to 172 µm, 33.6 µm apart (Detmold-KKR plan,
section 7). The chip must place its bumps on these sites or closer together.

The analysis takes 4 mW for each of the twelve SRAM macros, 48 mW in all,
with the standard-cell power taken from the workload simulation. The block
keeps its static drop within 3% of the supply per rail from the bumps,
split as 2.5% at the top and 0.5% inside a partition.

8. Hand-off views
=================

The views below are built by the Makefile from the final database.

.. table:: Hand-off views

   ============  =========================  ==========================  ==========================================
   View          Levels                     Corners or modes            Content
   ============  =========================  ==========================  ==========================================
   GDS           detmold_kkr                                            layout with partitions and SRAMs merged
   LEF           detmold_kkr                                            abstract with pins, blockages and supply
   Liberty       detmold_kkr                SS, TT and FF               timing model of the ports
   netlist       detmold_kkr, kkr_lane                                  Verilog, scan inserted
   SPEF          detmold_kkr, kkr_lane                                  extracted parasitics
   SDC           detmold_kkr                ``func``, ``shift``         constraints by mode
   scan report   detmold_kkr                ``shift``                   chains, lengths and inversion parity
   ============  =========================  ==========================  ==========================================

The corners are SS (0.63 V, 100 °C), TT (0.7 V, 25 °C) and FF (0.77 V,
0 °C). In the Liberty view the ``adc_*`` arcs are related to the
``lane_clk`` pins.

The clock reports below are handed over at SS and FF.

.. table:: Clock reports

   ===============  ==============================================================  ===============
   Report           Content                                                         Limit
   ===============  ==============================================================  ===============
   trunk latency    ``core_clk`` arrival at the ten trunk endpoints, and spread     25 ps spread
   clock gating     setup and hold slack of the enable at each of the nine gates    0 ps or better
   ===============  ==============================================================  ===============
