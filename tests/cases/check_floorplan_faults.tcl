# ==============================================================================
# check_floorplan_faults.tcl
# Placed database with floorplan faults planted
# ==============================================================================

# Writes FAULT_DB from CHECK_DB with four faults that the floorplan check
# must report: a buffer macro turned to R0, an HC pin moved to the west
# edge, a cell placed in a macro halo, and scan chain 3 cut after its tenth
# flip-flop.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macro orientation
foreach inst [$block getInsts] {
  if {[string match *u_hc_wbuf_lo* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set macro $inst
  }
}
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# Pin side
place_pin -pin_name hc_req_valid -layer M4 -location {0.096 100.012} -pin_size {0.192 0.024}

# Cell in a halo, 1 um east of the macro's pin edge
set cell [lindex [lmap inst [$block getInsts] {
  if {![string match INVx1* [[$inst getMaster] getName]]} continue
  set inst
}] 0]
set edge [[$macro getBBox] xMax]
$cell setLocation [expr {$edge + $dbu}] [[$macro getBBox] yMin]

# Scan chain cut
set chain {}
set file [open $::env(FLOW_DIR)/scan_chains_place.txt]
set in_chain 0
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> index]} {
    set in_chain [expr {$index == 3}]
  } elseif {$in_chain} {
    lappend chain [string trim $line]
  }
}
close $file
[[$block findInst [lindex $chain 10]] findITerm SI] disconnect

write_db $::env(FAULT_DB)
