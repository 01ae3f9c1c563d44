# ==============================================================================
# names_fault.tcl
# The name check of the flow stages on a block with a net named as a buffer
# ==============================================================================

# Three inverters placed on a small block. A buffer whose name and net name
# differ before the number that insert_buffer appends, as the flow names
# them, must pass check_names, and the netlist written from it must read in
# Yosys. A buffer given one name for itself and its net is the planted
# fault: check_names must stop on it, and Yosys must refuse its netlist.

source [file dirname [info script]]/../../flow/scripts/names.tcl

set platform_dir $::env(PLATFORM_DIR)
set work_dir     $::env(FAULT_DIR)
file mkdir $work_dir

set netlist [open $work_dir/names.v w]
puts $netlist {module names (input a, output y, output z);
  wire n1;
  INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(y));
  INVx1_ASAP7_75t_L u3 (.A(n1), .Y(z));
endmodule}
close $netlist

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_verilog $work_dir/names.v
link_design names
initialize_floorplan -die_area {0 0 20 20} -core_area {1 1 19 19} -site asap7sc7p5t
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setLocation 4000 4320
  $inst setPlacementStatus PLACED
}

# The flow's names: a buffer and its net apart
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins u3/A] -location {6 5} \
  -buffer_name eco_hold_1_0_ -net_name eco_hold_net_1_0_
check_names $block
write_verilog $work_dir/names_apart.v
if {[catch {exec yosys -q -p "read_liberty -lib $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz; read_verilog $work_dir/names_apart.v" \
             >& $work_dir/names_apart_yosys.log} message]} {
  puts "FAIL names: the netlist with names apart does not read in Yosys: $message"
  exit 1
}

# The planted fault: one name for both, which Yosys refuses too
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins u2/A] -location {5 5} \
  -buffer_name eco_hold_1_1 -net_name eco_hold_1_1
if {[catch {check_names $block} message]} {
  puts "check_names stops on the planted fault: $message"
} else {
  puts "FAIL names: check_names passed a net named as its buffer"
  exit 1
}
write_verilog $work_dir/names_clash.v
if {![catch {exec yosys -q -p "read_liberty -lib $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz; read_verilog $work_dir/names_clash.v" \
              >& $work_dir/names_clash_yosys.log}]} {
  puts "FAIL names: Yosys read the netlist with a net named as its buffer"
  exit 1
}
puts "Yosys refuses the planted fault's netlist: [exec grep -m1 ERROR $work_dir/names_clash_yosys.log]"
