Model verification
==================

The bit-exact model is checked in two ways. Unit tests compare it with the
specification on small cases, and an accuracy run measures its track lists
against sequences whose motion we know exactly. Both use the sequence
generator in ``tests/cases``.

Synthetic sequences
-------------------

A scene is a function of continuous coordinates, so any view of it, shifted
by any fraction of a pixel or zoomed, is exact. The texture is a sum of
Gaussian blobs at five scales (sigma 1.4, 2.8, 5.6, 11.2 and 22.4 pixels),
one blob in every cell of 2 sigma at a random position, each with a random
signed weight. A soft saturation, ``128 + 100 tanh(sum)``, turns the sum into
cartoon-like regions with sharp corners, which the Harris threshold needs.
The coarse scales give levels 2 and 3 something to match. Nothing in the
texture is periodic.

Frame t shows scene point q at ``c + s_t (q - c) + T_t``, with c the image
centre. Each transition from frame t-1 to t is therefore a zoom about the
centre followed by a translation, and a point moves to
``c + zoom (p - c) + (dx, dy)``. On top of the scene the generator draws:

* flat areas fixed to the scene (one grey level),
* occluders, which are rectangles with their own texture or one grey level,
  moving by their own velocity and optionally appearing at a given frame,
* Gaussian sensor noise (sigma 1 grey level by default), then rounding to
  8 bits.

Rectangle edges are a logistic step half a pixel wide, so they too are exact
at any subpixel position. A 1280 x 720 frame renders in about 0.7 s.

The generator writes ``frame_NNNN.raw`` (H x W bytes) and ``truth.json``.
For every frame the truth holds the zoom and translation of the transition
into it, the flat areas and occluder rectangles in that frame's coordinates,
and each occluder's velocity and visibility. ``tests/cases/truth.py`` turns
this into the true position of any point and into masks (``--masks`` also
writes ``mask_NNNN.raw``: bit 0 flat content, bit 1 covered by an
occluder). For example::

   python3 tests/cases/seqgen.py occlusion build/seq/occ --seed 101 --masks

======================= ======= ===============================================
Case                    Frames  Motion and content
======================= ======= ===============================================
``static``              10      no motion
``subpixel``            65      every one of the 64 eighth-pixel offset pairs
                                once, on integer steps of up to 2 columns and
                                1 row
``drift``               20      up to about 6 columns and 4 rows a frame, changing
                                slowly
``fast``                20      a cosine swing with peaks of 28 to 36 columns
                                and 11 to 14 rows a frame
``zoom_in``             16      zoom 0.5 to 2 % a frame and a small drift
``zoom_out``            16      the same, zooming out
``occlusion``           20      slow drift, a textured and a flat occluder
                                crossing at about 30 columns a frame
``untextured``          20      drift of 3 to 6 columns, flat areas in the
                                scene, a flat glare patch fixed in the image,
                                two flat patches that appear at frames 6 and 13
``mixed``               20      zoom up to 1 %, drift, flat areas, both
                                occluders
======================= ======= ===============================================

Measurement seeds are 101, 102 and 103. Thresholds may only be tuned on
seeds 901, 902 and 903, and ``tools/accuracy.py`` refuses to measure a tuning
seed.

Accuracy metrics
----------------

The accuracy tool runs the model over each sequence at 1280 x 720 and reads
nothing but the track lists. The start of a record is the position of its
slot in the previous list (its ``TRACKED`` or ``NEW`` record), and the truth
gives the true position of that start in the new frame. Records that never
reached matching (``OVERLOAD``) are left out of both figures and counted
separately. The tool also checks every list as it reads it (marker, count,
one record for every active track, rejected records at their start) and
stops with exit status 2 at the first fault. It exits with 1 when a target
is missed.

Accuracy is the fraction of ``TRACKED`` records that lie within half a
pixel of the true position in each axis (the larger of the two axis errors
is compared with 0.5). A track whose true point is hidden by an occluder in
the new frame has no correct answer, so it counts as wrong if it is kept.

A track belongs to the must-drop set when its whole 9 x 9 window (the point
5 pixels or more inside the rectangle, to allow for the soft edge) is

* covered, in the new frame, by an occluder above the track's own layer, or
* flat, at its start or at its true new position.

The drop figure is the fraction of that set with any status other than
``TRACKED``. A track whose window is only partly covered or partly flat is
not in the must-drop set, but if it is kept it still counts in the accuracy
figure.

Tuning and results
------------------

``UNIQUE_RATIO`` was swept on the tuning seeds with the other thresholds at
their defaults. Raising ``TEXTURE_MIN`` to 800 moved the drop figure by less
than one point, because the generated texture is far above the gate.

============== ============ ========== ===========
UNIQUE_RATIO   Kept         Within     Dropped
               (matched)    1/2 px     (must-drop)
============== ============ ========== ===========
13 (default)   97.84 %      99.60 %    80.40 %
11             97.72 %      99.69 %    87.39 %
10             97.52 %      99.75 %    91.61 %
9              97.01 %      99.81 %    94.65 %
8              95.53 %      99.86 %    97.14 %
============== ============ ========== ===========

We propose ``UNIQUE_RATIO`` = 9 (9/16). At the default the drop target is
missed, because a track next to an occluder edge is carried along with the
edge when the occluder covers it, and the default ratio accepts that
match. Ratio 10 meets the target with less than two points to spare.

The measurement set (1280 x 720, seeds 101 to 103, 621 frames) was run at
both settings, each run taking about two and a half minutes on 12 cores::

   python3 tools/accuracy.py --json runs/model_accuracy/summary_default.json
   python3 tools/accuracy.py --unique-ratio 9 --json runs/model_accuracy/summary_unique9.json

============== ============ ========== =========== ========== ==========
Thresholds     Kept         Within     Dropped     Flat       Covered
               (matched)    1/2 px     (must-drop) dropped    dropped
============== ============ ========== =========== ========== ==========
defaults       97.91 %      99.61 %    81.00 %     86.41 %    73.21 %
UNIQUE_RATIO 9 97.14 %      99.82 %    94.44 %     95.91 %    92.40 %
============== ============ ========== =========== ========== ==========

These two runs were made with an admission limit of 20 and the old
uniqueness default of 13. With the present defaults (ratio 9, limit 15) the
same set gave 97.07 % kept, 99.81 % within half a pixel and 94.30 %
dropped, with 10,479 ``OVERLOAD`` records left out of both figures against
832 before (model accuracy record). The model accuracy record has the later
runs, the latest with the 1,126-track budget and the path-cost gate.

Out of 607,508 matched records at the defaults, 2,994 are in the must-drop
set. The accuracy target (95 %) is met at both settings. The drop target
(90 %) is missed at the defaults and met with ``UNIQUE_RATIO`` = 9, where
the lowest case (``mixed``) drops 93.1 %. The median error of the kept
tracks is 1/8 pixel and the 99th percentile 3/8 pixel.

The accuracy record in ``runs/model_accuracy`` has the commit and the
summary of each run.

Model tests
-----------

The tests are plain functions with asserts. CI runs them with
``python3 -m pytest -q tests/model`` (from ``make test``), and
``python3 tests/model/run.py`` runs the same set without pytest. Its
``--quick`` leaves out the full-size tests and lists them, and names on the
command line select tests by substring. ``--model-root DIR`` (or
``TRK_MODEL_ROOT`` under pytest) tests the ``model`` package of another
tree. The
expected values come from the specification: typed-in hand values, the
small scalar re-implementation in ``tests/model/spec_ref.py``, or the known
motion of a generated sequence. No expected value is taken from the model.

==================== ================================================ ============
Test group           What it checks                                   Frames
==================== ================================================ ============
``test_generator``   determinism, an integer shift reproduces the     320 x 96 to
                     pixels, all 64 offsets in ``subpixel``, pixels   1280 x 720
                     land where the truth says under zoom and
                     occlusion, masks, render time
``test_arith``       pyramid, census, Harris and strength key on      up to 256 x
                     typed-in values, parabola rounding, and 120      96
                     tracks through ``match_track`` against
                     ``spec_ref.match`` (every winner, cost, D, c, C,
                     E, second, b, landing, trip and status)
``test_format``      header and record fields, ages, (k, slot) order, 1280 x 96,
                     NEW slot and cell order, seeding against a       1280 x 120,
                     reference Harris, selection with 37 slots, both  1280 x 720,
                     seeding rounds, ``OVERLOAD`` past 19 a key, a    2048 x 96,
                     static scene whose edge keys crowd beyond the    2048 x 120
                     limit, ``LINK_LOST`` and ``MEMORY_ERROR`` lists,
                     the list ring with readers ack, none and manual
                     (lock and acknowledge), age saturation at 2047
                     (2,051 frames at 320 x 96)
``test_review``      review findings 1 to 4 and 10, the steady        1280 x 96 to
                     motions of the second review, the full-size fill 1280 x 720
                     to 1,126 tracks, and a corner in every cell
                     holding 1,126 tracks
==================== ================================================ ============

The whole set takes about 140 s on one core. Two full-size tests
(``test_second_review_static_scene_fills_the_table``, 7 s, and
``test_corner_grid_holds_the_budget``, 11 s) are left out by ``--quick``,
which prints their names.

With the model for 1,126 tracks, 37 tests pass and one is a known failure.
That test is marked with its reason, still runs, and fails the run if it ever
passes, so the mark has to be removed once the fault is fixed.

* Seeding. Over a drifting sequence every list has its records in (k, slot)
  order and its ``NEW`` records on the free slots in ascending order and in
  cell order, on the cells that the specification's two rounds take. At
  1280 x 120 the stripe test drops selected candidates when slots are to
  spare and promotes others when they are few, and at 2048 x 120 with 250
  slots the second round takes candidates.
* Seeding rounds. On placed corners with one strength band a cell row
  (1280 x 96, keys 5 and 7 crowded beyond the limit), 50 slots are filled by
  38 candidates of the first round and 12 of the second. With 65 slots the
  rounds take 43 and 14 and leave 8 slots free although candidates with room
  remain, because there is no third round. The ``NEW`` records come in cell
  order, so the two rounds are interleaved, and the next frame seeds the
  slots left from those candidates.
* Admission. Three textured bands that meet in key 5 put 58 tracks into it.
  The first 19 of each key in slot order are matched and the rest are
  ``OVERLOAD``, and no key gets more than 19 tracks from seeding.
* Edge keys. A static 1280 x 720 scene whose first and last cell rows are
  textured on rows 12 to 20 and 700 to 708 only has 38 and 34 candidates in
  keys 2 and 88. It holds 1,126 tracks from the first frame with no
  ``OVERLOAD``, as ``spec_ref.static_lists`` predicts, while without the
  stripe test 10 to 12 new tracks a frame would be refused and seeded again.

* Finding 1. Static and subpixel sequences keep more than 90 % of the matched
  tracks that stay inside the margin, and 95 % or more of the kept ones are
  within half a pixel.
* Finding 2. Over all 64 offsets (65 frames at 1280 x 96) the backward
  check rejected 101 tracks and 11,796 were kept. For 89 of the rejected the
  forward result was within half a pixel of the truth, 25 within a quarter
  and 4 within an eighth. Forward and backward parabola errors add, so a
  forward result near the tolerance can fail the round trip. The losses
  gather at half-pixel offsets, where the parabola is least exact. The test
  asserts at most 1 % of kept tracks lost with a good forward result and at
  most 0.1 % with a forward result within an eighth. The rule of the earlier
  plan (landing compared with the start) loses 679 good tracks here.
* Finding 3. New tracks seeded on rows 24j + 18 to 24j + 23 are kept in the
  next frame as often as the others (61 of 62, against 191 of 193).
* Finding 4. New tracks are kept with the right displacement at every row
  phase mod 8 up to 15 rows and 39 columns. The kept fraction falls from
  about 99 % at 12 rows and 36 columns to 80 % (lowest phase) at 15 rows and
  75 % at 39 columns, because the level-3 winner then has to fall on its
  search border while the true match lies outside it. The test asserts 75 %.
* Finding 4, outside the reach (known failure). Beyond 16 rows or 46 columns no
  track can have the right displacement, yet 15 % to 34 % are kept with a
  wrong one, depending on the motion. The uniqueness gate compares the best
  cost with the second best only, and a false match among similar costs can
  still pass it. At ``UNIQUE_RATIO`` = 9 the figure drops to about 7 %, and
  with the path-cost gate (``PATH_COST_MAX`` = 560, specification "Gates") 4
  of the test's 1,106 tracks are kept.
* Finding 10. The model has no band timing. Dense bottom stripes (three keys
  at the admission limit of 19 and one beyond it) track normally from frame
  to frame, no overwrite is ever reported, and two runs give identical lists.
  Overwrites and frame overlap can only be shown in the RTL run.
* Second review. A feature at row 200 moving 7 rows a frame with a
  prediction of 7 rows is kept with D within 2/8 pixel of (0, 56), and six
  steady motions up to 35 columns and 14.5 rows keep at least 90 %. A static
  1280 x 720 scene has 1,126 active tracks on all five frames. Its first
  frame needs the second round, because the first takes only 1,122.
* Corner grid. A static 1280 x 720 scene with a placed corner in every cell
  (case ``grid``) has 1,126 active tracks on all six frames, the first round
  taking 1,101 and the second 25. Every list's ``OVERLOAD`` and ``NEW``
  records are those that the specification's admission and selection give
  from the list before. On some corners the position creeps by an eighth of
  a pixel a frame, and in frame 5 two keys gain a twentieth track that way,
  so two tracks are refused and two new ones are seeded.

Each group was also run on copies of the model with one rule broken. A
parabola that truncates instead of rounding, a census that sets a bit on
equal pixels, and an admission limit of 21 each fail at least one test, and
the round-trip rule of the earlier plan fails finding 2. For the seeding
rules, copies with one round only, with a third round, with the ``NEW``
records in round order and with an admission limit of 18 or 20 each fail
at least three of the seeding, admission and fill tests. A model whose list
marker is wrong stops ``tools/accuracy.py`` with exit status 2, and a
truth with the sign of the translation flipped fails
``test_truth_follows_the_image``.

Not covered: the register width cuts of the thresholds, the event file and command line
of the model, real camera images, and anything that depends on timing.
