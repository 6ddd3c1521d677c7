# Flat timing of the top in one mode and corner, every slice copy read from
# its own netlist and parasitics

source [file join [file dirname [info script]] flat_design.tcl]

set corner [setting CORNER]
set out_dir [setting OUT_DIR]
set path_count [setting PATH_COUNT 20]
file mkdir $out_dir

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Whole design
set figures [dict create mode $mode corner $corner]
foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack > 1e20} {
        error "no constrained $check path in $mode"
    }
    dict set figures ${check}_wns [ps $slack]
    dict set figures ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
    dict set figures ${check}_failing [sta::endpoint_violation_count $side]
}

# Endpoints inside the slices, at the top's latches and in the rest of the
# top. A slice endpoint is timed here against the top's clock tree and its
# real neighbours, which its own sign-off, on its ports' budgets, does not
# see. The lockup latches are kept apart because a latch that borrows time
# shows a slack of 0 however late its data arrives.
set levels [dict create]
foreach copy $blocks {
    dict set levels [get_full_name $copy]/ {}
}
set latches [dict create]
foreach latch [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $latch] 1
}
foreach level [concat [dict keys $levels] top latches] {
    foreach check {setup hold} {
        dict set worst $level $check 1e30
        dict set total $level $check 0.0
    }
}
foreach endpoint [sta::endpoints] {
    set name [get_full_name $endpoint]
    set level top
    foreach prefix [dict keys $levels] {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            set level $prefix
            break
        }
    }
    if {$level eq "top" && [dict exists $latches [string range $name 0 [expr {[string last / $name] - 1}]]]} {
        set level latches
    }
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $endpoint $property]
        if {![string is double -strict $slack]} continue
        if {$slack < [dict get $worst $level $check]} {
            dict set worst $level $check $slack
        }
        if {$slack < 0} {
            dict set total $level $check [expr {[dict get $total $level $check] + $slack}]
        }
    }
}
set level_file $out_dir/levels.txt
set stream [open $level_file w]
puts $stream [format "%-12s %10s %10s %10s %10s" level setup_wns setup_tns hold_wns hold_tns]
dict for {level checks} $worst {
    set row [list [string trimright $level /]]
    foreach check {setup hold} {
        set slack [dict get $checks $check]
        if {$slack > 1e20} {
            error "no constrained $check endpoint in $level"
        }
        lappend row [format %.2f $slack] [format %.2f [dict get $total $level $check]]
    }
    puts $stream [format "%-12s %10s %10s %10s %10s" {*}$row]
}
close $stream
require_report $level_file
set slice_worst [dict create setup 1e30 hold 1e30]
dict for {level checks} $worst {
    if {$level in {top latches}} continue
    foreach check {setup hold} {
        set slack [dict get $checks $check]
        if {$slack < [dict get $slice_worst $check]} {
            dict set slice_worst $check $slack
        }
    }
}
dict set figures slice_setup_wns [format %.2f [dict get $slice_worst setup]]
dict set figures slice_hold_wns [format %.2f [dict get $slice_worst hold]]
dict set figures top_setup_wns [format %.2f [dict get $worst top setup]]
dict set figures top_hold_wns [format %.2f [dict get $worst top hold]]
dict set figures latch_setup_wns [format %.2f [dict get $worst latches setup]]
dict set figures latch_hold_wns [format %.2f [dict get $worst latches hold]]

# Worst paths of every group
set report $out_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 2 > $report
require_report $report
set report $out_dir/hold_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance} -digits 2 > $report
require_report $report

# Slice boundary pins, the clock pin left out
set into_slices {}
set out_of_slices {}
foreach copy $blocks {
    set pins [boundary_pins $copy]
    lappend into_slices {*}[dict get $pins inputs]
    lappend out_of_slices {*}[dict get $pins outputs]
}
if {![llength $into_slices] || ![llength $out_of_slices]} {
    error "no slice boundary pins found"
}

# Paths that cross a slice boundary, worst first, one per endpoint
set crossing_file $out_dir/crossing.rpt
set stream [open $crossing_file w]
foreach {check side} {setup max hold min} {
    foreach {direction pins} [list into $into_slices out_of $out_of_slices] {
        set ends [find_timing_paths -through $pins -path_delay $side \
            -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "no $check path crosses a slice boundary ($direction)"
        }
        puts $stream "$check, paths ${direction}_slices, worst $path_count"
        puts $stream [format "%9s  %-8s %-8s  %s" slack launch capture "startpoint -> endpoint"]
        foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
            set slack [get_property $end slack]
            set launch [get_name [get_property $end startpoint_clock]]
            set capture [get_name [get_property $end endpoint_clock]]
            set from [get_full_name [get_property $end startpoint]]
            set to [get_full_name [get_property $end endpoint]]
            puts $stream [format "%9.2f  %-8s %-8s  %s -> %s" $slack $launch $capture $from $to]
        }
        puts $stream ""
        dict set figures ${check}_${direction}_slices [format %.2f [get_property [lindex $ends 0] slack]]
    }
}
close $stream
require_report $crossing_file

# Worst slack at each slice port, over all copies
set ports [dict create]
foreach pin [concat $into_slices $out_of_slices] {
    dict lappend ports [regsub {\[[0-9]+\]$} [get_name $pin] {}] $pin
}
set port_file $out_dir/slice_ports.txt
set stream [open $port_file w]
puts $stream [format "%-12s %-6s %9s %9s  %s" port dir setup hold "worst setup path"]
foreach port [lsort [dict keys $ports]] {
    set pins [dict get $ports $port]
    set row [list $port [get_property [lindex $pins 0] direction]]
    set worst_path ""
    foreach side {max min} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            lappend row unconstrained
            continue
        }
        lappend row [format %.2f [get_property [lindex $ends 0] slack]]
        if {$side eq "max"} {
            set end [lindex $ends 0]
            set worst_path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
    }
    puts $stream [format "%-12s %-6s %9s %9s  %s" {*}$row $worst_path]
}
close $stream
require_report $port_file

set report $out_dir/crossing_paths.rpt
report_checks -through $into_slices -path_delay max -format full_clock_expanded -digits 2 > $report
report_checks -through $out_of_slices -path_delay max -format full_clock_expanded -digits 2 >> $report
report_checks -through $into_slices -path_delay min -format full_clock_expanded -digits 2 >> $report
report_checks -through $out_of_slices -path_delay min -format full_clock_expanded -digits 2 >> $report
require_report $report

# Registers that the port budgets count from, chosen among the top's own
# registers (flat_port_reference), with the number counted and their mean
set reference_file $out_dir/references.txt
set stream [open $reference_file w]
puts $stream [format "%-9s %9s %10s  %s" clock registers mean_ps reference]
foreach clock [lsort [array names ::flat_reference]] {
    lassign $::flat_reference($clock) name count mean
    puts $stream [format "%-9s %9d %10.2f  %s" $clock $count $mean $name]
}
close $stream
require_report $reference_file
if {[array size ::flat_reference] != 3} {
    error "port references chosen for [array size ::flat_reference] clocks, not 3"
}

# One row for the summary table, written last, so that it exists only when
# every report above was written
set summary_file $out_dir/summary.txt
set stream [open $summary_file w]
puts $stream [dict keys $figures]
puts $stream [dict values $figures]
close $stream
require_report $summary_file
puts "flat_timing: $mode $corner setup [dict get $figures setup_wns] ps, hold [dict get $figures hold_wns] ps"
