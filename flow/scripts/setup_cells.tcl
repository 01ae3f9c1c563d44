# ==============================================================================
# setup_cells.tcl
# Cells to swap to SLVT for setup at SS
# ==============================================================================

# Setup binds at SS, where the eco stage's hold session (FF only) cannot see
# it. The hold repair at global route swaps cells for setup at SS on its
# estimates already (grt_hold.tcl); this session repairs what the extraction
# shows beyond them. A swap needs no new wire, and the eco round applies the
# list without routing.

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set margin       [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]

source [file dirname [info script]]/libraries.tcl

suppress_message STA 1212
foreach library [cell_libraries SS] {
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

source [file dirname [info script]]/slvt_swap.tcl
set swaps [swap_to_slvt $margin]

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

# Endpoints whose setup slack at SS, after the swaps, is under what a hold
# delay cell would add there (HB1xp67 on a short wire), for the eco round's
# repairs of endpoints that meet hold but lie under its target.
set setup_floor 40.0
set out [open $::env(ECO_SETUP_ENDS) w]
set count 0
foreach path [find_timing_paths -path_delay max -slack_max $setup_floor \
                -group_path_count 100000 -endpoint_path_count 1] {
  puts $out [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $out
puts "$count endpoints with under $setup_floor ps of setup slack at SS"
