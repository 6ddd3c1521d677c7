# Picture of a layout from its DEF, for the documents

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

# Microns per pixel
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]

# Cells, macros, pins and the upper straps; no signal wires
set drawing {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Layers/M6" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::resolution $::env(IMAGE)
}
gui::show $drawing false
