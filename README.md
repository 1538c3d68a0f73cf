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

![cr_top placed and routed, with its four slices above and the two line-buffer macro groups below (M6 and above left out; run clean-2)](runs/img/cr_top_final.png)

## Release 1.0

Release 1.0 is the commit that carries this README. Its layouts come from
the clean `make signoff` run `clean-2` (a new clone at `96d8c0f`, build/
empty), which built both levels to GDS. The slice then went through the
post-route ECO stage (`make slice-eco`, added at `cf81963`), and both levels
were signed off from checkouts at `0bb05be` (slice, `slice-eco-2`) and
`7578625` (top, `top-clean-2`, after its committed feed points were brought
in line with the grid). So the release's layouts were not made by one
`make signoff` from one commit: that run is still to be made, from this
commit. `runs/README.rst` records each run.

- **`cr_slice` is signed off**: `SIGNOFF PASS cr_slice`, 28 checks passed
  (`slice-eco-2`).
- **`cr_top` is not signed off**: `SIGNOFF OPEN cr_top`, 29 checks passed (drc, lvs, ir, clocks, rtl,
  levels and gatesim among them); slack stays open on hold at FF, -2.5 ps
  on 6 endpoints (`top-clean-2`).
  The open items stand in `signoff/pending`.
- Flat timing of both levels (`make check-timing`) meets setup in every mode at SS (+0.1 ps) and
  the port-register clock spread (36.1 ps at SS, 36.5 ps at FF, limit
  45.5 ps), and misses hold at FF by 7.6 ps on a broadcast hop into
  `u_slice2` (and by 0.1 ps into `u_slice3`) in every mode.

**RTL freeze** is declared at commit `729564f`: the RTL, model and bench as of
that commit. A later RTL or bench change needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

Each figure names its run in `runs/README.rst` and the commit whose files
made it. Sign-off figures come from `signoff run` on the routed layout.

| Target | Required | Measured | Run (commit) |
|---|---|---|---|
| Bench on the RTL | every run passes | 12 of 12 (sign-off bench check, 16 items) | `top-clean-2` (`7578625`) |
| Drain throughput | at least 64 bytes a cycle | 64 (70.4 GB/s at 1.1 GHz) | bench `workload` (`7578625`) |
| MBIST of all 40 macros | at most 12,000 cycles | 5,382 on the RTL; on the flat routed netlist every macro tested and passing in 5,382 cycles with its flags read over the ring, and both forced faults flagged on their own macros | bench `mbist`; `make check-gate-mbist` on `top-clean-2` with `slice-eco-2` |
| Coverage | 90% lines and branches | passes at both levels (sign-off coverage, 3 of 3 items) | `slice-eco-2` (`0bb05be`), `top-clean-2` (`7578625`) |
| Mutants | 26 of 30 and 14 of 20 | passes at both levels (sign-off mutants, 2 of 2 items) | `slice-eco-2`, `top-clean-2` |
| Slice cells | about 24,000 | 24,765 (synthesis) | `clean-2` (`96d8c0f`) |
| Slice die area | at most 11,500 um2 | 11,484 um2 | `slice-eco-2` (sign-off goals) |
| Slice utilization | 56% | 58.70% final (miss: tree, hold repair and margins on a locked outline) | `slice-eco-2` (`scripts/measure_targets.tcl`) |
| Slice setup / hold at SS / FF | met | +10.6 ps / +9.9 ps | `slice-eco-2` (sign-off) |
| Slice clock | insertion short and stated | 371.1 ps mean at SS (315.7 to 408.0 ps); port registers within sign-off's 45.45 ps | `slice-eco-2` |
| Slice static drop | 0.5% | 0.31% VDD, 0.32% VSS | `slice-eco-2` (sign-off) |
| Slice GDS, DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `slice-eco-2` (`0bb05be`) |
| Top setup / hold | met in every mode at SS and FF | setup +0.06 ps at SS; hold -2.5 ps at FF in func and mbist (6 endpoints), -1.5 ps in shift (5) | `top-clean-2` (sign-off) |
| Top clock | balanced to the slices' registers | port registers within 36.1 ps (SS) and 36.5 ps (FF) of their mean (limit 45.5 ps); insertion 579.2 ps mean at SS | `top-clean-2` (`make check-timing`, `scripts/measure_targets.tcl`) |
| Channels between slices | at most 12 um | 10.08 um | `top-clean-2` |
| Static drop, top share | 2.5% | 1.52% VDD, 1.50% VSS | `top-clean-2` (sign-off) |
| SLVT share | at most 25% | 0% at both levels | `slice-eco-2`, `top-clean-2` |
| Scan chains | 72, none over 450 | 72 (48 in slices, 24 top), longest 266; all 72 chains of the flat routed netlist (13,845 flops) shift their level's length and pattern | `make check-scan-flat` on `top-clean-2` with `slice-eco-2` |
| Top GDS and sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, slack (hold at FF) open | `top-clean-2` (`7578625`) |
| Flat timing, all modes | met | setup met at SS in every mode (+0.1 ps); hold at FF -7.6 ps on a broadcast hop into `u_slice2` in every mode | `top-clean-2` with `slice-eco-2` (`make check-timing`) |
| Hand-off views | built by make | every view of both levels built in 3 min; LEF pins match the final DEF at both levels; handoff-check fails, since the top timed on the slice's Liberty reads the hops up to 51.7 ps (setup, SS) and 6.1 ps (hold, FF) better than flat timing | `make handoff`, `make handoff-check` |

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
| `make slice-eco` | the post-route ECO of the routed slice, into `6_eco.*` (the slice's final database) |
| `make signoff` | both levels to GDS with the slice's ECO, sign-off on each, then flat timing, gate-level MBIST, scan shift through all 72 chains, targets and reset checks |
| `make check-timing` | flat timing of both levels in every mode at SS and FF, from the sign-off netlists and parasitics |
| `make check-gate-mbist`, `make check-scan-flat` | MBIST of all 40 macros and the scan shift of all 72 chains on the flat routed netlist |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/`, and their read-back |
| `make doc-tables` | the pin and scan tables of `doc/integration.rst`, from the final databases |

`make ci` takes about 14 minutes on this machine's 15 cores. It runs
sign-off's lock, design, bench, coverage and mutant checks, the
24- and 48-lane staging runs, the four-state reset simulation, the slice flow
through placement with its flow and floorplan checks (and the floorplan check
on a flipped macro, which must fail), the slice's views, the top's synthesis,
and sign-off's early checks of both levels, and closes with a line
`N passed, N failed`.

## Open items

- The top's hold at FF: -2.5 ps from `scan_in[23]` into `u_slice1`'s scan
  input 11, and up to -1.5 ps on five broadcast hops into `u_slice2`
  (`signoff/pending`). Flat timing reads those hops at -7.6 ps, because the
  slice's Liberty view is written without the SDC's derates
  (`write_timing_model` drops them), so the top's flow and sign-off see the
  hops 5 to 7 ps better than they are. A post-route ECO of the top would add
  the hold buffers, but `make top-eco` stopped on DRT-1231 (a pin without an
  access point) in its only trial and has no retry, so it is not in
  `make signoff`.
- `make handoff-check` fails on the same cause: the slice's Liberty is up to
  about 50 ps optimistic for setup at SS on the hops (up to 51.7 ps for
  setup at SS and 6.1 ps for hold at FF on the final layouts).
- The slice's utilization is 58.70% against the 56% target (1 point of
  tolerance). The outline is locked (at most 11,500 um2), and the tree, hold
  repair and the 40 ps setup and 35% slew margins add 2.6 points to the
  placed 56%. About 450 hold buffers sit on scan hops between flops of
  different clock leaves; ordering the chains by leaf would save about
  0.3 points and was not tried.
- The release's layouts come from `clean-2` plus the slice's ECO and two
  sign-off runs on later commits, not from one `make signoff` at one commit.
  The commit that carries this README has not been through a whole
  `make signoff`.
- `signoff run --release` was not run, because the top has pending items.
- Mutants: survivors at both levels are listed in the sign-off logs and
  argued in `doc/verification.rst`; the pop-credit bit of the sequencer
  (`cr_stage_seq.sv`) that can never decide a fetch is among them.
- The 24- and 48-lane bench builds run from `scripts/sim.sh`, not from
  sign-off, because sign-off's mutant check reads the RTL without the build's
  lane define.
