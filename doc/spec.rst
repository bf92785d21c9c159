Tracker design specification
============================

The tracker follows up to ``MAX_TRACKS`` features (1,126 in the prototype)
on each of two 1280 x 720 cameras at 60 frames a second. Each frame is
filtered into a four-level pyramid as it arrives, and every track is matched
coarse to fine against the previous frame with a census transform and a
winner-take-all Hamming search. Only the newest rows of each level stay on
chip, in ring buffers we call row bands. The previous frame lives in SDRAM as
its coarse levels plus one 13 x 13 level-0 patch per track. New features are
seeded from Harris corners, one per grid cell.

Census matching and the texture gate follow the fixed-window scheme of "A Real
Time 3D Sensor for Smart Cameras" (sections 4.2 to 4.4), applied here to
motion instead of disparity.

Everything in the subsystem ``trk_subsys`` is plain Verilog with generic
cells. The prototype shell around it (camera receivers, SDRAM controller,
USB bridge, trace) is FPGA-only. Ports, registers and memory formats are in
the subsystem interface document, and the shell units have their own
documents (camera receiver, memory controller, pin plan).

All arithmetic below is integer. ``>>`` on a signed value is an arithmetic
shift (floor). ``clamp(v, lo, hi)`` limits v to the range. The bit-exact model
(``model/``) follows this text line by line, and the RTL track lists must
equal the model's.

Matching scheme
---------------

Pyramid
~~~~~~~

Level 0 is the camera image reduced to 8 bits (bits 11:4 of the 12-bit
video). Level l+1 is level l filtered by the separable kernel [1 2 1] x
[1 2 1] / 16 and decimated by two, so pixel (x, y) of level l+1 sits exactly
over pixel (2x, 2y) of level l::

   L[l+1](x, y) = ( sum over a, b in {-1, 0, 1} of
                    w(a) * w(b) * P[l](2x + a, 2y + b)  + 8 ) >> 4
   w(-1) = 1, w(0) = 2, w(1) = 1

Every read of a level, here and everywhere else, clamps its coordinates to
the level::

   P[l](x, y) = L[l](clamp(x, 0, W_l - 1), clamp(y, 0, H_l - 1))

so the border pixels repeat. Level sizes at 1280 x 720 are 640 x 360,
320 x 180 and 160 x 90. Level l+1 row k is complete once level l row 2k+1 is,
so level-3 row k is complete once level-0 row 8k+7 is.

Census and cost
~~~~~~~~~~~~~~~

The census of pixel (x, y) at level l has 24 bits, one for each neighbour
in its 5 x 5 neighbourhood, in raster order (dy from -2 to 2, dx from -2 to 2
within each dy) with the centre skipped. Bit 0 is (-2, -2) and bit 23 is
(2, 2). A bit is set when the neighbour is darker than the centre::

   bit = P[l](x + dx, y + dy) < P[l](x, y)

A window centred on (x, y) is the 25 census vectors at (x + i, y + j) with i
and j in -2..2, so it covers 9 x 9 pixels. The cost between a reference
window and a candidate window is the sum of the 25 Hamming distances between
the vectors at the same offset, at most 600. The census is computed on the
fly from band pixels, because storing 24 bits per pixel would triple the
band memory.

Track state
~~~~~~~~~~~

A track holds its position S and its last displacement V, both in eighths of
a pixel, per axis (x and y are treated alike unless stated). V is zero for a
new track. From them the engine derives::

   R0 = (S + 4) >> 3                 integer level-0 reference centre
   r_l = (R0 + 2^(l-1)) >> l         reference centre at level l = 1..3
   p3 = (V + 32) >> 6                predicted displacement at level 3

R0 is exactly the position at which the track's level-0 patch was captured
in the previous frame. The reference window at level l is centred on r_l in
the previous frame's level l, and at level 0 it is the centre 9 x 9 of the
stored patch.

Coarse-to-fine search
~~~~~~~~~~~~~~~~~~~~~

The search is kept as a displacement d of the content, in pixels of the
current level. The candidate window for displacement d at level l is centred
on r_l + d in the current frame's level l.

============ =================== ================ =========== ==========
Level        Centre of search    Radius (x, y)    Candidates  Winner
============ =================== ================ =========== ==========
3            p3                  4, 1             27          d3
2            2 * d3              2, 1             15          d2
1            2 * d2              2, 1             15          d1
0            2 * d1              2, 2             25          d0
============ =================== ================ =========== ==========

The winner is the candidate of lowest cost. On a tie the first candidate in
scan order wins, scanning rows of the search (dy ascending) and, within a
row, dx ascending.

The coarse winner is doubled and nothing else is added. The content moves by
D/2^l pixels at level l wherever the reference window sits, so a winner
within half a pixel at level l+1 leaves the true displacement within one
pixel of 2 * d(l+1) at level l, which the radius of 1 covers. Level 0 needs a
radius of 2 because its winner must not lie on the border (its parabola needs
both neighbours). Adding the prediction's bits at each level, as an earlier
version of the plan did, counts the coarse motion twice: a feature moving 7
rows down with a correct prediction of 7 lands on the level-0 border and is
lost. The design review lists that case.

The searched range around the level-3 centre 8 * p3 adds up the radii
scaled to level 0: 8 x 4 + 4 x 2 + 2 x 2 + 2 = 46 columns and 8 x 1 + 4 x 1 +
2 x 1 + 2 = 16 rows, of which 45 and 15 can be accepted (the outermost
candidates are border winners). The match is only sure to lock, however, while
the level-3 winner is the nearest level-3 pixel to the true motion, that is
within 4.5 level-3 pixels across and 1.5 down of p3. That reach is +/-36
columns and +/-12 rows around 8 * p3 at every row phase, because the search
runs in displacement. Between it and the searched range a track is found
only when the coarse levels happen to pick the right side. Because 8 * p3
lies within 4 pixels of the prediction V/8, the sure reach around the
prediction itself is +/-32 columns and +/-8 rows. A track whose motion lies
beyond the searched range has no correct candidate at all. The path cost of
the uniqueness gate (section "Gates") rejects most such tracks, but a few are
still kept at a wrong position (listed as a known limit in the README).

Subpixel refinement
~~~~~~~~~~~~~~~~~~~

Let d0 = 2 * d1 + (i0, j0). When ``|i0| = 2`` or ``|j0| = 2`` the track is
rejected with ``SEARCH_BORDER``. Otherwise each axis is refined by a parabola
through the costs at the winner and its two neighbours on that axis::

   num = cost(best - 1) - cost(best + 1)
   den = cost(best - 1) - 2 * cost(best) + cost(best + 1)
   s   = 0                                          when den = 0
   s   = sign(num) * ((8 * |num| + den) / (2 * den))   otherwise

The division truncates, so s is 4 * num / den rounded half away from zero,
in eighths of a pixel. Because the winner's cost is never above its
neighbours', den >= 0 and ``|s| <= 4``. The new position and displacement
are::

   D = 8 * d0 + s          displacement, eighths
   c = S + D               new position, eighths
   C = (c + 4) >> 3        nearest integer position

Gates
~~~~~

The checks run in this order, and the first that fails sets the status.

1. ``SEARCH_BORDER`` as above.
2. ``IMAGE_EDGE`` when C is outside the tracking margin, that is when
   ``C.x < 8``, ``C.x > W - 9``, ``C.y < 8`` or ``C.y > H - 9``.
3. ``LOW_TEXTURE`` when the gradient energy of the winner's window is below
   ``TEXTURE_MIN``. With W0 = R0 + d0 the integer winner centre::

      E = sum over y in -4..4, x in -4..3 of |P0(W0 + (x+1, y)) - P0(W0 + (x, y))|
        + sum over y in -4..3, x in -4..4 of |P0(W0 + (x, y+1)) - P0(W0 + (x, y))|

   E has 144 terms and at most 36,720. The census alone cannot tell texture
   from sensor noise, so this gate uses pixel differences.
4. ``NOT_UNIQUE`` when ``16 * best > UNIQUE_RATIO * second`` or
   ``path > PATH_COST_MAX``. Here best is the winner's cost and second is the
   lowest cost among the level-0 candidates at a Chebyshev distance of 2 or
   more from the winner (16 of the 25, since the winner is inside the inner
   3 x 3). The path cost adds up the winner costs of the four levels, and is
   at most 2,400::

      path = cost3(d3) + cost2(d2) + cost1(d1) + cost0(d0)

5. Backward check. The current level-0 window at C is the reference, and the
   candidates are the windows centred on R0 + b, b in -2..2 per axis, in the
   previous frame's level 0 (all inside the stored patch, which covers
   R0 +/- 6). The winner b is chosen with the same tie rule. ``BACK_BORDER``
   when ``|b.x| = 2`` or ``|b.y| = 2``. Otherwise b is refined to sb by the
   same parabola and::

      landing = 8 * (R0 + b) + sb
      trip    = D + landing - 8 * C

   ``BACK_MISMATCH`` when ``|trip.x| > 4`` or ``|trip.y| > 4``.

The path cost catches motion beyond the searched range. No candidate at
any level then lines up with the feature, so the level-3 winner is only the
least bad wrong window, and each finer level refines it into a local
minimum. That level-0 winner is off the border and costs about half as much
as the candidates two or more away, or less, so the ratio passes it. The
backward check compares the same pair of windows and closes the round trip.
Such a track gives itself away by matching poorly at every level at once.
Wrong tracks of this kind had median winner costs of 218, 205, 178 and 87 at
levels 3 to 0, against 121, 81, 70 and 37 for good tracks near the reach. In
the review test of seven motions beyond the range, 97 of 1,106 matched
tracks were kept without the path cost and 4 with it.

``PATH_COST_MAX`` resets to 560. It was chosen on the tuning seeds, as the
lowest multiple of 20 at which tuning-seed versions of the review's
vertical-reach and steady-motion tests keep their limits and stay within 0.2
points of their figures without the path cost. Those tuning-seed versions
were built only after the first value tried, 460, had been seen to fail the
two review tests on their own seeds (worst phase 0.65 at -15 rows, and 0.815
kept at a motion of (-17.25, 14.5)). The review tests on their own seeds
therefore informed the choice, and are not an independent check of it.

The backward window is taken at C rather than at the exact result c, so the
round trip adds (landing - C) to the forward displacement c - S instead of
comparing the landing with S. An exact match of (+2.375, +0.375) lands 0.375
pixel off S in each axis, but its round trip is zero.

A track that passes every gate is ``TRACKED``: S becomes c, V becomes D, the
age goes up by one (saturating at 2047), and the 13 x 13 level-0 patch of
the current frame centred on C is stored for the next frame. Because C is
inside the margin of 8, the patch never needs clamping. A rejected track is
dropped and its slot freed. The patch of a track that the backward check
rejects is also written, and nothing reads it.

Records and status
~~~~~~~~~~~~~~~~~~

The record format and status codes are in the subsystem interface document.
The record of a matched track carries c when ``TRACKED`` and S otherwise,
its slot, the best level-0 cost (zero where level 0 never ran), and its age
(after the increment when ``TRACKED``).

Ordering and admission
----------------------

At the start of a frame every active track gets a stripe key, the row of its
level-3 search centre::

   k = clamp(r3.y + p3.y, 0, H/8 - 1)

Tracks are put in order of (k, slot) by a counting sort over the slots in
ascending order. Within each key the first 19 tracks are admitted and the
rest are rejected with ``OVERLOAD`` without being matched. The list holds one
record per track active at the frame start, in (k, slot) order, followed by
the records of the new tracks.

Admission limit
~~~~~~~~~~~~~~~

The limit is 19 tracks a key. It comes from the memory traffic of a run of
full stripes, and the level-0 band is deep enough that no single stripe's
window sets a lower figure.

A stripe's tracks are dispatched together once its level-3 rows are in, and
they must finish before the oldest row they need leaves the level-0 band.
From the row-band section that slack is 11 line times (12,222 cycles at
50 MHz). Stripes are dispatched 8 line times apart, so the stripes of a dense
region share the memory, and the tracks of n consecutive full stripes must
be done within the X = 8(n - 1) + 11 line times from the first dispatch to
the last stripe's deadline. Both cameras can have such a run at once, in
phase. During active lines every other stream runs at its line rate, and in
X consecutive line times it moves at most:

=============================================== ======================== ======= =========
Traffic in X line times, both cameras           Bytes                    X = 11  X = 475
=============================================== ======================== ======= =========
coarse levels written, whole rows of each        2 (640 ceil(X/2) +       10,240  400,000
level at the worst phase                         320 ceil(X/4) +
                                                 160 ceil(X/8))
candidate patches, paced plus one late a         416 (ceil(5X/3) + 1)     8,320   329,888
camera (section "Candidate patches")
USB readers at their rate limit (USB budget)     8 (floor(1,111.1 X /     5,144   211,360
                                                 20) + 32)
tracks, 848 B each and their 8-byte records      1,712 a track a stripe
=============================================== ======================== ======= =========

The usable 280 MB/s moves 6,222 B a line time. What is left after the first
three rows, shared evenly between the cameras by the arbiter, gives the
tracks a stripe can hold:

=========== ======== ============ ================== ====================
Full        X, line  Left for     Tracks a stripe    Rate of the run at
stripes n   times    tracks, B    and camera         19 a stripe, MB/s
=========== ======== ============ ================== ====================
1           11       44,740       26.1               230.0
2           19       78,838       23.0               247.4
10          83       350,340      20.5               266.4
59          475      2,014,308    19.9               271.0
=========== ======== ============ ================== ====================

The figure falls towards the rate of one stripe every 8 line times, where
49,778 B are usable, the other streams take 15,822 B and 33,956 B are left,
19.8 tracks a camera. The longest possible run is 59 stripes, because 1,126
tracks fill at most 59 keys at 19, so the limit is 19. Such a run on both
cameras asks 271.0 MB/s, 3.2 % under the usable figure and 18 % under the
controller's measured 331 MB/s on this mix (memory controller document).
The engine needs at most 19 x 320 = 6,080 of the 8,889 cycles between two
dispatches.

At 1,126 tracks the average is 1,126 / 90 = 12.5 tracks a stripe, and every
stripe at the limit would hold 90 x 19 = 1,710 tracks.

Choice of the band depth
^^^^^^^^^^^^^^^^^^^^^^^^

The first release had 80 rows at level 0 (five banks of 16) and 6 line times
of slack, less than the 8 between dispatches, so a single stripe set the
limit. Its 6 line times gave the first three rows of the table above
12,936 B, which left 91.5 MB/s a camera, and 91.5 MB/s x 133.3 us / 856 B =
14.25 tracks, hence 14. On a scene with a corner at a random row of every
cell the key counts spread around their mean of 13.3 (a key takes the
corners of a third of a cell row, 40 cells wide), and at 14 a key the
stripes admit about 1,104 tracks, short of 1,126 (design review, row D8).

These changes were compared for the budget of 1,126. EBR are a camera's, for
level 0 or the added buffer. The tail and the latency are those of section
"Latency" with one seeding round and the vertical blanking covering the
tail. In true dual-port mode an EBR is at most 18 bits
wide, so a 32-bit bank costs two EBR for every 1,024 words it starts.

.. list-table::
   :header-rows: 1

   * - Change
     - EBR
     - Slack, line times
     - Limit
     - Tracks after the last line
     - Tail, ms
     - List latency, ms
   * - none (five banks of 16 rows)
     - 50
     - 6
     - 14
     - 84
     - 0.64
     - 2.56
   * - five banks of 17 rows
     - 60
     - 11
     - 19
     - 114
     - 0.84
     - 2.76
   * - six banks of 14 rows
     - 60
     - 10
     - 19
     - 114
     - 0.84
     - 2.76
   * - seven banks of 12 rows
     - 56
     - 10
     - 19
     - 114
     - 0.84
     - 2.76
   * - level-0 patches packed into 176 B
     - 50
     - 6
     - 15
     - 90
     - 0.62
     - 2.54
   * - references fetched a stripe ahead
     - 50 + 12
     - 6
     - 19
     - 114
     - 0.84
     - 2.76
   * - key of the first and last cell rows moved inwards
     - 50
     - 6
     - 14
     - 84
     - 0.64
     - 2.56

Packing the 13 x 13 patches into 22 words saves 64 B a track and 32 B a
candidate, which raises one window's figure to 15.8, still 15. A coarse
reference row cannot shrink below its two 8-byte words, because the memory
port moves whole words. Fetching the references (640 of the 848 B) a stripe
ahead takes them out of the slack window, but the buffer must hold the
stripe being matched and the next one, 2 x 19 x 640 B, which is 12 EBR a
camera and a fetch sequencer beside the engine. A key rule for the first and
last cell rows spreads only keys 2 and 88 and leaves the limit at 14.

Every depth change gives 19, because beyond 8 line times of slack the run of
stripes sets the limit. We keep five banks and give each 17 rows. The bank
of a ring position stays ``q mod 5``, so the pyramid's filter reads and the
engine's five-row groups are unchanged. The 17 rows take six 1,024-word
parts a bank, the same 60 EBR as six banks of 14. Seven banks of 12 rows would save 4 EBR a
camera but change the bank arithmetic of both units. The device then holds
207 of its 208 EBR (section "Resources").

The model measured the track count at each limit on the full-size
sequences, 12 frames at 1126 tracks (run record of the capacity study):
at 14 the static scene stays at 1,114 to 1,125 tracks, and at 19 it holds
1,126 from the first frame.

Row bands
---------

Depth
~~~~~

For a track with key k (and no clamping) the rows read at each level follow
from the search radii, the 9 x 9 window and, at level 0, the patch capture:

===== ============================= ====================================
Level Rows read                     Derivation
===== ============================= ====================================
3     k - 5 .. k + 5                k +/- 1 search, +/- 4 window
2     2k - 8 .. 2k + 8              r2 within 2 r3 +/- 1, d2 within
                                    2 p3 +/- 3, +/- 4 window
1     4k - 13 .. 4k + 13            r1 within 4 r3 +/- 2, d1 within
                                    4 p3 +/- 7, +/- 4 window
0     8k - 26 .. 8k + 25            R0 within 8 r3 - 4 .. 8 r3 + 3,
                                    C within 8 p3 +/- 16, +/- 6 patch
===== ============================= ====================================

A track is dispatched once level-3 row min(k + 5, H/8 - 1) is complete, which
is when level-0 row 8k + 47 is in (or the last row). The level-3 row is the
latest to arrive, so all other rows are in by then. At dispatch the bands
hold:

===== ====== ======================== =============== ===================
Level Depth  Rows held at dispatch    Oldest needed   Slack (line times)
===== ====== ======================== =============== ===================
0     85     8k - 37 .. 8k + 47       8k - 26         11
1     48     4k - 24 .. 4k + 23       4k - 13         22
2     24     2k - 12 .. 2k + 11       2k - 8          16
3     16     k - 10 .. k + 5          k - 5           40
===== ====== ======================== =============== ===================

Level 0 sets the slack. Its 11 line times are more than the 8 between two
dispatches, so a run of full stripes sets the admission limit above, not the
slack of one. The first release had 80 rows and 6 line times. An earlier plan
measured from the predicted row rather than from R0 and found 4 line times
more than there are, because R0 can sit 4 rows above the stripe.

Organisation
~~~~~~~~~~~~

===== ===== ======= ============= =========== ======
Level Banks Rows a  Word          Words a row EBR
            bank
===== ===== ======= ============= =========== ======
0     5     17      32 bits, 4 px 320         60
1     3     16      16 bits, 2 px 320         15
2     2     12      16 bits, 2 px 160         4
3     2     8       16 bits, 2 px 80          2
===== ===== ======= ============= =========== ======

That is 81 EBR a camera. A level-0 bank holds 5,440 words in six 1,024-word
parts, the last of them a third full (see "Choice of the band depth" for why
17 rows). Every band is a ring whose write position runs on
across frame boundaries. Frame row r of level l goes to ring position::

   q = (P_l + r) mod D_l,   bank = q mod B_l,   bank row = q div B_l

where ``P_l`` is the number of level-l rows written since reset, modulo
D_l, at the frame's start. With the position running on, the first rows of
frame N+1 replace the oldest rows of frame N rather than its newest ones,
which the tail of frame N may still be matching. At 720 lines ``P_0``
advances by 40 a frame (720 mod 85), and at level 2 ``P_2`` alternates
between 0 and 12.

Each bank is a true dual-port RAM. Port A belongs to the pyramid, which
writes the new row into its bank and reads the rows it filters from the
others. Port B belongs to the match engine. Word w of a bank row holds pixels
4w to 4w+3 at level 0 (2w and 2w+1 elsewhere), the lowest x in the lowest
byte.

Overwrite guard
~~~~~~~~~~~~~~~

Rows are also counted absolutely, since reset. A track's oldest level-0 row
is 8k - 26 (clamped to 0) of its frame. When the engine has finished the
track's last band read, it compares that row with the number of level-0 rows
written so far. If the ring has reached it (``written - 85 >= oldest``, so
the row that replaces it may already be coming in), the track's result is
replaced by ``BAND_OVERWRITE`` and the error counted. The guard never fires
in normal operation and is not in the model. An earlier version tested
``written - 80 > oldest`` (at the first release's depth), which stays silent
for the whole line in which the oldest row is being replaced.

Frame schedule
~~~~~~~~~~~~~~

Keys 84 to 89 all dispatch at the last row, so up to 114 tracks run after
the last active line (6 x 19 x 320 = 36,480 cycles, or 32.8 line times, at
the engine's limit). Key j's oldest row is replaced by row 8j - 661 of the
next frame, which leaves 11 line times plus the vertical blanking for key 84
and 8 line times more for each later key. Key 84 runs first and needs
19 x 320 cycles, 5.5 line times, and each later key 5.5 more.

With both cameras' tails in phase the memory sets the pace instead. While
the vertical blanking lasts, 2 x 114 x 856 B of tracks, 2 x 1,120 B of
coarse tile rows and the paced patches (2 x 49 x 208 B) share the 258 MB/s
left beside the USB readers, which would take 0.84 ms, or 38.0 line times.
Once the next frame's rows come in, its coarse rows (840 B a line time for
both cameras from its row 2) and candidate patches (from its row 30) take
their share too. With the standard 30 lines of blanking the tail then takes
39.0 line times (0.87 ms), and without blanking 46.4.

The next frame's first dispatch is at its row 47. It waits for the tail, the
list, seeding (up to four passes) and the next sort, which end some 17.5
line times after the tail. With 30 lines of blanking that is row 27 of the
next frame, 20 line times early. With short blanking the first keys lose
that time: the oldest row of keys 0 to 3 is row 0, which stays in the band
until row 85 is written, key 4's is replaced by row 91, and a full stripe on
both cameras takes 7.7 line times at the memory's pace (33,956 B of every 8
line times are left for tracks). With full tails and keys 0 to 4 full on both
cameras, a line-time model of the schedule keeps the overwrite guard silent
from 9 lines of vertical blanking on, and without blanking keys 2 to 7 would
be overwritten (design review, row R1). The tracker therefore needs at least
9 lines of vertical blanking, and the 720p60 timing has 30. At the first
release's limit of 14 the schedule held without blanking. The memory traffic
of the tail is in section "Candidate patches".

Seeding
-------

Harris response
~~~~~~~~~~~~~~~

Corner strength is computed at every level-0 pixel inside the margin of 8,
from the five rows that the level-0 band already streams::

   Ix = (P0(x+1, y) - P0(x-1, y)) >> 1          -128 .. 127
   Iy = (P0(x, y+1) - P0(x, y-1)) >> 1
   Sxx, Syy, Sxy = sums of Ix*Ix, Iy*Iy, Ix*Iy over the 3 x 3 around (x, y)
   A = Sxx >> 4,  B = Syy >> 4,  G = Sxy >> 4
   R = A * B - G * G - ((A + B) * (A + B) >> 4)

A is at most 9,216, so each product fits an 18 x 18 multiplier and R fits in
32 bits signed. A pixel is a candidate when ``R > HARRIS_MIN``.

Grid
~~~~

The frame is divided into cells of 32 x 24 pixels, 40 x 30 = 1,200 cells at
1280 x 720. The cell index is ``(y / 24) * (W / 32) + x / 32``. Each cell
keeps its strongest candidate, the first in raster order on a tie.

An earlier plan used 32 x 32 cells, 920 of them. With one seed a cell and
seeds only in cells that hold no track, a static well-textured scene then
stops at 920 tracks, short of 1,024 (and of 1,126 after the budget change).
1,200 cells leave 74 spare at 1,126 tracks.

Candidate patches
~~~~~~~~~~~~~~~~~

The best candidate of each cell is stored as a 13 x 13 patch in the
candidate area. A candidate of cell row j lies on rows up to 24j + 23, so
its patch needs rows 24j - 6 to 24j + 29. The patches of cell row j become
ready when row min(24j + 29, H - 1) is in, and the margin keeps every patch
inside the frame. Row 24j - 6 stays in the level-0 band until row 24j + 79 is
written, so every patch of cell row j must be read out of the band before
then.

The patches are paced by the camera's rows, so that they take no more memory
in a stripe's slack than their share. Let n be the number of level-0 rows of
the frame that are complete. After the last row, n goes on counting one row
every P cycles of ``clk``, where P is the time between the completions of the
frame's last two rows. Cell row j becomes ready at n_j = 24j + 30, and patch
i of cell row j (i = 0 to W/32 - 1, in cell order) may start once::

   24 (i + 1) <= (W / 32) (n - n_j + 1)

At 1280 pixels that is 5 patches every 3 rows: patch 0 goes at n_j, patch 39
at n_j + 23, and cell row j + 1 becomes ready one row later, at n_j + 24.
Since 40 x 3 = 24 x 5, the number of patches allowed after any row is
floor(5 (n - 29) / 3) for the whole frame and its tail, so any 6 consecutive
rows allow exactly 10 patches, and any X rows at most ceil(5X/3), at any phase
between the two cameras. A patch that waits for the memory can start one row
late, which gives the one late patch of the admission budget. A cell row
finishes at row 24j + 53 when the memory keeps up, 20 rows before the
patch list's entry for cell row j is rewritten at row 24j + 73 (pyramid
design note), which comes 6 rows before the band's deadline.

The last cell row (j = H/24 - 1 when H is a multiple of 24) is ready at
n = H + 6 and finishes at H + 29, counted rows included. Its oldest row,
H - 30, is replaced by row 55 of the next frame, so the deadline holds even
without vertical blanking, and the cell row before it finishes at H + 5,
before next-frame row 31 replaces its oldest row. In the tail the patches
therefore take the same share as in any other window, and the stripes of
the tail ask no more than the admission budget whatever the blanking.
Key 84's 19 tracks have the least time after the last row, 11 line times
plus the vertical blanking of 30 lines (911 us), and later keys have 8 line
times more each.

An earlier version sent the remaining 50 patches of a camera (10,400 B) at
once when the last row was in. With the pixel clocks a few hundred ppm apart,
that burst from one camera drifts into a full-stripe window of the other,
which then asks 322 MB/s (design review, row D7).

Beyond the camera's timing (no line or frame blanking, a memory slower than
the budget), a patch can be read after its oldest row has left the band. The
pyramid then counts an overrun, as it does for a coarse tile row that finds
its queue full, and the frame's list header and the ``OVERRUNS`` register
report it (interface document). An overrun is never silent, but the new
tracks and the coarse references of such a frame may be wrong.

Selection
~~~~~~~~~

A new track has S = 8 x the corner, V = 0, age 0, and its level-0
reference is its candidate patch. Its stripe key in the next frame is
therefore known at selection, and so is the next key of every track kept in
this frame (from its new S and V). Let c_k be the number of kept tracks with
next key k.

When the frame's tracks are done, a cell is eligible if it has a candidate,
no track that is ``TRACKED`` in this frame has its C in the cell, and the
candidate's next key k has c_k below the admission limit. With F free slots
(``MAX_TRACKS`` minus the tracks kept), the eligible candidates are ranked by
a strength key and the first F are selected::

   e   = index of the leading one of R
   m   = ((R << 3) >> e) & 7
   key = 8 * e + m                 (a floating-point R to 1/8 octave)

The ranking is key descending, then cell index ascending. The selected
candidates are then visited in cell-index order, and each is taken only if
c_k is still below the limit, after which c_k counts it. So fewer than F can
be taken in this first round. When it takes G < F, a second round ranks the
eligible candidates that were not taken and whose c_k is still below the
limit in the same way, selects the first F - G and visits them in cell-index
order under the same test. There is no third round. The candidates taken in
both rounds are assigned the free slots in ascending order, in cell-index
order, and listed as ``NEW`` records in that order.

The second round matters in busy scenes. A key that is nearly full lets only
some of the selected candidates in, and at 19 a key the panning and zoom
sequences then fell short of 1,126 tracks by up to 3 in about half of their
frames, although enough eligible candidates in other keys were left. With
the second round the model holds 1,126 on every frame of those sequences
(run record of the capacity study). Because the slots go out in cell order
over both rounds, a first round with a threshold only marks its cells, and a
last pass lists everything. Selection then takes up to four passes over the
cells, 0.16 ms at most (6,573 cycles in the table testbench's worst case).

The stripe test keeps a new track from being refused in its first frame.
Without it, the first and last cell rows, which have only 16 rows inside the
margin, put about 20 corners into keys 2 and 88 of a static textured scene.
The tracks refused there free their cells, the same corners are seeded again
and refused again, and some 35 tracks a frame are lost at 1,024 tracks (design
review, row D8).

Track lists
-----------

At the end of a frame the list header is written after its records, an
event is raised, and ``IRQ_STATUS`` is set. The ring of four slots and its
drop and lock rules are in the interface document. Nothing in the tracking
pipeline waits for the reader, so a stalled host can lose lists but never
frames.

Aborted frames
--------------

A camera that loses its link (``camN_lost``), or delivers a frame of the wrong
geometry, aborts its frame. The pipeline stops dispatching, lets the engine
finish or drop its current track, collects every outstanding memory
response, and writes a list in which every track active at the frame start
is ``LINK_LOST`` (in slot order, at S, with header flag bit 29). The table is
then empty, and the camera waits for the next frame start that the receiver
delivers. The other camera is not affected. When the loss arrives after the
last row of a frame, that frame finishes normally and the loss aborts the
next one, whose list then reports the surviving and new tracks as lost.

After a reset of the subsystem, and after a frame aborted by a link loss or a
geometry error, a camera waits for a frame start with an empty table. Beats
without ``sof`` that arrive while it waits (the rest of a frame cut by the
reset or by the loss) are discarded and give no list, because no frame was
started. A link loss while it waits gives no list either. A memory error gives
a ``MEMORY_ERROR`` list on both cameras, waiting or not, with no records when
the table is empty, and it never makes a camera wait. Between frames the
camera keeps its state, and a frame during which the error came is still
taken to its end by the pyramid, so it counts as finished although it gives
no list of its own. A loss or a beat without ``sof`` after a finished frame
and its ``MEMORY_ERROR`` list therefore aborts the next frame with a
``LINK_LOST`` list, which is empty after the error. So the first
list after a reset is either the list of the first frame whose start the
camera saw or a memory-error list, and its frame number is 0. Only a camera
that has finished a frame treats a beat without ``sof`` before the next frame
start as a geometry error, which aborts that next frame with a list.

A memory error response aborts both cameras' frames the same way with
``MEMORY_ERROR`` and header flag bit 30, since the reference data can no
longer be trusted. An aborted frame stores no coarse levels or patches, so
the next frame has nothing to match and only seeds.

The model takes a sequence of events per camera: a frame, a lost frame, or a
memory error, and gives one list per event.

Memory traffic
--------------

Traffic per track
~~~~~~~~~~~~~~~~~

======================================= =========
Transfer                                Bytes
======================================= =========
coarse references, 3 levels x 9 rows    432
x 16 bytes (two 8-byte words a row)
level-0 reference patch, 13 x 16        208
level-0 patch written                   208
total                                   848
======================================= =========

A coarse reference row spans two aligned 8-byte words of a tile row, or two
tiles when it starts in the last word of a tile row. It is then read as two
single-beat bursts.

Budget
~~~~~~

All figures are at 60 frames a second for both cameras and at 1,126 tracks a
camera, with every track kept. Peak is the rate while both cameras match
stripes at the admission limit of 19, one every 8 line times, with the
pyramid's writes at their line rate.

=========================================== ========= ========
Traffic                                     Average   Peak
                                            MB/s      MB/s
=========================================== ========= ========
coarse levels 1 to 3 written (302,400 B a    36.3      37.8
frame)
coarse references read                       58.4      92.3
level-0 reference patches read               28.1      44.5
level-0 patches written                      28.1      44.5
candidate patches written (1,200 x 208 B)    30.0      31.3
level-1 preview read, one camera             13.8      13.8
track lists written and read (2,252          4.3       4.3
records a frame at most)
total                                        199.0     268.5
=========================================== ========= ========

The usable figure is 280 MB/s, 70 % of the 400 MB/s bus. The earlier plan
counted 12 bytes a coarse reference row and 920 cells, which gave 166 MB/s.
Over a run of full stripes on both cameras, with the USB readers at their
limit and the other streams at their worst phase, the rate reaches
271.0 MB/s (section "Admission limit"), within 4 % of the usable figure, so
the controller's measured efficiency on this mix matters (memory controller
document). At 1,024 tracks and the first release's limit of 14 the average
was 188.3 MB/s and the peak 217.6.

Reads are also limited by their number, because the arbiter keeps at most
eight outstanding. A track reads its coarse rows as 27 requests, of which a
quarter on average cross a tile and go as two single beats, and its patch as
one, about 35 requests. A run of full stripes on both cameras then asks
2 x 19 x 35 / 8,889 = 0.150 read requests a cycle, and 0.151 with the USB
readers' 32-beat bursts at 20 MB/s. Eight outstanding reads carry that at a
mean round trip of 53 cycles, so the budget asks the memory for the last
beat of a read within 50 cycles of its address handshake on average under
this load.

Frame slots in memory
~~~~~~~~~~~~~~~~~~~~~

Frame N writes its coarse levels, track patches and candidate patches into
slot N mod 2 and reads frame N-1's from the other slot. The slot that frame
N+1 writes is therefore frame N-1's, which the tail of frame N may still be
reading. The two never meet on an address, because they work at opposite
ends of the frame:

- The tail of frame N runs for at most 46.4 line times after the last row
  (section "Frame schedule"), and its tracks have keys 84 to 89. They read
  level-1 rows 323 and below, level-2 rows 160 and below, level-3 rows 79
  and below, and candidate patches of cell rows 27 to 29.
- In the same 46.4 line times frame N+1 writes level-1 rows up to 22,
  level-2 rows up to 10 and level-3 rows up to 4 (all in tile row 0), and
  candidate patches of cell row 0 at most.
- Track patches are written by the engine only, one track at a time, so frame
  N+1's first patch write follows frame N's last read.

The rule that verification checks is the one behind it: every read of slot N-1
by frame N happens before frame N+1 writes the same address, while the memory
keeps the budget of section "Budget". With a slower memory, the tail of frame
N can read an address of slot N-1 while or after frame N+1 writes it, and the
overwrite guard then lists the tracks concerned as ``BAND_OVERWRITE``. The
top-level testbench's memory model records the last writer of every word and
fails on a read that returns data written by a later frame than the one the
reader expects.

Latency
-------

The track list must leave within 3 ms of the frame's last active line. The
budget runs from that line:

================================================ ==========
Step                                             Time
================================================ ==========
tail of at most 114 tracks, at the memory's pace 0.87 ms
with 30 lines of vertical blanking (the last
candidate patches, paced to row H + 29, run
beside it)
seed selection (up to four passes over 1,200     0.16 ms
cells)
list completion, header and event                0.01 ms
wait for the preview line being read, 80 beats   0.03 ms
USB transfer of both lists, 2 x 18 KB at 20 MB/s 1.80 ms
(assumed host rate)
total                                            2.87 ms
================================================ ==========

The host rate of 20 MB/s is an assumed figure for a USB 2.0 bulk endpoint
through the bridge. With lists of typical size (about 1,200 records, 9.6 KB),
the transfer takes 1.0 ms. The tail grows when the vertical blanking is
short, to 1.03 ms without blanking, and the budget holds from 5 lines of
blanking on (design review, row R2).

USB budget
----------

The USB bridge carries the track lists of both cameras, one level-1 preview
stream, register access and trace read-out on one bulk endpoint.

========================================================= =========
Stream                                                    MB/s
========================================================= =========
track lists, 2 x 2,252 records of 8 bytes at 60 frames    2.2
(largest lists; about 1.1 MB/s at typical size)
level-1 preview, 640 x 360 bytes at 60 frames, one camera 13.8
register access and trace read-out, on demand             under 0.5
total                                                     16.5
========================================================= =========

The bridge bus moves 96 MB/s (16 bits at 48 MHz). A USB 2.0 bulk endpoint
through the bridge is assumed to sustain 20 MB/s to the host (assumed host
figure), which leaves 3.5 MB/s spare. Track lists have priority over the
preview, and a preview frame that cannot be sent whole is skipped.

A faster host would let the list and preview readers take more of the SDRAM
than the admission budget allows, so the readers limit themselves to 20 MB/s
together: a burst starts no earlier than 20 b cycles of ``clk`` after the
previous burst started, where b is the previous burst's beat count (8 bytes
every 20 cycles at 50 MHz). Both lists of a frame, 2 x 18 KB at most, then
take 1.8 ms, the figure of the latency budget. In a window of 6,667 cycles
the bursts started before its last one carry at most 333 beats, and the last
adds up to 32, so a window sees at most 365 beats (2,920 B, 21.9 MB/s).

Resources
---------

The customer's estimate is 48,200 LUTs, 114 EBR and 80 multipliers. The
estimate does not carry the level-3 latency into the band depth, and the
bands alone take 162 EBR. The project budget below keeps the customer's LUT
and multiplier figures and sets the EBR per unit from the memories each unit
holds.

=========================================== ===== ======= ==== ==== =======
Unit                                        Count LUT4    EBR  Mult EBR
                                                  each    each each total
=========================================== ===== ======= ==== ==== =======
camera receiver and bridge FIFO             2     700     1    0    2
pyramid, census and seeding                 2     6,500   3    24   6
row bands and match engine                  2     10,000  83   10   166
track table, prediction and ordering        2     2,600   9    6    18
SDRAM controller and memory bridge          1     3,600   4    0    4
USB bridge, stream mux, registers, I2C      1     2,400   3    0    3
trace capture (2,048 x 72 buffer)           1     2,600   8    0    8
total                                             48,200       80   207
=========================================== ===== ======= ==== ==== =======

The device has 83,640 LUT4, 208 EBR, 156 multipliers and 4 PLLs, and the
prototype uses three PLLs: the system PLL, the SDRAM read-capture PLL and
the USB PLL fed from ``IFCLK``. The pyramid needs no line buffers of its own,
because it reads the rows it filters from the bands, and its 3 EBR hold the
candidate table (two frames of 1,200 cells, 18 bits each, 2,400 words). The
engine's 2 EBR are its reference buffer (256 x 64), and the table's 9 are
three slot banks of 512 words (6), the order memory (2) and the list writer's
buffer (1). Pacing the candidate patches reads them from the bands as before
and adds no EBR.

The first release placed 185 EBR with 80 band rows, 1,024 slots and a
candidate table of 4 EBR. The deeper level-0 band adds 10 EBR a camera and
the 1,126 slots 2 more, and the candidate table packed into 3 EBR gives one
back, so the design needs 207 of the 208. Measured figures are in the README
with the run that made them.
