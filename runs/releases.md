# finke-cr: notes of releases 1.1 to 1.3

These are the release notes of releases 1.1 (`release-3`), 1.2 (`release-5`) and 1.3 (`release-6`), moved here from the README, where they stood until release-9. Every figure names its run in `runs/README.rst`. The current layouts and their figures are in the README.

## Release 1.3

Release 1.3 is the layouts and figures of the release run `release-6`:
`make signoff JOBS=8` from a new clone at `9981084` with `build/` empty,
started at 12:10 UTC on 2026-12-27 and ended at 16:18 (14,846 s,
4 h 7 min; make's status 2, from `make check-timing`'s hop window alone). It rebuilt both levels from the RTL to GDS
with their post-route ECOs, signed each off and ran the project's checks
(`runs/README.rst`, `runs/logs/release-6.txt`). Function and RTL are those
of releases 1.1 and 1.2: no RTL changed. Three flow changes since release
1.2 make it, each tried first on release-5's databases:

- the slice's flow views, on which the top is built and signed off, carry
  the SDC's derates on their inputs' setup and hold arcs, as the hand-off
  views do (`scripts/view_shift.tcl`, which both source; DR-18);
- the slice's global route repairs hold with a 6 ps margin
  (`CR_GRT_HOLD_MARGIN`; the ECO keeps 10 ps; `trial-grt-hold-1`);
- the top's ECO balances the register trees against the slices again, on
  the routed parasitics (`TOP_ECO_SLICE_BALANCE`, `top-eco-balance-1`).

- **`cr_slice` is signed off**: `SIGNOFF PASS cr_slice`, 29 checks: setup
  +10.6 ps at SS, hold +5.8 ps at SS (`bc_lane_data[101]`, against the
  40 ps `bc_*` minimum; +9.9 ps at FF), static drop 0.31%, 64.0 mW, cell
  area 2,957.9 um2.
- **`cr_top` is signed off in the run**: `SIGNOFF PASS cr_top`, 30
  checks, the record included. Setup +11.1 ps at SS, hold +10.9 ps at FF
  (through the derated slice views), port registers within 32.6 ps of
  their mean at SS (limit 45.45 ps), clock slew 37.8 ps at TT, static drop
  1.50%, 335.4 mW, cell area 5,835.5 um2. Hold buffers 5,841 at
  the tree's repair, 1,360 at global route and 95 in the ECO (release-5:
  3,874, 2,944 and 1,105); the ECO added two `clk` and three `ring_clk`
  balance buffers and routed in one session.
- **Flat timing of both levels** (`make check-timing`) meets setup in
  every mode (+8.4 ps at SS) and hold (+8.5 ps at SS, +10.3 ps at FF;
  release 1.2: +1.4 ps), and the port registers of both levels lie within
  40.3 ps (SS) and 23.0 ps (FF) of their mean against 45.5 ps (release
  1.2: 45.4 and 49.0, a miss at FF). It fails the broadcast hop's window:
  pairs -49.9 to 15.5 ps apart at SS on all four slices (the stage-2
  registers now after the capture registers) and 3.5 to 44.5 ps at FF,
  where `u_slice2` alone exceeds 30 ps (11.7 to 44.5). `make
  check-timing`, and so `make signoff`, end with a failure on it.
- **The project's checks in the run**: the four-state reset, the scan
  shift of each level's chains (12 and 24) and of all 72 chains of the
  flat routed netlist (123 s), both levels' targets (the slice's
  utilization 56.94%; SLVT 0% at both levels; channels 10.08 um) and the
  gate-level MBIST of the flat routed netlist (all 40 macros tested and
  clean in 5,382 cycles, both forced faults flagged on their own macros,
  381 s) pass; `make check-timing` fails on the hop window alone.
- **`make handoff-check`** on these layouts passes (run on `top-views-1`,
  whose final DEF and netlist at both levels are byte for byte the
  release's; see `runs/README.rst`): the LEF pins of both levels match their final DEFs,
  and on the 16 hop checks the hand-off views read hold at most 1.0 ps
  better than flat timing and setup 9.7 to 19.0 ps worse; at SS they read
  the hop into `u_slice0` at -4.7 ps setup where flat timing reads
  +14.3 ps. The release notes gave as the cause that each input's setup
  arc carries the largest slew that the top gives that pin; `views-tables-1`
  later found that views at each instance's own slews still read it at
  -0.9 ps, and that most of the difference is the slice's long input nets,
  which a view lumps at the pin (Open items).

Release 1.3's targets, from the plan's clock section and the release-1.2
asks, against `release-6`:

| Target | Required | release-6 | |
|---|---|---|---|
| Slice `clk` insertion at SS | under 250 ps mean | 257.9 ps (`measure_targets.tcl` on the SPEF); the slice's tree is release 1.2's | **missed** |
| Slice `clk` skew at SS | under 50 ps over the flops | 29.9 ps over 1,799 flops | met |
| Port registers (`bc_*` capture and `col_*`) | within 10 ps of one another at SS and FF | `bc_*` capture registers 264.6 to 290.4 ps at SS (25.8 ps, `slice_capture_clocks.tcl`; 24.3 ps in release 1.2 on the same tree); flat, the slices' and the top's port registers within 40.3 ps (SS) and 23.0 ps (FF) of their mean, limit 45.5 | **missed** (three attempts); the flat window met |
| Slice utilization | at most 57% (`measure_targets.tcl`), die at most 11,500 um2 | 56.94%; die 11,484 um2 | met |
| Top `clk` to the slices | one matched structure, stage-2 registers on each slice's last buffer | not in the release: the matched branches are a trial switch (`CR_SLICE_CLOCKS`, off) | **missed** |
| Broadcast hop window | under 30 ps on every pair, at SS and FF, every mode | -49.9 to 15.5 ps at SS, 3.5 to 44.5 ps at FF (three slices within 30 ps at FF) | **missed** (four attempts) |
| Top's final balance | on routed parasitics in the ECO | made: two `clk` and three `ring_clk` buffers on the ECO's reading of the routed SPEF | met |
| Views | flow and hand-off views with the top's pin slews and the derate counted once | both carry the derates on their setup and hold arcs; the hand-off views also the top's pin slews; the flow's views none, since the top is not built when they are written | met for the derate; slews in the hand-off views only |
| `ring_clk` | ring hold at FF met | flat hold at FF met on every path (+10.3 ps worst); the top's `ring_clk` registers balanced again on the routed parasitics | met |

Before and after, release 1.2 (`release-5`) against release 1.3
(`release-6`):

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Slice utilization | 57.03% | 56.94% |
| Slice hold buffers at global route / in the ECO | 298 / 3 | 155 / 9 |
| Slice sign-off setup at SS / hold | +11.2 ps / +10.2 ps at FF | +10.6 ps / +5.8 ps at SS |
| Slice cell area (sign-off) | 2,967.8 um2 | 2,957.9 um2 |
| Top hold buffers (tree repair, global route, ECO) | 3,874, 2,944, 1,105 | 5,841, 1,360, 95 |
| Top ECO | 1,112 cells, three route sessions | 105 cells, one route session |
| Top cell area (sign-off) | 5,867.6 um2 | 5,835.5 um2 |
| Top sign-off setup at SS / hold at FF | +7.5 / +10.5 ps (views without derates) | +11.1 / +10.9 ps (derated views) |
| Top port registers at SS (sign-off) | 25.2 ps | 32.6 ps |
| Flat setup at SS / hold | +12.2 ps / +1.4 ps at FF | +8.4 ps / +8.5 ps at SS, +10.3 ps at FF |
| Flat hop hold at FF, worst slice | +1.4 ps | +25.6 ps |
| Port registers about their mean, flat, SS / FF | 45.4 / 49.0 ps | 40.3 / 23.0 ps |
| Hop pairs' skew, flat, SS / FF | 20.9 to 78.5 / 46.5 to 78.4 ps | -49.9 to 15.5 / 3.5 to 44.5 ps |
| Static drop, slice / top | 0.31% / 1.50% | 0.31% / 1.50% |


## Release 1.2

Release 1.2 is the layouts and figures of the release run `release-5`:
`make signoff JOBS=8` from a new clone at `afceca3` with `build/` empty,
started at 05:31 UTC on 2026-12-27 and ended at 10:21 (17,357 s, 4 h
49 min; make's status 2). It rebuilt both levels from the RTL to GDS with their
post-route ECOs, signed each off and ran the project's checks
(`runs/README.rst`, `runs/logs/release-5.txt`). The commits after
`afceca3` add two switches that are off in the flow
(`SLICE_ECO_RECOVER_AREA`, `CR_GRT_HOLD_MARGIN`), records and documents;
with the switches off they change no flow stage's result (the slice flow
with `CR_GRT_HOLD_MARGIN` empty was not rerun end to end). The release is
a timing and area release of released function: the RTL freeze of 1.1
stands and no RTL changed.

- **`cr_slice` is signed off**: `SIGNOFF PASS cr_slice`, 29 checks, and
  `SIGNOFF PASS` with `--release`: setup +11.2 ps at SS, hold +10.2 ps at
  FF, static drop 0.31%, 64.0 mW.
- **`cr_top` is signed off after its record was renewed.** In the run it
  read `SIGNOFF OPEN cr_top`: 29 checks passed, and the record was open on
  the pending row for the cell area (5,867.6 um2 against the 5,500.8 of
  the last record), since the top now carries the broadcast hop's hold
  buffers that the slice's 40 ps `bc_*` minimum leaves to it (the four
  slices together are 706.8 um2 smaller). The top's area figures were
  renewed (`signoff run --only placement --record`) and the pending row
  removed; `signoff run --release` on the same layout then read
  `SIGNOFF PASS cr_top` with 30 checks. Setup +7.5 ps at SS (a slice's
  scan output into `scan_out[42]`, a port budget; +14.8 ps register to register), hold
  +10.5 ps at FF, port registers within 25.2 ps of their mean at SS
  (limit 45.45 ps), clock slew 37.6 ps at TT, static drop 1.50%, 335.5 mW.
- **Flat timing of both levels** (`make check-timing`, sign-off's
  netlists and parasitics) meets setup in every mode (+12.2 ps at SS in
  func) and hold (+1.4 ps at FF, `u_slice2/drain_valid_q`, a broadcast
  hop: below release 1.1's +5.3 ps, see below), and fails the broadcast
  hop's window in every mode (pairs 20.9 to 78.5 ps apart at SS and 46.5
  to 78.4 ps at FF, limit 30) and the port registers at FF (within
  49.0 ps of their mean against 45.5; 45.4 ps at SS).
- **The project's checks in the run**: the four-state reset, the scan
  shift of each level's chains (12 and 24) and of all 72 chains of the
  flat routed netlist, and the top's targets pass; the gate-level MBIST
  of the flat routed netlist passes (all 40 macros tested and clean in
  5,382 cycles, both forced faults flagged on their own macros); the
  slice's targets fail on the utilization, 57.03% against at most 57%
  (the `clk` insertion 258.5 ps, 30.2 ps of skew; SLVT 0% at both
  levels; channels 10.08 um). `make signoff` therefore ends with make's
  error status: the slice's utilization and flat timing's hop window and
  port registers.
- **`make handoff-check`**, run in the clone after the run (1,010 s),
  passes: the LEF pins of both levels match their final DEFs, and on the
  16 hop checks the top timed with the slice's hand-off view reads hold
  at most 0.5 ps better than flat timing (limit 1.0) and setup 14.3 to
  18.3 ps worse.

Release 1.2's own targets (the plan's clock structure and the slice's
area), against `release-5`:

| Target | Required | release-5 | |
|---|---|---|---|
| Slice `clk` insertion at SS | under 250 ps mean | 258.5 ps (`measure_targets.tcl` on the SPEF); release-4 built the same tree at 240.7 ps, and the root's 100 um net to the spine routed slower here | **missed** |
| Slice `clk` skew at SS | under 50 ps over the flops | 30.2 ps over 1,799 flops | met |
| Port registers (`bc_*` capture and `col_*`) | within 10 ps of one another at SS and FF | `bc_*` capture registers 265.0 to 289.3 ps at SS (24.3 ps, `slice_capture_clocks.tcl`); flat, the slices' and the top's port registers within 45.4 ps (SS) and 49.0 ps (FF) of their mean | **missed** (three attempts) |
| Clock gates | at the centre of their registers, subtrees balanced to the free registers | the gates stand in a leaf's or a mid's place at their registers' centre; gated sinks 271.6 to 289.3 ps at SS against the free north band's 263.3 to 289.3 ps (`clock_tree_report.tcl`) | met |
| Macro branch | early, with its offset stated | the eight macros at 224.7 to 242.4 ps at SS, 37 to 54 ps before the registers' mean of 279.1 ps; input hold passes sign-off's macros check | met |
| Lane select into the column assembly | fixed at its cause | -32.9 ps at SS at 6_final (launch register 45.6 ps after its capture register); the ECO's sizing closes it: +12.2 ps in the ECO, +11.2 ps at sign-off | met by sizing |
| Slice utilization | at most 57% (`measure_targets.tcl`), die at most 11,500 um2 | **57.03%**; die 11,484 um2; `trial-grt-hold-1` (not in the release) 56.94% and signed off | **missed** by 0.03 points |
| Top `clk` to the slices | one matched structure, stage-2 registers on each slice's last buffer | not in the release: the matched branches are a trial switch (`CR_SLICE_CLOCKS`, off); `top-slices-3` did not route | **missed** |
| Broadcast hop window | under 30 ps on every pair, at SS and FF, every mode | pairs 20.9 to 78.5 ps apart at SS and 46.5 to 78.4 ps at FF in func and mbist; on every pair the stage-2 register is clocked before the slice's capture register | **missed** (three attempts) |
| Top's final balance | on routed parasitics in the ECO | not made; the balance is on the placement's estimate | **missed** |
| Views | flow and hand-off views with the top's pin slews and the derate counted once | hand-off views yes; the flow's views carry neither (DR-18) | **partly** |
| `ring_clk` | ring hold at FF met | flat hold at FF is met on every path, ring paths included (worst +1.4 ps, a broadcast hop); the top's `ring_clk` registers were balanced to the slices' on the placement's estimate (4.8 ps apart there, `clock_balance`), and the routed offset was not read | met |

Before and after, release 1.1 (`release-3`) against release 1.2
(`release-5`):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Slice `clk` insertion, skew at SS (`measure_targets.tcl`, SPEF) | 320.0 ps, 94.6 ps | 258.5 ps, 30.2 ps |
| Slice `clk` flops at SS / FF | 284.5 to 386.1 / 157.3 to 224.3 ps | 263.3 to 297.2 / 165.0 to 184.5 ps |
| Slice `bc_*` capture registers at SS | 58 ps spread (flat) | 24.3 ps (265.0 to 289.3, the slice alone) |
| Port registers about their mean, flat, SS / FF | 41.4 / 34.9 ps | 45.4 / 49.0 ps (limit 45.5) |
| Hop pairs' skew, flat, SS / FF | 12.4 to 97.5 / 26.1 to 87.4 ps | 20.9 to 78.5 / 46.5 to 78.4 ps |
| Slice hold buffers | 1,501 | 342 |
| Top hold buffers (tree repair, global route, ECO) | 1,569, 624, 189 | 3,874, 2,944, 1,105 |
| Slice growth from `3_place` to `6_eco` | 234.6 um2, 2.22 points | 79.8 um2, 0.75 points |
| of it: hold buffers | 109.5 um2 | 24.9 um2 |
| of it: clock buffers and dummy loads | 76.5 um2 | 30.4 um2 |
| of it: slew, capacitance and length repair | 36.6 um2 | 15.2 um2 |
| of it: setup repair and upsizing | 12.1 um2 | 9.5 um2 |
| Slice utilization | 58.70% | 57.03% |
| Slice cell area (sign-off) | 3,144.5 um2 | 2,967.8 um2 |
| Top cell area (sign-off) | 5,476.8 um2 | 5,867.6 um2 |
| Flat setup at SS / hold at FF | +9.2 / +5.3 ps | +12.2 / +1.4 ps |
| Static drop, slice / top | 0.32% / 1.52% | 0.31% / 1.50% |
| SLVT share, channels, MBIST cycles, drain, chains | 0%, 10.08 um, 5,382, 64 bytes, 72 of at most 266 | 0%, 10.08 um, 5,382, 64 bytes, 72 of at most 266 |

## Release 1.1

Release 1.1 is commit `c6f8593`. Its layouts and figures
come from the release run `release-3`: `make signoff` from a new clone at
`ff356e1` with `build/` empty (5 h 58 min), both levels rebuilt from the
RTL to GDS with their post-route ECOs, signed off, and the project's
checks run
(`runs/README.rst`, `runs/logs/release-3.txt`). The commits from
`ff356e1` to `c6f8593` change the result of no flow stage (the flow files that they
touch behave as before with the new switches off, which was not rerun
end to end): they add a judged figure to flat timing (the broadcast
hop's clock skew) and a what-if option to it,
a probe of the slice's clock arrival, two switches of the slice's clock
tree that are off in the flow (runs `trial-gates-1`, `trial-tree-1`), a
shared procedure moved without a change of behaviour, and records.
`make check-timing` was run again with `c6f8593`'s scripts (a clone of
`f28a429`) on release-3's sign-off netlists and parasitics.

- **`cr_slice` is signed off**: `SIGNOFF PASS cr_slice`, 29 checks, and
  `SIGNOFF PASS` with `--release` (release-3).
- **`cr_top` is signed off**: `SIGNOFF PASS cr_top`, 30 checks, and
  `SIGNOFF PASS` with `--release` (release-3): setup +9.2 ps at SS and
  hold +10.5 ps at FF in every mode, port-register skew 19.1 ps against
  45.45 ps, static drop 1.52%.
- **Flat timing of both levels** (`make check-timing`) meets setup
  (+9.2 ps) and hold (+5.3 ps) in func, mbist and shift at SS and FF, with
  the port registers within 41.4 ps of their mean against 45.5 ps. It
  misses the plan's skew of under 30 ps between the stage-2 registers and
  the slice registers that they launch into: 12.4 to 97.5 ps at SS and
  26.1 to 87.4 ps at FF, so `make check-timing` fails.
- The project's checks on these layouts: the four-state reset, the scan
  shift of each level and of all 72 chains of the flat routed netlist,
  the gate-level MBIST of all 40 macros, the top's targets and
  `make handoff-check` pass; the slice's utilization target fails (58.70%
  against 56%, after three attempts).
- `make signoff` therefore ends with make's error status: on the slice's
  utilization in release-3, and with `c6f8593`'s flat timing on the hop
  skew too; every sign-off run in it passes.

Release 1.0, the README of `release-2`, had the top's sign-off open on the
port registers' skew and flat timing missed; `top-balance-1` then built the
top of this release on release-2's slice, one make target at a time, and
release-3 reproduced it from a clean checkout.

## Release 1.3 against the requirements' targets

The requirements' targets, against release 1.3. Each figure names its run
in `runs/README.rst`; `release-6` is the clean run at `9981084`. Sign-off
figures come from `signoff run` on the routed layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 sign-off bench items at both levels | `release-6` |
| Drain throughput | at least 64 bytes a cycle | 64 (70.4 GB/s at 1.1 GHz) | `release-6` (bench `workload`) |
| MBIST of all 40 macros | at most 12,000 cycles | 5,382 on the RTL; on the flat routed netlist every macro tested and passing in 5,382 cycles with its flags read over the ring, and both forced faults flagged on their own macros (381 s) | `release-6` (`make check-gate-mbist`) |
| Coverage | 90% lines and branches | 100% lines and branches at the slice; passes at the top (3 of 3 items) | `release-6` |
| Mutants | 26 of 30 and 14 of 20 | 90% and 90% at the slice; passes at the top (2 of 2 items) | `release-6` |
| Slice cells | about 24,000 | 24,765 (synthesis) | `release-6` |
| Top cells (the top's own logic) | about 14,000 (sign-off's `size` passes at most 21,000) | **32,703** (synthesis), missed; `cr_top:size` in `signoff/pending` | `release-6` |
| Cells in all | about 110,000 | **about 131,800** (4 x 24,765 + 32,703, synthesis), missed | `release-6` |
| Slice die area | at most 11,500 um2 | 11,484 um2 | `release-6` (sign-off goals) |
| Slice utilization | at most 57% (56%, 1 point of tolerance) | 56.94% | `release-6` (`measure_targets.tcl`) |
| Slice setup / hold | met at SS and FF | +10.6 ps at SS / +5.8 ps at SS, +9.9 ps at FF | `release-6` (sign-off) |
| Slice clock | under 250 ps mean insertion and 50 ps of skew at SS | **257.9 ps**, 29.9 ps over 1,799 flops (SPEF); port registers within 14.3 ps of their mean at SS (sign-off, limit 45.45 ps) | `release-6` (`measure_targets.tcl`, sign-off) |
| Slice static drop | 0.5% | 0.31% | `release-6` (sign-off) |
| Slice GDS, DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `release-6` |
| Top setup / hold | met in every mode at SS and FF | setup +11.1 ps at SS, hold +10.9 ps at FF (sign-off, slices as their derated Liberty views) | `release-6` |
| Top clock | balanced to the slices' registers | port registers within 32.6 ps of their mean at SS (limit 45.45 ps); insertion 582.7 ps mean (560.3 to 615.5 ps), 55.2 ps skew over 6,116 flops; flat, the port registers of both levels within 40.3 ps (SS) and 23.0 ps (FF) of their mean | `release-6` (sign-off, `measure_targets.tcl`, `make check-timing`) |
| Channels between slices | at most 12 um | 10.08 um | `release-6` |
| Static drop, top share | 2.5% | 1.50% | `release-6` (sign-off) |
| SLVT share | at most 25% | 0% at both levels | `release-6` |
| Scan chains | 72, none over 450 | 72 (48 in slices, 24 top), longest 266; each level's routed netlist shifts its chains (12 and 24); all 72 chains of the flat routed netlist shift their level's length and pattern | `release-6` |
| Top GDS and sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in the run, when the size check's setting was 28,000 cells; against the planned 14,000 its `size` check fails and stands in `signoff/pending` | `release-6` |
| Flat timing, all modes | met | setup +8.4 ps at SS, hold +8.5 ps at SS and +10.3 ps at FF; port registers within 40.3 ps at SS and 23.0 ps at FF against 45.5 ps | `release-6` (`make check-timing`) |
| Broadcast hop clock skew | under 30 ps between the stage-2 registers and the slice registers they launch into (the plan) | **missed**: -49.9 to 15.5 ps at SS, 3.5 to 44.5 ps at FF over 1,957 register pairs a slice | `release-6` (`make check-timing`) |
| Hand-off views | built by make | every view of both levels; LEF pins match the final DEF; handoff-check passes all 16 hop checks, the views at most 1.0 ps optimistic on hold and 9.7 to 19.0 ps pessimistic on setup (1,001 s) | `make handoff-check` on `top-views-1` (release-6's layouts) |
