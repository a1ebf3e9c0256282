# Lane pins

# Find the south edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_middle [expr {$die_width / 2.0}]
set edge_margin 10.0

# Sort the ports by interface
set tile_pins [lmap port [get_ports tile_*] {get_name $port}]
set pixel_pins [lmap port [get_ports pix_*] {get_name $port}]
set other_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name ne "clk" && $name ni $tile_pins && $name ni $pixel_pins} {
    lappend other_pins $name
  }
}

# Put clk in the middle of the south edge
place_pin -pin_name clk -layer Metal2 -location [list $die_middle 0] -pin_size {0.2 1.0} -force_to_die_boundary

# Put tile_* west and pix_* east of the clock
# Data enters at the west and leaves at the east.
set_io_pin_constraint -pin_names $tile_pins -region [format "bottom:%.2f-%.2f" $edge_margin [expr {$die_middle - 5.0}]]
set_io_pin_constraint -pin_names $pixel_pins -region [format "bottom:%.2f-%.2f" [expr {$die_middle + 5.0}] [expr {$die_width - $edge_margin}]]
set_io_pin_constraint -pin_names $other_pins -region [format "bottom:%.2f-%.2f" $edge_margin [expr {$die_width - $edge_margin}]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
