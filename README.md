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

![cr_top placed and routed, with its four slices above and the two line-buffer macro groups below (M6 and above left out; run release-2)](runs/img/cr_top_final.png)

## Release 1.0

Release 1.0 is the commit that carries this README. Its layouts and
figures come from the release run `release-2`: `make signoff` from a new
clone at `1d82280` with `build/` empty, which built both levels to GDS
with their post-route ECOs, signed off each level and ran the project's
own checks in 17,387 s (4 h 50 min). `make handoff` then ran in the same clone at
`350f809`, whose changes from `1d82280` are the hand-off's Liberty and the
records. The commits after it change the make order of the checks
(`-k`), `signoff/pending` and the documents, not the flow. `runs/README.rst`
records each run, and `runs/logs/release-2.txt` holds the excerpts.

- **`cr_slice` is signed off**: `SIGNOFF PASS cr_slice`, 29 checks passed.
- **`cr_top` is not signed off**: `SIGNOFF FAIL cr_top: 29 passed; failed: clocks`. Slack passes in
  every mode at SS and FF (60 of 60 items), as do drc, lvs, ir, rtl,
  levels, gatesim and record; the clocks check fails on the port registers' skew,
  47.6 ps at SS against 45.45 ps, on 4 of 575 registers behind one slow
  clock leaf. That item stands in `signoff/pending`.
- **Flat timing of both levels misses** (`make check-timing`): setup
  -11.8 ps at SS in func and mbist, hold -8.3 ps at FF, and the port
  registers' spread (59.0 ps at SS against 45.5 ps), because the top's tree
  reaches the four slices up to 54 ps apart and the slice views carry
  neither that spread nor a slew limit on their pins (`runs/README.rst`,
  release-2).
- The project's checks on the release layouts: the four-state reset, the
  scan shift of each level and of all 72 chains of the flat routed netlist,
  and the gate-level MBIST of all 40 macros (5,382 cycles, forced faults
  flagged on the right macros) pass; the slice's utilization target and
  flat timing fail.
- `signoff run --release` ran on `cr_slice` only (`SIGNOFF PASS
  cr_slice`); the top has an open item.

**RTL freeze** is declared at commit `729564f`: the RTL, model and bench as of
that commit. A later RTL or bench change needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

Each figure names its run in `runs/README.rst`; `release-2` is the
clean run at `1d82280`. Sign-off figures come from `signoff run` on the
routed layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 sign-off bench items at both levels | `release-2` |
| Drain throughput | at least 64 bytes a cycle | 64 (70.4 GB/s at 1.1 GHz) | `release-2` (bench `workload`) |
| MBIST of all 40 macros | at most 12,000 cycles | 5,382 on the RTL; on the flat routed netlist every macro tested and passing in 5,382 cycles with its flags read over the ring, and both forced faults flagged on their own macros | `release-2` |
| Coverage | 90% lines and branches | 100% lines and branches at the slice; passes at the top (3 of 3 items) | `release-2` |
| Mutants | 26 of 30 and 14 of 20 | 90% and 90% at the slice; passes at the top (2 of 2 items) | `release-2` |
| Slice cells | about 24,000 | 24,765 (synthesis) | `release-2` |
| Slice die area | at most 11,500 um2 | 11,484 um2 | `release-2` (sign-off goals) |
| Slice utilization | 56% (1 point of tolerance) | **58.70% final, missed** (best attempt 58.00%, not signed off) | `release-2`; attempts `trial-leaf-1`, `trial-margin-1` |
| Slice setup / hold at SS / FF | met | +10.6 ps / +9.9 ps | `release-2` (sign-off) |
| Slice clock | insertion short and stated | 371.1 ps mean at SS (315.7 to 408.0 ps), 92.3 ps skew over 1,799 flops; port registers within sign-off's 45.45 ps | `release-2` |
| Slice static drop | 0.5% | 0.32% | `release-2` (sign-off) |
| Slice GDS, DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; PASS with `--release` | `release-2` |
| Top setup / hold | met in every mode at SS and FF | setup +7.6 ps at SS, hold +6.2 ps at FF (sign-off, slices as Liberty views) | `release-2` |
| Top clock | balanced to the slices' registers | **missed**: port registers 47.6 ps from their mean at SS (limit 45.45 ps, 4 of 575); insertion 583.9 ps mean (547.6 to 695.8 ps), 148.3 ps skew over 6,116 flops | `release-2` (sign-off, `scripts/measure_targets.tcl`) |
| Channels between slices | at most 12 um | 10.08 um | `release-2` |
| Static drop, top share | 2.5% | 1.52% | `release-2` (sign-off) |
| SLVT share | at most 25% | 0% at both levels | `release-2` |
| Scan chains | 72, none over 450 | 72 (48 in slices, 24 top), longest 266; each level's routed netlist shifts its chains (12 and 24); all 72 chains of the flat routed netlist (13,845 flops) shift their level's length and pattern | `release-2` |
| Top GDS and sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 29 checks pass, clocks (port skew) fails; that item is now in `signoff/pending` | `release-2` |
| Flat timing, all modes | met | **missed**: setup -11.8 ps at SS (func, mbist), hold -8.3 ps at FF, port registers within 59.0 ps (SS) and 52.5 ps (FF) of their mean against 45.5 ps | `release-2` (`make check-timing`) |
| Hand-off views | built by make | every view of both levels in 374 s; LEF pins match the final DEF; handoff-check fails on 1 of 16 hop checks (the slice view 1.3 ps optimistic for setup at FF, bound 1.0 ps) | `make handoff`, `make handoff-check` after `release-2` |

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
| `runs/` | run table, records and layout pictures |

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
| `make check-gate-mbist`, `make check-scan-flat` | MBIST of all 40 macros and the scan shift of all 72 chains on the flat routed netlist |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/`, and their read-back |
| `make doc-tables` | the pin and scan tables of `doc/integration.rst`, from the final databases |

`make ci` takes about 15 minutes on this machine's 15 cores (863 s and 954 s in two runs on 2026-12-25). It runs
sign-off's lock, design, bench, coverage and mutant checks, the
24- and 48-lane staging runs, the four-state reset simulation, the slice flow
through placement with its flow and floorplan checks (and the floorplan check
on a flipped macro, which must fail), the slice's views, the top's synthesis,
and sign-off's early checks of both levels, and closes with a line
`N passed, N failed`.

## Open items

Each figure is from `release-2` unless another run is named.

- **The top's clock tree.** Sign-off's clocks check fails on the port
  registers' skew at SS and TT (47.6 ps against 45.45 ps, 4 of 575
  registers behind `clkbuf_leaf_4_clk_regs`, a leaf that takes 108.8 ps
  where another leaf of about as many sinks takes 73.6 ps); these four items stand in
  `signoff/pending`. Over all flops the top's `clk` insertion runs from
  547.6 to 695.8 ps, and the four slices' column registers arrive at means
  of 560.5 to 614.0 ps at SS. clean-2's top, built on the slice's own views
  before its ECO, met the skew (36.1 ps); release-2's top, built on the ECO
  slice's views, does not. Its cause has not been found.
- **Flat timing** misses in every mode (setup -11.8 ps at SS, hold -8.3 ps
  at FF, port registers within 59.0 ps against 45.5 ps), from the same
  tree: the port budgets count from the mean arrival over the top's and
  the slices' port registers, which lie up to 54 ps apart.
- **Slews at the slice's pins.** The top drives some slice inputs with
  slews far over the 320 ps limit at SS (`scan_in[11]` 1,261 ps,
  `ring_rst_n` 1,157 ps, `scan_mode` 1,076 ps). The slice's Liberty view has
  no slew limit on its pins, so neither the top's repair nor sign-off
  judges those nets; flat timing shows them inside the slices.
- **The flow's slice views** (`make slice-views`), with which the top is
  built and signed off, lack the SDC's derates and the top's slews on their
  setup and hold arcs. The hand-off views have them (`scripts/handoff_views.tcl`);
  the flow does not use them yet.
- `make handoff-check` fails on 1 of its 16 hop checks: the slice's view
  is 1.3 ps optimistic for setup at FF into `u_slice1` (bound 1.0 ps, 500.7
  ps of slack). The other 15 are met, the view up to 11 ps pessimistic.
- **Slice utilization** is 58.70% against 56% (1 point of tolerance), after
  three attempts (`runs/README.rst`, trial-margin-1): the macros' clock
  branch, chains ordered by clock leaf (58.52%), and halved repair
  margins on top of that (58.00%, which failed sign-off on setup and port
  skew). The outline is locked (at most 11,500 um2), and most of the
  growth after placement is hold buffers at the staging macros' inputs,
  whose model asks 50 ps of hold.
- `signoff run --release` was not run on the top, which has open items.
- Mutants: survivors at both levels are listed in the sign-off logs and
  argued in `doc/verification.rst`; the pop-credit bit of the sequencer
  (`cr_stage_seq.sv`) that can never decide a fetch is among them.
- The 24- and 48-lane bench builds run from `scripts/sim.sh`, not from
  sign-off, because sign-off's mutant check reads the RTL without the build's
  lane define.
