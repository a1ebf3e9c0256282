# Hold mending by delay cells

source flow/common/cells.tcl

# Put delay cells ahead of the hold endpoints that repair leaves
# Every hold endpoint whose worst slack over the loaded corners lies under its
# target gets one delay cell at its pin, sized by the shortfall. Endpoints fed
# from a top port or a lane output have a target of their own, and SRAM
# inputs another. An endpoint is left alone when its setup slack is under
# setup_floor, so that no delay cell makes a setup miss. Returns the number
# of cells placed.
proc mend_hold {round target edge_target sram_target setup_floor} {
  set block [ord::get_db_block]
  set search [expr {max($target, $edge_target, $sram_target)}]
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
    if {[is_macro sram [get_property [get_cells -of_objects $end] ref_name]]} {
      set wanted $sram_target
    } elseif {$from_edge} {
      set wanted $edge_target
    } else {
      set wanted $target
    }
    lappend ends [list $end [get_full_name $end] [get_property $path slack] $wanted]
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
    # A hardened block's input keeps a buffer at its pin, and the delay cell
    # goes ahead of that buffer: a delay cell's weak output on the wire to an
    # SRAM pin broke its 0.5952 ns input slew limit on 79 pins of the ninth
    # route. On the tenth route only SRAM inputs were mended.
    set name hold_mend_${round}_[incr placed]
    set iterm [sta::sta_to_db_pin $end]
    if {[is_macro block [[[$iterm getInst] getMaster] getName]]} {
      set iterm [pin_buffer_input $iterm ${name}_buffer]
    }
    put_cell_ahead $iterm $master $name
    puts [format "hold: %s at %.3f ns (target %.2f), %s" $end_name $slack $wanted $master]
  }
  global_connect
  puts "hold: round $round, $placed delay cells, $skipped endpoints left for setup"
  return $placed
}

# Return the input of the buffer that drives a hardened block's pin alone, putting one in if there is none
proc pin_buffer_input {iterm name} {
  set net [$iterm getNet]
  set driver NULL
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "NULL" && $loads == 1 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  set buffer [put_cell_ahead $iterm sg13g2_buf_4 $name]
  return [$buffer findITerm A]
}
