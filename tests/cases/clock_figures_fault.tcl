# ==============================================================================
# clock_figures_fault.tcl
# Database with delay cells ahead of one flip-flop
# ==============================================================================

# Four HB4xp67 delay cells are put between the clock net and the clock pin
# of the dfi_init_start flip-flop (clk_ddr), which adds over 100 ps to its
# arrival at either corner.

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set found [lmap inst [$block getInsts] {
  if {![string match {*dfi_init_start$_*} [$inst getName]]} continue
  set inst
}]
if {[llength $found] != 1} {
  error "expected one dfi_init_start flip-flop, found [llength $found]"
}
set flop [lindex $found 0]
set clock_pin [$flop findITerm CLK]
set net       [$clock_pin getNet]
lassign [$flop getLocation] x y

$clock_pin disconnect
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] clock_fault_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_fault_net_$stage]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
global_connect
puts "Delayed the clock of [$flop getName] by four delay cells"

write_db $::env(FAULT_DB)
