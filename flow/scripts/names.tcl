# ==============================================================================
# names.tcl
# Net and instance names of a database written for the netlist
# ==============================================================================

# A net that carries the name of an instance gives a Verilog netlist with a
# wire and a cell of one name, which Yosys refuses, and a parasitics file
# whose name resolves to the cell, so that its net reads unloaded.
# insert_buffer appends the same number to its -buffer_name and its
# -net_name, so the two must differ before the number. The stage stops on
# the first database that breaks this.
proc check_names {block} {
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set clashes {}
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes] > 0} {
    error "[llength $clashes] nets carry the name of an instance: [lrange $clashes 0 9]"
  }
  puts "Names: [dict size $instances] instances and [llength [$block getNets]] nets, no net named as an instance"
}
