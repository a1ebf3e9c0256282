# Lane detailed routing

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_2_grt.odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Route in detail and fill the rows
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/common/route.tcl
route_and_fill $reports 5_3

# Report and save
source flow/common/report.tcl
finish_stage 5_3_drt -global_routing
