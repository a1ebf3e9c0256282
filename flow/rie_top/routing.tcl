# Top detailed-routing steps

# Put routing obstructions beside the wide stripes of one layer
# Each stripe wider than min_width gets a band of the given width along both
# long sides, ending margin um short of the die's edges so that the ports
# there keep their access. Returns the obstructions.
proc keep_clear_of_stripes {layer_name min_width band margin} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low_x [expr {[$die xMin] + round($margin * $dbu)}]
  set high_x [expr {[$die xMax] - round($margin * $dbu)}]
  set low_y [expr {[$die yMin] + round($margin * $dbu)}]
  set high_y [expr {[$die yMax] - round($margin * $dbu)}]
  set band [expr {round($band * $dbu)}]
  set made {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        if {$width <= round($min_width * $dbu)} {
          continue
        }
        if {[$box getDX] >= [$box getDY]} {
          set x1 [expr {max([$box xMin], $low_x)}]
          set x2 [expr {min([$box xMax], $high_x)}]
          set bands [list [list $x1 [$box yMax] $x2 [expr {[$box yMax] + $band}]] \
                          [list $x1 [expr {[$box yMin] - $band}] $x2 [$box yMin]]]
        } else {
          set y1 [expr {max([$box yMin], $low_y)}]
          set y2 [expr {min([$box yMax], $high_y)}]
          set bands [list [list [$box xMax] $y1 [expr {[$box xMax] + $band}] $y2] \
                          [list [expr {[$box xMin] - $band}] $y1 [$box xMin] $y2]]
        }
        foreach rect $bands {
          lassign $rect x1 y1 x2 y2
          set x1 [expr {max($x1, [$die xMin])}]
          set y1 [expr {max($y1, [$die yMin])}]
          set x2 [expr {min($x2, [$die xMax])}]
          set y2 [expr {min($y2, [$die yMax])}]
          if {$x2 <= $x1 || $y2 <= $y1} {
            continue
          }
          lappend made [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  puts "mend: [llength $made] $layer_name obstructions beside its stripes"
  return $made
}

# Route in detail, then repair antennas in up to three rounds
proc route_and_repair_antennas {reports stage} {
  set route_options [list -droute_end_iter 64 -verbose 1]
  detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options
  }
}
