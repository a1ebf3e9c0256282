# Top routed-database change

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_3_drt.odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Repair and route the changed nets
# The lanes' views are those of the routed lane by now, which the earlier
# stages may have read from the lane's clock-tree database.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-TopMetal1
source flow/common/route.tcl
source flow/common/eco.tcl
# Registers far from their clock driver get a buffer halfway, as in the
# lane: the access registers' gate drives registers spread over 3,500 um, and
# 16 of them broke the clock slew limit at sign-off (268 ps at the typical
# corner).
# The clk net keeps its routed wire from the pin to the trunk's root buffer,
# which the detailed router would otherwise cut to the pin.
puts "eco: [eco_repair $reports $::env(STAGE_DIR)/5_3_drt.spef {split_clock_branches 500} clk] nets break the antenna rules"
global_connect

# Report and save
source flow/common/report.tcl
finish_stage 5_4_eco -global_routing
