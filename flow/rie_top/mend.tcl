# Top routed-database mending, inside the detail-route stage

source flow/common/cells.tcl
source flow/rie_top/hold.tcl
source flow/rie_top/routing.tcl

# Hold slack that a mended endpoint is brought to, in ns, at the fast corner
set ::mend_hold_target 0.03
# Setup slack at the slow corner under which an endpoint gets no delay cell
set ::mend_setup_floor 1.0
# Capacitance factor on the extraction for the electrical reading, which
# leaves room for the nets that a round routes again
set ::mend_cap_factor 1.10

# Run shell commands side by side and stop if any of them fails
proc run_side_by_side {commands} {
  set script "pids=\"\"\n"
  foreach command $commands {
    append script "$command &\npids=\"\$pids \$!\"\n"
  }
  append script "status=0\nfor pid in \$pids; do wait \$pid || status=1; done\nexit \$status\n"
  exec sh -c $script
}

# Read a routed database as sign-off reads it, one corner a session
# The database is extracted in a session of its own, and each reading is a
# session of one corner that reads the extraction before the constraints, so
# that the port budgets count from the register that sign-off takes (a
# session of two corners takes the register nearest the mean at both, which
# on the fourteenth route came 0.04 ns later at the fast corner). Returns a
# dict of hold endpoints {pin slack}, setup endpoints {pin slack} and
# electrical drivers {pin text}.
proc read_as_signoff {folder database threads} {
  set openroad [info nameofexecutable]
  set spef $folder/routed.spef
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    $openroad -no_init -exit -threads [expr {2 * $threads}] -log $folder/extract.log flow/common/extract.tcl >@ stdout 2>@ stderr
  set jobs {
    hold_func  fast flow/rie_top/func.sdc  hold       0.03 1.0
    hold_shift fast flow/rie_top/shift.sdc hold       0.03 1.0
    setup      slow flow/rie_top/func.sdc  setup      1.0  1.0
    electrical slow flow/rie_top/func.sdc  electrical 0    1.10
  }
  set commands {}
  foreach {job corner sdc check limit factor} $jobs {
    if {$check eq "hold"} {
      set limit $::mend_hold_target
    } elseif {$check eq "setup"} {
      set limit $::mend_setup_floor
    } elseif {$check eq "electrical"} {
      set factor $::mend_cap_factor
    }
    file link -symbolic $folder/$job.spef [file normalize $spef]
    lappend commands "env MEND_CORNER=$corner MEND_DB=$database MEND_SPEF=$folder/$job.spef MEND_SDC=$sdc\
      MEND_CHECK=$check MEND_LIMIT=$limit MEND_CAP_FACTOR=$factor MEND_OUT=$folder/$job.txt\
      $openroad -no_init -exit -threads $threads -log $folder/$job.log flow/rie_top/mend_read.tcl > /dev/null 2>&1"
  }
  run_side_by_side $commands

  # Gather the lists, the worst slack of each pin over the modes
  set found [dict create hold {} setup {} electrical {}]
  foreach {job corner sdc check limit factor} $jobs {
    set file [open $folder/$job.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      if {$line eq ""} {
        continue
      }
      if {![regexp {^(\S+) (\S+)$} $line -> pin value]} {
        error "mend: unread line in $folder/$job.txt: $line"
      }
      set list [dict get $found $check]
      if {$check ne "electrical" && [dict exists $list $pin] && [dict get $list $pin] <= $value} {
        continue
      }
      dict set found $check $pin $value
    }
    close $file
  }
  return $found
}

# Mend what a reading found, in this session
# Each hold endpoint under the target gets a delay cell at its pin, sized by
# the shortfall, unless its setup slack is under the floor. Each driver of a
# net over a limit gets a buf_8 at its pin, which then drives the net.
# Returns the number of cells placed.
proc mend_found {found round} {
  set block [ord::get_db_block]
  set placed 0
  set edits {}
  dict for {pin slack} [dict get $found hold] {
    if {[dict exists [dict get $found setup] $pin]} {
      puts [format "mend: %s left at %.3f ns hold, setup slack %.3f ns" $pin $slack [dict get $found setup $pin]]
      continue
    }
    set pins [get_pins -quiet $pin]
    if {![llength $pins]} {
      puts [format "mend: %s left at %.3f ns hold, not a cell pin" $pin $slack]
      continue
    }
    lappend edits [list hold [sta::sta_to_db_pin $pins] $pin $slack]
  }
  dict for {pin text} [dict get $found electrical] {
    set pins [get_pins -quiet $pin]
    if {![llength $pins]} {
      puts "mend: net driven by $pin left over its limits, not a cell pin"
      continue
    }
    set iterm [sta::sta_to_db_pin $pins]
    if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
      puts "mend: net driven by $pin left over its limits, driven by a block"
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      puts "mend: clock net driven by $pin left over its limits"
      continue
    }
    lappend edits [list drive $iterm $pin $text]
  }
  set new {}
  foreach edit $edits {
    lassign $edit kind iterm pin value
    set name mend_${round}_${kind}_[incr placed]
    if {$kind eq "hold"} {
      set short [expr {$::mend_hold_target - $value}]
      if {$short <= 0.08} {
        set master sg13g2_dlygate4sd1_1
      } elseif {$short <= 0.16} {
        set master sg13g2_dlygate4sd2_1
      } else {
        set master sg13g2_dlygate4sd3_1
      }
      if {[is_macro block [[[$iterm getInst] getMaster] getName]]} {
        set iterm [pin_buffer_input $iterm ${name}_buffer]
        lappend new [$iterm getInst]
      }
      lappend new [put_cell_ahead $iterm $master $name]
      puts [format "mend: %s at %.3f ns hold, %s" $pin $value $master]
    } else {
      lappend new [put_cell_behind $iterm sg13g2_buf_8 $name]
      puts "mend: $pin drives a net over its limits, buffered"
    }
  }
  global_connect
  return $new
}

# Route the mended cells' nets again
# Only the new cells move in legalization, and every net on them loses its
# wires. The global router's layers are those of its stage.
proc route_mended {reports stage new} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1500 1200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach inst $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "mend: [dict size $touched] nets to route again"
  global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $reports/${stage}_mend_congestion.rpt
  route_and_repair_antennas $reports $stage
}

# Read, mend and route again until a reading finds nothing, in at most the given readings
# Returns the number of readings. What the last reading finds is printed and
# left to sign-off.
proc mend_routed {reports stage readings} {
  set threads [expr {max(1, $::env(NUM_CORES) / 4)}]
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set_global_routing_layer_adjustment TopMetal1 0.15
  set_global_routing_layer_adjustment TopMetal2 0.15
  for {set reading 1} {$reading <= $readings} {incr reading} {
    set folder $::env(STAGE_DIR)/mend/$reading
    file delete -force $folder
    file mkdir $folder
    set database $folder/routed.odb
    write_db $database
    set found [read_as_signoff $folder $database $threads]
    set counts [lmap kind {hold setup electrical} {dict size [dict get $found $kind]}]
    puts "mend: reading $reading: [lindex $counts 0] hold endpoints under $::mend_hold_target ns,\
      [lindex $counts 1] setup endpoints under $::mend_setup_floor ns, [lindex $counts 2] nets over the limits"
    file delete $folder/routed.spef $database
    if {[dict size [dict get $found hold]] == 0 && [dict size [dict get $found electrical]] == 0} {
      return $reading
    }
    if {$reading == $readings} {
      puts "mend: the last reading's endpoints and nets are left to sign-off"
      return $reading
    }
    global_route -start_incremental
    set new [mend_found $found $reading]
    if {![llength $new]} {
      global_route -end_incremental -critical_nets_percentage 0
      return $reading
    }
    route_mended $reports $stage $new
  }
  return $readings
}
