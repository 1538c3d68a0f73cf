# finke-cr

finke-cr is the grouped-convolution channel router of one tensor tile. It takes
the tile's activation stream, 32 channel bytes a cycle, and lays each
convolution group's channel slice onto the 64 columns of the tile's systolic
array: narrow groups are replicated across the columns, wide ones interleaved,
and small groups packed several to a pass with a 4-bit group tag per column. It
is built in ASAP7 at 1.1 GHz as a hardened slice (`cr_slice`, 16 columns, 8
staging macros) placed four times under a top level (`cr_top`, scheduler, line
buffer of 8 macros, broadcast, MBIST), 40 SRAMs in all, with memory BIST and
scan.

![cr_top placed and routed, with its four slices above and the two line-buffer macro groups below (M6 and above left out; run release-9)](runs/img/cr_top_final.png)

## Status: not signed off

The layouts of main are those of the run `release-9` (`runs/README.rst`,
`runs/logs/release-9.txt`): `make signoff JOBS=8` from a new clone with
`build/` empty, which built both levels from the RTL to GDS with their
post-route ECOs, signed each off and ran the project's checks. It
started at `89e811a` at 16:05 UTC on 2026-12-28; the top's global route
stopped it at 17:33 (GRT-0116), and `make signoff` ran again in the
same folder at `b0de853`, which gives the top's global route its own layer
adjustments (`flow/cr_top/pre_grt.tcl`) and changes no stage before it, so
make went on from the top's tree as a clean checkout of `b0de853` would.
It ended at 22:02 UTC (the second part 12,645 s) with make's status 2,
from `make check-timing`'s hop window alone. `make handoff`, `make handoff-check` and `make doc-tables`
ran in the same folder on the same layouts.

The design is not signed off. The slice passes sign-off; the top's
sign-off is SIGNOFF OPEN on its size, and `make check-timing` misses the
broadcast hop window. Both stand in `signoff/pending` with their figures.

- **`cr_slice`: SIGNOFF PASS**, 28 checks: setup +8.0 ps at SS, hold
  +10.1 ps, cell area 2,933.1 um2, 63.9 mW, 24,699 cells at synthesis,
  die 11,449 um2; utilization 56.88%, `clk` insertion 249.1 ps mean with
  42.9 ps of skew over 1,799 flops at SS (`measure_targets.tcl`).
- **`cr_top`: SIGNOFF OPEN**, 28 checks passed, drc, lvs, ir and the
  record among them, and `cr_top:size` open: 30,042 cells counted,
  buffers and ties aside, against at most 21,000 (32,715 at synthesis).
  Setup +6.6 ps at SS, hold +11.1 ps at FF, cell area 5,875.5 um2,
  335.2 mW, die 88,110 um2.
- **Flat timing** of both levels (`make check-timing`, every mode, the
  sign-off netlists and parasitics): setup +6.6 ps at SS, hold
  +27.5 ps at SS and +10.1 ps at FF, the hops' setup
  +40.6 ps and hold +20.4 ps or more, port registers within
  35.3 ps (SS) and 30.8 ps (FF) of their mean against 45.5 ps. The
  broadcast hop window is missed: pairs -15.0 to 74.0 ps apart at SS and
  3.6 to 59.8 ps at FF, against under 30 ps.
- **Project checks**: the four-state reset, the scan shift of each level's chains
  (12 and 24) and of all 72 chains of the flat routed netlist (133 s),
  both levels' targets (`measure_targets.tcl`) and the gate-level MBIST of
  the flat routed netlist (all 40 macros tested and clean in 5,382
  cycles, both forced faults flagged on their own macros, 458 s) pass;
  `make check-timing` fails on the hop window alone.
- **Hand-off**: `make handoff` wrote every view of both levels from the final
  databases (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the
  SDC of each mode), and `make handoff-check` passes: the LEF pins of both
  levels match their final DEFs, and on the 16 hop checks the top timed
  with the slice's hand-off view reads hold at most 0.2 ps better than flat
  timing (limit 1.0) and setup 6.8 to 18.6 ps worse. `make doc-tables`
  wrote the pin and scan tables of `doc/integration.rst` from the same
  databases.

## Targets and results

The requirements' targets, against release-9. Each figure names its run in
`runs/README.rst`. Sign-off figures come from `signoff run` on the routed
layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 sign-off bench items at the slice, 16 of 16 (12 runs) at the top | `release-9` |
| Drain throughput | at least 64 bytes a cycle | 64 (70.4 GB/s at 1.1 GHz) | `release-9` (bench `workload`) |
| MBIST of all 40 macros | at most 12,000 cycles | 5,382 on the RTL; on the flat routed netlist every macro tested and passing in 5,382 cycles with its flags read over the ring, and both forced faults flagged on their own macros (458 s) | `release-9` (bench, `make check-gate-mbist`) |
| Coverage | 90% lines and branches | 100% lines (296 of 296) and branches (132 of 132) at the slice; 99.7% lines (1,028 of 1,031) and 99.0% branches (485 of 490) at the top | `release-9` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 at the slice; 26 of 30 (one more proved equivalent) and 18 of 20 at the top | `release-9` |
| Slice cells | about 24,000 | 24,699 (synthesis) | `release-9` |
| Top cells (the top's own logic) | about 14,000 (sign-off's `size` passes at most 21,000) | **32,715** (synthesis; 30,042 by the size check), missed; `cr_top:size` in `signoff/pending` | `release-9` |
| Cells in all | about 110,000 | **about 131,500** (4 x 24,699 + 32,715, synthesis), missed | `release-9` |
| Slice die area | at most 11,500 um2 | 11,449 um2 | `release-9` (sign-off) |
| Slice utilization | at most 57% (56%, 1 point of tolerance) | 56.88% | `release-9` (`measure_targets.tcl`) |
| Slice setup / hold | met at SS and FF | +8.0 ps at SS / +10.1 ps | `release-9` (sign-off) |
| Slice clock | under 250 ps mean insertion and 50 ps of skew at SS | 249.1 ps, 42.9 ps over 1,799 flops (SPEF); port registers within 23.1 ps of their mean at SS (sign-off, limit 45.45 ps) | `release-9` (`measure_targets.tcl`, sign-off) |
| Port registers (`bc_*` capture and `col_*`) within 10 ps (DR-15) | at SS and FF | **missed**: the slice's `bc_*` capture registers over 44.3 ps at SS (`slice_capture_clocks.tcl`); flat, the port registers of both levels within 35.3 ps (SS) and 30.8 ps (FF) of their mean, limit 45.5 | `release-9` |
| Slice static drop | 0.5% | 0.31% | `release-9` (sign-off) |
| Slice GDS, DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `release-9` |
| Top setup / hold | met in every mode at SS and FF | setup +6.6 ps at SS, hold +11.1 ps at FF (sign-off, slices as their derated Liberty views) | `release-9` |
| Top clock | balanced to the slices' registers | port registers within 16.7 ps of their mean at SS (limit 45.45 ps); insertion 550.1 ps mean (531.8 to 582.1 ps), 50.3 ps skew over 6,116 flops | `release-9` (sign-off, `measure_targets.tcl`) |
| Channels between slices | at most 12 um | 10.09 um | `release-9` (`measure_targets.tcl`) |
| Static drop, top share | 2.5% | 1.47% | `release-9` (sign-off) |
| SLVT share | at most 25% | 0% at the slice, 0% at the top | `release-9` (`measure_targets.tcl`) |
| Scan chains | 72, none over 450 | 72 (48 in slices, 24 top), longest 266; each level's routed netlist shifts its chains (12 and 24); all 72 chains of the flat routed netlist shift their level's length and pattern | `release-9` |
| Top GDS and sign-off | SIGNOFF PASS | **SIGNOFF OPEN** on `cr_top:size`, 28 checks passed | `release-9` |
| Flat timing, all modes | met | setup +6.6 ps at SS, hold +27.5 ps at SS and +10.1 ps at FF | `release-9` (`make check-timing`) |
| Broadcast hop clock skew | under 30 ps between the stage-2 registers and the slice registers they launch into (the plan) | **missed**: -15.0 to 74.0 ps at SS, 3.6 to 59.8 ps at FF over 1,957 register pairs a slice; `signoff/pending` | `release-9` (`make check-timing`) |
| Hand-off views | built by make | every view of both levels; LEF pins match the final DEF; `make handoff-check` passes all 16 hop checks, the views at most 0.2 ps optimistic on hold and 6.8 to 18.6 ps pessimistic on setup | `release-9` (`make handoff`, `make handoff-check`) |

## Earlier releases

| Release | Run | Commit of the run | Sign-off |
|---|---|---|---|
| 1.1 | `release-3` | `ff356e1` (release commit `c6f8593`) | SIGNOFF PASS at both levels, and with `--release` |
| 1.2 | `release-5` | `afceca3` | SIGNOFF PASS at both levels (the top after its record was renewed), and with `--release` |
| 1.3 | `release-6` | `9981084` | SIGNOFF PASS at both levels in the run, while the size check's setting was 48,000 cells for the slice and 28,000 for the top; against the locked 21,000 its top's 32,703 cells fail that check |

Their release notes and their figures against the targets are in
`runs/releases.md`, and each run's record in `runs/README.rst`.

**RTL freeze** was declared at commit `729564f`: the RTL, model and bench as
of that commit. A later RTL or bench change needs a reason from a report, a
review or a failing test, named in its commit message; the RTL changed
since then at `7a33106` (the MBIST flags' copy in the ring nodes).

## ECO switches and probes that the layouts do not use

These stay in the tree for the trials that they served. They are off in
the flow, so neither `make signoff` nor CI runs them; each runs at main as
shown, and was added at the commit named.

| Switch or script | What it does | Runs with | Added at | Trial |
|---|---|---|---|---|
| `SLICE_ECO_CLOCK_BALANCE` | the slice ECO's second balance of the register leaves on routed parasitics | `make slice-eco SLICE_ECO_CLOCK_BALANCE=1` | `607ea3c` (switched off there) | `trial-flow-1` |
| `SLICE_ECO_PORT_TRIM` | sizes the port registers' clock leaves on routed parasitics | `make slice-eco SLICE_ECO_PORT_TRIM=1` | `be157ab` | `trial-trim-1` |
| `SLICE_ECO_RECOVER_AREA`, `TOP_ECO_RECOVER_AREA` | size cells down on paths with slack after setup repair | `make slice-eco SLICE_ECO_RECOVER_AREA=50` | `d5113db` | `trial-recover-1` |
| `CR_SLICE_CLOCKS` (`flow/cr_top/slice_clocks.tcl`) | the top's matched slice branches with the stage-2 registers on them | `make top-final CR_SLICE_CLOCKS=1` | `e78a194` | `top-slices-1` to `top-slices-3` |
| `scripts/whatif_delay.tcl`, `scripts/whatif_cells.tcl` | what-ifs of flat timing with delay added or cells changed; they never pass | `make check-timing FLAT_WHATIF=scripts/whatif_delay.tcl FLAT_WHATIF_ADD=...` or `FLAT_WHATIF=scripts/whatif_cells.tcl FLAT_WHATIF_CELLS=...` | `dcb2966`, `b0b7103` | `whatif-root-1`, `whatif-lvt-1` |
| `scripts/top_stage_clocks.tcl`, `scripts/top_clock_branches.tcl`, `scripts/hop_clock_paths.tcl`, `scripts/clock_tree_report.tcl`, `scripts/macro_input_hold.tcl`, `scripts/cell_class_area.tcl` | probes of clock arrivals, hop paths, macro input hold and area by cell class on a routed database | `openroad`, `sta` or the flow's `run` on a database, as each header's usage line says | `274942a`, `4069bab`, `54d0fbc` | records in `runs/README.rst` |

No metal-only patch or hand ECO outside `make` stands behind the current
layouts: release-9 was built by `make signoff` alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface and register map, implementation notes, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model used by the bench |
| `tb/` | self-checking testbench and the behavioural models of the kit's macro and clock gate |
| `constraints/` | SDC by level and mode (func, mbist, shift) and for the flow |
| `flow/` | flow scripts per level, shared procedures and the scan insertion |
| `scripts/` | checks that sign-off does not make, CI and local simulation |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, records, layout pictures and the notes of earlier releases (`runs/releases.md`) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout, all as installed on the machine.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: what continuous integration runs (`.ci/run` calls it) |
| `make bench` | sign-off's lock, design and bench checks on the RTL |
| `scripts/sim.sh [LANES] [TEST...]` | the bench in Verilator, at the default or another lane count |
| `make slice-place`, `make top-place` | each level through placement |
| `make check-reset` | the four-state reset simulation in Icarus |
| `make slice-final`, `make top-final` | each level to GDS |
| `make slice-eco`, `make top-eco` | the post-route ECO of each routed level, into `6_eco.*` (its final database) |
| `make signoff` | both levels to GDS with their ECOs, sign-off on each, then flat timing, gate-level MBIST, scan shift through all 72 chains, targets and reset checks |
| `make check-timing` | flat timing of both levels in every mode at SS and FF, from the sign-off netlists and parasitics |
| `scripts/slice_capture_clocks.tcl` | the slice's clock arrival at its broadcast capture registers and all its flops (see its header) |
| `FLAT_WHATIF=scripts/whatif_delay.tcl` | a what-if of flat timing with delay added to named buffers; it never passes (see `scripts/whatif_delay.tcl`) |
| `make check-gate-mbist`, `make check-scan-flat` | MBIST of all 40 macros and the scan shift of all 72 chains on the flat routed netlist |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/`, and their read-back |
| `make doc-tables` | the pin and scan tables of `doc/integration.rst`, from the final databases |

`make ci` takes about 15 minutes on this machine's 15 cores (863 s and 954 s in two runs on 2026-12-25; 1,607 s on 2026-12-26 at `1dd5451` and 1,370 s at `f28a429`, each beside sign-off runs; 958 s on 2026-12-27 at `ffc918e`, beside release-5; 974 s at `2cb2f81`, beside release-6). It runs
sign-off's lock, design, bench, coverage and mutant checks, the
24- and 48-lane staging runs, the four-state reset simulation, the slice flow
through placement with its flow and floorplan checks (and the floorplan check
on a flipped macro, which must fail), the slice's views, the top's synthesis,
and sign-off's early checks of both levels, and closes with a line
`N passed, N failed`.

## Open items

Each figure names its run. These are the current layouts' misses, each
with its best figure, its cause and the attempts made.

- **The broadcast hop's clock skew** (the plan's under 30 ps between the
  stage-2 registers and the slice registers they launch into): pairs
  -15.0 to 74.0 ps apart at SS and 3.6 to 59.8 ps at FF in release-9
  (`make check-timing`; `signoff/pending`). The hops meet setup
  (+40.6 ps or more at SS) and hold (+20.4 ps or more).
  The top's ECO brings the stage-2 registers of all four slices
  to within about 26 ps of one another at SS (543.8 to 570.1 ps), but each
  slice's 757 capture registers spread over about 42 ps (552.6 to
  595.1 ps in `u_slice0`, 580.1 to 622.6 ps in `u_slice2`), the slice's
  own skew, and `u_slice1` to `u_slice3` sit 8 to 28 ps later than
  `u_slice0`, so no single stage-2 arrival meets every pair. Attempts:
  release-3's and release-4's balance on the placement's estimate; the matched slice branches with the stage-2
  registers on them (`CR_SLICE_CLOCKS`, `top-slices-1` to
  `top-slices-3`); the balance again on routed parasitics
  (`top-eco-balance-1`, `release-6`); and the register tree's chain and
  its balance buffers in LVT cells (`top-eco-lvt-1`, in the flow from
  2af32e2), which brings the stage-2 registers of all four slices to
  one arrival but leaves each slice's own capture registers spread.
  Not tried: holding the slice's `bc_*` capture registers on fewer,
  matched leaves.
- **The port registers within 10 ps** (DR-15). The slice's 757 `bc_*`
  capture registers lie 248.9 to 293.2 ps at SS (44.3 ps; by register
  group from 16.8 ps for `lane_data_q` to 34.1 ps for `next_off`;
  `slice_capture_clocks.tcl` on release-9's slice), after three attempts
  (the balance on the placement's estimate; again in the ECO on the
  routed parasitics, `trial-flow-1`; a leaf trim on the routed
  parasitics, `trial-trim-1`, which widened the window from 28.6 to
  34.4 ps). Flat, the port registers of both levels lie within
  35.3 ps (SS) and 30.8 ps (FF) of their mean against 45.5 ps (met).
- **The top's size**: 32,715 cells at synthesis against the plan's
  14,000, and 30,042 by sign-off's count against its 21,000
  (`cr_top:size` in `signoff/pending`): the lane packer and the broadcast
  registers are larger than planned (`doc/specification.rst`, Sizes).
- **The views lump the slice's long input nets at the pin.** Both kinds
  of slice view carry the top's pin slews and each input's capacitance
  range (DR-18). What they cannot show is an input net as a wire: on
  release-6's slice, 47 inputs carry more than 10 fF between the pin and
  their first cell (`scan_mode` 27.0 fF, `bc_map_tag[1]` 26.2 fF), where
  the input buffer stands far from its pin. The view puts that
  capacitance at the pin, and the top's driver reads slower than in flat
  timing: the hand-off views read the hop setups 6.8 to 18.6 ps worse
  than flat timing (`make handoff-check` on release-9). The views are pessimistic, so the
  check passes. The cause is the slice's placement of its input buffers,
  which the slice's flow does not hold at its pins; not tried.
- **The top's hold buffers**: 6,623, 1,485 and 49 at the tree's repair, global
  route and the ECO (release-9), since the derated views read the slices'
  inputs' hold at FF worse at the tree stage, where the slices are
  balanced on the placement's estimate, and the ECO's balance then moves
  the top's tree later, so that many of those buffers are not needed once
  routed. Balancing at the tree stage against a routed estimate of the
  slices' branch would save most of them; it is not tried.
- Mutants: survivors at both levels are listed in the sign-off logs and
  argued in `doc/verification.rst`.
- The 24- and 48-lane bench builds run from `scripts/sim.sh`, not from
  sign-off, because sign-off's mutant check reads the RTL without the build's
  lane define.
- The model's staging bounds (`stage_time_min`, `stage_time_max` in
  `model/cr_model_pkg.sv`) return the row count R as the lower bound for a
  pass whose run is narrower than the row; the bench compares a pass's
  staging time with them only where the run is the whole row.
