# Top level: settings shared by its stages

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library {kit stage floorplan scan} {
    source $flow_dir/common/$library.tcl
}

set design dbe_top
set site asap7sc7p5t
set row_height 0.27

# Outline: two slices, the channel between their rows, the south strip and
# a margin high, 1.4 times that wide. Both channels are at most 10 um. A
# mirrored slice moves up to the next M4 track, which made the row channel
# 10.032 um, so it is set one track short: the upper slices sit 0.048 um
# below release 1.0's place and the lower ones, the die and the ports stay.
set slice_channel 10.0
set row_channel 9.984
set south_strip 24.0
set north_margin 5.0
set aspect 1.4
set core_margin 2.16
set outline_grid 0.54

# Slices from the west column's edge and the top of the south strip
set slice_master dbe_slice
set slice_pattern u_slice*
set slice_orientations {R0 MX MY R180}
set west_column_width 32.0

# Macros by instance path
set window_macros u_datapath.u_window.*
set weight_a_macros u_datapath.u_combiner_a.*
set weight_b_macros u_datapath.u_combiner_b.*
set upper_sideband_macros u_datapath.u_accumulator_usb.*
set lower_sideband_macros u_datapath.u_accumulator_lsb.*
set macro_channel 10.0
set macro_halo 2.0
set column_gap 0.96
set macro_grid_x 0.432
set macro_grid_y 0.048

# Signal pins of the slices and the top share the M4 and M5 tracks
set track_pitch 0.048
set track_offset 0.012

# PLL keep-out at the north-east corner: no cell, macro, wire or bump
set keepout 40.0

# Ports by edge; the core clock enters north beside the keep-out
set clock_port core_clk
set west_ports {adc* flag_frame_in flag_noise_in}
set east_ports {sb_* flag_frame_out flag_noise_out*}
set signal_layers M2-M7
set clock_layers M4-M7

# Taps and end caps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan: each chain is one slice chain, then a segment of the top's flops.
# The TAP's flops (all on tck) and the reset synchronizers stay plain.
set scan_chains 48
set slice_chains 12
set scan_exclude {u_core_reset.* u_ring_reset.*}
set scan_exclude_clocks {tck}
set sync_first_stages {*.stage1*}
set lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R

# Buffer of an input that feeds logic straight from the port
set port_buffer BUFx4_ASAP7_75t_R

# Power grid: rails and M5 and M6 straps for the top's own cells, M7, M8 and
# M9 over the whole die, bumps on M9. M8 and M9 carry no signal, so they are
# nearly solid: pairs of 2 um straps, the widest that the deck allows on
# either, every 6.25 um. Over the slices M7 comes every 2.7 um,
# four times as often as elsewhere, since sign-off feeds each slice's current
# in at the middle of its M6 pins; the top routes almost nothing on M7 there.
set strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m5_pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set pin_strap_clearance 1.0
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set slice_m7_strap_pitch 2.7
set m8_strap_width 2.0
set m8_strap_spacing 1.125
set m8_strap_pitch 6.25
set m9_strap_width 2.0
set m9_strap_spacing 1.125
set m9_strap_pitch 6.25
set bump_pitch 50.0
set bump_pad 16.0

# Via arrays between the upper straps, spaced as the kit's rules want
# (V6 spacing, and the GDS of V8)
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Clock tree and hold. The second of the shift clocks is delayed at its
# root to the first one's mean register arrival; blocks and memories are
# left out of that mean. In shift the two are one tester clock, so the last
# repairs also mend hold in that mode, where the flow's own mode takes the
# paths between them as crossings.
set clock_max_skew 30
set hold_margin 6
set hold_modes {shift}
set shift_clocks {core_clk ring_clk}
set clock_delay_cell BUFx4_ASAP7_75t_R
set clock_delay_limit 16
set clock_blocks {dbe_slice fakeram*}

# The last repair times on sign-off's parasitics with the constraints' own
# uncertainty. It aims setup at 7 ps, the margin that release 1.0 kept at
# the top's registers in flat timing and that later revisions must keep;
# hold aims at hold_margin above.
set setup_aim 7

# Placement and repair. SLVT cells are kept for timing repair; the smallest
# drives are left out as in the kit's own flow.
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set repair_dont_use {*_ASAP7_75t_SL}
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
