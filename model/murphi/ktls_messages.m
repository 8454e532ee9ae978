const
  SEGMENTS: 3;
  UNITS: 3*SEGMENTS;
  SLOTS: 2;
  INTAKE_DEPTH: 2;
  FIFO_DEPTH: 2;
  RESPONDER_DEPTH: 2;

type
  connection_t: scalarset(2);
  generation_t: scalarset(2);
  tag_t: scalarset(RESPONDER_DEPTH);
  unit_t: 0..UNITS;
  record_id_t: 0..2;
  slot_t: 0..SLOTS-1;
  index_t: 0..FIFO_DEPTH;

  accumulator_t: record
    generation: generation_t;
    connection: connection_t;
    record_id: record_id_t;
    covered: unit_t;
  end;

  packet_kind_t: enum { LOAD, FRESH, CONTEXT, RETRANSMIT };

  packet_t: record
    kind: packet_kind_t;
    connection: connection_t;
    start: unit_t;
    era: generation_t;
    owner: generation_t;
  end;

  gap_t: enum { NO_GAP, GAP_WAIT, GAP_DONE };

  entry_t: record
    kind: packet_kind_t;
    connection: connection_t;
    start: unit_t;
    era: generation_t;
    owner: generation_t;
    index: index_t;
    decided: boolean;
    failed: boolean;
    gap: gap_t;
    accumulator: accumulator_t;
  end;

  fetch_word_t: record
    tag: tag_t;
    connection: connection_t;
    first: unit_t;
    last: unit_t;
  end;

  held_request_t: record
    word: fetch_word_t;
    live: boolean;
  end;

  request_state_t: enum { REQUEST_OVERDUE, REQUEST_ECHO, REQUEST_RECEIVE };

  connection_state_t: record
    valid: boolean;
    generation: generation_t;
    era: generation_t;
    latest: slot_t;
  end;

  checkpoint_t: record
    valid: boolean;
    record_id: record_id_t;
    position: unit_t;
    accumulator: accumulator_t;
  end;

  host_t: record
    loaded: boolean;
    generation: generation_t;
    position: 0..SEGMENTS;
  end;

var
  host: array [connection_t] of host_t;
  intake: array [0..INTAKE_DEPTH-1] of packet_t;
  intake_count: 0..INTAKE_DEPTH;

  connection_state: array [connection_t] of connection_state_t;
  checkpoints: array [connection_t] of array [slot_t] of checkpoint_t;
  fifo: array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count: 0..FIFO_DEPTH;
  context_valid: boolean;
  context: packet_t;
  request_valid: boolean;
  request: fetch_word_t;
  request_state: request_state_t;
  gap_timeout_shown: boolean;
  port_discard: boolean;

  responder: array [0..RESPONDER_DEPTH-1] of held_request_t;
  responder_count: 0..RESPONDER_DEPTH;
  responding: boolean;

  response_reset: boolean;

  reset_done: boolean;

-- stream layout

-- every key carries the same three fresh segments, in units of a third of a
-- segment. record 0 holds units 0 to 3 with its tag in unit 3, record 1 holds
-- units 4 to 7 with its tag in unit 7, and record 2 starts at unit 8.

function first_record(u: unit_t): record_id_t;
begin
  return (u < 4) ? 0 : ((u < 8) ? 1 : 2);
end;

function record_start(r: record_id_t): unit_t;
begin
  return (r = 0) ? 0 : ((r = 1) ? 4 : 8);
end;

function tag_start(r: record_id_t): unit_t;
begin
  return (r = 0) ? 3 : ((r = 1) ? 7 : UNITS);
end;

-- tag bytes are never hashed. a checkpoint at or inside a tag holds the
-- finished tag, and a gap ends at the first tag byte.
function hash_end(u: unit_t): unit_t;
begin
  return (u > tag_start(first_record(u))) ? tag_start(first_record(u)) : u;
end;

function retransmit_start(u: unit_t): boolean;
begin
  return u = 1 | u = 3 | u = 5 | u = 7;
end;

function retransmit_end(u: unit_t): unit_t;
begin
  return (u + 3 > UNITS) ? UNITS : u + 3;
end;

-- properties

function right_accumulator(a: accumulator_t; c: connection_t; r: record_id_t; covered: unit_t): boolean;
begin
  return a.generation = connection_state[c].generation
       & a.connection = c
       & a.record_id = r
       & a.covered = covered;
end;

-- checkpoint choice

function latest_checkpoint(c: connection_t; u: unit_t): 0..SLOTS;
var best: 0..SLOTS;
begin
  best := SLOTS;
  for s: slot_t do
    if checkpoints[c][s].valid
       & checkpoints[c][s].record_id = first_record(u)
       & checkpoints[c][s].position <= u then
      if best = SLOTS then
        best := s;
      elsif checkpoints[c][s].position > checkpoints[c][best].position then
        best := s;
      end;
    end;
  end;
  return best;
end;

function gap_start(c: connection_t; u: unit_t): unit_t;
var best: 0..SLOTS;
begin
  best := latest_checkpoint(c, u);
  return (best = SLOTS) ? record_start(first_record(u)) : hash_end(checkpoints[c][best].position);
end;

function refused(e: entry_t): boolean;
begin
  return !connection_state[e.connection].valid
       | e.era != connection_state[e.connection].era;
end;

-- a zero-length gap is never requested
function needs_fetch(e: entry_t): boolean;
begin
  return !e.failed
       & e.kind = RETRANSMIT
       & !refused(e)
       & gap_start(e.connection, e.start) != hash_end(e.start);
end;

-- a fresh segment waits while the previous fresh segment of its connection
-- is still in the FIFO, because its checkpoint is written back at the end
function write_back_pending(i: index_t): boolean;
begin
  return exists j: 0..FIFO_DEPTH-1 do
           j < i
           & !fifo[j].failed
           & fifo[j].kind = FRESH
           & fifo[j].connection = fifo[i].connection
         end;
end;

function tag_held(t: tag_t): boolean;
begin
  return exists i: 0..RESPONDER_DEPTH-1 do
           i < responder_count & responder[i].word.tag = t
         end;
end;

function waiting_entry(): index_t;
begin
  for i := 0 to FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].gap = GAP_WAIT then
        return i;
      end;
    end;
  end;
  return FIFO_DEPTH;
end;

-- queues

procedure push_intake(p: packet_t);
begin
  intake[intake_count] := p;
  intake_count := intake_count + 1;
end;

procedure pop_intake();
begin
  for i := 1 to INTAKE_DEPTH-1 do
    intake[i-1] := intake[i];
  end;
  undefine intake[INTAKE_DEPTH-1];
  intake_count := intake_count - 1;
end;

-- index is the distance from the oldest entry, which keeps the order check
-- free of a running count
procedure pop_fifo();
begin
  for i := 1 to FIFO_DEPTH-1 do
    fifo[i-1] := fifo[i];
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
  for i := 0 to FIFO_DEPTH-1 do
    if i < fifo_count then
      fifo[i].index := fifo[i].index - 1;
    end;
  end;
end;

procedure pop_responder();
begin
  for i := 1 to RESPONDER_DEPTH-1 do
    responder[i-1] := responder[i];
  end;
  undefine responder[RESPONDER_DEPTH-1];
  responder_count := responder_count - 1;
end;

procedure fail(var e: entry_t);
begin
  e.failed := true;
  e.decided := true;
  e.gap := NO_GAP;
  undefine e.kind;
  undefine e.connection;
  undefine e.start;
  undefine e.era;
  undefine e.owner;
  undefine e.accumulator;
end;

-- only the tag of a request that nothing waits for is kept
procedure close_request();
begin
  request_valid := false;
  undefine request;
  undefine request_state;
  undefine gap_timeout_shown;
  for i := 0 to RESPONDER_DEPTH-1 do
    if i < responder_count then
      responder[i].live := false;
      undefine responder[i].word.connection;
      undefine responder[i].word.first;
      undefine responder[i].word.last;
    end;
  end;
end;

procedure accept_request();
begin
  responder[responder_count].word := request;
  responder[responder_count].live := true;
  responder_count := responder_count + 1;
  request_state := REQUEST_ECHO;
  undefine gap_timeout_shown;
end;

procedure start_accumulator(var e: entry_t);
var best: 0..SLOTS;
begin
  best := latest_checkpoint(e.connection, e.start);
  if best = SLOTS then
    e.accumulator.generation := connection_state[e.connection].generation;
    e.accumulator.connection := e.connection;
    e.accumulator.record_id := first_record(e.start);
    e.accumulator.covered := record_start(first_record(e.start));
  else
    e.accumulator := checkpoints[e.connection][best].accumulator;
  end;
  assert "data: tag started from the wrong accumulator"
    right_accumulator(e.accumulator, e.connection, first_record(e.start),
                      gap_start(e.connection, e.start));
end;

-- start

startstate "start"
begin
  for c: connection_t do
    host[c].loaded := false;
    undefine host[c].generation;
    host[c].position := 0;
    connection_state[c].valid := false;
    undefine connection_state[c].generation;
    undefine connection_state[c].era;
    undefine connection_state[c].latest;
    for s: slot_t do
      checkpoints[c][s].valid := false;
      undefine checkpoints[c][s].record_id;
      undefine checkpoints[c][s].position;
      undefine checkpoints[c][s].accumulator;
    end;
  end;
  undefine intake;
  intake_count := 0;
  undefine fifo;
  fifo_count := 0;
  context_valid := false;
  undefine context;
  request_valid := false;
  undefine request;
  undefine request_state;
  undefine gap_timeout_shown;
  port_discard := false;
  undefine responder;
  responder_count := 0;
  responding := false;
  undefine response_reset;
  reset_done := false;
end;

-- host

ruleset c: connection_t do

  ruleset g: generation_t do
    rule "host loads a key"
      !responding & intake_count < INTAKE_DEPTH & (host[c].loaded -> g != host[c].generation)
    ==>
    var p: packet_t;
    begin
      host[c].loaded := true;
      host[c].generation := g;
      host[c].position := 0;
      p.kind := LOAD;
      p.connection := c;
      p.era := g;
      push_intake(p);
    end;

    -- data first sent under an earlier key, whose record starts before the
    -- current key start
    rule "host retransmits old-key data"
      !responding & host[c].loaded & g != host[c].generation & intake_count = 0
    ==>
    var p: packet_t;
    begin
      p.kind := CONTEXT;
      p.connection := c;
      p.start := 1;
      p.era := g;
      push_intake(p);
      p.kind := RETRANSMIT;
      undefine p.era;
      p.owner := g;
      push_intake(p);
    end;
  end;

  rule "host sends a fresh segment"
    !responding & host[c].loaded & host[c].position < SEGMENTS & intake_count < INTAKE_DEPTH
  ==>
  var p: packet_t;
  begin
    p.kind := FRESH;
    p.connection := c;
    p.start := 3*host[c].position;
    p.owner := host[c].generation;
    push_intake(p);
    host[c].position := host[c].position + 1;
  end;

  ruleset u: unit_t do
    rule "host retransmits"
      !responding & retransmit_start(u) & host[c].loaded & retransmit_end(u) <= 3*host[c].position
      & intake_count = 0
    ==>
    var p: packet_t;
    begin
      p.kind := CONTEXT;
      p.connection := c;
      p.start := u;
      p.era := host[c].generation;
      push_intake(p);
      p.kind := RETRANSMIT;
      undefine p.era;
      p.owner := host[c].generation;
      push_intake(p);
    end;
  end;

end;

-- intake

rule "engine accepts a packet"
  !responding
  & intake_count > 0
  & (intake[0].kind = LOAD -> fifo_count = 0 & !request_valid)
  & (intake[0].kind = FRESH | intake[0].kind = RETRANSMIT -> fifo_count < FIFO_DEPTH)
==>
var p: packet_t;
var e: entry_t;
begin
  p := intake[0];
  pop_intake();

  if context_valid & p.kind != RETRANSMIT then
    error "packet other than its retransmitted segment after a retransmission context";
  end;

  switch p.kind

    case LOAD:
      connection_state[p.connection].valid := true;
      connection_state[p.connection].generation := p.era;
      connection_state[p.connection].era := p.era;
      connection_state[p.connection].latest := SLOTS-1;
      for s: slot_t do
        checkpoints[p.connection][s].valid := false;
        undefine checkpoints[p.connection][s].record_id;
        undefine checkpoints[p.connection][s].position;
        undefine checkpoints[p.connection][s].accumulator;
      end;

    case CONTEXT:
      context_valid := true;
      context := p;

    case FRESH, RETRANSMIT:
      e.kind := p.kind;
      e.connection := p.connection;
      e.start := p.start;
      e.owner := p.owner;
      e.index := fifo_count;
      e.decided := false;
      e.failed := false;
      e.gap := NO_GAP;
      if p.kind = RETRANSMIT then
        if context_valid & context.connection = p.connection & context.start = p.start then
          e.era := context.era;
        else
          cover "retransmitted segment without its context" true;
          fail(e);
        end;
        context_valid := false;
        undefine context;
      end;
      fifo[fifo_count] := e;
      fifo_count := fifo_count + 1;

  else
    error "unknown packet kind";
  end;
end;

-- tracker decisions, in intake order

ruleset i: 0..FIFO_DEPTH-1 do

  rule "tracker decides a segment"
    !responding
    & i < fifo_count
    & !fifo[i].decided
    & (forall j: 0..FIFO_DEPTH-1 do j < i -> fifo[j].decided end)
    & !(fifo[i].kind = FRESH & write_back_pending(i))
    & !needs_fetch(fifo[i])
  ==>
  var best: 0..SLOTS;
  begin
    alias e: fifo[i]; c: fifo[i].connection; u: fifo[i].start do

    if e.kind = FRESH then
      if !connection_state[c].valid then
        fail(e);
      elsif u = 0 then
        start_accumulator(e);
      else
        best := SLOTS;
        for s: slot_t do
          if checkpoints[c][s].valid & checkpoints[c][s].position = u then
            best := s;
          end;
        end;
        if best = SLOTS then
          error "data: fresh segment found no checkpoint at its sequence";
        end;
        e.accumulator := checkpoints[c][best].accumulator;
        assert "data: fresh segment hashed onto the wrong accumulator"
          right_accumulator(e.accumulator, c, first_record(u), hash_end(u));
      end;
    elsif refused(e) then
      if connection_state[c].valid then
        cover "retransmission refused" true;
      end;
      fail(e);
    else
      cover "retransmission tag from a checkpoint without a gap" true;
      start_accumulator(e);
      e.gap := GAP_DONE;
      undefine e.accumulator;
    end;

    if !e.failed then
      e.decided := true;
      undefine e.era;
    end;
    end;
  end;

  ruleset t: tag_t; accepted: boolean do
    rule "tracker requests a gap"
      i < fifo_count
      & !fifo[i].decided
      & (forall j: 0..FIFO_DEPTH-1 do j < i -> fifo[j].decided end)
      & needs_fetch(fifo[i])
      & !request_valid
      & responder_count < RESPONDER_DEPTH
      & !tag_held(t)
    ==>
    begin
      alias e: fifo[i]; c: fifo[i].connection; u: fifo[i].start do

      if latest_checkpoint(c, u) = SLOTS then
        cover "gap fetched from the record start" true;
      else
        cover "gap fetched from a checkpoint" true;
      end;
      start_accumulator(e);

      request_valid := true;
      request.tag := t;
      request.connection := c;
      request.first := gap_start(c, u);
      request.last := hash_end(u);
      e.gap := GAP_WAIT;
      e.decided := true;
      undefine e.era;

      -- the TX DMA accepts the request at once or only after its time-out.
      -- a stale beat is handled alike before and after acceptance, so a
      -- wait that ends before the time-out adds no behaviour
      if accepted then
        accept_request();
      else
        request_state := REQUEST_OVERDUE;
        gap_timeout_shown := true;
      end;
      end;
    end;
  end;

end;

-- fetch port

-- the end of a request never ends the discard of a stale response. the
-- flag is set for the rest of a response that was being received
procedure time_out();
var w: index_t;
begin
  w := waiting_entry();
  if w = FIFO_DEPTH then
    error "fetch request open but no segment waits for it";
  end;
  cover "fetch time-out" true;
  if port_discard then
    cover "time-out while a stale response is discarded" true;
  end;
  port_discard := port_discard | request_state = REQUEST_RECEIVE;
  fail(fifo[w]);
  close_request();
end;

rule "fetch request times out"
  request_valid & (request_state = REQUEST_ECHO | request_state = REQUEST_RECEIVE)
==>
begin
  time_out();
end;

-- a request accepted after its time-out ends before its echo can be used
rule "TX DMA accepts a request after its time-out"
  request_valid & request_state = REQUEST_OVERDUE & responder_count < RESPONDER_DEPTH
==>
begin
  cover "request accepted after its time-out" true;
  accept_request();
  time_out();
end;

-- the model keeps GAP_TIMEOUT only while a request waits past its time-out.
-- from then on the port raises the event that sets it in every cycle
rule "software clears GAP_TIMEOUT"
  request_valid & request_state = REQUEST_OVERDUE & gap_timeout_shown
==>
begin
  cover "GAP_TIMEOUT cleared while a request waits past its time-out" true;

  -- the set of the same cycle wins over the clear
  gap_timeout_shown := request_state = REQUEST_OVERDUE;
end;

-- the engine compares the whole echoed word, and the model only its tag
procedure handle_beat(first: boolean; last: boolean);
var w: index_t;
begin
  alias held: responder[0] do

  if port_discard then
    port_discard := !last;
  elsif request_valid & request_state = REQUEST_ECHO & first & held.word.tag = request.tag then
    assert "order: fetch response taken for another request" held.live;
    w := waiting_entry();
    if w = FIFO_DEPTH then
      error "fetch response matched but no segment waits for it";
    end;
    if last then
      cover "short gap" true;
      fail(fifo[w]);
      close_request();
    else
      request_state := REQUEST_RECEIVE;
    end;
  elsif request_valid & request_state = REQUEST_RECEIVE then
    if first then
      error "first beat of a response while a gap is received";
    end;
    w := waiting_entry();
    if held.word.first = fifo[w].accumulator.covered then
      fifo[w].accumulator.covered := held.word.last;
    end;
    assert "data: gap hashed onto the wrong accumulator"
      right_accumulator(fifo[w].accumulator, fifo[w].connection,
                        first_record(fifo[w].start), hash_end(fifo[w].start));
    fifo[w].gap := GAP_DONE;
    undefine fifo[w].accumulator;
    close_request();
  else
    if first then
      cover "stale fetch response discarded" true;
    else
      cover "stale beat after rst_n" true;
    end;
    assert "STALE_FETCH: a stale response counts once" first | response_reset;
    response_reset := false;
    port_discard := !last;
  end;

  end;
end;

-- a response is its echo beat, then one gap beat unless it is short. only
-- the open request is answered short, because a short stale response is a
-- single beat that no discard follows.
-- between the two beats only the fetch port's own rules, the gap request and
-- rst_n are taken. the others act on state that the port does not read, so
-- taking them before the echo beat or after the last beat loses no trace.
-- a stale response that starts with no request open is taken in one step.
-- its last beat is discarded whatever request comes first, and rst_n inside
-- a stale response is reached with a request open
ruleset short: boolean do
  rule "responder sends a first beat"
    responder_count > 0 & !responding & (short -> responder[0].live)
  ==>
  var together: boolean;
  begin
    together := short | !request_valid;
    response_reset := false;
    if together then
      handle_beat(true, short);
      if !short then
        handle_beat(false, true);
      end;
      undefine response_reset;
      pop_responder();
    else
      handle_beat(true, false);
      responding := true;
    end;
  end;
end;

rule "responder sends the last beat"
  responding
==>
begin
  handle_beat(false, true);
  responding := false;
  undefine response_reset;
  pop_responder();
end;

rule "responder loses a request"
  responder_count > 0 & !responding
==>
begin
  pop_responder();
end;

-- output, encrypting as the payload leaves the FIFO

rule "engine sends the oldest segment"
  !responding & fifo_count > 0 & fifo[0].decided & fifo[0].gap != GAP_WAIT
==>
var s: slot_t;
var r: record_id_t;
var finish: unit_t;
begin
  alias e: fifo[0]; c: fifo[0].connection do

  assert "order: segment left out of intake order" e.index = 0;

  if e.failed then
    cover "segment sent as an error" true;
  else
    assert "ownership: segment encrypted under a key loaded after it"
      connection_state[c].valid & connection_state[c].generation = e.owner;
  end;

  -- checkpoint write-back
  if !e.failed & e.kind = FRESH then
    finish := e.start + 3;
    r := first_record(finish);
    s := (connection_state[c].latest + 1) % SLOTS;
    checkpoints[c][s].valid := true;
    checkpoints[c][s].record_id := r;
    checkpoints[c][s].position := finish;
    if r = e.accumulator.record_id then
      checkpoints[c][s].accumulator := e.accumulator;
    else
      checkpoints[c][s].accumulator.generation := connection_state[c].generation;
      checkpoints[c][s].accumulator.connection := c;
      checkpoints[c][s].accumulator.record_id := r;
    end;
    checkpoints[c][s].accumulator.covered := hash_end(finish);
    connection_state[c].latest := s;
  end;

  end;
  pop_fifo();
end;

-- reset

-- rst_n empties the engine but not the SRAMs, the packets that the host has
-- not handed over, or the requests that the responder holds. a response in
-- progress goes on, and its count starts again with STALE_FETCH
rule "rst_n"
  !reset_done
==>
begin
  reset_done := true;
  for c: connection_t do
    connection_state[c].valid := false;
    undefine connection_state[c].generation;
    undefine connection_state[c].era;
    undefine connection_state[c].latest;
  end;
  undefine fifo;
  fifo_count := 0;
  context_valid := false;
  undefine context;
  close_request();
  port_discard := false;
  if responding then
    response_reset := true;
  end;
end;

invariant "one fetch request is open at a time"
  request_valid = (waiting_entry() != FIFO_DEPTH);

invariant "unaccepted request past its time-out is shown"
  request_valid -> (request_state = REQUEST_OVERDUE -> gap_timeout_shown);

invariant "discard only inside a response"
  port_discard -> responding;

liveness "engine drains"
  intake_count = 0 & fifo_count = 0 & !request_valid;
