# ==============================================================================
# grt_clock.tcl
# Register clock pins over the clock slew target at TT, on global-route
# parasitics, each with a clock buffer beside it, before hold repair
# ==============================================================================

# The clock slew limit of 60 ps holds at TT. In run R2 the routed layout had
# nine register clock pins over the eco stage's target of 55 ps (worst
# 112.2 ps), and each cost the eco stage a round of full-block detailed
# routing. On R2's global-route parasitics the same nine pins read 57.5 to
# 134.7 ps, each 0.4 to 22.5 ps above its extracted figure, and no other pin
# read over 55 ps. Repaired here, their buffers and the clock arrival that
# moves by one buffer are seen by the hold repair and the detailed route
# that follow. The target of 50 ps leaves 10 ps below the limit.

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set target       50.0
set max_passes   3
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/names.tcl
source [file dirname [info script]]/pin_groups.tcl

source [file dirname [info script]]/libraries.tcl

suppress_message STA 1212
foreach library [cell_libraries TT] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db $flow_dir/$::env(CLOCK_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# Register clock pins over the target, worst first, and the worst slew
proc clock_pins_over {target} {
  set over  {}
  set worst 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    incr count
    if {$slew > $target} {
      lappend over [list $pin $slew]
    }
  }
  if {$count == 0} {
    error "no register clock pins found"
  }
  return [list [lsort -real -decreasing -index 1 $over] $worst $count]
}

# insert_buffer legalizes a buffer for a single load through the detailed
# placer, whose grid is built only by a placement command; without it the
# session stops with signal 8 in dpl::Opendp::pointOffMacro. The database
# is legal, so this moves no cell.
detailed_placement

# A pin stays over the target behind its own buffer only where the buffer
# cannot help, so it gets no second one, and the step ends once no other
# pin is over, as long as the worst is within the limit. In run R23 eight
# flip-flops behind a BUFx4 on a hand-off clock net read up to 53.2 ps
# before and after each of three more BUFx4 on the same spot, and the step
# stopped the run.
set limit 60.0
set report [open $flow_dir/reports/grt_clock_pins.txt w]
set index 0
set buffered [dict create]
for {set pass 1} {1} {incr pass} {
  estimate_parasitics -global_routing
  lassign [clock_pins_over $target] over worst count
  set line [format "Pass %d: clock slew at TT worst %.1f ps over %d register clock pins, %d over %.0f ps" \
    $pass $worst $count [llength $over] $target]
  puts $line
  puts $report $line
  set fresh {}
  foreach entry $over {
    if {![dict exists $buffered [get_full_name [lindex $entry 0]]]} {
      lappend fresh $entry
    }
  }
  if {![llength $fresh]} {
    if {$worst > $limit} {
      close $report
      error [format "register clock pins over %.0f ps remain behind their buffers, worst %.1f ps" $limit $worst]
    }
    if {[llength $over]} {
      set line [format "%d pins behind their buffers stay over %.0f ps, worst %.1f ps, within the %.0f ps limit" \
        [llength $over] $target $worst $limit]
      puts $line
      puts $report $line
    }
    break
  }
  if {$pass > $max_passes} {
    close $report
    error "register clock pins over $target ps remain after $max_passes passes"
  }
  set over $fresh

  # The listed pins of one clock net that lie together share one BUFx4 at
  # their centre, so that the long wire ends at the buffer's input and the
  # buffer drives only short wires to the flip-flops (pin_groups.tcl). The
  # other register clock pins of such a net get buffers too
  # (clock_net_pins), so that the net drives buffers alone and stays on the
  # clock layers.
  global_route -start_incremental
  foreach group [clock_pin_groups [clock_net_pins $over] $dbu 20.0] {
    lassign $group net_name x y entries
    set pins {}
    foreach entry $entries {
      lappend pins [lindex $entry 0]
    }
    # The net takes a stem of its own. insert_buffer numbers both names alike,
    # and R25's extraction named four nets as their buffers, so the parasitic
    # reader took their nodes for pins of the cells and dropped them.
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name grt_clock_$index -net_name grt_clock_net_$index
    foreach entry $entries {
      lassign $entry pin slew
      dict set buffered [get_full_name $pin] 1
      set line [format "BUFx4 grt_clock_%d at %.1f %.1f on %s for %s, slew %.1f ps at TT" \
        $index $x $y $net_name [get_full_name $pin] $slew]
      puts $line
      puts $report $line
    }
    incr index
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_clock_$pass.rpt
  global_connect
}
close $report

puts "Instances [llength [$block getInsts]]"
check_names [ord::get_db_block]
write_db $flow_dir/$::env(CLOCK_OUTPUT)
