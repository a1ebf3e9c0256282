# Lane global placement

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/3_pdn.odb

# Fence the symbol array beside the decoder
# The Huffman symbol array is 768 registers and their read gates, tied to
# the decoder by 32 index lines and 8 data bits, so that global placement
# is free to put it anywhere: it went to the far corner from the aligner,
# and the symbol loop, which runs through its read, missed setup by 0.96 ns
# after placement. Fenced in a box between the code tables and the
# dequantizer, the loop missed by 0.42 ns, for 4% more wire. The box holds
# the array's registers at 63% of its area. The loop's own 16 window
# registers join it: on the smaller outline of the lane with plain data
# stores they were placed 200 um east of the decoder, and the loop missed
# by 1.31 ns after placement and 1.11 ns after global routing; inside the
# box, by 0.77 and 0.92 ns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set symbol_region [odb::dbRegion_create $block symbol_array]
$symbol_region setRegionType EXCLUSIVE
odb::dbBox_create $symbol_region [expr {380 * $dbu}] [expr {300 * $dbu}] [expr {720 * $dbu}] [expr {540 * $dbu}]
set symbol_group [odb::dbGroup_create $symbol_region symbol_array]
foreach inst [$block getInsts] {
  if {[string match {u_regs/g_symbol*} [$inst getName]] || [string match {u_aligner/window_head*} [$inst getName]]} {
    $symbol_group addInst $inst
  }
}
set members [llength [$symbol_group getInsts]]
puts "global_place: $members symbol-array cells fenced"
if {$members == 0} {
  error "global_place: no symbol-array cell found"
}

# Place cells with the pins held
set density 0.60
global_placement -skip_io -density $density -pad_left 1 -pad_right 1

# Stitch six scan chains by location
source flow/common/scan.tcl
set scan_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
stitch_scan_chains $scan_flops {0 1 2 3 4 5}

# Place pins beside their cells
source flow/rie_lane/pins.tcl

# Place cells timing-driven
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# Connect the supplies of the cells that placement added
global_connect

# Check every supply pin is on a supply net
# The grid itself is checked at the grid stage and again after legalization.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "global_place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "global_place: $unconnected supply pins are unconnected"
}

# Fail on unconstrained paths
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
if {![check_setup -verbose]} {
  error "global_place: the functional constraints leave paths unconstrained"
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Legalize, so that cells sit on rows clear of the macro halos
detailed_placement

# Check the grid reaches every cell and macro
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/4_1_gpl.odb
write_def $::env(STAGE_DIR)/4_1_gpl.def
