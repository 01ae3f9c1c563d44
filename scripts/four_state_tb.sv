// ==============================================================================
// four_state_tb.sv
// Unknown control outputs after power-up reset
// ==============================================================================

`timescale 1ps / 1ps

module four_state_tb;

  // ----------------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------------

  logic         clk_ddr           = 1'b0;
  logic         div_sync          = 1'b0;
  logic         ddr_rst_n         = 1'b0;
  logic         cpu_rst_n         = 1'b0;
  logic         io_rst_n          = 1'b0;
  logic         scan_clk          = 1'b0;
  logic         scan_mode         = 1'b0;
  logic         scan_en           = 1'b0;
  logic [15:0]  scan_in           = '0;
  logic [15:0]  scan_out;

  logic         hc_req_valid      = 1'b0;
  logic         hc_req_ready;
  logic [1:0]   hc_req_cmd        = '0;
  logic [26:0]  hc_req_addr       = '0;
  logic [1:0]   hc_req_budget     = '0;
  logic [511:0] hc_req_wdata      = '0;
  logic [63:0]  hc_req_wmask      = '0;
  logic         hc_rsp_valid;
  logic [1:0]   hc_rsp_cmd;
  logic         hc_rsp_error;
  logic [511:0] hc_rsp_rdata;

  logic         be_req_valid      = 1'b0;
  logic         be_req_ready;
  logic         be_req_write      = 1'b0;
  logic [26:0]  be_req_addr       = '0;
  logic [255:0] be_req_wdata      = '0;
  logic [31:0]  be_req_wmask      = '0;
  logic         be_rsp_valid;
  logic         be_rsp_ready      = 1'b1;
  logic         be_rsp_write;
  logic         be_rsp_error;
  logic         be_rsp_last;
  logic [255:0] be_rsp_rdata;

  logic         dfi_cs_n_p0;
  logic         dfi_cs_n_p1;
  logic         dfi_act_n_p0;
  logic         dfi_act_n_p1;
  logic [1:0]   dfi_bg_p0;
  logic [1:0]   dfi_bg_p1;
  logic [1:0]   dfi_ba_p0;
  logic [1:0]   dfi_ba_p1;
  logic [16:0]  dfi_address_p0;
  logic [16:0]  dfi_address_p1;
  logic         dfi_wrdata_en;
  logic [255:0] dfi_wrdata;
  logic [31:0]  dfi_wrdata_mask;
  logic         dfi_rddata_en;
  logic [255:0] dfi_rddata        = '0;
  logic         dfi_rddata_valid  = 1'b0;
  logic         dfi_init_start;
  logic         dfi_init_complete = 1'b0;
  logic         dfi_status_phase_error;

  logic [543:0] l3_rsp_in         = '0;
  logic [543:0] l3_rsp_out;

  skylark_dmc dut (.*);

  always #625 clk_ddr = ~clk_ddr;

  // ----------------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------------

  // Every output except the data buses hc_rsp_rdata, be_rsp_rdata,
  // dfi_wrdata, dfi_wrdata_mask and l3_rsp_out
  int unknown = 0;
  int checks  = 0;

  `define CONTROL(signal) \
    if ((^signal) === 1'bx) begin \
      if (unknown < 20) $display("UNKNOWN %s = %b at %0t ps", `"signal`", signal, $time); \
      unknown++; \
    end

  task automatic check_controls;
    checks++;
    `CONTROL(scan_out)
    `CONTROL(hc_req_ready)
    `CONTROL(hc_rsp_valid)
    `CONTROL(hc_rsp_cmd)
    `CONTROL(hc_rsp_error)
    `CONTROL(be_req_ready)
    `CONTROL(be_rsp_valid)
    `CONTROL(be_rsp_write)
    `CONTROL(be_rsp_error)
    `CONTROL(be_rsp_last)
    `CONTROL(dfi_cs_n_p0)
    `CONTROL(dfi_cs_n_p1)
    `CONTROL(dfi_act_n_p0)
    `CONTROL(dfi_act_n_p1)
    `CONTROL(dfi_bg_p0)
    `CONTROL(dfi_bg_p1)
    `CONTROL(dfi_ba_p0)
    `CONTROL(dfi_ba_p1)
    `CONTROL(dfi_address_p0)
    `CONTROL(dfi_address_p1)
    `CONTROL(dfi_wrdata_en)
    `CONTROL(dfi_rddata_en)
    `CONTROL(dfi_init_start)
    `CONTROL(dfi_status_phase_error)
  endtask

  // ----------------------------------------------------------------------------
  // PHY initialization
  // ----------------------------------------------------------------------------

  // The PHY completes its initialization 16 cycles after dfi_init_start
  int init_cycles = 0;
  always @(posedge clk_ddr) begin
    if (dfi_init_start === 1'b1) begin
      init_cycles <= init_cycles + 1;
    end
    if (init_cycles == 16) begin
      dfi_init_complete <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Power-up sequence
  // ----------------------------------------------------------------------------

  // All three resets are held low together, then released, and div_sync is
  // pulsed at the eighth clk_ddr edge after the release, which ends the wait
  // for the divider phase. The divided domains leave reset two of their own
  // edges later, so checks start 32 clk_ddr cycles after the pulse.
  initial begin
    repeat (16) @(negedge clk_ddr);
    ddr_rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    io_rst_n  = 1'b1;

    repeat (7) @(negedge clk_ddr);
    div_sync = 1'b1;
    @(negedge clk_ddr);
    div_sync = 1'b0;

    repeat (32) @(negedge clk_ddr);
    repeat (600) begin
      check_controls();
      @(negedge clk_ddr);
    end

    if (unknown != 0) begin
      $display("PENDING four_state  %0d unknown control output values in %0d cycles after reset",
               unknown, checks);
      $display("FAIL four_state: %0d unknown control outputs in %0d cycles", unknown, checks);
      $fatal(1);
    end
    if (dfi_init_complete !== 1'b1) begin
      $display("FAIL four_state: dfi_init_start never rose, so initialization was not reached");
      $fatal(1);
    end
    $display("PASS four_state: control outputs known in all %0d cycles after reset", checks);
    $finish;
  end

endmodule
