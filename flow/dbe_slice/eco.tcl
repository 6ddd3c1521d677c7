# Last repairs on the routed database: setup, hold and limits on extracted
# wires, with the changed nets routed again

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage route
read_hold_modes $hold_modes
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
