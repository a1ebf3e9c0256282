# Lane loop clock delay
# A routed-database change, after the change passes (CLOCK_FROM) and ahead
# of the final stage (CLOCK_TO).
#
# On the ninth route the sixteen window registers of the symbol loop
# (u_aligner/window_head) were clocked before the registers that feed them:
# 1.55 ns behind the clk pin at the slow corner against 1.72 ns for
# u_record/remaining and 1.75 ns for u_huffman/token_symbol. Sign-off read
# -0.083 ns from u_record/remaining into the window and the stage's own
# timing -0.042 ns from u_huffman/token_symbol. On the same parasitics,
# paths from the window registers to other registers had 0.50 ns to spare,
# paths among the window registers 0.045 ns, which a delay common to all
# sixteen leaves as it is, and hold into them 0.51 ns at the fast corner.
# The window registers hang on two leaf buffers below one branch net. Two
# buffers put between that net and the two leaf buffers delay all sixteen by
# about 0.2 ns at the slow corner. No other register's clock changes. The
# stage then routes the changed nets again; it repairs nothing else.

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/$::env(CLOCK_FROM).odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/common/route.tcl
source flow/common/eco.tcl

# Find the window registers' leaf buffers and their common branch net
# Each leaf must clock window registers only, and both hang on one net.
set window {}
foreach inst [$block getInsts] {
  if {[string match {u_aligner/window_head*} [$inst getName]]} {
    lappend window $inst
  }
}
if {[llength $window] != 16} {
  error "loop_clock: [llength $window] window registers found, 16 expected"
}
set leaves [dict create]
foreach inst $window {
  set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  dict set leaves [$leaf getName] $leaf
}
set branch ""
dict for {name leaf} $leaves {
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    error "loop_clock: the window's clock driver $name is no buffer"
  }
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match {u_aligner/window_head*} [[$iterm getInst] getName]]} {
      error "loop_clock: leaf $name also clocks [[$iterm getInst] getName]"
    }
  }
  set parent [[$leaf findITerm A] getNet]
  if {$branch eq ""} {
    set branch $parent
  } elseif {$parent ne $branch} {
    error "loop_clock: the window's leaves hang on [$branch getName] and [$parent getName]"
  }
}
puts "loop_clock: [dict size $leaves] leaves ([join [dict keys $leaves] {, }]) on [$branch getName]"

# Note each cell's place, master and nets, as the change passes do
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
remove_fillers
global_route -start_incremental

# Put two buffers in series between the branch net and the leaves
# Both sit at the leaves' mean place, which legalizing moves to free sites.
set x 0
set y 0
dict for {name leaf} $leaves {
  lassign [$leaf getLocation] leaf_x leaf_y
  incr x $leaf_x
  incr y $leaf_y
}
set x [expr {$x / [dict size $leaves]}]
set y [expr {$y / [dict size $leaves]}]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set input $branch
foreach index {1 2} {
  set buffer [odb::dbInst_create $block $master clock_loop_delay_$index]
  set output [odb::dbNet_create $block clock_loop_delay_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input $output
}
dict for {name leaf} $leaves {
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $input
}
global_connect

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Free the wires of every net on a new, moved or rewired cell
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
if {[dict size $touched] > 10} {
  error "loop_clock: [dict size $touched] nets changed, more than the delay's own"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "loop_clock: [dict size $touched] nets to route again: [join [dict keys $touched] {, }]"
global_route -end_incremental

# Route in detail, repair antennas and fill the rows
set stage [regsub {^(\d+_\d+)_.*$} $::env(CLOCK_TO) {\1}]
puts "loop_clock: [route_and_fill $reports $stage] nets break the antenna rules"

# Report and save
report_clock_latency -clock clk
source flow/common/report.tcl
finish_stage $::env(CLOCK_TO) -global_routing
