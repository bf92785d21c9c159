Match engine
============

``trk_engine`` matches one track at a time. It fetches the job's previous-frame
references from memory, searches levels 3 to 0 of the current frame in the
bands, refines the level-0 winner, applies the gates of the design
specification (section "Gates") and, for a track that passes the forward
gates, writes the 13 x 13 patch at C back to memory. One result leaves per
job, in job order. Everything is in the ``clk`` domain and uses only the
generic cells.

The engine searches by streaming. A level's pixels are loaded from the bands
into an array of small RAMs, one RAM per array row, and the array is read
one column at a time into a five-column pixel window. The window yields
seven census vectors a column, which shift into a five-column census
window, and three cost lanes compare three overlapping 5 x 5 blocks of it
with the reference at once. A column
cycle therefore scores one candidate in each of three search rows. Level 3
(three rows of nine candidates) and levels 2 and 1 (three rows of five) need
one pass each, level 0 and the backward check (five rows of five) two.

Pipeline
--------

Job queue and reference fetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine has a queue of two jobs and the job in hand. The references of
each job are fetched into one half of a 256 x 64 reference buffer
(``gen_ram_sdp``). Each job reads 80 beats, always in this order, so the beat
count alone tells where a beat goes:

===== ============================================ ====== ===========
Part  Source                                       Beats  Buffer words
===== ============================================ ====== ===========
L3    9 rows x 16 bytes around r3, coarse slot     18     0 to 17
L2    9 rows x 16 bytes around r2                  18     18 to 35
L1    9 rows x 16 bytes around r1                  18     36 to 53
patch 13 x 16 bytes, track slot or candidate cell  26     54 to 79
===== ============================================ ====== ===========

A queue entry is freed when its job starts, because the job's fields are
copied into the sequencer then. A third job can therefore be taken while the
second one waits. Its beats go to the buffer half of the job in hand, so its
fetch waits until that job's patch part has been loaded into its slot, which
happens once the level-2 pass has been issued. The fetch of a job thus
starts about 150 cycles into the job two places ahead of it, instead of when
the job just ahead of it starts, and it has about 440 cycles to complete
rather than 295. In ``full720`` a fetch takes 143 cycles at the median and up
to 388.

A coarse row starts at the aligned word that holds x - 4, clamped to
``[0, W_l - 16]``, and rows are clamped to the level, so the clamped reads of
the specification come for free. A row that starts in the last word of a tile
row is read as two single-beat bursts. A new track (``job_new``) reads the
candidate patch of cell ``(R0.y / 24) * (W / 32) + R0.x / 32``.

Band loader
~~~~~~~~~~~

Each level is loaded into one of two arrays. Levels 3 to 1 share a 13-row
array of nine 16-bit words and level 0 has a 21-row array of five 32-bit
words. Every array row is a ``gen_ram_sdp`` of 16 words (16 or 32 bits
wide), which the FPGA maps to distributed RAM. The upper half of the level-0
rows also holds the references (see below). For a window that lies inside
the level, the reads are:

===== ============= ========== ======= ================ ==========
Level Rows          Columns    Words   Row groups       Reads
===== ============= ========== ======= ================ ==========
3     centre +/- 5  +/- 8      9       6 (2 banks)      54
2     centre +/- 5  +/- 6      7       6 (2 banks)      42
1     centre +/- 5  +/- 6      7       4 or 5 (3 banks) 28 or 35
0     centre +/- 8  +/- 8      5       4 or 5 (5 banks) 20 or 25
===== ============= ========== ======= ================ ==========

Every read cycle addresses the same bank row in all banks of the level, so
consecutive frame rows come in groups of B. Array row j always takes bank
``j mod B``, which avoids a rotator in front of the arrays. Window row i
(frame row ``y_s + i``, with y_s the first row of the window) is placed in
array row ``i + a``, where ``a = (P_l + y_s) mod B_l``. Only frame rows and
words inside the level are read, so a window at a border takes fewer
cycles. The ring position of y_s is reduced by conditional subtractions of
8, 4, 2 and 1 times D_l over two cycles, which is exact while
``P_l + y_s < 16 D_l`` (frames up to 1,276 lines with the 85-row level-0
band). The bank ``a`` and the first bank row then come from constant tables
of the quotients by 5 and 3. At level 0 the first bank row runs from 0 to 16
and the rows of the window wrap from bank row 16 to 0. For example, at
``P_0 = 40`` (the second 720-line frame) window row 0 of y_s = 50 is ring
position 90 - 85 = 5, so ``a = 0`` and the window starts at bank row 1.
Set-up takes four cycles from the centre to the first read.

Words are read in word-major order (all groups of word 0, then word 1), so
columns complete from the left and the stream of the level runs behind the
load instead of after it. The level-0 window is 17 x 17 pixels because C can
be two pixels from the search centre and the patch at C reaches six beyond.
Columns outside the level are clamped when the array is read. Rows of a
pass come from the array at a fixed offset (up to 9 at level 0, up to 2 at
levels 3 to 1), except rows outside the level, which take the first or last
frame row of the window instead. This keeps the row select small.

Column stream
~~~~~~~~~~~~~

A pass issues columns of one array, 13 pixels high, at one column a cycle
(held while the column's word is still being loaded). The row RAMs are read
a cycle ahead of the issue, with the index the issue stage will hold next,
so the RAM output register lines up with the issue and the stream keeps its
length. Each row RAM gives a word, and the column's pixel is picked from it
(one of four at level 0, one of two above). The pass rows are then taken
from the array rows by a shifter on the pass offset (0 to 9), and rows
outside the level are replaced by the first or last frame row.

Because a read in the same cycle as a write of the same word is undefined
in the generic RAM, a word may only be issued two cycles after its last
write. The issue stage therefore compares against ``words_ready``, which is
``words_done`` a cycle late. This costs one cycle a level wherever the
stream waits for the load, about four cycles a track.

The stages are:

============ ==================================================== ======
Stage        Function                                             Cycles
============ ==================================================== ======
issue        RAM output, pixel select, row shifter                1
census       census of rows 2 to 8 of the window centre           1
lanes        25 Hamming distances, five row sums, total           3
pick         lowest of three lanes, then lowest so far            2
============ ==================================================== ======

The census and the lanes read their windows as they will be after the shift,
so the windows themselves add no stage. Each pixel pair of the census is
compared once. The centre is compared with the pixels to its right and
below, which gives its own bit and the bit of the other pixel, and that
second bit is held for one or two shifts until the other pixel is the
centre. Only pairs whose other pixel never becomes a centre row (rows 0, 1,
9 and 10) are compared directly, so a column takes 84 pair comparisons and
15 single ones instead of 168. A candidate becomes valid after nine
columns of a pass. Each column carries its pass settings with it, so a pass
can be issued right behind another one. The winner logic compares the scan
index as well as the cost, which gives the specification's tie rule (rows
ascending, then columns) although three rows are scored at once.

References come from the reference buffer through the same stream: a
reference pass of nine columns captures lane 2's window into the 600-bit
reference register. The references are written into the upper half of
level-0 rows 2 to 14, which holds two slots of 13 rows of 16 pixels, so a
reference pass is a level-0 pass with its rows offset by two. The parts of a
job go into the slots in the order L3, L2, L1, patch (slots 0, 1, 0, 1), and
the patch stays in slot 1 for the backward check. A beat is written as two
half beats through the bank inputs of the rows, so a part of n beats takes
2n cycles. Band writes of level 0 have priority, and the reference loader
waits while one is in progress.

A part is loaded as soon as its slot is free. L2 goes in at the start of
the job, L1 once the level-3 reference pass has been issued, and the patch
once the level-2 pass has been issued. Level 3 of the next job goes into
slot 0 once the level-1 pass has been issued and the patch is in, if the
next job's beats have arrived. Each slot carries a tag (valid, job half,
part), and a reference pass waits for the tag of its own part.

Level sequence
~~~~~~~~~~~~~~

Before the first band read the engine runs the level-3 reference pass (the
reference is normally loaded during the previous job) and sets up the
level-3 load. The load is then held until level-3 row
``min(k + 5, H/8 - 1)`` of the job's frame is complete
(``frm_rows`` of level 3 above that row, or ``frm_seq`` different from
``job_seq``). The reference pass of each lower level runs while that level
is being loaded, so it costs no time. The winner of a level gives the next
centre ``r_(l-1) + 2 d_l`` directly.

Refinement, gates and patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level-0 costs are kept in a 25-entry array, and the winner's neighbours
are registered before the parabola. The winner's own entry is the best
cost, its row gives the horizontal neighbours and its column the vertical
ones. The parabola of each axis uses comparisons only. With
``A = 8 |num| + den``, the step is the number of the values 2 den, 4 den,
6 den and 8 den that A reaches, which equals the truncating division because
``|s| <= 4``. D, c and C follow in two cycles.

A track that is not rejected by ``SEARCH_BORDER`` or ``IMAGE_EDGE`` gets one
combined pass of 13 columns around C. It captures the patch column by column,
the backward reference (lane 2 at C), and the gradient energy E over the
9 x 9 at W0, whose rows are the pass rows offset by ``W0.y - C.y + 2``.
Meanwhile the second-best cost is found by a scan over a copy of the level-0
costs, two entries a cycle. The two backward passes over the stored patch
are issued right behind the combined pass. As soon as E and the second best
are known, a track that passes ``LOW_TEXTURE`` and ``NOT_UNIQUE`` starts its
patch write (one request of 26 beats into track-patch slot ``job_slot`` of
area ``job_par``), so the write overlaps the backward check. A track that
then fails the backward check has written a patch that nothing reads,
because its slot is free and can only be reused by a new track, whose
reference is a candidate patch.

The path cost of ``NOT_UNIQUE`` is summed while the levels run. A 12-bit
register is cleared when the job starts, and ``best_cost`` is added to it as
each of levels 3 to 1 passes its winner on and again when the level-0
winner is taken. Its compare with the job's ``PATH_COST_MAX`` is registered
in the first parabola cycle, so the forward gate decodes one flag more and
no cycle is added. The threshold travels in the job word like
``TEXTURE_MIN`` and ``UNIQUE_RATIO``, which makes that word 168 bits wide.

When a job's status is known, its result is raised and the next job
starts. The result does not wait for the patch write, whose beats may still
be going out and whose response comes later. We do this because at the top
level a burst of 26 beats can wait behind other clients' bursts for more than
100 cycles (see "Cycle budget"). The patch register is only overwritten by
the next job's combined pass, about 230 cycles later, and that pass waits
until the last beat has been sent. An error response to a patch write pulses
``eng_err``, and the subsystem's memory error path aborts both cameras, so
the track's own result does not have to carry it. A new patch write waits
for the previous one's beats and while three responses are outstanding.

Results
~~~~~~~

``res_cx``, ``res_cy``, ``res_dx``, ``res_dy``, ``res_ix`` and ``res_iy``
carry c, D and C whenever they were computed. ``res_cost`` is the best
level-0 cost. A read error on any reference beat of the job makes the
status ``MEMORY_ERROR``. Otherwise a level-0 load that finished after the
guard fired makes it ``BAND_OVERWRITE``. The guard compares, at the end of
the level-0 load, ``frm_abs0 - job_abs0`` with ``85 + max(8k - 26, 0)``.

Abort and errors
~~~~~~~~~~~~~~~~

``abort`` closes the job port, drops the queued jobs, the one in hand and a
result not yet taken (``res_valid`` falls), lets a write burst that the
arbiter has accepted finish, and waits for every outstanding read beat and
write response and for the reference part being loaded. The slot tags are
then cleared, and ``eng_idle`` rises with an empty queue. ``eng_err`` pulses for every read
beat or write response with an error.

Ports beyond the microarchitecture
----------------------------------

===================== === ==================================================
Port                  Dir Description
===================== === ==================================================
``abort``             in  pulse from the table
``job_path_cost_max`` in  12 bits, ``PATH_COST_MAX`` of the job's frame
``eng_idle``          out no job held, no memory transfer open
``eng_err``           out one pulse per error response seen
``CAM_BASE``          par camera base address (``24'h400000`` for camera 1)
===================== === ==================================================

``frm_rows`` is read as four 10-bit counts with level 0 in bits 9:0, and
``job_base`` as four 7-bit positions with level 0 in bits 6:0.
``res_cycles`` starts counting on the cycle the held level-3 load is
released, one cycle before the first band read, so it never undercounts.

Where the documents leave a choice, the engine does the following:

- A track that fails the backward check has still written its patch (see
  above). Tracks rejected earlier write nothing.
- ``MEMORY_ERROR`` takes precedence over ``BAND_OVERWRITE``, which takes
  precedence over the matching status. Both keep the level-0 cost.
- For a winner on the border of its search the parabola uses the clamped
  neighbours, so ``res_cx`` to ``res_iy`` always carry some c, D and C. The
  testbench compares them only where the model defines them (every status
  after ``SEARCH_BORDER``).
- A window entirely outside the level collapses onto its first or last row
  and column, which gives the same census as clamped reads.
- The cell of a new track is taken from R0, which equals S/8 because S is a
  multiple of 8.

Cycle budget
------------

The specification's limit of 320 cycles a track applies twice: to the time
from a job's first band read to its result (``res_cycles``) and to the pace
at which jobs of one stripe follow each other, which is what the admission
arithmetic needs. The figures below are the means over the 10,236 tracks of
the subsystem testbench's ``full720`` scenario (six 1280 x 720 frames on both
cameras), where a typical tracked track takes 278 cycles to its result:

=============================== ====== ==============================================
Phase                           Cycles Arithmetic
=============================== ====== ==============================================
level 3                         63     54 reads + 3 latency + 8 to the winner
level 2                         58     5 set-up + 42 reads + 3 + 8
level 1                         47     5 + 28 or 35 + 3 + 8
level 0, two passes             52     5 + 20 + 4, then 13 columns + 8
refinement and edge gate        5      two parabola cycles, D, c and C
combined and backward passes    51     3 x 13 columns + 8 drain + 4
backward parabola and trip      3
result                          1
=============================== ====== ==============================================

The band reads alone take 144 to 156 cycles, fixed by the port widths
(level 3 moves four pixels a cycle). The latency of each level includes the
cycle that the array RAMs add while the stream waits for the load. In these
runs no phase waited for memory. The references are normally in before the job starts, and
its level-3 reference is loaded during level 0 of the job before. The next
job's set-up (its level-3 reference pass, 13 cycles) follows the result, so
back-to-back jobs of one stripe start about 295 cycles apart.

Cycles at the top level
~~~~~~~~~~~~~~~~~~~~~~~

In the unit testbench the engine stayed below the limit, but in the
subsystem testbench 618 of 5,116 and 919 of 5,120 tracks of ``full720`` took
more than 320 cycles, at most 427. To see where the cycles went, we built the
subsystem testbench with a copy of the engine that logs the cycle of every
state change, pass start, write request, last write beat, write response and
result, and split each track into the phases above. The copy is not kept in
the tree. The memory there is the AXI model of ``full720`` behind the
arbiter, shared with both pyramids, list writers and the other engine.

==================================== ============ ============= ==============
Phase (cycles)                       Mean, before Mean of those Max, before
                                                  over 320
==================================== ============ ============= ==============
levels 3 to 0 and refinement         225          226           239
combined and backward passes, trip   54           54            54
waiting for a reference part         0            0             3
write request to last beat accepted  46           88            174
last beat to write response          11           11            20
result waiting for the response      22           65            156
==================================== ============ ============= ==============

The search phases match those of the unit testbench within a few cycles,
because they use only the bands and the reference buffer. Every extra cycle
was spent waiting for the track's own patch write. The 26 beats of a write
are accepted at the arbiter's pace, and they wait behind the coarse-level
bursts of the pyramids and the other camera's patches, which took 46 cycles
on average and up to 174. The write starts 18 cycles into the combined pass,
so the result waited whenever the beats and the response needed more than the
36 cycles left of the backward check. The reference fetch was hidden behind
the previous job (a reference part was waited for at most 3 cycles), and the
next job started in the cycle after the result in 99.5 % of cases.

We therefore raise the result as soon as the status is known and let the
patch write finish on its own (see "Refinement, gates and patch"). Its only
hazard is the next combined pass, which overwrites the patch register about
230 cycles later and waits for the last beat. Separately, a queue entry is
now freed when its job starts, so the fetch of the job after next starts
about 150 cycles earlier. This does not change ``res_cycles``, but it keeps
the pace when reads are slow.

==================================================== ============ ===========
Run                                                  Before       After
==================================================== ============ ===========
``full720``, camera 0: tracks over 320, max          618, 385     0, 293
``full720``, camera 1: tracks over 320, max          919, 427     0, 293
``full720``, mean ``res_cycles``                     298, 302     278, 277
``full720``, back-to-back job spacing, max           345          309
``full720``, back-to-back job spacing over 320       19           0
``short96``, tracks over 320, max                    184, 434     0, 291
``full720`` with a fixed 8-cycle memory latency,     260, 390     0, 293
2 frames: tracks over 320, max
``full720`` with reads after 14 to 46 cycles and     1,396, 416   0, 293
writes after 10 to 40, 3 frames: over 320, max
the same, back-to-back job spacing over 320          93           8
(camera 0)
unit testbench, worst ``res_cycles``                 318          292
unit testbench ``slowmem``, worst ``res_cycles``     374          291
unit testbench ``crowd``, job spacing                292 to 305   292 to 305
==================================================== ============ ===========

Reads are now the limit. With reads after 14 to 130 cycles the arbiter's
eight outstanding reads carry about 0.11 two-beat requests a cycle, while two
engines need about 0.19. The next job's references then arrive after the
engine has finished the job before, and ``BAND_OVERWRITE`` appears in both
versions. This is a bandwidth limit of the read path, not of the engine.

Memory access
-------------

Each job reads 80 beats and writes 26. The coarse rows go out as 27 requests
of two beats, or as two single-beat requests where a row crosses a tile, then
the patch as one request of 26 beats. The fetcher issues at most one request
every two cycles and works up to two jobs ahead, so the reads of the next job
are normally complete before it starts. The patch write has priority over
reads at the request port. Writes never overlap: a job's write waits until
the beats of the previous one have been sent, and while three write responses
are outstanding.

Resources
---------

The unit alone is synthesized with ``synth_ecp5 -nowidelut`` (Yosys 0.69),
with the FPGA versions of the generic cells as in the prototype, and placed
and routed out of context with ``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --placer static --freq 67`` on seeds 1 and 2.
Logic cells are nextpnr's ``TRELLIS_COMB`` count after packing. It contains
the LUT4s, two cells per CCU2C, six per distributed RAM (``TRELLIS_DPR16X4``
with its write port) and about 1,600 further cells. We take those to be the
packer's feed cells of carry chains, because their number fell by about 400
when the census comparisons were shared.

==================================== ========== ========== ===========
Figure                               Before     Now        Budget
==================================== ========== ========== ===========
LUT4 after synthesis                 16,439     10,485
CCU2C                                2,384      2,028
distributed RAM (TRELLIS_DPR16X4)    0          220
logic cells after packing            23,295     17,503     about 10,000
flip-flops                           13,165     7,177
EBR (DP16KD)                         2          2          few
multipliers (MULT18X18D)             4          4          10
Fmax of ``clk``, seed 1              78.6 MHz   73.4 MHz   67 MHz
Fmax of ``clk``, seed 2              78.1 MHz   78.4 MHz   67 MHz
Fmax of ``clk``, seed 1 at c9c4796              74.5 MHz   67 MHz
worst ``res_cycles``, normal memory  312        292        320
widest dispatch pace in ``crowd``    309        305        320
==================================== ========== ========== ===========

The row at c9c4796 is ``make ooc`` on the engine of that commit, which
packs to 17,203 logic cells.

The first version of the engine had been measured with the generic
``gen_ram_sdp`` (23,286 cells, 80.0 and 79.8 MHz). The column above repeats
that run with the FPGA cells, so that every step is compared on the same
flow.

Where the cells went
~~~~~~~~~~~~~~~~~~~~

Before changing anything, the first version was synthesized to generic
gates (``synth_ecp5`` up to LUT mapping) and every gate was charged to the
source block it came from. Gate shares are not LUT counts, but they show
where to look:

=============================================== ===== ==========================
Block                                           Gates Flip-flops
=============================================== ===== ==========================
pixel arrays: column selects, row select, edges 45 %  6,896 (the three arrays)
three cost lanes (600-bit popcount each)        27 %  1,149 (with the reference)
sequencer, fetch, band loader, second best      11 %  about 1,800
patch write-out (13 rows of 104 bits to 64)     6 %   1,352 (patch)
neighbour costs for the parabola                6 %
texture                                         3 %   216
census and its windows                          2 %   1,329
=============================================== ===== ==========================

The census is small in gates but took 628 of the 2,384 CCU2C, since each of
its 168 comparisons per column is a carry chain. One lane alone synthesizes
to 1,448 LUT4 and 100 CCU2C.

Steps
~~~~~

Each step below was made on top of the one before and passed all twelve
cases of the testbench bit for bit before the next one started. Step 8 also
passed, but it saved only flip-flops and cost 51 cells, so it was taken
back. Step 9 is step 7 with a fix for an abort between two jobs (see "Abort
and errors"). Its 46 more cells come from a few gates more in the drain
condition and from the way abc happened to map the rest, since the logic is
otherwise that of step 7. Step 9a is step 9 with its loop index set before
the conditional loops, synthesized again for comparison. Step 10 raises the
result without waiting for the patch write and frees a queue entry when its
job starts (see "Cycles at the top level"). It passed the same cases and the
``slowwrite`` case below. Step 11 is the 85-row level-0 band of the 1,126
budget, described below, and it is the version in the tree.

==== ================================== ====== ===== === ====== ====== ========== ===== ====
Step Change                             LUT4   CCU2C DPR Cells  FF     Fmax (MHz) Worst Pace
==== ================================== ====== ===== === ====== ====== ========== ===== ====
0    first version                      16,439 2,384 0   23,295 13,165 78.6, 78.1 312   309
1    band arrays in row RAMs, read a    13,146 2,383 220 21,320 8,814  79.1, 79.6 317   313
     cycle ahead
2    row flags by one subtraction,      12,784 2,225 220 20,560 8,814  76.2, 72.6 317   313
     neighbour costs row first
3    references in level-0 row RAMs,    11,445 2,231 220 19,235 7,144  68.4, 76.9 318   305
     two slots
4    census pairs compared once,        11,654 2,001 220 18,598 7,119  73.0, 76.3 318   305
     absolute difference by one
     subtraction, quotient tables
5    row shifter instead of one-hot row 10,792 2,000 220 17,734 7,112  81.1, 77.7 318   305
     select
6    winner's own cost, its row and     10,585 2,002 220 17,533 7,112  72.8, 79.3 318   305
     column for the neighbours
7    texture reuses the previous        10,342 1,970 220 17,210 7,176  81.9, 79.9 318   305
     column, trip gate as one range
     check
8    second best read in place, without 10,397 1,968 220 17,261 6,926  81.0, 84.1 318   305
     the copy (not kept)
9    drain waits for the reference      10,392 1,969 220 17,256 7,176  81.7, 75.4 318   305
     loader (abort fix)
9a   step 9, loop index set first       10,405 1,968 220 17,267 7,176  70.5, 80.1 318   305
10   result before the patch write      10,398 1,961 220 17,242 7,171  71.6, 80.5 292   305
     ends, entry freed at job start
11a  85-row level-0 band                10,399 1,975 220 17,277 7,172  66.5, 83.7 292   305
11   step 11a, first column clamped     10,485 2,028 220 17,503 7,177  73.4, 78.4 292   305
     at pass set-up
==== ================================== ====== ===== === ====== ====== ========== ===== ====

"Worst" is the largest ``res_cycles`` of all cases with normal memory and
"Pace" the largest spacing of first band reads in ``crowd``. Step 1 moved
the level arrays into RAM and cost about four cycles a track, because a word
can only be issued two cycles after its last write. Step 3 removed the
reference array. Its loader is slower (two cycles a beat), but the two slots
let each part load as soon as its slot is free, which made the pace between
jobs shorter. The rise of the worst result from 317 to 318 in ``crowd`` comes
from the random memory: that job waited 29 cycles for its patch write.
Fmax moves by several MHz between steps and seeds. In the worst run (step 3,
seed 1) the critical path went from the pass registers through the column
clamp to the read address of the 168 distributed RAMs of the level-0 rows.

Step 11a changes only the band loader: 17 bank rows at level 0, a 5-bit
first bank row and quotient table by five, and 85 in the guard. Its logic
grew by 35 cells, but on seed 1 it routed at 66.5 MHz and missed the 67 MHz
target, while step 10 run again on the same flow reached 84.0 MHz. The
critical path was the one of step 3 again. It starts at
``pass_xbase``, subtracts it from 0, clamps the first column and fans out
to the read address of every array row (15.05 ns, 11.2 ns of it routing).
The pass registers are written in the same cycle as ``pass_go``, so that
clamp had to settle in the pass's first cycle. Step 11 computes the first
column in ``start_pass`` into ``pass_first``, which leaves only the next
column's clamp ahead of the row RAMs. Seed 1 then reaches 73.4 MHz, with
the critical path from the issue control through ``array_read_index`` to
the level-0 row RAMs (13.6 ns). The move costs 226 logic cells.

The engine is now at 74 % of its first size but still about 70 % above
its budget. We do not see a way to 12,000 cells inside the cycle limit with
this architecture, for these reasons:

- The three lanes take about 4,900 cells. Four ways of writing the 24-bit
  popcount all synthesize to the same 50 LUT4 and 3 CCU2C, and a flat
  600-bit popcount takes 1,618 LUT4, so there is little to gain in the
  lane itself. Two lanes would save about 1,650 cells, but every level and
  the backward check then need one more pass, about 70 cycles a track.
- The patch write-out is a 13-to-1 select of 104-bit rows (about 1,000
  cells). The patch is captured column by column and written row by row, and
  a transposer in distributed RAM needs rotators of the same size.
- Row RAMs take one pixel lane per written pixel, so the level-0 rows still
  need a 4-to-1 pixel select (about 500 cells). Writing one pixel a cycle
  would move the same select to the write side.
- Sequencing and geometry arithmetic (16 to 20 bits) take about 2,000 cells.

A row-streaming census held in EBR would remove the census comparators and
most of the pixel path, but it needs its own census array and window logic
and was not attempted here.

Testbench
---------

``tb/engine/run`` builds the testbench with Verilator for three engine
configurations and runs thirteen cases, in about three minutes. Test data come
from the bit-exact model: a textured frame with flat, weak and periodic
regions is shifted by a subpixel motion, and tracks are drawn near the
borders, on the flat region, with wild or poor predictions, as new tracks,
and crowded into one stripe.
The band model returns, for each ring position, the newest frame row written
there so far, and the frame advances one level-0 row every 1,111 cycles, so
a read of a row that is not yet in, or already overwritten, gives wrong
data. The frame follows one earlier frame of the same height, so its ring
positions do not start at zero (``P_0`` is 40 at 720 lines and 35 at 120).
The memory model accepts requests and beats at random and returns reads
after a random latency. For every job the checker compares status,
cost, c, D and C with the model, the written patch bytes with the model's
patch (three zero bytes a row), and the cycle count with 320. It also
checks every guard decision. The testbench logs the frame's complete rows at
the end of each level-0 load, and the result must be ``BAND_OVERWRITE``
exactly when rows - 85 >= max(8k - 26, 0). A row that completes at the edge
where the engine samples the guard allows either outcome. In ``crowd``
it also checks the time between the first band reads of consecutive jobs
of one stripe against 320. In ``main``, ``second`` and ``pathedge`` at
least one track must be rejected by the path cost alone (``NOT_UNIQUE``
although the ratio passes), and in ``pathedge`` a kept track must have a
path cost equal to ``PATH_COST_MAX`` (560 in the other cases). It fails on
any missing or extra result or write, an unparsed line, a protocol error
seen by the memory model, or a timeout.

========= ==============================================================
Case      Content
========= ==============================================================
smoke     12 tracks, one row every 200 cycles
main      300 tracks, motion (2.375, -1.625)
second    300 tracks, motion (-3.625, 4.25)
crowd     20 tracks admitted in stripe 40, run back to back
camera1   60 tracks, ``CAM_BASE`` 0x400000
short     60 tracks, 1280 x 120
tail      20 tracks in stripe 87, the next frame starts 50 cycles after
          the last row, so dispatch depends on ``frm_seq``
overrun   60 tracks with one row every 30 cycles, so the guard fires;
          every result is the model's or ``BAND_OVERWRITE``
slowmem   60 tracks, slow memory, cycle limit not checked
slowwrite 60 tracks, 6 % of requests and write beats accepted, so a patch
          write is still going out when the next combined pass is due
readerr   error on read burst 100, exactly one ``MEMORY_ERROR``
writeerr  error on the third write, an error pulse and every result as
          the model's
abort     abort in the sixth job, drain, then the jobs again
pathedge  100 tracks, ``PATH_COST_MAX`` set to the path cost of the kept
          track at the upper quartile, so that track is kept on equality
          and 22 others are rejected by the path cost alone
========= ==============================================================

The smoke case also passes under Icarus Verilog, four-state, which takes
about five minutes and is left out of the script (``iverilog -g2005`` on the
testbench, the engine and ``gen_ram_sdp``, then ``vvp`` with
``+data=<case directory> +LINE=200``). The generic RAM returns unknown data
for a read beside a write, and the row RAMs are read every cycle, so this
run is the one that shows that such data never reaches a used value. The
testbench reads a few engine signals by hierarchical name, for its
``+trace`` output and to place the abort inside a job.

Four faults planted in copies of the engine were each caught by the cases
above: the lane tie order (``main``), the parabola's last comparison
(``main``), the horizontal texture terms (``main``) and the guard threshold
(``overrun``, where reads of overwritten rows then give wrong results).
For the 85-row band, five more were run through ``main`` and ``overrun``:
16 level-0 bank rows, a level-0 depth of 80 and the quotient table by five
capped at 15 each failed both. A guard at 95 rows failed ``overrun``. A guard
at 80 rows passed both until the guard decisions were checked, and then
failed ``overrun``.
Three more were planted in the RAM-based version, and each failed eleven or
twelve of the twelve cases: issuing a word one cycle after its last write
(``words_done`` instead of ``words_ready``), swapping the two reference
slots, and taking the two-column census bits from the one-shift delay.
Three faults in the path cost were caught the same way: the path flag left
out of the gate (``main`` and ``pathedge``), ``>=`` in place of ``>``
(``pathedge``), and the level-0 winner left out of the sum (``main`` and
``pathedge``).
Not covered: frames narrower than 1280, an abort while a patch write is in
flight, an abort between two jobs while the next job's level-3 reference is
being loaded, and a memory error together with an abort.
