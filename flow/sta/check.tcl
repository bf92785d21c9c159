# OpenSTA check of the trk_subsys netlist against one SDC

set build $::env(STA_BUILD)
set reports $::env(STA_REPORTS)
set sdc $::env(STA_SDC)

# Design
read_liberty $build/gates.lib
read_liberty $build/macros.lib
read_verilog $build/netlist.v
link_design trk_subsys
read_sdc $sdc
puts "@@ read $sdc"

# Constraint checks
# Each section of the log is framed by @@ lines for flow/sta/sta_report.py,
# which fails the run on any line that it cannot read.
puts "@@ begin check_setup"
set clean [check_setup -verbose]
puts "@@ end check_setup $clean"

# Gated clocks
# check_setup passes a gate output without its own clock, because clk also
# reaches the registers through the gate's clock arc, so each gate output is
# looked up among the clock sources.
set sources [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set sources [get_full_name $source] \
            "[get_name $clock] [get_property $clock is_generated]"
    }
}
puts "@@ begin gate_clocks"
foreach gate [get_cells -hierarchical -filter "ref_name == gen_clkgate"] {
    set output [get_full_name [get_pins -of_objects $gate -filter "direction == output"]]
    if {[dict exists $sources $output]} {
        puts "gate $output [dict get $sources $output]"
    } else {
        puts "gate $output none"
    }
}
puts "@@ end gate_clocks"

# Reach of the APB multicycle paths
puts "@@ begin apb_endpoints"
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
foreach path_end [find_timing_paths -from $apb_inputs -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts "endpoint [get_full_name [$path_end pin]]"
}
puts "@@ end apb_endpoints"

# Clocks
puts "@@ begin clocks"
report_clock_properties
puts "@@ end clocks"

# Paths
report_checks -path_delay max -group_path_count 5 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_checks -from [all_inputs] -to [all_outputs] -path_delay max \
    -group_path_count 20 -unique_paths_to_endpoint > $reports/feedthrough.rpt

puts "@@ begin slack"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
puts "@@ end slack"
puts "@@ done"
