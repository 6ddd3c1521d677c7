# Timing view of the routed slice at one corner, for the top. The session
# loads that corner alone, since a view written with several loaded takes
# the slow corner's clock-to-output.

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set ::clock_tree_built 1
read_db $::env(BUILD_DIR)/eco.odb
read_timing_views $corner

# The model must not count the constraints' driving cell into its arcs, so
# their set_driving_cell lines are passed over while they are read.
rename set_driving_cell set_driving_cell_of_sta
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_of_sta set_driving_cell

extract_for_timing
write_timing_model -library_name ${design}_$corner $::env(BUILD_DIR)/views/${design}_$corner.lib
