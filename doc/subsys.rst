Subsystem top, memory arbiter and registers
===========================================

``trk_subsys`` holds two ``trk_camera`` pipelines, the memory arbiter
``trk_mem_arb`` and the register block ``trk_regs``. Everything runs on
``clk``. The external reset goes through one ``gen_rst_sync`` and the
synchronized reset drives every unit. Each camera sits behind its own clock
gate, and the register port is timed by a divide-by-two phase from
``gen_clkdiv``.

Memory arbiter
--------------

The arbiter connects six memory clients to the ``mem_*`` master. Reads and
writes are arbitrated separately, and a grant is one burst.

====== ======== ===============
Client Camera   Unit
====== ======== ===============
0      0        pyramid
1      0        engine
2      0        list writer
3      1        pyramid
4      1        engine
5      1        list writer
====== ======== ===============

Grant rule
~~~~~~~~~~

On each channel the arbiter keeps the number of the client granted last. A
grant goes to the first client with a request of that direction, searching
in ring order from the client after the last one granted (client 0 after
reset). Two clients requesting in the same cycle are therefore served in ring
order from the last grant. For example, when the last read went to client 4
and clients 1 and 5 both request reads, client 5 is granted first.

A grant is made in every cycle in which a request is waiting, the address
register of that channel is empty or is being taken (``mem_arready`` or
``mem_awready``), and fewer than 8 bursts of that channel are open. A burst
is open from its grant until its last read beat or its write response, so
the count at the memory port never exceeds 8. ``mc_req_ready`` is
combinational from ``mc_req_valid`` and the memory's address ready, so a
client must not make its request depend on the ready.

The arbiter testbench checks both statements in every cycle: a winner must
be the first requester in ring order, and a waiting request with room to
grant must be granted.

Data and responses
~~~~~~~~~~~~~~~~~~

Every grant is recorded in a queue of client numbers, one for reads and one
for writes, 8 entries each. Read beats go to the client at the head of the
read queue, one cycle after ``mem_rvalid``, and ``mem_rlast`` pops the queue.
``mc_rdata``, ``mc_rlast`` and ``mc_rerr`` are shared by all clients, and
``mc_rvalid`` selects the client.

Write data passes straight from the client at the head of the write queue to
``mem_w*``, but only once the memory has taken that burst's address. A
client's data therefore waits for its own address handshake, and bursts send
their data in grant order. Write responses walk the same queue with a second
pointer and return to their client as ``mc_wdone``, one cycle after
``mem_bvalid``.

A response other than OKAY is passed to its client (``mc_rerr`` on each
beat, ``mc_werr`` with ``mc_wdone``). ``mem_err`` pulses once per burst that
had an error, at its last read beat or its write response, and goes to both
tables. An SDRAM reset that ends 8 reads and 8 writes with errors gives up to
16 pulses, so the tables must treat pulses that arrive during one abort as a
single error.

Track traffic per camera
~~~~~~~~~~~~~~~~~~~~~~~~

The tracking traffic of a camera is the traffic of its engine, clients 1 and
4. While both engines have requests waiting, the ring passes each of them
once between two grants to the other, so their grants alternate and each
engine gets exactly half of the engine grants. Both engines issue the same
burst mix per track (single-beat coarse rows and 26-beat patches), so equal
grants give equal bytes, and each camera has half of the track bandwidth
(98 MB/s of the 196 MB/s in the specification's admission arithmetic). A
camera that does not use its half leaves it to the other.

At most five grants to other clients on the same channel come between a
request and its grant, which is at most 160 beats.

Registers
---------

The register block decodes the APB port, holds the settings and the
interrupt state, and queues list events. The register map is in the
subsystem interface document.

APB timing
~~~~~~~~~~

``pclk_en`` is high on every second ``clk`` cycle, first in the second cycle
after the reset release. The APB inputs are sampled only on ``clk`` edges
where ``pclk_en`` is high, so a master on the divided clock sees an ordinary
APB3 slave. ``apb_pready`` is low in reset and high from the first edge after
the release, so no access has wait states. Read data and ``apb_pslverr`` are
decoded from ``apb_paddr`` while ``apb_psel`` is high, and a setup phase is
not needed for the access to complete.

===================== =====================================================
Event                 Timing
===================== =====================================================
register write        takes effect at the access-phase edge
``LIST_LOCK`` write   pulse to the camera's table in the next cycle, with
                      ``list_command`` = {bit 4, slot}
``LIST_ACK`` write    pulse in the next cycle, ``list_command`` = {0, slot}
``IRQ_STATUS`` set    the cycle after the source pulse
``irq``               registered, in the same cycle as the status bit
===================== =====================================================

An access to an address outside the map (any address not word aligned, in
0x024 to 0x0FF, 0x128 to 0x17F, 0x1A8 to 0x1FF, or from 0x200 up) completes
with ``apb_pslverr`` high, reads zero and writes nothing. Writes to read-only
registers are ignored without an error, and ``LIST_ACK`` reads zero.

``IRQ_STATUS`` bits 0 and 1 are set by every list event of camera 0 and 1,
bits 2 and 3 by a list event whose flags show a lost link or a band
overwrite, and bit 4 by ``mem_err``. A set and a write-one-to-clear of the
same bit in the same cycle leave the bit set.

Events
~~~~~~

Each camera's list events queue four deep. When a queue is full, a new event
replaces its oldest. The event on offer is held in the ``evt_*`` output
register until taken, and it no longer counts in the four. When both queues
hold events, the camera not served last goes next, so with a stalled reader
each camera still gets every second event.

Clock gate
----------

Each camera's pyramid, bands, engine and table run on the output of a
``gen_clkgate``. Its enable is low only when CTRL disables the camera and the
camera is idle:

* the pyramid waits for a frame, has no frame start or abort on its way to
  the table and no work of a cut frame left (``cam_waiting``),
* the engine is idle (``eng_idle``) and the table is idle,
* no memory transfer of the camera's three clients is open,
* no ``LIST_LOCK``, ``LIST_ACK`` or ``mem_err`` pulse is present,
* ``camN_lost`` is low.

The pulses open the gate for the cycle they arrive in, so the table still
tracks its list ring while the camera is stopped. A loss holds the gate open
while ``camN_lost`` is high, and the pyramid takes it as with the camera
running: after a finished frame the table lists its tracks as ``LINK_LOST``,
which keeps the gate open until the list is written. While the gate is closed
the camera stream is taken and dropped (``camN_ready`` high), to avoid
filling the receiver's FIFO. After CTRL enables the camera again, it joins at
the next frame start with the tracks it held. From the closing of the gate
``trk_camera`` drops every beat until CTRL has enabled the camera and a beat
with ``camN_sof`` high and ``camN_lost`` low arrives. The pyramid would take
a beat from the middle of a frame as a stray beat and abort the next frame
with a ``LINK_LOST`` list. A frame start in a cycle in which only a pulse, a
loss or a list holds the gate open is dropped as well, because the stopped
camera would otherwise receive that frame, and with a frame tail longer than
the blanking every frame after it.

The FPGA build passes the gated clock straight through. Logic behind the gate
must therefore hold its state by its own enables whenever the gate enable is
low, and ``trk_camera`` masks the stream valid with the gate enable for that
reason. Every other input of the four units is either idle in that state or
one of the signals that open the gate. A simulation-only check in
``trk_camera`` compares every unit output across each edge at which the gate
was closed, and it also flags any band write, candidate read, job or result
handshake and memory request while the gate is closed. Either prints an
error. With the real gate the output comparison holds by construction, so it
is meant for simulations with the FPGA version of the cell.

The camera gate testbench checks the rule from outside. It runs one
``trk_camera`` at 256 x 96 in both builds on the same seeded stimulus and
compares every output cycle by cycle. After two frames the camera is stopped,
and for 60,000 cycles with the gate closed the stream, every setting but the
enable, ``list_command``, the memory readies and the shared read bus change
at random, while losses of 1 to 500 cycles and ``LIST_LOCK``, ``LIST_ACK``
and error pulses open the gate at random points. The loss must give a
``LINK_LOST`` list of the held tracks within a frame time, and after a
restart the camera must keep its tracks. A second run of each build
(``+drain``) stops the camera in a frame and cuts that frame, or the next,
by a loss, a beat with ``sof`` or an early ``eol``, with the pyramid's
memory client granted about once in 500 cycles in some of the cases, and
checks at every closing of the gate that the pyramid has no step, tile row
or patch job pending. A difference between the builds, a closed-gate error
or pending work fails the run.

Reset
-----

While the synchronized reset is low, ``camN_ready``, ``mem_awvalid``,
``mem_arvalid``, ``mem_wvalid``, ``apb_pready``, ``evt_valid`` and
``dbg_valid`` are low, and ``mem_bready`` and ``mem_rready`` are high. The
first cycle after the release is a normal cycle. The divider restarts with
the reset, so ``pclk_en`` is low in that cycle and high in the next.

Integration
-----------

Beyond the microarchitecture's interfaces, the units are wired as follows.

====================== ============== ============= ==========================
Signal                 From           To            Note
====================== ============== ============= ==========================
``frm_par``            table          pyramid       frame number parity
``frm_harris_min``     table          pyramid       snapshot at frame start
``cfg_*``              registers      table         sampled at ``frm_start``
``list_lock/ack``      registers      table         pulses, one per camera
``list_command``       registers      both tables   {lock, slot}
``list_event*``        table          registers     event record
``mem_err``            arbiter        both tables   one pulse per error burst
``eng_err``            engine         probe only    same errors as ``mem_err``
``mem_err`` (pyramid)  pyramid        probe only    same errors as ``mem_err``
``overrun``            pyramid        camera        counted in ``OVERRUNS``
``frm_overrun``        pyramid        probe only    not yet a table input
``idle``               table          clock gate
====================== ============== ============= ==========================

Debug probe
~~~~~~~~~~~

``dbg_data`` and ``dbg_valid`` are registered, one cycle behind the bus.

========= ================================================================
PROBE_SEL Bus
========= ================================================================
0, 4      engine results of camera 0, 1 (status, slot, c, cost, cycles,
          error and overrun bits)
1, 5      engine jobs (slot, S, V, new, parity)
2, 6      frame status pulses with ``frm_overrun``, ``frm_seq``,
          ``frm_rows``, ``frm_abs0``
3, 7      band port A writes (enables, level-0 address and data)
8         memory address handshakes (read and write address and length)
9         memory read data with response
10        memory write data and write responses
11 to 15  none, ``dbg_valid`` low
========= ================================================================

Verification
------------

``tb/subsys/run`` lints ``trk_mem_arb`` and ``trk_regs`` alone and the whole
subsystem with Verilator, then runs three testbenches in Icarus, and a frame
test and the camera gate testbench in Verilator. It exits with zero only if every step passes. In the
whole-subsystem lint only warnings in this document's four modules fail, and
the other units' warnings are counted. ``tb/subsys/mutate`` plants sixteen faults in copies of the
four modules and ``trk_pyramid`` and fails unless the run catches every one.

The arbiter testbench drives six random clients (random directions,
addresses and bursts of 1 to 32 beats within 1 KB) against a memory model
with random ready signals, random latency and SLVERR on fixed addresses. It
runs 40,000 cycles of mixed traffic with a reset of the arbiter, the clients
and the memory model in the middle, then 6,000 cycles with every client
requesting reads, 6,000 cycles with every client requesting writes, and a
read-back of every write region, with three seeds.
It checks read data and order per client, write contents after read-back,
write data never ahead of its address, at most 8 reads and 8 writes open
(the depth is reached), burst rules, error flags and the ``mem_err`` count,
the grant rule at every grant, and equal shares under saturation.

The register testbench checks every register's reset value and access type,
W1C with a simultaneous set, ``irq``, unmapped addresses, ``pclk_en``
toggling, one pulse per ``LIST_LOCK`` and ``LIST_ACK`` access, an access held
over an edge without ``pclk_en``, the event queues with a stalled reader, and
a reset in mid-access followed by an access in the first cycle after it.

The top-level smoke test runs ``trk_subsys`` with all units at 1280 x 96,
once with the clock gate cell and once with a pass-through gate. It checks
that every port refuses transfers in reset, that no control output is
unknown after reset, an access in the first cycle after each of two resets,
that both gates close when CTRL disables the cameras, that a stopped camera
drains its stream without opening its gate, and that the closed-gate check
stays quiet. It sends no frame.

The frame test sends two 1280 x 96 frames of a synthetic texture to camera 0,
the second shifted by one pixel, and expects two list events. Camera 1 gets
the same stream while CTRL stops it, and it must give no event and keep its
gate closed for most of the run. Each list
header in memory must match its event, the first list must hold only
``NEW`` records, and at least 90 % of the ``TRACKED`` records of the second
list must lie within half a pixel of the shift. The engine results seen on
the debug probe must equal the records that came from the engine. A reset
then cuts a third frame after 40 rows, and a frame whose first beat comes
in the first cycle after the reset must give frame 0 again with as many new
tracks as the first list, on camera 0 and on camera 1, which the reset
enables. The test runs with the clock gate cell and with the pass-through
gate. It is a wiring test of the whole pipeline, not a comparison with the
bit-exact model.

Results
-------

The figures below come from ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5
--85k --package CABGA381 --speed 8 --out-of-context --placer static --freq
67 --seed 1`` on each module alone.

============== ===== ===== === ==== ==========
Module         LUT4  FF    EBR Mult Fmax (MHz)
============== ===== ===== === ==== ==========
trk_mem_arb    843   227   0   0    137.4
trk_regs       639   403   0   0    182.8
============== ===== ===== === ==== ==========

The Fmax column is from ``make ooc`` at commit c9c4796.

On the testbenches, the arbiter reached 8 open reads and 8 open writes with
every seed, and under saturation every client got the same number of grants
within one. The frame test kept 149 of 174 tracks in the second frame, 148
of them within half a pixel of the shift.
