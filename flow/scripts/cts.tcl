# ==============================================================================
# cts.tcl
# Clock trees, SRAM clock taps and timing repair
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl

read_db $flow_dir/place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Clock nets are routed on M4 and up. The platform's clock estimate of
# 51 ohm/um, against 19 on M5, would build every tree deeper than it needs.
set_wire_rc -clock -layer M5

# The tree is built and measured on nominal delays. The constraints set the
# derates again before repair.
unset_timing_derate

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------

# The root cells stay as the RTL has them, but the tree builder must be free
# to drive and size them.
set root_cells [get_cells {u_clkgen.u_scan_mux.* u_clkgen.u_ddr_buffer.u_cell
                           u_clkgen.u_cpu_gate.u_cell u_clkgen.u_io_gate.u_cell}]
unset_dont_touch $root_cells

# The clk_ddr buffer and the two divider gates drive whole trees, and every
# other clock gate a subtree, far heavier loads than the RTL's cells were
# sized for.
set root_sizes {
  u_clkgen.u_ddr_buffer.u_cell  BUFx12_ASAP7_75t_L
  u_clkgen.u_cpu_gate.u_cell    ICGx4_ASAP7_75t_L
  u_clkgen.u_io_gate.u_cell     ICGx4_ASAP7_75t_L
}
foreach {name master} $root_sizes {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
  }
}

# The scan mux, the clk_ddr buffer and the divider gates stand together in
# the band between the SRAM rows, at the centre of every tree, so that the
# three roots start from one point. The tree builder moves clock gates to
# their sinks, so they are brought back after it.
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    dict set sram_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
set row_bottoms [lsort -integer [dict keys $sram_rows]]
set core        [$block getCoreArea]
set root_x      [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y      [expr {([dict get $sram_rows [lindex $row_bottoms 0]] + [lindex $row_bottoms end]) / 2}]

proc place_root_cells {} {
  global block dbu root_x root_y
  set offset 0
  foreach name {u_clkgen.u_scan_mux.u_cell u_clkgen.u_ddr_buffer.u_cell
                u_clkgen.u_cpu_gate.u_cell u_clkgen.u_io_gate.u_cell} {
    [$block findInst $name] setLocation [expr {$root_x + $offset}] $root_y
    incr offset [expr {3 * $dbu}]
  }
  detailed_placement
}

place_root_cells

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# SRAM clock pins leave the tree builder's view. It would put them on a macro
# tree of their own, clocked well ahead of the flip-flops that they talk to.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "Disconnected [expr {[llength $macro_clock_pins] / 2}] macro clock pins"

clock_tree_synthesis \
  -root_buf                     BUFx24_ASAP7_75t_L \
  -buf_list                     {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets

# The tree builder buffers the root net as if the divider gates were sinks
# of clk_ddr, and delays them to its register latency, which would leave the
# divided trees a whole tree late. The three root cells stand side by side,
# so every buffer between the scan mux and them is removed.
set root_buffers {}
set pending [list [[[$block findInst u_clkgen.u_scan_mux.u_cell] findITerm Y] getNet]]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[$inst getName] eq "u_clkgen.u_ddr_buffer.u_cell"} continue
    lappend root_buffers [$inst getName]
    lappend pending [[$inst findITerm Y] getNet]
  }
}
if {[llength $root_buffers]} {
  remove_buffers {*}$root_buffers
}
puts "Removed [llength $root_buffers] buffers from the clock root net"
place_root_cells

# Where a domain's flip-flops lie along two edges, the lowest level of the
# H-tree can join a dozen or more leaf buffers over 120 um and more, which
# puts its leaves 50 to 100 ps behind the rest. A net of more than twelve
# leaf buffers, however short, gave its flip-flops over 200 ps of slew in
# run R1. Each such net is split into groups of about six, each behind a
# buffer at its centre.
set split_index 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {[llength $loads] <= 8} continue
  set xs   [lmap load $loads {lindex $load 1}]
  set ys   [lmap load $loads {lindex $load 2}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span < 120.0 && [llength $loads] <= 12} continue

  set keyed  [lmap load $loads {list [expr {[lindex $load 1] + [lindex $load 2]}] {*}$load}]
  set loads  [lmap entry [lsort -integer -index 0 $keyed] {lrange $entry 1 end}]
  set groups [expr {int(ceil([llength $loads] / 6.0))}]
  set size   [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x     [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
    set y     [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
    set pins  [lmap load $group {get_pins [[[lindex $load 0] getInst] getName]/A}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name clock_split_$split_index -net_name clock_split_$split_index
    incr split_index
  }
  puts [format "Split %-36s %2d leaf buffers over %5.1f um into %d groups" \
    [$net getName] [llength $loads] $span $groups]
}

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Height of each net of the tree below a root: 0 where the net drives
# flip-flops, else one more than its lowest child
proc tree_heights {root} {
  set order    {}
  set children [dict create]
  set pending  [list $root]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend order $net
    set below  {}
    set drives 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"
          && [$output getNet] ne "NULL"} {
        lappend below [$output getNet]
      } elseif {[$iterm isClocked]} {
        set drives 1
      }
    }
    dict set children $net [list $drives $below]
    lappend pending {*}$below
  }
  set heights [dict create]
  foreach net [lreverse $order] {
    lassign [dict get $children $net] drives below
    set height [expr {$drives ? 0 : 99}]
    foreach child $below {
      set height [expr {min($height, [dict get $heights $child] + 1)}]
    }
    dict set heights $net $height
  }
  return $heights
}

# Every SRAM input needs 50 ps of hold, and each is driven straight from a
# flip-flop. An SRAM is therefore clocked about two tree levels ahead of the
# flip-flops around it: its clock pins get a buffer of their own, fed from
# the nearest tree net three levels above the leaves. The read data, with
# over 200 ps of clock-to-output, gains the same time.
set tap_height 3
set tap_index  0
set taps       [dict create]
set sram_pins  {}
foreach {iterm root} $macro_clock_pins {
  dict lappend taps [$iterm getInst] $iterm
  set tap_root $root
}
set heights [tree_heights $tap_root]
dict for {inst iterms} $taps {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best          ""
  set best_distance 1e18
  dict for {net height} $heights {
    if {$height != $tap_height} continue
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best          $net
        set best_distance $distance
      }
    }
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $best
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  lappend sram_pins {*}$pins
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock_$tap_index -net_name sram_clock_$tap_index
  puts [format "%-28s from %-36s %6.1f um away" [$inst getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
  incr tap_index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Divided clock alignment
# ------------------------------------------------------------------------------

# With both corners loaded, a generated clock takes the other corner's
# latency up to its divider gate. The divided clocks are deleted here, so
# that clk_ddr itself reaches their registers through the gates, and the
# constraints bring them back before repair.
set domains   [clock_domains]
set crossings [crossing_pins]
delete_generated_clock [get_clocks {clk_cpu clk_io}]

# Each divided tree is shallower than the clk_ddr tree. Buffers ahead of its
# gate delay it until the mean latencies at the flip-flops agree. A BUFx4 in
# the chain adds about 24 ps at the slow corner.
set delay_cell BUFx4_ASAP7_75t_L
set step       24.0
foreach {clock gate} {clk_cpu u_clkgen.u_cpu_gate.u_cell clk_io u_clkgen.u_io_gate.u_cell} {
  set clock_pin [get_pins $gate/CLK]
  set location  [lmap coordinate [[$block findInst $gate] getLocation] {
    expr {double($coordinate) / $dbu}
  }]
  set ddr_mean [mean_latency [dict get $domains clk_ddr]]
  set gap      [expr {$ddr_mean - [mean_latency [dict get $domains $clock]]}]
  set first    $gap
  set count    0
  while {$gap > $step / 2 && $count < 20} {
    for {set index 0} {$index < max(1, round($gap / $step))} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -location $location \
        -buffer_name ${clock}_delay_$count -net_name ${clock}_delay
      incr count
    }
    estimate_parasitics -placement
    set gap [expr {$ddr_mean - [mean_latency [dict get $domains $clock]]}]
  }
  puts [format "%-8s %2d delay buffers for a gap of %6.1f ps, now %6.1f ps" $clock $count $first $gap]
}

set_dont_touch $root_cells
detailed_placement
estimate_parasitics -placement

puts "Clocks after the tree"
report_clock_spread $domains $crossings
report_spread "SRAM" $sram_pins
write_db $flow_dir/cts_tree.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable and the chain inputs stay free, as in placement.
unset_case_analysis [get_ports {scan_en scan_in*}]

# SLVT serves timing repair alone.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

estimate_parasitics -placement
puts "Timing before repair"
report_setup_by_clock slow

# Hold is repaired afterwards at the fast corner alone, one mode at a time.
repair_design
repair_timing -setup -repair_tns 100 -verbose

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

puts "Timing after repair"
report_setup_by_clock slow
report_clock_skew -setup -scenes slow
report_clock_min_period
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  > $flow_dir/reports/cts_setup.rpt
report_design_area
report_cell_usage -file $flow_dir/reports/cts_cells.rpt
puts "Instances [llength [$block getInsts]]"

write_db $flow_dir/cts_setup.odb
