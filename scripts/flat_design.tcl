# One level read flat in OpenSTA, its hardened blocks as their own netlists

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "$name is not set"
}

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
    return $path
}

# A report that came out empty means that the command matched nothing or
# failed quietly, so it stops the run like a missing input.
proc require_report {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "report $path was not written or is empty"
    }
}

# Liberty of one corner. The cells come first, because the first file sets
# the units and the constraints are in ps and fF, while the memories' views
# are in ns and pF.
foreach library [setting LIBERTY] {
    read_liberty [require_file $library]
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
    error "the first Liberty file does not set ps and fF"
}

# Netlists and link
foreach netlist [setting NETLISTS] {
    read_verilog [require_file $netlist]
}
set top [setting TOP]
link_design $top

# The netlists hold taps, fill and decaps, which have no Liberty view and
# become empty black boxes. Any other cell without a view is an error.
set physical_only [setting PHYSICAL_CELLS]
set checked [dict create]
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    set master [get_property $instance ref_name]
    if {[dict exists $checked $master]} continue
    dict set checked $master 1
    if {[llength [get_lib_cells -quiet */$master]]} continue
    set allowed 0
    foreach pattern $physical_only {
        if {[string match $pattern $master]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        error "cell $master of [get_full_name $instance] has no Liberty view"
    }
}

# Parasitics: the level's own, then each block's at every copy
read_spef [require_file [setting SPEF]]
set blocks {}
set block_spefs [expr {[info exists ::env(BLOCK_SPEFS)] ? $::env(BLOCK_SPEFS) : ""}]
foreach {master spef} $block_spefs {
    set copies [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $copies]} {
        error "$top has no instance of $master"
    }
    foreach copy $copies {
        read_spef -path [get_full_name $copy] [require_file $spef]
        lappend blocks $copy
    }
}

# Every driver that has a load must be annotated. Drivers left out by the
# extraction are those of nets without wires (unused outputs, unread ports).
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation "\n"]
set found [lsearch -regexp $lines {^Found [0-9]+ unannotated drivers}]
if {$found < 0} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated_loaded {}
foreach line [lrange $lines [expr {$found + 1}] end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} break
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name not found"
    }
    if {$net eq "" || $net eq "NULL"} continue
    set connected [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$connected > 1} {
        lappend unannotated_loaded $name
    }
}
set partial [lsearch -inline -regexp $lines {^Found [0-9]+ partially unannotated drivers}]
if {$partial eq ""} {
    error "report_parasitic_annotation gave no count of partially unannotated drivers"
}
if {[lindex $partial 1] != 0} {
    error "[lindex $partial 1] drivers are partly annotated, so a netlist and its parasitics disagree"
}
if {[llength $unannotated_loaded]} {
    error "[llength $unannotated_loaded] loaded drivers have no parasitics, first [lrange $unannotated_loaded 0 4]"
}

# Pins of a block copy by kind: inputs, outputs and clock. A hierarchical
# pin has no timing node of its own, so a clock pin is found by the first
# cell that it drives.
proc boundary_pins {copy} {
    set found [dict create inputs {} outputs {} clocks {}]
    foreach pin [get_pins -of_objects $copy] {
        if {[get_property $pin direction] eq "output"} {
            dict lappend found outputs $pin
            continue
        }
        set clock 0
        foreach load [get_fanout -from $pin -flat -pin_levels 1] {
            if {[get_property $load is_hierarchical]} continue
            if {[sta::is_clock $load]} {
                set clock 1
                break
            }
        }
        if {$clock} {
            dict lappend found clocks $pin
        } else {
            dict lappend found inputs $pin
        }
    }
    return $found
}

# Latency of a clock pin: midway between its early and late arrival, as the
# port budgets count it. Of the two transitions at the pin, the one that the
# clock's rising edge causes arrives first and the falling edge's arrives
# half a period later, whatever the inversions on the way, so a register of
# the rising edge takes the earlier and one of the falling edge the later.
proc latency {pin edge period} {
    set times {}
    foreach side {min max} {
        set arrivals {}
        foreach transition {rise fall} {
            set arrival [get_property $pin arrival_${side}_$transition]
            if {![string is double -strict $arrival]} {
                error "no clock arrival at [get_full_name $pin]"
            }
            lappend arrivals $arrival
        }
        if {$edge eq "rise"} {
            lappend times [tcl::mathfunc::min {*}$arrivals]
        } else {
            lappend times [expr {[tcl::mathfunc::max {*}$arrivals] - $period / 2.0}]
        }
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Reference register of a clock's port budgets in the flat reading. The
# budgets count from the register nearest the mean clock arrival of the top's
# own registers, which is what sign-off sees with the slices as timing views.
# Read flat, the constraints' own choice would also weigh every slice
# register, so the constraints take this procedure's choice instead
# (::port_reference_proc). Counted: edge-triggered registers of the clock
# outside the slice copies, neither a memory nor a register that drives a
# clock; ties go to the first name. The mean counts the registers of either
# edge; the reference is one of the rising edge, since the budgets count
# from the rising edge at its pin.
set ::flat_prefixes [lmap copy $blocks {string cat [get_full_name $copy] /}]
set ::flat_memories [setting MEMORY_CELLS]
proc flat_port_reference {clock_name} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    set registers {}
    foreach edge {rise fall} {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock_name -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set inside 0
            foreach prefix $::flat_prefixes {
                if {[string equal -length [string length $prefix] $prefix $name]} {
                    set inside 1
                }
            }
            foreach pattern $::flat_memories {
                if {[string match $pattern [get_property $cell ref_name]]} {
                    set inside 1
                }
            }
            foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $out]} {
                    set inside 1
                }
            }
            if {$inside} continue
            lappend registers [list [get_full_name $pin] $pin [latency $pin $edge $period] $edge]
        }
    }
    if {![llength $registers]} {
        error "no register of the top is clocked by $clock_name"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 2}]] / [llength $registers]}]
    set ranked {}
    foreach entry $registers {
        lassign $entry name pin time edge
        if {$edge eq "rise"} {
            lappend ranked [list [expr {abs($time - $mean)}] $name $pin]
        }
    }
    if {![llength $ranked]} {
        error "no register of the top takes the rising edge of $clock_name"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
    set ::flat_reference($clock_name) [list $name [llength $registers] $mean]
    return [list -clock $clock_name -reference_pin $pin]
}
set ::port_reference_proc flat_port_reference

# Constraints in one mode, clocks propagated through the built trees
set mode [setting MODE]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [require_file [setting SDC]]
set_propagated_clock [all_clocks]
