Subsystem microarchitecture
===========================

``trk_subsys`` holds one ``trk_camera`` per camera, the memory arbiter
``trk_mem_arb`` and the register block ``trk_regs``. Each ``trk_camera`` is
a pipeline of four units that share the camera's row bands:

================ ===========================================================
Module           Function
================ ===========================================================
``trk_pyramid``  takes the camera stream, builds levels 0 to 3 into the
                 bands, writes the coarse tiles to memory, finds Harris
                 candidates per grid cell and writes their patches
``trk_bands``    the 12 band banks of one camera, port A for the pyramid and
                 port B for the engine
``trk_engine``   matches one track at a time: fetches its references,
                 searches levels 3 to 0, refines, gates, checks backwards,
                 writes the new patch
``trk_table``    track slots, stripe sort and admission, dispatch, results,
                 seed selection, the list writer and the abort sequence
================ ===========================================================

The units talk through the interfaces below. All are in the ``clk``
domain, and a valid/ready pair transfers on a cycle where both are high.
The tables give the signals that every unit shares. The design notes of the
pyramid, engine, table and subsystem top give the few signals that were added
while each unit was designed (``frm_par``, ``abort``, ``eng_idle``,
``eng_err``, ``overrun``, the list lock and acknowledge pulses and the list
event) with their cycle timing, and the subsystem note lists every
connection.

Frame status (pyramid to engine and table)
------------------------------------------

=================== ====== ==================================================
Signal              Width  Meaning
=================== ====== ==================================================
``frm_start``       1      pulse, the first beat of a frame was accepted
``frm_seq``         8      sequence number of the frame being received,
                           incremented at each ``frm_start``
``frm_rows``        4 x 10 complete rows of that frame at levels 0 to 3
``frm_base``        4 x 7  ring position P_l of that frame's row 0
``frm_abs0``        20     level-0 rows written since reset (wraps)
``frm_end``         1      pulse, every row of every level is in the bands
``frm_mem_done``    1      pulse, every coarse tile and candidate patch of the
                           frame has its write response
``frm_overrun``     1      with ``frm_mem_done``, the frame lost a coarse tile
                           row or wrote a candidate patch after its rows left
                           the band
``frm_abort``       1      pulse, the frame was cut by a lost link or a
                           geometry error; ``frm_end`` and ``frm_mem_done``
                           do not follow
``cam_waiting``     1      level, no frame in progress and no frame status
                           or queued work left (clock gate)
=================== ====== ==================================================

A job whose ``frm_seq`` differs from the pyramid's current one belongs to a
finished frame, so all its rows are in.

Candidate table (pyramid to table)
----------------------------------

The pyramid keeps two candidate buffers. The buffer of frame N is complete
when ``frm_mem_done`` of frame N pulses, and stays readable until the table
pulses ``cand_release``. Reads have one cycle of latency.

================== ===== ===================================================
Signal             Width Meaning
================== ===== ===================================================
``cand_rd_en``     1     read strobe
``cand_rd_cell``   11    cell index
``cand_rd_data``   19    {valid, key[7:0], x mod 32 [4:0], y mod 24 [4:0]}
``cand_release``   1     pulse, the table is done with the frame's buffer
================== ===== ===================================================

If the pyramid needs a buffer that has not been released, it stops taking
beats (``camN_ready`` low) until it is.

Engine jobs (table to engine)
-----------------------------

=================== ===== =================================================
Signal              Width Meaning
=================== ===== =================================================
``job_valid/ready`` 1     handshake
``job_slot``        11    track slot
``job_sx, job_sy``  14,13 S in eighths
``job_vx, job_vy``  16    V in eighths, signed
``job_new``         1     level-0 reference is the candidate patch of the
                          cell of S/8 (frame N-1's candidate area)
``job_key``         7     stripe key k
``job_seq``         8     ``frm_seq`` of the frame being matched
``job_par``         1     frame number parity N mod 2: coarse and patch
                          slots N mod 2 are written, the others read
``job_base``        4 x 7 ring positions P_l of the frame
``job_abs0``        20    ``frm_abs0`` value of the frame's row 0
``job_texture_min`` 16    register snapshot
``job_unique``      5     register snapshot
=================== ===== =================================================

The table offers jobs as soon as the frame is sorted. The engine may accept
several ahead and prefetch their references, but it reads the bands for a job
only once level-3 row min(k + 5, H/8 - 1) of the job's frame is complete.

Engine results (engine to table)
--------------------------------

One result per job, in job order, accepted with ``res_ready``.

==================== ===== ================================================
Signal               Width Meaning
==================== ===== ================================================
``res_valid/ready``  1     handshake
``res_slot``         11    track slot
``res_status``       4     status code
``res_cx, res_cy``   14,13 c in eighths (meaningful when ``TRACKED``)
``res_dx, res_dy``   16    D in eighths, signed
``res_ix, res_iy``   11,10 C, integer
``res_cost``         10    best level-0 cost, zero when level 0 did not run
``res_cycles``       10    cycles from the first band read to the result,
                           saturating, for the testbench
==================== ===== ================================================

For a ``TRACKED`` result the engine has started the patch write when it
raises ``res_valid``. The patch's beats are all sent before the next job's
combined pass, and ``eng_idle`` stays low until every write response is back.
An error response to a patch write does not change the result, because
``eng_err`` pulses and the memory-error path aborts both cameras.

``abort`` (table to engine, pulse) drops every job not yet
started. The engine finishes or drops the current one, collects its memory
responses, raises no more results, and shows ``eng_idle`` high.

Band ports
----------

Port A belongs to the pyramid and is internal to it and ``trk_bands``. Port
B is a read-only port per bank with one cycle of read latency:

============ ===== ========= ======== ===================================
Level        Banks Bank rows Data     Address
============ ===== ========= ======== ===================================
0            5     17        32 bits  bank row x 320 + word (13 bits)
1            3     16        16 bits  bank row x 320 + word (13 bits)
2            2     12        16 bits  bank row x 160 + word (12 bits)
3            2     8         16 bits  bank row x 80 + word (10 bits)
============ ===== ========= ======== ===================================

The bands therefore hold 85, 48, 24 and 16 rows. Ring position q of level l
is in bank ``q mod B_l`` at bank row ``q div B_l``.

The signals are ``bb_en_l{0..3}`` (one bit a bank), ``bb_addr_l{0..3}``
(concatenated, bank 0 in the low bits) and ``bb_data_l{0..3}``. The words a
row at level l are ``W / 2^l / 4`` at level 0 and ``W / 2^l / 2`` elsewhere,
and the address multiplier stays at the 1280-wide figure for every
``FRAME_W``.

Memory clients
--------------

Each unit has its own memory client port (the ``mc_*`` signals): the pyramid
and the engine of each camera, and one for each camera's list writer. The
arbiter serves read and write requests separately, each in round-robin order
over its six clients, one burst a grant. Read data returns in request order
to the client that asked, at one beat a cycle. A response with an error is
passed to the client, and every client reports it to its table, which aborts
both cameras through ``trk_subsys``.

Registers and events
--------------------

``trk_regs`` decodes the APB port and holds the register map of the
interface document. It gives each camera a snapshot bus that the table
samples at ``frm_start``, takes counters and list-ring state from the tables,
and drives ``irq``. The list-ring state (free, full, locked, being written)
lives in each camera's table, which receives ``LIST_LOCK`` and ``LIST_ACK``
writes as pulses.
