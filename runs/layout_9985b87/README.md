# Layout at commit 9985b87: I2C bus clear and USB output slew

Two defects after the 1,126-track runs changed the RTL and the pin
constraints, so the prototype was placed and routed again and the sign-off
checks of the release were repeated on the new layout. The RTL is that of
commit ca915d0 (`trk_i2c` with the bus clear and the bus released between
commands), the LPF that of f2de7c6 (`SLEWRATE=FAST` on the USB outputs),
the floorplan script that of 9985b87 and the benches those of 6045f76.
All runs were made on 2026-12-22 and 23. The layout is a full place and
route from the netlist; no ECO or patch was applied.

## Pin check

`flow/pins.py` now compares each output's slew with the one its budget
assumes. On the pin list before f2de7c6:

```
FAIL line 102 (usb_fd[0]): output slew SLOW (default), but the usb budget assumes FAST
...
FAIL line 121 (usb_fifoadr1): output slew SLOW (default), but the usb budget assumes FAST
FAIL line 122 (usb_pktend_n): output slew SLOW (default), but the usb budget assumes FAST
pins: FAIL, 21 errors
```

On the present list it passes, and `tests/cases/pins/run` (CI) sees five
lists with one wrong slew each fail. In the committed seed's routed
configuration 71 PIOs have `SLEWRATE FAST` (50 SDRAM and 21 USB pins) and
none has any other slew setting written. The five bank 8 strobes were
checked pad by pad: T3 (`FIFOADR1`, tile R95C18 PIOA), R1 and T1 (R95C4
PIOA, R95C5 PIOB), U1 and V1 (R95C6 PIOA, R95C7 PIOB).

`flow/slew_check.py`, added after these runs, reads each output's slew
from the routed configuration. Run by hand on the configurations of all
four seeds and of `make bit`, it passes on each:

```
board    SLOW  5 outputs
camera0  SLOW  3 outputs
camera1  SLOW  3 outputs
sdram    FAST  50 outputs
usb      FAST  21 outputs
slew: PASS, 82 outputs as their budgets assume
```

On a copy of the committed seed's configuration with the 21 USB slew bits
taken out, as the previous LPF left them, it fails with `usb SLOW 21
outputs` and 21 errors.

## I2C after a reset that cut a read

The top-level USB bench's `i2c_reset_cut` run against three versions of
`trk_i2c`, each in a copy of the tree with only that file changed:

Each cell gives the status and data checks of the case; the last row is
the idle-bus check over all ten commands.

| Case | Before f2de7c6 | f2de7c6 | ca915d0 |
|---|---|---|---|
| read after a cut in bit 2 (fast, camera 0) | status 1, no START seen | pass | pass |
| read after a cut in bit 0 | status 0, 0xff07 for 0x0000, no START seen, 36 pulses with SDA low | pass | pass |
| write after a cut in bit 2 | status 1, byte not taken | pass | pass |
| write after a cut in bit 0 | status 0, byte not taken | pass | pass |
| read after a cut on camera 1, standard mode | status 1 | pass | pass |
| SDA held for good | status 0 after 48 pulses | status 1 after 9 | status 1 after 9 |
| SDA held at the repeated START for 3 pulses | status 1, conditions SP | pass (SSPSP) | pass (SSPSP) |
| SDA held at the repeated START for good | status 0, 29 pulses | status 1 | status 1 |
| SCL and SDA released between commands | fails | fails on all 10 commands | pass |

The exact case of the defect report (status 0 and 0xff1f after the cut in
bit 2) did not come out of the old RTL with this slave model: releasing SCL
at the reset gives the model one more edge, and the old master then got a
NACK. The cut in bit 0 gives the status-0 answers with wrong data and a
lost write. The `commands` run fails with the RTL of f2de7c6 on every I2C
command (SCL held low after the STOP).

## CI and coverage

`.ci/run` from a clean clone of 6045f76 with an empty HOME and a bare PATH:
PASS in 485 s, 14 runners (the top-level USB bench 481 s with
`i2c_reset_cut`, the new pin check 0 s), three planted faults caught,
synthesis and packing. `tb/top/coverage` in the same clone with six jobs:
96.7 % of 4,909 lines over 44 runs (588 s), `trk_i2c` 95.1 %; the
uncovered lines of `trk_i2c` are the 21 ms SCL timeout and the default
branch of its phase case.

## Place and route (`make seeds`, `make bit`)

The first attempt, at ca915d0 with the floorplan script of 3b4ea2a, stopped
on three seeds after placement:

```
FloorplanError: no free slice for sdram_io.data[9].off_reg within 12 tiles of its pads    (seeds 1, 101)
FloorplanError: no free slice for sdram_io.data[30].out_q_TRELLIS_FF_Q within 12 tiles of its pads    (seed 202)
```

Every flip-flop of a logic tile must share one clock and one set/reset net
(nextpnr's tile check), and no tile within 12 tiles of the pads was left
free of other nets. The script of 9985b87 clears the nearest tile whose
flip-flops can move; on the saved placements of seeds 1 and 202 it moved
one flip-flop with its LUT aside for each, and the runs below were started
again from the netlist.

Every seed meets every clock, setup and hold, and every I/O route:

```
seeds: committed seed 1 meets timing, 3 of 3 others meet it
```

| Figure | seed 1 (committed) | 101 | 202 | 303 |
|---|---|---|---|---|
| `clk_core` MHz (50) | 59.50 | 59.26 | 61.23 | 62.80 |
| `clk_sdram` MHz (100) | 118.33 | 118.06 | 102.72 | 108.24 |
| `clk_usb` MHz (48) | 60.77 | 64.90 | 68.38 | 76.09 |
| `clk_capture` MHz (100) | 355.87 | 348.92 | 338.52 | 373.41 |
| `cam0_pclk` / `cam1_pclk` MHz (75) | 190.44 / 182.38 | 168.10 / 155.64 | 157.21 / 164.04 | 169.52 / 165.15 |
| hold, global clocks, least ns | 0.358 | 0.358 | 0.359 | 0.263 |
| hold, IFCLK watch toggle ns | 0.277 | 0.217 | 0.329 | 0.257 |
| SDRAM write route ns (3.0) | 1.928 | 1.863 | 2.009 | 1.973 |
| `FIFOADR1` route ns (2.5) | 1.106 | 1.198 | 1.106 | 1.106 |
| cells moved aside by the floorplan | 2 | 2 | 2 | 0 |
| router s | 2,014 | 2,734 | 1,651 | 1,930 |

Each move in the row "cells moved aside" is one flip-flop with the LUT on
its DI input, taken 1 to 4 tiles out of a tile that an SDRAM write register
needed, on the same seeds as the first attempt's errors above. Seed 303
needed none.

The `FIFOADR1` register now sits beside its pad on every seed (X18/Y93
against the pad at X18/Y95), where it took 2.87 to 3.28 ns at 83356ee.

Every crossing's routed delay stays within its bound on every seed, the
largest 6.28 ns against 10 (`clk_core` to `clk_sdram`, seed 101) and 5.86 ns
against 20 (`clk_core` to `clk_usb`, seed 101). The committed seed takes 68,826 of 83,640 logic
cells (82 %, against 68,715 at 83356ee), 28,143 flip-flops, 207 of 208
block RAMs and 61 multipliers. `make bit` routed the committed seed again
(the same result as seed 1) and packed it with `ecppack --compress`
(1,818,895 bytes).

`clk_sdram` keeps 0.27 ns on seed 202 (102.72 MHz): its critical path runs
from `sdram.ctrl` initialisation state through ten LUT levels to the CE of
the address registers, spread over 35 rows beside the pads. On 83356ee the
four seeds gave 114 to 117 MHz.

`placement.png` is the committed seed's placement.

## Full-length runs and release checks of the benches

From clean clones of 6037f7f, side by side on 2026-12-23 (load 2 to 24):

`make full` (2,666 s): `full720`, `full_grid`, `full_stripes` and
`full_tail` at 720p, 12 lists each equal to the model; the top-level USB
bench; the whole prototype at 720p60 (`tb/top/run_full_top`, 655 s of
simulation) with the figures of 83356ee unchanged:

```
| frames a second, camera 0 | 59.96 (camera 60.01), 7 frames, 6 lists at the host, 0 dropped |
| SDRAM MB/s (READ and WRITE commands x 2 x 4 bytes) | 193.0 (100.1 read, 92.9 written; frames 1 to 6, 83.3 ms) |
| latency, last active line to the last list word at the pins, worst | 1.684 ms | 3.0 ms |
```

link loss (`lock` 94.0 us and `pclk` 95.3 us to the 1,126-track
`LINK_LOST` list, 14 lists equal each) and the full tail at 30, 9 and 0
lines of blanking (guard silent, lists at the pins within 1.637, 1.645 and
1.670 ms).

`tb/top/run_release` (3,542 s):

```
coverage: pass (96.7% of RTL lines, 90% needed)
netlist smoke: synthesis in 380.90 s, 1804820 KB peak: 7040 CCU2C, 207 DP16KD, 44836 LUT4, 61 MULT18X18D, 28289 TRELLIS_FF
netlist top_none: pass (4 frames, 561 s, top check: PASS, 6 lists compared)
netlist corrupted list: pass (caught: FAIL epoch 0 camera 0 list 0: 1 words differ)
netlist inverted LUT: pass (caught: simulator exit 0, 12 ERROR lines, top check: FAIL, 2 lists compared)
xcheck: pass (STAT cycles 20000 checked 19994 unknown 0 beats_sent 19993 writes 1600 reads 0 mem_errors 0)
toptb release checks: PASS
```

CI from a clean clone of 6037f7f passed beside these in 590 s, and from
97d5e3b in 450 s.

## Not repeated on this layout

The out-of-context runs of the units other than `trk_usb`, none of which
contains `trk_i2c`, the model's accuracy and the Murphi model, which do not
depend on the RTL. Their figures stand from 83356ee
(`runs/tracks1126_83356ee`) and release 1.0.

## Out of context, `trk_usb`

`flow/ooc.sh trk_usb clk=67 ifclk=64` at ca915d0 (static placer, committed
seed): `clk` 112.73 MHz and `ifclk` 157.55 MHz against 67 and 64, PASS
(112.08 and 172.95 MHz at 83356ee). The other units do not contain
`trk_i2c` and were not run again.
