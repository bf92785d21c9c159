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
``pnr``      full place and route on the committed seed with the floorplan,
             then the timing, hold and I/O route checks and the
             placement picture
``seeds``    place and route on the committed seed and seeds 101, 202 and
             303 side by side, all four reported with setup, hold and SDRAM
             write route
``bit``      ``ecppack`` of the routed design
``ooc``      out-of-context synthesis and routing of each unit in
             ``flow/ooc.list`` at its clocks' targets
``model``    the Murphi models (``formal/murphi/run``)
``sta``      OpenSTA check of ``constraints/trk_subsys.sdc`` on a yosys netlist
             of ``trk_subsys`` over a check-only cell library (``flow/sta/run``,
             also a CI runner)
``full``     full-length Verilator runs (``tb/top/run_full``,
             ``run_full_top``, ``run_full_loss`` and ``run_full_tail``) and
             the top-level USB bench (``tb/top/run_usb``)
``mutation`` the clock targets of the LPF, then the planted faults of
             ``tests/mutations.csv`` (``tools/mutation.py``), each of which
             its check must catch
``accuracy`` the model's accuracy measurement on the full-size sequences
``ci``       ``lint``, ``test``, ``mutation``, ``synth`` and ``pack``
``results``  every result from committed files: ``ci``, ``seeds``, ``bit``,
             ``ooc``, ``model``, ``full`` and ``accuracy``, then the
             release checks of the benches (``tb/top/run_release``: line
             coverage, the netlist smoke test and the four-state run)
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

``flow/floorplan.py`` is given to nextpnr before placement and before
routing. It constrains each camera's units to its half of the device and
its pyramid with band levels 1 to 3 to a box beside the camera pins, and
moves the SDRAM write and enable registers beside their pins (floorplan
document). After the hold check, ``make pnr`` and every seed of ``make
seeds`` run ``flow/io_route_check.py OUT/routed.sdf OUT/routed.json``,
which fails a run in which one of these registers reaches its pad in more
than the 3.0 ns of the SDRAM write budget, or the ``FIFOADR1`` register in
more than the 2.5 ns that the USB pin budget assumes;
``tests/cases/io_route/run`` is its self-test. ``flow/floorplan_report.py`` prints each unit's boxes and
block RAM sites.

Every clock has a ``FREQUENCY`` line in the LPF. The pin lines and the
frequency lines are written by ``flow/pins.py`` from ``flow/pins.csv`` (pin
and bank plan), which also fails an output whose slew differs from the one
its budget assumes. After routing, ``make pnr`` and every seed of ``make
seeds`` run ``flow/slew_check.py OUT/trk_top.config``, which reads each
output's slew from the routed configuration (the PIC tile that holds its
slew bit must also set the PIO up, or the check fails) and compares it with
the same budgets. ``tests/cases/pins/run`` is the self-test of both in CI:
the committed list and a configuration excerpt pass, and five lists and
four excerpts with one wrong or unreadable slew fail.

============= ========= ============================================
Clock         MHz       Source
============= ========= ============================================
osc_25m       25        board oscillator, system PLL input
clk_core      50        system PLL ``CLKOS2``
clk_sdram     100       system PLL ``CLKOP``, also its feedback
clk_sdram_out 100       system PLL ``CLKOS``, 240 degrees after
                        ``clk_sdram``
clk_capture   100       capture PLL ``CLKOS``
cam0_pclk     75        camera 0 deserializer
cam1_pclk     75        camera 1 deserializer
usb_ifclk     48        USB bridge, USB PLL input and IFCLK watch
clk_usb       48        USB PLL ``CLKOS``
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

Hold
----

nextpnr checks hold, but it prints only the violations it finds and never a
clock's worst hold slack, so a log without hold warnings gives no figure.
``flow/hold_check.py`` works the figure out from the routed design.
``flow/pnr.sh`` has nextpnr write an SDF of the routed design next to the
routed JSON, and every full place and route (``make pnr``, each seed of
``make seeds``) runs::

    python3 flow/hold_check.py OUT/routed.sdf OUT/routed.json constraints/trk_top.lpf

``make seeds`` keeps each seed's report in ``build/shell/seeds/SEED.hold`` and
prints its clock table. On the whole design the check takes about 25 s and
0.8 GB.

The SDF holds every routed connection (``INTERCONNECT``, driver pin to sink
pin), every arc through a cell (``IOPATH``) and the hold requirement of every
register input (the second triple of ``SETUPHOLD``), each as min, typ and max
in ps. The script streams it into a graph with one node per cell pin. An
``IOPATH`` from a register's clock pin is a clock-to-output arc and starts a
path. A clock pin is one that a ``SETUPHOLD`` of the cell names, or the clock
of a flip-flop, block RAM, LUT RAM, multiplier or I/O register. Every other
``IOPATH`` is combinational, and every input with a ``SETUPHOLD`` is an end.

Each LPF clock starts at the driver of its net in the routed JSON. That is the
PLL output for a ``FREQUENCY NET`` and the pad's input buffer for a
``FREQUENCY PORT``. From there its arrival, min and max, is traced through the
routing and the combinational cells of the clock network (``DCCA``, LUTs) to
the register clock pins. For every end and every register that launches into
it we take::

    slack = offset + launch clock (min) + clock to output (min) + data path (min)
            - capture clock (max) - hold (max) + common path credit

The offset is the time from the launch edge back to the last capture edge at or
before it, the least over the common period of the two clocks. It is 0 between
like edges of one clock and half a period between opposite edges. Outputs of
one PLL are related, with their edges placed by ``CPHASE + FPHASE/8`` VCO
periods, so paths between ``clk_core`` and ``clk_sdram`` are checked like
paths within one clock (offset 0, since both outputs have ``CPHASE`` 2). The
common path credit gives back the max-min spread of the clock path that both
registers share, because one edge cannot be early and late at the same time
on one wire. On the global network it is 0, since nextpnr gives the global
routing no delay and a fixed delay from the PLL or the pad into the ``DCCA``
(0.15 and 0.25 ns, min equal to max).

The report has a line per clock (ends, ends with a timed launch, worst slack),
the worst slack of every launch and capture pair, the worst path into each
clock with its clock paths, and the crossings between unrelated clocks. The
check fails on

- a negative slack,
- a line of the SDF or the LPF that it cannot parse, or an SDF that ends
  inside a group,
- an SDF and a JSON whose cell names differ, so not from one run,
- a clock without ends, unless its network ends only at PLL inputs
  (``osc_25m``),
- a register or a check that no LPF clock reaches, or a clock that reaches a
  register's data input,
- paths between unrelated clocks that are not a crossing of the clock and
  reset plan. The list is ``ASYNC_CROSSINGS`` in the script and must follow
  the plan.

Paths between unrelated clocks (the pixel clocks, ``usb_ifclk`` and
``clk_capture`` against the PLL clocks) are reported with their least margin
and count, but they are not hold checks. They end in synchronizers or in the
read ring, and their routed delay is bounded by ``flow/timing_check.py``.

The check assumes that the min and max of each triple bound the delay at the
speed grade, since nextpnr has a single timing model per grade, and that every
clock has a 50% duty cycle. A clock path is taken as non-inverting, because
the SDF does not say whether a LUT in a clock path inverts. Three things are
outside it. nextpnr's SDF has no arc from the write clock of a LUT RAM to its
read output, so a path through the RAM contents is not timed. The delay of
the pad buffers is not in the SDF, so paths from pads to input registers and
from output registers to pads belong to the interface budgets. nextpnr gives
the asynchronous reset inputs (``LSR``) a hold of 0, so the removal time of a
reset is not checked here.

nextpnr's own hold check differs in three ways, and we do not take its silence
as a pass. It counts only the last routing hop of a clock net as clock delay.
For a clock derived through logic it adds the cells' delays without their
routing, and with the sign that helps hold. And it relates two clocks only
when they have a common driver net, which two PLL outputs do not have, so it
checks no hold between ``clk_core`` and ``clk_sdram`` at all.
``tests/cases/hold/run`` shows the differences. In ``hold_chain`` the capture
clock goes through eight LUTs. The script finds about -3.8 ns there, and
nextpnr reports nothing. In ``hold_skew`` the clock is left in general
routing, and both find the same worst path. With ``--max-routes``, which takes
every routing delay at its max as nextpnr does, the script gives nextpnr's
figure (-0.067 against -0.07 ns). The same runner checks the bad inputs, the
common path credit and the edge offsets, and takes about 15 s.

Out of context
--------------

``flow/ooc.sh UNIT CLOCK=MHZ ...`` synthesizes one unit as top and routes
it with ``--out-of-context``, with one target a clock set through a pre-pack
script, and judges each clock against its own target. The targets are a
third above the clocks (67 MHz for the 50 MHz core clock, 133 for the SDRAM
clock, 100 for the pixel clocks, 64 for IFCLK), because the full device adds
routing that the unit alone does not see. The static placer is stopped after
20 minutes and the unit is placed again with the heap placer, and both are
logged; a heap run that also times out fails. ``make ooc`` runs four units
side by side.
