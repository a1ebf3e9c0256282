# Top detailed routing

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_2_grt.odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
source flow/rie_top/routing.tcl

# Keep signal wires on TopMetal2 clear of its supply stripes
# The kit's recommended rule TM2.bR, which sign-off's deck runs, asks for
# 5 um beside a TopMetal2 line wider than 5 um where the run is longer than
# 50 um. The router keeps only the 2 um of TM2.b, and on the fourteenth route
# two signal wires ran 3.56 um from a stripe over 160 and 440 um.
set keepouts [keep_clear_of_stripes TopMetal2 5.0 5.0 20.0]

# Route in detail and repair antennas
# The layers are those of global routing.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-TopMetal1
route_and_repair_antennas $reports 5_3
write_db $::env(STAGE_DIR)/5_3_routed.odb

# Mend hold and the electrical limits on the extracted wires
# Read on the global-route estimate, the stream inputs into the router's
# input registers had 0.24 ns of hold slack at the fast corner and the
# routed top -0.056 ns at sign-off: the estimate put 0.29 ns on the input
# buffer and its wire against 0.13 ns routed, and the routed clock reached
# those registers 0.09 ns later against the port budget's register. The
# antenna repair of this stage then put 64 diodes on a beat register's data
# net (2.80 ns of slew against 2.51 ns) after every repair of the limits.
# So each round writes the routed database, reads it in sessions of one
# corner each, with the extraction read before the constraints as sign-off
# reads them, and mends what they find in this session. The router is not
# started again in a new session, which breaks the trunk's wide wires.
source flow/rie_top/mend.tcl
set rounds [mend_routed $reports 5_3 3]
puts "detail_route: $rounds mending rounds"

# Fill the rows
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/5_3_antennas.rpt]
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
