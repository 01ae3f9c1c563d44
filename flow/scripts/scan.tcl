# ==============================================================================
# scan.tcl
# Scan flip-flops and chains stitched by location
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/names.tcl

read_db $flow_dir/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Functional clocks decide the domains, since scan_mode is held low by the
# functional constraints and every register sees exactly one clock.
set domains {clk_ddr clk_cpu clk_io}
set domain_of [dict create]
foreach clock $domains {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------

# No flow command replaces flops on ASAP7, so each DFFHQN is rebuilt as the
# SDFH of the same drive and threshold, under the same name and nets. The
# asynchronous first two stages of each reset synchronizer have no scan twin
# and stay out of the chains.
set scan_enable [$block findNet scan_en]
set scan_flops  [dict create]
set kept        {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQNx1_ASAP7_75t_} $master]} {
    if {![string match {*reset_sync.synchronizer*} $name]} {
      error "asynchronous flip-flop $name is outside a reset synchronizer"
    }
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive threshold]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "register $name is a $master, which has no scan twin here"
    }
    continue
  }
  if {![dict exists $domain_of $name]} {
    error "flip-flop $name has no functional clock"
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  dict set scan_flops $name [dict get $domain_of $name]
}
# Four reset synchronizers of two asynchronous stages each
if {[llength $kept] != 8} {
  error "found [llength $kept] asynchronous synchronizer stages, not 8"
}
global_connect
puts "Replaced [dict size $scan_flops] flip-flops by scan flip-flops, kept [llength $kept]"

# ------------------------------------------------------------------------------
# Placement for the stitching
# ------------------------------------------------------------------------------

# A quick placement without timing; the placement stage starts again.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.2

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The 16 chains are shared out over the domains in proportion to their
# flip-flops (largest remainder, at least one each).
set chain_count 16
set flop_total  [dict size $scan_flops]
set chains_of   [dict create]
set assigned    0
set remainders  {}
foreach clock $domains {
  set members [dict keys [dict filter $scan_flops value $clock]]
  set quota   [expr {double($chain_count) * [llength $members] / $flop_total}]
  set chains  [expr {max(1, int($quota))}]
  dict set chains_of $clock $chains
  incr assigned $chains
  lappend remainders [list $clock [expr {$quota - int($quota)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $chain_count} {
    break
  }
  dict incr chains_of [lindex $entry 0]
  incr assigned
}
if {$assigned != $chain_count} {
  error "could not share $chain_count chains over the domains: $chains_of"
}

# Within a domain the flip-flops are cut into vertical stripes of equal count,
# one a chain, and each stripe is walked as a snake over bands 5 um tall.
# The placement stage stitches them again in the same way on its locations.
source [file dirname [info script]]/chains.tcl
set chain_index 0
set chain_list  {}
foreach clock $domains {
  set members [dict keys [dict filter $scan_flops value $clock]]
  foreach order [chain_stripes $members [dict get $chains_of $clock]] {
    # scan_out is gated by scan_en, so it stays low in functional operation.
    set port_net [$block findNet "scan_out\[$chain_index\]"]
    set drivers  [lmap iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain_index"]
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $port_net
    connect_chain [$block findNet "scan_in\[$chain_index\]"] $order $gate

    lappend chain_list $chain_index $clock $order
    puts [format "Chain %2d  %-8s %5d flip-flops" $chain_index $clock [llength $order]]
    incr chain_index
  }
}
write_chain_list $flow_dir/scan_chains.txt $chain_list
global_connect

check_names [ord::get_db_block]
write_db $flow_dir/scan.odb
