// ==============================================================================
// hc_agent.sv
// HC port driver and response scoreboard
// ==============================================================================

`timescale 1ns / 1ps

module hc_agent
  import skylark_tb_pkg::*;
  import skylark_traffic_pkg::*;
(
  input  logic         clk_ddr,
  output logic         req_valid,
  output logic [1:0]   req_cmd,
  output logic [26:0]  req_addr,
  output logic [1:0]   req_budget,
  output logic [511:0] req_wdata,
  output logic [63:0]  req_wmask,
  input  logic         req_ready,
  input  logic         rsp_valid,
  input  logic [1:0]   rsp_cmd,
  input  logic         rsp_error,
  input  logic [511:0] rsp_rdata
);

  bit         presenting = 0;
  stimulus_t  current;
  int         hold = 0;
  bit         abandoned = 0;
  bit [516:0] previous_outputs = '0;

  initial begin
    req_valid = 1'b0;
    req_cmd = 2'b00;
    req_addr = '0;
    req_budget = 2'b00;
    req_wdata = '0;
    req_wmask = '0;
  end

  // ----------------------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------------------

  task automatic respond();
    int     id;
    longint launched;
    if (hc_outstanding.size() == 0) begin
      fail("L3 HC response with no request outstanding");
      return;
    end
    id = hc_outstanding.pop_front();
    launched = last_cpu_edge_cycle;
    trace($sformatf("answer%s at clk_cpu edge %0d: %s", rsp_error ? " with error" : "", cpu_edge_count, describe(id)));
    requests[id].response_cycle = launched;
    hc_responses++;
    if (rsp_cmd !== requests[id].command[1:0]) begin
      fail($sformatf("HC response command %0d for %s", rsp_cmd, describe(id)));
    end

    // reserved command
    if (requests[id].command == COMMAND_RESERVED) begin
      requests[id].state = STATE_ERROR;
      if (rsp_error !== 1'b1 || rsp_rdata !== '0) begin
        fail($sformatf("%s not answered with an error and zero data", describe(id)));
      end
      return;
    end

    // error responses
    check_error_flag(id, rsp_error === 1'b1, cpu_edge_count);
    if (rsp_error === 1'b1) begin
      requests[id].state = STATE_ERROR;
      error_responses++;
      if (rsp_rdata !== '0) begin
        fail($sformatf("error response to %s carries data", describe(id)));
      end
      if (requests[id].command == COMMAND_CONFIG) begin
        config_answered();
      end
      return;
    end
    requests[id].state = STATE_DONE;

    case (requests[id].command)
      COMMAND_READ: begin
        check_read_data(id, rsp_rdata, launched);
      end
      COMMAND_WRITE: begin
        if (rsp_rdata !== '0) begin
          fail($sformatf("write acknowledge of %s carries data", describe(id)));
        end
        check_write_acknowledge(id, launched);
      end
      default: begin
        if (rsp_rdata !== '0) begin
          fail($sformatf("configuration answer of %s carries data", describe(id)));
        end
        check_packet_effect(id);
        config_answered();
        if (config_pending == 0) begin
          config_overtaken.delete();
        end
      end
    endcase
  endtask

  // ----------------------------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------------------------

  task automatic accept(longint edge_cycle);
    int id;
    int ahead;
    ahead = 0;
    foreach (hc_outstanding[i]) begin
      if (requests[hc_outstanding[i]].command <= COMMAND_WRITE) begin
        ahead++;
      end
    end
    id = register_request(PORT_HC, current, edge_cycle);
    hc_outstanding.push_back(id);
    trace($sformatf("accept %s", describe(id)));
    hc_last_accepted = id;
    if (config_pending > 0) begin
      config_overtaken.push_back(id);
    end
    if (current.command == COMMAND_CONFIG) begin
      foreach (hc_outstanding[i]) begin
        if (hc_outstanding[i] != id && requests[hc_outstanding[i]].command <= COMMAND_WRITE) begin
          config_waits_for[id].push_back(hc_outstanding[i]);
        end
      end
      config_accept(int'(current.address[5:0]), current.data[31:0]);
    end
    if (current.command <= COMMAND_WRITE) begin
      hc_accepted_total++;
      if (deadlines_enforced && deadline_feasible(current.budget_select, ahead)) begin
        requests[id].deadline_checked = 1;
      end
    end
    presenting = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Cycle
  // ----------------------------------------------------------------------------

  always @(posedge clk_ddr) begin
    bit [516:0] outputs;
    bit         cpu_reached;
    bit         ddr_reached;
    #(period_ns * 0.3);

    // outputs move only on clk_cpu edges
    outputs = {req_ready, rsp_valid, rsp_cmd, rsp_error, rsp_rdata};
    if (port_checks_enabled && divider_known && !cpu_edge_now && outputs != previous_outputs) begin
      fail("L1 HC port output changed between clk_cpu edges");
    end
    previous_outputs = outputs;

    if (cpu_phase_next) begin
      cpu_reached = cpu_reset_low && cpu_edge_count >= cpu_reset_mark;
      ddr_reached = ddr_reset_low && cpu_edge_count >= ddr_reset_cpu_mark;

      // requests dropped by a cpu reset
      if (cpu_reached && !abandoned) begin
        abandon_port(PORT_HC, cpu_reset_assert_cycle);
        abandoned = 1;
      end
      if (!cpu_reset_low) begin
        abandoned = 0;
      end

      // port observations
      if (port_checks_enabled) begin
        if (rsp_valid === 1'b1) begin
          if (cpu_reached) begin
            fail("L3 HC response during cpu reset");
          end
          else begin
            respond();
          end
        end
        if (req_ready === 1'b1) begin
          if (cpu_reached) begin
            fail("L3 hc_req_ready high during cpu reset");
          end
          if (ddr_reached) begin
            fail("L2 hc_req_ready high during ddr reset");
          end
          if (!cpu_reset_low && cpu_edge_count >= joint_reset_cpu_mark && (sync_waiting || last_cpu_edge_cycle <= sync_end_cycle + 4)) begin
            fail("L1 hc_req_ready high before the first div_sync after a full reset let clk_cpu leave reset");
          end
          if (!ddr_reset_low && cpu_edge_count >= ddr_reset_cpu_mark && cycle < init_ready_cycle + 2) begin
            fail("L5 hc_req_ready high before dfi_init_complete");
          end
          check_restart_ready(PORT_HC, last_cpu_edge_cycle, !ddr_reset_low && cpu_edge_count >= ddr_reset_cpu_mark);
        end
        check_restart_open(PORT_HC, last_cpu_edge_cycle, cpu_reset_low || ddr_reset_low || sync_waiting || last_cpu_edge_cycle <= sync_end_cycle + 4);
      end

      // next request
      if (cpu_reset_low || !port_checks_enabled) begin
        presenting = 0;
      end
      else if (!presenting) begin
        if (hc_stimulus.size() == 0) begin
          hc_traffic_step();
        end
        if (hc_stimulus.size() > 0) begin
          current = hc_stimulus.pop_front();
          hold = current.hold;
          presenting = 1;
        end
      end
      if (presenting && hold > 0) begin
        hold--;
      end

      hc_agent_busy = presenting;

      // drive for the coming clk_cpu edge
      if (presenting && hold == 0) begin
        req_valid = 1'b1;
        req_cmd = current.command[1:0];
        req_addr = current.address;
        req_budget = current.budget_select[1:0];
        req_wdata = current.data;
        req_wmask = current.mask;
        if (req_ready === 1'b1 && port_checks_enabled) begin
          accept(cycle + 1);
        end
      end
      else begin
        req_valid = 1'b0;
        req_cmd = random32();
        req_addr = random32();
        req_budget = random32();
        req_wdata = random_line();
        req_wmask = {random32(), random32()};
      end
    end
  end

endmodule
