# Placed setup report at the slow corner

read_db $::env(PLACED_DB)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_sdc $::env(UNIT_DIR)/huffman_unit.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst path and the totals
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
