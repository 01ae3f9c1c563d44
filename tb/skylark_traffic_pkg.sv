// ==============================================================================
// skylark_traffic_pkg.sv
// Request generators for the HC and BE agents
// ==============================================================================

`timescale 1ns / 1ps

package skylark_traffic_pkg;

  import skylark_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Modes and settings
  // ----------------------------------------------------------------------------

  localparam int TRAFFIC_NONE      = 0;
  localparam int TRAFFIC_STREAM    = 1;
  localparam int TRAFFIC_ALTERNATE = 2;
  localparam int TRAFFIC_ROW_HITS  = 3;
  localparam int TRAFFIC_RANDOM    = 4;
  localparam int TRAFFIC_GROUPS    = 5;
  localparam int TRAFFIC_MIXED     = 6;
  localparam int TRAFFIC_READS     = 7;
  localparam int TRAFFIC_ONE_GROUP = 8;
  localparam int TRAFFIC_BANK_ROWS = 9;

  int hc_mode = TRAFFIC_NONE;
  int be_mode = TRAFFIC_NONE;

  // HC stream, generating in the first hc_duty_on cycles of every
  // hc_duty_on + hc_duty_off when hc_duty_off is set
  int hc_duty_on = 0;
  int hc_duty_off = 0;
  int hc_budget_select = 3;
  int hc_budget_random = 0;
  int hc_write_percent = 50;
  int hc_partial_mask_percent = 20;
  int hc_hold_percent = 0;
  int hc_stream_index = 0;
  int hc_run_left = 0;
  int hc_run_write = 0;
  int hc_reserved_percent = 0;

  // outstanding requests at which a generator waits, 0 for none
  int hc_outstanding_limit = 0;
  int be_outstanding_limit = 0;

  // bank group of TRAFFIC_ONE_GROUP
  int hc_group = 3;

  // BE stream. TRAFFIC_GROUPS keeps one row open in every bank and moves to
  // another bank group with each request, so that a backlog of row hits is
  // limited by tCCD_S alone.
  int be_write_percent = 30;
  int be_partial_mask_percent = 20;
  int be_hold_percent = 0;
  int be_run_left = 0;
  int be_run_bank = 0;
  int be_run_row = 0;
  int be_run_column = 0;

  // BE reads to random lines, at most this many outstanding
  int be_read_limit = 16;

  // TRAFFIC_BANK_ROWS keeps to one to three fixed rows in each bank
  int be_bank_row_count [16];
  int be_bank_rows [16][3];

  // BE agent handshakes
  int be_response_ready_percent = 100;
  int be_beat_gap_percent = 0;

  // lines that both ports hit in mixed traffic
  bit [26:0] hot_locations [8];
  bit [26:0] bank_locations [8];

  // ----------------------------------------------------------------------------
  // Locations
  // ----------------------------------------------------------------------------

  // HC streams use rows with bit 15 clear and BE streams rows with it set, so
  // the class of a DFI burst can be told from its row in throughput runs.
  function automatic bit [26:0] hc_stream_location(int index, int row_base);
    return make_location(index % 4, (index / 4) % 4, row_base + index / 2048, (index / 16) % 128);
  endfunction

  function automatic bit [26:0] random_location();
    return make_location(random_range(0, 3), random_range(0, 3), random_range(0, 65535), random_range(0, 127));
  endfunction

  function automatic void choose_shared_locations();
    for (int i = 0; i < 8; i++) begin
      hot_locations[i] = make_location(i % 4, random_range(0, 3), random_range(0, 255), random_range(0, 127));
      bank_locations[i] = make_location(2, 1, 4096 + random_range(0, 3), random_range(0, 127));
    end
  endfunction

  function automatic void choose_bank_rows(int most);
    for (int bank = 0; bank < 16; bank++) begin
      be_bank_row_count[bank] = random_range(1, most);
      for (int i = 0; i < 3; i++) begin
        be_bank_rows[bank][i] = 32768 + random_range(0, 4095);
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Stimulus builders
  // ----------------------------------------------------------------------------

  function automatic stimulus_t make_stimulus(int command, bit [26:0] location, int select, int partial_percent);
    stimulus_t stimulus;
    stimulus.command = command;
    stimulus.address = address_of(location);
    stimulus.budget_select = select;
    stimulus.data = random_line();
    stimulus.mask = random_percent(partial_percent) ? random_mask() : '1;
    stimulus.hold = 0;
    stimulus.tag = 0;
    return stimulus;
  endfunction

  function automatic void hc_push_address(int command, bit [26:0] address, int select, int tag);
    stimulus_t stimulus;
    stimulus = make_stimulus(command, 0, select, hc_partial_mask_percent);
    stimulus.address = address;
    stimulus.tag = tag;
    hc_stimulus.push_back(stimulus);
  endfunction

  function automatic void be_push_address(int command, bit [26:0] address, int tag);
    stimulus_t stimulus;
    stimulus = make_stimulus(command, 0, 0, be_partial_mask_percent);
    stimulus.address = address;
    stimulus.tag = tag;
    be_stimulus.push_back(stimulus);
  endfunction

  function automatic void hc_push(int command, bit [26:0] location, int select, int tag);
    stimulus_t stimulus;
    stimulus = make_stimulus(command, location, select, hc_partial_mask_percent);
    stimulus.tag = tag;
    hc_stimulus.push_back(stimulus);
  endfunction

  function automatic void hc_push_config(int index, int value);
    stimulus_t stimulus;
    stimulus.command = COMMAND_CONFIG;
    stimulus.address = {21'h0, index[5:0]};
    stimulus.address[26:6] = random32();
    stimulus.budget_select = random_range(0, 3);
    stimulus.data = random_line();
    stimulus.data[31:0] = value;
    stimulus.mask = {random32(), random32()};
    stimulus.hold = 0;
    stimulus.tag = 0;
    hc_stimulus.push_back(stimulus);
  endfunction

  function automatic void be_push(int command, bit [26:0] location, int tag);
    stimulus_t stimulus;
    stimulus = make_stimulus(command, location, 0, be_partial_mask_percent);
    stimulus.tag = tag;
    be_stimulus.push_back(stimulus);
  endfunction

  // ----------------------------------------------------------------------------
  // HC generator
  // ----------------------------------------------------------------------------

  function automatic void hc_traffic_step();
    stimulus_t stimulus;
    int        select;
    int        command;
    int        pick;
    bit [26:0] location;
    select = hc_budget_random ? random_range(0, 3) : hc_budget_select;
    if (hc_duty_off > 0 && cycle % (hc_duty_on + hc_duty_off) >= hc_duty_on) begin
      return;
    end
    if (hc_outstanding_limit > 0 && hc_outstanding.size() >= hc_outstanding_limit) begin
      return;
    end
    case (hc_mode)
      TRAFFIC_STREAM: begin
        if (hc_run_left == 0) begin
          hc_run_left = random_range(4, 16);
          hc_run_write = random_percent(hc_write_percent);
        end
        hc_run_left--;
        command = hc_run_write ? COMMAND_WRITE : COMMAND_READ;
        if (random_percent(hc_reserved_percent)) begin
          command = COMMAND_RESERVED;
        end
        stimulus = make_stimulus(command, hc_stream_location(hc_stream_index, 16), select, hc_partial_mask_percent);
        hc_stream_index++;
      end
      TRAFFIC_ALTERNATE: begin
        command = hc_stream_index % 2 ? COMMAND_WRITE : COMMAND_READ;
        stimulus = make_stimulus(command, hc_stream_location(hc_stream_index, 16), select, hc_partial_mask_percent);
        hc_stream_index++;
      end
      TRAFFIC_MIXED: begin
        command = random_percent(hc_write_percent) ? COMMAND_WRITE : COMMAND_READ;
        stimulus = make_stimulus(command, hc_stream_location(hc_stream_index, 16), select, hc_partial_mask_percent);
        hc_stream_index++;
      end
      TRAFFIC_ONE_GROUP: begin
        command = random_percent(hc_write_percent) ? COMMAND_WRITE : COMMAND_READ;
        location = make_location(hc_group, random_range(0, 3), random_range(16, 4095), random_range(0, 127));
        stimulus = make_stimulus(command, location, select, hc_partial_mask_percent);
      end
      TRAFFIC_RANDOM: begin
        pick = random_range(0, 99);
        if (pick < 40) begin
          location = hot_locations[random_range(0, 7)];
        end
        else if (pick < 55) begin
          location = bank_locations[random_range(0, 7)];
        end
        else if (pick < 75) begin
          location = hc_stream_location(hc_stream_index, 16);
          hc_stream_index++;
        end
        else begin
          location = random_location();
        end
        pick = random_range(0, 99);
        command = pick < 55 ? COMMAND_READ : COMMAND_WRITE;
        if (random_percent(hc_reserved_percent)) begin
          command = COMMAND_RESERVED;
        end
        stimulus = make_stimulus(command, location, select, hc_partial_mask_percent);
      end
      default: begin
        return;
      end
    endcase
    if (random_percent(hc_hold_percent)) begin
      stimulus.hold = random_range(1, 6);
    end
    hc_stimulus.push_back(stimulus);
  endfunction

  // ----------------------------------------------------------------------------
  // BE generator
  // ----------------------------------------------------------------------------

  function automatic void be_traffic_step();
    stimulus_t stimulus;
    int        command;
    int        pick;
    bit [26:0] location;
    int        bank;
    if (be_outstanding_limit > 0 && be_outstanding.size() >= be_outstanding_limit) begin
      return;
    end
    case (be_mode)
      TRAFFIC_ROW_HITS: begin
        if (be_run_left == 0) begin
          be_run_left = random_range(8, 16);
          be_run_bank = random_range(0, 15);
          be_run_row = 32768 + random_range(0, 7);
          be_run_column = random_range(0, 127);
        end
        be_run_left--;
        location = make_location(be_run_bank / 4, be_run_bank % 4, be_run_row, be_run_column);
        be_run_column = (be_run_column + 1) % 128;
        command = random_percent(be_write_percent) ? COMMAND_WRITE : COMMAND_READ;
        stimulus = make_stimulus(command, location, 0, be_partial_mask_percent);
      end
      TRAFFIC_GROUPS: begin
        be_run_bank = (be_run_bank + 5) % 16;
        be_run_column = (be_run_column + 1) % 128;
        location = make_location(be_run_bank / 4, be_run_bank % 4, 32776, be_run_column);
        command = random_percent(be_write_percent) ? COMMAND_WRITE : COMMAND_READ;
        stimulus = make_stimulus(command, location, 0, be_partial_mask_percent);
      end
      TRAFFIC_READS: begin
        if (be_outstanding.size() >= be_read_limit) begin
          return;
        end
        location = make_location(random_range(0, 3), random_range(0, 3), 32768 + random_range(0, 4095), random_range(0, 127));
        stimulus = make_stimulus(COMMAND_READ, location, 0, be_partial_mask_percent);
      end
      TRAFFIC_BANK_ROWS: begin
        bank = random_range(0, 15);
        location = make_location(bank / 4, bank % 4, be_bank_rows[bank][random_range(0, be_bank_row_count[bank] - 1)],
                                 random_range(0, 127));
        command = random_percent(be_write_percent) ? COMMAND_WRITE : COMMAND_READ;
        stimulus = make_stimulus(command, location, 0, be_partial_mask_percent);
      end
      TRAFFIC_RANDOM: begin
        pick = random_range(0, 99);
        if (pick < 40) begin
          location = hot_locations[random_range(0, 7)];
        end
        else if (pick < 55) begin
          location = bank_locations[random_range(0, 7)];
        end
        else if (pick < 80) begin
          location = make_location(random_range(0, 3), random_range(0, 3), 32768 + random_range(0, 3), random_range(0, 127));
        end
        else begin
          location = random_location();
        end
        command = random_percent(be_write_percent) ? COMMAND_WRITE : COMMAND_READ;
        stimulus = make_stimulus(command, location, 0, be_partial_mask_percent);
      end
      default: begin
        return;
      end
    endcase
    if (random_percent(be_hold_percent)) begin
      stimulus.hold = random_range(1, 4);
    end
    be_stimulus.push_back(stimulus);
  endfunction

endpackage
