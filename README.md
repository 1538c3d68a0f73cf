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

![cr_top placed and routed, with its four slices above and the two line-buffer macro groups below (M6 and above left out; run top-balance-1)](runs/img/cr_top_final.png)

## Release 1.1

Release 1.1 is the commit that carries this README. Its slice is release
1.0's: the layouts and figures of `cr_slice` come from the release run
`release-2` (`make signoff` from a new clone at `1d82280` with `build/`
empty, 4 h 50 min), and the slice's flow inputs have not changed since.
Its top comes from run `top-balance-1`: `cr_top` rebuilt from synthesis in
a clone of this flow (`f04769d`, with `signoff/pending` emptied) on
release-2's slice database, whose views `make slice-views` wrote again with
a slew limit on the slice's pins. The stages ran one make target at a time;
a clean `make signoff` of this commit has not been run (see Open items).
`runs/README.rst` records each run, and `runs/logs/top-balance-1.txt` and
`runs/logs/release-2.txt` hold the excerpts.

- **`cr_slice` is signed off**: `SIGNOFF PASS cr_slice`, 29 checks
  (release-2, and again in top-balance-1 on the same database).
- **`cr_top` is signed off**: `SIGNOFF PASS cr_top`, 30 checks, in
  top-balance-1: setup +9.2 ps at SS and hold +10.5 ps at FF in every
  mode, port-register skew 19.1 ps against 45.45 ps, static drop 1.52%.
- **Flat timing of both levels is met** (`make check-timing`) in func,
  mbist and shift at SS and FF: setup +9.2 ps, hold +5.3 ps, port
  registers within 41.4 ps of their mean against 45.5 ps.
- The project's checks on these layouts: the four-state reset, the scan
  shift of each level and of all 72 chains of the flat routed netlist,
  the gate-level MBIST of all 40 macros, the top's targets and
  `make handoff-check` pass; the slice's utilization target fails (58.70%
  against 56%, after three attempts).
- `signoff run --release` passes on both levels in top-balance-1:
  `SIGNOFF PASS cr_slice` and `SIGNOFF PASS cr_top`, with nothing open.

Release 1.0, the README of `release-2`, had the top's sign-off open on the
port registers' skew and flat timing missed.

**RTL freeze** is declared at commit `729564f`: the RTL, model and bench as of
that commit. A later RTL or bench change needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

Each figure names its run in `runs/README.rst`; `release-2` is the
clean run at `1d82280`, `top-balance-1` the top rebuilt on its slice.
Sign-off figures come from `signoff run` on the routed layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 sign-off bench items at both levels | `release-2`, `top-balance-1` |
| Drain throughput | at least 64 bytes a cycle | 64 (70.4 GB/s at 1.1 GHz) | `release-2` (bench `workload`) |
| MBIST of all 40 macros | at most 12,000 cycles | 5,382 on the RTL; on the flat routed netlist every macro tested and passing in 5,382 cycles with its flags read over the ring, and both forced faults flagged on their own macros | `top-balance-1` (`make check-gate-mbist`) |
| Coverage | 90% lines and branches | 100% lines and branches at the slice; passes at the top (3 of 3 items) | `release-2`, `top-balance-1` |
| Mutants | 26 of 30 and 14 of 20 | 90% and 90% at the slice; passes at the top (2 of 2 items) | `release-2`, `top-balance-1` |
| Slice cells | about 24,000 | 24,765 (synthesis) | `release-2` |
| Slice die area | at most 11,500 um2 | 11,484 um2 | `release-2` (sign-off goals) |
| Slice utilization | 56% (1 point of tolerance) | **58.70% final, missed** (best attempt 58.00%, not signed off) | `release-2`; attempts `trial-leaf-1`, `trial-margin-1` |
| Slice setup / hold at SS / FF | met | +10.6 ps / +9.9 ps | `release-2` (sign-off) |
| Slice clock | insertion short and stated | 371.1 ps mean at SS (315.7 to 408.0 ps), 92.3 ps skew over 1,799 flops; port registers within sign-off's 45.45 ps | `release-2` |
| Slice static drop | 0.5% | 0.32% | `release-2` (sign-off) |
| Slice GDS, DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; PASS with `--release` | `release-2` |
| Top setup / hold | met in every mode at SS and FF | setup +9.2 ps at SS, hold +10.5 ps at FF (sign-off, slices as Liberty views) | `top-balance-1` |
| Top clock | balanced to the slices' registers | **partly**: port registers within 19.1 ps of their mean at SS (limit 45.45 ps); insertion 581.4 ps mean (555.8 to 637.7 ps), 81.9 ps skew over 6,116 flops; the slices' column registers arrive 29.8 to 58.7 ps after the top's `act_*` registers at SS (flat) | `top-balance-1` (sign-off, `scripts/measure_targets.tcl`, `make check-timing`) |
| Channels between slices | at most 12 um | 10.08 um | `top-balance-1` |
| Static drop, top share | 2.5% | 1.52% | `top-balance-1` (sign-off) |
| SLVT share | at most 25% | 0% at both levels | `release-2`, `top-balance-1` |
| Scan chains | 72, none over 450 | 72 (48 in slices, 24 top), longest 266; each level's routed netlist shifts its chains (12 and 24); all 72 chains of the flat routed netlist (13,845 flops) shift their level's length and pattern | `top-balance-1` |
| Top GDS and sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; PASS with `--release` | `top-balance-1` |
| Flat timing, all modes | met | met in func, mbist and shift at SS and FF: setup +9.2 ps, hold +5.3 ps, broadcast hops at least +73.2 ps (setup, SS) and +5.3 ps (hold, FF), port registers within 41.4 ps (SS) and 34.9 ps (FF) of their mean against 45.5 ps | `top-balance-1` (`make check-timing`) |
| Hand-off views | built by make | every view of both levels (1,243 s, beside the sign-off runs); LEF pins match the final DEF; handoff-check passes all 16 hop checks, the views 2.9 to 11.4 ps pessimistic | `make handoff`, `make handoff-check` in `top-balance-1` |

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

`make ci` takes about 15 minutes on this machine's 15 cores (863 s and 954 s in two runs on 2026-12-25; 1,607 s on 2026-12-26 at `1dd5451`, beside two sign-off runs). It runs
sign-off's lock, design, bench, coverage and mutant checks, the
24- and 48-lane staging runs, the four-state reset simulation, the slice flow
through placement with its flow and floorplan checks (and the floorplan check
on a flipped macro, which must fail), the slice's views, the top's synthesis,
and sign-off's early checks of both levels, and closes with a line
`N passed, N failed`.

## Open items

Each figure names its run.

- **No clean run of this commit.** The top's figures come from
  `top-balance-1`, which built the top afresh but reused release-2's slice
  database; a clean `make signoff` (about 4 h 50 min in release-2) of this
  commit has not been run.
- **The slices' clock arrival.** The top's tree is balanced to the slices'
  registers on the placement's estimate, with clock wires on M5; routed,
  the long branches to the slices are slower, and the slices' column
  registers arrive 29.8 to 58.7 ps after the top's `act_*` registers at SS,
  the east pair about 25 ps after the west pair (`make check-timing`), and
  `ring_clk`'s slice pins plus the view's insertion come 66.5 to 73.7 ps
  after the top's `ring_clk` flip-flops (read with OpenSTA on the flow's
  extraction, not by a committed script; `top-balance-1`). Flat timing
  passes with the port registers within 41.4 ps of their mean against
  45.5 ps, 4.1 ps to spare. Balancing on the routed parasitics, in the
  post-route ECO, has not been tried.
- **The flow's slice views** (`make slice-views`), with which the top is
  built and signed off, carry the kit's 320 ps limit on each input pin
  but not the SDC's derates or the top's slews on their setup and hold
  arcs. The hand-off views have them (`scripts/handoff_views.tcl`), and
  `make handoff-check` finds them 2.9 to 11.4 ps pessimistic on the hops
  against flat timing (`top-balance-1`); the flow does not use them.
- **Slice utilization** is 58.70% against 56% (1 point of tolerance), after
  three attempts (`runs/README.rst`, trial-margin-1): the macros' clock
  branch, chains ordered by clock leaf (58.52%), and halved repair
  margins on top of that (58.00%, which failed sign-off on setup and port
  skew). The outline is locked (at most 11,500 um2), and most of the
  growth after placement is hold buffers at the staging macros' inputs,
  whose model asks 50 ps of hold.
- Mutants: survivors at both levels are listed in the sign-off logs and
  argued in `doc/verification.rst`; the pop-credit bit of the sequencer
  (`cr_stage_seq.sv`) that can never decide a fetch is among them.
- The 24- and 48-lane bench builds run from `scripts/sim.sh`, not from
  sign-off, because sign-off's mutant check reads the RTL without the build's
  lane define.
