# ==============================================================================
# floorplan.tcl
# Core outline, macro rows, taps and pins
# ==============================================================================

source [file dirname [info script]]/names.tcl

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)

read_db $flow_dir/synth.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed at RTL freeze (specification, section Size and core):
# the frozen netlist's cells and macros at 52%, 1.2 times wider than tall,
# 679 rows high and 4,075 sites wide. A later netlist keeps this outline, and
# its utilization is reported against it.
set row_height   0.270
set site_width   0.054
set core_margin  2.160
set core_rows    679
set core_sites   4075

set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, die %.1f um2" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$die_width * $die_height}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The buffer macros form two rows across the middle, HC north and BE south.
# Each pair stands face to face across a channel that holds its multiplexers
# and registers: the west macro is mirrored (MY) so that its pins, on the
# left edge in R0, face the east one. Each register file stands east of its
# write pair, its pins facing the logic between the pairs.
set channel      14.0
set edge_gap     [expr {0.040 * $core_width}]
set middle_band  [expr {0.12 * $core_height}]
set south_share  0.55
set macro_halo   2.0

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

set sram        [[find_macro *u_hc_wbuf_lo*] getMaster]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set regfile        [[find_macro *u_hc_mask*] getMaster]
set regfile_width  [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]

# Rows, from the south core edge
set free_height [expr {$core_height - 2 * $sram_height - $middle_band}]
set be_row_y    [expr {$core_margin + $south_share * $free_height}]
set hc_row_y    [expr {$be_row_y + $sram_height + $middle_band}]

# Slots, from the west core edge
set write_lo_x [expr {$core_margin + $edge_gap}]
set write_hi_x [expr {$write_lo_x + $sram_width + $channel}]
set regfile_x  [expr {$write_hi_x + $sram_width + 2 * $macro_halo}]
set read_hi_x  [expr {$core_margin + $core_width - $edge_gap - $sram_width}]
set read_lo_x  [expr {$read_hi_x - $channel - $sram_width}]
set pair_gap   [expr {$read_lo_x - $regfile_x - $regfile_width}]
if {$pair_gap < 4 * $macro_halo + 10.0} {
  error [format "only %.1f um between the register file and the read pair" $pair_gap]
}

set regfile_lift [expr {($sram_height - $regfile_height) / 2}]

# pattern           x            y                                   orientation
set macro_plan [list \
  *u_hc_wbuf_lo*  $write_lo_x  $hc_row_y                           MY \
  *u_hc_wbuf_hi*  $write_hi_x  $hc_row_y                           R0 \
  *u_hc_mask*     $regfile_x   [expr {$hc_row_y + $regfile_lift}]  MY \
  *u_hc_rbuf_lo*  $read_lo_x   $hc_row_y                           MY \
  *u_hc_rbuf_hi*  $read_hi_x   $hc_row_y                           R0 \
  *u_be_wbuf_lo*  $write_lo_x  $be_row_y                           MY \
  *u_be_wbuf_hi*  $write_hi_x  $be_row_y                           R0 \
  *u_be_mask*     $regfile_x   [expr {$be_row_y + $regfile_lift}]  MY \
  *u_be_rob_lo*   $read_lo_x   $be_row_y                           MY \
  *u_be_rob_hi*   $read_hi_x   $be_row_y                           R0 ]

# Macro corners go on the site grid in x, and in y on a 2.16 um grid, which
# is a whole number of rows and of M4 tracks, so that every pin is on track.
set x_grid 0.054
set y_grid 2.160
foreach {pattern x y orientation} $macro_plan {
  set x [expr {round($x / $x_grid) * $x_grid}]
  set y [expr {round($y / $y_grid) * $y_grid}]
  place_macro -macro_name [[find_macro $pattern] getName] -location [list $x $y] \
    -orientation $orientation -exact
}

# ------------------------------------------------------------------------------
# Rows, taps and end caps
# ------------------------------------------------------------------------------

# The row cut around each macro is its halo, which keeps the pin channel
# along its edge free of cells.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each group takes a span of its edge, as fractions from the west or south
# corner, and its buses follow in the order listed, each bit 0 first.
# HC write data and DFI write data sit over the write pairs, the read data
# over the read pairs. The L3 bus crosses at the height of the macro rows.
# edge   from   to     ports
set pin_plan {
  north  0.020  0.490  {hc_req_valid hc_req_ready hc_req_cmd hc_req_budget hc_req_addr
                        hc_req_wmask hc_req_wdata}
  north  0.510  0.980  {hc_rsp_valid hc_rsp_cmd hc_rsp_error hc_rsp_rdata}
  west   0.030  0.470  {be_req_valid be_req_ready be_req_write be_req_addr be_req_wmask
                        be_req_wdata be_rsp_valid be_rsp_ready be_rsp_write be_rsp_error
                        be_rsp_last be_rsp_rdata}
  west   0.500  0.850  {l3_rsp_in}
  east   0.500  0.850  {l3_rsp_out}
  east   0.080  0.300  {scan_en scan_mode scan_in scan_out}
  south  0.020  0.420  {dfi_wrdata_en dfi_wrdata_mask dfi_wrdata}
  south  0.420  0.470  {dfi_init_start dfi_init_complete dfi_status_phase_error
                        dfi_cs_n_p0 dfi_act_n_p0 dfi_bg_p0 dfi_ba_p0 dfi_address_p0}
  south  0.470  0.530  {div_sync ddr_rst_n clk_ddr scan_clk cpu_rst_n io_rst_n}
  south  0.530  0.580  {dfi_cs_n_p1 dfi_act_n_p1 dfi_bg_p1 dfi_ba_p1 dfi_address_p1
                        dfi_rddata_en}
  south  0.580  0.980  {dfi_rddata_valid dfi_rddata}
}

# Ports by bus name, bits in ascending order
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  dict lappend buses $bus [list $bit $name]
}

# Pins sit on tracks, M5 on the north and south edges, M4 on the others.
proc place_pin_group {edge from to ports} {
  global buses die_width die_height
  set names {}
  foreach bus $ports {
    if {![dict exists $buses $bus]} {
      error "pin plan names $bus, which is no port"
    }
    foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
      lappend names [lindex $bit 1]
    }
    dict unset buses $bus
  }

  set depth  0.096
  set offset 0.012
  set pitch  0.048
  if {$edge in {north south}} {
    set layer  M5
    set size   [list 0.024 [expr {2 * $depth}]]
    set length $die_width
  } else {
    set layer  M4
    set size   [list [expr {2 * $depth}] 0.024]
    set length $die_height
  }
  set first  [expr {int(ceil(($from * $length - $offset) / $pitch))}]
  set last   [expr {int(floor(($to * $length - $offset) / $pitch))}]
  set tracks [expr {$last - $first + 1}]
  set count  [llength $names]
  if {$count > $tracks} {
    error "$count pins on $tracks tracks of the $edge edge"
  }

  set index 0
  foreach name $names {
    set track    [expr {$first + ($index * $tracks + $tracks / 2) / $count}]
    set position [expr {$offset + $track * $pitch}]
    switch $edge {
      north { set location [list $position [expr {$die_height - $depth}]] }
      south { set location [list $position $depth] }
      west  { set location [list $depth $position] }
      east  { set location [list [expr {$die_width - $depth}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

foreach {edge from to ports} $pin_plan {
  place_pin_group $edge $from $to $ports
}
if {[dict size $buses]} {
  error "no edge for ports [dict keys $buses]"
}

check_names [ord::get_db_block]
write_db $flow_dir/floorplan.odb
