# Lane global routing

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_1_cts.odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Set the routing layers
# Metal1 stays inside the cells. Crowding Metal2 slows detailed routing, so
# its capacity is cut the most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route the clock nets with the default rule
# With the tree's wide rules, the reroute after antenna repair stopped on a
# gated clock net of the fenced symbol array (GRT-0183, heap underflow during
# 3D maze routing). The top builds its tree without such rules too.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "global_route: $ruled clock nets routed with the default rule"

# Route globally
# global_route stops with an error on overflow.
pin_access
global_route -congestion_report_file $reports/5_2_congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -cap_margin 20
repair_timing -setup -max_passes 10 -repair_tns 50
repair_timing -hold -hold_margin 0.05

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair.rpt

# Repair antennas
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
check_antennas -report_file $reports/5_2_antennas.rpt

# Report and save
source flow/common/report.tcl
finish_stage 5_2_grt -global_routing
