finke-cr specification
======================

finke-cr is the channel router of one tensor tile. It takes the tile's
activation stream, 32 channel bytes a cycle, and lays each convolution group's
channel slice onto the 64 columns of the tile's systolic array. A staged pass
delivers one 64-column vector every cycle, 64 bytes at 1.1 GHz or 70.4 GB/s.
It is built in ASAP7 at a 909 ps clock as two levels: ``cr_slice``, a hardened
partition placed four times, and ``cr_top``, which holds the slices and the
shared logic.

Ports, registers and the ring frame are given in :doc:`interface`. The review
findings and the tests that cover them are in :doc:`design_review`.

Data flow
---------

You send a group descriptor as one beat with ``act_desc`` set, followed by the
group's pixels. Each pixel is ``B`` consecutive bytes, and pixels follow each
other with no padding, so the group is a byte stream of ``N x B`` bytes packed
into ``ceil(N x B / 32)`` data beats. Byte ``i`` of a beat is
``act_data[8i+7:8i]``. The last beat is padded with bytes of any value. The
next descriptor follows the last data beat.

The scheduler cuts the ``N`` pixels into row sets of ``R`` rows. Each row set
gives ``P`` passes, and each pass is ``R`` vectors (rows) for the array. The
last row set holds ``N mod R`` rows when ``R`` does not divide ``N``.

Every pass goes through three steps:

#. The scheduler generates the column map of the pass, one entry per column:
   byte offset within the pixel (8 bits), group tag (4 bits) and valid (1 bit).
#. The pass is staged: its bytes are read from the line buffer, presented to
   all four slices as a window of ``NUM_LANES`` consecutive bytes, picked by
   each column into an assembly register, and written one row at a time into a
   staging bank.
#. The pass is drained: one row a cycle, with no gap, from the staging bank to
   the column ports.

Each slice has two staging banks (A and B) of four macros. Passes use A and B
alternately, starting with A after reset. One pass stages while the previous
one drains, so that the array sees back-to-back vectors.

Layouts
-------

``C`` is the number of channels in a group, ``K`` the number of groups in a
pass, ``p`` the pass number within a row set and ``c`` the column (0 to 63).

.. list-table::
   :header-rows: 1

   * - Layout
     - Code
     - Sizes
     - Passes P
     - Offset of column c
     - Valid when
     - Tag
   * - replicate
     - 0
     - 1 <= C <= 64, K = 1
     - 1
     - c mod C
     - c < C x floor(64 / C)
     - 0
   * - interleave
     - 1
     - 65 <= C <= 256, K = 1
     - ceil(C / 64)
     - 64p + c
     - 64p + c < C
     - 0
   * - pack
     - 2
     - 1 <= K <= 16, C >= 1, K x C <= 64
     - 1
     - j x C + ((c mod W) mod C)
     - c < K x W
     - j = floor(c / W)

For pack, the block width is ``W = C x floor(floor(64 / K) / C)``, the largest
multiple of ``C`` that is at most ``floor(64 / K)``. Group ``j`` takes the
bytes ``j x C`` to ``j x C + C - 1`` of the pixel, and its tag tells the array
which block of its weights applies. Replicate is the same rule as pack with
``K = 1``.

A column that is not valid drives ``col_valid`` 0, ``col_tag`` 0 and
``col_data`` 0. A valid column drives ``col_valid`` 1, its tag and the byte of
the row at its offset. The map's offset of an invalid column is 0 and has no
effect.

Interleave takes contiguous 64-channel blocks, so that a pass reads a single
run of at most 64 bytes from each pixel. For every layout the bytes that a pass
needs from row ``r`` form one run, from ``lo`` to ``hi`` within the pixel:

.. list-table::
   :header-rows: 1

   * - Layout
     - lo
     - hi
   * - replicate
     - 0
     - C - 1
   * - interleave, pass p
     - 64p
     - min(64p + 63, C - 1)
   * - pack
     - 0
     - K x C - 1

The run width is ``w = hi - lo + 1``.

Descriptor
----------

A descriptor beat holds the following fields. Other bits are ignored.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of act_data
     - Legal values
   * - layout
     - 1:0
     - 0 replicate, 1 interleave, 2 pack
   * - C, channels per group
     - 24:16
     - see Layouts
   * - K, groups per pass
     - 36:32
     - see Layouts
   * - B, pixel stride in bytes
     - 56:48
     - channels used (C, or K x C for pack) to 256
   * - R, rows per pass
     - 72:64
     - 1 to 256, and R x B + 32 - gcd(R x B, 32) <= 8192
   * - N, pixels in the group
     - 111:96
     - 1 to 65535

The row limit makes every row set fit in the 256 beats of the line buffer
wherever it starts within a beat. A row set starts at byte ``k x R x B`` of the
group, so its offset within a beat is at most ``32 - gcd(R x B, 32)``. For
example ``C = B = 65`` allows ``R = 125`` (8,125 + 31 bytes) but not
``R = 126``.

Illegal descriptors
~~~~~~~~~~~~~~~~~~~

A descriptor that breaks any rule is dropped with its data beats. The number of
data beats is ``ceil(N x B / 32)`` computed from the fields as given (9-bit
``B``, 16-bit ``N``), so the stream stays aligned and never hangs. Each rule
sets its own sticky bit in the ERROR register of ring node 0:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - LAYOUT
     - layout is 3
   * - 1
     - SHAPE
     - C or K is outside the range of the layout
   * - 2
     - STRIDE
     - B is below the channels used, or above 256
   * - 3
     - ROWS
     - R is 0, above 256, or breaks the line-buffer rule
   * - 4
     - COUNT
     - N is 0

One descriptor can set several bits. A descriptor with layout 3 never sets
SHAPE, and for STRIDE it counts C as the channels used. A group with ``N = 0`` has no data beats.
The rules are checked in the order of the table, but all are evaluated, and a
field that only matters for a failed rule is still checked.

You must send exactly ``ceil(N x B / 32)`` data beats after each descriptor.
A stream that breaks this rule is misaligned until the next ``rst_n``.

Line buffer
-----------

The line buffer holds the data beats of the groups in flight in eight
single-port macros of 256 words. Macro ``m`` holds bytes ``4m`` to ``4m + 3``
of every beat, at the address ``beat index mod 256``. Data beats are numbered
from 0 after reset, in stream order, and descriptors take no index.

An input FIFO of two beats registers ``act_*``. ``act_ready`` is the AND of the
FIFO's not-full register and the main reset synchronizer's output, so no beat
is taken while the logic behind the port is in reset. While ``mbist_mode`` is 1,
``act_ready`` is 0.

Each cycle the single port of the line buffer does one of the following, in
this order of priority:

#. A re-read of one whole beat that the fetch needs now and that was written
   earlier (all eight macros enabled, parity checked on all eight).
#. A write of the data beat at the FIFO head, when the buffer has space and
   one of the following holds: the fetch needs this beat now, in which case it
   also goes to the lane packer (write-through); the beat lies before the next
   beat that the fetch will take (the pass skips it) or after the last beat
   that the staging pass needs; or no pass is staging.

Otherwise the beat waits at the FIFO head. A beat that the staging pass will
need is never written ahead of the fetch, because it would then cost a second
port cycle to re-read.

A descriptor at the FIFO head goes to the descriptor queue (four entries) when
it has space. The buffer has space while fewer than 256 beats are held. A beat
is held from its write until no current or later pass needs it: the beats of a
row set are held until its last pass has staged past them, and the beats of a
dropped group are released as they are written.

Because every beat is written whole, and only written beats are re-read, every
word read from the line buffer is data, and every read is checked.

Staging
-------

The lane packer holds up to four beats in a queue. A beat fetched in cycle
``t``, by a write-through or a re-read, is usable from cycle ``t + 2``. The
fetch takes the beats that the pass needs in ascending order, one a cycle at
most, and skips beats that hold no byte the pass needs.

Window rule
~~~~~~~~~~~

Let ``S_r`` be the group byte address of the first byte of row ``r`` of the
pass, ``N`` the first byte that the pass needs and has not yet captured
(``S_0 + lo`` at the start), ``h = floor(N / 32)`` and ``L = NUM_LANES``. In
each cycle:

#. A window is presented when beat ``h`` is in the queue and, where
   ``N + L > 32(h + 1)`` and the pass needs beat ``h + 1``, that beat too. Its
   start is ``W = N`` and its length is ``len = min(L, E - N)``, where ``E`` is
   ``32(h + 2)`` when beat ``h + 1`` is in the queue and ``32(h + 1)``
   otherwise.
#. Every column of every slice captures the byte at its offset of row ``r``
   (the row in progress) and of row ``r + 1``, where that byte lies in
   ``[W, W + len)``.
#. Row ``r`` is complete when ``S_r + hi < W + len``. A complete row is written
   into the staging bank at row address ``r``, and row ``r + 1`` becomes the row
   in progress. At most one row is written a cycle.
#. The need pointer moves to the first needed byte not yet captured: ``W + len``
   when row ``r`` is not complete, ``max(W + len, S_(r+1) + lo)`` when only row
   ``r`` is, and ``S_(r+2) + lo`` when rows ``r`` and ``r + 1`` are both
   complete. In the last case the next cycle writes row ``r + 1`` with no new
   bytes for it.

This rule lets one window finish a row and start the next one, so a dense pass
stages at the window's full width.

Staging time
~~~~~~~~~~~~

The staging time ``T`` of a pass counts the cycles from its first window to the
window that completes its last row, both included. When the pass's beats reach
the packer at least one a cycle:

.. list-table::
   :header-rows: 1

   * - Rows
     - NUM_LANES 24 to 32
     - NUM_LANES 33 to 48
   * - contiguous (w = B)
     - T = max(R, ceil(R x B / L))
     - max(R, ceil(R x B / 32)) - 1 <= T <= max(R, ceil(R x B / 32)) + 2
   * - with gaps (w < B), w <= L
     - T = R for B <= 32, otherwise max(R, M - k) <= T <= max(R, M - k) + 1
     - R <= T <= R x ceil((w + 31) / 32) + 1
   * - with gaps, w > L
     - T <= R x ceil((w + 31) / L)
     - T <= R x ceil((w + 31) / 32)

``M`` is the number of beats that hold a byte the pass needs, and ``k`` is 1
when the first window needs two beats (see Observing the staging time). Above
32 lanes the fetch of one beat a cycle limits the rate. A dense pass at 24
lanes therefore stages a third longer than at 32 lanes. Examples at ``R = 128``
(the largest legal ``R`` for ``B = 64``):

.. list-table::
   :header-rows: 1

   * - Pass
     - 24 lanes
     - 32 lanes
     - 48 lanes
   * - replicate, C = B = 24
     - 128
     - 128
     - 128
   * - replicate, C = B = 64
     - 342
     - 256
     - 255 to 258

Interleave with ``C = 256`` reads 2 of the 8 beats of every pixel in passes 1
to 3, at 2 cycles a row. Pass 0 takes the stream at one beat a cycle up to the
last beat that it needs, since every beat must be written, and its staging time
follows the stream. The beats after that belong to later passes only, so pass
1's re-reads go before them.

Timeline of one row
~~~~~~~~~~~~~~~~~~~

In an idle router, with the pass's map loaded and its bank free, the single row
of a pass whose last beat is accepted at rising edge ``a``, and which one window
completes, moves as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - a
     - beat enters the input FIFO
   * - a + 1
     - beat written to the line buffer and fetched
   * - a + 2
     - beat in the packer queue
   * - a + 3
     - window with row done in the broadcast launch register
   * - a + 5
     - first drain read in the launch register (two edges after the row done)
   * - a + 6
     - window in the slice input register
   * - a + 7
     - row in the slice's write register
   * - a + 8
     - row written to the staging macros
   * - a + 9
     - drain read in the macros
   * - a + 10
     - row at the column ports

So the row is at the column ports 10 edges after its last beat is accepted.
A row that needs more than one window takes one edge more for each window after
the first one that needs its last beat. Below 32 lanes, a row that spans three
beats arriving one a cycle can take one edge more than that (11 edges at 24
lanes for 49 to 64 bytes that start 16 bytes into a beat).

Observing the staging time
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first window of a pass is launched 3 edges after the acceptance of the last
beat that it needs, when the pass's map is loaded, its bank is free and no other
pass is staging. The first row of the pass is at the column ports 7 edges after
the launch of its last row done, when the previous pass has drained. In an idle
router whose stream delivers one beat a cycle from edge ``a`` on, with the
first window needing the beats up to ``a + k``, the first row is therefore at
the column ports at edge ``a + k + T + 9``. ``k`` is 0 when the first window
lies in one beat and 1 when it needs two.

Draining
--------

Banks move through the states free, staging, full and draining. A pass stages
into a free bank, and its bank turns full two cycles after the launch of its
last row done. Tag and valid of the pass's map are copied into that bank's
drain map at that point, so the next pass's map can load while the bank
drains.

Passes drain in order, one row a cycle from row 0. The first drain read of pass
``n + 1`` is launched at edge ``max(e + 1, f + 2)``, where ``e`` is the launch
of the last drain read of pass ``n`` and ``f`` the launch of the last row done
of pass ``n + 1``. When the next bank is full in time, the array sees no idle
cycle between passes. A bank is free again in the cycle after its last drain
read is launched, and the next pass may stage into it from then on.

The scheduler checks a descriptor and cuts its first pass in 22 cycles, and then
generates the pass's map in 64 cycles, one column a cycle, into the slices'
next-map registers. In an idle router the map is loaded 86 cycles after its
descriptor is accepted, whatever the descriptor and the lane count. The next
pass's map is generated while a pass stages and is loaded 72 cycles after that
pass starts (68 for the next interleave pass of the same row set), so passes
start at least 73 cycles apart (69). The map becomes the staging map when its
pass starts. A pass starts staging when the
previous pass has finished staging, its bank is free and its map is loaded.

Read path
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - What
   * - t
     - ``cr_top`` launch register
     - drain read issue (row, bank)
   * - t + 1, t + 2
     - hub, under-slice register
     - broadcast stages 1 and 2
   * - t + 3
     - slice input register
     - drives the macro pins through the collar mux
   * - t + 4
     - macro
     - read, bank select and parity check in the following cycle
   * - t + 5
     - column output register
     - row at every column port

No register may be added on this path. Parity flags are set one cycle later.

Throughput
~~~~~~~~~~

Within a pass, rows reach the column ports one a cycle with no gap. The figure
``drain_bytes_per_cycle`` counts 64 bytes for every row of a pass over the
cycles from its first to its last row, summed over the passes of the workload.
It is 64 by construction, and the bench measures it.

Broadcast
---------

All fields to the slices (``bc_*``) travel through exactly three registers: the
launch register at the centre of ``cr_top``, a hub (west for slices 0 and 1,
east for slices 2 and 3), and a register under each slice. The slice's input
register is the third. A field launched at edge ``t`` is in every slice's input
register at edge ``t + 3``. The main reset for the slices, ``rst_n`` at the
slice pins, travels beside them through the hub and under-slice registers.

Parity
------

Every macro word holds 32 data bits, an even parity bit over them (bit 32) and
an even parity bit over the 8 address bits of the write (bit 33). This follows
the 256 x 10 memory with one parity bit for incoming and one for outgoing data
in *CED for S-boxes of symmetric block ciphers*, section 5, "Parity-Based
CED".
On every checked read, the data parity of bits 31:0 and bit 32 is recomputed,
and the parity of the read address is compared with bit 33. A mismatch sets
that macro's sticky data or address flag. An address mismatch is how a decoder
fault that reads the wrong word shows.

Checked reads are every drain read (the four macros of the bank) and every
line-buffer re-read (all eight macros). MBIST reads are not parity checked.

Error injection
~~~~~~~~~~~~~~~

The INJECT register of a ring node arms an inversion of the data parity bit,
the address parity bit or both on the next write to one chosen macro of that
node. The request crosses to ``clk`` by a handshake. The bit reads 1 until the
write has been made. The corrupted word sets the flag when it is next read.
Line-buffer beats that are only written through are never read again. To raise
a line-buffer flag, arm the injection in an idle router and then send a group
with its data right behind its descriptor: the beats written before its map is
loaded are re-read by its first pass.

Memory BIST
-----------

While ``mbist_mode`` is 1, ``cr_mbist`` runs March C- on all 40 macros at once,
first with a solid background and then with a checkerboard. March C- is

``{any(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); any(r0)}``

which is 10 operations an address, 2,560 cycles for 256 words and 5,120 for
both backgrounds. The solid background is all zeros. The checkerboard
background of address ``a`` is ``0x2_AAAA_AAAA`` (bits 33:0) inverted when
``a`` is odd. ``w1`` and ``r1`` use the inverted background.

The run starts at the third clk edge after the main reset is released with
``mbist_mode`` at 1, and ``mbist_mode`` may change only while ``rst_n`` is
asserted. Operations enter the broadcast launch register, so that they reach
the farthest staging macro over the same three stages as functional traffic.
The line-buffer macros get the same stream delayed by three cycles, so all 40
macros see each operation at the same edge.

Each macro's collar compares every read with the expected word and keeps a
sticky fail flag and a sticky tested flag. A macro that was never compared
reads as not tested, never as passing. Done rises 16 cycles after the last
operation is launched, after the last compare has reached its flag. All flags
are cleared when a run starts.

Each ring node copies its macros' fail and tested flags into ring-domain
registers when it sees done, and sets its STATUS.BIST_DONE bit after the copy.
A node that is out of reset takes the copy whenever it sees done at 1, also
after a ring reset of its own in MBIST mode. The copies are cleared by
``ring_rst_n`` and when the node sees a new run start, so the main reset that
ends MBIST mode keeps them. Wait for
BIST_DONE at every node before you assert ``rst_n`` to leave MBIST mode.

The run takes 5,120 operation cycles and finishes within 5,200 cycles of the
reset release, against the 12,000 allowed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - What
   * - ``clk``
     - main clock, 909 ps
   * - ``ring_clk``
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - main reset, active low
   * - ``ring_rst_n``
     - ring reset, active low

Stopping a clock is not supported.

.. list-table::
   :header-rows: 1

   * - Mode
     - mbist_mode
     - scan_en
     - scan_mode
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - clk 1.1 GHz, ring_clk 200 MHz
   * - mbist
     - 1
     - 0
     - 0
     - clk 1.1 GHz, ring_clk 200 MHz
   * - shift
     - 0
     - 1
     - 1
     - both at 100 MHz

Each reset is asserted asynchronously and released through a two-flop
synchronizer in ``cr_top``. All other flip-flops use synchronous reset, because
ASAP7 has no scan flop with an asynchronous reset. In scan mode the
synchronizers are bypassed and every clock gate is enabled. Every clock gate is
also open while its domain's reset is asserted, so that gated registers see the
reset edges.

Each reset is also synchronized into the other domain. Both ends of every
crossing between ``clk`` and ``ring_clk`` are held in reset while either reset
is asserted, so a reset of one domain never leaves a handshake half done.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - input FIFO, line buffer pointers, descriptor queue, scheduler, banks and
       maps, broadcast, column outputs, parity and error flags, MBIST flags and
       controller, pending injections, both ends of every crossing
     - ring registers (SCRATCH, INJECT selection), BIST result copies and
       STATUS.BIST_DONE
   * - ``ring_rst_n``
     - ring nodes, frames in flight, ring registers, BIST result copies,
       pending injections, both ends of every crossing
     - all ``clk`` state: traffic continues, flags keep their values

Minimum length
~~~~~~~~~~~~~~

Each reset must be held for at least 8 ``ring_clk`` periods (40 ns, 44 ``clk``
periods), with both clocks running. That covers both synchronizers, the
broadcast to the slices, the reset of each crossing from the other side, and
one full frame time of the ring.

Outputs during reset
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - While the reset is asserted
   * - ``act_ready``
     - 0 as soon as ``rst_n`` falls (combinational through the synchronizer)
   * - ``col_valid``, ``col_tag``, ``col_data``
     - rows already in the read pipeline may appear up to the fourth ``clk``
       edge after ``rst_n`` falls. From the fifth edge all are 0
   * - ``ring_in_ready``
     - 0 as soon as ``ring_rst_n`` falls, and from the second ``ring_clk``
       edge after ``rst_n`` falls, once the main reset has crossed into
       ``ring_clk``. A frame in flight then is lost
   * - ``ring_out_valid``
     - 0 from the second ``ring_clk`` edge after ``ring_rst_n`` falls. While
       ``rst_n`` alone is asserted, a byte already taken leaves ``ring_out`` at
       its time or not at all
   * - ``scan_out``
     - not defined outside shift mode

After release, ``act_ready`` rises within 4 ``clk`` edges of ``rst_n`` rising,
and ``ring_in_ready`` within 6 ``ring_clk`` edges of the later of the two
resets rising. A transfer in the first cycle that a ready is high is taken.

Register ring
-------------

Configuration and status ride a daisy chain of ring nodes on ``ring_clk``:
``ring_in`` pins, node 0 in ``cr_top``, nodes 1 to 4 in ``u_slice0`` to
``u_slice3``, a return register in ``cr_top``, and the ``ring_out`` pins. A
frame is four bytes, and each node delays every byte by one ``ring_clk`` cycle.
The frame format and the register map are in :doc:`interface`.

``ring_in_ready`` is 1 while every ring node and both ends of every crossing
are out of reset. You hold each byte until it is taken. There is no
backpressure on ``ring_out``.

Sizes
-----

``NUM_LANES`` is set in ``cr_pkg`` within 24 to 48. The crossbar is the part
of the slice whose size follows it, so it was set from the first synthesis of
the slice (ASAP7, RVT and LVT, slow corner, before scan and placement) to come
nearest the planned 24,000 cells a slice:

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - cr_slice cells
   * - 32
     - 21,849
   * - 36
     - 24,533
   * - 40
     - 26,472

``NUM_LANES`` is therefore 36. At 36 lanes the top's own logic (the slices
and macros aside) came to 34,559 cells at its first synthesis, against the
planned 14,000. The lane packer takes 12,610 of them (its four-beat queue and
the 36-lane window shifter), the broadcast registers 5,355 and the line buffer
4,179. After the window shifter took copied select registers and the line
buffer's port decision was prepared for both fetch outcomes, the top
synthesized to 31,655 cells, with 9,409 in the lane packer (run top-place-3).
The top misses its plan of 14,000 cells. In release-9 it synthesized to
32,715 cells, and sign-off's size check counts 30,042 of them (buffers
and ties aside) against the 21,000 that it allows; the router came to about
131,500 cells (4 x 24,699 + 32,715) against about 110,000 planned. Meeting the plan would take a smaller lane packer and broadcast.
Above 32 lanes the stream rate of one beat a
cycle bounds dense staging, so 36 lanes stage contiguous rows as fast as 32 and
take a row that straddles two beats in one window more often. The bench also
runs at 24 and 48 lanes.

Floorplan and clocking
----------------------

The floorplan, the clock trees, the port budgets of the slice and the power
grid are derived in :doc:`implementation`.
