# Full place and route, commit 46264a2, committed seed

`make pnr` in a clean worktree of commit 46264a2: yosys `synth_ecp5 -nowidelut`
of `trk_top`, then nextpnr-ecp5 0.11.1 for the LFE5U-85F, grade 8, CABGA381,
`--placer static`, seed 1 (`flow/seed`), every clock constrained in the LPF and
no allow-fail or allow-unconstrained option. Synthesis and routing took 36
minutes together. This commit has the whole tracking path of both cameras, the
SDRAM controller and the camera receivers; the USB bridge, I2C and trace units
were wired into the top level at the next commits and are not in this run.

Every clock met its target:

| Clock | Target MHz | Achieved MHz | Slack ns |
|---|---|---|---|
| clk_core | 50.00 | 53.78 | 1.407 |
| clk_sdram | 100.00 | 116.99 | 1.452 |
| cam0_pclk | 75.00 | 156.57 | 6.946 |
| cam1_pclk | 75.00 | 160.31 | 7.095 |
| usb_ifclk | 48.00 | 606.43 | 19.184 |

`clk_sdram_out` and `osc_25m` have no register-to-register paths (the first
only drives the output DDR register of the SDRAM clock pin, the second only the
PLL input). Every clock crossing routed within the faster clock's period:

```
Crossing                           Routed ns  Bound ns  Result
cam0_pclk -> clk_core                   2.23     13.33  PASS
cam1_pclk -> clk_core                   2.19     13.33  PASS
clk_core -> cam0_pclk                   2.91     13.33  PASS
clk_core -> cam1_pclk                   2.42     13.33  PASS
clk_core -> clk_sdram                   2.32     10.00  PASS
clk_sdram -> clk_core                   1.45     10.00  PASS
timing: PASS
```

Utilisation against the device:

```
Info:           TRELLIS_IO:     120/    365    32%
Info:               DP16KD:     174/    208    83%
Info:           MULT18X18D:      60/    156    38%
Info:              EHXPLLL:       1/      4    25%
Info:           TRELLIS_FF:   23847/  83640    28%
Info:         TRELLIS_COMB:   59144/  83640    70%
Info:         TRELLIS_RAMW:     680/  10455     6%
```

The placement picture (`placement.png`, one pixel a tile) colours the largest
units: the two match engines (red and green, about 23,000 cells each with
their flip-flops), the two pyramids (yellow and blue, about 9,000 each), the
SDRAM controller (purple), the two tables (cyan and magenta, about 3,750 each)
and the rest.

What was not checked here: the three other seeds (the sweep runs on the next
design with the USB unit), hold timing beyond what nextpnr prints in its log
(it printed no hold violation), and the bitstream, which was not packed from
this run.

An earlier routing attempt on a netlist with the first version of the match
engine (23,300 cells an engine, 85 % of the device's logic) was still routing
after more than an hour with 106,000 overused wires and was stopped. The area
work on the engine (its design note) brought the design to 70 % and the route
to 36 minutes.
