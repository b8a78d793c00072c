# rsp_top functional constraints

set core_period 7.1428
set fab_period [expr {2 * $core_period}]
set smp_period 8.0128
set ring_period 40.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period -waveform [list 0 $core_period] [get_ports clk_fab]
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

foreach clock {clk_core clk_fab clk_smp clk_ring} {
  set_clock_uncertainty -setup [expr {0.03 * [get_property [get_clocks $clock] period]}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Samples
set smp_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}[at_mean_arrival clk_smp] -max 3.6 $smp_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $smp_inputs

# Commands
set cmd_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.2 $cmd_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $cmd_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 3.6 [get_ports cmd_ready]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports cmd_ready]

# Results
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 3.6 $res_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $res_outputs
set_input_delay {*}[at_mean_arrival clk_core] -max 3.2 [get_ports res_ready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports res_ready]

# Profile read port
set prf_inputs [get_ports {prf_valid prf_addr[*]}]
set prf_outputs [get_ports {prf_ready prf_rvalid prf_rdata[*]}]
set_input_delay {*}[at_mean_arrival clk_fab] -max 5.0 $prf_inputs
set_input_delay {*}[at_mean_arrival clk_fab] -min 0.0 $prf_inputs
set_output_delay {*}[at_mean_arrival clk_fab] -max 7.2 $prf_outputs
set_output_delay {*}[at_mean_arrival clk_fab] -min 0.0 $prf_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}[at_mean_arrival clk_ring] -max 16.0 $ring_inputs
set_input_delay {*}[at_mean_arrival clk_ring] -min 0.0 $ring_inputs
set_output_delay {*}[at_mean_arrival clk_ring] -max 16.0 $ring_outputs
set_output_delay {*}[at_mean_arrival clk_ring] -min 0.0 $ring_outputs

# Scan data
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max [expr {0.5 * $core_period}] $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max [expr {0.5 * $core_period}] $scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $scan_outputs

# Crossings
# Samples enter clk_core through the FIFO, whose Gray pointers and overflow count pass
# two-flop synchronizers and whose entries are read under the synchronized pointer.
# Bound every such path by one core period so that no entry is read before it has settled.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_smp] -to [get_clocks clk_core]
# Hold is not checked between asynchronous clocks; the bound above keeps the crossing timed.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The round-open level and the read pointer return to clk_smp through two-flop synchronizers.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_smp]
# Hold is not checked between asynchronous clocks; the bound above keeps the crossing timed.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
# Ring requests reach clk_core through a request and acknowledge handshake, with the data held.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold is not checked between asynchronous clocks; the bound above keeps the crossing timed.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Acknowledges and read data return to clk_ring through the same handshake.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold is not checked between asynchronous clocks; the bound above keeps the crossing timed.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Raw resets
# A reset port is bounded only by the set_max_delay below, so it is taken to arrive at the edge.
foreach {port clock} {rst_core_n clk_core rst_fab_n clk_fab rst_smp_n clk_smp rst_ring_n clk_ring} {
  set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $port]
}
# Each reset port asserts asynchronously and is released through a two-flop synchronizer
# in every domain that takes it, inside the banks too, so only a bound of one core period applies.
set reset_ports [get_ports {rst_core_n rst_fab_n rst_smp_n rst_ring_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# The release is synchronized, so hold at the reset pins carries no meaning.
set_false_path -hold -from $reset_ports

# Scan hops
# Each bank gates its scan_out with scan_en, so the pins are 0 here. The bank's functional
# views give them no timing arcs, which would leave the lockup latches behind them unconstrained.
set_case_analysis 0 [get_pins {g_bank*/scan_out*}]

# Scan enable is 0 here, so the hops from the lockup latches between clock domains carry
# no data; they are bounded like the other crossings. The latches exist once the chains are stitched.
set lockups [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" scan_*lockup_*]
if {[llength $lockups]} {
  set_max_delay -ignore_clock_latency $core_period -from $lockups
  # Hold is not checked on these hops in functional operation; shift mode times them.
  set_false_path -hold -from $lockups
}
