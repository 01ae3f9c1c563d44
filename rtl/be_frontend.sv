// ==============================================================================
// be_frontend.sv
// BE port, two-beat line assembly and in-order responses
// ==============================================================================

module be_frontend #(
  parameter int BE_QUEUE_DEPTH = 32
) (
  input  logic         clk_io,
  input  logic         io_rst,
  input  logic         io_rst_next,
  input  logic         ddr_rst,
  input  logic         ddr_rst_io,
  input  logic         scan_en,

  // BE port
  input  logic         be_req_valid,
  output logic         be_req_ready,
  input  logic         be_req_write,
  input  logic [26:0]  be_req_addr,
  input  logic [255:0] be_req_wdata,
  input  logic [31:0]  be_req_wmask,
  output logic         be_rsp_valid,
  input  logic         be_rsp_ready,
  output logic         be_rsp_write,
  output logic         be_rsp_error,
  output logic         be_rsp_last,
  output logic [255:0] be_rsp_rdata,

  // Status and settings, clk_ddr registers
  input  logic         service_ready,
  input  logic [4:0]   map_bg_pos,
  input  logic [4:0]   map_ba_pos,
  input  logic [5:0]   be_q_freed,

  // Handoff to be_queue
  output logic         be_hand_valid,
  output logic         be_hand_write,
  output logic [1:0]   be_hand_bg,
  output logic [1:0]   be_hand_ba,
  output logic [15:0]  be_hand_row,
  output logic [6:0]   be_hand_col,
  output logic [5:0]   be_hand_line,

  // Buffers
  input  logic [5:0]   be_wbuf_next0,
  input  logic [5:0]   be_wbuf_next1,
  input  logic [2:0]   be_wbuf_next_count,
  input  logic [5:0]   be_rob_next0,
  input  logic [5:0]   be_rob_next1,
  input  logic [2:0]   be_rob_next_count,
  output logic [5:0]   be_head_line,
  output logic         be_head_write,
  input  logic         be_head_done,
  output logic         be_fill_valid,
  output logic         be_fill_high,
  output logic [5:0]   be_fill_line,
  output logic [255:0] be_fill_data,
  output logic [31:0]  be_fill_mask,
  output logic         be_fetch_low_valid,
  output logic [5:0]   be_fetch_low_line,
  output logic         be_fetch_high_valid,
  output logic [5:0]   be_fetch_high_line,
  input  logic [255:0] be_fetch_low_data,
  input  logic [255:0] be_fetch_high_data,
  output logic         be_release_valid,
  output logic         be_release_write,
  output logic [5:0]   be_release_line
);

  localparam int RESPONSE_DEPTH = 64;

  logic accept;

  // ============================================================================
  // Request side
  // ============================================================================

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------

  logic         port_clk;
  logic         port_valid;
  logic         port_error;
  logic         port_second;
  logic         port_write;
  logic [26:0]  port_addr;
  logic [255:0] port_wdata;
  logic [31:0]  port_wmask;
  logic [5:0]   port_wline;
  logic [5:0]   port_rline;

  logic         write_open;
  logic         write_error;
  logic [5:0]   write_line;
  logic         port_read;
  logic         port_first;
  logic         second_next;
  logic         wline_pending;
  logic         rline_pending;

  assign accept = be_req_valid && be_req_ready;

  assign port_read  = port_valid && !port_second && !port_write;
  assign port_first = port_valid && !port_second && port_write;

  // Classified before the beat arrives: a beat after a first write beat is
  // the second one, whatever its write input says.
  assign second_next = port_first || (write_open && !(port_valid && port_second));

  // Lines offered but not yet taken at a handoff
  assign wline_pending = (port_first && !port_error) || (write_open && !write_error);
  assign rline_pending = port_read && !port_error;

  clock_gate u_port_gate (
    .clk         (clk_io),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_second <= second_next;
    port_write  <= be_req_write;
    port_addr   <= be_req_addr;
    port_wdata  <= be_req_wdata;
    port_wmask  <= be_req_wmask;
    port_wline  <= wline_pending ? be_wbuf_next1 : be_wbuf_next0;
    port_rline  <= rline_pending ? be_rob_next1 : be_rob_next0;
  end

  always_ff @(posedge clk_io) begin
    if (io_rst) begin
      port_valid <= 1'b0;
      port_error <= 1'b0;
    end else begin
      port_valid <= accept;
      port_error <= ddr_rst || ddr_rst_io;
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
    .clk        (clk_io),
    .map_bg_pos (map_bg_pos),
    .map_ba_pos (map_ba_pos),
    .line       (port_addr),
    .bg         (decoded_bg),
    .ba         (decoded_ba),
    .row        (decoded_row),
    .col        (decoded_col)
  );

  // ----------------------------------------------------------------------------
  // Write assembly
  // ----------------------------------------------------------------------------

  logic [1:0]  write_bg;
  logic [1:0]  write_ba;
  logic [15:0] write_row;
  logic [6:0]  write_col;

  always_ff @(posedge clk_io) begin
    if (io_rst) begin
      write_open <= 1'b0;
    end else if (port_first) begin
      write_open <= 1'b1;
    end else if (port_valid && port_second) begin
      write_open <= 1'b0;
    end
  end

  // A ddr reset between the beats turns the write into an error
  always_ff @(posedge clk_io) begin
    if (port_first) begin
      write_error <= port_error || ddr_rst || ddr_rst_io;
    end else if (ddr_rst || ddr_rst_io) begin
      write_error <= 1'b1;
    end
  end

  always_ff @(posedge clk_io) begin
    if (port_first) begin
      write_line <= port_wline;
      write_bg   <= decoded_bg;
      write_ba   <= decoded_ba;
      write_row  <= decoded_row;
      write_col  <= decoded_col;
    end
  end

  // Each beat goes to its own half of the line
  assign be_fill_valid = (port_first && !port_error) || (port_valid && port_second && !write_error);
  assign be_fill_high  = port_second;
  assign be_fill_line  = port_second ? write_line : port_wline;
  assign be_fill_data  = port_wdata;
  assign be_fill_mask  = port_wmask;

  // ----------------------------------------------------------------------------
  // Handoff registers
  // ----------------------------------------------------------------------------

  logic       request_done;
  logic       request_error;
  logic       hand_next;
  logic       hand_clk;
  logic [5:0] handed;

  assign request_done  = port_read || (port_valid && port_second);
  assign request_error = port_second ? write_error : port_error;
  assign hand_next     = request_done && !request_error && !ddr_rst && !io_rst;

  clock_gate u_hand_gate (
    .clk         (clk_io),
    .enable      (request_done),
    .test_enable (scan_en),
    .gated_clk   (hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    be_hand_write <= port_second;
    be_hand_bg    <= port_second ? write_bg : decoded_bg;
    be_hand_ba    <= port_second ? write_ba : decoded_ba;
    be_hand_row   <= port_second ? write_row : decoded_row;
    be_hand_col   <= port_second ? write_col : decoded_col;
    be_hand_line  <= port_second ? write_line : port_rline;
  end

  always_ff @(posedge clk_io) begin
    if (io_rst) begin
      be_hand_valid <= 1'b0;
    end else begin
      be_hand_valid <= hand_next;
    end
  end

  // Only a ddr reset empties the queue, so an io reset keeps this count
  always_ff @(posedge clk_io) begin
    if (ddr_rst_io) begin
      handed <= '0;
    end else if (hand_next) begin
      handed <= handed + 6'd1;
    end
  end

  // ============================================================================
  // Response side
  // ============================================================================

  // ----------------------------------------------------------------------------
  // Outstanding requests
  // ----------------------------------------------------------------------------

  logic [7:0] response_head;
  logic       response_empty;
  logic [6:0] response_count;
  logic       pop;
  logic       head_stored_error;
  logic       head_write;
  logic [5:0] head_line;

  register_fifo #(
    .WIDTH (8),
    .DEPTH (RESPONSE_DEPTH)
  ) u_outstanding (
    .clk       (clk_io),
    .rst       (io_rst),
    .push      (request_done),
    .push_data ({request_error || !hand_next, port_second, port_second ? write_line : port_rline}),
    .pop       (pop),
    .head      (response_head),
    .count     (response_count)
  );

  assign response_empty    = (response_count == '0);
  assign head_stored_error = response_head[7];
  assign head_write        = response_head[6];
  assign head_line         = response_head[5:0];
  assign be_head_line      = head_line;
  assign be_head_write     = head_write;

  // Entries waiting when a ddr reset is seen are all answered with errors
  logic [6:0] error_count;
  logic [6:0] count_after;

  assign count_after = response_count + 7'(request_done) - 7'(pop);

  always_ff @(posedge clk_io) begin
    if (io_rst) begin
      error_count <= '0;
    end else if (ddr_rst_io) begin
      error_count <= count_after;
    end else if (pop && (error_count != '0)) begin
      error_count <= error_count - 7'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Response beats
  // ----------------------------------------------------------------------------

  // be_rsp_ready goes straight into the load enable of the response
  // registers. A registered copy would be a cycle late, and the beat shown
  // would be sent twice or lost.

  logic       head_error;
  logic       head_complete;
  logic       output_free;
  logic       second_beat;
  logic       load_second;
  logic       load_head;
  logic       load_beat;
  logic [5:0] current_line;

  assign head_error    = head_stored_error || (error_count != '0);
  assign head_complete = be_head_done;
  assign output_free   = !be_rsp_valid || be_rsp_ready;
  assign second_beat   = be_rsp_valid && !be_rsp_last;

  assign load_second = output_free && second_beat;
  assign load_head   = output_free
                    && !second_beat
                    && !response_empty
                    && (head_error || head_complete);
  assign load_beat   = load_second || load_head;
  assign pop         = load_head;

  // Both halves are read in every clk_io cycle: the head's lower half and the
  // upper half of the line being sent. The choice is made at the edge.
  assign be_fetch_low_valid  = !response_empty && !head_write && !head_error;
  assign be_fetch_low_line   = head_line;
  assign be_fetch_high_valid = second_beat && !be_rsp_error;
  assign be_fetch_high_line  = current_line;

  always_ff @(posedge clk_io) begin
    if (io_rst) begin
      be_rsp_valid <= 1'b0;
      be_rsp_write <= 1'b0;
      be_rsp_error <= 1'b0;
      be_rsp_last  <= 1'b0;
    end else if (io_rst_next) begin
      be_rsp_valid <= 1'b0;
    end else if (output_free) begin
      be_rsp_valid <= load_beat;
      be_rsp_write <= load_head && head_write;
      be_rsp_error <= load_second ? be_rsp_error : (load_head && head_error);
      be_rsp_last  <= load_second || (load_head && head_write);
    end
  end

  always_ff @(posedge clk_io) begin
    if (load_head) begin
      current_line <= head_line;
    end
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk_io),
    .enable      (load_beat),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // The data choice depends on registers only. Readiness and be_rsp_ready
  // reach the bank through its clock gate alone.
  logic zero_beat;

  assign zero_beat = second_beat ? be_rsp_error : (head_write || head_error);

  always_ff @(posedge rdata_clk) begin
    if (zero_beat) begin
      be_rsp_rdata <= '0;
    end else if (second_beat) begin
      be_rsp_rdata <= be_fetch_high_data;
    end else begin
      be_rsp_rdata <= be_fetch_low_data;
    end
  end

  // A line is freed when its last beat is loaded
  always_ff @(posedge clk_io) begin
    if (io_rst) begin
      be_release_valid <= 1'b0;
    end else begin
      be_release_valid <= (load_second && !be_rsp_error)
                       || (load_head && head_write && !head_error);
    end
  end

  always_ff @(posedge clk_io) begin
    be_release_write <= !load_second;
    be_release_line  <= load_second ? current_line : head_line;
  end

  // ============================================================================
  // Ready
  // ============================================================================

  // A write takes its room at the first beat, so the second beat never waits
  // for it. The port inputs tell whether the beat at the current edge opens
  // a write, and ready is chosen between the precomputed outcomes. The
  // response on the port has left the order FIFO but is outstanding until
  // its last beat is taken, so it is counted as well.

  logic       queue_pending;
  logic [5:0] queue_occupancy;
  logic [7:0] queue_projected;
  logic [7:0] response_projected;
  logic       room_idle;
  logic       room_taken;
  logic       read_room_taken;
  logic       ready_base;
  logic       ready_next;

  assign queue_pending      = port_valid || write_open;
  assign queue_occupancy    = handed - be_q_freed;
  assign queue_projected    = 8'(queue_occupancy) + 8'(queue_pending);
  assign response_projected = 8'(response_count) + 8'(queue_pending) + 8'(be_rsp_valid);

  assign room_idle = (queue_projected < 8'(BE_QUEUE_DEPTH))
                  && (response_projected < 8'(RESPONSE_DEPTH))
                  && (be_wbuf_next_count > 3'(wline_pending))
                  && (be_rob_next_count > 3'(rline_pending));

  assign room_taken = (queue_projected < 8'(BE_QUEUE_DEPTH - 1))
                   && (response_projected < 8'(RESPONSE_DEPTH - 1))
                   && (be_wbuf_next_count > 3'(wline_pending));

  assign read_room_taken = be_rob_next_count > 3'(rline_pending) + 3'd1;

  assign ready_base = !io_rst_next
                   && !ddr_rst
                   && !ddr_rst_io
                   && service_ready;

  always_comb begin
    if (!accept) begin
      ready_next = ready_base && (second_next || room_idle);
    end else if (second_next) begin
      ready_next = ready_base && room_idle;
    end else if (be_req_write) begin
      ready_next = ready_base;
    end else begin
      ready_next = ready_base && room_taken && read_room_taken;
    end
  end

  always_ff @(posedge clk_io) begin
    if (io_rst) begin
      be_req_ready <= 1'b0;
    end else begin
      be_req_ready <= ready_next;
    end
  end

endmodule
