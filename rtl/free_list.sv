// ==============================================================================
// free_list.sv
// Buffer line free list with offered lines
// ==============================================================================

module free_list (
  input  logic        clk,
  input  logic        rst,

  input  logic        allocate,
  input  logic        release_valid,
  input  logic [5:0]  release_line,
  input  logic        drop_valid,
  input  logic [63:0] drop_lines,
  input  logic        done_valid,
  input  logic [5:0]  done_line,
  input  logic        orphan,

  output logic [5:0]  next0,
  output logic [5:0]  next1,
  output logic [2:0]  next_count,
  output logic [63:0] done
);

  localparam int OFFER_DEPTH = 4;

  // ----------------------------------------------------------------------------
  // Line state
  // ----------------------------------------------------------------------------

  logic [63:0] free_lines;
  logic [63:0] held;
  logic [63:0] orphaned;
  logic [63:0] allocated_onehot;
  logic [63:0] released;
  logic [63:0] completed_onehot;
  logic [63:0] returned_onehot;

  logic [5:0]  offer [OFFER_DEPTH];
  logic [2:0]  offer_count;

  logic        candidate_valid;
  logic [5:0]  candidate_line;
  logic        search_phase;
  logic        push;
  logic [63:0] push_onehot;

  assign allocated_onehot = allocate ? (64'd1 << offer[0]) : 64'd0;
  assign completed_onehot = done_valid ? (64'd1 << done_line) : 64'd0;
  assign returned_onehot  = release_valid ? (64'd1 << release_line) : 64'd0;

  // Lines leaving the held set this cycle
  always_comb begin
    released = returned_onehot | (orphaned & done);
    if (drop_valid) begin
      released = released | drop_lines;
    end
    released = released & held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= (held | allocated_onehot) & ~released;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
    end else begin
      done <= (done | completed_onehot) & held & ~released;
    end
  end

  // A reset of the owning domain leaves every held line without an owner.
  // Such a line returns to the pool once its column command has completed.
  always_ff @(posedge clk) begin
    if (rst) begin
      orphaned <= '0;
    end else if (orphan) begin
      orphaned <= held & ~released;
    end else begin
      orphaned <= orphaned & ~released;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_lines <= '1;
    end else begin
      free_lines <= (free_lines & ~push_onehot) | released;
    end
  end

  // ----------------------------------------------------------------------------
  // Free line search
  // ----------------------------------------------------------------------------

  // The search runs in every other cycle and its result is registered, so the
  // 64-bit find-first never shares a cycle with the offer and pool updates.
  // Lines only join the pool while a candidate waits, so it stays free.

  logic [7:0]  group_any;
  logic [2:0]  group_first [8];
  logic [2:0]  first_group;
  logic [5:0]  first_line;

  function automatic logic [2:0] lowest_set (input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |free_lines[8*g +: 8];
      group_first[g] = lowest_set(free_lines[8*g +: 8]);
    end
  end

  assign first_group = lowest_set(group_any);
  assign first_line  = {first_group, group_first[first_group]};

  always_ff @(posedge clk) begin
    if (rst) begin
      search_phase <= 1'b0;
    end else begin
      search_phase <= !search_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else if (!search_phase) begin
      candidate_valid <= |group_any;
    end else begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!search_phase) begin
      candidate_line <= first_line;
    end
  end

  // ----------------------------------------------------------------------------
  // Offered lines
  // ----------------------------------------------------------------------------

  logic [2:0] kept_count;

  assign push        = candidate_valid && ((offer_count < 3'(OFFER_DEPTH)) || allocate);
  assign push_onehot = push ? (64'd1 << candidate_line) : 64'd0;
  assign kept_count  = offer_count - {2'b00, allocate};

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_count <= '0;
    end else begin
      offer_count <= kept_count + {2'b00, push};
    end
  end

  // Shift register: the oldest offered line always sits in entry 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < OFFER_DEPTH; i++) begin
      if (push && (kept_count == 3'(i))) begin
        offer[i] <= candidate_line;
      end else if (allocate && (i < OFFER_DEPTH - 1)) begin
        offer[i] <= offer[i + 1];
      end
    end
  end

  assign next0      = offer[0];
  assign next1      = offer[1];
  assign next_count = offer_count;

endmodule
