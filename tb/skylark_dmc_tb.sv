// ==============================================================================
// skylark_dmc_tb.sv
// Self-checking top-level testbench of skylark_dmc
// ==============================================================================

`timescale 1ns / 1ps

module skylark_dmc_tb;

  import skylark_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Clock, resets and test pins
  // ----------------------------------------------------------------------------

  logic         clk_ddr = 1'b0;
  logic         div_sync;
  logic         ddr_rst_n;
  logic         cpu_rst_n;
  logic         io_rst_n;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) begin
      period_ns = requested;
    end
    forever begin
      #(period_ns / 2.0);
      clk_ddr = ~clk_ddr;
    end
  end

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  logic         hc_req_valid;
  logic         hc_req_ready;
  logic [1:0]   hc_req_cmd;
  logic [26:0]  hc_req_addr;
  logic [1:0]   hc_req_budget;
  logic [511:0] hc_req_wdata;
  logic [63:0]  hc_req_wmask;
  logic         hc_rsp_valid;
  logic [1:0]   hc_rsp_cmd;
  logic         hc_rsp_error;
  logic [511:0] hc_rsp_rdata;

  logic         be_req_valid;
  logic         be_req_ready;
  logic         be_req_write;
  logic [26:0]  be_req_addr;
  logic [255:0] be_req_wdata;
  logic [31:0]  be_req_wmask;
  logic         be_rsp_valid;
  logic         be_rsp_ready;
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
  logic [255:0] dfi_rddata;
  logic         dfi_rddata_valid;
  logic         dfi_init_start;
  logic         dfi_init_complete;
  logic         dfi_status_phase_error;

  logic [543:0] l3_rsp_in;
  logic [543:0] l3_rsp_out;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  skylark_dmc dut (
    .clk_ddr                (clk_ddr),
    .div_sync               (div_sync),
    .ddr_rst_n              (ddr_rst_n),
    .cpu_rst_n              (cpu_rst_n),
    .io_rst_n               (io_rst_n),
    .scan_clk               (scan_clk),
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .hc_req_valid           (hc_req_valid),
    .hc_req_ready           (hc_req_ready),
    .hc_req_cmd             (hc_req_cmd),
    .hc_req_addr            (hc_req_addr),
    .hc_req_budget          (hc_req_budget),
    .hc_req_wdata           (hc_req_wdata),
    .hc_req_wmask           (hc_req_wmask),
    .hc_rsp_valid           (hc_rsp_valid),
    .hc_rsp_cmd             (hc_rsp_cmd),
    .hc_rsp_error           (hc_rsp_error),
    .hc_rsp_rdata           (hc_rsp_rdata),
    .be_req_valid           (be_req_valid),
    .be_req_ready           (be_req_ready),
    .be_req_write           (be_req_write),
    .be_req_addr            (be_req_addr),
    .be_req_wdata           (be_req_wdata),
    .be_req_wmask           (be_req_wmask),
    .be_rsp_valid           (be_rsp_valid),
    .be_rsp_ready           (be_rsp_ready),
    .be_rsp_write           (be_rsp_write),
    .be_rsp_error           (be_rsp_error),
    .be_rsp_last            (be_rsp_last),
    .be_rsp_rdata           (be_rsp_rdata),
    .dfi_cs_n_p0            (dfi_cs_n_p0),
    .dfi_cs_n_p1            (dfi_cs_n_p1),
    .dfi_act_n_p0           (dfi_act_n_p0),
    .dfi_act_n_p1           (dfi_act_n_p1),
    .dfi_bg_p0              (dfi_bg_p0),
    .dfi_bg_p1              (dfi_bg_p1),
    .dfi_ba_p0              (dfi_ba_p0),
    .dfi_ba_p1              (dfi_ba_p1),
    .dfi_address_p0         (dfi_address_p0),
    .dfi_address_p1         (dfi_address_p1),
    .dfi_wrdata_en          (dfi_wrdata_en),
    .dfi_wrdata             (dfi_wrdata),
    .dfi_wrdata_mask        (dfi_wrdata_mask),
    .dfi_rddata_en          (dfi_rddata_en),
    .dfi_rddata             (dfi_rddata),
    .dfi_rddata_valid       (dfi_rddata_valid),
    .dfi_init_start         (dfi_init_start),
    .dfi_init_complete      (dfi_init_complete),
    .dfi_status_phase_error (dfi_status_phase_error),
    .l3_rsp_in              (l3_rsp_in),
    .l3_rsp_out             (l3_rsp_out)
  );

  // ----------------------------------------------------------------------------
  // Bench
  // ----------------------------------------------------------------------------

  divider_reference u_divider_reference (
    .clk_ddr     (clk_ddr),
    .div_sync    (div_sync),
    .phase_error (dfi_status_phase_error)
  );

  ddr4_device u_ddr4_device (
    .clk_ddr           (clk_ddr),
    .cs_n_p0           (dfi_cs_n_p0),
    .cs_n_p1           (dfi_cs_n_p1),
    .act_n_p0          (dfi_act_n_p0),
    .act_n_p1          (dfi_act_n_p1),
    .bg_p0             (dfi_bg_p0),
    .bg_p1             (dfi_bg_p1),
    .ba_p0             (dfi_ba_p0),
    .ba_p1             (dfi_ba_p1),
    .address_p0        (dfi_address_p0),
    .address_p1        (dfi_address_p1),
    .wrdata_en         (dfi_wrdata_en),
    .wrdata            (dfi_wrdata),
    .wrdata_mask       (dfi_wrdata_mask),
    .rddata_en         (dfi_rddata_en),
    .rddata            (dfi_rddata),
    .rddata_valid      (dfi_rddata_valid),
    .init_start        (dfi_init_start),
    .init_complete_out (dfi_init_complete)
  );

  hc_agent u_hc_agent (
    .clk_ddr    (clk_ddr),
    .req_valid  (hc_req_valid),
    .req_cmd    (hc_req_cmd),
    .req_addr   (hc_req_addr),
    .req_budget (hc_req_budget),
    .req_wdata  (hc_req_wdata),
    .req_wmask  (hc_req_wmask),
    .req_ready  (hc_req_ready),
    .rsp_valid  (hc_rsp_valid),
    .rsp_cmd    (hc_rsp_cmd),
    .rsp_error  (hc_rsp_error),
    .rsp_rdata  (hc_rsp_rdata)
  );

  be_agent u_be_agent (
    .clk_ddr   (clk_ddr),
    .req_valid (be_req_valid),
    .req_write (be_req_write),
    .req_addr  (be_req_addr),
    .req_wdata (be_req_wdata),
    .req_wmask (be_req_wmask),
    .req_ready (be_req_ready),
    .rsp_valid (be_rsp_valid),
    .rsp_ready (be_rsp_ready),
    .rsp_write (be_rsp_write),
    .rsp_error (be_rsp_error),
    .rsp_last  (be_rsp_last),
    .rsp_rdata (be_rsp_rdata)
  );

  l3_monitor u_l3_monitor (
    .clk_ddr (clk_ddr),
    .rsp_in  (l3_rsp_in),
    .rsp_out (l3_rsp_out)
  );

  test_sequencer u_test_sequencer (
    .clk_ddr   (clk_ddr),
    .div_sync  (div_sync),
    .ddr_rst_n (ddr_rst_n),
    .cpu_rst_n (cpu_rst_n),
    .io_rst_n  (io_rst_n)
  );

endmodule
