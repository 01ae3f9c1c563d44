# ==============================================================================
# eco.tcl
# Repairs on the routed database with extracted parasitics
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
source [file dirname [info script]]/clocks.tcl

# Only the fast corner is loaded, as in the hold stage after the tree. With
# both, the repair inserted 495 hold buffers instead of 176, and the
# incremental global router did not converge on their nets.
suppress_message STA 1212
foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_FF_nldm_2*]] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
file mkdir $flow_dir/reports

read_db $flow_dir/$::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The parasitics come from a session of their own. Extraction here would
# rewrite the routed wires, and the detailed router then found hundreds of
# thousands of violations in them.
read_spef $flow_dir/$::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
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
    dict set drc_nets $name $net
  }
}
set drc_count [llength [regexp -all -inline -line {^violation type:} $text]]
if {$drc_count && ![dict size $drc_nets]} {
  error "$drc_count router violations in $::env(ECO_DRC_INPUT) name no signal net"
}

# A routed layout that meets hold and the clock slew target, with no router
# violation, passes on unchanged, and the rounds end.
if {[sta::worst_slack_cmd min] >= 0.0 && ![llength $clock_pins] && !$drc_count} {
  puts "Hold, clock slew and the router's rules are met on the routed layout, nothing to repair"
  set marker [open $flow_dir/eco_met w]
  close $marker
  write_db $flow_dir/$::env(ECO_OUTPUT)
  exit
}
puts "[llength $clock_pins] register clock pins over the slew target, $drc_count router violations"

# A register clock pin over the slew target gets a clock buffer of its own,
# placed at the driver of its net, so that the buffer drives the long wire.
# In run R2 the one such pin was a flip-flop that the tree builder hung on a
# branch net, 60 um from the branch buffer. Its clock then comes one buffer
# later, as at its neighbours behind leaf buffers, and the paths that it
# captures need more hold margin than the others.
set clock_margin 20.0
set clock_flops {}
foreach entry $clock_pins {
  lappend clock_flops [get_full_name [get_cells -of_objects [lindex $entry 0]]]
}

# Each endpoint under a margin of 5 ps gets a delay cell at its pin, chosen
# from the extracted timing. repair_timing cannot serve here: it estimates
# every net from placement again, and in run R2 it then passed over a chain
# link at -0.7 ps that the extraction showed. Data pins of the flip-flops
# whose clock gets a buffer take the larger margin.
set margin 5.0
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $clock_margin \
                -group_path_count 100000 -endpoint_path_count 1] {
  set pin   [get_property $path endpoint]
  set slack [get_property $path slack]
  if {$slack >= $margin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || [get_full_name $cell] ni $clock_flops} continue
  }
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    error "hold misses at output port [get_full_name $pin]"
  }
  lappend ends [list $pin $slack]
}
if {[sta::worst_slack_cmd min] < 0.0 && ![llength $ends]} {
  error "hold misses, but no endpoint lies under the margin"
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
# blockage on its layer over the marker, 50 nm larger on each side and
# outside the macro, so that the net's new route keeps clear of that spot.
# In run R2 the detailed router left one such M2 spacing violation through
# 64 passes and an eco round: a via from M3 to M2 beside the pin edge of an
# SRAM, 13 nm from the macro's M2 obstruction. A blockage of 0.1 um along
# the whole pin edge of every macro was tried first; the router then left
# about 500 violations after eleven passes, and that run was stopped.
set grow [expr {round(0.05 * $dbu)}]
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
  set box  [$macro getBBox]
  set left   [expr {round($x0 * $dbu) - $grow}]
  set bottom [expr {round($y0 * $dbu) - $grow}]
  set right  [expr {round($x1 * $dbu) + $grow}]
  set top    [expr {round($y1 * $dbu) + $grow}]
  # Clip to the side of the macro that the marker lies on
  if {$right > [$box xMin] && $left < [$box xMin]} {
    set right [$box xMin]
  } elseif {$left < [$box xMax] && $right > [$box xMax]} {
    set left [$box xMax]
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "router marker on unknown layer $layer"
  }
  odb::dbObstruction_create $block $tech_layer $left $bottom $right $top
  puts [format "%s blockage at %.3f %.3f %.3f %.3f beside %s (%s)" $layer \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}] [$macro getName] $kind]
}

set index 0
foreach entry $clock_pins {
  lassign $entry pin slew
  set net    [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "the clock net of [get_full_name $pin] has [llength $driver] drivers"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_clock_${::env(ECO_ROUND)}_$index -net_name eco_clock_${::env(ECO_ROUND)}_$index
  puts [format "BUFx12 for %s at the driver of its net, slew %.1f ps at TT" \
    [get_full_name $pin] $slew]
  incr index
}

set index 0
foreach entry $ends {
  lassign $entry pin slack
  set cell [expr {$slack > -10.0 ? "HB1xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L"}]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_${::env(ECO_ROUND)}_$index -net_name eco_hold_${::env(ECO_ROUND)}_$index
  puts [format "%s at %s, slack %.1f ps" $cell [get_full_name $pin] $slack]
  incr index
}
detailed_placement

# The wires of every net on a new, moved or resized instance are removed, so
# that the routers connect them afresh. A neighbour's pin can lose its
# access point to a new cell (DRT-1231 on an untouched flip-flop's SI in run
# R2), so the nets of every instance within 3 um of a changed one go too,
# except nets with a non-default rule: in run R3 the clock trunks rerouted
# that way could not be fitted again beside the rails (196 violations left).
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed [$inst getBBox]
  dict set changed_names $name 1
}
set reach [expr {3 * $dbu}]
set touched [dict create]
foreach inst [$block getInsts] {
  set box  [$inst getBBox]
  set near 0
  foreach other $changed {
    if {[$box xMin] - $reach < [$other xMax] && [$other xMin] < [$box xMax] + $reach
        && [$box yMin] - $reach < [$other yMax] && [$other yMin] < [$box yMax] + $reach} {
      set near 1
      break
    }
  }
  if {!$near} continue
  set own [dict exists $changed_names [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {!$own && [$net getNonDefaultRule] ne "NULL"} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $drc_nets] {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouting [dict size $touched] nets"

estimate_parasitics -placement
puts "Hold after repair, new nets estimated"
report_hold default

global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco.rpt
global_connect

# Where the router still finds a pin without an access point, that pin's
# net loses its wires too and the route starts again. The router names the
# pin only in the log.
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
  if {$attempt >= 4 || ![llength $pins]} {
    error "detailed route of the repair: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which has no net"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "Rerouting the net of $pin"
  }
}

check_antennas -report_file $flow_dir/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $flow_dir/$::env(ECO_OUTPUT)
