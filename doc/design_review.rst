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
testbench), by an own check (named by its make target) or by a group of the
``signoff`` command (named as the command prints it). A ``signoff`` group is
that of the top unless the cell names both levels.

1. Plan review
==============

The findings of the review are listed below. The last column gives the
result of the covering check in run R17 (runs/r_release3.rst), the release
run of release 1.0: ``make signoff`` on a clean checkout of commit 56dacc0
whose build folder began empty. Both levels gave SIGNOFF PASS (kkr_lane 26
passed, detmold_kkr 29 passed), and 13 of its 14 steps passed. The scan
shift simulation failed at the build of its top (a race in the parallel
hierarchical build); commit 95a6a2f fixed the script, and ``make scan-sim``
at that commit on run R17's build passed. Where a row names ``scan-sim``,
its result is that rerun's. The results of earlier runs, R1 and R2 among
them, are in their run records (runs/runs.rst). Release 1.1's results of
these checks, and of those of section 2, are those of run R19, its release
run, and are to be filled in (run R19).

.. table:: Plan review

   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Run R17                          |
   +=====+==========================================+==========+==========================================+==========================+==================================+
   | R1  | The gate enable registers were clocked   | high     | No register is clocked from the trunk.   | ``clock-report`` gating  | ``clock-report`` pass at SS and  |
   |     | from the trunk (about 180 ps) beside top |          | Each enable comes from a status register | and skew at SS and FF,   | FF (gating setup 338.2 ps, hold  |
   |     | registers at leaf latency (about 520     |          | on the ungated leaf tree, placed beside  | ``clocks``               | 212.3 ps at worst), ``clocks``   |
   |     | ps), so the skew among top registers     |          | its gate, and the gating check keeps     |                          | pass at both levels              |
   |     | came to over 300 ps against 100 ps.      |          | about 370 ps at SS.                      |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R2  | The ungated top tree tapped the trunk at | high     | The trunk has ten endpoints at equal     | ``clock-report`` trunk   | ``clock-report`` pass (trunk     |
   |     | its root, so top registers were clocked  |          | depth. The tenth is a buffer matched to  | spread, ``flat-timing``  | spread 10.8 ps at SS, 6.8 ps at  |
   |     | about 190 ps ahead of the partitions and |          | a gate, which feeds the ungated top      |                          | FF), ``flat-timing`` pass        |
   |     | every bit from the top into a partition  |          | tree, and the top leaves are balanced to |                          |                                  |
   |     | needed hold padding.                     |          | the partitions.                          |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R3  | The gradient x³·eI was an 18 × 22        | medium   | eI is rounded to 10 bits and x^k to 8    | ``slack`` setup at SS,   | ``slack`` pass at both levels    |
   |     | multiply in one cycle, close to 1 ns at  |          | bits, and the multiply takes two cycles. | ``bench`` lms, ``goals`` | (top +9.8 ps at SS), ``bench``   |
   |     | SS.                                      |          | The loop is 10 cycles against 10.        | bench_coef_loop_cycles   | pass, ``goals`` pass at the top  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R4  | The overlap pins and the reg_* pins were | medium   | East and west pins are on M4 in a        | ``check-floorplan`` pins | ``check-floorplan`` pass,        |
   |     | planned on vertical layers only, which   |          | partition and on M4 and M6 at the top.   | and channels,            | ``routing`` pass at both levels  |
   |     | cannot leave an east or west edge, and   |          | End gaps of 6 µm carry the wrap links,   | ``routing`` at both      |                                  |
   |     | no end gap was kept for the wrap links.  |          | and the inner channels are 3 µm.         | levels                   |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R5  | A single scan_in and scan_out pin could  | medium   | scan_in and scan_out are buses at both   | ``scan-sim``             | ``scan-sim`` pass, 45 chains     |
   |     | not serve the 18 or more chains needed   |          | levels, with 44 chains of at most 1,000  |                          |                                  |
   |     | to keep the clocks apart.                |          | flops.                                   |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R6  | The FIFO spans the lane and core reset   | high     | Each write ring runs free from the first | ``bench`` resets_alone,  | ``bench`` pass at both levels    |
   |     | domains. lane_rst_n alone restarted the  |          | common valid word after lane_rst_n.      | resets_min, lanes_apart  |                                  |
   |     | writers while gated readers kept old     |          | Every run start loads all read pointers  |                          |                                  |
   |     | pointers, core_rst_n alone let the       |          | with one position behind the writers.    |                          |                                  |
   |     | writers lap held readers, and lanes that |          | The gates are open during core_rst_n and |                          |                                  |
   |     | locked far apart overflowed before the   |          | lane_rst_n, and words written outside a  |                          |                                  |
   |     | common start.                            |          | run are discarded.                       |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R7  | Lock was judged on lane_clk itself, so a | medium   | Health is judged in the ungated top      | ``bench`` lane_stop      | ``bench`` pass at both levels    |
   |     | lane whose clock stopped still looked    |          | domain from the synchronized Gray        |                          |                                  |
   |     | locked and fed stale samples and history |          | pointer. A run ends when any lane is     |                          |                                  |
   |     | into the common coefficients.            |          | unhealthy, and recovery is by            |                          |                                  |
   |     |                                          |          | lane_rst_n.                              |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R8  | The tag counter restarted at each run    | high     | The tag counter counts fld_valid words   | ``bench`` tags           | ``bench`` pass at both levels    |
   |     | while the equalizer kept counting, so    |          | and is cleared only by core_rst_n. The   |                          |                                  |
   |     | after a run of 1,000 words every error   |          | history row is loaded from it at each    |                          |                                  |
   |     | was paired with a sample 24 cycles away. |          | run start.                               |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R9  | A freeze stopped the adaptation clock    | medium   | Acceptance stops at once, the gate       | ``bench`` freeze         | ``bench`` pass at both levels    |
   |     | with updates in flight. They landed more |          | closes only when the LMS pipeline is     |                          |                                  |
   |     | than 10 cycles late, on top of           |          | empty, and on unfreeze it opens before   |                          |                                  |
   |     | coefficients written during the freeze.  |          | acceptance resumes. The coefficient      |                          |                                  |
   |     |                                          |          | registers are on the ungated clock.      |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R10 | Falling-edge capture of adc_data fails   | rejected | The budgets count from the lane_clk pin, | ``slack`` of the adc_*   | ``slack`` pass at both levels,   |
   |     | setup if the adc_* budgets count from    |          | because the clock is forwarded with the  | inputs at SS and FF,     | SS and FF                        |
   |     | the mean clock arrival at the registers. |          | data, and pin timing is fixed for adc_*. | both levels              |                                  |
   |     |                                          |          | A rising-edge register then misses hold  |                          |                                  |
   |     |                                          |          | by about 300 ps, and the falling edge    |                          |                                  |
   |     |                                          |          | sits near the middle of the window.      |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R11 | An outline of 410 × 205 µm left the top  | high     | The outline is sized bottom-up to about  | ``check-floorplan``      | ``check-floorplan`` pass         |
   |     | at about 8% utilization against 52%, and |          | 385 × 192 µm, with a 45 µm spine holding | utilization at both      |                                  |
   |     | the south strip alone was 2.5 times the  |          | the SRAMs in 3 × 4 and an 8 µm south     | levels                   |                                  |
   |     | top allowance.                           |          | strip. Utilization is defined for both   |                          |                                  |
   |     |                                          |          | levels.                                  |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | R12 | With 1% in a partition and 2% at the     | medium   | The IR limit is split as 0.5% in a       | ``ir`` at both levels,   | ``ir`` pass at both levels,      |
   |     | top, the top was short, because it       |          | partition and 2.5% at the top. One bump  | ``design-report`` IR     | ``design-report`` IR split pass  |
   |     | carries all the current and the SRAM     |          | of each rail sits on every M9 strap pair | split                    | (2.263% and 2.380%)              |
   |     | array at about 8 W/mm², while a          |          | in seven rows at 33.6 µm across the      |                          |                                  |
   |     | partition needs about a quarter of its   |          | whole die, which gives 84 VDD and 91 VSS |                          |                                  |
   |     | share.                                   |          | bumps.                                   |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+

In run R1 the ``clocks`` group of the top failed only on a pending row with
nothing under it, and every skew item passed. The adc_* paths also met at the
top (+137.5 ps setup at SS, +422.6 ps hold at FF), while the top's ``slack``
stayed open on other paths. The remaining failures of run R1 are described in
Run R1: make signoff from a clean checkout.

2. Further findings
===================

The six faults below were found in the plan after the review. They are
fixed and covered in the same way, and the last column again gives the
result of the covering check in run R17.

.. table:: Further findings

   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Run R17                          |
   +=====+==========================================+==========+==========================================+==========================+==================================+
   | F1  | lane_rst_n is released while the         | high     | The converter holds adc_valid low from   | ``bench`` lanes_apart    | ``bench`` pass at both levels    |
   |     | converter is sending. Each lane leaves   |          | the assertion of lane_rst_n until 16     |                          |                                  |
   |     | reset through its synchronizer at an     |          | lane cycles after release, and each ring |                          |                                  |
   |     | unknown phase while adc_valid is already |          | starts only on a low-to-high change of   |                          |                                  |
   |     | high, so two lanes can start their rings |          | adc_valid seen after release.            |                          |                                  |
   |     | one sample cycle apart and stay that     |          |                                          |                          |                                  |
   |     | way.                                     |          |                                          |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | F2  | A health check that demands a step of    | medium   | The pointer is compared with a reference | ``bench`` phase          | ``bench`` pass at both levels    |
   |     | one word per cycle rejects a sound lane  |          | that advances one word per cycle, and    |                          |                                  |
   |     | whose edge lies close to the core edge,  |          | one word either way is allowed.          |                          |                                  |
   |     | because its synchronized pointer steps   |          |                                          |                          |                                  |
   |     | 1, 0, 2, 1.                              |          |                                          |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | F3  | One lane_clk stops for a short time. The | high     | Every lane fault is latched in the       | ``bench`` lane_stop,     | ``bench`` lane_stop pass at both |
   |     | run then restarts by itself with that    |          | ungated domain, before or during a run,  | lane_slip                | levels. lane_slip is not in the  |
   |     | lane one word behind, which the one-word |          | and blocks the next run until lane_rst_n |                          | bench of run R17, and release    |
   |     | window still accepts, and the field      |          | or core_rst_n. The lane health rule      |                          | 1.0 lacks the rule that it       |
   |     | mixes two sample cycles.                 |          | (interface, section 3.2) fixes each      |                          | checks.                          |
   |     |                                          |          | lane's home offset at the start of its   |                          |                                  |
   |     |                                          |          | ring and judges a lane that has kept it  |                          |                                  |
   |     |                                          |          | strictly, so a lane one word behind      |                          |                                  |
   |     |                                          |          | latches a fault, where that rule detects |                          |                                  |
   |     |                                          |          | it.                                      |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | F4  | cfg_rst_n asserted asynchronously clears | high     | The reset synchronizers synchronize      | ``bench`` resets_min,    | ``bench`` pass at both levels    |
   |     | the address and data bits at different   |          | assertion as well as release, gate       | resets_alone             |                                  |
   |     | times while the core side still sees the |          | enables come only from registers, and    |                          |                                  |
   |     | request, which can write a wrong         |          | the cfg hold registers have no reset and |                          |                                  |
   |     | register. lane_rst_n through the OR at a |          | reload only while the core side is idle. |                          |                                  |
   |     | gate enable can glitch a closed gate.    |          |                                          |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | F5  | adc_valid falls during a run and is      | high     | adc_valid is stored with each FIFO word, | ``bench`` lane_stop      | ``bench`` pass at both levels    |
   |     | ignored, so invalid samples leave as     |          | and a low bit read during a run ends the |                          |                                  |
   |     | valid field data and train the           |          | run before that word reaches fld_data.   |                          |                                  |
   |     | coefficients.                            |          |                                          |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | F6  | A partition clock stops before fld_valid | medium   | Each gate has one enable register, which | ``bench`` lane_stop,     | ``bench`` pass at both levels    |
   |     | falls, so a word with eight stale        |          | falls at the same edge as fld_valid and  | workload                 |                                  |
   |     | samples is sent as valid.                |          | never earlier.                           |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+

The lane_stop run of run R1 did not yet check the last valid word before an
adc_valid drop. That check was added to the testbench after run R1.

3. Release 1.1 review
=====================

The plan of release 1.1's lane exclusion (Detmold-KKR plan, section 10) and
the interface sections that it changes were reviewed in the same way by a
reviewer who had no part in that plan, working cases through normal
operation, register writes in mid-traffic, freezes, each reset and the loop
and timing budgets. The review found no fault in the datapath. Its findings
are listed below. Release 1.1 is built by the release flow, and the covering
checks are those of its release run, run R19. Their results are to be
filled in where the last column reads (run R19). The bench results given
are those of ``signoff run --only lock,design,bench`` at commit 8c38197,
which simulated the same lane exclusion applied to release 1.0's source,
until run R19's replace them.

.. table:: Release 1.1 review

   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Result                           |
   +=====+==========================================+==========+==========================================+==========================+==================================+
   | E1  | A write of LANE_EXCLUDE was placed by    | medium   | The interface states the outcome in port | ``bench`` registers      | ``bench`` pass (registers)       |
   |     | the core cycle in which it is performed, |          | terms (sections 4.4 and 5.1): words      |                          |                                  |
   |     | which no port shows: the request crosses |          | checked before reg_req rises take the    |                          |                                  |
   |     | a synchronizer, so the write lands in    |          | old value, words checked after reg_ack   |                          |                                  |
   |     | one of about three cycles and up to      |          | rises the new one, and the value changes |                          |                                  |
   |     | three words around it may or may not     |          | once between.                            |                          |                                  |
   |     | exclude.                                 |          |                                          |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | E2  | The reset table said that cfg_rst_n and  | medium   | The table says the register is not       | ``bench`` resets_min     | ``bench`` pass (resets_min)      |
   |     | lane_rst_n keep LANE_EXCLUDE, while an   |          | cleared by either reset, and an access   |                          |                                  |
   |     | access in progress at cfg_rst_n may      |          | in progress is completed in full or not  |                          |                                  |
   |     | still complete and change it.            |          | at all.                                  |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | E3  | The coefficient loop meets its 10 cycles | medium   | No change. The loop is counted from the  | ``bench`` lms, ``goals`` | ``bench`` pass, loop 10 cycles;  |
   |     | only when counted from the edge that     |          | capture edge, as the interface (section  | bench_coef_loop_cycles   | ``goals`` (run R19)              |
   |     | captures err_valid. From the equalizer's |          | 4.2) and the plan (section 6.2) state    |                          |                                  |
   |     | launch edge it is 11 cycles.             |          | for both releases; the 500 ps from the   |                          |                                  |
   |     |                                          |          | equalizer's launch to the pin is the     |                          |                                  |
   |     |                                          |          | input delay of its budget.               |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | E4  | The plan said every gate enable is set   | medium   | The plan now says that only the          | ``bench`` freeze         | ``bench`` pass (freeze)          |
   |     | while lane_rst is high, which would open |          | partitions' run enables follow lane_rst. |                          |                                  |
   |     | the adaptation gate during a freeze and  |          | The adaptation enable follows core_rst   |                          |                                  |
   |     | leave STATUS.FROZEN undefined there.     |          | alone, and the interface says lane_rst_n |                          |                                  |
   |     |                                          |          | keeps the freeze state and the           |                          |                                  |
   |     |                                          |          | adaptation clock.                        |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | E5  | The interface put the first register     | low      | The interface derives the figure from    | ``bench`` freeze         | ``bench`` pass (freeze)          |
   |     | read after an unfreeze about 12 cycles   |          | the handshake (section 4.3).             |                          |                                  |
   |     | later without a basis, and the handshake |          |                                          |                          |                                  |
   |     | gives at least about 15.                 |          |                                          |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | E6  | Two long paths of the change had no      | low      | The plan (section 10.2) budgets both: a  | ``slack`` setup at SS,   | (run R19)                        |
   |     | budget: the read-back from the new flops |          | core_clk path of one cycle and the 900   | ``exceptions``, run R19  |                                  |
   |     | in the north of the spine to             |          | ps bound of the cfg_clk to core_clk      |                          |                                  |
   |     | core_read_data in the south strip, and   |          | crossings, each about 215 µm with        |                          |                                  |
   |     | the write from the register port's hold  |          | repeaters.                               |                          |                                  |
   |     | registers.                               |          |                                          |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | E7  | The plan gave the converter to field     | low      | The plan gives both figures.             | ``goals`` bench_field_la | ``bench`` 17 cycles; ``goals``   |
   |     | latency as 17 cycles, the measured       |          |                                          | tency_cycles             | (run R19)                        |
   |     | figure, where its bound is 18.4.         |          |                                          |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | E8  | Bits of LANE_EXCLUDE above bit 7 had no  | low      | Bits that a register does not list read  | ``bench`` registers      | ``bench`` pass (registers)       |
   |     | stated behaviour.                        |          | as zero and ignore writes (interface,    |                          |                                  |
   |     |                                          |          | section 5.2).                            |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+
   | E9  | Release 1.1 was said to differ from      | low      | The integration notes (section 9) list   | ``scan-sim``, run R19    | (run R19)                        |
   |     | release 1.0 only in the function, its    |          | the chains of both releases, those of    |                          |                                  |
   |     | register and ID, while one top scan      |          | release 1.1 from its own run.            |                          |                                  |
   |     | chain holds 8 flops more, so a release   |          |                                          |                          |                                  |
   |     | 1.0 shift pattern fails on it.           |          |                                          |                          |                                  |
   +-----+------------------------------------------+----------+------------------------------------------+--------------------------+----------------------------------+


The cases that held include the lane of each index, the rounding row of an
excluded error, a word with all four errors excluded, writes before, in and
after a word's acceptance cycle, writes while freezing and frozen, each
reset with the register set, the reset lengths, the loop of 10 cycles with
no stage added, the E0 to E1 paths at SS and FF, and the scan chain's
length and parity.
