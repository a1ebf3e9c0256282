# Lane placement

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/4_1_gpl.odb

# Buffer ports and repair slew, capacitance and fanout
# The 20% capacitance margin is for the coefficient buffer's read-data pins,
# whose routed load came out 12% over the global-route estimate (71.6 fF
# against the macro's 64 fF limit).
buffer_ports
repair_design -cap_margin 20

# Legalize
detailed_placement

# Repair setup by sizing and buffering, then legalize again
estimate_parasitics -placement
repair_timing -setup -max_passes 10 -repair_tns 50
detailed_placement
check_placement -verbose

# Report and save
source flow/common/report.tcl
finish_stage 4_place -placement
