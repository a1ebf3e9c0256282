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

# Keep storage arrays out of the chains
# Each line of the list file that is not a comment is a regular expression
# over instance names without their escapes. A matching scan flop goes back to
# the plain flop of the same drive, with the same nets on every pin that the
# plain flop has. Every expression must match at least one flop.
proc keep_plain_flops {list_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set patterns {}
  set file [open $list_file]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend patterns $line
    }
  }
  close $file
  if {$patterns eq {}} {
    error "scan: $list_file names no storage array"
  }

  # Find the flops first, then swap them
  set matches {}
  foreach pattern $patterns {
    dict set counts $pattern 0
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp -- $pattern $name]} {
        lappend matches $inst
        dict incr counts $pattern
        break
      }
    }
  }
  foreach pattern $patterns {
    if {[dict get $counts $pattern] == 0} {
      error "scan: no scan flop matches $pattern"
    }
    puts "scan: [dict get $counts $pattern] flops match $pattern"
  }

  foreach inst $matches {
    set scan_master [[$inst getMaster] getName]
    set plain_name [regsub {^sg13g2_sdf} $scan_master sg13g2_df]
    set plain [$db findMaster $plain_name]
    if {$plain eq "NULL"} {
      error "scan: no plain flop $plain_name for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach mterm [$plain getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan: $scan_master has no pin $pin of $plain_name"
      }
      lappend nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $plain $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
  }
  puts "scan: [llength $matches] flops of storage arrays kept plain"
}
