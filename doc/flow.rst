Build flow
==========

The prototype is built with the open ECP5 tools: yosys for synthesis,
nextpnr-ecp5 for placement and routing, and ecppack for the bitstream. The
subsystem RTL is read with ``rtl/fpga`` in place of ``rtl/cells``, so every
generic cell becomes its FPGA version with the same name and ports (RAMs
that infer EBR or LUT RAM, a clock gate that passes the clock, the divider
as its phase). Everything the flow writes goes under ``build/shell``.

The RAM wrappers mark their arrays ``no_rw_check``. A read that collides
with a write is undefined in the generic cells, and without the attribute
yosys builds bypass logic for the collision and maps a true dual-port
1K x 16 into two EBR instead of one. On the whole design the attribute
saves 142 EBR, about 5,700 LUT4 and 6,000 flip-flops (measured without the
match engine).

All targets are run from the top of the checkout with ``make``.

============ ==================================================================
Target       What it does
============ ==================================================================
``lint``     pin list check, Verilator ``-Wall`` and Icarus ``-g2005`` over the
             generic RTL with ``trk_subsys`` as top, Verilator ``-Wall`` over the
             whole prototype with ``trk_top`` as top
``test``     every ``tb/*/run`` and the model tests (``tests/model``)
``synth``    yosys ``synth_ecp5 -nowidelut`` of ``trk_top``
``pack``     nextpnr ``--pack-only`` on the netlist, with the LPF
``pnr``      full place and route on the committed seed, then the timing
             check and the placement picture
``seeds``    place and route on the committed seed and seeds 101, 202 and
             303 side by side, all four reported
``bit``      ``ecppack`` of the routed design
``ooc``      out-of-context synthesis and routing of each unit in
             ``flow/ooc.list`` at its frequency
``model``    the Murphi models (``formal/murphi/run``)
``full``     full-length Verilator runs (``tb/top/run_full``) and the
             top-level USB bench (``tb/top/run_usb``)
``mutation`` the clock targets of the LPF, then the planted faults of
             ``tests/mutations.csv`` (``tools/mutation.py``), each of which
             its check must catch
``accuracy`` the model's accuracy measurement on the full-size sequences
``ci``       ``lint``, ``test``, ``mutation``, ``synth`` and ``pack``
``results``  every result from committed files: ``ci``, ``seeds``, ``bit``,
             ``ooc``, ``model``, ``full`` and ``accuracy``
============ ==================================================================

``.ci/run`` is what CI calls. It checks that the tools are installed, installs
pytest if it is missing, and runs ``make ci``. The testbenches run side by
side. The CI run aims at twenty
minutes, most of it spent in the testbenches and in synthesis. Place and
route, the seed sweep, the bitstream and the full-length runs are kept out of
CI.

Tests
-----

``flow/tests.list`` names the runners that the project must have. ``make
test`` runs every runner in that list and every other ``tb/*/run`` it finds,
and a runner in the list that is missing or not executable counts as a
failure. Each runner must exit with a non-zero code on any failure. Logs go
to ``build/shell/test``.

Stages
------

``flow/stage.py`` wraps the slow stages (synthesis, packing, place and route,
bitstream). A stage is skipped when a stamp under ``build/shell/stamps``
holds the same SHA-256 over the content of its input files, its command line
and the version lines of yosys, nextpnr and ecppack, and its outputs exist.
File dates play no part, so touching a file redoes nothing, while any change
of content, of an option or of a tool does. A failed stage removes its stamp.
A stage holds a lock while it runs, so two makes started together do not
write the same outputs, and the second finds the stage up to date.

Place and route
---------------

nextpnr runs with ``--85k --package CABGA381 --speed 8``, the static placer,
the seed in ``flow/seed`` and the LPF ``constraints/trk_top.lpf``. No
``--timing-allow-fail`` and no ``--lpf-allow-unconstrained`` are used, so an
unplaced port or an I/O without a pin stops the run. On a netlist of about
60,000 LUTs a run with the default router takes well over an hour, which is
why place and route stay out of CI.

Every clock has a ``FREQUENCY`` line in the LPF. The pin lines and the
frequency lines are written by ``flow/pins.py`` from ``flow/pins.csv`` (pin
and bank plan).

============= ========= ============================================
Clock         MHz       Source
============= ========= ============================================
osc_25m       25        board oscillator, PLL input
clk_core      50        PLL ``CLKOS2``
clk_sdram     100       PLL ``CLKOP``, also the PLL feedback
clk_sdram_out 100       PLL ``CLKOS``, 180 degrees after ``clk_sdram``
cam0_pclk     75        camera 0 deserializer
cam1_pclk     75        camera 1 deserializer
usb_ifclk     48        USB bridge
============= ========= ============================================

The PLL runs its VCO at 600 MHz (25 MHz x 4 x 6). The pixel clocks are
constrained at 75 MHz, a little above the 74.25 MHz nominal, to cover the
deserializer's frequency offset.

``flow/timing_check.py`` reads the JSON report and the log of nextpnr and
fails unless every LPF clock reaches its target. It prints a table of
achieved against target frequency. Two clocks have no register-to-register
paths and are listed as such: ``osc_25m`` feeds only the PLL, and
``clk_sdram_out`` feeds only the output DDR register of the SDRAM clock. A
clock in the report without a ``FREQUENCY`` line, a clock missing from the
report, a line of the LPF that it cannot parse, a hold violation in the log,
or a log without a routed timing report is a failure. nextpnr cannot
constrain the crossings between clocks, so the script also takes the routed
delay of each crossing from the log and fails any that is longer than the
period of the faster of its two clocks.

``flow/place_png.py`` draws the placement from the routed netlist as a PNG,
one colour per unit, and prints the legend.

Out of context
--------------

``flow/ooc.sh UNIT MHZ`` synthesizes one unit as top and routes it with
``--out-of-context --freq MHZ``. It fails when any clock of the unit misses
the target. The subsystem units are run at 67 MHz, a third above their
50 MHz, because the full device adds routing that the unit alone does not
see.
