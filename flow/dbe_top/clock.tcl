# Top clock trees (core_clk to the slices, memories and flops; ring_clk;
# tck) and the repairs that follow them

source [file join [file dirname [info script]] setup.tcl]
load_stage place
set_dont_use [concat $dont_use $repair_dont_use]

# The platform's clock wire values are those of a low layer; the tree is
# routed on M4 to M6, so it is estimated with M5's.
set_wire_rc -clock -layer M5
build_clock_tree $clock_max_skew

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
even_clock_tree $clock_max_skew

# Setup, then hold at the fast corner
repair_timing -setup
if {[sta::worst_slack -max] < 0} {
    unset_dont_use $repair_dont_use
    repair_failing_paths
    set_dont_use $repair_dont_use
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage clock

# Reports
estimate_parasitics -placement
report_worst_slack -max > [report_file clock_wns.txt]
report_tns -max > [report_file clock_tns.txt]
report_worst_slack -min > [report_file clock_hold.txt]
report_clock_skew > [report_file clock_skew.txt]
report_clock_latency > [report_file clock_latency.txt]
report_checks -path_delay max -group_path_count 5 > [report_file clock_paths.txt]
report_checks -path_delay min -group_path_count 5 > [report_file clock_hold_paths.txt]
report_design_area > [report_file clock_area.txt]
report_cell_usage > [report_file clock_cells.txt]
