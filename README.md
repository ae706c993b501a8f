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

<img src="runs/detmold_kkr_placed.png" width="560" alt="detmold_kkr placed">

The picture is the placed top level (run T1 in runs/runs.rst): eight lane
partitions in lane order along the north band, the SRAM spine between lanes 3
and 4 and the south strip.

## Status

The design is not signed off. The RTL of both levels is complete at full size,
the testbench passes on it, and both levels are placed on the designed
floorplan. Clock trees, routing, GDS and a full `signoff run` have not been
made yet. The figures below come from the runs named in the table, on the
RTL of commit `d67d6c2`; runs/runs.rst lists each run and its record.

The targets are listed below against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | F1 |
| Converter sample to field output | ≤ 20 cycles | 17 | F1 |
| Error return to new coefficients | ≤ 10 cycles | 9 | F1 |
| Partition cells (estimate 27,000) | about 27,000 | 45,456 synthesized, 46,389 placed | S2, P2 |
| Top cells (estimate 15,000) | about 15,000 | 17,450 synthesized | T1 |
| Partition utilization | 58% at start | 58.0% floorplan, 62.2% placed | P2 |
| Top utilization | 52% at start | 43.9% floorplan, 48.5% placed (open) | T1 |
| Outline | about 2:1, long side north | 447.8 × 229.5 µm (1.95:1), not yet frozen | T1 |
| Plain channels | ≤ 12 µm | 3.0 µm, 6.0 µm end gaps | T1 |
| Placed WNS at SS, partition | ≥ −47 ps | −26.4 ps (converter capture, ideal clock), −12.6 ps core | P2 |
| Placed WNS at SS, top | ≥ −47 ps | −95.5 ps (open: SRAM read to E2, gradient multiply to E4) | T1 |
| SLVT share | ≤ 25% | 8.9% partition placed, 7.6% top synthesized | P2, S2 |
| Scan chains | ≤ 1,000 flops, no mixed clocks | 900 largest, 44 chains | P2, T1 |
| Clock insertion, skew, trunk spread | 595 ps, 100/80 ps, 25 ps | not built yet | |
| lane_clk insertion and skew | 350 ps, 80 ps | not built yet | |
| Static IR drop | 0.5% partition, 2.5% top | not run yet | |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench pass; rest not run | F1 |

## Tools

The project needs the `signoff` command (the sign-off of this project; only
SIGNOFF PASS is signed off), OpenROAD, OpenSTA, Yosys with `read_slang`,
Verilator, Python 3 and the OpenROAD flow scripts' ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, which the flow reads in place.

## Test command

    bash .ci/run

It runs `make ci` (scripts/ci.sh): the model's self-checks, `signoff lock`,
`signoff run --only lock,design,bench` at both levels with mutants at the top,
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
| tests/cases/ | generated vectors and the spoiled-floorplan input |
| constraints/ | SDC by level and mode (func, shift), in ps and fF |
| flow/ | Yosys and OpenROAD scripts by stage, make fragments |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | plan (datasheet), interface, integration notes, design review |
| runs/ | table of runs, run records and layout pictures |

`make place` builds both levels through detailed placement from the committed
files. `make function` runs the sign-off function checks of both levels.
