// ==============================================================================
// hc_queue.sv
// HC request queue with deadline tracking
// ==============================================================================

module hc_queue (
  input  logic         clk_ddr,
  input  logic         ddr_rst,
  input  logic         cpu_rst_ddr,
  input  logic         cpu_edge,

  input  logic         hc_hand_valid,
  input  logic [1:0]   hc_hand_cmd,
  input  logic [1:0]   hc_hand_bg,
  input  logic [1:0]   hc_hand_ba,
  input  logic [15:0]  hc_hand_row,
  input  logic [6:0]   hc_hand_col,
  input  logic [1:0]   hc_hand_budget,
  input  logic [15:0]  hc_hand_stamp,
  input  logic [5:0]   hc_hand_line,
  input  logic [5:0]   hc_hand_cfg_index,
  input  logic [15:0]  hc_hand_cfg_value,

  input  logic [15:0]  budget0,
  input  logic [15:0]  budget1,
  input  logic [15:0]  budget2,
  input  logic [15:0]  budget3,
  input  logic [6:0]   hc_step,

  input  logic         pattern_idle,
  input  logic         hc_issue_valid,
  input  logic [15:0]  hc_issue_mask,

  output logic [15:0]  hc_window_pending,
  output logic [15:0]  hc_window_ready,
  output logic [15:0]  hc_window_write,
  output logic [31:0]  hc_window_bg,
  output logic [31:0]  hc_window_ba,
  output logic [255:0] hc_window_row,
  output logic [111:0] hc_window_col,
  output logic [95:0]  hc_window_line,
  output logic         hc_pop,

  output logic         hc_head_valid,
  output logic [15:0]  hc_head_deadline,
  output logic         hc_pending,
  output logic [15:0]  hc_bank_mask,

  output logic         cfg_write,
  output logic [5:0]   cfg_index,
  output logic [15:0]  cfg_value,

  output logic [4:0]   hc_q_freed,
  output logic         hc_drop_valid,
  output logic [63:0]  hc_drop_wlines,
  output logic [63:0]  hc_drop_rlines
);

  localparam int DEPTH  = 16;
  localparam int WINDOW = 8;

  // ============================================================================
  // Entry storage
  // ============================================================================

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] write;
  logic [DEPTH-1:0] config_entry;
  logic [DEPTH-1:0] doomed;
  logic [1:0]       bg    [DEPTH];
  logic [1:0]       ba    [DEPTH];
  logic [15:0]      row   [DEPTH];
  logic [6:0]       col   [DEPTH];
  logic [5:0]       line  [DEPTH];
  logic [15:0]      key   [DEPTH];
  logic [DEPTH-1:0] same_line [DEPTH];
  logic [4:0]       count;
  logic [4:0]       count_next;

  logic [DEPTH-1:0] pending;

  assign pending = valid & ~issued;
  assign hc_pop  = valid[0] & issued[0];

  // ============================================================================
  // Enqueue
  // ============================================================================

  logic             capture;
  logic             capture_request;
  logic [3:0]       tail;
  logic [3:0]       tail_shifted;
  logic [DEPTH-1:0] line_match;
  logic [DEPTH-1:0] line_match_shifted;
  logic [15:0]      base_total;

  assign capture         = cpu_edge & hc_hand_valid;
  assign capture_request = capture & ~hc_hand_cmd[1];
  assign tail            = count[3:0];
  assign tail_shifted    = hc_pop ? tail - 1'b1 : tail;
  assign count_next      = count + {4'd0, capture} - {4'd0, hc_pop};

  // Older entries to the same line, found once at enqueue
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      line_match[i] = valid[i] & ~config_entry[i] & capture_request & (bg[i] == hc_hand_bg) & (ba[i] == hc_hand_ba) & (row[i] == hc_hand_row) & (col[i] == hc_hand_col);
    end
  end

  assign line_match_shifted = hc_pop ? line_match >> 1 : line_match;

  // Deadline pipeline: budget added one cycle after capture, older entries lowered one cycle later
  logic        stage_valid;
  logic [1:0]  stage_budget;
  logic [15:0] stage_stamp;
  logic [15:0] stage_base;
  logic [3:0]  stage_position;
  logic [15:0] stage_budget_value;
  logic [15:0] stage_deadline;
  logic [15:0] stage_key;
  logic        lower_valid;
  logic [15:0] lower_key;

  always_comb begin
    case (stage_budget)
      2'd0:    stage_budget_value = budget0;
      2'd1:    stage_budget_value = budget1;
      2'd2:    stage_budget_value = budget2;
      default: stage_budget_value = budget3;
    endcase
  end

  assign stage_deadline = stage_stamp + stage_budget_value;
  assign stage_key      = stage_stamp + stage_budget_value - stage_base;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      stage_valid    <= 1'b0;
      stage_budget   <= '0;
      stage_stamp    <= '0;
      stage_base     <= '0;
      stage_position <= '0;
      lower_valid    <= 1'b0;
      lower_key      <= '0;
      base_total     <= '0;
    end else begin
      stage_valid <= capture;
      if (capture) begin
        stage_budget   <= hc_hand_budget;
        stage_stamp    <= hc_hand_stamp;
        stage_base     <= base_total;
        stage_position <= tail_shifted;
        base_total     <= base_total + {9'd0, hc_step};
      end
      lower_valid <= stage_valid;
      if (stage_valid) begin
        lower_key <= stage_key;
      end
    end
  end

  // ============================================================================
  // Configuration packet
  // ============================================================================

  logic [5:0]  held_index;
  logic [15:0] held_value;
  logic [6:0]  idle_cycles;
  logic        apply_config;

  // Applied once every earlier HC command is on the DFI and the longest read latency
  // has passed since, so that no read of the old settings is still returning.
  assign apply_config = pending[0] & config_entry[0] & idle_cycles[6] & ~cpu_rst_ddr;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      idle_cycles <= '0;
    end else if (~pattern_idle) begin
      idle_cycles <= '0;
    end else if (~idle_cycles[6]) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      held_index <= '0;
      held_value <= '0;
      cfg_write  <= 1'b0;
      cfg_index  <= '0;
      cfg_value  <= '0;
    end else begin
      if (capture & hc_hand_cmd[1]) begin
        held_index <= hc_hand_cfg_index;
        held_value <= hc_hand_cfg_value;
      end
      cfg_write <= apply_config;
      if (apply_config) begin
        cfg_index <= held_index;
        cfg_value <= held_value;
      end
    end
  end

  // ============================================================================
  // Entry update and shift
  // ============================================================================

  logic [DEPTH-1:0] drop;
  logic [DEPTH-1:0] start;
  logic [DEPTH-1:0] issued_update;
  logic [15:0]      key_update [DEPTH];

  assign drop = cpu_rst_ddr ? pending : '0;

  always_comb begin
    start = '0;
    if (hc_issue_valid) begin
      start = hc_issue_mask;
    end
    start[0] = start[0] | apply_config;
  end

  // Lowering to the newest deadline, compared with wrap-around
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      key_update[i] = key[i];
      if (lower_valid & ($signed(lower_key - key[i]) < 0)) begin
        key_update[i] = lower_key;
      end
      if (stage_valid & (stage_position == 4'(i))) begin
        key_update[i] = stage_key;
      end
    end
  end

  assign issued_update = issued | start | drop;

  // Control state
  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      valid        <= '0;
      issued       <= '0;
      doomed       <= '0;
      config_entry <= '0;
      count        <= '0;
    end else begin
      count <= count_next;

      for (int i = 0; i < DEPTH; i++) begin
        if (hc_pop) begin
          if (i < DEPTH - 1) begin
            valid[i]        <= valid[i+1];
            issued[i]       <= issued_update[i+1];
            doomed[i]       <= doomed[i+1] | drop[i+1];
            config_entry[i] <= config_entry[i+1];
          end else begin
            valid[i]  <= 1'b0;
            issued[i] <= 1'b0;
            doomed[i] <= 1'b0;
          end
        end else begin
          issued[i] <= issued_update[i];
          doomed[i] <= doomed[i] | drop[i];
        end

        if (capture & (tail_shifted == 4'(i))) begin
          valid[i]        <= 1'b1;
          issued[i]       <= 1'b0;
          doomed[i]       <= 1'b0;
          config_entry[i] <= hc_hand_cmd[1];
        end
      end
    end
  end

  // Entry contents, not reset because valid qualifies every use
  always_ff @(posedge clk_ddr) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (hc_pop) begin
        if (i < DEPTH - 1) begin
          write[i]     <= write[i+1];
          bg[i]        <= bg[i+1];
          ba[i]        <= ba[i+1];
          row[i]       <= row[i+1];
          col[i]       <= col[i+1];
          line[i]      <= line[i+1];
          key[i]       <= key_update[i+1];
          same_line[i] <= same_line[i+1] >> 1;
        end
      end else begin
        key[i] <= key_update[i];
      end

      if (capture & (tail_shifted == 4'(i))) begin
        write[i]     <= hc_hand_cmd[0] & ~hc_hand_cmd[1];
        bg[i]        <= hc_hand_bg;
        ba[i]        <= hc_hand_ba;
        row[i]       <= hc_hand_row;
        col[i]       <= hc_hand_col;
        line[i]      <= hc_hand_line;
        same_line[i] <= line_match_shifted;
      end
    end
  end

  // ============================================================================
  // Window toward the pattern engine
  // ============================================================================

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      hc_window_pending[k]       = pending[k];
      hc_window_ready[k]         = pending[k] & ~config_entry[k] & ~(|(same_line[k] & pending));
      hc_window_write[k]         = write[k];
      hc_window_bg[2*k +: 2]     = bg[k];
      hc_window_ba[2*k +: 2]     = ba[k];
      hc_window_row[16*k +: 16]  = row[k];
      hc_window_col[7*k +: 7]    = col[k];
      hc_window_line[6*k +: 6]   = line[k];
    end
  end

  // ============================================================================
  // Head deadline and occupancy
  // ============================================================================

  logic        head_index;
  logic [15:0] head_effective;
  logic [15:0] head_base;
  logic [15:0] second_base;

  // Entries in the queue were taken one hc_step apart, so their bases follow from the
  // head's. The step only changes while the queue holds nothing but the packet that
  // sets it, and the bases restart from base_total whenever the queue empties.
  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      head_base   <= '0;
      second_base <= '0;
    end else if (count_next == '0) begin
      head_base   <= base_total;
      second_base <= base_total + {9'd0, hc_step};
    end else if (hc_pop) begin
      head_base   <= second_base;
      second_base <= second_base + {9'd0, hc_step};
    end
  end
  logic [4:0]  pending_requests;

  assign head_index    = ~pending[0];
  assign hc_head_valid = pending[0] ? ~config_entry[0] : (pending[1] & ~config_entry[1]);

  // The newest entry carries no key yet in its first cycle, and nothing younger lowers it
  always_comb begin
    head_effective = head_index ? key[1] + second_base : key[0] + head_base;
    if (stage_valid & (stage_position == {3'd0, head_index})) begin
      head_effective = stage_deadline;
    end
  end

  always_comb begin
    pending_requests = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pending_requests = pending_requests + {4'd0, pending[i] & ~config_entry[i]};
    end
  end

  // Banks of the oldest eight waiting requests. Issued entries that have not reached
  // the head yet are skipped, so the mask already holds the entries that move into the
  // pattern window as those leave.
  logic [15:0] window_banks;

  always_comb begin
    logic [4:0] older;
    window_banks = '0;
    older        = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (pending[k] & ~config_entry[k] & (older < 5'(WINDOW))) begin
        window_banks[{bg[k], ba[k]}] = 1'b1;
      end
      older = older + {4'd0, pending[k] & ~config_entry[k]};
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      hc_head_deadline <= '0;
      hc_pending       <= 1'b0;
      hc_bank_mask     <= '0;
      hc_q_freed       <= '0;
    end else begin
      hc_head_deadline <= head_effective;
      hc_bank_mask     <= window_banks;
      hc_pending       <= (pending_requests != 5'd0);
      hc_q_freed       <= hc_q_freed + {4'd0, hc_pop};
    end
  end

  // ============================================================================
  // Drop on cpu reset
  // ============================================================================

  // Dropped entries leave from the head like started ones, and their lines are
  // reported one per cycle as they leave.
  logic drop_leaving;

  assign drop_leaving = hc_pop & doomed[0] & ~config_entry[0];

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      hc_drop_valid  <= 1'b0;
      hc_drop_wlines <= '0;
      hc_drop_rlines <= '0;
    end else begin
      hc_drop_valid  <= drop_leaving;
      hc_drop_wlines <= (drop_leaving & write[0]) ? 64'd1 << line[0] : 64'd0;
      hc_drop_rlines <= (drop_leaving & ~write[0]) ? 64'd1 << line[0] : 64'd0;
    end
  end

endmodule
