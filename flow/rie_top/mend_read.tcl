# Top routed-database reading for the detail-route stage's mending

# One corner, with the extraction read before the constraints
# MEND_CHECK picks the list written to MEND_OUT, one "pin value" line each:
#   hold        endpoints with less hold slack than MEND_LIMIT
#   setup       endpoints with less setup slack than MEND_LIMIT
#   electrical  drivers of nets over a slew or capacitance limit, with the
#               capacitance read MEND_CAP_FACTOR times higher
set corner $::env(MEND_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(MEND_DB)
source flow/common/ports.tcl
free_instance_names
source flow/common/corners.tcl
dict set ::corner_cap_scale $corner [expr {[dict get $::corner_cap_scale $corner] * $::env(MEND_CAP_FACTOR)}]
set spef [corner_spef $::env(MEND_SPEF) $corner]
read_spef -corner $corner $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(MEND_SDC)

set lines {}
switch $::env(MEND_CHECK) {
  hold - setup {
    set delay [dict get {hold min setup max} $::env(MEND_CHECK)]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(MEND_LIMIT)] {
      lappend lines "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
  }
  electrical {
    # Read the report's violators, every line of it
    set report $::env(MEND_OUT).rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set drivers [dict create]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*$} $line] || [regexp {^max (slew|capacitance)$} $line]
          || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line] || [regexp {^-+$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit value slack]} {
        error "mend_read: unread line in $report: $line"
      }
      # A port's net comes from the database, since the timer gives none
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set port [[ord::get_db_block] findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
          error "mend_read: $name is neither a cell pin nor a port on a net"
        }
        set net [get_nets -quiet [[$port getNet] getName]]
      }
      if {![llength $net]} {
        error "mend_read: $name is on no net"
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} {
        set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
      }
      if {[llength $driver] != 1} {
        error "mend_read: net [get_full_name $net] of $name has [llength $driver] drivers"
      }
      dict set drivers [get_full_name $driver] $value
    }
    close $file
    dict for {driver value} $drivers {
      lappend lines "$driver $value"
    }
  }
  default {
    error "mend_read: unknown MEND_CHECK $::env(MEND_CHECK)"
  }
}
set out [open $::env(MEND_OUT).part w]
puts $out [join $lines "\n"]
close $out
file rename -force $::env(MEND_OUT).part $::env(MEND_OUT)
puts "mend_read: [llength $lines] lines in $::env(MEND_OUT)"
