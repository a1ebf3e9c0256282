# Lane final views

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/$::env(FINAL_FROM).odb
set reports $::env(STAGE_DIR)/reports

# Free the port names
source flow/common/ports.tcl
free_port_names
free_instance_names

# Write the final database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def
write_verilog -remove_cells [physical_only_masters] $::env(STAGE_DIR)/6_final.v

# Extract and report in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/6_final.spef
source flow/common/corners.tcl
read_corner_spefs $::env(STAGE_DIR)/6_final.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_latency -clock clk
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# Save the layout picture
save_image -width 800 $::env(STAGE_DIR)/6_final.png
