// ==============================================================================
// buffers.sv
// Data buffer macros, slot multiplexers and free lists
// ==============================================================================

module buffers (
  input  logic         clk_ddr,
  input  logic         ddr_rst,
  input  logic         cpu_rst_ddr,
  input  logic         io_rst_ddr,
  input  logic         cpu_edge,
  input  logic         io_edge,

  // Allocation at the handoff
  input  logic         hc_hand_valid,
  input  logic [1:0]   hc_hand_cmd,
  input  logic         be_hand_valid,
  input  logic         be_hand_write,

  // Lines of dropped queue entries
  input  logic         hc_drop_valid,
  input  logic [63:0]  hc_drop_wlines,
  input  logic [63:0]  hc_drop_rlines,
  input  logic         be_drop_valid,
  input  logic [63:0]  be_drop_wlines,
  input  logic [63:0]  be_drop_rlines,

  // Offered lines and the done bit of each response head
  output logic [5:0]   hc_wbuf_next0,
  output logic [5:0]   hc_wbuf_next1,
  output logic [2:0]   hc_wbuf_next_count,
  output logic [5:0]   hc_rbuf_next0,
  output logic [5:0]   hc_rbuf_next1,
  output logic [2:0]   hc_rbuf_next_count,
  output logic [5:0]   be_wbuf_next0,
  output logic [5:0]   be_wbuf_next1,
  output logic [2:0]   be_wbuf_next_count,
  output logic [5:0]   be_rob_next0,
  output logic [5:0]   be_rob_next1,
  output logic [2:0]   be_rob_next_count,
  input  logic [5:0]   hc_head_line,
  input  logic         hc_head_write,
  output logic         hc_head_done,
  input  logic [5:0]   be_head_line,
  input  logic         be_head_write,
  output logic         be_head_done,

  // HC front end side
  input  logic         hc_fill_valid,
  input  logic [5:0]   hc_fill_line,
  input  logic [511:0] hc_fill_data,
  input  logic [63:0]  hc_fill_mask,
  input  logic         hc_fetch_valid,
  input  logic [5:0]   hc_fetch_line,
  output logic [511:0] hc_fetch_data,
  input  logic         hc_release_valid,
  input  logic         hc_release_write,
  input  logic [5:0]   hc_release_line,

  // BE front end side
  input  logic         be_fill_valid,
  input  logic         be_fill_high,
  input  logic [5:0]   be_fill_line,
  input  logic [255:0] be_fill_data,
  input  logic [31:0]  be_fill_mask,
  input  logic         be_fetch_low_valid,
  input  logic [5:0]   be_fetch_low_line,
  input  logic         be_fetch_high_valid,
  input  logic [5:0]   be_fetch_high_line,
  output logic [255:0] be_fetch_low_data,
  output logic [255:0] be_fetch_high_data,
  input  logic         be_release_valid,
  input  logic         be_release_write,
  input  logic [5:0]   be_release_line,

  // DFI side
  input  logic         drain_valid,
  input  logic         drain_class,
  input  logic [5:0]   drain_line,
  output logic [511:0] hc_drain_data,
  output logic [63:0]  hc_drain_mask,
  output logic [511:0] be_drain_data,
  output logic [63:0]  be_drain_mask,
  input  logic         return_low_valid,
  input  logic         return_low_class,
  input  logic [5:0]   return_low_line,
  input  logic [255:0] return_low_data,
  input  logic         return_high_valid,
  input  logic         return_high_class,
  input  logic [5:0]   return_high_line,
  input  logic [255:0] return_high_data,

  // Completions
  input  logic         hc_wr_done,
  input  logic [5:0]   hc_wr_done_line,
  input  logic         hc_rd_done,
  input  logic [5:0]   hc_rd_done_line,
  input  logic         be_wr_done,
  input  logic [5:0]   be_wr_done_line,
  input  logic         be_rd_done,
  input  logic [5:0]   be_rd_done_line
);

  // ----------------------------------------------------------------------------
  // Slots
  // ----------------------------------------------------------------------------

  // The cycle after a clk_cpu edge (cpu_edge) belongs to the front ends and
  // every other cycle to the DFI side. The BE side uses the cycle after a
  // clk_io edge (io_edge), which exists in every clk_io period even while the
  // divider holds a phase. Its read data then holds through the DFI writes
  // of the same period until the clk_io registers take it.

  logic front_slot;
  logic be_slot;

  assign front_slot = cpu_edge;
  assign be_slot    = io_edge;

  // ----------------------------------------------------------------------------
  // HC write buffer
  // ----------------------------------------------------------------------------

  logic       hc_wbuf_fill;
  logic       hc_wbuf_drain;
  logic       hc_wbuf_enable;
  logic [5:0] hc_wbuf_address;

  assign hc_wbuf_fill    = front_slot && hc_fill_valid;
  assign hc_wbuf_drain   = !front_slot && drain_valid && !drain_class;
  assign hc_wbuf_enable  = hc_wbuf_fill || hc_wbuf_drain;
  assign hc_wbuf_address = front_slot ? hc_fill_line : drain_line;

  sram_64x256 u_hc_wbuf_lo (
    .clk          (clk_ddr),
    .chip_enable  (hc_wbuf_enable),
    .write_enable (front_slot),
    .address      (hc_wbuf_address),
    .write_data   (hc_fill_data[255:0]),
    .read_data    (hc_drain_data[255:0])
  );

  sram_64x256 u_hc_wbuf_hi (
    .clk          (clk_ddr),
    .chip_enable  (hc_wbuf_enable),
    .write_enable (front_slot),
    .address      (hc_wbuf_address),
    .write_data   (hc_fill_data[511:256]),
    .read_data    (hc_drain_data[511:256])
  );

  regfile_64x64 u_hc_mask (
    .clk           (clk_ddr),
    .write_enable  (hc_wbuf_fill),
    .write_address (hc_fill_line),
    .write_data    (hc_fill_mask),
    .write_mask    ('1),
    .read_enable   (drain_valid && !drain_class),
    .read_address  (drain_line),
    .read_data     (hc_drain_mask)
  );

  // ----------------------------------------------------------------------------
  // HC read buffer
  // ----------------------------------------------------------------------------

  logic       hc_rbuf_fetch;
  logic       hc_rbuf_low_return;
  logic       hc_rbuf_high_return;
  logic       hc_rbuf_low_enable;
  logic       hc_rbuf_high_enable;
  logic [5:0] hc_rbuf_low_address;
  logic [5:0] hc_rbuf_high_address;

  assign hc_rbuf_fetch        = front_slot && hc_fetch_valid;
  assign hc_rbuf_low_return   = !front_slot && return_low_valid && !return_low_class;
  assign hc_rbuf_high_return  = !front_slot && return_high_valid && !return_high_class;
  assign hc_rbuf_low_enable   = hc_rbuf_fetch || hc_rbuf_low_return;
  assign hc_rbuf_high_enable  = hc_rbuf_fetch || hc_rbuf_high_return;
  assign hc_rbuf_low_address  = front_slot ? hc_fetch_line : return_low_line;
  assign hc_rbuf_high_address = front_slot ? hc_fetch_line : return_high_line;

  sram_64x256 u_hc_rbuf_lo (
    .clk          (clk_ddr),
    .chip_enable  (hc_rbuf_low_enable),
    .write_enable (!front_slot),
    .address      (hc_rbuf_low_address),
    .write_data   (return_low_data),
    .read_data    (hc_fetch_data[255:0])
  );

  sram_64x256 u_hc_rbuf_hi (
    .clk          (clk_ddr),
    .chip_enable  (hc_rbuf_high_enable),
    .write_enable (!front_slot),
    .address      (hc_rbuf_high_address),
    .write_data   (return_high_data),
    .read_data    (hc_fetch_data[511:256])
  );

  // ----------------------------------------------------------------------------
  // BE write buffer
  // ----------------------------------------------------------------------------

  logic       be_wbuf_drain;
  logic       be_wbuf_low_enable;
  logic       be_wbuf_high_enable;
  logic [5:0] be_wbuf_address;

  assign be_wbuf_drain       = !front_slot && drain_valid && drain_class;
  assign be_wbuf_low_enable  = (be_slot && be_fill_valid && !be_fill_high) || be_wbuf_drain;
  assign be_wbuf_high_enable = (be_slot && be_fill_valid && be_fill_high) || be_wbuf_drain;
  assign be_wbuf_address     = front_slot ? be_fill_line : drain_line;

  sram_64x256 u_be_wbuf_lo (
    .clk          (clk_ddr),
    .chip_enable  (be_wbuf_low_enable),
    .write_enable (front_slot),
    .address      (be_wbuf_address),
    .write_data   (be_fill_data),
    .read_data    (be_drain_data[255:0])
  );

  sram_64x256 u_be_wbuf_hi (
    .clk          (clk_ddr),
    .chip_enable  (be_wbuf_high_enable),
    .write_enable (front_slot),
    .address      (be_wbuf_address),
    .write_data   (be_fill_data),
    .read_data    (be_drain_data[511:256])
  );

  // Each beat writes its own half of the line mask
  logic [63:0] be_mask_select;

  assign be_mask_select = be_fill_high ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  regfile_64x64 u_be_mask (
    .clk           (clk_ddr),
    .write_enable  (be_slot && be_fill_valid),
    .write_address (be_fill_line),
    .write_data    ({be_fill_mask, be_fill_mask}),
    .write_mask    (be_mask_select),
    .read_enable   (drain_valid && drain_class),
    .read_address  (drain_line),
    .read_data     (be_drain_mask)
  );

  // ----------------------------------------------------------------------------
  // BE reorder buffer
  // ----------------------------------------------------------------------------

  logic       be_rob_low_return;
  logic       be_rob_high_return;
  logic       be_rob_low_enable;
  logic       be_rob_high_enable;
  logic [5:0] be_rob_low_address;
  logic [5:0] be_rob_high_address;

  assign be_rob_low_return   = !front_slot && return_low_valid && return_low_class;
  assign be_rob_high_return  = !front_slot && return_high_valid && return_high_class;
  assign be_rob_low_enable   = (be_slot && be_fetch_low_valid) || be_rob_low_return;
  assign be_rob_high_enable  = (be_slot && be_fetch_high_valid) || be_rob_high_return;
  assign be_rob_low_address  = front_slot ? be_fetch_low_line : return_low_line;
  assign be_rob_high_address = front_slot ? be_fetch_high_line : return_high_line;

  sram_64x256 u_be_rob_lo (
    .clk          (clk_ddr),
    .chip_enable  (be_rob_low_enable),
    .write_enable (!front_slot),
    .address      (be_rob_low_address),
    .write_data   (return_low_data),
    .read_data    (be_fetch_low_data)
  );

  sram_64x256 u_be_rob_hi (
    .clk          (clk_ddr),
    .chip_enable  (be_rob_high_enable),
    .write_enable (!front_slot),
    .address      (be_rob_high_address),
    .write_data   (return_high_data),
    .read_data    (be_fetch_high_data)
  );

  // ----------------------------------------------------------------------------
  // Free lists
  // ----------------------------------------------------------------------------

  logic [63:0] hc_wbuf_done;
  logic [63:0] hc_rbuf_done;
  logic [63:0] be_wbuf_done;
  logic [63:0] be_rob_done;

  // Front-end registers hold for a whole divided cycle, so each is sampled in
  // exactly one clk_ddr cycle: cpu_edge for clk_cpu, io_edge for clk_io.

  logic hc_handoff;
  logic hc_release;
  logic be_handoff;
  logic be_release;

  assign hc_handoff = cpu_edge && hc_hand_valid;
  assign hc_release = cpu_edge && hc_release_valid;
  assign be_handoff = io_edge && be_hand_valid;
  assign be_release = io_edge && be_release_valid;

  free_list u_hc_wbuf_lines (
    .clk           (clk_ddr),
    .rst           (ddr_rst),
    .allocate      (hc_handoff && (hc_hand_cmd == 2'd1)),
    .release_valid (hc_release && hc_release_write),
    .release_line  (hc_release_line),
    .drop_valid    (hc_drop_valid),
    .drop_lines    (hc_drop_wlines),
    .done_valid    (hc_wr_done),
    .done_line     (hc_wr_done_line),
    .orphan        (cpu_rst_ddr),
    .next0         (hc_wbuf_next0),
    .next1         (hc_wbuf_next1),
    .next_count    (hc_wbuf_next_count),
    .done          (hc_wbuf_done)
  );

  free_list u_hc_rbuf_lines (
    .clk           (clk_ddr),
    .rst           (ddr_rst),
    .allocate      (hc_handoff && (hc_hand_cmd == 2'd0)),
    .release_valid (hc_release && !hc_release_write),
    .release_line  (hc_release_line),
    .drop_valid    (hc_drop_valid),
    .drop_lines    (hc_drop_rlines),
    .done_valid    (hc_rd_done),
    .done_line     (hc_rd_done_line),
    .orphan        (cpu_rst_ddr),
    .next0         (hc_rbuf_next0),
    .next1         (hc_rbuf_next1),
    .next_count    (hc_rbuf_next_count),
    .done          (hc_rbuf_done)
  );

  free_list u_be_wbuf_lines (
    .clk           (clk_ddr),
    .rst           (ddr_rst),
    .allocate      (be_handoff && be_hand_write),
    .release_valid (be_release && be_release_write),
    .release_line  (be_release_line),
    .drop_valid    (be_drop_valid),
    .drop_lines    (be_drop_wlines),
    .done_valid    (be_wr_done),
    .done_line     (be_wr_done_line),
    .orphan        (io_rst_ddr),
    .next0         (be_wbuf_next0),
    .next1         (be_wbuf_next1),
    .next_count    (be_wbuf_next_count),
    .done          (be_wbuf_done)
  );

  free_list u_be_rob_lines (
    .clk           (clk_ddr),
    .rst           (ddr_rst),
    .allocate      (be_handoff && !be_hand_write),
    .release_valid (be_release && !be_release_write),
    .release_line  (be_release_line),
    .drop_valid    (be_drop_valid),
    .drop_lines    (be_drop_rlines),
    .done_valid    (be_rd_done),
    .done_line     (be_rd_done_line),
    .orphan        (io_rst_ddr),
    .next0         (be_rob_next0),
    .next1         (be_rob_next1),
    .next_count    (be_rob_next_count),
    .done          (be_rob_done)
  );

  // ----------------------------------------------------------------------------
  // Done bit of the oldest response
  // ----------------------------------------------------------------------------

  // The line multiplexer sits here, registered, so that each front end reads
  // one flip-flop when it decides on a response. The BE bit is sampled in
  // the BE slot, together with the reorder buffer read, so a line counted as
  // done was written before that read.
  always_ff @(posedge clk_ddr) begin
    hc_head_done <= hc_head_write ? hc_wbuf_done[hc_head_line] : hc_rbuf_done[hc_head_line];
  end

  always_ff @(posedge clk_ddr) begin
    if (be_slot) begin
      be_head_done <= be_head_write ? be_wbuf_done[be_head_line] : be_rob_done[be_head_line];
    end
  end

endmodule
