# Top placement: a first global placement for the scan order, chains
# stitched from the slices' chains through the top's flops, then
# timing-driven placement and repair

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn
set_dont_use [concat $dont_use $repair_dont_use]

# First placement
global_placement -density $place_density

# Scan: chain k is chain k mod 12 of slice k / 12, then a run of the top's
# flops. Each slice chain's length comes from the slice's own record.
set slice_lengths [dict create]
set record [open [file join [file dirname $::env(BUILD_DIR)] $slice_master reports scan_chains.tsv]]
gets $record
while {[gets $record line] >= 0} {
    dict incr slice_lengths [lindex [split $line \t] 0]
}
close $record
set slices [find_macros $slice_master $slice_pattern]
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set slice [lindex $slices [expr {$chain / $slice_chains}]]
    set slice_chain [expr {$chain % $slice_chains}]
    set output [$slice findITerm "scan_out\[$slice_chain\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$slice getName]_scan_out_$slice_chain"]
        $output connect $net
    }
    lappend heads [list $net [[$slice findITerm core_clk] getNet] [dict get $slice_lengths $slice_chain]]
}
stitch_scan_chains $scan_chains scan_in scan_out $lockup_master $scan_port_buffer $heads $sync_first_stages

# Timing-driven placement from there, then repair
global_placement -timing_driven -skip_initial_place -density $place_density

# Every input gets a buffer of its own at the port, which repair must keep:
# the resets, the TAP inputs and the samples meet logic or registers there.
# Clock ports are left to their trees. A buffer that placement's own
# buffering put on a port net does not count, since repair may take it out
# again and leave the port on logic, as it did to core_rst_n.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports} {
        continue
    }
    set buffered 1
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || ![$inst isDoNotTouch]} {
            set buffered 0
        }
    }
    if {$buffered} {
        continue
    }
    set stem [regsub -all {[][]} $name _]
    set_dont_touch [insert_buffer -net [get_nets -of_objects [get_ports [string map {[ \\[ ] \\]} $name]]] \
        -buffer_cell $port_buffer -buffer_name ${stem}_buffer -net_name ${stem}_buffered]
}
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
