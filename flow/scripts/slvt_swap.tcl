# ==============================================================================
# slvt_swap.tcl
# Swap of LVT cells on paths short of a setup margin to their SLVT twins
# ==============================================================================

# An LVT cell and its SLVT twin have the same outline and pins (their LEFs
# differ only in the threshold-voltage implant layer), so a swap moves no
# cell and needs no new wire or guide.
#
# Each pass takes the worst path to every endpoint under the margin (ps),
# worst endpoint first, swaps the LVT cells on it, and times again. Cells
# of the clock network keep their flavour, since the tree's balance rests on
# it. The procedure returns a dict from instance name to the new cell.
proc swap_to_slvt {margin} {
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
      if {[llength [get_property $pin clocks]]} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      set name [get_full_name $cell]
      if {[dict exists $swaps $name]} continue
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base]} continue
      dict set pass_cells $name ${base}_ASAP7_75t_SL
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
  return $swaps
}
