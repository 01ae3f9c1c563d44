// ==============================================================================
// address_decode.sv
// Line address to bank group, bank, row and column
// ==============================================================================

module address_decode (
  input  logic        clk,

  input  logic [4:0]  map_bg_pos,
  input  logic [4:0]  map_ba_pos,

  input  logic [26:0] line,
  output logic [1:0]  bg,
  output logic [1:0]  ba,
  output logic [15:0] row,
  output logic [6:0]  col
);

  // ----------------------------------------------------------------------------
  // Map settings
  // ----------------------------------------------------------------------------

  // The map is re-timed into the front end's clock as bit masks, so the
  // decode itself is a path between registers of that clock. The settings
  // change only through a configuration packet, which holds the port closed.

  logic [4:0]  bg_pos;
  logic [4:0]  ba_pos;
  logic [4:0]  low_pos;
  logic [4:0]  high_pos;
  logic [24:0] keep_low;
  logic [22:0] keep_high;

  assign low_pos  = (map_bg_pos < map_ba_pos) ? map_bg_pos : map_ba_pos;
  assign high_pos = (map_bg_pos < map_ba_pos) ? map_ba_pos : map_bg_pos;

  always_ff @(posedge clk) begin
    bg_pos <= map_bg_pos;
    ba_pos <= map_ba_pos;
    for (int j = 0; j < 25; j++) begin
      keep_low[j] <= (5'(j) < low_pos);
    end
    for (int j = 0; j < 23; j++) begin
      keep_high[j] <= (6'(j) + 6'd2 < {1'b0, high_pos});
    end
  end

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------

  logic [28:0] line_wide;
  logic [24:0] squeezed_once;
  logic [22:0] squeezed;

  assign line_wide = {2'd0, line};
  assign bg        = 2'(line >> bg_pos);
  assign ba        = 2'(line >> ba_pos);

  // The two 2-bit fields are removed, lower one first
  always_comb begin
    for (int j = 0; j < 25; j++) begin
      squeezed_once[j] = keep_low[j] ? line_wide[j] : line_wide[j + 2];
    end
    for (int j = 0; j < 23; j++) begin
      squeezed[j] = keep_high[j] ? squeezed_once[j] : squeezed_once[j + 2];
    end
  end

  assign col = squeezed[6:0];
  assign row = squeezed[22:7];

endmodule
