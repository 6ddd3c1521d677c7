# Synthesis of one level, driven by tools.mk

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# Libraries, standard cells first since the first file sets the units
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Registers keep their names, polarity and count, so the RTL checks and the
# equivalence proof can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}]
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $design -unit_per_file {*}$::env(RTL_FILES)

# Constraints of the flow's own mode: functional clock, scan enable free
set ::env(SIGNOFF_MODE) flow
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Build
synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $::env(NETLIST)
