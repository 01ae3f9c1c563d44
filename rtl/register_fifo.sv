// ==============================================================================
// register_fifo.sv
// Small first-in first-out queue in flip-flops
// ==============================================================================

module register_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,

  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS:0]   kept;
  logic [WIDTH-1:0]        second;

  assign second_pointer = read_pointer + POINTER_BITS'(1);
  assign second         = entries[second_pointer];
  assign kept           = count - (POINTER_BITS + 1)'(pop);

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer  <= pop ? second_pointer : read_pointer;
      count         <= kept + (POINTER_BITS + 1)'(push);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // The oldest entry is held in its own register, so no read multiplexer
  // stands between the queue and its users. The second entry is selected
  // from the pointer alone, leaving pop a single 2:1 choice.
  always_ff @(posedge clk) begin
    if (pop) begin
      head <= (count == (POINTER_BITS + 1)'(1)) ? push_data : second;
    end else if (count == '0) begin
      head <= push_data;
    end
  end

endmodule
