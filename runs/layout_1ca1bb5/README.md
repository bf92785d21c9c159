# Layout at commit 1ca1bb5: a stopped camera takes no frame start

Once a stopped camera's clock gate had closed, `trk_camera` passed a frame
start to the pyramid in any cycle with the gate enable high. A `LIST_LOCK`
or `LIST_ACK` pulse, an error response, `camN_lost` and the list of an
error or a loss all hold the enable high while `CTRL` has the camera
stopped, so a frame whose first beat came in such a cycle was received.
Commit 1ca1bb5 passes a frame start after the gate has closed only with
`cfg_enable` high (design review row B11). The prototype was placed and
routed again from the netlist and the release's sign-off checks were
repeated. All runs were made on 2026-12-23. No ECO or patch was applied,
and the project holds no ECO script.

## The defect and its test

Three subsystem scenarios stop camera 1 after a list with about 140 tracks
and its stream paused, at 1280 x 96 and 10 lines of vertical blanking,
check that its gate has closed 3,000 cycles later, and then place the next
frame's first beat against an opener. Each runs with the generic gate cell
and with the pass-through cell of the FPGA build. From the gate closing to
the restart, `cam1_ready` must stay high and the camera's pyramid and
engine clients may make no memory request and no band write.

| Scenario | Opener and placed frame | RTL of e0bae28 (both cells) | 1ca1bb5 (both cells) |
|---|---|---|---|
| `dep_stop_ack_sof` | `LIST_ACK` access at 381864, pulse and first beat at 381865 | 19,660 pyramid or engine requests and 39,696 band writes behind the stopped gate | none, 14 lists equal |
| `dep_stop_err_sof` | first beat 300 cycles after the error response, inside the `MEMORY_ERROR` list of 142 tracks | 36,421 requests, 95,933 band writes | none, 15 lists equal |
| `dep_stop_loss_sof` | a 30-cycle loss, first beat 300 cycles after it inside the `LINK_LOST` list of 142 tracks, a second loss two frames later | 32,782 requests, 60,283 band writes | none, second loss gives no list, 15 lists equal |

On the old RTL the lists still equal the model, because a frame of a
stopped camera gives none, and the memory model also reports writes to the
previous frame's slot after the next frame has started. Each check that
the old RTL does not trip was seen to fail once on a bad input (a late or
early beat, a frame outside the list write, a second loss with the camera
not waiting, a `trk_camera` copy that lowers `camN_ready` while dropping).
`tb/top/run` passes with 43 results and `tb/subsys/run` (camera gate
testbench, both builds) passes at 1ca1bb5.

## Place and route

`make seeds` and `make bit` at 1ca1bb5, 58.5 min:

```
seed 1: PASS (setup PASS, hold PASS, io route PASS, slew PASS)
seed 101: PASS (setup PASS, hold PASS, io route PASS, slew PASS)
seed 202: PASS (setup PASS, hold PASS, io route PASS, slew PASS)
seed 303: PASS (setup PASS, hold PASS, io route PASS, slew PASS)
seeds: committed seed 1 meets timing, 3 of 3 others meet it
```

| Figure | seed 1 (committed) | 101 | 202 | 303 |
|---|---|---|---|---|
| `clk_core` MHz (50) | 59.68 | 61.04 | 58.15 | 60.03 |
| `clk_sdram` MHz (100) | 123.40 | 115.53 | 122.53 | 120.74 |
| `clk_usb` MHz (48) | 72.11 | 71.35 | 68.48 | 71.15 |
| `clk_capture` MHz (100) | 348.07 | 245.34 | 253.29 | 338.87 |
| `cam0_pclk` / `cam1_pclk` MHz (75) | 139.53 / 181.13 | 167.36 / 168.35 | 147.82 / 126.82 | 174.95 / 162.47 |
| hold, global clocks, least ns | 0.359 | 0.359 | 0.358 | 0.359 |
| hold, IFCLK watch toggle ns (check) | 0.186 | 0.149 | 0.156 | 0.214 |
| largest crossing ns (bound) | 5.09 (10) | 4.95 (10) | 4.09 (10) | 3.94 (10) |
| SDRAM write route ns (3.0) | 2.057 | 2.008 | 2.024 | 1.978 |
| `FIFOADR1` route ns (2.5) | 1.106 | 1.106 | 1.317 | 1.106 |
| I/O registers moved beside their pads | 55 | 55 | 60 | 49 |
| cells moved aside by the floorplan | 0 | 0 | 0 | 0 |
| router s | 2,436 | 2,156 | 1,407 | 1,996 |

Every seed meets every clock's setup and hold, every crossing and every
I/O route, and the slew check passes on all four configurations (82
outputs as their budgets assume). The IFCLK watch's toggle register,
which seed 202 of the layout of 5668e65 failed in the hold check for want
of common-path credit, gives 0.149 to 0.214 ns here; the check is
unchanged (README, known issue 19). The slowest `clk_core` path, on seed
202, runs inside camera 0's track table (7.65 ns logic, 9.55 ns routing).

Against the layout of 5668e65, `clk_core` spans 58.15 to 61.04 MHz
(before 58.90 to 62.16) and `clk_sdram` 115.53 to 123.40 MHz (117.81 to
123.37). The committed seed takes 68,845 of 83,640 logic cells (82 %),
41 more than at 5668e65, 28,151 flip-flops, 207 of 208 block RAMs and 61
multipliers. `make bit` routed the committed seed again (the same figures
as seed 1) and packed it with `ecppack --compress` (1,821,417 bytes).
`placement.png` is that placement.

## Full-length runs and release checks of the benches

From clean clones of 1ca1bb5, the two side by side after the layout:

`make full` (41 min): `full720`, `full_grid`, `full_stripes` and
`full_tail` at 720p, 12 lists each equal to the model; the top-level USB
bench; the whole prototype at 720p60 with the figures of 83356ee and
5668e65 unchanged:

```
| frames a second, camera 0 | 59.96 (camera 60.01), 7 frames, 6 lists at the host, 0 dropped | no frame dropped, within 1 % of the camera |
| SDRAM MB/s (READ and WRITE commands x 2 x 4 bytes) | 193.0 (100.1 read, 92.9 written; frames 1 to 6, 83.3 ms) | 280 (usable figure) |
| latency, last active line to the last list word at the pins, worst | 1.684 ms | 3.0 ms |
```

link loss by LOCK and by PCLK (1,126 tracks `LINK_LOST` 94.0 and 95.3 us
after the fault) and the full tail at 30, 9 and 0 lines of blanking (lists
at the pins within 1.637, 1.645 and 1.670 ms).

`tb/top/run_release` (53 min):

```
coverage: pass (96.7% of RTL lines, 90% needed)
netlist smoke: synthesis in 330.22 s, 1855672 KB peak: 7041 CCU2C, 207 DP16KD, 44885 LUT4, 61 MULT18X18D, 28297 TRELLIS_FF
netlist top_none: pass (4 frames, 526 s, top check: PASS, 6 lists compared)
netlist corrupted list: pass (caught: FAIL epoch 0 camera 0 list 0: 1 words differ)
netlist inverted LUT: pass (caught: simulator exit 0, 12 ERROR lines, top check: FAIL, 2 lists compared)
xcheck: pass (STAT cycles 20000 checked 19994 unknown 0 beats_sent 19993 writes 1600 reads 0 mem_errors 0)
toptb release checks: PASS
```

Coverage counts 4,756 of 4,916 lines over 50 runs, with the three new
scenarios (generic gate cell only); the camera gate testbench is not among
its runs.

CI (`.ci/run`) from a clean clone of 1ca1bb5 with an empty HOME and a bare
PATH passed in 454 s (14 runners).

## Not checked

The out-of-context runs were not repeated: the change adds one term to
the stream enable of `trk_camera`, which is not an out-of-context unit,
and every unit it contains is unchanged. The model did not change; its tests ran in
CI, its accuracy was not measured again, and the Murphi model of the
unchanged memory crossing was not run. A camera stopped while its stream never pauses was
not run in any bench (README, known issue 30).
