Subsystem interface
===================

``trk_subsys`` is the tracker as the SoC will take it. It has one clock
(``clk``, 50 MHz in the prototype) and one asynchronous reset, and it talks to
the rest of the chip through five ports: two camera streams, one memory
master, one register slave and one event stream. Everything in this document
is what a testbench sees at those ports. The algorithm behind the track
records is given in the design specification (section "Matching scheme").

Parameters
----------

============== ========= ====================================================
Parameter      Prototype Meaning
============== ========= ====================================================
``FRAME_W``    1280      active pixels per line, a multiple of 64
``FRAME_H``    720       active lines per frame, a multiple of 24, at least 96
``MAX_TRACKS`` 1126      track slots per camera
============== ========= ====================================================

Short frames (``FRAME_H`` = 96 or 120 at full width) are used in CI. Every
size rule below is written in terms of these parameters.

Ports
-----

Clock and reset
~~~~~~~~~~~~~~~

=========== === ======================================================
Port        Dir Description
=========== === ======================================================
``clk``     in  subsystem clock
``rst_n``   in  asynchronous reset, active low, released inside through
                a two-flop synchronizer
``pclk_en`` out phase of the register clock (``clk`` divided by 2); the
                APB port is sampled on ``clk`` edges where it is high
``irq``     out level interrupt, registered, the OR of the enabled
                ``IRQ_STATUS`` bits
=========== === ======================================================

While the synchronized reset is asserted, ``camN_ready``, ``mem_awvalid``,
``mem_arvalid``, ``mem_wvalid``, ``apb_pready``, ``evt_valid`` and
``dbg_valid`` are low, so no transfer is offered or accepted. The exception
is ``mem_bready`` and ``mem_rready``, which are always high, so a response
that arrives in reset is taken and dropped. The subsystem keeps no record of
bursts issued before its reset, and a response that arrives after the
release would be steered to a client that never asked for it. The memory
side must therefore be reset with the subsystem, which the prototype does by
stretching the core reset to its memory crossing. The first cycle after the
release is a normal cycle: a transfer offered in it is accepted by the usual
rules.

Camera streams (``cam0_*``, ``cam1_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ========================================================
Port             Dir Description
================ === ========================================================
``camN_valid``   in  a beat of two pixels is offered
``camN_ready``   out the beat is taken when valid and ready are both high
``camN_data``    in  16 bits, pixel x in bits 7:0 and pixel x+1 in 15:8 (x even)
``camN_sof``     in  with valid, this beat is the first of a frame (row 0, x 0)
``camN_eol``     in  with valid, this beat is the last of a line
``camN_lost``    in  level, the receiver has declared the link lost; not
                     qualified by valid
================ === ========================================================

A frame is ``FRAME_H`` lines of ``FRAME_W/2`` beats. A frame that starts
without ``sof``, has a line of another length, or has another number of lines
is a geometry error and is handled like a lost link (section "Link loss"
below). The subsystem may hold ``camN_ready`` low. The receiver's FIFO
absorbs this. A 720p60 line brings 640 beats in 1,111 cycles of a 50 MHz
``clk``, up to 37 million beats a second while the line is active. The
subsystem takes one beat a cycle and holds ``camN_ready`` low only while a
frame start waits for a candidate buffer that the previous frame still holds.

Memory master (``mem_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI4 subset with 64-bit data, one ID and in-order completion. Bursts are
INCR, 8 bytes a beat, all byte lanes written (there is no strobe), at most 32
beats, and never cross a 1 KB boundary. Addresses are byte addresses within a
16 MB space (bits 31:24 are zero). The byte at address A travels in bits
``8*(A mod 8) + 7 : 8*(A mod 8)`` of its beat.

================ === ==================================================
Port             Dir Description
================ === ==================================================
``mem_awvalid``  out write address valid
``mem_awready``  in  write address ready
``mem_awaddr``   out 32 bits, 8-byte aligned
``mem_awlen``    out 8 bits, beats minus one (at most 31)
``mem_wvalid``   out write data valid
``mem_wready``   in  write data ready
``mem_wdata``    out 64 bits
``mem_wlast``    out last beat of the burst
``mem_bvalid``   in  write response valid
``mem_bready``   out write response ready (always high)
``mem_bresp``    in  2 bits, OKAY or SLVERR
``mem_arvalid``  out read address valid
``mem_arready``  in  read address ready
``mem_araddr``   out 32 bits, 8-byte aligned
``mem_arlen``    out 8 bits, beats minus one (at most 31)
``mem_rvalid``   in  read data valid
``mem_rready``   out read data ready (always high)
``mem_rdata``    in  64 bits
``mem_rresp``    in  2 bits, OKAY or SLVERR
``mem_rlast``    in  last beat of the burst
================ === ==================================================

The subsystem never offers write data before its address has been accepted
and never has more than 8 reads or 8 writes outstanding. ``mem_rready`` and
``mem_bready`` are always high, so the memory side must be able to deliver a
beat every cycle. Reads and writes are independent, and their relative order
is free, but a read must return the data of every write whose response the
memory has already given. A response with SLVERR aborts the frames of both cameras
(section "Memory error" below).

The outcomes in this document hold while the memory keeps the
specification's budget (design specification, section "Budget"). It must
carry 280 MB/s of the subsystem's traffic, 70 % of the port's 400 MB/s, and
return the last beat of a read within 50 cycles of its address handshake on
average under that load.

Register slave (``apb_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

APB3, 32-bit data, 12-bit byte address, timed by ``pclk_en``. ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` in;
``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out. An access to an address
not in the register map completes with ``apb_pslverr`` high, reads zero and
writes nothing.

Event stream (``evt_*``)
~~~~~~~~~~~~~~~~~~~~~~~~

One event each time a track list is complete in memory.

================ === ======================================================
Port             Dir Description
================ === ======================================================
``evt_valid``    out event offered
``evt_ready``    in  event taken
``evt_camera``   out camera, 0 or 1
``evt_frame``    out 16 bits, the list's frame number
``evt_slot``     out 2 bits, the ring slot that holds the list
``evt_count``    out 12 bits, records in the list
``evt_flags``    out 4 bits, as the list header's flags
================ === ======================================================

The event on offer is held in the ``evt_*`` outputs until taken, and behind
it the events of each camera queue four deep. A new event to a full queue
replaces the oldest queued one, and ``LIST_STATE`` still tells the reader
which slots hold lists. Tracking never waits for ``evt_ready``.

Debug probes (``dbg_*``)
~~~~~~~~~~~~~~~~~~~~~~~~

``dbg_data`` (72 bits) and ``dbg_valid`` carry one internal bus, chosen by
``PROBE_SEL``, for the trace unit.

Memory formats
--------------

Memory map
~~~~~~~~~~

Each camera owns 4 MB, camera 1 at ``0x400000``. Offsets within a camera:

============ ======== ====================================================
Offset       Size     Content
============ ======== ====================================================
``0x000000`` 512 KB   coarse levels, frame slot 0 (even frame numbers)
``0x080000`` 512 KB   coarse levels, frame slot 1 (odd frame numbers)
``0x100000`` 512 KB   track patches, slot 0
``0x180000`` 512 KB   track patches, slot 1
``0x200000`` 512 KB   candidate patches, slot 0
``0x280000`` 512 KB   candidate patches, slot 1
``0x300000`` 128 KB   track-list ring, four slots of 32 KB
============ ======== ====================================================

Frame number N writes coarse slot ``N mod 2``, track-patch slot ``N mod 2``
and candidate slot ``N mod 2``, and reads the other slot of each.

Coarse levels
~~~~~~~~~~~~~

Levels 1 to 3 are stored as 32 x 32 pixel tiles of 1 KB, row-major inside the
tile (byte ``32*(y mod 32) + (x mod 32)``). Tiles are row-major over the level,
with ``ceil(W_L/32)`` tiles a row and ``ceil(H_L/32)`` tile rows; the bottom
tile row is padded and the padding is never read. Level 1 starts at offset 0
of the frame slot, level 2 follows level 1's last tile and level 3 follows
level 2's. At 1280 x 720: level 1 has 20 x 12 tiles at 0x00000, level 2
10 x 6 at 0x3C000 and level 3 5 x 3 at 0x4B000.

Patches
~~~~~~~

A level-0 patch is 13 x 13 pixels centred on an integer position, stored as 13
rows of 16 bytes (13 pixels and three zero bytes), 208 bytes at the start of a
256-byte slot. Track ``i`` uses slot ``i`` of the track-patch area; the
candidate of grid cell ``k`` uses slot ``k`` of the candidate area.

Track list
~~~~~~~~~~

A list occupies one 32 KB ring slot: the header at offset 0 and records from
offset 8, eight bytes each. The header is written after the last record has
its write response, so it also serves as the list's trailer: a reader that
finds the marker and the frame number it expects knows that the records
before it are complete.

Header, 64 bits:

====== =====================================================================
Bits   Field
====== =====================================================================
15:0   frame number (counts lists written for this camera since reset)
16     camera
28:17  record count (at most ``2*MAX_TRACKS``, which needs 12 bits)
32:29  flags: bit 29 link lost or geometry error, bit 30 memory error,
       bit 31 band overwrite or pyramid overrun seen, bit 32 overload
       seen. An abort list sets only bit 29 or bit 30.
40:33  lists dropped since the previous list (saturating at 255)
52:41  active tracks after this frame
55:53  zero
63:56  ``0xA5`` (list marker)
====== =====================================================================

Record, 64 bits:

====== =====================================================================
Bits   Field
====== =====================================================================
13:0   x in eighths of a pixel
26:14  y in eighths of a pixel
30:27  status
31     zero
42:32  track slot
52:43  best level-0 cost (zero where no level-0 search ran, and in
       ``LINK_LOST`` and ``MEMORY_ERROR`` records)
63:53  age in frames, saturating at 2047 (zero for a new track)
====== =====================================================================

Status codes:

==== ================== ===================================================
Code Name               Meaning
==== ================== ===================================================
0    ``TRACKED``        matched and kept; x, y are the new position
1    ``NEW``            seeded at the end of this frame; x, y are the corner
2    ``SEARCH_BORDER``  level-0 winner on the border of its search
3    ``IMAGE_EDGE``     result outside the tracking margin
4    ``LOW_TEXTURE``    gradient energy below ``TEXTURE_MIN``
5    ``NOT_UNIQUE``     second-best cost too close to the best
6    ``BACK_BORDER``    backward winner on the border of its search
7    ``BACK_MISMATCH``  round trip more than half a pixel
8    ``OVERLOAD``       not admitted in its stripe
9    ``LINK_LOST``      frame aborted by link loss or geometry error
10   ``BAND_OVERWRITE`` a band row was overwritten before the track read it
11   ``MEMORY_ERROR``   frame aborted by a memory error
==== ================== ===================================================

For codes 2 to 11 the position is the start position of the frame, and the
slot is free afterwards.

Registers
---------

Per-camera registers are at ``0x100`` for camera 0 and ``0x180`` for camera 1.

======= ================== === ================================================
Address Name               Acc Description
======= ================== === ================================================
0x000   ``ID``             RO  ``0x54524B01``
0x004   ``CTRL``           RW  bit 0 camera 0 enable, bit 1 camera 1 enable
                               (reset 3)
0x008   ``IRQ_STATUS``     W1C bit 0/1 list done camera 0/1, bit 2/3 error
                               camera 0/1 (a list with header flag bit 29 or
                               31), bit 4 memory error
0x00C   ``IRQ_ENABLE``     RW  same bits, reset 0
0x010   ``TEXTURE_MIN``    RW  16 bits, reset 400
0x014   ``UNIQUE_RATIO``   RW  5 bits, in sixteenths, reset 9
0x018   ``HARRIS_MIN``     RW  31 bits, reset 20000
0x01C   ``CAPACITY``       RO  bits 11:0 ``MAX_TRACKS``, bits 20:16 admission
                               limit (19)
0x020   ``PROBE_SEL``      RW  4 bits, debug bus select
0x024   ``PATH_COST_MAX``  RW  12 bits, reset 560
0x100+  ``FRAME_COUNT``    RO  32 bits, lists written, its low 16 bits the
                               next list's frame number
0x104+  ``ACTIVE``         RO  active tracks
0x108+  ``OVERLOADS``      RO  tracks refused admission, cumulative
0x10C+  ``OVERWRITES``     RO  band overwrite errors, cumulative
0x110+  ``LOSSES``         RO  link losses and geometry errors, cumulative
0x114+  ``LIST_STATE``     RO  bits 2i+1:2i state of ring slot i (0 free,
                               1 full, 2 locked, 3 being written),
                               bits 15:8 drops since reset
0x118+  ``LIST_LOCK``      RW  bit 4 lock, bits 1:0 slot, reads bits 4 and 1:0
                               as last written and the other bits zero
                               (``LIST_STATE`` shows the lock)
0x11C+  ``LIST_ACK``       WO  writing slot s (bits 1:0) marks it sent (free)
0x120+  ``LAST_LIST``      RO  bits 1:0 slot and 31:16 frame number of the
                               newest complete list
0x124+  ``OVERRUNS``       RO  pyramid overruns, cumulative: coarse tile rows
                               dropped, and candidate patches read when the row
                               that replaces their oldest row may already be
                               coming in
======= ================== === ================================================

``TEXTURE_MIN``, ``UNIQUE_RATIO``, ``HARRIS_MIN``, ``PATH_COST_MAX`` and
``CTRL`` are sampled by each camera at its frame start, seven cycles after it accepts the frame's
first beat. A write during a frame takes effect at the next frame of that
camera. ``CTRL`` also drives the camera's clock gate, which acts at once
(section "Concurrent requests").

List ring
~~~~~~~~~

When a list starts, the writer takes the next slot after the previous list's
slot, in ring order, whose state is free, so the search takes the previous
list's slot last. When no slot is free, it takes the oldest full slot that is
not locked, and counts one drop. A locked slot is never written. With one slot
locked and the other three full, the oldest of the three is dropped. The
reader locks the slot that it is sending through ``LIST_LOCK`` and frees it
through ``LIST_ACK``. A lock or an acknowledgement that reaches the ring in
the cycle of a list start applies before the choice (section "Concurrent
requests").

The first list after reset goes to slot 0. One slot at most is locked: a
``LIST_LOCK`` write with bit 4 set locks the slot in bits 1:0 and releases
any other, and a write with bit 4 clear releases the lock. ``LIST_ACK`` of
the locked slot frees and unlocks it. A drop is counted when the list that
causes it starts, and that list's header reports it.

Link loss
~~~~~~~~~

While ``camN_lost`` is high, or after a geometry error, the camera's frame is
aborted. Its list holds every track that was active at the frame start, in
slot order, with status ``LINK_LOST``, the start position and header flag bit
29. The camera's table is then empty, ``LOSSES`` counts one, and the camera
takes no tracks until the next beat with ``sof`` after ``camN_lost`` has
fallen. The other camera is not affected. A loss that arrives after the last
row of a frame aborts the next frame instead.

Memory error
~~~~~~~~~~~~

A response with SLVERR aborts the frame in progress on both cameras. Any
response other than OKAY is taken as an error, and a read burst counts once,
at its last beat. Each list holds the tracks active at its frame start with
status ``MEMORY_ERROR`` and header flag bit 30, and ``IRQ_STATUS`` bit 4 is
set. Both tables are empty afterwards. An error that comes after a camera's
list has issued its header aborts that camera's next list instead (section
"Concurrent requests").

Concurrent requests
-------------------

The tables below cover every place where two requests can meet on one
register, address or resource, in one cycle or overlapping in time. Each row
gives the outcome, or why the order is free, and the check that exercises the
case. "None" means that no testbench or model test reaches it. Cycles are
``clk`` cycles.

Registers
~~~~~~~~~

Every access is one APB transfer, so two host accesses never meet. The
requests that meet at a register are a host access and the hardware.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - A read in the cycle in which the hardware updates the register (any
       counter, ``OVERRUNS``, ``LIST_STATE``, ``LAST_LIST``, ``IRQ_STATUS``)
     - Read data is decoded from the register as it stands before the
       access-phase edge, so the read returns the old value and the next
       read the new one. No register clears on a read.
     - none
   * - A write to a read-only register while the hardware updates it
     - The write is ignored without an error, and the update is made.
     - register testbench (writes to read-only registers)
   * - A write of ones to ``IRQ_STATUS`` in the cycle in which a source sets
       the same bit
     - The bit stays set, and the other bits written with a one clear.
       Sources of different bits all set them in one cycle.
     - register testbench (a set in the cycle of the clearing write)
   * - ``irq`` against ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - ``irq`` is registered from the next ``IRQ_STATUS`` and the present
       ``IRQ_ENABLE``. It changes in the same cycle as ``IRQ_STATUS`` after
       a set or a clear, and one cycle after an ``IRQ_ENABLE`` write takes
       effect.
     - register testbench, level only (read two cycles after each write)
   * - A settings write (``TEXTURE_MIN``, ``UNIQUE_RATIO``, ``HARRIS_MIN``,
       ``PATH_COST_MAX``, ``CTRL``) against a frame start
     - A write that has taken effect by the frame-start cycle, seven cycles
       after the frame's first beat is accepted, applies to that frame, and
       a later one to the camera's next frame.
     - table testbench (a disabled frame), none for a write in the sampling
       cycle
   * - ``LIST_LOCK`` and ``LIST_ACK`` writes of the two cameras
     - Each write gives one pulse to its camera's ring in the cycle after
       the access-phase edge. Writes are at least two cycles apart, so no
       two pulses meet.
     - register testbench (one pulse per access)
   * - A ``LIST_LOCK`` read after the ring has dropped the lock (an
       acknowledgement of the locked slot)
     - ``LIST_LOCK`` still reads the value last written. ``LIST_STATE``
       shows the lock as the ring holds it.
     - register testbench (read-back of the written value)
   * - The registers of one list against its event
     - ``ACTIVE``, ``OVERLOADS`` and ``OVERWRITES`` take their new values at
       the end of the cycle in which the header write is issued.
       ``FRAME_COUNT`` changes three cycles after the header's ``mem_bvalid``,
       ``LAST_LIST``, ``LIST_STATE``, ``IRQ_STATUS`` and ``irq`` one cycle
       later, and ``evt_valid`` rises one cycle after that at the earliest. A
       host that reads them after ``irq`` or the event finds the list counted.
       ``LOSSES`` counts a link-loss list when the list starts, and
       ``OVERRUNS`` counts each overrun when the pyramid finds it, also in a
       frame that gives no list.
     - top-level subsystem bench, lists and end state (values, not cycles)
   * - An access across a reset (setup phase in reset, or the access phase
       at the first ``pclk_en`` after the release)
     - ``apb_pready`` is low in reset and high from the first edge after the
       release, and ``pclk_en`` is first high in the second cycle after it.
       An access phase at that edge completes normally.
     - register testbench (reset in mid-access, setup phase in reset), smoke
       test, top-level subsystem bench ``core_reset``

Memory and list ring
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - Several memory clients on one channel in one cycle
     - One grant a channel and cycle, to the first requester in ring order
       after the client granted last (subsystem design note, section "Grant
       rule"). A read and a write grant can go out in the same cycle.
     - arbiter testbench (grant rule at every grant, equal shares)
   * - Write data of several granted bursts
     - Sent in grant order, each burst only after its own address has been
       accepted.
     - arbiter testbench (write data never ahead of its address)
   * - A read and a write of one address in flight together
     - Never from the subsystem while the memory keeps that budget. A frame
       reads the other frame slot, a frame's list starts after every write
       response of the frame before, and a list header follows the responses
       of its records. The order of reads and writes at the memory is
       therefore free, but a read must return every write whose response has
       been given. With a slower memory, the tail of frame N can read an
       address of slot N-1 while or after frame N+1 writes it, and the
       overwrite guard then lists the tracks concerned as
       ``BAND_OVERWRITE``.
     - top-level subsystem bench (frame slots), top-level bench (memory
       path)
   * - Frame N+1's writes against the tail of frame N, which reads frame
       slot N - 1
     - They never meet on an address while the memory keeps that budget
       (design specification, section "Frame slots in memory"). With a
       slower memory, the tail of frame N can read an address of slot N-1
       while or after frame N+1 writes it, and the overwrite guard then
       lists the tracks concerned as ``BAND_OVERWRITE``.
     - top-level subsystem bench (frame slots, ``dense_bottom`` without
       vertical blanking, ``full720``)
   * - The subsystem and the USB readers at the memory bridge (prototype)
     - ``trk_axi_mux`` grants the subsystem on a tie, and an address on offer
       stays on offer until taken. The readers have one read outstanding.
     - USB testbench (memory, non-blocking)
   * - An error response while a list of a camera has not issued its header
     - Each camera aborts the list it has open. Every track active at its
       frame start is listed as ``MEMORY_ERROR`` with header flag bit 30,
       and ``IRQ_STATUS`` bit 4 is set two cycles after the error response.
       A camera with no list open or queued writes a ``MEMORY_ERROR`` list
       of its tracks (no records when it has none), stopped by ``CTRL`` or
       not.
     - table testbench (errors during the sort, dispatch and seed selection
       and between frames), top-level subsystem bench ``slverr``, top-level
       bench ``sdram``
   * - Several error responses before an abort list has issued its header,
       in consecutive cycles or not
     - They all belong to that abort, also while its list waits in the queue
       behind another, so each camera gives one ``MEMORY_ERROR`` list.
     - table testbench (three errors in a row on an idle table), subsystem
       scenarios ``dep_err_burst`` and ``dep_err_queued``
   * - An error response just before a list issues its header write
     - Errors reach the tables one cycle after the response, and a list
       issues its header write at least four cycles before the header's
       ``mem_awvalid``. An error that reaches a table in the cycle in which
       its list would issue the header, or earlier, aborts the list. No
       header of that list is written, ``OVERLOADS`` and ``OVERWRITES`` do
       not count its records, and the abort list goes into the same slot
       with the same frame number and the drop count of the list start. An
       error that reaches it later leaves the list as it is.
     - table testbench (an error a cycle before the header issue and in it,
       under a full ring), subsystem scenarios ``dep_err_before_issue`` and
       ``dep_err_at_issue``
   * - An error response after a list has issued its header, an error
       response to that header write included
     - The list is not aborted, and the error aborts the camera's next list.
       That is the next frame already queued with no abort cause, or else a
       ``MEMORY_ERROR`` list of the tracks after the list in progress, which
       follows it at once.
     - table testbench (an error after the header is issued, an error
       response to the header), subsystem scenario ``dep_err_after_issue``
   * - An error response to a header write
     - No event and no list bit in ``IRQ_STATUS``. The slot goes back to
       free, ``LAST_LIST`` keeps its value, and ``FRAME_COUNT`` and the frame
       number advance.
     - table testbench (an error response to the header), subsystem scenario
       ``dep_err_header_resp``
   * - An error response that reaches a table in a frame-start cycle, seven
       cycles after the frame's first beat is accepted
     - The error belongs to that frame, whose first beat was taken before
       it, so the frame gives one ``MEMORY_ERROR`` list of the tracks active
       at its start and no list of its own. On an idle table an error a
       cycle earlier gives a ``MEMORY_ERROR`` list first, and the frame then
       gives its own list. A frame that starts with ``CTRL`` low gives no
       list, so the error gives its own ``MEMORY_ERROR`` list after it.
     - table testbench (errors at an enabled and a disabled frame start, and
       a cycle before one), subsystem scenario ``dep_err_frame_start``
   * - An error response and a link loss for the same frame
     - The first to arrive sets the abort. In the same cycle the memory
       error wins (``MEMORY_ERROR``, no ``LOSSES`` count).
     - none
   * - An error response and a link loss between frames (section "Link
       loss") reaching a table in one cycle
     - When the error joins a list that is open or queued, the loss gives a
       ``LINK_LOST`` list of its own after it and ``LOSSES`` counts one. When
       both would start a list, one ``MEMORY_ERROR`` list covers both and
       ``LOSSES`` does not count the loss, as for one frame. The camera then
       waits for a frame start as after any loss. In different
       cycles, a frame list that has not issued its header takes the error,
       and the loss gives its ``LINK_LOST`` list after it. Otherwise the
       earlier cause gives its list, and the later one either joins it or
       gives an empty list of its own right after it. Which of the two is
       free.
     - table testbench (on an idle table and with a list open), subsystem
       scenarios ``dep_loss_err_idle``, ``dep_loss_err_idle_stray`` (a beat
       without ``sof`` after the one list) and ``dep_loss_err_open``
   * - A loss or an error response that finds a table's queue of four
       frames and aborts full
     - It waits until an entry is free and is then taken as if it had just
       arrived, so it is never dropped.
     - table testbench (a loss and an error behind a held header)
   * - A list start and a ``LIST_LOCK`` pulse in one cycle
     - The lock applies first, so the writer chooses among the other slots and
       the locked slot is not written. A stand-alone abort list, on a
       camera with no list in progress or queued, starts three cycles after
       its error response, and lock and acknowledge pulses up to that cycle
       apply before the choice.
     - table testbench (lock at the list start)
   * - A list start and a ``LIST_ACK`` pulse in one cycle
     - The acknowledgement applies first, so the acknowledged slot is free for
       the choice (and unlocked if it was locked), and the writer counts no
       drop because of it.
     - table testbench (the oldest and the newest of four full slots),
       subsystem scenario ``dep_ack_at_start``
   * - ``LIST_ACK`` of the slot being written, also in the cycle in which the
       list completes
     - The slot stays being written and becomes full when the header is in.
       A lock on it is released.
     - none
   * - ``LIST_LOCK`` of the slot being written
     - The list is finished into the slot. ``LIST_STATE`` shows 3 until the
       header is in, then 2.
     - USB testbench against its own ring model, none against the RTL ring
   * - The list reader and the ring writer at one slot
     - A locked slot is never chosen. After its lock the reader requires
       ``LIST_STATE`` = 2 and a header whose marker, frame number and camera
       match the event. A slot taken before the lock fails one of them, and
       the reader releases the lock and counts a stale event.
     - USB testbench (stale events, against its ring model), top-level USB
       bench ``stall``
   * - The reader's list reads against the list writer
     - The header is written after every record burst has its response, and
       the event follows the header's response, so a read after the event
       finds the complete list.
     - top-level USB bench (lists equal to SDRAM and the model)
   * - An engine band read and the pyramid's write of the same level-0 row
     - The guard at the end of the level-0 load turns the track into
       ``BAND_OVERWRITE`` (design specification, section "Overwrite
       guard"), so a word read beside its write is never used.
     - engine testbench ``overrun``
   * - A track slot read and written in one cycle
     - Never. Dispatch and collection address different slots, and the
       free-slot scan runs ahead of the takes (track table design note).
     - table testbench (Icarus, where such a read returns unknown data,
       every list against the model)
   * - A subsystem reset with bursts outstanding
     - Responses in the reset are taken and dropped. The memory side must be
       reset with the subsystem (section "Clock and reset").
     - arbiter testbench (arbiter and memory model reset in mid-traffic),
       top-level bench ``core``

Streams
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - ``camN_lost``, or a beat with ``camN_sof``, inside a frame
     - The frame is cut in that cycle and the beat is dropped. The frame's
       list holds its start tracks as ``LINK_LOST``. The camera waits for a
       later beat with ``camN_sof`` and ``camN_lost`` low, so the frame whose
       first beat cut the frame is lost as well.
     - pyramid testbench ``short_lost`` and ``short_geometry``, table
       testbench (loss during the sort and during dispatch), top-level
       subsystem bench ``link_loss``
   * - ``camN_lost``, or a beat without ``camN_sof``, after a frame's last
       beat and before the next frame start
     - The finished frame gives its list, and the next frame is aborted at
       once with a ``LINK_LOST`` list of the tracks the camera holds. An
       abort that comes before the finished frame's ``frm_end`` (up to seven
       cycles after its last beat) is held inside the pyramid until the
       cycle after it.
     - table testbench (loss after the last row), model test
       ``test_beats_without_frame_start``, top-level subsystem bench
       ``loss_at_end`` and ``loss_at_end_stray`` (3 and 2 cycles after the
       last beat)
   * - ``camN_lost``, or beats without ``camN_sof``, while the camera waits
       after a reset, a link loss or a geometry error
     - Discarded without a list. A memory error leaves the camera as it
       was, so after a finished frame and a ``MEMORY_ERROR`` list they abort
       the next frame with an empty ``LINK_LOST`` list.
     - model tests ``test_beats_without_frame_start``,
       ``test_loss_after_memory_error_between_frames``,
       ``test_memory_error_while_waiting`` and
       ``test_memory_error_with_a_loss``, subsystem scenarios
       ``dep_err_between`` and ``dep_loss_err_idle_stray``, pyramid testbench
       ``short_geometry`` (the rest of the cut frame) and ``short_lost`` (the
       loss held while waiting)
   * - A beat with ``camN_sof`` and ``camN_lost`` high together
     - Not a frame start. It is dropped while the camera waits, and after a
       finished frame it aborts the next one.
     - none
   * - A beat with ``camN_sof`` and ``camN_eol`` high together (a frame
       start that also ends its line)
     - A geometry error of a frame that has started. The beat is taken, the
       frame-start cycle samples the settings and the frame takes a frame
       number, and the frame is cut at once. Its list holds its start tracks
       as ``LINK_LOST``, ``LOSSES`` counts one, and the camera waits for the
       next beat with ``camN_sof`` and ``camN_lost`` low.
     - subsystem scenario ``dep_sof_eol``
   * - A frame start while the candidate buffer it needs is still held
     - ``camN_ready`` is low on the first beat until the table releases the
       buffer.
     - pyramid testbench ``short_held_buffer``
   * - ``CTRL`` stops a camera during a frame
     - The frame goes on and gives its list. The clock gate closes once the
       camera is idle, and from then on its beats are taken and dropped
       (``camN_ready`` high). A frame that starts before then is received
       and writes its coarse levels and candidate patches, but it gives no
       list and takes no frame number.
     - smoke test (gates close, a stopped camera drains its stream), frame
       test (stopped camera), table testbench (a disabled frame), subsystem
       scenario ``dep_ctrl_tail`` (stops in a frame's tail)
   * - ``CTRL`` starts a camera during a frame
     - Once the clock gate has closed, beats are taken and dropped until
       ``CTRL`` has started the camera again and a beat with ``camN_sof``
       and ``camN_lost`` low arrives. The camera keeps its tracks, as when it is
       started in vertical blanking, and its next frame is matched against
       its last listed frame. ``camN_lost`` high between the restart and
       that frame start is handled as after the camera's last frame. The
       dropped beats are not taken as stray beats, because that would drop
       the tracks of a healthy link. ``camN_lost`` opens the clock gate
       while it is high, so a loss while the camera is stopped is handled
       the same way: a camera that has finished a frame lists its tracks as
       ``LINK_LOST`` and then waits for a frame start.
     - subsystem scenarios ``dep_ctrl_restart`` and ``dep_ctrl_stop_loss``
       (a loss while the gate is closed, with the gate cell and with the
       pass-through cell), camera gate testbench
   * - ``LIST_LOCK``, ``LIST_ACK`` or a memory error for a stopped camera
     - The pulse opens the camera's clock gate for its cycle, so the ring
       follows the command and an error gives its list. A frame start that
       arrives while only the pulse, a loss or the list of an error or a
       loss holds the gate open is dropped.
     - smoke test (acknowledge to a stopped camera), subsystem scenarios
       ``dep_stop_ack_sof``, ``dep_stop_err_sof`` and ``dep_stop_loss_sof``
       (with the gate cell and with the pass-through cell)
   * - A reset against the camera stream
     - ``camN_ready`` is low in reset. A beat with ``camN_sof`` in the first
       cycle after the release starts frame 0, and the rest of a frame cut
       by the reset is discarded without a list.
     - frame test, pyramid testbench ``short_reset``, table testbench,
       top-level subsystem bench ``core_reset``
   * - List events of both cameras in one cycle, or with ``evt_ready`` low
     - Both queue. A list's event enters its queue at the edge that sets its
       ``IRQ_STATUS`` bit. When both cameras have events waiting, the camera
       not served last goes first (camera 0 after reset). An event that
       arrives at a full queue as the output register takes one replaces
       nothing.
     - register testbench (both cameras in one cycle, a stalled reader)
   * - The lists of both cameras and the other packets on the one USB
       endpoint
     - The reader takes one event at a time, in event-stream order, and
       sends its list whole. The upstream mux chooses only between packets:
       a list first, then a response or trace packet, then a preview line.
     - USB testbench (lists, packet stream), top-level USB bench ``lists``
   * - The list reader and a host command on the APB port
     - One transfer at a time. When both wait at the same ``pclk_en`` edge
       the reader goes first, and its lock and state read follow each
       other. A transfer in progress is never cut.
     - USB testbench (register reads among the lists)
   * - A host write to ``LIST_LOCK`` or ``LIST_ACK`` of a camera whose lists
       the reader sends
     - The writes are taken in turn and the ring keeps the last lock, so a
       host write can release the reader's lock or free a slot before it is
       sent. The host must leave these registers to the reader while
       ``STREAM`` enables that camera's lists.
     - none
   * - ``STREAM`` written while a list or a preview frame is sent
     - The list or preview frame in progress finishes. The new bits apply
       from the next event.
     - none
   * - An event of the previewed camera during its preview
     - It ends the preview with an end packet of status 1, and an event
       without flags starts the next preview (USB design note, section
       "Preview reader"). The reader sends an end packet that is due before
       it takes another event, so every preview frame ends with its own end
       packet.
     - USB testbench (preview cut by the next), top-level USB bench
       ``preview``, ``preview_loss``
   * - Preview line reads against the pyramid's level-1 writes of the same
       frame slot
     - Order free within a frame that ends with status 0. Frame N+2 writes
       the slot at least 32 line times after frame N+1's last active line,
       by which time the reader starts no line of frame N and has finished
       the one in progress (USB design note).
     - top-level USB bench (preview, stale lines)
   * - The USB link going down during a list or a command
     - The list is still read and acknowledged and its words are dropped,
       with no drop count. Events that come while the link is down are
       taken and dropped without a lock, and a command being collected is
       dropped whole.
     - USB testbench (``IFCLK`` stopped, USB reset in a register write, list
       accounting), top-level bench ``usb``, top-level USB bench ``ifclk``
   * - A core reset in mid-traffic
     - The subsystem, the USB core side, the trace unit and both I2C masters
       restart together. Host words still in the bridge are read after the
       release.
     - USB testbench (core reset with a command waiting), top-level bench
       ``core``

Trace and I2C
~~~~~~~~~~~~~

Host commands run one at a time, so a trace or I2C command never meets
another command. The requests that meet are a command and the capture or the
bus.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - Arm while armed
     - Capture starts again. The pre-trigger count, ``triggered``, ``done``
       and ``trig_out`` are cleared, and the write pointer runs on.
     - none (arming again after ``done`` in the USB testbench and the
       top-level USB bench ``commands``)
   * - Arm and stop in one write
     - Arm wins.
     - none
   * - Stop and a trigger in one cycle, or stop after the trigger
     - Stop wins and the trigger is not taken. A stop after the trigger
       ends the capture with ``done`` low.
     - none
   * - A trigger before ``pre`` words have been captured since arming
     - Ignored. A compare match is taken at the first matching word after
       that, and an earlier ``trig_in`` edge is lost.
     - USB testbench and top-level USB bench (trigger entry)
   * - A compare match and a ``trig_in`` edge in one cycle
     - One trigger, at that word.
     - none
   * - Any ``TRACE_CTRL`` write
     - Also loads bits 26:16 and bit 4, so a stop or an arm must carry the
       pre-trigger depth and the external enable.
     - none
   * - A ``TRACE`` read-out while the capture runs
     - Entries can change during the read-out, the indexes count from the
       window start of the last trigger, and an entry written in the cycle
       in which it is read is undefined. Read-outs are meant for a window
       with ``TRACE_STATUS`` bit 2 set.
     - none (every bench reads after ``done``)
   * - ``PROBE_SEL`` written while the trace captures
     - ``dbg_data`` changes to the new bus one cycle after the write takes
       effect, and the entries show no mark at the change.
     - none
   * - A command while an I2C transfer, or any command, runs
     - It waits in the 16-word down FIFO until the running command's
       response is handed to the upstream mux, and EP2 is not read while
       the FIFO is full. The two I2C masters never run together, and a slave
       that holds SCL low delays every later command by up to 21 ms.
     - top-level USB bench ``commands`` (I2C commands sent back to back)
   * - A core reset during an I2C transfer
     - Both lines are released at once, and the command gives no response.
       The slave is not reset and can hold SDA low until it is clocked on.
       The next I2C command clocks SCL until SDA is free, at most nine
       pulses, then makes a START, a STOP and a fresh START and runs as
       written; with SDA still low after nine pulses it ends with status 1
       and no transfer (USB bridge document, section "Host commands").
     - top-level USB bench ``i2c_reset_cut``
