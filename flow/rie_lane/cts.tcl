# Lane clock tree

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/4_place.odb
set block [ord::get_db_block]

# Release the symbol array's region
# The region guides global placement only. Kept, it held the tree's buffers
# outside it, away from the 96 clock gates and their registers inside: with
# it released the latest register came 0.26 ns sooner (2.05 against 2.31 ns
# behind the pin) and setup after the tree read -0.42 ns instead of -0.55 ns.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Build the tree from the clk pin
# The cells' fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most, in two levels to keep the tree shallow. The clock gates and
# SRAMs form a tree of their own, clustered as tightly as the registers', and
# both are balanced by level.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 100 \
  -sink_clustering_levels 2 \
  -distance_between_buffers 250 \
  -balance_levels \
  -repair_clock_nets
detailed_placement

# Drive each clock gate's registers from one buffer
# The tree builder clusters a gate's output like the main tree, in two
# levels, so a gate's eight registers get a buffer and two leaf buffers
# below it. That level came last on the sixth route (the symbol array's
# registers 1.758 ns behind the pin against 1.417 ns for the mean of the
# free registers). The leaf buffers are taken out and their registers join
# the first buffer's net, where a gate has eight registers at most.
proc input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set collapsed 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set first [input_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $first] != 1 || ![string match sg13g2_buf_* [[[[lindex $first 0] getInst] getMaster] getName]]} {
    continue
  }
  set branch_net [[[[lindex $first 0] getInst] findITerm X] getNet]
  set leaves {}
  set registers {}
  foreach iterm [input_sinks $branch_net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend leaves $inst
      lappend registers {*}[input_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $leaves] == 0 || [llength $registers] > 8} {
    continue
  }
  foreach leaf $leaves {
    set leaf_net [[$leaf findITerm X] getNet]
    foreach sink [input_sinks $leaf_net] {
      $sink disconnect
      $sink connect $branch_net
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  incr collapsed
}
puts "cts: $collapsed gated branches driven from one buffer"

# Drive each gate of nine to sixteen registers from two buffers
# The tree builder gives such a gate a buffer and leaf buffers below it, two
# levels, and on the seventh route the dequantizer's 16-register entries came
# last (1.78 to 1.91 ns behind the pin, against 1.42 to 1.53 ns for the gates
# of eight registers), which put the lane's skew at 0.489 ns. Each such gate
# now drives two buffers, each of half its registers split along the wider
# side of their spread. Both buffers sit beside the gate: placed at the middle
# of their halves, the gate's weak output drove their long wires, and the
# entries came 0.27 ns later instead of sooner.
proc clock_subtree {net} {
  set buffers {}
  set registers {}
  foreach iterm [input_sinks $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [clock_subtree [[$inst findITerm X] getNet]] below_buffers below_registers
      lappend buffers {*}$below_buffers
      lappend registers {*}$below_registers
    } else {
      lappend registers $iterm
    }
  }
  return [list $buffers $registers]
}
set split 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  lassign [clock_subtree $gate_net] buffers registers
  if {[llength $registers] <= 8 || [llength $registers] > 16 || [llength $buffers] < 3} {
    continue
  }
  # Halve the registers along the wider side of their spread
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set placed {}
  foreach iterm $registers {
    lappend placed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set half [expr {([llength $placed] + 1) / 2}]
  set groups [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]

  # Keep the first two buffers, one for each half, on the gate's net
  set kept [lrange $buffers 0 1]
  foreach buffer [lrange $buffers 2 end] {
    set buffer_net [[$buffer findITerm X] getNet]
    foreach sink [input_sinks $buffer_net] {
      $sink disconnect
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  foreach buffer $kept group $groups {
    set buffer_net [[$buffer findITerm X] getNet]
    foreach sink [input_sinks $buffer_net] {
      $sink disconnect
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gate_net
    foreach entry $group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    lassign [$gate getLocation] gate_x gate_y
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
  }
  incr split
}
puts "cts: $split gated branches of nine to sixteen registers driven from two buffers"
if {$split == 0} {
  error "cts: no gated branch of nine to sixteen registers found"
}
detailed_placement

# Give the symbol loop's registers one clock parent
# The 16 window registers launch and capture the loop, so any skew among
# them is lost to it. The clusters split them over leaves of different
# branches (up to 0.15 ns apart); those outside the branch that clocks most
# of them get a leaf buffer of their own on that branch.
set loop_clocks [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_aligner/window_head*} [$inst getName]]} {
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    set parent [[[$leaf getInst] findITerm A] getNet]
    dict lappend loop_clocks [$parent getName] $inst
  }
}
set branch ""
dict for {name members} $loop_clocks {
  if {$branch eq "" || [llength $members] > [llength [dict get $loop_clocks $branch]]} {
    set branch $name
  }
}
set moved {}
dict for {name members} $loop_clocks {
  if {$name ne $branch} {
    lappend moved {*}$members
  }
}
set branch_sinks [expr {[llength [[$block findNet $branch] getITerms]] - 1}]
if {[llength $moved] > 8 || $branch_sinks >= 8} {
  error "cts: [llength $moved] loop registers to move onto $branch with $branch_sinks sinks, past the fanout limit of 8"
}
if {[llength $moved] > 0} {
  set leaf_net [odb::dbNet_create $block clock_loop_leaf]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_loop_leaf]
  [$leaf findITerm A] connect [$block findNet $branch]
  [$leaf findITerm X] connect $leaf_net
  set x 0
  set y 0
  foreach inst $moved {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf_net
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $leaf setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $leaf setPlacementStatus PLACED
  global_connect
  detailed_placement
}
puts "cts: [llength $moved] loop registers moved to a leaf on $branch"

# Read the budgets again from the built tree
# The port budgets count from the mean clock arrival, which the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Report the tree
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew

# Repair setup, then hold at both corners
# The SRAM inputs need hold buffers at the fast corner.
repair_timing -setup -max_passes 10 -repair_tns 50
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Report and save
source flow/common/report.tcl
finish_stage 5_1_cts -placement
