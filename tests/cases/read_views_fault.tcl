# ==============================================================================
# read_views_fault.tcl
# Views with the abstract, GDS and slow model cut short
# ==============================================================================

set views_dir $::env(VIEWS_DIR)
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir

foreach view [glob -directory $views_dir -tails *] {
  if {$view ni {skylark_dmc.lef skylark_dmc.gds skylark_dmc_slow.lib}} {
    file link -symbolic $fault_dir/$view [file normalize $views_dir/$view]
    continue
  }
  set source [open $views_dir/$view rb]
  set target [open $fault_dir/$view wb]
  puts -nonewline $target [read $source [expr {[file size $views_dir/$view] / 2}]]
  close $source
  close $target
  puts "Cut $view to half its length"
}
