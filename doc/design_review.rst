Design review
=============

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. A second review of the
plan followed, and our own derivations, the model runs and the top-level
testbench found five more faults. Each row gives the failing case, its
severity, what the design does about it and the test or run that shows it. A
test that fails is listed in the README's known issues.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Level 0 searched +/-1 rows and rejected winners on the border, so only
       a zero vertical step survived. A still feature on row 301 sits at
       level-1 row 150.5, level 0 is centred on row 300 or 302, and row 301 is
       on the border. About half of all tracks were rejected every frame.
     - high
     - Level 0 searches +/-2 in both axes (25 candidates).
     - ``test_review1_static_and_subpixel_accepted`` (model)
   * - 2
     - The backward window is taken at the rounded result C, not at the exact
       result c. An exact match moving (+2.375, +0.375) lands 0.375 pixel off
       in each axis and uses up the half-pixel tolerance.
     - high
     - The round trip is D + landing - 8C, within half a pixel per axis.
     - ``test_review2_subpixel_sweep_backward_check`` (model): 101
       backward rejects among 11,796 kept tracks, 89 of them with a forward
       result within half a pixel, so the check still costs some good tracks
       at half-pixel offsets
   * - 3
     - Candidate patches were captured when a cell row closed, but a candidate
       on the cell's bottom row needs rows below it that were not yet written
       and still held data from 80 lines earlier.
     - medium
     - Cell row j's patches are written once row min(24j + 29, H - 1) is in
       (32 x 24 cells, see second review case 2).
     - ``test_review3_seeds_on_bottom_rows_of_a_cell`` (model); pyramid
       bench compares candidate patches with the model
   * - 4
     - Level 3 was centred on floor(y/8) and finer levels only doubled, so the
       reach depended on the row phase. A track predicted at row 103 moving 10
       pixels down was out of reach.
     - medium
     - The search runs in displacement, centred on the prediction at level 3,
       and the reach is stated around 8 * p3 (second review case 1 corrects
       the plan's fix).
     - ``test_review4_vertical_reach_every_row_phase`` and
       ``test_review4_horizontal_reach`` (model);
       ``test_review4_outside_reach_rejected`` fails (known issue)
   * - 5
     - At 40 admitted tracks per stripe, two dense cameras ask 406 MB/s of
       SDRAM against 280 usable, and three dense stripes overrun the band
       slack.
     - high
     - At most 15 tracks per camera per stripe (first 20, see D5), derived
       from both the SDRAM share and the engine's cycles per track. The rest
       get ``OVERLOAD``.
     - subsystem bench scenario ``dense_band``: both cameras, overloads
       counted, no overwrite, lists equal to the model
   * - 6
     - 200 engine cycles per track cannot be met at one candidate a cycle,
       because the window loads alone take about 145 cycles.
     - high
     - The engine's limit is 320 cycles a track.
     - engine bench and subsystem bench check every result against 320
       cycles: 293 at most over six 720p frames on both cameras
       (``tb/top/run_full``) and 291 in the short scenarios
   * - 7
     - A stalled or absent USB host blocked the list stream and stalled both
       tracking pipelines past the band slack.
     - high
     - Lists go to a four-slot ring in SDRAM per camera, nothing in tracking
       waits for USB, and the oldest unsent list is dropped whole and counted.
     - table bench: ring rule and drops; USB bench: host stall that overruns
       the ring and IFCLK stopped for 200 us, with the tracking side never
       waiting
   * - 8
     - Crossing FIFOs were reset one half at a time. A USB reset replayed old
       commands, and a LOCK glitch made the core read stale pixels and rejoin
       on a stale frame start.
     - high
     - One reset for both halves of each crossing FIFO, each side refusing
       transfers until the other has left reset, link health written with the
       pixels, host commands framed with a start flag.
     - camera receiver bench: each domain reset alone mid-line, a 5 us LOCK
       glitch, an access in the first cycle after reset; USB bench: a USB
       reset mid-command drops it whole; top-level bench: LOCK glitch and
       pixel reset with lists equal to the model
   * - 9
     - An SDRAM-domain reset with bursts in flight left the core waiting for
       beats that never came, a core reset let stale beats reach the next
       request, and a cut read burst drove DQ into the first write.
     - high
     - The memory crossing resets as one unit, completes orphaned bursts with
       an error and the full beat count, tags requests with an epoch, sends a
       write only when its beats are in, and leaves DQ undriven through
       initialisation.
     - memory bench: SDRAM and core resets mid-burst with bus contention
       flagged by the SDRAM model; Murphi model of the crossing's reset
       protocol; top-level bench: SDRAM and core resets mid-traffic
   * - 10
     - Coarse bands addressed by frame row modulo depth put frame N+1's first
       rows over frame N's newest coarse rows while frame N's last stripes
       still read them.
     - medium
     - Every band's write position runs on across frames.
     - pyramid bench: back-to-back frames;
       ``test_review10_dense_bottom_stripes_next_frame`` (model, lists only);
       subsystem bench scenario ``dense_bottom`` with no vertical blanking,
       and the memory model's check of the frame that wrote every word read

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Adding the prediction's bit at each finer level counts the coarse
       motion twice. A feature moving 7 rows down a frame with a correct
       prediction of 7 ends on the level-0 search border and is rejected.
     - high
     - Each finer level is centred on twice the coarser winner and nothing
       else. The reach is restated in the specification.
     - ``test_second_review_seven_rows_a_frame`` and
       ``test_second_review_steady_motions`` (model)
   * - S2
     - 32 x 32 cells give 40 x 23 = 920 cells. With one seed a cell and seeds
       only in cells without a track, a static textured scene stops at 920
       tracks, short of 1,024.
     - high
     - Cells of 32 x 24 pixels, 1,200 at 720p. Candidate writes rise to
       30 MB/s and the peak to 274.8 MB/s.
     - ``test_second_review_static_scene_fills_the_table`` (model, full
       size): 1,024 active tracks from the first frame on
   * - S3
     - A list could be overwritten while the USB reader was sending it, so
       the host accepted a list that mixed two frames.
     - medium
     - The reader locks the slot it sends (``LIST_LOCK``) and frees it
       (``LIST_ACK``). A locked slot is never written, and a lock in the same
       cycle as a list start wins.
     - table bench: lock, lock-and-start collision, locked slot under a full
       ring; subsystem bench scenario ``list_lock``; USB bench: the reader
       locks, sends and acknowledges

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The level-0 band slack was measured from the predicted row. R0 can sit
       4 rows above the stripe, so the slack is 6 line times, not 10.
     - medium
     - The engine's share of the admission limit is derived from 6 line
       times (6,667 cycles, 20 tracks of 320 cycles); D5 applies the same 6
       line times to the SDRAM share.
     - engine bench cycle check; the engine's overwrite guard, which the
       subsystem bench requires to stay silent
   * - D2
     - A list can hold 2 x 1,024 records (every track rejected and every slot
       reseeded), which overflows an 11-bit count, and 2,252 at 1,126 tracks.
     - medium
     - The header's count is 12 bits.
     - model format test; table bench
   * - D3
     - The uniqueness ratio of 13/16 kept 19 % of the tracks whose window an
       occluder covers, mostly next to the occluder's edge, where the coarse
       levels lock onto the moving edge.
     - high
     - ``UNIQUE_RATIO`` resets to 9/16, chosen on tuning seeds that the
       measurement never uses.
     - accuracy run on the measurement seeds (model accuracy record)
   * - D4
     - Frame N+1 writes the memory slot of frame N-1 while frame N's tail may
       still read it.
     - medium
     - The tail reads the bottom of the frame while N+1 writes its top; the
       rule and its arithmetic are in the specification (section "Frame slots
       in memory").
     - the subsystem bench's memory model checks the frame that wrote every
       word read
   * - D5
     - With 20 tracks a stripe on both cameras, the top-level testbench saw
       the overwrite guard fire from the seventh short frame: a stripe's
       tracks must move their traffic within the 6 line times of band slack,
       not the 8 of a stripe, and 2 x 20 x 848 B in 133.3 us plus the other
       traffic is 338 MB/s against 280. A cell row's candidate patches, sent
       back to back, fell into the same slack.
     - high
     - Admission limit 15 (15.4 tracks a camera fit the slack).
     - ``tb/top/run_usb`` scenarios of eleven frames; the guard stays silent
       in every subsystem scenario

Review of the memory-budget change
----------------------------------

Pacing the candidate patches, limiting the USB readers and the new admission
limit changed the architecture, so the changed sections of the specification
were reviewed again against the requirements in the same way, before the RTL
followed. Rows D6 and D7 are the cases that started the change, the others
are what the review found.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D6
     - The admission budget spread the other streams at their frame averages
       (84.0 MB/s). In the 6 line times of a full stripe they run at their
       line rate, the coarse tile rows of a window can reach 2,720 B a camera,
       and a host faster than 20 MB/s lets the USB readers take more. With
       15 tracks a stripe on both cameras the window asks 284.7 MB/s or more
       against 280.
     - high
     - Worst-window budget in the specification (97.0 MB/s besides the
       tracks), USB readers limited to 20 MB/s by design, admission limit
       14 (14.25 tracks fit, 276.8 MB/s with both stripes full).
     - worst-case stripe scenario of the subsystem bench at 720p; USB bench
       rate figures
   * - D7
     - The pyramid wrote a cell row's 40 patches back to back. In the slack
       of a stripe that is full on both cameras, 2 x 40 x 208 B in 133.3 us
       took the window to some 370 MB/s. Releasing the last 50 patches at the
       frame's end instead lets one camera's burst drift (pixel clocks a few
       hundred ppm apart) into the other camera's full-stripe window, 322 MB/s,
       and breaks key 84 without vertical blanking (394 MB/s).
     - high
     - Patches paced by rows, 5 every 3 rows at 1280 pixels, with rows
       counted on by a timer after the frame's last row, so any 6 rows allow
       10 patches at any phase.
     - pyramid bench pacing checks; worst-case stripe scenario
   * - D8
     - With one corner a cell at a random row, the first and last cell rows
       (16 rows inside the margin) put about 20 corners into keys 2 and 88 of
       a static textured scene. Tracks refused there free their cells and are
       seeded and refused again, about 35 a frame at 1,024 tracks and 66 at
       1,126. On a full grid only 1,104 tracks are admitted on average at a
       limit of 14.
     - high
     - Seed selection skips a candidate whose stripe in the next frame
       already holds the admission limit of kept and newly taken tracks, so
       a new track is never refused in its first frame. The capacity on a full
       grid stays short of 1,126 (README known issues).
     - ``test_static_scene_refuses_no_new_track`` and
       ``test_order_and_seeding`` (model); table bench; subsystem benches
       against the model
   * - D9
     - The overwrite guard tested ``written - 80 > oldest`` and so stayed
       silent for the whole line in which the oldest row is replaced (key 50,
       row 374 replaced by row 454).
     - medium
     - ``written - 80 >= oldest``, for tracks and for the pyramid's candidate
       patches.
     - subsystem benches (guard silent in every scenario at the stricter
       test); pyramid bench overrun case
   * - D10
     - The tail after the last row has 6 line times plus the blanking for key
       84, not 7, and is paced by the memory, not the engine, when both tails
       are in phase (0.64 ms, not 0.54).
     - low
     - Figures corrected in the frame schedule, frame slots and latency
       sections (2.56 ms of the 3 ms, with the wait behind a preview line and
       the measured seed selection).
     - full-length top-level run (latency at the USB pins)
   * - D11
     - While a camera waits for a frame start, the model gave a list for a
       link loss and the RTL did not, so the frame numbers of the sequence
       frame, lost, lost, frame differed.
     - low
     - Rule stated: a waiting camera gives no list for a loss and a
       memory-error list for a memory error. A loss while waiting is no
       event for the model, because the pyramid raises no abort then, and the
       model's waiting camera discards beats without a frame start.
     - ``test_beats_without_frame_start`` (model); top-level ``core`` fault
   * - D12
     - ``OVERRUNS`` at 0x124 and 0x1A4 lay in the range that the register
       decode answered with ``pslverr``.
     - low
     - Register decode and its document follow the interface.
     - register bench

Review of the SDRAM read capture
--------------------------------

The read capture moved to a clock recovered from the SDRAM clock pad, which
changed the shell's architecture, so the changed sections of the memory
controller document and the pin plan were reviewed against the requirements
in the same way. The review placed and routed the two PLLs and the clock pad
alone and ran the memory testbench with the capture clock moved.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The capture PLL's feedback ran from CLKOP through fabric wires beside
       the PLL, so the global network's delay to the data registers was not
       cancelled: ``clk_capture`` lands 1.55 to 4.22 ns after the pad edge
       instead of 0.2 to 1.3 ns, and read hold is 1.1 ns short. The memory
       bench fails with the capture clock 2.3 ns late.
     - high
     - ``clk_capture`` comes from the capture PLL's CLKOS with a lead of
       1.875 ns, CLKOP kept as feedback, and the budget counts the global
       network (read margins 0.68 / 0.76 ns at CL 3 on assumed figures).
       Stepping the phase at run time would remove the assumption (memory
       controller document, weaknesses).
     - ``tb/mem/run`` read-setup and read-hold corners with the network
       delay at both ends; a 0.75 ns shift past either fails
   * - C2
     - With ``DRIVE=8`` the clock pad U16 sees a first step of 1.65 V into a
       50 ohm trace, below the 2.0 V high threshold, until the reflection
       returns about 2 ns later, so the capture PLL's reference edge can move
       by that much.
     - high
     - ``DRIVE=16`` on U16 (first step 2.2 V on 50 ohm, assumed until the
       part's IBIS model is used), a 50 ohm trace without a series part.
     - none by simulation (README known issues)
   * - C3
     - A latency measurement that fails repeats the initialisation about
       every 200 us without end; ``init_done`` stays low and no error reaches
       the core, so the lists stop silently.
     - medium
     - At most three measurements (``CAL_TRIES``), then every request ends
       with SLVERR and its full beat count, so both cameras abort with
       ``MEMORY_ERROR``.
     - ``tb/mem/run`` case ``latency_not_found``; planted fault
       ``failure_silent``
   * - C4
     - On the committed seed the fabric write registers sit 30 to 40 columns
       from their pins (3.46 ns clock to pad against 2.5 assumed), which
       leaves about 1.07 ns of write setup, and the flow does not check it.
     - medium
     - Each pin has its own enable register, the floorplan moves every
       write and enable register beside its pin after placement, and
       ``flow/io_route_check.py`` fails a routed run over 3.0 ns.
     - ``tests/cases/io_route/run``, the check in ``make pnr`` and
       ``make seeds``
   * - C5
     - The command and write budgets took the board traces as equal. With a
       0.7 ns mismatch, write margins fall to 0.87 / 1.03 ns.
     - medium
     - Trace mismatch of 0.7 ns and the routed 3.0 ns fabric write delay
       in both budgets (write 0.37 / 1.03 ns until the registers are placed
       beside their pins).
     - ``tb/mem/run`` write corners with the output skew
   * - C6
     - The clock and reset plan still named five domains and lacked the ring
       crossings and the capture PLL's lock.
     - low
     - Clock and reset plan updated.
     - document

Findings of the top-level benches
---------------------------------

Running every unit through the real top level found these cases, each of
which changed or confirmed the design.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - An event of the previewed camera with the link-lost flag did not end
       its preview, so frame 2's preview went on reading slot 0 after frame 4
       had rewritten it: 45 of 48 lines of a frame that ended with status 0
       held another frame's pixels.
     - high
     - Every event of the previewed camera ends the preview in progress
       with status 1; only an event without flags starts one.
     - USB bench scenario ``preview_loss``
   * - T2
     - The USB bridge's register master raised ``psel`` on any clock edge,
       not only on the phase of the divided register clock, in 11 to 30
       transfers a scenario.
     - medium
     - A transfer starts, and a timeout ends, only on an edge with
       ``pclk_en``.
     - APB phase check of every USB bench scenario
   * - T3
     - The core side of the USB up FIFO takes and drops words while the link
       is down, against the rule that no port takes a transfer while the
       domain behind it is in reset.
     - low
     - Kept, so that tracking never waits for the host, and stated as the
       one exception in the clock and reset plan.
     - top-level ``usb`` and ``core`` faults
   * - T4
     - A host command waiting at the release of a USB or core reset left
       after 20 to about 100 IFCLK edges, not the six cycles the USB design
       note gave.
     - low
     - Figure corrected; the bench bounds it at 128 edges.
     - top-level ``usb`` and ``core`` faults
   * - T5
     - The I2C master gave a START, a repeated START and a STOP one quarter
       of 2.5 us in standard mode (4.0 to 4.7 us needed) and a fast-mode SCL
       low of 1.28 us (1.3 needed).
     - medium
     - Quarters of 240 and 35 cycles; every line of the bus specification's
       timing table met.
     - USB bench ``commands`` scenario (bytes and clock stretching);
       timing by arithmetic in the USB design note
   * - T6
     - The path from the pyramid's candidate RAM through the table's seed
       selection to the slot RAM's write enable missed ``clk_core`` by
       0.84 ns on seed 202.
     - medium
     - A register after the candidate read.
     - seed sweep at 2d87ea6 (runs, place and route record)

Review of the USB clock
-----------------------

The USB side is now clocked by the CLKOS of a PLL that takes ``IFCLK`` on
its dedicated reference pin, where it used to take ``IFCLK`` from a primary
clock pin, and the oscillator and one SDRAM data pin moved to make room. That
changed the shell's architecture, so the changed sections of the USB design
note, the pin and bank plan and the clock and reset plan were reviewed in the
same way. The review placed and routed the two upper PLLs with the USB pins
alone and the whole prototype on the committed seed, and ran the PLL model
and ``trk_usb_fifo`` on their own with ``IFCLK`` stopped and changed in
rate. The PLL settings hold. The VCO runs at 576 MHz behind a 48 MHz PFD,
nextpnr places the PLL in the upper-right corner with its pad 0.25 ns from
CLKI, and ``ecppack`` takes ``CLKOS_CPHASE`` 20 and ``CLKOS_FPHASE`` 7,
which put CLKOS 79 of 96 fine steps behind CLKOP, 3.69 ns ahead of it
(the lead after the review is in row U3). The moved pins stay in 3.3 V banks,
and the pin check passes. With the renamed clock the whole prototype meets
every clock (``clk_usb`` at 67.6 MHz) and passes the timing, hold and
constraint checks, which list the USB crossing under ``clk_usb``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - ``IFCLK`` stops while EP2 holds host words. The USB side no longer
       stops with it, because the PLL's VCO runs on and only LOCK can
       reset the USB side. No document says how soon LOCK falls, and
       Lattice's answer for its earlier PLLs ("If the PLL loses lock after
       the LOCK signal has gone high, will the LOCK signal go low to
       indicate that the PLL has lost lock?") says LOCK is registered on the
       reference and can stay high. Until it falls, FLAGB and ``FD`` stay
       frozen, so the sequencer reads the same host word every fourth cycle
       and pushes each copy as a new word, and it strobes up words into a
       bridge that takes none of them, so its packet count leaves the
       bridge's. With LOCK held the heartbeat keeps running and the
       watchdog never fires. Run alone with ``clk_usb`` at 8 MHz after the
       stop, ``trk_usb_fifo`` kept ``link_up`` high for 100 us. The host
       then gets repeated command words and misframed packets with no link
       packet to resynchronize on. The PLL model drops LOCK and
       stops CLKOS within two periods, so the ``ifclk`` scenario cannot
       show any of this.
     - high
     - The IFCLK watch: a toggle register on the raw ``IFCLK``, seen on
       ``clk_usb`` through two flops, resets the USB side after three
       cycles without a change and holds the reset until ``IFCLK`` has run
       for 2048 cycles, which gives the PLL time to pull in. The PLL's RST
       is not used, because the watch runs on the PLL's own output. The PLL
       model has a mode in which CLKOS runs on with LOCK high.
     - USB bench scenario ``ifclk_hold``
   * - U2
     - ``IFCLK`` at another rate. With ``CLKOP_DIV`` 12 the VCO stays in
       its 400 to 800 MHz range only for ``IFCLK`` from 33.3 to 66.7 MHz,
       and no document says so. Bridge firmware that selects the FX2's
       30 MHz internal clock leaves the PLL unlocked and the USB side in
       reset for good, and the host gets no answer at all, where the direct
       clock would have run. The bench cannot show a change of rate,
       because the PLL model measures the CLKI period once and then runs
       open loop. With CLKI moved from 48 to 30 MHz it kept LOCK high and
       CLKOS at 20.834 ns, at 50 MHz the same, and back at 48 MHz c was
       -0.34 ns instead of -0.80 ns. A runt pulse on CLKI changed nothing.
     - medium
     - The USB design note states that the bridge must drive its 48 MHz
       ``IFCLK`` and that the USB side stays in reset otherwise. The PLL
       model measures every period and drops LOCK outside the lock range or
       on a change of more than 3 %.
     - USB bench runs with ``IFCLK`` at 30 MHz from the start and changed
       from 48 to 30 MHz
   * - U3
     - The budget takes 1.0 ns of board trace each way as a fixed figure,
       but hold at the bridge is c + 1.5 + t_ifclk + t_out, so it needs
       long traces as well as matched ones. With the bridge 5 cm away
       (0.3 ns each way, the low end that the SDRAM budget takes for the
       same board) output hold is -2.14 + 1.5 + 0.6 = -0.04 ns. The corner
       runs of the USB bench keep 1.0 ns, so none of them shows it.
     - high
     - The budget takes 0.3 to 1.0 ns each way, ``IFCLK`` matched to the
       data, and L is 14 steps (3.04 ns, ``CLKOS_CPHASE`` 21 and
       ``CLKOS_FPHASE`` 2), which leaves 0.83 ns of input hold, 0.56 ns of
       output hold, 2.66 ns of output setup and 6.79 ns of input setup
       over the whole range (F as routed).
     - corner runs of ``tb/top/run_usb``
   * - U4
     - PKTEND leaves a fabric register (the ``WRITEN`` tile takes no I/O
       register), and the output budget leaves it out. With the pin plan's
       2.5 ns for a fabric register, setup at the bridge is 3.30 - 2.5 =
       0.80 ns, not the 3.30 ns in the table. The routed delay depends on
       where the placer puts the register, and no flow check reads it. On
       the committed seed it sits beside T3 (0.9 to 1.1 ns from clock to
       pad, 2.2 ns of setup), but with the USB pins alone nextpnr put it
       beside the data pins, 5.8 to 6.4 ns from the pad, which misses setup
       at the bridge by up to 3.15 ns.
     - medium
     - PKTEND and ``FIFOADR1`` swapped pins, so PKTEND leaves an I/O cell
       register and ``FIFOADR1`` the fabric on T3. ``FIFOADR1`` changes
       three cycles before the first strobe that uses it, and with L of
       3.04 ns it also meets single-cycle setup with 0.16 ns at 2.5 ns of
       fabric route.
     - USB bench: pin checks of every edge and the assertion that
       ``FIFOADR1`` is stable for two edges before a strobe
   * - U5
     - The reset table says the core side follows a lock loss after the
       5.1 us watchdog, but ``rst_usb_n`` is part of the crossing's shared
       reset, so the core side resets at once. The clock and reset plan's
       USB row still names only the core reset and the watchdog. The USB
       PLL's feedback route F is routed in 0.59 to 0.70 ns (both runs), not
       0.58 to 0.65 ns, which moves the low end of c to -2.19 ns and output
       hold to 1.31 ns. The margins
       stay above 1.0 ns from L = 3.26 to 3.91 ns, two steps early and one
       late, not two either way (output hold is 0.93 ns at L = 4.12 ns).
     - low
     - Reset table, clock and reset plan, F and the range of L corrected
       with the budget of row U3.
     - document

Review of the interface departures
----------------------------------

Directed runs found eight cases in which the subsystem or the USB shell gave
another outcome than the interface document states. Each was reviewed
against that document and the model, and either the RTL now gives the stated
outcome or the document states a new one that is safe for the host, with its
reason. A ninth case (E9) was found while writing the scenarios. The rows
below name the unit benches and the directed subsystem scenarios
(``tests/cases/top_dep_*.json``, run by ``tb/top/run``) that cover each
case. Each scenario checks that its event hit the intended cycle. On the
RTL before the fixes (commit 20e8bb3) every scenario of E1, E3 and E5, the
USB test of E4, ``dep_err_burst`` of E2 and ``dep_ctrl_restart`` of E6 fail.
``dep_err_queued``, ``dep_sof_eol`` and the two loss-and-error scenarios pass
on both, because that RTL already gave those outcomes, and
``dep_ctrl_tail`` was run only on the fixed RTL and on it without the fix of
E9.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A memory error was lost for one camera in four windows. After its list
       had issued the header, an error response to that header included, the
       error marked the finished entry and was dropped with it. An error in
       the cycle in which the list issued its header marked the entry one
       cycle too late. In a frame-start cycle the new frame took the only
       queue entry of that cycle. The camera kept its tracks on reference
       data that could not be trusted and gave no ``MEMORY_ERROR`` list.
     - high
     - The error search skips a list whose header is out, so the error
       aborts the next list. The header waits while an error reaches its
       list. A frame that starts with an error takes it on itself, and an
       error that finds no room waits in ``err_held``.
     - table testbench ``corners``; subsystem scenarios ``dep_err_after_issue``,
       ``dep_err_header_resp``, ``dep_err_frame_start``, ``dep_err_at_issue``
   * - E2
     - Errors in consecutive cycles on an idle table gave up to three
       ``MEMORY_ERROR`` lists, because each error found the abort entry of
       the first not yet started and made one of its own.
     - low
     - An error that finds no list to abort joins a queued memory abort.
     - table testbench ``corners``; subsystem scenarios ``dep_err_burst``,
       ``dep_err_queued``
   * - E3
     - An error one cycle before a header write let that header out in the
       cycle the abort took over. ``OVERLOADS`` and ``OVERWRITES`` counted
       the records of a list that was then aborted, the slot held a header
       with the marker and frame number a reader looks for, and the abort
       header lost the drop count.
     - medium
     - Covered by the fix of E1: the header waits for an abort cause that
       has reached its list.
     - table testbench ``corners`` (under a full ring); subsystem scenarios
       ``dep_err_before_issue``, ``dep_err_at_issue``
   * - E4
     - A second event of the previewed camera before the end packet of a cut
       preview was sent replaced the frame number of that end packet, so the
       earlier frame's lines had no end packet.
     - medium
     - The reader sends a due end packet before it takes the next event.
     - USB testbench (three events back to back, and a second event before
       the cut preview's end packet)
   * - E5
     - A ``LIST_ACK`` in the cycle of a list start applied after the slot
       choice. With four full slots the writer dropped the oldest list and
       counted a drop, also when the acknowledged slot was another one, so
       an unsent list was overwritten while a sent one stayed.
     - medium
     - The ring takes an acknowledgement, like a lock, as it will be after
       the cycle.
     - table testbench ``corners`` (oldest and newest slot); subsystem
       scenario ``dep_ack_at_start``
   * - E6
     - A camera enabled again in the middle of a frame, after its clock gate
       had closed, took the first beat as a stray beat and aborted its next
       frame with a ``LINK_LOST`` list, so a healthy link lost its tracks
       and ``LOSSES`` counted one.
     - medium
     - ``trk_camera`` drops beats from the closing of the gate up to the
       next frame start, and the camera keeps its tracks as after a restart
       in vertical blanking.
     - subsystem scenarios ``dep_ctrl_restart``, ``dep_ctrl_tail``
   * - E7
     - A start beat that also ends its line (a one-beat frame) hung the
       camera before the pyramid fix of 89630ce. It now starts the frame and
       cuts it at once, which the interface document did not state.
     - low
     - None in the RTL. The interface document states the outcome: a
       ``LINK_LOST`` list of the start tracks, one count in ``LOSSES`` and a
       wait for the next frame start.
     - subsystem scenario ``dep_sof_eol`` (passes on the RTL before the
       fixes too, as the row says)
   * - E8
     - A loss between frames that met an error in the same cycle, or a full
       queue, was dropped. In the first case the memory abort already
       covered it, but with a full queue the camera kept the tracks of a
       lost link.
     - medium
     - The same-cycle outcome is kept and stated, one ``MEMORY_ERROR`` list
       without a ``LOSSES`` count, as for one frame. A loss that finds no
       room waits in ``loss_held``.
     - table testbench ``corners``; subsystem scenarios ``dep_loss_err_open``,
       ``dep_loss_err_idle`` (a full queue is not reachable at the ports,
       because a held table holds the camera stream back)
   * - E9
     - Found while writing the scenarios. ``CTRL`` stopping a camera in its
       frame's tail let the clock gate close in the cycle after the list
       event, while the table's one-cycle candidate-buffer release to the
       pyramid was still high. In silicon the pyramid would miss the
       release and hold the next frame's first beat, and the closed-gate
       check of ``trk_camera`` fired for six cycles at each stop.
     - high
     - The table does not report idle while the release pulse is high.
     - subsystem scenario ``dep_ctrl_tail`` (stops at three points of the
       tail; fails with the check's errors without the fix)

Review of the 1,126-track change
--------------------------------

The 1,126-track budget deepened the level-0 band to 85 rows, raised the
admission limit to 19 and added a second seeding round. That changed the
architecture, so the changed sections of the specification and the RTL of
the bands, the pyramid and its patch writer, the engine's band reads and
guard and the seed selection were reviewed against the requirements in the
same way.

Most of the change holds. The ring arithmetic was worked at 720, 120 and 96
lines, where ``P_0`` moves on by 40, 35 and 11 a frame. The pyramid's write
and filter rows, the patch writer's first ring position, its step of 24 rows
and its wrap after bank row 16, and the engine's reduction by 8, 4, 2 and 1
times 85 with its quotients by five all land on the row that the frame
position gives. The guard and the patch deadline fire exactly when the row
that replaces the oldest one may be coming in. At the top keys, in the tail
and in frames of 96 and 120 lines, levels 2, 1 and 3 keep at least 8, 12 and
36 line times more than level 0, so level 0 always binds first. Over a run of
any length the admission budget leaves no fewer than 19.8 tracks a stripe and
camera, so 19 holds. Synthesis of the whole prototype (``flow/synth.sh``)
maps 207 DP16KD, as the specification counts. Read side by side, the model,
the specification and ``trk_table_seed`` agree on the slot order of both
rounds, on the three stripe codes and on few free slots. The faults are in
the frame schedule after a full tail.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both cameras in phase, keys 84 to 89 full (114 tracks each), keys 0
       to 4 of the next frame full and the later keys at the average of
       12.5, the USB readers at their limit, no vertical blanking. The frame
       schedule takes the tail as 38.0 line times at 258 MB/s, but the next
       frame's rows arrive during it. Its coarse rows (840 B a line time for
       both cameras) go out from its row 2 and its candidate patches (693 B)
       from row 30, at the line rates of the admission budget, so the tracks
       get 4,200 of the 5,733 B a line time and the tail takes 46.4 line
       times. With the 17.5 line times of seed selection, list close and
       sort, the first dispatch comes 63.9 line times after the last row, at
       row 64 instead of 56. Keys 0 to 3 at 7.7 line times each end at 94.9
       against row 85, and key 4, whose oldest row 6 is replaced by row 91,
       ends at 102.7. Keys 2 to 7 get ``BAND_OVERWRITE``, up to 11.7 line
       times late. Key 4 is also missing from the specification's own count:
       with its 38.0 line times and the 2 lines of blanking that it asks for,
       key 4 ends at row 92.2. The guard stays silent only from 9 lines of
       blanking on. Without blanking, 14 tracks in each of keys 0 to 3 are
       already late, so "none otherwise" does not hold either.
     - medium
     - The specification's frame schedule now derives the tail with the
       next frame's coarse and patch writes (39.0 line times at 30 lines of
       blanking, 46.4 without) and states that the tracker needs at least 9
       lines of vertical blanking. The 720p60 timing has 30.
     - Subsystem scenario ``full_tail`` at 9 lines of blanking (keys 1 to 4
       and 84 to 88 full on both cameras, 99 tail tracks, guard silent).
       Not reproduced: the subsystem bench's memory serves reads and writes
       on separate channels, so the next frame's writes do not slow the
       tail, and the guard stayed silent down to no blanking (run record of
       the tail and blanking runs). Through the SDRAM model
       (``tb/top/run_full_tail``, the whole prototype at 30, 25, 9 and 0
       lines, below 25 with a copy of the camera receiver whose first
       active line follows the blanking) the tail grows from 26.7 to 30.2
       line times, and the guard stays silent at every blanking, key 4
       finishing about 5 line times early. The exact case of the row (114
       tail tracks, key 0 full, the readers at their limit) is not
       reachable with one corner a cell.
   * - R2
     - The latency budget takes the tail as 0.84 ms and states no blanking.
       With both tails full as in R1 and lists of 2,252 records, the next
       frame's coarse rows start at line time 32 of the tail even with the
       standard 30 lines of blanking, so the tail takes 39.0 line times
       (0.87 ms) and the lists leave 2.87 ms after the last active line, not
       2.84. With less blanking the tail grows to 46.4 line times (1.03 ms)
       and the latency to 3.03 ms without blanking. Below 5 lines the lists
       miss the 3 ms limit.
     - low
     - The latency budget takes the tail as 0.87 ms at 30 lines of
       blanking (2.87 ms in all) and states that it holds from 5 lines of
       blanking on, which the 9 lines of R1 cover.
     - ``tb/top/run_full_tail``: both lists of the full-tail case reach
       the USB pins at most 1.670 ms after the last active line, at no
       blanking, and 1.64 ms at 30 lines, against 3 ms.

I2C bus and USB output slew
---------------------------

Two defects were found in the prototype after the 1,126-track runs, one in
the I2C master and one in the pin list. Their tests found a third, and the
new placement a fourth, in the floorplan script.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A board reset that cuts an I2C read leaves the slave holding SDA low
       in the middle of its byte. ``trk_i2c`` made its START without
       looking at SDA, so the next command's START was no START, the slave
       clocked out the rest of its old byte and the master reported status 0
       for a transfer that the slave never took: junk read data, or a
       deserializer setup write lost.
     - high
     - A START or repeated START is made only with SDA seen high. While SDA
       is held the master clocks SCL, one pulse a START symbol, then makes
       START, STOP and a fresh START. SDA still low after nine pulses ends
       the command with status 1 (USB bridge document, "Host commands").
     - Top-level USB bench ``i2c_reset_cut``: cuts in bit 2 and bit 0 of a
       data byte followed by a read and by a write, a standard-mode cut on
       camera 1, a slave that holds SDA for good, and SDA held at the
       repeated START for three pulses and for good. Fails on the RTL
       before commit f2de7c6.
   * - B2
     - ``trk_i2c`` pulled SCL low again in the quarter after its STOP and
       held it there until the next command, so the bus was never free
       between commands.
     - medium
     - The quarter that ends a command leaves SCL released.
     - ``commands`` and ``i2c_reset_cut``: SCL and SDA of both cameras
       high from the end of each command to the next. Fails on every I2C
       command with the RTL of f2de7c6.
   * - B3
     - The USB outputs had no ``SLEWRATE`` in the pin list and were slow in
       the bitstream, the device's default, while the USB output budget
       takes the fast-slew delay. ``FIFOADR1`` has 0.16 ns of setup on that
       figure. The pin check read bank, function and I/O standard only.
     - high
     - ``SLEWRATE=FAST`` on every USB output and bidirectional pin, with
       the board rule in the pin and bank plan (section "Drive and slew").
       ``flow/pins.py`` fails an output whose slew, named or by default,
       differs from its group's budget.
     - ``tests/cases/pins/run`` in CI. On the previous pin list the check
       reports all 21 USB outputs.
   * - B4
     - After the I2C change, ``flow/floorplan.py`` found no legal slice
       within 12 tiles of the SDRAM pads for one write register on seeds
       1, 101 and 202 and stopped the run. Every flip-flop of a tile shares
       one clock and one set/reset net, and no tile near the pads was left
       free of other nets.
     - high
     - The register takes the nearest tile whose other flip-flops can move
       out, and they move to the nearest slice that their own nets allow
       (floorplan document, section "SDRAM write registers").
     - ``make seeds`` on all four seeds, with ``flow/io_route_check.py``
       on every routed run.

Link loss of a stopped camera and the model after a memory error
----------------------------------------------------------------

Two defects were found by reading the RTL and the model against the
interface document. The test of the second found a third in the model, and
the camera gate testbench more ways past the gate. A layout of these
changes missed ``clk_sdram`` on two seeds, which row B9 mends.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B5
     - ``camN_lost`` reached the pyramid without the clock gate's enable.
       A loss that came and went while ``CTRL`` had stopped a camera and its
       gate was closed was never seen behind the generic gate cell, so the
       table kept its tracks and the next frame was matched against the last
       listed one. The FPGA build, whose gate cell passes the clock, listed
       the tracks as ``LINK_LOST``, so the two builds differed.
     - high
     - ``camN_lost`` opens the gate while it is high, as an error response
       does. Every other input of the gated units was checked to be held off
       by the enable or to open the gate (subsystem design note, section
       "Clock gate").
     - Subsystem scenario ``dep_ctrl_stop_loss`` with the gate cell and
       with the pass-through cell, and the camera gate testbench. Both
       fail on the RTL before the fix.
   * - B6
     - The model made a camera wait for a frame start after every abort. A
       memory error does not stop the pyramid, so after a stand-alone
       ``MEMORY_ERROR`` list a beat without ``sof`` or a loss before the next
       frame start gives an empty ``LINK_LOST`` list in the RTL, and the
       model gave none.
     - medium
     - ``Camera.memerr`` keeps the waiting state between frames and ends it
       for an error within a frame, which the pyramid takes to its end.
     - Model tests ``test_beats_without_frame_start``,
       ``test_loss_after_memory_error_between_frames``,
       ``test_memory_error_within_frame`` and ``test_memory_error_events``,
       subsystem scenario ``dep_err_between``. The first two (with beats)
       and the scenario fail on the model before the fix, and the other two
       need its new argument.
   * - B7
     - When a loss and an error reach an idle table in one cycle, one
       ``MEMORY_ERROR`` list covers both and the camera waits, because the
       loss cut the pyramid. After B6 the model did not wait there.
     - low
     - ``Camera.memerr(lost=True)``, which the subsystem bench uses for an
       error that takes a loss's abort.
     - Model test ``test_memory_error_with_a_loss``, subsystem scenario
       ``dep_loss_err_idle_stray``. Both fail without the fix.
   * - B8
     - The gate's idle term took the pyramid as idle once no frame was in
       progress. A ``camN_lost`` of one cycle cut the pyramid, but its abort
       reached the table a cycle later, when the gate had closed again. A
       start beat taken in a cycle that a ``LIST_ACK`` opened sat in the
       pyramid's start pipeline as the gate closed. Behind a gating cell
       both waited for the next opening, and the FPGA build went on.
     - medium
     - ``cam_waiting`` also needs the start pipeline empty and no abort
       pending or on its way to the table.
     - Camera gate testbench (trace comparison of the two builds), which
       fails on the RTL without this term.
   * - B9
     - On the layout of these changes seeds 101 and 202 missed ``clk_sdram``
       by 0.023 and 0.118 ns. The calibration select of the write data
       multiplexer was ``cal_write``, decoded from the initialisation state
       and its 15-bit hold count beside the pads, while the multiplexer sat
       beside the write staging RAM about 45 columns away, so the path went
       there and back (8.4 ns of routing).
     - medium
     - The multiplexer selects the calibration words with ``running``, a
       register that is low until calibration ends. No write is issued
       before it rises, so the pins carry the same data.
     - ``tb/mem/run`` and the top-level bench; ``make seeds`` on the
       layout of these changes.
   * - B10
     - After B8 the gate could still close on a cut frame's work. A frame
       that starts as ``CTRL`` stops the camera is disabled, and when it is
       cut the table closes its entry and is idle two cycles after the
       abort, with the last steps still in the level pipeline, Harris unit
       and cell merge. A frame of a running camera stopped and then cut
       leaves its tile rows and patch jobs queued, and the table's abort
       list can finish before a slow memory has taken them.
     - medium
     - ``cam_waiting`` also needs 13 cycles since the last step and the
       tile row and patch job queues empty.
     - Camera gate testbench, ``+drain`` run (seven directed cases with a
       slow memory client), which fails on the RTL without these terms;
       ``tb/subsys/mutate`` takes out the queue terms and the whole idle
       term.
   * - B11
     - Once the gate had closed, ``trk_camera`` passed a frame start in any
       cycle with the gate enable high, which a ``LIST_LOCK`` or
       ``LIST_ACK`` pulse, an error response, ``camN_lost`` or the list of
       an error or a loss makes. A stopped camera then received the frame
       (coarse levels and patches written, about 1,400 bursts at 96 lines),
       and with a frame tail longer than the blanking every frame after it.
       After a loss it no longer waited, so a second loss gave a list.
     - medium
     - A frame start after the gate has closed is passed only with
       ``cfg_enable`` high, and only a passed one ends the resync.
     - Subsystem scenarios ``dep_stop_ack_sof``, ``dep_stop_err_sof`` and
       ``dep_stop_loss_sof``, with the gate cell and with the pass-through
       cell. All six runs fail on the RTL without the fix.
