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
| frame slots | a read returns data not written since reset or written by another frame than the one before the reader, or a write goes to the previous frame's slot more than 16 line times (48 for track patches) after the next frame started |
| lists | a list, its event fields or the registers `FRAME_COUNT`, `LAST_LIST` and `LIST_STATE` after the reader's actions differ from the model |
| registers | `TEXTURE_MIN`, `UNIQUE_RATIO` or `HARRIS_MIN` after reset differ from the model's defaults, `CAPACITY` or `ID` is wrong, an unmapped address answers without `pslverr`, or `IRQ_STATUS` and `irq` do not show a finished list |
| end state | `FRAME_COUNT`, `ACTIVE`, `OVERLOADS`, `LOSSES` differ from the model, or `OVERWRITES` is not zero |
| engine | a result reports more than 320 cycles (`res_cycles`, read through `probes.vh`) |
| latency | a list leaves more than 60,000 cycles (1.2 ms) after its frame's last active line, which leaves 1.8 ms of the 3 ms for both lists over USB, or a link-loss list leaves more than one frame time after the loss |
| reset | a ready output is high, a request valid is high or a response ready is low while `rst_n` is low |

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
| `slverr` | 5 at 1280 x 96 | one SLVERR write response mid-frame, both cameras abort |
| `core_reset` | 6 at 1280 x 96 | core reset mid-frame, first access in the first cycle after it |
| `list_lock` | 9 at 1280 x 96 | camera 0 locks list 1 and acknowledges nothing until list 7 |
| `full720` | 6 at 1280 x 720 | full-size frames with up to 1,024 tracks a camera (`run_full`) |

## Top-level bench

`top_tb.sv` runs `trk_top` with `tb/models/deser_model.v`,
`tb/models/sdram_model.v` and behavioural stand-ins for the ECP5 primitives
(`tb/models/pll_model.v`). The video carries the scenario's images in place of
the deserializer's ramp, and both pixel clocks drift (+150 and -180 ppm with
a triangular wander). Every `LIST_LOCK` and `LIST_ACK` write that reaches the
subsystem's register port is logged and replayed into the model after the
list whose event came before it, so the check holds with or without a list
reader. With the register port tied off, as `trk_top` has it now, the ring
follows the model's `none` reader. Each run brings one fault in the middle of
frame 2:

| Fault | What happens |
|---|---|
| `none` | drifting clocks only |
| `lock` | camera 1's LOCK drops for 5 us |
| `pix0` | camera 0's pixel-domain reset alone for 2 us |
| `sdram` | SDRAM-domain reset alone for 2 us |
| `core` | core-domain reset alone for 2 us |

The SDRAM model sees the clock, commands and write data 3.9 ns after our
output registers and returns read data 6.15 ns after its clock edge, the
middle of the assumed pin and board figures in the memory controller
document. The controller's read latency counts on these delays, and without
them every read returns its words one period early.

The bench logs every frame start with the image it carried and dumps every
list from the SDRAM model 5 us after its event. It also checks every beat
that reaches the subsystem against the image, every read beat of the
subsystem's memory port against the data last written there, and the frame
that wrote each word read from a frame slot, as the subsystem bench does. `top_check.py` rebuilds the
event sequence from the list flags (link loss, memory error or frame), runs
the model over it and compares each list, and it fails on a gap in the list
numbers or on a frame start without a list other than the last one. While a
domain is in reset, the ports facing it must take nothing. The number of
refreshes that had to wait for a command in progress is reported.

## Running

| Command | What it runs |
|---|---|
| `tb/top/run` | the CI set: both subsystem heights and the top-level bench built in parallel, every scenario above but `full720`, the five top-level faults, and a self-test of the comparison on a corrupted expected list |
| `tb/top/run_full [FRAMES]` | `full720` at 1280 x 720 |
| `tb/top/coverage` | line coverage of the RTL from the CI scenarios (run `tb/top/run` first) |
| `tb/top/netlist_smoke` | word-level yosys synthesis of `trk_subsys` (coarse passes, hierarchy kept, RAM cells as black boxes) and `short96` on the netlist |
| `tb/top/run_release` | coverage (90 % of RTL lines needed), netlist smoke test and four-state run, after the CI set |
| `tb/top/xcheck` | four-state Icarus run of 20,000 cycles with camera 0 streaming, no unknown control output or valid payload after reset |

Everything is written under `build/toptb`. A scenario passes only with a PASS
line, a zero exit status and no ERROR line, and a scenario that cannot be
prepared, built or run fails.

The self-test of the comparison is conclusive only when `short96` passes
uncorrupted, and it reports so otherwise.

## USB bench

`usb_top_tb.sv` runs `trk_top` with both deserializer models, the SDRAM model
and the FX2 bridge model as the host on the USB pins (IFCLK 48 MHz, one
256-word packet every 12.8 us, about 20 MB/s). It keeps the memory-path,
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

Each run also shows the checker failing on a corrupted expected list and on a
list packet cut short.
