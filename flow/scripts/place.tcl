# ==============================================================================
# place.tcl
# Timing-driven placement, electrical repair and placement checks
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/names.tcl

read_db $flow_dir/scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every message of the SDC is kept, so that a name matching nothing, which
# OpenSTA only warns about, stops the stage.
proc read_sdc_strictly {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "$file: $message"
  }
  if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
    error "$file: $line"
  }
}

read_sdc_strictly $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source $platform_dir/fastroute.tcl

sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "check_setup is not clean in functional mode"
}

# ------------------------------------------------------------------------------
# Netlist preparation
# ------------------------------------------------------------------------------

# SLVT is left to timing repair after the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}

# The clock root cells are kept as the RTL places them.
set_dont_touch [get_cells {u_clkgen.u_scan_mux.* u_clkgen.u_ddr_buffer.u_cell
                           u_clkgen.u_cpu_gate.u_cell u_clkgen.u_io_gate.u_cell}]

# The chain inputs are freed here, so that they get port buffers like the
# other inputs, and scan enable before repair, so that its net is buffered.
# Sign-off holds both by case analysis in each mode.
unset_case_analysis [get_ports scan_in*]
remove_buffers
buffer_ports -inputs -outputs

# buffer_ports passes over the scan outputs, whose gates are constant in
# functional mode. Each gets its BUFx4 like every other output, and no
# output port that switches may be left on another kind of driver.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name scan_out_buffer_$index -net_name scan_out_$index
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set drivers [lmap iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    [[$iterm getInst] getMaster] getName
  }]
  if {[llength $drivers] != 1 || ![regexp {^(BUF|TIE)} [lindex $drivers 0]]} {
    error "output port [$bterm getName] is driven by {$drivers}, not by one buffer"
  }
}

# Each output port buffer is placed at its pin and fixed there, so that its
# wire to the port stays a few microns long and the placer draws the output
# register towards the edge. Left to the placer in run R15, the buffer of
# scan_out[10] stood 249 um from its pin, at 333.5 ps of port slew at SS.
set core         [$block getCoreArea]
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  dict set port_buffers [$buffer getName] $buffer
}

# Port buffers legalized with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $port_buffers [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach buffer [dict values $port_buffers] {
  $buffer setPlacementStatus FIRM
}
puts "[dict size $port_buffers] output port buffers fixed at their pins"

# One tie cell serves each constant load, beside it.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Routability mode stays off: on this floorplan it cost six minutes and made
# the global route 6% longer, and both placements routed without overflow.
# CI places without timing and without repair, for the floorplan check and
# the early sign-off run, and writes a database of its own.
set quick  [expr {[info exists ::env(PLACE_QUICK)] && $::env(PLACE_QUICK)}]
set output [expr {$quick ? "place_quick" : "place"}]
if {$quick} {
  global_placement -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
}

# The chains were stitched on a quick placement without timing, and the
# timed placement moves their flip-flops apart: in run R1 the worst hold
# paths were chain links across the block. Each domain's chains are stitched
# again on the placed locations, before repair sees the links.
source [file dirname [info script]]/chains.tcl
restitch_chains $flow_dir/scan_chains.txt $flow_dir/scan_chains_$output.txt

unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
if {!$quick} {
  repair_design
}

# optimize_mirroring is not run here or later. From one database it flipped
# one cell either way in two sessions (runs R14 and R15), so runs did not repeat.
detailed_placement
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

sta::redirect_string_begin
set placement_failed [catch {check_placement -verbose} placement_message]
set placement_report [sta::redirect_string_end]
puts -nonewline $placement_report
if {$placement_failed} {
  error "illegal placement: $placement_message"
}

# Macros lie inside the core, on the site grid, fixed and apart.
set core   [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set site_dbu [expr {round(0.054 * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name is outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu} {
    error "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}

# Every supply pin is on its supply net. The grid itself was checked whole
# when it was built, and cells added since sit on its rails.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst and total negative slack of each capturing clock at the slow corner
proc report_clock_slack {clock} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -scenes slow -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  puts [format "%-10s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" $clock $worst $total $count]
}

puts "Slow corner setup after placement"
foreach clock {clk_ddr clk_cpu clk_io} {
  report_clock_slack $clock
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  > $flow_dir/reports/place_setup.rpt
report_design_area
report_cell_usage -file $flow_dir/reports/place_cells.rpt
puts "Instances [llength [$block getInsts]]"

# Placement picture without the power grid, the larger units highlighted in
# the viewer's group colours, in this order: green, yellow, cyan, magenta,
# red, dark green, dark magenta, blue. A second picture shows the wiring
# demand estimate (RUDY).
set units {u_hc_frontend u_hc_queue u_be_frontend u_be_queue u_cmd_issue u_dfi_datapath
           u_buffers u_l3_passthru}
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  set group 0
  foreach unit {$units} {
    select -type Inst -name \$unit.* -highlight \$group
    incr group
  }
  gui::fit
  save_image -resolution 0.2 $flow_dir/$output.png
  gui::clear_highlights -1
  gui::set_display_controls Instances/* visible false
  gui::set_display_controls {Heat Maps/Estimated Congestion (RUDY)} visible true
  save_image -resolution 0.2 $flow_dir/${output}_rudy.png
" false

check_names [ord::get_db_block]
write_db $flow_dir/$output.odb

# The shift constraints are read last, on top of the functional ones, only to
# check their names.
read_sdc_strictly $::env(SHIFT_SDC_FILE)
