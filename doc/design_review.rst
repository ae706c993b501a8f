.. ===========================================================================
.. design_review.rst : findings of the plan review and their fixes
.. ===========================================================================

==============================
Detmold-KKR design review
==============================

The Detmold-KKR plan was reviewed against the Detmold-KKR requirements
before design work began. The review worked concrete cases through the plan
and kept only faults that it could show with a failing case. The plan was
then fixed, and each fix stands in the current Detmold-KKR plan and
Detmold-KKR interface.
A finding is covered by a run of the top-level testbench (named as in the
testbench), by a flow check or by a sign-off check.

1. Plan review
==============

The findings of the review are listed below.

.. table:: Plan review

   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | ID  | Failing case                                   | Severity | Fix, or reason for none                        | Covered by               |
   +=====+================================================+==========+================================================+==========================+
   | R1  | The gate enable registers were clocked from    | high     | No register is clocked from the trunk. Each    | clock gating report at   |
   |     | the trunk (about 180 ps) beside top registers  |          | enable comes from a status register on the     | SS and FF, skew in       |
   |     | at leaf latency (about 520 ps), so the skew    |          | ungated leaf tree, placed beside its gate, and | signoff timing           |
   |     | among top registers came to over 300 ps        |          | the gating check keeps about 370 ps at SS.     |                          |
   |     | against 100 ps.                                |          |                                                |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R2  | The ungated top tree tapped the trunk at its   | high     | The trunk has ten endpoints at equal depth.    | trunk latency report,    |
   |     | root, so top registers were clocked about 190  |          | The tenth is a buffer matched to a gate, which | flat timing              |
   |     | ps ahead of the partitions and every bit from  |          | feeds the ungated top tree, and the top leaves |                          |
   |     | the top into a partition needed hold padding.  |          | are balanced to the partitions.                |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R3  | The gradient x³·eI was an 18 × 22 multiply in  | medium   | eI is rounded to 10 bits and x^k to 8 bits,    | placed timing at SS, lms |
   |     | one cycle, close to 1 ns at SS.                |          | and the multiply takes two cycles. The loop is |                          |
   |     |                                                |          | 10 cycles against 10.                          |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R4  | The overlap pins and the reg_* pins were       | medium   | East and west pins are on M4 in a partition    | floorplan check, global  |
   |     | planned on vertical layers only, which cannot  |          | and on M4 and M6 at the top. End gaps of 6 µm  | route overflow           |
   |     | leave an east or west edge, and no end gap was |          | carry the wrap links, and the inner channels   |                          |
   |     | kept for the wrap links.                       |          | are 3 µm.                                      |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R5  | A single scan_in and scan_out pin could not    | medium   | scan_in and scan_out are buses at both levels, | scan shift simulation    |
   |     | serve the 18 or more chains needed to keep the |          | with 44 chains of at most 1,000 flops.         |                          |
   |     | clocks apart.                                  |          |                                                |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R6  | The FIFO spans the lane and core reset         | high     | Each write ring runs free from the first       | resets_alone,            |
   |     | domains. lane_rst_n alone restarted the        |          | common valid word after lane_rst_n. Every run  | resets_min, lanes_apart  |
   |     | writers while gated readers kept old pointers, |          | start loads all read pointers with one         |                          |
   |     | core_rst_n alone let the writers lap held      |          | position behind the writers. The gates are     |                          |
   |     | readers, and lanes that locked far apart       |          | open during core_rst_n and lane_rst_n, and     |                          |
   |     | overflowed before the common start.            |          | words written outside a run are discarded.     |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R7  | Lock was judged on lane_clk itself, so a lane  | medium   | Health is judged in the ungated top domain     | lane_stop                |
   |     | whose clock stopped still looked locked and    |          | from the synchronized Gray pointer. A run ends |                          |
   |     | fed stale samples and history into the common  |          | when any lane is unhealthy, and recovery is by |                          |
   |     | coefficients.                                  |          | lane_rst_n.                                    |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R8  | The tag counter restarted at each run while    | high     | The tag counter counts fld_valid words and is  | tags                     |
   |     | the equalizer kept counting, so after a run of |          | cleared only by core_rst_n. The history row is |                          |
   |     | 1,000 words every error was paired with a      |          | loaded from it at each run start.              |                          |
   |     | sample 24 cycles away.                         |          |                                                |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R9  | A freeze stopped the adaptation clock with     | medium   | Acceptance stops at once, the gate closes only | freeze                   |
   |     | updates in flight. They landed more than 10    |          | when the LMS pipeline is empty, and on         |                          |
   |     | cycles late, on top of coefficients written    |          | unfreeze it opens before acceptance resumes.   |                          |
   |     | during the freeze.                             |          | The coefficient registers are on the ungated   |                          |
   |     |                                                |          | clock.                                         |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R10 | Falling-edge capture of adc_data fails setup   | rejected | The budgets count from the lane_clk pin,       | signoff timing of adc_*  |
   |     | if the adc_* budgets count from the mean clock |          | because the clock is forwarded with the data,  | at SS and FF             |
   |     | arrival at the registers.                      |          | and pin timing is fixed for adc_*. A rising-   |                          |
   |     |                                                |          | edge register then misses hold by about 300    |                          |
   |     |                                                |          | ps, and the falling edge sits near the middle  |                          |
   |     |                                                |          | of the window.                                 |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R11 | An outline of 410 × 205 µm left the top at     | high     | The outline is sized bottom-up to about 385 ×  | floorplan check on the   |
   |     | about 8% utilization against 52%, and the      |          | 192 µm, with a 45 µm spine holding the SRAMs   | placed design            |
   |     | south strip alone was 2.5 times the top        |          | in 3 × 4 and an 8 µm south strip. Utilization  |                          |
   |     | allowance.                                     |          | is defined for both levels.                    |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | R12 | With 1% in a partition and 2% at the top, the  | medium   | The IR limit is split as 0.5% in a partition   | signoff ir at both       |
   |     | top was short, because it carries all the      |          | and 2.5% at the top, with bumps of both rails  | levels                   |
   |     | current and the SRAM array at about 8 W/mm²,   |          | over the SRAM rows at 35 µm pitch or less.     |                          |
   |     | while a partition needs about a quarter of its |          |                                                |                          |
   |     | share.                                         |          |                                                |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+

2. Further findings
===================

The six faults below were found in the plan after the review. They are
fixed and covered in the same way.

.. table:: Further findings

   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | ID  | Failing case                                   | Severity | Fix, or reason for none                        | Covered by               |
   +=====+================================================+==========+================================================+==========================+
   | F1  | lane_rst_n is released while the converter is  | high     | The converter holds adc_valid low from the     | lanes_apart              |
   |     | sending. Each lane leaves reset through its    |          | assertion of lane_rst_n until 16 lane cycles   |                          |
   |     | synchronizer at an unknown phase while         |          | after release, and each ring starts only on a  |                          |
   |     | adc_valid is already high, so two lanes can    |          | low-to-high change of adc_valid seen after     |                          |
   |     | start their rings one sample cycle apart and   |          | release.                                       |                          |
   |     | stay that way.                                 |          |                                                |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | F2  | A health check that demands a step of one word | medium   | The pointer is compared with a reference that  | phase                    |
   |     | per cycle rejects a sound lane whose edge lies |          | advances one word per cycle, and one word      |                          |
   |     | close to the core edge, because its            |          | either way is allowed.                         |                          |
   |     | synchronized pointer steps 1, 0, 2, 1.         |          |                                                |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | F3  | One lane_clk stops for a short time. The run   | high     | Every lane fault is latched in the ungated     | lane_stop                |
   |     | then restarts by itself with that lane one     |          | domain and blocks the next run until           |                          |
   |     | word behind, which the one-word window still   |          | lane_rst_n or core_rst_n.                      |                          |
   |     | accepts, and the field mixes two sample        |          |                                                |                          |
   |     | cycles.                                        |          |                                                |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | F4  | cfg_rst_n asserted asynchronously clears the   | high     | The reset synchronizers synchronize assertion  | resets_min, resets_alone |
   |     | address and data bits at different times while |          | as well as release, gate enables come only     |                          |
   |     | the core side still sees the request, which    |          | from registers, and the cfg hold registers     |                          |
   |     | can write a wrong register. lane_rst_n through |          | have no reset and reload only while the core   |                          |
   |     | the OR at a gate enable can glitch a closed    |          | side is idle.                                  |                          |
   |     | gate.                                          |          |                                                |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | F5  | adc_valid falls during a run and is ignored,   | high     | adc_valid is stored with each FIFO word, and a | lane_stop                |
   |     | so invalid samples leave as valid field data   |          | low bit read during a run ends the run before  |                          |
   |     | and train the coefficients.                    |          | that word reaches fld_data.                    |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
   | F6  | A partition clock stops before fld_valid       | medium   | Each gate has one enable register, which falls | lane_stop, workload      |
   |     | falls, so a word with eight stale samples is   |          | at the same edge as fld_valid and never        |                          |
   |     | sent as valid.                                 |          | earlier.                                       |                          |
   +-----+------------------------------------------------+----------+------------------------------------------------+--------------------------+
