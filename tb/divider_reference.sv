// ==============================================================================
// divider_reference.sv
// Reference clock divider and phase status check
// ==============================================================================

`timescale 1ns / 1ps

module divider_reference
  import skylark_tb_pkg::*;
(
  input  logic clk_ddr,
  input  logic div_sync,
  input  logic phase_error
);

  longint status_set_cycle = FOREVER;
  bit     status_reported = 0;
  int     count_before = 0;
  bit     gates_open = 0;
  longint joint_release_edge = FOREVER;

  always @(posedge clk_ddr) begin
    #(period_ns * 0.1);
    cycle++;

    // ddr reset bookkeeping
    if (ddr_reset_low) begin
      ddr_reset_last_low_cycle = cycle;
      status_set_cycle = FOREVER;
      status_reported = 0;
    end

    // The wait for a first pulse begins while all three resets are low. It
    // ends only with a pulse from the fifth clk_ddr edge after the first of
    // them is released, because the joint reset passes a synchronizer.
    if (ddr_reset_low && cpu_reset_low && io_reset_low) begin
      sync_waiting = 1;
      joint_release_edge = FOREVER;
    end
    else if (sync_waiting && joint_release_edge == FOREVER) begin
      joint_release_edge = cycle;
    end

    // divided edges at this clk_ddr edge
    count_before = divider_count;
    gates_open = cycle >= divider_closed_until;
    cpu_edge_now = divider_known && gates_open && count_before[0];
    io_edge_now = divider_known && gates_open && count_before == 3;
    if (cpu_edge_now) begin
      last_cpu_edge_cycle = cycle;
      cpu_edge_count++;
    end
    if (io_edge_now) begin
      last_io_edge_cycle = cycle;
      io_edge_count++;
    end

    // The pulse sampled at this edge sets the count to 0. Out of phase, or
    // while the divider waits for its first pulse, both gates stay shut until
    // the new phase next gives a clk_io edge. Only an out-of-phase pulse
    // outside the wait sets the status.
    if (div_sync) begin
      if (sync_waiting || count_before != 3) begin
        divider_closed_until = cycle + 4;
        if (!sync_waiting && !ddr_reset_low && status_set_cycle == FOREVER) begin
          status_set_cycle = cycle;
          status_reported = 0;
        end
      end
      if (sync_waiting && cycle >= joint_release_edge + 4) begin
        sync_waiting = 0;
        sync_end_cycle = cycle;
      end
      divider_count = 0;
      divider_known = 1;
    end
    else begin
      divider_count = (count_before + 1) % 4;
    end
    cpu_phase_next = divider_known && cycle + 1 >= divider_closed_until && divider_count[0];
    io_phase_next = divider_known && cycle + 1 >= divider_closed_until && divider_count == 3;

    // sticky phase error status, each fault reported once
    if (ddr_checks_enabled && !status_reported) begin
      if (ddr_reset_low) begin
        if (cycle >= ddr_reset_assert_cycle + 6 && phase_error !== 1'b0) begin
          fail("L1 dfi_status_phase_error not cleared by ddr reset");
          status_reported = 1;
        end
      end
      else if (cycle >= ddr_reset_release_cycle + 6) begin
        if (cycle < status_set_cycle && phase_error !== 1'b0) begin
          fail("L1 dfi_status_phase_error set with no out-of-phase div_sync");
          status_reported = 1;
        end
        if (cycle >= status_set_cycle + 4 && phase_error !== 1'b1) begin
          fail($sformatf("L1 dfi_status_phase_error not set after the out-of-phase div_sync at %0d", status_set_cycle));
          status_reported = 1;
        end
      end
    end
  end

endmodule
