# ==============================================================================
# read_models.tcl
# Read-back of one timing model in OpenSTA
# ==============================================================================

# MODEL_LIB is linked under the wrapper module in WRAPPER. Each port of the
# model is timed from a zero delay on its clock pin's edge, so the worst
# figure of each interface is the model's own arc value at a 2.3 fF load.
# The figures go to FIGURES, one line an interface.

set model_lib $::env(MODEL_LIB)
set mode      $::env(MODEL_MODE)
set failures  0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_liberty $model_lib
set cells [get_lib_cells -quiet */skylark_dmc]
if {[llength $cells] != 1} {
  puts "FAIL model: [file tail $model_lib] holds no cell skylark_dmc"
  exit 1
}
read_verilog $::env(WRAPPER)
link_design skylark_dmc_wrapper
puts "model: [file tail $model_lib], [llength [get_pins u_skylark_dmc/*]] pins linked"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Interfaces and their ports
if {$mode eq "func"} {
  set clock  clk_ddr
  set period 1250
  set interfaces {
    hc       hc_*
    be       be_*
    l3_rsp   l3_rsp_*
    dfi      dfi_*
    div_sync div_sync
  }
} else {
  set clock  scan_clk
  set period 10000
  set interfaces {
    scan     {scan_in* scan_out*}
  }
}

create_clock -name $clock -period $period [get_ports $clock]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports $clock]]
set_input_delay  0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]
set_load 2.3 [all_outputs]

# The clock is propagated, as on the routed chip. With an ideal clock the
# timer takes the model's registers to be clocked at the edge itself and
# moves every check by the model's clock tree delay.
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Worst slack and number of endpoints of the paths from or to ports
proc worst {direction ports delay} {
  set paths [find_timing_paths -$direction $ports -path_delay $delay \
               -group_path_count 100000 -endpoint_path_count 1]
  set slacks [lmap path $paths {get_property $path slack}]
  if {![llength $slacks]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$slacks] [llength $paths]]
}

set target [open $::env(FIGURES) w]
foreach {interface patterns} $interfaces {
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set setup -
  set hold  -
  set clock_to_output -
  if {[llength $inputs]} {
    lassign [worst from $inputs max] slack count
    if {$slack eq ""} {
      fail "model: $interface inputs have no setup arc"
    } else {
      set setup [expr {$period - $slack}]
      puts [format "%-8s setup arcs on %4d of %4d inputs" $interface $count [llength $inputs]]
    }
    lassign [worst from $inputs min] slack count
    if {$slack eq ""} {
      fail "model: $interface inputs have no hold arc"
    } else {
      set hold [expr {-$slack}]
    }
  }
  if {[llength $outputs]} {
    lassign [worst to $outputs max] slack count
    if {$slack eq ""} {
      fail "model: $interface outputs have no clock-to-output arc"
    } else {
      set clock_to_output [expr {$period - $slack}]
      puts [format "%-8s output arcs on %4d of %4d outputs" $interface $count [llength $outputs]]
    }
  }
  puts $target [list $interface $setup $hold $clock_to_output]
  puts [format "%-8s setup %8s  hold %8s  clock to output %8s ps" $interface \
    [expr {$setup eq "-" ? "-" : [format %.1f $setup]}] \
    [expr {$hold eq "-" ? "-" : [format %.1f $hold]}] \
    [expr {$clock_to_output eq "-" ? "-" : [format %.1f $clock_to_output]}]]
}
close $target

if {$failures} {
  puts "read_models: $failures failures"
  exit 1
}
puts "read_models: [file tail $model_lib] read"
