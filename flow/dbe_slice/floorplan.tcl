# Slice floorplan: scan flops, square outline, macros on the west and south
# edges, ports at the north-east corner, taps

source [file join [file dirname [info script]] setup.tcl]

# Netlist
read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Scan flops, so that the outline is sized for the scan-inserted netlist
swap_scan_flops scan_en $scan_exclude

# Outline: a square core at the target utilization of cells, taps and
# macros. Taps come one a tap distance in each row plus two end caps; two
# passes settle their count.
set areas [design_areas]
set logic_area [dict get $areas cells]
set macro_area [dict get $areas macros]
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set side [expr {sqrt(($logic_area + $macro_area) / $utilization)}]
foreach pass {1 2} {
    set taps [expr {ceil($side / $row_height) * (ceil($side / $tap_distance) + 2)}]
    set side [expr {sqrt(($logic_area + $macro_area + $taps * $tap_area) / $utilization)}]
}
set core_side [expr {round($side / $outline_grid) * $outline_grid}]
set die_side [expr {$core_side + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_side}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin $core_top $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros, upright and mirrored (MY) so that their M4 pin edge faces east.
# West edge, from the north: the two tap delay memories, then FFT stage 2
# if the core is tall enough for all three. They stand a little apart,
# since the router cannot reach a pin at the corner where two abut.
set core_box [[ord::get_db_block] getCoreArea]
set core_top [um [$core_box yMax]]
set tap_delays [find_macros fakeram_256x64 $tap_delay_macros]
set stage1 [find_macros fakeram7_256x32 $fft_stage1_macro]
set stage2 [find_macros fakeram7_128x64 $fft_stage2_macro]
set reorder [find_macros fakeram7_256x32 $reorder_macros]
set column_height 0.0
foreach inst [concat $tap_delays $stage2] {
    set column_height [expr {$column_height + [lindex [macro_size $inst] 1] + $column_gap + $macro_grid_y}]
}
if {$column_height <= $core_side} {
    set west_column [concat $tap_delays $stage2]
    set south_row [concat $stage1 $reorder]
} else {
    set west_column $tap_delays
    set south_row [concat $stage1 $stage2 $reorder]
}
stack_macros $west_column $core_margin $core_top MY $column_gap $macro_grid_x $macro_grid_y

# South edge, from the west: FFT stage 1 (and stage 2 if it left the
# column), then reorder banks 0 and 1, each pin edge with a channel of its
# own. The M5 straps are set so that the column's pin edge lies midway
# between two pairs; each macro of the row moves east until its own pin
# edge is as clear of them.
set column_width [lindex [macro_size [lindex $west_column 0]] 0]
set column_east [expr {$core_margin + $column_width}]
set m5_offset [strap_offset_for_edge $column_width $strap_pitch $m5_pair]
row_macros $south_row [expr {$column_east + $macro_channel}] $core_margin MY $macro_channel $macro_grid_x $macro_grid_y \
    [list $strap_pitch $m5_offset $m5_pair $pin_strap_clearance]

# Ports within the corner span of the north-east corner. Samples,
# coefficients and channels go north, to the top's horizontal channel, and
# control, BIST and scan go east, to its vertical channel. The clock pin
# sits at the corner, where the top's tree meets all four slices.
set corner_start [expr {$die_side - $pin_corner_span}]
place_pin -pin_name $clock_port -layer M5 -location [list [expr {$die_side - $core_margin}] $die_side] -force_to_die_boundary
set_io_pin_constraint -pin_names [signal_ports $north_ports] -region top:$corner_start-$die_side
set_io_pin_constraint -pin_names [signal_ports [concat $north_ports $clock_port] 0] -region right:$corner_start-$die_side
place_pins -hor_layers M4 -ver_layers M5

# Taps and end caps; rows are cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Sizes
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
    }
}
set report [open [report_file floorplan.txt] w]
puts $report "die_side_um [format %.3f $die_side]"
puts $report "core_side_um [format %.3f $core_side]"
puts $report "cell_area_um2 [format %.1f $logic_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "tap_area_um2 [format %.1f [expr {$taps * $tap_area}]]"
puts $report "utilization_pct [format %.2f [expr {100 * ($logic_area + $macro_area + $taps * $tap_area) / ($core_side * $core_side)}]]"
close $report

save_stage floorplan
