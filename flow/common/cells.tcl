# Cells at pins

# Tell whether a master is an SRAM, or with kind block any hardened block
# The lane is a block at the top too, so a step that means the SRAMs asks
# for sram.
proc is_macro {kind name} {
  if {$kind ni {sram block}} {
    error "is_macro: kind $kind is neither sram nor block"
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![$master isBlock]} {
    return 0
  }
  return [expr {$kind eq "block" || [string match RM_IHPSG13_* $name]}]
}

# List the signal pins of one direction on the cells that a test picks
# The test is an expression of master, the cell's master. Each item is the
# pin in the database and in the timer. The list holds no timing. A buffer
# at one pin changes the slew at the others on its net, and the SRAM pair
# shares its address nets, so a step that buffers pins reads each pin's
# timing just before it decides on that pin.
proc signal_pins {test direction} {
  set is_direction [dict get {input isInputSignal output isOutputSignal} $direction]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![expr $test]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {![$iterm $is_direction]} {
        continue
      }
      lappend pins [list $iterm [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return $pins
}

# Put a new cell ahead of an input pin, at the pin's place
# The cell is called name and the net it drives name_net.
proc put_cell_ahead {iterm master name} {
  set block [ord::get_db_block]
  set input [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  $iterm connect $output
  lassign [$iterm getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Put a new cell behind an output pin, at the pin's place
# The cell is called name and the pin drives it on name_net.
proc put_cell_behind {iterm master name} {
  set block [ord::get_db_block]
  set output [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set input [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $input
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  lassign [$iterm getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Take a buffer out and join its input and output nets
# Both nets give way to one new net called name, which a routed database's
# SPEF doesn't name, so that the timer estimates it until it is routed again.
# A buffer that drives a port is refused.
proc take_out_buffer {inst name} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {[llength [$output getBTerms]] > 0 || [llength [$input getBTerms]] > 0} {
    error "take_out_buffer: [$inst getName] is on a port's net"
  }
  set pins {}
  foreach net [list $input $output] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend pins $iterm
      }
    }
  }
  set joined [odb::dbNet_create $block $name]
  $joined setSigType [$input getSigType]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $joined
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input
  odb::dbNet_destroy $output
  return $joined
}
