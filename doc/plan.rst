.. ===========================================================================
.. plan.rst : specification, floorplan and clocking of Detmold-KKR
.. ===========================================================================

==============================
Detmold-KKR plan
==============================

1. Design
=========

Detmold-KKR is the receive front end for one wavelength of a 400G
direct-detection module DSP. It takes 64 six-bit intensity samples per core
cycle from eight converter lanes, linearizes them, rebuilds the optical field
by the Kramers-Kronig relation and delivers 64 complex samples (8-bit I and
Q) per cycle to the equalizer. At 1.0625 GHz this is 68 GS/s. The equalizer
returns tagged field errors, which are projected back to intensity against a
256-cycle history of the raw samples. An LMS engine uses them to adapt the
linearizer and DC coefficients, and the new coefficients are broadcast to all
eight lanes.

The block is built in ASAP7 as two levels. The top level ``detmold_kkr``
contains eight copies of the hardened partition ``kkr_lane``, one per
converter lane, with the same RTL and no parameter override. It also holds
the history SRAMs, the adaptation logic and the register port. The Hilbert
filter length ``HILBERT_TAPS`` may be 11, 13, 15 or 17. It was planned at 15
and is set to 11, the length whose first synthesis came nearest the estimate
of 27,000 cells a partition (section 11). What is seen at the ports and registers is
specified in the Detmold-KKR interface, and this document gives the
implementation behind it.

The main figures are listed below with their targets. Figures that depend on
runs not yet made are collected in section 11.

.. table:: Main figures

   ==========================  ==================================  =====================================
   Figure                      Target                              Plan
   ==========================  ==================================  =====================================
   core clock                  1.0625 GHz                          941 ps period
   throughput                  64 samples per cycle                64 samples per cycle
   converter to field          20 cycles or less                   18.4 cycles at most (section 6.1)
   error to new coefficients   10 cycles or less                   10 cycles (section 6.2)
   core_clk insertion          595 ps or less                      520 ps
   core_clk skew               100 ps block, 80 ps partition       leaf trees balanced to the partitions
   trunk arrival spread        25 ps or less                       ten endpoints at equal depth
   lane_clk insertion          350 ps or less, skew 80 ps          200 ps
   cells                       about 231,000                       8 × 27,000 + 15,000 (estimate)
   SRAM macros                 12                                  12 × fakeregfile_128x64
   starting utilization        58% partition, 52% top              58% partition, 49% top
   SLVT cells                  25% or less                         to be measured
   static IR drop              3% per rail                         0.5% partition and 2.5% top
   outline                     about 2:1, long side north          385 × 192 µm
   signal layers               M1 to M5 partition, M1 to M7 top    as the target
   ==========================  ==================================  =====================================

2. Partition
============

2.1 Pipeline
------------

Each partition processes one converter lane, which carries eight consecutive
samples of every sample cycle. The lane side captures ``adc_data`` and
``adc_valid`` on the falling edge of ``lane_clk`` (section 4.5), retimes them
to the rising edge and writes them as one 49-bit word into an elastic FIFO.
The core side reads the FIFO and runs the stages below. Stage P1 is the
register that captures the word read from the FIFO, and each later stage is
one core cycle further.

.. table:: Partition pipeline

   =====  ====================  ==============================================================
   Stage  Unit                  Register contents
   =====  ====================  ==============================================================
   P1     FIFO read             ``raw_data`` and ``word_ok``
   P2     linearizer            c0, and c1·x, c2·x² and c3·x³ in carry-save form
   P3     linearizer            y, rounded and clamped
   P4     log and square root   e and m, first half of the square root
   P5     log and square root   L and A, ``head_now``
   P6     overlap               L one cycle old
   P7     overlap               L two cycles old, ``head_old`` and ``tail_old``
   P8     overlap               own block, registered ``west_tail`` and ``east_head``
   P9     Hilbert filter        products b[m]·(L[g−m] − L[g+m]) and partial sums
   P10    Hilbert filter        P
   P11    phase to cos and sin  cos and sin from the quarter-wave table
   P12    field                 A·cos and A·sin
   P13    field                 I and Q rounded to 8 bits, ``fld_data``
   =====  ====================  ==============================================================

The linearizer reads the coefficient register in the cycle between P1 and P2,
and x² and x³ come from small tables of x so that the products start at the
beginning of that cycle. The amplitude A is delayed from P5 to meet the
phase at the P12 products. P13 is 12 cycles after P1, which is the depth
given in the Detmold-KKR interface, section 2.3.

2.2 Number formats
------------------

The formats of the Detmold-KKR interface, section 2.1, follow from the
ranges of the signals. The coefficients are Q1.14 values from −2 to just
under 2, and the accumulator is the cubic scaled by 2^32, since

   acc / 2^32 = c0 + c1·(x/64) + c2·(x/64)² + c3·(x/64)³

with each coefficient taken as its Q1.14 value. The largest magnitude of acc
is

   2^15 × (2^18 + 63·2^12 + 63²·2^6 + 63³) = 2^15 × 1,024,255 = 33,562,787,840

which lies between 2^34 and 2^35 = 34,359,738,368. The accumulator therefore
needs 35 magnitude bits and a sign, 36 bits in all. The rounding constant 2^19
does not change this. The other widths are derived in the table below.

.. table:: Ranges and widths

   ===========  ====================  ====  ===================================================
   Signal       Range                 Bits  Reason
   ===========  ====================  ====  ===================================================
   x            0 to 63               6     converter sample
   acc          ±33,562,787,840       36    see above
   y            1 to 4,095            12    y/4096 is below 1, and the clamp at 1 keeps log2 defined
   e            0 to 11               4     y is below 2^12
   m            0 to 255              8     the 8 bits below the leading one of y
   L            0 to 3,071            12    11·256 + 255, because LOGT[m] is at most 255
   A            0 to 255              8     floor(sqrt(16 × 4,095)) = 255
   Hilbert sum  ±2,226,475 (15 taps)  22    only bits 12 to 21 reach P
   P            0 to 1,023            10    one turn of 2π in steps of 2π/1024
   cos, sin     −127 to 127           8     127·sin, so −128 is not used
   I, Q         −127 to 127           8     (255 × 127 + 128)/256 is below 128
   ===========  ====================  ====  ===================================================

Because LOGT[m] does not exceed 255, L is the concatenation {e, LOGT[m]} and
needs no adder. The Hilbert sum Σ b[m]·(L[g−m] − L[g+m]) can reach
725 × 3,071 = 2,226,475 at 15 taps and 760 × 3,071 = 2,333,960 at 17 taps,
where 725 and 760 are the sums of the magnitudes of b[m]. Both exceed 2^21.
P is bits 12 to 21 of the rounded sum modulo 1024, so the sum is kept as a
22-bit two's complement value and overflow above bit 21 does not change P.

2.3 Lane receive and FIFO
-------------------------

The FIFO holds 8 words of 49 bits, the 48 sample bits and ``adc_valid``.
The write side is a ring that starts at word zero under the rule of the
Detmold-KKR interface, section 3.1, and then writes one word every
``lane_clk`` cycle. Its 3-bit Gray pointer leaves the partition on
``wr_gray``. The read pointer is loaded from ``rd_start`` when ``rd_load``
is high and advances one word per core cycle.

The reader trails the writer by 3 to 5 words (section 6.1), and the health
check lets a lane move one word further before it is judged unhealthy. At
most 6 words are therefore in use, and 2 of the 8 stay free as margin
against overwriting the word being read.

2.4 Overlap exchange
--------------------

At 11 taps H = 5, so each head and tail bus carries 5 log samples, or 60
bits (7 samples and 84 bits at 15 taps). The own block reaches P8 three cycles after the log stage P5. The four
links are listed below with the age of their samples at P8, counted in core
cycles since P5 and including the input register of the receiving partition.

.. table:: Overlap links

   ===================  ==================  =============  =======================
   Link                 Source              Top registers  Age at P8
   ===================  ==================  =============  =======================
   lane k−1 to lane k   ``tail_old`` (P7)   0              3, same sample cycle
   lane 7 to lane 0     ``tail_old`` (P7)   1              4, previous sample cycle
   lane k+1 to lane k   ``head_old`` (P7)   0              3, same sample cycle
   lane 0 to lane 7     ``head_now`` (P5)   1              2, next sample cycle
   ===================  ==================  =============  =======================

The two wrap registers sit at the centre of the south strip. Their links run
down the end gaps and along the strip (section 7.2).

3. Top level
============

3.1 Lane status
---------------

Each lane's Gray write pointer is synchronized into the ungated core domain
by ``kkr_sync2`` and compared every cycle with a reference that advances one
word per core cycle. The acceptance window is one word either way, because a
lane edge close to the core edge makes a sound lane's synchronized pointer
step 1, 0, 2, 1. Each lane's home offset is fixed at the start of its ring,
and a lane that has so far kept it is judged strictly, so that one lost
word at a steady phase is seen. The rules for healthy and unhealthy are
those of the Detmold-KKR interface, section 3.2. Because the check runs on
the ungated clock, a lane whose ``lane_clk`` stops is seen at once. Lane
faults are latched in the same domain, before or during a run, and are
cleared only by ``lane_rst_n`` or ``core_rst_n``. A lane that stops and
restarts one or more words behind the others, as detected by that rule,
cannot then start a new run by itself.

3.2 Run sequencer
-----------------

The run sequencer starts and ends runs under the conditions of the
Detmold-KKR interface, section 3.3. At a start it registers the oldest of
the eight synchronized pointers on ``rd_start`` and raises ``rd_load``, so
all eight read pointers hold the same sample cycle from then on. It keeps
``fld_valid`` in a valid pipeline matched to P1 to P13. In every cycle of a
run it checks ``word_ok`` of all eight lanes at P1. A low bit ends the run at
once, 12 cycles before that word would reach ``fld_data``, and the whole
valid pipeline is cleared, so the word leaves with ``fld_valid`` low.

The sequencer also drives the eight partition gate enables (section 4.3).
The tag counter counts ``fld_valid`` words and is cleared only by
``core_rst_n`` (Detmold-KKR interface, section 3.5).

3.3 History
-----------

The history is built from 12 ``fakeregfile_128x64`` macros, arranged as
2 banks of 6 columns. The six 64-bit columns hold the 384 raw bits of one
sample cycle. Tag bit 0 selects the bank and tag bits 7 to 1 select the row,
which gives 2 × 128 = 256 words. The write port runs on the ungated top
clock, so the history stays current during a freeze. The read port runs on
the adaptation clock.

Each word is written into the row of the tag that it will carry on
``fld_data``, and the row counter is loaded from the tag counter at each run
start. The writer runs up to 12 words ahead of the output, and an accepted
error reads its row one cycle after its check. Keeping 16 rows clear covers
both, which leaves 256 − 16 = 240 words of usable history. This is the limit
of the TAG_WINDOW check in the Detmold-KKR interface, section 4.1.

3.4 Error path and LMS
----------------------

The error path runs from the ``err_*`` port registers at the north end of the
spine, through the tag check and the history read, to the projection and the
LMS engine at the south end. Its stages E0 to E10 are budgeted in section
6.2. For each of the four errors the sample x is selected from the history
row by its 6-bit index, s(x) is read from a 64-entry table, and the projected
error eI is rounded to 10 bits. The gradient terms p1 to p3 are at most 252,
248 and 244 and are kept to 8 bits, while p0 = 256 is a shift. Each product
p_k·eI is then an 8 × 10 multiply, which is spread over two cycles. The
four products of each coefficient are summed, shifted by MU and added to the
coefficient with saturation (Detmold-KKR interface, section 4.2).

3.5 Freeze
----------

Setting ``CTRL.FREEZE`` stops acceptance at once. The adaptation gate
enable falls only when no accepted word remains between E1 and E8, and on
unfreeze it rises two cycles before acceptance resumes (Detmold-KKR
interface, section 4.3). No update is therefore held across a freeze. The
coefficient registers are on the ungated clock, so a register write during a
freeze takes effect at once.

3.6 Broadcast
-------------

The coefficient registers (E8) sit at the south end of the spine. The
broadcast stage (E9) has one 64-bit register for each partition, placed in
the south strip below that partition's coefficient pins. Every partition
therefore receives the coefficients after the same two edges, and all four
coefficients change in the same cycle in all lanes. The longest wire, about
170 µm from the spine to partition 0 or 7, is on the E8 to E9 path. The
broadcast is a level, not a pulse, so a partition whose gate was closed
picks up the current coefficients in its first enabled cycle.

3.7 Register port
-----------------

The cfg side holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` in hold
registers. These have no reset and reload only while the core side is idle,
so a ``cfg_rst_n`` in the middle of an access cannot change the bits that the
core side is sampling. The request crosses into the core domain as a level
through ``kkr_sync2``. The core side performs the access in one core cycle,
holds the read data and returns an acknowledge level through a second
``kkr_sync2``, which drives ``reg_ack`` and ``reg_rdata``. The handshake and
the register map are given in the Detmold-KKR interface, section 5. The cfg
side sits at the west end of the south strip, next to the ``reg_*`` pins.

4. Clocks and modes
===================

4.1 Clocks
----------

The clocks are listed below under their SDC names. Setup uncertainty is
28 ps and hold uncertainty 8 ps on every clock.

.. table:: Clocks

   ========================  ========  ============================  ============================================
   Clock                     Period    Pin                           Registers
   ========================  ========  ============================  ============================================
   core_clk                  941 ps    mid-south, from the chip      partitions (gated), adaptation (gated), top
   lane_clk0 to lane_clk7    941 ps    north, above each partition   lane receive and FIFO write of one partition
   cfg_clk                   4.0 ns    south part of the west edge   register port, cfg side
   scan_clk                  10 ns     south                         every scan flop, shift mode only
   ========================  ========  ============================  ============================================

The lane clocks share the reference of ``core_clk`` at an unknown phase and
are asynchronous to it, to each other and to ``cfg_clk``.

4.2 Modes
---------

The block has two modes, ``func`` and ``shift``. In shift ``test_mode`` and
``scan_en`` are 1, every clock root mux (``kkr_clk_mux``) selects
``scan_clk``, every regional gate is held open by its test enable and every
synchronized reset is held inactive. Clock muxes, clock gates, synchronizers
and SRAMs are instantiated only through their wrappers.

4.3 Trunk and gates
-------------------

The ``core_clk`` pin feeds the root mux at mid-south. From there the trunk
runs along the south strip as a balanced tree to ten endpoints at equal
depth. The endpoints are listed below. The trunk and gates are built by
script before clock tree synthesis, which then builds only the leaf trees,
with the top leaves balanced to the partitions' internal insertion. No
register is clocked from the trunk.

.. table:: Trunk endpoints

   ==========  ================  ==============================  =========================================
   Endpoint    Wrapper           Place                           Enable
   ==========  ================  ==============================  =========================================
   gates 0..7  ``kkr_clk_gate``  middle of partition k's south   run enable register of partition k
                                 edge, at its core_clk pin
   gate 8      ``kkr_clk_gate``  south end of the spine          adaptation enable register
   buffer      ``kkr_clk_buf``   south end of the spine          none, feeds the ungated top tree
   ==========  ================  ==============================  =========================================

Each enable comes straight from one register, with no logic between the
register and the gate. The register sits beside its gate on the ungated leaf
tree. A partition's run enable is set while the synchronized ``core_rst``
or ``lane_rst`` is high, and the adaptation enable while ``core_rst`` is
high, so synchronous resets reach the gated registers. ``lane_rst`` leaves
the freeze state and the adaptation gate as they are. A partition's run enable
falls at the same edge as ``fld_valid`` and never earlier, so no word is
marked valid after its partition clock has stopped. The test enable of every
gate is ``test_mode``.

4.4 Clock budgets
-----------------

The budgets are listed below against the targets.

.. table:: Clock budgets

   ================================  =========  ================================================
   Item                              Plan (ps)  Target
   ================================  =========  ================================================
   root mux and trunk to the gates   180        arrival spread 25 ps or less at SS and FF
   gate or matched buffer            40
   leaf tree                         300        skew 80 ps or less within a partition
   core_clk insertion at any flop    520        595 ps or less, skew 100 ps or less in the block
   lane_clk insertion                200        350 ps or less, skew 80 ps or less
   ================================  =========  ================================================

The ``core_clk`` insertion is 180 + 40 + 300 = 520 ps, 75 ps inside the
target.

Each gate enable is launched at leaf latency (about 520 ps) and checked at the
gate on the trunk (about 180 ps), so the gating check gives up the difference
of 340 ps. The enable path has

   941 − 340 − 28 = 573 ps

of which the register's clock-to-output, the short wire and the gate's setup
take about 200 ps at SS. The gating check therefore keeps about 370 ps of
slack at SS. Hold at the gate gains the same 340 ps.

4.5 Converter port timing
-------------------------

The ``adc_*`` budgets count from the ``lane_clk`` edge at the pin, because
``lane_clk`` is forwarded with the data. A word launched at pin edge 0 is
valid at the pin from 420 ps to 941 + 60 = 1,001 ps. The lane tree adds the
insertion I to the clock, and the input path adds D to the data.

A rising-edge register would capture at 941 + I and must hold the old word
until 941 + I + 8 ps, while the next word arrives at 1,001 + D. With I at
its limit of 350 ps and D near zero, it misses hold by 350 + 8 − 60 =
298 ps, or about 300 ps.

The falling edge reaches the register at 470.5 + I, which is 470.5 to
820.5 ps after the pin edge. With t_su and t_h the register's setup and
hold, the slacks are

   setup = 470.5 + I − 420 − D − 28 − t_su = 22.5 + (I − D) − t_su

   hold = 1,001 + D − 470.5 − I − 8 − t_h = 522.5 − (I − D) − t_h

so I − D must lie between t_su − 22.5 ps and 522.5 ps − t_h. The middle of
that window is near 250 ps, and the planned I of 200 ps with a short input
path puts the falling edge close to it. ``adc_data`` and
``adc_valid`` are therefore captured on the falling edge.

5. Resets
=========

Each reset pin (``core_rst_n``, ``lane_rst_n`` and ``cfg_rst_n``) is
synchronized by ``kkr_rst_sync`` in every domain that it reaches. The
synchronizer passes assertion and release through two flops and gives an
active-high level, from which every register is reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. Assertion is synchronized as
well as release, because an asynchronous assertion could clear the address
and data bits of the register port at different times while the core side
still sees the request. The effect of each reset alone is given in the
Detmold-KKR interface, section 6. The resets may be asserted and released in
any order and together, and every clock that a reset reaches must run while
it is asserted.

Assertion takes up to 3 cycles of the domain to pass the synchronizer, two
flops and up to a cycle of phase. The minimum lengths below add what each
reset must then clear. The partition gates are held open during
``core_rst_n`` and ``lane_rst_n``, so the 13 stages P1 to P13 are flushed by
clocking.

.. table:: Minimum reset lengths

   ===========  ===================================================  ======================
   Reset        Synchronizer and what it must clear                  Minimum
   ===========  ===================================================  ======================
   core_rst_n   3 to assert, 13 to flush P1 to P13 (E0 to E10 and    3 + 13 = 16 core_clk
                the core side of the register port need less)        cycles
   lane_rst_n   core side as for core_rst_n, lane side 3 to assert   16 cycles of every
                and 3 to clear capture, retime and write             lane_clk
   cfg_rst_n    3 to assert, 1 for the core side to see the          3 + 1 + 3 + 1 = 8
                request fall, 3 for the acknowledge to fall back,    cfg_clk cycles
                1 for ``reg_ack``
   ===========  ===================================================  ======================

The lane side alone would need 6 cycles. The lane and core clocks have the
same period, so one length of 16 cycles serves both sides of ``lane_rst_n``.

After the release of ``lane_rst_n`` the converter keeps ``adc_valid`` low for
16 lane cycles. The slowest lane needs 3 cycles to leave reset, 2 to capture
and retime ``adc_valid`` low and 1 to arm its ring, 6 in all. The hold is set
equal to the reset length, which leaves 10 cycles of margin for the
converter's timing of the release. Each ring starts only on a low-to-high
change of ``adc_valid`` seen after release, so lanes released at different
phases cannot start one sample cycle apart.

6. Latency
==========

6.1 Converter to field
----------------------

The reader trails the writer by 3 to 5 words. The synchronized pointer lags
the writer by 2 to 3 cycles, loading the read pointer adds 1, and the oldest
of the eight pointers can trail a lane by 1 more. The latency from the
launching ``lane_clk`` edge to the edge that loads P13 is built up below.

.. table:: Converter to field latency

   ======================================================  ======
   Step                                                    Cycles
   ======================================================  ======
   falling-edge capture, 470.5 ps + 350 ps lane insertion  0.87
   FIFO write on the next rising edge                      0.50
   read distance, largest                                  5
   P1 to P13                                               12
   total                                                   18.37
   ======================================================  ======

The latency is at most 18.4 cycles at any lane phase, 1.6 cycles inside the
limit of 20.

6.2 Coefficient loop
--------------------

The loop is counted in edges from E0, the edge that captures ``err_valid``.

.. table:: Coefficient loop

   =====  ======================================================================
   Edge   Work done before the edge
   =====  ======================================================================
   E0     ``err_data`` and ``err_valid`` port registers
   E1     tag check, history read address into the SRAM, one-hot sample index
   E2     SRAM read, selection of the four samples
   E3     s(x) and power table reads
   E4     projection, eI in 10 bits with its rounding bit apart
   E5     gradient products in carry-save form
   E6     sum of four products, low half of the carry-propagate add
   E7     high half of the add, step shift
   E8     coefficient register, saturating update
   E9     broadcast register
   E10    partition coefficient register, in use from this edge
   =====  ======================================================================

This is 10 cycles against the limit of 10, so no stage can be added to the
loop without taking one out elsewhere. The critical step is E1 to E2. The
macro's typical clock-to-output of 218 ps, derated by 10% because it has a
typical view only, is 240 ps, which leaves

   941 − 240 − 28 = 673 ps

for the wire from the macro, the bank select, the sample selection and the
register setup. This figure rests on the typical-only SRAM model and is an
estimate. Each sample index is decoded to 64 one-hot bits at E1, so the
selection after the macro is one AND-OR level of 64 terms rather than a mux
tree.

The s(x) and power tables are read in E3 from the registered sample. Their
outputs are registered together with the sample and the radial error, because
the table read and the projection did not fit one cycle at SS after
placement. The projection keeps its rounding bit (bit 12) apart and passes it
to E5 and E6 as a row of its own, which saves E4 one carry-save level. The
truncated value is at most 252 in magnitude, so adding the rounding bit never
wraps. Each gradient product leaves E5 as a carry-save pair, and the sum of
four in E6 takes the pairs as its rows, so no carry-propagate add remains in
E5.

7. Floorplan
============

7.1 Outline
-----------

The outline is sized bottom-up at 0.14 µm² a cell and fixed at RTL freeze.
A partition is sized for 5% more cells than the estimate of 27,000.
At 58%, 38 × 180 µm = 6,840 µm² holds 6,840 × 0.58 / 0.14 = 28,300 cells.
The height of 180 µm is set by the spine (section 7.3).

The top holds about 15,000 cells and 12 SRAMs of 8.36 × 33.6 µm, which is
15,000 × 0.14 + 12 × 280.9 = 5,470 µm². Top utilization is counted over the
spine and the south strip, which give 45 × 180 + 8 × 385 = 11,180 µm², so
the top starts at 49% against 52%. The top estimate is the least certain, and
the difference is left to the first synthesis.

The outline adds up as below.

   width = 8 × 38 + 8 × 3 + 45 + 2 × 6 = 385 µm

   height = 180 + 8 + 4 = 192 µm

The width counts the partitions, eight plain channels of 3 µm (six between
partitions and one on each side of the spine), the spine and the two end
gaps. The height counts the partitions, the south strip and a north pin strip
of 4 µm. The ratio is 2.0 with the long side north.

The RTL is frozen at the lane reset of the FIFO valid bits, which the
four-state reset simulation called for. Any later RTL change needs a reason
from a report, a review or a failing test. The outline that the first
synthesis and the utilization targets give is fixed with it, as measured on
the placed and routed top (runs T1 and T3) and held by two goals of the
top's sign-off configuration.

.. table:: Outline at RTL freeze

   ==========================  ===========================================
   Item                        Value
   ==========================  ===========================================
   die width (north edge)      447.840 µm
   die height                  229.536 µm
   aspect                      1.95 to 1, long side north
   partition die               46.494 × 218.700 µm (core 46.062 × 218.160)
   ==========================  ===========================================

The outline is larger than the 385 × 192 µm of the estimate because a
partition holds 45,456 cells where 27,000 were estimated.

7.2 Partitions and channels
---------------------------

Partitions 0 to 7 are placed west to east in lane order below the north pin
strip. The plain channels of 3 µm are well inside the limit of 12 µm. The end
gaps of 6 µm at both die edges carry the wrap links, which run down the gaps
to the south strip and along it to the wrap registers at the centre.

7.3 Spine
---------

The spine is a 45 µm column between partitions 3 and 4. The error input sits
at its north end below the ``err_*`` pins. The SRAMs are placed in 3 columns
of 4 rows, 3 × 8.36 = 25.1 µm wide and 4 × 33.6 = 134.4 µm tall, and the
projection, LMS engine and coefficient registers sit at the south end. The
remaining 45.6 µm of height is split as about 15 µm at the north end and
30 µm at the south end.

The SRAM signal pins are on M4 along one side of the macro. The west column
is placed N with its pins toward a logic channel of about 7 µm on the west.
The middle column is placed MY and the east column N, so both face a common
logic channel of about 13 µm between them. Only N and MY are used, so the M4
pins stay horizontal.

7.4 South strip
---------------

The south strip is 8 µm tall and spans the die. It holds the ``core_clk``
root, the trunk, the gates and their enable registers, the lane status logic,
the broadcast registers, the history write pipeline and the wrap registers.
The cfg side of the register port sits at its west end.

West of the spine the strip also carries the sample, coefficient and wrap
buses to the spine (507 nets with a pin in the strip cross x = 180 µm in
run R3's placement). The global placer therefore sees a density cap of 30%
there, so that the LMS and coefficient logic stays in the spine (run R5 in the Detmold-KKR runs, 27.6% placed
against 52.5% without the cap). The broadcast registers sit under each
partition's coefficient pins and the first history write register under
each partition's raw_data pins, four rows deep.

7.5 Pins
--------

The pins are placed by edge and layer as listed below. The pin order is
given in the Detmold-KKR integration notes, section 6.

.. table:: Pin plan

   ===========  ======================  =========================================================
   Level        Edge and layers         Pins
   ===========  ======================  =========================================================
   detmold_kkr  north, M5 and M7        ``adc_*``, ``lane_clk``, ``fld_*`` above each partition,
                                        ``err_*`` above the spine
   detmold_kkr  west, M4 and M6         ``reg_*``, ``cfg_clk`` and ``cfg_rst_n`` on the south part
   detmold_kkr  south, M5 and M7        ``core_clk`` at the middle, other resets, test and scan
   kkr_lane     north, M3 and M5        ``adc_data``, ``adc_valid``, ``lane_clk``, ``fld_data``
   kkr_lane     west, M4                ``west_tail``, ``head_old``, ``head_now``, southern third
   kkr_lane     east, M4                ``tail_old``, ``east_head``, southern third
   kkr_lane     south, M3 and M5        ``core_clk`` at the middle, coefficients, FIFO control
                                        and status, ``raw_data``, resets, test and scan
   ===========  ======================  =========================================================

North and south pins use the vertical layers and east and west pins the
horizontal ones. ``head_now`` is on the west edge because only lane 0 uses
it, and lane 0 borders the west end gap.

7.6 Data flow in a partition
----------------------------

The data flows in a U. Lane receive and the FIFO sit at the north end below
the ``adc_*`` pins. The linearizer and log stages sit toward the south near
the coefficient pins, the overlap pins sit in the southern third, and the
Hilbert, phase and field stages return north to the ``fld_data`` pins.

7.7 Partition size
------------------

The planned partition size is corrected to its synthesis at 11 Hilbert
taps, 45,520 cells and 5,832.5 µm² with 4,047 flip-flops (run R1), against
the early estimate of about 27,000 cells. The Hilbert length moves the size
little (run S2 gave 45,846 to 49,544 cells over 11 to 17 taps), so no
accepted length brings the partition near the estimate. The block then
synthesizes to 8 × 45,520 + 18,089 = 382,249 cells (run R1).

The synthesis is flat and keeps a unit's name only in its register names.
Each combinational cell is therefore counted with the unit whose registers
its output reaches, and the 716 cells that reach registers of two units are
shared between them by their loads. The breakdown by unit is listed below.

.. table:: Partition size by unit at 11 taps (run R1)

   ===============  =====================================  ======  ==========  ==========  =====
   Unit             Stages                                 Cells   Flip-flops  Area (µm²)  Share
   ===============  =====================================  ======  ==========  ==========  =====
   u_linearizer     P2, P3, coefficient register           23,789  1,377       3,074.3     52.3%
   u_hilbert        P6 to P10, overlap and filter          6,387   784         881.4       14.0%
   u_field          P12, P13                               5,357   480         676.1       11.8%
   u_log_sqrt       P4, P5                                 4,449   464         513.1       9.8%
   u_phase          P11                                    3,259   128         335.1       7.2%
   u_lane_rx        capture, retime, FIFO ring             1,486   448         225.0       3.3%
   amplitude delay  P6 to P11                              640     320         107.3       1.4%
   u_lane_read      read pointer, P1                       139     43          18.7        0.3%
   other            clock mux, reset synchronizer and      14      3           1.5         0.0%
                    register, scan tie-offs
   total                                                   45,520  4,047       5,832.5     100%
   ===============  =====================================  ======  ==========  ==========  =====

The linearizer alone holds 23,789 cells, 88% of the estimate for the whole
partition, because it forms c1·x, c2·x² and c3·x³ with adapted 16-bit
coefficients for eight samples a cycle as carry-save partial products. The
partition footprint of section 7.1 holds the corrected size at 58%:
5,832.5 µm² over a core of 46.062 × 218.160 µm (10,048.9 µm²) is 58.0%
(run R1). Placement, the clock tree and repair bring the partition
to 48,907 cells, which is 62.2% placed and 65.1% routed (run R1).

7.8 Top utilization
-------------------

Top utilization is the top's standard cells (without taps) and SRAMs over
the core less the partition footprints and plain channels. The floorplan
script sizes the spine and the south strip for 52%, but the floorplan check
measures 48.6% on the placed top (run R1). The areas behind both figures are
listed below.

.. table:: Top areas (run R1)

   =====================================  ==========================  ==========
   Item                                   Size (µm)                   Area (µm²)
   =====================================  ==========================  ==========
   die                                    447.840 × 229.536           102,795.4
   core                                   435.726 × 226.800           98,822.7
   eight partition footprints             8 × 46.494 × 218.700        81,345.9
   six plain channels                     6 × 3.042 × 218.700         3,991.7
   top area (core less the above)                                     13,485.0
   of which the spine                     45.522 × 218.700            9,955.7
   of which the south strip               435.726 × 6.480             2,823.5
   of which rows in the north pin strip   435.726 × 1.620             705.9
   twelve SRAMs                           12 × 8.36 × 33.6            3,370.8
   top cells, synthesized                 18,089 cells                2,388.5
   top cells, placed                      22,462 cells                3,187.0
   top cells, routed                      26,812 cells                3,635.7
   =====================================  ==========================  ==========

The end gaps and the 2.160 µm margin below the core lie outside the core and
are not counted.

The floorplan script solves for the spine width S and the strip height T at
a 2:1 die. With the synthesized cells the top needs (2,388.5 + 3,370.8) /
0.52 = 11,075.5 µm². The aspect gives S = 41.688 + 2T, and the top area is
S·h + T·(band + S), with h = 218.7 µm and a band of eight partitions and six
channels 390.096 µm wide. This gives S = 46.171 µm and T = 2.241 µm. The
script then holds S to its floor of 45.384 µm (three SRAM columns of
8.36 µm, two logic channels of 8.64 µm and two row halos of 1.512 µm) and T
to its floor of 6.480 µm.

The strip floor binds. With T at 6.480 µm, 52% would need a spine of only
37.96 µm, so the spine also stays at its floor (45.522 µm on the grid). The
spine is fixed by the SRAM columns, and it runs the full partition height
of 218.7 µm although the SRAM stack is 134.4 µm tall. At 9,955.7 µm² it
takes 90% of the area that 52% allows, so the strip has almost nothing left.
The script also counts neither the rows that run on through the north pin
strip for the port buffers nor the cells that placement adds, and the
outline is frozen. The steps from the derivation to the measurement are
listed below.

.. table:: From the derivation to the measurement (run R1)

   ================================================  ===============  ===============  ============
   Step                                              Top area (µm²)   Cells and SRAMs  Utilization
   ================================================  ===============  ===============  ============
   solved for 52% at 2:1                             11,075           5,759            52.0%
   spine on its floor, 45.522 µm                     10,932           5,759            52.7%
   south strip on its floor, 6.480 µm                12,779           5,759            45.1%
   rows in the north pin strip, 1.620 µm             13,485           5,759            42.7%
   cells after placement (port and repair buffers)   13,485           6,558            48.6%
   cells after routing                               13,485           7,006            52.0%
   ================================================  ===============  ===============  ============

The floorplan script itself prints 42.7% for the outline that it builds
(run R1). The floorplan check measures the placed top, where placement has
added 4,373 cells and 798.5 µm², 1,687 of them port buffers, and finds
48.6%. The free area is in the
strips, as the placed density by region below shows.

.. table:: Placed density by region (run R1)

   =================  ==========  ================  ===========
   Region             Area (µm²)  Placed (µm²)      Utilization
   =================  ==========  ================  ===========
   spine              9,955.7     2,048.3 + SRAMs   54.4%
   south strip        2,823.5     1,002.1           35.5%
   north pin strip    705.9       136.6             19.4%
   =================  ==========  ================  ===========

At placement the top's cells and SRAMs take 6,557.8 µm² (run R1), so 52%
needs a top area of at most 12,611 µm², 874 µm² less than now. No cells are
added to reach the figure, and the frozen outline cannot shrink, so the area
must come from inside the core. The spine is on its floor and already above
52%. The changes that remain are listed below with the placed cells of run R1.

.. table:: Changes toward 52% (placed cells of run R1)

   ==========================================================  ===============  ===========
   Change                                                      Top area (µm²)   Utilization
   ==========================================================  ===============  ===========
   none                                                        13,485.0         48.6%
   no rows in the north pin strip                              12,779.2         51.3%
   partitions 2.16 µm taller, south strip 4.32 µm              12,642.2         51.9%
   south strip 4.32 µm, 2.16 µm more margin below the core     12,543.9         52.3%
   ==========================================================  ===============  ===========

Only the last change reaches 52%. It lowers the strip floor from 6.48 µm to
4.32 µm (16 rows), and the strip's cells of run R1 would then fill it to
53.2% placed and 62.2% routed, against 35.5% and 41.5% now, with the trunk,
the gates and the broadcast registers in it. The taller partitions would
also drop the partition to 57.4%, below its own 58%, and the north rows hold
the port buffers. None of these changes is made.

The top's placed cells grew after run R1 with the broadcast register of
each partition, and no cell was added for the figure. The floorplan check
now measures 50.9% in run R4 and 51.1% in
run R6 at placement, inside its band of 50% to 62% for a 52% start, and the
item is closed.

7.9 Well taps
-------------

The kit's latch-up rule (ACTIVE.LUP.1) allows 30 µm from any transistor to a
bulk contact of its well or substrate. ``tapcell -distance 25`` puts a tap at
each end of every row and one more in every second row, 25 µm apart: in the
partition at x = 0.216, 25.164 and 46.170 µm, so no transistor is more than
about 12.5 µm from a tap. The sign-off deck, however, judges the rule on
clips of about 10 µm, and marks a clip that holds transistors and no tap:
run R10 had 58 such markers in 29 of its 207 sampled windows, over both
levels.

So both levels get extra taps before the fill (flow/common/window_taps.tcl):
in every 12th row (3.24 µm apart) one tap near each multiple of 6 µm from
the row's start, in a free site within 1 µm of it or in one of the three rows
above and below, and then one tap in each square of 9 µm that still holds
logic and no tap, counting the partitions' own taps at the top. A tap is one
site pair with the supply rails only, so it needs no routing. The partition
takes about 406 extra taps (0.03 µm² each, 12 µm² in all) and the top about
250; the partition's views are unchanged by them to the byte. The same script
counts the squares of 9 µm without a tap before and after: 5,908 and 0 in the
partition on run R10's database.

8. Power
========

The grid layers are listed below. M8 and M9 carry power only.

.. table:: Power grid

   ===========  ==========  ========================  =========================================
   Level        Layer       Width and pitch (µm)      Use
   ===========  ==========  ========================  =========================================
   kkr_lane     M1, M2      0.018 at 0.54             standard-cell rails
   kkr_lane     M5          0.408 at 5.4, both rails  straps, which are the partition's supply pins
   detmold_kkr  M1, M2      0.018 at 0.54             rails in the spine and the south strip
   detmold_kkr  M5          0.12 at 5.4 and 2.16      straps in the spine and strip, and over each SRAM
   detmold_kkr  M6          0.288 at 5.4              one pair centred on the partitions' middle row
   detmold_kkr  M7          0.544 at 5.4              straps over the die
   detmold_kkr  M8          2.0 at 8.64               mesh over the die
   detmold_kkr  M9          4.0 at 34.56              mesh over the die, under the bump columns
   ===========  ==========  ========================  =========================================

The static IR drop limit of 3% per rail is split as 0.5% inside a partition
and 2.5% (17.5 mV) at the top, because the drops of the two levels add. The
top carries the current of the whole block, and the SRAM array is its hot
spot. At 9.85 mW for each macro (its typical model plus the 4 mW that the
requirements add), the array draws 118 mW over the 45 × 134.4 µm of spine
that it occupies.

8.1 Bumps
---------

The bump rows lie over the four SRAM rows and continue at the same pitch of
33.6 µm across the die, seven rows in all. Each row has one bump of each
rail on every M9 strap pair, at 34.56 µm, which gives 84 VDD and 91 VSS
bumps. The sign-off analysis feeds each bump at five points 2 µm apart
along its strap. The three outer rows were added after run R1, whose four
rows over the SRAMs alone fed the north and south parts of the die only
along M8 and M9 from the middle rows.

8.2 Partition current into the top grid
---------------------------------------

The top's analysis takes each partition as one current, which enters the
grid at the middle of each of its M5 supply pins (y = 117.99 µm, the
partitions' middle row). With 23.65 mW at 0.7 V, a partition draws 33.8 mA
on each rail, or 3.75 mA on each of its nine straps of a rail. In run R1
the straps were 0.12 µm wide and the nearest M6 strap was 1.53 µm away, so
the current first crossed 12.8 squares of M5 and then a via of two cuts.
The table below compares that path with the present one, at 0.463 Ω a
square for M5 and 11.8 Ω a cut for V5.

.. table:: Drop from a partition strap's middle to the top's M6

   ======================  ===================  ====================
   Segment                 Run R1               Present grid
   ======================  ===================  ====================
   M5 to the nearest M6    1.53 µm, 5.9 Ω       0.19 µm, 0.22 Ω
   V5 at that crossing     2 cuts, 5.9 Ω        6 cuts, 2.0 Ω
   Share of 3.75 mA taken  about 60%            about 65%
   Local drop              about 24 mV          about 5.3 mV (0.76%)
   ======================  ===================  ====================

The R1 figures agree with its current file (2.4 mA on the M5 segment and
1.6 to 2.2 mA on the via). The rest of the present strap's current reaches
M6 at the crossings 5.4 µm above and below, through 13.2 squares of the
wider strap. An M6 pair centred on the middle row puts the crossing of
either rail 0.192 µm from the feed point. The 0.408 µm strap holds six of
the kit's bar cuts (24 nm at a 58 nm pitch inside 19 nm of enclosure)
under the 0.288 µm M6 strap. The pair of straps takes 16% of the
partition's M5 tracks, against 6% in run R1, so the partition's global
route keeps a smaller reserve on M5. A 0.504 µm strap (eight cuts) left
the partition's global route with 330 overflows on M5.

8.3 Mesh
--------

From M6 the current spreads through V6 into the M7 straps, which were
doubled in number to a 5.4 µm pitch, then into M8 at 8.64 µm (twice the
R1 density, at the layer's maximum width of 2.0 µm) and M9 straps of
4.0 µm under the bump columns. The budget of 17.5 mV is then shared as
about 5 mV in the partition's feed, as above, and about 7 mV across the
mesh from the partition's middle row to a bump 17 µm away in y, which
leaves 5 mV of margin for the SRAM array, where the spine's current adds
to the mesh drop. The sign-off figures of the present grid are in
section 11.

9. Test
=======

Scan flops replace every flop except the synchronizer stages. The ASAP7 scan
flops have only an inverted output, so every chain inverts at each flop and
its parity depends on its length. No chain mixes ``core_clk``, ``lane_clk``
and ``cfg_clk`` registers, and no chain holds more than 1,000 flops. The
chains are listed below.

.. table:: Scan chains

   ===========  ======  ===========  ==========================================
   Level        Chains  Clock        Scan bits
   ===========  ======  ===========  ==========================================
   kkr_lane     4       core_clk     partition bits 0 to 3
   kkr_lane     1       lane_clk     partition bit 4
   detmold_kkr  4       core_clk     40 to 43
   detmold_kkr  1       cfg_clk      44
   ===========  ======  ===========  ==========================================

The eight partitions give 40 chains on bits 5k to 5k+4, and with the top's
five the block has 45 chains. The gated and ungated ``core_clk`` registers
may share a chain, because in shift mode both come from one root with every
gate open. The falling-edge capture registers (SDFL) come first in the lane
chain, ahead of the rising-edge flops, so that the chain shifts one bit per
flop.

10. Release 1.1: lane exclusion
===============================

Release 1.1 adds one function to release 1.0: the errors of a lane whose
converter is marginal can be kept out of the coefficient update while the
other seven lanes keep adapting (Detmold-KKR interface, section 4.4). It
also carries the lane health rule of section 3.1, which release 1.0 lacks.
In release 1.0 a lane that loses one ``lane_clk`` edge at a steady phase
stays healthy, and a lane that stops before a run latches nothing.
Release 1.1 is built by the release flow from synthesis at both levels, as
release 1.0 was, and its figures are those of its release run, run R19. The
partition's RTL is the same in both releases. The scripts of an earlier
attempt to make release 1.1 as an ECO on release 1.0's routed top remain in
eco/ and flow/eco1, outside make and CI (runs/r_eco1.rst).

10.1 Function
-------------

The register ``LANE_EXCLUDE`` (0x02C, bits [7:0]) holds one bit a lane. An
error falls in lane k when bits [5:3] of its sample index are k. While the
bit of its lane is set, the error is given a radial error of zero at E1.
Its projected error eI and the rounding bit that travels apart from it are
then both zero, so it adds no term to G_0 to G_3. The tag check, the drop
causes and the counters see the word as before. ``ID`` reads 0x4B4B5202.

10.2 Where the exclusion acts
-----------------------------

The exclusion acts in the step into E1, between the ``err_data`` port
registers (E0) and the radial error register ``e1_radial``. The table
compares the stages in which it could act.

.. table:: Choice of stage for the exclusion

   ======  ==================================================  ====================================================
   Stage   What the exclusion would need there                 Judgement
   ======  ==================================================  ====================================================
   E0      a select and a gate on each port input              the ``err_data`` inputs have +9.8 ps of setup at SS
                                                               (release 1.0, run R17), so no logic can be added in
                                                               front of them
   E1      a 1-of-8 select of EXCLUDE by index[5:3] and an     chosen: the E0 to E1 radial paths are one register
           AND on the 16 radial bits, from E0 registers        to another with most of the period free, and their
                                                               hold is the thinnest of the top (+1.8 ps at FF in
                                                               release 1.0), so added delay helps
   E2, E3  the same select, with index[5:3] carried on in      12 to 24 new flops, and no gain
           new flops
   E4      zeroing eI and its rounding bit after the           the projection stage holds the top's own critical
           projection, with the index carried to E4            register (``e4_round``), and the carry adds flops
   ======  ==================================================  ====================================================

At E1 the select reads the index bits that ``e1_select`` already decodes and
the eight new ``LANE_EXCLUDE`` flops. The flops have three paths. They are
written from the register port's hold registers in the south strip, which
take the 900 ps bound of the ``cfg_clk`` to ``core_clk`` crossings. They are
read by the E1 select beside the error input registers at the north end of
the spine, and by the read multiplexer into ``core_read_data`` in the south
strip, both ``core_clk`` paths of one cycle. The flops are placed by the
flow like every other register, so any of the three paths can span the
spine, about 215 µm with repeaters. The reads then have the 913 ps that the
period leaves after the setup uncertainty, and the write has the 900 ps
bound. The exclusion adds no stage, so the coefficient loop stays at 10
cycles (section 6.2) and the converter to field latency at 18.4 cycles at
most (section 6.1; 17 measured in release 1.0, run R17).

10.3 Value applied to a word
----------------------------

A word takes the value that ``LANE_EXCLUDE`` holds in the cycle of its
acceptance check, which is the value seen at the E1 edge. A write is
performed in the core at the end of its core cycle, so a write in the same
cycle as a word's check applies from the next word on. Words past E1 keep
the value they were checked with, because the exclusion is then already in
their radial error. No word is accepted during a freeze, so the first word
accepted after the unfreeze takes the value written.

10.4 New flops, clocks, resets and scan
---------------------------------------

The table lists the registers that the lane exclusion adds or changes.

.. table:: Registers of the lane exclusion

   ==================================  =====  ====================  ======================================================
   Register                            Flops  Clock                 Change
   ==================================  =====  ====================  ======================================================
   ``u_reg_file.lane_exclude``         8      ``top_clk``           new, cleared by ``core_rst_n``, written at 0x02C
   ``u_err_input.e1_radial``           64     ``adapt_clk``         input gated by the exclusion
   ``u_reg_file.core_read_data``       8      ``top_clk``           bits [7:0] of the read multiplexer, with the new
                                                                    address and ``ID``
   ==================================  =====  ====================  ======================================================

The new flops are on the ungated branch of ``core_clk``, as ``CTRL`` is.
They are reset only by ``core_rst_n``, through the same synchronized reset
as the rest of the register file, so ``lane_rst_n`` and ``cfg_rst_n`` keep
them. They are scan flops (SDFH), and the flow stitches them into the top's
``core_clk`` chains (bits 40 to 43) by their place, like every other flop
(section 9). With them and the flops that the lane health rule of section
3.1 adds, the top's ``core_clk`` chains of release 1.1 are longer than those
of release 1.0. Their lengths and parities are those of run R19
(Detmold-KKR integration notes, section 9).

11. Datasheet
=============

The figures below are release 1.0's until run R19, the release run of
release 1.1, replaces them. They are those of run R17 (runs/r_release3.rst),
the release run of release 1.0: ``make signoff`` on a clean checkout of
commit 56dacc0 whose build folder began empty. Setup is judged at SS (0.63
V, 100 °C) and hold at FF (0.77 V, 0 °C), power at TT (0.7 V, 25 °C). Timing
and power figures come from the ``signoff`` command at each level; flat
timing, the clock figures, the SLVT share and the IR split from the
project's own reports (runs/reports); and the scan figures from the scan
shift simulation.

.. table:: Function (release 1.0, run R17, bench of the sign-off run)

   ======================================  ========================  ====================================================
   Figure                                  Limit                     Measured
   ======================================  ========================  ====================================================
   samples per core cycle                  64                        64
   converter sample to field output        20 cycles or less         17 cycles
   error return to new coefficients        10 cycles or less         10 cycles
   core_clk period                         941 ps (1.0625 GHz)       941 ps
   ======================================  ========================  ====================================================

.. table:: Size (release 1.0, run R17)

   ======================================  ========================  ====================================================
   Figure                                  Target or plan            Measured
   ======================================  ========================  ====================================================
   outline                                 at most 102,796 µm²       447.84 × 229.536 µm (102,796 µm²)
   partition outline                                                 46.494 × 218.700 µm, eight instances
   partition cells (plan, section 7.7)     45,520 synthesized        45,520 synthesized, 53,700 placed
   top cells                               about 15,000              18,902 synthesized, 28,948 placed
   standard cells in the block             about 231,000 planned     458,548 placed (8 × 53,700 + 28,948)
   cell area                                                         6,875.4 µm² a partition, 3,998.3 µm² top
   SRAMs                                   12 fakeregfile_128x64     12, in the spine
   ======================================  ========================  ====================================================

.. table:: Timing (release 1.0, run R17)

   ======================================  ========================  ====================================================
   Figure                                  Limit                     Measured
   ======================================  ========================  ====================================================
   setup WNS at SS, func                   0 or better               +10.1 ps partition, +9.8 ps top
   hold WNS at FF, func                    0 or better               +21.9 ps partition, +1.8 ps top
   hold WNS in shift mode                  0 or better               +11.9 ps partition at FF; top +1.8 ps at FF, +9.6 ps at SS
   flat timing across the hierarchy        0 or better               +9.8 ps setup SS, +1.8 ps hold FF in both modes
   setup TNS, both levels                  0                         0
   ======================================  ========================  ====================================================

.. table:: Clocks, from the clock reports at SS and FF (release 1.0, run R17)

   ====================================  ================  ==========  ==========
   Figure                                Limit             SS          FF
   ====================================  ================  ==========  ==========
   trunk arrival spread, ten endpoints   25 ps or less     10.8 ps     6.8 ps
   gating check setup, worst of nine     0 or better       338.2 ps    566.7 ps
   gating check hold, worst of nine      0 or better       365.5 ps    212.3 ps
   core_clk insertion, latest flop       595 ps or less    529.3 ps    338.4 ps
   core_clk insertion, latest SRAM pin   595 ps or less    523.9 ps    331.0 ps
   core_clk skew across the block        100 ps or less    80.3 ps     66.1 ps
   core_clk skew in a partition, worst   80 ps or less     46.8 ps     39.7 ps
   lane_clk insertion, latest            350 ps or less    184.7 ps    97.5 ps
   lane_clk skew, worst lane             80 ps or less     18.9 ps     5.6 ps
   ====================================  ================  ==========  ==========

``core_clk`` insertion counts from the ``core_clk`` pin and ``lane_clk``
insertion from each ``lane_clk`` pin. The clock report judges the limits
at SS and prints the FF figures beside them.

.. table:: Power, IR drop and threshold mix (release 1.0, run R17)

   ======================================  ========================  ====================================================
   Figure                                  Limit                     Measured
   ======================================  ========================  ====================================================
   power on the workload at TT                                       331.35 mW (eight partitions at 24.46 mW, SRAMs 118.2 mW)
   static IR drop, partition               0.5% per rail             0.202% VDD, 0.250% VSS
   static IR drop, top                     2.5% per rail             2.061% VDD, 2.130% VSS
   static IR drop, both levels             3% per rail               2.263% VDD, 2.380% VSS
   SLVT share of cells                     25% or less               9.9% partition, 8.5% top, 9.8% block
   ======================================  ========================  ====================================================

.. table:: Scan (release 1.0, run R17)

   ======================================  ========================  ====================================================
   Figure                                  Limit                     Measured
   ======================================  ========================  ====================================================
   chains                                  no mixed clocks           45 (40 in the partitions, 5 at the top)
   longest chain                           1,000 flops or less       900 (partition), 822 (top)
   shift through every chain               every bit                 every chain (scan shift simulation, rerun at 95a6a2f)
   ======================================  ========================  ====================================================
