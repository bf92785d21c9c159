# Top-level testbenches

Two benches check the tracker against the bit-exact model. The subsystem bench
drives `trk_subsys` at its ports and compares every track list in memory with
the model's, word for word. The top-level bench runs `trk_top` with the
deserializer and SDRAM models around it and compares the lists that land in
the SDRAM model in the same way. Both are built with Verilator (`--timing`).

## Subsystem bench

`subsys_tb.sv` holds two camera drivers, the AXI memory model, an APB master
that plays the list reader, and the checks. A scenario is a JSON file in
`tests/cases/top_*.json`. `scenario.py` renders its frames with the sequence
generator of `tests/cases`, runs the model over the same events (frames, link
losses, memory errors, a core reset) with the same reader actions, and writes
the expected lists and the bench arguments.

The camera driver produces beats at the line rate into an unbounded queue, the
way the receiver FIFO fills, and sends them whenever `camN_ready` is high. At
720p timing a line brings 640 beats in 862 of its 1,111 cycles, and a scenario
can add random valid gaps and choose the vertical blanking. The largest queue
is reported and must stay within the receiver's 1,024-word FIFO.

The memory model (`tb/models/axi_mem_model.v`) stalls every ready at random,
returns reads and write responses after a random latency and answers SLVERR
when the bench asks. It checks the interface rules below, and it tags every
word with the frame that wrote it, from the frame-slot parity of the address
and the frames each camera has started.

| Check | Fails when |
|---|---|
| burst shape | a burst is longer than 32 beats, crosses 1 KB, is not 8-byte aligned or lies above 16 MB |
| write order | write data is offered before its address is accepted, or `wlast` is misplaced |
| outstanding | more than 8 reads or 8 writes are outstanding |
| handshakes | `mem_rready` or `mem_bready` is low, or a valid drops or changes before it is taken |
| memory map | a write lands outside the map or in a locked list slot, or a read touches the list ring |
| frame slots | a read returns data not written since reset or written by another frame than the one before the reader, or a write goes to the previous frame's slot more than 16 line times (48 for track patches) after the next frame started; an abort after a finished frame counts as a frame start |
| lists | a list, its event fields or the registers `FRAME_COUNT`, `LAST_LIST` and `LIST_STATE` after the reader's actions differ from the model |
| registers | `TEXTURE_MIN`, `UNIQUE_RATIO`, `HARRIS_MIN` or `PATH_COST_MAX` after reset differ from the model's defaults, `CAPACITY` or `ID` is wrong, an unmapped address answers without `pslverr`, or `IRQ_STATUS` and `irq` do not show a finished list |
| end state | `FRAME_COUNT`, `ACTIVE`, `OVERLOADS`, `LOSSES` differ from the model, or `OVERWRITES` is not zero |
| engine | a result reports more than 320 cycles (`res_cycles`, read through `probes.vh`) |
| latency | a list leaves more than 60,000 cycles (1.2 ms) after its frame's last active line, which leaves 1.8 ms of the 3 ms for both lists over USB, or a link-loss list leaves more than one frame time after the loss, or a camera lost while stopped gives no list within that time |
| reset | a ready output is high, a request valid is high or a response ready is low while `rst_n` is low |
| window | a placed error finds no response to carry it, the run leaves the first run's ports before the placed event, a probed cycle moves, a frame start is not 7 cycles after its first beat, a frame starts before the placed errors reach an idle table, a `LIST_ACK` misses the list start, an aborted list's header is written without flag bit 30, or a `CTRL` stop or start is not made. For a loss of a stopped camera it also fails when the camera's clock gate enable is high as the loss starts, when the gate did not close 100 to 2,000 cycles before it, or when a `LIST_LOCK` or `LIST_ACK` write or an error response comes between the stop and the end of the loss. An abort marked `after_list` fails when it comes before the event of the camera's list before it, and a stray beat so marked also when it never comes or comes after a later list event |
| failed header | `FRAME_COUNT`, `LAST_LIST`, the slot's state in `LIST_STATE` or `IRQ_STATUS` read 8 cycles after SLVERR to a header write differ from the model's, the slot free and bit 4 set without the list bit |

A list difference prints the header or the first records that differ,
decoded. The first access after a reset is an ID read whose setup phase is
driven in the first cycle after the release, and the camera drivers hold the
first beat of a frame through the reset.

| Scenario | Frames | What it exercises |
|---|---|---|
| `short96` | 4 at 1280 x 96 | drift and subpixel motion, memory stalls, valid gaps |
| `short120` | 4 at 1280 x 120 | occlusion and zoom, 20 % valid gaps, read latency of 14 to 48 cycles |
| `dense_band` | 4 at 1280 x 120 | texture in one horizontal band on both cameras, `OVERLOAD` counted |
| `dense_bottom` | 5 at 1280 x 120 | texture in the bottom rows only, no vertical blanking |
| `link_loss` | 5 at 1280 x 96 | camera 1 lost mid-frame for 60,000 cycles, then rejoins |
| `loss_at_end` | 6 at 1280 x 96 | camera 1 lost 3 cycles after frame 1's last beat, across frame 2's start |
| `loss_at_end_stray` | 6 at 1280 x 96 | a beat without `sof` 2 cycles after frame 1's last beat aborts frame 2 |
| `slverr` | 5 at 1280 x 96 | one SLVERR write response mid-frame, both cameras abort |
| `core_reset` | 6 at 1280 x 96 | core reset mid-frame, first access in the first cycle after it |
| `list_lock` | 9 at 1280 x 96 | camera 0 locks list 1 and acknowledges nothing until list 7 |
| `dep_err_before_issue` | 6 at 1280 x 96 | an error that reaches the tables one cycle before camera 0's list 4 issues its header, with one drop at that list start and overloads in that frame: the abort list takes the slot, the frame number and the drop count, `OVERLOADS` leaves out the frame, and no header of the frame is written |
| `dep_err_at_issue` | 6 at 1280 x 96 | the same with the error in the header-issue cycle |
| `dep_err_after_issue` | 4 at 1280 x 96 | an error in the cycle after camera 0's list 2 issues its header: the list stays and a `MEMORY_ERROR` list of its tracks follows |
| `dep_err_header_resp` | 4 at 1280 x 96 | SLVERR to the header write of camera 0's list 2: no event, then a `MEMORY_ERROR` list |
| `dep_err_frame_start` | 4 at 1280 x 96 | an error that reaches camera 0's idle table in the frame-start cycle of frame 2 (the response 6 cycles after the first beat): one `MEMORY_ERROR` list for the frame and no list of its own |
| `dep_err_burst` | 4 at 1280 x 96 | SLVERR in three consecutive cycles on camera 0's idle table, and once more 1,500 cycles later before the error lists' headers: one `MEMORY_ERROR` list on each camera |
| `dep_err_queued` | 4 at 1280 x 96 | errors in the two cycles after camera 0's list 2 issues its header, the second while the `MEMORY_ERROR` list waits behind it: one such list |
| `dep_ack_at_start` | 6 at 1280 x 96 | camera 0 locks list 0 and holds lists 1 to 3, and a `LIST_ACK` of slot 0 reaches the ring in the cycle of list 4's start: list 4 goes to slot 0 with no drop |
| `dep_ctrl_restart` | 5 at 1280 x 96 | `CTRL` stops camera 0 after list 0 and starts it at line 40 of frame 1: no list for frame 1 and frame 2 matches against frame 0; the same in frame 3 with a link loss at line 60, which gives a `LINK_LOST` list |
| `dep_ctrl_tail` | 8 at 1280 x 96 | `CTRL` stops camera 0 in the tail of frames 1, 3 and 5, 1, 16,000 and 32,500 cycles after the frame's last beat (`after_end` in `ctrl`), while about 33,400 cycles of matching remain, and starts it at line 40 of the next frame. Each of these frames gives its list, the clock gate closes only after that list's event at the table, and the next frame gives no list. A stop that lands outside the tail fails the run |
| `dep_sof_eol` | 4 at 1280 x 96 | camera 0's frame 2 starts with a beat that also ends its line: a `LINK_LOST` list of its start tracks and one count in `LOSSES` |
| `dep_loss_err_open` | 4 at 1280 x 96 | a loss 3 cycles after camera 0's frame 1 and an error reach the table in one cycle while the frame's list is open: a `MEMORY_ERROR` list, then a `LINK_LOST` list of its own |
| `dep_loss_err_idle` | 4 at 1280 x 96 | the same 40,000 cycles after the frame, on an idle table: one `MEMORY_ERROR` list and no count in `LOSSES` |
| `dep_loss_err_idle_stray` | 5 at 1280 x 96 | the same, and a stray beat on camera 0 100,000 cycles after frame 1's last beat, once the loss has ended and after the `MEMORY_ERROR` list's event. The loss cut the pyramid, so the camera waits: no list for the beat, and the next frame is numbered 3 and seeds only |
| `dep_ctrl_stop_loss` | 8 at 1280 x 96 | `CTRL` stops camera 1 after its list 3, with 139 tracks and its stream paused, at 10 lines of vertical blanking. Its clock gate closes 4 cycles after the write, and 1,200 cycles after the write `cam1_lost` is high for 300 cycles: a `LINK_LOST` list of the 139 tracks within one frame time. A frame time after the loss `CTRL` starts the camera, and its next frame seeds only. Run also with the pass-through gate cell, where the closed-gate check of `trk_camera` must stay silent |
| `dep_err_between` | 6 at 1280 x 96 | an error 3,000 cycles after camera 0's list 1, on its idle table, while camera 1 streams frame 2: a stand-alone `MEMORY_ERROR` list on camera 0 and one for camera 1's frame 2. A stray beat on camera 0 before its frame 2 and a loss on camera 1 after its frame 2, each after the camera's error list, then give empty `LINK_LOST` lists, and each camera's next frame seeds only |
| `dep_stop_ack_sof` | 9 at 1280 x 96 | `CTRL` stops camera 1 after its list 2, with 139 tracks and its stream paused, at 10 lines of vertical blanking, and 3,000 cycles later its gate is closed. A `LIST_ACK` write of slot 2 then reaches the camera in the cycle of the next frame's first beat. After that frame and its blanking the stream pauses for 60,000 cycles. The camera drops every beat up to the next frame start after `CTRL` starts it at line 40 of the frame after the pause, and that frame matches against the frame of list 2. Run also with the pass-through gate cell |
| `dep_stop_err_sof` | 9 at 1280 x 96 | the same stop with 142 tracks, then SLVERR to camera 0's traffic at line 70 of its frame 3: a `MEMORY_ERROR` list on camera 0 for that frame and one of camera 1's 142 tracks. Camera 1's next frame starts 300 cycles after the response, while that list is written, and is dropped like the frames up to the restart. Camera 1's first frame after the restart seeds only. Run also with the pass-through gate cell |
| `dep_stop_loss_sof` | 9 at 1280 x 96 | the same stop with 142 tracks, then `cam1_lost` high for 30 cycles: a `LINK_LOST` list of the 142 tracks, and the next frame starts 300 cycles after the loss ends, while that list is written. A second loss of 4 cycles at line 50 of the frame after gives no list, because the camera waits for a frame start. Run also with the pass-through gate cell |
| `full720` | 6 at 1280 x 720 | full-size frames with up to 1,126 tracks a camera (`run_full`) |
| `full_stripes` | 6 at 1280 x 720 | the worst case of the memory budget (`run_full`): 59 stripe keys at the admission limit of 19 (1,121 tracks a camera) on both cameras in phase, aligned with the candidate cell rows, and a memory that sustains 276 MB/s on this mix |
| `full_grid` | 6 at 1280 x 720 | a corner in every cell of a static scene on both cameras in phase (`run_full`): 1,126 tracks a camera on every list |
| `full_tail` | 6 at 1280 x 720 | a full tail followed by full first keys, on both cameras in phase, with 9 lines of vertical blanking and the memory of `full_stripes` (`run_full`): keys 1 to 4 and 84 to 88 hold 19 tracks each, key 89 holds 4 (99 tracks after the last row), key 83 holds 9, key 5 holds 4 and keys 6 to 82 hold 12 (1,112 a camera); no overwrite and every list equal to the model |

Scenario preparation keeps the capacity cases from weakening unseen.
`full_stripes` fails unless the model has 59 keys full on both cameras in
every frame from the second on (`full_stripes` in the JSON file), and
`full_tail` fails unless it has 9 (keys 1 to 4 and 84 to 88). `full_grid`
fails unless the model holds 1,126 tracks a camera on every list and each
list's `OVERLOAD` and `NEW` records are the ones that the specification's
admission and selection give from the list before (`hold_tracks`, checked
with `tests/model/spec_ref.py`).

`full_tail` comes as close as one corner a cell allows to a full tail
followed by full first keys (design review, rows R1 and R2). Key 0 takes no
track, because its corners would lie above the margin, and keys 85 to 89
share the 80 cells of the last two cell rows, so the tail holds 99 tracks
instead of 6 x 19. The keys are set by the stripes case's `keys` option,
groups of first key, last key and track count that are filled in order as
far as the cells allow, and a sequence hands its `options` to its case. Note
that the memory model stalls reads and writes independently. The next frame's
coarse rows and candidate patches are writes, so they do not slow the tail's
reads, and the tail takes about 39 line times at any blanking. The figures
at 0 to 30 lines of blanking are in `runs/tail_blanking`, run with
`scenario.py --vblank N` (after the bench binary in `run_one`), which
overrides a scenario's blanking.

The `dep_` scenarios place one request against another at a chosen cycle,
with the outcomes of the interface document's tables of concurrent requests.
Each camera's `outcomes` give the model's result for every frame: `frame`,
`memerr`, `lost`, `none` (no list) or `noevent` (a list whose header write
fails, so it raises no event and its slot is freed). A second word is a list
of its own that follows. The model takes `memerr` as the first word of a frame
as an error while that frame streams in (`frame_memerr`), and as a second
word as an error between frames. On a lost event, `memerr` is the one list of a
loss and an error that reach the table in one cycle (`lost_memerr`), after
which the model waits for a frame start as after any loss. For beats without a frame start the model
decides whether a list follows, and where it differs from the outcome the
preparation writes an ERROR line, which fails the run.

The memory model answers SLVERR in a given cycle, with the oldest write
response early if none is due, or else on the last beat of a read burst, and
it fails the run when there is neither. A write
reserve (`reserve` in the JSON file) keeps the last write response back for
up to that many cycles until a later write completes, so that a response is
at hand in a quiet stretch. The model can also fail the n-th header write of
a camera, found at offset 0 of a ring slot.

An event placed against a cycle of a table (`place_error`, `ack_at_start`)
needs that cycle from a run without the event, so `run_one` runs the bench
twice. The first run stops at the table's probe (the header issue, a list
start or an abort that reaches the table, read from the table's state and
ring) and prints the cycle and a running sum of the ports. The second run
places the event at its offset and fails unless its ports match the first
run's up to the cycle before the event. Errors placed against a first beat
(`frame_error`) or a list event (`list_error`) are set during the run. Every
run prints the probe cycles, the placed event and each error response.

A loss of a stopped camera (`stop_loss`) takes no frame slot. The bench
writes `CTRL` to stop the camera once the list before the loss event is
checked, and the camera's stream pauses after that frame. The loss comes
`after_stop` cycles after the write and lasts `cycles` cycles. From the write
to the end of the loss the reader holds its list reads, because a `LIST_LOCK`
or `LIST_ACK` write would open the gate. One frame time after the loss the
bench starts the camera again, and its stream goes on at once with the next
frame. Preparation fails unless the loss lists a number of tracks within
`tracks`. A stray beat or a loss after a frame's end can be marked
`after_list`, and must then come after the event of the camera's list before
it.

A stopped camera's frame start (`stopped_frame`) is placed against whatever
opens the closed gate. The camera is stopped as for `stop_loss`, after the
list before `event`, and its stream pauses. `closed` cycles after the write
the camera must be idle behind its closed gate. Then one opener follows: a
`LIST_ACK` write of slot `ack`, with the next frame's first beat in the cycle
in which the pulse reaches the camera, or an error response at line `line` of
the other camera's `event` (`error`), or a loss of `loss` cycles. After an
error or a loss the next frame starts `after` cycles after the response or
after the loss ends (43 to 690 and 69 to 755 cycles), and it must start
between that list's start and its event. The stream can pause for `pause`
cycles after the placed frame, a `second_loss` is raised by the bench in a
later frame without taking a frame number, and `CTRL` starts the camera at
`line` of the `restart` event. From the closing of the gate until the
restart, `camN_ready` must stay high and the camera may make no request of its
pyramid and engine clients and no band write. A second loss must give no
list. Preparation fails unless the list before the stop leaves a number of
tracks within `tracks` active, and an error or loss list holds exactly those
tracks.

A stray beat whose `event` is the lost event of a loss after the end falls in
that loss's frame slot. It is counted from the same last beat as the loss,
and preparation fails unless it comes after the loss has ended and before the
next frame start. The camera is waiting by then, so the memory model does not
count the beat as a frame start.

## Top-level bench

`top_tb.sv` runs `trk_top` with both deserializer models
(`tb/models/deser_model.v`), the SDRAM model (`tb/models/sdram_model.v`), the
FX2 bridge model with its host (`tb/models/fx2_model.v`) and behavioural
stand-ins for the ECP5 primitives (`tb/models/pll_model.v`). The video
carries the scenario's images in place of the deserializer's ramp, and both
pixel clocks drift (+150 and -180 ppm with a triangular wander).

The USB bridge drives the subsystem's register port. Its list reader locks,
streams and acknowledges every list, and the host takes one packet of up to
256 words every 12.8 us (up to 20 MB/s). The host also sends a register read
every 40 us, `ID` and `USB_ID` in turn. Every `LIST_LOCK` and `LIST_ACK`
write that reaches the subsystem is logged and replayed into the model after
the list whose event came before it.

Each run brings one fault in the middle of frame 2's active area (line 48,
pixel 640), while both cameras stream, the memory is busy and the host sends reads. Each reset
is forced on the output of the domain's reset synchronizer. At its release
an access is offered in the first cycle on every port that faces the domain.

| Fault | What happens | Access at the release |
|---|---|---|
| `none` | drifting clocks only | |
| `lock` | camera 1's LOCK drops for 5 us | |
| `pclk` | camera 1's PCLK stops for 200 us, far beyond the 1.3 us watchdog | |
| `pix0` | camera 0's pixel-domain reset alone for 2 us | deserializer 0 starts a frame |
| `pix1` | camera 1's pixel-domain reset alone for 2 us | deserializer 1 starts a frame |
| `sdram` | SDRAM-domain reset alone for 2 us | the subsystem holds a memory request (the release waits for one) |
| `core` | core-domain reset alone for 2 us | deserializer 0 starts a frame, camera 1 goes on with the rest of its frame, a register read waits in EP2 |
| `usb` | USB-domain reset alone for 2 us | a register read waits in EP2 |

The core and USB resets follow a burst of four reads, so that commands and
responses are in the crossing when it resets. A frame start at the release
comes from `restart_frame` of the deserializer model, which begins a new
frame at its next falling edge.

Both top-level benches put the SDRAM model behind its board traces
(`tb/models/sdram_board.v`). It sees the clock, commands and write data
3.9 ns after our output registers and returns read data 6.15 ns after its
clock edge, the middle of the assumed pin and board figures in the memory
controller document. The controller's read latency counts on these delays,
and without them every read returns its words one period early. Both are
transport delays and can be set per run with `+sdram_out_ns=<ns>` and
`+sdram_in_ns=<ns>`. `tb/top/run_top_one` passes them from
`TOPTB_SDRAM_OUT_NS` and `TOPTB_SDRAM_IN_NS`, and any argument after its
four is handed to the bench as well, for example
`tb/top/run_top_one none OUT BENCH IMAGES +sdram_in_ns=7.5`. With
`+sdram_in_ns=11` the latency measurement fails on all three tries (the
SDRAM takes their six words and nothing more), and the run fails with no
lists.

The bench logs every frame start with the image it carried and dumps every
list from the SDRAM model 5 us after the table finishes it. At the end it
waits for the USB stream to go quiet and dumps what the host received. It
also reports the refreshes that had to wait for a command in progress. The
checks in the bench:

| Check | Fails when |
|---|---|
| camera beats | a beat that reaches the subsystem differs from the image |
| memory path | a read beat differs from the data last written there in the same memory epoch (an SDRAM or core reset starts a new one), comes from another frame than the one before its reader, carries a misplaced `rlast`, or arrives with no read outstanding |
| ports in reset | while its domain is in reset: core, a camera beat, a memory request at the subsystem or at the memory bridge, a host word into the command decoder, or a pixel word into either camera FIFO; SDRAM, a memory request at the subsystem or at the bridge; pixel N, a beat of camera N or a word into its FIFO; USB, a host word into the decoder |
| pins in reset | a USB strobe (`SLRD`, `SLWR`, `PKTEND`, `SLOE`) while the USB domain is in reset, or from the second IFCLK edge of a core reset; an SDRAM command other than NOP, or DQ driven, from the third clock of an SDRAM or core reset |
| first requests | the subsystem's first read or first write after an SDRAM or core release is answered with an error, or not at all |
| host words at the release | the read waiting in EP2 leaves it during the reset or never, or the first host word leaves more than 128 IFCLK edges after the release |
| rejoin | a camera that lost its frame starts again with another frame than the first one whose VS came after its link was back, or never starts again |
| flush | the link-loss list of a `lock`, `pclk` or pixel fault comes more than one frame time (2.8 ms here) after the fault, or not at all |

The bound on the first host word is the crossing's handshake of about 10
edges, the commit of the open packet and a turnaround. After a core reset the
link packet can go out first, and the bridge commits it only after 64 idle
edges, which holds off the read until then (about 100 edges in all).

`top_check.py` rebuilds the event sequence from the list flags (link loss,
memory error or frame), runs the model over it and compares each list. It
fails on a gap in the list numbers or on a frame start without a list other
than the last one. After a core reset the frame that the reset cut must give
no list, and the first list must be an ordinary frame numbered 0, which is
the rule for beats without a frame start. The receiver already discards the
rest of a cut frame, so at this level the subsystem never sees such beats,
and the bench reports their count (zero). The check also knows which aborted
lists each fault gives: one `LINK_LOST` list on the lost camera for `lock`,
`pclk` and the pixel resets, one `MEMORY_ERROR` list on each camera for
`sdram`, and none otherwise, so a fault on one camera that disturbs the other
fails. On the host side it splits the stream into packets, resynchronising at
each link event, and requires exactly one response with status 0 and the
right value for every read. A read sent up to 100 us before a link event may
lose its response, and the read waiting at the release may not. Every list
that reaches the host must equal one in SDRAM, and there must be one link
packet for the start and one for each link event.

`tb/top/run_full_loss` builds the top-level bench at 1280 x 720 and runs
`lock` and `pclk` side by side on the images of `full720`, eight frames by
default. The fault comes in the middle of the deserializer's frame 3 (line
360, pixel 640). The subsystem's first frame is the deserializer's frame 1,
so the loss comes after two frames of tracking, when both cameras hold the
budget of 1,126 or within a few tracks of it. The bench's flush limit is one
frame time here (16.7 ms), and the host reads are spaced so that the 11-bit
tag does not wrap. With `--min-tracks 1120`, `top_check.py` also requires
each camera's list before the loss to leave at least 1,120 tracks active,
and the lost list to hold exactly the tracks that the list before left
active (`TRACKED` or `NEW`), each marked `LINK_LOST`. Every frame but the
last one started must give a list on both cameras. A self-test must see the
check fail on three corrupted copies of the `lock` log: a track left out of
the lost list, a track not marked lost and too few tracks at the loss.

## Running

| Command | What it runs |
|---|---|
| `tb/top/run` | the CI set: both subsystem heights, the 96-line bench with the pass-through gate cell of the FPGA build (`tb/subsys/clkgate_pass.v`, for `dep_ctrl_stop_loss`, `dep_stop_ack_sof`, `dep_stop_err_sof` and `dep_stop_loss_sof`) and the top-level bench built in parallel, every scenario above but the four at 1280 x 720, the eight top-level faults, a self-test of the comparison on a corrupted expected list, and a self-test of `top_check.py` on corrupted copies of the `core` log |
| `tb/top/run_full [FRAMES]` | every `tests/cases/top_full*.json` at 1280 x 720 (`full720`, `full_grid`, `full_stripes`, `full_tail`), one after the other |
| `tb/top/run_usb` | the USB bench scenarios below, side by side, with the checker's self-tests |
| `tb/top/run_full_top [FRAMES]` | the whole prototype at 1280 x 720 read through USB (below) |
| `tb/top/run_full_loss [FRAMES]` | the top-level faults `lock` and `pclk` at 1280 x 720 with both cameras near the budget of 1,126 tracks, side by side (above) |
| `tb/top/run_full_tail [FRAMES [BLANKING ...]]` | the USB bench at 1280 x 720 on the images of `full_tail`, once for each vertical blanking in lines (30, 9 and 0 by default, three at a time), which the deserializer models take as `+vblank_lines=<n>`. Each run is checked as in `run_full_top` and reports its tail, the margins of keys 84 and 4, the `BAND_OVERWRITE` records, `OVERWRITES` and `OVERRUNS`, and fails if any of them is not zero (runs/tail_blanking). The receiver finds the first active line 25 lines after VS, so below 25 lines the bench is built with a copy of `trk_camrx` whose `V_START` equals the blanking |
| `tb/top/coverage` | line coverage of the RTL from every subsystem scenario, the four 720p scenarios, the eight top-level faults and nine USB scenarios (those of `tb/top/run_usb` but `ifclk_hold`, `corner_early` and `corner_late`), 50 Verilator runs merged (runs/coverage) |
| `tb/top/netlist_smoke` | gate-level `synth_ecp5` netlist of `trk_top` at 96 lines with the ECP5 cell models (yosys's where they simulate, `netlist_cells.v` for the block RAM, multiplier, delay and I/O cells), in the top-level bench (fault `none`, 4 frames), and a run that must fail on one inverted LUT |
| `tb/top/run_release` | coverage (90 % of RTL lines needed), netlist smoke test and four-state run, after the CI set |
| `tb/top/xcheck` | four-state Icarus run of 20,000 cycles with camera 0 streaming, no unknown control output or valid payload after reset |

Everything is written under `build/toptb`, or under `$TOPTB_OUT` when it is
set. A scenario passes only with a PASS line, a zero exit status and no ERROR
line in the run or its preparation, and a scenario that cannot be prepared,
built or run fails.

The self-test of the comparison is conclusive only when `short96` passes
uncorrupted, and it reports so otherwise. The self-test of `top_check.py`
(`top_check.py selftest`) needs a passing `core` run. It writes eight
corrupted copies of that log (a cut frame with a list, an aborted first list
after the reset, a wrong value and a foreign tag in the host's responses, a
host list unlike the one in SDRAM, a missing link packet, and the log checked
as a `pclk` and as a `none` run), and each must fail with its own message.

## USB bench

`usb_top_tb.sv` runs `trk_top` with both deserializer models, the SDRAM model
and the FX2 bridge model as the host on the USB pins (IFCLK 48 MHz, the host
draining 100 ns a word, 20 MB/s, the specification's assumed host rate). It
keeps the memory-path,
frame-slot and camera-beat checks of the top-level bench and adds a check
that every beat the USB list reader takes from SDRAM equals what the core
wrote there. `usb_check.py` parses the host's stream, checks packet numbers,
the resynchronisation on the link packet, every list packet against the list
in SDRAM and against the model (replaying the reader's own lock and
acknowledge commands in the ring's order), the register responses, and that
the lists add up: written = received + dropped by the ring + left in the ring
+ lost at a link event. `tb/top/run_usb` builds into `build/toptb/usb` and
runs the scenarios side by side.

| Scenario | Frames | What it exercises |
|---|---|---|
| `lists` | 6 | every list of both cameras read through USB, register reads of `ID` and `FRAME_COUNT` |
| `lists11` | 11 | the same over eleven frames |
| `stall` | 11 | the host stops taking data for six list periods, so the ring overruns; drops show in later headers and no half list reaches the host |
| `ifclk` | 7 | IFCLK stopped for 3 ms and restarted; the list in flight is lost whole and the host resynchronises on the link packet |
| `ifclk_hold` | 7 | the same with a PLL that keeps LOCK high and CLKOS running; the IFCLK watch resets the USB side within 7 `clk_usb` edges, nothing reaches the bridge until IFCLK has run 2048 edges again |
| `preview` | 7 | level-1 preview of camera 0 with both cameras' lists; a host stall cuts frame 2 short; every pixel of every complete preview frame equals the model's level 1 |
| `preview_loss` | 7 | the same stall, and camera 0's link lost in frame 3; the loss ends the preview in progress with status 1 |
| `commands` | 5 | register writes and read-backs, reset values, unmapped addresses and a bad opcode, `MEM_STATUS`; I2C on both cameras (write, read, wrong-address NACK, a slave that stretches SCL) with the bus free between commands; two trace windows, by masked compare and by `trig_in`, every entry compared with the bus the bench sampled |
| `corner_early`, `corner_late` | 5 | `commands` with every assumed pin, trace, PLL and bridge delay of the USB pin budget at its early or late end |
| `latency_not_found` | 3 | SDRAM DQ5 reads low (`+sdram_stuck_dq=5`), so the read latency is never found; `MEM_STATUS` read through USB before and after the failure, SLVERR with the full beat count on every request, NOP and DQ undriven at the SDRAM after the failure, the memory error in `IRQ_STATUS`, no list at the host |
| `i2c_reset_cut` | 0 | four board resets, each cutting a fast-mode I2C read of camera 0 while its slave drives a 0 (bit 2 or bit 0 of the first data byte), then a read or a write; a slave that holds SDA low, then a read-back of both writes once it lets go; a fifth reset cutting a standard-mode read of camera 1; a repeated START on a bus held low for three pulses and for good (below) |

In `latency_not_found` the host must read `MEM_STATUS` as 0 at 100 us and
with bit 1 set, bit 0 clear and an error count between the bench's counts
at the read and at the end of the run. `init_failed` must rise 200 to 220 us
after the reset, no request may wait longer than 50 us at the end, and the
USB reader's memory read errors in `USB_ERRORS` may not exceed its SLVERR
beats. Every list header write fails, which gives no list event (interface
document, section "Concurrent requests"), so `FRAME_COUNT` must lie between
the lists started before its read and those started by the end, and no list
event may occur. The cameras' first requests come well after the
measurement has failed, because a frame's first active line follows its VS
by 25 lines (0.55 ms), so this run sees only new requests. The memory unit
bench's `latency_not_found` covers a request that waits for the measurement.

In `i2c_reset_cut` every register of both slaves is 0, and `rst_btn_n`
is held low for 2 us while the slave drives its bit with SCL low, so the
slave still holds SDA low after the reset. The next command is sent after the
link packet that follows the reset. It must get status 0 and the right data,
the slave must see a START and its address (twice for a write followed by a
read) and take every byte written, and at most nine SCL pulses may come with
SDA low before the START. The command that the reset cut must get no
response. On a slave that holds SDA low the command must end with status 1
after one to nine SCL pulses, and the next one, once the slave lets go, must
read back both bytes written after the cuts. The bench counts the pulses at
the pin and takes the STARTs, address matches and registers from the slave
model. The run needs no frame, so the lists are not compared. The cut in
bit 0 is there because of the previous `trk_i2c`, which made its START
whether SDA was free or not. After that cut it got status 0 for a read with
0xff07 and for a write that never reached the slave, and after the cut in
bit 2 it got status 1. It also gave status 0 on the held bus after 48 pulses.

The fifth cut comes in bit 2 of a read on camera 1 in standard mode, whose
slave stretches SCL for 3 us after every acknowledge, and a read follows it.
The run then writes the pointer 0x40 and reads two bytes on camera 0 three
times. In the first command the slave holds SDA low from the falling edge
that ends its acknowledge of the pointer byte, where the repeated START
begins, and lets go after three SCL pulses. The command must give status 0
and 0x3ca5, with two address matches and the bus conditions `SSPSP`: the
first START, the START made once SDA is free, a STOP, the fresh START and
the final STOP. In the second a dead device holds SDA from the same point
until the response, and the command must end with status 1 after one to nine
pulses with SDA held and without a second address. The third reads the same
bytes once the bench has let go. The bench logs every command's START and
STOP conditions at the pins and its SCL pulses, those with SDA held among
them (`I2CSEQ`). The previous `trk_i2c` gave status 1 and the conditions `SP`
in the first and status 0 after 29 held pulses in the second.

In `commands`, its two corners and `i2c_reset_cut` the bench also checks the
bus between I2C commands. From the end of every command that runs a transfer
(the master's `done`) until the decoder starts the next I2C command, SCL and
SDA of both cameras must stay high. A line that is low when this window opens
or falls in it fails the command that ended, by tag and name. The window
opens one quarter after the command's last STOP (USB bridge document,
section "I2C bus timing"), and a command whose end comes more than one
quarter and 0.1 us after that STOP fails too. A command that gives up on a
bus held low makes no STOP and is judged from its end. SDA held low through
a slave's `stuck` is reported apart. Every command that should run a
transfer needs exactly one `I2CIDLE` and one `I2CSEQ` line. The back-to-back
commands of `commands` leave windows of 0.3 us, which still catch a master
that keeps SCL low after its STOP, because such a line is low when the
window opens. The `trk_i2c` of commit f2de7c6 pulled SCL low at the end of
every STOP and fails every command of both scenarios here.

The bridge model sits behind its traces (`tb/models/fx2_board.v`), which
checks setup and hold at the bridge and at our input registers on every edge,
and that `FIFOADR1` is stable for two edges before any strobe; short runs put
the clock and the bridge at opposite ends of their ranges, one with the clock
3 ns late that must fail, and two runs with IFCLK at 30 MHz, outside the USB
PLL's lock range, must keep the USB side in reset. Every scenario also checks
that each APB transfer at the subsystem boundary moves only on an edge with
`pclk_en`, and `lists` and `lists11` check the 3 ms
latency from a frame's last active line to the last word of its list at the USB
pins. Each run shows the checker failing on a corrupted expected list, a list
packet cut short, a 0.05 ms latency limit, a corrupted preview pixel, register
value, I2C byte and trace entry, the APB rule on the opposite phase, the
memory failure check of `latency_not_found` on the log of `lists`, the
bus-clear check on copies of the `i2c_reset_cut` log without its `I2CBUS`
lines, with SDA free after the first cut and with no address match in the
first read, the repeated START check on copies without the `I2CSEQ` lines and
with no STOP before the fresh START, and the idle-bus check on copies of the
`commands` log without the `I2CIDLE` lines and with SCL low after the first
command, and of the `i2c_reset_cut` log with a command that ends 1.4 us after
its STOP.

`tb/top/run_full_top` runs the same bench at 1280 x 720 with the images of
`full720`: at least six frames on both cameras at 720p60 line timing with
drifting pixel clocks, every list and the preview read through USB and compared
with the model. It reports the frame rate of each camera, the SDRAM rate from the
SDRAM model's commands, the USB rate, and for every frame the time from its last
active line to the last word of both cameras' lists at the USB pins, and it fails
when a figure misses its limit (runs/full_top).
