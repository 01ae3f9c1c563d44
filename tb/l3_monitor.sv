// ==============================================================================
// l3_monitor.sv
// L3 response bus driver and latency check
// ==============================================================================

`timescale 1ns / 1ps

module l3_monitor
  import skylark_tb_pkg::*;
(
  input  logic         clk_ddr,
  output logic [543:0] rsp_in,
  input  logic [543:0] rsp_out
);

  bit [543:0] sent [2];
  int         edges_known = 0;
  bit [543:0] previous_out = '0;
  longint     words_checked = 0;

  initial begin
    rsp_in = '0;
    sent[0] = '0;
    sent[1] = '0;
  end

  always @(posedge clk_ddr) begin
    #(period_ns * 0.25);

    // output moves only on clk_cpu edges, through every reset
    if (edges_known >= 3 && !cpu_edge_now && rsp_out !== previous_out) begin
      fail("L1 L4 l3_rsp_out changed between clk_cpu edges");
    end
    previous_out = rsp_out;

    // each word appears exactly two clk_cpu edges after it was sampled
    if (cpu_phase_next) begin
      if (edges_known >= 3) begin
        if (rsp_out !== sent[0]) begin
          fail("L1 L4 l3_rsp_out is not l3_rsp_in two clk_cpu edges later");
        end
        words_checked++;
      end
      else begin
        edges_known++;
      end
      sent[0] = sent[1];
      sent[1] = random_l3_word();
      rsp_in = sent[1];
    end
  end

endmodule
