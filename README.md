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

![cr_slice routed](runs/img/cr_slice_final.png)

![cr_top after its clock tree (run top-route-4)](runs/img/cr_top_cts.png)

The design is **not signed off**. The slice is routed and its GDS built, and
its sign-off run ends SIGNOFF OPEN: 24 checks pass and the three that fail
(setup by 4.9 ps, clock slew at TT, one signal slew) stand in
`signoff/pending`. The top is placed, its clock tree built and globally
routed; its detailed routing held at 42 spacing faults and was stopped
(run `top-route-4`), so the top has no GDS and no sign-off run yet.

**RTL freeze** is declared at commit `729564f`: the RTL, model and bench as of
that commit. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

## Targets and results

Each figure names the run in `runs/README.rst` that made it. Figures from
placement are estimates; sign-off figures come from `signoff run` on the
routed layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 12 of 12 (sign-off bench check, 16 items) | `make bench` at `729564f` |
| Drain throughput | at least 64 bytes a cycle | 64 (70.4 GB/s at 1.1 GHz) | bench `workload` |
| MBIST of all 40 macros | at most 12,000 cycles | 5,382 | bench `mbist` |
| Coverage | 90% lines and branches | top 99.7% / 98.9%; slice passes with all twelve runs | CI at `729564f`, `slice-route-3` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 (top); slice passes | CI at `729564f`, `slice-route-3` |
| Slice cells | about 24,000 | 24,533 at 36 lanes (synthesis; 24,686 with scan-ready flops) | `slice-synth-lanes`, `slice-route-3` |
| Slice utilization | 56% | 56.10% placed; 58.15% final (hold buffers and repair) | `slice-place-1`, `slice-route-3` |
| Slice setup / hold at SS / FF | met | -4.9 ps (3 endpoints) / +0.1 ps | `slice-route-3` (sign-off) |
| Slice clock | insertion short and stated | 360 ps mean at SS (306 to 400 ps), port-register skew 35 ps | `slice-route-3` |
| Slice static drop | 0.5% | 0.19% VDD, 0.20% VSS | `slice-route-3` (sign-off) |
| Slice GDS, DRC, LVS | pass | pass (sign-off drc and lvs) | `slice-route-3` |
| Top setup at SS | 909 ps | +1.9 ps after one repair at placement; -12.0 ps after the clock tree's repair | `top-place-3`, `top-route-4` |
| Channels between slices | at most 12 um | 10.08 um | `top-place-0` |
| Static drop, top share | 2.5% | 1.16% VDD, 1.06% VSS (floorplan, before the strip grew) | `top-place-1` |
| SLVT share | at most 25% | 0% at both levels | `slice-route-3`, `top-place-0` |
| Scan chains | 72, none over 450 | 72 (48 in slices, 24 top); slice's 12 chains shift clean on the routed netlist | `slice-route-3` |
| Top GDS and sign-off | SIGNOFF PASS | not reached: detailed routing held at 42 M5 spacing faults | `top-route-4` |
| Flat timing, all modes | met | not run: needs the top's routed netlist | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface and register map, implementation notes, review table |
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
| `make signoff` | both levels to GDS, sign-off on each, then flat timing, scan shift, targets and reset checks |

`make ci` takes about 14 minutes on this machine's 15 cores. It runs
sign-off's lock, design, bench, coverage and mutant checks, the
24- and 48-lane staging runs, the four-state reset simulation, the slice flow
through placement with its flow and floorplan checks (and the floorplan check
on a flipped macro, which must fail), the slice's views, the top's synthesis,
and sign-off's early checks of both levels, and closes with a line
`N passed, N failed`.

## Open items

- The top has no GDS. `top-route-4` ended global routing without overflow,
  but detailed routing held at 42 metal-spacing faults on M5 and was stopped
  in iteration 7. Its sign-off run, the flat timing of both levels with extracted
  parasitics (`make check-timing`), the top's scan shift on its routed netlist
  and DR-11's hop and port-register skew all wait for it.
- The slice's sign-off is OPEN on three items in `signoff/pending`: setup at
  SS by 4.9 ps on 3 of 4,169 endpoints, clock slew of 67 ps against 60 ps at
  TT on 15 column registers, and one signal slew of 0.36 ns against 0.32 ns.
- The slice's final utilization is 58.15% against the 56% target, which
  `scripts/measure_targets.tcl` reports as a miss; placement measured 56.10%.
- The top's crossings are not yet listed in `signoff/cr_top.toml`; the slice's
  are, and pass.
- Mutants: the top's draw caught 26 of 30 and 18 of 20 in control logic. The
  survivors are argued in `doc/verification.rst`, among them a pop-credit
  bit of the sequencer (`cr_stage_seq.sv`) that can never decide a fetch.
- The 24- and 48-lane bench builds run from `scripts/sim.sh`, not from
  sign-off, because sign-off's mutant check reads the RTL without the build's
  lane define.
