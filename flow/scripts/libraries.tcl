# ==============================================================================
# libraries.tcl
# Standard cell libraries of the timed flow sessions
# ==============================================================================

# The platform's sequential libraries put the condition "(ENA) + (!ENA * SE)"
# on the CLK to GCLK arcs of the clock gates. OpenSTA then passes no clock
# edge through a gate whose ENA or SE a case analysis holds at 1, so in the
# shift mode every clk_cpu and clk_io register was untimed in the flow, while
# the sign-off run times them. The sessions read run-time copies of the
# sequential libraries in FLOW_DIR/liberty with the condition taken out.
proc cell_libraries {process} {
  set source_dir $::env(PLATFORM_DIR)/lib/NLDM
  set copy_dir   $::env(FLOW_DIR)/liberty
  file mkdir $copy_dir

  set libraries {}
  foreach library [lsort [glob $source_dir/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_2*]] {
    if {[string match *_SEQ_* [file tail $library]]} {
      set copy $copy_dir/[file rootname [file tail $library]].lib
      regsub {\.lib\.lib$} $copy .lib copy
      if {![file exists $copy]} {
        write_gate_copy $library $copy
      }
      set library $copy
    }
    lappend libraries $library
  }
  return $libraries
}

proc write_gate_copy {library copy} {
  set channel [open $library rb]
  if {[string match *.gz $library]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel

  set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    error "no clock gate arc condition found in $library"
  }

  # Sessions may start side by side, so each writes its own file first
  set scratch $copy.[pid]
  set channel [open $scratch w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $scratch $copy
  puts "Clock gate arc condition removed $count times in [file tail $copy]"
}
