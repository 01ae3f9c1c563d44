// ==============================================================================
// be_scheduler.sv
// First-ready first-come BE command selection
// ==============================================================================

module be_scheduler #(
  parameter int DEPTH = 32
) (
  input  logic                clk_ddr,
  input  logic                ddr_rst,
  input  logic                io_rst_ddr,

  input  logic [DEPTH-1:0]    be_entry_valid,
  input  logic [DEPTH-1:0]    be_entry_hit,
  input  logic [DEPTH-1:0]    be_entry_open,
  input  logic [DEPTH-1:0]    be_entry_write,
  input  logic [2*DEPTH-1:0]  be_entry_bg,
  input  logic [2*DEPTH-1:0]  be_entry_ba,
  input  logic [16*DEPTH-1:0] be_entry_row,
  input  logic [7*DEPTH-1:0]  be_entry_col,
  input  logic [6*DEPTH-1:0]  be_entry_line,

  output logic                be_remove_valid,
  output logic [DEPTH-1:0]    be_remove_mask,

  input  logic                be_guard,
  input  logic [15:0]         hc_bank_mask,
  input  logic [15:0]         be_startable,
  input  logic [15:0]         be_turn_rows,
  input  logic [15:0]         be_turn_free,
  input  logic                write_turn,
  input  logic                refresh_pending,
  input  logic                be_grant,

  output logic                be_eligible,
  output logic                be_cmd_valid,
  output logic [1:0]          be_cmd_kind,
  output logic [1:0]          be_cmd_bg,
  output logic [1:0]          be_cmd_ba,
  output logic [15:0]         be_cmd_row,
  output logic [6:0]          be_cmd_col,
  output logic [5:0]          be_cmd_line
);

  localparam logic [1:0] KIND_PRE   = 2'd0;
  localparam logic [1:0] KIND_ACT   = 2'd1;
  localparam logic [1:0] KIND_READ  = 2'd2;
  localparam logic [1:0] KIND_WRITE = 2'd3;

  // Two requests to one line share bank, row, hit flag and reservation, so taking the
  // oldest hit and then the oldest miss never passes an older request to the same line.

  // ============================================================================
  // Oldest hit and oldest miss
  // ============================================================================

  logic [DEPTH-1:0] hits;
  logic [DEPTH-1:0] misses;
  logic [DEPTH-1:0] reserved;
  logic [DEPTH-1:0] startable;
  logic [DEPTH-1:0] first_hit;
  logic [DEPTH-1:0] first_miss;

  // Inside the guard window BE leaves alone every bank that a waiting HC request needs,
  // and opens rows only in the other banks. A row opened in a BE turn keeps its hits,
  // and a turn may open a row in a bank just out of tRC.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [3:0] bank;
      bank        = {be_entry_bg[2*i +: 2], be_entry_ba[2*i +: 2]};
      reserved[i] = be_guard & hc_bank_mask[bank] & ~(be_turn_rows[bank] & be_entry_hit[i])
                    & ~(be_turn_free[bank] & ~be_entry_hit[i]);
    end
  end

  // A miss waits while its bank cannot take its first command, so that it does
  // not hold back younger misses to free banks
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      startable[i] = be_startable[{be_entry_bg[2*i +: 2], be_entry_ba[2*i +: 2]}];
    end
  end

  // A turn between write patterns opens a row only in a bank that no BE write
  // waits for, so that the row's first column is a read
  logic [15:0]      write_banks;
  logic [DEPTH-1:0] write_bank_held;

  always_comb begin
    write_banks = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (be_entry_valid[i] & be_entry_write[i]) begin
        write_banks[{be_entry_bg[2*i +: 2], be_entry_ba[2*i +: 2]}] = 1'b1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      write_bank_held[i] = write_turn & write_banks[{be_entry_bg[2*i +: 2], be_entry_ba[2*i +: 2]}];
    end
  end

  assign hits   = be_entry_valid & be_entry_hit & ~reserved;
  assign misses = be_entry_valid & ~be_entry_hit & ~reserved & startable & ~write_bank_held;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [DEPTH-1:0] below;
      below         = (DEPTH'(1) << i) - 1'b1;
      first_hit[i]  = hits[i] & ~(|(hits & below));
      first_miss[i] = misses[i] & ~(|(misses & below));
    end
  end

  // Picks are stale for two cycles after a BE grant, until the queue has removed the entry
  logic             pick_valid;
  logic             pick_any_hit;
  logic             pick_any_miss;
  logic [DEPTH-1:0] pick_hit;
  logic [DEPTH-1:0] pick_miss;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      pick_valid    <= 1'b0;
      pick_any_hit  <= 1'b0;
      pick_any_miss <= 1'b0;
      pick_hit      <= '0;
      pick_miss     <= '0;
      be_eligible   <= 1'b0;
    end else begin
      pick_valid    <= ~be_grant & ~io_rst_ddr;
      pick_any_hit  <= |hits;
      pick_any_miss <= |misses;
      pick_hit      <= first_hit;
      pick_miss     <= first_miss;
      be_eligible   <= |(be_entry_valid & ~reserved);
    end
  end

  // ============================================================================
  // Command request
  // ============================================================================

  logic [DEPTH-1:0] chosen;
  logic             use_hit;
  logic             use_miss;
  logic             chosen_write;
  logic             chosen_open;
  logic [1:0]       chosen_bg;
  logic [1:0]       chosen_ba;
  logic [15:0]      chosen_row;
  logic [6:0]       chosen_col;
  logic [5:0]       chosen_line;
  logic [DEPTH-1:0] chosen_at_or_below;
  logic [1:0]       chosen_kind;

  // Misses open no row while a refresh waits
  assign use_hit  = pick_any_hit;
  assign use_miss = ~pick_any_hit & pick_any_miss & ~refresh_pending;
  assign chosen   = use_hit ? pick_hit : pick_miss;

  always_comb begin
    chosen_write = 1'b0;
    chosen_open  = 1'b0;
    chosen_bg    = '0;
    chosen_ba    = '0;
    chosen_row   = '0;
    chosen_col   = '0;
    chosen_line  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (chosen[i]) begin
        chosen_write = chosen_write | be_entry_write[i];
        chosen_open  = chosen_open  | be_entry_open[i];
        chosen_bg    = chosen_bg    | be_entry_bg[2*i +: 2];
        chosen_ba    = chosen_ba    | be_entry_ba[2*i +: 2];
        chosen_row   = chosen_row   | be_entry_row[16*i +: 16];
        chosen_col   = chosen_col   | be_entry_col[7*i +: 7];
        chosen_line  = chosen_line  | be_entry_line[6*i +: 6];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      chosen_at_or_below[i] = |(chosen & ((DEPTH'(2) << i) - 1'b1));
    end
  end

  always_comb begin
    if (use_hit) begin
      chosen_kind = chosen_write ? KIND_WRITE : KIND_READ;
    end else begin
      chosen_kind = chosen_open ? KIND_PRE : KIND_ACT;
    end
  end

  // A grant refers to the request of the previous cycle, kept in be_remove_mask
  logic             shadow_column;
  logic [DEPTH-1:0] request_mask;

  always_ff @(posedge clk_ddr) begin
    if (ddr_rst) begin
      be_cmd_valid   <= 1'b0;
      be_cmd_kind    <= '0;
      be_cmd_bg      <= '0;
      be_cmd_ba      <= '0;
      be_cmd_row     <= '0;
      be_cmd_col     <= '0;
      be_cmd_line    <= '0;
      be_remove_mask <= '0;
      shadow_column  <= 1'b0;
      request_mask    <= '0;
    end else begin
      be_cmd_valid   <= pick_valid & ~be_grant & ~io_rst_ddr & (use_hit | use_miss);
      be_cmd_kind    <= chosen_kind;
      be_cmd_bg      <= chosen_bg;
      be_cmd_ba      <= chosen_ba;
      be_cmd_row     <= chosen_row;
      be_cmd_col     <= chosen_col;
      be_cmd_line    <= chosen_line;
      request_mask    <= chosen_at_or_below;
      shadow_column  <= be_cmd_valid & be_cmd_kind[1];
      be_remove_mask <= request_mask;
    end
  end

  assign be_remove_valid = be_grant & shadow_column;

endmodule
