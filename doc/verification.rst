Verification
============

The self-checking testbench (``tb/cr_tb.sv``) drives ``cr_top`` at its ports
and checks it against the reference model (``model/cr_model_pkg.sv``). Both
were written from :doc:`specification` and :doc:`interface` without reading the
RTL. The bench has twelve runs, each named by its ``+test`` argument, and ends
each with ``BENCH PASS``. You run them in Verilator with ``scripts/sim.sh``
(optionally at another lane count, for example ``scripts/sim.sh 24 staging``),
or through sign-off with ``make bench``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - 64 mixed groups back to back, every row against the model, rows of a
       pass on consecutive cycles; prints ``FIGURE drain_bytes_per_cycle``
   * - ``mbist``
     - March C- on all 40 macros, results read over the ring after the
       mode-exit reset; prints ``FIGURE mbist_cycles``. Then a second run with
       ``ring_rst_n`` alone asserted 5,120 cycles after the release, across
       the end of the run, and again after it: STATUS polled until BIST_DONE
       is 1 at every node, then 0x05, BIST_FAIL 0x00 and BIST_TESTED 0xFF.
       Last, ``rst_n`` alone starts a new run in MBIST mode: STATUS 0x06 and
       BIST_TESTED 0x00 while it runs, then the same copies.
       ``+test=mbist_ring_reset`` runs that part alone
   * - ``mbist_fault``
     - a stuck bit in ``u_linebuf.u_ram3`` and one in
       ``u_slice2.u_bank_b.u_ram1``: exactly those fail bits set
   * - ``layouts``
     - replicate C = 1 to 64, interleave C = 65 to 256, every legal pack
       (K, C), against the model
   * - ``illegal``
     - every error rule alone and together, dropped groups with their beats,
       the row-set fit rule at its edge, legal groups through every queue
       entry
   * - ``staging``
     - staging times by the window rule, the 10-edge single-row latency, the
       C = 256 intake, the pass-gap rule
   * - ``parity``
     - clean traffic raises no flag; injected data and address parity errors
       in each of the 40 macros raise exactly their flag; CLEAR per node
   * - ``reset_main``
     - ``rst_n`` at every phase of a transfer and in mid-traffic, outputs
       during reset, an access in the first cycle after release
   * - ``reset_ring``
     - ``ring_rst_n`` alone in mid-traffic, ring registers reset, first frame
       after release
   * - ``reset_cross``
     - each reset alone, at the minimum length, in every cycle of the INJECT
       handshake of node 2, then clean traffic; both resets from a random
       start
   * - ``gated``
     - flags after a reset with traffic stopped, invalid columns of a smaller
       map driven to 0
   * - ``ring``
     - IDs, SCRATCH at every node, frames with gaps, a missing node, a write
       to a read-only register, the ring latency

The ``staging`` and ``layouts`` runs are also built at 24 and 48 lanes by
``scripts/sim.sh``. They are not in sign-off's configuration, because its
mutant check reads the RTL without the build's lane define.

Results
-------

On commit ``ca89101`` and later, sign-off's bench check passed all twelve runs
in 49 s, coverage reached 99.7% of lines and 98.9% of branches, and the mutant
check passed. After the tests for two survivors were added, the mutant check
caught 27 of 30 over all modules and 18 of 20 in control logic. With the RTL
of the freeze (commit ``729564f``) it caught 26 of 30 and 18 of 20 (CI run on
that commit), against bars of 26 and 14.

The slice's own sign-off run (``slice-route-3``) runs all twelve bench runs
through the top and passes coverage and mutants for the slice's modules.
Gate-level runs (sign-off's gatesim) pass all twelve runs on the slice's
synthesized and routed netlists, from three random starts and from all ones.
They need two things of the bench and RTL: the stuck-at fault of
``mbist_fault`` is matched element by element, because a flattened netlist
names a macro as one escaped identifier, and every RTL assertion waits for
the first reset, since a gate-level run may start from any state.

``scripts/reset_4state.sh`` simulates both resets in Icarus with every
register unknown and found no unknown control output after release.

Mutants that change nothing at the ports
----------------------------------------

These survivors were examined. No input that the specification allows makes
them visible, so no check was added.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``cr_collar``: ``bist_tested`` stuck at 1
     - The ring copy is taken only while done is 1, after a complete run, and
       a complete run compares every macro, so the flag is 1 whenever it is
       copied.
   * - ``cr_column``: ``assembly_nxt`` bit stuck at 0, and ``stage_start``
       stuck at 1 or at 0 in the select of the next row
     - A window that captures a byte of the next row also completes the row in
       progress, so the byte goes straight into the current row's register and
       ``assembly_nxt`` is 0 whenever it is read. An instrumented copy saw no
       other case in any run at 24, 36 or 48 lanes.
   * - ``cr_collar``: one bit of the MBIST background stuck at 1
     - The write and the compare take the same word, and March C- still
       writes and reads both values in every cell, so a stuck bit is caught
       as before.
   * - ``cr_collar``: ``ram_ce`` stuck at 1
     - The macro then reads every idle cycle, and nothing uses its output
       except in the cycle after a real read, whose address is the same.
       Only the power differs.
   * - ``cr_node_regs``: ``!running_prev`` stuck at 1 in ``running_rise``
     - The copies are then cleared in every ``ring_clk`` cycle while the run
       is seen, not only in the first. They are clear then in either case,
       and the copy is taken only after BIST_RUNNING has fallen, about 16
       ``clk`` cycles before done.
   * - ``cr_node_regs``: ``clk_end_ring_sync`` stuck at 1 in slice 3
     - Node 4 leaves reset about two ``ring_clk`` edges early, while node 3 is
       still in reset and ``ring_in_ready`` is low, so it only passes zeros.
   * - ``cr_pass_cut``: the ``PASS_FETCH`` match inverted for
       ``pass_group_last``
     - The register is recomputed from inputs that do not change between the
       states where it differs and the state where it is read.
   * - ``cr_linebuf``: bit 1 of a difference compared with 512
     - Only bit 9 of the 10-bit difference decides the compare. The tool's
       proof did not finish within its time.
   * - ``cr_stage_seq``: bit 4 of ``space + 7'd32`` inverted in
       ``pops_ready``
     - The two-pop flag feeds only the last term of ``fetch_valid``, which
       allows a fetch while ``queue_base`` (beats in the packer and the one on
       its way) is 5. A fetch is requested only when the pops of its cycle
       leave room for it, so ``queue_base`` never exceeds 4. Up to 4 the term
       adds nothing, because the two-pop flag implies the one-pop flag in the
       design and in the mutant alike, and the mutant fetches as the design
       does. With the mutant applied by hand and assertions compiled in
       (Verilator ``--assert``), all twelve runs and the 48-lane ``staging``
       and ``layouts`` runs passed with no assertion failure, ``queue_base``
       stayed at 4 or less, and the ports showed the same trace as the
       design's, edge for edge. The same was found with either use of the
       sum inverted and with both.

Known weaknesses
----------------

- Scan mode is not simulated on the RTL. The scan shift simulation runs on
  placed netlists (``scripts/scan_shift_sim.sh``).
- ``reset_cross`` sweeps the resets over the INJECT handshake of one slice
  node only, not the line buffer's node, and not the half of the handshake
  after the corrupted write.
- Not tested: a CLEAR and a flag set in the same cycle, an INJECT write while
  PENDING is 1, a BIST copy and a ring read in the same cycle, a stream whose
  beat count breaks the rule.
- The MBIST ring-reset part asserts ``ring_rst_n`` at one time only, about
  20 cycles before done, from one seed. The clearing of BIST_FAIL at a new
  run start is not seen, since the copy is 0x00 before and after, and a
  stale BIST_DONE would end its poll at once (the read 1,000 cycles into
  the run catches that case).
- Bits 13 to 15 of ``N`` are exercised only by dropped groups; a legal group
  with one of them set needs 8,192 rows or more.
- Gate-level runs of the top's netlist have not been made, because the top
  has no routed netlist yet.
