# Top clock tree

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/4_place.odb
set block [ord::get_db_block]

# Estimate clock wires on Metal5
# The router keeps every clock net that drives buffers on Metal4 to
# TopMetal1, and the leaf nets are short.
set_wire_rc -clock -layer Metal5

# Lay the trunk to the taps
source flow/rie_top/trunk.tcl
source flow/rie_top/clock.tcl

# Find the gated clocks
# With a list of nets the tree builder builds nothing behind a clock gate
# that the list leaves out, so every gate's output is listed too. The nets
# are renamed first, since the tree builder finds no net whose name holds
# escaped brackets (CTS-0056).
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    set name clock_gated_[llength $gated_nets]
    [$gated getNet] rename $name
    lappend gated_nets $name
  }
}
puts "cts: [llength $gated_nets] gated clock nets"

# Build the trees below the taps and the APB tree
# The cells' fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most. Roots are rebuffered every 250 um: at 100 um a gate whose
# registers spread over the die got eleven buffers in a row and came 1 ns
# after the rest. The trunk has its own wide rule, so the tree builder adds
# none.
set tap_nets [lmap group [dict keys $group_taps] {[dict get $group_taps $group] getName}]
clock_tree_synthesis \
  -clk_nets [concat $tap_nets pclk $gated_nets] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 \
  -apply_ndr none \
  -repair_clock_nets
detailed_placement -max_displacement {1500 1200}

# Split the tree roots' fanout
# Over a tap's or a gate's small area the H-tree puts no buffer at its branch
# points, so each root drove 16 to 32 buffers, against the cells' fanout limit
# of 8. The loads of each tree buffer with more than eight are halved across
# the wider side of their box until no part holds more than eight, and each
# part gets a buffer at its center. Every load of such a driver gets the same
# one buffer more, so the skew below it is kept, and the taps are balanced
# after this.
proc split_loads {loads limit {span 1e12}} {
  set points {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend points [list $x $y $load]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] <= $limit && ($width + $height <= $span || [llength $loads] == 1)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]]
}

# Put one buffer at the center of each part of a clock net's loads
proc buffer_parts {block net parts master prefix} {
  set count 0
  foreach part $parts {
    set name ${prefix}_[incr ::clock_part_buffers]
    set cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach load $part {
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $load disconnect
      $load connect $output
    }
    set loads [llength $part]
    $cell setLocation [expr {$sum_x / $loads - [$master getWidth] / 2}] [expr {$sum_y / $loads}]
    $cell setPlacementStatus PLACED
    incr count
  }
  return $count
}

set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::clock_part_buffers 0
set split_buffers 0
set split_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  incr split_drivers
  incr split_buffers [buffer_parts $block $net [split_loads $loads 8] $split_master clock_fanout]
}
puts "cts: $split_buffers buffers split the loads of $split_drivers clock drivers"
global_connect
detailed_placement -max_displacement {1500 1200}

# Bring far leaf buffers to their registers
# Behind sparse clock gates the tree builder left some leaf buffers 500 to
# 1,000 um from their registers: on the seventh route a 1,443 um leaf net of
# u_axi's spare data (216 fF) gave 158.86 ps of clock slew at the typical
# corner, against 150 ps. Each leaf net with a register clock pin more than
# 300 um from its driver gets a buffer at the center of each group of its
# registers, the groups at most 150 um across, so that every register of the
# net gets the same one buffer more.
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set far_buffers 0
set far_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(clkbuf_|clock_fanout_)} [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      set loads {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    lappend loads $iterm
  }
  if {[llength $loads] == 0 || $farthest <= 300 * $dbu} {
    continue
  }
  incr far_nets
  incr far_buffers [buffer_parts $block $net [split_loads $loads 8 [expr {150 * $dbu}]] $leaf_master clock_leaf]
}
puts "cts: $far_buffers buffers brought $far_nets far leaf nets to their registers"
global_connect
detailed_placement -max_displacement {1500 1200}

# Delay the taps to the latest group
# Delay cells go ahead of each tap, coarse ones first, until the middle of
# its registers' arrivals comes within half a buffer's delay of the latest
# group's. The middle is taken between the earliest and the latest register,
# not at the mean, since the core skew is taken between the earliest and the
# latest register of all; on the seventh route the means were balanced, and
# a group whose registers spread over 0.35 ns set the skew. A lane
# counts with its own latencies behind its clk pin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Count the lanes 0.25 ns earlier here
# This stage's placement estimate, with the clock wires on Metal5, reads the
# top's subtrees short against the routed top. On the seventh route the
# lanes' clk pins read 1.954 ns here and 1.80 ns in the flat analysis, and
# the top's register groups 3.654 ns here and 3.73 to 3.80 ns flat, so the
# top's registers came 0.27 ns later against the lanes than this stage
# balanced them.
set lane_balance [lmap latency $lane_latency {expr {$latency - 0.25}}]
set arrivals [clock_group_arrivals $lane_balance]
set middles {}
dict for {group times} $arrivals {
  dict set middles $group [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}
set target [tcl::mathfunc::max {*}[dict values $middles]]
foreach group [lsort [dict keys $middles]] {
  set tap [$block findInst clock_tap_$group]
  set middle [dict get $middles $group]
  set added 0
  foreach delay_cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    set delay_master [[ord::get_db] findMaster $delay_cell]
    while {$target - $middle > 0.0 && $added < 20} {
      set before [clock_arrival [get_pins clock_tap_$group/A]]
      set input [[$tap findITerm A] getNet]
      set name clock_delay_${group}_[expr {$added + 1}]
      set cell [odb::dbInst_create $block $delay_master $name]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$tap findITerm A] disconnect
      [$cell findITerm A] connect $input
      [$cell findITerm X] connect $output
      [$tap findITerm A] connect $output
      lassign [$tap getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set step [expr {[clock_arrival [get_pins clock_tap_$group/A]] - $before}]

      # Take the cell out again if it overshoots
      # Only the finest cell may overshoot, by up to half its delay.
      set allowed [expr {$delay_cell eq "sg13g2_buf_2" ? $step / 2.0 : 0.0}]
      if {$middle + $step - $target > $allowed} {
        [$tap findITerm A] disconnect
        [$cell findITerm A] disconnect
        [$cell findITerm X] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        [$tap findITerm A] connect $input
        break
      }
      set middle [expr {$middle + $step}]
      incr added
    }
  }
  puts [format "cts: group %s, %d delay cells, middle arrival %.3f ns against %.3f" $group $added $middle $target]
}
global_connect
detailed_placement -max_displacement {1500 1200}

# Delay the SRAM clock pins to their registers
# The tree builder hangs each SRAM pair right below its tap, about 0.4 ns
# ahead of the pair's read registers, which counts fully into the core skew.
# One delay cell goes ahead of each SRAM clock pin, the largest that keeps
# the pin within 50 ps past its group's mean.
estimate_parasitics -placement
set arrivals [clock_group_arrivals $lane_latency]
set sram_delays 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || [[$sram getMaster] getName] eq "rie_lane"} {
    continue
  }
  set clock_pin [$sram findITerm A_CLK]
  set group [clock_tap $clock_pin]
  set times [dict get $arrivals $group]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set before [clock_arrival [get_pins [$sram getName]/A_CLK]]
  foreach delay_cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} {
    set name clock_delay_sram_[incr sram_delays]
    set input [$clock_pin getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    $clock_pin disconnect
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    $clock_pin connect $output
    set box [$clock_pin getBBox]
    $cell setLocation [$box xMin] [$box yMax]
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    set after [clock_arrival [get_pins [$sram getName]/A_CLK]]
    if {$after <= $mean + 0.05} {
      puts [format "cts: %s clock %.3f ns, %s, now %.3f ns against its group's mean %.3f" \
        [$sram getName] $before $delay_cell $after $mean]
      break
    }

    # Take the cell out again if it overshoots
    $clock_pin disconnect
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $clock_pin connect $input
    incr sram_delays -1
  }
}
global_connect
detailed_placement -max_displacement {1500 1200}

# Keep repair off the trunk
set_dont_touch [get_nets {clock_trunk_* clock_tap_* clock_delay_*}]
set_dont_touch [get_cells {clock_trunk_* clock_tap_* clock_delay_*}]

# Report the tree before repair
estimate_parasitics -placement
report_core_clock $lane_latency

# Read the budgets again from the built tree
# The port budgets count from the mean clock arrival, which the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Repair setup, then hold at both corners
# The SRAM inputs need two delay cells each at the tree's clock slews. Their
# hold is repaired with 0.1 ns more to spare, set as hold uncertainty on the
# SRAM clock pins for the repair alone, because the routed wires took up to
# 0.14 ns of the 0.05 ns margin on those paths and the repair after global
# routing added no buffer. A margin of 0.15 ns everywhere cost 4,322 delay
# cells against 806.
estimate_parasitics -placement
repair_timing -setup -max_passes 10 -repair_tns 50
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rie_lane"} {
    lappend sram_clocks [get_pins [$inst getName]/A_CLK]
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins with 0.15 ns of hold uncertainty for the repair"
set_clock_uncertainty -hold 0.15 $sram_clocks
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clocks
detailed_placement -max_displacement {1500 1200}
check_placement -verbose

# Report the tree after repair
estimate_parasitics -placement
report_core_clock $lane_latency
report_clock_skew

# Report and save
source flow/common/report.tcl
finish_stage 5_1_cts -placement
