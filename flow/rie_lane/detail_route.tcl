# Lane detailed routing

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_2_grt.odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Route in detail
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_options [list -droute_end_iter 64 -verbose 1]
detailed_route -output_drc $reports/5_3_drc.rpt {*}$route_options
write_db $::env(STAGE_DIR)/5_3_routed.odb

# Repair antennas that routing left
# Diodes need free sites, so the rows are filled only after this.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/5_3_drc.rpt {*}$route_options
}
check_antennas -report_file $reports/5_3_antennas.rpt

# Fill the rows
# Decap cells break Metal1 spacing on this kit, so only fill cells are used.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Report and save
source flow/common/report.tcl
finish_stage 5_3_drt -global_routing
