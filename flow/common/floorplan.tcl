# Floorplan helpers: areas, grids, macros found by master and instance path

proc um {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Standard cell and macro area of the linked netlist, in um2
proc design_areas {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [dict create cells $cells macros $macros]
}

# Macros of one master whose instance path matches the pattern, by path
proc find_macros {master pattern} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "floorplan: no $master matches $pattern"
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# A column of macros hanging down from y_top at x, the first on top.
# Returns the lowest edge.
proc stack_macros {insts x y_top orientation gap grid_x grid_y} {
    set y $y_top
    foreach inst $insts {
        lassign [macro_size $inst] width height
        set y [snap_down [expr {$y - $height}] $grid_y]
        place_macro -macro_name [$inst getName] -location [list [snap_up $x $grid_x] $y] -orientation $orientation -exact
        set y [expr {$y - $gap}]
    }
    return [expr {$y + $gap}]
}

# A row of macros going east from x at y, each followed by the gap. With
# straps given as {pitch offset band clearance} (offset from the core's west
# edge), the first macro moves east until its pin edge clears the strap
# pairs, which would else take the vias of the pins at that edge; the
# others follow at whole strap pitches, each moved by the grid's rounding
# at most. Returns the east edge of the last one.
proc row_macros {insts x y orientation gap grid_x grid_y {straps {}}} {
    set core_west [um [[[ord::get_db_block] getCoreArea] xMin]]
    set first 1
    foreach inst $insts {
        lassign [macro_size $inst] width height
        set step [expr {$width + $gap}]
        set place [snap_up $x $grid_x]
        if {[llength $straps]} {
            set pitch [lindex $straps 0]
            set step [expr {ceil($step / $pitch - 1e-6) * $pitch}]
            set edge [expr {$orientation eq "MY" ? $place + $width : $place}]
            set place [expr {$place + [strap_clearance_shift [expr {$edge - $core_west}] {*}$straps $grid_x [expr {!$first}]]}]
            set x $place
        }
        place_macro -macro_name [$inst getName] -location [list $place [snap_up $y $grid_y]] -orientation $orientation -exact
        set x [expr {$x + $step}]
        set first 0
    }
    return [expr {$place + $width}]
}

# Offset of the first strap pair from the core's west edge that centres the
# gap between pairs on a pin edge
proc strap_offset_for_edge {edge pitch band} {
    return [expr {fmod($edge - $band - ($pitch - $band) / 2.0 + 100 * $pitch, $pitch)}]
}

# The shift, in steps of the grid and nearest first, that puts a pin edge
# at least the clearance away from every strap pair; east only, or either way
proc strap_clearance_shift {edge pitch offset band clearance grid {either_way 1}} {
    for {set steps 0} {$steps * $grid < $pitch} {incr steps} {
        set shifts [expr {$either_way ? [list [expr {$steps * $grid}] [expr {-$steps * $grid}]] : [list [expr {$steps * $grid}]]}]
        foreach shift $shifts {
            set phase [expr {fmod($edge + $shift - $offset + 100 * $pitch, $pitch)}]
            if {$phase >= $band + $clearance && $phase <= $pitch - $clearance} {
                return $shift
            }
        }
    }
    error "floorplan: no place within $pitch um clears the straps"
}

# The origin at or above a value that keeps a block's pins on the tracks of
# the level above: pins at offset + k pitch from the block's own origin land
# on the same tracks, also when the block is mirrored on this axis.
proc track_origin {value pitch offset size mirrored} {
    set residue [expr {$mirrored ? fmod(2 * $offset - $size + 100 * $pitch, $pitch) : 0.0}]
    return [expr {ceil(($value - $residue) / $pitch - 1e-6) * $pitch + $residue}]
}

# Signal ports whose names match any of the patterns, or none of them
proc signal_ports {patterns {match 1}} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        if {[matches_any [$port getName] $patterns] == $match} {
            lappend found [$port getName]
        }
    }
    return $found
}
