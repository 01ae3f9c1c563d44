// ==============================================================================
// dfi_datapath.sv
// DFI write and read data paths
// ==============================================================================

module dfi_datapath (
  input  logic         clk_ddr,
  input  logic         ddr_rst,
  input  logic         scan_en,
  input  logic         cpu_phase,

  // Column commands from cmd_issue
  input  logic         col_valid,
  input  logic         col_write,
  input  logic         col_class,
  input  logic [5:0]   col_line,

  // Configuration
  input  logic [3:0]   dfi_wrlat,
  input  logic [3:0]   dfi_rden,

  // DFI data
  output logic         dfi_wrdata_en,
  output logic [255:0] dfi_wrdata,
  output logic [31:0]  dfi_wrdata_mask,
  output logic         dfi_rddata_en,
  input  logic [255:0] dfi_rddata,
  input  logic         dfi_rddata_valid,
  input  logic         dfi_init_complete,
  output logic         init_complete,

  // Write buffer reads
  output logic         drain_valid,
  output logic         drain_class,
  output logic [5:0]   drain_line,
  input  logic [511:0] hc_drain_data,
  input  logic [63:0]  hc_drain_mask,
  input  logic [511:0] be_drain_data,
  input  logic [63:0]  be_drain_mask,

  // Read buffer writes
  output logic         return_low_valid,
  output logic         return_low_class,
  output logic [5:0]   return_low_line,
  output logic [255:0] return_low_data,
  output logic         return_high_valid,
  output logic         return_high_class,
  output logic [5:0]   return_high_line,
  output logic [255:0] return_high_data,

  // Completions
  output logic         hc_wr_done,
  output logic [5:0]   hc_wr_done_line,
  output logic         hc_rd_done,
  output logic [5:0]   hc_rd_done_line,
  output logic         be_wr_done,
  output logic [5:0]   be_wr_done_line,
  output logic         be_rd_done,
  output logic [5:0]   be_rd_done_line
);

  localparam int WRITE_STAGES = 11;
  localparam int READ_STAGES  = 15;
  localparam int IGNORE_CYCLES = 64;

  // ----------------------------------------------------------------------------
  // Slots and configuration
  // ----------------------------------------------------------------------------

  logic       front_cycle;
  logic       dfi_slot;
  logic [3:0] write_tap;
  logic [3:0] read_tap;

  always_ff @(posedge clk_ddr) begin
    front_cycle <= cpu_phase;
  end

  assign dfi_slot = !front_cycle;

  // Latencies below the supported range are raised to it
  always_ff @(posedge clk_ddr) begin
    if (dfi_wrlat < 4'd4) begin
      write_tap <= 4'd0;
    end else begin
      write_tap <= dfi_wrlat - 4'd4;
    end
    if (dfi_rden == 4'd0) begin
      read_tap <= 4'd1;
    end else begin
      read_tap <= dfi_rden;
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      init_complete <= 1'b0;
    end else begin
      init_complete <= dfi_init_complete;
    end
  end

  // ============================================================================
  // Write path
  // ============================================================================

  // The write-buffer read starts dfi_wrlat - 4 cycles after the command, in
  // the first DFI slot, so the data cycles are fixed at +4 and +5 from there.

  logic       write_command;
  logic [WRITE_STAGES-1:0] write_delay_valid;
  logic       write_delay_class [WRITE_STAGES];
  logic [5:0] write_delay_line  [WRITE_STAGES];

  assign write_command = col_valid && col_write;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      write_delay_valid <= '0;
    end else begin
      write_delay_valid <= {write_delay_valid[WRITE_STAGES-2:0], write_command};
    end
  end

  always_ff @(posedge clk_ddr) begin
    write_delay_class[0] <= col_class;
    write_delay_line[0]  <= col_line;
    for (int i = 1; i < WRITE_STAGES; i++) begin
      write_delay_class[i] <= write_delay_class[i - 1];
      write_delay_line[i]  <= write_delay_line[i - 1];
    end
  end

  // Tap at dfi_wrlat - 4
  logic       tap_valid;
  logic       tap_class;
  logic [5:0] tap_line;

  always_comb begin
    tap_valid = write_command;
    tap_class = col_class;
    tap_line  = col_line;
    for (int i = 0; i < WRITE_STAGES; i++) begin
      if (write_tap == 4'(i + 1)) begin
        tap_valid = write_delay_valid[i];
        tap_class = write_delay_class[i];
        tap_line  = write_delay_line[i];
      end
    end
  end

  // Buffer read in the first DFI slot
  logic       hold_valid;
  logic       hold_class;
  logic [5:0] hold_line;

  assign drain_valid = dfi_slot && (hold_valid || tap_valid);
  assign drain_class = hold_valid ? hold_class : tap_class;
  assign drain_line  = hold_valid ? hold_line : tap_line;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= !dfi_slot && tap_valid;
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (!dfi_slot) begin
      hold_class <= tap_class;
      hold_line  <= tap_line;
    end
  end

  // Read issued, data arrives from the macros
  logic       drained_valid;
  logic       drained_class;
  logic [5:0] drained_line;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      drained_valid <= 1'b0;
    end else begin
      drained_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk_ddr) begin
    drained_class <= drain_class;
    drained_line  <= drain_line;
  end

  // Macro outputs registered before any logic
  logic         hc_stage_clk;
  logic         be_stage_clk;
  logic [511:0] hc_stage_data;
  logic [63:0]  hc_stage_mask;
  logic [511:0] be_stage_data;
  logic [63:0]  be_stage_mask;

  clock_gate u_hc_stage_gate (
    .clk         (clk_ddr),
    .enable      (drained_valid && !drained_class),
    .test_enable (scan_en),
    .gated_clk   (hc_stage_clk)
  );

  clock_gate u_be_stage_gate (
    .clk         (clk_ddr),
    .enable      (drained_valid && drained_class),
    .test_enable (scan_en),
    .gated_clk   (be_stage_clk)
  );

  always_ff @(posedge hc_stage_clk) begin
    hc_stage_data <= hc_drain_data;
    hc_stage_mask <= hc_drain_mask;
  end

  always_ff @(posedge be_stage_clk) begin
    be_stage_data <= be_drain_data;
    be_stage_mask <= be_drain_mask;
  end

  // Write completions, once the line has left the buffer
  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      hc_wr_done <= 1'b0;
      be_wr_done <= 1'b0;
    end else begin
      hc_wr_done <= drained_valid && !drained_class;
      be_wr_done <= drained_valid && drained_class;
    end
  end

  always_ff @(posedge clk_ddr) begin
    hc_wr_done_line <= drained_line;
    be_wr_done_line <= drained_line;
  end

  // Data cycle timing, counted from the tap
  logic [3:0] timing_valid;
  logic [2:0] timing_class;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      timing_valid <= '0;
    end else begin
      timing_valid <= {timing_valid[2:0], tap_valid};
    end
  end

  always_ff @(posedge clk_ddr) begin
    timing_class <= {timing_class[1:0], tap_class};
  end

  logic first_half;
  logic second_half;

  assign first_half  = timing_valid[2];
  assign second_half = timing_valid[3];

  // Upper half waits one cycle
  logic         high_hold_clk;
  logic [255:0] high_hold_data;
  logic [31:0]  high_hold_mask;

  clock_gate u_high_hold_gate (
    .clk         (clk_ddr),
    .enable      (first_half),
    .test_enable (scan_en),
    .gated_clk   (high_hold_clk)
  );

  always_ff @(posedge high_hold_clk) begin
    if (timing_class[2]) begin
      high_hold_data <= be_stage_data[511:256];
      high_hold_mask <= be_stage_mask[63:32];
    end else begin
      high_hold_data <= hc_stage_data[511:256];
      high_hold_mask <= hc_stage_mask[63:32];
    end
  end

  // DFI write registers, mask inverted to DFI polarity
  logic wrdata_clk;

  clock_gate u_wrdata_gate (
    .clk         (clk_ddr),
    .enable      (first_half || second_half || ddr_rst),
    .test_enable (scan_en),
    .gated_clk   (wrdata_clk)
  );

  always_ff @(posedge wrdata_clk) begin
    if (second_half) begin
      dfi_wrdata <= high_hold_data;
    end else if (timing_class[2]) begin
      dfi_wrdata <= be_stage_data[255:0];
    end else begin
      dfi_wrdata <= hc_stage_data[255:0];
    end
  end

  always_ff @(posedge wrdata_clk) begin
    if (ddr_rst) begin
      dfi_wrdata_mask <= '1;
    end else if (second_half) begin
      dfi_wrdata_mask <= ~high_hold_mask;
    end else if (timing_class[2]) begin
      dfi_wrdata_mask <= ~be_stage_mask[31:0];
    end else begin
      dfi_wrdata_mask <= ~hc_stage_mask[31:0];
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      dfi_wrdata_en <= 1'b0;
    end else begin
      dfi_wrdata_en <= first_half || second_half;
    end
  end

  // ============================================================================
  // Read path
  // ============================================================================

  logic                   read_command;
  logic [READ_STAGES-1:0] read_delay;
  logic                   enable_early;
  logic                   enable_late;

  assign read_command = col_valid && !col_write;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[READ_STAGES-2:0], read_command};
    end
  end

  // dfi_rddata_en for cycles c+dfi_rden and c+dfi_rden+1
  always_comb begin
    enable_early = read_command;
    enable_late  = read_delay[0];
    for (int i = 2; i <= READ_STAGES; i++) begin
      if (read_tap == 4'(i)) begin
        enable_early = read_delay[i - 2];
        enable_late  = read_delay[i - 1];
      end
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      dfi_rddata_en <= 1'b0;
    end else begin
      dfi_rddata_en <= enable_early || enable_late;
    end
  end

  // Reads in flight, oldest first. At one read every two cycles, 32 entries
  // cover 64 cycles from the command to its data.
  logic [6:0] expected_head;
  logic [5:0] expected_count;
  logic       beat;
  logic       beat_high;
  logic       expected_class;
  logic [5:0] expected_line;

  register_fifo #(
    .WIDTH (7),
    .DEPTH (32)
  ) u_expected (
    .clk       (clk_ddr),
    .rst       (ddr_rst),
    .push      (read_command),
    .push_data ({col_class, col_line}),
    .pop       (beat && beat_high),
    .head      (expected_head),
    .count     (expected_count)
  );

  assign expected_class = expected_head[6];
  assign expected_line  = expected_head[5:0];

  // Read data ignored after a reset, while bursts issued before it drain
  logic [6:0] ignore_count;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      ignore_count <= 7'(IGNORE_CYCLES);
    end else if (ignore_count != '0) begin
      ignore_count <= ignore_count - 7'd1;
    end
  end

  // DFI read registers
  logic         capture_clk;
  logic         captured_valid;
  logic [255:0] captured_data;

  clock_gate u_capture_gate (
    .clk         (clk_ddr),
    .enable      (dfi_rddata_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_data <= dfi_rddata;
  end

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= dfi_rddata_valid && (ignore_count == '0);
    end
  end

  // Two beats per burst, lower half first
  assign beat = captured_valid && (expected_count != '0);

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      beat_high <= 1'b0;
    end else if (beat) begin
      beat_high <= !beat_high;
    end
  end

  // A beat outside a DFI slot waits one cycle
  logic         delay_valid;
  logic         delay_high;
  logic         delay_class;
  logic [5:0]   delay_line;
  logic         delay_clk;
  logic [255:0] delay_data;
  logic         park;

  assign park = beat && !dfi_slot;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= park;
    end
  end

  always_ff @(posedge clk_ddr) begin
    if (park) begin
      delay_high  <= beat_high;
      delay_class <= expected_class;
      delay_line  <= expected_line;
    end
  end

  clock_gate u_delay_gate (
    .clk         (clk_ddr),
    .enable      (park),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data <= captured_data;
  end

  // Buffer writes in the DFI slot
  logic direct_low;
  logic direct_high;

  assign direct_low  = dfi_slot && beat && !beat_high;
  assign direct_high = dfi_slot && beat && beat_high;

  // Halves alternate, so the parked beat is always the other half of the one
  // just captured. The source is chosen by beat_high alone.
  assign return_low_valid  = direct_low || (dfi_slot && delay_valid && !delay_high);
  assign return_low_class  = beat_high ? delay_class : expected_class;
  assign return_low_line   = beat_high ? delay_line : expected_line;
  assign return_low_data   = beat_high ? delay_data : captured_data;

  assign return_high_valid = direct_high || (dfi_slot && delay_valid && delay_high);
  assign return_high_class = beat_high ? expected_class : delay_class;
  assign return_high_line  = beat_high ? expected_line : delay_line;
  assign return_high_data  = beat_high ? captured_data : delay_data;

  // Read completions, once the upper half is written
  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      hc_rd_done <= 1'b0;
      be_rd_done <= 1'b0;
    end else begin
      hc_rd_done <= return_high_valid && !return_high_class;
      be_rd_done <= return_high_valid && return_high_class;
    end
  end

  always_ff @(posedge clk_ddr) begin
    hc_rd_done_line <= return_high_line;
    be_rd_done_line <= return_high_line;
  end

endmodule
