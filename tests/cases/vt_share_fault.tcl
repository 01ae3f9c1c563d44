# ==============================================================================
# vt_share_fault.tcl
# Database with a third of its cells in SLVT
# ==============================================================================

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set index   0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]
      || [$inst isDoNotTouch]} {
    continue
  }
  if {[incr index] % 3 != 0} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "Moved $swapped cells to SLVT"
write_db $::env(FAULT_DB)
