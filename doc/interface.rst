.. ===========================================================================
.. interface.rst : ports, registers and behaviour of Detmold-KKR
.. ===========================================================================

==============================
Detmold-KKR interface
==============================

Detmold-KKR takes 64 six-bit intensity samples per core cycle from eight
converter lanes and delivers 64 complex field samples (8-bit I and Q) per
cycle to the equalizer. Tagged errors from the equalizer adapt the linearizer
coefficients of all lanes. This document gives what is seen at the ports and
registers of both levels, fully enough to verify the block from. Times are in
core cycles (941 ps) unless a unit is given. It describes release 1.1, which
adds the lane exclusion of the adaptation (section 4.4) to release 1.0. The
two releases differ in that function, its register ``LANE_EXCLUDE``, the
value of ``ID``, the lane health rule (section 3.2) and the lengths of the
top's scan chains. Release 1.0 misses a lane that loses one word at a steady
phase, and latches no fault for a lane that stops before a run. Address
0x02C read as zero and ignored writes in release 1.0, so software that wrote
to it there excludes lanes in release 1.1.

1. Top-level ports
==================

The ports of ``detmold_kkr`` are listed below. Bit ``[0]`` is the least
significant bit of every bus.

.. table:: Top-level ports

   ==================  =====  =====  ============  ==========================================
   Port                Dir    Width  Clock         Function
   ==================  =====  =====  ============  ==========================================
   core_clk            in     1      --            core clock, 941 ps
   lane_clk            in     8      --            converter lane clocks, 941 ps, any phase
   cfg_clk             in     1      --            register port clock, 4.0 ns
   scan_clk            in     1      --            scan shift clock, 10 ns
   core_rst_n          in     1      async         core reset, active low
   lane_rst_n          in     1      async         lane reset, active low
   cfg_rst_n           in     1      async         register port reset, active low
   test_mode           in     1      static        1 selects scan_clk at every clock root
   scan_en             in     1      scan_clk      1 shifts every scan chain
   scan_in             in     45     scan_clk      one bit per chain
   scan_out            out    45     scan_clk      one bit per chain
   adc_data            in     384    lane_clk[k]   48 bits per lane
   adc_valid           in     8      lane_clk[k]   one bit per lane
   fld_data            out    1024   core_clk      64 field samples
   fld_valid           out    1      core_clk      fld_data holds a valid word
   err_data            in     120    core_clk      four tagged errors
   err_valid           in     1      core_clk      err_data holds an error word
   reg_req             in     1      cfg_clk       register request
   reg_we              in     1      cfg_clk       1 write, 0 read
   reg_addr            in     12     cfg_clk       byte address
   reg_wdata           in     32     cfg_clk       write data
   reg_rdata           out    32     cfg_clk       read data, valid with reg_ack
   reg_ack             out    1      cfg_clk       register acknowledge
   ==================  =====  =====  ============  ==========================================

Lane ``k`` carries samples ``8k`` to ``8k+7`` of each sample cycle. Sample
``j`` of a cycle (``j = 8k + i``) lies in ``adc_data[48k+6i+5 : 48k+6i]``
and is launched on the rising edge of ``lane_clk[k]``. Field sample ``j``
lies in ``fld_data[16j+15 : 16j]`` as ``{Q[7:0], I[7:0]}``, both two's
complement. Error ``n`` (``n = 0..3``) lies in ``err_data[30n+29 : 30n]`` as
``{tag[7:0], index[5:0], radial[15:0]}``, with ``radial`` in two's
complement.

The scan buses hold 40 partition chains (five for each lane, bits ``5k`` to
``5k+4``) and five top chains (bits 40 to 44). Scan flip-flops have inverting
outputs, so each chain inverts its data an odd or even number of times as
given in the integration notes, section 9.

2. Field datapath
=================

2.1 Number formats
------------------

Each stage of a lane is listed below with its format. All rounding is exact
integer arithmetic on the values given; ``>>>`` is an arithmetic shift right
(floor division by a power of two).

.. table:: Datapath formats

   ============  =======================  ==============================================================
   Signal        Format                   Definition
   ============  =======================  ==============================================================
   x             6 bits, unsigned         converter sample, 0 to 63
   c0..c3        16 bits, signed Q1.14    linearizer coefficients, value c/2^14
   acc           exact integer            c0·2^18 + c1·x·2^12 + c2·x²·2^6 + c3·x³
   y             12 bits, unsigned        clamp((acc + 2^19) >>> 20, 1, 4095), intensity y/4096
   e, m          4 and 8 bits             e = floor(log2 y), m = floor(y·2^8 / 2^e) − 256
   L             12 bits, unsigned Q4.8   256·e + LOGT[m], log2 of y
   A             8 bits, unsigned         floor(sqrt(16·y)), amplitude
   P             10 bits, modulo 1024     ((Σ b[m]·(L[g−m] − L[g+m]) + 2^11) >>> 12) mod 1024
   cos, sin      8 bits, signed           quarter-wave table of 127·sin(2π·P/1024)
   I, Q          8 bits, signed           (A·cos + 128) >>> 8 and (A·sin + 128) >>> 8
   ============  =======================  ==============================================================

``LOGT[m] = round(256·log2(1 + m/256))``. The sine table is
``SINT[r] = round(127·sin(2πr/1024))`` for ``r = 0..256``, rounded half away
from zero. For a phase ``P`` with quadrant ``q = P[9:8]`` and ``r = P[7:0]``,
sin is ``SINT[r]``, ``SINT[256−r]``, ``−SINT[r]`` and ``−SINT[256−r]`` for
``q`` = 0, 1, 2 and 3, and ``cos(P) = sin((P + 256) mod 1024)``.

The Hilbert filter has ``HILBERT_TAPS`` taps, odd and from 11 to 17, so
``H = (HILBERT_TAPS − 1)/2`` samples on each side. Its coefficients ``b[m]``
(``m = 1..H``, zero for even ``m``) are the ideal response ``2/(πm)`` under a
Hann window, scaled from log2 units to phase steps of 2π/1024 and by 2^12.
The generated tables in the RTL package and the reference model hold the
same integers.

2.2 Overlap and sample order
----------------------------

The filter runs over the continuous sample stream, so output sample ``g``
uses ``L[g−H]`` to ``L[g+H]`` across lane and cycle boundaries. Lane 0 takes
its west samples from lane 7 of the previous sample cycle, and lane 7 its
east samples from lane 0 of the next one.

2.3 Latency
-----------

The word read from the lane FIFOs leaves ``fld_data`` 12 cycles after it is
captured from the FIFO. The linearizer applies the coefficients held in the
lane's coefficient register in the cycle after that capture, so the word on
``fld_data`` in cycle ``c`` was linearized in cycle ``c − 12``. This is the
linearizer-to-output depth. The latency from the launching ``lane_clk`` edge
of a sample to the first core edge after which its word is on ``fld_data``
is at most 20 cycles at any lane phase.

3. Lanes, runs and fld_valid
============================

3.1 Lane start
--------------

After ``lane_rst_n`` is released, each lane waits until it has captured
``adc_valid`` low, and then starts its FIFO write ring at word zero with the
first word whose ``adc_valid`` is high. From then on it writes one word per
``lane_clk`` cycle whatever ``adc_valid`` is, and stores ``adc_valid`` with
the word. The converter must hold ``adc_valid`` low on all lanes from the
assertion of ``lane_rst_n`` until at least 16 ``lane_clk`` cycles after its
release, and then raise it on all lanes in the same sample cycle. Equal
write positions then hold the same sample cycle.

3.2 Lane health
---------------

Each lane's Gray write pointer is synchronized into the ungated core domain
and compared every cycle with a reference that advances one word per core
cycle; the pointer less the reference is the lane's offset. After a reset,
and after a fault of the first two kinds below, the reference is set one
word ahead of the pointer in every cycle in which the pointer has not
advanced by exactly one word. Once the pointer has advanced by one word in two consecutive cycles,
the lane's home is fixed at offset 0. A sound lane then keeps offset 0, or,
where its edge lies within the synchronizer's aperture of the core edge,
takes offset 0 and one neighbour, +1 or −1.

A lane becomes healthy once its home is fixed and its offset has then
stayed within one word of home, either way, for 8 consecutive cycles.
With its home fixed, the lane has lost or gained words, and it is unhealthy
and latches a lane fault (section 3.3) within two cycles, whether or not a
run is in progress, when its offset

- is more than one word from home, or
- is one word from home on the other side from an earlier step away, or
- has been away from home for 32 consecutive cycles without having come back
  from any step away since its home was fixed or last moved.

A lane that has not come back from any step away since its home was fixed
or last moved is unhealthy within two cycles after its 8th consecutive
cycle away, and no run starts in a cycle that follows one in which it is
away. A lane that has come back from a step away takes two values. Once it
has kept one offset for 65 consecutive cycles, that offset becomes its home,
and the lane is judged again as one that has not come back from a step
away. After a fault of the third kind the lane stays unhealthy for as long
as it stays away, and after one of the first two it fixes a new home and
can become healthy again, while the latched fault still blocks the next
run. So a lane
whose ``lane_clk`` stops is unhealthy within 6 cycles of its last edge, and
a stop or restart that shifts a lane's writes by one or more words is
detected

- at a lane that has not come back from a step away since its home was
  fixed or last moved: within 10 cycles of its shifted offset, ending a
  run, or keeping one from starting and latching the fault within 34
  cycles;
- at a lane that takes two values: in the first cycle in which its offset
  takes a value other than those two, and not at all if it first keeps one
  of its two values for 65 cycles.

A stop within the first two words of a lane's ring, before its home is
fixed, that shifts the lane by one word (or by 7 or 9) is not detected,
since the lanes are then one word apart, which the alignment of section 3.3
accepts. The alignment catches other shifts there.

3.3 Runs
--------

A run starts when all eight lanes are healthy, their synchronized pointers lie
within one word of each other, no lane fault is latched, and neither
``core_rst_n`` nor ``lane_rst_n`` is asserted. At the start every lane's read
pointer is loaded with the oldest of the eight synchronized write pointers,
so all lanes read the same sample cycle in every core cycle.

A run ends at once, and a lane fault is latched, when a lane becomes
unhealthy or when a word read in the run carries ``adc_valid`` low. A lane
fault is also latched when all eight lanes are healthy but their pointers lie
more than one word apart. A latched fault blocks the next run until
``lane_rst_n`` or ``core_rst_n`` clears it. ``core_rst_n`` does not restart
the lanes' write rings, so only ``lane_rst_n``, with the start of section
3.1, brings a lane that has slipped back into step.

3.4 fld_valid
-------------

The first word read in a run is never valid, because its Hilbert window
reaches the previous sample cycle. ``fld_valid`` is high for the second and
every later word of the run, and falls in the same cycle in which the run
ends, so no word that follows a fault is marked valid. The partition clock
gates close in that same cycle and never earlier, so every valid word holds
the eight lanes' samples of one sample cycle, unless a lane has shifted in a
way that section 3.2 does not detect. When a word read with
``adc_valid`` low ends a run, the last valid word is the one read 12 cycles
before it. While no run is in progress and no reset is asserted, the
partition clocks are stopped and ``fld_data`` holds its last word.

3.5 Tags
--------

The tag counter counts ``fld_valid`` words modulo 256 and is cleared only by
``core_rst_n``. The tag of a word is the counter value in the cycle in which
the word is on ``fld_data``; the counter advances after each valid word. The
equalizer derives the same tags by counting ``fld_valid`` words from the same
reset. The raw samples of each valid word are kept in the history under its
tag.

4. Adaptation
=============

4.1 Error acceptance
--------------------

An error word is captured from ``err_data`` in a cycle in which ``err_valid``
is high. It is accepted when all of the conditions below hold in the next
cycle, and otherwise dropped and counted. Every cause that applies sets its
bit in ``DROP_CAUSE``.

.. table:: Error acceptance

   ==============  ====================================================================
   Cause           Condition for dropping
   ==============  ====================================================================
   TAG_MISMATCH    the four tags of the word differ
   TAG_WINDOW      age of the tag of error 0 ≥ min(issued, 240), with
                   age = (tag_count − 1 − tag) mod 256
   FROZEN          adaptation is frozen, freezing, or reopening (section 4.3)
   NOT_RUNNING     no run is in progress
   ==============  ====================================================================

``tag_count`` is the tag counter and ``issued`` the number of valid words
since ``core_rst_n``, saturating at 256, both as seen in the cycle of the
check. The window rejects tags not yet issued, tags older than 240 words,
and the rows that the history is writing ahead of the output.

4.2 Update
----------

For each error ``n`` of an accepted word, ``x_n`` is the raw sample at
``index_n`` in the history row of the word's tag. The update is computed as
below, with the step ``MU`` from the ``CTRL`` register.

.. table:: Coefficient update

   ===========  ============================================================
   Term         Definition
   ===========  ============================================================
   s(x)         round(8·sqrt(x)), 0 to 63
   eI_n         (s(x_n)·radial_n + 2^12) >>> 13, 10 bits signed
   p0..p3       256, 4x, (x² + 8) >>> 4, (x³ + 512) >>> 10
   G_k          Σ over n of p_k(x_n)·eI_n
   c_k          saturate to 16 bits signed (c_k + (G_k >>> MU))
   ===========  ============================================================

The equalizer returns the radial error as the target amplitude minus the
received amplitude. Accepted words update the coefficients in the order in
which they arrive, one word per cycle at most.

The coefficient register takes the update 8 cycles after the edge that
captures ``err_valid``. Each word takes the ``MU`` that ``CTRL`` holds 6
cycles after its acceptance check. The new coefficients reach every lane's
coefficient register 2 cycles later, in the same cycle in all lanes, so the
first samples linearized with them are those of cycle 10 after the capture
edge.

4.3 Freeze
----------

Setting ``CTRL.FREEZE`` stops acceptance at once. The adaptation clock stops
only when no accepted word remains in the update pipeline
(``STATUS.FREEZING`` until then, ``STATUS.FROZEN`` after). Clearing
``CTRL.FREEZE`` restarts the adaptation clock, and acceptance resumes two
cycles after it has restarted. No update is held across a freeze. The
coefficient registers and ``LANE_EXCLUDE`` stay writable throughout.

The states read in ``STATUS`` are listed below. In the two reopening cycles
the gate is open and errors are still dropped as FROZEN, while both status
bits read 0.

.. table:: Freeze states

   =========================================  ==========  ==========  ===============
   State                                      FREEZING    FROZEN      Errors
   =========================================  ==========  ==========  ===============
   adapting                                   0           0           accepted
   freezing, update pipeline not yet empty    1           0           dropped
   frozen, adaptation clock stopped           0           1           dropped
   reopening, first two cycles after restart  0           0           dropped
   =========================================  ==========  ==========  ===============

A register read is performed in the core at the earliest about 15 cycles
after the write that cleared ``CTRL.FREEZE``. The write's ``reg_ack`` rises
4 ns after the access at the earliest (one cfg_clk cycle and the
acknowledge synchronizer), and the next request must wait for ``reg_ack``
to fall and then cross the request synchronizer (section 5.1). The
reopening cycles are therefore never seen in ``STATUS``, although errors
dropped in them set ``DROP_CAUSE.FROZEN``.

4.4 Lane exclusion
------------------

Each bit k of ``LANE_EXCLUDE.EXCLUDE`` keeps the errors that fall in lane k
out of the coefficient update, for use while that lane's converter is
marginal. Error n of an accepted word falls in lane k when
``index_n[5:3]`` = k. While its lane's bit is set, the error adds no term
to G_0 to G_3, exactly as if eI_n and its rounding were 0. The other errors
of the word update the coefficients as before.

Acceptance is not changed. An excluded error still takes part in the tag
check, and ``ERR_ACCEPT``, ``ERR_DROP`` and ``DROP_CAUSE`` count the word as
before. A word whose four errors are all excluded is accepted and leaves the
coefficients unchanged.

The value that applies to a word is the one that ``LANE_EXCLUDE`` holds in
the cycle of the word's acceptance check (section 4.1), the cycle after the
edge that captures ``err_valid``. A write performed in the core in that
cycle or later applies only to later words, and a word already in the update
pipeline keeps the value that it was checked with. A write during a freeze
applies to the first word accepted after it.

Seen at the ports, the core cycle of a write lies between the rise of
``reg_req`` and the rise of ``reg_ack`` (section 5.1). Words checked before
``reg_req`` rises take the old value, words checked after ``reg_ack`` rises
take the new one, and in between the value changes once, from one word to
the next.

5. Register port
================

5.1 Handshake
-------------

The port uses a four-phase handshake on ``cfg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. From the assertion of ``cfg_rst_n`` they are
free. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. The
requester then lowers ``reg_req``, and the block lowers ``reg_ack``. A new
request may start once ``reg_ack`` is low. Each access crosses into the core
domain and completes there in one core cycle, which lies between the rise of
``reg_req`` and the rise of ``reg_ack``.

5.2 Registers
-------------

The registers are listed below by byte address. An address that is not
listed, including one with ``reg_addr[1:0]`` not zero, reads as zero and
ignores writes. Bits that a register does not list read as zero and
ignore writes.

.. table:: Register map

   =======  ============  ======  ===========  =========================================================
   Address  Name          Access  Reset        Fields
   =======  ============  ======  ===========  =========================================================
   0x000    ID            RO      0x4B4B5202   identification (0x4B4B5201 in release 1.0)
   0x004    CTRL          RW      0x00000600   [0] FREEZE, [11:8] MU
   0x008    STATUS        RO      --           [7:0] LANE_HEALTHY, [8] RUNNING, [9] LANE_FAULT,
                                               [10] FROZEN, [11] FREEZING
   0x00C    TAG           RO      0            [7:0] TAG_COUNT, [16:8] ISSUED
   0x010    COEF0         RW      0x00000000   [15:0] c0, read sign-extended
   0x014    COEF1         RW      0x00004000   [15:0] c1, read sign-extended
   0x018    COEF2         RW      0x00000000   [15:0] c2, read sign-extended
   0x01C    COEF3         RW      0x00000000   [15:0] c3, read sign-extended
   0x020    ERR_ACCEPT    RW      0            [15:0] accepted words, saturating; any write clears
   0x024    ERR_DROP      RW      0            [15:0] dropped words, saturating; any write clears
   0x028    DROP_CAUSE    W1C     0            [0] TAG_MISMATCH, [1] TAG_WINDOW, [2] FROZEN,
                                               [3] NOT_RUNNING
   0x02C    LANE_EXCLUDE  RW      0            [7:0] EXCLUDE, one bit a lane (section 4.4);
                                               release 1.1 only
   =======  ============  ======  ===========  =========================================================

5.3 Meeting requests
--------------------

Where two requests meet on one register in one core cycle, the outcome is
as listed below.

.. table:: Outcomes of meeting requests

   ================================================  ==========================================================
   Case                                              Outcome
   ================================================  ==========================================================
   COEFk write and an update of the same cycle        the written value stands for c_k, the other three update
   ERR_ACCEPT or ERR_DROP write and a count            the counter reads zero afterwards
   DROP_CAUSE clear and a new cause of that bit        the bit stays set
   CTRL.FREEZE set and an error captured before        the error is checked after the set and dropped as FROZEN
   LANE_EXCLUDE write and a word's acceptance check  the word is updated with the value before the write, and
                                                     every later word with the written value
   error tag on the row the history is writing         dropped as TAG_WINDOW
   error word with tags that differ                    dropped as TAG_MISMATCH, no update
   errors arriving frozen, freezing or reopening       dropped as FROZEN
   errors arriving with no run                         dropped as NOT_RUNNING
   ================================================  ==========================================================

6. Resets
=========

Each reset pin is synchronized in every clock domain that it reaches, on both
edges, and acts as a synchronous reset there. The effect of each reset alone
is listed below with its minimum length.

.. table:: Resets

   ===========  ======================  ====================================================================
   Reset        Minimum length          Effect
   ===========  ======================  ====================================================================
   core_rst_n   16 core_clk cycles      ends any run, clears the lane fault, tag counter, history write
                                        position, update pipeline, coefficients (to their reset values),
                                        CTRL, LANE_EXCLUDE, counters, and the core side of the register
                                        port. Lane writes continue. A register access that the core has
                                        not yet performed is completed after the reset ends.
   lane_rst_n   16 cycles of every      stops every lane's write ring, ends any run and clears the lane
                lane_clk                fault. Coefficients, tags, history and registers (CTRL and
                                        LANE_EXCLUDE among them) are not cleared, and the freeze state
                                        and the adaptation clock stay as they were.
   cfg_rst_n    8 cfg_clk cycles        clears the register port's cfg side: reg_ack and reg_rdata go low.
                                        An access in progress is either completed in full in the core or
                                        not at all, and its reg_ack can rise only in the first 3 cfg_clk
                                        cycles of the reset. LANE_EXCLUDE is not cleared.
   ===========  ======================  ====================================================================

No port accepts a transfer while the logic behind it is in reset. Converter
words are discarded until the lane restarts (section 3.1), error words are
ignored during ``core_rst_n`` and at the first three ``core_clk`` edges after
its release, and a register request raised during ``core_rst_n`` is
performed only after that reset ends. An access that the core performed
before ``core_rst_n`` reached it can still be acknowledged in the first 3
``cfg_clk`` cycles of that reset, which then clears what it wrote. While
``test_mode`` is 1 every synchronized reset is held inactive.

7. Partition ports
==================

The partition ``kkr_lane`` has the ports below. Every output is driven from
a register.

.. table:: Partition ports (``H = (HILBERT_TAPS − 1)/2``)

   ==========  =====  =======  =========  ============================================================
   Port        Dir    Width    Clock      Function
   ==========  =====  =======  =========  ============================================================
   core_clk    in     1        --         gated core clock from the top
   lane_clk    in     1        --         converter lane clock
   scan_clk    in     1        --         scan shift clock
   test_mode   in     1        static     1 selects scan_clk for the lane clock
   scan_en     in     1        scan_clk   shift enable
   scan_in     in     5        scan_clk   chains 0 to 3 on core_clk, chain 4 on lane_clk
   scan_out    out    5        scan_clk
   lane_rst_n  in     1        async      lane reset pin
   core_rst    in     1        core_clk   synchronized core reset, active high
   adc_data    in     48       lane_clk   eight samples
   adc_valid   in     1        lane_clk
   wr_gray     out    3        lane_clk   Gray write pointer
   rd_load     in     1        core_clk   load the read pointer
   rd_start    in     3        core_clk   read position at a load
   word_ok     out    1        core_clk   adc_valid stored with the word just read
   raw_data    out    48       core_clk   samples of the word just read
   coef        in     64       core_clk   {c3, c2, c1, c0} from the broadcast stage
   head_now    out    12·H     core_clk   L of samples 0..H−1, newest word
   head_old    out    12·H     core_clk   L of samples 0..H−1, two cycles older
   tail_old    out    12·H     core_clk   L of samples 8−H..7, two cycles older
   west_tail   in     12·H     core_clk   tail of the west neighbour
   east_head   in     12·H     core_clk   head of the east neighbour
   fld_data    out    128      core_clk   field samples 0..7 of the lane
   ==========  =====  =======  =========  ============================================================

Sample ``i`` of a head or tail bus lies in bits ``[12i+11 : 12i]``, in
stream order. The top connects ``tail_old`` of lane ``k−1`` to
``west_tail`` of lane ``k`` and ``head_old`` of lane ``k+1`` to ``east_head``
of lane ``k`` directly. The wrap links pass one register at the top: lane 7's
``tail_old`` to lane 0's ``west_tail`` and lane 0's ``head_now`` to lane 7's
``east_head``.
