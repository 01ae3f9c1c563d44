# ==============================================================================
# vt_share.tcl
# Share of SLVT instances in a database
# ==============================================================================

read_db $::env(VT_DB)
set block [ord::get_db_block]

# Taps, fillers and decaps carry no logic and are not counted. Macros count
# as instances of no threshold.
set counts [dict create LVT 0 SLVT 0 RVT 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[regexp {_ASAP7_75t_L$} $name]} {
    dict incr counts LVT
  } elseif {[regexp {_ASAP7_75t_SL$} $name]} {
    dict incr counts SLVT
  } elseif {[regexp {_ASAP7_75t_R$} $name]} {
    dict incr counts RVT
  } else {
    error "cell [$inst getName] of master $name has no known threshold"
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "no instances in $::env(VT_DB)"
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set limit 28.0

puts [format "%-9s %9s %7s" threshold instances share]
dict for {flavour count} $counts {
  puts [format "%-9s %9d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-9s %9d" total $total]
puts ""

if {$share > $limit} {
  puts [format "PENDING slvt_share  %.2f%% of %d instances are SLVT, limit %.0f%%" $share $total $limit]
  puts [format "FAIL vt_share: SLVT %.2f%%, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "PASS vt_share: SLVT %.2f%%, limit %.0f%%" $share $limit]
