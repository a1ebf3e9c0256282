# Small design timing

# Clock
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ports
set_input_delay -clock clk 0.5 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
