# Endpoint slacks of a routed stage as the flow times it, in one mode at
# one corner, written for timing_correlation.py

foreach name {LEVEL BUILD_DIR MODE CORNER OUT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_correlation: $name is not set"
    }
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
set mode $::env(MODE)
set corner $::env(CORNER)

source [file join [file dirname [file normalize [info script]]] .. flow $::env(LEVEL) setup.tcl]
set ::clock_tree_built 1
read_db $::env(BUILD_DIR)/$stage.odb
read_timing_views $corner

# One mode at one corner, its constraints read on extracted wires, as
# sign-off reads them. The port budgets' reference register is then the
# one that sign-off picks, which the eco stage, with both corners loaded
# and no wires yet, may not. The set_load of the constraints reaches the
# timer only through parasitics read after it, so the wires are extracted
# again.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_for_timing
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_for_timing

# Every endpoint with its worst path, slack in ps
set out [open $::env(OUT_FILE).new w]
puts $out "mode\tcorner\tside\tcheck\tendpoint\tslack_ps\tstartpoint"
foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
        error "timing_correlation: no $side paths in $mode at $corner"
    }
    foreach end $ends {
        puts $out [join [list $mode $corner $side [$end check_role] [get_full_name [$end pin]] \
            [format %.4f [expr {[$end slack] * 1e12}]] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
}
close $out
file rename -force $::env(OUT_FILE).new $::env(OUT_FILE)
