// ==============================================================================
// be_queue.sv
// BE request queue in age order with row-hit flags
// ==============================================================================

module be_queue #(
  parameter int DEPTH = 32
) (
  input  logic              clk_ddr,
  input  logic              ddr_rst,
  input  logic              io_rst_ddr,
  input  logic              io_edge,

  input  logic              be_hand_valid,
  input  logic              be_hand_write,
  input  logic [1:0]        be_hand_bg,
  input  logic [1:0]        be_hand_ba,
  input  logic [15:0]       be_hand_row,
  input  logic [6:0]        be_hand_col,
  input  logic [5:0]        be_hand_line,

  input  logic [15:0]       bank_open,
  input  logic [255:0]      open_row,
  input  logic              event_act,
  input  logic              event_pre,
  input  logic              event_prea,
  input  logic              event_ap,
  input  logic [3:0]        event_row_bank,
  input  logic [15:0]       event_row,
  input  logic [3:0]        event_col_bank,

  input  logic              be_remove_valid,
  input  logic [DEPTH-1:0]  be_remove_mask,

  output logic [DEPTH-1:0]  be_entry_valid,
  output logic [DEPTH-1:0]  be_entry_hit,
  output logic [DEPTH-1:0]  be_entry_open,
  output logic [DEPTH-1:0]  be_entry_write,
  output logic [2*DEPTH-1:0]  be_entry_bg,
  output logic [2*DEPTH-1:0]  be_entry_ba,
  output logic [16*DEPTH-1:0] be_entry_row,
  output logic [7*DEPTH-1:0]  be_entry_col,
  output logic [6*DEPTH-1:0]  be_entry_line,

  output logic [5:0]        be_q_freed,
  output logic              be_drop_valid,
  output logic [63:0]       be_drop_wlines,
  output logic [63:0]       be_drop_rlines
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // ============================================================================
  // Entry storage
  // ============================================================================

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       hit;
  logic [DEPTH-1:0]       open;
  logic [DEPTH-1:0]       write;
  logic [1:0]             bg   [DEPTH];
  logic [1:0]             ba   [DEPTH];
  logic [15:0]            row  [DEPTH];
  logic [6:0]             col  [DEPTH];
  logic [5:0]             line [DEPTH];
  logic [COUNT_WIDTH-1:0] count;

  // ============================================================================
  // Row state updates
  // ============================================================================

  logic [DEPTH-1:0] hit_update;
  logic [DEPTH-1:0] open_update;

  // Events describe the command issued last cycle, already in the open-row table
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hit_update[i]  = hit[i];
      open_update[i] = open[i];
      if (event_act & (event_row_bank == {bg[i], ba[i]})) begin
        open_update[i] = 1'b1;
        hit_update[i]  = (event_row == row[i]);
      end
      if (event_pre & (event_row_bank == {bg[i], ba[i]})) begin
        open_update[i] = 1'b0;
        hit_update[i]  = 1'b0;
      end
      if (event_ap & (event_col_bank == {bg[i], ba[i]})) begin
        open_update[i] = 1'b0;
        hit_update[i]  = 1'b0;
      end
      if (event_prea) begin
        open_update[i] = 1'b0;
        hit_update[i]  = 1'b0;
      end
    end
  end

  // ============================================================================
  // Enqueue, removal and drop
  // ============================================================================

  logic                   capture;
  logic                   drop;
  logic                   io_rst_previous;
  logic [COUNT_WIDTH-1:0] tail;
  logic [3:0]             hand_bank;
  logic                   hand_open;
  logic                   hand_hit;
  logic [COUNT_WIDTH-1:0] drop_left;
  logic                   draining;
  logic                   drop_pop;
  logic                   shift_valid;
  logic [DEPTH-1:0]       shift_mask;

  assign capture   = io_edge & be_hand_valid;
  assign hand_bank = {be_hand_bg, be_hand_ba};
  assign hand_open = bank_open[hand_bank];
  assign hand_hit  = hand_open & (open_row[16*hand_bank +: 16] == be_hand_row);

  // An io reset drops every entry queued at that time. The drop waits one cycle for
  // the removal of a command granted as the reset arrives. The dropped entries then
  // leave from the head, one per cycle, while the scheduler sees none of the queue.
  assign drop        = io_rst_ddr & io_rst_previous & ~draining & (count != '0);
  assign draining    = (drop_left != '0);
  assign drop_pop    = draining & valid[0];
  assign shift_valid = drop_pop | be_remove_valid;
  assign shift_mask  = drop_pop ? '1 : be_remove_mask;
  assign tail        = shift_valid ? count - 1'b1 : count;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      io_rst_previous <= 1'b0;
      drop_left       <= '0;
    end else begin
      io_rst_previous <= io_rst_ddr;
      if (drop) begin
        drop_left <= be_remove_valid ? count - 1'b1 : count;
      end else if (drop_pop) begin
        drop_left <= drop_left - 1'b1;
      end
    end
  end

  // Control state
  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      valid <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (shift_valid & shift_mask[i]) begin
          if (i < DEPTH - 1) begin
            valid[i] <= valid[i+1];
          end else begin
            valid[i] <= 1'b0;
          end
        end

        if (capture & (tail == COUNT_WIDTH'(i))) begin
          valid[i] <= 1'b1;
        end
      end

      count <= tail + {{(COUNT_WIDTH-1){1'b0}}, capture};
    end
  end

  // Entry contents and row flags, not reset because valid qualifies every use
  always_ff @(posedge clk_ddr) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (shift_valid & shift_mask[i]) begin
        if (i < DEPTH - 1) begin
          hit[i]   <= hit_update[i+1];
          open[i]  <= open_update[i+1];
          write[i] <= write[i+1];
          bg[i]    <= bg[i+1];
          ba[i]    <= ba[i+1];
          row[i]   <= row[i+1];
          col[i]   <= col[i+1];
          line[i]  <= line[i+1];
        end
      end else begin
        hit[i]  <= hit_update[i];
        open[i] <= open_update[i];
      end

      if (capture & (tail == COUNT_WIDTH'(i))) begin
        hit[i]   <= hand_hit;
        open[i]  <= hand_open;
        write[i] <= be_hand_write;
        bg[i]    <= be_hand_bg;
        ba[i]    <= be_hand_ba;
        row[i]   <= be_hand_row;
        col[i]   <= be_hand_col;
        line[i]  <= be_hand_line;
      end
    end
  end

  // ============================================================================
  // Released entries
  // ============================================================================

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      be_q_freed     <= '0;
      be_drop_valid  <= 1'b0;
      be_drop_wlines <= '0;
      be_drop_rlines <= '0;
    end else begin
      be_q_freed     <= be_q_freed + {5'd0, shift_valid};
      be_drop_valid  <= drop_pop;
      be_drop_wlines <= (drop_pop & write[0]) ? 64'd1 << line[0] : 64'd0;
      be_drop_rlines <= (drop_pop & ~write[0]) ? 64'd1 << line[0] : 64'd0;
    end
  end

  // ============================================================================
  // Entry outputs
  // ============================================================================

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      be_entry_bg[2*i +: 2]     = bg[i];
      be_entry_ba[2*i +: 2]     = ba[i];
      be_entry_row[16*i +: 16]  = row[i];
      be_entry_col[7*i +: 7]    = col[i];
      be_entry_line[6*i +: 6]   = line[i];
    end
  end

  assign be_entry_valid = draining ? '0 : valid;
  assign be_entry_hit   = hit;
  assign be_entry_open  = open;
  assign be_entry_write = write;

endmodule
