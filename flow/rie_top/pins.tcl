# Top pins

# Find the edges and the lane row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set lane_bottom [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rie_lane"} {
    set lane_bottom [expr {min($lane_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set pin_gap 20.0

# Sort the ports by interface
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set stream_pins [port_names {s_axis_* dma_credit*}]
set apb_pins [port_names {apb_* irq pclk presetn}]
set axi_pins [port_names {m_axi_*}]
set scan_pins [port_names {scan_in* scan_out*}]

# Put clk at the south-west corner with rst_n and the test pins beside it
# The reset synchronizers and the test mode bypass sit at this corner.
place_pin -pin_name clk -layer Metal4 -location {10.0 0} -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location {12.0 0} -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name test_mode -layer Metal2 -location {14.0 0} -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name scan_en -layer Metal2 -location {16.0 0} -pin_size {0.2 1.0} -force_to_die_boundary

# Put the DMA stream on the west edge just below the lanes
# The stream bus runs east under the lanes to their link serializers.
set stream_top [expr {$lane_bottom - $pin_gap}]
set stream_bottom [expr {$stream_top - 500.0}]
set_io_pin_constraint -pin_names $stream_pins -region [format "left:%.2f-%.2f" $stream_bottom $stream_top]

# Put APB below the stream
set apb_top [expr {$stream_bottom - $pin_gap}]
set apb_bottom [expr {$apb_top - 400.0}]
set_io_pin_constraint -pin_names $apb_pins -region [format "left:%.2f-%.2f" $apb_bottom $apb_top]

# Put AXI at the west end of the south edge
set axi_left [expr {16.0 + $pin_gap}]
set axi_right [expr {$axi_left + 700.0}]
set_io_pin_constraint -pin_names $axi_pins -region [format "bottom:%.2f-%.2f" $axi_left $axi_right]

# Put the scan pins on the rest of the south edge
# The lanes' chain ends are on their south edges and the die's north edge is
# walled off by the lanes, so each pin takes the shortest spot east of AXI.
set_io_pin_constraint -pin_names $scan_pins -region [format "bottom:%.2f-%.2f" [expr {$axi_right + $pin_gap}] [expr {$die_width - $pin_gap}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
