# Layout at commit 5668e65: stopped cameras behind a real clock gate

Two defects changed the placed design. `camN_lost` did not open a stopped
camera's clock gate, so behind the generic gate cell a loss while the gate
was closed was never seen, and the model made a camera wait for a frame
start after a memory error, where the RTL does not. Their tests found more:
a loss and an error in one cycle in the model, and three ways past the gate
through the pyramid's idle term. A first layout missed `clk_sdram` on two
seeds. Design review rows B5 to B10 give each with its fix. The
prototype was placed and routed again from the netlist and the release's
sign-off checks were repeated. All runs were made on 2026-12-23. No ECO or
patch was applied, and the project holds no ECO script.

## The defects and their tests

Each test was run on the design before its fix and after it. The subsystem
scenarios run in the subsystem bench against the model, `dep_ctrl_stop_loss`
with the generic gate cell and with the FPGA build's pass-through cell. The
camera gate testbench runs one `trk_camera` in both builds on one stimulus
and compares every output in every cycle.

| Test | Before | After |
|---|---|---|
| `dep_ctrl_stop_loss`, gate cell (RTL of 3f28822) | `camera 1 gave no list within one frame time (117766 cycles) of the loss`, list 256,919 cycles after it | `LINK_LOST` list of the 139 tracks 3,602 cycles after the loss, 16 lists equal |
| `dep_ctrl_stop_loss`, pass-through cell (3f28822) | `ERROR: trk_camera 1: state behind the closed clock gate changed` (twice) | no error, 16 lists equal |
| gate testbench, random run (3f28822) | traces differ at cycle 51908 (`probe_valid 0 / 4`) | equal |
| gate testbench, random run (`cam_lost` in the enable alone) | traces differ at cycle 51909, a one-cycle loss whose abort waited behind the gate | equal |
| gate testbench, `+drain` run (d9a2351) | cases 1 to 5 and 7 fail: `gate closed with pyramid work pending (... tile rows 5, patch jobs 0, writer state 3)`, `transfer behind the closed clock gate` | all seven cases pass |
| `dep_err_between` (model of 3f28822) | `ERROR camera 0 event 2: the model gives no list for beats, the outcome is lost` | empty `LINK_LOST` lists after the `MEMORY_ERROR` lists of 175 and 174 tracks, 13 lists equal |
| `dep_loss_err_idle_stray` (error taken as between frames) | `ERROR camera 0 event 3: the model gives a list for beats, the outcome is none` | no list for the beat, 9 lists equal |
| model tests (model of 3f28822) | `test_beats_without_frame_start` and the beats case of `test_loss_after_memory_error_between_frames` fail (no list) | 20 passed |

The model tests for an error within a frame and for the event kinds fail on
the old model for the missing argument alone, and the loss case and
`test_memory_error_while_waiting` pass on it, because the old model behaved
the same there. `tb/subsys/mutate` plants sixteen faults, among them a gate
enable without `cam_lost`, the idle term of 3f28822 and the idle term
without its queue terms, and the run catches every one.

## Place and route

A first layout was made with the `trk_camera` change alone, before the
pyramid's idle term. Seeds 1 and 303 met every clock, but 101 and 202
missed `clk_sdram`:

```
ERROR: Max frequency for clock               '$glbnet$clk_sdram': 99.77 MHz (FAIL at 100.00 MHz)    (seed 101)
ERROR: Max frequency for clock               '$glbnet$clk_sdram': 98.83 MHz (FAIL at 100.00 MHz)    (seed 202)
```

Both paths ran from the initialisation hold count through `cal_write`,
decoded beside the pads, to a LUT beside the write staging RAM and back:

```
Info:    routing  3.28  6.23 Net sdram.ctrl.init_failed_..._LUT4_D_Z[2] (124,50) -> (77,67)
Info:      logic  0.18  6.41 Source sdram.ctrl.stage_data.0.8_DO_LUT4_Z.F
Info:    routing  3.11  9.51 Net sdram.ctrl.stage_data.0.0_DO[3] (77,67) -> (123,47)
Info: 1.65 ns logic, 8.37 ns routing
```

That LUT drives the 64 write data multiplexers, which sit beside the
staging RAM at X62 to X82. Commit d9a2351 selects the calibration words
with `running`, a register, and its layout met every clock on all four
seeds (`clk_sdram` 117.97 to 134.17 MHz). The layout of 5668e65 below adds
the pyramid's drain terms to that of d9a2351.

The layout of 5668e65 (`make seeds`, `make bit`):

```
seed 202: FAIL (setup PASS, hold FAIL, io route PASS, slew PASS)
seeds: committed seed 1 meets timing, 2 of 3 others meet it
```

| Figure | seed 1 (committed) | 101 | 202 | 303 |
|---|---|---|---|---|
| `clk_core` MHz (50) | 58.90 | 62.16 | 60.73 | 60.42 |
| `clk_sdram` MHz (100) | 121.74 | 123.37 | 117.81 | 121.82 |
| `clk_usb` MHz (48) | 74.83 | 74.19 | 67.08 | 73.80 |
| `clk_capture` MHz (100) | 309.41 | 363.90 | 352.86 | 381.24 |
| `cam0_pclk` / `cam1_pclk` MHz (75) | 168.63 / 162.95 | 153.26 / 182.12 | 180.73 / 188.96 | 147.82 / 170.79 |
| hold, global clocks, least ns | 0.263 | 0.263 | 0.317 | 0.317 |
| hold, IFCLK watch toggle ns (check) | 0.201 | 0.149 | -0.178 | 0.200 |
| largest crossing ns (bound) | 3.88 (10) | 6.00 (10) | 4.76 (20) | 5.23 (10) |
| SDRAM write route ns (3.0) | 1.916 | 1.825 | 2.058 | 2.065 |
| `FIFOADR1` route ns (2.5) | 1.186 | 1.106 | 1.106 | 1.151 |
| cells moved aside by the floorplan | 0 | 0 | 0 | 0 |
| router s | 2,020 | 1,933 | 2,334 | 2,466 |

Every seed meets every clock's setup, every global clock's hold, every
crossing and every I/O route, and the slew check passes on all four
configurations (82 outputs as their budgets assume). Seed 202 fails
`flow/hold_check.py` on one end, the IFCLK watch's toggle register, which
is clocked from its pad through the fabric and feeds itself:

```
Worst hold path into usb_ifclk, slack -0.178 ns
    launch  usb_ifclk posedge, clock min 4.063 at usb_ifclk$tr_io/O -> ifclk_toggle_TRELLIS_FF_Q/CLK
      0.329   4.392  ifclk_toggle_TRELLIS_FF_Q/CLK -> ifclk_toggle_TRELLIS_FF_Q/Q
      ...
      0.098   4.764  ifclk_toggle_TRELLIS_FF_Q_DI_LUT4_Z/F -> ifclk_toggle_TRELLIS_FF_Q/DI
    capture usb_ifclk posedge, clock max 4.710 at usb_ifclk$tr_io/O -> ifclk_toggle_TRELLIS_FF_Q/CLK
    hold 0.232, edge offset 0.000, common path credit 0.000
```

The check takes the clock route at its minimum for the launch and its
maximum for the capture and gives no credit for the part they share
(README, known issue 19). Here launch and capture are the same clock pin,
so the whole route is shared and the register sees one edge. Its hold slack
is the data path less the hold time, 0.701 - 0.232 = 0.469 ns, the figure
of seed 303 in the release run. The check was not changed, and the seed
stays listed as failing it.

The committed seed takes 68,804 of 83,640 logic cells (82 %), 28,151
flip-flops, 207 of 208 block RAMs and 61 multipliers, 117 cells more than
at d9a2351 (the drain terms). `make bit` routed the committed seed again
(the same figures as seed 1) and packed it with `ecppack --compress`
(1,817,156 bytes). `placement.png` is that placement.

The layout of d9a2351, for comparison (all four seeds PASS):

| Figure | seed 1 | 101 | 202 | 303 |
|---|---|---|---|---|
| `clk_core` MHz | 60.88 | 61.03 | 59.82 | 62.21 |
| `clk_sdram` MHz | 134.17 | 125.83 | 117.97 | 118.67 |
| hold, IFCLK watch toggle ns (check) | 0.242 | 0.239 | 0.208 | 0.223 |

## Full-length runs and release checks of the benches

From clean clones of 5668e65, side by side with the layout (load 10 to
21 on 15 cores):

`make full` (46 min): `full720`, `full_grid`, `full_stripes` and
`full_tail` at 720p, 12 lists each equal to the model; the top-level USB
bench; the whole prototype at 720p60 with the figures of 83356ee unchanged:

```
| frames a second, camera 0 | 59.96 (camera 60.01), 7 frames, 6 lists at the host, 0 dropped | no frame dropped, within 1 % of the camera |
| SDRAM MB/s (READ and WRITE commands x 2 x 4 bytes) | 193.0 (100.1 read, 92.9 written; frames 1 to 6, 83.3 ms) | 280 (usable figure) |
| latency, last active line to the last list word at the pins, worst | 1.684 ms | 3.0 ms |
```

link loss by LOCK and by PCLK (1,126 tracks `LINK_LOST` 94.0 and 95.3 us
after the fault) and the full tail at 30, 9 and 0 lines of blanking (lists
at the pins within 1.637, 1.645 and 1.670 ms). The same target at d9a2351
gave the same figures.

`tb/top/run_release` (59 min):

```
coverage: pass (96.7% of RTL lines, 90% needed)
netlist smoke: synthesis in 444.09 s, 1801560 KB peak: 7035 CCU2C, 207 DP16KD, 44893 LUT4, 61 MULT18X18D, 28297 TRELLIS_FF
netlist top_none: pass (4 frames, 534 s, top check: PASS, 6 lists compared)
netlist corrupted list: pass (caught: FAIL epoch 0 camera 0 list 0: 1 words differ)
netlist inverted LUT: pass (caught: simulator exit 0, 12 ERROR lines, top check: FAIL, 2 lists compared)
xcheck: pass (STAT cycles 20000 checked 19994 unknown 0 beats_sent 19993 writes 1600 reads 0 mem_errors 0)
toptb release checks: PASS
```

Coverage counts 4,916 lines over 47 runs, with `dep_ctrl_stop_loss`,
`dep_err_between` and `dep_loss_err_idle_stray`; the camera gate
testbench is not among its runs. The same target at d9a2351 passed in
65 min, also with 96.7 %.

CI (`.ci/run`) from clean clones with an empty HOME and a bare PATH passed
at d9a2351 in 550 s and at 5668e65 in 530 s (14 runners each).

## Out of context

`flow/ooc.sh trk_pyramid clk=67` at 5668e65 gives 76.53 MHz and
`flow/ooc.sh trk_sdram_top clk_core=67 clk_sdram=133` at d9a2351, whose
SDRAM RTL is that of 5668e65, gives 111.45 and 141.60 MHz, all PASS (static
placer, committed seed). At 83356ee they gave 85.71, 110.85 and
151.35 MHz. The other units are unchanged and were not run again.

## Not checked

The camera gate testbench runs in Verilator with one seed a run; Icarus was
not used for it. Its memory responder stands in for `trk_mem_arb`, and the
drain cases slow only the pyramid's client, so a writer frozen behind a
real gate with its request up against the real arbiter was not simulated.
It sees state behind the gate only where it reaches an output of
`trk_camera` or the closed-gate check (README at 5668e65, known issue 30).

Not repeated: the model's accuracy (the model changed only in the waiting state after an
abort, which the accuracy sequences never reach) and the Murphi model of
the memory crossing, which is unchanged.
