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
trk_usb_cdc    dual-clock FIFO with Gray pointers, show-ahead read side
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
1,024 words up (one EBR). Both halves of both FIFOs share one reset, the AND
of the USB-domain reset, the core reset and the watchdog, released through a
synchronizer in each domain. After the release each side keeps a flag that
says it is alive, and each side refuses every transfer until it has seen the
other side's flag through a two-flop synchronizer. The core side calls that
``link_up``.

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
IFCLK stopped   As a USB reset, after the 5.1 us watchdog. The USB side
                restarts by itself when ``IFCLK`` returns.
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
waits in EP2 at the release is read as soon as both sides have seen each
other, about six cycles later, and the bench checks that it runs.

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

Every command gets one response packet (type 1) of four words: the start
word, the status (bit 0 set on an APB error or timeout, an unmapped shell
address, an I2C NACK or a bad command), then the 32-bit result, low half
first. The result is the read data, the I2C read bytes (first byte in bits
7:0) or the ``ID`` value for PING. A TRACE command is answered by a trace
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

An event of frame N+1 that arrives before frame N is finished ends frame N
with an end packet of status 1, and frame N+1 starts from line 0. The host
must discard the lines of a frame that ends with status 1. Frame N+2 starts
writing slot N mod 2 from its top rows before the event of frame N+1 arrives,
but the lines it overwrites in that time were sent long before, because lines
go out top-down. A line that might still be read after that point belongs to
a frame that the event of N+1 then cuts short. The preview stops, silently,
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

That leaves 3.5 MB/s of the assumed 20. On the memory side the reader sends
one burst at a time. Assuming a read round trip of 40 ``clk`` cycles through
the memory bridge (assumed, to be replaced by the memory controller's
measured figure), a preview line of 20 four-beat bursts takes about 880
cycles (17.6 us), against 46 us a line at 13.8 MB/s. A list reads at about
180 MB/s. The buffer-to-packet path sends four words in six cycles, 66 MB/s.

Latency
~~~~~~~

A list of 2,048 records is 16.4 KB. Its bursts take about 94 us, and at the
assumed 20 MB/s the host needs 0.82 ms for it, which is the figure the
specification's latency budget allows for each list. The idle commit adds
1.3 us at the end. A list can also wait behind one preview line (14 us at
20 MB/s) and behind the other camera's list.

Pin timing
~~~~~~~~~~

The part figures below are assumed values for an FX2-class bridge with
``IFCLK`` sourced by the bridge, and must be replaced by the datasheet
figures of the fitted part. Board and FPGA figures are assumed as well, until
the routed I/O timing is read from nextpnr.

================================================= =========== ==========
Figure                                            Value       Source
================================================= =========== ==========
``IFCLK`` period                                  20.83 ns    48 MHz
bridge clock to ``FD`` and flags, max / min       11.0 / 2.0  assumed
strobe and data setup at the bridge               10.0 ns     assumed
strobe and data hold at the bridge                0 ns        assumed
board delay, each way                             1.0 ns      assumed
``IFCLK`` pin to FPGA register clock              3.0 ns      assumed
fabric register to pad                            7.0 ns      assumed
I/O cell register to pad                          4.5 ns      assumed
I/O cell input setup / hold                       0.5 / 0 ns  assumed
================================================= =========== ==========

Outputs reach the bridge at 1 + 3 + 7 + 1 = 12.0 ns after its edge from a
fabric register, against 20.83 - 10.0 = 10.83 ns allowed, which fails by
1.2 ns. From an I/O cell register they arrive at 9.5 ns, with 1.3 ns to spare,
so the strobes, ``FD`` and its enable must leave from I/O cell registers and
``trk_usb`` must then be built with ``OUT_STAGES`` = 1. Hold at the bridge
has at least 8 ns.

Inputs leave the bridge at most 11 ns after its edge and reach our I/O cell
at 12 ns. The next capture edge reaches the I/O cell at 20.83 + 1 + 3 =
24.8 ns, which leaves 12.3 ns of setup slack. For hold, the earliest new data
arrives 3 ns after the bridge edge, while the same edge reaches our register
at 4 ns, so hold fails by 1 ns with these figures. An input delay of about
2 ns in the I/O cell on ``FD``, ``FLAGB`` and ``FLAGC`` fixes it, and the
routed clock insertion decides the exact value.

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
committed seed and a 67 MHz target on every clock.

=============== ===== ===== === ========= ==========
Unit            LUT4  FF    EBR ``clk``   ``IFCLK``
                                MHz       MHz
=============== ===== ===== === ========= ==========
``trk_usb``     2,132 1,267 3   111.0     169.4
``trk_axi_mux`` 310   40    0   244.6
``trk_trace``   462   364   8   147.4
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
whole and one cut short by the next, a trace around a compare trigger with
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
memory error on a preview read, line coverage, any run on the synthesized
netlist, and the pin timing above, which rests on assumed figures.
