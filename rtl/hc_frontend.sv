// ==============================================================================
// hc_frontend.sv
// HC port, request handoff and in-order responses
// ==============================================================================

module hc_frontend (
  input  logic         clk_cpu,
  input  logic         cpu_rst,
  input  logic         cpu_rst_next,
  input  logic         ddr_rst,
  input  logic         ddr_rst_cpu,
  input  logic         scan_en,

  // HC port
  input  logic         hc_req_valid,
  output logic         hc_req_ready,
  input  logic [1:0]   hc_req_cmd,
  input  logic [26:0]  hc_req_addr,
  input  logic [1:0]   hc_req_budget,
  input  logic [511:0] hc_req_wdata,
  input  logic [63:0]  hc_req_wmask,
  output logic         hc_rsp_valid,
  output logic [1:0]   hc_rsp_cmd,
  output logic         hc_rsp_error,
  output logic [511:0] hc_rsp_rdata,

  // Status and settings, clk_ddr registers
  input  logic         service_ready,
  input  logic [4:0]   map_bg_pos,
  input  logic [4:0]   map_ba_pos,
  input  logic [15:0]  now,
  input  logic         cfg_done_toggle,
  input  logic [4:0]   hc_q_freed,

  // Handoff to hc_queue
  output logic         hc_hand_valid,
  output logic [1:0]   hc_hand_cmd,
  output logic [1:0]   hc_hand_bg,
  output logic [1:0]   hc_hand_ba,
  output logic [15:0]  hc_hand_row,
  output logic [6:0]   hc_hand_col,
  output logic [1:0]   hc_hand_budget,
  output logic [15:0]  hc_hand_stamp,
  output logic [5:0]   hc_hand_line,
  output logic [5:0]   hc_hand_cfg_index,
  output logic [15:0]  hc_hand_cfg_value,

  // Buffers
  input  logic [5:0]   hc_wbuf_next0,
  input  logic [5:0]   hc_wbuf_next1,
  input  logic [2:0]   hc_wbuf_next_count,
  input  logic [5:0]   hc_rbuf_next0,
  input  logic [5:0]   hc_rbuf_next1,
  input  logic [2:0]   hc_rbuf_next_count,
  output logic [5:0]   hc_head_line,
  output logic         hc_head_write,
  input  logic         hc_head_done,
  output logic         hc_fill_valid,
  output logic [5:0]   hc_fill_line,
  output logic [511:0] hc_fill_data,
  output logic [63:0]  hc_fill_mask,
  output logic         hc_fetch_valid,
  output logic [5:0]   hc_fetch_line,
  input  logic [511:0] hc_fetch_data,
  output logic         hc_release_valid,
  output logic         hc_release_write,
  output logic [5:0]   hc_release_line
);

  localparam int QUEUE_DEPTH    = 16;
  localparam int RESPONSE_DEPTH = 32;

  localparam logic [1:0] CMD_READ     = 2'd0;
  localparam logic [1:0] CMD_WRITE    = 2'd1;
  localparam logic [1:0] CMD_CONFIG   = 2'd2;
  localparam logic [1:0] CMD_RESERVED = 2'd3;

  logic accept;
  logic cfg_wait;

  // ============================================================================
  // Request side
  // ============================================================================

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------

  logic         port_clk;
  logic         port_valid;
  logic         port_error;
  logic [1:0]   port_cmd;
  logic [26:0]  port_addr;
  logic [1:0]   port_budget;
  logic [511:0] port_wdata;
  logic [63:0]  port_wmask;
  logic [15:0]  port_stamp;
  logic [5:0]   port_wline;
  logic [5:0]   port_rline;
  logic [5:0]   port_line;
  logic         port_takes_wline;
  logic         port_takes_rline;

  assign accept = hc_req_valid && hc_req_ready;

  // Offered lines leave the free list only at the handoff, so a request
  // taken while the port register still holds one uses the second line
  assign port_takes_wline = port_valid && !port_error && (port_cmd == CMD_WRITE);
  assign port_takes_rline = port_valid && !port_error && (port_cmd == CMD_READ);
  assign port_line        = (port_cmd == CMD_WRITE) ? port_wline : port_rline;

  clock_gate u_port_gate (
    .clk         (clk_cpu),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_cmd    <= hc_req_cmd;
    port_addr   <= hc_req_addr;
    port_budget <= hc_req_budget;
    port_wdata  <= hc_req_wdata;
    port_wmask  <= hc_req_wmask;
    port_stamp  <= now;
    port_wline  <= port_takes_wline ? hc_wbuf_next1 : hc_wbuf_next0;
    port_rline  <= port_takes_rline ? hc_rbuf_next1 : hc_rbuf_next0;
  end

  // A request taken while a ddr reset is under way is answered with an
  // error, since the lines it was offered no longer exist
  always_ff @(posedge clk_cpu) begin
    if (cpu_rst) begin
      port_valid <= 1'b0;
      port_error <= 1'b0;
    end else begin
      port_valid <= accept;
      port_error <= ddr_rst || ddr_rst_cpu;
    end
  end

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------

  logic [1:0]  decoded_bg;
  logic [1:0]  decoded_ba;
  logic [15:0] decoded_row;
  logic [6:0]  decoded_col;

  address_decode u_decode (
    .clk        (clk_cpu),
    .map_bg_pos (map_bg_pos),
    .map_ba_pos (map_ba_pos),
    .line       (port_addr),
    .bg         (decoded_bg),
    .ba         (decoded_ba),
    .row        (decoded_row),
    .col        (decoded_col)
  );

  // ----------------------------------------------------------------------------
  // Handoff registers
  // ----------------------------------------------------------------------------

  logic       hand_clk;
  logic       hand_next;
  logic [4:0] handed;

  // A ddr reset in the last half of the port cycle also stops the handoff,
  // so a short reset pulse never lets a stale line reach the new queue
  assign hand_next = port_valid && !port_error && !ddr_rst && !cpu_rst && (port_cmd != CMD_RESERVED);

  clock_gate u_hand_gate (
    .clk         (clk_cpu),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    hc_hand_cmd       <= port_cmd;
    hc_hand_bg        <= decoded_bg;
    hc_hand_ba        <= decoded_ba;
    hc_hand_row       <= decoded_row;
    hc_hand_col       <= decoded_col;
    hc_hand_budget    <= port_budget;
    hc_hand_stamp     <= port_stamp;
    hc_hand_line      <= port_line;
    hc_hand_cfg_index <= port_addr[5:0];
    hc_hand_cfg_value <= port_wdata[15:0];
  end

  always_ff @(posedge clk_cpu) begin
    if (cpu_rst) begin
      hc_hand_valid <= 1'b0;
    end else begin
      hc_hand_valid <= hand_next;
    end
  end

  // Requests handed to the queue. Only a ddr reset empties the queue, so a
  // cpu reset leaves this count as it is.
  always_ff @(posedge clk_cpu) begin
    if (ddr_rst_cpu) begin
      handed <= '0;
    end else if (hand_next) begin
      handed <= handed + 5'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Write buffer fill
  // ----------------------------------------------------------------------------

  assign hc_fill_valid = port_takes_wline;
  assign hc_fill_line  = port_wline;
  assign hc_fill_data  = port_wdata;
  assign hc_fill_mask  = port_wmask;

  // ============================================================================
  // Response side
  // ============================================================================

  // ----------------------------------------------------------------------------
  // Outstanding requests
  // ----------------------------------------------------------------------------

  logic [8:0] response_head;
  logic       response_empty;
  logic [5:0] response_count;
  logic       pop;
  logic       head_stored_error;
  logic [1:0] head_cmd;

  register_fifo #(
    .WIDTH (9),
    .DEPTH (RESPONSE_DEPTH)
  ) u_outstanding (
    .clk       (clk_cpu),
    .rst       (cpu_rst),
    .push      (port_valid),
    .push_data ({port_error || ddr_rst, port_cmd, port_line}),
    .pop       (pop),
    .head      (response_head),
    .count     (response_count)
  );

  assign response_empty    = (response_count == '0);
  assign head_stored_error = response_head[8];
  assign head_cmd          = response_head[7:6];
  assign hc_head_line      = response_head[5:0];
  assign hc_head_write     = (head_cmd == CMD_WRITE);

  // Entries waiting when a ddr reset is seen are all answered with errors
  logic [5:0] error_count;
  logic [5:0] count_after;

  assign count_after = response_count + 6'(port_valid) - 6'(pop);

  always_ff @(posedge clk_cpu) begin
    if (cpu_rst) begin
      error_count <= '0;
    end else if (ddr_rst_cpu) begin
      error_count <= count_after;
    end else if (pop && (error_count != '0)) begin
      error_count <= error_count - 6'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration packets
  // ----------------------------------------------------------------------------

  logic       toggle_seen;
  logic       toggle_change;
  logic       cfg_issue;
  logic [5:0] cfg_applied;
  logic       cfg_answered;

  // A toggle change seen during a ddr reset is the register file's reset,
  // not an applied packet, so it answers nothing.
  assign toggle_change = (cfg_done_toggle != toggle_seen) && !ddr_rst;
  assign cfg_issue     = port_valid && !port_error && !ddr_rst && (port_cmd == CMD_CONFIG);

  always_ff @(posedge clk_cpu) begin
    toggle_seen <= cfg_done_toggle;
  end

  always_ff @(posedge clk_cpu) begin
    if (cpu_rst || ddr_rst_cpu) begin
      cfg_wait <= 1'b0;
    end else begin
      cfg_wait <= (cfg_wait && !toggle_change) || cfg_issue;
    end
  end

  // Packets applied but not yet answered
  always_ff @(posedge clk_cpu) begin
    if (cpu_rst || ddr_rst_cpu) begin
      cfg_applied <= '0;
    end else begin
      cfg_applied <= cfg_applied + 6'(cfg_wait && toggle_change) - 6'(cfg_answered);
    end
  end

  // ----------------------------------------------------------------------------
  // Head of the response order
  // ----------------------------------------------------------------------------

  logic head_error;
  logic head_complete;

  assign head_error = head_stored_error || (error_count != '0) || (head_cmd == CMD_RESERVED);

  // hc_head_done belongs to the head shown since the last clk_cpu edge
  always_comb begin
    case (head_cmd)
      CMD_READ,
      CMD_WRITE:  head_complete = hc_head_done;
      CMD_CONFIG: head_complete = (cfg_applied != '0);
      default:    head_complete = 1'b1;
    endcase
  end

  assign pop          = !response_empty && (head_error || head_complete);
  assign cfg_answered = pop && !head_error && (head_cmd == CMD_CONFIG);

  // ----------------------------------------------------------------------------
  // Response pipeline
  // ----------------------------------------------------------------------------

  // Stage 1 reads the line from the read buffer and frees it. The macro
  // output goes straight into the response data register in stage 2.

  logic       respond_valid;
  logic [1:0] respond_cmd;
  logic       respond_error;

  always_ff @(posedge clk_cpu) begin
    if (cpu_rst) begin
      respond_valid    <= 1'b0;
      hc_fetch_valid   <= 1'b0;
      hc_release_valid <= 1'b0;
    end else begin
      respond_valid    <= pop;
      hc_fetch_valid   <= pop && !head_error && (head_cmd == CMD_READ);
      hc_release_valid <= pop && !head_error && ((head_cmd == CMD_READ) || (head_cmd == CMD_WRITE));
    end
  end

  always_ff @(posedge clk_cpu) begin
    if (cpu_rst) begin
      respond_cmd   <= '0;
      respond_error <= 1'b0;
    end else if (pop) begin
      respond_cmd   <= head_cmd;
      respond_error <= head_error;
    end
  end

  always_ff @(posedge clk_cpu) begin
    hc_fetch_line    <= hc_head_line;
    hc_release_write <= (head_cmd == CMD_WRITE);
    hc_release_line  <= hc_head_line;
  end

  // Output registers
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk_cpu),
    .enable      (respond_valid),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (hc_fetch_valid) begin
      hc_rsp_rdata <= hc_fetch_data;
    end else begin
      hc_rsp_rdata <= '0;
    end
  end

  // A response is withdrawn in the first cycle of a cpu reset, not shown
  // while the port is in reset
  always_ff @(posedge clk_cpu) begin
    if (cpu_rst) begin
      hc_rsp_valid <= 1'b0;
      hc_rsp_cmd   <= '0;
      hc_rsp_error <= 1'b0;
    end else begin
      hc_rsp_valid <= respond_valid && !cpu_rst_next;
      hc_rsp_cmd   <= respond_cmd;
      hc_rsp_error <= respond_error;
    end
  end

  // ============================================================================
  // Ready
  // ============================================================================

  // The ready register looks one transfer ahead. Room is computed for both
  // outcomes of the current edge from registers, and the port inputs choose
  // between them, so ready falls right after a configuration packet and the
  // full rate is kept otherwise.

  logic       queue_pending;
  logic [4:0] queue_occupancy;
  logic [6:0] queue_projected;
  logic [6:0] response_projected;
  logic       room_idle;
  logic       room_taken;
  logic       ready_base;
  logic       ready_next;

  assign queue_pending      = port_valid && !port_error && (port_cmd != CMD_RESERVED);
  assign queue_occupancy    = handed - hc_q_freed;
  assign queue_projected    = 7'(queue_occupancy) + 7'(queue_pending);
  assign response_projected = 7'(response_count) + 7'(port_valid);

  assign room_idle = (queue_projected < 7'(QUEUE_DEPTH))
                  && (hc_wbuf_next_count > 3'(port_takes_wline))
                  && (hc_rbuf_next_count > 3'(port_takes_rline))
                  && (response_projected < 7'(RESPONSE_DEPTH));

  assign room_taken = (queue_projected < 7'(QUEUE_DEPTH - 1))
                   && (hc_wbuf_next_count > 3'(port_takes_wline) + 3'd1)
                   && (hc_rbuf_next_count > 3'(port_takes_rline) + 3'd1)
                   && (response_projected < 7'(RESPONSE_DEPTH - 1));

  assign ready_base = !cpu_rst_next
                   && !ddr_rst
                   && !ddr_rst_cpu
                   && service_ready
                   && !cfg_wait
                   && !(port_valid && (port_cmd == CMD_CONFIG));

  always_comb begin
    if (!accept) begin
      ready_next = ready_base && room_idle;
    end else begin
      ready_next = ready_base && room_taken && (hc_req_cmd != CMD_CONFIG);
    end
  end

  always_ff @(posedge clk_cpu) begin
    if (cpu_rst) begin
      hc_req_ready <= 1'b0;
    end else begin
      hc_req_ready <= ready_next;
    end
  end

endmodule
