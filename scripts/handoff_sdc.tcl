# One mode's constraints of a finished level, as the chip receives them

foreach name {LEF_FILES DEF_FILE CORNERS SPEF_FILE SDC_FILE MODE SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_sdc: $name is not set"
    }
}

# Layout. The stage databases have a newer schema than OpenROAD reads, so
# the final DEF stands in for them.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Timing views of every corner. The cells come first, since the first file
# sets the units and the constraints are in ps and fF.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env(LIBERTY_$corner) {
        read_liberty -corner $corner $library
    }
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
    error "handoff_sdc: the first Liberty file does not set ps and fF"
}

# The kit has one set of RC rules, so one extraction serves every corner
read_spef $::env(SPEF_FILE)

# Constraints as sign-off reads them behind the clock tree. With all corners
# loaded, each port budget counts from the register that is nearest the mean
# clock arrival at every corner, and write_sdc keeps that register's pin.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
puts "handoff: begin sdc $::env(MODE)"
read_sdc $::env(SDC_FILE)
puts "handoff: end sdc $::env(MODE)"
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
