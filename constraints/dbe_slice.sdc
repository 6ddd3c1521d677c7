# Aoede-DBE channelizer slice. Times in ps, loads in fF.

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  # The flow's own mode: functional clock with scan_en free
  set mode flow
}
if {$mode ni {func mbist shift capture flow}} {
  error "dbe_slice.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 888.8 [get_ports core_clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan enable
if {$mode in {func mbist}} {
  # Functional modes: scan off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift: chains enabled
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set data_inputs [get_ports {rst_n samp_* win_coef* fft_shift* bist_run scan_in* scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 4 [all_outputs]

# Port budgets: the top's share of each one-cycle hop is outside the slice
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set period [get_property [get_clocks core_clk] period]

if {$mode eq "shift"} {
  set input_budget [expr {$period / 2.0}]
  set output_budget [expr {$period / 2.0}]
} else {
  # Coefficient broadcast and samples cross the channel from the top's west column
  set input_budget 600
  # Channels cross the crossbar select before the combiner's register
  set output_budget 500
}
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n samp_* win_coef* fft_shift* bist_run scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n samp_* win_coef* fft_shift* bist_run scan_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports {chan_* bist_done bist_fail* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {chan_* bist_done bist_fail* scan_out*}]

# Scan enable in capture: the top's 100 ps at its port and its tree of about
# 280 ps from the south edge to the slices come first. With 300 ps here the
# slice's own tree took up to 225 ps of setup at its pin, more than the top
# had left.
if {$mode in {capture flow}} {
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
