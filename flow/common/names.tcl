# Net names

# Rename every net named like an instance
# A SPEF reader takes a node such as clock_tap_memory0:12 for a pin of the
# instance clock_tap_memory0 and drops the net's resistors and capacitors
# (STA-1652), so such a net gets the suffix _net. The rule is the same in
# every session, so a database and a SPEF written in another session agree.
proc separate_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "names: $renamed nets renamed"
}
