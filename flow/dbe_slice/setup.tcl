# Channelizer slice: settings shared by its stages

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library {kit stage floorplan scan} {
    source $flow_dir/common/$library.tcl
}

set design dbe_slice
set site asap7sc7p5t
set row_height 0.27

# Floorplan
set utilization 0.54
set core_margin 2.16
set macro_channel 10.0
set macro_halo 2.0
set column_gap 0.96
set pin_corner_span 40.0
set clock_port core_clk
set north_ports {samp_* win_coef* chan_*}
set signal_layers M2-M6
set clock_layers M4-M6

# Macros by instance path
set tap_delay_macros u_pfb.*
set fft_stage1_macro u_fft.u_stage1.*
set fft_stage2_macro u_fft.u_stage2.*
set reorder_macros u_reorder.*

# Core side in whole pairs of rows, so both edges end on a ground rail
set outline_grid 0.54

# Macro origins on the sites and M5 tracks in x, and on the M4 tracks of
# their pins in y
set macro_grid_x 0.432
set macro_grid_y 0.048

# Taps and end caps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains 12
set scan_exclude {}
set lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R

# Power grid: M1 and M2 rails, M5 and M6 straps, the M6 straps being the
# block's supply pins. The M5 straps are 0.312 um, not the kit's 0.12, since
# the memories' current crosses M5 and its V4 and V5 cuts before it reaches
# the pins, and the narrow straps left the slice over its share of the drop.
# At 0.216 um the kit's via rule for that width drew M4 pads 0.096 um high
# on the memories' stripes, which the deck forbids (M4.W.3).
set strap_pitch 5.4
set m5_strap_width 0.312
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m5_pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set pin_strap_clearance 1.0

# Clock tree: skew held to what the port registers may differ by, hold
# repaired with the margin that flat timing at the top takes from a block
set clock_max_skew 30
set hold_margin 6
set hold_modes {}
set setup_aim 0

# Filler and decap cells of every flavour, whose implants must match their neighbours
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Placement and repair. SLVT cells are kept for timing repair; the smallest
# drives are left out as in the kit's own flow.
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set repair_dont_use {*_ASAP7_75t_SL}
