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

# Constraints in one mode, clocks propagated through the built trees
set mode [setting MODE]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [require_file [setting SDC]]
set_propagated_clock [all_clocks]
