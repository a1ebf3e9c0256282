# Lane timing, functional mode

# Core clock
create_clock -name clk -period 8.474 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# Hold scan enable low, so that flops capture and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, which is functional operation.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 4.2

# Tile link
set tile_inputs [get_ports -filter "direction == input" tile_*]
set_input_delay {*}$outside -max $budget $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $budget [get_ports tile_ready]
set_output_delay {*}$outside -min 0 [get_ports tile_ready]

# Pixel link
set pixel_outputs [get_ports -filter "direction == output" pix_*]
set_input_delay {*}$outside -max $budget [get_ports pix_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_ready]
set_output_delay {*}$outside -max $budget $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# Configuration bus
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max $budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Status
set_output_delay {*}$outside -max $budget [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

# Reset from the top's synchronizer
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
