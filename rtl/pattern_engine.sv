// ==============================================================================
// pattern_engine.sv
// HC closed-page pattern selection and sequencing
// ==============================================================================

module pattern_engine (
  input  logic         clk_ddr,
  input  logic         ddr_rst,
  input  logic         cpu_rst_ddr,

  input  logic [15:0]  hc_window_pending,
  input  logic [15:0]  hc_window_ready,
  input  logic [15:0]  hc_window_write,
  input  logic [31:0]  hc_window_bg,
  input  logic [31:0]  hc_window_ba,
  input  logic [255:0] hc_window_row,
  input  logic [111:0] hc_window_col,
  input  logic [95:0]  hc_window_line,
  input  logic         hc_pop,
  output logic         hc_issue_valid,
  output logic [15:0]  hc_issue_mask,

  input  logic         hc_select,
  output logic         candidate_valid,
  output logic [2:0]   candidate_count,
  output logic         candidate_steady,
  output logic         candidate_write,
  output logic [15:0]  candidate_banks,
  output logic         pattern_ready,
  output logic         pattern_idle,

  input  logic [15:0]  bank_open,
  input  logic [15:0]  bank_ready,

  output logic [15:0]  pattern_banks,
  output logic         hc_row_valid,
  output logic         hc_row_precharge,
  output logic [1:0]   hc_row_bg,
  output logic [1:0]   hc_row_ba,
  output logic [15:0]  hc_row_address,
  input  logic         hc_row_grant,

  output logic         hc_col_valid,
  output logic         hc_col_write,
  output logic [1:0]   hc_col_bg,
  output logic [1:0]   hc_col_ba,
  output logic [6:0]   hc_col_address,
  output logic [5:0]   hc_col_line,
  input  logic         hc_col_grant
);

  localparam int WINDOW = 16;
  localparam int SLOTS  = 4;
  localparam int FIFO   = 8;

  // ============================================================================
  // Candidate selection
  // ============================================================================

  // Slot g holds the oldest ready request of bank group g in the head's direction,
  // from every waiting entry of the queue. The head is the oldest pending entry,
  // so it always lands in its own slot. Another entry joins only while its bank
  // is closed and free. An entry that younger ones passed can start shortly
  // before the entry 16 lines behind it, in the same bank, and that one would
  // hold the pattern's later ACTs for tRC or write recovery.

  logic [WINDOW-1:0] head_select;
  logic              head_ready;
  logic              head_write;
  logic [15:0]       column_pending;
  logic [WINDOW-1:0] bank_free;
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] group_first [2][SLOTS];
  logic [WINDOW-1:0] slot_select [SLOTS];

  always_comb begin
    head_select = '0;
    for (int k = WINDOW - 1; k >= 0; k--) begin
      if (hc_window_pending[k]) begin
        head_select    = '0;
        head_select[k] = 1'b1;
      end
    end
  end

  assign head_ready = |(head_select & hc_window_ready);
  assign head_write = |(head_select & hc_window_write);

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      bank_free[k] = bank_ready[{hc_window_bg[2*k +: 2], hc_window_ba[2*k +: 2]}]
                   & ~bank_open[{hc_window_bg[2*k +: 2], hc_window_ba[2*k +: 2]}]
                   & ~column_pending[{hc_window_bg[2*k +: 2], hc_window_ba[2*k +: 2]}];
    end
  end

  assign eligible = hc_window_ready & (bank_free | head_select);

  always_comb begin
    for (int direction = 0; direction < 2; direction++) begin
      for (int group = 0; group < SLOTS; group++) begin
        group_first[direction][group] = '0;
        for (int k = WINDOW - 1; k >= 0; k--) begin
          if (eligible[k] & (hc_window_write[k] == direction[0]) & (hc_window_bg[2*k +: 2] == group[1:0])) begin
            group_first[direction][group]    = '0;
            group_first[direction][group][k] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < SLOTS; group++) begin
      slot_select[group] = head_write ? group_first[1][group] : group_first[0][group];
    end
  end

  // Candidate fields
  logic [SLOTS-1:0]  pick_valid;
  logic [1:0]        pick_ba   [SLOTS];
  logic [15:0]       pick_row  [SLOTS];
  logic [6:0]        pick_col  [SLOTS];
  logic [5:0]        pick_line [SLOTS];
  logic [WINDOW-1:0] pick_mask;
  logic [2:0]        pick_count;

  always_comb begin
    pick_mask  = '0;
    pick_count = '0;
    for (int group = 0; group < SLOTS; group++) begin
      pick_valid[group] = |slot_select[group];
      pick_ba[group]    = '0;
      pick_row[group]   = '0;
      pick_col[group]   = '0;
      pick_line[group]  = '0;
      for (int k = 0; k < WINDOW; k++) begin
        if (slot_select[group][k]) begin
          pick_ba[group]   = pick_ba[group]   | hc_window_ba[2*k +: 2];
          pick_row[group]  = pick_row[group]  | hc_window_row[16*k +: 16];
          pick_col[group]  = pick_col[group]  | hc_window_col[7*k +: 7];
          pick_line[group] = pick_line[group] | hc_window_line[6*k +: 6];
        end
      end
      pick_mask  = pick_mask | slot_select[group];
      pick_count = pick_count + {2'd0, pick_valid[group]};
    end
  end

  // Candidate registers, shifted with the queue
  logic              load;
  logic [SLOTS-1:0]  candidate_slots;
  logic [1:0]        candidate_ba   [SLOTS];
  logic [15:0]       candidate_row  [SLOTS];
  logic [6:0]        candidate_col  [SLOTS];
  logic [5:0]        candidate_line [SLOTS];
  logic [WINDOW-1:0] candidate_mask;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      candidate_valid <= 1'b0;
      candidate_count <= '0;
      candidate_slots <= '0;
      candidate_mask  <= '0;
    end else begin
      candidate_valid <= head_ready & ~load & ~cpu_rst_ddr;
      candidate_count <= pick_count;
      candidate_slots <= pick_valid;
      candidate_mask  <= hc_pop ? pick_mask >> 1 : pick_mask;
    end
  end

  always_ff @(posedge clk_ddr) begin
    candidate_write <= head_write;
    for (int group = 0; group < SLOTS; group++) begin
      candidate_ba[group]   <= pick_ba[group];
      candidate_row[group]  <= pick_row[group];
      candidate_col[group]  <= pick_col[group];
      candidate_line[group] <= pick_line[group];
    end
  end

  // ============================================================================
  // Pattern slots
  // ============================================================================

  logic [SLOTS-1:0] activate_pending;
  logic             slot_write;
  logic [1:0]       slot_ba   [SLOTS];
  logic [15:0]      slot_row  [SLOTS];
  logic [6:0]       slot_col  [SLOTS];
  logic [5:0]       slot_line [SLOTS];
  logic [1:0]       granted_slot;
  logic             granted_activate;
  logic             activate_done;
  logic [SLOTS-1:0] pending_after;

  assign load           = hc_select & candidate_valid & ~cpu_rst_ddr & ~(|activate_pending);
  assign hc_issue_valid = load;
  assign hc_issue_mask  = candidate_mask;

  // The request granted last cycle is the one held in the shadow registers
  assign activate_done = hc_row_grant & granted_activate;

  always_comb begin
    pending_after = activate_pending;
    if (activate_done) begin
      pending_after[granted_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      activate_pending <= '0;
    end else if (load) begin
      activate_pending <= candidate_slots;
    end else begin
      activate_pending <= pending_after;
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (load) begin
      slot_write <= candidate_write;
      for (int group = 0; group < SLOTS; group++) begin
        slot_ba[group]   <= candidate_ba[group];
        slot_row[group]  <= candidate_row[group];
        slot_col[group]  <= candidate_col[group];
        slot_line[group] <= candidate_line[group];
      end
    end
  end

  // ============================================================================
  // Column queue
  // ============================================================================

  logic [17:0] fifo_entry [FIFO];
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_write;
  logic [3:0]  fifo_count;
  logic [3:0]  fifo_count_next;
  logic [17:0] push_entry;
  logic [17:0] head_entry;
  logic [17:0] next_head;
  logic        pop;

  // {write, bg, ba, col, line}
  assign push_entry      = {slot_write, granted_slot, slot_ba[granted_slot], slot_col[granted_slot], slot_line[granted_slot]};
  assign head_entry      = fifo_entry[fifo_read];
  assign pop             = hc_col_grant;
  assign fifo_count_next = fifo_count + {3'd0, activate_done} - {3'd0, pop};

  always_comb begin
    next_head = pop ? fifo_entry[fifo_read + 1'b1] : head_entry;
    if (activate_done & (fifo_count_next == 4'd1)) begin
      next_head = push_entry;
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (activate_done) begin
      fifo_entry[fifo_write] <= push_entry;
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      fifo_read      <= '0;
      fifo_write     <= '0;
      fifo_count     <= '0;
      column_pending <= '0;
    end else begin
      fifo_count <= fifo_count_next;
      if (activate_done) begin
        fifo_write <= fifo_write + 1'b1;
        column_pending[{granted_slot, slot_ba[granted_slot]}] <= 1'b1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 1'b1;
        column_pending[head_entry[16:13]] <= 1'b0;
      end
    end
  end

  // ============================================================================
  // Row requests
  // ============================================================================

  logic [SLOTS-1:0] source_pending;
  logic [1:0]       source_ba  [SLOTS];
  logic [15:0]      source_row [SLOTS];
  logic [SLOTS-1:0] source_open;
  logic [SLOTS-1:0] source_blocked;
  logic [SLOTS-1:0] precharge_need;
  logic             request_valid;
  logic             request_precharge;
  logic [1:0]       request_slot;

  always_comb begin
    source_pending = load ? candidate_slots : pending_after;
    for (int group = 0; group < SLOTS; group++) begin
      source_ba[group]      = load ? candidate_ba[group] : slot_ba[group];
      source_row[group]     = load ? candidate_row[group] : slot_row[group];
      source_open[group]    = bank_open[{group[1:0], source_ba[group]}];
      source_blocked[group] = column_pending[{group[1:0], source_ba[group]}];
    end
  end

  assign precharge_need = source_pending & source_open & ~source_blocked;

  // Banks of the loaded pattern still to be activated
  always_comb begin
    pattern_banks = '0;
    for (int group = 0; group < SLOTS; group++) begin
      if (activate_pending[group]) begin
        pattern_banks[{group[1:0], slot_ba[group]}] = 1'b1;
      end
    end
  end

  // The slots activate in bank-group order from the group after the last ACT's,
  // so a pattern that follows a write pattern in the other direction starts in
  // another bank group and meets tWTR_S rather than tWTR_L
  logic [1:0] last_group;
  logic [1:0] order_start;
  logic [1:0] rotation;

  assign rotation = load ? last_group + 2'd1 : order_start;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      last_group  <= '0;
      order_start <= '0;
    end else begin
      if (activate_done) begin
        last_group <= granted_slot;
      end
      if (load) begin
        order_start <= last_group + 2'd1;
      end
    end
  end

  // Rows that BE left open are closed first, then the slots activate in order
  always_comb begin
    request_valid     = 1'b0;
    request_precharge = 1'b0;
    request_slot      = '0;
    if (|precharge_need) begin
      request_valid     = 1'b1;
      request_precharge = 1'b1;
      for (int group = SLOTS - 1; group >= 0; group--) begin
        if (precharge_need[group]) begin
          request_slot = group[1:0];
        end
      end
    end else if (|source_pending) begin
      for (int offset = SLOTS - 1; offset >= 0; offset--) begin
        if (source_pending[rotation + offset[1:0]]) begin
          request_slot = rotation + offset[1:0];
        end
      end
      request_valid = ~source_blocked[request_slot] & ~source_open[request_slot];
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      hc_row_valid     <= 1'b0;
      hc_row_precharge <= 1'b0;
      hc_row_bg        <= '0;
      hc_row_ba        <= '0;
      hc_row_address   <= '0;
      granted_slot     <= '0;
      granted_activate <= 1'b0;
    end else begin
      hc_row_valid     <= request_valid;
      hc_row_precharge <= request_precharge;
      hc_row_bg        <= request_slot;
      hc_row_ba        <= source_ba[request_slot];
      hc_row_address   <= source_row[request_slot];
      granted_slot     <= hc_row_bg;
      granted_activate <= hc_row_valid & ~hc_row_precharge;
    end
  end

  // ============================================================================
  // Column requests and status
  // ============================================================================

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      hc_col_valid   <= 1'b0;
      hc_col_write   <= 1'b0;
      hc_col_bg      <= '0;
      hc_col_ba      <= '0;
      hc_col_address <= '0;
      hc_col_line    <= '0;
      pattern_ready  <= 1'b0;
      pattern_idle   <= 1'b1;
    end else begin
      hc_col_valid   <= (fifo_count_next != 4'd0);
      hc_col_write   <= next_head[17];
      hc_col_bg      <= next_head[16:15];
      hc_col_ba      <= next_head[14:13];
      hc_col_address <= next_head[12:6];
      hc_col_line    <= next_head[5:0];
      pattern_ready  <= ~load & ~(|pending_after) & (fifo_count_next <= 4'd4);
      pattern_idle   <= ~load & ~(|pending_after) & (fifo_count_next == 4'd0);
    end
  end

  // The last two loaded patterns are full and of the candidate's direction
  logic [1:0] loaded_full;
  logic [1:0] loaded_write;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      loaded_full  <= '0;
      loaded_write <= '0;
    end else if (load) begin
      loaded_full  <= {loaded_full[0], candidate_count == 3'd4};
      loaded_write <= {loaded_write[0], candidate_write};
    end
  end

  assign candidate_steady = (&loaded_full) & (loaded_write[0] == candidate_write) & (loaded_write[1] == candidate_write);

  always_comb begin
    candidate_banks = '0;
    for (int group = 0; group < SLOTS; group++) begin
      if (candidate_slots[group]) begin
        candidate_banks[{group[1:0], candidate_ba[group]}] = 1'b1;
      end
    end
  end

endmodule
