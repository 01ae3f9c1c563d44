// ==============================================================================
// activity_window.sv
// SAIF of the workload backlog phases
// ==============================================================================

`timescale 1ns / 1ps

module activity_window (
  input  bit recording
);

  string saif_file = "activity.saif";

  // The dump opens when the HC recording begins and the run stops when it
  // ends, after the figure is printed, so that the drain and the final checks
  // add no idle time to the activity.
  initial begin
    void'($value$plusargs("saif=%s", saif_file));
    wait (recording);
    $display("ACTIVITY from %0.3f ns", $realtime);
    $dumpfile(saif_file);
    $dumpvars(0, skylark_dmc_tb.dut);
    wait (!recording);
    #0.001;
    $display("ACTIVITY to %0.3f ns", $realtime);
    $dumpflush;
    $finish;
  end

endmodule

bind hc_throughput activity_window u_activity_window (.recording(recording));
