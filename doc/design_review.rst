Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix and the test
or run that covers it. Bench runs are named by their ``+test`` argument
(``tb/cr_tb.sv``). The status of each test is in the README's results table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Columns marked valid with no channel behind them: interleave C = 96
       read channels 96 to 127; pack K = 3, C = 16 gave column 63 a fourth
       group; pack K = 4, C = 12 kept a partial copy valid.
     - serious
     - Interleave takes channel 64p + c. The pack block width is floor(64/K)
       rounded down to a multiple of C. A column is valid only with its channel
       below C and its group below K.
     - ``layouts`` (C = 1 to 256, K = 1 to 16, with C = 65, 96, K = 3, 13)
   * - DR-2
     - Write-through could not serve a window spanning the stored and the
       arriving beat, so 24 lanes staged at half the 32-lane rate, and
       replicate C = 24 at 32 lanes drained at two thirds of its rate.
     - serious
     - The lane packer keeps fetched beats in a queue and builds spanning
       windows from two of them. Re-reads use per-beat addresses.
     - ``staging`` at 24, 32 and 48 lanes (C = 24 and C = 64)
   * - DR-3
     - Pass boundaries left drain gaps, and the throughput figure had no
       definition.
     - serious
     - A drain map per bank, loaded when the bank turns full. The gap rule is
       stated in the specification. The figure counts rows from the first to
       the last of each pass.
     - ``workload`` (figure), ``staging`` (no idle cycle when the next bank is
       full in time)
   * - DR-4
     - Parity flags from words that the window does not use: a window reached
       into an unwritten beat, and the macro model drives X after a cycle
       without chip enable.
     - minor
     - Only written beats are re-read, always whole. Checks cover exactly the
       reads whose data is used.
     - ``parity`` (clean traffic), gate-level runs from random and all-ones
       starts
   * - DR-5
     - A reset of one domain alone left a crossing half done, and the first
       write after reset was corrupted.
     - serious
     - Each reset is synchronized into the other domain, and both ends of
       every crossing are held in reset while either is asserted.
     - ``reset_cross``, ``reset_ring``
   * - DR-6
     - Synchronous reset missed registers behind a closed clock gate.
     - serious
     - Every clock gate is open while its domain's reset is asserted.
     - ``gated``, gate-level runs from random starts, the four-state reset
       simulation
   * - DR-7
     - An untested macro read as passing, leaving MBIST mode erased the
       results, and done could rise before the last compare.
     - serious
     - Sticky tested flag per macro, done after the last compare has reached
       its flag, results copied into the ring domain.
     - ``mbist``, ``mbist_fault``
   * - DR-8
     - ``act_ready`` took a beat at the first edge of reset, and
       ``col_valid`` stayed high for up to five edges.
     - serious
     - ``act_ready`` is ANDed with the reset synchronizer's output. The
       specification states the column tail.
     - ``reset_main``
   * - DR-9
     - Injected line-buffer parity errors were never read back, since
       write-through beats are not read again.
     - minor
     - None in the design. The test arms the injection after an interleave
       group's first beats are written, so that the corrupted write is a beat
       that only its second pass reads.
     - ``parity``
   * - DR-10
     - The top's IR share could not hold with one feed point per bump.
     - serious
     - 0.5% in the slice and 2.5% in the top. The top is fed along its M9
       straps under 16 um pads at a 50 um pitch, and the M8 and M9 straps are
       sized from an early analysis.
     - grid analysis of the top at floorplan (1.16% VDD, 1.06% VSS, run
       ``top-place-2``); the slice's sign-off drop 0.19% VDD, 0.20% VSS (run
       ``slice-vias-1``); the top's sign-off drop 1.48% VDD and 3.88% VSS
       (run ``top-route-6``) missed on VSS in the bottom row under the first
       line-buffer macro group; after the grid's fix, 1.52% VDD and 1.50%
       VSS (runs ``release-2`` and ``top-balance-1``)
   * - DR-11
     - The top's clock was balanced to the slice pins, so the stage-2 to
       slice-input hop missed hold at FF and the port registers' skew was
       about 150 ps.
     - serious
     - The top's tree is balanced to the arrival at the slices' registers at
       each corner, and the slice's insertion is kept short.
     - flat timing with the sign-off parasitics (``make check-timing``, run
       ``top-route-6``): the ``bc_*`` hops meet hold at FF by 0.9 ps or more
       and setup at SS by 44.8 ps or more, and the port registers lie within
       43.4 ps of their mean at SS and 43.1 ps at FF (limit 45.5 ps). In
       ``top-route-5`` the slices' clocks were 89 ps apart and two hops
       missed hold at FF, and in ``release-2`` one hop missed hold by 0.5 ps
       and the port registers spread 59.0 ps. In ``top-balance-1``, with
       the top's trees balanced to the slices' registers by
       ``flow/cr_top/clock_balance.tcl``, the hops meet hold at FF by 5.3 ps
       or more and setup at SS by 73.2 ps or more, and the port registers
       lie within 41.4 ps (SS) and 34.9 ps (FF); ``release-3`` reproduced
       these figures from a clean checkout. The plan's aim of under 30 ps
       between the stage-2 registers and the slice registers that they
       launch into is missed: flat timing now judges each launch and
       capture pair, and in release-3 they differ by 12.4 to 97.5 ps at
       SS and 26.1 to 87.4 ps at FF (README, Open items)
   * - DR-12
     - Strided interleave cut intake to 1/P of the stream.
     - serious
     - Interleave takes contiguous 64-channel blocks.
     - ``staging`` (C = 256 intake), ``layouts``
   * - DR-13
     - Line-buffer macros under the slices' broadcast pins.
     - minor
     - Groups under the channels between slices 0 and 1 and between 2 and 3.
     - ``scripts/check_floorplan.tcl`` on the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Interleave with B = 65 and R = 126 fits R x B in 8 KiB, but a row set
       that starts late in a beat touches 257 beats, and the stream hangs.
     - serious
     - A descriptor is legal only if R x B + 32 - gcd(R x B, 32) <= 8192,
       which covers every start offset of its row sets.
     - ``illegal`` (B = 65: R = 125 runs to the end, R = 126 is dropped)
   * - R2-2
     - A partly re-read beat left stale bytes in the lane packer when staging
       went back to write-through.
     - serious
     - Every re-read enables all eight macros and checks all eight, and the
       packer keeps whole beats.
     - ``layouts``, ``workload``
   * - R2-3
     - With one assembly row, a dense pass at 24 lanes took 50% longer than at
       32 lanes, not a third, and the plan gave two rates for 40-byte rows.
     - serious
     - A window finishes one row and starts the next, into a second byte
       register per column. The staging-time formulas follow from that rule.
     - ``staging`` at 24, 32 and 48 lanes
   * - R2-4
     - The ring had no ready, so bytes sent in the first cycles after a reset,
       or with the main reset alone asserted, were lost or misframed.
     - serious
     - ``ring_in_ready`` is 1 only while every ring node and both ends of its
       crossings are out of reset.
     - ``reset_ring``, ``reset_cross``

Clock structure review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - Hold buffers alone cannot bring the slice back to its utilization
       target: 1,400 of them are about 100 um2, under 1 point of the 2.6
       points of growth after placement.
     - serious
     - The growth is broken down by cell class before it is attacked, and
       each class is recovered at its cause (broadcast minimum, tree, chain
       order).
     - ``release-3 clocks and area`` and ``trial-spine-2`` (runs/README.rst);
       ``release-4``: 0.68 points of growth after placement (2.22 in
       release-3), 166 hold buffers, 56.96%; ``release-5``: 0.75 points,
       342 hold buffers, 57.03% (missed by 0.03 points);
       ``trial-grt-hold-1``: 56.94%, signed off; ``release-6``, with
       global route's hold margin at 6 ps: 155 hold buffers at global route (298 in release-5), 56.94%: met
   * - DR-15
     - Capture registers balanced with the column registers 45 ps later
       meet every slice figure, yet the top's ``act_*`` registers and the
       column registers then differ by 47 to 75 ps.
     - serious
     - The slice's tree balances all its registers at SS and FF together,
       and the top's final balance is judged on ``act_*`` against both
       groups.
     - ``trial-spine-1`` (capture registers 25.2 ps apart at SS);
       ``release-4`` (26.8 ps at SS) and ``trial-trim-1`` (a leaf trim on
       the routed parasitics, rejected: 34.4 ps); ``release-5``: capture
       registers 24.3 ps apart at SS, and flat, the port registers of both
       levels within 45.4 ps (SS) and 49.0 ps (FF) of their mean against
       45.5, the top's final balance on routed parasitics not made;
       ``release-6``, with that balance in the ECO: the port registers of
       both levels within 40.3 ps (SS) and 23.0 ps (FF) of their mean, met;
       the capture registers within 10 ps: missed
   * - DR-16
     - The hop's launch and capture clocks share no path, so 5% OCV adds
       about 20 ps to every ``bc_*`` hold check.
     - serious
     - Each slice's stage-2 registers hang on the last buffer of that
       slice's branch, 10 to 40 ps after its registers; the slice's
       ``bc_*`` minimum of 40 ps moves the hop's hold buffers to the top.
     - ``top-slices-1`` and ``top-slices-2`` (tree stage only; the stage-2
       registers 15 to 28 ps after the slices' registers, and the window's
       bound 33.8 ps at SS and 20.3 ps at FF on the estimate);
       ``top-slices-3`` (routed from that global route: stopped in
       detailed route at 8,875 violations); ``release-5``, without the
       matched branches: hop pairs 20.9 to 78.5 ps at SS and 46.5 to
       78.4 ps at FF, flat hop hold +1.4 ps at FF, 3,874 + 2,944 + 1,105
       hold buffers at the top; ``release-6``, the top balanced again on
       the routed parasitics: pairs -49.9 to 15.5 ps at SS and 3.5 to
       44.5 ps at FF (three slices within 30 ps at FF), flat hop hold
       +25.6 ps at FF, 5,841 + 1,360 + 95 hold buffers at the top;
       ``whatif-lvt-1``: the two sides share only the port and scale 0.52
       (the top's RVT chain) against 0.62 (the slices' trees) from SS to
       FF; ``top-eco-lvt-1``, the chain and its balance buffers LVT in the
       ECO on release-6's routed top: three slices within 30 ps at SS and
       FF in every mode, ``u_slice2`` over (-4.5 to 44.1 ps at SS) from
       eleven stage-2 registers on another subtree's leaves; on in the flow
       from 2af32e2, not yet in a release run: missed
   * - DR-17
     - A macro clock pin late in the window would need 45 ps more data
       delay on its inputs.
     - minor
     - The macros keep their early branch, with the offset stated.
     - ``trial-spine-1`` (``scripts/macro_input_hold.tcl``: 6 to 25 ps early
       at FF, input hold +8.6 ps or more); no hold buffer drives a macro in
       release-3; ``release-5``: the macros 37 to 54 ps before the
       registers' mean at SS, sign-off's macros check passes
   * - DR-18
     - Slice views that carry the 5% derates while the top derates the
       slice instances too count the derate twice.
     - minor
     - The derate is counted once on the slice's arcs, and the integration
       notes say how.
     - the hand-off views since release 1.1, and the flow's views from
       release 1.3 (``scripts/view_shift.tcl``, which both source).
       ``release-5``, through flow views without derates: the top's
       sign-off read every hold at +10.5 ps or more and flat timing +1.4 ps
       on a hop. ``release-6``, through the derated flow views: the top's
       sign-off reads hold +10.9 ps at FF and flat timing +10.3 ps
       (+8.5 ps at SS); ``make handoff-check`` on its layouts
       (``top-views-1``) finds the hand-off views at most 1.0 ps optimistic
       on the hop holds. From cfaead4 both kinds of view write the inputs'
       setup and hold arcs as tables over the pin's and the clock pin's
       slew, with each input's capacitance range, so the flow's views carry
       the top's slews too (``views-tables-1``, on release-6's layouts: the
       hand-off views' hop holds within 0.2 ps of flat timing, none better;
       the top's sign-off through the flow views setup -3.5 ps at SS on a
       hop that flat timing reads at +8.4 ps, from an 18 fF input net
       inside the slice); no release run has built the top on them yet:
       done in the flow, not yet released
