Pyramid, row bands and seeding
==============================

``trk_pyramid`` turns one camera's stream into the four pyramid levels in
the row bands, writes the coarse levels and the candidate patches to memory,
keeps the candidate table for seeding and gives the frame status to the
engine and the table. ``trk_bands`` holds the 14 band RAMs of the camera. We
never keep a line buffer of our own. Every row that a filter needs is read
back from the bands, so the whole pyramid is built in one pass as the frame
arrives.

Dataflow
--------

Two beats (four pixels) make one level-0 word, and each word starts a
*step*. In the step's first cycle the word is written to its band row and
the same word of the four rows above is read from the other four level-0
banks. Because the five rows r-4 .. r sit in five different banks, one read
per bank is enough. The five words and the five words of the step before
form a window of 8 x 5 pixels, and everything else is computed from it:

* Level 1 (odd rows r = 2k+1). Rows r-2, r-1 and r are filtered vertically
  and then horizontally, which gives two level-1 pixels a step. The left
  neighbour of the first column comes from the previous word, or repeats
  column 0 at the start of the row. Row -1 reads row 0.
* Level 2 (rows r = 4k+3). Each new level-1 word is filtered with level-1
  rows k-1 and k-2, read from the other two level-1 banks, giving one
  level-2 pixel a step.
* Level 3 (rows r = 8k+7). Every second step completes a level-2 word, which
  is filtered with level-2 rows read from the level-2 banks, giving one
  level-3 pixel every two steps.
* Harris for row r-2. The window feeds ``trk_harris`` two pixels a cycle for
  two cycles, so the four pixels 4w-2 .. 4w+1 leave the window in the step
  of word w.

Because W is a multiple of 64, the last pixel of every level row only needs
columns that have already arrived, so the right edge never clamps and a row
is finished as soon as its last word is in. Harris is needed only inside the
margin of 8, so it never clamps either.

A step is two or more cycles apart from the next one, since the camera
delivers at most a beat a cycle. Every later stage carries its own copy of
the row context (row number, ring positions, frame tag), so a row's last
step can drain while the next row, or the next frame, starts.

Band port A schedule
--------------------

Offsets are in cycles from the start of a step (t). Because steps are at
least two cycles apart, no bank sees two pyramid accesses in one cycle.

====== ======================== ===================== ===================== ==================
Cycle  Level 0                  Level 1               Level 2               Level 3
====== ======================== ===================== ===================== ==================
t      write row r, read rows
       r-1 .. r-4
t+2                             read rows k-1, k-2
                                (r mod 4 = 3)
t+3                             write row k (r odd)   read rows k2-1, k2-2
                                                      (r mod 8 = 7, odd w)
t+4                                                   write row k2
                                                      (r mod 4 = 3, odd w)
t+5                                                                         write row k3
                                                                            (r mod 8 = 7,
                                                                            w mod 4 = 3)
====== ======================== ===================== ===================== ==================

Level 2 has two banks, so row k2-2 shares its bank with the row being
written. Its read (t+3) and the write (t+4) are in different cycles, and row
k2-2 sits one bank row behind row k2.

The memory writer reads tile rows and patch rows through port A of any bank
that the pyramid leaves unused in that cycle. The data appear one cycle
later and are taken in that cycle, so a pyramid access in the following
cycle does no harm.

Rates
-----

At 720p60 a line takes 50 MHz / (60 x 750) = 1,111 cycles and brings 640
beats, which is 320 steps. The pyramid takes a beat every cycle, so a burst
of beats at the full clock rate is also taken. The figures below are per
camera.

=============================== ============================================
Item                            Figure
=============================== ============================================
level-0 port A, pyramid         one access a step, 320 of 1,111 cycles a
                                line (29 %), at most every second cycle
Harris                          2 pixels a cycle for 2 cycles a step, so
                                1,280 pixels in 640 cycles
multipliers                     18 for Ix², Iy², IxIy (3 rows x 2 columns)
                                and 6 for A·B, G², (A+B)² (2 pixels)
coarse tile rows                302,400 bytes a frame, 37,800 beats, 4 port A
                                reads a beat (151,200 reads)
candidate patches               1,200 x 26 beats = 31,200 beats, 2 reads a
                                beat (62,400 reads)
writer port A reads             213,600 per frame of 833,333 cycles (26 %)
memory writes                   69,000 beats = 552,000 bytes a frame,
                                33.1 MB/s at 60 frames a second
=============================== ============================================

When ready goes low
~~~~~~~~~~~~~~~~~~~

``camN_ready`` is low in exactly two cases:

* during reset, while ``rst_n`` is low;
* while a beat with ``camN_sof`` is offered outside a frame, ``camN_lost``
  is low, and the candidate buffer that the new frame needs is not free.

The new frame needs the buffer of the frame before the previous one. That
buffer is free once its frame has pulsed ``frm_mem_done`` and the table has
pulsed ``cand_release``, or at once if that frame was aborted. Nothing else
holds the stream, because the writer only uses port A cycles that the
pyramid leaves free and never delays a step.

Frame status
------------

================== ======================================================
Event              Cycle (c = cycle in which the beat is accepted)
================== ======================================================
``frm_start``      c + 7 for the frame's first beat. The delay lets the
                   previous frame's last step leave the level pipeline
                   first. ``frm_seq`` and ``frm_base`` change in the same
                   cycle and ``frm_rows`` returns to zero.
``frm_rows[0]``    c + 2 for the last beat of the row
``frm_rows[1..3]`` c + 5, c + 6, c + 7 for the last beat of the level-0
                   row that completes the row
``frm_end``        c + 7 for the last beat of the frame
``frm_mem_done``   when the last tile row and the last patch of the frame
                   have their write responses, normally some 30 row
                   times after ``frm_end`` because the patches are paced
``frm_overrun``    with ``frm_mem_done``, high when the frame had an
                   overrun (section "Overruns")
``frm_abort``      one cycle after the cut, but never before the
                   ``frm_start`` of the frame it cuts, nor before the
                   ``frm_end`` of a frame that has just finished
================== ======================================================

``frm_rows`` and ``frm_base`` carry level 0 in their low bits. ``frm_abs0``
counts complete level-0 rows since reset, including the complete rows of an
aborted frame, which is also how the ring positions run on. ``cam_waiting``
tells the clock gate that the pyramid is idle. It is high outside a frame
once no frame start or abort is still on its way to the table, the last step
has left the cell merge (13 cycles after it started) and no tile row or
patch job is queued. A cut frame's queued work is still written, and the
table can be idle right after the abort, so these terms keep the gate open
until the writer has taken it.

``frm_par`` is sampled in the ``frm_start`` cycle. It must then give the
parity of the frame number that the frame's list will carry, and all memory
writes of the frame use that slot.

Geometry and link loss
~~~~~~~~~~~~~~~~~~~~~~

A frame is cut when ``camN_lost`` is high during it, when a beat has
``camN_sof`` inside it, or when ``camN_eol`` does not mark exactly the last
beat of a line. The beat that shows the error is dropped, and the camera then
waits for a later beat with ``camN_sof`` while ``camN_lost`` is low. So a
frame that is a line short also costs the frame after it, whose first beat
revealed the error. A first beat that also has ``camN_eol`` starts its frame
and cuts it, so the table sees ``frm_start`` and then ``frm_abort``, and the
frame's candidate buffer stays free.

Between frames, ``camN_lost`` or any beat without ``camN_sof`` aborts the
next frame at once (``frm_abort`` without a ``frm_start``), and the camera
waits in the same way. A cut in the seven cycles from the last beat of a
frame to its ``frm_end`` is held back until the cycle after ``frm_end``. The
table closes the finished frame at ``frm_end``, so that frame completes
normally and the abort gets an entry of its own. For example, a stray beat
at c + 1 after the last beat at c gives ``frm_end`` at c + 7 and
``frm_abort`` at c + 8, and a new first beat at c + 2 gives its
``frm_start`` at c + 9. After reset the camera waits for its first
``camN_sof`` without an abort.

Candidates
----------

``trk_pyramid_cells`` receives the Harris responses in raster order. Within
a cell of a row the best candidate is kept in registers, and at the cell's
last pair it is merged with the best of the rows above, which a 64-entry
memory holds for the current cell row. A later row or pixel replaces the
stored one only when its R is strictly larger, which gives the first
candidate in raster order on a tie. On the last Harris row of the cell row
(row 24j + 23, or H - 9 in the last cell row) each cell's result goes to the
candidate table and to the patch list.

The candidate table holds 2 x 1,200 entries of 18 bits in two memories,
cells 0 to 1,023 in one of 2,048 words and cells 1,024 to 1,535 in one of
1,024, each addressed by the buffer bit and the low cell bits. That is 3 EBR
on the FPGA instead of the 4 of a single 4,096-word memory.
An entry holds key + 1 (zero for an empty cell), x mod 32 and y mod 24, and
the read port turns this into the 19-bit ``cand_rd_data``. For an empty cell
only the valid bit is defined. The two buffers follow the frames. A frame
fills one buffer, which becomes readable at its ``frm_mem_done``. Reads go
to the oldest buffer that is complete and not yet released, and
``cand_release`` frees it. The table must release every buffer whose
``frm_mem_done`` it saw, also for a frame it aborted for a memory error.

Memory writes
-------------

Both kinds of write are bursts through the ``mc_*`` port, one at a time,
and tile rows and patches take turns.

Tile rows. Each completed row of levels 1 to 3 is queued (eight entries) with
its band position. It is written as ``ceil(W_l / 32)`` bursts of 4 beats, one
32-byte tile row each, at the frame slot's coarse area, following the tile
layout of the interface document. Where ``W_l`` is not a multiple of 32 the
last tile row is written in full and its padding bytes are undefined.

Patches. For each cell with a candidate (x, y) the writer reads four words
of each row y-6 .. y+6, which always cover columns x-6 .. x+6, shifts out the
unused bytes, and writes the 13 rows as one 26-beat burst to candidate slot
``cell`` of the frame's slot. The oldest row that cell row j needs, 24j - 6,
stays in the 85-row level-0 band until row 24j + 79 arrives.

The patches are paced by the camera's rows, as the design specification
requires (section "Candidate patches"), so that they never take more than
their share of a stripe's memory slack. With n the frame's complete level-0
rows, patch i of cell row j may start once::

   24 (i + 1) <= (W/32) (n - 24j - 29)

Cell row j is fully open exactly when cell row j + 1 starts to open, so over
the whole frame the rule allows the first floor((W/32) (n - 29) / 24) cells
in cell-index order. Each of the two frame tags keeps that count with a
remainder below 24, adding W/32 per row from row 30 on. At 1280 pixels the
rows open 1, 2, 2, 1, 2, 2, ... cells, so patch 0 of cell row j starts at
n = 24j + 30 and patch 39 at n = 24j + 53. That is 20 rows before cell row
j + 2 rewrites its list entry (section "Overruns") and 26 rows before its
band deadline. At 128 pixels a cell opens every sixth row.

After the frame's last row, n runs on by one every P cycles, where P is the
time between the completions of the frame's last two rows, until every cell
is open at n = H + 29. The last cell row (ready at n = H + 6) is therefore
written over the 29 row times after the frame, with or without vertical
blanking. If the next frame's last row arrives while the count still runs,
the older frame is opened in full.

A cell row is queued (two entries) as soon as its first cell is open, and
the writer takes the next cell of the job at the head only while its cell
index is below the count of the job's frame. Cells without a candidate cost
no memory traffic but keep the same pace. The jobs of an aborted frame are
not paced and write nothing.

Each burst is tagged with its frame (two tags, alternating at each frame
start) in a 16-entry queue that follows the write responses, which also caps
the writes in flight at 16. A frame's ``frm_mem_done`` pulses when its last
tile row has been queued and none of its rows is left in the queue, its last
cell row has been issued, and its tag has no write in flight. A write
response with an error pulses ``mem_err``. The pyramid goes on, and the table
decides what to abort.

Overruns
~~~~~~~~

At 720p60 the writer needs a beat every 12 cycles on average (69,000 beats
in 833,333 cycles), so it normally stays far ahead of the rings. When it
falls behind, we keep the camera running and lose data rather than stall.
Each of the following pulses ``overrun`` once:

* A tile row that finds its queue full. It is dropped.
* A patch whose last band read comes when ``frm_abs0`` has reached the job's
  deadline, the frame's base plus 24j + 79. That is ``written - 85 >=
  oldest`` for the oldest row 24j - 6, the same test as the engine's
  overwrite guard: the row that replaces the oldest one may already be coming
  in. Every earlier read of the patch came earlier, so one check covers all
  52 reads. The patch is still written.
* A cell whose patch-list entry was rewritten before the writer read it. The
  list has two halves, so cell row j + 2 rewrites the entries of cell row j
  while row 24j + 73 comes in, six rows before the band deadline. Each entry
  holds bits 2:1 of the count of cell rows stored, and the job holds the bits
  it expects. An entry of another generation is skipped and counted, since
  it may have hidden a candidate.

For a slow writer the list is therefore the first limit. A patch that
still finds its entry has six row times for its 52 band reads (3,840 cycles
at a beat a cycle, 6,667 at 720p60). In the testbench the band test fired
only with the memory ready 0.4 % of the time, and then once.

A tile row and a patch in the same cycle give two pulses, the patch's a cycle
later. A frame whose writer is behind when the next frame starts keeps its
schedule, and the next frame's jobs wait until its last cell row is queued,
so every frame still reaches ``frm_mem_done``. Each frame tag keeps a flag of
its overruns, which ``frm_overrun`` gives with the frame's ``frm_mem_done``.
The coarse references and the new tracks of such a frame may be wrong.
``trk_camera`` counts the ``overrun`` pulses in ``OVERRUNS``.

Two frames of the same tag never overlap here, because a frame start waits
for the candidate buffer of the frame two before it, which is free only after
that frame's ``frm_mem_done``. That bounds how far the writer can fall behind
and the generation bits see any rewrite within seven cell rows, which covers
every case at 96 rows. At taller frames a writer more than seven cell rows
late can read an entry of the same generation. Every such entry that shows a
candidate then fails the band test, but one that shows an empty cell is not
counted, so a frame can lose a patch without a flag only if all of its late
entries look empty.

Ports
-----

The frame status, candidate table and ``mc_*`` signals are those of the
microarchitecture document. In addition:

================ === ========= ==============================================
Port             Dir Width     Description
================ === ========= ==============================================
``frm_par``      in  1         frame number parity, sampled at ``frm_start``
``harris_min``   in  31        candidate threshold (register snapshot)
``mem_err``      out 1         pulse, a write response carried an error
``overrun``      out 1         pulse per dropped tile row, late patch or
                               rewritten list entry
``frm_overrun``  out 1         with ``frm_mem_done``, the frame had an overrun
``mc_req_write`` out 1         always 1, the pyramid only writes
``ba_*_l0``      out 5 banks   port A: en, we, addr (13 bits), wdata; rdata in
``ba_*_l1``      out 3 banks   port A, 13-bit address, 16-bit data
``ba_*_l2``      out 2 banks   port A, 12-bit address, 16-bit data
``ba_*_l3``      out 2 banks   port A, 10-bit address, 16-bit data
================ === ========= ==============================================

The pyramid has no read data port on ``mc_*``. ``trk_bands`` has the same
``ba_*`` ports and the port B signals ``bb_en_l*``, ``bb_addr_l*`` and
``bb_data_l*`` of the microarchitecture document. Each band bank is built from
1,024-word ``gen_ram_tdp`` cells with the read data selected one cycle later:
six cells for a level-0 bank of 17 rows (5,440 words), five for a level-1
bank, two for level 2 and one for level 3. A 32-bit cell takes two EBR in
true dual-port mode, so the bands map to 81 EBR, 60 of them at level 0.

Resources
---------

Out of context on the LFE5U-85F with the 85-row level-0 band (``synth_ecp5
-nowidelut``, then ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static --freq 67 --seed 1``). ``trk_pyramid`` does
not contain the bands, so they were synthesized on their own (Yosys only, not
placed).

=============== =============== =========== ===================
Resource        ``trk_pyramid`` Budget      ``trk_bands``
=============== =============== =========== ===================
LUT4 (COMB)     7,153           6,500       1,790 (LUT4)
FF              2,910                       52
EBR (DP16KD)    4               4           81
MULT18X18D      24              24          0
LUTRAM (RAMW)   111
Fmax            82.1 MHz        67 MHz
=============== =============== =========== ===================

The COMB figure includes the 222 LUTs of distributed RAM (the cell-row best,
the patch list, the tile queue and the writer's beat groups), and it is
10.0 % over the budget. The pacing added 463 of them: the two frame counts,
the row timer of the tail, the 20-bit deadlines of the jobs and the wider
patch list. The four EBR hold the candidate table. The LUTs of
``trk_bands`` are the read-data selects of the level-0 and level-1 banks,
which are built from six and five cells, and count against the engine's
budget. The sixth cell of each level-0 bank added 335 of them (1,455 with
80 rows). The critical path now runs from the patch list's half select
through the patch's ring position and its division by five into the
writer's first bank (12.2 ns). With 80 rows the pyramid reached 86.0 MHz,
and its critical path ran from a cell's final best through the strength key
into its candidate-table entry.

Verification
------------

``tb/pyramid/run`` lints both modules (Verilator ``-Wall``, Icarus
``-g2005``), builds the testbench ``tb/pyramid/tb_pyramid.v`` with Verilator
(and once with Icarus) and runs the cases below. ``bench.py`` makes the
frames, runs the simulation and compares everything against the bit-exact
model (``pyramid`` and ``cell_candidates``):

* every word of every level row, read back through port B as the row
  completes, at the ring position that ``frm_base`` gives,
* the ring positions and ``frm_abs0`` across frames,
* every tile-row and patch byte written to the memory model, each written
  exactly once and none missing,
* the start of every patch against the pacing rule, and its last beat
  against the completion of row 24j + 78, after which row 24j + 79 may
  replace its oldest row,
* the candidate table, read out after each ``frm_mem_done``,
* the counts of ``frm_end``, ``frm_mem_done``, ``frm_abort``, ``mem_err`` and
  ``overrun``, ``frm_overrun`` with each ``frm_mem_done``, and
  ``camN_ready``, which may only be low on a frame start, and every ready and
  valid output low in reset.

The memory model stalls ``mc_req_ready`` and ``mc_wready`` at random (a
percentage, or with ``+mem_ready_pm`` a ready rate per mille) and answers
each burst 2 to 9 cycles after its last beat. A bench error line, an
unparsed log line, a missing summary, a simulator failure or a timeout fails
the run, and so does an unknown control output in the Icarus case.

=================== ============ ===================================================
Case                Frames       Purpose
=================== ============ ===================================================
short_back_to_back  3 x 1280x96  random gaps, one cycle between frames
short_no_gaps       3 x 1280x96  a beat every cycle, no line or frame blanking
short_lost          3 x 1280x96  link loss in the middle frame
short_geometry      3 x 1280x96  a line missing, the next frame lost with it
short_ties          3 x 1280x96  periodic image, equal responses in every cell
short_held_buffer   3 x 1280x96  buffer released late (ready low at a frame
                                 start) and a write response with an error
short_reset         3 x 1280x96  reset in the middle frame, the next frame's
                                 first beat in the first cycle after it
short_slow_memory   3 x 1280x96  line time of 720p60, memory ready 15 % of
                                 cycles, no overrun allowed
short_starved       3 x 1280x96  no blanking, memory ready 15 % of cycles:
                                 every frame must still reach frm_mem_done,
                                 and the overrun count must lie between the
                                 data surely lost and the data possibly lost
short_late_patches  3 x 1280x96  the same with memory ready 5 % of cycles,
                                 where patches are skipped, and
                                 ``frm_overrun`` on every frame that lost data
short_band_deadline 3 x 1280x96  memory ready 0.4 % of cycles, so that some
                                 patch is still going out after its band
                                 deadline
four_state          1 x 1280x96  Icarus, no unknown control output after reset
cell_rows_odd       3 x 1280x120 five cell rows, a threshold that leaves cells
                                 empty
narrow_640          3 x 640x96   level 3 ends in a partial tile
narrow_128          3 x 128x96   four cells a row, level 3 in a partial tile
full_720            2 x 1280x720 full frames back to back
line_time_720       2 x 1280x720 720p60 line time and 30 blank lines
=================== ============ ===================================================

Every case passed. With the pacing, a memory that is ready 15 % of the time
drops tile rows (129 overruns) but never makes a patch late. At 5 % the run
gave 332 overruns for 219 dropped tile rows and 113 patches skipped for a
rewritten list entry. No patch was still going out after its band deadline,
none had wrong data, and ``frm_overrun`` was set on all three frames. With
80 rows the same run also had 3 patches that may have been late for the
band. At 0.4 % (``short_band_deadline``) the run gave 544 overruns for 236
dropped tile rows, 307 skipped patches and 2 patches still going out after
row 24j + 78, against bounds of 543 and 545. A probe on the writer showed
that exactly one of them pulsed ``overrun`` for the band.

In ``full_720`` the ring positions of the second frame are (40, 24, 12, 10)
for levels 0 to 3, and ``frm_mem_done`` followed ``frm_end`` by 28,010 cycles
(29.4 row times). In ``line_time_720`` it followed by 32,348 cycles, 29.1
line times of 1,111 cycles, as the pacing of the last cell row requires.

Mutated copies of the RTL (rounding constant 8 to 7, the tie rule made
``>=``, a wrong patch byte shift, the level-0 ring wrapping at four banks)
were each run through the short cases of the earlier bench, and each failed.
The tie mutant fails only on the periodic image. Three mutants of the pacing
were each caught: no pacing in the writer and a tail row every 11 cycles
fail the pacing check of ``short_no_gaps``, and ignoring the list generation
writes wrong patches that break the overrun bounds with the memory ready 7 %
of the time.

Seven faults of the 85-row band were run through every case but the two
720-line ones. The level-0 ring wrapping at 16 bank rows, the row above bank
row 0 taken as 15, the writer's patch row not wrapping after 16, its ring
position reduced by 80, the first patch ring position and the step between
cell rows at their 80-row values each failed every case. A patch deadline at
the 80-row value (24j + 74) failed ``short_late_patches`` and
``short_band_deadline`` only.

Open points
-----------

* ``frm_overrun`` goes to the probe bus only. The table does not take it
  yet, so list header bit 31 reports band overwrites but not pyramid
  overruns.
* A tile row that waits in the queue for more than 96 lines is not flagged.
* The pacing holds ``frm_mem_done`` until about 29 row times after the
  frame's last row, and the table seeds only after it.
* A tie between the two pixels of one Harris pair is not exercised by the
  bench.
* ``FRAME_W`` was simulated at 1280, 640 and 128 only.
