# Detailed routing

# Route in detail, repair the antennas that routing left, then fill the rows
# Diodes need free sites, so the rows are filled only after antenna repair.
# Decap cells break Metal1 spacing on this kit, so only fill cells are used.
# The stage's number names the reports and the checkpoint of the routed
# database. Returns the number of nets still over the antenna rules.
proc route_and_fill {reports stage} {
  set route_options [list -droute_end_iter 64 -verbose 1]
  detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options
  write_db $::env(STAGE_DIR)/${stage}_routed.odb

  # Repair antennas
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options
  }
  set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.rpt]

  # Fill the rows
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  return $antenna_nets
}
