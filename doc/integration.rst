Integration
===========

``cr_top`` is placed in the tile as one hard block. The activation stream
enters on its south edge, the 64 columns of the systolic array leave from its
north edge, and the register ring, resets, mode pins and scan chains are on
its west edge. Inside it, four ``cr_slice`` blocks stand in a row in R0 along
the north edge, above a strip that holds the line buffer, the scheduler and
the broadcast registers. What each port does is given in :doc:`interface`.

The figures on this page name the run that made them (see
``runs/README.rst``). The pin and scan tables are generated from the final
databases, and you regenerate them with ``make doc-pins`` and
``make doc-scan`` after a new run.

Outline and pins
----------------

The tables are written by ``scripts/pin_table.py`` from each level's final
DEF. Positions are pin centres along their edge, in um from the die's lower
left corner. First and Last are the lowest and the highest bit of a bus, so a
bus whose First is larger than its Last runs towards the origin. A pitch with
groups means that the bits stand at that pitch in groups, with wider gaps
between the groups. The core is the area that the rows cover.

The 13 pins of each column (8 data, 4 tag and the valid, in that order) form
one group on the north edge, and the columns run west to east. Each group of
``cr_top`` stands directly above the same group of the slice below it.
``act_data`` bytes 0 to 15 are west of ``clk`` and bytes 16 to 31 east of it.

cr_top
~~~~~~

.. include:: pins_cr_top.rst

cr_slice
~~~~~~~~

.. include:: pins_cr_slice.rst

Port budgets
------------

Each budget counts from the mean clock arrival at the registers of the level
that owns the pin (see `Clocks`_). An input budget is the part of the cycle
that the driving side may use up to the pin. An output budget is the part
that the receiving side needs after the pin. Every minimum is 0. An input
must therefore not change before that mean arrival, and the register that
takes an output must need no hold time after it.

Top level
~~~~~~~~~

These are the budgets of the tile's side of every port.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 10 18 22

   * - Pins
     - Clock
     - Modes
     - Max (ps)
     - Driver or load
     - Source
   * - ``act_data``, ``act_valid``, ``act_desc``
     - ``clk``
     - func, mbist, shift
     - in 360
     - BUFx2 (BUFx4 in shift)
     - ``cr_top.limits.toml``, ``cr_top.toml`` (shift)
   * - ``act_ready``
     - ``clk``
     - func, mbist, shift
     - out 360
     - 3 fF
     - ``cr_top.limits.toml``, ``cr_top.toml`` (shift)
   * - ``col_data``, ``col_valid``, ``col_tag``
     - ``clk``
     - func, mbist, shift
     - out 320
     - 4 fF
     - ``cr_top.limits.toml``, ``cr_top.toml`` (shift)
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - all
     - in 2,500
     - BUFx2
     - ``cr_top.limits.toml``
   * - ``ring_in_ready``, ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - all
     - out 2,500
     - 10 fF
     - ``cr_top.limits.toml``
   * - ``scan_in``
     - chain's clock
     - func, mbist
     - in 100
     - BUFx4
     - ``cr_top.toml``
   * - ``scan_out``
     - chain's clock
     - func, mbist
     - out 100
     - 10 fF
     - ``cr_top.toml``
   * - ``scan_in``
     - chain's clock
     - shift
     - in 4,000
     - BUFx2
     - ``cr_top.limits.toml``
   * - ``scan_out``
     - chain's clock
     - shift
     - out 4,000
     - 10 fF
     - ``cr_top.limits.toml``
   * - ``rst_n``, ``ring_rst_n``
     - none
     - func, mbist
     - 909 into the synchronizers, no hold check
     - BUFx4
     - ``cr_top.func.sdc``, ``cr_top.mbist.sdc``
   * - ``mbist_mode``, ``scan_en``, ``scan_mode``
     - none
     - constant in each mode
     - 
     - BUFx4
     - ``cr_top.func.sdc``
   * - ``clk``, ``ring_clk``
     - 
     - all
     - 
     - BUFx4
     - ``cr_top.func.sdc``

The toml files are in ``signoff/`` and the SDC files in ``constraints/``.
Each SDC of ``constraints/cr_top.*.sdc`` sets the same figures for its mode.
The scan pins keep a budget outside shift mode because a scan flop's SI
check stays active with ``scan_en`` at 0. In shift mode both resets are held
at 1.

Slice
~~~~~

One set of budgets holds in all four placements, because every slice has the
same neighbours. They are derived in ``constraints/cr_slice.func.sdc``, split
between the top and the slice in :doc:`implementation` (section Slice port
budgets), and checked by the ``[[timing.port]]`` entries of
``signoff/cr_slice.toml``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 12 14

   * - Pins
     - Clock
     - Modes
     - Max (ps)
     - Driver or load
   * - ``bc_*``, ``rst_n``
     - ``clk``
     - all
     - in 200
     - BUFx2
   * - ``col_data``, ``col_valid``, ``col_tag``
     - ``clk``
     - all
     - out 420
     - 4 fF
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - all
     - in 2,500
     - BUFx2
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - all
     - out 2,500
     - 10 fF
   * - ``ring_rst_n``
     - ``ring_clk``
     - all
     - in 400
     - BUFx2
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - func, mbist
     - 455
     - BUFx2, 10 fF
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - shift
     - 5,000
     - BUFx2, 10 fF
   * - ``slice_id``
     - none
     - all
     - 909, no hold check
     - BUFx2
   * - ``mbist_mode``, ``scan_en``, ``scan_mode``
     - none
     - constant in each mode
     - 
     - BUFx2

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin of cr_top
     - func, mbist
     - shift
   * - ``clk``
     - south edge, between ``act_data`` bytes 15 and 16
     - 909 ps (1.1 GHz)
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - west edge
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)

Sign-off takes each clock pin as driven by a BUFx4, with 27 ps of setup and
8 ps of hold uncertainty. Each clock is a tree of BUFx12 from its pin. The
top's tree delays its own registers so that they arrive with the slices'
registers: the slice's views carry its insertion in their arcs, and a
``.insertion`` file beside each view gives the mean arrival from each clock
pin at the slice's flip-flops, to which ``flow/cr_top/clock_balance.tcl``
balances the top's register trees after the tree is built
(:doc:`implementation`, section Clocks).

The port budgets count from the mean clock arrival at the port registers.
Balance the tile's registers that exchange data with ``act_*`` and
``col_*`` to the mean arrival of ``clk``, from the clock pin. A tile
register that is clocked earlier or later takes the difference out of the
budget.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Registers
     - SS (ps)
     - FF (ps)
     - Run
   * - ``act_*`` and ``col_*`` registers of both levels together, mean (spread about it)
     - 566.5 (35.3)
     - 326.8 (30.8)
     - ``release-9``, ``make check-timing``
   * - ``cr_top``'s own ``clk`` port registers, mean (spread about it)
     - 550.1 (16.7)
     - 308.8 (12.9)
     - ``release-9``, sign-off's clocks check
   * - each slice's 972 ``clk`` port registers from its own pin, mean (spread about it)
     - 249.1 (23.1)
     - 152.6 (14.0)
     - ``release-9``, the slice's sign-off

The spread of the port registers about their mean may be at most 45.5 ps on
``clk`` (5% of the period) and 250 ps on ``ring_clk``. In release-9 it is
35.3 ps at SS and 30.8 ps at FF, within the limit at both
corners, and each level's own port registers are within it at both
corners (sign-off's clocks check). Flat timing was not run at TT. Over
all 6,116 flops of the top, the ``clk`` insertion at SS is
550.1 ps on average (531.8 to 582.1 ps) with 50.3 ps of skew,
and over the slice's 1,799 flops 249.1 ps (229.6 to 272.6 ps) with
42.9 ps of skew (release-9, ``scripts/measure_targets.tcl`` on the SPEF).
The slice's views give 258.1 ps at SS from the ``clk`` pin to its
flip-flops (``cr_slice_slow.insertion``). Sign-off limits the slew at
every clock pin to 60 ps at TT, and both levels meet it (34.9 ps
at the top, 47.1 ps in the slice).

The plan holds the stage-2 registers under each slice and the slice
registers that they launch into within 30 ps of each other, so that the
broadcast hop keeps its hold margin at FF whatever the tile's own skew.
Flat timing measures each launch and capture pair of the hop; this release
misses that figure (README, Open items). A tile that clocks the slices'
``bc_*`` drivers itself must launch no earlier than 10 ps after the slice's
port registers: the slice's budget gives ``bc_*`` a minimum input delay of
40 ps from its mean arrival, so the slice carries few hold buffers on those
inputs and the hop's hold is closed in the stage-2 rows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Hop into
     - Stage-2 registers, SS / FF (ps)
     - Slice capture registers, SS / FF (ps)
     - Pairs' skew, SS / FF (ps)
   * - ``u_slice0``
     - 557.4 to 570.1 / 313.1 to 321.8
     - 552.6 to 595.1 / 323.0 to 349.8
     - -15.0 to 33.5 / 3.6 to 32.3
   * - ``u_slice1``
     - 544.5 to 554.0 / 302.2 to 312.8
     - 560.7 to 603.1 / 328.8 to 355.6
     - 11.4 to 56.8 / 21.9 to 50.9
   * - ``u_slice2``
     - 543.8 to 562.3 / 306.1 to 319.4
     - 580.1 to 622.6 / 341.9 to 368.7
     - 22.1 to 74.0 / 23.2 to 59.8
   * - ``u_slice3``
     - 553.4 to 563.2 / 310.0 to 318.3
     - 577.0 to 619.4 / 338.6 to 365.4
     - 15.8 to 66.0 / 21.5 to 54.5

All figures of this table are from ``make check-timing`` in ``release-9``
on its sign-off netlists and parasitics, in func mode; mbist reads the
same, and shift, which traces 549 capture registers a slice (1,749 pairs), the same stage-2 ranges and the same or narrower skews. A negative skew is a stage-2 register clocked after its
capture register. The top's ECO gives the chain above its register tree
and its balance buffers LVT cells (``TOP_ECO_CHAIN_CELL``), since the
slices' trees scale less between the corners than an RVT chain
(``whatif-lvt-1``), and balances the register trees against the slices on
the routed parasitics. The stage-2 registers of the four slices then
arrive within a few ps of one another, and the window is set by each
slice's own capture registers, which spread over 44.3 ps at SS
(248.9 to 293.2 ps, ``slice_capture_clocks.tcl``). The hops' hold at FF is
+20.4 ps or more; the worst flat hold is +27.5 ps at SS and
+10.1 ps at FF. The top's ``ring_clk`` registers are balanced to
the slices' ring registers on the routed parasitics too, and flat hold is
met on the ring paths.

Resets and modes
----------------

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in ``cr_top``, and each is also synchronized
into the other clock domain, so a reset of one domain alone leaves no
crossing half done. :doc:`specification` (section Clocks, resets and modes)
lists what each reset clears and what the outputs do while it is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ready after release
   * - ``rst_n``
     - 8 ``ring_clk`` periods (40 ns, 44 ``clk`` periods) with both clocks running
     - ``act_ready`` within 4 ``clk`` edges
   * - ``ring_rst_n``
     - 8 ``ring_clk`` periods with both clocks running
     - ``ring_in_ready`` within 6 ``ring_clk`` edges of the later of the two
       resets rising

The mode pins (``mbist_mode``, ``scan_en`` and ``scan_mode``) select func,
mbist or shift mode, with the values and clock rates given in
:doc:`specification` (section Clocks, resets and modes). Sign-off times each
mode with its pins held at those values, and no other combination is timed.
Change modes in this order:

#. Assert ``rst_n``, and ``ring_rst_n`` too unless you still need the MBIST
   results, which only ``ring_rst_n`` clears.
#. Set the mode pins and bring the clocks to the rates of the new mode.
#. Hold the resets for the minimum length, then release them.

The mode pins must not change at any other time. With ``scan_mode`` at 1 the
reset synchronizers are bypassed and every clock gate is open, so keep both
resets at 1 for as long as you shift.

Power
-----

``cr_top`` has no supply pins at its edges. It is fed from above, on its M9
straps under bump pads of 16 um on a 50 um pitch for each rail, which stand
for the tile's bumps. Signals route on M2 to M7, and M8 and M9 carry only the
grid (``signoff/cr_top.limits.toml``). The grid is built by
``flow/cr_top/pdn.tcl`` with the sizes in ``flow/cr_top/config.mk``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - row rails
   * - M5
     - 0.12, pairs
     - 5.4
     - core straps, moved out of the slices' pin fields in the north strip
   * - M6
     - 0.288, pairs
     - 5.4
     - core straps
   * - M7
     - 0.544
     - 3.24 for a VDD and VSS pair
     - straps over the whole die, joined to the slices' M6 pins
   * - M8
     - 2.0
     - 6.0 for a VDD and VSS pair
     - straps
   * - M9
     - 1.6
     - three straps 7.2 um apart under each pad column
     - feed straps, VDD columns 50 um apart, VSS columns 25 um from them

Each slice brings its grid to M6 pins (the supply table of ``cr_slice``
above), and the line-buffer macros are strapped on M5 over their M4 supply
pins.

Land the tile's bumps or its upper grid on the pads below. Sign-off feeds
the grid at 24 points under each pad, on the three M9 straps every 2 um
over 14 um. The points are written by ``flow/cr_top/pdn.tcl`` and committed as
``signoff/cr_top.power_sources.toml``, and ``make signoff-top`` stops when
the two differ. The pad positions follow from the die size.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Pad centres, x (um)
     - Pad centres, y (um)
     - Feed points
     - Run
   * - VDD
     - 40
     - 14.247 + 50 i, i = 0 to 9
     - 17.070 + 50 j, j = 0 to 3
     - 960
     - ``release-9`` (the grid's feed points, ``signoff/cr_top.power_sources.toml``)
   * - VSS
     - 27
     - 39.247 + 50 i, i = 0 to 8
     - 42.070 + 50 j, j = 0 to 2
     - 648
     - ``release-9`` (the grid's feed points, ``signoff/cr_top.power_sources.toml``)

The static drop limit is 3% of the 0.7 V supply on each rail, counted from
the feed points. It is shared as 0.5% inside a slice and 2.5% from the feed
points to the slice pins and the top's own cells. The drop of the tile's own
network up to the pads is not part of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - ``cr_slice``
     - 0.5%
     - 0.31% (2.17 mV)
     - 0.30% (2.13 mV)
     - ``release-9``, sign-off ir check
   * - ``cr_top``
     - 2.5%
     - 1.47% (10.3 mV, in ``u_slice1``)
     - 1.42% (9.9 mV, in ``u_slice3``)
     - ``release-9``, sign-off ir check

Memory BIST
-----------

MBIST runs March C- on all 40 macros at once. It is started by the pins and
read over the register ring, and you write nothing to start it.

#. Assert ``rst_n`` and ``ring_rst_n``, set ``mbist_mode`` to 1 and hold both
   resets for the minimum length.
#. Release both resets. The run starts at the third ``clk`` edge after
   ``rst_n`` rises, and ``act_ready`` stays 0 in MBIST mode.
#. When ``ring_in_ready`` is 1, read STATUS (address 0x01) of nodes 0 to 4
   until BIST_DONE (bit 0) is 1 at every node. A read frame is the bytes
   ``n << 4``, the address, 0 and 0 for node ``n``, and it returns on
   ``ring_out`` with the register in byte 2 and the acknowledge in bit 0 of
   byte 3.
#. Assert ``rst_n``, set ``mbist_mode`` to 0, hold the reset for the minimum
   length and release it. Keep ``ring_rst_n`` at 1 from here on, because it
   clears the results.
#. Read BIST_FAIL (0x04) and BIST_TESTED (0x05) at each of the five nodes.

A macro passes when its BIST_TESTED bit is 1 and its BIST_FAIL bit is 0, and
a macro that was never compared reads as not tested. A clean run therefore
reads 0xFF and 0x00 at every node. Bit ``m`` of each register is the macro
that the ring map in :doc:`interface` (section Ring map) gives for that node,
and the same map holds the parity flags (PAR_DATA, PAR_ADDR) of functional
mode. The results are cleared when a new run starts.

The run takes 5,120 operation cycles and finishes within 5,200 ``clk`` cycles
of the release, about 4.7 us at 1.1 GHz, against the 12,000 allowed. On the
RTL the bench saw BIST_DONE at every node 5,382 cycles after the release,
polling included (``mbist`` run, bench check of the ``release-9``
sign-off). Its ``mbist_fault`` run shows that a stuck bit sets exactly its
macro's fail bit. ``make check-gate-mbist`` runs both on the flat routed
netlist (the top's with the slice's in all four places) and reads each
macro's flags back over the ring.

Scan
----

The 72 chains are traced through the final netlists by
``scripts/scan_table.py``, which uses the tracer of
``scripts/scan_chains.py``. Each chain has its own ``scan_in`` and
``scan_out`` bit, of the same number, on the west edge. A chain that inverts
delivers the complement of what was shifted in.

.. include:: scan_chains.rst

To shift, do the following.

#. Assert ``rst_n`` and ``ring_rst_n``, set ``scan_mode`` and ``scan_en`` to 1
   and ``mbist_mode`` to 0, and bring both clocks to 100 MHz on one waveform.
#. Release both resets and hold them at 1 while you shift.
#. Shift one bit a cycle on every chain. Change ``scan_in`` no earlier than
   the rising edge and at most 4 ns after it, and strobe ``scan_out`` in the
   last 4 ns before the next rising edge. Both times count from the clock's
   mean arrival at the registers, about 0.5 ns after the pin at SS (see
   `Clocks`_). A full load takes as many cycles as the longest chain has
   flops.
#. To leave, assert both resets, set ``scan_en`` and ``scan_mode`` to 0,
   return the clocks to their functional rates and release the resets after
   the minimum length.

These budgets come from ``constraints/cr_top.shift.sdc`` (see `Port
budgets`_). The stream and column ports keep their functional budgets in
shift mode. The scan shift simulation (``scripts/scan_shift_sim.sh``, which
``make signoff`` runs on the final databases) shifts a pattern through every
chain of a routed netlist in Icarus and compares it at ``scan_out``. It
passed on the top's 24 chains and the slice's 12 in ``release-9``.
``make check-scan-flat`` shifts all 72 chains of the flat netlist through
the top's scan ports (13,845 flops; passed in ``release-9``, 133 s).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``
from the final databases (``6_eco``), and builds those first if they are
missing: for each of ``cr_slice`` and ``cr_top`` the GDS, the LEF abstract,
the routed netlist, Liberty at SS, TT and FF, SPEF for each corner and the
SDC of func, mbist and shift. The kit's extraction rules hold one RC model,
so the three SPEF files are one extraction. In release-2 it took 374 s on
this machine, and 1,243 s in top-balance-1 beside two sign-off runs.

Each Liberty view is written by ``write_timing_model`` in a session of its
own, with one corner loaded and from the flow's SDC without its driving
cells, since the tool would count the clock pin's driver into every arc.
The clock source latency is 0 in the view: the parent adds its own. The
view's delay arcs (clock to output) are timed with no slew on the clock
pin and without the SDC's derates; the parent's derates apply to them as
to its own cells. ``scripts/view_shift.tcl`` then writes each input's
setup and hold arcs again, since the tool leaves them scalars timed with
no slew at the pins and without the derates, which the parent does not
apply to a block's checks:

- each arc is a table over the input's slew (0, 25, 60, 120, 200 and
  320 ps, ``constrained_pin_transition``) and the clock pin's (0, 15 and
  40 ps, ``related_pin_transition``), and each value is the scalar plus
  what the SDC's derates and those two slews cost the input's worst path
  inside the block, timed at that point. The parent looks up the slews
  that it gives each instance's pins, so the same view serves all four
  slices;
- each input carries its net's least and largest capacitance as a range
  for each edge (``rise_capacitance_range``, ``fall_capacitance_range``),
  beside the tool's one capacitance, the largest; the parent's min delays
  read the least, as flat timing does on the edge that a hold path takes.

For the slice's hand-off view, the slews that the top gives each input
(``scripts/handoff_pin_slews.tcl``: the largest and the smallest over the
four instances, from the top's final database at each corner) must lie
inside the tables' indices, or the view is not written. ``cr_top``'s views
are written the same way; time the tile's drivers of them at the slews
that they give.

What the views cannot show is the block's input nets as wires: a net from
an input pin to its first cell inside the block is lumped at the pin as
capacitance. On release-6's slice, 47 inputs carry more than 10 fF so
(``scan_mode`` 27.0 fF, ``bc_map_tag[1]`` 26.2 fF), where the input
buffer stands far from its pin. The top's driver then reads
slower through the view than in flat timing, which sees that wire behind
its resistance: into ``u_slice3/bc_win_nxt[3]`` (17.96 fF of wire inside
the slice) a BUFx2 beside the pin takes 87.8 ps through the view and
77.3 ps flat at SS, so the view reads that hop's setup 11.9 ps worse
(``views-tables-1`` in ``runs/README.rst``). The views are pessimistic for
setup on such inputs and exact for hold within 0.2 ps.

Each input pin of both levels' Liberty views carries the kit's 320 ps
limit on a cell input, which ``write_timing_model`` drops; keep the slew
at every pin under it. With that limit in the slice's flow views, the top's
repair buffers its nets to the slices: the largest slew at a slice pin is
150.5 ps (``scan_in[8]``, release-5, ``make handoff``; 261 ps at SS on
``scan_en`` in release-3, ``build/handoff_work/cr_top/slice_slews_SS.txt``),
where release-2's top, built on views without it, gave ``scan_in[11]``
1,261 ps.

``make handoff-check`` reads the views back. The LEF pins of both levels
match their final DEF (names, layers, sides and order). The top timed with
the slice's Liberty is compared with flat timing on the broadcast hops into
each slice, where the view may show at most 1.0 ps more slack than flat
timing. The report is ``build/handoff/cr_top_model_timing.txt``. The worst
slacks of the two differ more where the port budgets count: flat timing
counts the slices' registers into their mean clock arrival and the model
cannot.

- On release-9's layouts (``make handoff`` and ``make handoff-check`` in
  the run's folder): PASS; the LEF pins of both levels match their final DEFs (names,
  layers, shapes, sides and order), every hop hold through the slice's
  hand-off view lies within 0.2 ps of flat timing (none more than 0.2 ps
  better), and the hop setups read 11.7 to 18.6 ps worse at SS and 6.8 to
  10.3 ps worse at FF, from the slice's long input nets below. The check
  read flat timing from a copy of the run's sign-off netlists and
  parasitics, timed while the top's sign-off ran (the same files that the
  run's own ``make check-timing`` timed).
- With the views of cfaead4 (the tables and the capacitance ranges) on
  release-6's layouts (``views-tables-1``: the slice's hand-off views
  written again in top-views-1's hand-off folder and compared as ``make
  handoff-check`` compares them): PASS; every hop hold lies within 0.2 ps
  of flat timing and none is better (into ``u_slice2`` at SS +145.5 ps
  both; into ``u_slice3`` at FF +25.4 against +25.6 ps), and the setups
  read 8.6 to 17.7 ps worse, from the slice's long input nets above (at
  SS the hops into ``u_slice0`` and ``u_slice3`` at -0.9 and -3.5 ps,
  where flat timing reads +14.3 and +8.4 ps). With the tables but without
  the ranges the check failed: two hop holds at SS read 1.2 and 1.4 ps
  better than flat timing, since the tool's one capacitance is the
  largest over the edges.
- With release 1.3's views (scalar arcs shifted by each pin's largest or
  smallest slew over the four instances), on the same layouts
  (``top-views-1``): PASS; hop holds at most 1.0 ps better than flat
  timing, setups 9.7 to 19.0 ps worse (``u_slice0`` at SS: -4.7 ps on the
  view, +14.3 ps flat). On release-5's layouts: holds at most 0.5 ps
  better, setups 14.3 to 18.3 ps worse.

The views that the flow itself uses to build and sign off the top
(``make slice-views``) are not the hand-off views, but from cfaead4 they
are written by the same code (``scripts/view_shift.tcl``) with the same
tables and ranges, and so carry the top's pin slews although they are
written before the top is built (DR-18 in :doc:`design_review`). Through
them the top's sign-off on release-6's top reads setup -3.5 ps at SS on
three endpoints of the hop into ``u_slice3/bc_win_nxt[3]`` (flat timing:
+8.4 ps), the long-net pessimism above, and hold +10.9 ps at FF
(``views-tables-1``); a top built on them repairs those paths in its own
flow. Through release 1.3's flow views (derates only, no slews) the same
top read setup +11.1 ps and hold +10.9 ps; release-5's views, without the
derates, read hold +10.5 ps where flat timing read +1.4 ps on a hop. No
release-9's top is built and signed off on them (setup +6.6 ps at SS and hold +11.1 ps at FF through the flow's views).

Sign-off status
---------------

The current layouts are those of ``release-9``, which ``make signoff``
built from the RTL (``runs/README.rst``). The slice is signed off. The
top's sign-off reads SIGNOFF OPEN on its size, and flat timing misses the
broadcast hop window, so the design is not signed off.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Checks passed
     - Open
   * - ``cr_slice``
     - ``release-9``
     - SIGNOFF PASS
     - 28
     - none
   * - ``cr_top``
     - ``release-9``
     - SIGNOFF OPEN
     - 28
     - ``cr_top:size``

``signoff/pending`` lists what main misses: the top's size
(``cr_top:size``, 30,042 cells by the size check and 32,715 at
synthesis in release-9, against at most 21,000 for the planned 14,000)
and the broadcast hop window of ``make check-timing`` (pairs
-15.0 to 74.0 ps apart at SS and 3.6 to 59.8 ps at FF in release-9,
against 30 ps).

Flat timing of both levels with the sign-off netlists and parasitics
(``make check-timing``) covers the paths between the levels, which neither
sign-off run sees whole.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - ``bc_*`` hops, setup at SS / hold at FF (ps)
     - Port registers' spread, SS / FF (ps)
   * - func
     - +6.6 (into ``u_bcast/u_launch/q[327]``, from ``u_lane_pack``)
     - +27.5 / +10.1 (both ``u_slice0``, column 6's ``next_off[6]``, scan input)
     - +40.6 or more / +30.9, +31.1, +23.7 and +20.4 into ``u_slice0`` to ``u_slice3``
     - 35.3 / 30.8 (limit 45.5)
   * - mbist
     - +6.6
     - +27.5 / +10.1
     - as in func
     - 35.3 / 30.8
   * - shift
     - +34.5 (into ``u_slice3``'s ring-reset synchronizer)
     - +31.0 / +10.6
     - hold as in func
     - not judged (limit 500)

All figures in this table are from ``release-9``. Setup, hold and the port
registers pass in every mode; the hop's clock skew (above) fails in every
mode, so ``make check-timing`` fails.

The following were not run or not checked:

- Flat timing at TT.
- The changes between modes, and the capture cycle of a scan test
  (``scan_mode`` at 1, ``scan_en`` at 0), which is in none of the sign-off
  modes. Scan mode is simulated on the routed netlists only, in shift.
- The tile's supply network, bumps and package. The drop figures assume ideal
  sources at the feed points.
