# ==============================================================================
# cts.tcl
# Clock trees, SRAM clock branch and timing repair
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/names.tcl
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
# three roots start from one point.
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

# The tree builder moves each clock gate to its sinks and clones a gate whose
# sinks lie far apart. A clone of a divider gate drives no generated clock,
# so its registers would be timed as clk_ddr. The root cells are held fixed
# while it runs, since it neither moves nor clones a fixed cell.
foreach cell $root_cells {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}

clock_tree_synthesis \
  -root_buf                     BUFx24_ASAP7_75t_L \
  -buf_list                     {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets

foreach cell $root_cells {
  [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
}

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

# ------------------------------------------------------------------------------
# Subtree balance
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival of clock pins at the slow corner, in ps
proc late_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc driver_input {pin} {
  set driver [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]
  return [get_pins [get_full_name [$driver instance]]/A]
}

proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [string match BUF* [$master getName]]
        || [string match ICG* [$master getName]]} continue
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# A leaf buffer drives register clock pins.
proc leaf_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[llength [register_pins [[$inst findITerm Y] getNet]]] > 0}]
}

# The tree builder balances each gated subtree against the register tree
# with delay buffers, and puts a buffer of one load at the head of each
# register tree, all judged on its own estimates. In run R23 they took 35 to
# 85 ps on the clk_cpu register paths, which then arrived 50 ps after the
# gated subtrees. They are removed here, and each subtree gets its delay
# from its own arrivals below.
set chain_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {[string match delaybuf_* $name]} {
    lappend chain_buffers $name
  } elseif {[string match clkbuf_regs_* $name]
            && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
    lappend chain_buffers $name
  }
}
if {[llength $chain_buffers]} {
  remove_buffers {*}$chain_buffers
}
puts "Removed [llength $chain_buffers] delay buffers of the tree builder"
detailed_placement
estimate_parasitics -placement

# Each subtree starts at a functional clock gate, or at the first buffer
# below a root cell. The output net of that cell feeds the whole subtree.
set root_names {u_clkgen.u_ddr_buffer.u_cell u_clkgen.u_cpu_gate.u_cell u_clkgen.u_io_gate.u_cell}

proc subtree_head {net} {
  global root_names
  set below $net
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getName] in $root_names} {
      return $below
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $net
    }
    set below $net
    set net [[$driver findITerm A] getNet]
  }
}

# Drivers of leaf buffers
# Where an H-tree point falls on an SRAM, its buffer is legalized to the
# edge of the macro, up to 90 um from the leaf buffers that it drives, and
# the whole net of up to 20 leaf buffers carries that wire. Each driver of
# leaf buffers stands instead at the centre of its loads, so that the long
# wire feeds one input.
set moved 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set output [$net getFirstOutput]
  set driver [$output getInst]
  if {![string match BUF* [[$driver getMaster] getName]] || [$driver getName] in $root_names} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![leaf_buffer [$iterm getInst]]} {
      set xs {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$output getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < 15 * $dbu} continue
  set master [$driver getMaster]
  $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
}
puts "Moved $moved drivers of leaf buffers to the centre of their loads"
detailed_placement
estimate_parasitics -placement

# Outlying leaf buffers
# Sparse registers, such as a reset synchronizer by its pin, join the
# nearest leaf point of the H-tree, however far. On R23's placement the
# clk_cpu synchronizer at the south edge hung on the net of six leaf
# buffers at the east edge, 243 um of route at global route, and gave all
# of them 218 ps of slew. Leaf buffers more than 40 um from the main group
# of their net, holding at most a third of its registers, are moved to a
# branch of their own from the head of their subtree, with delay cells up
# to the mean arrival of the registers that stay.
set moves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]] || [$driver getName] in $root_names} continue

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[leaf_buffer $inst]} {
      lappend loads [list $inst $x $y [llength [register_pins [[$inst findITerm Y] getNet]]]]
    } elseif {![string match ICG* [[$inst getMaster] getName]] && ![string match BUF* [[$inst getMaster] getName]]} {
      lappend loads [list "" $x $y 1]
    } else {
      set loads {}
      break
    }
  }
  if {[llength $loads] < 3} continue

  # Groups of loads within 40 um of each other
  set group_of {}
  for {set index 0} {$index < [llength $loads]} {incr index} {
    lappend group_of $index
  }
  set joined 1
  while {$joined} {
    set joined 0
    for {set first 0} {$first < [llength $loads]} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $loads]} {incr second} {
        set a [lindex $group_of $first]
        set b [lindex $group_of $second]
        if {$a == $b} continue
        lassign [lindex $loads $first] - x0 y0
        lassign [lindex $loads $second] - x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > 40 * $dbu} continue
        set low [expr {min($a, $b)}]
        set group_of [lmap group $group_of {expr {$group == $a || $group == $b ? $low : $group}}]
        set joined 1
      }
    }
  }
  set members [dict create]
  set registers [dict create]
  foreach load $loads group $group_of {
    dict lappend members $group $load
    dict incr registers $group [lindex $load 3]
  }
  if {[dict size $members] < 2} continue
  set total [tcl::mathop::+ {*}[dict values $registers]]
  set main  [lindex [lsort -integer -decreasing -stride 2 -index 1 $registers] 0]

  set staying {}
  foreach load [dict get $members $main] {
    lassign $load inst
    if {$inst ne ""} {
      lappend staying {*}[register_pins [[$inst findITerm Y] getNet]]
    }
  }
  dict for {group group_loads} $members {
    if {$group == $main || 3 * [dict get $registers $group] > $total} continue
    set leaves {}
    foreach load $group_loads {
      if {[lindex $load 0] ne ""} {
        lappend leaves [lindex $load 0]
      }
    }
    if {[llength $leaves]} {
      lappend moves [list $net $leaves $staying]
    }
  }
}

set branches {}
set branch_index 0
foreach move $moves {
  lassign $move net leaves staying
  set head      [subtree_head $net]
  set output    [$head getFirstOutput]
  set head_net  [get_nets -of_objects [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]]
  set location  [lmap coordinate [[$output getInst] getLocation] {expr {double($coordinate) / $dbu}}]
  set pins      {}
  set moved     {}
  foreach leaf $leaves {
    set pin [get_pins [$leaf getName]/A]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $head_net $pin
    lappend pins $pin
    lappend moved {*}[register_pins [[$leaf findITerm Y] getNet]]
  }
  # An estimate after the reconnection, or insert_buffer stops on EST-0104
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $pins -location $location \
    -buffer_name clock_outlier_$branch_index -net_name clock_outlier_net_$branch_index
  lappend branches [list $branch_index [$net getName] [late_arrival $staying] $pins $moved $location]
  incr branch_index
}
detailed_placement
estimate_parasitics -placement

set added [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  set inserted 0
  foreach branch $branches {
    lassign $branch index net target pins moved location
    set gap [expr {$target - [late_arrival $moved]}]
    if {$gap <= 12.0} continue
    set pin [driver_input [lindex $pins 0]]
    for {set count 0} {$count < max(1, round($gap / 26.0))} {incr count} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
        -buffer_name clock_outlier_delay_$index -net_name clock_outlier_delay_net_$index
      set pin [driver_input $pin]
      dict incr added $index
      incr inserted
    }
  }
  if {!$inserted} break
  detailed_placement
  estimate_parasitics -placement
}
foreach branch $branches {
  lassign $branch index net target pins moved
  puts [format "Branch %2d  %2d leaf buffers, %3d registers off %-40s %2d delay cells, %6.1f ps against %6.1f" \
    $index [llength $pins] [llength $moved] $net [expr {[dict exists $added $index] ? [dict get $added $index] : 0}] \
    [late_arrival $moved] $target]
}

# Subtree delay
# Within each clock, subtrees whose registers arrive on the mean more than
# 12 ps before the latest subtree get BUFx4 delay cells at their head.
proc head_pin {pin} {
  global root_names
  set head ""
  while {1} {
    set driver [lindex [sta::net_driver_pins [$pin net]] 0]
    if {[$driver is_top_level_port]} {
      return $head
    }
    set inst [$driver instance]
    if {[get_full_name $inst] in $root_names} {
      return $head
    }
    if {[string match ICG* [get_name [$inst cell]]]} {
      return [get_pins [get_full_name $inst]/CLK]
    }
    set head [driver_input $driver]
    set pin  $head
  }
}

set subtree_domains [clock_domains]
foreach clock $functional_clocks {
  set subtrees [dict create]
  foreach pin [dict get $subtree_domains $clock] {
    dict lappend subtrees [get_full_name [head_pin $pin]] $pin
  }
  set means [dict create]
  dict for {head pins} $subtrees {
    dict set means $head [late_arrival $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set index  0
  dict for {head pins} $subtrees {
    set gap      [expr {$latest - [dict get $means $head]}]
    set first    $gap
    set count    0
    set pin      [get_pins $head]
    set location [lmap coordinate [[sta::sta_to_db_inst [$pin instance]] getLocation] {
      expr {double($coordinate) / $dbu}
    }]
    while {$gap > 12.0 && $count < 12} {
      for {set step 0} {$step < max(1, round($gap / 26.0))} {incr step} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
          -buffer_name ${clock}_subtree_delay_$index -net_name ${clock}_subtree_delay_net_$index
        incr count
      }
      detailed_placement
      estimate_parasitics -placement
      set gap [expr {$latest - [late_arrival $pins]}]
    }
    puts [format "%-8s subtree %-44s %5d registers, %2d delay cells for a gap of %5.1f ps, now %5.1f ps" \
      $clock $head [llength $pins] $count $first $gap]
    incr index
  }
}

# Where a domain's flip-flops lie along two edges, or where an H-tree buffer
# had to stand at the edge of an SRAM, the lowest level of the H-tree can
# reach its leaf buffers over 50 to 120 um. A net of more than twelve leaf
# buffers, or of more than four whose inputs see over 150 ps of slew here, is
# split into groups of up to six within 30 um, each behind a buffer at its
# centre. Unsplit, more than twelve leaf buffers gave their flip-flops over
# 200 ps of slew in run R1, and eleven leaf buffers 90 um from their driver
# had 354 ps on R19's routed net.
set split_nets {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set loads {}
  set slew  0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    set slew [expr {max($slew, [get_property [get_pins [$inst getName]/A] slew_max_rise])}]
  }
  if {[llength $loads] > 12 || ([llength $loads] > 4 && $slew > 150.0)} {
    lappend split_nets [list $net $loads $slew]
  }
}

# Groups of up to six loads within 30 um, halved along the longer side at
# the middle, or at the widest gap once six or fewer remain
proc load_groups {loads} {
  global dbu
  set xs     [lmap load $loads {lindex $load 1}]
  set ys     [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 6 && max($width, $height) <= 30 * $dbu} {
    return [list $loads]
  }
  set axis  [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set cut   [expr {[llength $loads] / 2}]
  if {[llength $loads] <= 6} {
    set widest 0
    for {set index 1} {$index < [llength $loads]} {incr index} {
      set gap [expr {[lindex $loads $index $axis] - [lindex $loads [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut    $index
      }
    }
  }
  return [concat [load_groups [lrange $loads 0 [expr {$cut - 1}]]] [load_groups [lrange $loads $cut end]]]
}

set split_index 0
foreach entry $split_nets {
  lassign $entry net loads slew
  set groups [load_groups $loads]
  foreach group $groups {
    set x    [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
    set y    [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
    set pins [lmap load $group {get_pins [[[lindex $load 0] getInst] getName]/A}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name clock_split_$split_index -net_name clock_split_net_$split_index
    incr split_index
  }
  puts [format "Split %-36s %2d leaf buffers with %5.1f ps of slew into %d groups" \
    [$net getName] [llength $loads] $slew [llength $groups]]
}

# ------------------------------------------------------------------------------
# SRAM clock branch
# ------------------------------------------------------------------------------

# Every SRAM input needs 50 ps of hold and is driven straight from a
# flip-flop, so the SRAMs are clocked 60 ps ahead of the clk_ddr flip-flops.
# They get a branch of their own from the clk_ddr root: a BUFx24 beside the
# root cells, a BUFx12 at each SRAM, and delay cells ahead of the BUFx24 for
# the offset. Taps from the register tree, as in run R15, stretched one tree
# net over four SRAMs and put 57 ps on the flip-flops behind it.
set sram_pins {}
set sram_groups [dict create]
foreach {iterm root} $macro_clock_pins {
  $iterm connect $root
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lappend sram_pins $pin
  dict lappend sram_groups [$iterm getInst] $pin
}
set branch_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu + 2}]]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $sram_pins -location $branch_location \
  -buffer_name sram_clock_root -net_name sram_clock_root_net
set branch_net [get_full_name [get_nets -of_objects [lindex $sram_pins 0]]]
set branch_pin [get_pins [[[[$block findNet $branch_net] getFirstOutput] getInst] getName]/A]

set tap_index 0
dict for {inst pins} $sram_groups {
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock_$tap_index -net_name sram_clock_net_$tap_index
  incr tap_index
}

detailed_placement
estimate_parasitics -placement

# The branch buffer stands at the centre, and the two rows of SRAMs lie at
# different distances from it: on R17's global route the BE row was
# clocked 81 to 88 ps ahead of the clk_ddr flip-flops at SS and the HC row
# 48 to 56. Each SRAM's BUFx12 therefore gets delay cells ahead of it until
# it lies within 12 ps of the latest SRAM, and the delay cells on the branch
# below then set the offset of all of them at once.
proc sram_tap_pin {pins} {
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  return [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
}
set sram_latest [tcl::mathfunc::max {*}[lmap latency [pin_latencies $sram_pins] {dict get $latency slow}]]
set trim_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set inserted 0
  set tap_index 0
  dict for {inst pins} $sram_groups {
    set gap [expr {$sram_latest - [mean_latency $pins]}]
    if {$gap > 12.0} {
      set tap_pin [sram_tap_pin $pins]
      set location [lmap coordinate [[sta::sta_to_db_inst [get_cells -of_objects $tap_pin]] getLocation] {
        expr {double($coordinate) / $dbu}
      }]
      for {set index 0} {$index < max(1, round($gap / 24.0))} {incr index} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $tap_pin -location $location \
          -buffer_name sram_trim_cell_${tap_index}_$trim_count -net_name sram_trim_net_${tap_index}_$trim_count
        set tap_pin [sram_tap_pin $pins]
        incr trim_count
        incr inserted
      }
      puts [format "SRAM %-36s %5.1f ps before the latest SRAM" [$inst getName] $gap]
    }
    incr tap_index
  }
  if {!$inserted} break
  detailed_placement
  estimate_parasitics -placement
}
puts "SRAM taps    $trim_count delay buffers ahead of single SRAMs"
report_spread "SRAM" $sram_pins

set sram_offset 60.0
set flop_pins   [dict get [clock_domains] clk_ddr]
set gap         [expr {[mean_latency $flop_pins] - $sram_offset - [mean_latency $sram_pins]}]
set first       $gap
set count       0
while {$gap > 12.0 && $count < 20} {
  for {set index 0} {$index < max(1, int($gap / 24.0))} {incr index} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $branch_pin -location $branch_location \
      -buffer_name sram_clock_delay_$count -net_name sram_clock_delay_net
    incr count
  }
  detailed_placement
  estimate_parasitics -placement
  set gap [expr {[mean_latency $flop_pins] - $sram_offset - [mean_latency $sram_pins]}]
}
puts [format "SRAM branch  %2d delay buffers for a gap of %6.1f ps, now %6.1f ps" $count $first $gap]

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

# The three trees differ in depth. Buffers ahead of the earlier roots delay
# them until the mean latencies at the flip-flops agree with the latest. A
# BUFx4 in the chain adds about 24 ps at the slow corner.
set delay_cell BUFx4_ASAP7_75t_L
set step       24.0
set latest     0.0
foreach clock $functional_clocks {
  set latest [expr {max($latest, [mean_latency [dict get $domains $clock]])}]
}
foreach {clock root pin} {clk_ddr u_clkgen.u_ddr_buffer.u_cell A clk_cpu u_clkgen.u_cpu_gate.u_cell CLK
                          clk_io  u_clkgen.u_io_gate.u_cell  CLK} {
  set clock_pin [get_pins $root/$pin]
  set location  [lmap coordinate [[$block findInst $root] getLocation] {
    expr {double($coordinate) / $dbu}
  }]
  set gap      [expr {$latest - [mean_latency [dict get $domains $clock]]}]
  set first    $gap
  set count    0
  while {$gap > $step / 2 && $count < 20} {
    for {set index 0} {$index < max(1, round($gap / $step))} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -location $location \
        -buffer_name ${clock}_delay_$count -net_name ${clock}_delay_net
      incr count
    }
    detailed_placement
    estimate_parasitics -placement
    set gap [expr {$latest - [mean_latency [dict get $domains $clock]]}]
  }
  puts [format "%-8s %2d delay buffers for a gap of %6.1f ps, now %6.1f ps" $clock $count $first $gap]
}

# The phase flip-flops can lie far from the divider gates, and repair cannot
# buffer a net in front of a root cell once that is fixed. A buffer at each
# gate's enable leaves the long wire to repair_design.
foreach gate [get_cells {u_clkgen.u_cpu_gate.u_cell u_clkgen.u_io_gate.u_cell}] {
  set enable   [get_pins [get_full_name $gate]/ENA]
  set location [lmap coordinate [[sta::sta_to_db_inst $gate] getLocation] {
    expr {double($coordinate) / $dbu}
  }]
  set name     [string map {. _} [get_full_name $gate]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $enable -location $location \
    -buffer_name ${name}_enable_buffer -net_name ${name}_enable
}

set_dont_touch $root_cells
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trunk wires
# ------------------------------------------------------------------------------

# Every net of the clock network, from the clk_ddr port down through the
# scan multiplexer, root cells, buffers and clock gates
proc clock_nets {} {
  global block
  set nets    {}
  set pending [list [$block findNet clk_ddr]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![clock_cell [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]
                || [$inst getName] eq "u_clkgen.u_scan_mux.u_cell"}]
}

# Clock nets that drive only clock cells get double width and spacing on
# the clock layers. M4 and M5 have about 20 ohm/um, and on R22's global
# route a tree net of 164 um to eleven leaf buffers gave the farthest one
# 279 ps of slew and 88 ps of wire delay, while the 98 um port net took
# 38 ps to the scan multiplexer. The estimates from global route and the
# extraction both follow the width. Leaf nets reach the flip-flop pins on
# M2 and M3 and keep the default rule.
# The rule is taken only with CLOCK_TRUNK_RULE=1. In run R24 the detailed
# route with it still had 23,398 violations 70% into its second pass after
# 48 minutes (R23 without it: 3,262 after that pass), and was stopped.
set trunk_nets 0
if {[info exists ::env(CLOCK_TRUNK_RULE)] && $::env(CLOCK_TRUNK_RULE)} {
  set tech        [ord::get_db_tech]
  set trunk_width {}
  set trunk_space {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set scale      [expr {$layer in {M4 M5 M6 M7} ? 2 : 1}]
    set tech_layer [$tech findLayer $layer]
    lappend trunk_width $layer [expr {$scale * double([$tech_layer getWidth]) / $dbu}]
    lappend trunk_space $layer [expr {$scale * double([$tech_layer getSpacing]) / $dbu}]
  }
  create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_space
  set trunk_rule [$block findNonDefaultRule clock_trunk]

  foreach net [clock_nets] {
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![clock_cell [$iterm getInst]]} {
        set trunk 0
      }
    }
    if {$trunk} {
      $net setNonDefaultRule $trunk_rule
      incr trunk_nets
    }
  }
}
puts "Clock trunk rule on $trunk_nets nets"

puts "Clocks after the tree"
report_clock_spread $domains $crossings
report_spread "SRAM" $sram_pins
check_names [ord::get_db_block]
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

check_names [ord::get_db_block]
write_db $flow_dir/cts_setup.odb
