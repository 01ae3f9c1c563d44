// ==============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of the netlist
// ==============================================================================

module scan_shift_tb;

  // ----------------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------------

  logic         clk_ddr           = 1'b0;
  logic         div_sync          = 1'b0;
  logic         ddr_rst_n         = 1'b1;
  logic         cpu_rst_n         = 1'b1;
  logic         io_rst_n          = 1'b1;
  logic         scan_clk          = 1'b0;
  logic         scan_mode         = 1'b1;
  logic         scan_en           = 1'b1;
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
  logic         be_rsp_ready      = 1'b0;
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

  // ----------------------------------------------------------------------------
  // Chains traced from the netlist
  // ----------------------------------------------------------------------------

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 4096;

  int length    [CHAINS];
  int inversion [CHAINS];
  bit pattern   [CHAINS][2 * MAX_LENGTH];

  initial begin
    string path;
    int    handle;
    int    chain;
    int    count;
    int    parity;
    int    longest;
    int    cycles;
    int    errors [CHAINS];
    int    checked [CHAINS];
    int    failures;
    bit    expected;
    int unsigned state;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL no +chains= file given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    void'($fgets(path, handle));
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(handle, "%d %d %d", chain, count, parity) != 3 || chain != i) begin
        $fatal(1, "FAIL chain file has no line for chain %0d", i);
      end
      if (count < 1 || count > MAX_LENGTH) begin
        $fatal(1, "FAIL chain %0d has %0d flip-flops", i, count);
      end
      length[i]    = count;
      inversion[i] = parity;
    end
    $fclose(handle);

    // Pseudo-random bits, a different sequence on each chain
    longest = 0;
    foreach (length[i]) begin
      longest = (length[i] > longest) ? length[i] : longest;
    end
    cycles = 2 * longest;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h1234_5678 ^ (i * 32'h9E37_79B9);
      for (int t = 0; t < cycles; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[i][t] = state[0];
      end
      errors[i]  = 0;
      checked[i] = 0;
    end

    // Shift
    // Inputs change on the falling edge and scan_out is sampled on the next
    // falling edge, so after rising edge n each chain shows bit n - length.
    #20;
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][n];
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        if (n + 1 >= length[i]) begin
          expected = pattern[i][n + 1 - length[i]] ^ inversion[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (errors[i] < 4) begin
              $display("MISMATCH chain %0d after edge %0d: scan_out %b, expected %b",
                       i, n + 1, scan_out[i], expected);
            end
            errors[i]++;
          end
        end
      end
    end

    // Verdict
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("%s chain %2d  %4d flip-flops  %4d bits checked  %4d wrong",
               errors[i] == 0 && checked[i] > 0 ? "PASS" : "FAIL",
               i, length[i], checked[i], errors[i]);
      if (errors[i] != 0 || checked[i] == 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("PENDING scan_shift  %0d of %0d chains fail the shift test", failures, CHAINS);
      $fatal(1, "FAIL scan_shift: %0d of %0d chains", failures, CHAINS);
    end
    $display("PASS scan_shift: %0d chains", CHAINS);
    $finish;
  end

endmodule
