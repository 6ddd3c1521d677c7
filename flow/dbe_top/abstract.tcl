# Timing view of the finished top at one corner, for the chip's integration

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set ::clock_tree_built 1
read_db $::env(BUILD_DIR)/eco.odb
read_timing_views $corner

# Leave the driving cells out of the model's arcs
rename set_driving_cell set_driving_cell_of_sta
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_of_sta set_driving_cell

extract_for_timing
write_timing_model -library_name ${design}_$corner $::env(BUILD_DIR)/views/${design}_$corner.lib
