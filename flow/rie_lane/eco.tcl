# Lane routed-database change
# The stage runs three times: from the detailed route (ECO_FROM 5_3_drt,
# ECO_TO 5_4_eco) and twice more from its own result (5_4_eco to 5_5_eco,
# 5_5_eco to 5_6_eco), each time on the parasitics extracted from its input
# in a session before. The nets that a pass routes again come out slower
# than its estimate, so each pass leaves less to the next.

set ::clock_tree_built 1
source flow/common/open.tcl
set ::eco_from $::env(ECO_FROM)
set ::eco_to $::env(ECO_TO)
if {![regexp {^(\d+_\d+)_} $::eco_to -> ::eco_stage]} {
  error "eco: ECO_TO $::eco_to has no stage number"
}

# Name the cells that a pass adds
proc eco_name {base} {
  return ${base}_$::eco_stage
}
open_stage $::env(STAGE_DIR)/$::eco_from.odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Buffer slow SRAM inputs
# Hold delay cells on the coefficient buffer's write data sit up to 140 um
# from the SRAM pins, and their weak outputs on the routed wires broke the
# SRAM's 0.5952 ns input slew limit. repair_design, run on the same routed
# parasitics, left two of these nets over the limit. Every SRAM input slower
# than the threshold on the routed wires gets a buffer at the pin instead.
proc buffer_macro_inputs {threshold} {
  set count 0
  foreach item [signal_pins {[is_macro block [$master getName]]} input] {
    lassign $item iterm pin
    set slew [get_property $pin slew_max]
    if {$slew <= $threshold} {
      continue
    }

    # Drive the pin from a buffer on it, which legalizing moves to the nearest free site
    put_cell_ahead $iterm sg13g2_buf_4 [eco_name macro_input]_[incr count]
    puts "eco: [get_full_name $pin] buffered at [format %.3f $slew] ns"
  }
  global_connect
  puts "eco: $count macro inputs buffered"
}

# Repair the symbol loop to a setup margin
# The routed parasitics are read at sign-off's corner capacitance
# (flow/common/corners.tcl); at nominal they read the loop's 8 ns paths about
# 0.2 ns better than sign-off. With no placement estimate the resizer's buffer moves build their
# trees from global routes, which this routed database doesn't hold in full
# (RSZ-0074, RSZ-0075), so this step asks only for sizing and pin swaps.
# eco_repair routes again every net whose connections changed.
proc repair_loop {margin spef} {
  # Estimate the wires from placement, then read the routed parasitics again
  # A net that the repair changes then gets a placement estimate instead of
  # none (EST-0027), and the estimate also covers the cells added above.
  estimate_parasitics -placement
  read_corner_spefs $spef

  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes 50 \
    -skip_buffering -skip_buffer_removal
}

# Take out the loop's single-load buffers
# The placer's timing-driven rounds and the repairs leave buffers that drive
# one load a few um away at the far end of a long wire. On a setup path each
# costs 0.14 to 0.24 ns, and the wire before it stays the same without it.
# On the seventh route's loop paths at sign-off's capacitance, taking out the
# 34 such buffers within 40 um of their load on paths under 0.1 ns took the
# worst slack from -0.14 to -0.06 ns (TNS -0.77 to -0.11 ns) before any
# repair; no repair had taken them out (the resizer's unbuffer move left
# them), and three more rounds on that database took out 45 more buffers and
# left the worst slack as it was. The buffers are taken out by odb, since
# remove_buffers stops the incremental global route of this stage
# (GRT-0703). Each joined net gets a new name, so that the loop sizing after
# this reads a placement estimate for it instead of the old net's routed
# parasitics.
proc remove_loop_buffers {margin distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 4 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {![string match sg13g2_buf_* [get_property $inst ref_name]]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] found load_x load_y
      if {abs($x - $load_x) + abs($y - $load_y) > $distance * $dbu} {
        continue
      }
      set name [get_full_name $inst]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }

  # Read every buffer before the first edit, which frees the paths
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    set ports [expr {[llength [[[$inst findITerm A] getNet] getBTerms]] + [llength [[[$inst findITerm X] getNet] getBTerms]]}]
    if {$ports > 0} {
      continue
    }
    take_out_buffer $inst [eco_name loop_joined]_[incr count]
  }
  puts "eco: $count single-load buffers taken out of the loop"
}

# Buffer weak drivers of long wires on setup paths
# On the fifth route, sign-off's worst loop path had a nand3_1 read gate
# driving 83 fF for 0.94 ns, which sizing cannot mend (IHP has no larger
# nand3), and the resizer's buffer moves cannot build trees on this routed
# database. Every cell output with less setup slack than the margin and more
# output slew than the limit gets a buffer at its pin, which then drives the
# wire. The limit is 0.35 ns: after the first-code compares left the loop,
# sign-off's worst path still had two nor2_2 read gates at 0.40 and 0.42 ns
# on 60 fF, which this stage, then reading nominal capacitance, passed at a
# 0.4 ns limit.
proc buffer_weak_drivers {margin slew_limit} {
  set drivers {}
  foreach item [signal_pins {[$master getType] eq "CORE"} output] {
    lassign $item iterm pin
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $margin || [get_property $pin slew_max] <= $slew_limit} {
      continue
    }
    lappend drivers [list $iterm [get_full_name $pin] $slack [get_property $pin slew_max]]
  }

  # Put the buffer between the driver and its wire
  set count 0
  foreach item $drivers {
    lassign $item iterm name slack slew
    put_cell_behind $iterm sg13g2_buf_8 [eco_name weak_driver]_[incr count]
    puts [format "eco: %s buffered at %.3f ns slack, %.3f ns slew" $name $slack $slew]
  }
  global_connect
  puts "eco: $count weak drivers buffered"
}

# Repair and route the changed nets
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/common/route.tcl
source flow/common/eco.tcl
source flow/common/cells.tcl

# Keep the two smallest buffers out of the repairs
# Fanout repair sizes the buffer it adds on a net that has no wire yet. On the
# reset tree it put seven far loads behind a sg13g2_buf_1, and their routed
# 0.33 pF broke that cell's 0.3 pF limit. On the eighth route it put 13 loads
# of the loop behind a sg13g2_buf_2, which then drove 161 fF for 0.46 ns on
# sign-off's worst path.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# Repair the SRAM input hold with 0.1 ns more to spare
# The stage repairs hold to 0.02 ns, and on the lane of fa229ee sign-off read
# an SRAM data input at -0.023 ns at the fast corner, since the nets routed
# again after the repair change. The SRAM clock pins get 0.1 ns more hold
# uncertainty for the rest of the stage, as the top's stages have it.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_macro block [[$inst getMaster] getName]]} {
    lappend sram_clocks [get_pins [$inst getName]/A_CLK]
  }
}
set_clock_uncertainty -hold 0.15 $sram_clocks

# Buffer the SRAM inputs above three quarters of their limit
# The rerouted wires need room.
set edits {
  split_clock_branches 500
  buffer_macro_inputs 0.45
  remove_loop_buffers 0.1 40
  buffer_weak_drivers 0.5 0.35
  repair_loop 0.5 $::env(STAGE_DIR)/$::eco_from.spef
}
puts "eco: [eco_repair $reports $::eco_stage $::env(STAGE_DIR)/$::eco_from.spef $edits] nets break the antenna rules"

# Report and save
source flow/common/report.tcl
finish_stage $::eco_to -global_routing
