# ==============================================================================
# chains.tcl
# Scan chain order by location, for the scan step and again after placement
# ==============================================================================

# Cuts the named flip-flops into vertical stripes of equal count, one a
# chain, west first, and walks each stripe as a snake over bands 5 um tall.
# Returns one ordered list of names per stripe.
proc chain_stripes {names stripes} {
  set block       [ord::get_db_block]
  set band_height [expr {5.0 * [$block getDbUnitsPerMicron]}]
  set located {}
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    lappend located [list $name $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set size    [llength $located]

  set result {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $size / $stripes}]
    set last  [expr {($stripe + 1) * $size / $stripes - 1}]
    set keyed {}
    foreach entry [lrange $located $first $last] {
      lassign $entry name x y
      set band [expr {int($y / $band_height)}]
      lappend keyed [list $name $band [expr {$band % 2 ? -$x : $x}]]
    }
    lappend result [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lindex $entry 0
    }]
  }
  return $result
}

# Connects one chain: head drives the first SI, each QN the next SI, and the
# last QN the input A of the scan_out gate. SDFH has no Q, so the chain
# inverts at every stage. A QN with no functional load gets a link net.
proc connect_chain {head order gate} {
  set block    [ord::get_db_block]
  set previous $head
  foreach name $order {
    set flop   [$block findInst $name]
    set output [$flop findITerm QN]
    [$flop findITerm SI] connect $previous
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_scan_link"]
    }
    set previous [$output getNet]
  }
  [$gate findITerm A] connect $previous
}

# Writes the chain list that the scan shift check and the floorplan check's
# fault case read.
proc write_chain_list {file chains} {
  set channel [open $file w]
  puts $channel "# chain domain length scan_in scan_out, then its flip-flops from scan_in"
  foreach {index domain order} $chains {
    puts $channel "chain $index $domain [llength $order] scan_in\[$index\] scan_out\[$index\]"
    foreach name $order {
      puts $channel "  $name"
    }
  }
  close $channel
}

# Stitches every chain of the list in_file, as the database has it, again on
# the present locations, and writes the new list to out_file. Each domain
# keeps its number of chains and its scan ports; its flip-flops are cut into
# stripes afresh. The old link nets are removed.
proc restitch_chains {in_file out_file} {
  set block [ord::get_db_block]

  set chains  [dict create]
  set channel [open $in_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index domain length]} {
      dict set chains $index [list $domain {}]
    } elseif {[string index $line 0] ne "#" && [string trim $line] ne ""} {
      lassign [dict get $chains $index] domain members
      dict set chains $index [list $domain [linsert $members end [string trim $line]]]
    }
  }
  close $channel
  if {[dict size $chains] != 16} {
    error "$in_file lists [dict size $chains] chains, not 16"
  }

  # Heads and gates before anything is disconnected
  set heads [dict create]
  set domains [dict create]
  dict for {index entry} $chains {
    lassign $entry domain members
    set first [$block findInst [lindex $members 0]]
    set head  [[$first findITerm SI] getNet]
    set gate  [$block findInst scan_out_gate_$index]
    if {$head eq "NULL" || $gate eq "NULL"} {
      error "chain $index has no head net or no scan_out gate"
    }
    dict set heads $index [list $head $gate]
    dict lappend domains $domain $index
  }

  # Every link is cut
  set flop_count 0
  dict for {index entry} $chains {
    foreach name [lindex $entry 1] {
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        error "chain $index names $name, which is not in the database"
      }
      [$flop findITerm SI] disconnect
      incr flop_count
    }
    [[lindex [dict get $heads $index] 1] findITerm A] disconnect
  }
  set removed 0
  dict for {index entry} $chains {
    foreach name [lindex $entry 1] {
      set net [$block findNet "${name}_scan_link"]
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }

  # New stripes on the present locations
  set stitched {}
  set total    0
  dict for {domain indices} $domains {
    set names {}
    foreach index $indices {
      lappend names {*}[lindex [dict get $chains $index] 1]
    }
    set stripes [chain_stripes $names [llength $indices]]
    foreach index $indices order $stripes {
      lassign [dict get $heads $index] head gate
      connect_chain $head $order $gate
      lappend stitched $index $domain $order
      incr total [llength $order]
      puts [format "Chain %2d  %-8s %5d flip-flops" $index $domain [llength $order]]
    }
  }
  if {$total != $flop_count} {
    error "restitched $total of $flop_count scan flip-flops"
  }

  # In chain order
  set sorted {}
  foreach {index domain order} $stitched {
    lappend sorted [list $index $domain $order]
  }
  set stitched [concat {*}[lsort -integer -index 0 $sorted]]
  write_chain_list $out_file $stitched
  puts "Restitched $total scan flip-flops, $removed link nets replaced"
}
