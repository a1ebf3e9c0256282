# Top placement

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/3_pdn.odb
set block [ord::get_db_block]

# Place cells with the pins held
set density 0.60
global_placement -skip_io -density $density -pad_left 1 -pad_right 1

# Sort the scan flops by clock
# Chains never mix domains, so the core and APB flops get chains of their own.
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {$clocks eq "clk"} {
    lappend core_flops $inst
  } elseif {$clocks eq "pclk"} {
    lappend apb_flops $inst
  } else {
    error "place: [$inst getName] has clocks {$clocks}, not exactly one of clk and pclk"
  }
}
puts "place: [llength $core_flops] core and [llength $apb_flops] APB scan flops"

# Stitch five core chains and one APB chain by location
source flow/common/scan.tcl
stitch_scan_chains $core_flops {24 25 26 27 28}
stitch_scan_chains $apb_flops {29}

# Swap a synchronizer's first stage away from a chain's end
# That flop may go metastable, so it must not drive a scan output. A chain
# that ends on one takes the flop before it as its last flop instead.
for {set bit 24} {$bit < 30} {incr bit} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  set last_net [$port getNet]
  set last [[$last_net getFirstOutput] getInst]
  if {![string match */stage1* [$last getName]]} {
    continue
  }
  set before_net [[$last findITerm SCD] getNet]
  set before [[$before_net getFirstOutput] getInst]
  set feed [[$before findITerm SCD] getNet]
  [$last findITerm SCD] disconnect
  [$last findITerm SCD] connect $feed
  [$before findITerm SCD] disconnect
  [$before findITerm SCD] connect $last_net
  $port disconnect
  $port connect $before_net
  puts "place: chain to scan_out\[$bit\] now ends on [$before getName], ahead of [$last getName]"
}

# Check no chain ends on a synchronizer's first stage
for {set bit 24} {$bit < 30} {incr bit} {
  set last [[[$block findBTerm "scan_out\[$bit\]"] getNet] getFirstOutput]
  if {[string match */stage1* [[$last getInst] getName]]} {
    error "place: chain to scan_out\[$bit\] ends on [[$last getInst] getName]"
  }
}

# Place pins beside their cells
source flow/rie_top/pins.tcl

# Hold the widest nets out of the placer's repair
# Rebuffering the core reset, which reaches every corner of the die, can stop
# the timing-driven placer (RSZ-2008, wire step options empty). repair_design
# buffers these nets after placement.
set wide_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getITermCount] > 1000} {
    lappend wide_nets [get_nets [$net getName]]
  }
}
puts "place: [llength $wide_nets] nets of over 1,000 pins held: [lmap net $wide_nets {get_full_name $net}]"
set_dont_touch $wide_nets

# Place cells timing-driven
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
unset_dont_touch $wide_nets

# Buffer ports and repair slew, capacitance, fanout and long wires
# repair_design needs the placement's wire estimate, or it sees no wire at all.
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
# Buffers on nets that cross the lanes land over them, up to a lane's height
# from the nearest row, so the legalizer may move a cell that far.
detailed_placement -max_displacement {1500 1200}
check_placement -verbose

# Report and save
source flow/common/report.tcl
finish_stage 4_place -placement
