# Buffer chain removal after setup repair

# Follow each string of repair buffers from its first buffer
# Setup repair can string many single-load buffers on a side path and then
# stop on it, so strings of four or more are removed and the paths taken again.
proc repair_buffer_next {inst} {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1} {
    return ""
  }
  set load [get_cells -of_objects $loads]
  if {[string match rebuffer* [get_full_name $load]]} {
    return $load
  }
  return ""
}

set chained {}
foreach inst [get_cells rebuffer*] {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
  if {[llength $driver] == 1 && [string match rebuffer* [get_full_name $driver]] && [repair_buffer_next $driver] ne ""} {
    continue
  }
  set string [list [get_full_name $inst]]
  set next [repair_buffer_next $inst]
  while {$next ne ""} {
    lappend string [get_full_name $next]
    set next [repair_buffer_next $next]
  }
  if {[llength $string] >= 4} {
    set chained [concat $chained $string]
  }
}

# Remove them and legalize
puts "Removing [llength $chained] repair buffers in strings of four or more"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
}
