# Top detailed routing

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_2_grt.odb
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Route in detail
# The layers are those of global routing.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-TopMetal1
set route_options [list -droute_end_iter 64 -verbose 1]
detailed_route -output_drc $reports/5_3_drc.rpt {*}$route_options
write_db $::env(STAGE_DIR)/5_3_routed.odb

# Repair antennas that routing left
# Diodes need free sites, so the rows are filled only after this.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/5_3_drc.rpt {*}$route_options
}
puts "detail_route: [check_antennas] nets break the antenna rules"

# Fill the rows
# Decap cells break Metal1 spacing on this kit, so only fill cells are used.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Count the router's violations
set report [open $reports/5_3_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "detail_route: $violations violations left"

# Report and save
source flow/common/report.tcl
finish_stage 5_3_drt -global_routing
