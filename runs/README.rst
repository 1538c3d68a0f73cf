Runs
====

Each row is a run that decided something. Setup and hold are the worst slack
at the slow (SS, 0.63 V, 100 C) and fast corners with the flow's constraints,
estimated from placement unless the stage says otherwise. Area is the standard
cell area without macros. The records below the table give the tool's lines,
the cause and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``slice-synth-lanes``
     - cr_slice
     - synthesis at 32, 36 and 40 lanes
     - 
     - 
     - 
     - 
     - 
     - 2,414 / 2,688 / 2,880
   * - ``slice-place-1``
     - cr_slice
     - detailed placement, no repair
     - -120
     - -2,632
     - met (ideal clocks)
     - not run
     - not run
     - 2,688 (synthesis)
   * - ``slice-cts-1``
     - cr_slice
     - clock tree and repair
     - -27.6
     - -352
     - +10.0
     - not run
     - not run
     - +3.1% (2,558 hold buffers)
   * - ``slice-cts-2``
     - cr_slice
     - clock tree on M5 estimates, BUFx12, macros on the register tree, repair
     - +0.4
     - 0
     - +10.0
     - not run
     - not run
     - +1.6% (1,274 hold buffers)
   * - ``slice-route-1``
     - cr_slice
     - routed and finished (GDS), sign-off run
     - -29.1 (sign-off, SS)
     - -280 (32 endpoints)
     - +7.0 (sign-off)
     - 0
     - 0 (router)
     - 3,027
   * - ``slice-route-3``
     - cr_slice
     - as slice-route-1 with repair margins, split ring_clk leaves, M5 straps at 2.7 um
     - -4.9 (sign-off, SS)
     - -12.6 (3 endpoints)
     - +0.1 (sign-off)
     - 0
     - 0 (router)
     - 3,070
   * - ``slice-vias-1``
     - cr_slice
     - slice-route-3 with its macro vias replaced (metal only), new GDS, sign-off run
     - -4.9 (sign-off, SS)
     - -12.6 (3 endpoints)
     - +0.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 3,070
   * - ``slice-eco-1``
     - cr_slice
     - post-route ECO on slice-route-3's routed database, stopped in detailed routing
     - not reached
     - 
     - 
     - 
     - 727,004 at 60% of the first iteration, stopped
     - +0.7% (182 hold and 31 slew buffers)
   * - ``top-place-0``
     - cr_top
     - detailed placement against a placeholder slice view, hierarchical
       synthesis, no repair
     - -436 (register to register)
     - -246,900
     - not run
     - not run
     - not run
     - 4,702
   * - ``top-place-1``
     - cr_top
     - detailed placement with the slice's views, flat synthesis, no repair
     - -566
     - -636,148
     - not run
     - not run
     - not run
     - 5,292
   * - ``top-place-2``
     - cr_top
     - as top-place-1 with every module kept
     - -369
     - -239,000
     - not run
     - not run
     - not run
     - 5,079
   * - ``top-repair-2``
     - cr_top
     - top-place-2 with one setup repair at placement (estimate)
     - -178 (scan ports), -111 (register to register)
     - -78,586
     - not run
     - not run
     - not run
     - +0.0%
   * - ``top-place-3``
     - cr_top
     - placement after the RTL changes, one setup repair (estimate)
     - -257 before repair, +0.2 after
     - -73,834 before, 0 after
     - not run
     - not run
     - not run
     - 4,844
   * - ``top-route-3``
     - cr_top
     - clock tree and global routing of top-place-3, stopped
     - -53.7 (after the tree's repair)
     - -2,612
     - +10.0
     - 8,883 cells over (stopped)
     - not run
     - 4,844 (placement)
   * - ``top-route-4``
     - cr_top
     - clock tree, global and detailed routing of the RTL after top-route-3 on a 75.6 um strip; detailed routing not finished
     - -12.0 after the tree's repair; -78.7 after global routing (scan inputs, since given 100 ps)
     - -28.7 after the tree; -144 after global routing
     - +10.0
     - 0
     - 42 (M5 spacing), stopped in iteration 7
     - not measured
   * - ``top-route-5``
     - cr_top
     - top-route-4's netlist with the north strip's M5 straps moved out of the pin fields, to GDS; sign-off run
     - -6.4 (sign-off, func and mbist at SS, 3 endpoints)
     - -7.7
     - sign-off: met in func and mbist; flat: -8.5 at FF into u_slice0
     - 0
     - 0 after 8 iterations (38 minutes)
     - 5,398 (62.03% of the core with macros)
   * - ``top-route-6``
     - cr_top
     - resynthesized, floorplan to GDS with the fixes of top-route-5; sign-off run
     - -4.2 (sign-off, func and mbist at SS, 3 endpoints)
     - -10.1
     - -3.8 at FF in func (scan inputs); -7.1 at FF in shift (act_valid)
     - 0
     - 0 after 13 iterations (39 minutes)
     - 5,456 (62.10% of the core with macros)
   * - ``slice-cts-3``
     - cr_slice
     - clock tree with the staging macros one tree level early and 16 ps of hold margin; stopped after the tree's repair
     - +11.5 (after the tree's repair, margin 40)
     - 0
     - +16 (margin)
     - not run
     - not run
     - 1,766 hold buffers
   * - ``top-synth-mapgen``
     - cr_top
     - synthesis with the map generator's ROMs mapped to logic; sign-off rtl on its netlist
     - 
     - 
     - 
     - 
     - 
     - 31,180 (synthesis, +0.03%)
   * - ``top-grid-jumpers``
     - cr_top
     - drop analysis of top-route-6's database with and without the M3 jumpers (flow's analysis, VSS)
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``clean-fail-1``
     - cr_slice
     - clean ``make signoff`` at a3e1e29; detailed routing stopped (DRT-0255)
     - +34.1 (after the tree's repair)
     - 
     - 
     - 0
     - stopped
     - 1,297 hold buffers
   * - ``clean-1``
     - cr_slice
     - clean ``make signoff`` at 7c52bfe: slice to GDS and its sign-off run; stopped while the top was placed
     - -14.0 (sign-off, func at SS, 4 endpoints)
     - -30.9
     - met
     - 0
     - 0 after 7 iterations
     - 
   * - ``clean-2``
     - cr_slice, cr_top
     - clean ``make signoff`` at 96d8c0f: both levels to GDS; the slice's sign-off run
     - +0.3 (slice, sign-off, func at SS)
     - 0
     - +7.9 (slice, sign-off at FF)
     - 0
     - 0 after 8 iterations (slice)
     - 3,142 (slice)
   * - ``slice-eco-2``
     - cr_slice
     - post-route ECO of clean-2's slice (make slice-eco) and its sign-off run, SIGNOFF PASS
     - +10.6 (sign-off, func at SS)
     - 0
     - +9.9 (sign-off at FF)
     - 0
     - 0 after 5 iterations of the ECO route
     - 3,145 (58.70% of the core with macros)
   * - ``top-clean-2``
     - cr_top
     - clean-2's top to GDS, merged again with slice-eco-2's GDS; sign-off run on the ECO slice's views
     - +0.06 (sign-off, func at SS)
     - 0
     - -2.5 at FF (func, mbist; 6 endpoints), -1.5 in shift
     - 0
     - 0 after 10 iterations (54 minutes)
     - 5,501 (62.19% of the core with macros)
slice-synth-lanes
-----------------

The slice was synthesized at three lane counts to set ``NUM_LANES``, the
parameter that moves its size most. The counts were 21,849 cells at 32 lanes,
24,533 at 36 and 26,472 at 40, against a plan of 24,000, so ``NUM_LANES`` went
from 32 to 36. The 24- and 48-lane builds stay in the bench. With the
platform's adder map the lane subtractors became ripple chains of full adders
that missed 909 ps by about 370 ps before placement; the map was emptied
(``ADDER_MAP_FILE``), at about 8% more area.

slice-place-1
-------------

Placement at 56.10% on a 102.7 x 102.6 um core, with the macro row in facing
pairs and 12 scan chains of at most 164 flops. ``scripts/check_floorplan.tcl``
passed; it failed, as it should, on a copy with ``u_bank_b.u_ram2`` flipped and
on one with ``col_data[3]`` and ``col_data[40]`` swapped. Before repair, 75
endpoints missed setup, all in the column capture::

    tns max -2631.79
    worst: gen_column[4].u_column.cur_lane[1] -> write_byte[7]

The lane-select bits fan out to about 58 loads through slow buffers (about
200 ps of slew) ahead of the byte mux.

slice-cts-1
-----------

The clock tree and the flow's repair brought setup to -27.6 ps (3% of the
period) and hold to +10 ps::

    0* ... -169.028 ... 126 gen_column\[4\].u_column.assembly_cur\[7\]$_DFF_P_/D
    40* ... -27.584 ... 126 gen_column\[12\].u_column.assembly_cur\[4\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2558 hold buffers.

The tree's insertion was about 390 ps and its skew about 205 ps (from an
earlier trial on the same scripts), which caused most of the hold buffers.
The insertion is to be shortened before routing, since the top balances its
tree to the slices' registers.

slice-cts-2
-----------

The platform estimates clock wires at 51 ohm/um, while the tree is routed on
M4 and M5 at about 19 ohm/um, and the tree builder gave the eight macros a
macro tree of their own, clocked ahead of the registers that they exchange
data with. ``flow/cr_slice/pre_cts.tcl`` now sets the clock wires to M5's
values and takes the macros' clock pins off the net, the tree is built from
BUFx12 only, and ``flow/cr_slice/post_cts.tcl`` hangs each macro on the
nearest leaf of the register tree before repair. At the slow corner the
registers' clock arrivals are 363 to 412 ps, the gated column and drain
registers 390 to 409 ps and the macros about 382 ps::

    Clock net "clk_regs" for registers has 1223 sinks.
    clknet_leaf_N_clk_regs                         n=1222 min= 363.0 max= 412.3
    clknet_leaf_N_gen_column[N].u_column.stage_clk n= 208 min= 394.1 max= 400.6
    [INFO RSZ-0032] Inserted 1274 hold buffers.

``report_clock_latency`` prints a skew of 236 ps for this tree, but it takes
its minimum from the fast corner and its maximum from the slow one. The
slice's insertion of about 390 ps at SS is what the top must balance its own
registers to.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-cts-1
     - slice-cts-2
   * - Setup after repair (ps)
     - -27.6
     - +0.4
   * - Hold buffers
     - 2,558
     - 1,274
   * - Register arrivals at SS (ps)
     - about 390 mean
     - 363 to 412

slice-route-1
-------------

The slice from slice-cts-2 was routed (global routing without overflow, 33.8%
of the tracks on M2 to M6) and detailed routing ended with no violation after
four iterations, in 51 minutes on 4 threads. Sign-off's first whole run
(``signoff run signoff/cr_slice.toml``) failed on these items::

    fail setup/func/SS: -0.029067 ns (at least 0), lane_data_q[31]$_DFF_P_/QN to gen_column[8].u_column.assembly_cur[7]$_DFF_P_/D; 32 of 4169 endpoints miss
    fail slew/func/SS: 60 pins over; worst u_ring_node.reg_addr[7]$_DFFE_PP_/SI 0.395 ns (at most 0.32)
    fail slew/func/TT: 115.19 ps (at most 60), u_ring_node.out_valid$_SDFF_PN0_/CLK; 10 of 1900 pins over
    fail drop/VSS: 0.51971 % (at most 0.5), 3.64 mV at clkload6 (64.044, 64.26)
    fail unlisted/func: 74 crossings with no [[crossing]] entry
    fail registers: 1900 of 1900 registers' next states differ from the synthesised netlist

Routing cost 31 ps of setup against the global route's estimate, and the flow
had repaired slews only to the Liberty limit. The ring_clk tree had clustered
the ring node's output registers, at the south edge, with registers 85 um
north of them on one leaf. The scan chains were not yet declared as inserted,
so the equivalence checks compared the scan muxes too, and no crossing was
listed. Gate-level runs failed from the all-ones start on an assertion that
fired before reset, and the stuck-at fault of the ``mbist_fault`` run matched
no macro, because a flattened netlist names the macro as one escaped
identifier.

slice-route-3
-------------

The next run repaired with 30 ps of setup margin and 15% slew and capacitance
margins, split each ring_clk leaf whose sinks lie more than 30 um from its
driver (``flow/lib/clock_leaves.tcl``), and placed the core's M5 straps at
2.7 um instead of 5.4 um. The sign-off configuration gained the inserted scan,
the crossings and all twelve bench runs, the bench matches flattened macro
names, and the RTL assertions wait for the first reset. Routing took 40
minutes on 8 threads with no violation left.

.. list-table::
   :header-rows: 1

   * - Item
     - slice-route-1
     - slice-route-3
   * - Setup at SS (ps)
     - -29.1, 32 endpoints
     - -4.9, 3 endpoints
   * - Signal slew over 320 ps at SS
     - 60 pins, worst 395 ps
     - 1 pin, 360 ps
   * - Clock slew over 60 ps at TT
     - 10 pins, worst 115 ps
     - 15 pins, worst 67 ps
   * - Static drop, VSS
     - 0.52%
     - under 0.5% (passes)
   * - Equivalence, crossings, coverage, mutants
     - fail
     - pass

The remaining setup, clock slew and signal slew misses stand in
``signoff/pending``. ``scripts/measure_targets.tcl`` on the final database
reads 58.15% utilization (56.10% at placement: hold buffers, repair and the
tree add the rest), clk insertion of 360 ps mean (306 to 400 ps) and ring_clk
170 ps, and ``scripts/scan_shift_sim.sh`` shifted all 12 chains with no wrong
bit.

slice-vias-1
------------

The top's first sign-off run (top-route-5) found 1,298 M4.W.3 markers, "M4
vertical width may not be an even integer multiple of its minimum width",
inside the four slices. They were the M4 parts of the via arrays that join
the staging macros' M4 supply pins to the slice's M5 straps
(``via4_5_216_96_2_1_250_58``): 216 x 96 nm, the pin's own height. The
slice's own run takes the macros as their LEF pins, which merge with these
shapes, but at the top the macros inside the slice are empty cells, and the
via shapes stand alone.

``flow/cr_slice/post_pdn.tcl`` replaces each of the 3,520 arrays by two VIA45
cuts 58 nm apart, whose M4 part is 104 x 24 nm, on the same strap and pin.
It runs after the grid in the flow, and was applied once to slice-route-3's
routed database as a metal-only change, with a new DEF and GDS. Its netlist,
parasitics and views are unchanged. The sign-off run on it ended as
slice-route-3's did, SIGNOFF OPEN with 24 checks passing, drc, lvs, grid and
ir among them (0.19% VDD, 0.20% VSS), and the same three items open.


slice-eco-1
-----------

A post-route ECO was tried on slice-route-3's routed database ahead of the
filler cells: extraction with the platform's RCX rules, two clock leaves
upsized from BUFx12 to BUFx16f (their sinks' slew at SS fell from 97 and 94
ps to 78 and 75 ps), ``repair_design`` (31 buffers on 29 nets),
``repair_timing`` (setup met with 10 ps of margin by resizing 7 cells, 182
hold buffers for a 12 ps margin), legalization, the wires taken off the
1,282 nets whose pins changed or moved, incremental global routing and
detailed routing. Detailed routing re-routed every net from its guides and
went from 0 violations at 20% of its first iteration to 431,307 at 30% and
727,004 at 60%, with 11 GB of memory, and was stopped; connecting the new
cells' supplies first changed nothing. The same command on the unchanged
routed database reported 31 to 93 violations in its first iteration. The
cause was not found, so the ECO script is not in the repository and the
slice's three open items stay open.


top-place-0
-----------

The first top placement used a placeholder slice view of about 110 um square
and hierarchical synthesis, which kept every module for the placement fences
and so blocked optimization across module ports. The early drop analysis at
floorplan read 1.34% on VDD and 1.45% on VSS against the top's 2.5% share. The
worst paths after placement::

    u_linebuf/u_ram7/u_macro/wd_in[33] (fakeram7_256x34)  832.00 1296.54 -464.54 (VIOLATED)
    u_bcast/u_launch/q[254]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  838.90 1294.26 -455.36 (VIOLATED)
    ring_in_ready (output)               -1591.00  574.28 -2165.28 (VIOLATED)

The first two are the line-buffer port decision from the fetch credit into the
write address and its parity, and the window shifter into the launch register.
The third came from the clk-domain reset reaching ``ring_in_ready``; the RTL
now drives that port from ``ring_clk`` logic alone. The next run uses flat
synthesis and restructured RTL.

top-place-1 and top-place-2
---------------------------

The slice's views were written from its clock-tree database (107.0 x 106.9 um,
630 pins, each corner in its own session), and the top was synthesized with
the platform's adder map replaced by ABC's adders. Flat synthesis
(top-place-1) placed at -566 ps. Every one of the worst 20 paths starts at
``u_linebuf.fifo_read``, whose net runs through 8 placement buffers with
fanouts of 19 to 36 before the FIFO-head mux, and ends on a line-buffer macro
pin or a descriptor-queue flop::

    u_linebuf.u_ram3.u_macro/wd_in[32] (fakeram7_256x34)  832.00 1398.46 -566.46 (VIOLATED)
    u_sched.queue[247]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  838.28 1363.58 -525.30 (VIOLATED)

In the flat netlist only the flops keep their module names, so the centre
guide held 2,395 cells against 21,631 with every module kept, and the
scheduler and FIFO logic spread out. With every module kept (top-place-2) the
worst path is the lane packer's ``rotate_ptr`` into the launch register at
-369 ps, with 255 endpoints, then ``act_valid`` into the FIFO (-327 ps) and the
end of a scan chain far from its west-edge pin (-302 ps). The early drop read
1.16% on VDD and 1.06% on VSS. The top stays hierarchical. Neither run has
timing repair; the slice gained 142 ps from repair at its clock tree.

What follows: register the FIFO's read decision with copies for the macro
and queue loads, give the window shifter one-hot selects with copied select
registers, and keep the top's scan chains ending near the west edge.

top-repair-2
------------

One pass of the flow's setup repair on top-place-2 (``repair_timing -setup``
at placement parasitics, ``make top-repair-estimate``, which writes no
database) brought the worst slack from -369 to -178 ps and the total from
-238.6 to -78.6 ns::

    scan_out[38] (output)                 518.00  695.98 -177.98 (VIOLATED)
    u_bcast/u_launch/q[131]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  843.27  954.11 -110.84 (VIOLATED)
    u_linebuf/fifo_write$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  843.84  953.46 -109.62 (VIOLATED)
    [WARNING RSZ-0062] Unable to repair all setup violations.

The scan outputs carry the flow SDC's scaled shift budget of 364 ps in a
909 ps cycle, and their chains end far from the west edge. The worst register
paths (-111 ps, 12% of the period) are the window shifter into the launch
register and the stream valid into the input FIFO, which stay for the RTL
changes named above. The top is therefore not yet within 5% of the period.

top-place-3
-----------

The RTL changes named under top-place-1 and top-place-2 were made without
changing any cycle of the specification's timelines, and all twelve bench runs
and the 24- and 48-lane runs pass. The window shifter takes each stage's
select from its own copy of the read pointer (eight copies) and of the window
start (four), each copy serving about 100 mux bits. The input FIFO loads its
free entry in every cycle in which it is not full, so ``act_valid`` reaches
only the write flag and the count. Both outcomes of the line buffer's port
decision, with and without a fetch, are prepared from registers, and the late
fetch request only picks one, in kept ``cr_late_pick`` modules beside each
collar. The pass cutter computes ``start_low`` in every cycle of its EMIT
state. Copies are kept apart in synthesis as modules (``cr_reg_copy``).

The top synthesized to 31,655 cells (34,571 before) and placed at 4,844 um2 of
cells. Before repair the worst paths are the select copies into the launch
register and the fetch request into the macro pins; one repair pass
(``make top-repair-estimate``, slice views of slice-cts-1) met timing::

    worst slack max -256.55
    tns max -73833.90
    worst slack max 0.21
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - top-repair-2
     - top-place-3
   * - Worst slack after one repair (ps)
     - -178 (ports), -111 (registers)
     - +0.2
   * - Failing endpoints after repair
     - 1,479
     - 0
   * - Cells
     - 34,571
     - 31,655

The scan outputs met with the 100 ps budget outside shift mode. The margin is
thin, and routing may bring back the copy-to-launch and fetch-request paths.

top-route-3
-----------

The top of top-place-3 was given the same clock tree set-up as the slice, with
the placement fences dropped before the tree (its buffers, in no group, could
not be legalized inside them: DPL-0036) and the line buffer's macros on the
register tree. The tree builder delayed the register tree's root by seven
buffers so that the top's registers arrive with the slices' registers (top
registers 640 to 690 ps at SS, slice clock pins 233 to 292 ps plus the slices'
own insertion). After the tree's repair 518 endpoints missed by up to 54 ps,
in the sequencer's fetch loop::

    final | ... | -53.657 | -416.5 | -2611.9 | 518 | u_sched/u_stage_seq/fetch_next_end\[13\]$_DFFE_PP_/D

Global routing then overflowed on 8,883 cells of its grid and was stopped
during its extra iterations. Nearly all of it lay along the top 12 um of the
south strip, where the launch register, the hubs and the under-slice
registers were fenced, and where every broadcast bus ran east and west; routes
that could not fit there went over the slices, which have no free tracks::

    ('Horizontal', 'strip', 'cap>0') 4091
    ('Horizontal', 'slice-rows', 'cap0') 4985

What followed: the sequencer prepares both outcomes of a fetch and picks them
by its own request, the input FIFO's enables are copied (placed at -88 ps
before repair, +1.9 ps after one pass), the south strip grows from 60.5 to
75.6 um with 20 to 24 um bands for the broadcast registers, and global routing
reserves 10% of M3 to M7 rather than 25%.

top-route-4
-----------

The top was rebuilt from synthesis with the sequencer's fetch outcomes
prepared and picked by its own request, copied FIFO enables, a south strip of
75.6 um with 20 to 24 um bands for the broadcast registers, and 10% routing
reserve on M3 to M7 (the platform reserves 25%). Synthesis gave 32,642 cells
(the hierarchy total of its statistics report, slices aside).
After the clock tree and its repair 32 endpoints missed by up to 12 ps, the
worst a scan output::

    final | ... | -11.981 | -23.1 | -28.7 | 32 | scan_out[70]
    [INFO RSZ-0032] Inserted 1504 hold buffers.

Global routing ended without overflow (13.3% of the tracks used, 38 cells
over at its fifth iteration against 8,883 in top-route-3). Its repair left 27
endpoints at up to -79 ps, all into the slices' scan inputs, which carried
the scaled shift budget of 364 ps across 400 um of the strip; the scan inputs
now keep 100 ps outside the block in ``func`` and ``mbist``, as the scan
outputs do::

    final | ... | -78.715 | -142.2 | -144.4 | 27 | u_slice3/scan_in[10]

Detailed routing went from 15,616 violations to 42 in five iterations (about
40 minutes on 8 threads) and then held at 42 metal-spacing violations on M5
through the next iterations::

    [INFO DRT-0199]   Number of violations = 42.
    Viol/Layer          M5
    Metal Spacing       42

Detailed routing was stopped in iteration 7, still at 42, so the top has no
GDS, no sign-off run and no flat timing from this run.

All 42 faults lie in one row, 0.11 to 0.16 um above the slices' north edge
(y = 182.52 um), each between a slice pin's wire and a VSS M5 strap::

    violation type: Metal Spacing
        srcs: net:net1095 net:VSS
        bbox = (22.1760, 182.6270) - (22.2240, 182.6760) on Layer M5

Each slice has 208 M5 pins on its north edge, 0.432 um apart in groups of 13
with a 1.22 um gap between groups. The north strip is 1.62 um high, and the
core grid lays a VSS M6 strap at 182.676 um and M5 strap pairs (0.12 um wide,
5.4 um pitch) across it. A wide M5 strap needs 0.072 um to any wire, and
where a pair stood within a pin pitch of a pin (col_tag[2] of u_slice0 at
22.224 um, 0.048 um from a VSS strap) the pin's wire had no way out: M6 above
it is the strap and M5 alongside it is too near. The grid now moves every M5
strap pair of the north strip that lies within 0.3 um of a slice pin into the
nearest free gap of the pin field, with its via stacks (``cr_clear_pin_fields``
in ``flow/lib/pdn.tcl``, called from ``flow/cr_top/post_pdn.tcl``). On the
same floorplan it moved 59 pairs and removed 14 for which no gap was left.

top-route-5
-----------

The synthesized netlist of top-route-4 was taken through the power grid
again with the north strip's M5 straps moved out of the slices' pin fields
(``flow/cr_top/post_pdn.tcl``: 59 strap pairs moved, 14 removed). Placement,
the clock tree and global routing repeated top-route-4 closely: -12.3 ps on
35 endpoints after the tree's repair, no overflow (13.3% of the tracks), and
-0.17 ps after the repair at global routing. Detailed routing ended clean::

    [INFO DRT-0199]   Number of violations = 16114.
    [INFO DRT-0199]   Number of violations = 3436.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The final report stopped on the drop analysis (PSM-0021, M8 and M9 have no
resistance in the platform), and the first GDS merge left ``cr_slice``
empty. Both were mended in the flow (``PRE_FINAL_REPORT_TCL``,
``ADDITIONAL_GDS``) and the report and GDS were rerun on the same database.

The first sign-off run of the top found:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
     - Change for the next run
   * - macros
     - u_ram1 and u_ram2 overlap by 0.020 um
     - each macro pair's start was rounded to the nearest site
     - round up, and stop the floorplan on any overlap
   * - routing
     - 12 VDD shorts into the macros' obstructions on M2
     - the row under each macro put its rail on the macro's edge
     - ``MACRO_ROWS_HALO_Y = 0.2`` leaves that row out
   * - ir
     - VDD 5.10% (35.7 mV) under u_slice2, VSS 2.62%
     - the rail on the slices' south edge reached the grid only in the channels
     - the same row halo
   * - clocks
     - 81 ps against 60 ps at TT on 23 pins
     - line-buffer macros hung on register leaves 40 to 50 um away
     - a clock buffer of its own for each macro, fed from the leaf's parent net
   * - electrical
     - 1.12 ns on the reset synchronizers' bypass inputs; broadcast nets up to 0.40 ns
     - case analysis kept buffering off scan_mode; repair left 15% of margin
     - scan_mode open to repair at placement; ``SLEW_MARGIN`` 35
   * - slack (shift)
     - rst_n into 394 D pins, ring_rst_n into ring_in_ready; stream inputs 5.5 ps short of hold at FF
     - shift mode timed the bypassed resets; the stream pins had a stronger driver than in func
     - resets held inactive in shift mode; BUFx2 as in func
   * - slack (func, mbist)
     - -6.4 ps at SS on 3 endpoints into the launch register
     - routing cost about 6 ps against the estimate at global routing
     - none yet
   * - rtl
     - 191 registers not matched with the RTL
     - FSM recoding renamed the map generator's ``room``; synthesis swept the constant ``len_two[5]``
     - ``fsm_encoding`` none on ``room``; ``len_two[5]`` listed under ``[[retimed]]``

Lock, size, placement, design, structure, grid, parasitics, equiv, corners,
crossings, bench, power, coverage, lvs, constrained, exceptions, sdc, gatesim
and mutants passed.

Flat timing on the flow's own extraction (``make check-timing-flow``) showed
the slices' clocks apart: the col_* registers' mean arrivals at SS were
568.7, 530.2, 499.4 and 628.6 ps in u_slice0 to u_slice3, against 542.0 ps for
the top's act_* registers, so the port registers spread 93.8 ps about their
mean (limit 45.5 ps), and the hops into u_slice0 and u_slice3 missed hold at
FF by 8.5 and 6.7 ps. The tree had clustered the slices' clock pins in
pairs, 60 um from each buffer, with 139 to 310 ps of slew at the pins. The
next run gives each slice pin a cluster of its own
(``-macro_clustering_size 1``).

top-route-6
-----------

The top was synthesized again with the map generator's ``room`` register
kept by name, and taken from the floorplan to GDS with every change listed
for top-route-5. Two of those changes were themselves redone during the run:
``-macro_clustering_size 1`` left the tree builder's macro tree exactly as
before (same 237 um mean sink wire), so the post-tree hook now centres the
buffers that feed only slices on the pins they feed and gives each slice
clock pin a buffer beside it; and ``insert_buffer`` stopped on EST-0104 once
the macros' pins had moved nets, so their buffers are made in the database.
At placement the four slices' clk pins then arrived within 2 ps of each
other, against 52 ps before.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-5
     - top-route-6
   * - after the tree's repair
     - -12.3 ps, 35 endpoints
     - -21.8 ps, 58 endpoints
   * - hold buffers (tree, global route)
     - 1,504 and 1,498
     - 1,400 and 370
   * - after global routing and repair
     - -0.2 ps
     - -25.3 ps, 41 endpoints
   * - sign-off setup, func at SS
     - -6.4 ps
     - -4.2 ps
   * - clock-pin slew at TT
     - 81 ps (23 pins over 60)
     - 57 ps
   * - static drop VDD / VSS
     - 5.10% / 2.62%
     - 1.48% / 3.88%

The worst path at global routing runs from the lane packer's copied offset
registers to the launch register, with its capture clock 114 ps earlier than
its launch clock (leaves of 22 and 12 sinks under different branches); the
extracted timing at sign-off came out 21 ps better than the estimate.

The first sign-off run on this layout passed lock, size, placement,
structure, crossings, design, equiv, grid, parasitics, electrical, corners,
bench, coverage, macros, lvs, power, constrained, clocks, exceptions, sdc,
gatesim, routing and mutants. It failed:

- rtl, on 192 registers. Seven flops of the map generator are still recoded
  without names. They are listed under ``[[retimed]]``, after which rtl
  passed on its own run (220 of 22,421 compare points rest on the random
  cycles, and three registers behind the list never changed in them).
- drc, on 1,350 M4.S.2 markers: the two VIA45 cuts that replaced each macro
  via array in the slice (slice-vias-1) have M4 parts 12 nm apart. An M4 bar
  now joins each pair, and the slice's GDS and the top's merge were made
  again.
- slack and ir, which stand in ``signoff/pending``: setup -4.2 ps at SS on 3
  endpoints into the launch register, hold -3.8 ps at FF from the scan_in
  ports into the slices' scan inputs, hold up to -7.1 ps at FF in shift from
  act_valid into the FIFO count (the flow timed these pins with BUFx2, which
  its SDC now corrects for the next run), and VSS drop 3.88% in the bottom
  row under the first macro group.

The second whole run, on the slice's joined vias and the ``[[retimed]]``
list, ended SIGNOFF OPEN: 26 checks passed, drc among them (183 of 912
windows), and slack, ir and levels stayed open on the items in
``signoff/pending``::

    SIGNOFF OPEN cr_top (not signed off): 26 passed; open: ir, slack, levels

Flat timing of both levels (``make check-timing``) read each level's
sign-off netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - bc hops, worst setup / hold (ps)
     - Port registers about their mean (ps, limit)
   * - func, SS
     - -4.9 (inside u_slice2)
     - +28.4
     - +44.8 / +82.9
     - 43.4 (45.5)
   * - func, FF
     - +231.9
     - -3.4 (u_ram3 write data)
     - +452.8 / +0.9
     - 43.1 (45.5)
   * - mbist, SS
     - -4.9
     - +28.4
     - +44.8 / +82.9
     - 43.4 (45.5)
   * - mbist, FF
     - +231.9
     - -2.7 (hub scan input)
     - +452.8 / +0.9
     - 43.1 (45.5)
   * - shift, SS
     - +111.9
     - +8.6
     - met / +82.9
     - 43.4 (500)
   * - shift, FF
     - +373.4
     - -3.4
     - met / +0.9
     - 43.1 (500)

The top's 24 scan chains shifted clean on the routed netlist
(``make check-scan-top``), and ``scripts/measure_targets.tcl`` passed: no
macro overlap, 10.08 um channels, 0% SLVT, clk insertion 580 ps mean (545
to 619 ps) and 73.6 ps of skew over the top's 6,123 flops at SS.

slice-cts-3
-----------

The slice was rebuilt from synthesis with three changes, and stopped after
the clock tree's repair to read where its hold buffers went. Each staging
macro now hangs on a BUFx12 of its own, fed from the net two levels above
its nearest register leaf (``cr_buffer_macro_clocks`` in
``flow/lib/macro_clocks.tcl``). In slice-vias-1 the macros were the latest
clock sinks (401 ps at SS, against 255 to 400 ps for the registers), while
their write paths had 153.6 ps and their read paths 85.2 ps of setup at SS.
The scan flops may now be sized (SDFH is no longer in ``DONT_USE_CELLS``;
synthesis of the slice gave a byte-identical netlist with the change), and
the hold margin went from 10 to 16 ps for flat timing.

The tree's repair inserted 1,766 hold buffers, against 1,381 in slice-vias-1
at the same stage. Sorted by what each buffer drives::

    load                      slice-vias-1   slice-cts-3
    scan input (SI)                    333           574
    chain of hold buffers              268           545
    data input (D)                     304           304
    other logic                        474           343
    macro input                          2             0

So the macros' inputs were not where the hold buffers went, in either run;
the scan inputs were, and 6 ps more margin on those short Q to SI hops cost
about 500 buffers. Flat timing's hold miss of top-route-6 (-3.4 ps at FF)
had been read as inside a slice, but its endpoint is the top's own
line-buffer macro (``u_linebuf/u_ram3/u_macro/wd_in[26]``), and the slice's
own sign-off met hold. The margin went back to 10 ps, and the top's hold
margin went from 10 to 15 ps instead. The run was stopped there; the clean
run below rebuilt the slice from synthesis.

top-synth-mapgen
----------------

The seven flops of the map generator that sign-off's rtl could not match
(top-route-6) were not recoded by the FSM passes, which find no state
machine in ``cr_map_gen``: ``read_slang`` turns ``block_room()`` into two
small ROMs, ``memory_dff`` takes the ``groups`` register as a ROM's read
address, and ``memory_map`` rebuilds that read port as seven unnamed flops
that hold ``block_room(groups)`` (``_928_`` to ``_934_``). The top's
synthesis hook now maps the module's ROMs to logic first, and stops if one
is left. With the wildcard ``[[retimed]]`` entry removed, sign-off's rtl
passed on the new synthesis netlist (7 of 7 items, 6,392 of 6,592 next
states proved, no difference in 64 x 20,000 random cycles). The netlist
grew by 73 cells and 10.16 um2 (0.03%), and has 7 flops fewer.

top-grid-jumpers
----------------

The VSS drop of top-route-6 (27.1 mV at sign-off) sat in the bottom row
under the first line-buffer group, at x = 100 to 160 um. There the act_data
pins stand on M5 every 0.432 um along the south edge, and pdngen stopped each
M5 strap 0.5 um above the edge to keep clear of them, so the bottom VSS rail
had no via over those 60 um and was fed along M1 and M2 from its ends::

    VSS M5 103.056 0.787 103.176 5.693      (strap under the macro group)
    VSS M5  97.656 0.247  97.776 75.353     (strap outside it)

The same happens under each line-buffer macro, where the straps stop 0.8 um
short of the macro and the row below it had no via either.
``cr_join_short_straps`` in ``flow/cr_top/post_pdn.tcl`` adds, for every M5
strap end that stops short of a rail of its own net, an M3 jumper from the
strap's nearest via stack to that rail (108 jumpers on this layout). The
flow's drop analysis on top-route-6's database, with the jumpers added to
it and the same sources::

    without jumpers:  Worstcase IR drop: 2.22e-02 V   Percentage drop: 3.16 %
    with jumpers:     Worstcase IR drop: 1.16e-02 V   Percentage drop: 1.66 %

Sign-off read 27.1 mV where this analysis read 22.2 mV, so the next layout
is expected near 14 mV (2.0%) at sign-off. The jumpers' DRC is judged on
the next routed layout.

clean-fail-1 and clean-1
------------------------

The first clean ``make signoff`` (a new clone, build/ empty) rebuilt the
slice from synthesis. Synthesis of the current RTL gave 4.4 um2 more cells
than the netlist of slice-route-3, so the outline grew by one row (core
102.816 x 102.870 um, die 11,484 um2 against the goal of 11,500), and the
macro row moved from y 32.400 to 32.670 um. There the macros' M4 pins stood
30 nm off the M4 tracks, and detailed routing stopped at the first pins it
could not reach::

    [ERROR DRT-0255] Maze Route cannot find path of net u_bank_a.u_collar3.ram_rdata\[18\] in worker of routeBox ( 87780 39900 ) ( 91770 43890 ).
    Failed to find a path between pin u_bank_a.u_ram3.u_macro/rd_out[0] and source aps:

The floorplan now rounds the macro row's height to the 2.16 um grid that the
rows (0.27 um) and the M4 tracks (0.048 um) share. With it the second clean
run (clean-1) routed the slice clean in 7 iterations. The macro via change
ran after the grid for the first time, and sign-off's drc and lvs passed on
it. The slice's sign-off run::

    PASS  electrical (but for the pending row of the slew it fixed)
    OPEN  slack   setup/func/SS: -13.956 ps, lane_data_q[243] to gen_column[15].u_column.assembly_cur[3]; 4 of 4169 endpoints
    FAIL  clocks  port_skew/func/SS/clk: 54.3 ps (at most 45.45), gen_column[7].u_column.cur_lane[0] at 384.2, mean 329.9; 28 of 970 port registers over
    PASS  ir, drc, lvs, rtl, equiv, routing, coverage and the rest

The clock slew at TT (67 ps in slice-vias-1) and the signal slew (0.36 ns)
are gone, so their pending rows went. The port skew was new. The late
registers sat under the tree's third-level buffers that now also drove the
macros' buffers (three of them on ``clknet_3_4_0_clk_regs``), whose wires
across the macro row slowed those branches. The macros now take a branch of
their own off the tree's root (``cr_branch_macro_clocks``), which loads the
root's four branches alike. The setup miss runs through weak drivers on
long wires (an INVx2 into 24 fF at 200 ps of slew, an AO32x1 into 15 fF at
244 ps), which the repair after global routing read as met. The run was
stopped while the top was placed, and the clean run was started again.

clean-2 and slice-eco-2
-----------------------

The clean run was started again from a new clone at 96d8c0f, with the
macros' own clock branch. ``make signoff`` took the slice to GDS in 51
minutes: 1,389 hold buffers at the tree's repair and 77 at global routing,
setup +40.0 ps after the tree's repair, detailed routing clean after 8
iterations. The slice's sign-off run passed every check it judged but two:
setup had closed at SS (+0.3 ps) and hold at FF (+7.9 ps), so the two setup
rows in ``signoff/pending`` had nothing left to hold (a FAIL by design), and
``record`` compared the new cell area (3,142 um2) and wire length with the
figures of slice-vias-1. The port registers' clock spread passed, so the
macros' own branch off the root had cured clean-1's 54 ps::

    PASS  clocks       24 of 24 items passed
    FAIL  slack        54 of 56 items passed
            fail pending/setup/func/SS: nothing fails under the pending row cr_slice:slack:setup/func/SS: remove the row
    FAIL  record       15 of 17 items passed
            fail cell_area_um2: 3142, recorded as 3069.9 (within 61.4)

``make slice-eco`` (``flow/eco.mk``, ``flow/lib/eco.tcl``) then ran on that
database, with the flow's own parasitics of each corner read from file.
It resized 18 cells, added 35 hold buffers, rerouted 124 nets (622, 176,
161, 2 and 0 violations) and took 29 minutes on 4 threads::

    eco: before   slow  setup     0.3 ps  hold    31.7 ps
    eco: before   fast  setup   286.8 ps  hold     7.7 ps
    eco: repaired slow  setup    10.3 ps  hold    33.7 ps
    eco: repaired fast  setup   286.8 ps  hold    10.0 ps

The sign-off run on the ECO's database (``6_eco``, with ``--record``) is the
first that signs the slice off::

    SIGNOFF PASS cr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - slice-vias-1
     - clean-2
     - slice-eco-2
   * - Setup at SS (ps)
     - -4.9
     - +0.3
     - +10.6
   * - Hold at FF (ps)
     - +0.1
     - +7.9
     - +9.9
   * - Clock slew at TT
     - 67 ps on 15 pins (limit 60)
     - met
     - met
   * - Port registers about their mean
     - 35 ps
     - met (45.45)
     - met (45.45)
   * - Cell area (um2)
     - 3,069.9
     - 3,142
     - 3,144.5
   * - Utilization with macros
     - 58.15%
     - 
     - 58.70%
   * - Verdict
     - OPEN
     - FAIL (stale rows, record)
     - PASS

The utilization target (56%, ``scripts/measure_targets.tcl`` allows 1 point)
stays missed at 58.70%. The outline was sized at 56% of the placed cells
and macros, and the locked die area (at most 11,500 um2, now 11,484) leaves
no room to grow it; the tree, hold repair and the setup and slew margins
add 2.6 points. Of the 1,389 hold buffers, about 450 sit on scan hops
between flops of different clock leaves (slice-cts-3), which a chain order
by clock leaf would mostly remove, but that saves about 35 um2 (0.3
points), so it was not tried in this session.

top-clean-2
-----------

clean-2 took the top from synthesis to GDS on the views of its own slice,
with the map generator's ROMs mapped before synthesis, the scan inputs timed
with BUFx4 for hold, 40 ps of setup and 15 ps of hold margin, scan flops
free to size, and 110 M3 jumpers from short M5 straps to their rails. The
tree's repair left setup at -23.4 ps with 1,741 hold buffers, global routing
-1.7 ps with 908 more, and detailed routing ended clean after 10 iterations
in 54 minutes. The whole clean run, slice and its sign-off included, took
145 minutes to the top's GDS.

The make stopped at its own check of the feed points: the slice had grown by
one row, the top's die by 0.27 um, and the bump pads moved 0.135 um north,
so ``signoff/cr_top.power_sources.toml`` no longer matched the grid's. The
committed copy was replaced by the grid's. Then the slice's views were
written again from slice-eco-2's database, the top's GDS was merged again
with the ECO slice (``do-gds``), and the top's sign-off ran from a checkout
at 0bb05be with the new feed points, and again, with the pending rows
updated, at 7578625::

    OPEN  slack        57 of 60 items passed
            fail hold/func/FF: -0.002505 ns (at least 0), scan_in[23] to u_slice1/scan_in[11]; 6 of 14380 endpoints miss
            fail hold/shift/FF: -0.001535 ns (at least 0), u_bcast/u_stage2/q[126]$_DFF_P_/QN to u_slice2/bc_lane_data[43]; 5 of 14377 endpoints miss
    PASS  ir, rtl, levels, clocks, drc, lvs, routing, electrical, gatesim, mutants and the rest

Setup at SS closed (+0.06 ps; the lane packer's paths into the launch
register were -4.2 ps in top-route-6), as did the static drop, rtl without
the map generator's ``[[retimed]]`` entry, and levels on a slice that passes.
The hold misses at FF are on a ring_clk scan input into u_slice1 and on five
broadcast hops into u_slice2. The flow repaired hold to 15 ps against the
slice's Liberty, which omits the derates (see hand-off below), so these hops
read 5 to 7 ps better in the flow than in sign-off. A top ECO would add the
buffers, but ``make top-eco`` stopped on DRT-1231 in its trial and has no
retry yet, so they stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - top-route-6
     - top-clean-2
   * - Setup at SS (ps)
     - -4.2
     - +0.06
   * - Hold at FF, func (ps)
     - -3.8 (scan_in)
     - -2.5 (scan_in[23]), -1.5 (broadcast hops)
   * - Hold at FF, shift (ps)
     - -7.1 (act_valid)
     - -1.5 (broadcast hops)
   * - Static drop VSS
     - 3.88%
     - passes (see the sign-off run)
   * - rtl
     - passes with the map generator under ``[[retimed]]``
     - passes without it
   * - levels
     - open (slice OPEN)
     - passes
   * - Cell area (um2)
     - 5,455.6
     - 5,500.8
   * - Verdict
     - OPEN (slack, ir, levels)
     - OPEN (slack)

The second top sign-off run, with the pending rows of this layout, ended::

    SIGNOFF OPEN cr_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The static drop is 10.6 mV (1.52%) on VDD and 10.5 mV (1.50%) on VSS, both
inside slices; the slice's own is 0.31% and 0.32% (slice-eco-2).

Flat timing, gate-level MBIST and the flat scan shift
------------------------------------------------------

``make check-timing`` read both sign-off netlists and their SS and FF
parasitics (``top-clean-2`` with ``slice-eco-2``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - bc hops, worst hold (ps)
     - Port registers about their mean (ps, limit)
   * - func, SS
     - +0.1
     - +35.6
     - +70.6
     - 36.1 (45.5)
   * - func, FF
     - +241.5
     - -7.6 (into ``u_slice2``)
     - -7.6 into u_slice2, -0.1 into u_slice3
     - 36.5 (45.5)
   * - mbist, SS and FF
     - as func
     - as func
     - as func
     - as func
   * - shift, SS
     - +7.6
     - +33.0
     - met
     - 36.1 (500)
   * - shift, FF
     - +285.8
     - -7.6
     - -7.6 into u_slice2, -0.1 into u_slice3
     - 36.5 (500)

The hops that miss are the ones the top's sign-off reads at -1.5 ps with
the slice's Liberty.

``make check-gate-mbist`` built the bench on the flat routed netlist in 6
minutes and passed: all 40 macros tested and clean in 5,382 cycles, each
node's flags read over the ring, and in ``mbist_fault`` exactly the forced
macros flagged (``u_linebuf.u_ram3`` at node 0, ``u_slice2.u_bank_b.u_ram1``
at node 3). ``make check-scan-flat`` passed: the 72 flat chains hold 13,845
flops (7 fewer than before, with the map generator's recoded flops gone),
each matches its level's chain, and each shifts its length with no bit
wrong (116 s).

handoff-1
---------

``make handoff`` built every view of both levels from clean-2's top and
slice-eco-2's slice in 3 minutes 12 seconds. ``make handoff-check`` read
them back: the LEF pins of both levels match their final DEF (names,
layers, shapes, sides and order; 632 and 1,261 pins), and the top timed on
the slice's Liberty was compared with flat timing on the 16 broadcast hops::

    handoff_compare: SS hop into u_slice0 setup: flat +71.6 ps, model +123.3 ps, FAIL
    handoff_compare: FF hop into u_slice2 hold: flat -7.6 ps, model -1.5 ps, FAIL
    handoff_compare: FAIL the slice view is optimistic on 16 hops by more than 1.0 ps

The slice's views come from ``write_timing_model``, which drops the SDC's
derates (the view is byte-identical with and without them), and are written
without input slews. Until they carry the derates, flat timing is the
reference for the hops, and the check stays failing.

