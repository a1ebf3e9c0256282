# Top timing, functional mode

# Core clock
create_clock -name clk -period 8.474 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# Hold scan enable low, which is functional operation.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, so that the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# DMA stream and credits
set stream_inputs [get_ports -filter "direction == input" s_axis_*]
set stream_outputs [get_ports {s_axis_tready dma_credit[*]}]
set_input_delay {*}$core_outside -max 3.4 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 3.4 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AXI4 write master
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 3.8 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 3.8 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# APB slave and interrupt
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Core scan chains
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 29} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max 4.2 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.2 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# APB scan chain
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[29]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[29]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[29]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[29]}]

# Asynchronous resets
# Give the raw resets their own clocks, so that each bound below counts from an edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Bound the raw core reset to one core period. It reaches only the reset
# synchronizer, whose second stage retimes the release.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_n]
# Drop the raw core reset's removal check, which the synchronizer makes moot.
set_false_path -hold -from [get_ports rst_n]
# Bound the raw APB reset to one APB period. It reaches only its synchronizer.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# Drop the raw APB reset's removal check, which the synchronizer makes moot.
set_false_path -hold -from [get_ports presetn]

# APB crossing
# Bound paths from pclk to clk to one core period. The request passes a
# two-flop synchronizer, and the access it qualifies is held still in APB-side
# registers until the core acknowledges it, so only the delay counts.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from pclk to clk, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound paths from clk to pclk to one core period. The acknowledge, the core
# reset status and the interrupt pass two-flop synchronizers, and the read data
# is held still until the APB side has seen the acknowledge.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from clk to pclk, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
