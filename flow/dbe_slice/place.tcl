# Slice placement: a first global placement for the scan order, chains
# stitched by location, then timing-driven placement and repair

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn
set_dont_use [concat $dont_use $repair_dont_use]

# First placement
global_placement -density $place_density

# Scan chains
stitch_scan_chains $scan_chains scan_in scan_out $lockup_master $scan_port_buffer

# Timing-driven placement from there, then repair
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup

# SLVT only on the paths that still fail
if {[sta::worst_slack -max] < 0} {
    unset_dont_use $repair_dont_use
    repair_failing_paths
}
detailed_placement
check_placement -verbose

# Every endpoint timed and every supply pin on its net
global_connect
check_setup -unconstrained_endpoints > [report_file place_unconstrained.txt]
if {[file size [report_file place_unconstrained.txt]]} {
    error "placement: unconstrained endpoints, see place_unconstrained.txt"
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "placement: [$inst getName] [[$iterm getMTerm] getName] on no supply net"
        }
    }
}

save_stage place
write_verilog $::env(BUILD_DIR)/place.v

# Reports
estimate_parasitics -placement
report_worst_slack -max > [report_file place_wns.txt]
report_tns -max > [report_file place_tns.txt]
report_worst_slack -min > [report_file place_hold.txt]
report_checks -path_delay max -group_path_count 5 > [report_file place_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_electrical.txt]
check_setup -verbose > [report_file place_setup_check.txt]
report_design_area > [report_file place_area.txt]
report_cell_usage > [report_file place_cells.txt]
global_route -verbose -allow_congestion -congestion_report_file [report_file place_congestion.rpt]
