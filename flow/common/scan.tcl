# Scan insertion on the database: flop swap after the floorplan, chains
# stitched by placement after the first global placement

# Plain flops and their scan twins. SDFH has only QN, like DFFHQN, so every
# chain inverts at each flop.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return SDFLx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Replace every plain flop by its scan twin, keeping name and nets, and tie
# its scan enable to the port. Flops whose names match an exclude pattern,
# or whose clock comes from an excluded clock port, stay plain.
proc swap_scan_flops {scan_enable exclude {exclude_clocks {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $scan_enable]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set root [lindex [clock_root [$inst findITerm CLK]] 0]
        if {[matches_any $name $exclude] || $root in $exclude_clocks} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped, $kept left plain"
    return $swapped
}

# The port or cell at the root of a clock pin's tree, and whether the pin
# sees its inverted edge. Buffers, inverters and clock gates are passed.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $inverted]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
    return [list unclocked $inverted]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch every scan flop whose scan input is still open into the given
# number of chains. Flops are ordered by clock tree, then along a serpentine
# of horizontal bands over the core, and the order is cut into runs. A chain
# starts at its scan input port, or at a head: {net clock_net flops} of a
# block's scan output that already carries that many flops, and the runs are
# cut so that all chains, heads included, are balanced to one flop. A
# negative-level lockup latch is put wherever a chain passes from one clock
# tree (or edge) to another, heads counting as trees of their own, and no
# run ends on a flop whose name matches a pattern of avoid_last.
proc stitch_scan_chains {chains scan_in scan_out lockup_master port_buffer {heads {}} {avoid_last {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # Scan flops and their trees
    set flops {}
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [$si getNet] ne "NULL"} {
            continue
        }
        set clock [$inst findITerm CLK]
        lassign [clock_root $clock] root inverted
        set edge [expr {[string match SDFL* [[$inst getMaster] getName]] != $inverted ? "fall" : "rise"}]
        lassign [inst_center $inst] x y
        lappend flops [list "$root/$edge" $x $y $inst]
    }
    set count [llength $flops]

    # Band height for the least chain wire, sqrt(3 (A + W^2) / n) over n flops
    set width [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    set band [expr {sqrt(3.0 * ($width * $height + $width * $width) / max($count, 1)) * $dbu}]

    # Serpentine order within each tree
    set keyed {}
    foreach flop $flops {
        lassign $flop tree x y inst
        set row [expr {int(($y - [$core yMin]) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $tree $row $along $flop]
    }
    # lsort is stable, so sorting by place, then band, then tree orders by all three
    set ordered {}
    foreach item [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
        lappend ordered [lindex $item 3]
    }

    # Run lengths: every chain, head included, as long as the others to one flop
    set carried 0
    foreach head $heads {
        incr carried [lindex $head 2]
    }
    set total [expr {$count + $carried}]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set target [expr {$total / $chains + ($chain < $total % $chains)}]
        set carry [expr {[llength $heads] ? [lindex $heads $chain 2] : 0}]
        if {$target < $carry} {
            error "scan: chain $chain carries $carry flops, more than its share $target"
        }
        lappend lengths [expr {$target - $carry}]
    }

    set report [open [report_file scan_chains.tsv] w]
    puts $report "chain\tposition\tinstance\tclock"
    set lockups 0
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [lindex $lengths $chain]
        set run [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length

        # A run ends at whichever of its two ends lies nearer the scan
        # output port, and not on a synchronizer's first stage
        set port [$block findBTerm "$scan_out\[$chain\]"]
        lassign [inst_center [lindex [$port getBPins] 0]] port_x port_y
        if {[llength $run] > 1} {
            lassign [lindex $run 0] - first_x first_y
            lassign [lindex $run end] - last_x last_y
            if {hypot($first_x - $port_x, $first_y - $port_y) < hypot($last_x - $port_x, $last_y - $port_y)} {
                set run [lreverse $run]
            }
        }
        if {[llength $avoid_last] && [llength $run] > 1 && [matches_any [[lindex $run end 3] getName] $avoid_last]} {
            set run [lreplace $run end-1 end [lindex $run end] [lindex $run end-1]]
        }

        if {[llength $heads]} {
            lassign [lindex $heads $chain] net previous_clock
            set previous_tree "head $chain"
        } else {
            set net [port_net "$scan_in\[$chain\]"]
            set previous_clock ""
            set previous_tree ""
        }
        set position 0
        foreach flop $run {
            lassign $flop tree x y inst
            if {$previous_tree ne "" && $tree ne $previous_tree} {
                set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_$position"]
                [$latch findITerm CLK] connect $previous_clock
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
                [$latch findITerm Q] connect $net
                $latch setLocation [expr {int($x)}] [expr {int($y)}]
                $latch setPlacementStatus PLACED
                incr lockups
            }
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_${chain}_$position"]
                [$inst findITerm QN] connect $net
            }
            puts $report "$chain\t$position\t[$inst getName]\t$tree"
            set previous_tree $tree
            set previous_clock [[$inst findITerm CLK] getNet]
            incr position
        }

        # The scan output port leaves its tie cell for a buffer behind the
        # last flop, so that no port meets the chain's logic directly
        set tied [$port getNet]
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
        [$buffer findITerm Y] connect $net
        lassign [inst_center [expr {$position ? [lindex $run end 3] : [lindex [$port getBPins] 0]}]] x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        $port connect $net
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set loads [$tied getITerms]
            if {[llength $loads] == 1 && [string match TIE* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                odb::dbInst_destroy [[lindex $loads 0] getInst]
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
    }
    close $report
    puts "scan: $count flops in $chains chains, $carried carried by blocks, $lockups lockup latches"
}
