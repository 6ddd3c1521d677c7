# Flow steps that take the layout tool's own commands or options. The flow
# calls them by these names, so another tool needs only its own versions.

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

# Parasitics of the routed wires, for the timer
proc extract_for_timing {} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -for_timing
}

# Setup, hold and limits repaired on the extracted routed design; the nets
# that a round changes are routed again within the level's layers
proc repair_routed_design {hold_margin bottom_layer top_layer} {
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
