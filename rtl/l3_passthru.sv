// ==============================================================================
// l3_passthru.sv
// L3 response bus pipeline, two stages
// ==============================================================================

module l3_passthru (
  input  logic         clk_cpu,
  input  logic [543:0] l3_rsp_in,
  output logic [543:0] l3_rsp_out
);

  logic [543:0] west_stage;

  // No reset, so a word in flight survives a clk_cpu reset
  always_ff @(posedge clk_cpu) begin
    west_stage <= l3_rsp_in;
    l3_rsp_out <= west_stage;
  end

endmodule
