# ==============================================================================
# read_views.tcl
# Read-back of the abstract, a netlist, SDC and SPEF
# ==============================================================================

# READ_NETLIST names the netlist to link. With WRAPPER set, a top module that
# holds one skylark_dmc is written there for the timing model read-back.

set platform_dir $::env(PLATFORM_DIR)
set views_dir    $::env(VIEWS_DIR)
set design       skylark_dmc
set failures     0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $views_dir/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro $design"
  exit 1
}
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
puts [format "lef: %s, class %s, %.3f by %.3f um" $design [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[$master getType] ne "BLOCK"} {
  fail "lef: class [$master getType], not BLOCK"
}

# Signal pins on the boundary, on M4 or M5
set signal_pins {}
set off_edge    {}
set power_layers [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        dict set power_layers $name [$shape getTechLayer] 1
      }
    }
    continue
  }
  lappend signal_pins $name
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set on_edge [expr {[$shape xMin] == 0 || [$shape yMin] == 0
                         || [$shape xMax] == $width || [$shape yMax] == $height}]
      if {!$on_edge || $layer ni {M4 M5}} {
        lappend off_edge "$name on $layer"
      }
    }
  }
}
puts "lef: [llength $signal_pins] signal pins"
if {[llength $off_edge]} {
  fail "lef: [llength $off_edge] pin shapes off the edge or off M4 and M5, such as [lrange $off_edge 0 2]"
}

# Supply pins on M8 and M9
foreach net_name {VDD VSS} {
  set layers {}
  if {[dict exists $power_layers $net_name]} {
    set layers [lsort [lmap layer [dict keys [dict get $power_layers $net_name]] {$layer getName}]]
  }
  puts "lef: $net_name on $layers"
  if {$layers ne {M8 M9}} {
    fail "lef: $net_name pins on {$layers}, not M8 and M9"
  }
}

# Obstructions cover M1 to M7 whole and only the space between straps above
set covered {}
set above   {}
foreach shape [$master getObstructions] {
  set layer [[$shape getTechLayer] getName]
  if {[$shape xMin] == 0 && [$shape yMin] == 0 && [$shape xMax] == $width && [$shape yMax] == $height} {
    lappend covered $layer
  } elseif {$layer in {M8 M9}} {
    lappend above $layer
  }
}
set covered [lsort -unique $covered]
puts "lef: whole block obstructed on $covered, [llength $above] obstructions on M8 and M9"
if {$covered ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "lef: whole block obstructed on {$covered}, not M1 to M7"
}
if {[lsort -unique $above] ne {M8 M9}} {
  fail "lef: no obstructions between the straps on M8 and M9"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

suppress_message STA 1212
foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*]] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_verilog $::env(READ_NETLIST)
link_design $design
set block [ord::get_db_block]

set instances [llength [$block getInsts]]
set no_liberty 0
foreach inst [$block getInsts] {
  if {[get_lib_cells -quiet */[[$inst getMaster] getName]] eq ""} {
    incr no_liberty
  }
}
puts "netlist: [file tail $::env(READ_NETLIST)], $instances instances, $no_liberty without a Liberty cell"
if {$instances == 0} {
  fail "netlist: no instances"
}

# Every signal port of the netlist is a pin of the abstract, and back. The
# supply ports of the physical netlist read as signals, so they are known by
# the abstract's supply pin names.
set supplies [dict keys $power_layers]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $supplies} {
    lappend ports [$bterm getName]
  }
}
set only_netlist [lmap name $ports {expr {$name in $signal_pins ? [continue] : $name}}]
set only_lef     [lmap name $signal_pins {expr {$name in $ports ? [continue] : $name}}]
puts "netlist: [llength $ports] signal ports"
if {[llength $only_netlist] || [llength $only_lef]} {
  fail "netlist: ports [lrange $only_netlist 0 2] not in the abstract, pins [lrange $only_lef 0 2] not in the netlist"
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# READ_SDC and READ_SPEF list the files to read on the linked netlist. Each
# SDC must define its mode's clocks.
set mode_clocks {func {clk_cpu clk_ddr clk_io} shift scan_clk}
foreach sdc_file [expr {[info exists ::env(READ_SDC)] ? $::env(READ_SDC) : {}}] {
  read_sdc $sdc_file
  set mode [lindex [split [file rootname [file tail $sdc_file]] _] end]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  puts "sdc: [file tail $sdc_file], clocks $clocks"
  foreach clock [dict get $mode_clocks $mode] {
    if {$clock ni $clocks} {
      fail "sdc: [file tail $sdc_file] defines no clock $clock"
    }
  }
}

foreach spef_file [expr {[info exists ::env(READ_SPEF)] ? $::env(READ_SPEF) : {}}] {
  read_spef $spef_file
  puts "spef: [file tail $spef_file] read"
}

# ------------------------------------------------------------------------------
# Wrapper for the timing models
# ------------------------------------------------------------------------------

if {[info exists ::env(WRAPPER)]} {
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $supplies} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $direction $bit]
    } else {
      dict set buses $name [list [list $direction]]
    }
  }
  set declarations {}
  set connections  {}
  dict for {name bits} $buses {
    set direction [lindex $bits 0 0]
    if {[llength [lindex $bits 0]] == 2} {
      set indices [lsort -integer [lmap bit $bits {lindex $bit 1}]]
      lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend connections "    .$name\($name\)"
  }
  set target [open $::env(WRAPPER) w]
  puts $target "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  puts $target [join $declarations \n]
  puts $target "  $design u_$design (\n[join $connections ,\n]\n  );"
  puts $target "endmodule"
  close $target
}

if {$failures} {
  puts "read_views: $failures failures"
  exit 1
}
puts "read_views: abstract and netlist read"
