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

![cr_top routed (run top-route-6)](runs/img/cr_top_final.png)

The design is **not signed off**. Both levels are routed to GDS and have a
whole sign-off run. The slice's ends SIGNOFF OPEN: 24 checks pass and three
items stand in `signoff/pending` (setup by 4.9 ps, clock slew at TT, one
signal slew). The top's run (`top-route-6`) ends SIGNOFF OPEN: 26 checks pass, drc, lvs,
clocks, rtl and gatesim among them, and slack, ir and levels (the slice's
OPEN) stay open on the items in `signoff/pending`.
Flat timing of both levels with the sign-off parasitics misses setup by
4.9 ps inside the slices and hold at FF by up to 3.4 ps at the top, and
meets DR-11's hop and port-register skew at SS and FF.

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
| Coverage | 90% lines and branches | top 99.7% / 99.0%; slice passes with all twelve runs | `top-route-6`, `slice-vias-1` (sign-off) |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 (top); slice passes | `top-route-6`, `slice-vias-1` (sign-off) |
| Slice cells | about 24,000 | 24,533 at 36 lanes (synthesis; 24,686 with scan-ready flops) | `slice-synth-lanes`, `slice-route-3` |
| Slice utilization | 56% | 56.10% placed; 58.15% final (hold buffers and repair) | `slice-place-1`, `slice-route-3` |
| Slice setup / hold at SS / FF | met | -4.9 ps (3 endpoints) / +0.1 ps | `slice-vias-1` (sign-off) |
| Slice clock | insertion short and stated | 360 ps mean at SS (306 to 400 ps), port-register skew 35 ps | `slice-route-3` |
| Slice static drop | 0.5% | 0.19% VDD, 0.20% VSS | `slice-vias-1` (sign-off) |
| Slice GDS, DRC, LVS | pass | pass (sign-off drc and lvs) | `slice-vias-1` |
| Top setup / hold | met in every mode at SS and FF | -4.2 ps at SS (3 endpoints); hold -3.8 ps at FF in func (scan inputs), -7.1 ps in shift (act_valid) | `top-route-6` (sign-off) |
| Top clock | balanced to the slices' registers | port registers within 43.4 ps of their mean at SS and 43.1 ps at FF (limit 45.5); top clock-pin slew 57 ps at TT | `top-route-6` (flat timing, sign-off) |
| Channels between slices | at most 12 um | 10.08 um | `top-route-6` |
| Static drop, top share | 2.5% | 1.48% VDD; 3.88% VSS in the bottom row under a macro group | `top-route-6` (sign-off) |
| SLVT share | at most 25% | 0% at both levels | `slice-route-3`, `top-route-6` |
| Scan chains | 72, none over 450 | 72 (48 in slices, 24 top); every chain of both routed netlists shifts clean | `slice-route-3`, `top-route-6` |
| Top GDS and sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack, ir and levels open | `top-route-6` |
| Flat timing, all modes | met | func and mbist: setup -4.9 ps at SS (in u_slice2), hold -3.4 ps at FF; shift: setup met, hold -3.4 ps at FF; bc hops met (hold +0.9 ps at FF) | `top-route-6` (`make check-timing`) |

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

- The top's sign-off items in `signoff/pending`, all from `top-route-6`:
  setup at SS by 4.2 ps on 3 endpoints into the launch register; hold at FF
  by 3.8 ps from the scan inputs into the slices' scan inputs (func, mbist);
  hold in shift mode by up to 7.1 ps from act_valid into the line buffer's
  FIFO count, which the flow timed with a weaker driver than shift mode
  uses (its SDC now takes BUFx4 for hold, not yet rerun); VSS drop of 3.88%
  against 2.5% in the bottom row under the first line-buffer macro group.
- The top's `levels` check stays open while the slice's run is OPEN.
- Flat timing (`make check-timing`) misses setup at SS by 4.9 ps inside the
  slices (the slice's own miss) and hold at FF by up to 3.4 ps at the top
  (a line-buffer macro's write data, a hub's scan input). Sign-off at the top
  does not see the macro case, so it is held here.
- The slice's sign-off is OPEN on three items in `signoff/pending`: setup at
  SS by 4.9 ps on 3 of 4,169 endpoints, clock slew of 67 ps against 60 ps at
  TT on 15 column registers, and one signal slew of 0.36 ns against 0.32 ns.
  The slice's clock leaves with macro pins on them are the cause of the
  slew, as they were at the top before its macros got buffers of their own;
  the slice has not been rebuilt with that change.
- The slice's final utilization is 58.15% against the 56% target, which
  `scripts/measure_targets.tcl` reports as a miss; placement measured 56.10%.
- The slice in `build/` is `slice-route-3` with its macro vias replaced on
  the routed database (`slice-vias-1`). A rebuild runs the replacement after
  the grid instead, and routes around it.
- `rtl` at the top rests on random cycles for the map generator, whose
  flops synthesis recodes (`[[retimed]]` in `signoff/cr_top.toml`), and for
  the constant bit 5 of the sequencer's `len_two`.
- A post-route ECO stage is not in the flow. A first version, tried on the
  slice (`slice-eco-1`), sent detailed routing to over 400,000 violations
  and was stopped; the cause is not found.
- Mutants: the top's draw caught 26 of 30 and 18 of 20 in control logic. The
  survivors are argued in `doc/verification.rst`, among them a pop-credit
  bit of the sequencer (`cr_stage_seq.sv`) that can never decide a fetch.
- The 24- and 48-lane bench builds run from `scripts/sim.sh`, not from
  sign-off, because sign-off's mutant check reads the RTL without the build's
  lane define.
