# Lane placement

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/4_1_gpl.odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Buffer ports and repair slew, capacitance and fanout
buffer_ports
repair_design

# Legalize
detailed_placement

# Repair setup by sizing and buffering, then legalize again
estimate_parasitics -placement
repair_timing -setup -max_passes 10 -repair_tns 50
detailed_placement
check_placement -verbose

# Check the supplies reach every cell, the added buffers included
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Return to functional mode
# The flow leaves the test pins free for repair, and the functional mode holds them low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Fail on unconstrained paths
if {![check_setup -verbose]} {
  error "place: the functional constraints leave paths unconstrained"
}

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/4_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_design_area

write_db $::env(STAGE_DIR)/4_place.odb
write_def $::env(STAGE_DIR)/4_place.def

# Save the layout picture
save_image -width 600 $::env(STAGE_DIR)/4_place.png
