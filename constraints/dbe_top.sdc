# Aoede-DBE top level. Times in ps, loads in fF.

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  # The flow's own mode: functional clocks with scan_en and test_mode free, so
  # that repair sees the functional, capture and reset-bypass paths at once
  set mode flow
}
if {$mode ni {func mbist shift capture flow}} {
  error "dbe_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  # Both scanned clocks come from the tester at 100 MHz, in phase
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
  create_clock -name core_clk -period 888.8 [get_ports core_clk]
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
}
create_clock -name tck -period 20000 [get_ports tck]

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

# Test controls
if {$mode in {func mbist}} {
  # Functional modes: scan off, resets from their synchronizers
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift: chains enabled, resets taken from their ports
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
  # Capture: resets from their ports, scan_en timed below
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set clock_ports [get_ports {core_clk ring_clk tck}]
set data_inputs [get_ports {adc*_data* flag_frame_in flag_noise_in ring_in_* tms tdi scan_in* scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n ring_rst_n trst_n test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival at the top's own registers.
# With the slices read as timing views and the memories left out, that is
# what at_mean_arrival sees. A flat reading of the top also has the slices'
# registers in view, so it names in ::port_reference_proc a procedure of its
# own that picks among the top's registers.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_proc]} {
  set core_outside [$::port_reference_proc core_clk]
  set ring_outside [$::port_reference_proc ring_clk]
  set tck_outside [$::port_reference_proc tck]
} else {
  set core_outside [at_mean_arrival core_clk]
  set ring_outside [at_mean_arrival ring_clk]
  set tck_outside [at_mean_arrival tck]
}

# Samples and flags
if {$mode ne "shift"} {
  set_input_delay {*}$core_outside -max 400 [get_ports adc*_data*]
  set_input_delay {*}$core_outside -min 0 [get_ports adc*_data*]
  set_input_delay {*}$core_outside -max 445 [get_ports {flag_frame_in flag_noise_in}]
  set_input_delay {*}$core_outside -min 0 [get_ports {flag_frame_in flag_noise_in}]
  set_output_delay {*}$core_outside -max 445 [get_ports {flag_frame_out flag_noise_out*}]
  set_output_delay {*}$core_outside -min 0 [get_ports {flag_frame_out flag_noise_out*}]
  set_output_delay {*}$core_outside -max 355 [get_ports sb_*]
  set_output_delay {*}$core_outside -min 0 [get_ports sb_*]
} else {
  # In shift the sample ports only feed chains' capture paths, timed at the shift period
  set_input_delay {*}$core_outside -max 5000 [get_ports {adc*_data* flag_frame_in flag_noise_in}]
  set_input_delay {*}$core_outside -min 0 [get_ports {adc*_data* flag_frame_in flag_noise_in}]
  set_output_delay {*}$core_outside -max 5000 [get_ports {flag_frame_out flag_noise_out* sb_*}]
  set_output_delay {*}$core_outside -min 0 [get_ports {flag_frame_out flag_noise_out* sb_*}]
}

# Register ring: half the ring period
set ring_half [expr {[get_property [get_clocks ring_clk] period] / 2.0}]
set_input_delay {*}$ring_outside -max $ring_half [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring_half [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# TAP: half the tck period; tdo and tdo_en launch on the falling edge and are timed from it
set_input_delay {*}$tck_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -clock_fall -max 10000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports {tdo tdo_en}]

# Scan data: half the shift period in shift, half the core period otherwise
if {$mode eq "shift"} {
  set scan_budget 5000
} else {
  set scan_budget 444.4
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Scan enable and test mode where they are not held: the tester sets them
# early, so their trees to every scan flop get most of the core period
if {$mode in {capture flow}} {
  set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 100 [get_ports test_mode]
  set_input_delay {*}$core_outside -min 0 [get_ports test_mode]
}

# Crossings between the asynchronous clocks, bounded by one period of the destination.
# In shift core_clk and ring_clk are one tester clock, so only tck is apart.
set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
if {$mode ne "shift"} {
  # Ring handshake into the core, and scan through lockup latches from ring to core
  set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # Core acknowledge into the ring, and scan through lockup latches from core to ring
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $ring_period
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
# BIST start from the TAP into the core
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# BIST done and fail bits from the core into the TAP
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] 20000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# Resets: asynchronous ports, bounded by one period of the domain they reach
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 20000
set_false_path -hold -from [get_ports trst_n]
