# Final netlist

# Rename nets that carry a port's name but don't reach the port
# buffer_ports can move a port onto a new net and leave the port's name on
# the driver's net, which the netlist writer then joins to the port, so a
# chain's last flop would drive the port twice and through a loop.
proc free_port_names {} {
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$port getNet] eq "NULL" || [$net getId] == [[$port getNet] getId]} {
      continue
    }
    set free_name "[string map {[ _ ] {}} $name]_driver"
    $net rename $free_name
    puts "ports: net $name renamed $free_name, as port $name is on [[$port getNet] getName]"
  }
}

# Rename nets that carry an instance's name
# Verilog readers refuse a net and a cell of one name, which a delay cell
# inserted with its net's name leaves behind. A SPEF reader also takes a node
# such as clock_tap_memory0:12 for a pin of the cell clock_tap_memory0 and
# drops the net's parasitics (STA-1652), so the extraction and every session
# that reads its SPEF rename by this same rule.
proc free_instance_names {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    $net rename "${name}_net"
    puts "ports: net $name renamed ${name}_net, as a cell has its name"
  }
}

# List the physical-only cells, which the netlist leaves out as the stock flow does
proc physical_only_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH} || [string match ENDCAP* [$master getType]]} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}
