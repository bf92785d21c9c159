USB bridge and trace unit
=========================

The USB bridge connects the host to the prototype through an FX2-style
synchronous slave FIFO bridge with a 16-bit bus at 48 MHz. The bridge chip
supplies ``IFCLK`` and holds two endpoints: EP2 brings host words to us and
EP6 takes our words to the host. Host commands arrive on EP2 and run on the
subsystem's register port, on one I2C master per camera, on a few shell
registers and on the trace buffer. Everything we send goes up EP6 as packets
on one stream: the track lists of both cameras, the level-1 preview of one
camera, command responses and trace read-out. Nothing in the tracking
pipeline ever waits for USB. A stalled host or a stopped ``IFCLK`` costs
lists and preview frames, which the list headers and the packet numbers
report, but never a tracked frame.

The unit is ``trk_usb`` (bridge, commands, readers, upstream mux), with
``trk_trace`` for the trace buffer and ``trk_axi_mux`` for the memory port
that the readers share with the subsystem. All of them are FPGA shell units
in plain Verilog with generic cells.

============== ================================================================
Module         Content
============== ================================================================
trk_usb_fifo   slave FIFO sequencer (``IFCLK``), crossing FIFOs, watchdog
trk_cdc_fifo   dual-clock FIFO with Gray pointers, show-ahead read side
trk_usb_cmd    command decoder, shell registers, responses, trace read-out
trk_usb_apb    APB3 master shared by the decoder and the list reader
trk_i2c        I2C master, one per camera
trk_usb_reader list and preview reader with its 512-beat buffer
trk_usb_mux    upstream packet framing and priority
trk_usb        the above, wired together
trk_trace      2,048 x 72 capture buffer with trigger
trk_axi_mux    2:1 AXI4-subset mux in front of the memory bridge
============== ================================================================

Bridge bus
----------

We drive the bridge's strobes and sample its flags, so the bridge is a slave
to us. FIFOADR0 is tied low on the board, so ``FIFOADR1`` low selects EP2 and
high selects EP6. The flags are fixed, not indexed:

============= === =================================================
Pin           Dir Use
============= === =================================================
``IFCLK``     in  48 MHz from the bridge, clock of the USB domain
``FD[15:0]``  io  data, split into ``fd_in``, ``fd_out``, ``fd_oe``
``SLRD``      out read strobe, active low, pops EP2
``SLWR``      out write strobe, active low, pushes into EP6
``SLOE``      out output enable, active low, bridge drives FD
``FIFOADR1``  out endpoint select, low EP2, high EP6
``PKTEND``    out commits a short EP6 packet, active low
``FLAGB``     in  EP2 not empty
``FLAGC``     in  EP6 not full
============= === =================================================

The I/O ring captures ``FD``, ``FLAGB`` and ``FLAGC`` in I/O cell registers
(``IN_STAGES`` = 1), and it may also register our outputs in the I/O cells
(``OUT_STAGES`` = 1). Our view of a flag is therefore ``SETTLE`` =
1 + ``IN_STAGES`` + ``OUT_STAGES`` cycles behind any strobe that could change
it, and the sequencer waits that long after every such strobe before it looks
at the flag or the data again.

Reads come one word at a time. The sequencer pushes the word on ``fd_in``
into the down FIFO while it pulses ``SLRD``, then waits ``SETTLE`` cycles for
the next word and the new ``FLAGB``. With ``SETTLE`` = 2 that is one word
every three cycles (32 MB/s), far more than commands need.

Writes run at one word a cycle. EP6 has four buffers of 512 bytes, and it can
only become full when a buffer is committed, which happens at the 256th word
of a packet or at ``PKTEND``. So we count words within the packet, check
``FLAGC`` only before the first word of a packet, and wait ``SETTLE`` cycles
after the 256th word and after every ``PKTEND``. A packet that sits open
with nothing more to write for 64 cycles (1.3 us) is committed with
``PKTEND``, so a list never waits in the bridge for more data.

Direction changes go through a turnaround state. ``fd_oe`` is dropped, or
``SLOE`` raised, and ``FIFOADR1`` changes, ``SETTLE`` cycles before the other
side may drive ``FD``, so the bus is never driven from both ends. When both
endpoints have work the sequencer alternates: at most 16 reads, then writes up
to the end of the current packet.

Crossing and resets
-------------------

Two FIFOs cross between ``IFCLK`` and ``clk``: 16 words down (LUT RAM) and
1,024 words up (one EBR). Both are the dual-clock FIFO of the memory bridge
(``trk_cdc_fifo``), and we use only its full flag on the write side. Both
halves of both FIFOs share one reset, the AND of the USB-domain reset, the
core reset and the watchdog, released through a synchronizer in each domain.
After the release each side keeps a flag that says it is alive, and each side
refuses every transfer until it has seen the other side's flag through a
two-flop synchronizer. The core side calls that ``link_up``.

While the link is down the core side of the up FIFO takes every word and
drops it, so the readers and the command decoder never wait for a link that
is not there. The mux also drops the rest of any packet during which the link
went down, so the host never gets a body without its header.

The watchdog runs on ``clk``. A two-bit counter on ``IFCLK`` provides a
heartbeat that toggles every two ``IFCLK`` cycles. When no heartbeat edge
arrives for 255 ``clk`` cycles (5.1 us), the watchdog pulls the shared reset
and holds it until the heartbeat returns. A USB-domain reset stops the
heartbeat too, so both cases end the same way.

=============== ==============================================================
Domain in reset What happens
=============== ==============================================================
USB             The crossing resets as a unit and ``link_up`` falls. Words in
                the up FIFO are lost, and so is the rest of the packet in
                progress. A command still being collected is dropped whole.
                The bridge keeps its own FIFOs, so host words not yet read
                are read after the release.
IFCLK stopped   As a USB reset, within seven ``clk_usb`` cycles of the
                last ``IFCLK`` edge (the IFCLK watch of the clock and reset
                plan) or at the loss of the USB PLL's lock, whichever comes
                first. Host words read from the stopped bridge in those
                cycles are dropped with the crossing's reset.
                The USB side restarts by itself once the USB PLL is locked
                and, where the IFCLK watch has acted, once ``IFCLK`` has run
                for 2048 cycles.
core            Everything in ``trk_usb`` restarts with the subsystem. The
                crossing resets with it, and host words still in the bridge
                are read once the core is up again.
=============== ==============================================================

After its reset the USB side first commits whatever EP6 holds with
``PKTEND``, because it no longer knows how many words the open packet has,
and our packet count must start on a packet boundary. When EP6 is full there
is no open packet and the step is skipped. The first packet the mux sends
after the link comes up is a link packet (below), and the host must drop
everything it has received since the link event up to that packet.

The first cycle after any of these resets is a normal cycle. A host word that
waits in EP2 at the release is read once both sides have seen each other and
the open packet is committed: 20 IFCLK edges after a USB reset in the
top-level bench, and up to about 100 after a core reset, where the link
packet goes first and is committed after 64 idle edges. The top-level bench
checks that it leaves EP2 within 128 edges.

Host commands
-------------

Host words carry a start flag in bit 15. A word with the flag opens a
command and names it. The words without the flag that follow carry its
arguments in bits 14:0. A start word that arrives while a command is still
incomplete drops that command whole, and a word without the flag while no
command is open is dropped. Both count as framing errors. Because the tail
of a command cut by a reset has no start flag, it can never be taken for a
command of its own, so nothing is replayed.

Start word:

====== ===================================================================
Bits   Field
====== ===================================================================
15     1
14:11  opcode
10:0   tag, returned in the response
====== ===================================================================

========= ========== =============================================== =========
Opcode    Name       Arguments (bits 14:0 of each word)              Words
========= ========== =============================================== =========
0         PING       none                                            1
1         READ       14 space, 11:0 byte address                     2
2         WRITE      as READ, then data 14:0, 29:15 and 31:30        5
3         I2C        14 camera, 13 fast, 12:6 device, 5:3 write      2 to 6
                     count, 2:0 read count, then one byte a word
4         TRACE      10:0 first entry, then 11:0 entry count         3
========= ========== =============================================== =========

Space 0 is the subsystem's APB register map, space 1 the shell registers.
I2C counts are 0 to 4 each. A count above 4 or an unknown opcode gets a
response with status 1 and does nothing. An I2C command writes its bytes
after the address with write, then, with a repeated start, reads its bytes
(acknowledging all but the last), then stops. A write count of zero goes
straight to the read address, and both counts zero only probe the address.
Any NACK ends the transfer with a STOP and status 1. A slave that holds SCL
low for 2^20 ``clk`` cycles (21 ms) ends the transfer with status 1 as well,
so a dead bus cannot hang the decoder.

A START or repeated START is made only on a free bus, SDA seen high while
SCL is high. A device can still hold SDA low when a command starts: a slave
that a reset of this side cut in the middle of a read or of its acknowledge
keeps driving its bit, because nothing resets it (interface document,
section "Trace and I2C"). The master then withholds the START and clocks SCL
instead, one pulse a START symbol, until it sees SDA high (I2C-bus
specification and user manual, section "Bus clear"). Once it is free, the
master makes a START, a STOP and a fresh START, so that the slave begins
again from its idle state, and the command goes on as written. If SDA is
still low after nine pulses, the command ends with status 1 and no transfer.
So status 0 always means that the slave took the whole transfer: a command
never reports bytes written that the slave did not take, nor read bytes
from a transfer whose address the slave never saw.

Every command gets one response packet (type 1) of four words: the start
word, the status (bit 0 set on an APB error or timeout, an unmapped shell
address, an I2C NACK or a bad command), then the 32-bit result, low half
first. The result is the read data, the I2C read bytes (first byte in bits
7:0) or ``USB_ID`` for PING. A TRACE command is answered by a trace
packet (type 5) instead: the start word, the status, the entry count, then
five words an entry (bits 15:0 first, bits 71:64 in the low byte of the
fifth).

The APB master ends an access with an error when ``pready`` has not come in
255 cycles. The list reader wins the APB port over host commands.

Shell registers
---------------

======= ================ === =================================================
Address Name             Acc Description
======= ================ === =================================================
0x000   ``USB_ID``       RO  ``0x55534201``
0x004   ``STREAM``       RW  bit 0 lists of camera 0, bit 1 lists of camera 1,
                             bit 2 preview, bit 3 preview camera (reset 3)
0x008   ``USB_ERRORS``   RO  bits 7:0 framing errors, 15:8 stale list events,
                             23:16 preview frames cut short, 31:24 memory
                             read errors (each saturating at 255)
0x00C   ``LISTS_SENT``   RO  bits 15:0 camera 0, 31:16 camera 1
0x010   ``TRACE_CTRL``   RW  bit 0 arm (write 1), bit 1 stop (write 1), bit 4
                             external trigger enable, bits 26:16 pre-trigger
                             depth (reset 1024)
0x014   ``TRACE_STATUS`` RO  bit 0 armed, bit 1 triggered, bit 2 done, bits
                             26:16 window start in the ring
0x018   ``TRACE_VALUE``  RW  trigger value bits 31:0 (0x01C 63:32, 0x020 71:64)
0x024   ``TRACE_MASK``   RW  trigger mask bits 31:0 (0x028 63:32, 0x02C 71:64)
0x030   ``MEM_STATUS``   RO  bit 0 SDRAM initialised, bit 1 read latency not
                             found (every request ends with SLVERR until the
                             next SDRAM-domain reset), bits 15:8 bursts ended
                             with SLVERR since the core reset (saturating)
======= ================ === =================================================

Upstream packets
----------------

Every packet starts with three words:

===== ===================================================================
Word  Content
===== ===================================================================
0     ``0xA55A``
1     bits 15:12 type, 11:8 zero, 7:0 packet number
2     body length in words
===== ===================================================================

The packet number counts every packet the mux starts, including those it
drops while the link is down, so a gap in the numbers tells the host that
something was lost. Bodies are little-endian: a 64-bit word goes out as four
words, bits 15:0 first.

==== ============= ===========================================================
Type Name          Body
==== ============= ===========================================================
1    response      start word, status, result 15:0, result 31:16
2    list          list header, then every record, four words each
3    preview line  frame number, bit 15 camera and 8:0 line, then the line's
                   pixels, two a word, lower x in bits 7:0
4    preview end   frame number, 0 when every line was sent or 1 when the
                   frame was cut short
5    trace         start word, status, entry count, five words an entry
6    link          ``0x1F2E``, ``0x3D4C``
==== ============= ===========================================================

The mux picks a packet only between packets. A list goes first, then a
response or trace packet, then a preview line. Lists therefore wait at most
one preview line (325 words) or one trace packet, and a preview frame only
loses bandwidth, never data, to lists.

List reader
-----------

The reader takes one subsystem event at a time. For an event of a camera
whose list stream is enabled, while the link is up, it:

1. writes ``LIST_LOCK`` of that camera with bit 4 and the event's slot,
2. reads ``LIST_STATE`` and checks that the slot shows as locked,
3. reads the list header from the ring slot,
4. checks the marker, frame number and camera against the event,
5. streams the header and ``count`` records as one list packet,
6. writes the slot to ``LIST_ACK``.

A lock does not stop a list that the ring has already started in the slot,
and that list's header is written last, so the old header would still match
the event while its records are being replaced. Such a slot shows as being
written (state 3) rather than locked in step 2. When step 2 or step 4 fails,
the ring has taken the slot for a newer list. The reader then releases the
lock, counts a stale event and sends nothing, and the drop shows in the
drops field of a later list header. Events
of disabled cameras, and every event while the link is down, are taken and
dropped without a lock, so their slots stay full until the ring reuses them
and counts the drops. A stalled host stops the reader in the middle of a list
with its slot locked, and the ring goes on in the other three slots.

Reads go out as bursts of up to 32 beats that never cross 1 KB, one burst at
a time, and only when the 512-beat buffer has room for a whole burst, because
read data is never held back. A list of 2,048 records takes 65 or 66 bursts.

The list and preview readers share one pacing counter, which holds their
SDRAM reads to the specification's 20 MB/s. The counter is loaded at the
address handshake of every burst, header reads included, counts down on every
``clk`` cycle, and no new address is offered until it reaches zero.
Consecutive address handshakes of the readers are therefore at least 20 b
cycles apart, where b is the number of beats of the earlier burst, and so are
consecutive rising edges of ``mem_arvalid``. That is 8 bytes every 20
cycles, exactly 20 MB/s when the mux grants the readers at once and less when
the subsystem holds the port. We count from the handshake rather than from
``mem_arvalid``, so a burst that the mux holds up cannot be followed early by
the next one. The load value is 20 b - 2, because the registered
``mem_arvalid`` takes two cycles from a zero count to the next handshake.

A list that is being streamed when the link goes down is still read and
acknowledged, and its words are dropped. Such a list is lost without a drop
count, and the host sees it only as a gap in the packet numbers.

Preview reader
--------------

When the preview is enabled, every event of the preview camera without the
link-lost or memory-error flag starts a preview of that frame. Frame N's
level 1 is in coarse slot N mod 2 of the camera. A line y of level 1 is read
as ``FRAME_W/64`` bursts of four beats, one from each tile of tile row y / 32,
at offset 32 (y mod 32) within the tile, and is sent as one preview line
packet. After the last line an end packet with status 0 follows.

An event of the previewed camera that arrives before frame N is finished ends
frame N with an end packet of status 1, whatever its flags, and frame N+1 then
starts from line 0 unless its event carries the link-lost or memory-error
flag. The reader sends an end packet that is due before it takes another
event. Otherwise an event that cut frame N+1 as well would overwrite the
pending end packet, and frame N would be left without one. The host discards
every frame that ends with status 1, and no line of a frame that ends with
status 0 is stale. Frame N+2 overwrites slot N mod 2 from the top, and its
first level-1 row is written no earlier than 32 line times after the last
active line of frame N+1 (30 lines of blanking and the two rows that level-1
row 0 needs), 0.71 ms at 720p60. The event of frame N+1 is raised within
1.04 ms of that line, the subsystem's part of the latency budget, so the
reader can start a line of frame N after frame N+2's first write. Such a line
can be stale, but its preview is then still in progress when the event of
frame N+1 comes, and that event ends it with status 1. From then on the
reader starts no line of frame N, because it takes a waiting event before
every line, and the line in progress has finished its reads within 32 us. So
every line of a frame that ends with status 0 was read before frame N+2 could
reach it. A flagged event must end the preview too, although it starts none,
because the frame after it writes slot N mod 2 all the same, a whole frame
time before the next event can cut the preview. The preview stops, silently,
while the link is down.

Memory mux
----------

``trk_axi_mux`` puts the readers (master 1) next to the subsystem (master 0)
in front of ``trk_sdram_top``. An address is granted per burst, master 0
first, and an address on offer stays on offer until it is taken. The owner
of every accepted burst goes into a queue for reads, one for write data and
one for write responses, and the slave's in-order responses are routed by the
queue heads. Write data follows the write-address order. Both masters
together never have more than eight reads or eight writes outstanding, the
same promise the subsystem makes on its own. The readers have at most one
read outstanding, so the subsystem waits at most for one reader burst when it
has seven of its own in flight. The readers never write, and their write
channel is tied off at the top.

Trace unit
----------

``trk_trace`` captures ``dbg_data`` (72 bits) on every cycle with
``dbg_valid`` into a ring of 2,048 entries held in ``gen_ram_sdp`` (8 EBR).
Writing 1 to bit 0 of ``TRACE_CTRL`` arms it. The trigger is a masked compare
(``(dbg_data ^ TRACE_VALUE) & TRACE_MASK`` is zero on a valid word) or, when
enabled, a rising edge of ``trig_in`` after a two-flop synchronizer. The
trigger is taken only once ``pre`` words have been captured since arming, so
the window always holds its full pre-trigger part. Capture then goes on until
the ring holds ``2047 - pre`` words after the trigger word, and the unit
stops with ``done`` set.

The window starts ``pre`` words before the trigger word, and a TRACE command
reads it with entry indexes relative to that start, so entry ``pre`` is the
trigger word. An external edge that comes without a valid word makes the next
captured word the trigger entry. ``trig_out`` rises with the trigger and
stays high until the next arm.

Budgets
-------

Throughput
~~~~~~~~~~

The bus moves 96 MB/s. Writes lose ``SETTLE`` cycles a packet of 256 words
(1 %), so the bus is never the limit. The host is assumed to take 20 MB/s
from a bulk endpoint (assumed host figure, as in the specification's USB
budget).

====================================================== =========
Stream                                                 MB/s
====================================================== =========
track lists, largest, with 3 header words a list       2.0
preview, 640 x 360 a frame at 60 frames, with 5 words  14.0
a line of packet overhead
commands, responses and trace read-out                 under 0.5
total                                                  16.5
====================================================== =========

That leaves 3.5 MB/s of the assumed 20. On the memory side the pacing
counter holds the readers to 20 MB/s, the share that the specification's
admission limit budgets for them. A preview line of 640 pixels is 80 beats in
20 four-beat bursts and takes 20 x 80 = 1,600 cycles (32 us), against 46 us a
line at the preview's 13.8 MB/s. The largest list, 2,252 records at 1,126
tracks plus its header, is 2,253 beats and takes 2,253 x 20 = 45,060 cycles
(0.90 ms). In a frame of 16.7 ms the readers are then busy for 360 x 32 us =
11.5 ms of preview and 1.8 ms of lists, 13.3 ms in all. As rates, 13.8 MB/s
of preview and 2 x 18.0 KB x 60 = 2.2 MB/s of lists make 16.0 MB/s, which
leaves 4.0 MB/s of the limit for catching up after a host stall. Over a short
window the readers can take a little more than 20 MB/s, because the last
burst that starts in the window is not yet paid for. In the 6,667 cycles of
the specification's admission window the bursts before the last one carry at
most 6,667 / 20 = 333 beats and the last one up to 32, so 365 beats (2,920 B,
21.9 MB/s), the figure of the specification's worst-window budget.

The read round trip through the memory bridge (40 ``clk`` cycles, assumed
until the memory controller's measured figure replaces it) is shorter than
the 80 cycles of a paced preview burst, so one burst at a time costs no rate
there. Only the single-beat header read, whose data the reader checks before
the first record burst, adds about 25 cycles to each list. The
buffer-to-packet path sends four words in six cycles, 66 MB/s.

Latency
~~~~~~~

The largest list is 18.0 KB (2,252 records). The reader needs 0.90 ms to
read it at 20 cycles a beat, and the host needs the same 0.90 ms at the
assumed 20 MB/s, so the two sides run in step and the list leaves about
0.90 ms after the reader starts it. Both lists of a frame then take 1.80 ms,
the figure of the specification's latency budget. At 1,024 tracks (2,048
records) a list takes 0.82 ms, and at the typical 1,100 records 0.44 ms.

Before that, a list can wait for the preview line in progress, which is at
most 1,600 cycles (32 us) of reads and a packet of 325 words (33 us at the
host). The lock, the state read and the header check add under 1 us, and the
idle commit adds 1.3 us at the end. From the frame's last active line the
worst case is 0.87 ms of tail, 0.16 ms of seed selection, 0.01 ms for the
list header and event, 0.03 ms behind a preview line and 1.80 ms for both
lists, 2.87 ms in all against the 3 ms limit, while no trace read-out is
running (specification, "Latency").

Pin timing
~~~~~~~~~~

The bridge sources ``IFCLK``, which must be its 48 MHz clock: the USB PLL
locks only between 33.3 and 66.7 MHz (VCO 400 to 800 MHz at ``CLKOP_DIV``
12), so a bridge set to 30 MHz leaves the USB side in reset. ``IFCLK``
enters on the dedicated reference input of the upper-right PLL, whose CLKOS
(``clk_usb``) clocks the USB side. We capture ``FD``, ``FLAGB`` and
``FLAGC`` and launch ``SLRD``, ``SLWR``, ``SLOE``, ``PKTEND`` and ``FD`` in
I/O cell registers on it, with no input delay. ``FIFOADR1`` leaves from a
fabric register, because its pin takes no I/O register (pin and bank plan,
section "Banks"). The bridge figures below are assumed values for an
FX2-class part and must be replaced by the data sheet's. The FPGA figures
are those of the pin and bank plan (section "I/O timing figures"), and the
PLL figures are those of the SDRAM capture clock (memory controller
document, section "SDRAM pin timing budget").

================================================= =========== ==========
Figure                                            Value (ns)  Source
================================================= =========== ==========
``IFCLK`` period                                  20.83       48 MHz
bridge clock to ``FD`` and flags, min to max      2.0 to 11.0 assumed
strobe and data setup at the bridge               10.0        assumed
strobe and data hold at the bridge                0           assumed
board trace t, each signal, ``IFCLK`` matched     0.3 to 1.0  assumed
PLL reference pin to PLL input, r                 0.5 to 1.0  assumed
PLL output to I/O register, G                     2.0 to 3.5  assumed
PLL feedback route, F                             0.59-0.70   routed
PLL phase error and clock skew                    +/-0.3      assumed
================================================= =========== ==========

Let c be the time from the ``IFCLK`` edge at our pin to the clock edge at
our I/O registers. The PLL lines up CLKOP at CLKFB, after the feedback route
F, with ``IFCLK`` at its input, r after the pin. CLKOS leads CLKOP by L and
reaches the registers over the global network, G after the PLL, so

    c = r - F + G - L +/- 0.3 ns

which runs from 1.50 - L to 4.21 - L. F is nextpnr's figure for the routed
loop (committed seed, fastest to slowest corner).

Inputs. ``IFCLK`` and the data have the same trace, so at our pins the data
changes 2.0 to 11.0 ns after the ``IFCLK`` edge, and it reaches the register
0.5 to 1.0 ns later. With the register's 0.5 ns setup and hold, setup has
20.83 + c - 11.0 - 1.0 - 0.5 = 8.33 + c and hold has 2.0 + 0.5 - 0.5 - c =
2.0 - c.

Outputs. The bridge sees its own clock edge t before we do, and an output
launched at c reaches it t + c + (1.5 to 5.0) + t after that edge. The
1.5 to 5.0 ns is the fast-slew figure, so every USB output carries
``SLEWRATE=FAST`` (pin and bank plan, section "Drive and slew"). Setup at
the bridge has 20.83 - 10.0 - (2.0 + c + 5.0) = 3.83 - c, and hold has
0.6 + c + 1.5 = 2.1 + c, both at the ends of the trace range.
``FIFOADR1`` adds up to 2.5 ns of fabric route, so its setup has 1.33 - c.
The figure is the clock-to-Q and route of its fabric register, which
``flow/io_route_check.py`` reads from every routed run and fails above
2.5 ns. The four seeds of release 1.0 route it in 1.11 to 1.40 ns
(1.36 ns on the committed seed), which would leave 2.43 - c, but the
placer had put it near the pad by chance. With the 1,126-track design it
sat 40 tiles or more away and took 2.87 to 3.28 ns, so ``flow/floorplan.py``
now moves it beside its pad after placement, with the SDRAM write
registers (floorplan document). There it routes in 1.106 to 1.198 ns on
the four seeds of the layout of commit 9985b87, which leaves 2.63 - c. It changes three cycles before the first
strobe that uses it, though, which is why it and not a strobe takes that
pin.

The two hold margins bound c from both sides, c <= 2.0 ns and c >= -2.1 ns,
a window of 4.1 ns for a spread of 2.71 ns. They are equal at
L = (1.50 + 4.21 + 2.1 - 2.0) / 2 = 2.91 ns. The VCO runs at 576 MHz, so
the PLL shifts CLKOS in steps of 0.217 ns, and we take 14 steps,
L = 3.04 ns, which keeps ``FIFOADR1`` inside one cycle as well. CLKOS then
runs 10 2/8 VCO periods behind CLKOP (``CLKOS_CPHASE`` 21 and
``CLKOS_FPHASE`` 2 against ``CLKOP_CPHASE`` 11), and c runs from -1.54 to
1.17 ns. For comparison, the first design took ``IFCLK`` on a primary clock
pin straight to the registers (c from 2.5 to 4.5 ns) with the I/O cell's
zero-hold input delay on every input and ``PKTEND`` on the fabric pin:

============== =============================== ===========================
Margin (ns)    ``IFCLK`` direct, input delay   USB PLL, L = 3.04 ns
============== =============================== ===========================
input setup    8.83                            6.79
input hold     1.0                             0.83
output setup   -0.67                           2.66
output hold    4.6                             0.56
fabric output  -3.17 (``PKTEND``)              0.16 (``FIFOADR1``)
setup
============== =============================== ===========================

The first design's figures are recomputed here with the same trace range.
One step either way (L of 2.82 or 3.26 ns) still leaves at least 0.34 ns
on every register margin. The top-level testbenches put the bridge model
behind its traces (``tb/models/fx2_board.v``) and give the PLL model r + G
and F. They check the bridge's setup and hold and our registers' on every
edge, at the middle of these ranges, at both ends, and with the clock and
the bridge at opposite ends (``tb/top/run_usb``).

I2C bus timing
~~~~~~~~~~~~~~

``trk_i2c`` runs every bit in four quarters of 240 ``clk`` cycles (4.8 us,
52 kHz) in standard mode and 35 cycles (0.7 us, 357 kHz) in fast mode. SCL is pulled low,
SDA is set, SCL is released and the third quarter counts only once SCL is
seen high, which is 40 to 60 ns after it rises (two-flop synchronizer).
SDA is sampled at the end of the fourth quarter. A START or repeated START
pulls SDA low in the fourth quarter of its own symbol with SCL high, and a
STOP releases it there, and SCL then stays released, so the bus is free
between commands. The START looks at SDA as seen at the end of the
third quarter, with SCL high: if it is low, SDA is left released, the
symbol counts as one clearing pulse and is repeated (section "Host
commands"). A bus clear therefore takes up to nine symbols, 2.8 us each in
fast mode and 19.2 us in standard mode, before the START, STOP and START.
The limits are those of the I2C-bus specification and user manual (section
"Standard, Fast-mode and Fast-mode Plus devices", timing table). The bus is assumed to rise in 0.2 us (2.2 kOhm pull-ups to
1.8 V on the board and 100 pF), within the 1.0 and 0.3 us that the modes
allow.

=================================== ============== ============ ============
Timing (us)                         Master gives   Standard     Fast mode
                                                   min, margin  min, margin
=================================== ============== ============ ============
SCL low, tLOW                       2 quarters     4.7, +4.9    1.3, +0.1
SCL high, tHIGH                     2 quarters     4.0, +5.6    0.6, +0.8
data setup, tSU;DAT                 1 quarter - tr 0.25, +4.35  0.1, +0.4
data hold, tHD;DAT                  1 quarter      0, +4.8      0, +0.7
START hold, tHD;STA                 1 quarter      4.0, +0.8    0.6, +0.1
repeated START setup, tSU;STA       1 quarter      4.7, +0.1    0.6, +0.1
STOP setup, tSU;STO                 1 quarter      4.0, +0.8    0.6, +0.1
bus free, tBUF                      4 quarters     4.7, +14.5   1.3, +1.5
slave data valid before our sample  4 quarters     3.45, +15.7  0.9, +1.9
=================================== ============== ============ ============

Quarters of 125 and 32 cycles, as the master first had, gave a START, a
repeated START and a STOP one quarter of 2.5 us in standard mode, where the
specification asks for 4.0 to 4.7 us, and a fast-mode SCL low of 1.28 us.
The longer quarters close every line, with 0.1 us left on the tightest ones
(the repeated START setup in standard mode and most fast-mode lines). The
standard-mode bus runs at 52 kHz rather than 100, which costs nothing for
the few setup writes a deserializer takes.

Sizes
~~~~~

The down FIFO has 16 words, enough for three full commands, and the
sequencer stops reading when it is full. The up FIFO has 1,024 words, the
size of one EBR, which covers four bridge packets. The reader's buffer holds
512 beats, the depth of the two EBR that a 64-bit word needs, and a burst is
issued only while 32 beats of it are free.

Results
-------

Out-of-context runs use ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context --placer static`` with the
committed seed, a target of 67 MHz on ``clk`` and 64 MHz on ``IFCLK``. The
MHz columns are from ``make ooc`` at commit c9c4796.

=============== ===== ===== === ========= ==========
Unit            LUT4  FF    EBR ``clk``   ``IFCLK``
                                MHz       MHz
=============== ===== ===== === ========= ==========
``trk_usb``     2,132 1,267 3   109.0     154.3
``trk_axi_mux`` 310   40    0   241.3
``trk_trace``   462   364   8   157.0
=============== ===== ===== === ========= ==========

The LUT4 figures are nextpnr's totals, carry cells counted as two LUT4. The
USB unit with its memory mux comes to 2,442 LUT4 and 3 EBR, 2 % over the
budget of about 2,400 LUT4 and well within 6 EBR. In the full design the
readers' write channel of the mux is tied off and most of its write queue
goes away. The trace unit takes 462 LUT4 and 8 EBR against 2,600 and 8.
Both clocks pass their targets (64 MHz for ``IFCLK``, 67 MHz for ``clk``) by
a wide margin. These runs place each unit alone, so they say nothing about
the pin paths, which are budgeted above.

Verification
------------

``tb/usb/run`` builds the bench with Icarus Verilog twice, with direct and
with registered outputs at the pins, and passes only when both runs end with
``RESULT: PASS`` and no line with ``ERROR``. It takes about a minute.
``tb/usb/run --seeds N`` runs both variants with seeds 1 to N, which change
the memory stalls, list sizes and host packet rate. ``tb/usb/run --planted``
runs the bench on copies of the RTL with planted faults and passes only when
every copy fails.

The bench holds the bridge model (``tb/models/fx2_model.v``) with its host,
an I/O ring model, two I2C slave models (``tb/models/i2c_slave_model.v``),
an APB slave with the list lock and acknowledge, a list ring and event queue
that follow the interface document's rules, a memory model behind
``trk_axi_mux``, a stand-in for the subsystem's memory traffic on master 0,
and ``trk_trace`` on a counting probe bus. Frames are 256 x 96, so level 1 is
128 x 48 in four tiles a row.

================================ =============================================
Check                            Fails when
================================ =============================================
bridge protocol                  a read of an empty EP2, a write to a full
                                 EP6, ``PKTEND`` on a full EP6, a strobe with
                                 the wrong ``FIFOADR1``, ``SLRD`` with
                                 ``SLWR``, unknown data written, ``FD``
                                 driven from both ends, a strobe in USB
                                 reset, more than 1,024 words in the up FIFO
                                 (read from its pointers)
packet stream                    a word where a header must start, a packet
                                 number out of sequence outside a link event,
                                 a bad link packet, an unknown type
responses                        a missing, repeated or wrong response, a
                                 wrong status (an unmapped address, a bad
                                 opcode and an APB slave that never answers
                                 must give status 1)
lists                            a list never written, received twice or out
                                 of order, a record or drops field that
                                 differs from what the ring wrote, no stale
                                 event counted when the reader is held in a
                                 long list or locks a slot that is being
                                 written, no read error counted after an
                                 injected error response
preview                          a pixel that differs, a line out of order,
                                 an end packet for the wrong frame, a
                                 complete frame with a missing line
memory                           a burst over 32 beats or across 1 KB, more
                                 than 8 reads or writes outstanding,
                                 ``rready`` or ``bready`` low, write data
                                 before its address, master 0 reading back
                                 other data than it wrote
non-blocking                     master 0 waiting more than 64 cycles for a
                                 handshake, or doing less than 80 % of its
                                 baseline work while the host stalls or
                                 ``IFCLK`` is stopped
list accounting                  more than one list a camera lost at each of
                                 the two link events with lists flowing,
                                 beyond those received, dropped and counted
                                 by the ring, lost with the ring at the core
                                 reset, or still waiting in the ring
trace                            a window of other than 2,048 entries, a
                                 trigger entry other than the trigger word
                                 (or, for ``trig_in``, more than 8 words
                                 after the edge), a gap between entries, a
                                 partial read-out that differs from the
                                 full one, ``trig_out`` low after a trigger
                                 or high after arming
================================ =============================================

The sequence is: commands waiting in the bridge before both resets end,
register reads and writes (with an unmapped address and a bad opcode), I2C on
both cameras (100 kHz, and 400 kHz against a slave that stretches the clock,
and a NACK), lists at a steady rate with 60 register reads among them and
eight short host stalls, an error response on a list read, a long host
stall, a host stall with the reader held in a list of 600 records while six
more lists pass through the ring, the same with a list that is still being
written into the slot of the next event, ``IFCLK`` stopped for 200 us, a USB-domain reset in the middle of a register write, a core reset
in mid-traffic with a command waiting at the release, a preview frame sent
whole and one cut short by the next, frames cut before their first line by
two and by three events back to back, a trace around a compare trigger with
100 words of pre-trigger, and one around a ``trig_in`` edge with 10.

The design review's host stall is 100 ms, six frame times at 60 frames a
second, which is what overruns the four-slot ring. The bench writes a list
per camera every 40 us and stalls the host for 320 us, eight list periods, so
the ring overruns in the same way and the drops must show up in the next
headers.

The planted faults are a decoder that keeps a half-collected command across
a link reset, a sequencer that reads its flags one cycle early, a list reader
that acknowledges a slot without sending its records, an up FIFO whose full
flag compares a pointer difference that does not wrap, a sequencer that pops
an upstream word on the cycle it leaves to read, and a list reader that skips
the ``LIST_STATE`` check. Each makes the bench fail.

Not checked: an I2C slave that never releases SCL (the 21 ms timeout),
write traffic from master 1 through the mux (the readers never write), a
memory error on a preview read, line coverage and any run on the
synthesized netlist. The pin timing is checked in the top-level bench.

Top-level bench
~~~~~~~~~~~~~~~

``tb/top/run_usb`` runs the same units inside ``trk_top`` with Verilator
(``tb/top/usb_top_tb.sv``). Around the top level are both deserializer models
with drifting pixel clocks, the SDRAM model on the board bus, an I2C slave
model (``tb/models/i2c_slave_model.v``) on each camera's pins and the FX2
model as the host. The host drains 100 ns a word, the assumed 20 MB/s, and a
packet reaches it when its words have taken that long. Frames are 1280 x 96
with 30 lines of blanking at 720p line timing. The bench follows the packets
at the pins to time them, and ``usb_check.py`` parses the host's stream after
the run and runs the model. The bridge model sits behind its traces
(``tb/models/fx2_board.v``), which checks the setup and hold of every edge at
the bridge and at our input registers against the pin timing budget above.
The scenarios run four at a time (``USBTOP_JOBS``).

===================== ====== ======================================================
Scenario              Frames What it exercises
===================== ====== ======================================================
``lists``             6      every list of both cameras, register reads, latency
``lists11``           11     the same over eleven frames, the reference for
                             ``stall``
``stall``             11     the host stops for six frames and the ring overruns
``ifclk``             7      ``IFCLK`` stopped for 3 ms with a list on its way up
``ifclk_hold``        7      the same with a PLL that keeps its lock and CLKOS
                             running, so only the IFCLK watch stops the USB side
``preview``           7      lists and the preview of camera 0, with the host
                             stalled from 200 us into the preview of frame 2 until
                             line 8 of frame 4, so that frame 2 is cut short
``preview_loss``      7      the same stall from the start of frame 2's preview
                             until line 20 of frame 4, with camera 0's link lost
                             for 5 us in frame 3, so that only a flagged event can
                             end frame 2
``commands``          5      register writes, read-backs and unmapped addresses,
                             I2C on both cameras, a compare trigger and a
                             ``trig_in`` trigger of the trace, ``MEM_STATUS``
``corner_early``      5      ``commands`` with every delay of the pin timing
``corner_late``              budget at its early or late end
``latency_not_found`` 3      an SDRAM data bit read low, so the controller finds
                             no read latency: ``MEM_STATUS`` through USB before
                             and after the failure, SLVERR on every request
===================== ====== ======================================================

Short runs also put the clock and the bridge at opposite ends of their
ranges, which gives the input setup and hold margins of the budget, and one
with the clock 3 ns late must fail. Two runs with ``IFCLK`` at 30 MHz, from
the start and after 100 us at 48 MHz, must keep the USB side in reset with
nothing taken by the bridge.

=============== ==============================================================
Check           Fails when
=============== ==============================================================
lists           a list at the host differs from its list in SDRAM or from the
                model (with the reader's ring commands replayed), or the lists
                do not add up as in the unit bench
latency         a list's last word is at the pins more than 3 ms after the last
                active pixel of its frame (``lists``, ``lists11``)
preview         a frame that ends with status 0 misses a line, has one out of
                order, or has a pixel other than the model's level 1 of that
                frame (a line that holds frame N+2's pixels is reported as
                stale), ``USB_ERRORS`` bits 23:16 differ from the frames cut
                short, or in ``preview`` a frame other than 2 is cut short
registers       an unmapped subsystem or shell address or a bad opcode does not
                answer status 1 and zero, a mapped one does not answer status
                0, or a read-back, reset value, ``ID`` or ``CAPACITY`` differs
                from the register map
I2C             a status or read bytes differ from a slave with a pointer byte
                whose registers start at i xor 0x5A, a wrong device address
                or a count above 4 does not answer status 1, or the camera 1
                slave never stretched SCL
trace           an entry read out differs from the 72-bit bus at the trace
                input as the bench sampled it from the arm on. The trigger
                entry is the first matching word from entry ``pre`` on, or
                the first word captured two ``clk`` edges after the first edge
                that sees ``trig_in`` high. It also fails when the 2,048
                entries are not all read, ``TRACE_STATUS`` shows another
                window start or no ``done``, or ``trig_out`` does not rise on
                the edge after the trigger and stay high until the next arm
APB             at the subsystem boundary, ``apb_psel`` or ``apb_penable``
                changes on a ``clk`` edge without ``pclk_en``, the address or
                data of a transfer change, a sampled setup phase is not
                followed by ``apb_penable``, or a transfer ends without
                ``apb_pready``
memory          a beat that the readers take differs from what the subsystem
                wrote there, other than the value before a write that is
                still in flight (written less than 10 us before), plus the
                memory-path checks of the top-level bench
pins            a strobe, ``FIFOADR1`` or driven ``FD`` misses the bridge's
                setup or hold, ``FD`` or a flag misses our register's setup or
                hold, ``FIFOADR1`` changes within two bridge edges before a
                strobe, or no edge was checked
IFCLK stop      the USB side is not in reset within 7 ``clk_usb`` edges of
                the last ``IFCLK`` edge, the bridge takes a strobe while
                ``IFCLK`` is stopped, or the reset ends before ``IFCLK`` has
                run 2048 edges (``ifclk_hold``) or LOCK has risen (``ifclk``)
=============== ==============================================================

Each host-side check is also run once on a bad expected value and must fail:
a list record, a list cut short, a 0.05 ms latency limit, a preview pixel, a
register read-back, an I2C read byte and a trace entry. The APB rules run a
second time against the opposite phase of ``pclk_en``, where they must fail.

``tb/top/run_full_top [FRAMES]`` is the full-length run outside CI: seven
deserializer frames by default at 1280 x 720 and 750 lines, the images of
the subsystem's ``full720`` scenario, lists of both cameras and the preview
of camera 0. Every list and every complete preview frame is compared with the
model, and the run fails when a camera drops a list or delivers lists more
than 1 % slower than its frame rate, when the SDRAM commands carry more than
280 MB/s (the usable figure), when USB carries more than the assumed 20 MB/s
or cuts a preview frame short, or when both lists of any frame are not at the
pins within 3 ms of its last active line.

Two of these checks found faults that are now fixed (design review, rows
T1 and T2). In ``preview_loss`` the link-lost event of frame 3 did not end
the preview of frame 2, which then read lines that frame 4 had already
written. The APB check found setup phases that started on edges without
``pclk_en``, because ``trk_usb_apb`` raised ``apb_psel`` as soon as a
request came.

Not checked at the top level: an I2C slave that never releases SCL, a
USB-domain or core reset with the preview running, a memory error on a
preview read, the trace's stop bit, and any run on the synthesized netlist.
