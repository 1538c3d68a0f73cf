finke-cr interface
==================

This page gives every port of both levels, the broadcast fields between them,
the ring frame and the ring register map, and the outcome wherever two requests
meet on one address or resource. Timing budgets are in :doc:`implementation`.

cr_top ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - south, centre
     - main clock
   * - ``act_data``
     - in
     - 256
     - clk
     - south, bytes 0 to 15 west of ``clk``, 16 to 31 east
     - activation beat, byte i at bits 8i+7:8i
   * - ``act_valid``
     - in
     - 1
     - clk
     - south
     - beat valid
   * - ``act_desc``
     - in
     - 1
     - clk
     - south
     - the beat is a group descriptor
   * - ``act_ready``
     - out
     - 1
     - clk
     - south
     - beat taken at the edge where valid and ready are both 1
   * - ``col_data``
     - out
     - 512
     - clk
     - north, column order west to east
     - column c at bits 8c+7:8c
   * - ``col_valid``
     - out
     - 64
     - clk
     - north
     - column c carries a channel byte
   * - ``col_tag``
     - out
     - 256
     - clk
     - north
     - group tag of column c at bits 4c+3:4c
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - main reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - west
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - west
     - ring byte
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - west
     - ring byte valid
   * - ``ring_in_ready``
     - out
     - 1
     - ring_clk
     - west
     - ring byte taken at the edge where valid and ready are both 1
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - west
     - ring byte returned
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - west
     - ring byte returned valid
   * - ``mbist_mode``
     - in
     - 1
     - static
     - west
     - MBIST mode, changed only while ``rst_n`` is 0
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - scan mode: bypasses reset synchronizers, opens clock gates
   * - ``scan_in``
     - in
     - 72
     - shift clock
     - west
     - chains 0 to 47 into the slices (12 each), 48 to 71 in ``cr_top``
   * - ``scan_out``
     - out
     - 72
     - shift clock
     - west
     - chain outputs, same numbering

``ring_in_ready`` is not in the plan's port list. It was added so that the ring
refuses bytes while its logic is in reset, as ``act_ready`` does for the stream.

cr_slice ports
--------------

All four slices are placed in R0. Columns ``16s`` to ``16s + 15`` of the top
are columns 0 to 15 of slice ``s``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
     - south
     - clocks
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous main reset from the under-slice register, active low
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - synchronous ring reset from a ``ring_clk`` register in ``cr_top``
   * - ``slice_id``
     - in
     - 2
     - south
     - slice number, tied in ``cr_top``
   * - ``mbist_mode``, ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - south
     - mode pins, as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - south
     - scan chains
   * - ``bc_*``
     - in
     - see below
     - south, centred under the crossbar
     - broadcast fields
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - south
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - south
     - ring bytes to the next node
   * - ``col_data``
     - out
     - 128
     - north
     - column c at bits 8c+7:8c, west to east
   * - ``col_valid``
     - out
     - 16
     - north
     - column valid
   * - ``col_tag``
     - out
     - 64
     - north
     - column tag at bits 4c+3:4c

Broadcast fields
----------------

Every field is launched in ``cr_top`` and reaches the slice input register three
edges later. ``L`` is ``NUM_LANES``.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``bc_lane_data``
     - 8L
     - window bytes, lane i at bits 8i+7:8i
   * - ``bc_win_valid``
     - 1
     - a window or a row done is presented
   * - ``bc_win_len``
     - 6
     - lanes that hold bytes, 0 to L
   * - ``bc_win_cur``
     - 8
     - window start minus the start of the row in progress
   * - ``bc_win_nxt``
     - 10
     - window start minus the start of the next row, two's complement
   * - ``bc_win_nxt_en``
     - 1
     - the next row belongs to the pass
   * - ``bc_row_done``
     - 1
     - after this window's capture the row in progress is complete: write it
   * - ``bc_row_last``
     - 1
     - with ``bc_row_done``: the pass's last row; copy the staging map's tag and
       valid into the drain map of ``bc_stage_bank``
   * - ``bc_row_addr``
     - 8
     - row address of the row written
   * - ``bc_stage_bank``
     - 1
     - bank being staged, 0 for A and 1 for B
   * - ``bc_stage_start``
     - 1
     - the next map becomes the staging map, and the assembly registers clear
   * - ``bc_map_valid``
     - 1
     - a map entry for the next map
   * - ``bc_map_col``
     - 6
     - top-level column of the entry; a slice takes columns 16s to 16s+15
   * - ``bc_map_off``
     - 8
     - byte offset within the pixel
   * - ``bc_map_tag``
     - 4
     - group tag
   * - ``bc_map_en``
     - 1
     - column valid
   * - ``bc_drain_valid``
     - 1
     - a drain read
   * - ``bc_drain_bank``
     - 1
     - bank read
   * - ``bc_drain_row``
     - 8
     - row read
   * - ``bc_bist_valid``
     - 1
     - an MBIST operation
   * - ``bc_bist_we``
     - 1
     - the operation is a write
   * - ``bc_bist_addr``
     - 8
     - word address
   * - ``bc_bist_bg``
     - 1
     - background, 0 solid and 1 checkerboard
   * - ``bc_bist_inv``
     - 1
     - write or expect the inverted background
   * - ``bc_bist_cmp``
     - 1
     - compare this read
   * - ``bc_bist_clear``
     - 1
     - clear the fail and tested flags (run start)
   * - ``bc_bist_done``
     - 1
     - level: the run is complete

A column captures, from lanes ``0`` to ``bc_win_len - 1``, the lane
``off - bc_win_cur`` into its byte of the row in progress and, when
``bc_win_nxt_en`` is 1, the lane ``off - bc_win_nxt`` into its byte of the next
row. A column whose map entry is not valid may capture anything.

Ring frame
----------

A frame is four bytes. Each node counts the valid bytes that pass it, so bytes
may come with gaps. The count restarts at byte 0 after either reset.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7
     - 1 for a write, 0 for a read
   * - 0
     - 6:4
     - node: 0 for ``cr_top``, 1 to 4 for ``u_slice0`` to ``u_slice3``
   * - 0
     - 3:0
     - 0
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data; on a read the addressed node replaces it with the register
   * - 3
     - 0
     - set by the addressed node (acknowledge)
   * - 3
     - 7:1
     - 0

The chain holds six registers: nodes 0 to 4 and the return register. A byte
taken at ``ring_in`` at edge ``t`` is on ``ring_out`` from edge ``t + 5``, so
the next device takes it at edge ``t + 6``. A frame that names no node returns with byte 3 at 0. A read of an
address that the node does not have returns 0 with the acknowledge set. A
write to a read-only address, or to one that the node does not have, has no
effect and is acknowledged.

Ring map
--------

Every node has the same map. Bit ``m`` of a per-macro register is the macro
below.

.. list-table::
   :header-rows: 1

   * - Node
     - Instance
     - Bit m of the per-macro registers
   * - 0
     - ``cr_top``
     - ``u_linebuf.u_ram<m>``
   * - 1 to 4
     - ``u_slice0`` to ``u_slice3``
     - m = 0 to 3: ``u_bank_a.u_ram<m>``; m = 4 to 7: ``u_bank_b.u_ram<m-4>``

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0xC0 at node 0, 0x10 + slice_id at nodes 1 to 4
     - constant
     - node identity
   * - 0x01
     - STATUS
     - RO
     - 0x00, bit 2 follows mbist_mode
     - ring_clk
     - bit 0 BIST_DONE (copy taken), bit 1 BIST_RUNNING (operations being
       issued), bit 2 MBIST_MODE, bits 7:3 zero
   * - 0x02
     - ERROR
     - RO
     - 0x00
     - clk, synchronized
     - node 0: sticky descriptor error bits 4:0 (LAYOUT, SHAPE, STRIDE, ROWS,
       COUNT). Other nodes read 0
   * - 0x03
     - CLEAR
     - WO, reads 0
     - 
     - clk, by handshake
     - bit 0 clears the node's parity flags, bit 1 clears ERROR
   * - 0x04
     - BIST_FAIL
     - RO
     - 0x00
     - ring_clk copy
     - bit m: macro m failed the last run
   * - 0x05
     - BIST_TESTED
     - RO
     - 0x00
     - ring_clk copy
     - bit m: macro m was compared in the last run
   * - 0x06
     - PAR_DATA
     - RO
     - 0x00
     - clk, synchronized
     - bit m: sticky data parity mismatch of macro m
   * - 0x07
     - PAR_ADDR
     - RO
     - 0x00
     - clk, synchronized
     - bit m: sticky address parity mismatch of macro m
   * - 0x08
     - INJECT
     - RW
     - 0x00
     - ring_clk, handshake to clk
     - bits 2:0 macro, bit 3 invert data parity, bit 4 invert address parity,
       bits 6:5 read 0, bit 7 PENDING. Writing with bit 7 set arms the injection; PENDING reads
       1 until the write has been made
   * - 0x09
     - SCRATCH
     - RW
     - 0x00
     - ring_clk
     - no function; for ring tests

A flag reads 1 on the ring from the fourth ``ring_clk`` edge after it is set.
A CLEAR acts on the flags within two ``ring_clk`` periods of its node taking
byte 2.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - line-buffer port
     - re-read and write of a new beat in one cycle
     - the re-read is made; the beat waits in the input FIFO
   * - line-buffer word
     - write of beat i and a later need of beat i - 256
     - cannot happen: a beat is not overwritten while it is held
   * - staging bank
     - staging of pass n + 2 and draining of pass n
     - never in one bank: staging waits until the cycle after the last drain
       read of that bank is launched
   * - drain map
     - copy for a new pass and drain of the previous pass of that bank
     - cannot happen: the copy is made only into a bank that has finished
       draining and been restaged
   * - next map
     - map load of pass n + 1 and staging of pass n
     - separate registers; the next map becomes the staging map at
       ``bc_stage_start``
   * - descriptor queue
     - descriptor at the FIFO head and a full queue
     - the descriptor waits in the FIFO, and beats behind it wait too
   * - parity or ERROR flag
     - a flag set and a CLEAR in the same ``clk`` cycle
     - the flag is set (set wins)
   * - parity or ERROR flag
     - a CLEAR while the previous CLEAR is still crossing
     - both act
   * - CLEAR
     - acknowledged CLEAR and either reset
     - the CLEAR has acted
   * - INJECT
     - write while PENDING is 1
     - ignored
   * - INJECT
     - armed request and a ``rst_n`` or ``ring_rst_n``
     - the request is dropped and PENDING reads 0
   * - BIST copy
     - ring read and copy in the same ``ring_clk`` cycle
     - the read returns the value before the copy
   * - macros
     - MBIST and traffic
     - cannot meet: ``mbist_mode`` changes only in reset, and in MBIST mode
       ``act_ready`` and every ``col_valid`` are 0. An injection armed in MBIST
       mode waits for a functional write and is dropped by the reset that ends
       the mode
   * - ring frame
     - frame in flight and either reset
     - the frame is lost; bytes already at ``ring_out`` are not recalled
