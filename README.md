# Detmold-KKR

Detmold-KKR is the receive front end of one wavelength of a 400G
direct-detection DSP. It takes 64 six-bit intensity samples per core cycle from
eight converter lanes, linearizes them, rebuilds the optical field by the
Kramers-Kronig relation and delivers 64 complex samples (8-bit I and Q) per
cycle to the equalizer. Tagged errors returned by the equalizer adapt the
linearizer and DC coefficients of all lanes through an LMS loop. The block is
implemented in ASAP7 at 1.0625 GHz (941 ps) as the top level `detmold_kkr`
holding eight hardened lane partitions `kkr_lane` and twelve
fakeregfile_128x64 history SRAMs.

<img src="runs/detmold_kkr_routed.png" width="560" alt="detmold_kkr floorplan">

The picture is the routed top level of run R17, drawn by flow/top/image.tcl: the
eight lane partitions (purple) in lane order along the north band, the
twelve SRAMs (teal) in the spine between lanes 3 and 4, the top's standard
cells (red) in the spine and the south strip, and the core_clk trunk
(yellow) along the south strip.

## Status

**Release 1.0.** Both levels are signed off in run R17 (record
runs/r_release3.rst), `make signoff` on a clean checkout of commit 56dacc0
whose build folder began empty: **SIGNOFF PASS kkr_lane: 26 passed** and
**SIGNOFF PASS detmold_kkr: 29 passed**, and `signoff run --release` on the
same databases gives SIGNOFF PASS at both levels (kkr_lane: 27 passed,
detmold_kkr: 30 passed). `make signoff` ended with 13 passed and 1
failed: the scan shift simulation's build of the top failed at its link,
before it simulated (a race in its parallel hierarchical build, which left
the partition's library empty). Commit 95a6a2f builds it one job at a time,
and `make scan-sim` at that commit on run R17's build then shifted every
bit through all 45 chains. The full `make signoff` was not repeated after
that fix.

The figures below come from commit 56dacc0. Release 1.0 is the head of
main after it: commit 95a6a2f changes only the scan shift script, commit
70f285d only the CI script (it exports PATH), and the others only this
README, doc/ and runs/, so the release's design, constraints and flow are
those of commit 56dacc0.

Run R17 rebuilt every stage of both levels from the committed files. Its
partition netlist and views are the same to the byte as those of run R12
(the last clean build of the partition), and its figures are those of run
R16, which had continued run R12's build folder (runs/r_release2.rst):
the flow's thread counts are pinned, so its stages repeat.

How the closure reached it, each fix at its cause (records
runs/r_release1.rst and runs/r_release2.rst):

- R13's hold misses at the top (−3.3 ps functional at FF, −9.8 ps in
  shift mode) came from the ECO stage's own estimate; the ECO stages now
  keep wider margins behind their own clock buffers and swap threshold
  voltages for hold on their own extraction (commit bd81f6a).
- R13's trunk spread (29.4 ps at SS against 25 ps) came from four trim
  buffers that the tune stage had put ahead of partitions 4 to 7 on a
  global route that the global route stage later replaced; on the routed
  extraction the trunk was balanced to 3 ps without them. The ECO stage
  now judges the trims again on the routed database's extraction and
  removes or adds them (flow/top/trunk_correct.tcl, commit 6ceec58).
- R14's setup miss (−31.0 ps at SS, 380 ps of slew at
  u_lane_status.lane_gate_enable[0]) came from a slew buffer beside a
  strong driver 190 µm away; on a signal net it now stands halfway
  (801355b). R15 showed that on a clock net the same move shifts a tree
  after hold has been judged (−10.8 ps), so a clock net's buffer stays
  beside its driver (5a9f8e2).

Run R17's figures:

- **kkr_lane**: setup +10.1 ps at SS, hold +11.9 ps (shift mode at FF),
  IR 0.25%, 6,875.4 µm², 24.46 mW.
- **detmold_kkr**: setup +9.8 ps at SS, hold +1.8 ps at FF in both
  modes and +9.6 ps in shift mode at SS, 0 DRC markers, LVS clean, IR
  2.06% VDD and 2.13% VSS, 331.35 mW at TT, 3,998.3 µm² of cells and
  28,948 placed cells at the top.
- Own checks: flat timing (+9.8 ps setup at SS, +1.8 ps hold at FF
  in both modes), the clock report at SS and FF (trunk spread 10.8 ps and
  6.8 ps, insertion 529.3 ps, block skew 80.3 ps at SS), the design
  report (SLVT 9.8% of the block, IR 2.263% and 2.380% over both levels),
  the floorplan check, the pin report, the scan shift simulation (45
  chains), the four-state reset simulation, the boundary comparison and
  `make handoff` (25 views) all pass; the scan shift simulation passed
  in the rerun after commit 95a6a2f, as above. Each committed report
  (runs/reports) is the same as run R16's.

Open items (signoff/pending is empty; nothing that the sign-off judges is
open):

- The release run's scan shift step failed at its build; it passed only in
  the rerun with the fixed script on the same build, not in a whole
  `make signoff` at commit 95a6a2f.
- Functional hold at the top is +1.8 ps at FF. The last swap stage left
  three endpoints under its own 3 ps margin without a swap on them.
- The partition's timing view lumps its clock wires into pin
  capacitance, so the top reads the partition's outputs about 20 ps late
  for hold at FF (the boundary comparison, up to 21.1 ps at
  u_lane7/raw_data in run R17). The ECO covers it with a 35 ps hold
  margin on paths from the partitions; the view itself is not fixed (the
  integration notes, section 10).
- The SRAM views are typical only and derated by 10%, so paths through
  the SRAMs, and their power, are estimates.
- One control mutant of the top survives the bench (19 of 20 caught, run
  R17): the freeze condition inverted in the reopening state. It passes
  through the freezing state for one cycle and reaches the same state in
  the same cycle, so only the freezing status bit differs for that cycle,
  which no register read can reach (runs/f_function.rst).
- CI takes about 22 to 25 minutes, over its 20-minute aim (the
  partition's coverage run alone takes about 17 minutes).

The targets are listed below against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | R17 (sign-off bench) |
| Converter sample to field output | ≤ 20 cycles | 17 | R17 (sign-off bench) |
| Error return to new coefficients | ≤ 10 cycles | 10 | R17 (sign-off bench) |
| Partition cells (planned size, the plan, section 7.7) | 45,520 | 45,520 synthesized, 53,700 placed | R17 |
| Top cells (estimate 15,000) | about 15,000 | 18,902 synthesized, 28,948 placed | R17 |
| Partition utilization | 58% at start | 58.0% floorplan, 69.1% routed | P2, R17 |
| Top utilization | 52% at start | 50.9% placed (R4), 51.1% (R6) | R4, R6 |
| Outline | about 2:1, long side north | 447.84 × 229.536 µm (1.95:1), fixed | T1, R1 |
| Plain channels | ≤ 12 µm | 3.0 µm, 6.0 µm end gaps | T1 |
| Setup at SS, routed | ≥ 0 | +10.1 ps partition, +9.8 ps top | R17 |
| Hold, routed | ≥ 0 | +11.9 ps partition; top +1.8 ps at FF in both modes, +9.6 ps shift at SS | R17 |
| core_clk insertion | ≤ 595 ps | 529.3 ps at flops, 523.9 ps at SRAM pins at SS; 338.4 ps at FF | R17 |
| core_clk skew | ≤ 100 ps block, ≤ 80 ps partition | 80.3 ps block, 46.8 ps worst partition at SS; 66.1 ps and 39.7 ps at FF | R17 |
| Trunk arrival spread | ≤ 25 ps at SS and FF | 10.8 ps at SS, 6.8 ps at FF (ten endpoints) | R17 |
| Gating checks of the nine gates | met at SS and FF | worst setup 338.2 ps, hold 365.5 ps at SS; 566.7 ps and 212.3 ps at FF | R17 |
| lane_clk insertion and skew | 350 ps, 80 ps | 184.7 ps, 18.9 ps at SS | R17 |
| SLVT share | ≤ 25% | 9.9% partition, 8.5% top, 9.8% block | R17 |
| Static IR drop | 0.5% partition, 2.5% top, 3% both | 0.25% partition, 2.13% top, 2.38% both levels (design report) | R17 |
| Scan chains | ≤ 1,000 flops, no mixed clocks | 45 chains, 900 largest (partition), 822 (top), all shift | R17 (shift: rerun at 95a6a2f on its build) |
| Flat timing across the hierarchy | met | +9.8 ps setup SS, +1.8 ps hold FF in both modes | R17 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS kkr_lane (26 passed) and detmold_kkr (29 passed); `--release` 27 and 30 passed | R17 |

The figures of the top rest on the partition's Liberty views and on the
typical-only SRAM model derated by 10%, and are estimates in that sense.

## Tools

The project needs the `signoff` command (the sign-off of this project; only
SIGNOFF PASS is signed off), OpenROAD, OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the OpenROAD flow scripts'
ASAP7 platform in `$FLOW_HOME/platforms/asap7`, which the flow reads in
place. The project's own scripts cover only what the command does not
measure: the scan shift simulation, the four-state reset simulation, flat
timing across the hierarchy with a comparison of the partition views on the
boundary paths, and the clock, SLVT and IR-split reports.

## Test command

    bash .ci/run

It runs `make ci` (scripts/ci.sh): the model's self-checks, `signoff lock`,
the partition's four-state reset simulation, `signoff run --only
lock,design,bench,coverage` on the partition and with mutants on the top,
the flow of `kkr_lane` through global placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, `signoff run --early` at both levels, and the floorplan check on the
placed partition and on a deliberately spoiled copy. It ends with a line
`N passed, N failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | testbench and the SRAM simulation model |
| model/ | bit-exact Python model, table and vector generators |
| tests/cases/ | generated vectors and the generators of spoiled inputs for the own checks |
| constraints/ | SDC by level and mode (func, shift), in ps and fF |
| flow/ | Yosys, OpenROAD and KLayout scripts by stage, make fragments |
| scripts/ | CI and sign-off drivers, floorplan check, own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | plan (datasheet), interface, integration notes, design review |
| runs/ | table of runs, run records and layout pictures |

`make place` builds both levels through detailed placement from the committed
files, and `make lane-gds top-gds` through GDS. `make function` runs the
sign-off function checks of both levels. `make signoff` rebuilds both levels
to GDS, runs `signoff run` at both levels, the own checks and the counter
saturation run of the bench, and builds the hand-off views; it takes hours.
`make handoff` collects GDS, LEF, Liberty for SS, TT and FF, netlists, SPEF
and SDC of both levels in build/handoff.
