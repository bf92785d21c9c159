# The 1,126-track design at commit 83356ee

Commit 83356ee holds the RTL, the model and the benches of the 1,126-track
change: the 85-row level-0 band, the admission limit of 19, the second
seeding round, the fixes of the interface departures and the path-cost
gate. We cloned it into a fresh folder and ran, on 2026-12-21, first CI,
then `make full`, `make ooc` and `make seeds` side by side, all at a low
priority beside other work on the machine (load 7 to 20 on 15 cores).
Release 1.1 is not made by these runs; they show where the design stands.

## CI

`.ci/run` with an empty HOME and a bare PATH (`env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME= .ci/run`): PASS in 16 min 10 s.

```
tests passed: 13, failed: 0
mutation: every one of 3 mutants caught
stage pack: done
```

The thirteen runners include the new OpenSTA check (`flow/sta/run`, 600 s at
that load), the subsystem bench with its 23 scenarios (574 s) and the
top-level USB bench with `latency_not_found` (965 s).

The same from clean clones of the later commits 6e343ef and a89fa26 (the
floorplan move of the `FIFOADR1` register, documents, and the deserializer
model's blanking plusarg): PASS in 14 min 45 s and 12 min 49 s.

## Full-length runs (`make full`)

Subsystem bench at 1280 x 720 against the model, six frames on both
cameras (`tb/top/run_full`):

| Scenario | Lists equal | Tracks | Engine cycles, max (over 320) | List latency, max | Memory |
|---|---|---|---|---|---|
| `full720` | 12 of 12 | up to 1,126 | 293 (0) | 0.786 ms | 160.0 MB/s |
| `full_grid` | 12 of 12 | 1,126 on every list | 292 (0) | 0.831 ms | 162.1 MB/s |
| `full_stripes` | 12 of 12 | 59 keys at 19 | 391 and 442 (44 and 50) | 0.843 ms | 159.7 MB/s |
| `full_tail` | 12 of 12 | keys 1-4 and 84-88 at 19 | 396 and 400 (52 and 43) | 0.909 ms | 162.2 MB/s |

Every run reported 0 memory rule errors, `OVERWRITES` 0 and 60.0 frames a
second on both cameras.

The whole prototype through the SDRAM controller, the deserializer models
with drifting pixel clocks and the FX2 host at 20 MB/s
(`tb/top/run_full_top`, seven frames of the `full720` images, 1,216 s of
simulation): every list at the host and in SDRAM and all six preview frames
equal to the model.

| Figure | Result | Limit |
|---|---|---|
| frames a second, camera 0 | 59.96 (camera 60.01), 0 dropped | no frame dropped |
| frames a second, camera 1 | 59.96 (camera 59.99), 0 dropped | no frame dropped |
| SDRAM MB/s | 193.0 (100.1 read, 92.9 written) | 280 (usable figure) |
| USB MB/s at the pins and at the host | 15.16 and 15.16 | 20 (assumed host rate) |
| latency, last active line to the last list word at the pins, worst | 1.684 ms | 3.0 ms |

The top-level USB bench (`tb/top/run_usb`, eleven runs, the pin corners and
the IFCLK rate runs) passed as well.

Link loss at 720p (`tb/top/run_full_loss`, eight frames, camera 1's fault in
the middle of the deserializer's frame 3):

| Fault | Tracks at the loss, camera 0 and 1 | Lost list | Flush after the fault | Rejoin | Lists compared |
|---|---|---|---|---|---|
| `lock` (LOCK low for 5 us) | 1,126 and 1,126 | 1,126 of 1,126 `LINK_LOST` | 94.0 us | next frame start (deserializer frame 4) | 14, all equal |
| `pclk` (PCLK stopped for 200 us) | 1,126 and 1,126 | 1,126 of 1,126 `LINK_LOST` | 95.3 us | next frame start | 14, all equal |

The check's self-test failed, as it must, on three corrupted copies of the
`lock` log.

## Out of context (`make ooc`)

Every unit meets its target a third above its clocks, and the table now
converges with the static placer (it fell back to the heap placer at
release 1.0).

| Unit | Clock | Target MHz | MHz |
|---|---|---|---|
| `trk_engine` | `clk` | 67 | 80.79 |
| `trk_pyramid` | `clk` | 67 | 85.71 |
| `trk_table` | `clk` | 67 | 69.88 |
| `trk_sdram_top` | `clk_core` / `clk_sdram` | 67 / 133 | 110.85 / 151.35 |
| `trk_usb` | `clk` / `ifclk` | 67 / 64 | 112.08 / 172.95 |
| `trk_camrx` | `clk` / `pclk` | 67 / 100 | 181.55 / 226.19 |
| `trk_mem_arb` | `clk` | 67 | 137.40 |
| `trk_regs` | `clk` | 67 | 176.49 |
| `trk_trace` | `clk` | 67 | 157.04 |
| `trk_axi_mux` | `clk` | 67 | 241.31 |

The table keeps the least margin, 0.62 ns of its 14.93 ns period.

## Synthesis

`synth_ecp5 -nowidelut` of `trk_top`: 44,903 LUT4, 7,044 CCU2C, 28,252
flip-flops, 207 DP16KD of 208, 61 MULT18X18D.

## Place and route (`make seeds`)

The committed seed and seeds 101, 202 and 303, side by side, with the
floorplan of release 1.0 (`flow/seeds.sh`, then the timing, hold and I/O
route checks). Every seed meets every clock, setup and hold, and every SDRAM
write route, but every seed fails the new `FIFOADR1` route check, so
`make seeds` fails:

```
seeds: committed seed 1 misses timing, 0 of 3 others meet it
```

| Figure | seed 1 (committed) | 101 | 202 | 303 |
|---|---|---|---|---|
| `clk_core` MHz (50) | 60.40 | 63.06 | 60.13 | 63.90 |
| `clk_sdram` MHz (100) | 115.82 | 114.34 | 116.88 | 117.22 |
| `clk_usb` MHz (48) | 68.32 | 71.92 | 70.67 | 70.81 |
| `clk_capture` MHz (100) | 360.62 | 324.68 | 362.84 | 362.32 |
| `cam0_pclk` / `cam1_pclk` MHz (75) | 171.94 / 163.43 | 142.86 / 159.77 | 169.81 / 163.16 | 183.42 / 192.05 |
| hold, global clocks, least ns | 0.359 | 0.359 | 0.359 | 0.359 |
| hold, IFCLK watch toggle ns | 0.277 | 0.192 | 0.349 | 0.242 |
| SDRAM write route ns (3.0) | 2.047 | 1.833 | 1.892 | 2.070 |
| `FIFOADR1` route ns (2.5) | 2.873 FAIL | 3.283 FAIL | 2.887 FAIL | 3.216 FAIL |
| router s | 4,295 | 3,875 | 3,553 | 3,872 |

Every crossing's routed delay stays within its bound, the largest 6.01 ns
against 20 (`clk_core` to `clk_usb`, seed 1) and 5.75 ns against 10
(`clk_core` to `clk_sdram`). Seed 1 takes 68,715 of 83,640 logic cells
(82 %, against 66,671 at release 1.0), 28,127 flip-flops, 207 of 208 block
RAMs and 61 multipliers. The router took 59 to 72 minutes a seed at this
load, against 27 to 44 minutes at release 1.0, with the block RAM columns
full.

The `FIFOADR1` register sat 40 tiles from its pad on seed 1 (X18/Y55 against
X18/Y95). At release 1.0 it happened to land near the pad (1.11 to 1.40 ns),
and the check that reads this route from the routed design is new since
then. Its pin budget assumed 2.5 ns and leaves 0.16 ns at the worst corner,
so at 2.87 to 3.28 ns the single-cycle setup of `FIFOADR1` at the bridge
would be missed at the far end of the assumed ranges. The fix moves this
register beside its pad after placement, as the SDRAM write registers are
(`flow/floorplan.py`); its run is below when it has finished.

`placement.png` is seed 1's placement.
