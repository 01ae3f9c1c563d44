# ==============================================================================
# clocks.tcl
# Slack, clock latency and skew reports of the late stages
# ==============================================================================

set functional_clocks {clk_ddr clk_cpu clk_io}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Worst and total negative setup slack of each capturing clock
proc report_setup_by_clock {scene {clocks ""}} {
  if {$clocks eq ""} {
    set clocks $::functional_clocks
  }
  foreach clock $clocks {
    set worst 0.0
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $clock -scenes $scene -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr count
    }
    puts [format "setup %-7s %-8s WNS %8.1f ps  TNS %10.1f ps  %6d failing" \
      $scene $clock $worst $total $count]
  }
}

# Worst and total negative hold slack over every path group
proc report_hold {scene} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -scenes $scene -path_delay min \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  puts [format "hold  %-7s %-8s WNS %8.1f ps  TNS %10.1f ps  %6d failing" \
    $scene all $worst $total $count]
}

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

# Clock pins of the flip-flops of each functional clock. clk_ddr passes the
# divider gates too, so its own flip-flops are those that no divided clock
# reaches. SRAMs are no sinks of the trees and are left out.
proc clock_domains {} {
  set taken   [dict create]
  set domains [dict create]
  foreach clock {clk_io clk_cpu clk_ddr} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      if {[dict exists $taken $name]} continue
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
      dict set taken $name 1
      lappend pins $pin
    }
    dict set domains $clock $pins
  }
  return [dict create clk_ddr [dict get $domains clk_ddr] clk_cpu [dict get $domains clk_cpu] \
                      clk_io  [dict get $domains clk_io]]
}

# Flip-flop clock pins on the paths between clk_ddr and each divided clock,
# in both directions
proc crossing_pins {} {
  set clock_pin_of [dict create]
  dict for {clock pins} [clock_domains] {
    foreach pin $pins {
      dict set clock_pin_of [get_full_name [$pin instance]] $pin
    }
  }
  set crossings [dict create]
  foreach divided {clk_cpu clk_io} {
    set members [dict create]
    foreach {from to} [list clk_ddr $divided $divided clk_ddr] {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                      -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        foreach end {startpoint endpoint} {
          set inst [get_full_name [[get_property $path $end] instance]]
          if {[dict exists $clock_pin_of $inst]} {
            dict set members $inst [dict get $clock_pin_of $inst]
          }
        }
      }
    }
    dict set crossings $divided [dict values $members]
  }
  return $crossings
}

# Latency of the rising edge at each clock pin, in ps by scene, midway
# between early and late as the port budgets take it
proc pin_latencies {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set by_clock [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set scenes   [lindex [dict values $by_clock] 0]
    lappend found [dict map {scene seconds} $scenes {expr {$seconds * 1e12}}]
  }
  return $found
}

proc mean_latency {pins {scene slow}} {
  set total 0.0
  foreach latency [pin_latencies $pins] {
    set total [expr {$total + [dict get $latency $scene]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc report_spread {label pins} {
  set latencies [pin_latencies $pins]
  foreach scene [dict keys [lindex $latencies 0]] {
    set values [lsort -real [lmap latency $latencies {dict get $latency $scene}]]
    set least  [lindex $values 0]
    set most   [lindex $values end]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "latency %-7s %-16s %5d pins  %6.1f / %6.1f / %6.1f ps  skew %5.1f ps" \
      $scene $label [llength $values] $least $mean $most [expr {$most - $least}]]
  }
}

# Insertion delay (least, mean, most) and skew of each clock at its
# flip-flops, and over the flip-flops of the paths between clk_ddr and each
# divided clock
proc report_clock_spread {domains crossings} {
  dict for {clock pins} $domains {
    report_spread $clock $pins
  }
  dict for {divided pins} $crossings {
    report_spread "clk_ddr-$divided" $pins
  }
}
