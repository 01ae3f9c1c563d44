# ==============================================================================
# port_slew_fault.tcl
# Database with one output port buffer far from its pin
# ==============================================================================

# The buffer of hc_req_ready, whose pin is on the north edge, is moved
# straight across the core to its south edge, about 180 um from the pin, so
# that it drives the port over the whole height of the block. The flow fixes
# port buffers, so it is freed first.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bterm [$block findBTerm hc_req_ready]
if {$bterm eq "NULL"} {
  error "no output port hc_req_ready"
}
set buffer [[[$bterm getNet] getFirstOutput] getInst]
if {![string match BUF* [[$buffer getMaster] getName]]} {
  error "hc_req_ready is driven by [[$buffer getMaster] getName], not by a buffer"
}

set core [$block getCoreArea]
set pin  [$bterm getBBox]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
set y [$core yMin]
$buffer setPlacementStatus PLACED
$buffer setLocation $x $y
puts [format "Moved %s, the buffer of hc_req_ready, to %.1f %.1f um" \
  [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

write_db $::env(FAULT_DB)
