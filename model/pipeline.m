-- ==============================================================================
-- pipeline.m
-- Queues, pattern engine and reorder buffer by clk_ddr cycle
-- ==============================================================================

-- ------------------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------------------

const
  HC_DEPTH     : 3;
  WINDOW       : 3;   -- pattern candidates, oldest first
  BE_DEPTH     : 3;
  GROUPS       : 2;   -- one bank in each bank group
  ROWS         : 2;
  LINES        : 2;   -- lines per buffer
  ORDER_DEPTH  : 4;   -- outstanding requests per port, bounded by the lines
  RETURN_DEPTH : 2;   -- clk_ddr cycles from read command to read data
  REQUESTS     : 3;   -- requests in one run of each port
  STALL_LIMIT  : 16;  -- cycles without a burst or response once arrivals stop

type
  group_t      : scalarset(GROUPS);
  row_t        : scalarset(ROWS);
  line_id      : 0..LINES-1;
  hc_index     : 0..HC_DEPTH-1;
  be_index     : 0..BE_DEPTH-1;
  order_index  : 0..ORDER_DEPTH-1;
  return_index : 0..RETURN_DEPTH-1;
  class_t      : enum { HC, BE };
  buffer_t     : enum { WRITE_DATA, READ_DATA };
  pattern_t    : enum { P_IDLE, P_PREPARE, P_RUN };
  slack_t      : enum { S_NONE, S_PUSH };   -- S_PUSH: HC pattern due, BE opens no row

  hc_entry_t : record
    write   : boolean;
    group   : group_t;
    line    : line_id;
    started : boolean;
    older   : array [hc_index] of boolean;
  end;

  be_entry_t : record
    write : boolean;
    group : group_t;
    row   : row_t;
    line  : line_id;
    hit   : boolean;
    older : array [be_index] of boolean;
  end;

  order_entry_t : record
    write : boolean;
    line  : line_id;
  end;

  bank_t : record
    open  : boolean;
    hc    : boolean;   -- row opened by an HC pattern, closed by its own auto-precharge
    row   : row_t;
    timer : 0..2;   -- 2 only inside the cycle that closes the bank
  end;

  return_t : record
    valid : boolean;
    class : class_t;
    line  : line_id;
  end;

  line_t : record
    free : boolean;
    done : boolean;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  hc_queue        : array [hc_index] of hc_entry_t;
  hc_count        : 0..HC_DEPTH;
  be_queue        : array [be_index] of be_entry_t;
  be_count        : 0..BE_DEPTH;
  order           : array [class_t] of array [order_index] of order_entry_t;
  order_count     : array [class_t] of 0..ORDER_DEPTH;
  buffer          : array [class_t] of array [buffer_t] of array [line_id] of line_t;
  bank            : array [group_t] of bank_t;
  read_return     : array [return_index] of return_t;
  pattern         : pattern_t;
  pattern_phase   : 0..3;
  pattern_bursts  : 1..2;
  hc_select       : boolean;
  refresh_pending : boolean;
  stall           : 0..STALL_LIMIT;
  requests_left   : array [class_t] of 0..REQUESTS;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

function buffer_of(write: boolean): buffer_t;
begin
  if write then
    return WRITE_DATA;
  end;
  return READ_DATA;
end;

function has_free_line(c: class_t; b: buffer_t): boolean;
begin
  return exists l: line_id do buffer[c][b][l].free end;
end;

-- the free list hands out its lowest free line
function free_line(c: class_t; b: buffer_t): line_id;
begin
  for l: line_id do
    if buffer[c][b][l].free then
      return l;
    end;
  end;
  error "no free line";
end;

function hc_blocked(i: hc_index): boolean;
begin
  return exists o: hc_index do hc_queue[i].older[o] end;
end;

function be_blocked(i: be_index): boolean;
begin
  return exists o: be_index do be_queue[i].older[o] end;
end;

function be_eligible(): boolean;
begin
  return exists i: be_index do i < be_count & !be_blocked(i) end;
end;

-- oldest started entry, or the one after it
function started_entry(second: boolean): hc_index;
var seen: boolean;
begin
  seen := false;
  for i: hc_index do
    if i < hc_count & hc_queue[i].started then
      if !second | seen then
        return i;
      end;
      seen := true;
    end;
  end;
  error "pattern slot without an entry";
end;

procedure clear_hc(i: hc_index);
begin
  undefine hc_queue[i];
  hc_queue[i].started := false;
  for o: hc_index do
    hc_queue[i].older[o] := false;
  end;
end;

procedure clear_be(i: be_index);
begin
  undefine be_queue[i];
  be_queue[i].hit := false;
  for o: be_index do
    be_queue[i].older[o] := false;
  end;
end;

procedure remove_hc(position: hc_index);
begin
  for i: hc_index do
    if i >= position & i < hc_count - 1 then
      hc_queue[i] := hc_queue[i + 1];
    end;
  end;
  hc_count := hc_count - 1;
  clear_hc(hc_count);
  for i: hc_index do
    for o: hc_index do
      if o >= position & o < HC_DEPTH - 1 then
        hc_queue[i].older[o] := hc_queue[i].older[o + 1];
      end;
    end;
    hc_queue[i].older[HC_DEPTH - 1] := false;
  end;
end;

procedure remove_be(position: be_index);
begin
  for i: be_index do
    if i >= position & i < be_count - 1 then
      be_queue[i] := be_queue[i + 1];
    end;
  end;
  be_count := be_count - 1;
  clear_be(be_count);
  for i: be_index do
    for o: be_index do
      if o >= position & o < BE_DEPTH - 1 then
        be_queue[i].older[o] := be_queue[i].older[o + 1];
      end;
    end;
    be_queue[i].older[BE_DEPTH - 1] := false;
  end;
end;

procedure close_bank(g: group_t);
begin
  bank[g].open := false;
  bank[g].hc := false;
  undefine bank[g].row;
  bank[g].timer := 2;
  for i: be_index do
    if i < be_count & be_queue[i].group = g then
      be_queue[i].hit := false;
    end;
  end;
end;

procedure open_bank(g: group_t);
begin
  assert !bank[g].open "activate to an open bank";
  assert bank[g].timer = 0 "activate before the bank timer expired";
  bank[g].open := true;
end;

procedure open_hc_bank(g: group_t);
begin
  open_bank(g);
  bank[g].hc := true;
end;

procedure open_be_bank(g: group_t; r: row_t);
begin
  open_bank(g);
  bank[g].row := r;
  for i: be_index do
    if i < be_count & be_queue[i].group = g then
      be_queue[i].hit := be_queue[i].row = r;
    end;
  end;
end;

procedure column(c: class_t; write: boolean; line: line_id; g: group_t;
                 var returned: return_t; var progress: boolean);
begin
  progress := true;
  assert !buffer[c][buffer_of(write)][line].free "column command for a line with no owner";
  if write then
    buffer[c][WRITE_DATA][line].done := true;
  else
    returned.valid := true;
    returned.class := c;
    returned.line := line;
  end;
end;

-- precharge an open target bank, or activate the first burst
procedure prepare_pattern(var next_phase: boolean);
var first: hc_index;
var second: hc_index;
begin
  next_phase := false;
  first := started_entry(false);
  if bank[hc_queue[first].group].open then
    close_bank(hc_queue[first].group);
    return;
  end;
  if pattern_bursts = 2 then
    second := started_entry(true);
    if bank[hc_queue[second].group].open then
      close_bank(hc_queue[second].group);
      return;
    end;
    if bank[hc_queue[second].group].timer != 0 then
      return;
    end;
  end;
  if bank[hc_queue[first].group].timer = 0 then
    open_hc_bank(hc_queue[first].group);
    next_phase := true;
  end;
end;

function quiet(): boolean;
begin
  return forall c: class_t do requests_left[c] = 0 end;
end;

function drained(): boolean;
begin
  return hc_count = 0 & be_count = 0 & pattern = P_IDLE
    & forall c: class_t do order_count[c] = 0 end
    & forall i: return_index do !read_return[i].valid end
    & forall c: class_t do forall b: buffer_t do forall l: line_id do
        buffer[c][b][l].free
      end end end;
end;

-- ------------------------------------------------------------------------------
-- One clk_ddr cycle
-- ------------------------------------------------------------------------------

procedure cycle(slack: slack_t; refresh: boolean);
var returned: return_t;
var next_select: boolean;
var next_phase: boolean;
var position: hc_index;
var chosen: be_index;
var found: boolean;
var head_hit: boolean;
var progress: boolean;
begin
  progress := false;
  returned.valid := false;
  undefine returned.class;
  undefine returned.line;

  -- registered select from the start of the cycle
  next_select := hc_count > 0 & (slack = S_PUSH | !be_eligible());

  -- read data into its buffer
  if read_return[RETURN_DEPTH - 1].valid then
    alias r: read_return[RETURN_DEPTH - 1] do
      assert !buffer[r.class][READ_DATA][r.line].free "read data for a line with no owner";
      buffer[r.class][READ_DATA][r.line].done := true;
    end;
  end;

  -- responses in request order
  for c: class_t do
    if order_count[c] > 0 then
      alias head: order[c][0] do
        if buffer[c][buffer_of(head.write)][head.line].done then
          progress := true;
          buffer[c][buffer_of(head.write)][head.line].free := true;
          buffer[c][buffer_of(head.write)][head.line].done := false;
          for i: order_index do
            if i < order_count[c] - 1 then
              order[c][i] := order[c][i + 1];
            end;
          end;
          order_count[c] := order_count[c] - 1;
          undefine order[c][order_count[c]];
        end;
      end;
    end;
  end;

  -- command bus
  if pattern = P_RUN then
    if pattern_phase = 1 & pattern_bursts = 2 then
      position := started_entry(true);
      open_hc_bank(hc_queue[position].group);
    elsif pattern_phase >= 2 then
      position := started_entry(false);
      for i: hc_index do
        if i < position then
          assert hc_queue[i].group != hc_queue[position].group
            "HC burst passes an older request to the same line";
        end;
      end;
      alias g: hc_queue[position].group do
        assert bank[g].open & bank[g].hc "HC burst to a bank its pattern did not open";
        column(HC, hc_queue[position].write, hc_queue[position].line, g, returned, progress);
        close_bank(g);
      end;
      remove_hc(position);
      if pattern_phase - 1 = pattern_bursts then
        pattern := P_IDLE;
        undefine pattern_phase;
        undefine pattern_bursts;
      end;
    end;
    if pattern = P_RUN then
      pattern_phase := pattern_phase + 1;
    end;

  elsif pattern = P_PREPARE then
    prepare_pattern(next_phase);
    if next_phase then
      pattern := P_RUN;
      pattern_phase := 1;
    end;

  elsif refresh_pending then
    if exists g: group_t do bank[g].open end then
      for g: group_t do
        if bank[g].open then
          close_bank(g);
        end;
      end;
    elsif forall g: group_t do bank[g].timer = 0 end then
      -- refresh holds every bank as a precharge does
      refresh_pending := false;
      for g: group_t do
        bank[g].timer := 2;
      end;
    end;

  elsif hc_select & hc_count > 0 then
    -- head, and the oldest same-direction partner of another bank group in the window
    hc_queue[0].started := true;
    pattern_bursts := 1;
    found := false;
    for i: hc_index do
      if !found & i > 0 & i < hc_count & i < WINDOW
         & hc_queue[i].write = hc_queue[0].write
         & hc_queue[i].group != hc_queue[0].group
         & !hc_blocked(i) then
        hc_queue[i].started := true;
        pattern_bursts := 2;
        found := true;
      end;
    end;
    prepare_pattern(next_phase);
    if next_phase then
      pattern := P_RUN;
      pattern_phase := 1;
    else
      pattern := P_PREPARE;
    end;

  elsif be_count > 0 then
    -- oldest row hit, else the oldest request opens its row
    found := false;
    for i: be_index do
      if !found & i < be_count & be_queue[i].hit & !be_blocked(i) then
        chosen := i;
        found := true;
      end;
    end;
    head_hit := found;
    for i: be_index do
      if !found & i < be_count & !be_blocked(i) then
        chosen := i;
        found := true;
      end;
    end;
    if found then
      alias e: be_queue[chosen] do
        if head_hit then
          for i: be_index do
            if i < chosen then
              assert be_queue[i].group != e.group | be_queue[i].row != e.row
                "BE burst passes an older request to the same line";
            end;
          end;
          assert bank[e.group].open & !bank[e.group].hc & bank[e.group].row = e.row
            "BE burst to a closed bank or another row";
          column(BE, e.write, e.line, e.group, returned, progress);
          remove_be(chosen);
        elsif bank[e.group].open then
          assert bank[e.group].hc | bank[e.group].row != e.row "row-hit flag lost";
          close_bank(e.group);
        elsif bank[e.group].timer = 0 & slack = S_NONE then
          open_be_bank(e.group, e.row);
        end;
      end;
    end;
  end;

  -- read data pipeline
  for i := RETURN_DEPTH - 1 to 1 by -1 do
    read_return[i] := read_return[i - 1];
  end;
  read_return[0] := returned;

  -- bank timers count down
  for g: group_t do
    if bank[g].timer > 0 then
      bank[g].timer := bank[g].timer - 1;
    end;
  end;
  hc_select := next_select;
  if quiet() & !progress & !drained() then
    stall := stall + 1;
  else
    stall := 0;
  end;
  if refresh then
    refresh_pending := true;
  end;
end;

procedure claim(c: class_t; write: boolean; line: line_id);
begin
  requests_left[c] := requests_left[c] - 1;
  buffer[c][buffer_of(write)][line].free := false;
  buffer[c][buffer_of(write)][line].done := false;
  order[c][order_count[c]].write := write;
  order[c][order_count[c]].line := line;
  order_count[c] := order_count[c] + 1;
end;

-- A new entry takes its row-hit flag and same-line bits after the command and the
-- removal of its own cycle. Taken from the start of the cycle, the flag goes stale
-- when its bank is activated or precharged in that cycle.
procedure arrive_hc(write: boolean; group: group_t; line: line_id);
begin
  assert hc_count < HC_DEPTH "HC queue overflow";
  alias e: hc_queue[hc_count] do
    e.write := write;
    e.group := group;
    e.line := line;
    e.started := false;
    for i: hc_index do
      e.older[i] := i < hc_count & hc_queue[i].group = group;
    end;
  end;
  hc_count := hc_count + 1;
  claim(HC, write, line);
end;

procedure arrive_be(write: boolean; group: group_t; row: row_t; line: line_id);
begin
  assert be_count < BE_DEPTH "BE queue overflow";
  alias e: be_queue[be_count] do
    e.write := write;
    e.group := group;
    e.row := row;
    e.line := line;
    e.hit := bank[group].open & !bank[group].hc & bank[group].row = row;
    for i: be_index do
      e.older[i] := i < be_count & be_queue[i].group = group & be_queue[i].row = row;
    end;
  end;
  be_count := be_count + 1;
  claim(BE, write, line);
end;

-- ------------------------------------------------------------------------------
-- Inputs
-- ------------------------------------------------------------------------------

function arrival_allowed(c: class_t; write: boolean): boolean;
begin
  if requests_left[c] = 0 | order_count[c] = ORDER_DEPTH | !has_free_line(c, buffer_of(write)) then
    return false;
  end;
  if c = HC then
    return hc_count < HC_DEPTH;
  end;
  return be_count < BE_DEPTH;
end;

-- once arrivals stop the slack monitor stays quiet and no refresh falls due
function inputs_allowed(slack: slack_t; refresh: boolean): boolean;
begin
  if quiet() then
    return slack = S_NONE & !refresh;
  end;
  return (slack = S_PUSH -> hc_count > 0)
    & (refresh -> !refresh_pending);
end;

ruleset slack: slack_t; refresh: boolean do
  rule "cycle"
    inputs_allowed(slack, refresh)
  ==>
  begin
    cycle(slack, refresh);
  end;
end;

ruleset write: boolean; group: group_t; slack: slack_t; refresh: boolean do
  rule "cycle with HC request"
    arrival_allowed(HC, write) & inputs_allowed(slack, refresh)
  ==>
  var line: line_id;
  begin
    -- the line comes from the free list as it stood at the start of the cycle
    line := free_line(HC, buffer_of(write));
    cycle(slack, refresh);
    arrive_hc(write, group, line);
  end;
end;

ruleset write: boolean; group: group_t; row: row_t; slack: slack_t; refresh: boolean do
  rule "cycle with BE request"
    arrival_allowed(BE, write) & inputs_allowed(slack, refresh)
  ==>
  var line: line_id;
  begin
    line := free_line(BE, buffer_of(write));
    cycle(slack, refresh);
    arrive_be(write, group, row, line);
  end;
end;

-- both ports may stop early
rule "arrivals stop"
  !quiet()
==>
begin
  for c: class_t do
    requests_left[c] := 0;
  end;
end;

startstate
begin
  stall := 0;
  requests_left[HC] := REQUESTS;
  requests_left[BE] := REQUESTS;
  hc_count := 0;
  be_count := 0;
  for i: hc_index do
    clear_hc(i);
  end;
  for i: be_index do
    clear_be(i);
  end;
  for c: class_t do
    order_count[c] := 0;
    for i: order_index do
      undefine order[c][i];
    end;
    for b: buffer_t do
      for l: line_id do
        buffer[c][b][l].free := true;
        buffer[c][b][l].done := false;
      end;
    end;
  end;
  for g: group_t do
    bank[g].open := false;
    bank[g].hc := false;
    undefine bank[g].row;
    bank[g].timer := 0;
  end;
  for i: return_index do
    read_return[i].valid := false;
    undefine read_return[i].class;
    undefine read_return[i].line;
  end;
  pattern := P_IDLE;
  undefine pattern_phase;
  undefine pattern_bursts;
  hc_select := false;
  refresh_pending := false;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

-- every held line belongs to exactly one outstanding request
invariant "line ownership"
  forall c: class_t do forall b: buffer_t do forall l: line_id do
    (buffer[c][b][l].free ->
       !exists i: order_index do
         i < order_count[c] & buffer_of(order[c][i].write) = b & order[c][i].line = l
       end)
    & (!buffer[c][b][l].free ->
       exists i: order_index do
         i < order_count[c] & buffer_of(order[c][i].write) = b & order[c][i].line = l
         & !exists j: order_index do
             j < order_count[c] & j != i & buffer_of(order[c][j].write) = b & order[c][j].line = l
           end
       end)
  end end end;

invariant "queued requests hold their lines"
  (forall i: hc_index do i < hc_count -> !buffer[HC][buffer_of(hc_queue[i].write)][hc_queue[i].line].free end)
  & (forall i: be_index do i < be_count -> !buffer[BE][buffer_of(be_queue[i].write)][be_queue[i].line].free end);

invariant "row-hit flags match the open rows"
  forall i: be_index do
    i < be_count ->
      be_queue[i].hit = (bank[be_queue[i].group].open & !bank[be_queue[i].group].hc
                         & bank[be_queue[i].group].row = be_queue[i].row)
  end;

invariant "pattern bursts in distinct bank groups"
  forall i: hc_index do forall j: hc_index do
    (i < j & j < hc_count & hc_queue[i].started & hc_queue[j].started) ->
      hc_queue[i].group != hc_queue[j].group
  end end;

cover "BE row hit ahead of an older miss"
  be_count >= 2 & !be_queue[0].hit & be_queue[1].hit;

cover "pattern of two bursts across the window"
  pattern = P_RUN & pattern_bursts = 2 & hc_count = HC_DEPTH & hc_queue[WINDOW - 1].started;

cover "pattern waits for a BE row"
  pattern = P_PREPARE & exists g: group_t do bank[g].open end;

cover "refresh due with both queues full"
  refresh_pending & hc_count = HC_DEPTH & be_count = BE_DEPTH;

cover "read data of both classes in flight"
  read_return[0].valid & read_return[1].valid & read_return[0].class != read_return[1].class;

invariant "requests drain once arrivals stop"
  stall < STALL_LIMIT;
