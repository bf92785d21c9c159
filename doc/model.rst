Bit-exact model
===============

The model in ``model/`` computes, for one camera, exactly the track lists
that ``trk_subsys`` writes to memory. It follows the design specification
section by section, with integer numpy arithmetic throughout, and it also
hands out the intermediate results of every step so that the unit
testbenches can compare the RTL against it one stage at a time. A second
camera is a second ``Camera`` object, because the cameras share nothing
except a memory error, which the caller applies to both.

How the model maps onto the specification
-----------------------------------------

Each frame is handled in the order of the specification. The pyramid and the
census of every level are computed once for the whole frame. The active
tracks get their stripe keys, are counted into (k, slot) order and admitted
up to 19 a key, the specification's admission limit. The admitted tracks are
then matched together as one batch of arrays: for every track and every
candidate the 25 census vectors of the window are gathered by fancy
indexing, so no step loops over pixels or tracks in Python. Results update
the table, the Harris candidates of the frame are selected into the free
slots in one or two rounds, and the list is closed with its header.

================================ ==========================================
Specification section            Model
================================ ==========================================
Pyramid                          ``pyramid``, ``Pyramid``, ``Level``
Census and cost                  ``census``, ``Level.census_at``
Track state                      ``match_tracks`` (R0, r_l, p3)
Coarse-to-fine search            ``match_tracks`` (levels 3 to 0)
Subpixel refinement and gates    ``match_tracks``
Ordering and admission           ``stripe_key``, ``Camera.frame``
Harris response and grid         ``harris``, ``cell_candidates``
Selection                        ``Camera.frame``
Track lists, list ring           ``TrackList``, ``ListRing``
Aborted frames                   ``Camera.lost``, ``Camera.memerr``
Memory formats (interface)       ``coarse_image``, ``patch_bytes``,
                                 ``words_to_bytes``
================================ ==========================================

The row bands, the overwrite guard, the memory traffic and the timing are
not modelled. ``BAND_OVERWRITE`` never appears in a model list, so a run in
which the RTL raises it fails the comparison.

API
---

Everything below is importable from the ``model`` package. Pixel arrays are
indexed ``[y, x]``, and points and displacements are ``(x, y)`` pairs.

Stage functions
~~~~~~~~~~~~~~~

==================================== ======================================
Call                                 Result
==================================== ======================================
``level0(video12)``                  level 0 from 12-bit video (bits 11:4)
``pyramid(l0)``                      list of four uint8 levels
``census(level)``                    uint32 array, the 24-bit census of
                                     every pixel of the level
``harris(l0)``                       int64 array of R, zero outside the
                                     margin of 8 where R is not computed
``cell_candidates(l0, harris_min)``  structured array indexed by cell,
                                     fields ``valid``, ``x``, ``y``, ``R``,
                                     ``key``
``strength_key(R)``                  8e + m for positive R
``stripe_key(S, V, height)``         stripe key k
``match_track(...)``                 dict of every intermediate result of
                                     one track (below)
``match_tracks(...)``                the same for a batch, as arrays
``coarse_image(pyr)``                bytes of a coarse frame slot and a
                                     mask of the bytes that hold pixels
``patch_bytes(patch13)``             the 208 stored bytes of a patch
==================================== ======================================

The matching call is ``match_track(prev_pyr, cur_pyr, prev_patch13, S, V,
texture_min=400, unique_ratio=9)``, with S and V in eighths of a pixel.
``match_tracks`` takes the same arguments with a leading track axis on the
patch, S and V. ``prev_pyr`` and ``cur_pyr`` are lists of four levels or ``Pyramid``
objects. A ``Pyramid`` keeps its census arrays, so a testbench that matches
many tracks against one frame pair should build it once.

The dict of ``match_track`` holds the following keys.

================================== =========================================
Key                                Content
================================== =========================================
``R0``, ``r_l``, ``p3``, ``key``   reference centres (``r_l[0]`` is R0),
                                   prediction and stripe key
``centres[l]``                     centre of the level-l search
``costs[l]``                       cost array of level l, element ``[j +
                                   ry, i + rx]`` for candidate
                                   ``centres[l] + (i, j)``
``d3``, ``d2``, ``d1``, ``d0``     winners, in pixels of their level
``best``, ``cost``                 winner's level-0 cost
``s``, ``D``, ``c``, ``C``         refinement and new position
``W0``, ``E``                      texture window centre and gradient
                                   energy
``second``                         uniqueness reference cost
``back_costs``, ``b``              5 x 5 backward costs and winner
``sb``, ``landing``, ``trip``      backward refinement and round trip
``status``, ``status_name``        result
``patch``                          13 x 13 patch stored for the next frame
================================== =========================================

The gates stop at the first failure, so every key of a step that was never
reached is ``None`` (for example ``E`` after ``IMAGE_EDGE``, ``patch`` for
every rejected track). ``match_tracks`` computes every quantity for every
track regardless, and ``track_result(batch, i)`` gives the dict of one
track.

Camera
~~~~~~

``Camera(width=1280, height=720, max_tracks=1126, camera=0, reader='ack',
texture_min=400, unique_ratio=9, harris_min=20000, admission_limit=19)``
holds one camera's table, its previous pyramid and its list ring.

================================== ========================================
Member                             Content
================================== ========================================
``frame(img8)``                    process a complete frame and return its
                                   ``TrackList``
``lost()``                         aborted frame, returns its list, and
                                   the camera then waits
``memerr(in_frame=False,``         memory error list. Between frames the
``lost=False)``                    camera keeps its waiting state. With
                                   ``in_frame`` the error came during a
                                   frame, which the pyramid still takes
                                   to its end, so the camera no longer
                                   waits. With ``lost`` the list also
                                   takes the abort of a loss in the same
                                   cycle, and the camera waits
``beats()``                        beats without a frame start: ``None``
                                   while the camera waits, else a loss
``event(kind, img8=None)``         ``'frame'``, ``'lost'``, ``'memerr'``,
                                   ``'frame_memerr'`` (``memerr`` with
                                   ``in_frame``), ``'lost_memerr'``
                                   (with ``lost``) or ``'beats'``
``texture_min``                    register value, sampled at each frame
                                   start and cut to the register width
``unique_ratio``, ``harris_min``   the same
``S``, ``V``, ``age``, ``active``  table arrays indexed by slot
``patches``                        stored 13 x 13 patch of every slot
``ring``                           ``ListRing`` (``state``, ``locked``,
                                   ``drops_total``, ``register()``)
``lock``, ``unlock``, ``ack``      reader actions for ``reader='manual'``
``frame_count``, ``overloads``     counters since reset
``losses``, ``memory_errors``      the same
``overwrites``                     always zero
``registers()``                    per-camera register values
``jobs``                           last frame, one dict a track in list
                                   order (``slot``, ``key``, ``order``,
                                   ``admitted``, ``status``, ``result``)
``batch``                          last frame's ``match_tracks`` arrays
``candidates``, ``seeds``          last frame's cell candidates and the
                                   seeds taken, in slot assignment order
``lists``                          every list so far
================================== ========================================

A loss is an event only when it aborts a frame, that is a frame that had
started or the frame after a finished one. While the camera waits for a
frame start the pyramid raises no abort (specification, "Aborted frames"),
so a loss then is no event and must not be given to the model.

``frame`` also takes ``texture_min``, ``unique_ratio`` and ``harris_min``
as keywords, which are written to the registers before the frame starts.

The reader modes are ``'ack'`` (each list is acknowledged before the next
one starts, so slots go 0, 1, 2, 3, 0 and nothing is dropped), ``'none'``
(no reader, so from the fifth list on the oldest full slot is dropped) and
``'manual'`` (the caller locks and acknowledges).

``TrackList`` has ``header``, ``records``, ``slot``, ``frame``, ``camera``,
``parity`` (frame mod 2), ``address`` and ``words()``, which gives the
header and then the records as 64-bit integers in memory order.
``decode_header(word)`` and ``decode_record(word)`` split a word into its
fields.

Running the model
-----------------

The command line runs one camera over a directory of frames::

   python3 -m model.run --width 1280 --height 96 --frames DIR --out FILE

Optional arguments are ``--max-tracks``, ``--camera``, ``--reader`` (``ack``
or ``none``), ``--texture-min``, ``--unique-ratio`` and ``--harris-min``.

``DIR`` holds the frames as raw 8-bit level-0 images, ``H * W`` bytes each
in row-major order, named ``frame_0000.raw``, ``frame_0001.raw`` and so on.
An optional ``events.txt`` lists one event a line (``frame``, ``lost`` or
``memerr``, with ``#`` starting a comment). Event number n reads
``frame_<n>.raw`` when it is a frame, so the file numbers match the list
frame numbers, and a lost or failed frame needs no file. Without
``events.txt`` every file from ``frame_0000.raw`` on is a frame.

``FILE`` gets, for each list, a line ``list <frame> <slot> <count>`` and
then ``count + 1`` lines of 16 lower-case hex digits, the header first and
then the records in memory order. For example, a first frame that seeds
three tracks, the first two at (52, 10) and (84, 10), begins::

   list 0 0 3
   a500060000060000
   00000000081401a0
   00000001081402a0

A missing file, a frame of the wrong size or an unknown event stops the run
with an error and a non-zero exit status, and no output file is written.

Speed
-----

A 1280 x 720 frame with 1,024 active tracks takes about 0.25 s on one core,
and a seeding-only frame about 0.06 s.

Resolutions
-----------

These are the readings the model takes where the specification leaves a
choice. Each is the one that needs the least logic in the RTL.

#. A census at a position outside the level is computed from clamped pixel
   reads like any other, so it is not the census of the clamped position.
   At x = -1 the centre reads column 0 and the row of neighbours reads
   columns 0, 0, 0, 0 and 1. This is what an engine does that clamps every
   pixel address of the 9 x 9 block it loads. A centre 3 or more pixels
   outside the level gives the same census as one exactly 3 outside.
#. The coarse reference windows use the same clamped reads of the previous
   frame's levels. The level-0 reference and the backward candidates are
   read from the stored patch only, which never needs clamping.
#. ``E`` reads are clamped too, although a window that passed the margin
   gate never reaches the border.
#. A lost or failed frame produces a list and takes a frame number like any
   other, so it also flips the memory slot parity.
#. The first list after reset goes to ring slot 0. A drop is counted when
   the list that causes it starts, and is reported in that list's header.
#. Only one slot can be locked. Acknowledging the locked slot frees and
   unlocks it. The drops field of ``LIST_STATE`` saturates at 255, like the
   header field.
#. Threshold writes are cut to the register widths (16, 5 and 31 bits).
   Because ``HARRIS_MIN`` is not negative, every candidate has R of at least
   1 and a defined key.
#. A cell is blocked only by the C of tracks that are ``TRACKED`` in the
   frame. New tracks never block each other, because a cell gives at most
   one seed.
#. The unused bytes of a stored patch row (13 to 15) are zero, the last 48
   bytes of a patch slot are never written, and the padding of the coarse
   tiles is not defined, so ``coarse_image`` returns a mask with the bytes.

Checks run
----------

A scalar re-derivation of every step, written from the specification with
plain Python loops and kept outside the repository, ran on a 128 x 96 frame
pair and compared pyramid, census (inside and outside the level), Harris,
cell candidates, strength keys, and for 350 random tracks every
intermediate result and the status. The tracks include far predictions, so
coarse windows clamp, and every status from ``SEARCH_BORDER`` to
``BACK_MISMATCH`` occurs. The same run checked the list ring in the three
reader modes, the header fields and both aborts. It passed, and it failed
as it should on three deliberate changes to a copy of the model (parabola
rounding, the uniqueness distance and the census clamp). Both
implementations are written from the same reading of the specification, so
this shows that the vectorized code does what the text says as we read it,
not that the reading is right. The model's own tests are separate and are
written from the specification.

We also ran full 1280 x 720 sequences of band-limited noise in steady
translation, four frames each with 1,024 tracks from the second frame on.
The table gives the range over the three matched frames.

====================== ================= ==================================
Motion a frame (px)    Matched tracks    ``TRACKED`` tracks within half a
                       ``TRACKED``       pixel of the motion in each axis
====================== ================= ==================================
(0, 0)                 100 %             100 %
(3.25, -1.5)           97.8 to 98.8 %    99.8 to 100 %
(17.625, -9.375)       94.0 to 95.6 %    99.7 to 99.9 %
====================== ================= ==================================

These runs are a sanity check of the model and not the accuracy
measurement that the requirements ask for, which needs the project's own
sequences with zoom, untextured regions and occlusions.
