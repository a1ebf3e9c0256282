# Top global routing

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_1_cts.odb
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Protect the lanes' pins from antennas
# The lane's abstract has no antenna figures, so the router cannot see the
# gate area behind a lane input or the wire that a lane output drives. A
# diode goes beside each lane input and beside each gate that a lane drives.
# The clock pin is left out, since its tap sits just below it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "rie_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      set places [list [list [$box xMin] [$box yMin] $net]]
    } else {
      set places {}
      foreach load [$net getITerms] {
        if {[$load getInst] ne $lane && [$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          lappend places [list $x $y $net]
        }
      }
    }
    foreach place $places {
      lassign $place x y diode_net
      incr diodes
      set diode [odb::dbInst_create $block $diode_master lane_antenna_$diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $diode_net
    }
  }
}
puts "global_route: $diodes antenna diodes at the lanes' pins"
global_connect
detailed_placement -max_displacement {1500 1200}

# Set the routing layers
# The router takes one layer range for every clock net that drives buffers,
# the tree builder's upper levels as well as the trunk. Metal4 joins Metal5
# and TopMetal1 there, so those nets have a second upright layer in the
# crowded middle of the die. Crowding Metal2 slows detailed routing, so its
# capacity is cut the most.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_global_routing_layer_adjustment TopMetal2 0.15

# Route globally
# global_route stops with an error on overflow. Timing weights are off,
# because the router's slack updates in its maze passes took most of an hour
# on this die.
pin_access
global_route -critical_nets_percentage 0 -verbose -congestion_report_file $reports/5_2_congestion.rpt

# Find the SRAMs
source flow/common/cells.tcl
set srams {}
foreach inst [$block getInsts] {
  if {[is_macro sram [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}

# Repair slew, capacitance and fanout with Metal5 at its routed value
# The platform's layer table gives Metal5 0.086 fF/um, half of Metal4's. The
# routed top's extraction reads 0.16 fF/um on a typical Metal5 wire and 0.20
# to 0.26 fF/um on the long parallel nets that broke the capacitance limit at
# sign-off, mostly lane inputs 1.1 to 2.7 mm from a buf_1 or buf_2, which this
# repair had seen at a third to a half of that load. The repair takes
# 0.25 fF/um. The margins cover sign-off's maximum RC, which read 11 to 16%
# more load and about 6% more slew than the stage's own extraction on the
# same nets. With margins of 10% on slew and 15% on load, the sixth route
# still left two pins 4% over the slew limit (u_regs, 2.612 ns against
# 2.507 ns) and two outputs 0.5 to 2% over the 300 fF limit, which sign-off
# read 16% and 20% above what this repair allowed. Margins of 20% and 25%
# left the same slew miss on the seventh route (u_regs/_1566_, an a22oi_1
# driving 661 um, 2.612 ns) and one output at 307.4 fF, so the margins are
# now 40% and 35%. With them the eighth route's repair found 359 slew and 248
# capacitance violations and inserted 424 buffers. Timing is repaired on the
# platform's table again, which the other stages read too.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.5E-04
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 35

# Buffer slow SRAM inputs
# Every SRAM input slower than 0.45 ns, three quarters of its 0.5952 ns
# limit, gets a buffer at the pin. repair_design leaves pins such as
# u_writer0's byte mask, driven over 25 fF by an o21ai_1 that has no larger
# size, at 0.64 ns. The slews are read with Metal5 at the value above. Hold
# is repaired after this, because a sharper SRAM input raises the SRAM's hold
# time.
global_route -start_incremental
set sram_buffers 0
foreach item [signal_pins {[is_macro sram [$master getName]]} input] {
  lassign $item iterm pin
  if {[get_property $pin slew_max] <= 0.45} {
    continue
  }
  put_cell_ahead $iterm sg13g2_buf_4 sram_input_[incr sram_buffers]
}
global_connect
puts "global_route: $sram_buffers SRAM inputs buffered"

# Buffer weak drivers of long wires on setup paths
# On the thirteenth route this stage read u_writer3's beat-register paths at
# +0.11 ns, with an o21ai_1 at 0.90 ns and a buf_2 at 0.54 ns of slew on
# 0.06 to 0.20 pF, and the routed wires took them to -0.22 ns (a nand2_1 on
# 0.167 pF at 1.48 ns). Every cell output with under 0.5 ns of setup slack and
# over 0.35 ns of slew, read with Metal5 at the value above, gets a buf_8 at
# its pin, which then drives the wire; 42 outputs on the thirteenth route.
# Every driver is read before the first edit.
set weak_drivers {}
foreach item [signal_pins {[$master getType] eq "CORE"} output] {
  lassign $item iterm pin
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= 0.5 || [get_property $pin slew_max] <= 0.35} {
    continue
  }
  lappend weak_drivers [list $iterm [get_full_name $pin] $slack [get_property $pin slew_max]]
}
set weak_count 0
foreach item $weak_drivers {
  lassign $item iterm name slack slew
  put_cell_behind $iterm sg13g2_buf_8 weak_driver_[incr weak_count]
  puts [format "global_route: %s buffered at %.3f ns slack, %.3f ns slew" $name $slack $slew]
}
global_connect
puts "global_route: $weak_count weak drivers buffered"
detailed_placement -max_displacement {1500 1200}
global_route -end_incremental -critical_nets_percentage 0

# Repair setup, then hold at both corners
# As in the clock-tree stage, the SRAM clock pins get 0.1 ns more hold
# uncertainty for the repair alone. With the 0.05 ns margin only, sign-off
# found the SRAM inputs at -0.085 ns slow, -0.096 ns typical and -0.087 ns
# fast, so the routed wires took up to 0.15 ns from these paths.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
repair_timing -setup -max_passes 10 -repair_tns 50
set sram_clocks [lmap sram $srams {get_pins [$sram getName]/A_CLK}]
set_clock_uncertainty -hold 0.15 $sram_clocks
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clocks

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement -max_displacement {1500 1200}
global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $reports/5_2_congestion_repair.rpt

# Repair antennas
# The trunk is kept from timing repair, but its long wires may need diodes.
set trunk_nets [get_nets {clock_trunk_* clock_tap_* clock_delay_*}]
unset_dont_touch $trunk_nets
repair_antennas sg13g2_antennanp -iterations 5

# Repair the fanout that the diodes added
# A diode is a load, and four diodes took nets of five and six loads over the
# cells' fanout limit of 8. The trunk is kept from this repair, and the nets
# it changes are checked for antennas again.
set_dont_touch $trunk_nets
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 35
global_route -start_incremental
detailed_placement -max_displacement {1500 1200}
global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $reports/5_2_congestion_fanout.rpt
unset_dont_touch $trunk_nets
repair_antennas sg13g2_antennanp -iterations 5

# Mend the hold endpoints that the repair leaves
# On this stage's global-route parasitics repair_timing -hold placed no
# buffer on the sixth route: it stopped at a lane output into u_regs
# (RSZ-0064, 134 endpoints found, -0.16 ns left), and left the stream input
# registers at +0.02 to +0.04 ns, which sign-off then read at -0.103 ns on
# the routed top. Each endpoint still under 0.2 ns, under 0.25 ns where a
# top port or a lane output feeds it, or under 0.5 ns where it is an SRAM
# input, gets a delay cell at its pin, in up to two rounds with the changed
# nets routed again between them. The first target was 0.08 ns, and on the
# thirteenth route the stream router's entry registers lost 0.167 ns of it
# to the routed wires (u_router/gen_separation[0].gen_entry[3].data[9],
# +0.090 ns here and -0.077 ns in the final stage at the fast corner): their
# gated clock branch came 0.27 ns after the input registers' branch, against
# 0.16 ns here. This stage read 2,525 endpoints under 0.2 ns on that route. Lane outputs into u_writer3's skid registers read
# 0.08 ns or more here and -0.074 ns at sign-off's fast corner on the seventh
# route, and u_writer0's SRAM byte mask -0.027 ns on the eighth. On the
# eleventh route the SRAM inputs lost up to 0.50 ns of hold slack at the fast
# corner from this stage's estimate to the routed wires (43 of 608 pins more
# than 0.3 ns, most of them u_writer3's), and sign-off read u_writer3's
# address pin A_ADDR[7] at -0.032 ns after 0.367 ns here. Setup is kept: an
# endpoint with under 1 ns of setup slack gets no cell. The cells are put in
# by odb after the last resizer step, which stops with EST-0104 (inconsistent
# parasitics state) once the netlist has changed outside it.
source flow/rie_top/hold.tcl
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set placed [mend_hold $round 0.2 0.25 0.5 1.0]
  detailed_placement -max_displacement {1500 1200}
  global_route -end_incremental -critical_nets_percentage 0
  if {$placed == 0} {
    break
  }
}
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
puts "global_route: [check_antennas] nets break the antenna rules"

# Report the clock
source flow/rie_top/clock.tcl
estimate_parasitics -global_routing
report_core_clock $lane_latency
puts "global_route: no overflow"

# Report and save
source flow/common/report.tcl
finish_stage 5_2_grt -global_routing
