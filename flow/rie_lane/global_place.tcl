# Lane global placement

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/3_pdn.odb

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
