# Correlator bank constraints

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "rsp_bank.sdc: unknown mode $mode"
}

set core_period 7.1428
set ring_period 40.0
if {$mode eq "shift"} {
  set core_period 40.0
}

# Ports by interface
set broadcast_inputs [get_ports {bc_valid bc_group[*] bc_data[*]}]
set slot_inputs [get_ports {slot_valid slot_data[*] slot_cancel slot_abort}]
set slot_outputs [get_ports {slot_ready end_valid end_status[*]}]
set window_inputs [get_ports win_ready]
set window_outputs [get_ports {win_valid win_tap[*] win_i[*] win_q[*] win_request}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set core_inputs [concat $broadcast_inputs $slot_inputs $window_inputs]
set core_outputs [concat $slot_outputs $window_outputs]
set reset_inputs [get_ports {rst_core_n rst_ring_n}]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ring}]

# Scan controls
if {$mode eq "func"} {
  # Hold scan off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # Hold test mode off, so that the synchronized resets come from the synchronizers.
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Hold the chains in shift.
  set_case_analysis 1 [get_ports scan_en]
  # Hold test mode on, so that every reset follows its port and the clock gate is open.
  set_case_analysis 1 [get_ports scan_mode]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

if {$mode eq "func"} {
  # Each bank port has a flop at its pin and the top has one at its end, so a
  # crossing holds two clock-to-output times, the top's route and one port
  # buffer. The top gets 60% of the clk_core period for its flop and its
  # route, which can run across a channel, and the bank keeps 40% (2.86 ns
  # less uncertainty) between its pin and its flop.
  set core_outside [expr {0.6 * $core_period}]
  set_input_delay {*}$core_clock -max $core_outside $core_inputs
  set_input_delay {*}$core_clock -min 0.0 $core_inputs
  set_output_delay {*}$core_clock -max $core_outside $core_outputs
  set_output_delay {*}$core_clock -min 0.0 $core_outputs

  set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
  set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
  set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
  set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

  # Scan ports carry nothing while scan_en is 0; they get the core budget so
  # that every port has a delay.
  set_input_delay {*}$core_clock -max $core_outside $scan_inputs
  set_input_delay {*}$core_clock -min 0.0 $scan_inputs
  set_output_delay {*}$core_clock -max $core_outside $scan_outputs
  set_output_delay {*}$core_clock -min 0.0 $scan_outputs
} else {
  # The tester drives and samples every port 16 ns from its clock edge.
  set_input_delay {*}$core_clock -max 16.0 [concat $core_inputs $scan_inputs]
  set_input_delay {*}$core_clock -min 0.0 [concat $core_inputs $scan_inputs]
  set_output_delay {*}$core_clock -max 16.0 [concat $core_outputs $scan_outputs]
  set_output_delay {*}$core_clock -min 0.0 [concat $core_outputs $scan_outputs]

  set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
  set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
  set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
  set_output_delay {*}$ring_clock -min 0.0 $ring_outputs
}

# Raw resets
# A zero delay on each reset port keeps it timed, and the bound below limits it.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_clock 0.0 [get_ports rst_ring_n]
# The reset ports assert asynchronously and are released through two-flop
# synchronizers, so their paths are bounded to one clk_core period.
set_max_delay 7.1428 -ignore_clock_latency -from $reset_inputs
# The reset ports have no clock, so no hold check applies to them.
set_false_path -hold -from $reset_inputs

# Ring crossings
if {$mode eq "func"} {
  # The ring node passes each request and acknowledge through a two-flop
  # synchronizer and holds its data until the other side has taken it, so
  # paths from clk_ring to clk_core are bounded to one clk_core period.
  set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
  # The same handshake covers status that returns from clk_core to clk_ring.
  set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
  # The two clocks are asynchronous, so no hold relation exists from clk_ring to clk_core.
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
  # Nor from clk_core to clk_ring.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
}
