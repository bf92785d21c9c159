Floorplan
=========

The prototype fills 79 % of the logic cells and 185 of the 208 block RAMs
of the LFE5U-85F, and the two cameras have the same units, so where the
placer puts them decides most of the core clock's margin. ``flow/pnr.sh``
gives nextpnr ``flow/floorplan.py`` twice: before placement
(``--pre-place``), where it sets the region constraints, and before routing
(``--pre-route``), where it moves the SDRAM write registers and the
``FIFOADR1`` register beside their pins. This document describes the device
as the placer sees it, where each unit sits, and what the constraints do.
Its figures are those of release 1.0 unless a paragraph names the
1,126-track design.

Device
------

nextpnr addresses the device as a grid of 127 by 96 tiles, X0 to X126 from
left to right and Y0 to Y95 from top to bottom. Logic tiles fill columns X2
to X124 and rows Y2 to Y93. Each holds four slices, that is eight LUT4 and
eight flip-flops. Seven rows across the whole width hold the hard blocks
instead:

============================ ====================== =================
Rows                         Blocks                 Sites
============================ ====================== =================
Y10, Y34, Y58                multipliers            52 a row, 156
Y22, Y46, Y70, Y82           block RAM (``DP16KD``) 52 a row, 208
============================ ====================== =================

Block RAM and multipliers therefore come in rows, not columns. A unit with
many block RAMs spreads along a row, about 2.3 columns a site, or over two
rows 12 to 24 tiles apart. The upper half of the device (Y2 to Y45) has one
block RAM row and two multiplier rows, the lower half has two block RAM rows
and one multiplier row, and Y46 lies between them.

The pins sit in the ring around the grid. The table gives the tiles of the
interfaces in the pin and bank plan of the release, as placed on its
committed seed.

============================ ======= ===================================
Interface                    Bank    Tiles
============================ ======= ===================================
camera 0 data, sync, PCLK    7       X0, Y35 to Y44
camera 0 I2C, lock, power    7       X0, Y20
camera 1 data, sync, PCLK    6       X0, Y47 to Y56
camera 1 I2C, lock, power    6       X0, Y83
SDRAM data                   2, 3    X126, Y11 to Y47 (``sdram_dq[0]``
                                     in bank 3)
SDRAM RAS, WE                2       X126, Y44
SDRAM address, bank, CAS     3       X126, Y83 to Y92
SDRAM clock, capture PLL     3       X126 and X124, Y92 to Y94
USB data                     3       X126, Y47 to Y77
USB IFCLK, USB PLL           2       X126, Y11; PLL at X125, Y4
USB strobes and flags        8       X4 to X18, Y95
oscillator, system PLL       0       X4, Y0; PLL at X1, Y4
============================ ======= ===================================

Both cameras enter on the left, in the middle rows, and the SDRAM and USB
bridge leave on the right, the SDRAM data in the upper half. IFCLK enters
on a PLL input pin of the upper right corner beside the USB PLL, and the
oscillator on that of the upper left corner beside the system PLL (clock
and reset plan). The global
clocks enter the grid from buffers at the top (X67, Y0) and on the left and
right edges (X3 and X123, Y46).

Units
-----

The packed design at commit 2d87ea6 needs the following, in nextpnr cells
(``flow/floorplan_report.py``, below). The 5,184 carry cells that nextpnr
names itself are left out. The shell's glue, the arbiter, the register
file, the trace unit and the camera and USB I/O logic are counted as other.

=============================== =============== ============= ====== ====
Unit                            LUT4            FF            EBR    MULT
=============================== =============== ============= ====== ====
engine, camera 0 / 1            15,598 / 15,731 7,366 / 7,403 2      5
pyramid, camera 0 / 1           7,301 / 6,934   2,989 / 2,940 4      24
band RAMs, camera 0 / 1         627 / 807       35 / 56       71     0
track table, camera 0 / 1       2,778 / 2,952   1,189 / 1,279 7      1
camera receiver, camera 0 / 1   290 / 318       213 / 226     1      0
SDRAM controller and bridge     1,686           920           4      0
SDRAM I/O ring                  206             332           0      0
USB bridge                      1,515           1,008         3      1
other                           4,535           1,709         8      0
=============================== =============== ============= ====== ====

The band RAMs of one camera are level 0 in 50 block RAMs (five banks of
five 1,024 x 32 parts), level 1 in 15, level 2 in 4 and level 3 in 2. The
pyramid writes and reads them on port A and the engine reads them on port
B, so the band RAMs tie a camera's pyramid to its engine. One camera needs
85 block RAMs, more than a block RAM row holds, which is why a camera's
units cannot be packed into a compact box.

Without constraints the static placer interleaves the two cameras over the
whole device (placement picture of the run at 2d87ea6). The worst
``clk_core`` paths of that run read a level-1 band RAM of one camera and run
through that camera's vertical filter carry chain to ``pyramid.l2_pixel``,
with single routes of 2.5 to 3.4 ns across 40 to 90 columns. On seed 202,
for example, camera 1's band RAM sits at X118/Y46 and its filter logic at
X15 to X32 in rows 23 and 24.

Regions
-------

The floorplan keeps the cameras apart and each pyramid near its band RAMs.
Every cell of a camera's engine, pyramid, band RAMs, track table and
receiver is constrained to that camera's half of the device, and the
pyramid together with band levels 1 to 3 to a box inside that half. The
shared units (SDRAM controller, USB bridge, arbiter, register file, trace)
are left free.

=================== ============ ========================= ===== ===== =====
Region              Tiles        Cells                     LUT4  EBR   MULT
=================== ============ ========================= ===== ===== =====
``camera0``         X2-124 Y2-55 camera 0, all units       59 %  82 %  29 %
``camera0_pyramid`` X2-90 Y8-36  camera 0 pyramid, band    44 %  66 %  32 %
                                 levels 1 to 3
``camera1``         X2-124       camera 1, all units       60 %  54 %  58 %
                    Y40-93
``camera1_pyramid`` X2-90 Y56-84 camera 1 pyramid, band    42 %  33 %  63 %
                                 levels 1 to 3
=================== ============ ========================= ===== ===== =====

The figures are the share of the region's sites that its cells take, the
box's cells counted in the half as well. They come from the table above.
A camera with its share of carry cells needs about 29,000 LUT4, 85 block
RAMs and 30 multipliers. Half of the device has 41,820 LUT4 sites, which
would be 70 % full before any shared unit is placed, so the two halves
overlap by 16 rows (Y40 to Y55) and are filled to 60 % at most. The split
runs along the rows because both cameras enter on the left, camera 0 just
above camera 1. Camera 0 gets the block RAM rows Y22 and Y46 (104 sites for
its 85), camera 1 gets Y70 and Y82 and shares Y46. Camera 0's half holds
two multiplier rows and camera 1's one, which is ample for 30 each.

The worst paths of the unconstrained run read a level-1 band RAM and go
through the vertical filter of the pyramid, so the box holds the pyramid,
whose filters read and write every band level, and the 21 block RAMs of
levels 1 to 3. Level 0 (50 block RAMs) does not fit beside it and stays in
the half. Each box sits on the left, near its camera's pins, and ends at X90
to leave the right-hand columns to the SDRAM and the USB bridge. Camera 0's
box spans block RAM row Y22 (38 sites for 25) and the multiplier rows Y10
and Y34, camera 1's spans the block RAM rows Y70 and Y82 and the multiplier
row Y58 (38 sites for 24).

The regions are assigned by hierarchical name, which synthesis does not
always keep. Logic that both cameras share is merged and keeps the name of
one of them, so a LUT of camera 1's track table can feed the flip-flop of
camera 0's pyramid through the slice's DI input. nextpnr places such a pair
as one cluster, and if its cells are given disjoint regions no bel suits
it, so the static placer's legaliser searches for ever. ``flow/floorplan.py``
therefore gives each cluster (a flip-flop with the LUT that feeds its DI, a
carry chain, a LUT RAM with its write port) the innermost region of its
cells and leaves a cluster whose regions do not nest free. At 2d87ea6 that
frees 124 cells and brings about 4,800 carry cells into the regions. The
script also stops the run with a message when a region cannot take its
cells (more than 80 % of its LUT4 or flip-flop sites, or more block RAMs
or multipliers than it has), for the same reason.

The static placer honours region constraints. On a small test design, half
of the cells (1,498) constrained to a box of 20 by 15 tiles all landed in
it and none of the other half did, at 134.97 MHz against 141.64 MHz without
the box. On the whole design, though, a region that its cells cannot
satisfy is never reported, and the placer simply does not finish.

The placement of the release on its committed seed is shown in the run
record's picture (``runs/release_1.0/placement.png``: camera 0's engine red
and pyramid yellow at the top, camera 1's engine green and pyramid blue at
the bottom, the track tables purple and cyan, the USB bridge magenta and
the SDRAM controller lime in the band between the halves on the right).
``flow/floorplan_report.py`` on that run gives the box that holds 90 % of
each unit's cells:

=========================== =============== ===============================
Unit                        Box of 90 %     Block RAM rows (sites)
=========================== =============== ===============================
camera 0 engine             X17-121 Y3-48   Y46 (2)
camera 0 pyramid            X4-73 Y9-36     Y22 (4)
camera 0 band RAMs          X2-76 Y18-41    Y22 (48), Y46 (23)
camera 0 track table        X9-57 Y32-52    Y46 (7)
camera 0 receiver           X2-21 Y31-48    Y46 (1)
camera 1 engine             X15-121 Y49-92  Y46 (2)
camera 1 pyramid            X4-71 Y56-83    Y70 (4)
camera 1 band RAMs          X4-83 Y69-84    Y70 (19), Y82 (52)
camera 1 track table        X29-67 Y45-75   Y70 (7)
camera 1 receiver           X2-8 Y45-54     Y46 (1)
SDRAM controller and bridge X70-111 Y47-68  Y70 (4)
SDRAM I/O ring              X120-124 Y20-47
USB bridge                  X7-124 Y38-64   Y46 (2), Y70 (1)
trace                       X83-99 Y40-52   Y46 (6), Y70 (2)
=========================== =============== ===============================

The USB bridge's box is wide because its pins lie on two sides: the data
on the right edge and the strobes and flags on the bottom edge at the left
(pin and bank plan); most of its cells sit on the right, beside its FIFOs'
block RAMs on Y46.

In the run at 2d87ea6, level 1 of each camera lay in one block RAM row over about 60
columns (camera 0 on Y22 from X17 to X78, camera 1 on Y82 from X4 to X75),
where the unconstrained run spread it over two rows and 80 to 90 columns.

Effect
------

Seeds 1 and 202 were placed and routed with and without the regions on the
netlist and LPF of commit 2d87ea6, both with the SDRAM write registers
moved. Without the regions the placement is that of the unconstrained run,
so the routed figures differ from it by the router alone.

========================== =========== =========== =========== ===========
Figure                     seed 1      seed 1,     seed 202    seed 202,
                                       regions                 regions
========================== =========== =========== =========== ===========
``clk_core`` MHz (50)      56.19       63.38       55.77       60.23
``clk_sdram`` MHz (100)    120.90      114.65      117.47      123.35
``clk_capture`` MHz (100)  394.48      202.92      354.74      230.10
``usb_ifclk`` MHz (48)     59.76       67.24       58.05       67.34
cameras MHz (75)           170.4/162.8 153.9/177.5 148.7/169.0 172.7/172.7
worst hold ns              0.359       0.359       0.359       0.263
SDRAM write route ns (3.0) 2.301       2.941       2.148       2.468
========================== =========== =========== =========== ===========

The core clock gains 7.2 and 4.5 MHz, every clock still meets its target
and every crossing routes within the faster clock's period. The worst core
path is of the same kind as before, a level-1 band RAM through the vertical
filter to ``pyramid.l2_pixel``, but 15.78 ns long on seed 1 and 16.60 ns on
seed 202 (17.80 and 17.93 ns without the regions), with 8.7 and 9.5 ns of
routing and no single route longer than 2.02 ns.

The price is paid by the shared units in the band between the halves. The
SDRAM read ring spreads further along the right edge, which takes the
capture clock from 355 to 394 MHz down to 203 to 230 MHz (its worst path
is now the enable of a ring slot, still far inside 100 MHz). The shared
output enable of the SDRAM data pins had to go 4 columns in from the edge,
where the slices were full, and routes in 2.94 ns on seed 1 against the
3.0 ns budget. The router needs 30 to 64 % longer (2,373 and 2,620 s
against 1,822 and 1,597 s), and a run takes about an hour on one thread.

At the release
--------------

``make results`` at the release ran the committed seed and seeds 101, 202
and 303 with the regions and the move, on the RTL of 66dfea9, in which each
SDRAM data pin has an enable register of its own (run record of release
1.0). Every clock meets its target, setup and hold, on all four seeds:

========================== ======== ======== ======== ========
Figure                     seed 1   seed 101 seed 202 seed 303
========================== ======== ======== ======== ========
``clk_core`` MHz (50)      63.86    61.84    62.21    61.33
``clk_sdram`` MHz (100)    117.21   125.11   126.29   113.12
``clk_capture`` MHz (100)  331.90   349.77   223.11   338.75
``clk_usb`` MHz (48)       57.13    59.73    62.67    64.65
camera 0 / 1 MHz (75)      167.3 /  160.8 /  163.9 /  173.7 /
                           177.8    172.4    172.8    176.4
worst hold ns, clocks on   0.359    0.263    0.263    0.263
the global network
SDRAM write route ns (3.0) 1.981    1.845    2.008    1.762
========================== ======== ======== ======== ========

The core clock keeps 3.7 to 4.3 ns of its 20 ns period on every seed. The
same netlist placed without the floorplan (run record of release 1.0,
section "Without the floorplan") gave 58.30, 54.75 and 55.98 MHz on seeds
101, 202 and 303 and missed the write route budget on all three (3.16,
3.57 and 3.02 ns, with ``sdram_dq[0]`` on its bank 3 pin the worst). With one enable register a pin, the move puts each
output and enable register 2 to 11 tiles from its pad, and the worst of the
64 routes is 2.01 ns.

SDRAM write registers
---------------------

An I/O cell has one clock, and the SDRAM data pins take theirs for the read
capture on ``clk_capture``, so the write data and its output enable leave
from fabric registers on ``clk_sdram`` (pin and bank plan, section
"Registers at the pins"). The SDRAM budget allows such a register 3.0 ns
beyond an I/O cell register (memory controller document, section "SDRAM
pin timing budget"). Left to itself the placer puts these registers next to
the controller's write data, 15 to 45 tiles from the pins, and on the
unconstrained run at 2d87ea6 the budget is missed on three of four seeds
(3.20, 3.17 and 3.07 ns on seeds 1, 101 and 303, 2.83 ns on seed 202).

Once the placement is done, ``flow/floorplan.py`` moves every register that
drives a data pad's output or enable to the nearest slice within 12 tiles of
its pads whose bels are free and legal, with the LUT that feeds it through
the slice's DI input if there is one. In the runs above the output
registers land 2 to 11 tiles from their pads and route in 2.1 ns at most.
At 2d87ea6 synthesis merged the 32 enable registers, which have the same
input, into one, which was placed beside the middle pad row, reached the
outer pins over about 17 rows and was the worst of them on every run. Since
66dfea9 each pin has its own enable register, kept apart in synthesis, and
it sits beside its pad like the output register (section "At the
release").

The register of ``FIFOADR1`` is moved the same way. Its I/O tile takes no
register, and the USB pin budget allows its fabric route 2.5 ns. Left to
the placer it landed near its pad at release 1.0 (1.11 to 1.40 ns), but 40
tiles or more away in the 1,126-track design (2.87 to 3.28 ns on four
seeds at commit 83356ee), so ``flow/floorplan.py`` moves it after
placement, and ``flow/io_route_check.py`` checks its route against 2.5 ns.

Every flip-flop of a logic tile shares one clock and one set/reset net,
which nextpnr checks for the whole tile, so a register of ``clk_sdram``
fits only in a tile whose flip-flops are all on its own nets, or in a tile
with none. With the device 82 % full, such a tile is not always left within
12 tiles of the pads. A register that finds no free slice then takes the
nearest tile whose other flip-flops can be moved out, fewest first. Each of
them goes, with the LUT on its DI input, to the nearest slice that its own
nets allow.

A region of five by five tiles beside each pad was tried first. With these
regions the static placer did not finish its final legalisation on the
whole design on seed 1 or 202. The runs were stopped after more than 20
minutes in it, where the unconstrained run gets through it within a few
minutes. The tile rule above is the likely cause: a small region holds few
tiles that the camera logic around it leaves free of other clocks. The
move after placement replaced the regions. Apart from the few cells moved
aside, it changes nothing else in the placement, so a run with it places
exactly as the run without it.

``flow/io_route_check.py`` checks the result on the routed design::

    python3 flow/io_route_check.py OUT/routed.sdf OUT/routed.json

It finds the data pads from the top-level port (``sdram_dq``), follows the
routed connections back from each pad's output (``I``) and enable (``T``)
input through any LUTs to the registers that launch them, and reports for
each register its clock-to-Q, its route to the I/O cell and their sum, all
at their max from the SDF. The SDF has no clock-to-output arc for an I/O
cell register, so the figure beyond an I/O cell register cannot be formed
from the routed data. The check therefore takes the whole clock-to-Q and
route of the fabric register as the extra delay, which can only overstate
it by the I/O cell register's own clock-to-output, and compares it with the
3.0 ns. Both registers' clocks come from the global network, where nextpnr
gives no delay, so the clock takes no part. The check fails on a register
over the budget, a register on another clock than ``clk_sdram`` or off the
global network, a pad input reached from anything but a register or a
constant, a pad input without a register, a run without a matching pad, an
SDF and a JSON of different runs, and any line of the SDF that it cannot
parse. ``tests/cases/io_route/run`` routes a small design with four such
pads with the flow's floorplan, without it, and with the registers planted
in the far corner, and feeds the check bad inputs.

Regenerating the figures
------------------------

``flow/floorplan_report.py`` prints, for each unit of a routed design, its
cell counts, the bounding box of its cells, the box that holds 90 % of them
and its block RAM sites by row::

    python3 flow/floorplan_report.py build/shell/pnr/routed.json [--sites]

The picture comes from ``flow/place_png.py`` and the region table from the
lines that ``flow/floorplan.py`` prints into the run's output.
