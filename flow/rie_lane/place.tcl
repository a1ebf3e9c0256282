# Lane placement

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/4_1_gpl.odb

# Seat each SRAM read-data register below its pin
# A read-data pin may drive 64 fF. Global placement put some of the
# registers 250 um along the macro's edge from their pins, and the wire alone
# then broke that limit after routing. Each register that a read-data pin
# drives alone is moved right below the pin, under the halo, before the
# legalizer seats it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seated 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set bottom [[$macro getBBox] yMin]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    set master [$register getMaster]
    if {[$master findMTerm CLK] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {$bottom - round(20.0 * $dbu) - [$master getHeight]}]
    $register setLocation $x $y
    incr seated
  }
}
puts "place: $seated read-data registers seated below their pins"
if {$seated != 64} {
  error "place: $seated read-data registers found, 64 expected"
}
detailed_placement

# Buffer ports and repair slew, capacitance and fanout
# The 20% capacitance margin is for the coefficient buffer's read-data pins,
# whose routed load came out 12% over the global-route estimate (71.6 fF
# against the macro's 64 fF limit).
buffer_ports
repair_design -cap_margin 20

# Legalize
detailed_placement

# Repair setup by sizing and buffering, then legalize again
estimate_parasitics -placement
repair_timing -setup -max_passes 10 -repair_tns 50
detailed_placement
check_placement -verbose

# Report and save
source flow/common/report.tcl
finish_stage 4_place -placement
