# Detmold-KKR

Detmold-KKR is the receive front end of one wavelength of a 400G
direct-detection DSP. It takes 64 six-bit intensity samples per core cycle from
eight converter lanes, linearizes them, rebuilds the optical field by the
Kramers-Kronig relation and delivers 64 complex samples (8-bit I and Q) per
cycle to the equalizer. The phase comes from a Hilbert filter of 11 taps,
planned at 15, with 11 to 17 accepted. Tagged errors returned by the equalizer adapt the
linearizer and DC coefficients of all lanes through an LMS loop. The block is
implemented in ASAP7 at 1.0625 GHz (941 ps) as the top level `detmold_kkr`
holding eight hardened lane partitions `kkr_lane` and twelve
fakeregfile_128x64 history SRAMs.

<img src="runs/detmold_kkr_routed.png" width="560" alt="detmold_kkr floorplan">

The picture is the routed top level of release 1.0 (run R17), drawn by
flow/top/image.tcl: the eight lane partitions (purple) in lane order along
the north band, the twelve SRAMs (teal) in the spine between lanes 3 and 4,
the top's standard cells (red) in the spine and the south strip, and the
core_clk trunk (yellow) along the south strip.

## Status

**Release 1.1** adds lane exclusion to the adaptation: the register
`LANE_EXCLUDE` (0x02C) keeps the errors of chosen lanes out of the
coefficient update while the other lanes adapt, and `ID` reads 0x4B4B5202
(the interface, section 4.4). It also carries the mended lane health rule
(the interface, section 3.2), under which a lane that loses or gains a word
latches a fault, before or during a run. Release 1.1 is built by the
release flow from synthesis at both levels (the plan, section 10).

**Release 1.1 is not signed off.** Its partition is signed off: SIGNOFF
PASS kkr_lane (26 passed) and `signoff run --release` (27 passed) in run
R20, from an empty build folder at commit 513d212 (record
runs/r_release5.rst), as before in runs R19 and R19b. Its top has no final
database. In run R19 the top routed clean, but the ECO stage's detailed
route did not converge under the north pins. Run R20 keeps the ECO's new
cells out of that band; its top, with repeaters every 100 um, stopped at
global route with 181 overflows in the same band. Run R20b, without the
repeater limit (commit dcd90d4), routed globally with no overflow (flow
report: setup −212.7 ps at SS, hold −1.9 ps at FF) and had not finished
detailed routing when this was written; the ECO stage has not run. With no final top database, the top's
sign-off, flat timing, the own checks on its database, the hand-off and
the top's `signoff run --release` have not run for release 1.1. Its
function passes `signoff run --only lock,design,bench,coverage,mutants`
in CI at commit 513d212 (bench 25 of 25, coverage 3 of 3, mutants 2 of 2
items).

**Release 1.0** is signed off in run R17 (record runs/r_release3.rst),
`make signoff` on a clean checkout of commit 56dacc0 whose build folder
began empty: SIGNOFF PASS kkr_lane (26 passed) and detmold_kkr (29
passed), and `signoff run --release` at both levels (27 and 30 passed).
It is frozen at commit f7c9378. Release 1.0 carries the lane-slip fault
that release 1.1 mends: a lane that loses one `lane_clk` edge at a steady
phase stays healthy, and a lane that stops before a run latches nothing.

Release 1.1 was first planned as a functional ECO on release 1.0's routed
top (runs R18a to R18d, record runs/r_eco1.rst), which never reached a
signed-off database. Its scripts and patches (eco/, flow/eco1,
flow/eco1.mk, signoff/detmold_kkr_eco1*.toml) are kept outside make and
CI, and run at commit 02ec42a, where the Makefile includes flow/eco1.mk.

The constraints of the hand-off (the integration notes, section 10) are
written per level, mode and corner with every port budget resolved to the
sign-off's reference register and its arrival. Fresh sta sessions that
read only the hand-off files give the sign-off's port slacks at SS and FF
(release 1.0, run R17's databases: 3,417 top and 1,217 partition slacks,
within 0.001 ps, `make handoff-slacks`). The top's Liberty views are
written from both netlists linked flat with both levels' parasitics, so the
partitions' outputs no longer read about 20 ps late for hold at FF, and
every port arc agrees with flat timing within 2 ps at SS and FF (`make
top-view-check`, release 1.0). Both checks fail on spoiled inputs (`make
handoff-check-bad`).

Open items:

- Release 1.1's top: the ECO stage's route in run R19 did not converge,
  and the global route of run R20 overflowed, both under the north pins,
  where the `fld_data` outputs and `err_data` inputs leave the die beside
  the repairs' hold buffers (runs/r_release4.rst, runs/r_release5.rst).
  The path from each partition's `word_ok` to the clock gate enables
  missed setup by up to 107.1 ps after run R19's route repair.
- Release 1.1's lane health rule has limits that the interface states
  (section 3.2): a stop within the first two words of a lane's ring is not
  detected, and a lane at the core edge that takes two offsets is judged
  by them until it keeps one for 65 cycles. `core_rst_n` clears a lane
  fault without bringing a slipped lane back into step (section 3.3).
- Functional hold at the top of release 1.0 is +1.8 ps at FF, with three
  endpoints (`u_err_input.e1_radial`) under the swap stage's 3 ps margin.
  Release 1.1 gates those registers' inputs; its figure awaits a final top.
- The partition's clock tree stage gave a different database in one of two
  runs of the same inputs (runs R19 and R19b), so the partition's layout is
  not repeatable in every run.
- The planted faults of the lane exclusion (eco/faults) are not entries of
  the sign-off configuration, so no check runs them.
- CI misses its 20-minute aim on this machine: on a clean clone with an
  empty HOME, 11 passed, 0 failed in 24 min 12 s at commit 513d212
  (beside the partition's layout) and in 35 min 4 s at commit 5ce1aef
  (beside the top's detailed route). This commit changes only the README.
- The SRAM views are typical only and derated by 10%, so paths through
  the SRAMs, and their power, are estimates.
- A mutant of release 1.1's lane health survived the CI run at 3fd4b8b
  (lane 2's record of a +1 step never set); lane_slip has since gained the
  steps that catch it (runs/f_function.rst). CI at 2d4b3c7 passed 11 of
  11 in 17 min 40 s, and its mutant run left only the known freeze
  survivor.
- One control mutant of the top survives the bench in both releases: the
  freeze condition inverted in the reopening state. The interface now
  states that FREEZING and FROZEN both read 0 in those two cycles, and no
  register read can be performed in them (runs/f_function.rst).

The targets are listed below against release 1.0's measured results (run
R17), which stand until run R19's replace them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | R17 (sign-off bench) |
| Converter sample to field output | ≤ 20 cycles | 17 | R17 (sign-off bench) |
| Error return to new coefficients | ≤ 10 cycles | 10 | R17 (sign-off bench) |
| Partition cells (estimate 27,000) | about 27,000 | 45,520 synthesized, 53,700 placed (the plan, section 7.7) | R17 |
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
Verilator, Icarus Verilog, KLayout, Python 3 and the OpenROAD flow
scripts' ASAP7 platform in `$FLOW_HOME/platforms/asap7`, which the flow
reads in place. z3 is needed only by the ECO scripts at commit 02ec42a.
The project's own scripts cover only what the command does not measure:
the scan shift simulation, the four-state reset simulation, flat timing
across the hierarchy with a comparison of the partition views on the
boundary paths (setup and hold at SS and FF in both modes), and the clock,
SLVT and IR-split reports.

## Test command

    bash .ci/run

It runs `make ci` (scripts/ci.sh): the model's self-checks, `signoff lock`,
the partition's four-state reset simulation, `signoff run --only
lock,design,bench,coverage` on the partition and with mutants on the top,
the flow of `kkr_lane` through global placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, `signoff run --early` at both levels, and the floorplan check on the
placed partition and on a deliberately spoiled copy. It runs 11 steps and
ends with a line `N passed, N failed`.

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
| eco/ | patches of release 1.1's former ECO (run at commit 02ec42a), planted faults of the lane exclusion (apply to the present source) |
| doc/ | plan (datasheet), interface, integration notes, design review |
| runs/ | table of runs, run records and layout pictures |

`make place` builds both levels through detailed placement from the committed
files, and `make lane-gds top-gds` through GDS. `make function` runs the
sign-off function checks of both levels. `make signoff` builds both levels
of release 1.1 to GDS from the committed files, runs `signoff run` on
kkr_lane and detmold_kkr, the own checks (flat timing, boundary paths,
clock report, floorplan check, design and pin reports, scan shift and
four-state reset simulations) and the counter saturation run of the bench,
and builds the hand-off and runs its checks (`make handoff`, `make
handoff-check`); it takes hours. `make handoff` collects GDS, LEF, Liberty
for SS, TT and FF, netlists, SPEF and SDC of both levels in build/handoff,
for release 1.1 from build/detmold_kkr by default.
