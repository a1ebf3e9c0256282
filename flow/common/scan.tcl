# Scan chain stitching

# Stitch placed scan flops into chains from scan_in[bit] to scan_out[bit], one
# chain for each bit given, ordered along east-west bands so that each chain
# stays short.
proc stitch_scan_chains {flops bits {band_height 40.0} {longest 1000}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Order the flops in alternating bands
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # Split them evenly
  set chains [llength $bits]
  set total [llength $ordered]
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $ordered $first $last]
    set first [expr {$last + 1}]
    if {[llength $members] > $longest} {
      puts "scan: chain $chain has [llength $members] flops, over the limit of $longest"
    }
    set bit [lindex $bits $chain]

    # Feed the chain from scan_in
    set input [$block findBTerm "scan_in\[$bit\]"]
    set source [$input getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$bit\]"]
      $input connect $source
    }

    # Link each flop to the next
    foreach inst $members {
      [$inst findITerm SCD] connect $source
      set output [$inst findITerm Q]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $source
      }
    }

    # Drive scan_out from the last flop
    # The RTL ties scan_out low until the chains exist, so its tie cell goes.
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach pin [$old getITerms] {
        set driver [$pin getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $port connect $source
    puts "scan: chain $chain from scan_in\[$bit\] to scan_out\[$bit\], [llength $members] flops"
  }
}
