# Synthesis of one level by the flow's own script, with every module kept, for the cells by unit

# KEEP_HIERARCHY across: logic is still optimised over the module borders, as
# in the flow's flat build, and the cells are then grouped by module, so the
# cell list stays the flow's. in_place: nothing crosses a border, which shows
# what that optimisation takes out of each module.
set_keep_hierarchy -all -$::env(KEEP_HIERARCHY)
source $::env(SYNTH_SCRIPT)

write_netlist $out_dir/units.v
write_netlist -flat -paths $out_dir/units_flat.v
