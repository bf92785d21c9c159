# lewes-proto: census-transform feature tracker

The tracker follows up to 1,126 features on each of two 720p60 cameras. Its
subsystem `trk_subsys` is plain Verilog with generic cells (RAMs, a clock
gate, a clock divider and synchronizers), written to go to silicon unchanged.
The FPGA prototype on an LFE5U-85F (grade 8, CABGA381) runs the subsystem at
50 MHz behind bridges to two camera deserializers, a 32-bit SDR SDRAM at
100 MHz and a 16-bit USB 2.0 FIFO bridge at 48 MHz.

Each frame is filtered into a four-level pyramid as it arrives, and every
track is matched coarse to fine against the previous frame with a census
transform and a winner-take-all Hamming search, refined to 1/8 pixel and
checked by texture, uniqueness and a forward-backward round trip. Only the
newest rows of each level stay on chip, in row bands. The previous frame
lives in SDRAM as coarse tiles and one patch per track, and the track lists
go to a ring in SDRAM that the USB bridge reads.

## Layout

| Path | Content |
|---|---|
| `rtl/cells` | generic cells, the library the SoC maps |
| `rtl/subsys` | `trk_subsys`: pyramid, bands, match engine, track table, arbiter, registers |
| `rtl/fpga` | FPGA versions of the generic cells |
| `rtl/shell` | prototype shell: camera receivers, SDRAM controller and crossing, USB bridge, I2C, trace, top level and I/O rings |
| `model` | bit-exact Python model of the subsystem |
| `tests/cases` | synthetic sequence generator and scenario definitions |
| `tests/model` | model tests |
| `tb` | testbenches and behavioural models (deserializer, SDRAM, FX2 bridge, AXI memory) |
| `formal/murphi` | Murphi model of the memory crossing's reset protocol |
| `flow`, `constraints` | synthesis, place and route, pin list, timing and stage scripts |
| `tools` | accuracy measurement and fault planting |
| `runs` | records of the runs that decided something |

## Hand-off to the SoC

The subsystem is `trk_subsys` and the files of `rtl/subsys` (`trk_subsys`,
`trk_camera`, `trk_pyramid` with `_bank`, `_cells` and `_writer`,
`trk_harris`, `trk_bands`, `trk_engine` with `_lane`, `trk_table` with
`_seed`, `_slots`, `_writer` and `_ring`, `trk_mem_arb`, `trk_regs`). It has
one clock and one asynchronous reset, and its ports, registers and memory
formats are in doc/interface.rst. Its only cells are the generic ones of
`rtl/cells`, which the SoC maps to its own library:

| Cell | Use in the subsystem |
|---|---|
| `gen_ram_tdp` | true dual-port RAM, one clock, synchronous read: the row bands |
| `gen_ram_sdp` | simple dual-port RAM, one clock, synchronous read: table slots, candidate tables, engine buffers |
| `gen_clkgate` | clock gate of each camera's pipeline, closed only when the camera is disabled and idle |
| `gen_clkdiv` | divide-by-two of the register clock, with the phase enable `pclk_en` |
| `gen_rst_sync` | reset synchronizer, asynchronous assertion and synchronous release |
| `gen_ram_sp` | single-port RAM, one clock, read data in the cycle after the edge that samples `en`, held while `en` is low, undefined after a write cycle: not used by the subsystem |

`rtl/cells` holds behavioural models of these cells, which the testbenches
use, and two more that only the shell instantiates, `gen_ram_dc` and
`gen_sync`. Nothing instantiates `gen_ram_sp`. Everything else is the FPGA prototype and stays out of the SoC: the
FPGA versions of the cells (`rtl/fpga`), and the shell in `rtl/shell`
(camera receivers, SDRAM controller and memory crossing, USB bridge, I2C,
trace, AXI mux, I/O rings, PLLs and `trk_top`). The subsystem has no clock
crossing of its own, so every crossing of the clock and reset plan
(doc/clocks_resets.rst) lies in the shell.

`constraints/trk_subsys.sdc` holds the subsystem's timing constraints as the
SoC takes them: `clk` (20 ns in the prototype, one variable to change), a
generated clock at the output of each camera's clock gate, input and output
delays of 40 % of the period on every port, recovery and removal checks on
the reset with no false path, and one multicycle path from the APB inputs.
That path holds only if the SoC's APB master runs on `clk` with `pclk_en`
as its enable, and `flow/sta/apb_proof.ys` proves the subsystem's side with
a yosys SAT proof. The interface document gives no port timing, so the
40 % is a placeholder for the SoC's own budget. `make sta` reads the SDC
with OpenSTA on a yosys netlist of `trk_subsys` over a check-only cell
library that `flow/sta/cells_lib.py` writes, and fails on any `check_setup`
warning; its self-test sees SDCs without `clk` and without `clk_cam1`
fail. **The library's delays are placeholders, not those of any process**,
so the slack it reports is not judged. The SDC does not cover clock
uncertainty, latency or jitter, input transitions, driving cells, output
loads, operating corners or test mode, and the shell's clocks are in the
prototype's LPF, not here.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | design specification: matching, bands, ordering, seeding, traffic, latency, USB budget, resources |
| doc/interface.rst | ports, registers and memory formats of `trk_subsys` |
| doc/microarchitecture.rst | units inside the subsystem and their interfaces |
| doc/clocks_resets.rst | clock and reset plan, crossings |
| doc/pins.rst | pin and bank plan |
| doc/floorplan.rst | floorplan: device rows, where each unit sits, region constraints, SDRAM write registers |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/pyramid.rst, engine.rst, table.rst, subsys.rst | design notes of the subsystem units |
| doc/camera_rx.rst, memory.rst, usb.rst | design notes of the shell units |
| doc/model.rst, verification_model.rst | the model, the sequences and the accuracy metrics |
| doc/flow.rst | build flow and make targets |

## How to run

CI calls `.ci/run`, which checks the tools, installs numpy and pytest where
they are missing, and runs `make ci` (lint, every testbench and the model
tests side by side, the planted faults, synthesis of the whole prototype and
nextpnr packing). The test command is `make test`. Other targets:

| Command | What it does |
|---|---|
| `make test` | every runner of `flow/tests.list` and `tb/*/run` side by side (unit benches, the subsystem and top-level benches, the top-level USB bench, the hold, I/O route and pin checks' own tests) and `python3 -m pytest -q tests/model` |
| `make mutation` | clock targets of the LPF and the planted faults of `tests/mutations.csv` |
| `make pnr` | full place and route on the committed seed, timing check, placement picture |
| `make seeds` | the committed seed and three others side by side |
| `make bit` | bitstream |
| `make ooc` | each unit alone, out of context |
| `make model` | Murphi model (needs Debian's `rumur`) |
| `make sta` | OpenSTA check of the subsystem's SDC (also a CI runner) |
| `make full` | six 720p frames on both cameras against the model in Verilator (subsystem, and the whole prototype read through USB), the top-level USB bench, link loss at 720p (`tb/top/run_full_loss`), and the full-tail case through the SDRAM model at 30, 9 and 0 lines of blanking (`tb/top/run_full_tail`) |
| `make accuracy` | the model's accuracy on the full-size sequences |
| `make results` | all of the above from committed files, then line coverage, the netlist smoke test and the four-state run (`tb/top/run_release`): every result of the release |
| `python3 tests/model/run.py` | the model tests without pytest |

Tools: yosys 0.69, nextpnr-ecp5 0.11.1 with ecppack and the Trellis
database, Icarus Verilog 13, Verilator 5.046, OpenSTA 3.1.0 (`sta`) for
`make sta`, Python 3 with numpy and pytest, and Debian's `rumur` for `make
model`. `.ci/run` installs numpy and
pytest where they are missing; `make results` installs nothing, and a run
without one of these tools fails at the step that needs it. `build/` holds
every output and is never committed.

## Layout at commit 1ca1bb5: a stopped camera takes no frame start

The figures of this section come from `runs/layout_1ca1bb5`, made on the
RTL, model and benches of commit 1ca1bb5 unless a line names another. The
layout is a full place and route from the netlist. The project holds no
ECO script or patch. The layout before it, at commit 5668e65 (stopped
cameras behind a real clock gate, design review rows B5 to B10), is
recorded in `runs/layout_5668e65`.

Changes since that layout (design review row B11):

- **Frame start of a stopped camera** (interface, "Concurrent requests";
  subsystem design note, "Clock gate"): once the clock gate has closed,
  `trk_camera` takes a frame start only with the camera enabled. A frame
  whose first beat arrives while only a `LIST_LOCK` or `LIST_ACK` pulse,
  an error response, a loss or the list of an error or a loss holds the
  gate open is taken and dropped like every other beat, and the camera
  still waits for a frame start afterwards.

### Met on this layout

- **CI**: `.ci/run` from a clean clone with an empty HOME and a bare PATH
  passes at 1ca1bb5 in 454 s: lint, fourteen test runners, three planted
  faults caught, synthesis and packing.
- **Stopped camera**: the subsystem scenarios `dep_stop_ack_sof`,
  `dep_stop_err_sof` and `dep_stop_loss_sof` pass with the gate cell and
  with the pass-through cell, and all six runs fail on the RTL before the
  change. The scenarios of the layout of 5668e65 (`dep_ctrl_stop_loss`
  in both builds, `dep_err_between`, `dep_loss_err_idle_stray`) and the
  camera gate testbench still pass.
- **Place and route** (`make seeds`): the committed seed and seeds 101,
  202 and 303 meet every clock's setup (`clk_core` 58.15 to 61.04 MHz
  against 50, `clk_sdram` 115.53 to 123.40 against 100, `clk_usb` 68.48 to
  72.11 against 48, the cameras' PCLK 126.82 or more against 75) and hold
  (at least 0.358 ns on the global clocks, 0.149 ns on the IFCLK watch),
  every crossing within its bound (at most 5.09 ns against 10), the SDRAM
  write routes at most 2.057 ns against 3.0 and the `FIFOADR1` route
  1.106 to 1.317 ns against 2.5. `make seeds` passes on all four seeds.
  The committed seed takes 68,845 of 83,640 logic cells, 207 of 208 block
  RAMs and 61 multipliers.
- **Bitstream**: `make bit` packs the committed seed (1,821,417 bytes), and
  the slew check reads fast slew on the 50 SDRAM and 21 USB outputs and
  slow on the rest in all four routed configurations.
- **Release checks of the benches** (`tb/top/run_release` from a clean
  clone, 53 min): line coverage 96.7 % of 4,916 lines over 50 runs, with
  the three new scenarios; the netlist smoke test on the gate-level
  netlist (44,885 LUT4, 207 DP16KD at 96 lines), four frames and 6 lists
  equal to the model, a corrupted list and an inverted LUT both caught;
  the four-state run, no unknown on 19,994 checked cycles.
- **Full-length runs** (`make full` from a clean clone, 41 min): every
  subsystem scenario at 720p equal to the model, the top-level USB bench,
  the whole prototype at 720p60 (59.96 frames a second on both cameras,
  193.0 MB/s of SDRAM, 15.16 MB/s of USB, at most 1.684 ms to both lists
  at the USB pins), link loss by LOCK and by PCLK (all 1,126 tracks
  `LINK_LOST` 94.0 and 95.3 us after the fault) and the full-tail case at
  30, 9 and 0 lines of blanking (lists at the pins within 1.670 ms), the
  same figures as at 83356ee.
- **Out of context**: not run again, because no unit of `flow/ooc.list`
  changed. `trk_pyramid` met 76.53 MHz against 67 at 5668e65, and
  `trk_sdram_top` 111.45 and 141.60 MHz against 67 and 133 at d9a2351.

### Open

- `flow/hold_check.py` still gives no common-path credit (known issue
  19); it passes every seed of this layout.
- Pin timing rests on assumed figures, and the fast USB edges on the
  board have not been simulated (known issues 6 and 26).
- The area estimate of 48,200 LUTs (known issue 2) and the full block RAM
  (known issue 24).
- A camera stopped while its stream never pauses keeps receiving frames
  (known issue 30).
- Release 1.1 has not been made.

### Not repeated on this layout

The out-of-context units, none of which changed, the model's accuracy (the
model did not change) and the Murphi model of the unchanged memory
crossing. Their figures stand from the layout of 5668e65, commit 83356ee
(section below) and release 1.0.

## Since release 1.0: the 1,126-track budget

After release 1.0 the track budget rose by a tenth to 1,126 a camera, as the
requirements ask. The figures of this section come from commit 83356ee (RTL,
model and benches) unless a line names another run; release 1.1, with the
whole prototype closed again at one commit, has not been made yet.

What changed:

- **Capacity** (specification, "Admission limit" and "Choice of the band
  depth"; design review rows R1 and R2): the level-0 band has five banks of
  17 rows (85, 11 line times of slack), so a run of full stripes rather than
  one stripe's window sets the admission limit, now 19 (a run of 59 full
  stripes on both cameras asks 271.0 MB/s of the usable 280). Seed selection
  has a second round for the slots that a filling key leaves. The pyramid's
  candidate table takes 3 EBR instead of 4, and the design needs 207 of the
  device's 208 EBR (synthesis of the whole prototype). The schedule now
  needs at least 9 lines of vertical blanking, and the list latency budget
  is 2.87 ms at the 720p60 timing's 30 lines.
- **Interface departures**: the RTL gives the interface document's outcomes
  after memory errors, a `LIST_ACK` in a list-start cycle, a camera
  restarted mid-frame and a loss meeting an error or a full queue, and the
  USB reader keeps every preview end packet (design review rows E1 to E9,
  thirteen directed scenarios in CI). The departures section of the
  interface document is gone.
- **Path-cost gate**: a new register `PATH_COST_MAX` rejects tracks whose
  four winner costs add up above 560, for motion beyond the searched range
  (known issue 3).
- **Hand-off**: the SDC of `trk_subsys` with its OpenSTA check (`make sta`).
- **Smaller items**: `FIFOADR1`'s routed delay is checked by the flow, a
  top-level run reads `MEM_STATUS` after an SDRAM initialisation failure,
  the resources section counts three PLLs, and the repeated bench and flow
  code is shared (known issues 6, 17 and 18).

### Met at commit 83356ee

Run record `runs/tracks1126_83356ee` unless a line names another.

- **CI**: `.ci/run` from a clean clone with an empty HOME and a bare PATH
  passes in 16 min 10 s: lint, thirteen test runners (the subsystem bench
  now with 23 scenarios, thirteen of them directed at the interface
  outcomes, and the OpenSTA check among them), three planted faults
  caught, synthesis and packing.
- **Capacity on the model** (`runs/capacity`): 1,126 tracks on every frame
  of the static, panning and zoom sequences at 1,126 slots and 19 a key.
- **RTL equal to the model at 1,126 tracks**: every list of the full-size
  subsystem scenarios (`full720`, `full_grid` holding 1,126 on every list,
  `full_stripes` with 59 keys at 19, `full_tail`), with no overwrite and at
  60.0 frames a second, and of every CI scenario.
- **Whole prototype at 720p60 with 1,126 tracks** (`tb/top/run_full_top`):
  seven frames on both cameras with drifting pixel clocks, every list and
  all six preview frames equal to the model, 59.96 frames a second on both
  cameras with none dropped, 193.0 MB/s of SDRAM traffic against 280, 15.16
  MB/s on USB, and at most 1.684 ms from a frame's last active line to the
  last word of both lists at the USB pins (limit 3 ms, budget 2.87 ms).
- **Link loss at 720p with 1,126 tracks on both cameras**
  (`tb/top/run_full_loss`): camera 1's LOCK dropped and its PCLK stopped,
  each in mid-frame: all 1,126 tracks listed `LINK_LOST` 94.0 and 95.3 us
  after the fault, camera 0's lists equal to the model, camera 1 back at
  the next frame start with its lists equal to the model.
- **Out of context**: every unit meets its target a third above its clocks
  (engine 80.79, pyramid 85.71 and table 69.88 MHz against 67, the table
  now with the static placer).
- **Place and route, clocks and hold**: the committed seed and seeds 101,
  202 and 303 meet every clock, setup and hold (`clk_core` 60.13 to 63.90
  MHz against 50, hold at least 0.359 ns on the global clocks), every
  crossing within its bound and every SDRAM write route (at most 2.07 ns
  against 3.0), with 207 of 208 block RAMs and 68,715 logic cells. The new
  `FIFOADR1` route check fails on all four (known issue 23).
- **Accuracy on the model** (`runs/model_accuracy`, section "Path cost
  gate"): 99.85 % of accepted tracks within half a pixel (target 95 %) and
  99.34 % of tracks on flat or occluded areas dropped (target 90 %), 621
  full-size frames.
- **Model tests**: 37 pass, and `test_review4_outside_reach_rejected` stays
  an expected failure (known issue 3).

### Open

- `make seeds` failed on the `FIFOADR1` route at 83356ee (known issue 23);
  the layout of 9985b87 above meets it on all four seeds.
- Release 1.1: the seed sweep, hold, out-of-context timing, floorplan
  document, coverage grouped by cause, netlist smoke test and four-state run
  at one commit with 1,126 tracks.
- Pin timing rests on assumed figures until the data sheets, the IBIS model
  and the board's traces replace them.
- The area estimate of 48,200 LUTs (known issue 2).

## Release 1.0

Release 1.0 is the commit that adds this section and the release run
record, tagged `v1.0`. Its RTL is that of commit 66dfea9,
and the commits after it change the floorplan script, the flow checks, the
Makefile, documents and run records. `make results` rebuilds every result
below from committed files; `runs/release_1.0` records the runs of the
release, each with the commit it ran on.

### Met

- **CI** (commit ee93126, `runs/release_1.0`): `.ci/run` from a clean clone
  with an empty HOME and a bare PATH passes in 17 min 24 s, at the lowest
  priority beside the netlist smoke test, after installing pytest from
  Debian's packages: lint, twelve test runners side by side (unit benches, the
  subsystem and top-level benches, the top-level USB bench, the hold and SDRAM
  write route checks' own tests, the model tests), three planted faults
  caught, synthesis of the whole prototype and packing.
- **Accuracy on the model** (commit 1f5ccd0, `runs/release_1.0`, the same
  figures as at commit fe868f3 in `runs/model_accuracy`): 99.80 % of accepted
  tracks lie within half a pixel of the true motion (target 95 %), and 94.32 %
  of tracks on flat or occluded areas are dropped (target 90 %), on 621
  full-size frames of nine sequence types. The uniqueness ratio that meets the
  second target was chosen on separate tuning seeds.
- **RTL equal to the model** (RTL of 66dfea9, `tb/top/run`, `tb/top/run_usb`,
  `tb/top/run_full`). Every list of every subsystem scenario (short frames at
  full width with memory stalls, dense texture bands, dense bottom stripes
  without blanking, link loss, a loss and a stray beat 3 and 2 cycles after a
  frame's last beat, SLVERR, core reset, a held list lock, and at 720p the
  full-size sequences and the worst-case stripes) equals the model's word for
  word. So do the lists of the top-level bench with the SDRAM, deserializer
  and FX2 models through eight faults (drifting clocks, a LOCK glitch, a
  stopped PCLK, and each of the core, pixel 0, pixel 1, SDRAM and USB resets
  alone in mid-traffic, with a frame start, a host command and a memory
  request in the first cycle after each release), and the lists that the host
  reads through the USB bridge, with the level-1 preview equal to the model
  pixel for pixel, register, I2C and trace access through USB, a host stall
  that overruns the ring, a stopped IFCLK with and without the USB PLL's lock,
  and IFCLK outside the PLL's range.
- **Worst case of the memory budget** (RTL of 66dfea9, `runs/release_1.0`): 73
  stripe keys at the admission limit on both cameras in phase, aligned with
  the candidate cell rows, against a memory that sustains 276 MB/s: every list
  equal to the model, no overwrite, at most 0.833 ms from the last active line
  to the last list.
- **Full-length runs** (RTL of 66dfea9, `runs/release_1.0`): the subsystem at
  720p60 for six frames: 12 lists equal to the model, 60.0 frames a second,
  the last list within 0.727 ms of its frame's last active line, at most 293
  engine cycles a track. The whole prototype read through USB: seven frames on
  both cameras at 720p60 with drifting pixel clocks, every list and all six
  preview frames equal to the model, 60.02 and 60.00 frames a second, 181.1
  MB/s of SDRAM traffic, 15.06 MB/s on USB, and at most 1.539 ms from a
  frame's last active line to the last word of both cameras' lists at the USB
  pins (limit 3 ms, budget 2.56 ms).
- **Place and route** (commit 1f5ccd0, RTL of 66dfea9, `runs/release_1.0`):
  the committed seed and seeds 101, 202 and 303, each with the floorplan, meet
  every clock, setup and hold: `clk_core` 63.86, 61.84, 62.21 and 61.33 MHz
  against 50, `clk_sdram` 113.12 to 126.29 MHz against 100, `clk_usb` 57.13 to
  64.65 MHz against 48, the cameras' PCLK 160.8 to 177.8 MHz against 75 and
  `clk_capture` 223 MHz or more against 100. The SDRAM write and enable
  registers reach their pads in 2.01 ns at most against the budget's 3.0 ns.
  The committed seed takes 66,671 of 83,640 logic cells (79 %) and 185 of 208
  block RAMs.
- **Hold** (`flow/hold_check.py` over the routed SDF): at least 0.263 ns on
  every clock on the global network, on all four seeds, and 0.018 ns on the
  one register clocked by the raw IFCLK (the IFCLK watch's toggle, seed 303),
  whose fabric clock route the check takes at its minimum for the launch and
  its maximum for the capture, which understates that slack by 0.451 ns.
- **Clock crossings**: every crossing of the clock and reset plan has its
  synchronizer named there, and the timing check bounds the routed delay of
  each by the faster clock's period on every seed (at most 4.74 ns against 10
  ns, `clk_core` to `clk_sdram` on seed 303).
- **Pin timing** on assumed figures, each marked in its document: camera
  inputs 6.47 / 0.97 ns setup / hold (camera receiver note); SDRAM read
  capture at CL 3 0.68 / 0.76 ns, commands 3.37 / 1.03 ns, write data 0.37 /
  1.03 ns with the fabric write registers held to 3.0 ns by the flow (memory
  controller note); USB inputs 6.79 / 0.83 ns, outputs 2.66 / 0.56 ns and
  `FIFOADR1` 0.16 ns over traces of 0.3 to 1.0 ns (USB bridge note, design
  review rows U1-U5), each margin reproduced by the top-level USB bench at the
  ends of the ranges; I2C within the bus specification's limits. The USB
  output figures take fast slew, which the pin list of this release did not
  set, so its bitstream drove the USB outputs at slow slew, and its I2C
  master did not check for a held bus. Both are mended in the layout of
  9985b87 (`runs/layout_9985b87`).
- **Line coverage** (RTL of 66dfea9, `runs/release_1.0`): 95.9 % of the RTL's
  lines (4,561 of 4,756) from 27 Verilator runs, against 90 %, every run
  passing its own checks. The uncovered lines are listed with the kind of miss
  in `runs/release_1.0/uncovered.txt`; their grouping by cause (unreachable in
  the prototype, not stimulated) in `runs/coverage` was made at commit 9d4402c
  (95.7 %) and not redone at the release.
- **Netlist smoke test** (RTL of 66dfea9, `runs/release_1.0`): the prototype's
  gate-level `synth_ecp5` netlist (43,337 LUT4, 27,877 flip-flops, 185 block
  RAMs at 96 lines) in the top-level bench with the ECP5 cell models: four
  frames, 6 lists of both cameras equal to the model; a corrupted expected
  list and one inverted LUT are both caught.
- **Four-state run** (RTL of 66dfea9, `tb/top/xcheck`, `runs/release_1.0`):
  Icarus, 20,000 cycles of `trk_subsys` with camera 0 streaming, no unknown
  control output or valid payload after reset on any of 19,994 checked cycles.
- **Out of context** (RTL of 66dfea9, `runs/release_1.0`): each unit alone
  meets a target a third above each of its clocks (engine 74.5, pyramid 81.7,
  table 75.7 with the heap placer, arbiter 137, registers 183, trace 157, AXI
  mux 241 MHz against 67; SDRAM controller 151 against 133 on `clk_sdram` and
  111 against 67 on `clk_core`; USB bridge 111 against 67 and 159 against 64
  on IFCLK; camera receiver 182 against 67 and 226 against 100 on PCLK).
- **Bitstream**: `make bit` packs the committed seed's configuration (`ecppack
  --compress`, 1,722,949 bytes) at commit 1f5ccd0.
- **Murphi model** of the memory crossing's reset protocol (`make model` in
  the release run at 1f5ccd0, `runs/release_1.0`): 407,110 states, no error,
  and each of the five rules taken out in turn gives its counterexample.
- **Hand-off**: the pin and bank plan, the clock and reset plan, the
  floorplan, and the interface document with a section on every place where
  requests meet on one register, address or resource, its outcome and the
  check that covers it (see "Hand-off to the SoC" above).

### Open

- The departures of the present RTL from the interface document's outcomes
  (known issue 13), after memory errors, host acknowledgements in one
  particular cycle or a camera enabled mid-frame.
- Pin timing rests on assumed figures until the data sheets, the IBIS model
  and the board's traces replace them.
- The area estimate of 48,200 LUTs (known issue 2).
- The 1,126-track budget change, which comes after this release, with the
  capacity shortfall of known issue 8.

## Known issues

1. **Read throughput with slow memory.** With read latencies spread from
   14 to 130 cycles, eight outstanding reads carry about 0.11 requests a
   cycle where the two engines need about 0.19, and `BAND_OVERWRITE`
   appears. The SDRAM path measured at the top level (23 to 30 cycles on
   average) is well inside this, and every bench scenario passes, but the
   arbiter's limit of eight outstanding reads leaves no room for a slower
   memory. At 19 a key a run of full stripes asks about 0.15 read requests
   a cycle, which eight outstanding reads carry only with a mean round trip
   of 53 cycles or less under load, so the memory budget asks for 50
   (design specification, section "Budget") and this margin is smaller than
   at the first release.
2. **Area.** The whole prototype packs to 66,671 logic cells at release 1.0
   (`runs/release_1.0`) and to 68,715 with the 1,126-track design
   (`runs/tracks1126_83356ee`) against the customer's estimate of 48,200
   LUTs. The
   match engine packed to 17,242 logic cells against an estimate of about
   10,000 (design note of the engine) and the pyramid to 7,054 LUT4 against
   6,500 at 2d87ea6; the table synthesizes to 2,613 LUT4 against its 2,600
   and needs 9 EBR against 8 at 1,126 tracks (`runs/ooc_c9c4796`).
3. **Motion beyond the searched range** (46 columns, 16 rows around the
   level-3 centre) was kept at a wrong position in about 7 % of cases. The
   path-cost gate (specification, "Gates") cuts this to 4 of the 1,106
   tracks of the review test, so `test_review4_outside_reach_rejected` stays
   an expected failure. Its threshold of 560 was chosen on the tuning seeds,
   but only after the first value had been seen to fail two review tests on
   their own seeds, so those tests do not check it independently, and it
   was set on synthetic images with one grey level of noise
   (`runs/model_accuracy`). It is a register, `PATH_COST_MAX`.
4. **Backward check at half-pixel offsets**: in the model's subpixel sweep
   the round trip rejected 53 of 9,581 tracks, 49 of them with a forward
   result within half a pixel (model test of review finding 2).
5. **SDRAM pin timing** rests on assumed figures (memory controller
   document). `DRIVE=16` on the SDRAM clock pad rests on an assumed driver
   impedance until the part's IBIS model is used (design review C2). The
   capture clock's lead of 1.875 ns is fixed; stepping the PLL phase at run
   time would remove the assumed global-network delay from the budget. The
   flow check of the write registers counts their whole clock-to-Q and route
   against the 3.0 ns, because the SDF has no clock-to-output arc of an I/O
   cell register; the true figure beyond such a register is smaller.
6. **USB pin timing** rests on assumed figures (USB bridge document). The
   smallest margins are 0.56 ns of output hold over 0.3 ns traces and
   0.16 ns of single-cycle setup on `FIFOADR1`, whose fabric route the
   budget takes at 2.5 ns. `flow/io_route_check.py` now reads it from the
   routed design and fails above 2.5 ns: 1.11 to 1.40 ns on the four routed
   designs of release 1.0 (RTL of 66dfea9) and 1.106 to 1.198 ns on those of
   the layout of 9985b87, so the margin there is larger. The USB outputs
   have had the fast slew that this budget assumes only since commit
   f2de7c6 (known issue 26). How soon an ECP5 PLL drops its lock after its reference stops is not
   known; the IFCLK watch resets the USB side seven `clk_usb` cycles after
   the last IFCLK edge either way, and in those cycles the sequencer can
   read up to two frozen host words, which the crossing's reset drops in the
   bench's `ifclk_hold` run.
7. **Out-of-context timing** (`runs/release_1.0`): every clock of every unit
   meets its own target, but nextpnr's static placer does not converge on
   `trk_table` alone (two of seven block RAMs overlap), so that unit falls
   back to the heap placer after 20 minutes (75.68 MHz against 67). The
   engine keeps the least margin, 1.5 ns of the 14.9 ns period at 67 MHz,
   and the table 1.7 ns.
8. **Capacity at the admission limit** (resolved after release 1.0): at 14
   a key the stripes admitted about 1,104 tracks on a full grid. The
   85-row level-0 band, the limit of 19 and the second seeding round hold
   1,126 tracks on every frame of the static, panning and zoom sequences in
   the model (`runs/capacity`) and on the corner grid at 720p in the RTL
   (`full_grid`). The worst case of the budget, a run of 59 consecutive full
   stripes, cannot be built with one corner a cell: `full_stripes` fills 59
   keys at 19 but at most two of every three in a row.
9. **Engine cycles at the memory's usable rate**: in the worst-case
   stripes at 19 a key, 44 and 50 tracks of the two cameras took more than
   320 engine cycles (at most 391 and 442) while the memory set their pace
   (at 14 a key, 99 of 10,220, at most 439). The stripes still finished
   inside their slack, which is the check of that scenario.
10. **Pyramid overrun check of candidate entries**: a cell row's list entry
    carries a generation number that sees rewrites within 7 cell rows only;
    a writer more than 7 cell rows late could miss a candidate in an entry
    that looks empty (pyramid design note). It is far outside the paced
    schedule.
11. **Beats without a frame start after a reset** are discarded with no
    list (specification, "Aborted frames"). At the top level the camera
    receiver already drops the rest of a cut frame, so no CI run shows the
    subsystem itself receiving such beats; the model test and a receiver
    fault planted once (30,720 beats taken, no list, lists equal to the
    model) cover it.
12. **USB unit bench**: with the readers' rate limit in place the memory
    model always answers within the paced gap, so the bench cannot show its
    "one burst open at a time" check failing.
13. **Departures from the interface document** (resolved after release
    1.0): a memory error lost for a camera in four windows, several
    `MEMORY_ERROR` lists from errors in consecutive cycles, a header that
    escaped before an abort, a cut preview's lost end packet, a
    `LIST_ACK` in the cycle of a list start counting a drop, and a camera
    enabled mid-frame giving a `LINK_LOST` list. The RTL now gives the
    interface document's outcomes, the document states the new outcome of
    the restart, and the document's departures section is gone (design
    review, rows E1 to E6, with a directed scenario each in CI).
14. **A start beat that also ends its line** (resolved after release 1.0):
    the interface document states the outcome, a `LINK_LOST` list of the
    start tracks, and the CI scenario `dep_sof_eol` checks it (row E7).
15. **A between-frames loss together with a memory error** (resolved after
    release 1.0): the same-cycle outcome is stated, and a loss or an error
    that finds the table's queue full now waits instead of being dropped
    (row E8). The full queue is covered by the table testbench only, since
    a held table holds the camera stream back before it fills.
16. **Floorplan** (floorplan document): the camera regions raised `clk_core`
    by 4.5 to 7 MHz on the two seeds compared at 2d87ea6, at the cost of
    `clk_capture` (about 200 MHz, still far above 100) and 30 to 64 % more
    routing time. Small regions beside the SDRAM pads stalled the static
    placer's final legalisation, most likely because every flip-flop of a
    logic tile must share one clock and one set/reset net and few tiles
    there are free of the camera logic's nets, so those registers are moved
    after placement instead (known issue 27).
17. **SDRAM latency measurement failure** raises `init_failed`, shown in the
    shell register `MEM_STATUS`. The top-level USB run `latency_not_found`
    (a data bit stuck low in the SDRAM model) reads `MEM_STATUS` through USB
    after the failure (bit 1 set 204 us after reset, every burst answered
    with SLVERR, no list at the host). Its first requests come 3.4 ms after
    the failure, so a request already waiting for the measurement is
    covered by the memory unit bench only. The run is not in the line
    coverage set yet (`trk_sdram_top` had 60.9 % at release 1.0).
18. **Repeated code** (resolved after release 1.0): the SDRAM board delays
    of both top-level benches are in `tb/models/sdram_board.v`, the SDF
    reading of the hold and I/O route checks in `flow/sdf.py`, and the
    three PLLs of `trk_top` in `rtl/shell/trk_pll.v`, with the same
    EHXPLLL parameters as before.
19. **Hold check without common path credit**: `flow/hold_check.py` takes
    a clock's route at its minimum for the launch and its maximum for the
    capture, with no credit for the part both share below the last branch
    point. On the global network the two are equal, but the IFCLK watch's
    toggle register is clocked through the fabric and feeds itself, so
    launch and capture share its whole clock route and the check
    understates its slack by that route's spread. On the layout of 5668e65
    this failed seed 202 with -0.178 ns, where the register's own slack is
    0.701 - 0.232 = 0.469 ns (`runs/layout_5668e65`). On the layout of
    1ca1bb5 every seed passes there with 0.149 to 0.214 ns
    (`runs/layout_1ca1bb5`), but a later layout can fail again. Giving full credit
    to a register that launches into itself needs the check to keep such
    launches apart from others of the same clock branch, which it does not.
20. **Bench time limits and load**: the simulations of the benches have
    wall-clock limits (600 s for each top-level USB run). With every
    release run started at once (`make -j results`, load 35 on 15 cores)
    the USB bench's runs passed that limit and failed (release run record,
    "Failed attempts"). `make results` now runs CI first and then place
    and route beside one chain of the other checks; a slower or busier
    machine can still trip a limit.
21. **Vertical blanking**: the frame schedule at 19 a key needs at least 9
    lines of vertical blanking (specification, "Frame schedule"; the 720p60
    timing has 30), a figure from a line-time model of full tails followed
    by full first keys (design review, row R1). No bench reproduces it: the
    subsystem bench serves reads and writes on separate channels, and
    through the SDRAM model (`tb/top/run_full_tail`) the nearest reachable
    case keeps the guard silent down to no blanking, with the tail 3.5 line
    times longer than at 30 lines where the line-time model has 7.4. The
    prototype's camera receiver itself needs 25 lines of blanking (its first
    active line follows VS by 25 lines), so runs below that use a copy of
    the receiver. At 0 and 1 lines the
    same case overran the pyramid's coarse tile queue in the frame after
    the first, because that frame's list of 1,112 `NEW` records went out
    beside the next frame's first coarse rows (`runs/tail_blanking`). A
    list of only new tracks also follows a rejoin or a core reset.
22. **Seed selection time**: with the second round, selection takes up to
    four passes over the cells, 6,573 cycles (0.13 ms) at most in the table
    testbench against 0.16 ms in the latency budget. Both cameras writing
    their `NEW` records at once was not measured.
23. **`FIFOADR1` route** (resolved): at commit 83356ee the register of
    `FIFOADR1` was placed 40 tiles or more from its pad on every seed,
    2.87 to 3.28 ns against the 2.5 ns that the USB pin budget assumes,
    which would miss the single-cycle setup at the bridge at the far end of
    the assumed ranges (`runs/tracks1126_83356ee`). `flow/floorplan.py`
    now moves it beside its pad after placement, like the SDRAM write
    registers, and on the layout of 9985b87 it routes in 1.106 to 1.198 ns
    on all four seeds (`runs/layout_9985b87`).
24. **Block RAM full**: the design places 207 of the device's 208 block
    RAMs. No unit can gain a block RAM without another giving one back, and
    routing took 59 to 72 minutes a seed at 83356ee (28 to 46 minutes on
    the layout of 9985b87 with less else running) against 27 to 44 at
    release 1.0.
25. **I2C bench limits**: the top-level USB bench `i2c_reset_cut` covers
    cuts while SCL is low in fast and standard mode, holds at the START and
    at the repeated START, and a slave that never lets go. It does not cut
    a transfer while SCL is high or during an acknowledge, nor a selected
    slave that takes the nine pulses of the bus clear as a data byte, and
    it makes the slave model idle between its cases, which a real slave
    would not do. Its idle-bus check starts at the master's end of command,
    a quarter after the STOP, so a pulse within that quarter is not seen,
    and the bus-free time from a STOP to the next START is not measured.
26. **Board signal integrity of the USB outputs**: the USB outputs carry
    `SLEWRATE=FAST`, as their budget assumes. Fast edges on the bridge bus
    need the board rule of the pin and bank plan (section "Drive and
    slew"): 50 ohm point-to-point traces with a series resistor footprint
    at the FPGA, whose value and the overshoot at the bridge have not been
    simulated with the parts' IBIS models, nor has the simultaneous
    switching of the USB and SDRAM lines in banks 2, 3 and 8.
27. **Register moves that clear a tile**: when no tile within 12 tiles of
    the SDRAM pads is free of other clock and set/reset nets,
    `flow/floorplan.py` moves the flip-flops of the nearest such tile aside
    (row B4). The moved cells belong to other units and are timed only by
    the full run's timing check, so a seed can lose a little slack on them.
28. **`clk_sdram` margin**: on the layout of 1ca1bb5 the four seeds give
    115.53 to 123.40 MHz against 100. The SDRAM controller's logic spreads
    over the rows beside the pads and its worst paths take 8.5 to 10 ns on
    some layouts, so a small change elsewhere can push one of them either
    way (`runs/layout_5668e65`, `runs/layout_1ca1bb5`).
29. **Limits of the camera gate testbench**: it compares the outputs of
    `trk_camera` in the two builds, so state behind the gate that reaches
    no output is not seen (the pyramid's free-running `row_gap` counter,
    which restarts at every row end before it is used). It runs in
    Verilator, two-state, with one seed in CI. Its memory responder stands
    in for `trk_mem_arb`, and its drain cases slow only the pyramid's
    client. In the subsystem bench the stray-beat window check reads a
    count set in another always block on the same edge, so a stray beat in
    the cycle of a list event could be counted on either side of it. The
    camera driver pauses its stream at one event, and for the second pause
    of `dep_stop_ack_sof` the bench sets the driver's pause event from
    outside.
30. **A camera stopped while it streams**: the clock gate closes only once
    the camera is idle, and a frame that starts before then is received
    without a list (interface document, "Concurrent requests"). A received
    frame's tail runs 29 rows of patch pacing past its last row, so with
    less vertical blanking than that each next frame starts with the gate
    open and is received too, until the stream pauses for longer than the
    tail. Lists and tracks are not affected, but the stopped camera keeps
    writing its coarse levels and patches. This follows from the design
    and has not been run in a bench with a stream that never pauses.
