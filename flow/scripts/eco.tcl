# ==============================================================================
# eco.tcl
# Repairs on the routed database with extracted parasitics
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/names.tcl
source [file dirname [info script]]/pin_groups.tcl

source [file dirname [info script]]/libraries.tcl

# Only the fast corner is loaded, as in the hold stage after the tree. With
# both, the repair inserted 495 hold buffers instead of 176, and the
# incremental global router did not converge on their nets.
suppress_message STA 1212
foreach library [cell_libraries FF] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
file mkdir $flow_dir/reports

read_db $flow_dir/$::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SLVT twins for setup at SS, listed by the session of setup_cells.tcl. The
# swap keeps every outline and pin, so no wire changes.
set setup_cells 0
set list [open $::env(ECO_SETUP_CELLS)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
    error "unparsed line in $::env(ECO_SETUP_CELLS): $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "setup swap $name to $master: no such instance or cell"
  }
  $inst swapMaster $twin
  incr setup_cells
}
close $list
puts "$setup_cells cells swapped to SLVT for setup at SS"

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The parasitics come from a session of their own. Extraction here would
# rewrite the routed wires, and the detailed router then found hundreds of
# thousands of violations in them.
read_spef $flow_dir/$::env(ECO_SPEF)

# The rounds after the func rounds read the shift constraints, whose scan
# input budgets the func constraints do not give.
set ::clock_tree_built 1
if {[info exists ::env(ECO_SDC)]} {
  read_sdc $::env(ECO_SDC)
} else {
  read_sdc $::env(SDC_FILE)
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Scan enable and the chain inputs stay free. The SI hold checks of the
# func mode are then the same paths that the shift mode times.
unset_case_analysis [get_ports {scan_en scan_in*}]

puts "Hold of the routed layout before repair"
report_hold default
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} \
  > $flow_dir/reports/eco_hold_before_$::env(ECO_ROUND).rpt

# Register clock pins over the clock slew target at TT, listed by the session
# of clock_pins.tcl
set clock_pins {}
set list [open $::env(ECO_CLOCK_PINS)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} {
    error "unparsed line in $::env(ECO_CLOCK_PINS): $line"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "clock pin $name of the slew list is not in the design"
  }
  lappend clock_pins [list $pin $slew]
}
close $list
# The other register clock pins of their nets come along (pin_groups.tcl).
set clock_pins [clock_net_pins $clock_pins]

# Pins over the slew target at SS, listed by the session of slew_pins.tcl
set slew_pins {}
set list [open $::env(ECO_SLEW_PINS)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} {
    error "unparsed line in $::env(ECO_SLEW_PINS): $line"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "pin $name of the slew list is not in the design"
  }
  lappend slew_pins [list $pin $slew]
}
close $list

# Nets in the detailed router's last violations
set drc_nets [dict create]
set report [open $flow_dir/reports/$::env(ECO_DRC_INPUT)]
set text [read $report]
close $report
foreach {line srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach src $srcs {
    if {![regexp {^net:(.+)$} $src -> name]} continue
    # The database keeps the brackets of a flattened name escaped.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "net $name of $::env(ECO_DRC_INPUT) is not in the design"
    }
    # Supply nets are the power grid's special wiring, which the router
    # neither rips up nor routes; the signal net of the same marker is
    # rerouted instead. In run R13 the second round stopped because VDD,
    # named by a marker, had no global-route guides.
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set drc_nets $name $net
  }
}
set drc_count [llength [regexp -all -inline -line {^violation type:} $text]]
if {$drc_count && ![dict size $drc_nets]} {
  error "$drc_count router violations in $::env(ECO_DRC_INPUT) name no signal net"
}

# A register clock pin over the slew target gets a clock buffer beside it.
# In run R2 the one such pin was a flip-flop that the tree builder hung on a
# branch net, 60 um from the branch buffer; the others lie 70 to 100 um from
# the buffer of their leaf net. The slew there comes from the long wire, not
# from the driver: a BUFx12 at the driver of each pin's net (trials R3 and
# R5) left such pins at 56 to 63 ps, since the global router of the round
# put the new nets on M2 to M4 where the tree had used M4 to M6. Their clock
# then comes one buffer later, and the paths that they capture need more
# hold margin than the others.
set clock_margin 20.0
set clock_flops {}
foreach entry $clock_pins {
  lappend clock_flops [get_full_name [get_cells -of_objects [lindex $entry 0]]]
}

# Each endpoint under the hold target gets a delay cell at its pin, chosen
# from the extracted timing. repair_timing cannot serve here: it estimates
# every net from placement again, and in run R2 it then passed over a chain
# link at -0.7 ps that the extraction showed. Data pins of the flip-flops
# whose clock gets a buffer take the larger margin.
# The target of 6.5 ps at FF keeps the block's hold above the 5.5 ps of
# release 1.0: run R17 reached the routed layout with 5.0 ps at FF, and its
# extraction here read the same 5.0 ps as the sign-off run. An endpoint that
# meets hold but lies under the target is left as it is where its setup
# slack at SS is under the delay that the cell would add (the list of
# setup_cells.tcl), and the stage then ends with the target unmet rather
# than with a setup miss.
set hold_target 6.5
set setup_ends [dict create]
set list [open $::env(ECO_SETUP_ENDS)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
    error "unparsed line in $::env(ECO_SETUP_ENDS): $line"
  }
  dict set setup_ends $name $slack
}
close $list
# ECO_PORT_HOLD_MARGIN raises the target of paths from input ports. The flow
# gives it as 0, since the sessions time the shift mode as the sign-off run
# does once the clock gates pass their clock (libraries.tcl).
set port_margin [expr {[info exists ::env(ECO_PORT_HOLD_MARGIN)] ? $::env(ECO_PORT_HOLD_MARGIN) : 0.0}]
set ends {}
set held {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {max($clock_margin, $hold_target + $port_margin)}] \
                -group_path_count 100000 -endpoint_path_count 1] {
  set pin    [get_property $path endpoint]
  set slack  [get_property $path slack]
  set target $hold_target
  if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
    set target [expr {$hold_target + $port_margin}]
  }
  if {$slack >= $target} {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || [get_full_name $cell] ni $clock_flops} continue
  } elseif {$slack >= 0.0 && [dict exists $setup_ends [get_full_name $pin]]} {
    lappend held [list $pin $slack [dict get $setup_ends [get_full_name $pin]]]
    continue
  }
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    if {$slack < 0.0} {
      error "hold misses at output port [get_full_name $pin]"
    }
    lappend held [list $pin $slack output]
    continue
  }
  lappend ends [list $pin $slack]
}
foreach entry $held {
  lassign $entry pin slack setup
  puts [format "Hold %.1f ps at %s, under the target, left: setup slack at SS %s ps" \
    $slack [get_full_name $pin] $setup]
}
if {[sta::worst_slack_cmd min] < 0.0 && ![llength $ends]} {
  error "hold misses, but no endpoint lies under the margin"
}

# A routed layout that meets the hold target and the clock slew target,
# with no router violation, passes on unchanged, and the rounds end. In the
# last round only a hold miss fails; endpoints under the target are then
# listed and left.
set last_round [expr {[info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_ROUND) >= $::env(ECO_LAST_ROUND)}]
set hold_met [expr {[sta::worst_slack_cmd min] >= 0.0}]
if {$hold_met && (![llength $ends] || $last_round) && ![llength $clock_pins] && ![llength $slew_pins] && !$drc_count} {
  foreach entry $ends {
    lassign $entry pin slack
    puts [format "Hold %.1f ps at %s, under the target of %.1f ps after the last round" \
      $slack [get_full_name $pin] $hold_target]
  }
  if {$setup_cells} {
    puts "Hold, slew, clock slew and the router's rules are met, setup swaps only, no route"
  } else {
    puts "Setup, hold, slew, clock slew and the router's rules are met on the routed layout, nothing to repair"
    set marker [open $flow_dir/eco_met w]
    close $marker
  }
  check_names [ord::get_db_block]
  write_db $flow_dir/$::env(ECO_OUTPUT)
  exit
}
puts "[llength $ends] endpoints under the hold target of $hold_target ps,\
  [llength $clock_pins] register clock pins and [llength $slew_pins] pins over their slew targets,\
  $drc_count router violations"
if {$last_round} {
  error "misses remain after the last repair round: hold as reported above,\
    [llength $clock_pins] clock pins and [llength $slew_pins] pins over their slew targets,\
    $drc_count router violations"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# Each instance's place and cell before repair, to find the nets it touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# A router violation between a net and a macro's obstruction gets a
# blockage on its layer along the whole side of the macro that the marker
# lies beside, 30 nm wide and outside the macro. It shuts only the track
# next to the edge: a via on the next track, 36 nm further out, keeps 19 nm
# to the blockage, over the M2 spacing of 18 nm.
# In run R2 the detailed router left one such M2 spacing violation through
# 64 passes and an eco round: a via from M3 to M2 beside the pin edge of an
# SRAM, 13 nm from the macro's M2 obstruction, at the foot of an M3 wire
# that runs 12 um along the edge on the track next to it. A blockage over
# the marker only (50 nm larger on each side) moved that via down the same
# track to the next spot (trial R4). A blockage of 0.1 um along the pin edge
# of every macro, with the nets of every cell within 3 um rerouted, left
# about 500 violations after eleven passes (trial R3). With the M2 strip
# alone (trial R5, first round) the router put the same via on the same
# track 8 um lower, shorting the strip: the net comes down from its pin on
# M4 to the M3 track next to the edge and runs along it, so the via that
# makes the marker stands on that track. The strip is therefore drawn on the
# routing layer above the marker's too, which shuts the track itself.
set strip [expr {round(0.03 * $dbu)}]
set strips {}
foreach {record kind srcs x0 y0 x1 y1 layer} [regexp -all -inline -line \
    {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)$} \
    $text] {
  set macro NULL
  foreach src $srcs {
    if {[regexp {^inst:(.+)$} $src -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set macro $inst
      }
    }
  }
  if {$macro eq "NULL"} continue
  set box [$macro getBBox]
  set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  # The side nearest to the marker's centre
  set sides [list \
    [list [expr {abs($x - [$box xMin])}] left] \
    [list [expr {abs($x - [$box xMax])}] right] \
    [list [expr {abs($y - [$box yMin])}] bottom] \
    [list [expr {abs($y - [$box yMax])}] top]]
  set side [lindex [lsort -integer -index 0 $sides] 0 1]
  switch $side {
    left   { set rect [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]] }
    right  { set rect [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]] }
    bottom { set rect [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]] }
    top    { set rect [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]] }
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "router marker on unknown layer $layer"
  }
  set layers [list $tech_layer]
  set cut [$tech_layer getUpperLayer]
  if {$cut ne "NULL" && [$cut getUpperLayer] ne "NULL"} {
    lappend layers [$cut getUpperLayer]
  }
  lassign $rect left bottom right top
  foreach tech_layer $layers {
    lappend strips [odb::dbObstruction_create $block $tech_layer {*}$rect]
    puts [format "%s blockage at %.3f %.3f %.3f %.3f along the %s side of %s (%s on %s)" \
      [$tech_layer getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
      [expr {double($right) / $dbu}] [expr {double($top) / $dbu}] $side [$macro getName] $kind $layer]
  }
}

# The listed pins of one clock net that lie together share one buffer,
# placed at their centre, so that the long wire ends at the buffer's input
# and the buffer drives only short wires to the flip-flops (pin_groups.tcl).
set index 0
foreach group [clock_pin_groups $clock_pins $dbu 20.0] {
  lassign $group net_name x y entries
  set pins {}
  foreach entry $entries {
    lappend pins [lindex $entry 0]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clock_${::env(ECO_ROUND)}_${index}_ -net_name eco_clock_net_${::env(ECO_ROUND)}_${index}_
  foreach entry $entries {
    lassign $entry pin slew
    puts [format "BUFx4 at %.1f %.1f on %s for %s, slew %.1f ps at TT" $x $y $net_name \
      [get_full_name $pin] $slew]
  }
  incr index
}

# The listed load pins of one net share one buffer halfway between the
# driver and their centre. The slew there comes from a long wire, so the
# buffer splits it. In run R10 the misses were a 130 um L3 wire
# (320.6 ps) and a hold cell placed at its SRAM's origin, far from the pin
# that it drove (332.4 ps).
set groups [dict create]
foreach entry $slew_pins {
  lassign $entry pin slew
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] $entry
}
set index 0
dict for {net_name entries} $groups {
  set driver [[sta::sta_to_db_net [get_nets $net_name]] getFirstOutput]
  if {$driver eq "NULL"} {
    error "net $net_name over the slew target has no driving cell"
  }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign $entry pin slew
    lappend pins $pin
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_${::env(ECO_ROUND)}_${index}_ -net_name eco_slew_net_${::env(ECO_ROUND)}_${index}_
  foreach entry $entries {
    lassign $entry pin slew
    puts [format "BUFx4 at %.1f %.1f on %s for %s, slew %.1f ps at SS" $x $y $net_name \
      [get_full_name $pin] $slew]
  }
  incr index
}

# A delay cell stands at its pin, which for an SRAM lies on the macro's
# edge, away from the macro's origin.
set index 0
foreach entry $ends {
  lassign $entry pin slack
  set cell [expr {$slack > -10.0 + $port_margin ? "HB1xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L"}]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list $x $y] \
    -buffer_name eco_hold_${::env(ECO_ROUND)}_${index}_ -net_name eco_hold_net_${::env(ECO_ROUND)}_${index}_
  puts [format "%s at %s, slack %.1f ps" $cell [get_full_name $pin] $slack]
  incr index
}
# Before the route, so that a clash of names stops the round at once
check_names $block
# Only new and resized cells move: every other placed cell is locked while
# the placer legalizes. In run R3 legalization moved 13 cells that had not
# changed, and each of them cost its nets' wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route: every net on a new, moved or resized instance, every net
# in the router's violations, and every net with a wire on M1, V1 or M2
# within 50 nm of a new or moved cell, since such a wire now crosses the
# cell's pins or stands too close to them.
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $drc_nets] {
  dict set touched [$net getName] $net
}
set clear [expr {round(0.05 * $dbu)}]
set near_layers {M1 V1 M2}
proc overlaps_changed {x0 y0 x1 y1} {
  upvar 1 changed changed clear clear
  foreach box $changed {
    if {$x0 < [$box xMax] + $clear && [$box xMin] - $clear < $x1
        && $y0 < [$box yMax] + $clear && [$box yMin] - $clear < $y1} {
      return 1
    }
  }
  return 0
}
set path_itr  [odb::dbWirePathItr]
set path      [odb::dbWirePath]
set path_item [odb::dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_itr begin $wire
  set hit 0
  while {!$hit && [$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_item]} {
      set shape [$path_item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $near_layers} continue
      set b [$shape getBox]
      if {[overlaps_changed [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
    incr crossing
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouting [dict size $touched] nets, $crossing of them for wires at a new or moved cell"

estimate_parasitics -placement
puts "Hold after repair, new nets estimated"
report_hold default

global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco.rpt
global_connect

# Every net to route needs guides of the global router; without them the
# detailed router leaves it unrouted.
foreach net [dict values $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ![llength [$net getGuides]]} {
    error "net [$net getName] has no global-route guides"
  }
}

# Every other net keeps its routed wire, and the router works on the whole
# block with all of them in view. On a routed block it first routes only the
# nets without a wire, in two passes over every window (about 18 minutes
# each on twelve threads), and then repairs its violations window by window,
# where it may reroute a neighbour too.
# Run R7 held the other nets as special wiring instead, which the router
# leaves alone: it routed in 16 minutes, but it does not check corner
# spacing against special wiring, and R7's routed database kept nine corner
# spacing violations between rerouted and held nets that the router had not
# reported. Trial R8b held only the nets farther than 100 nm from a
# rerouted net: the router then found 608 violations in its first pass on
# wires that the route stage had left clean, 594 of them line-end rules
# against special wiring.

# The clock nets carry the tree builder's non-default rules (CTS_NDR_*,
# double spacing: 36 nm on M1 to M3 against the technology's 18 nm), under
# which the route stage routed them. Read back in this stage, the router
# flagged their unchanged shapes: in R14's first round 137 Metal Spacing
# markers on M1 to M3 (R13: the same 137), each on one of 47 clock nets
# with such a rule, against a VDD or VSS rail (117) or one of 10 signal
# nets beside them, left through all 64 passes. The one read in full lies
# 18 nm from the rail, the technology's spacing; those on M1, where no
# wire runs, are pin or via shapes. Rerouted (run R3), such nets came back
# beside the rails with the same markers. A net that keeps its wire
# therefore loses its rule for this route only, so the router judges it by
# the technology's rules; a net that is rerouted keeps its rule. The rules
# are restored before the database is written.
set held_rules [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  dict set held_rules [$net getName] [list $net $rule]
  $net setNonDefaultRule NULL
}
puts "[dict size $held_rules] nets that keep their wires are routed without their non-default rule"

# The router stopped with signal 11 in dbITerm::setAccessPoint, as it wrote
# its access points back (drt::io::Writer::updateDbAccessPoints), on a
# database read from the routed .odb whose access points it had written
# before. With those cleared first, it computes and writes them afresh.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 8} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}

# A routed net whose pin the router finds no access point for stops the
# route in its first pass (DRT-1231 on the SI pin of the unchanged flip-flop
# u_hc_frontend.hc_rsp_rdata[220] in runs R2 to R4 and trial R8a). The net
# of each such pin loses its wire, and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    detailed_route \
      -output_drc      $flow_dir/reports/eco_drc_$::env(ECO_ROUND).rpt \
      -droute_end_iter 64 \
      -verbose         1
  } message]
  if {!$failed} break
  set log  [open $::env(ECO_LOG)]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt >= 3 || ![llength $pins]} {
    error "detailed route of the repair: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which has no net"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "Rerouting [$net getName], the net of $pin"
    }
    if {![llength [$net getGuides]]} {
      error "net [$net getName] of $pin has no global-route guides"
    }
  }
}

foreach {name entry} $held_rules {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

# The blockage strips served the route only. Left in the database, a strip
# that overlapped the end of a neighbour's wire at the macro's corner was a
# short at sign-off in run R7.
foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}

check_antennas -report_file $flow_dir/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

check_names [ord::get_db_block]
write_db $flow_dir/$::env(ECO_OUTPUT)
