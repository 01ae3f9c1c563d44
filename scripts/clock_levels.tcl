# ==============================================================================
# clock_levels.tcl
# Clock path of chosen flip-flops, level by level
# ==============================================================================

set corner   $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set chosen   [expr {[info exists ::env(CLOCK_PINS)] ? $::env(CLOCK_PINS) : ""}]

if {![dict exists {slow SS fast FF} $corner]} {
  error "CLOCK_CORNER is '$corner', not slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
foreach file [concat $database $spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set library_dir  $platform_dir/lib/NLDM

suppress_message STA 1212
foreach library [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_2*]] {
  read_liberty $library
}
read_liberty $library_dir/fakeram7_64x256.lib
read_liberty $library_dir/fakeregfile_64x64.lib

read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Without a SPEF the clock nets are estimated as the tree builder saw them.
if {$spef eq ""} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "estimated from placement"
} else {
  read_spef $spef
  set source [file tail $spef]
}
set_propagated_clock [all_clocks]
unset_timing_derate

source flow/scripts/clocks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Wire lengths
# ------------------------------------------------------------------------------

# Detailed routes are read from the net's wire, global routes from its
# guides, and a placed net gets the half-perimeter of its pins.
set routed 0
set guided 0
foreach name {clk_ddr u_clkgen.clk_root} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $database"
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[llength [$net getGuides]] > 0} {
    set guided 1
  }
}
set length_source [expr {$routed ? "routed" : $guided ? "global route guides" : "pin half-perimeter"}]

proc add_length {lengths layer length} {
  set name [$layer getName]
  if {[dict exists $lengths $name]} {
    set length [expr {$length + [dict get $lengths $name]}]
  }
  dict set lengths $name $length
  return $lengths
}

# Length of a net in um by layer name, and its via count where routed
proc net_lengths {net} {
  global dbu routed guided
  set lengths [dict create]
  set vias    0

  if {$routed} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "net [$net getName] has no routed wire"
    }
    set decoder  [odb::dbWireDecoder]
    set previous ""
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set previous ""
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [lrange [$decoder getPoint] 0 1]
          if {$previous ne ""} {
            lassign $previous x0 y0
            lassign $point x1 y1
            if {$x0 != $x1 && $y0 != $y1} {
              error "diagonal segment in net [$net getName]"
            }
            set length  [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
            set lengths [add_length $lengths [$decoder getLayer] $length]
          }
          set previous $point
        } \
        $odb::dbWireDecoder_VIA - \
        $odb::dbWireDecoder_TECH_VIA {
          incr vias
        }
    }
    return [list $lengths $vias]
  }

  # A guide is a run of routing cells along one layer, whose length is taken
  # between the centres of its end cells.
  if {$guided} {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      error "net [$net getName] has no route guides"
    }
    foreach guide $guides {
      set box     [$guide getBox]
      set width   [$box dx]
      set height  [$box dy]
      set length  [expr {double(max($width, $height) - min($width, $height)) / $dbu}]
      set lengths [add_length $lengths [$guide getLayer] $length]
    }
    return [list $lengths -]
  }

  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set half_perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  return [list [dict create placed $half_perimeter] -]
}

# Location of a pin or port in database units
proc pin_location {pin} {
  global block
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      error "no port [get_full_name $pin] in the database"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "no location for [get_full_name $pin]"
  }
  return [list $x $y]
}

# ------------------------------------------------------------------------------
# Path tracing
# ------------------------------------------------------------------------------

proc rise_slew {pin} {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew]} {
    error "no clock slew at [get_full_name $pin]"
  }
  return $slew
}

proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

set root_cells {
  u_clkgen.u_ddr_buffer.u_cell
  u_clkgen.u_cpu_gate.u_cell
  u_clkgen.u_io_gate.u_cell
}
set scan_mux u_clkgen.u_scan_mux.u_cell

# Stages from the clk_ddr port to the flip-flop, each as a dict of its kind,
# instance, master, input pin and output pin. Each net is followed back to
# its one driver, and through each cell by the one input that carries a clock.
proc trace_clock_path {clock_pin} {
  global root_cells scan_mux
  set flop [$clock_pin instance]
  set stages [list [dict create kind flop name [get_full_name $flop] \
    master [get_name [$flop cell]] input $clock_pin output ""]]
  set pin $clock_pin

  while {1} {
    set net [$pin net]
    if {$net eq "NULL"} {
      error "[get_full_name $pin] is not connected"
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      error "net [get_full_name $net] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]

    if {[$driver is_top_level_port]} {
      if {[get_full_name $driver] ne "clk_ddr"} {
        error "clock path of [get_full_name $clock_pin] starts at port [get_full_name $driver]"
      }
      return [linsert $stages 0 [dict create kind port name clk_ddr master port input "" output $driver]]
    }

    set inst   [$driver instance]
    set name   [get_full_name $inst]
    set master [get_name [$inst cell]]
    set clock_inputs {}
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
      set candidate [$iterator next]
      if {[sta::pin_direction $candidate] eq "input" && [sta::is_clock $candidate]} {
        lappend clock_inputs $candidate
      }
    }
    $iterator finish
    if {[llength $clock_inputs] != 1} {
      error "$name ($master) has [llength $clock_inputs] clock inputs"
    }

    if {$name eq $scan_mux} {
      set kind mux
    } elseif {$name in $root_cells} {
      set kind root
    } elseif {[string match ICG* $master]} {
      set kind gate
    } elseif {[string match BUF* $master]} {
      set kind buffer
    } else {
      error "unexpected cell $name ($master) on the clock path of [get_full_name $clock_pin]"
    }
    set stages [linsert $stages 0 [dict create kind $kind name $name master $master \
      input [lindex $clock_inputs 0] output $driver]]
    set pin [lindex $clock_inputs 0]
    if {[llength $stages] > 64} {
      error "clock path of [get_full_name $clock_pin] has more than 64 stages"
    }
  }
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Latency budget per level at the slow corner in ps, clk_ddr and divided
set levels {
  pin    {"Pin to the scan multiplexer output"  80 80}
  root   {"Root cell"                           40 40}
  trunk  {"Trunk to the functional clock gates" 60 70}
  gate   {"Functional clock gate"               40 40}
  branch {"Branches below the gate"             60 90}
  leaf   {"Leaf buffer and its net"             40 70}
}

# Buffers between the scan multiplexer and a divider gate delay that gate to
# match the clk_ddr tree, and they count with its root cell. A path without
# a functional gate has its buffers above the leaf in the trunk.
proc stage_levels {stages} {
  set last_buffer -1
  for {set index 0} {$index < [llength $stages]} {incr index} {
    if {[dict get [lindex $stages $index] kind] eq "buffer"} {
      set last_buffer $index
    }
  }

  set found {}
  set root  0
  set gate  0
  for {set index 0} {$index < [llength $stages]} {incr index} {
    switch [dict get [lindex $stages $index] kind] {
      port   {lappend found pin}
      mux    {lappend found pin}
      root   {lappend found root; set root 1}
      gate   {lappend found gate; set gate 1}
      flop   {lappend found leaf}
      buffer {
        if {$index == $last_buffer} {
          lappend found leaf
        } elseif {!$root} {
          lappend found root
        } elseif {!$gate} {
          lappend found trunk
        } else {
          lappend found branch
        }
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Report of one flip-flop
# ------------------------------------------------------------------------------

# Layers with less than 0.05 um, such as via landings, are left out.
proc layer_text {lengths} {
  set text {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    if {[dict get $lengths $layer] >= 0.05} {
      lappend text [format "%s %.1f" $layer [dict get $lengths $layer]]
    }
  }
  return [join $text "  "]
}

proc report_flop {clock label clock_pin} {
  global levels dbu
  set stages  [trace_clock_path $clock_pin]
  set names   [stage_levels $stages]
  set arrival [rise_arrival $clock_pin]
  set row     "%-36s %-44s %-24s %6s %6s %6s %7s %6s %7s %5s %8s  %s"

  puts ""
  puts [format "%s %s flip-flop %s, arrival %.1f ps" $clock $label [get_full_name $clock_pin] $arrival]
  puts [format $row level instance master slew wire cell arrival fanout "net um" vias straight "net um by layer"]

  set subtotal      [dict create]
  set previous      0.0
  set tree_buffers  0
  set delay_buffers 0
  set gates         0
  for {set index 0} {$index < [llength $stages]} {incr index} {
    set stage [lindex $stages $index]
    set level [lindex $names $index]
    set kind  [dict get $stage kind]

    # Delays of this stage
    if {$kind eq "port"} {
      set slew [rise_slew [dict get $stage output]]
      set wire 0.0
      set cell 0.0
      set out  [rise_arrival [dict get $stage output]]
    } else {
      set slew [rise_slew [dict get $stage input]]
      set in   [rise_arrival [dict get $stage input]]
      set wire [expr {$in - $previous}]
      set out  [expr {$kind eq "flop" ? $in : [rise_arrival [dict get $stage output]]}]
      set cell [expr {$out - $in}]
    }
    if {$wire < 0.0 || $cell < 0.0} {
      error "negative delay at [dict get $stage name]"
    }
    set spent [expr {[dict exists $subtotal $level] ? [dict get $subtotal $level] : 0.0}]
    dict set subtotal $level [expr {$spent + $wire + $cell}]
    set previous $out

    # Counts
    if {$kind eq "gate"} {
      incr gates
    } elseif {$kind eq "buffer" && $level eq "root"} {
      incr delay_buffers
    } elseif {$kind eq "buffer"} {
      incr tree_buffers
    }

    set cells [list [lindex [dict get $levels $level] 0] [dict get $stage name] [dict get $stage master] \
      [format "%.1f" $slew] \
      [expr {$kind eq "port" ? "-" : [format "%.1f" $wire]}] \
      [expr {$kind in {port flop} ? "-" : [format "%.1f" $cell]}] \
      [format "%.1f" $out]]
    if {$kind eq "flop"} {
      puts [format $row {*}$cells - - - - ""]
      continue
    }

    # Net into the next stage
    set next_pin [dict get [lindex $stages [expr {$index + 1}]] input]
    set fanout   [llength [sta::net_load_pins [$next_pin net]]]
    lassign [net_lengths [sta::sta_to_db_net [$next_pin net]]] lengths vias
    set length   [tcl::mathop::+ {*}[dict values $lengths]]
    lassign [pin_location [dict get $stage output]] x0 y0
    lassign [pin_location $next_pin] x1 y1
    set straight [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]
    puts [format $row {*}$cells $fanout [format "%.1f" $length] $vias [format "%.1f" $straight] \
      [layer_text $lengths]]
  }

  # Subtotals against the budget
  set column [expr {$clock eq "clk_ddr" ? 1 : 2}]
  set total  0
  puts ""
  puts [format "  %-36s %7s %7s %7s" level ps budget over]
  foreach {level entry} $levels {
    set budget [lindex $entry $column]
    set spent  [expr {[dict exists $subtotal $level] ? [dict get $subtotal $level] : 0.0}]
    incr total $budget
    puts [format "  %-36s %7.1f %7d %7.1f" [lindex $entry 0] $spent $budget [expr {$spent - $budget}]]
  }
  puts [format "  %-36s %7.1f %7d %7.1f" Total $arrival $total [expr {$arrival - $total}]]

  # Without a functional gate the trunk runs on to the leaf, so it is set
  # against the three budgets together.
  if {$gates == 0} {
    set spent  [dict get $subtotal trunk]
    set budget [tcl::mathop::+ {*}[lmap level {trunk gate branch} {lindex [dict get $levels $level] $column}]]
    puts [format "  %-36s %7.1f %7d %7.1f" "Trunk, no functional clock gate" $spent $budget [expr {$spent - $budget}]]
  }
  puts [format "  %d tree buffers, %d delay buffers ahead of the root cell, %d functional clock gates" \
    $tree_buffers $delay_buffers $gates]
}

# ------------------------------------------------------------------------------
# Chosen flip-flops
# ------------------------------------------------------------------------------

puts "Clock paths at the $corner corner, parasitics $source, wire lengths $length_source"
puts "Rising edge, nominal delays in ps, budgets of the slow corner. Each row gives the slew and"
puts "wire delay at the cell's input, the cell delay and the net that the cell drives."

set domains [clock_domains]
set clock_of [dict create]
set pin_of   [dict create]
dict for {clock pins} $domains {
  if {[llength $pins] == 0} {
    error "no flip-flops on $clock"
  }
  foreach pin $pins {
    dict set clock_of [get_full_name $pin] $clock
    dict set pin_of   [get_full_name $pin] $pin
  }
}

# CLOCK_PINS names flip-flop clock pins to trace instead of the latest and
# median flip-flop of each clock.
if {$chosen ne ""} {
  foreach name $chosen {
    if {![dict exists $clock_of $name]} {
      error "$name is no flip-flop clock pin of clk_ddr, clk_cpu or clk_io"
    }
    report_flop [dict get $clock_of $name] chosen [dict get $pin_of $name]
  }
  exit 0
}

foreach clock {clk_ddr clk_cpu clk_io} {
  set arrivals {}
  foreach pin [dict get $domains $clock] {
    lappend arrivals [list [rise_arrival $pin] $pin]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set median   [lindex $arrivals [expr {([llength $arrivals] - 1) / 2}] 1]
  set latest   [lindex $arrivals end 1]
  puts ""
  puts [format "%s has %d flip-flops, median %.1f ps, latest %.1f ps" $clock [llength $arrivals] \
    [rise_arrival $median] [rise_arrival $latest]]
  report_flop $clock latest $latest
  report_flop $clock median $median
}
