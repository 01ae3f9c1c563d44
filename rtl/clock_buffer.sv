// ==============================================================================
// clock_buffer.sv
// Matched-delay clock root buffer
// ==============================================================================

module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  // At the light load of a tree root this buffer is within a few picoseconds
  // of the divider gate cell. A gate cell with its enable tied high would
  // match better, but OpenSTA then passes no rising edge through it.
  BUFx2_ASAP7_75t_L u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
