# Corner parasitics

# Capacitance at each corner against the nominal extraction
# Sign-off times the slow corner with the extracted capacitance 12% above
# nominal and the fast corner with it 12% below, resistance unchanged: the
# C_UNIT of its corner SPEFs reads 1.12 and 0.88 PF. The stages read their
# own extraction at the same scale, so that their repairs and the views see
# the wires as sign-off does. Read at nominal, the slow corner's loop paths
# came out about 0.2 ns better than sign-off's.
set ::corner_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Write a copy of a nominal SPEF with a corner's capacitance unit
# Returns the copy's path. Only the header's *C_UNIT line changes; a SPEF
# without one stops the stage.
proc corner_spef {spef corner} {
  if {![dict exists $::corner_cap_scale $corner]} {
    error "corner_spef: no capacitance scale for corner $corner"
  }
  set scale [dict get $::corner_cap_scale $corner]
  set path [file rootname $spef]_$corner.spef
  set in [open $spef r]
  set out [open $path w]
  set found 0
  for {set count 0} {$count < 100 && [gets $in line] >= 0} {incr count} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $out "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} {
    close $in
    close $out
    file delete $path
    error "corner_spef: $spef has no *C_UNIT line in its header"
  }
  fcopy $in $out
  close $in
  close $out
  return $path
}

# Read a nominal SPEF into every corner of the session at that corner's scale
proc read_corner_spefs {spef} {
  foreach corner $::env(CORNERS) {
    set path [corner_spef $spef $corner]
    read_spef -corner $corner $path
    file delete $path
  }
}
