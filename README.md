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

The picture is the routed top level of run R16, drawn by flow/top/image.tcl: the
eight lane partitions (purple) in lane order along the north band, the
twelve SRAMs (teal) in the spine between lanes 3 and 4, the top's standard
cells (red) in the spine and the south strip, and the core_clk trunk
(yellow) along the south strip.

## Status

Both levels are signed off in run R16 (record runs/r_release2.rst):
**SIGNOFF PASS kkr_lane: 26 passed** and **SIGNOFF PASS detmold_kkr:
29 passed**, with `signoff run --release` giving SIGNOFF PASS at both levels (kkr_lane: 27 passed, run R15 on the same partition database; detmold_kkr: 30 passed, run R16).
Its figures come from commit 5a9f8e2.

Release 1.0 has not been made. Its run must begin from an empty build
folder, and run R16 did not: it is `make signoff` in the clone of run R12,
which began from an empty build folder at commit 16b8366, with that build
folder kept through runs R13 to R16. Each of those runs redid every stage
whose inputs had changed by content, so the partition is run R12's clean
build (its views unchanged to the byte since) and the top reran from its
global route (R13) and then from its ECO stage (R14 to R16). A run from an
empty folder takes about six hours (run R12: 2 h 3 min for the partition's
layout alone), and is the one step left for the release.

What runs R13 to R16 fixed, each at its cause:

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

Run R16's figures:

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
  `make handoff` (25 views) all pass. `make signoff` ended with 14 passed,
  0 failed.

The partition's timing view lumps its clock wires into pin capacitance,
so the top reads the partition's outputs about 20 ps late for hold at FF
(the boundary comparison, up to 21.1 ps at u_lane7/raw_data in run R16). The ECO covers it with a 35 ps
hold margin on paths from the partitions; the view itself is not fixed
(the integration notes, section 10).

The targets are listed below against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | R16 (sign-off bench) |
| Converter sample to field output | ≤ 20 cycles | 17 | R16 (sign-off bench) |
| Error return to new coefficients | ≤ 10 cycles | 10 | R16 (sign-off bench) |
| Partition cells (planned size, the plan, section 7.7) | 45,520 | 45,520 synthesized, 53,700 placed | R16 |
| Top cells (estimate 15,000) | about 15,000 | 18,902 synthesized, 28,948 placed | R16 |
| Partition utilization | 58% at start | 58.0% floorplan, 69.1% routed | P2, R16 |
| Top utilization | 52% at start | 50.9% placed (R4), 51.1% (R6) | R4, R6 |
| Outline | about 2:1, long side north | 447.84 × 229.536 µm (1.95:1), fixed | T1, R1 |
| Plain channels | ≤ 12 µm | 3.0 µm, 6.0 µm end gaps | T1 |
| Setup at SS, routed | ≥ 0 | +10.1 ps partition, +9.8 ps top | R16 |
| Hold, routed | ≥ 0 | +11.9 ps partition; top +1.8 ps at FF in both modes, +9.6 ps shift at SS | R16 |
| core_clk insertion | ≤ 595 ps | 529.3 ps at flops, 523.9 ps at SRAM pins at SS; 338.4 ps at FF | R16 |
| core_clk skew | ≤ 100 ps block, ≤ 80 ps partition | 80.3 ps block, 46.8 ps worst partition at SS; 66.1 ps and 39.7 ps at FF | R16 |
| Trunk arrival spread | ≤ 25 ps at SS and FF | 10.8 ps at SS, 6.8 ps at FF (ten endpoints) | R16 |
| Gating checks of the nine gates | met at SS and FF | worst setup 338.2 ps, hold 365.5 ps at SS; 566.7 ps and 212.3 ps at FF | R16 |
| lane_clk insertion and skew | 350 ps, 80 ps | 184.7 ps, 18.9 ps at SS | R16 |
| SLVT share | ≤ 25% | 9.9% partition, 8.5% top, 9.8% block | R16 |
| Static IR drop | 0.5% partition, 2.5% top, 3% both | 0.25% partition, 2.13% top, 2.38% both levels (design report) | R16 |
| Scan chains | ≤ 1,000 flops, no mixed clocks | 45 chains, 900 largest (partition), 822 (top), all shift | R16 |
| Flat timing across the hierarchy | met | +9.8 ps setup SS, +1.8 ps hold FF in both modes | R16 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS kkr_lane (26 passed) and detmold_kkr (29 passed); `--release` 27 and 30 passed | R16 (lane release R15) |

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
