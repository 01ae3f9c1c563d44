# ==============================================================================
# power_domains.tcl
# Workload power by clock domain and macro
# ==============================================================================

set corner $::env(POWER_CORNER)
set process [dict get {slow SS typical TT} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set report_dir $::env(REPORT_DIR)
set started [clock seconds]
fconfigure stdout -buffering line

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

suppress_message STA 1212
foreach library [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_2*]] {
  read_liberty $library
}
read_liberty $library_dir/fakeram7_64x256.lib
read_liberty $library_dir/fakeregfile_64x64.lib

read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]
puts "loaded at [expr {[clock seconds] - $started}] s"

# Densities below are in transitions per ns.
set_cmd_units -time ns

# ------------------------------------------------------------------------------
# Activity from the workload simulation
# ------------------------------------------------------------------------------

set activity [dict create]
set table [open $::env(ACTIVITY_TABLE)]
gets $table header
set window_ns [lindex $header 1]
while {[gets $table line] >= 0} {
  lassign $line name duty density
  dict set activity $name [list $duty $density]
}
close $table

set block [ord::get_db_block]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
}

# A flip-flop keeps its RTL name with a suffix for the mapped cell type,
# for example u_hc_queue.row[0][0]$_SDFF_PP0_. The kit flip-flops drive QN,
# so its duty is the complement of the RTL bit.
set counts [dict create]
foreach kind {flop_outputs flop_annotated macro_pins macro_annotated macro_outputs ports ports_annotated} {
  dict set counts $kind 0
}
set unmatched {}
foreach pin [all_registers -edge_triggered -output_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set port [string range $name [expr {[string last / $name] + 1}] end]
  if {[dict exists $macros $inst]} {
    continue
  }
  dict incr counts flop_outputs
  set key [regsub {\$_[A-Z0-9_]+_$} $inst {}]
  if {![dict exists $activity $key]} {
    lappend unmatched $name
    continue
  }
  lassign [dict get $activity $key] duty density
  if {$port eq "QN"} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -density $density -duty $duty
  dict incr counts flop_annotated
}

# Macro inputs carry the port names of the behavioural models, and their
# clock pins are left to the clock. The macro outputs are only counted,
# because the timer keeps them at unknown activity whatever is set on them
# or on the pins that they drive.
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [string map {\\ {}} [get_full_name $pin]] 1
}
dict for {inst master} $macros {
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $inst]]] {
    if {[dict exists $clock_pins [string map {\\ {}} [get_full_name $pin]]]} {
      continue
    }
    set port [get_property $pin lib_pin_name]
    if {[string match {V[DS][DS]*} $port]} {
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      dict incr counts macro_outputs
      continue
    }
    dict incr counts macro_pins
    if {![dict exists $activity $inst.$port]} {
      lappend unmatched $inst/$port
      continue
    }
    lassign [dict get $activity $inst.$port] duty density
    set_power_activity -pins $pin -density $density -duty $duty
    dict incr counts macro_annotated
  }
}

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "clk_ddr"} {
    continue
  }
  dict incr counts ports
  if {![dict exists $activity $name]} {
    lappend unmatched $name
    continue
  }
  lassign [dict get $activity $name] duty density
  set_power_activity -input_ports $port -density $density -duty $duty
  dict incr counts ports_annotated
}

if {[dict get $counts flop_annotated] == 0} {
  error "no flip-flop output matches a name in $::env(ACTIVITY_TABLE)"
}
puts "annotated [dict get $counts flop_annotated] flip-flop outputs at [expr {[clock seconds] - $started}] s"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

proc leaf_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Every cell reached from the clk_ddr port before a register or macro clock
# pin is clock tree. The two divider gates start the divided trees.
set divider_gates {u_clkgen.u_cpu_gate.u_cell clk_cpu u_clkgen.u_io_gate.u_cell clk_io}
set tree [dict create]
set clock_nets [dict create]
set stack [list [list clk_ddr [[$block findBTerm clk_ddr] getNet]]]
while {[llength $stack] > 0} {
  lassign [lindex $stack end] clock net
  set stack [lreplace $stack[set stack {}] end end]
  dict set clock_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [leaf_name $inst]
    if {[[$inst getMaster] isBlock] || [is_register $inst] || [dict exists $tree $name]} {
      continue
    }
    if {[dict exists $divider_gates $name]} {
      set inst_clock [dict get $divider_gates $name]
    } else {
      set inst_clock $clock
    }
    dict set tree $name $inst_clock
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend stack [list $inst_clock [$output getNet]]
      }
    }
  }
}

puts "[dict size $tree] clock tree cells"

# ------------------------------------------------------------------------------
# Registers and the logic that feeds them
# ------------------------------------------------------------------------------

set domains {clk_ddr clk_cpu clk_io}
set register_of [dict create]
foreach clock $domains {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $macros $name]} {
      dict set register_of $name $clock
    }
  }
}

# Data inputs of each domain's registers and clock gates, and of the macros
# for clk_ddr, are traced back through logic to registers, macros and ports.
# A cell that feeds more than one domain is counted as shared.
set sinks [dict create]
foreach inst [$block getInsts] {
  set name [leaf_name $inst]
  if {[dict exists $register_of $name]} {
    set clock [dict get $register_of $name]
  } elseif {[dict exists $macros $name]} {
    set clock clk_ddr
  } elseif {[dict exists $tree $name] && [string match ICG* [[$inst getMaster] getName]]} {
    set clock [dict get $tree $name]
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![dict exists $clock_nets [$net getId]]} {
      dict lappend sinks $clock $net
    }
  }
}

# Logic left over that drives output ports is counted on its own.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    dict lappend sinks ports [$bterm getNet]
  }
}

set feeds [dict create]
foreach clock [concat $domains ports] {
  set seen [dict create]
  set stack [dict get $sinks $clock]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [leaf_name $inst]
      if {[dict exists $seen $name] || [dict exists $register_of $name] || [dict exists $macros $name]
          || [dict exists $tree $name] || [is_register $inst]
          || ($clock eq "ports" && [dict exists $feeds $name])} {
        continue
      }
      dict set seen $name 1
      dict lappend feeds $name $clock
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
}

puts "[dict size $feeds] logic cells feed registers at [expr {[clock seconds] - $started}] s"

# ------------------------------------------------------------------------------
# Power of every instance
# ------------------------------------------------------------------------------

proc group_of {name} {
  global macros tree register_of feeds
  if {[dict exists $macros $name]} {
    return "macro $name"
  }
  if {[dict exists $register_of $name]} {
    return "[dict get $register_of $name] registers"
  }
  if {[dict exists $tree $name]} {
    return "[dict get $tree $name] clock tree"
  }
  if {[dict exists $feeds $name]} {
    set clocks [dict get $feeds $name]
    if {$clocks eq "ports"} {
      return "output port logic"
    }
    if {[llength $clocks] == 1} {
      return "$clocks logic"
    }
    return "shared logic"
  }
  return "other"
}

set sums [dict create]
set members [dict create]
set origins [dict create]
set scene [sta::cmd_scene]
set instances [open $report_dir/instances_$corner.tsv w]
puts $instances "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set group [group_of $name]
  set power [sta::instance_power $inst $scene]
  puts $instances [join [list $name [get_property $inst ref_name] $group {*}$power] \t]
  dict incr members $group
  if {![dict exists $sums $group]} {
    dict set sums $group {0.0 0.0 0.0 0.0}
  }
  dict set sums $group [lmap total [dict get $sums $group] part $power {expr {$total + $part}}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
close $instances

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report [open $report_dir/power_$corner.rpt w]
puts $report "Power of skylark_dmc at $process, database $::env(POWER_DB)"
puts $report "Activity $::env(ACTIVITY_TABLE), workload window $window_ns ns"
puts $report ""
puts $report [format "%-18s %12s %12s %10s" "annotated pins" annotated count share]
foreach {label done count} [list "flip-flop outputs" [dict get $counts flop_annotated] [dict get $counts flop_outputs] \
                                "macro inputs" [dict get $counts macro_annotated] [dict get $counts macro_pins] \
                                "macro outputs" 0 [dict get $counts macro_outputs] \
                                "input ports" [dict get $counts ports_annotated] [dict get $counts ports]] {
  puts $report [format "%-18s %12d %12d %9.2f%%" $label $done $count [expr {100.0 * $done / max($count, 1)}]]
}
puts $report ""
puts $report [format "%-18s %12s" "activity origin" pins]
dict for {origin count} $origins {
  puts $report [format "%-18s %12d" $origin $count]
}
puts $report ""
puts $report [format "%-36s %9s %10s %10s %10s %10s" group cells internal switching leakage total]
set grand {0.0 0.0 0.0 0.0}
foreach group [lsort [dict keys $sums]] {
  lassign [dict get $sums $group] internal switching leakage total
  puts $report [format "%-36s %9d %10.3f %10.3f %10.3f %10.3f" $group [dict get $members $group] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  set grand [lmap sum $grand part [dict get $sums $group] {expr {$sum + $part}}]
}
lassign $grand internal switching leakage total
puts $report [format "%-36s %9d %10.3f %10.3f %10.3f %10.3f" total [tcl::mathop::+ {*}[dict values $members]] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
puts $report ""
puts $report "Unmatched names: [llength $unmatched]"
foreach name $unmatched {
  puts $report "  $name"
}
close $report

report_power > $report_dir/report_power_$corner.rpt
report_activity_annotation -report_unannotated > $report_dir/activity_annotation_$corner.rpt

puts [format "POWER %s %.3f mW in %d s" $corner [expr {$total * 1e3}] [expr {[clock seconds] - $started}]]
