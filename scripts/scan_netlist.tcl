# ==============================================================================
# scan_netlist.tcl
# Scan netlist and traced chains for the shift simulation
# ==============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Chain list of the flow
# ------------------------------------------------------------------------------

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

# From a net, the search passes through buffers, inverters and the AND gate
# that holds scan_out low in functional operation, and stops at scan-in pins
# and scan_out ports. Each hit carries the number of inversions on its way.
proc next_stage {net} {
  set hits {}
  set frontier [list [list $net 0]]
  set seen [dict create]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach entry $frontier {
      lassign $entry current inversions
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          lappend hits [list port [$bterm getName] $inversions]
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
            lappend hits [list flop [$inst getName] $inversions]
          }
          continue
        }
        if {[regexp {^(BUF|HB\d)} $master]} {
          set step 0
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          set step 1
        } elseif {[regexp {^AND2} $master]} {
          set step 0
        } else {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend following [list $output [expr {$inversions + $step}]]
        }
      }
    }
    set frontier $following
  }
  return $hits
}

set failures 0
set chain_file [open $out_dir/chains.txt w]
puts $chain_file "# chain length inversions"
for {set chain 0} {$chain < 16} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net eq "NULL"} {
    error "no net scan_in\[$chain\]"
  }
  set order {}
  set inversions 0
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
      error "chain $chain after [llength $order] flip-flops: expected one next stage, found {$hits}"
    }
    lassign [lindex $hits 0] kind name count
    incr inversions $count
    if {$kind eq "port"} {
      break
    }
    lappend order $name
    if {[llength $order] > 100000} {
      error "chain $chain does not end"
    }
    set outputs {}
    foreach iterm [[$block findInst $name] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [list [$iterm getNet] [expr {$pin eq "QN"}]]
      }
    }
  }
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
  puts [format "chain %2d  %5d flip-flops  %s" $chain [llength $order] \
    [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
}
close $chain_file

if {$failures > 0} {
  error "$failures chains differ from the chain list"
}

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
