# Hand-off LEF and DEF of one level, read back, and the layout's supply and
# keep-out geometry listed for handoff.py

foreach name {LEVEL LEF_FILES DEF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_layout: $name is not set"
    }
}
set level $::env(LEVEL)

# Kit, memories and blocks, then the level's own abstract, which handoff.py
# leaves out while it writes that abstract. The lines that start with
# "handoff:" are read by handoff.py, and coordinates are in database units.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set tech [[ord::get_db] getTech]
puts "handoff: units [$tech getDbUnitsPerMicron]"
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts "handoff: layer [$layer getName] [$layer getRoutingLevel]"
    }
}

set abstract [expr {[info exists ::env(LEVEL_LEF)] && $::env(LEVEL_LEF) ne ""}]
if {$abstract} {
    puts "handoff: begin lef"
    read_lef $::env(LEVEL_LEF)
    puts "handoff: end lef"

    # The abstract must carry every pin with a shape on a layer, both
    # supplies and the obstructions that cover the level's routing
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL" || $master eq ""} {
        error "handoff_layout: $::env(LEVEL_LEF) has no macro $level"
    }
    set kinds [dict create SIGNAL 0 POWER 0 GROUND 0 CLOCK 0]
    set layers [dict create signal {} supply {}]
    foreach term [$master getMTerms] {
        set kind [$term getSigType]
        dict incr kinds $kind
        set group [expr {$kind in {POWER GROUND} ? "supply" : "signal"}]
        set shapes 0
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && $layer ne ""} {
                    dict set layers $group [lsort -unique [concat [dict get $layers $group] [$layer getName]]]
                    puts "handoff: pin [$term getName] $kind [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                    incr shapes
                }
            }
        }
        if {!$shapes} {
            error "handoff_layout: pin [$term getName] of $level has no shape on a layer"
        }
    }
    foreach supply {POWER GROUND} {
        if {![dict get $kinds $supply]} {
            error "handoff_layout: $level has no $supply pin"
        }
    }
    set obstructions 0
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || $layer eq ""} {
            error "handoff_layout: an obstruction of $level has no layer"
        }
        puts "handoff: obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr obstructions
    }
    if {!$obstructions} {
        error "handoff_layout: $level has no obstruction"
    }
    set unit [expr {double([$tech getDbUnitsPerMicron])}]
    set size "[expr {[$master getWidth] / $unit}] x [expr {[$master getHeight] / $unit}] um"
    set signals [expr {[dict get $kinds SIGNAL] + [dict get $kinds CLOCK]}]
    puts "handoff: lef $level class [$master getType], $size, $signals signal pins on [dict get $layers signal],\
        [dict get $kinds POWER] power and [dict get $kinds GROUND] ground pin on [dict get $layers supply], $obstructions obstructions"
}

# Layout
puts "handoff: begin def"
read_def $::env(DEF_FILE)
puts "handoff: end def"
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "handoff_layout: $::env(DEF_FILE) holds [$block getName], not $level"
}
set instances [llength [$block getInsts]]
if {!$instances} {
    error "handoff_layout: $::env(DEF_FILE) has no instance"
}
puts "handoff: def $level $instances instances, [llength [$block getBTerms]] pins, [llength [$block getNets]] nets"
set die [$block getDieArea]
puts "handoff: die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Routing blockages, from which handoff.py takes the keep-out
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq ""} continue
    puts "handoff: blockage [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Supply pins, and the supply straps on the bump layer
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts "handoff: supply [[$term getNet] getName] [[$box getTechLayer] getName]\
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
if {[info exists ::env(BUMP_LAYER)] && $::env(BUMP_LAYER) ne ""} {
    set bump_layer [$tech findLayer $::env(BUMP_LAYER)]
    if {$bump_layer eq "NULL" || $bump_layer eq ""} {
        error "handoff_layout: no layer $::env(BUMP_LAYER)"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $bump_layer} continue
                puts "handoff: strap [$net getName] $::env(BUMP_LAYER) [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
            }
        }
    }
}
puts "handoff: layout listed"
