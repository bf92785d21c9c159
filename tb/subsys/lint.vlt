`verilator_config
// gen_clkdiv compares its 1-bit count with an integer at DIV = 2, a width note only
lint_off -rule WIDTHEXPAND -file "*gen_clkdiv.v"
// The latch of the integrated clock gate is the intended design
lint_off -rule LATCH -file "*gen_clkgate.v"
