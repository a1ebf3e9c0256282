# Hold mending by delay cells

# Put delay cells ahead of the hold endpoints that repair leaves
# Every hold endpoint whose worst slack over the loaded corners lies under its
# target gets one delay cell at its pin, sized by the shortfall. Endpoints fed
# from a top port or a lane output have a target of their own. An endpoint is
# left alone when its setup slack is under setup_floor, so that no delay cell
# makes a setup miss. Returns the number of cells placed.
proc mend_hold {round target edge_target setup_floor} {
  set block [ord::get_db_block]
  set search [expr {max($target, $edge_target)}]
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $search]

  # Read every endpoint before any edit, since an edit frees the paths but
  # not the pins
  set ends {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_full_name [get_property $path startpoint]]
    set from_edge [expr {[llength [get_ports -quiet $start]] > 0}]
    if {!$from_edge} {
      set from_edge [expr {[get_property [get_cells -of_objects [get_pins $start]] ref_name] eq "rie_lane"}]
    }
    lappend ends [list $end [get_full_name $end] [get_property $path slack] \
      [expr {$from_edge ? $edge_target : $target}]]
  }

  # Read the setup slacks after that, since a pin's slack also frees them
  set ends [lmap item $ends {linsert $item end [get_property [lindex $item 0] slack_max]}]
  set placed 0
  set skipped 0
  foreach item $ends {
    lassign $item end end_name slack wanted setup
    if {$slack >= $wanted} {
      continue
    }
    if {$setup < $setup_floor} {
      incr skipped
      puts [format "hold: %s left at %.3f ns, setup slack %.3f ns" $end_name $slack $setup]
      continue
    }

    # Size the cell by the shortfall, the worst over the loaded corners
    set short [expr {$wanted - $slack}]
    if {$short <= 0.08} {
      set master sg13g2_dlygate4sd1_1
    } elseif {$short <= 0.16} {
      set master sg13g2_dlygate4sd2_1
    } else {
      set master sg13g2_dlygate4sd3_1
    }
    set name hold_mend_${round}_[incr placed]
    set iterm [sta::sta_to_db_pin $end]
    set input [$iterm getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts [format "hold: %s at %.3f ns (target %.2f), %s" $end_name $slack $wanted $master]
  }
  global_connect
  puts "hold: round $round, $placed delay cells, $skipped endpoints left for setup"
  return $placed
}
