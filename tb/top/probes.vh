// Engine result ports of each camera, for the cycles-a-track check
`define ENGINE0 dut.camera0.engine
`define ENGINE1 dut.camera1.engine
