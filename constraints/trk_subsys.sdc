# trk_subsys timing constraints

# Subsystem clock
# 50 MHz as in the FPGA prototype. The SoC sets its own period here.
set clock_period 20.0
create_clock -name clk -period $clock_period [get_ports clk]

# Gated camera clocks
# Each camera's pipeline runs on the output of its gen_clkgate, in phase with
# clk. The register port needs no clock of its own, because gen_clkdiv gives
# only the phase enable pclk_en on clk (see the register slave below).
create_generated_clock -name clk_cam0 -source [get_ports clk] -divide_by 1 [get_pins camera0/gate/gclk]
create_generated_clock -name clk_cam1 -source [get_ports clk] -divide_by 1 [get_pins camera1/gate/gclk]

# Port budget
# The subsystem interface document ("Ports") gives no external timing, so
# every port is given 40 % of the period outside the subsystem and a zero
# minimum delay. That leaves 60 % inside between a port and a register, and
# 20 % for the combinational paths from camN_valid, camN_sof and camN_lost to
# camN_ready. The other paths across the subsystem, from APB to apb_prdata
# and apb_pslverr, have two cycles.
set input_max [expr {0.4 * $clock_period}]
set output_max [expr {0.4 * $clock_period}]

# Reset
# rst_n gets an input delay like any other input, so the recovery and removal
# checks at the two flip-flops of reset_sync stay in. No false path is set.
set_input_delay -clock clk -max $input_max [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]

# Phase enable and interrupt
set_output_delay -clock clk -max $output_max [get_ports {pclk_en irq}]
set_output_delay -clock clk -min 0.0 [get_ports {pclk_en irq}]

# Camera streams
set camera_inputs [get_ports {cam0_valid cam0_data[*] cam0_sof cam0_eol cam0_lost
                              cam1_valid cam1_data[*] cam1_sof cam1_eol cam1_lost}]
set_input_delay -clock clk -max $input_max $camera_inputs
set_input_delay -clock clk -min 0.0 $camera_inputs
set_output_delay -clock clk -max $output_max [get_ports {cam0_ready cam1_ready}]
set_output_delay -clock clk -min 0.0 [get_ports {cam0_ready cam1_ready}]

# Memory master
set memory_inputs [get_ports {mem_awready mem_wready mem_bvalid mem_bresp[*]
                              mem_arready mem_rvalid mem_rdata[*] mem_rresp[*] mem_rlast}]
set memory_outputs [get_ports {mem_awvalid mem_awaddr[*] mem_awlen[*] mem_wvalid mem_wdata[*]
                               mem_wlast mem_bready mem_arvalid mem_araddr[*] mem_arlen[*] mem_rready}]
set_input_delay -clock clk -max $input_max $memory_inputs
set_input_delay -clock clk -min 0.0 $memory_inputs
set_output_delay -clock clk -max $output_max $memory_outputs
set_output_delay -clock clk -min 0.0 $memory_outputs

# Register slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock clk -max $input_max $apb_inputs
set_input_delay -clock clk -min 0.0 $apb_inputs
set_output_delay -clock clk -max $output_max $apb_outputs
set_output_delay -clock clk -min 0.0 $apb_outputs

# The APB master runs on clk with pclk_en as its enable, so its outputs change
# only at an edge where pclk_en is high, and the subsystem samples them at the
# next such edge, two cycles later. With pclk_en low, the next state of
# trk_regs does not depend on them (flow/sta/apb_proof.ys proves it, and
# flow/sta/run checks that their paths end nowhere else), and the master
# samples apb_prdata and apb_pslverr only at pclk_en edges. Paths from these
# inputs therefore get two cycles for setup, and the hold check stays at the
# launch edge.
set_multicycle_path -setup 2 -from $apb_inputs
set_multicycle_path -hold 1 -from $apb_inputs

# Event stream
set_input_delay -clock clk -max $input_max [get_ports evt_ready]
set_input_delay -clock clk -min 0.0 [get_ports evt_ready]
set event_outputs [get_ports {evt_valid evt_camera evt_frame[*] evt_slot[*] evt_count[*] evt_flags[*]}]
set_output_delay -clock clk -max $output_max $event_outputs
set_output_delay -clock clk -min 0.0 $event_outputs

# Debug probes
set_output_delay -clock clk -max $output_max [get_ports {dbg_data[*] dbg_valid}]
set_output_delay -clock clk -min 0.0 [get_ports {dbg_data[*] dbg_valid}]
