-- ==============================================================================
-- messages.m
-- Request, completion and reset messages of both classes
-- ==============================================================================

-- ------------------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------------------

const
  RECORDS     : 3;   -- requests alive per class, old and new across a reset
  DEPTH       : 2;   -- queue entries per class
  ORDER_DEPTH : 2;   -- response-order FIFO of each front end
  LINES       : 2;   -- lines per buffer
  LOCATIONS   : 2;
  COUNT_MOD   : 4;   -- handed and released counters
  FIFO_DEPTH  : 4;   -- reads in flight on the DFI, both classes

type
  class_t      : enum { HC, BE };
  request_id   : 0..RECORDS-1;
  request_opt  : 0..RECORDS;   -- RECORDS stands for none
  line_id      : 0..LINES-1;
  location_id  : 0..LOCATIONS-1;
  count_t      : 0..COUNT_MOD-1;
  queue_index  : 0..DEPTH-1;
  order_index  : 0..ORDER_DEPTH-1;
  fifo_index   : 0..FIFO_DEPTH-1;
  kind_t       : enum { READ, WRITE, CONFIG, RESERVED };
  buffer_t     : enum { WRITE_DATA, READ_DATA };
  front_t      : enum { F_IDLE, F_BEAT, F_WAIT, F_ERROR, F_ERROR_BEAT };
  stage_t      : enum { S_IDLE, S_QUEUED, S_STARTED, S_INFLIGHT };

  request_t : record
    front    : front_t;
    stage    : stage_t;
    discard  : boolean;
    kind     : kind_t;
    location : location_id;
    line     : line_id;
    older    : array [request_id] of boolean;
    applied  : boolean;
  end;

  line_t : record
    free  : boolean;
    done  : boolean;
    data  : request_opt;
    owner : request_opt;
  end;

  fifo_entry_t : record
    class : class_t;
    id    : request_id;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  request        : array [class_t] of array [request_id] of request_t;
  order          : array [class_t] of array [order_index] of request_id;
  order_count    : array [class_t] of 0..ORDER_DEPTH;
  queue          : array [class_t] of array [queue_index] of request_id;
  queue_count    : array [class_t] of 0..DEPTH;
  handoff        : array [class_t] of request_opt;
  handed         : array [class_t] of count_t;
  released       : array [class_t] of count_t;
  buffer         : array [class_t] of array [buffer_t] of array [line_id] of line_t;
  fifo           : array [fifo_index] of fifo_entry_t;
  fifo_count     : 0..FIFO_DEPTH;
  config_wait    : boolean;
  config_copy    : boolean;
  config_toggle  : boolean;
  ddr_reset      : boolean;
  front_reset    : array [class_t] of boolean;
  drop_seen      : array [class_t] of boolean;
  ddr_seen       : array [class_t] of boolean;
  quiet          : boolean;
  checked        : class_t;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

function buffer_of(kind: kind_t): buffer_t;
begin
  if kind = WRITE then
    return WRITE_DATA;
  end;
  return READ_DATA;
end;

function uses_line(kind: kind_t): boolean;
begin
  return kind = READ | kind = WRITE;
end;

function alive(c: class_t; r: request_id): boolean;
begin
  return request[c][r].front != F_IDLE | request[c][r].stage != S_IDLE;
end;

function occupancy(c: class_t): count_t;
begin
  return (handed[c] + COUNT_MOD - released[c]) % COUNT_MOD;
end;

function free_request(c: class_t): request_opt;
begin
  for r: request_id do
    if !alive(c, r) then
      return r;
    end;
  end;
  return RECORDS;
end;

function free_line(c: class_t; b: buffer_t): line_id;
begin
  for l: line_id do
    if buffer[c][b][l].free then
      return l;
    end;
  end;
  error "no free line";
end;

function has_free_line(c: class_t; b: buffer_t): boolean;
begin
  return exists l: line_id do buffer[c][b][l].free end;
end;

function config_pending(): boolean;
begin
  return exists r: request_id do
    request[HC][r].stage = S_QUEUED & request[HC][r].kind = CONFIG & !request[HC][r].applied
  end
  | (handoff[HC] != RECORDS & request[HC][handoff[HC]].kind = CONFIG);
end;

-- retire a request once no domain holds it
procedure retire(c: class_t; r: request_id);
begin
  if !alive(c, r) then
    request[c][r].discard := false;
    request[c][r].applied := false;
    undefine request[c][r].kind;
    undefine request[c][r].location;
    undefine request[c][r].line;
    for o: request_id do
      request[c][r].older[o] := false;
    end;
  end;
end;

procedure release_line(c: class_t; b: buffer_t; l: line_id);
begin
  buffer[c][b][l].free := true;
  buffer[c][b][l].done := false;
  buffer[c][b][l].data := RECORDS;
  buffer[c][b][l].owner := RECORDS;
end;

procedure claim_line(c: class_t; b: buffer_t; l: line_id; r: request_id);
begin
  assert buffer[c][b][l].owner = RECORDS "line handed to a second owner";
  buffer[c][b][l].free := false;
  buffer[c][b][l].done := false;
  buffer[c][b][l].owner := r;
end;

procedure order_pop(c: class_t);
begin
  for i: order_index do
    if i < order_count[c] - 1 then
      order[c][i] := order[c][i + 1];
    end;
  end;
  order_count[c] := order_count[c] - 1;
  undefine order[c][order_count[c]];
end;

procedure queue_remove(c: class_t; position: queue_index);
var removed: request_id;
begin
  removed := queue[c][position];
  for i: queue_index do
    if i >= position & i < queue_count[c] - 1 then
      queue[c][i] := queue[c][i + 1];
    end;
  end;
  queue_count[c] := queue_count[c] - 1;
  undefine queue[c][queue_count[c]];
  released[c] := (released[c] + 1) % COUNT_MOD;
  for o: request_id do
    request[c][o].older[removed] := false;
  end;
end;

procedure fifo_pop();
begin
  for i: fifo_index do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- column command of the request at one queue position
procedure issue(c: class_t; position: queue_index);
var r: request_id;
begin
  r := queue[c][position];

  -- same-line order in the class
  for i: queue_index do
    if i < position then
      assert request[c][queue[c][i]].location != request[c][r].location
        "request passes an older request to the same line";
    end;
  end;

  alias e: request[c][r] do
    queue_remove(c, position);
    if e.kind = WRITE then
      assert buffer[c][WRITE_DATA][e.line].data = r "write data is not the request's own";
      e.stage := S_IDLE;
      if e.discard then
        release_line(c, WRITE_DATA, e.line);
      else
        buffer[c][WRITE_DATA][e.line].done := true;
      end;
    else
      assert fifo_count < FIFO_DEPTH "read FIFO overflow";
      e.stage := S_INFLIGHT;
      fifo[fifo_count].class := c;
      fifo[fifo_count].id := r;
      fifo_count := fifo_count + 1;
    end;
  end;
  retire(c, r);
end;

-- request accepted at a port
procedure accept(c: class_t; kind: kind_t; location: location_id);
var r: request_id;
var l: line_id;
begin
  assert c = BE | !config_pending() "HC request accepted under stale settings";
  r := free_request(c);
  alias e: request[c][r] do
    e.kind := kind;
    e.discard := false;
    e.applied := false;
    if uses_line(kind) then
      e.location := location;
    end;
    order[c][order_count[c]] := r;
    order_count[c] := order_count[c] + 1;

    if ddr_reset then
      -- accepted before the front end saw the clk_ddr reset
      if c = BE & kind = WRITE then
        e.front := F_ERROR_BEAT;
      else
        e.front := F_ERROR;
      end;
    elsif kind = RESERVED then
      e.front := F_ERROR;
    else
      if uses_line(kind) then
        l := free_line(c, buffer_of(kind));
        e.line := l;
        claim_line(c, buffer_of(kind), l, r);
        if kind = WRITE then
          buffer[c][WRITE_DATA][l].data := r;
        end;
      end;
      if kind = CONFIG then
        config_wait := true;
        config_copy := config_toggle;
      end;
      handed[c] := (handed[c] + 1) % COUNT_MOD;
      if c = BE & kind = WRITE then
        e.front := F_BEAT;
      else
        e.front := F_WAIT;
        handoff[c] := r;
      end;
    end;
  end;
end;

function port_ready(c: class_t; kind: kind_t): boolean;
begin
  if front_reset[c] | ddr_seen[c] | handoff[c] != RECORDS then
    return false;
  end;
  if order_count[c] = ORDER_DEPTH | free_request(c) = RECORDS then
    return false;
  end;
  if c = HC & config_wait then
    return false;
  end;
  if c = BE & exists r: request_id do
       request[BE][r].front = F_BEAT | request[BE][r].front = F_ERROR_BEAT
     end then
    return false;
  end;
  if ddr_reset then
    return true;
  end;
  if kind != RESERVED & occupancy(c) >= DEPTH then
    return false;
  end;
  if uses_line(kind) & !has_free_line(c, buffer_of(kind)) then
    return false;
  end;
  return true;
end;

-- ------------------------------------------------------------------------------
-- Ports
-- ------------------------------------------------------------------------------

ruleset kind: kind_t; location: location_id do
  rule "hc accept"
    checked = HC & !quiet & port_ready(HC, kind) & (uses_line(kind) | location = 0)
  ==>
  begin
    accept(HC, kind, location);
  end;
end;

ruleset kind: kind_t; location: location_id do
  rule "be accept"
    checked = BE & !quiet & uses_line(kind) & port_ready(BE, kind)
  ==>
  begin
    accept(BE, kind, location);
  end;
end;

-- second beat of a BE write
ruleset r: request_id do
  rule "be second beat"
    (request[BE][r].front = F_BEAT | request[BE][r].front = F_ERROR_BEAT)
    & !front_reset[BE] & !ddr_seen[BE] & handoff[BE] = RECORDS
  ==>
  begin
    if request[BE][r].front = F_BEAT & !ddr_reset then
      request[BE][r].front := F_WAIT;
      handoff[BE] := r;
    elsif request[BE][r].front = F_BEAT then
      -- the clk_ddr side is in reset and will never sample it
      request[BE][r].front := F_ERROR;
      undefine request[BE][r].line;
    else
      request[BE][r].front := F_ERROR;
    end;
  end;
end;

function answerable(c: class_t): boolean;
begin
  if order_count[c] = 0 then
    return false;
  end;
  alias e: request[c][order[c][0]] do
    if e.front = F_ERROR then
      return true;
    elsif e.front = F_WAIT & e.kind = CONFIG then
      return !config_wait;
    elsif e.front = F_WAIT & uses_line(e.kind) then
      return buffer[c][buffer_of(e.kind)][e.line].done;
    end;
  end;
  return false;
end;

ruleset c: class_t do
  rule "response"
    !front_reset[c] & answerable(c)
  ==>
  var r: request_id;
  begin
    r := order[c][0];
    alias e: request[c][r] do
      if e.front = F_ERROR then
        -- reserved command, or a request lost to a clk_ddr reset: no line to free
        order_pop(c);
        e.front := F_IDLE;
        retire(c, r);
      elsif e.front = F_WAIT & e.kind = CONFIG & !config_wait then
        assert e.applied "packet answered before it took effect";
        order_pop(c);
        e.front := F_IDLE;
        retire(c, r);
      elsif e.front = F_WAIT & uses_line(e.kind) then
        if buffer[c][buffer_of(e.kind)][e.line].done then
          assert e.stage = S_IDLE "response ahead of completion";
          assert buffer[c][buffer_of(e.kind)][e.line].owner = r "response from a line of another request";
          if e.kind = READ then
            assert buffer[c][READ_DATA][e.line].data = r "read data of another request";
          end;
          release_line(c, buffer_of(e.kind), e.line);
          order_pop(c);
          e.front := F_IDLE;
          retire(c, r);
        end;
      end;
    end;
  end;
end;

rule "packet seen"
  config_wait & config_toggle != config_copy & !ddr_reset & !front_reset[HC]
==>
begin
  config_wait := false;
end;

-- ------------------------------------------------------------------------------
-- Queues and patterns
-- ------------------------------------------------------------------------------

ruleset c: class_t do
  rule "enqueue"
    handoff[c] != RECORDS & !ddr_reset
  ==>
  var r: request_id;
  begin
    r := handoff[c];
    handoff[c] := RECORDS;
    assert queue_count[c] < DEPTH "handoff into a full queue";
    alias e: request[c][r] do
      for i: queue_index do
        if i < queue_count[c] & uses_line(e.kind) then
          alias o: request[c][queue[c][i]] do
            if uses_line(o.kind) then
              e.older[queue[c][i]] := o.location = e.location;
            end;
          end;
        end;
      end;
      e.stage := S_QUEUED;
    end;
    queue[c][queue_count[c]] := r;
    queue_count[c] := queue_count[c] + 1;
  end;
end;

-- head alone, or head with a partner of its direction
ruleset partner: queue_index do
  rule "hc pattern start"
    !ddr_reset & queue_count[HC] > 0
    & !(exists i: queue_index do i < queue_count[HC] & request[HC][queue[HC][i]].stage = S_STARTED end)
    & uses_line(request[HC][queue[HC][0]].kind)
    & (partner = 0
       | (partner < queue_count[HC]
          & request[HC][queue[HC][partner]].kind = request[HC][queue[HC][0]].kind
          & !(exists o: request_id do request[HC][queue[HC][partner]].older[o] end)))
  ==>
  begin
    request[HC][queue[HC][0]].stage := S_STARTED;
    request[HC][queue[HC][partner]].stage := S_STARTED;
  end;
end;

-- pattern bursts leave in age order
ruleset position: queue_index do
  rule "hc column"
    !ddr_reset & position < queue_count[HC]
    & request[HC][queue[HC][position]].stage = S_STARTED
    & !(exists i: queue_index do i < position & request[HC][queue[HC][i]].stage = S_STARTED end)
  ==>
  begin
    assert !(exists o: request_id do request[HC][queue[HC][position]].older[o] end)
      "pattern burst behind an older request to the same line";
    issue(HC, position);
  end;
end;

rule "hc packet applied"
  !ddr_reset & queue_count[HC] > 0 & request[HC][queue[HC][0]].kind = CONFIG
==>
var r: request_id;
begin
  r := queue[HC][0];
  queue_remove(HC, 0);
  request[HC][r].stage := S_IDLE;
  request[HC][r].applied := true;
  config_toggle := !config_toggle;
  retire(HC, r);
end;

-- any entry with no older request to its line
ruleset position: queue_index do
  rule "be column"
    !ddr_reset & position < queue_count[BE]
    & !(exists o: request_id do request[BE][queue[BE][position]].older[o] end)
  ==>
  begin
    issue(BE, position);
  end;
end;

rule "read data"
  !ddr_reset & fifo_count > 0
==>
var c: class_t;
var r: request_id;
begin
  c := fifo[0].class;
  r := fifo[0].id;
  fifo_pop();
  alias e: request[c][r] do
    assert e.stage = S_INFLIGHT "read data for a request that expects none";
    e.stage := S_IDLE;
    if e.discard then
      release_line(c, READ_DATA, e.line);
    else
      buffer[c][READ_DATA][e.line].data := r;
      buffer[c][READ_DATA][e.line].done := true;
    end;
  end;
  retire(c, r);
end;

-- ------------------------------------------------------------------------------
-- Resets
-- ------------------------------------------------------------------------------

ruleset c: class_t do
  rule "front reset asserted"
    c = checked & !quiet & !front_reset[c]
  ==>
  begin
    front_reset[c] := true;
    drop_seen[c] := false;
    ddr_seen[c] := false;
    handoff[c] := RECORDS;
    for i: order_index do
      undefine order[c][i];
    end;
    order_count[c] := 0;
    if c = HC then
      config_wait := false;
    end;
    for r: request_id do
      request[c][r].front := F_IDLE;
      retire(c, r);
    end;
  end;
end;

-- The clk_ddr side drops unstarted entries and returns every line that no started
-- command holds. Freeing only the dropped entries' lines would leak the lines of the
-- lost handoff register and of completions still waiting for their response.
ruleset c: class_t do
  rule "front reset seen"
    front_reset[c] & !drop_seen[c]
  ==>
  var held: boolean;
  begin
    for i := DEPTH - 1 to 0 by -1 do
      if i < queue_count[c] & request[c][queue[c][i]].stage = S_QUEUED then
        request[c][queue[c][i]].stage := S_IDLE;
        queue_remove(c, i);
      end;
    end;
    for r: request_id do
      if request[c][r].stage = S_STARTED | request[c][r].stage = S_INFLIGHT then
        request[c][r].discard := true;
      end;
      retire(c, r);
    end;
    for b: buffer_t do
      for l: line_id do
        held := exists r: request_id do
          (request[c][r].stage = S_STARTED | request[c][r].stage = S_INFLIGHT)
          & buffer_of(request[c][r].kind) = b & request[c][r].line = l
        end;
        if !held then
          release_line(c, b, l);
        end;
      end;
    end;
    drop_seen[c] := true;
  end;
end;

ruleset c: class_t do
  rule "front reset released"
    front_reset[c] & drop_seen[c]
  ==>
  begin
    front_reset[c] := false;
    handed[c] := (released[c] + queue_count[c]) % COUNT_MOD;
  end;
end;

rule "ddr reset asserted"
  !quiet & !ddr_reset
==>
begin
  ddr_reset := true;
  config_toggle := false;
  for c: class_t do
    handoff[c] := RECORDS;
    for i: queue_index do
      undefine queue[c][i];
    end;
    queue_count[c] := 0;
    released[c] := 0;
    for b: buffer_t do
      for l: line_id do
        release_line(c, b, l);
      end;
    end;
    for r: request_id do
      request[c][r].stage := S_IDLE;
      retire(c, r);
    end;
  end;
  for i: fifo_index do
    undefine fifo[i];
  end;
  fifo_count := 0;
end;

-- each front end answers everything outstanding with an error
ruleset c: class_t do
  rule "ddr reset seen"
    c = checked & ddr_reset & !ddr_seen[c] & !front_reset[c]
  ==>
  begin
    ddr_seen[c] := true;
    handed[c] := 0;
    if c = HC then
      config_wait := false;
    end;
    for r: request_id do
      alias e: request[c][r] do
        if e.front = F_WAIT then
          e.front := F_ERROR;
          undefine e.line;
        elsif e.front = F_BEAT then
          e.front := F_ERROR_BEAT;
          undefine e.line;
        end;
      end;
    end;
  end;
end;

rule "ddr reset released"
  ddr_reset & (ddr_seen[checked] | front_reset[checked])
==>
begin
  ddr_reset := false;
end;

ruleset c: class_t do
  rule "ddr release seen"
    !ddr_reset & ddr_seen[c]
  ==>
  begin
    ddr_seen[c] := false;
  end;
end;

-- ------------------------------------------------------------------------------
-- Environment
-- ------------------------------------------------------------------------------

function drained(): boolean;
begin
  return !ddr_reset & fifo_count = 0
    & forall c: class_t do
        !front_reset[c] & !ddr_seen[c] & handoff[c] = RECORDS & queue_count[c] = 0
        & forall r: request_id do !alive(c, r) end
        & forall b: buffer_t do forall l: line_id do buffer[c][b][l].free end end
      end;
end;

-- no new requests or resets from here on
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & drained()
==>
begin
end;

-- one run for each port, the other port idle
ruleset port: class_t do
startstate
begin
  checked := port;
  quiet := false;
  ddr_reset := false;
  config_wait := false;
  config_copy := false;
  config_toggle := false;
  fifo_count := 0;
  for i: fifo_index do
    undefine fifo[i];
  end;
  for c: class_t do
    front_reset[c] := false;
    drop_seen[c] := true;
    ddr_seen[c] := false;
    handoff[c] := RECORDS;
    handed[c] := 0;
    released[c] := 0;
    order_count[c] := 0;
    queue_count[c] := 0;
    for i: order_index do
      undefine order[c][i];
    end;
    for i: queue_index do
      undefine queue[c][i];
    end;
    for r: request_id do
      request[c][r].front := F_IDLE;
      request[c][r].stage := S_IDLE;
      retire(c, r);
    end;
    for b: buffer_t do
      for l: line_id do
        release_line(c, b, l);
      end;
    end;
  end;
end;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "free line has no owner"
  forall c: class_t do forall b: buffer_t do forall l: line_id do
    buffer[c][b][l].free -> buffer[c][b][l].owner = RECORDS
  end end end;

-- a held line belongs to a live request, except until the drop that follows a front-end reset
invariant "no leaked line"
  forall c: class_t do forall b: buffer_t do forall l: line_id do
    !buffer[c][b][l].free ->
      (buffer[c][b][l].owner != RECORDS
       & ((front_reset[c] & !drop_seen[c])
          | (alive(c, buffer[c][b][l].owner)
             & !isundefined(request[c][buffer[c][b][l].owner].line)
             & request[c][buffer[c][b][l].owner].line = l
             & buffer_of(request[c][buffer[c][b][l].owner].kind) = b)))
  end end end;

invariant "queue occupancy matches the front-end count"
  forall c: class_t do
    (!front_reset[c] & !ddr_reset & !ddr_seen[c]) ->
      occupancy(c) = queue_count[c]
        + (handoff[c] != RECORDS ? 1 : 0)
        + (exists r: request_id do request[c][r].front = F_BEAT end ? 1 : 0)
  end;

invariant "every queued request is in the queue"
  forall c: class_t do forall r: request_id do
    (request[c][r].stage = S_QUEUED | request[c][r].stage = S_STARTED) ->
      exists i: queue_index do i < queue_count[c] & queue[c][i] = r end
  end end;

cover "two queued requests to one line"
  exists c: class_t do
    queue_count[c] = DEPTH
    & uses_line(request[c][queue[c][0]].kind) & uses_line(request[c][queue[c][1]].kind)
    & request[c][queue[c][0]].location = request[c][queue[c][1]].location
  end;

cover "pattern of two bursts"
  queue_count[HC] = DEPTH & forall i: queue_index do request[HC][queue[HC][i]].stage = S_STARTED end;

cover "packet behind a request"
  queue_count[HC] = DEPTH & request[HC][queue[HC][1]].kind = CONFIG;

cover "burst started across a front-end reset"
  exists c: class_t do exists r: request_id do
    front_reset[c] & request[c][r].stage = S_STARTED
  end end;

cover "read data discarded"
  exists c: class_t do exists r: request_id do
    request[c][r].stage = S_INFLIGHT & request[c][r].discard
  end end;

cover "error response after a clk_ddr reset"
  exists c: class_t do exists r: request_id do
    request[c][r].front = F_ERROR & request[c][r].kind = READ
  end end;

cover "every line of a buffer held"
  exists c: class_t do exists b: buffer_t do
    forall l: line_id do !buffer[c][b][l].free end
  end end;

liveness "outstanding requests drain"
  !quiet | drained();
