# Seed sweep on the complete prototype, commit 8f00d07

`make seeds` in a clean worktree of commit 8f00d07, the first commit with the
USB bridge, the trace unit and the memory mux wired into `trk_top`. yosys
`synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 for the LFE5U-85F, grade 8,
CABGA381, `--placer static`, on the committed seed 1 and on seeds 101, 202 and
303 side by side, every clock constrained in the LPF, no allow-fail or
allow-unconstrained option. Seeds 1 and 202 took about 53 minutes from the
start of synthesis.

| Seed | clk_core (50) | clk_sdram (100) | cam0_pclk (75) | cam1_pclk (75) | usb_ifclk (48) | Result |
|---|---|---|---|---|---|---|
| 1 (committed) | 56.36 | 110.94 | 166.69 | 151.95 | 76.46 | PASS |
| 101 | 52.08 | 117.21 | 171.44 | 158.35 | 88.96 | PASS |
| 202 | 47.99 | 112.87 | 167.93 | 183.76 | 81.18 | FAIL, clk_core short by 0.84 ns |
| 303 | 53.25 | 112.63 | 163.27 | 164.02 | 77.66 | PASS |

All figures are MHz, target in brackets. The committed seed and two of the
three others meet every clock; the whole sweep took 83 minutes, seed 303
routing longest. `flow/seeds.sh` summed it up as:

```
seeds: committed seed 1 meets timing, 2 of 3 others meet it
``` Every crossing routed within the faster clock's period on seed 1:

```
Crossing                           Routed ns  Bound ns  Result
cam0_pclk -> clk_core                   2.29     13.33  PASS
cam1_pclk -> clk_core                   2.33     13.33  PASS
clk_core -> cam0_pclk                   1.78     13.33  PASS
clk_core -> cam1_pclk                   1.48     13.33  PASS
clk_core -> clk_sdram                   2.50     10.00  PASS
clk_core -> usb_ifclk                   1.97     20.00  PASS
clk_sdram -> clk_core                   1.50     10.00  PASS
usb_ifclk -> clk_core                   1.80     20.00  PASS
timing: PASS
```

Utilisation on seed 1:

```
Info:           TRELLIS_IO:     120/    365    32%
Info:               DP16KD:     185/    208    88%
Info:           MULT18X18D:      61/    156    39%
Info:              EHXPLLL:       1/      4    25%
Info:           TRELLIS_FF:   26642/  83640    31%
Info:         TRELLIS_COMB:   64480/  83640    77%
Info:         TRELLIS_RAMW:     684/  10455     6%
```

`ecppack --compress` packed seed 1's routed design into a 1.7 MB bitstream
(not committed).

The critical `clk_core` path differs between seeds. On seed 1 it runs from a
level-1 band RAM into the pyramid's level-2 filter (17.7 ns). On seeds 101
and 202 it runs from the pyramid's candidate RAM through the table's seed
selection into the write enable of the slot RAM, 19.2 and 20.8 ns, and on
seed 202 that is 0.84 ns too long. A register between the candidate read and
the seed selection would remove this path; it is listed in the README's known
issues.

Against the run at 46264a2 (`runs/pnr_46264a2`), the USB unit, trace and mux
add 5,336 logic cells and 11 EBR, and the core clock on seed 1 went from 53.78
to 56.36 MHz with a different critical path. The SDRAM clock-out phase was
180 degrees in this commit; it is 232 degrees from commit 42aa69e on, which
nextpnr does not time.

`placement.png` shows seed 1 (one pixel a tile): the two engines in red and
green, the two pyramids in yellow and blue, the tables in purple and cyan, the
USB unit in magenta and the SDRAM controller in lime.
