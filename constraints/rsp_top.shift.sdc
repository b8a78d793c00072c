# rsp_top scan shift constraints

set shift_period 40.0

# Clocks
# Every clock port takes the tester's 25 MHz clock in phase, so the domains are synchronous here.
foreach clock {clk_core clk_fab clk_smp clk_ring} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
  set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift holds every scan flop on its scan input, forces the clock gates open and lets each
# synchronized reset follow its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The tester holds every reset port inactive while it shifts, and the functional constraints
# time the resets. Timed here, their removal at clk_core flops drew hold delay onto nets that
# the functional recovery checks share.
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n rst_smp_n rst_ring_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports by clock
# The tester drives and samples every port within 16 ns of the edge.
set port_clocks {
  clk_smp  {smp_valid smp_data[*]}
  clk_core {cmd_valid cmd_data[*] res_ready scan_in[*]}
  clk_fab  {prf_valid prf_addr[*]}
  clk_ring {ring_in_valid ring_in_data[*]}
}
foreach {clock names} $port_clocks {
  set_input_delay {*}[at_mean_arrival $clock] -max 16.0 [get_ports $names]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $names]
}

set output_clocks {
  clk_core {cmd_ready res_valid res_data[*] scan_out[*]}
  clk_fab  {prf_ready prf_rvalid prf_rdata[*]}
  clk_ring {ring_out_valid ring_out_data[*]}
}
foreach {clock names} $output_clocks {
  set_output_delay {*}[at_mean_arrival $clock] -max 16.0 [get_ports $names]
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $names]
}

# Functional crossings
# Shift holds every scan flop on its scan input, so the D pins behind the functional crossings
# carry nothing here. Their hold between clocks that are asynchronous in functional operation
# is not checked. Setup keeps its bound, and the scan hops between the domains pass the scan
# inputs and lockup latches, which keep every check.
proc ::scan_data_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Leave hold unchecked on the sample FIFO's entries and write pointer into clk_core
set_false_path -hold -from [get_clocks clk_smp] -to [scan_data_pins clk_core]

# Leave hold unchecked on the round-open level and the read pointer into clk_smp
set_false_path -hold -from [get_clocks clk_core] -to [scan_data_pins clk_smp]

# Leave hold unchecked on the ring request and its held address and data into clk_core
set_false_path -hold -from [get_clocks clk_ring] -to [scan_data_pins clk_core]

# Leave hold unchecked on the acknowledge and the held read answer into clk_ring
set_false_path -hold -from [get_clocks clk_core] -to [scan_data_pins clk_ring]
