# Core clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_16
set trunk_master [[ord::get_db] findMaster $trunk_cell]

# Space the trunk's stages up to 1,000 um apart
# With 600 um stages the trunk was slower, and the top's taps came 3.71 ns
# after the clk pin against 3.26 ns at this spacing.
set trunk_step 1000.0
set trunk_buffers {}
set trunk_nets {}

# Place one trunk buffer
# The legalizer moves it to the nearest free site afterwards.
proc trunk_buffer {name x y input} {
  global block dbu trunk_master trunk_buffers trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend trunk_buffers $inst
  lappend trunk_nets $output
  return $output
}

# Buffer a run along a path of corner points
# The run is cut into equal segments of at most trunk_step, with a buffer at
# the end of each, so runs of equal length get equal stages. The last buffer
# takes the tap's name if one is given.
proc trunk_run {name input points {tap {}}} {
  global trunk_step
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set stages [expr {max(1, int(ceil($length / $trunk_step - 1e-6)))}]
  set segment [expr {$length / $stages}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set remaining [expr {$stage * $segment}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $span + 1e-6 || $to eq [lindex $points end]} {
        set fraction [expr {$span > 0 ? min(1.0, $remaining / $span) : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set remaining [expr {$remaining - $span}]
    }
    set buffer_name ${name}_$stage
    if {$stage == $stages && $tap ne {}} {
      set buffer_name $tap
    }
    set net [trunk_buffer $buffer_name $x $y $net]
  }
  puts [format "trunk: %s %.0f um in %d stages" $name $length $stages]
  return $net
}

# Name the group of a clock gate
# A gate whose registers spread over more than 2,000 um gets a tap of its own.
# Its branch is the longest of the tree, so its tap is the latest, and the
# delay cells bring the other groups up to it.
proc gate_group {inst gated area_group} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [[$gated getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > 2000.0} {
    puts [format "trunk: gate %s spans %.0f um, tap of its own" [$inst getName] $span]
    return gates_[string map {/ _} [$inst getName]]
  }
  return $area_group
}

# Sort the clock sinks into groups
# Each SRAM pair and its read registers, which sit at the pair's pins, form
# a group. The rest of the top's registers are spread over the die, so they
# are grouped by square areas of the core, which keeps each tree below a tap
# small.
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set area_size 400.0
set lanes {}
set groups {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set unit [lindex [split [$inst getName] /] 0]
  if {[$master getName] eq "rie_lane"} {
    lappend lanes $inst
    continue
  }
  if {[regexp {^u_writer([0-9])$} $unit -> separation] && ([$master isBlock] || [$inst getPlacementStatus] eq "FIRM")} {
    dict lappend groups memory$separation $iterm
    continue
  }
  set box [$inst getBBox]
  set column [expr {int(([$box xMin] - [$core xMin]) / ($area_size * $dbu))}]
  set row [expr {int(([$box yMin] - [$core yMin]) / ($area_size * $dbu))}]
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL"} {
    dict lappend groups [gate_group $inst $gated gates_${column}_$row] $iterm
    continue
  }
  dict lappend groups area_${column}_$row $iterm
}

# Find each register group's centre
proc group_centre {iterms} {
  global dbu
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Merge small areas into the nearest large group
# A tap over a few registers would need most of its delay ahead of the tap,
# which makes the trunk itself long. An SRAM pair's group takes them too, so
# that registers beside the east pair need no run from the middle of the die.
# The clock gates of an area keep a tap of their own, however few, since the
# tree builder builds each gate's branch apart from the tap's tree. At a tap
# of their own the gates come one level earlier than the registers, which
# levels the gated registers with the rest.
set smallest 32
set large {}
dict for {group iterms} $groups {
  if {[string match memory* $group] || [string match gates* $group] || [llength $iterms] >= $smallest} {
    dict set large $group [group_centre $iterms]
  }
}
dict for {group iterms} $groups {
  if {[dict exists $large $group]} {
    continue
  }
  lassign [group_centre $iterms] x y
  set nearest {}
  set distance 1e12
  dict for {other centre} $large {
    if {[string match gates* $other]} {
      continue
    }
    set apart [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$apart < $distance} {
      set nearest $other
      set distance $apart
    }
  }
  dict lappend groups $nearest {*}$iterms
  dict unset groups $group
  puts [format "trunk: %s, %d sinks, joins %s %.0f um away" $group [llength $iterms] $nearest $distance]
}

# Sort the lanes by name
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
if {[llength $lanes] != 4} {
  error "trunk: expected 4 lanes on clk, found [llength $lanes]"
}

# Find the lanes' clock pins
set lane_pins {}
foreach lane $lanes {
  set box [[$lane findITerm clk] getBBox]
  lappend lane_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
}

# Find the trunk line
# The trunk runs east along the second row under the lanes' halo, one row
# clear of the cells at the lanes' pins.
set lane_bottom [lindex $lane_pins 0 1]
set rows_below {}
foreach row [$block getRows] {
  set row_y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
  if {$row_y + $row_height <= $lane_bottom} {
    lappend rows_below $row_y
  }
}
set trunk_y [lindex [lsort -real -unique $rows_below] end-1]

# Find the pin
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu) + 2.0}]
puts [format "trunk: clk pin at %.2f %.2f, trunk line at %.2f um" $pin_x $pin_y $trunk_y]

# Free the clock net
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Lay the root from the pin to the hub
# The hub is the middle of the four lane pins, so the H that follows gives
# every lane the same path length.
set lane_x [lmap pin $lane_pins {lindex $pin 0}]
set hub_x [expr {([lindex $lane_x 0] + [lindex $lane_x 3]) / 2.0}]
set west_x [expr {([lindex $lane_x 0] + [lindex $lane_x 1]) / 2.0}]
set east_x [expr {([lindex $lane_x 2] + [lindex $lane_x 3]) / 2.0}]
set hub [trunk_run clock_trunk_root $clock_net \
  [list [list $core_left $pin_y] [list $core_left $trunk_y] [list $hub_x $trunk_y]]]

# Lay the H to the lane pins
set west [trunk_run clock_trunk_west $hub [list [list $hub_x $trunk_y] [list $west_x $trunk_y]]]
set east [trunk_run clock_trunk_east $hub [list [list $hub_x $trunk_y] [list $east_x $trunk_y]]]
set lane_taps {}
foreach lane $lanes pin $lane_pins {
  set middle [expr {[lindex $pin 0] < $hub_x ? $west_x : $east_x}]
  set source [expr {[lindex $pin 0] < $hub_x ? $west : $east}]
  set separation [string index [$lane getName] end]
  set tap [trunk_run clock_trunk_lane$separation $source \
    [list [list $middle $trunk_y] [list [lindex $pin 0] $trunk_y]] clock_tap_lane$separation]
  [$lane findITerm clk] connect $tap
  lappend lane_taps $tap
}

# Lay a run from the hub to each register group
# Top hubs share the groups, so no buffer drives more than eight.
set names [lsort -dictionary [dict keys $groups]]
set hub_count [expr {([llength $names] + 6) / 7}]
set top_hubs {}
for {set index 0} {$index < $hub_count} {incr index} {
  lappend top_hubs [trunk_buffer clock_trunk_top$index $hub_x $trunk_y $hub]
}
set group_taps {}
foreach group $names {
  set source [lindex $top_hubs [expr {[lsearch $names $group] % $hub_count}]]
  lassign [group_centre [dict get $groups $group]] centre_x centre_y
  set tap [trunk_run clock_trunk_$group $source \
    [list [list $hub_x $trunk_y] [list $centre_x $trunk_y] [list $centre_x $centre_y]] clock_tap_$group]
  foreach iterm [dict get $groups $group] {
    $iterm connect $tap
  }
  dict set group_taps $group $tap
  puts [format "trunk: group %s, %d sinks, tap at %.0f %.0f" $group [llength [dict get $groups $group]] $centre_x $centre_y]
}

# Route the trunk wide
# Every net up to the taps gets double width and spacing.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}
$clock_net setNonDefaultRule $trunk_rule

# Connect the supplies and legalize the trunk
global_connect
detailed_placement -max_displacement {200 100}
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}
puts "trunk: [llength $trunk_buffers] buffers, [llength $lane_taps] lane taps, [dict size $group_taps] group taps"
