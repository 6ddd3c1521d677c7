# Revision 1.1: the functional patch applied to the routed release 1.0 top.
# Changed registers get their new fan-in cones, new registers come in as
# scan flops stitched beside a register of their clock, the old cones'
# dead gates go, and only the new cells are placed and their nets routed.

source [file join [file dirname [info script]] .. dbe_top setup.tcl]
set ::clock_tree_built 1
read_db $::env(RELEASE_DB)
read_timing_views
read_constraints
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1_
set report [open [report_file eco.txt] w]

# Placement status of every release cell, restored after legalisation
set release_status [dict create]
foreach inst [$block getInsts] {
    dict set release_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental
set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# The net that a patch source names, made where it does not exist yet
proc source_net {source} {
    set block [ord::get_db_block]
    lassign $source kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: the release net $name is not in the database"
            }
        }
        pin {
            set iterm [find_iterm [find_inst $name] $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${::prefix}[regsub -all {\W} $name _]_$pin"]
                $iterm connect $net
            }
        }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL"} {
                error "eco: no port $name"
            }
            set net [$port getNet]
        }
        default {
            error "eco: unknown source $source"
        }
    }
    return $net
}

# The load that carries a scan chain on from a net: a scan input, a lockup
# latch or a scan output buffer, or a hold buffer that feeds nothing else.
# Behind a buffer that also feeds logic, the search goes on past it.
proc scan_load {iterm} {
    set pin [[$iterm getMTerm] getName]
    set cell [[$iterm getInst] getName]
    return [expr {$pin eq "SI" || ([string match scan_lockup_* $cell] && $pin eq "D") || ([string match scan_out_buffer_* $cell] && $pin eq "A")}]
}

proc scan_only {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [scan_load $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        if {$depth == 0 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ![scan_only $output [expr {$depth - 1}]]} {
            return 0
        }
    }
    return 1
}

proc scan_branch {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [scan_load $iterm]} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $depth == 0 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        if {[scan_only $output [expr {$depth - 1}]]} {
            return $iterm
        }
        set deeper [scan_branch $output [expr {$depth - 1}]]
        if {$deeper ne ""} {
            return $deeper
        }
    }
    return ""
}

# New registers, as scan flops on the clock leaf, scan enable and chain of a
# release register of their clock: each goes into the chain right behind it
set chains [dict create]
set record [open $::env(RELEASE_SCAN_RECORD)]
gets $record header
while {[gets $record line] >= 0} {
    lassign [split $line \t] chain position name clock
    dict set chains [string map {\\ {}} $name] [list $chain $position $clock]
}
close $record
set inserted {}
foreach item $eco_new_registers {
    lassign $item name master like
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "eco: $name is a $master, which has no scan twin"
    }
    set neighbour [find_inst $like]
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach pin {CLK SE} {
        set net [[find_iterm $neighbour $pin] getNet]
        [find_iterm $flop $pin] connect $net
        touch $net
    }
    set successor [scan_branch [[find_iterm $neighbour QN] getNet] 8]
    if {$successor eq ""} {
        error "eco: no scan successor behind $like"
    }
    set chain_net [$successor getNet]
    [find_iterm $flop SI] connect $chain_net
    $successor disconnect
    set own [odb::dbNet_create $block "${prefix}[regsub -all {\W} $name _]_QN"]
    [find_iterm $flop QN] connect $own
    $successor connect $own
    touch $chain_net
    touch $own
    lappend inserted [list $name $like]
    puts $report "new register $name ($twin) behind $like in chain [lindex [dict get $chains $like] 0], ahead of [[$successor getInst] getName]/[[$successor getMTerm] getName]"
}

# New cells of the cones
set new_cells {}
foreach item $eco_new_cells {
    lassign $item name master
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
        error "eco: no master $master"
    }
    lappend new_cells [odb::dbInst_create $block $library_cell $name]
}
foreach item $eco_connections {
    lassign $item name pin source
    set net [source_net $source]
    [find_iterm [find_inst $name] $pin] connect $net
    touch $net
}

# Changed endpoints move to their new cones; the old nets are kept for the sweep
set old_nets {}
foreach item $eco_endpoints {
    lassign $item name pin source
    set inst [find_inst $name]
    if {$pin eq "CLK" && [lsearch -index 0 $inserted $name] >= 0} {
        continue
    }
    set iterm [find_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        touch $old
    }
    $iterm disconnect
    set net [source_net $source]
    $iterm connect $net
    touch $net
}

# Dead gates: combinational cells none of whose outputs is read any more,
# swept back from the endpoints' old nets
proc net_is_read {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set work $old_nets
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[catch {$net getName}] || [net_is_read $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAPCELL|fakeram|dbe_slice)} $master] || [$driver isDoNotTouch]} {
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_is_read [$iterm getNet]]} {
            set dead 0
        }
    }
    if {!$dead} {
        continue
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
        } else {
            lappend work $pin_net
            touch $pin_net
        }
    }
    lappend removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
    foreach pin_net $outputs {
        if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
            dict unset touched [$pin_net getName]
            odb::dbNet_destroy $pin_net
        }
    }
}
foreach item $removed {
    puts $report "removed $item"
}

# Places: each new cell starts at the middle of the cells it connects to,
# then fillers around it make way and it is legalised with every release
# cell locked
proc new_cell_place {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$cell getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placing [concat $new_cells [lmap item $inserted {find_inst [lindex $item 0]}]]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $placing {
        set place [new_cell_place $inst]
        if {[llength $place]} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $placing {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has nothing placed to go beside"
    }
}

set cleared 0
foreach inst $placing {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - [$box dx]}]
    set x_high [expr {[$box xMax] + [$box dx]}]
    set y_low [$box yMin]
    set y_high [$box yMax]
    foreach other [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] > $x_low && [$other_box xMin] < $x_high && [$other_box yMax] > $y_low && [$other_box yMin] < $y_high} {
            odb::dbInst_destroy $other
            incr cleared
        }
    }
}
puts $report "fill and decap cells cleared for the new cells: $cleared"

foreach inst [$block getInsts] {
    if {[lsearch -exact $placing $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_status $name]} {
        $inst setPlacementStatus [dict get $release_status $name]
    }
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file [report_file eco_antennas.txt]

puts $report "new cells [llength $new_cells], new registers [llength $inserted], removed cells [llength $removed], nets routed again $rerouted"
close $report

save_stage eco
write_verilog $::env(BUILD_DIR)/eco.v

# Scan record: the release chains with each new register behind its neighbour
set record [open $::env(RELEASE_SCAN_RECORD)]
set out [open [report_file scan_chains.tsv] w]
gets $record header
puts $out $header
set shift [dict create]
while {[gets $record line] >= 0} {
    lassign [split $line \t] chain position name clock
    set offset [expr {[dict exists $shift $chain] ? [dict get $shift $chain] : 0}]
    puts $out "$chain\t[expr {$position + $offset}]\t$name\t$clock"
    foreach item $inserted {
        lassign $item new like
        if {[string map {\\ {}} $name] eq $like} {
            dict incr shift $chain
            puts $out "$chain\t[expr {$position + $offset + 1}]\t$new\t$clock"
        }
    }
}
close $record
close $out

# Reports on this stage's own extraction
extract_for_timing
report_worst_slack -max > [report_file eco_wns.txt]
report_worst_slack -min > [report_file eco_hold.txt]
report_checks -path_delay max -group_path_count 5 > [report_file eco_paths.txt]
report_checks -path_delay min -group_path_count 5 > [report_file eco_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_electrical.txt]
