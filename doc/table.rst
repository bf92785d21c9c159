Track table
===========

``trk_table`` owns the track slots of one camera. At each frame start it
sorts the active slots by stripe key, offers the admitted tracks to the
engine in (key, slot) order and writes one record per slot as the results
come back. When the frame's tracks are done it seeds new tracks into the free
slots, closes the list with its header and raises the list event. An aborted
frame instead lists every track that was active at its start and leaves the
table empty. The submodules are the slot memory (``trk_table_slots``), seed
selection (``trk_table_seed``), the list writer (``trk_table_writer``) and
the list ring (``trk_table_ring``).

Storage
-------

Every slot is one 71-bit word in three banks of 512 words, so 1,126 slots
need no power-of-two depth.

========= ====== =============================================================
Field     Bits   Content
========= ====== =============================================================
S         14+13  position in eighths
V         15+14  last displacement in eighths, signed
age       11     frames tracked, saturating at 2047
active    1      slot holds a track
change    3      what the current frame did to the slot (see "Aborts")
========= ====== =============================================================

V is kept in 15 and 14 bits because a kept displacement is c - S with both
positions inside the frame, so it stays below 8 x 1280 across and 8 x 720
down. The engine still gets 16-bit ``job_vx`` and ``job_vy``.

The order memory (2,048 x 18) holds the sorted ``{key, slot}`` list from
address 0, the cell occupancy map from 1536 (16 cells a word), the blocked
map of the seeding from 1664 (also 16 cells a word) and the key counts of the
sort or the strength histogram of the seeding from 1792. This limits
``MAX_TRACKS`` to 1,536 and the grid to 2,048 cells. The list writer has a 128 x 32 buffer of 64
records.

Frame sequence
--------------

Frames and aborts queue as entries, four deep. A ``frm_start`` opens a frame
entry and samples the register settings (``cfg_*``) and ``HARRIS_MIN`` for
the pyramid. ``frm_seq``, ``frm_base`` and ``frm_abs0`` are taken one cycle
later, and they must stay valid until the next ``frm_start``. The table works
through the entries in order:

1. List start. The ring slot is chosen and the list begins at offset 8.
2. Sort (below), then dispatch and collection run side by side. Jobs are
   offered as soon as the sort ends, and the engine decides when to start.
3. Seed selection, once every result is in and the pyramid has pulsed
   ``frm_mem_done`` for the frame.
4. The remaining records are flushed, and when every record burst has its
   write response the header is written. Its response raises
   ``list_event``.

``frm_par`` is the parity of the frame number that the entry's list will
carry. It is valid in the ``frm_start`` cycle and held until the next one.
A frame that starts with ``cfg_enable`` low produces no list and takes no
frame number. Its candidate buffer is simply released.

The candidate buffer of a frame is released (``cand_release``) once the table
is done with it, in frame order, and only for frames that pulsed
``frm_mem_done``. A frame that the pyramid cut with ``frm_abort`` gets no
release, because the pyramid frees that buffer itself.

Sort and admission
------------------

The key ``k = clamp(r3.y + p3.y, 0, H/8 - 1)`` is computed from the slot
word as it is read. The sort is a counting sort in two passes over the slots,
with a prefix sum over the keys in between:

* count: one pass over all slots, counting active slots per key. This pass
  also writes every slot back with its change code cleared;
* prefix: the counts become the start position of each key;
* place: a second pass in slot order writes ``{key, slot}`` at the position
  of its key and advances it, so each key keeps slot order.

The admission count runs along the sorted list. Dispatch and collection
each count the entries of the current key, and an entry past the 19th of its
key (``ADMIT_LIMIT``) is an ``OVERLOAD`` record that never reaches the
engine. Collection writes one record per entry in list order, taking the
next engine result for every admitted entry.

=============== ==========================================================
Result          Record and slot update
=============== ==========================================================
``TRACKED``     record at c with age + 1; S = c, V = D, occupancy set at C
other codes     record at S with the result's cost; slot freed
``OVERLOAD``    record at S with cost 0; slot freed
=============== ==========================================================

Selection
---------

A cell is eligible when the candidate table marks it valid, no ``TRACKED``
result of this frame has its C in the cell, and the stripe of the new track
still has room in the next frame. The cell of C is computed as
``(C.y / 24) * (W / 32) + C.x / 32`` (the division by 24 is
``((C.y >> 3) * 43) >> 7``, exact up to row 1023). With F free slots we select
the first F eligible candidates by strength key descending, then cell
ascending, and take the selected ones in cell order while their stripe has
room. When this first round takes only G < F cells, a second round selects
F - G more in the same way from the eligible cells that were not taken and
whose stripe still has room, and takes them under the same test. The cells of
both rounds receive the free slots in ascending order, and their ``NEW``
records follow in the same cell order.

A new track starts at S = 8 x the corner with V = 0, so its key in the next
frame is ``(y + 4) >> 3`` for a corner on row y, clamped like any other key.
A cell row of 24 lines covers exactly three keys, so we form the key as
3 x the cell row plus ``y[4:3] + y[2]`` of the corner's row within the cell.

Every key has a stripe counter of ``ROOM_W`` = 5 bits against the admission
limit of 19, 90 of them at 720 lines, held in a small distributed RAM in
``trk_table_seed``. The counters are cleared at the list start, one key a
cycle while the sort clears its own areas. Collection then counts every
``TRACKED`` result as its record is written, at the key of its new S and V,
which is the key the next sort will give it.

======= ======================================================================
Count   Meaning
======= ======================================================================
0 to 18 room left
19      filled by first-round seeds, candidates eligible in the first round
20      filled by the kept tracks alone, candidates not eligible
21      filled by second-round seeds, candidates eligible in the second round
======= ======================================================================

A kept track that would bring a counter to 19 writes 20 instead, and a
counter at 20 stays there. A second-round take that fills a stripe writes 21.
The two codes for a stripe filled by seeds let a selected cell of a stripe
that filled during its own round keep its place in the ranking, while the
second round does not rank the cells of a stripe that the first round
filled.

Selection runs in these steps:

1. Count pass. One cell a cycle, counting eligible candidates per strength
   key into the 256-entry histogram. Two cells in a row with the same key are
   handled by forwarding the first count, because its write and the second
   read fall in the same cycle.
2. Threshold scan. When more cells are eligible than F, the histogram is
   read from key 255 downwards until the running sum reaches F. That key is
   the threshold T, and F minus the sum above T is the quota at T.
3. Take pass. Cells above T are selected, and cells at T until the quota is
   used. A selected cell is taken only while its stripe counter is below 19,
   and a taken cell increments the counter. A selected cell that is passed
   over still uses its place in the quota, so fewer than F cells can be
   taken.

When every eligible cell fits into F there is no threshold, and the take
pass writes each taken cell at once. The cell gets the lowest free slot,
found by a scan of the slot memory that runs ahead into a two-entry queue,
and a ``NEW`` record at 8 x the corner. No second round can follow, because
a cell that this pass leaves has a full stripe.

Otherwise the take pass only marks its cells, because a cell of the second
round can come before a cell of the first in cell order. It writes the
blocked map, in which a cell is set if it is occupied or taken, and counts
the takes. Then one of two things follows:

4. If the first round took F cells, a listing pass writes the marked cells
   (blocked but not occupied) in cell order, as a take pass would.
5. Otherwise the second round runs a count pass and a threshold scan with
   F - G in place of F, over the cells that the blocked map leaves open and
   whose counter is below 19. Its take pass writes both the marked cells and
   the cells that it takes itself, in cell order.

The passes over the cells are therefore:

================================ ====== =====================================
Frame                            Passes Steps
================================ ====== =====================================
no eligible cell, or F = 0       1      count
all eligible cells fit into F    2      count, take
first round takes F              3      count, scan, mark, list
first round falls short          4      count, scan, mark, count, scan, take
================================ ====== =====================================

For example, take F = 3 and eligible cells 5 (strength key 90), 7 (120), 9
(90) and 12 (90), where cells 5 and 9 share a stripe whose counter is 18.
The threshold is 90 with a quota of two, so cells 5, 7 and 9 are selected.
The marking pass takes cell 5, which fills the stripe, takes cell 7 and
passes over cell 9. With G = 2 the second round looks for one more cell.
Cell 9's stripe is now full, so only cell 12 is eligible, and the second
take pass takes it. Cells 5, 7 and 12 receive the three lowest free slots in
that order. Had the kept tracks alone filled that stripe, only cells 7 and
12 would have been eligible, and a single take pass would have taken both.

Seed pipeline
-------------

Every pass over the cells streams them through one pipeline. A cell's
candidate is read in its issue cycle, and the read data (``cand_rd_data``)
arrives in stage 1, with the map word when the cell is the first of its
group of 16. The first round reads the occupancy map and the second round
the blocked map. Stage 1 only registers the candidate and the cell's map
bit, and every decision is taken from that register. In the full design the
candidate RAM sits in the pyramid, and the path from its output through the
take decision to the slot RAM's write enable took 19 to 21 ns without the
register.

========= ==================================================================
Stage     Work
========= ==================================================================
issue     candidate read, and the map word for the first cell of a group
1         candidate and map bit registered
2         eligibility, then the histogram read (count pass) or the take
          decision with its slot write and ``NEW`` record (take pass), or
          the cell's blocked bit (marking pass)
3         histogram write (count pass), blocked word write (marking pass)
========= ==================================================================

Stage 1 also forms the stripe key and reads the counter. A take in stage 2
and the counter read of the next cell can hit the same key in one cycle, so
the new count is forwarded to the next cell.

The histogram read of stage 2 and the map read share the order memory's
read port. In the count pass the map read therefore waits for a cycle in
which stage 2 reads nothing. That costs nothing when few cells are eligible
and up to two cycles a group when most are. In a take pass nothing else
reads the order memory, and the word is read with the first cell of its
group. The second round's take pass also needs the occupancy word, to tell a
marked cell from an occupied one, so it reads that word one cycle ahead of
the blocked word. That adds a cycle a group, 75 cycles at 1280 x 720.

The marking pass never stalls, so a group's blocked word is complete when
its last cell is decided, and it is written one cycle later. The histogram
is cleared for the second round in the same pass, one key a cycle whenever
no blocked word is due. A second count pass waits for the clear, which
matters only when the grid has fewer than about 270 cells (152 at
1216 x 96). The blocked map needs no clear of its own, because the marking
pass writes every group.

A write (a take, or a marked cell in the second round's take pass) stalls
the whole pipeline while the free-slot queue is empty or the writer cannot
accept the record. No candidate is read during a stall, so the candidate
RAM keeps stage 1's data on its output, and the map word stays on the order
memory's output for the same reason.

The main sequence hands the slot and order ports to seed selection with a
register (``seed_port``) that is high exactly while its state is ``S_SEED``,
so the take decision passes a single multiplexer on its way to the slot RAM.

These cases need care, and the testbench runs through each of them:

* Two eligible cells in a row with the same key. The second reads the
  histogram in the cycle in which the first writes it, so the first count is
  forwarded.
* The slot written by a take. The free-slot scan found it earlier, and the
  scan only moves upwards, so a slot is never read and written in one cycle.
* The last cell. A pass ends only when nothing is issued and stages 1 to 3
  are empty, so the last histogram write lands before the threshold scan,
  the last blocked word before the second round, and the last ``NEW`` record
  is accepted before ``done``.
* A stripe that the second round fills. Its counter goes to 21, and the
  selected cells after it still use their places at the threshold.
* An abort during seed selection. The main sequence takes the ports back in
  the cycle in which it sees the abort, and the cancel empties the pipeline
  one cycle later. Records of an aborted frame are dropped and its slots are
  rebuilt from the change codes, so a take cut off there leaves nothing to
  undo. The marking pass writes no slot at all.

List writer and ring
--------------------

Records are packed into bursts of up to 32 beats that stop at every 1 KB
boundary. The records of a list start at offset 8, so the first kilobyte
holds 127 of them in bursts of 32, 32, 32 and 31 beats, and every later
kilobyte takes four full bursts. A partial burst leaves only at the end of
the list. The buffer takes a record in two cycles and gives a beat every
two cycles.

The ring follows the interface document. We resolved the open points as
follows:

* ``LIST_LOCK`` holds a single slot, so a new lock moves it and a write with
  bit 4 low unlocks.
* The lock register and the full flags are read as they will be after the
  cycle, so a lock or an acknowledgement that arrives with the list start
  applies first. The writer then picks without a newly locked slot, and an
  acknowledged slot counts as free.
* An acknowledgement of the slot being written leaves it being written but
  releases its lock.
* A slot being written reads 3 in ``LIST_STATE`` even when locked.
* If the header's write response is an error, no event is raised, the slot
  goes back to free and ``LAST_LIST`` keeps its value. The frame number still
  advances.

Aborts
------

An entry is aborted by ``frm_abort`` while its frame is open (link loss or
geometry) or by ``mem_err`` while its list has not yet issued its header. The
list in progress takes an error up to the cycle in which it would issue its
header, and an error in that cycle keeps the header back, so the abort never
follows a header that is already out. A later error goes to the first queued
entry that will give a list and has no abort cause. When there is none, it
joins a queued memory abort, or else it creates an entry of its own, which
gives an abort list right after the list in progress. A ``frm_abort`` with
no frame open creates an entry as well, and an error and such a loss in the
same cycle share one memory entry. An abort that arrives during the sort
waits for the sort to end, because the sort clears the change codes of the
previous frame.

A new entry can be made once a cycle. A frame that starts in the cycle of a
cause that needs an entry takes the cause on itself if it is enabled. When it
is disabled, or the queue is full, the cause waits in ``err_held`` or
``loss_held`` and is routed again in the next cycle, so none is dropped. The
table does not report itself idle while either is set, which keeps the clock
gate open.

The sequence pulses ``eng_abort``, accepts and drops any results, lets the
writer finish the bursts already requested, and waits for ``eng_idle`` and
every write response. The list then starts again at offset 8 of the same
ring slot with one ``LINK_LOST`` or ``MEMORY_ERROR`` record per track active
at the frame start, in slot order, and every slot is cleared.

The slots were updated in place during the frame, so the start state is
rebuilt from each word's change code:

========= ============================================ =====================
Code      Meaning                                      State at frame start
========= ============================================ =====================
none      untouched                                    as stored
step      ``TRACKED``                                  S - V, age - 1
held      ``TRACKED`` at age 2047                      S - V, age 2047
freed     rejected or overload                         active, as stored
new       seeded into a slot free at the start         not active
reseed    seeded into a slot freed in this frame       S and age from the V
                                                       and age fields
========= ============================================ =====================

A new track has V = 0 and age 0, which is why a reseeded slot can park the
old position and age in those fields. Reads for the current state treat a
reseeded word as V = 0 and age 0, and the next sort writes it back cleaned.

Ports
-----

The ports follow the microarchitecture document. These were added or named
here:

====================== === ====================================================
Port                   Dir Description
====================== === ====================================================
``frm_par``            out frame number parity of the frame being received
``frm_harris_min``     out ``HARRIS_MIN`` sampled at ``frm_start``
``cfg_enable`` etc.    in  ``CTRL`` bit, ``TEXTURE_MIN``, ``UNIQUE_RATIO``,
                           ``HARRIS_MIN``, sampled at ``frm_start``
``eng_abort``          out the engine's ``abort`` pulse
``mem_err``            in  pulse, any error response of either camera
``list_lock/ack``      in  pulses from the register block
``list_command``       in  {lock bit, slot} of that write
``list_state``         out ``LIST_STATE``, drops saturate at 255
``last_list``          out {frame, slot} of the newest complete list
``frame_count`` etc.   out ``FRAME_COUNT``, ``ACTIVE``, ``OVERLOADS``,
                           ``OVERWRITES``, ``LOSSES``
``list_event*``        out one-cycle event: frame, slot, count, flags
``idle``               out nothing queued, nothing in flight
====================== === ====================================================

The event FIFO lives in the register block. ``FRAME_COUNT`` has 32 bits and
counts every list written, including aborted ones, and its low 16 bits are
the next list's frame number.
``OVERLOADS`` and ``OVERWRITES`` count the records of completed lists only,
as the model does. ``LOSSES`` counts link-loss lists, and ``ACTIVE`` is the
count after the newest list. ``res_slot`` is not used, because the order
already names the slot.

Cycle counts
------------

After reset the table clears its slots in ``MAX_TRACKS`` cycles, and a frame
that starts meanwhile waits in the queue.

The sort takes 512 cycles to clear the count and occupancy areas, 4 cycles
an active slot and 3 an empty one in the count pass, 2 cycles a key for the
prefix, and 5 cycles an active slot and 3 an empty one in the place pass.
With 1,126 active slots and 90 keys that is 512 + 4 x 1,126 + 180 + 5 x 1,126
= 10,826 cycles, which the testbench measures exactly. The first dispatch is
needed about 52,000 cycles after the frame start, so the sort uses a fifth
of that time.

Seed selection takes 1,200 cycles for each pass over the cells, a few more
to fill and drain the pipeline, up to two cycles a group of 16 for the map
words of a count pass, one a group for the occupancy words of the second
round's take pass and up to 257 for each threshold scan. A take pass that
writes is slowed further by the writer, which accepts a record every two
cycles. The testbench logs every selection from ``start`` to ``done``. These
rows are from its ``full`` case, and the last one from its ``second`` case:

=================== ====== ===== ==== ====== ======= ====== ====== =====
Taken of free       Passes Count Scan Take 1 Count 2 Scan 2 Take 2 Total
=================== ====== ===== ==== ====== ======= ====== ====== =====
160 of 273          2      1,216 0    1,374                        2,592
1,022 of 1,126      2      1,318 0    2,252                        3,572
269 of 269          3      1,245 105  1,206                 1,724  4,282
345 + 12 of 357     4      1,247 106  1,206  1,217   106    1,832  5,716
1,093 + 22 of 1,126 4      1,374 157  1,206  1,205   167    2,462  6,573
=================== ====== ===== ==== ====== ======= ====== ====== =====

In a selection of three or four passes the first take pass is the marking
pass, and in one of three passes the second is the listing pass. Each total
includes one cycle to start and one to finish, and the second count includes
the cycle that starts it. In the steady state of the ``full`` case a
selection with a second round took 5,599 to 5,716 cycles, one whose first
round filled every slot 4,282 to 4,298, and one that needed no threshold
2,571 to 2,592 for a similar number of free slots. The second round
therefore costs 1,300 to 1,450 cycles more than a listing pass.

The largest count in the testbench is 6,573 cycles (0.131 ms), within the
0.16 ms that the specification's latency budget carries for four passes over
the cells. The list close after the last record takes up to 191 cycles with
the testbench's memory latencies. Dispatch and
collection take about 6 cycles a track, far below the engine's 320.

Resources
---------

Out of context on the LFE5U-85F with the module's defaults (``MAX_TRACKS``
= 1,024, 1280 x 720), ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --placer
heap --freq 67``:

=============== ================================ ========
Resource        Used                             Budget
=============== ================================ ========
LUT4            2,475                            2,600
CCU2C           355
TRELLIS_COMB    3,431
FF              1,790
EBR             7                                8
Multipliers     2                                6
Fmax            73.0 MHz (seed 1), 75.3 (seed 2) 67 MHz
Fmax, c9c4796   74.6 MHz (seed 1)                67 MHz
=============== ================================ ========

The static placer of ``flow/ooc.sh`` does not finish on this unit. At seeds 1
and 2 it stays at two of the seven EBR overlapping for more than 50,000
iterations, so these figures come from the heap placer. ``flow/ooc.sh`` stops
the static placer after 20 minutes and places the unit again with the heap
placer, which gave the row at commit c9c4796. At that commit the unit
synthesizes to 2,613 LUT4 and 1,859 flip-flops, more than the table shows.

The EBR are the slot banks (2 x 2), the order memory (2) and the writer
buffer (1). At 1,126 slots a third bank adds two, and the count is 9.
Counting the carry cells as two LUT4 each the logic comes to about 3,190
LUT4, above the budget. The largest parts are the main sequence with its
memory port multiplexers, the seed pipeline and the frame queue. The critical
path runs from the slot memory output through the stripe key into the count
address register (13.7 ns at seed 1, 13.3 ns at seed 2).

The second seeding round adds no RAM. Its blocked map sits in 128 words of
the order memory that were unused, and the stripe counters stay in 12
TRELLIS_DPR16X4 at 5 bits. We compared the unit before and after that change
at its current defaults (1,126 slots, 1280 x 720) with the same settings,
heap placer, seed 1:

=============== ======== ========
Resource        Before   After
=============== ======== ========
LUT4            2,700    2,910
CCU2C           393      407
TRELLIS_COMB    3,844    4,094
FF              1,863    1,945
EBR             9        9
TRELLIS_RAMW    12       12
Fmax            70.7 MHz 71.7 MHz
=============== ======== ========

The critical path is the same one from the slot memory through the stripe
key, so the second round leaves the LUT count further above the budget but
does not set the clock.

The unit alone does not time the path from the candidate RAM, because
``cand_rd_data`` is one of its ports. For that path we placed a candidate RAM
built like the pyramid's in front of the unit, on a clock of its own so that
nextpnr reports the crossing, with the same settings. The candidate data now
reaches stage 1's register in 7.3 ns (seed 1) and 7.1 ns (seed 2). Without
the register the worst path from it took 13.5 ns at both seeds, and at seed 2
it ended at the slot RAM's write enable.

Testbench
---------

``tb/table/run`` runs six cases: 1280 x 720 with 1,126 slots (39 steps),
1280 x 96 with 1,024 slots, 1280 x 720 with 1,024 slots, the abort and ring
corners at 1280 x 96 with 1,024 slots (``corners``, 44 steps), and the
seeding cases ``second`` (1280 x 720, 1,126 slots) and ``second_short``
(1216 x 96, 100 slots, whose last group holds 8 cells) of 11 steps each. For
each case ``gen.py`` runs the model's ``Camera`` with its matching and Harris
steps replaced by scripted engine results and candidates, so the sort, admission,
records, seeding, ring and aborts are the model's own code. The testbench
replays the same results through a behavioural engine with random
back-pressure and latency, serves the candidates and frame status from a
behavioural pyramid, and accepts the list writes in a memory model with
random ready and response delays. ``check.py`` then requires every list,
word for word, every job of every completed frame and the counter registers
to equal the model.

The steps cover overload beyond the admission limit of a key, seeding with
thresholds and ties, the ring without a reader, a locked slot under a full
ring, a lock in the same cycle as the list start, link loss during the sort
and during dispatch, a loss after the last row, memory errors during the
sort, dispatch and seed selection and between frames, a disabled frame,
frames back to back, a reset in the middle of a frame and a frame start in
the first cycle after each reset.

The two seeding cases use a crowded candidate set. One cell row holds the
strongest corners, all on one key, so that the first round selects 40 cells
in a stripe with room for at most 19. A second row holds the weakest corners,
three quarters of them on one key and the rest on the next, with just enough
cells between the two rows that an empty table selects none of the weak row
in the first round. The second round then selects from the weak row, fills
its stripe and passes over selected cells at the threshold. Later frames
fall short in the same way with kept tracks in the stripes, one frame has no
candidate at all, and memory errors arrive in the marking pass and in the
second round's take pass. ``check.py`` also compares every seed selection
with the model, namely the free slots and the number of cells that each
round takes, and fails a case that does not reach the seeding it is written
for (``NEEDS`` in ``gen.py``). The cases at 1280 x 720 and ``second_short``
have to seed their last slot, the ``full`` scenario also has to show a
second round and a selection of three passes, and the seeding cases a
stripe filled in the second round and both memory errors.

The ``corners`` case places its causes by the cycle. It gives an error in the
cycle after a header is issued, an error response to a header write with
``mem_err`` in the same cycle, an error in the cycle of an enabled and of a
disabled frame start and one a cycle before a start, three errors in a row on
an idle table, and an error in the cycle before the header issue and in the
issue cycle itself, both under a full ring so that the drop count is at
stake. It acknowledges the oldest and then the newest of four full slots in
the list-start cycle, and it gives a loss between frames together with an
error, once on an idle table and once with a list open. Last, it holds a
header response back while three cut frames fill the queue, then gives a loss
and an error, which must wait in ``loss_held`` and ``err_held`` until the
header is in. The memory model checks burst length,
alignment, the 1 KB rule, ``mc_wlast``, data only after its request, no
write into the locked slot and a header only after its records.

Not covered by the testbench: age
saturation at 2047 (and with it the held change code), ``BAND_OVERWRITE``
against a model that knows the guard (the expected header gets bit 31 from
the records), more than one event queued behind a long frame, and the
integration with the real pyramid, engine and register block.
