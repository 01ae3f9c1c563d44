// ==============================================================================
// slack_monitor.sv
// HC slack, burst credit and class selection
// ==============================================================================

module slack_monitor (
  input  logic        clk_ddr,
  input  logic        ddr_rst,

  input  logic [9:0]  w_service,
  input  logic [3:0]  credit_period,
  input  logic [5:0]  guard_window,

  output logic [15:0] now,

  input  logic        hc_head_valid,
  input  logic [15:0] hc_head_deadline,
  input  logic        hc_pending,

  input  logic        candidate_valid,
  input  logic [2:0]  candidate_count,
  input  logic        candidate_steady,
  input  logic        pattern_ready,
  input  logic        hc_issue_valid,

  input  logic        be_eligible,
  input  logic        be_waiting,
  input  logic        be_activated,
  input  logic        be_column,
  input  logic        hc_column,
  input  logic        refresh_pending,

  output logic        hc_select,
  output logic        be_guard,
  output logic [7:0]  credit_wait,
  output logic        be_turn,
  input  logic        be_turn_hold
);

  localparam logic [3:0] CREDIT_LIMIT = 4'd8;
  localparam logic [3:0] PATTERN      = 4'd4;
  localparam logic [7:0] TURN_WAIT    = 8'd128;
  localparam int         RATE_WINDOW  = 164;

  // ============================================================================
  // Time and slack
  // ============================================================================

  logic [15:0] threshold;
  logic        head_settled;
  logic        urgent;

  // threshold is now + W + 1, so a negative difference means deadline - now <= W
  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      now          <= '0;
      threshold    <= '0;
      head_settled <= 1'b0;
    end else begin
      now          <= now + 1'b1;
      threshold    <= now + {6'd0, w_service} + 16'd2;
      head_settled <= hc_head_valid;
    end
  end

  // The deadline register lags the head by one cycle, so a new head waits one cycle
  assign urgent = hc_head_valid & head_settled & ($signed(hc_head_deadline - threshold) < 0);

  // ============================================================================
  // Burst credit
  // ============================================================================

  logic [3:0] credit;
  logic [3:0] credit_timer;
  logic       credit_tick;
  logic [4:0] credit_sum;
  logic [4:0] credit_charge;

  assign credit_tick   = (credit_timer + 1'b1 >= credit_period);
  assign credit_charge = hc_issue_valid ? {2'd0, candidate_count} : 5'd0;
  assign credit_sum    = {1'b0, credit} + {4'd0, credit_tick};

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      credit       <= '0;
      credit_timer <= '0;
    end else begin
      credit_timer <= credit_tick ? 4'd0 : credit_timer + 1'b1;
      if (credit_sum <= credit_charge) begin
        credit <= '0;
      end else if (credit_sum - credit_charge >= {1'b0, CREDIT_LIMIT}) begin
        credit <= CREDIT_LIMIT;
      end else begin
        credit <= 4'(credit_sum - credit_charge);
      end
    end
  end

  // ============================================================================
  // Guard window
  // ============================================================================

  logic [2:0] credit_missing;
  logic [7:0] missing_cycles;
  logic [7:0] due_cycles;

  // Cycles until the credit covers a full pattern
  assign credit_missing = (credit >= PATTERN) ? 3'd0 : 3'(PATTERN - credit);

  always_comb begin
    case (credit_missing)
      3'd1:    missing_cycles = {4'd0, credit_period};
      3'd2:    missing_cycles = {3'd0, credit_period, 1'b0};
      3'd3:    missing_cycles = {3'd0, credit_period, 1'b0} + {4'd0, credit_period};
      3'd4:    missing_cycles = {2'd0, credit_period, 2'b0};
      default: missing_cycles = 8'd0;
    endcase
  end

  assign due_cycles = (missing_cycles > {4'd0, credit_timer}) ? missing_cycles - {4'd0, credit_timer} : 8'd0;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      be_guard <= 1'b0;
    end else begin
      be_guard <= hc_pending & (due_cycles <= {2'd0, guard_window});
    end
  end

  // Cycles until the credit covers the candidate, a cycle late
  logic [2:0] candidate_missing;
  logic [7:0] candidate_cycles;

  assign candidate_missing = ({1'b0, credit} >= {2'd0, candidate_count}) ? 3'd0 : 3'({1'b0, candidate_count} - {1'b0, credit});

  always_comb begin
    case (candidate_missing)
      3'd1:    candidate_cycles = {4'd0, credit_period};
      3'd2:    candidate_cycles = {3'd0, credit_period, 1'b0};
      3'd3:    candidate_cycles = {3'd0, credit_period, 1'b0} + {4'd0, credit_period};
      3'd4:    candidate_cycles = {2'd0, credit_period, 2'b0};
      default: candidate_cycles = 8'd0;
    endcase
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      credit_wait <= '0;
    end else if (candidate_cycles > {4'd0, credit_timer} + 8'd1) begin
      credit_wait <= candidate_cycles - {4'd0, credit_timer} - 8'd1;
    end else begin
      credit_wait <= '0;
    end
  end

  // ============================================================================
  // BE turn
  // ============================================================================

  // After TURN_WAIT cycles in which waiting BE requests got no column command, BE
  // may open one row while HC waits for credit (section 4.3 of the specification)
  logic [7:0] be_wait;
  logic       be_armed;
  logic       credit_waited;
  logic       waiting;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      be_wait  <= '0;
      be_armed <= 1'b0;
    end else if (be_activated | be_column | ~be_waiting | ~hc_pending) begin
      be_wait  <= '0;
      be_armed <= 1'b0;
    end else if (be_wait == TURN_WAIT) begin
      be_armed <= 1'b1;
    end else begin
      be_wait <= be_wait + 1'b1;
    end
  end

  // Turns come only while HC has issued 32 bursts in the last 164 cycles, near its
  // full credit rate, so that a turn never falls where turnarounds have used the
  // margin of the 16-burst distance
  logic [RATE_WINDOW-1:0] burst_history;
  logic [7:0]             burst_count;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      burst_history <= '0;
      burst_count   <= '0;
    end else begin
      burst_history <= {burst_history[RATE_WINDOW-2:0], hc_column};
      burst_count   <= burst_count + {7'd0, hc_column} - {7'd0, burst_history[RATE_WINDOW-1]};
    end
  end

  // Turns come only between full patterns of one direction
  assign be_turn = be_armed & credit_waited & ~be_activated & (burst_count >= 8'd32)
                   & (candidate_count == 3'd4) & candidate_steady;

  // ============================================================================
  // Class selection
  // ============================================================================

  logic credit_start;
  logic idle_start;
  logic start;

  // The candidate is as full as the waiting entries allow, so it starts on credit alone.
  // A pattern waits while the ACT of a BE turn is presented.
  assign credit_start = candidate_valid & ({1'b0, credit} >= {2'd0, candidate_count});
  assign idle_start   = ~be_eligible & ~be_armed;
  assign waiting      = pattern_ready & ~hc_select & ~refresh_pending & hc_head_valid;
  assign start        = waiting & (urgent | ((credit_start | idle_start) & ~be_turn_hold));

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      credit_waited <= 1'b0;
    end else if (start) begin
      credit_waited <= 1'b0;
    end else begin
      credit_waited <= credit_waited | (waiting & candidate_valid & ~credit_start);
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      hc_select <= 1'b0;
    end else begin
      hc_select <= start;
    end
  end

endmodule
