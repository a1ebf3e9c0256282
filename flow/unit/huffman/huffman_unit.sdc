# Huffman decoder unit timing

# Core clock
create_clock -name clk -period 8.474 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode
set_case_analysis 0 [get_ports scan_en]

# Port budgets of the lane links
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.030 [all_outputs]
set_input_delay -clock clk -max 4.2 $data_inputs
set_input_delay -clock clk -min 0 $data_inputs
set_output_delay -clock clk -max 4.2 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
