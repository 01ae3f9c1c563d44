// ==============================================================================
// reset_sync.sv
// Reset synchronizer with re-timed output stages
// ==============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  input  logic hold,
  output logic rst_next,
  output logic rst
);

  logic       async_reset_n;
  logic [1:0] synchronizer;
  logic [1:0] retimed;

  assign async_reset_n = reset_n | scan_mode;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      synchronizer <= 2'b11;
    end else begin
      synchronizer <= {synchronizer[0], 1'b0};
    end
  end

  // Assertion re-timed to the clock
  always_ff @(posedge clk) begin
    retimed[0] <= synchronizer[1] | hold;
    retimed[1] <= retimed[0];
  end

  assign rst_next = retimed[0];
  assign rst      = retimed[1];

endmodule
