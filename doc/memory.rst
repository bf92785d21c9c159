Memory controller and crossing
==============================

``trk_sdram_top`` takes the subsystem's AXI memory port at 50 MHz and serves
it from a 4M x 32 SDR SDRAM at 100 MHz. A 64-bit beat becomes two 32-bit
words, low word first, so the 400 MB/s of the bus match the 400 MB/s of the
port. Three dual-clock FIFOs carry commands and write data towards the
SDRAM and read beats and write completions back. The core side
(``trk_membridge_core``) turns the two AXI channels into one command stream,
and the SDRAM side (``trk_sdram_ctrl``) runs the device with one row open per
bank.

======================== ============= =====================================
Module                   Clock         Function
======================== ============= =====================================
``trk_membridge_core``   ``clk_core``  AXI slave, read and write queues,
                                       epoch, completion of cut bursts
``trk_cdc_fifo``         both          dual-clock FIFO, Gray pointers,
                                       show-ahead head, also used by the
                                       USB bridge
``trk_sdram_ctrl``       ``clk_sdram`` initialisation, latency measurement,
                                       refresh, scheduling, read beats
``trk_sdram_top``        both          resets, the three FIFOs, wiring
======================== ============= =====================================

Ports and parameters
--------------------

The AXI ports carry the names and meaning of the subsystem's memory master
(subsystem interface document, section "Memory master"). The SDRAM outputs
are registers, and the I/O ring (``trk_io_sdram``) registers them once more,
commands in the I/O cells and write data in the fabric. It captures the read
data on ``clk_capture`` and returns it on ``clk_sdram`` (section "SDRAM pin
timing budget").

================= === ======================================================
Port              Dir Description
================= === ======================================================
``clk_core``      in  50 MHz
``rst_core_n``    in  asynchronous, active low
``clk_sdram``     in  100 MHz
``rst_sdram_n``   in  asynchronous, active low
``mem_*``         --  AXI subset slave, as the subsystem's master ports
``sdram_a``       out 12 bits, row or column address
``sdram_ba``      out 2 bits
``sdram_ras_n``   out command
``sdram_cas_n``   out command
``sdram_we_n``    out command
``sdram_dq_out``  out 32 bits, write data
``sdram_dq_oe``   out drive DQ
``sdram_dq_in``   in  32 bits, read data from the I/O ring's crossing, on
                      ``clk_sdram``
``init_done``     out ``clk_core`` domain, the SDRAM is initialised and the
                      crossing is up
``init_failed``   out ``clk_core`` domain, the read latency could not be
                      measured, every request ends with SLVERR until the next
                      SDRAM-domain reset
``err_count``     out ``clk_core`` domain, bursts completed with SLVERR since
                      the core reset, saturating at 255
================= === ======================================================

==================== ======= ===============================================
Parameter            Default Meaning
==================== ======= ===============================================
``CAS_LATENCY``      3       2 or 3, written to the mode register
``INIT_CYCLES``      20000   the 200 us power-up wait
``REFRESH_INTERVAL`` 1400    cycles between refresh requests (14.0 us)
==================== ======= ===============================================

The read latency, in ``clk_sdram`` cycles from the READ leaving our output
register to the first word at ``sdram_dq_in``, depends on the phase of the
capture clock. After the mode register is set, the controller opens row
4095 of bank 3, writes one beat to its last column, waits 32 cycles for the
echo of its own write to leave the I/O ring, reads the beat back and counts
the cycles until both words come back in order. The beat lies in the top
8 MB, outside the address map (subsystem interface document, section
"Memory map"). The measurement takes about 0.5 us. If the beat has not come
back after ``MAX_LATENCY`` (24) cycles, the controller measures again, up
to ``CAL_TRIES`` (3) times in all.

After the last miss the controller raises ``init_failed`` and stays idle
with DQ undriven, since a capture clock outside the read window is a board
or timing fault that a retry does not cure. ``trk_sdram_top`` then holds
the controller in reset and keeps the failure until the next SDRAM-domain
reset (the board reset or a loss of the capture PLL's lock). Every command
that reaches the SDRAM side from then on resets the crossing for eight
``clk_sdram`` cycles, so every request, waiting or new, is completed with
SLVERR and its full beat count, as after an SDRAM-domain reset, and the
cameras abort with ``MEMORY_ERROR``. The first requests end about 200 us
after the reset, once the wait and the three measurements are over.

Address map and bursts
----------------------

The byte address splits as follows, so that the 1 KB coarse tiles fall on
whole SDRAM rows and neighbouring tiles fall in different banks.

========= =============
Bits      Field
========= =============
23:12     row
11:10     bank
9:2       column
========= =============

The mode register sets a burst of two words, so every 64-bit beat is one
READ or WRITE command, and a burst of up to 32 beats is up to 32 commands
on even columns. A command slot is then free between every two data
commands, and we use it to precharge and activate the bank of the next
request. The interface never lets a burst cross 1 KB. If one did, its
column would wrap inside the row. Only length bits 4:0 and address bits
23:3 are used, and the beat count comes from the length, not from
``wlast``.

Controller
----------

Commands are served in the order the core side sent them, one at a time,
with one command loaded behind the current one. Each cycle the scheduler
issues the first of these that is allowed:

1. a precharge of all banks or a refresh, once a refresh is due and the
   current command has finished;
2. the next READ or WRITE of the current command;
3. a precharge or activate for the current command's bank;
4. a precharge or activate for the next command's bank, when that is
   another bank and no refresh is due.

A row stays open until another row of its bank is needed or a refresh
comes. Counters per bank enforce tRCD, tRAS, tRC, tRP and tWR, and global
ones tRRD, the two-cycle spacing of bursts and the turnaround. A WRITE
follows a READ after CL + 3 cycles, so the last read word and its hold
time have left the bus before we drive it (cycle figures below). A READ
follows a WRITE after two cycles.

A command is loaded only when its results have room in the return FIFO and,
for a write, when all its beats are in the write FIFO. So a burst never
stalls once started. Refresh is requested every 1,400 cycles and waits only
for the command in progress. We estimate the longest wait at about 100
cycles (a 32-beat write to a bank that is open on another row), which keeps
the interval below 15.6 us, and the model checks every interval.

Read words are taken the measured latency after their READ through a
delay line of tags, paired into 64-bit beats and pushed into the return
FIFO together with the command's epoch. A write completion travels the
same delay line, so it never meets a read beat at the FIFO.

Timing figures of the assumed part, as cycles of 10 ns:

========== ========= ======= ===========================================
Figure     Part (ns) Cycles  Source
========== ========= ======= ===========================================
tRCD       20        2       part's table
tRP        20        2       assumed, same as tRCD
tRAS       42        5       part's table
tRC        70        7       part's table
tRFC       70        7       part's table
tRRD       14        2       assumed
tWR        14        2       assumed (one clock plus 7 ns)
tMRD       2 clocks  2       assumed
tREFI      15,625    1,400   4,096 refreshes in 64 ms, part's table
========== ========= ======= ===========================================

All part figures are those of a typical 128 Mb x32 SDR SDRAM of speed grade
-7, taken from the electrical characteristics table of the Micron
MT48LC4M32B2 data sheet. They are assumed, not those of a chosen part, and
must be checked against the part that is fitted.

Crossing and reset
------------------

Reset structure
~~~~~~~~~~~~~~~

The crossing has one reset, the AND of ``rst_core_n`` and ``rst_sdram_n``
(and of the cut that follows a failed latency measurement, section "Ports
and parameters"), asserted at once in both domains and released through a ``gen_rst_sync`` in
each. It clears all three FIFOs, the SDRAM side and the core side's view of
the link. Only the AXI queues and the epoch of the core side stay on
``rst_core_n`` alone, so that they can finish the bursts that an
SDRAM-domain reset cut off. Each side sends a flag that it is out of reset
through a two-flop synchronizer, and neither side moves anything until it
has seen the other's.

A core-domain reset therefore also resets the SDRAM side, which runs the
full initialisation again. Memory contents are undefined after any reset of
the crossing.

Ports and epoch
~~~~~~~~~~~~~~~

Every request is stamped with a one-bit epoch, and so are its returned
beats. The link flag (``link_up``) closes the ports as soon as the crossing
resets. A synchronized copy of it moves the epoch on, and from then on
requests of the old epoch are orphans:

* an orphaned read is given SLVERR beats up to its full length, with
  ``rlast`` on the last;
* an orphaned write takes and drops its remaining beats and is then
  answered with SLVERR;
* a returned beat of another epoch is dropped.

Read beats and write responses leave through output registers, so a beat
that has been offered stays stable until it is taken, even when a reset
clears the return FIFO behind it. Such a beat completes with OKAY, and the
rest of its burst with SLVERR.

The ports open again only when the link is up, its synchronized copy has
been seen, and no orphan is left. Without the last condition a second
reset moves the one-bit epoch back, and an orphan that is still waiting for
``rready`` or for its write beats looks current again. The crossing model
found this (section "Model checking").

Writes and DQ
~~~~~~~~~~~~~

A write command enters the command FIFO only after its last beat has
entered the write FIFO, and the controller also checks the beat count
before it loads the command. The controller starts every write burst with
all its data at hand and never waits on the core side in mid-burst.

After any reset the controller precharges all banks 16 cycles after
release, then keeps every command idle for the 200 us wait and initialises
the device (precharge all, two refreshes, mode register). DQ is never
driven during this time, because a read burst cut by the reset may still be
on the bus. The early precharge closes the rows that the reset left open,
which would otherwise stay open past tRAS(max) of 120 us. At power-up it
comes long after the FPGA was configured, so the device has had its own
power-up pause.

From reset to traffic
~~~~~~~~~~~~~~~~~~~~~

=========================================== ==============================
Step                                        Time
=========================================== ==============================
ports closed, orphans completed             from reset assertion
crossing released in each domain            2 cycles of that domain
other side seen, link seen, ports open      about 7 ``clk_core`` cycles
requests accepted into the FIFOs            from then on
first SDRAM command served                  after the 200 us wait, the
                                            initialisation and the latency
                                            measurement
``init_done`` high                          2 ``clk_core`` cycles later
=========================================== ==============================

A request offered in the first cycle after a reset ends waits for
``awready`` or ``arready`` and is then served normally.

SDRAM pin timing budget
-----------------------

The commands leave from I/O cell registers on ``clk_sdram`` and the SDRAM
clock from an output DDR register on ``clk_sdram_out``, so both go through
the same kind of output path. The write data and its enable leave from
fabric registers on ``clk_sdram``. The read data is captured in the I/O
cells on ``clk_capture``, which the capture PLL derives from the SDRAM clock
as the input buffer of the clock's own pad sees it. The capture therefore
moves with the output delay of the SDRAM clock instead of having to cover
its spread. Each I/O cell has one clock, which is why the data outputs had
to leave the I/O cells (pin and bank plan, section "Registers at the pins").

Figures of the board and the part, with the FPGA figures of the pin and bank
plan (section "I/O timing figures"). The board and FPGA figures are
assumed, and the part's figures are those of a typical part (section
"Controller"), until the data sheets and the board's trace lengths replace
them.

====================================== ========= ================================
Figure                                 Value     Source
====================================== ========= ================================
board trace, each signal               0.3-1.0   assumed, under 15 cm
clock trace against any other trace    +/-0.7    follows from the row above
SDRAM input setup, hold (tAS, tAH)     2.0, 1.0  part's table, -7, data the same
SDRAM access time tAC at CL 3, CL 2    5.5, 8.0  part's table, -7
SDRAM output hold tOH                  2.5       part's table, -7
capture PLL output to I/O register, G  2.0-3.5   assumed, primary clock pin to
                                                 I/O register less reference
                                                 pin to PLL input
capture PLL feedback route, F          0.58-0.65 assumed, nextpnr's figure for
                                                 the fabric route from CLKOP to
                                                 CLKFB beside the PLL
fabric write register to pin, beyond   3.0       limit, clock-to-Q and route
an I/O cell register                             counted in full, checked on
                                                 every routed run, 2.5 in the
                                                 plan
====================================== ========= ================================

Let phi be the phase of ``clk_sdram_out`` against ``clk_sdram`` (negative is
earlier) and d the delay from an I/O register to its pin, 1.5 to 5.0 ns. The
SDRAM clock edge leaves our pin at phi + d after the internal edge. The
traces are counted one by one, so the clock trace can be 0.7 ns shorter or
longer than a command or data trace.

Commands. A command and its clock edge leave through the same kind of
register, so phi, the 0.6 ns output skew and the trace difference count.
The command launched at edge 0 is sampled at 10 + phi + d + t_ck and
arrives by d + 0.6 + t_cmd, which needs phi >= 0.6 + 0.7 + 2.0 - 10 =
-6.7 ns. The next command arrives no earlier than d - 0.6 + t_cmd, and the
SDRAM holds the previous one until phi + d + t_ck + 1.0, which needs
phi <= -1.6 - 0.7 = -2.3 ns.

Write data. The fabric registers add up to 3.0 ns to d as routed, so setup
needs phi >= 3.0 + 0.6 + 0.7 + 2.0 - 10 = -3.7 ns. They add nothing for
hold, which again needs phi <= -2.3 ns.

Read data. Let p be the SDRAM clock edge at our pin. A word is valid at our
data pins from p + t_ck + tAC + t_dq, at most p + 7.5 ns, until
p + 10 + t_ck + tOH + t_dq, at least p + 13.1 ns, a window of 5.6 ns. The
data reaches the register 0.5 to 1.0 ns after its pin.

The SDRAM clock reaches the capture PLL's reference input 0.5 to 1.0 ns
after p (r). The PLL lines up the edge of CLKOP at CLKFB, after the feedback
route F, with that edge. ``clk_capture`` is CLKOS, and it reaches the I/O
registers over the global network, G after the PLL output. Nothing cancels
G, so the capture edge at the registers comes

    c = r - F + G - L +/- 0.3 ns

after p, where L is the lead of CLKOS over CLKOP and 0.3 ns covers the phase
error and the clock skew. The register samples the word launched at p one
period later, at p + 10 + c. Setup is then 10 + c_min - 1.0 - 0.5 - 7.5 =
c_min + 1.0 and hold is 13.1 + 0.5 - 0.5 - (10 + c_max) = 3.1 - c_max.

Without a lead, c runs from 0.5 - 0.65 + 2.0 - 0.3 = 1.55 ns to
1.0 - 0.58 + 3.5 + 0.3 = 4.22 ns, and hold is -1.12 ns. The two margins are
equal at L = (1.55 + 4.22 - 2.1) / 2 = 1.84 ns. The PLL shifts CLKOS in
steps of one eighth of a VCO period (0.208 ns at 600 MHz), so we take nine
steps, L = 1.875 ns. CLKOS runs 4 7/8 VCO periods (8.125 ns) behind CLKOP,
set as ``CLKOS_CPHASE`` 6 and ``CLKOS_FPHASE`` 7 against ``CLKOP_CPHASE`` 2.
Then c runs from -0.33 to 2.35 ns, which leaves 0.68 ns of setup and
0.76 ns of hold. Neither depends on d or phi.

With phi = -3.33 ns (``clk_sdram_out`` 6.67 ns late, 240 degrees):

=============== =================== ===================
Transfer        Before, setup/hold  After, setup/hold
=============== =================== ===================
commands        4.07 / 1.73 ns      3.37 / 1.03 ns
write data      1.57 / 1.73 ns      0.37 / 1.03 ns
read data, CL 3 2.55 / -1.12 ns     0.68 / 0.76 ns
=============== =================== ===================

The "before" column is the previous budget, which left out the trace
difference, took the plan's 2.5 ns for the fabric write registers and had
``clk_capture`` on CLKOP with no lead. Its read figures are recomputed here
with G counted. That budget gave 1.20 / 1.80 ns for the read data, because
it took c as 0.2 to 1.3 ns.

At CL 2 the word is valid only from p + 10.0 ns, which misses setup by
1.8 ns, so CL 3 is required.

The testbench checks the read figures. Its ``corner_read_setup`` and
``corner_read_hold`` runs put the capture edge at -0.325 and 2.345 ns after
p, and both pass. We also moved the edge by hand with ``+pll_err``:

============================= ============= ================================
Corner, capture edge moved    Edge after p  Result
============================= ============= ================================
read setup, 0.6 ns earlier    -0.925 ns     pass
read setup, 0.75 ns earlier   -1.075 ns     latency measurement fails
read hold, 0.7 ns later       3.045 ns      pass
read hold, 0.8 ns later       3.145 ns      latency measurement fails
read hold, lead taken off     4.220 ns      latency measurement fails
============================= ============= ================================

The limits lie where the margins above put them (0.68 and 0.76 ns).

The budget holds only with a clean edge at the SDRAM clock pin, which the
board has to give it (pin and bank plan, section "Clock pins"). The write
data has the least margin. nextpnr reports the delay of the fabric write
registers as the largest ``clk_sdram`` to ``<async>`` path. On the committed
seed that is ``sdram_io.data[30].out_q``, placed 37 columns from its pad:
0.40 ns from clock to output and 3.07 ns of routing, 3.46 ns in all, about
3.0 ns beyond an I/O cell register. The placer leaves these 64 registers 30
to 40 columns from their pins, because nothing times the way to a pin. The
0.37 ns of write setup above therefore holds on this seed only. Two things
are needed before it holds on any seed:

* a flow check that fails when the worst ``clk_sdram`` to pad path exceeds
  an I/O cell register by more than 3.0 ns;
* a placement constraint that keeps the data and enable registers in the
  slices beside their pins.

With the registers beside their pins and the plan's 2.5 ns, write setup
grows to 0.87 ns. The write window for phi is then -4.2 to -2.3 ns, whose
middle (-3.25 ns) is one VCO step from the present -3.33 ns.

Read crossing
~~~~~~~~~~~~~

The phase of ``clk_capture`` against ``clk_sdram`` is phi + d + c, with c
from -0.33 to 2.35 ns, 6.2 ns wide over the corners and too wide for a
single register transfer. ``trk_io_sdram`` writes every captured word into
a ring of eight registers on ``clk_capture``, one slot a cycle, and
``clk_sdram`` reads the ring one slot a cycle as well. The read side starts
its count eight cycles after its reset and sends the start through a
two-flop synchronizer, and the write side starts its own count on the start
it sees. Between the synchronizer's two possible outcomes, any phase of the
clocks and routed crossing delays up to the 10 ns that the flow checks, a
slot is read 30 to 60 ns after it was written and is rewritten 80 ns after.
Every read is thus at least 19 ns clear of a write, and no register of
``clk_sdram`` samples a changing word.

The number of cycles from a READ to its first word depends on the phase and
on the synchronizer. So the controller measures it after every
initialisation (section "Ports and parameters"), and a reset of either side
of the ring is also a reset of the controller, which measures again. The
testbench measures 12 or 13 cycles across its corners.

Efficiency
----------

The testbench measures efficiency as the fraction of ``clk_sdram`` cycles
that carry a data word on DQ, over 40,000 cycles with refreshes included,
while the AXI master keeps up to 8 reads and 8 writes outstanding without
stalls. The tracker mix follows the budget table of the design
specification (section "Memory traffic") by burst count: 2-beat reads 67 %
(coarse references), 4-beat writes 23 % (coarse levels), 26-beat reads 4 %
(level-0 patches and the preview) and 26-beat writes 6 % (track and
candidate patches), at addresses spread over all banks and rows.

===================================== ======== ======== ===========
Traffic                               CL 3     CL 2     MB/s at CL 3
===================================== ======== ======== ===========
tracker mix, random addresses         82.8 %   84.1 %   331
tracker mix, 9 coarse reads a row     83.8 %   85.5 %   335
random lengths 1 to 32 beats          92.4 %   93.5 %   370
===================================== ======== ======== ===========

The figures are those of the ``full_cl3`` and ``full_cl2`` runs at the
middle corner, with the read latency of 13 and 12 cycles that the I/O ring
gives there. The specification counts on 70 % (280 MB/s), and a run of full
stripes asks 271.0 MB/s at the 1,126-track budget. The tracker mix reaches 331 MB/s with no address locality at
all. The loss has not been broken down by cause.

SDRAM model
-----------

``tb/models/sdram_model.v`` is our own behavioural model of the part. It
decodes commands at the rising edge, keeps four banks of 4,096 rows of 256
words, and runs bursts of 1, 2, 4 or 8 words at CL 2 or 3, including
bursts cut by a later READ, WRITE or PRECHARGE. Every check below stops the
simulation with a message:

* tRCD, tRP, tRAS, tRAS(max), tRC, tRRD, tWR, tRFC and tMRD, in nanoseconds
  against simulation time;
* the power-up sequence: nothing but NOP and precharge all before 200 us,
  then precharge all, two refreshes and the mode register before any
  activate;
* refresh: a gap longer than 15.625 us is only accepted when a full
  initialisation follows it, and any other command after such a gap is an
  error;
* a command to a bank in the wrong state, refresh or mode register with a
  bank open, auto precharge, burst terminate and unsupported modes;
* bus contention: the controller drives DQ in a period where the model
  drives it (from one period before the first read word to one period after
  the last);
* write data not driven, or unknown, during a write burst, unless the
  controller is in reset at that moment, and DQ driven at any other time;
* an unknown level on RAS#, CAS# or WE#.

The model keeps its contents across a new initialisation. The testbench
treats every word as unknown after a reset instead.

Testbench
---------

``tb/mem/run`` lints the RTL with Verilator and runs the testbench in
Icarus. A random AXI master drives the core side at 49.93 MHz, so the
phases of the two clocks drift, against a shadow memory of all 2M beats.
It stalls valid, ``rready`` and ``bready`` at random (20 % of cycles) and
keeps reads off words with writes outstanding and writes off words with any
request outstanding. It checks every OKAY read beat against the shadow, the
beat count and ``rlast`` of every burst, that SLVERR only reaches requests
that a reset cut, and that an offered beat or response stays stable until
it is taken. It fails when a request makes no progress for 400 us.

The bench drives the SDRAM model through the real I/O ring
(``trk_io_sdram``, with the primitive models of ``tb/models/pll_model.v``)
and a board model that applies the delays of one corner of the pin budget:
the output path d to every output, the output skew to commands and data,
the fabric's extra delay to the write data, a trace each way and the data
path into the I/O registers. ``clk_capture`` comes from the PLL model of
``tb/models/pll_model.v`` with the CLKOS phase of ``trk_top``'s capture
PLL, which ``tb/mem/run`` reads from the RTL. Its reference input takes the
SDRAM clock r after our pin, and the model is given the feedback route F
and the global network delay G plus the phase error as delays. Each read word is X at our pins outside
its tOH to tAC window, widened by the registers' setup and hold, so a
capture outside the window returns X and fails the data check. At every
SDRAM clock edge the bench checks tAS and tAH of the commands and of any
write data the SDRAM takes. Corners are set by plusargs, and the middle of
every range is the default.

================================ ==========================================
Run                              Content
================================ ==========================================
``full_cl3``, ``full_cl2``       300 us of random traffic across many
                                 refreshes, an SDRAM-domain reset while a
                                 read burst drives DQ, a core-domain reset
                                 in mid-traffic, a 2 ns SDRAM reset glitch,
                                 an access offered in the first cycle after
                                 each reset ends, then the efficiency
                                 windows
``two_resets_held_data``         two SDRAM resets while a read waits for
                                 ``rready`` and a write has sent one of its
                                 four beats
``reset_after_last_beat``        SDRAM reset just after a write's last
                                 beat, before its command crosses
``reset_during_read_return``     SDRAM reset while read beats return
``reset_with_queued_commands``   SDRAM reset with commands in the command
                                 FIFO
``trailing_write_data``          write beats held back 400 cycles after
                                 their address
``core_reset_during_write_data`` core reset while write beats are taken
``corner_fast``                  as ``full_cl3``, every delay at the low end
                                 of its range
``corner_slow``                  as ``full_cl3``, every delay at the high
                                 end of its range
``corner_read_setup``            SDRAM reset during read return, at the
                                 corner with the least read setup
``corner_read_hold``             the same at the least read hold
``corner_write_setup``           SDRAM reset after a write's last beat, at
                                 the corner with the least write setup
``corner_write_hold``            the same at the least write hold
``latency_not_found``            capture clock half a period off, so that
                                 no measurement passes: every request,
                                 the one offered at power-up included,
                                 ends with SLVERR, and ``init_done`` stays
                                 low
================================ ==========================================

The runs without a corner name use the middle of every range. Every
directed run also offers an access in the first cycle after its reset ends
and then runs 400 us of random traffic. ``MEM_JOBS`` (4) sets how many runs
go at once.

``tb/mem/mutants`` plants one bug at a time in a copy of the RTL and
requires the testbench to fail. The turnaround, refresh interval, tRAS and
tWR mutants are caught by the model, a measured latency one cycle short
and the one-bit epoch mutants by the data check, the missing orphan completion by the
progress check, and DQ driven during initialisation by the model's check
of DQ outside write bursts. A failed measurement that cuts no request off
(scenario of ``latency_not_found``) leaves requests waiting and is caught by
the progress check as well. A tRCD of one cycle was tried as well and turned out equivalent,
because the registered row state already keeps the READ two cycles after
its ACTIVE.

Model checking
--------------

``formal/murphi/crossing.m`` models the reset protocol of the crossing
message by message, at the smallest size where requests collide. Its master
has up to two reads and two writes of two beats outstanding, the FIFOs are
two deep, the SDRAM side serves one command at a time, and up to three
resets of either domain can come at any point. Every beat carries the id
and beat index of its request, and each receiver checks them. A message
that its receiver does not expect is an error.

What it checks:

* ownership: read beats, write beats and write responses reach the request
  they belong to;
* order and count: beats in order, every request completed with all its
  beats, SLVERR only on requests that a reset cut;
* data: a write burst starts only with all its own beats, none of another
  burst;
* the master's and the bridge's queues agree;
* deadlock: a state with no rule enabled is an error, and from every state
  a state with no request outstanding must be reachable.

What it leaves out: data values and the SDRAM itself (timing, refresh,
rows), the delay between the Gray pointers of different FIFOs (a push is
seen at once), addresses and lengths, queues deeper than two, and more than
three resets. The initialisation is one step at any time after release.

What we had to decide for it, and what the RTL follows:

* A crossing reset asserts on both sides at once and releases on each side
  on its own.
* ``link_up`` stays low for longer than its synchronizer takes, so the
  epoch always moves on before the link can come up again.
* The ports open only when the link is up, has been seen, and no orphan is
  left (found by the model, see below).
* An orphaned write leaves the fill position with its last beat, and no
  write beat is taken while a complete burst waits to cross.
* Reads and writes share one command stream, and nothing orders a read
  against a write.

``formal/murphi/run`` builds it with rumur and gcc ``-O2 -mcx16`` in
``build/mem/murphi/`` and fails if rumur is missing or any property fails.
It then turns off each design choice in turn and requires a counterexample.

Results
~~~~~~~

The model passes with 407,110 states and 1,808,202 rules fired in 3 s. With
each design choice turned off it fails, and the run script requires that.
These runs use one thread, so their traces are the shortest ones and do
not change from run to run. Every counterexample the model gave, during its
writing and since, became a directed test:

=================================== ======================================= =================================
Counterexample                      Cause and outcome                       Directed test
=================================== ======================================= =================================
write beat for another burst        the first model took a beat while a     ``reset_after_last_beat``
                                    complete burst waited to cross. The
                                    model was made to follow the RTL's
                                    ``wready``.
write burst started without its     the first design moved the epoch at     ``two_resets_held_data``
data                                every reset, and two resets made a
                                    half-sent write current again. Ports
                                    now open only after the orphans.
returned read beat of another       epoch off: a read across a reset takes  ``reset_during_read_return``
request                             the beat of a later read
returned read beat of another       ports open on ``link_up`` alone: a      ``reset_after_last_beat``, with
request                             read taken before the epoch moved       its access in the first cycle
                                    shares the old epoch                    after the reset
returned read beat of another       draining off: a read still waiting      ``two_resets_held_data``
request                             over two resets looks current
returned read beat of another       reset of one FIFO half only: an old     ``reset_with_queued_commands``
request                             command is replayed
write burst started without its     write command sent before its beats     ``trailing_write_data``
data
=================================== ======================================= =================================

Timing and resources
--------------------

``tb/mem/timing`` synthesizes ``trk_sdram_top`` with ``synth_ecp5
-nowidelut`` and places and routes it out of context with the static
placer, constrained to 67 MHz for ``clk_core`` and 133 MHz for
``clk_sdram``.

==== ============== ============
Seed ``clk_sdram``  ``clk_core``
==== ============== ============
1    152.0 MHz      106.4 MHz
2    156.8 MHz      104.2 MHz
3    152.1 MHz      105.5 MHz
==== ============== ============

``make ooc`` routes the unit with the rest of the RTL read in and the same
targets. At commit c9c4796 and seed 1 it reached 151.4 MHz on ``clk_sdram``
and 110.9 MHz on ``clk_core``.

============ ======= ======
Resource     Used    Budget
============ ======= ======
LUT4         1,517   3,600
flip-flops   860
EBR (DP16KD) 4       4
============ ======= ======

The LUT4 figure counts 1,079 logic, 234 carry and 204 LUT RAM cells. The
I/O ring (``trk_io_sdram``, with its 256-register ring) is not part of this
run.

The EBR are the write FIFO and the return FIFO, 512 entries of 64 and 66
bits each. The command FIFO and the AXI queues are in LUT RAM.

Weaknesses
----------

* The pin budget rests on assumed FPGA and board figures. It keeps 0.37 ns
  of write setup on the routed figure and at least 0.68 ns elsewhere, and it
  must be redone with the data sheet's figures and the board's trace
  lengths. The routed delay of the fabric write registers is not checked by
  the flow, and nothing keeps them beside their pins.
* The capture phase is fixed. Stepping CLKOS through its dynamic phase
  adjustment and settling in the middle of the passing steps would remove
  G and F from the read budget, and is not done.
* Commands are served strictly in order with one command of lookahead, so
  two requests to different rows of one bank cannot overlap.
* A core-domain reset re-initialises the SDRAM, which takes 200 us.
* The model does not check the 200 us wait of an initialisation after
  reset, only at power-up.
* The crossing model abstracts the delay between the FIFOs' pointers, which
  the RTL covers with its beat count check.
* The testbench runs in Icarus only, and no line coverage was measured.
* Timing was run out of context, without the I/O cells, and the routed
  delays of the crossing paths were not checked. Efficiency was measured
  with one AXI master, not with the arbiter's six clients.
