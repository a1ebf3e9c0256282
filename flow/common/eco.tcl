# Routed-database change

# Repair on the extracted wires and route the changed nets again
# Capacitance, slew, fanout, setup and hold are repaired on the routed
# database's own parasitics, extracted in a session before, since the
# global-route estimate missed the longest detours by half. The margins leave
# room for the detours of the nets routed again. Only new and resized cells
# may move, and only the nets on them lose their wires. Returns the number of
# nets still over the antenna rules. The edits, a script, run ahead of the
# repairs. The stage's number, such as 5_4, names its reports and checkpoint.
proc eco_repair {reports stage spef {edits {}}} {
  set block [ord::get_db_block]

  # Read the routed wires' parasitics into every corner at its scale
  # The nets are renamed as the extraction renamed them.
  source flow/common/ports.tcl
  source flow/common/corners.tcl
  free_instance_names
  read_corner_spefs $spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_eco_before.rpt
  report_worst_slack -min

  # Note each cell's place, master and nets
  # A pin swap changes only the nets, and leaves the wires on the old pins.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # Repair
  remove_fillers
  global_route -start_incremental
  eval $edits
  repair_design -cap_margin 20 -slew_margin 10

  # Keep buffers in
  # The unbuffer move stops the incremental global route (GRT-0703), as
  # remove_buffers does, so loop buffers are taken out by the edits.
  repair_timing -setup -max_passes 10 -repair_tns 50 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.02

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Free the wires of every net on a new, resized, moved or swapped cell
  # A swapped or rewired cell's old nets lose their wires too.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    set names [lrange $now 3 end]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      if {$was eq $now} {
        continue
      }
      lappend names {*}[lrange $was 3 end]
    }
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net_name $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/${stage}_eco_congestion.rpt

  # Route in detail, repair antennas and fill the rows
  return [route_and_fill $reports $stage]
}

# Place, master and net names of a cell
proc cell_state {inst} {
  set state [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend state [$net getName]
    }
  }
  return $state
}

# Split long clock branches
# A register or clock gate farther than the distance from its clock driver
# gets a buffer halfway, with the other sinks left as they are. The tree
# builder leaves some gated branches of the lane's block register on one
# 800 um wire, whose far registers break the clock slew limit.
proc split_clock_branches {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $distance * $dbu} {
        continue
      }
      incr count
      set buffer [odb::dbInst_create $block $master clock_split_$count]
      set output [odb::dbNet_create $block clock_split_${count}_net]
      $output setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $iterm connect $output
      $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
      $buffer setPlacementStatus PLACED
    }
  }
  global_connect
  puts "eco: $count clock branches split"
}
