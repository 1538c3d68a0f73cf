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

![cr_top placed and routed, with its four slices above and the two line-buffer macro groups below (M6 and above left out; run release-3)](runs/img/cr_top_final.png)

## Toward release 1.2

This commit is not a release. Release 1.1 (below) is commit `c6f8593`, and
its layouts and figures are those of the release run `release-3`. The
release run for 1.2, `release-4` (`make signoff` from a clean clone at
`639caa4`), did not sign the slice off, so 1.2 is not released; the
commits after it put right the two causes, and the slice flow as committed
now passes every sign-off check but the record in a trial from release-4's
placement (`trial-fix-1`). What changed since 1.1 and what the runs
reached (`runs/README.rst`):

- **The slice's `clk` tree** is the flow's own (`flow/lib/clock_tree.tcl`):
  a root beside the pin, a spine in the macro row's channel, band trunks,
  mids and leaves of at most 20 registers, the clock gates at the centre of
  their registers in a leaf's or a mid's place, and the drivers sized level
  by level so that each group comes to the mean at SS and FF together.
  In release-4 it reads 240.7 ps mean insertion and 32.3 ps skew
  (`measure_targets.tcl` on the SPEF) against release-3's 320.0 and
  94.6 ps; in trial-fix-1, 258.5 and 30.2 ps (the plan: under 250 and
  under 50).
- **The slice's area**: the broadcast inputs' minimum of 40 ps, chains
  ordered by clock leaf and a slew margin of 15% bring the growth after
  placement from 2.22 points (release-3) to 0.68 points: 56.96% in
  release-4, with 166 hold buffers against 1,501. In trial-fix-1 the
  `lane_data_q` registers' hold at global route fell just inside the
  flow's 10 ps margin, its repair added 249 hold buffers on
  `bc_lane_data`, and the utilization is 57.03% against the target of at
  most 57%.
- **Release-4's slice sign-off** failed on setup (-16.4 ps at SS on the
  lane select into column 5's assembly), on one `ring_clk` clock pin's
  slew (70 ps at TT against 60) and on the record (the smaller area). The
  ECO's slew repair had put a BUFx2 on a 32 fF net whose parasitics the
  ECO could not see (its nets come from a SPEF alone); the slice's ECO no
  longer runs it (`SLICE_ECO_REPAIR_DESIGN = 0`; on release-4's own 6_final
  the ECO then reads +10.8 ps, `trial-eco-3`). A `ring_clk` split buffer
  stood between far sinks 90 um apart; far sinks are now grouped and each
  group gets its own buffer. **trial-fix-1** (the committed slice flow from
  release-4's placement): 28 sign-off checks pass, setup +11.2 ps at SS,
  hold +10.2 ps at FF, clocks 24 of 24; only the record failed, and a
  second run with `--record` renewed the slice's figures in
  `runs/signoff.csv` and read `SIGNOFF PASS cr_slice` (a trial's layout,
  not a release run's).
- **The top** in release-4 is built on release-4's slice with the
  register tree balanced to the slices (the matched slice branches are a
  trial switch, `CR_SLICE_CLOCKS`, off). Its tree repair put in 4,700 hold
  buffers and global route's 2,627 (1,569 and 624 in release-3), about
  1,950 of the first on the broadcast nets, where the slice's 40 ps
  minimum now asks the top for the hop's hold. Its sign-off passes all of
  the top's own checks (setup +6.0 ps at SS, hold +12.0 ps at FF, port
  skew 25.0 ps, drop 1.50%) and fails `levels` (the slice) and `record`
  (cell area 5,849.7 um2 against 5,500.8). Flat timing (`make
  check-timing` in the run): setup -16.4 ps (the slice's path), hold +3.7 ps at FF on a
  broadcast hop (+5.3 ps in release-3), port registers within 45.3 ps
  against 45.5, hop pairs 15.4 to 76.4 ps at SS and 30.9 to 73.3 ps at FF.
  `top-slices-2` (matched branches, tree stage): the stage-2 registers
  come 15 to 28 ps after the slices' registers, the hop window's bound on
  the estimate is 33.8 ps at SS and 20.3 ps at FF (release-4's top: 41.3
  and 51.9 ps), and the tree repair still put in 4,239 hold buffers.
- **Release-4's project checks**: the four-state reset, the scan shift of
  12, 24 and all 72 flat chains and both levels' targets pass;
  `make check-timing` fails (the slice's -16.4 ps and the hop window);
  `make check-gate-mbist` stopped in its build, since it modelled only
  ICGx1 and the slice's tree sizes its clock gates; the check now wraps
  each clock gate cell on the ICGx1 model, and so it passed on release-4's
  sign-off netlists (all 40 macros tested and clean in 5,382 cycles, both
  forced faults flagged). `make signoff` ended with make's error status
  after 4 h 38 min.
- **Not reached**: the port registers within 10 ps (26.8 ps at SS in
  release-4, three attempts: the balance on the estimate, the ECO's second
  balance, and a leaf trim on the routed parasitics, `trial-trim-1`), the
  top's final balance on routed parasitics, slice views with the top's pin
  slews and the derate counted once for the flow (DR-18), and a
  signed-off release run. `make handoff-check`, run in release-4's clone
  after the run, passes: the slice's views read the hop holds at most
  1.0 ps better than flat timing (the limit) and the setups 8.7 to 17.2 ps
  worse.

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
`make check-timing` was run again with this commit's scripts (a clone of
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
  26.1 to 87.4 ps at FF (see Open items), so `make check-timing` fails.
- The project's checks on these layouts: the four-state reset, the scan
  shift of each level and of all 72 chains of the flat routed netlist,
  the gate-level MBIST of all 40 macros, the top's targets and
  `make handoff-check` pass; the slice's utilization target fails (58.70%
  against 56%, after three attempts).
- `make signoff` therefore ends with make's error status: on the slice's
  utilization in release-3, and with this commit's flat timing on the hop
  skew too; every sign-off run in it passes.

Release 1.0, the README of `release-2`, had the top's sign-off open on the
port registers' skew and flat timing missed; `top-balance-1` then built the
top of this release on release-2's slice, one make target at a time, and
release-3 reproduced it from a clean checkout.

**RTL freeze** is declared at commit `729564f`: the RTL, model and bench as of
that commit. A later RTL or bench change needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

Each figure names its run in `runs/README.rst`; `release-3` is the
clean run at `ff356e1`. Sign-off figures come from `signoff run` on the
routed layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 sign-off bench items at both levels | `release-3` |
| Drain throughput | at least 64 bytes a cycle | 64 (70.4 GB/s at 1.1 GHz) | `release-3` (bench `workload`) |
| MBIST of all 40 macros | at most 12,000 cycles | 5,382 on the RTL; on the flat routed netlist every macro tested and passing in 5,382 cycles with its flags read over the ring, and both forced faults flagged on their own macros | `release-3` (`make check-gate-mbist`) |
| Coverage | 90% lines and branches | 100% lines and branches at the slice; passes at the top (3 of 3 items) | `release-3` |
| Mutants | 26 of 30 and 14 of 20 | 90% and 90% at the slice; passes at the top (2 of 2 items) | `release-3` |
| Slice cells | about 24,000 | 24,765 (synthesis) | `release-3` |
| Slice die area | at most 11,500 um2 | 11,484 um2 | `release-3` (sign-off goals) |
| Slice utilization | 56% (1 point of tolerance) | **58.70% final, missed** (best attempt 58.00%, not signed off) | `release-3`; attempts `trial-leaf-1`, `trial-margin-1` |
| Slice setup / hold at SS / FF | met | +10.6 ps / +9.9 ps | `release-3` (sign-off) |
| Slice clock | insertion short and stated | 320.0 ps mean at SS, 94.6 ps skew over 1,799 flops on the SPEF (371.1 ps and 92.3 ps were read from a placement estimate that gave the clock nets no wires); port registers within sign-off's 45.45 ps | `release-3` (`scripts/measure_targets.tcl` at 274942a) |
| Slice static drop | 0.5% | 0.32% | `release-3` (sign-off) |
| Slice GDS, DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; PASS with `--release` | `release-3` |
| Top setup / hold | met in every mode at SS and FF | setup +9.2 ps at SS, hold +10.5 ps at FF (sign-off, slices as Liberty views) | `release-3` |
| Top clock | balanced to the slices' registers | **partly**: port registers within 19.1 ps of their mean at SS (limit 45.45 ps); insertion 581.4 ps mean (555.8 to 637.7 ps), 81.9 ps skew over 6,116 flops; the slices' column registers arrive 29.8 to 58.7 ps after the top's `act_*` registers at SS (flat) | `release-3` (sign-off, `scripts/measure_targets.tcl`, `make check-timing`) |
| Channels between slices | at most 12 um | 10.08 um | `release-3` |
| Static drop, top share | 2.5% | 1.52% | `release-3` (sign-off) |
| SLVT share | at most 25% | 0% at both levels | `release-3` |
| Scan chains | 72, none over 450 | 72 (48 in slices, 24 top), longest 266; each level's routed netlist shifts its chains (12 and 24); all 72 chains of the flat routed netlist (13,845 flops) shift their level's length and pattern | `release-3` |
| Top GDS and sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; PASS with `--release` | `release-3` |
| Flat timing, all modes | met | met in func, mbist and shift at SS and FF: setup +9.2 ps, hold +5.3 ps, broadcast hops at least +73.2 ps (setup, SS) and +5.3 ps (hold, FF), port registers within 41.4 ps (SS) and 34.9 ps (FF) of their mean against 45.5 ps | `release-3` (`make check-timing`) |
| Broadcast hop clock skew | under 30 ps between the stage-2 registers and the slice registers they launch into (the plan) | **missed**: 12.4 to 97.5 ps at SS, 26.1 to 87.4 ps at FF over 1,957 register pairs a slice | `release-3` (`make check-timing` with this commit's scripts) |
| Hand-off views | built by make | every view of both levels; LEF pins match the final DEF; handoff-check passes all 16 hop checks, the views 2.9 to 11.4 ps pessimistic | `make handoff`, `make handoff-check` in `release-3` |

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
| `scripts/slice_capture_clocks.tcl` | the slice's clock arrival at its broadcast capture registers and all its flops (see its header) |
| `FLAT_WHATIF=scripts/whatif_delay.tcl` | a what-if of flat timing with delay added to named buffers; it never passes (see `scripts/whatif_delay.tcl`) |
| `make check-gate-mbist`, `make check-scan-flat` | MBIST of all 40 macros and the scan shift of all 72 chains on the flat routed netlist |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/`, and their read-back |
| `make doc-tables` | the pin and scan tables of `doc/integration.rst`, from the final databases |

`make ci` takes about 15 minutes on this machine's 15 cores (863 s and 954 s in two runs on 2026-12-25; 1,607 s on 2026-12-26 at `1dd5451` and 1,370 s at `f28a429`, each beside sign-off runs). It runs
sign-off's lock, design, bench, coverage and mutant checks, the
24- and 48-lane staging runs, the four-state reset simulation, the slice flow
through placement with its flow and floorplan checks (and the floorplan check
on a flipped macro, which must fail), the slice's views, the top's synthesis,
and sign-off's early checks of both levels, and closes with a line
`N passed, N failed`.

## Open items

Each figure names its run.

- **The broadcast hop's clock skew** (a missed target of the plan). The
  stage-2 registers under each slice and the slice registers that they
  launch into may differ by under 30 ps of clock arrival; in release-3
  the pairs differ by 12.4 to 97.5 ps at SS and 26.1 to 87.4 ps at FF
  (`make check-timing`), while the hops meet setup (+73.2 ps) and hold
  (+5.3 ps at FF). The top's tree parts from the slices' branches at the
  port, so no pair shares a clock path and no pessimism is credited
  (release-3 clocks and area, `runs/README.rst`). Work since release 1.1:
  - the slice's own tree brings its registers within 35.8 ps at SS and
    20.5 ps at FF (release-4), against 101.6 and 67.0 ps in release-3;
    the plan's 10 ps for the port registers is not reached after three
    attempts (the balance on the placement's estimate; again in the ECO on
    the routed parasitics, `trial-flow-1`; a trim of the port registers'
    leaves on the routed parasitics, `trial-trim-1`, which widened the
    window from 28.6 to 34.4 ps because the gated column registers keep
    their gates' cells in the ECO): 26.8 ps at SS in release-4;
  - release-4's top, balanced to the slices without the matched branches,
    leaves the pairs 15.4 to 76.4 ps apart at SS and 30.9 to 73.3 ps at FF
    (`make check-timing` in the run), the stage-2 registers early at both
    corners;
  - the top's matched slice branches with the stage-2 registers on them
    are a trial (`top-slices-1`, `top-slices-2`, switch off): on the
    estimate the window's bound is 33.8 ps at SS and 20.3 ps at FF, against
    41.3 and 51.9 ps for release-4's top; flat timing has not been run on
    either.
- **The flow's slice views** (`make slice-views`), with which the top is
  built and signed off, carry the kit's 320 ps limit on each input pin
  but not the SDC's derates or the top's slews on their setup and hold
  arcs. The hand-off views have them (`scripts/handoff_views.tcl`), and
  `make handoff-check` finds them 2.9 to 11.4 ps pessimistic on the hops
  against flat timing (release-3); the flow does not use them.
- **Slice utilization** in release 1.1 is 58.70% against 56% (1 point of
  tolerance), after three attempts (`runs/README.rst`, trial-margin-1).
  Since then the slice's own tree, the broadcast minimum of 40 ps,
  leaf-ordered chains and a slew margin of 15% bring it to 56.96% in
  release-4 and 57.03% in trial-fix-1, against this release's target of at
  most 57%; the 0.07 points between them are 249 hold buffers on
  `bc_lane_data` that trial-fix-1's later tree needed.
- Mutants: survivors at both levels are listed in the sign-off logs and
  argued in `doc/verification.rst`; the pop-credit bit of the sequencer
  (`cr_stage_seq.sv`) that can never decide a fetch is among them.
- The 24- and 48-lane bench builds run from `scripts/sim.sh`, not from
  sign-off, because sign-off's mutant check reads the RTL without the build's
  lane define.
