# Parasitics of one routed level, from its DEF, for the flat reports

foreach name {LEF_FILES DEF_FILE LIBERTY_FILE RC_SETTINGS RC_RULES SPEF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract_spef: $name is not set"
    }
}
foreach path [concat $::env(LEF_FILES) $::env(DEF_FILE) $::env(LIBERTY_FILE) $::env(RC_SETTINGS) $::env(RC_RULES)] {
    if {![file isfile $path] || [file size $path] == 0} {
        error "extract_spef: $path is missing or empty"
    }
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The RC rules hold no via resistance. The platform's layer settings give
# it, and they are in the units that a Liberty file sets. Without them the
# slice's hold came out 1.9 ps better than on sign-off's parasitics.
read_liberty $::env(LIBERTY_FILE)
source $::env(RC_SETTINGS)

# The kit has a single set of RC rules, so the slow corner's maximum and
# the fast corner's minimum RC both come from this one extraction.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RC_RULES)

# Write beside the target and move into place, so that a stopped run leaves
# no partial file for make to take as current
write_spef $::env(SPEF_FILE).new
if {[file size $::env(SPEF_FILE).new] == 0} {
    error "extract_spef: $::env(SPEF_FILE).new is empty"
}
file rename -force $::env(SPEF_FILE).new $::env(SPEF_FILE)
