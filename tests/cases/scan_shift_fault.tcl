# ==============================================================================
# scan_shift_fault.tcl
# Scan database with one flip-flop out of shift
# ==============================================================================

# Writes FAULT_DB from SCAN_DB with the scan enable of the middle flip-flop of
# chain 5 tied low. The chain still traces from scan_in to scan_out, so only
# the shift simulation can find the fault.

read_db $::env(SCAN_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set members {}
set file [open $::env(CHAIN_LIST)]
set chain -1
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain == 5 && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend members $name
  }
}
close $file

set flop [$block findInst [lindex $members [expr {[llength $members] / 2}]]]
set tie  [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set low  [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "Tied SE of [$flop getName] low"

write_db $::env(FAULT_DB)
