# Last repairs on the routed database: setup, hold and limits on extracted
# wires, with the changed nets routed again

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage route
set_dont_use [concat $dont_use $repair_dont_use]

# Timing as routed
extract_for_timing
report_worst_slack -max > [report_file eco_before_wns.txt]
report_worst_slack -min > [report_file eco_before_hold.txt]
report_checks -path_delay min -group_path_count 5 > [report_file eco_before_hold_paths.txt]

# Fillers make way for the new cells and come back after
remove_fillers
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# The ring_clk delay was set on global routes, which put the long core_clk
# tree some 65 ps later than extraction does. Buffers of the delay come out,
# or more go in, until the two mean arrivals meet on extracted wires.
lassign $shift_clocks leading delayed
set chain [get_cells -quiet ${delayed}_delay*]
set chain_delay 0.0
foreach buffer $chain {
    set name [get_full_name $buffer]
    set chain_delay [expr {$chain_delay + [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}
set step [expr {$chain_delay / max(1, [llength $chain])}]
set lag [expr {[mean_register_arrival $leading $clock_blocks] - [mean_register_arrival $delayed $clock_blocks]}]
set change [expr {$step > 0 ? round($lag / $step) : 0}]
set report [open [report_file eco_clock_means.txt] w]
puts $report "before: $leading [format %.1f [mean_register_arrival $leading $clock_blocks]], $delayed [format %.1f [mean_register_arrival $delayed $clock_blocks]], [llength $chain] delay buffers of [format %.1f $step] ps"
if {$change != 0} {
    global_route -start_incremental
    if {$change < 0} {
        set removed [lrange $chain 0 [expr {min(-$change, [llength $chain]) - 1}]]
        unset_dont_touch $removed
        remove_buffers $removed
    } else {
        set root [get_nets -of_objects [get_ports $delayed]]
        for {set count 0} {$count < $change} {incr count} {
            set_dont_touch [insert_buffer -net $root -buffer_cell $clock_delay_cell \
                -buffer_name ${delayed}_delay -net_name ${delayed}_delay]
        }
        detailed_placement
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    extract_for_timing
}
puts $report "after: $leading [format %.1f [mean_register_arrival $leading $clock_blocks]], $delayed [format %.1f [mean_register_arrival $delayed $clock_blocks]], [llength [get_cells -quiet ${delayed}_delay*]] delay buffers"
close $report

# Repair, hold in shift too
read_hold_modes $hold_modes
repair_routed_design $hold_margin $setup_aim $bottom_layer $top_layer
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file [report_file eco_antennas.txt]

save_stage eco
write_verilog $::env(BUILD_DIR)/eco.v

# Reports on extracted wires
extract_for_timing
report_worst_slack -max > [report_file eco_wns.txt]
report_tns -max > [report_file eco_tns.txt]
report_worst_slack -min > [report_file eco_hold.txt]
report_checks -path_delay max -group_path_count 5 > [report_file eco_paths.txt]
report_checks -path_delay min -group_path_count 5 > [report_file eco_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_electrical.txt]
report_clock_skew > [report_file eco_skew.txt]
report_design_area > [report_file eco_area.txt]
