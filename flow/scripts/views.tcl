# ==============================================================================
# views.tcl
# Hand-off views of the final layout at one corner and mode
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set views_dir    $::env(VIEWS_DIR)
set corner       $::env(VIEW_CORNER)
set mode         $::env(VIEW_MODE)
file mkdir $views_dir

source [file dirname [info script]]/libraries.tcl

# Only this corner's libraries are read. With both loaded, the timing model
# of the fast corner takes the slow corner's clock-to-output delays.
set process [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach library [cell_libraries ${process}] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db $flow_dir/final.odb
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Rectangles of box not covered by rects, as vertical slabs
proc uncovered {box rects} {
  lassign $box left bottom right top
  set edges [list $left $right]
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -real -unique $edges]
  set open {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      if {[lindex $rect 0] <= $x0 && [lindex $rect 2] >= $x1} {
        lappend spans [list [lindex $rect 1] [lindex $rect 3]]
      }
    }
    set y $bottom
    foreach span [lsort -real -index 0 $spans] {
      if {[lindex $span 0] > $y} {
        lappend open [list $x0 $y $x1 [lindex $span 0]]
      }
      set y [expr {max($y, [lindex $span 1])}]
    }
    if {$y < $top} {
      lappend open [list $x0 $y $x1 $top]
    }
  }
  return $open
}

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  # Power straps on M8 and M9, by net
  set straps [dict create M8 {} M9 {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {M8 M9}} {
          continue
        }
        set rect [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
          expr {double($value) / $dbu}
        }]
        dict lappend straps $layer $rect
        dict lappend straps $net_name,$layer $rect
      }
    }
  }

  # write_abstract_lef covers every occupied layer with one rectangle, M8 and
  # M9 too, which hides the power pins under an obstruction. The abstract is
  # rewritten so that M1 to M7 stay covered, the M8 straps join the M9 pins,
  # and on M8 and M9 only the space between the straps is blocked, since the
  # chip may route no signal over the block there.
  set die [lmap value [list {*}[[$block getDieArea] ll] {*}[[$block getDieArea] ur]] {
    expr {double($value) / $dbu}
  }]
  set source [open $views_dir/$design.lef]
  set lines  [split [read $source] \n]
  close $source

  set target [open $views_dir/$design.lef w]
  set in_obs 0
  set keep   1
  foreach line $lines {
    if {[regexp {^  END (VDD|VSS)$} $line -> net_name]} {
      puts $target "    PORT\n      LAYER M8 ;"
      foreach rect [dict get $straps $net_name,M8] {
        puts $target [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
      puts $target "    END"
    }
    if {$line eq "  OBS"} {
      set in_obs 1
    } elseif {$in_obs && $line eq "  END"} {
      foreach layer {M8 M9} {
        puts $target "    LAYER $layer ;"
        foreach rect [uncovered $die [dict get $straps $layer]] {
          puts $target [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
      }
      set in_obs 0
      set keep   1
    } elseif {$in_obs && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
      set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $target

  # ----------------------------------------------------------------------------
  # Netlists
  # ----------------------------------------------------------------------------

  # The logical netlist leaves out fill, tap and end cells. The physical one
  # keeps every instance and its supply pins, as layout comparison needs.
  set physical_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_physical.v

  # ----------------------------------------------------------------------------
  # Constraints
  # ----------------------------------------------------------------------------

  # Both modes are handed over as written, since they take their port budgets
  # from the block's own mean clock arrival.
  file copy -force $::env(SDC_FILE)       $views_dir/${design}_func.sdc
  file copy -force $::env(SHIFT_SDC_FILE) $views_dir/${design}_shift.sdc
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners hand over the
# extraction that finish wrote from the same database.
if {$mode eq "func"} {
  exec cp $flow_dir/final.spef $views_dir/${design}_$corner.spef
}
read_spef $flow_dir/final.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# Each mode gets a library of its own, because a Liberty cell cannot hold the
# case analysis of scan_mode and scan_en that separates the two. The model is
# written without the input driving cell, which write_timing_model would add
# to every arc.
set sdc_file  [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set model_sdc $flow_dir/model_$mode.sdc
set source [open $sdc_file]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $model_sdc

# write_timing_model drops every arc whose clock is defined on an inner pin,
# so with clk_cpu and clk_io declared the HC, BE and L3 pins get no arcs at
# all. Without them clk_ddr is propagated through the divider gates to the
# same registers with the same latency, and the arcs land on clk_ddr at the
# edge that starts each divided period.
if {$mode eq "func"} {
  delete_generated_clock [get_clocks {clk_cpu clk_io}]
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set library [dict get [list func ${design}_$corner shift ${design}_shift_$corner] $mode]
write_timing_model -library_name $library -cell_name $design $views_dir/$library.lib
