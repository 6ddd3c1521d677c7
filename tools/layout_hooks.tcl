# Flow steps that take the layout tool's own commands or options. The flow
# calls them by these names, so another tool needs only its own versions.

set hooks_dir [file dirname [file normalize [info script]]]

# Clock trees, their skew bounded
proc build_clock_tree {max_skew} {
    clock_tree_synthesis -max_skew $max_skew
}

# Evens out a built tree
proc even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Setup repair that changes only the cells of the paths that fail
proc repair_failing_paths {} {
    repair_timing -setup -few_cells
}

# Parasitics of the routed wires, for the timer. They come from OpenROAD's
# extractor, run as sign-off runs it, on a DEF of the database as it
# stands. The tool's own extractor cuts every wire into short pieces where
# OpenROAD's keeps one resistor a segment, and on long nets the timer then
# reads less delay than sign-off does. The kit's rules have one corner, so
# the file serves every scene.
proc extract_for_timing {} {
    set folder $::env(BUILD_DIR)/parasitics
    file mkdir $folder
    set def $folder/routed.def
    set spef $folder/routed.spef
    file delete -force $spef
    write_def $def

    set lef_dir $::env(PLATFORM_DIR)/lef
    set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt $::env(LAYOUT_VT) {
        lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        lappend lefs $lef_dir/$macro.lef
    }
    lappend lefs {*}$::env(BLOCK_LEFS)
    set settings [dict create LEF_FILES $lefs DEF_FILE $def SPEF_FILE $spef \
        LIBERTY_FILE [lindex $::env(SLOW_LIBS) 0] \
        RC_SETTINGS $::env(PLATFORM_DIR)/setRC.tcl \
        RC_RULES $::env(PLATFORM_DIR)/rcx_patterns.rules]
    set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set assignments {}
    dict for {name value} $settings {
        lappend assignments $name=[join $value " "]
    }
    exec env {*}$assignments \
        $extractor -no_init -no_splash -exit -threads 1 -log $folder/extract.log \
        $::hooks_dir/../scripts/extract_spef.tcl > /dev/null 2>@1
    read_spef $spef

    # Inputs of a gate that carry one signal are timed one by one, as at
    # sign-off. Taken as switching together, they read up to 9 ps slower.
    set_joint_inputs 0

    # A net that the file leaves out would keep its earlier parasitics
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    set annotated [exec grep -c {^\*D_NET} $spef]
    if {$annotated < $routed} {
        error "extract_for_timing: $spef has $annotated nets of the $routed routed"
    }
}

# Setup, hold and limits repaired on the extracted routed design, timed
# from the first look on sign-off's parasitics; the nets that a round
# changes are routed again within the level's layers. A layout that meets
# its aims as routed is left as it is.
#
# The tool's own routed repair (repair_routed_timing) is not called: it
# times on the tool's own extraction, which reads long nets faster than
# sign-off's (correlation-1), so its last rounds could leave paths that
# only sign-off saw failing. The tool's repair_design also buffers pins
# that it counts as at risk from switching neighbours (717 nets and 802
# buffers in one round at the top, top-route-16); no limit asks for that,
# so those cures are turned off, and sign-off's slew, load and fanout
# limits are still repaired.
set signoff_rounds 6
proc routed_limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}
proc repair_routed_design {hold_margin setup_margin bottom_layer top_layer} {
    set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
    set_signoff_parts -noise_cures 0
    for {set round 0} {1} {incr round} {
        extract_for_timing
        set setup [edge_setup_slack]
        set hold [worst_slack -min]
        set limits [routed_limit_violations]
        puts "repair_routed_design: round $round on sign-off's parasitics, setup [format %.2f $setup], hold [format %.2f $hold], pins over limits $limits"
        if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0} {
            return
        }
        if {$round == $::signoff_rounds} {
            puts "repair_routed_design: aims not met after $::signoff_rounds rounds"
            return
        }
        global_route -start_incremental
        if {$limits > 0} {
            repair_design
        }
        if {$setup < $setup_margin} {
            repair_timing -setup -few_cells -setup_margin $setup_margin
        }
        if {$hold < $hold_margin} {
            repair_timing -hold -hold_margin $hold_margin
        }
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$route_args
    }
}
