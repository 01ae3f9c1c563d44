// ==============================================================================
// clkgen.sv
// Clock divider, scan clock mux and reset synchronizers
// ==============================================================================

module clkgen (
  input  logic clk_ddr,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic div_sync,
  input  logic ddr_rst_n,
  input  logic cpu_rst_n,
  input  logic io_rst_n,

  output logic clk_ddr_tree,
  output logic clk_cpu,
  output logic clk_io,

  output logic cpu_phase,
  output logic io_phase,
  output logic cpu_edge,
  output logic io_edge,

  output logic ddr_rst,
  output logic full_rst,
  output logic cpu_rst,
  output logic io_rst,
  output logic cpu_rst_next,
  output logic io_rst_next,
  output logic cpu_rst_ddr,
  output logic io_rst_ddr,
  output logic ddr_rst_cpu,
  output logic ddr_rst_io,
  output logic ddr_rst_hold_cpu,
  output logic ddr_rst_hold_io,

  output logic phase_error
);

  // ----------------------------------------------------------------------------
  // Clock roots
  // ----------------------------------------------------------------------------

  logic clk_root;

  clock_mux u_scan_mux (
    .clk_0   (clk_ddr),
    .clk_1   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  clock_buffer u_ddr_buffer (
    .clk_in  (clk_root),
    .clk_out (clk_ddr_tree)
  );

  clock_gate u_cpu_gate (
    .clk         (clk_root),
    .enable      (cpu_phase),
    .test_enable (scan_mode),
    .gated_clk   (clk_cpu)
  );

  clock_gate u_io_gate (
    .clk         (clk_root),
    .enable      (io_phase),
    .test_enable (scan_mode),
    .gated_clk   (clk_io)
  );

  // ----------------------------------------------------------------------------
  // Divider
  // ----------------------------------------------------------------------------

  logic [1:0] div_count;
  logic       phase_hold;
  logic       misaligned;
  logic       sync_pending;

  assign misaligned = div_sync && (div_count != 2'd3);

  // Phase counter, set only by div_sync
  always_ff @(posedge clk_ddr_tree) begin
    if (div_sync) begin
      div_count <= 2'd0;
    end else begin
      div_count <= div_count + 2'd1;
    end
  end

  // A misaligned div_sync holds both gates closed until the count next
  // reaches 3, so that no divided period is shortened. While sync_pending is
  // set the count may be arbitrary (power-up, scan shift), so every pulse holds.
  always_ff @(posedge clk_ddr_tree) begin
    if (div_sync) begin
      phase_hold <= misaligned || sync_pending;
    end else if (div_count == 2'd2) begin
      phase_hold <= 1'b0;
    end
  end

  // Gate enables, high in the cycle that ends with a divided edge
  always_ff @(posedge clk_ddr_tree) begin
    cpu_phase <= !div_sync && !div_count[0] && (div_count[1] || !phase_hold);
    io_phase  <= !div_sync && (div_count == 2'd2);
  end

  always_ff @(posedge clk_ddr_tree) begin
    cpu_edge <= cpu_phase;
    io_edge  <= io_phase;
  end

  // Sticky phase error status, not raised while the phase is being set
  always_ff @(posedge clk_ddr_tree) begin
    if (ddr_rst) begin
      phase_error <= 1'b0;
    end else if (misaligned && !sync_pending) begin
      phase_error <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------------

  logic joint_reset_n;
  logic joint_rst;

  reset_sync u_ddr_reset_sync (
    .clk       (clk_ddr_tree),
    .reset_n   (ddr_rst_n),
    .scan_mode (scan_mode),
    .hold      (1'b0),
    .rst_next  (),
    .rst       (ddr_rst)
  );

  // High while all three reset inputs are asserted together
  assign joint_reset_n = ddr_rst_n | cpu_rst_n | io_rst_n;

  reset_sync u_joint_reset_sync (
    .clk       (clk_ddr_tree),
    .reset_n   (joint_reset_n),
    .scan_mode (scan_mode),
    .hold      (1'b0),
    .rst_next  (),
    .rst       (joint_rst)
  );

  assign full_rst = joint_rst;

  // The divided domains stay in reset after scan mode or a full reset until
  // div_sync has set the divider phase. The flag has no reset of its own.
  always_ff @(posedge clk_ddr_tree) begin
    if (scan_mode || joint_rst) begin
      sync_pending <= 1'b1;
    end else if (div_sync) begin
      sync_pending <= 1'b0;
    end
  end

  reset_sync u_cpu_reset_sync (
    .clk       (clk_cpu),
    .reset_n   (cpu_rst_n),
    .scan_mode (scan_mode),
    .hold      (sync_pending),
    .rst_next  (cpu_rst_next),
    .rst       (cpu_rst)
  );

  reset_sync u_io_reset_sync (
    .clk       (clk_io),
    .reset_n   (io_rst_n),
    .scan_mode (scan_mode),
    .hold      (sync_pending),
    .rst_next  (io_rst_next),
    .rst       (io_rst)
  );

  // ----------------------------------------------------------------------------
  // Resets re-timed across domains
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_ddr_tree) begin
    cpu_rst_ddr <= cpu_rst;
    io_rst_ddr  <= io_rst;
  end

  // A ddr reset shorter than a divided period is held until the divided
  // domain has seen it, so the front ends never miss one.
  always_ff @(posedge clk_ddr_tree) begin
    ddr_rst_hold_cpu <= ddr_rst || (ddr_rst_hold_cpu && !cpu_edge);
    ddr_rst_hold_io  <= ddr_rst || (ddr_rst_hold_io && !io_edge);
  end

  always_ff @(posedge clk_cpu) begin
    ddr_rst_cpu <= ddr_rst_hold_cpu;
  end

  always_ff @(posedge clk_io) begin
    ddr_rst_io <= ddr_rst_hold_io;
  end

endmodule
