// ==============================================================================
// cycle_timer.sv
// Down counter with registered ready flag
// ==============================================================================

module cycle_timer #(
  parameter int WIDTH = 7
) (
  input  logic             clk_ddr,
  input  logic             rst,
  input  logic             load,
  input  logic [WIDTH-1:0] cycles,
  output logic             ready,
  output logic             ready_soon
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] decremented;
  logic [WIDTH-1:0] target;
  logic [WIDTH-1:0] loaded;
  logic             loaded_zero;

  // Remaining cycles after this one
  assign decremented = (count == '0) ? '0 : count - 1'b1;
  assign target      = (cycles == '0) ? '0 : cycles - 1'b1;

  // A new constraint never shortens a running one
  assign loaded      = (target > decremented) ? target : decremented;
  assign loaded_zero = (loaded == '0);

  always_ff @(posedge clk_ddr) begin
    if (rst) begin
      count      <= '0;
      ready      <= 1'b1;
      ready_soon <= 1'b1;
    end else if (load) begin
      count      <= loaded;
      ready      <= loaded_zero;
      ready_soon <= (loaded <= WIDTH'(8));
    end else begin
      count      <= decremented;
      ready      <= (decremented == '0);
      ready_soon <= (decremented <= WIDTH'(8));
    end
  end

endmodule
