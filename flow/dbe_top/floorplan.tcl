# Top floorplan: outline from the slice's size, the 2 x 2 slices, the window
# column, the memory rows under the keep-out, ports by edge, keep-out, taps

source [file join [file dirname [info script]] setup.tcl]

# Netlist
read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints
swap_scan_flops scan_en $scan_exclude $scan_exclude_clocks

# Outline: H = 2 s + 39 um, W = 1.4 H, on whole pairs of rows
set slices [find_macros $slice_master $slice_pattern]
set slice_side [lindex [macro_size [lindex $slices 0]] 0]
set height [snap_up [expr {2 * $slice_side + $row_channel + $south_strip + $north_margin}] $outline_grid]
set width [expr {round($aspect * $height / $outline_grid) * $outline_grid}]
set core_east [expr {$width - $core_margin}]
set core_north [expr {$height - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin $core_east $core_north]

# Rows end at the PLL keep-out at the north-east corner, so no cell, rail or
# tap is made there. Its edges lie on a pair of rows and on a site, which
# makes it a little larger than asked.
set keepout_west [expr {$core_margin + [snap_down [expr {$width - $keepout - $core_margin}] $outline_grid]}]
set keepout_south [expr {$core_margin + [snap_down [expr {$height - $keepout - $core_margin}] $outline_grid]}]
set block [ord::get_db_block]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $keepout_south - 1e-3 && [um [$box xMax]] > $keepout_west} {
        set row_site [$row getSite]
        set sites [expr {int(round(([ord::microns_to_dbu $keepout_west] - [$box xMin]) / double([$row_site getWidth])))}]
        set name [$row getName]
        set orientation [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orientation HORIZONTAL $sites [$row_site getWidth]
    }
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set core_west $core_margin

# Slices, 2 x 2 from the west column and the south strip, turned so that
# all four pin corners meet at the block's centre. A mirrored copy moves by
# up to one track so that its pins stay on the top's tracks.
set pitch [expr {$slice_side + $slice_channel}]
set row_pitch [expr {$slice_side + $row_channel}]
set offsets {{0 0} {0 1} {1 0} {1 1}}
foreach inst $slices orientation $slice_orientations offset $offsets {
    lassign $offset column row
    set mirror_x [expr {$orientation in {MY R180}}]
    set mirror_y [expr {$orientation in {MX R180}}]
    set x [track_origin [expr {$west_column_width + $column * $pitch}] $track_pitch $track_offset $slice_side $mirror_x]
    set y [track_origin [expr {$south_strip + $row * $row_pitch}] $track_pitch $track_offset $slice_side $mirror_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
set block_east [expr {$west_column_width + 2 * $slice_side + $slice_channel}]
set block_north [expr {$south_strip + 2 * $slice_side + $row_channel}]
set channel_middle [expr {$south_strip + $slice_side + $row_channel / 2.0}]

# The channels between the slices carry all the top's traffic between them,
# and all four pin corners open into their crossing, so global placement
# leaves them to the wires; repair may still put buffers there.
set channel_x [expr {$west_column_width + $slice_side}]
set channel_y [expr {$south_strip + $slice_side}]
foreach channel [list \
        [list $west_column_width $channel_y $block_east [expr {$channel_y + $row_channel}]] \
        [list $channel_x $south_strip [expr {$channel_x + $slice_channel}] $block_north]] {
    [odb::dbBlockage_create $block {*}[lmap value $channel {ord::microns_to_dbu $value}]] setSoft
}

# East region: two rows of four 256x128 under the keep-out, pins facing
# east, each with a channel of a whole number of strap pitches, the last
# ending a channel short of the core's east edge. Upper row: polarization
# A's weights and the upper sideband's accumulators; lower row: B's weights
# and the lower sideband's. The region is only a few um wider than the rows,
# so the M5 straps are set by them: the first pin edge lies midway between
# two strap pairs, and the whole pitches keep the others there too.
set upper_row [concat [find_macros fakeram_256x128 $weight_a_macros] [find_macros fakeram_256x128 $upper_sideband_macros]]
set lower_row [concat [find_macros fakeram_256x128 $weight_b_macros] [find_macros fakeram_256x128 $lower_sideband_macros]]
lassign [macro_size [lindex $upper_row 0]] macro_width macro_height
set row_step [expr {ceil(($macro_width + $macro_channel) / $strap_pitch - 1e-6) * $strap_pitch}]
set row_west [snap_down [expr {$core_east - ([llength $upper_row] - 1) * $row_step - $macro_width - $macro_channel}] $macro_grid_x]
if {$row_west < $block_east} {
    error "floorplan: the east rows need [expr {$block_east - $row_west}] um more"
}
set m5_offset [strap_offset_for_edge [expr {$row_west + $macro_width - $core_west}] $strap_pitch $m5_pair]
set straps [list $strap_pitch $m5_offset $m5_pair $pin_strap_clearance]
set upper_y [snap_down [expr {$keepout_south - $macro_halo - $macro_height}] $macro_grid_y]
set lower_y [snap_down [expr {$upper_y - $column_gap - $macro_height}] $macro_grid_y]
foreach row [list $upper_row $lower_row] y [list $upper_y $lower_y] {
    set east [row_macros $row $row_west $y MY $macro_channel $macro_grid_x $macro_grid_y $straps]
    if {$east + $macro_channel > $core_east + 0.5} {
        error "floorplan: east row ends at $east, short of its channel"
    }
}

# West column: the window memories, pins facing east to the slices, centred
# on the horizontal channel that carries the coefficients to all four. The
# column moves east off the core's edge until its pin edge clears the M5
# straps, and the strip it leaves gets no cells.
set window [find_macros fakeram_256x64 $window_macros]
set column_width [lindex [macro_size [lindex $window 0]] 0]
set column_height 0.0
foreach inst $window {
    set column_height [expr {$column_height + [lindex [macro_size $inst] 1] + $column_gap}]
}
set column_x [expr {$core_west + [strap_clearance_shift $column_width {*}$straps $macro_grid_x 0]}]
set column_top [snap_down [expr {$channel_middle + $column_height / 2.0}] $macro_grid_y]
set column_bottom [stack_macros $window $column_x $column_top MY $column_gap $macro_grid_x $macro_grid_y]
if {$column_x > $core_west} {
    odb::dbBlockage_create $block {*}[lmap value [list $core_west $column_bottom $column_x $column_top] {ord::microns_to_dbu $value}]
}

# Ports: samples and flags in at the west edge beside the window column,
# sidebands and flags out at the east edge below the keep-out, the core
# clock north beside the keep-out, ring, TAP, resets and scan south. The
# chip is routed to the positions that release 1.0 gave them, so every port
# is placed from pins.tsv, written by scripts/pin_table.py from that
# release's final DEF; the pin placer would move them with every netlist.
set pin_table [open [file join [file dirname [info script]] pins.tsv]]
set placed 0
foreach line [split [read $pin_table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] pin_name pin_layer pin_x pin_y pin_width pin_height
    place_pin -pin_name $pin_name -layer $pin_layer -location [list $pin_x $pin_y] -pin_size [list $pin_width $pin_height]
    incr placed
}
close $pin_table
set ports [llength [signal_ports [concat $west_ports $east_ports $clock_port] 0]]
incr ports [llength [signal_ports [concat $west_ports $east_ports $clock_port]]]
if {$placed != $ports} {
    error "floorplan: pins.tsv places $placed ports of $ports"
}

# PLL keep-out: no wire on any layer, over the 40 x 40 um that it asks for
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [ord::microns_to_dbu [expr {$width - $keepout}]] [ord::microns_to_dbu [expr {$height - $keepout}]] \
            [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]
    }
}

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Sizes
set areas [design_areas]
set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - ($core_east - $keepout_west) * ($core_north - $keepout_south)}]
set report [open [report_file floorplan.txt] w]
puts $report "die_width_um [format %.3f $width]"
puts $report "die_height_um [format %.3f $height]"
puts $report "slice_side_um [format %.3f $slice_side]"
puts $report "cell_area_um2 [format %.1f [dict get $areas cells]]"
puts $report "macro_area_um2 [format %.1f [dict get $areas macros]]"
puts $report "utilization_pct [format %.2f [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]"
close $report

save_stage floorplan
