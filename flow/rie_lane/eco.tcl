# Lane routed-database change

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_3_drt.odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Repair and route the changed nets
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/common/route.tcl
source flow/common/eco.tcl
puts "eco: [eco_repair $reports $::env(STAGE_DIR)/5_3_drt.spef {split_clock_branches 500}] nets break the antenna rules"

# Report and save
source flow/common/report.tcl
finish_stage 5_4_eco -global_routing
