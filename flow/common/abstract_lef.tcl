# Abstract LEF of a routed level, from its DEF: pins, supply pins and
# obstructions that cover every layer the level uses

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
read_def $::env(DEF_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
