# ==============================================================================
# check_floorplan.tcl
# Floorplan, pin, scan and layer targets of a database
# ==============================================================================

# CHECK_DB names the database to judge and SYNTH_DB the synthesized one.
# With CHECK_SCAN at 1 the chains are judged too, and must exist. Every
# finding is printed, and the run fails after the last one.

set flow_dir $::env(FLOW_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# The synthesized area comes from a database of its own.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_DB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master     [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [box [$block getCoreArea]]
set die   [box [$block getDieArea]]
set synth_area [expr {$synth_area / ($dbu * $dbu)}]

# ------------------------------------------------------------------------------
# Utilization and aspect ratio
# ------------------------------------------------------------------------------

# The synthesized cells and macros of the frozen RTL fill 52% of the core,
# which is 1.2 times wider than tall. A later netlist keeps the outline and
# may fill 50 to 54%, the tolerance of the die-area goal. Placement and repair
# may raise that to 68% at most, the limit kept for routing.
set core_width  [microns [expr {[lindex $core 2] - [lindex $core 0]}]]
set core_height [microns [expr {[lindex $core 3] - [lindex $core 1]}]]
set aspect      [expr {$core_width / $core_height}]
set start_use   [expr {$synth_area / ($core_width * $core_height)}]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPlaced]} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set placed_use [expr {$placed_area / ($core_width * $core_height)}]

set line [format "core %.2f x %.2f um, aspect %.3f, synthesized %.1f%%, placed %.1f%%" \
  $core_width $core_height $aspect [expr {100 * $start_use}] [expr {100 * $placed_use}]]
if {abs($aspect - 1.2) > 0.012} {
  fail "aspect ratio: $line"
} elseif {abs($start_use - 0.52) > 0.02} {
  fail "starting utilization: $line"
} elseif {$placed_use > 0.68} {
  fail "placed utilization: $line"
} else {
  pass "outline: $line"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each buffer pair stands face to face, the low half mirrored on the west,
# so that both pin edges face the channel between them. HC pairs form the
# north row and BE pairs the south row, both across the middle, with the BE
# write pair at the west end. Each register file is mirrored beside its
# write pair, facing the logic between the pairs.
set macro_halo 2.0
set macros     [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach role {hc_wbuf_lo hc_wbuf_hi hc_rbuf_lo hc_rbuf_hi be_wbuf_lo be_wbuf_hi
                be_rob_lo be_rob_hi hc_mask be_mask} {
    if {[string match *u_${role}* [$inst getName]]} {
      if {[dict exists $macros $role]} {
        fail "macros: more than one instance for $role"
      }
      dict set macros $role $inst
    }
  }
}
if {[dict size $macros] != 10} {
  fail "macros: found [dict size $macros] of the 10 named macros"
} else {
  set findings {}
  dict for {role inst} $macros {
    set wanted [expr {[string match *_hi $role] ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      lappend findings "$role is [$inst getOrient], not $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend findings "$role is not fixed"
    }
    set location [$inst getLocation]
    if {([lindex $location 0] - [lindex $core 0]) % round(0.054 * $dbu)
        || [lindex $location 1] % round(2.16 * $dbu)} {
      lappend findings "$role is off the placement grid"
    }
  }
  proc west  {inst} { [$inst getBBox] xMin }
  proc south {inst} { [$inst getBBox] yMin }
  foreach pair {hc_wbuf hc_rbuf be_wbuf be_rob} {
    set low  [dict get $macros ${pair}_lo]
    set high [dict get $macros ${pair}_hi]
    if {[west $low] >= [west $high] || [south $low] != [south $high]} {
      lappend findings "$pair halves are not a row pair, low half west"
    }
  }
  foreach hc {hc_wbuf_lo hc_rbuf_lo} be {be_wbuf_lo be_rob_lo} {
    if {[south [dict get $macros $hc]] <= [south [dict get $macros $be]]} {
      lappend findings "$hc is not north of $be"
    }
  }
  if {[west [dict get $macros be_wbuf_lo]] >= [west [dict get $macros be_rob_lo]]} {
    lappend findings "the BE write pair is not at the west end"
  }
  foreach class {hc be} {
    set mask   [dict get $macros ${class}_mask]
    set writer [dict get $macros ${class}_wbuf_hi]
    set gap    [microns [expr {[west $mask] - [[$writer getBBox] xMax]}]]
    if {$gap < 0 || $gap > 2 * $macro_halo + 0.1} {
      lappend findings "${class}_mask is not beside the write pair"
    }
  }
  set middle [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
  set rows_bottom [south [dict get $macros be_wbuf_lo]]
  set rows_top    [[[dict get $macros hc_wbuf_lo] getBBox] yMax]
  if {$rows_bottom > $middle || $rows_top < $middle} {
    lappend findings "the macro rows do not span the middle of the core"
  }
  if {[llength $findings]} {
    foreach finding $findings {
      fail "macro arrangement: $finding"
    }
  } else {
    pass "macro arrangement: 10 macros in two rows, pairs face to face, on grid"
  }
}

# Nothing but the macro itself lies within 2 um of a macro: no row, and no
# cell, so its pin edge stays open for routing.
set keepouts {}
foreach inst [dict values $macros] {
  set halo [expr {round($macro_halo * $dbu)}]
  set bbox [box [$inst getBBox]]
  lappend keepouts [list [$inst getName] [list [expr {[lindex $bbox 0] - $halo}] [expr {[lindex $bbox 1] - $halo}] \
                                               [expr {[lindex $bbox 2] + $halo}] [expr {[lindex $bbox 3] + $halo}]]]
}
set intruders 0
set example   ""
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [box [$row getBBox]] [lindex $keepout 1]]} {
      incr intruders
      set example "row [$row getName] in the halo of [lindex $keepout 0]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [box [$inst getBBox]] [lindex $keepout 1]]} {
      incr intruders
      set example "cell [$inst getName] in the halo of [lindex $keepout 0]"
    }
  }
}
if {$intruders} {
  fail "macro halos: $intruders intrusions, such as $example"
} else {
  pass "macro halos: no row or cell within $macro_halo um of a macro"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each interface lies on its edge, and each bus runs in bit order along it.
# pattern          edges
set pin_sides {
  hc_*             north
  be_*             west
  dfi_*            south
  l3_rsp_in*       west
  l3_rsp_out*      east
  clk_ddr          {south east}
  scan_*           {south east}
  div_sync         {south east}
  *_rst_n          {south east}
}

proc edge_of {bterm} {
  global die
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return none
  }
  set shape [box [[lindex $pins 0] getBBox]]
  if {[lindex $shape 3] >= [lindex $die 3]} { return north }
  if {[lindex $shape 1] <= [lindex $die 1]} { return south }
  if {[lindex $shape 0] <= [lindex $die 0]} { return west }
  if {[lindex $shape 2] >= [lindex $die 2]} { return east }
  return inside
}

set misplaced {}
set buses     [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge  [edge_of $bterm]
  set sides {}
  foreach {pattern edges} $pin_sides {
    if {[string match $pattern $name]} {
      set sides $edges
      break
    }
  }
  if {$edge ni $sides} {
    lappend misplaced "$name on $edge, not [join $sides { or }]"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set center [[lindex [$bterm getBPins] 0] getBBox]
    set along  [expr {$edge in {north south} ? [$center xMin] : [$center yMin]}]
    dict lappend buses $bus [list $bit $along]
  }
}
dict for {bus bits} $buses {
  set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  if {$positions ne [lsort -integer $positions]} {
    lappend misplaced "$bus is not in bit order"
  }
}
if {[llength $misplaced]} {
  fail "pins: [llength $misplaced] findings, such as [lrange $misplaced 0 2]"
} else {
  pass "pins: every port on its edge, every bus in bit order"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals use M2 to M7. M8 and M9 hold only the power mesh, fed over M9 pins.
set findings {}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend findings "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set power [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$power && $layer ne "M9" || !$power && $layer in {M8 M9}} {
        lappend findings "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[[$shape getTechLayer] getName] in {M8 M9}} {
        lappend findings "net [$net getName] has special wiring on M8 or M9"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
        lappend findings "net [$net getName] is routed on M8 or M9"
        break
      }
    }
  }
}
if {[llength $findings]} {
  fail "routing layers: [llength $findings] findings, such as [lrange $findings 0 2]"
} else {
  pass "routing layers: signals on M2 to M7, M8 and M9 for power only"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Sixteen chains, traced in the netlist from scan_in through buffers to the
# scan_out gate. Each stays in one clock domain, its lengths within a domain
# differ by at most 10%, and none ends on a reset synchronizer's first stage.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# The instances whose scan input or gate input the net reaches, through buffers
proc scan_loads {net} {
  set found   {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {$pin eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend waiting [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

if {!$::env(CHECK_SCAN)} {
  puts "NOT JUDGED scan chains: this stage comes before the scan step"
} elseif {$scan_flops == 0} {
  fail "scan chains: the database has no scan flip-flops"
} else {
  source [file dirname [info script]]/../flow/scripts/load.tcl
  read_sdc $::env(SDC_FILE)
  set domain_of [dict create]
  foreach clock {clk_ddr clk_cpu clk_io} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }

  set findings {}
  set lengths  [dict create]
  set chained  0
  for {set chain 0} {$chain < 16} {incr chain} {
    set net     [$block findNet "scan_in\[$chain\]"]
    set domains {}
    set length  0
    set last    ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend findings "chain $chain splits or breaks after [llength $loads] loads at $length"
        break
      }
      set inst [lindex $loads 0]
      if {[string match scan_out_gate_* [$inst getName]]} {
        if {[$inst getName] ne "scan_out_gate_$chain"} {
          lappend findings "chain $chain ends at [$inst getName]"
        }
        break
      }
      incr length
      set last [$inst getName]
      if {[dict exists $domain_of $last]} {
        dict set domains [dict get $domain_of $last] 1
      } else {
        lappend findings "$last has no functional clock"
      }
      set net [[$inst findITerm QN] getNet]
    }
    incr chained $length
    if {[dict size $domains] != 1} {
      lappend findings "chain $chain spans [dict keys $domains]"
    } else {
      dict lappend lengths [dict keys $domains] $length
    }
    if {[string match *reset_sync.synchronizer* $last]} {
      lappend findings "chain $chain ends on synchronizer stage $last"
    }
  }
  dict for {domain counts} $lengths {
    set longest  [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    if {$longest - $shortest > 0.1 * $longest} {
      lappend findings "$domain chains range from $shortest to $longest"
    }
  }
  if {$chained != $scan_flops} {
    lappend findings "chains hold $chained of $scan_flops scan flip-flops"
  }
  if {[llength $findings]} {
    fail "scan chains: [llength $findings] findings, such as [lrange $findings 0 2]"
  } else {
    pass "scan chains: 16 chains hold all $scan_flops scan flip-flops, lengths $lengths"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
