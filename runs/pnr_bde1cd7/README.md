# Full place and route, commit bde1cd7, committed seed

`make pnr` in a clean worktree of commit bde1cd7: the complete prototype with
the admission limit at 15 and the SDRAM clock out at 232 degrees. yosys
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 for the LFE5U-85F, grade 8,
CABGA381, `--placer static`, seed 1, every clock constrained, no allow-fail or
allow-unconstrained option. Synthesis and routing took 43 minutes together.

```
clk_core              50.00         55.06     1.838  PASS
clk_sdram            100.00        117.67     1.502  PASS
cam0_pclk             75.00        165.59     7.294  PASS
cam1_pclk             75.00        163.93     7.233  PASS
usb_ifclk             48.00         79.99     8.332  PASS
cam0_pclk -> clk_core                   2.17     13.33  PASS
cam1_pclk -> clk_core                   2.36     13.33  PASS
clk_core -> cam0_pclk                   2.09     13.33  PASS
clk_core -> cam1_pclk                   1.85     13.33  PASS
clk_core -> clk_sdram                   2.07     10.00  PASS
clk_core -> usb_ifclk                   1.85     20.00  PASS
clk_sdram -> clk_core                   1.65     10.00  PASS
usb_ifclk -> clk_core                   1.76     20.00  PASS
timing: PASS
```

`clk_sdram_out` and `osc_25m` have no register-to-register paths.

```
Info:           TRELLIS_IO:     120/    365    32%
Info:               DP16KD:     185/    208    88%
Info:           MULT18X18D:      61/    156    39%
Info:              EHXPLLL:       1/      4    25%
Info:           TRELLIS_FF:   26632/  83640    31%
Info:         TRELLIS_COMB:   64400/  83640    76%
```

Only the committed seed was run at this commit; the sweep over four seeds is
the one at 8f00d07 (`runs/pnr_8f00d07`). The bitstream was not packed from
this run.
