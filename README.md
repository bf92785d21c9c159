# lewes-proto: census-transform feature tracker

The tracker follows up to 1,024 features on each of two 720p60 cameras. Its
subsystem `trk_subsys` is plain Verilog with generic cells, written to go to
silicon unchanged. The FPGA prototype on an LFE5U-85F (grade 8, CABGA381) runs
the subsystem at 50 MHz behind bridges to two camera deserializers, a 32-bit
SDR SDRAM at 100 MHz and a 16-bit USB 2.0 FIFO bridge at 48 MHz.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | design specification: matching, bands, ordering, seeding, traffic, latency, resources |
| doc/interface.rst | ports, registers and memory formats of `trk_subsys` |
| doc/microarchitecture.rst | units inside the subsystem and their interfaces |
| doc/clocks_resets.rst | clock and reset plan, crossings |
| doc/design_review.rst | review findings, fixes and the tests that cover them |

## Status

The specification, interface and review table are written. The model, RTL,
testbenches and flow are being built; this section lists what is met and what
is open as each part lands.

## Known issues

- Nothing is built yet beyond the documents and the generic cell library.
