// ==============================================================================
// be_agent.sv
// BE port driver and response scoreboard
// ==============================================================================

`timescale 1ns / 1ps

module be_agent
  import skylark_tb_pkg::*;
  import skylark_traffic_pkg::*;
(
  input  logic         clk_ddr,
  output logic         req_valid,
  output logic         req_write,
  output logic [26:0]  req_addr,
  output logic [255:0] req_wdata,
  output logic [31:0]  req_wmask,
  input  logic         req_ready,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_write,
  input  logic         rsp_error,
  input  logic         rsp_last,
  input  logic [255:0] rsp_rdata
);

  bit         presenting = 0;
  stimulus_t  current;
  int         hold = 0;
  int         beat = 0;
  longint     first_beat_cycle = 0;
  bit         first_beat_dropped = 0;
  bit         abandoned = 0;
  bit [260:0] previous_outputs = '0;

  // response assembly
  int         response_beat = 0;
  bit [255:0] response_low = '0;
  bit         response_low_error = 0;
  bit         response_stalled = 0;
  bit [259:0] stalled_beat = '0;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
    req_wmask = '0;
    rsp_ready = 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------------------

  task automatic take_beat();
    int     id;
    longint launched;
    if (be_outstanding.size() == 0) begin
      fail("L3 BE response with no request outstanding");
      return;
    end
    id = be_outstanding[0];
    launched = last_io_edge_cycle;
    trace($sformatf("beat %0d%s of %s", response_beat, rsp_error ? " with error" : "", describe(id)));

    // first beat
    if (response_beat == 0) begin
      requests[id].response_cycle = launched;
      if (rsp_write !== (requests[id].command == COMMAND_WRITE)) begin
        fail($sformatf("BE response write flag %b for %s", rsp_write, describe(id)));
      end
      check_error_flag(id, rsp_error === 1'b1, io_edge_count);
      if (requests[id].command == COMMAND_READ) begin
        if (rsp_last !== 1'b0) begin
          fail($sformatf("read response of %s ends after one beat", describe(id)));
        end
        response_low = rsp_rdata;
        response_low_error = rsp_error;
        response_beat = 1;
        return;
      end
      if (rsp_last !== 1'b1) begin
        fail($sformatf("write acknowledge of %s without be_rsp_last", describe(id)));
      end
      void'(be_outstanding.pop_front());
      be_responses++;
      if (rsp_rdata !== '0) begin
        fail($sformatf("write acknowledge of %s carries data", describe(id)));
      end
      if (rsp_error === 1'b1) begin
        requests[id].state = STATE_ERROR;
        error_responses++;
        return;
      end
      requests[id].state = STATE_DONE;
      check_write_acknowledge(id, launched);
      return;
    end

    // second beat of a read
    response_beat = 0;
    void'(be_outstanding.pop_front());
    be_responses++;
    if (rsp_last !== 1'b1 || rsp_write !== 1'b0) begin
      fail($sformatf("second beat of the read response of %s without be_rsp_last", describe(id)));
    end
    if (rsp_error !== response_low_error) begin
      fail($sformatf("error flag differs between the beats of %s", describe(id)));
    end
    if (response_low_error) begin
      requests[id].state = STATE_ERROR;
      error_responses++;
      if (response_low !== '0 || rsp_rdata !== '0) begin
        fail($sformatf("error response to %s carries data", describe(id)));
      end
      return;
    end
    requests[id].state = STATE_DONE;
    check_read_data(id, {rsp_rdata, response_low}, requests[id].response_cycle);
  endtask

  // ----------------------------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------------------------

  task automatic accept(longint edge_cycle);
    int id;
    if (current.command == COMMAND_WRITE && beat == 0) begin
      beat = 1;
      be_write_open = 1;
      first_beat_cycle = edge_cycle;
      first_beat_dropped = io_edge_count < ddr_reset_io_mark;
      if (random_percent(be_beat_gap_percent)) begin
        hold = random_range(1, 3);
      end
      return;
    end
    id = register_request(PORT_BE, current, edge_cycle);
    trace($sformatf("accept %s", describe(id)));

    // A write left open across a ddr reset is answered with an error, also
    // when its first beat came before a short reset had reached the port.
    if (current.command == COMMAND_WRITE && (ddr_reset_last_low_cycle >= first_beat_cycle || first_beat_dropped)) begin
      requests[id].reset_error_allowed = 1;
      requests[id].error_required_edge = 0;
    end
    be_outstanding.push_back(id);
    be_last_accepted = id;
    be_accepted_total++;
    presenting = 0;
    beat = 0;
    be_write_open = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Cycle
  // ----------------------------------------------------------------------------

  always @(posedge clk_ddr) begin
    bit [260:0] outputs;
    bit [259:0] response;
    bit         io_reached;
    bit         ddr_reached;
    #(period_ns * 0.3);

    // outputs move only on clk_io edges
    outputs = {req_ready, rsp_valid, rsp_write, rsp_error, rsp_last, rsp_rdata};
    if (port_checks_enabled && divider_known && !io_edge_now && outputs != previous_outputs) begin
      fail("L1 BE port output changed between clk_io edges");
    end
    previous_outputs = outputs;

    if (io_phase_next) begin
      io_reached = io_reset_low && io_edge_count >= io_reset_mark;
      ddr_reached = ddr_reset_low && io_edge_count >= ddr_reset_io_mark;

      // requests dropped by an io reset
      if (io_reached && !abandoned) begin
        abandon_port(PORT_BE, io_reset_assert_cycle);
        abandoned = 1;
        response_beat = 0;
        response_stalled = 0;
      end
      if (!io_reset_low) begin
        abandoned = 0;
      end

      // response handshake for the coming clk_io edge
      rsp_ready = random_percent(be_response_ready_percent);
      if (port_checks_enabled) begin
        response = {rsp_write, rsp_error, rsp_last, rsp_rdata};
        if (rsp_valid === 1'b1) begin
          if (io_reached) begin
            fail("L3 BE response during io reset");
          end
          else begin
            if (response_stalled && response !== stalled_beat && !io_reset_low) begin
              fail("BE response beat changed while be_rsp_ready was low");
            end
            if (rsp_ready) begin
              take_beat();
              response_stalled = 0;
            end
            else begin
              response_stalled = 1;
              stalled_beat = response;
            end
          end
        end
        else if (response_stalled) begin
          if (!io_reset_low) begin
            fail("BE response withdrawn before be_rsp_ready");
          end
          response_stalled = 0;
        end
        if (req_ready === 1'b1) begin
          if (io_reached) begin
            fail("L3 be_req_ready high during io reset");
          end
          if (ddr_reached) begin
            fail("L2 be_req_ready high during ddr reset");
          end
          if (!io_reset_low && io_edge_count >= joint_reset_io_mark && (sync_waiting || last_io_edge_cycle <= sync_end_cycle + 4)) begin
            fail("L1 be_req_ready high before the first div_sync after a full reset let clk_io leave reset");
          end
          if (!ddr_reset_low && io_edge_count >= ddr_reset_io_mark && cycle < init_ready_cycle + 2) begin
            fail("L5 be_req_ready high before dfi_init_complete");
          end
          check_restart_ready(PORT_BE, last_io_edge_cycle, !ddr_reset_low && io_edge_count >= ddr_reset_io_mark);
        end
        check_restart_open(PORT_BE, last_io_edge_cycle, io_reset_low || ddr_reset_low || sync_waiting || last_io_edge_cycle <= sync_end_cycle + 4);
      end

      // next request
      if (io_reset_low || !port_checks_enabled) begin
        presenting = 0;
        beat = 0;
        be_write_open = 0;
      end
      else if (!presenting) begin
        if (be_stimulus.size() == 0) begin
          be_traffic_step();
        end
        if (be_stimulus.size() > 0) begin
          current = be_stimulus.pop_front();
          hold = current.hold;
          presenting = 1;
          beat = 0;
        end
      end
      if (presenting && hold > 0) begin
        hold--;
      end

      be_agent_busy = presenting;

      // drive for the coming clk_io edge
      if (presenting && hold == 0 && !(beat == 1 && be_second_beat_held)) begin
        req_valid = 1'b1;
        if (beat == 0) begin
          req_write = current.command == COMMAND_WRITE;
          req_addr = current.address;
          req_wdata = current.data[255:0];
          req_wmask = current.mask[31:0];
          if (current.command == COMMAND_READ) begin
            req_wdata = random_line();
            req_wmask = random32();
          end
        end
        else begin
          req_write = random32();
          req_addr = random32();
          req_wdata = current.data[511:256];
          req_wmask = current.mask[63:32];
        end
        if (req_ready === 1'b1 && port_checks_enabled) begin
          accept(cycle + 1);
        end
      end
      else begin
        req_valid = 1'b0;
        req_write = random32();
        req_addr = random32();
        req_wdata = random_line();
        req_wmask = random32();
      end
    end
  end

endmodule
