# Top detailed routing

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_2_grt.odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Route in detail and fill the rows
# The layers are those of global routing.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-TopMetal1
source flow/common/route.tcl
set antenna_nets [route_and_fill $reports 5_3]
puts "detail_route: $antenna_nets nets break the antenna rules"
global_connect

# Count the router's violations
set report [open $reports/5_3_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "detail_route: $violations violations left"

# Report and save
source flow/common/report.tcl
finish_stage 5_3_drt -global_routing
