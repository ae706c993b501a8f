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

The picture is the routed top level of run R11, drawn by flow/top/image.tcl: the
eight lane partitions (purple) in lane order along the north band, the
twelve SRAMs (teal) in the spine between lanes 3 and 4, the top's standard
cells (red) in the spine and the south strip, and the core_clk trunk
(yellow) along the south strip.

## Status

Release 1.0 has not been made: the release needs one `make signoff` from
a clean checkout at the release commit, and run R11 below reused the
build folder of runs R7 to R10. Run R12, `make signoff` on a fresh clone
of 16b8366 with an empty build folder, passed the partition's sign-off
(SIGNOFF PASS kkr_lane; `signoff run --release` on it: 27 passed) and
stopped in the top's global route, whose incremental route after 213
hold buffers ended in congestion (record runs/r_release1.rst). That stage
now routes every net again after its repairs. Run R13 continued run R12
from it at f899783 and routed the top to 0 markers, but the top's
sign-off fails on hold by a few ps (functional −3.3 ps at FF, shift
−9.8 ps at SS), which the ECO stage's own estimate had not seen. Its clock report also
fails on the trunk spread (29.4 ps at SS against 25 ps; 8.1 ps at global
route), so the detailed route or the ECO routed the trunk's two halves
unequally, for a reason not yet found. The ECO
stages now keep wider margins and swap threshold voltages for hold
after their own extraction; the trunk is open, and a new clean `make
signoff` is the next step.
So run R11, not a clean checkout, is still the last run in which both
levels pass. The RTL was reopened once after the
freeze for two changes of the top level (one broadcast register for each
partition, and each partition's scan_clk pin driven from its own clock
gate). The outline stays at 447.84 × 229.536 µm.

Run R11 (record runs/r_taps.rst) is `make signoff` in the clone of runs
R7 to R10, whose layout stages before the changes found their inputs
unchanged; the partition reran from its final stage and the top from its
route repair. Its figures come from commit ee58871 (the top's sign-off)
and the flow of commit 58edd07:

- **SIGNOFF PASS kkr_lane: 26 passed** (setup +10.2 ps, hold +13.5 ps,
  IR 0.25%), as in runs R3, R4, R7, R9 and R10. Its layout was built from
  the RTL in an empty folder by run R7; run R11 added only extra well
  taps, which leave its views unchanged to the byte.
- **SIGNOFF PASS detmold_kkr: 29 passed** (setup +9.6 ps at SS, hold
  +3.1 ps at FF and +2.0 ps in shift mode at SS, 0 DRC markers, LVS
  clean, IR 2.11%, 331.3 mW). This is the first pass of the top. The
  first top sign-off of the run failed only on three pending rows that no
  longer had anything under them; the rows were removed and the top's
  sign-off run again by hand.
- Own checks after it: flat timing and the design report pass; the clock
  report passed at SS, and its FF session ended without a result, most
  likely for lack of memory. Rerun alone on the same views in the next
  session, the clock report passes at both corners and the boundary
  comparison runs (views within 7 ps of flat for setup, 20.7 ps
  optimistic for hold at FF), and `signoff run --release` gives SIGNOFF
  PASS at both levels (kkr_lane 27 passed, detmold_kkr 30 passed). The
  pending list is empty.

Run R10's three failures of the top were fixed at their causes: extra
well taps so that every window of the deck's latch-up check holds a tap
(the plan, section 7.9), threshold swaps on the ECO's own extraction for
the one setup path, and buffers beside the drivers of the two slow pins.
The ECO stage now also buffers functional hold on paths from the
partitions to 35 ps, because the partition's timing view puts the
partition's clock about 20 ps late (its clock wires are lumped into pin
capacitance; the integration notes, section 10).

The targets are listed below against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | F1, bench at freeze |
| Converter sample to field output | ≤ 20 cycles | 17 | F1, bench at freeze |
| Error return to new coefficients | ≤ 10 cycles | 10 | bench at freeze |
| Partition cells (planned size, the plan, section 7.7) | 45,520 | 45,520 synthesized, 53,700 placed | R3 |
| Top cells (estimate 15,000) | about 15,000 | 18,902 synthesized, 28,562 placed | R11 |
| Partition utilization | 58% at start | 58.0% floorplan, 69.0% routed | P2, R3 |
| Top utilization | 52% at start | 50.9% placed (R4), 51.1% (R6) | R4, R6 |
| Outline | about 2:1, long side north | 447.84 × 229.536 µm (1.95:1), fixed | T1, R1 |
| Plain channels | ≤ 12 µm | 3.0 µm, 6.0 µm end gaps | T1 |
| Setup at SS, routed | ≥ 0 | +10.2 ps partition, +9.6 ps top | R11 |
| Hold, routed | ≥ 0 | +13.5 ps partition; top +3.1 ps func at FF, +2.0 ps shift at SS | R11 |
| core_clk insertion | ≤ 595 ps | 566.7 ps at flops, 570.7 ps at SRAM pins, at SS (clock report; the FF session gave no result) | R11 |
| core_clk skew | ≤ 100 ps block, ≤ 80 ps partition | 67.2 ps block, 47.0 ps worst partition at SS (R11); 55.7 ps block at FF (R10) | R11 |
| Trunk arrival spread | ≤ 25 ps at SS and FF | 8.0 ps at SS (ten endpoints, clock report) | R11 |
| Gating checks of the nine gates | met at SS and FF | worst setup 326.5 ps, worst hold 346.0 ps at SS | R11 |
| lane_clk insertion and skew | 350 ps, 80 ps | 184.7 ps, 18.9 ps at SS | R11 |
| SLVT share | ≤ 25% | 9.9% partition, 8.6% top, 9.9% block | R11 |
| Static IR drop | 0.5% partition, 2.5% top, 3% both | 0.25% partition, 2.11% top, 2.36% both levels (design report) | R11 |
| Scan chains | ≤ 1,000 flops, no mixed clocks | 947 largest, 44 chains, all shift (R1); 45 chains, 900 largest in the partition (R2) | R1, R2 |
| Flat timing across the hierarchy | met | +9.6 ps setup SS, +3.1 ps hold FF in both modes | R11 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS kkr_lane (26 passed) and detmold_kkr (29 passed) | R11 |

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
