# Hand-off LEF and DEF of one level, read back

foreach name {LEVEL LEF_FILES LEVEL_LEF DEF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_layout: $name is not set"
    }
}
set level $::env(LEVEL)

# Kit, memories and blocks, then the level's own abstract. The lines that
# start with "handoff:" are read by handoff.py.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
puts "handoff: begin lef"
read_lef $::env(LEVEL_LEF)
puts "handoff: end lef"

# The abstract must carry every pin with a shape on a layer, both supplies
# and the obstructions that cover the level's routing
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
set obstructions [llength [$master getObstructions]]
if {!$obstructions} {
    error "handoff_layout: $level has no obstruction"
}
set unit [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set size "[expr {[$master getWidth] / $unit}] x [expr {[$master getHeight] / $unit}] um"
set signals [expr {[dict get $kinds SIGNAL] + [dict get $kinds CLOCK]}]
puts "handoff: lef $level class [$master getType], $size, $signals signal pins on [dict get $layers signal],\
    [dict get $kinds POWER] power and [dict get $kinds GROUND] ground pin on [dict get $layers supply], $obstructions obstructions"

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

# Supply pins of the DEF, one line a shape, in um with the shape's centre,
# by net and then from south-west to north-east
if {[info exists ::env(BUMPS_CSV)] && $::env(BUMPS_CSV) ne ""} {
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set shapes {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$term getNet] getName] [[$box getTechLayer] getName] \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}] \
                    [expr {([$box xMax] - [$box xMin]) / $scale}] [expr {([$box yMax] - [$box yMin]) / $scale}]]
            }
        }
    }
    if {![llength $shapes]} {
        error "handoff_layout: $::env(DEF_FILE) has no supply pin"
    }
    set shapes [lsort -index 0 [lsort -real -index 3 [lsort -real -index 2 $shapes]]]
    set handle [open $::env(BUMPS_CSV).new w]
    puts $handle "net,layer,x_um,y_um,width_um,height_um"
    foreach shape $shapes {
        puts $handle [format "%s,%s,%.3f,%.3f,%.3f,%.3f" {*}$shape]
    }
    close $handle
    file rename -force $::env(BUMPS_CSV).new $::env(BUMPS_CSV)
    puts "handoff: bumps $level shapes [llength $shapes]"
}
