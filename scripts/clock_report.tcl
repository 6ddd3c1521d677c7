# Clock trees of the top read flat: insertion delay and skew of the top's
# registers and the slices' registers together

source [file join [file dirname [info script]] flat_design.tcl]

set corner [setting CORNER]
set out_dir [setting OUT_DIR]
set memory_cells [setting MEMORY_CELLS]
file mkdir $out_dir

proc level_of {name prefixes} {
    foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            return [string trimright $prefix /]
        }
    }
    return top
}

set prefixes [lmap copy $blocks {string cat [get_full_name $copy] /}]

proc is_memory {instance patterns} {
    set master [get_property $instance ref_name]
    foreach pattern $patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Every flip-flop's clock pin, by instance, with its clock and latency. The
# query also returns the memories, which are counted apart below.
set registers [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    foreach edge {rise fall} {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock_name -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            if {[is_memory $cell $memory_cells]} continue
            dict set registers [get_full_name $cell] [list $clock_name [latency $pin $edge $period]]
        }
    }
}
if {![dict size $registers]} {
    error "no clocked register found"
}

# Memories
set memories [dict create]
foreach pattern $memory_cells {
    foreach instance [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern" *] {
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
            set clock [lindex [get_property $pin clocks] 0]
            set time [latency $pin rise [get_property $clock period]]
            dict set memories [get_full_name $instance] [list [get_name $clock] $time]
        }
    }
}
if {![dict size $memories]} {
    error "no memory matches $memory_cells"
}

# Registers on either side of each slice boundary. Slice ports go straight
# to and from the slice's registers, and the top reaches them in one hop.
set into_slices {}
set out_of_slices {}
set slice_clock_pins {}
foreach copy $blocks {
    set pins [boundary_pins $copy]
    lappend into_slices {*}[dict get $pins inputs]
    lappend out_of_slices {*}[dict get $pins outputs]
    lappend slice_clock_pins {*}[dict get $pins clocks]
}
if {![llength $into_slices] || ![llength $out_of_slices] || ![llength $slice_clock_pins]} {
    error "no slice boundary pins found"
}
set facing [dict create]
foreach pin [concat \
        [get_fanin -to $into_slices -flat -startpoints_only -only_cells] \
        [get_fanout -from $out_of_slices -flat -endpoints_only -only_cells] \
        [get_fanout -from $into_slices -flat -endpoints_only -only_cells] \
        [get_fanin -to $out_of_slices -flat -startpoints_only -only_cells]] {
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} {
        dict set facing $name 1
    }
}

# Arrival at each slice's clock pin, taken at the input of the first cell
# inside it. The fanout query also returns that cell's output.
set pin_arrival [dict create]
foreach pin $slice_clock_pins {
    set copy [file dirname [get_full_name $pin]]
    set loads {}
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        error "the clock pin of $copy drives [llength $loads] cell inputs, not one"
    }
    set first [lindex $loads 0]
    set clock [lindex [get_property $first clocks] 0]
    dict set pin_arrival $copy [list [get_name $clock] [latency $first rise 0]]
}

# Groups
proc add {groups_name key value} {
    upvar $groups_name groups
    dict lappend groups $key $value
}
set groups [dict create]
dict for {instance entry} $registers {
    lassign $entry clock time
    set level [level_of $instance $prefixes]
    add groups [list $clock "all registers"] $time
    if {$level eq "top"} {
        add groups [list $clock "top"] $time
        if {[dict exists $facing $instance]} {
            add groups [list $clock "top, facing slices"] $time
        }
    } else {
        add groups [list $clock "slices"] $time
        add groups [list $clock $level] $time
        if {[dict exists $facing $instance]} {
            add groups [list $clock "slices, facing top"] $time
        }
        lassign [dict get $pin_arrival $level] pin_clock arrival
        add groups [list $clock "$level from its pin"] [expr {$time - $arrival}]
    }
}
dict for {instance entry} $memories {
    lassign $entry clock time
    if {[level_of $instance $prefixes] eq "top"} {
        add groups [list $clock "top memories"] $time
    } else {
        add groups [list $clock "slice memories"] $time
    }
}
dict for {copy entry} $pin_arrival {
    lassign $entry clock time
    add groups [list $clock "slice clock pins"] $time
}

# Table
proc statistics {values} {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}
set table_file $out_dir/clocks.txt
set stream [open $table_file w]
puts $stream "Clock latency at $corner, ps, midway between early and late arrival"
puts $stream [format "%-9s %-28s %8s %9s %9s %9s %9s" clock group count min mean max skew]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
    lassign $key clock group
    puts $stream [format "%-9s %-28s %8d %9.2f %9.2f %9.2f %9.2f" $clock $group {*}[statistics [dict get $groups $key]]]
}

# Spread between the top's slice-facing registers and the slices' own.
# Every crossing hop launches on one of these groups and captures on the
# other, so this is the skew that the one-cycle hops see.
set top_facing [list core_clk "top, facing slices"]
set slice_all [list core_clk slices]
set slice_facing [list core_clk "slices, facing top"]
foreach key [list $top_facing $slice_all $slice_facing] {
    if {![dict exists $groups $key]} {
        error "no register in group [lindex $key 1] of [lindex $key 0]"
    }
}
lassign [statistics [dict get $groups $top_facing]] count top_low top_mean top_high
lassign [statistics [dict get $groups $slice_all]] count slice_low slice_mean slice_high
lassign [statistics [dict get $groups $slice_facing]] count port_low port_mean port_high
set spread [expr {max($top_high, $slice_high) - min($top_low, $slice_low)}]
set port_spread [expr {max($top_high, $port_high) - min($top_low, $port_low)}]
puts $stream ""
puts $stream [format "core_clk spread, top facing slices against all slice registers: %.2f ps (means %.2f and %.2f)" \
    $spread $top_mean $slice_mean]
puts $stream [format "core_clk spread, top facing slices against slice registers facing top: %.2f ps (means %.2f and %.2f)" \
    $port_spread $top_mean $port_mean]
close $stream
require_report $table_file

# One row for the summary table
lassign [statistics [dict get $groups [list core_clk "all registers"]]] count flat_low flat_mean flat_high flat_skew
set top_skew [lindex [statistics [dict get $groups [list core_clk top]]] 4]
set inner {}
set inner_skew 0.0
foreach copy $blocks {
    set times [dict get $groups [list core_clk "[get_full_name $copy] from its pin"]]
    lappend inner {*}$times
    set inner_skew [expr {max($inner_skew, [lindex [statistics $times] 4])}]
}
set inner_mean [lindex [statistics $inner] 2]
set figures [dict create corner $corner \
    flat_min [format %.2f $flat_low] flat_max [format %.2f $flat_high] flat_skew [format %.2f $flat_skew] \
    top_skew [format %.2f $top_skew] slice_insertion [format %.2f $inner_mean] slice_skew [format %.2f $inner_skew] \
    spread [format %.2f $spread] port_spread [format %.2f $port_spread]]
set summary_file $out_dir/summary.txt
set stream [open $summary_file w]
puts $stream [dict keys $figures]
puts $stream [dict values $figures]
close $stream
require_report $summary_file
puts "clock_report: $corner core_clk flat skew [dict get $figures flat_skew] ps, spread [dict get $figures spread] ps"
