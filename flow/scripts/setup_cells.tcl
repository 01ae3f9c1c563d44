# ==============================================================================
# setup_cells.tcl
# Cells to swap to SLVT for setup at SS
# ==============================================================================

# Setup binds at SS, where the eco stage's hold session (FF only) cannot see
# it. The hold repair at global route saw one corner at a time, and its
# delay cells can take setup margin that only the extraction shows. An LVT
# cell and its SLVT twin have the same outline and pins, so a swap needs no
# new wire, and the eco round applies the list without routing.

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set margin       [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]

suppress_message STA 1212
foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*]] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db   $flow_dir/$::env(ECO_INPUT)
read_spef $flow_dir/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts [format "Setup at SS before swaps: worst %.1f ps" [worst_slack -max]]

# Each pass swaps the LVT cells of the worst path to every endpoint under
# the margin, worst endpoint first, and times again. Cells of the clock
# network keep their flavour, since the tree's balance rests on it.
set swaps [dict create]
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $margin \
               -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} break
  # Paths go stale once the timer searches again, so the pass gathers its
  # pins before any other query.
  set pass_pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend pass_pins [get_property $point pin]
    }
  }
  set pass_cells [dict create]
  foreach pin $pass_pins {
    if {1} {
      if {[llength [get_property $pin clocks]]} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      set name [get_full_name $cell]
      if {[dict exists $swaps $name]} continue
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base]} continue
      dict set pass_cells $name ${base}_ASAP7_75t_SL
    }
  }
  set count 0
  dict for {name master} $pass_cells {
    set twin [get_lib_cells -quiet */$master]
    if {![llength $twin]} continue
    replace_cell [get_cells $name] $twin
    dict set swaps $name $master
    incr count
  }
  puts [format "Pass %d: %d endpoints under %.0f ps, %d cells swapped, worst now %.1f ps" \
    $pass [llength $paths] $margin $count [worst_slack -max]]
  if {!$count} break
}

set out [open $::env(ECO_SETUP_CELLS) w]
dict for {name master} $swaps {
  puts $out "$name $master"
}
close $out
puts [format "Setup at SS: worst %.1f ps, %d cells to swap to SLVT" \
  [worst_slack -max] [dict size $swaps]]
if {[worst_slack -max] < 0.0} {
  error "setup misses at SS that no swap to SLVT repairs"
}
