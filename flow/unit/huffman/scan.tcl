# Scan flop replacement

# Swap every flop for its scan twin before the power grid exists
set_dft_config -max_length 1000
scan_replace
