# Slice power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The M5 straps leave the west column's pin edge midway between
# two pairs, as the floorplan assumed when it placed the south row.
set column [find_macros fakeram_256x64 $tap_delay_macros]
set column_width [lindex [macro_size [lindex $column 0]] 0]
set m5_offset [strap_offset_for_edge $column_width $strap_pitch $m5_pair]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their M4 supply stripes meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file grid_$net.txt]
}

save_stage pdn
