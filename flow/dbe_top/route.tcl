# Top routing: global route, repair on its wires, detailed route, fill

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage clock
set_dont_use [concat $dont_use $repair_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
global_route -congestion_report_file [report_file route_congestion.rpt]
estimate_parasitics -global_routing

# In shift both scanned clocks come from one tester clock, in phase, so the
# ring_clk registers must be clocked with the core_clk registers, or the
# paths between the ring node and the core fail hold there. The ring_clk
# tree serves a small area and comes out about 200 ps shorter, so buffers go
# in at its root, one at a time, until the two mean arrivals meet. This is
# done on global routes, once the trees are final, and trimmed on extracted
# wires in the eco stage.
lassign $shift_clocks leading delayed
set root [get_nets -of_objects [get_ports $delayed]]
set lag [expr {[mean_register_arrival $leading $clock_blocks] - [mean_register_arrival $delayed $clock_blocks]}]
set step $lag
set delays {}
while {$lag > $step / 2.0 && [llength $delays] < $clock_delay_limit} {
    global_route -start_incremental
    lappend delays [insert_buffer -net $root -buffer_cell $clock_delay_cell \
        -buffer_name ${delayed}_delay -net_name ${delayed}_delay]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set before $lag
    set lag [expr {[mean_register_arrival $leading $clock_blocks] - [mean_register_arrival $delayed $clock_blocks]}]
    set step [expr {$before - $lag}]
}
if {[llength $delays]} {
    set_dont_touch $delays
}
puts "route: $delayed delayed by [llength $delays] buffers, [format %.1f $lag] ps behind $leading"

# Repair on the global routes
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route, held to the slice's layers
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [report_file route_drc.rpt]

# Fill every row, then join the new cells' supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file [report_file route_antennas.txt]

save_stage route
write_verilog $::env(BUILD_DIR)/route.v

# Reports on extracted wires
extract_for_timing
report_worst_slack -max > [report_file route_wns.txt]
report_tns -max > [report_file route_tns.txt]
report_worst_slack -min > [report_file route_hold.txt]
report_checks -path_delay max -group_path_count 5 > [report_file route_paths.txt]
report_checks -path_delay min -group_path_count 5 > [report_file route_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file route_electrical.txt]
report_clock_skew > [report_file route_skew.txt]
report_design_area > [report_file route_area.txt]
