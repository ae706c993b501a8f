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

<img src="runs/detmold_kkr_routed.png" width="560" alt="detmold_kkr routed">

The picture is the routed top level (run T3 in runs/runs.rst): eight lane
partitions in lane order along the north band, the SRAM spine between lanes 3
and 4, and the south strip with the clock trunk.

## Status

The design is not signed off. The RTL is frozen, and the outline is fixed at
447.84 × 229.536 µm (doc/plan.rst, section 7.1). Both levels have been
taken to GDS by the committed scripts. The partition's full `signoff run`
(run L1) fails only on equivalence and RTL match (scan insertion, now
declared), port slew and the missing record, and it was made from the RTL
one change before the freeze. The routed top (run T3) was made from a
netlist before the last error-path stage, and its layout and timing groups
fail on supply pins of the trunk buffers, IR drop, slew, one scan-input
budget and hold in shift mode. Run T4 repeated it on the partition's final
views, with the trunk supplies connected, and adds an IR drop of 6.4% against
2.5%, 1,466 ports without a buffer and a block skew of 117.7 ps. DRC, LVS and the levels check have not been
run on the top. `make signoff` has not yet run from a clean checkout. Every
miss stands in signoff/pending with its figure.

The targets are listed below against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | F1, bench at freeze |
| Converter sample to field output | ≤ 20 cycles | 17 | F1, bench at freeze |
| Error return to new coefficients | ≤ 10 cycles | 10 | bench at freeze |
| Partition cells (estimate 27,000) | about 27,000 | 45,456 synthesized, 47,879 routed | S2, L1 |
| Top cells (estimate 15,000) | about 15,000 | 18,089 synthesized | T2 |
| Partition utilization | 58% at start | 58.0% floorplan, 64.1% routed | P2, L1 |
| Top utilization | 52% at start | 43.9% floorplan, 48.5% placed (open) | T1 |
| Outline | about 2:1, long side north | 447.84 × 229.536 µm (1.95:1), fixed | T1, T3 |
| Plain channels | ≤ 12 µm | 3.0 µm, 6.0 µm end gaps | T1 |
| Setup at SS, routed | ≥ 0 | +10.1 ps partition, −234.8 ps top (open) | L1, T3 |
| Hold at FF, routed | ≥ 0 | +5.0 ps partition, −3.7 ps top (open) | L1, T3 |
| core_clk insertion | ≤ 595 ps | 504.8 ps at flops, 524.4 ps at SRAM pins, largest at SS | C1 |
| core_clk skew | ≤ 100 ps block, ≤ 80 ps partition | 77.6 ps block, 47.5 ps worst partition at SS | C1 |
| Trunk arrival spread | ≤ 25 ps at SS and FF | 5.5 ps SS, 3.9 ps FF (ten endpoints) | C1 |
| Gating checks of the nine gates | met at SS and FF | worst setup 336.8 ps SS, worst hold 208.2 ps FF | C1 |
| lane_clk insertion and skew | 350 ps, 80 ps | 149.8 ps, 12.9 ps at SS | C1 |
| SLVT share | ≤ 25% | 14.1% partition, 12.6% top, 14.0% block | C1 |
| Static IR drop | 0.5% partition, 2.5% top | 0.34% partition, top not measured | L1 |
| Scan chains | ≤ 1,000 flops, no mixed clocks | 900 largest, 44 chains, all shift | P2, C1 |
| Flat timing across the hierarchy | met | −238.5 ps setup SS, −3.7 ps hold FF, −197.4 ps shift hold (open) | C1 |
| Sign-off | SIGNOFF PASS at both levels | partition FAIL (4 items), top FAIL in its groups, full run stopped in drc | L1, T3, T4 |

The figures of the top rest on the partition's Liberty views and on the
typical-only SRAM model derated by 10%, and are estimates in that sense.

## Tools

The project needs the `signoff` command (the sign-off of this project; only
SIGNOFF PASS is signed off), OpenROAD, OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the OpenROAD flow scripts'
ASAP7 platform in `$FLOW_HOME/platforms/asap7`, which the flow reads in
place. The project's own scripts cover only what the command does not
measure: the scan shift simulation, the four-state reset simulation, flat
timing across the hierarchy, and the clock, SLVT and IR-split reports.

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
