# Detailed routing

# Copy the wires of the named nets into wires of no net
# The detailed router, run on a database routed in an earlier session, can
# write a net's segment back as its first point alone. The top's clk net loses
# its 983 um Metal4 segment from the pin this way, which extraction then
# refuses (RCX-0114), so such nets get their own wires back after every pass.
proc keep_wires {nets} {
  set block [ord::get_db_block]
  set copies [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "route: net $name has no wire to keep"
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set copies $name $copy
  }
  return $copies
}

# Put the kept wires back on their nets
proc restore_wires {copies} {
  set block [ord::get_db_block]
  dict for {name copy} $copies {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append $copy
    puts "route: wire of $name restored"
  }
}

# Route in detail, repair the antennas that routing left, then fill the rows
# Diodes need free sites, so the rows are filled only after antenna repair.
# Decap cells break Metal1 spacing on this kit, so only fill cells are used.
# The stage's number names the reports and the checkpoint of the routed
# database. The kept nets leave routing with the wires they came with.
# Returns the number of nets still over the antenna rules.
proc route_and_fill {reports stage {kept_nets {}}} {
  set route_options [list -droute_end_iter 64 -verbose 1]
  set kept [keep_wires $kept_nets]
  detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options
  restore_wires $kept
  write_db $::env(STAGE_DIR)/${stage}_routed.odb

  # Repair antennas
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options
    restore_wires $kept
  }
  set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.rpt]

  # Drop the copies
  # Each copy has no net, so dropping it warns ODB-0062.
  dict for {name copy} $kept {
    odb::dbWire_destroy $copy
  }

  # Fill the rows
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  return $antenna_nets
}
