# ==============================================================================
# scan_netlist.tcl
# Scan netlist and traced chains for the shift simulation
# ==============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Chain list of the placement stage
# ------------------------------------------------------------------------------

# The placement stage stitches the chains for the last time. Later stages
# only add cells on the links, so the traced order must equal its list.
set listed [dict create]
set list_file [open $::env(CHAIN_LIST) r]
set chain -1
while {[gets $list_file line] >= 0} {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) \S+ \d+ \S+ \S+$} $line -> chain]} {
    dict set listed $chain {}
    continue
  }
  if {$chain < 0 || ![regexp {^\s+(\S+)$} $line -> name]} {
    error "unparsed line in $::env(CHAIN_LIST): $line"
  }
  dict lappend listed $chain $name
}
close $list_file
if {[dict size $listed] != 16} {
  error "the chain list holds [dict size $listed] chains, not 16"
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Inversions that a link cell adds, empty for any other cell
proc link_step {master} {
  if {[regexp {^(BUF|HB\d)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return ""
}

# True where the net comes from the scan_en port through buffers and an even
# number of inverters
proc from_scan_enable {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set step [link_step [[$inst getMaster] getName]]
    if {$step eq ""} {
      return 0
    }
    incr inversions $step
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# From a net, the search passes through buffers, delay cells and inverters,
# and through the AND gate that holds scan_out low while scan_en is low. It
# stops at scan inputs and scan_out ports. Each hit carries the inversions
# and the number of cells on its way.
proc next_stage {net} {
  set hits {}
  set frontier [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier entry]
    lassign $entry current inversions cells
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend hits [list port [$bterm getName] $inversions $cells]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master]} {
        if {$pin eq "SI"} {
          lappend hits [list flop [$inst getName] $inversions $cells]
        }
        continue
      }
      set step [link_step $master]
      if {$step eq "" && [regexp {^AND2} $master]} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        if {[from_scan_enable [$other getNet]]} {
          set step 0
        }
      }
      if {$step eq ""} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend frontier [list $output [expr {$inversions + $step}] [expr {$cells + 1}]]
      }
    }
  }
  return $hits
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set failures 0
set chained  0
set chain_file  [open $out_dir/chains.txt w]
set traced_file [open $out_dir/chain_list.txt w]
puts $chain_file "# chain length inversions"
puts $traced_file "# chain length inversions link_cells scan_in scan_out, then its flip-flops from scan_in"
for {set chain 0} {$chain < 16} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net eq "NULL"} {
    error "no net scan_in\[$chain\]"
  }
  set order {}
  set inversions 0
  set link_cells 0
  set outputs [list [list $net 0]]
  while {1} {
    # A flip-flop's QN output adds an inversion, its Q output none.
    set hits {}
    foreach output $outputs {
      lassign $output net inverted
      foreach hit [next_stage $net] {
        lappend hits [lreplace $hit 2 2 [expr {[lindex $hit 2] + $inverted}]]
      }
    }
    if {[llength $hits] != 1} {
      puts "FAIL chain $chain after [llength $order] flip-flops: [llength $hits] next stages"
      error "chain $chain after [llength $order] flip-flops: expected one next stage, found {$hits}"
    }
    lassign [lindex $hits 0] kind name count cells
    incr inversions $count
    incr link_cells $cells
    if {$kind eq "port"} {
      break
    }
    if {[dict get $scan_flops $name]} {
      puts "FAIL chain $chain reaches $name a second time"
      error "chain $chain loops at $name"
    }
    dict set scan_flops $name 1
    lappend order $name
    set outputs {}
    foreach iterm [[$block findInst $name] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [list [$iterm getNet] [expr {$pin eq "QN"}]]
      }
    }
  }
  incr chained [llength $order]

  if {$name ne "scan_out\[$chain\]"} {
    puts "FAIL chain $chain ends at $name, not scan_out\[$chain\]"
    incr failures
  }
  if {$order ne [dict get $listed $chain]} {
    puts "FAIL chain $chain: traced [llength $order] flip-flops differ from the\
      [llength [dict get $listed $chain]] of the chain list"
    incr failures
  }

  puts $chain_file "$chain [llength $order] [expr {$inversions % 2}]"
  puts $traced_file "chain $chain [llength $order] $inversions $link_cells scan_in\[$chain\] $name"
  foreach flop $order {
    puts $traced_file "  $flop"
  }
  puts [format "chain %2d  %5d flip-flops  %5d inversions  %s  %4d link cells" $chain \
    [llength $order] $inversions [expr {$inversions % 2 ? "inverting    " : "non-inverting"}] \
    $link_cells]
}
close $chain_file
close $traced_file

if {$chained != [dict size $scan_flops]} {
  puts "FAIL the chains hold $chained of [dict size $scan_flops] scan flip-flops"
  incr failures
}
if {$failures > 0} {
  error "$failures findings in the traced chains"
}
puts "Traced 16 chains through all $chained scan flip-flops of $::env(SCAN_DB)"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps, fillers and decaps have no function and no Liberty model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
