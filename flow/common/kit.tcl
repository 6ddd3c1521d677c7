# ASAP7 views: technology, standard cells of each threshold flavour, SRAM
# macros, and the views of hardened blocks

proc read_physical_views {} {
    set lef_dir $::env(PLATFORM_DIR)/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $::env(LAYOUT_VT) {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $lef_dir/$macro.lef
    }
    foreach block $::env(BLOCK_LEFS) {
        read_lef $block
    }
}

# Slow corner for setup, fast corner for hold. The SRAMs have one typical
# view, which serves both corners under the constraints' wider derate.
proc read_timing_views {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
}

# The layout is built in the constraints' own flow mode: functional clock,
# scan enable timed, so that shift paths get hold repair too. Once the tree
# is built the port budgets count from its mean arrival, so the constraints
# are read again then.
proc read_constraints {} {
    set ::SIGNOFF_MODE flow
    set_mode flow
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Modes beside the flow's own whose hold the repairs must meet too, each at
# both corners. Behind the tree only, since their port budgets follow it.
proc read_hold_modes {modes} {
    foreach mode $modes {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
        set_mode $mode
        set_propagated_clock [all_clocks]
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)]
        }
    }
    set ::SIGNOFF_MODE flow
    set_mode flow
}

# Mean clock arrival at the registers of one clock, slow corner, late edge,
# leaving out the cells whose masters match the patterns
proc mean_register_arrival {clock exclude} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[matches_any [get_property [get_cells -of_objects $pin] ref_name] $exclude]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Worst setup slack at the edge-triggered registers, macros and ports. A
# lockup latch that borrows reads 0 whatever the repair does, so latches
# are passed over; the paths they launch are still counted.
set latch_masters {DHLx*_ASAP7_* DLLx*_ASAP7_*}
proc edge_setup_slack {} {
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [$end pin]
        if {![$pin is_top_level_port] && [matches_any [get_property [$pin instance] ref_name] $::latch_masters]} {
            continue
        }
        return [get_property $end slack]
    }
    return 0.0
}

# Steps that the layout tool does in its own words
source $::env(LAYOUT_HOOKS)
