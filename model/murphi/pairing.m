-- Request and completion pairing of one connection in one lane.
--
-- The client sends Query, Parse, Bind, Execute and Sync; the server answers
-- them in order as PostgreSQL does, and skips to Sync after an error in an
-- extended-protocol message. The tracker sees each message as it is sent,
-- keeps the pending ring and pairs every completion with its ring entry.
-- Ghost fields (message ids, the refused flag) exist only for the checks.
--
-- Left out: timestamps, fingerprints, framing and the pipeline (pipeline.m),
-- Describe, Close and Flush, and COPY. The ring has three entries, not eight,
-- and a fourth refused Sync or Query is cut to a third.

const
  RING_DEPTH: 3;
  QUEUE_DEPTH: 4;
  IDS: 8;
  REFUSED_MAX: 2;

  -- corrections to the ring-full rule, each found by this model
  FIX_TRAILING: true;
  FIX_OPEN_QUERY: true;

type
  Kind: enum { Query, Parse, Bind, Execute, Sync };
  Reply: enum { ParseComplete, BindComplete, CommandComplete, EmptyQueryResponse,
                PortalSuspended, ErrorResponse, ReadyForQuery };
  Phase: enum { Idle, Answer, QueryBody, QueryMore, QueryEnd, SyncEnd };
  Id: 0..IDS-1;

  Message: record
    kind: Kind;
    id: Id;
    refused: boolean;
  end;

  Entry: record
    kind: Kind;
    id: Id;
  end;

var
  -- server
  queue: array [0..QUEUE_DEPTH-1] of Message;
  queued: 0..QUEUE_DEPTH;
  phase: Phase;
  current: Message;
  skipping: boolean;

  -- tracker
  ring: array [0..RING_DEPTH-1] of Entry;
  used: 0..RING_DEPTH;
  batch_open: boolean;
  blocked: boolean;
  refused: 0..REFUSED_MAX;
  trailing: boolean;
  failed: boolean;
  lost: boolean;
  next_id: Id;

-- connection start

procedure connect();
begin
  for i: 0..QUEUE_DEPTH-1 do undefine queue[i]; end;
  queued := 0;
  phase := Idle;
  undefine current;
  skipping := false;
  for i: 0..RING_DEPTH-1 do undefine ring[i]; end;
  used := 0;
  batch_open := false;
  blocked := false;
  refused := 0;
  trailing := false;
  failed := false;
  lost := false;
  next_id := 0;
end;

procedure make_lost();
begin
  lost := true;
  for i: 0..RING_DEPTH-1 do undefine ring[i]; end;
  used := 0;
  batch_open := false;
  blocked := false;
  refused := 0;
  trailing := false;
  failed := false;
  next_id := 0;
end;

-- ring access

procedure pop();
begin
  for i: 0..RING_DEPTH-2 do ring[i] := ring[i+1]; end;
  undefine ring[RING_DEPTH-1];
  used := used - 1;
end;

function first_accepted_in_queue(): Message;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queued then
      if !queue[i].refused & (queue[i].kind = Query | queue[i].kind = Execute | queue[i].kind = Sync) then
        return queue[i];
      end;
    end;
  end;
  error "no accepted request waits at the server";
end;

procedure release_refused();
begin
  assert refused > 0 "ReadyForQuery for a refused request that was not counted";
  refused := refused - 1;
  if refused = 0 & (!FIX_TRAILING | !trailing) then
    blocked := false;
  end;
end;

-- frontend side of the tracker

procedure push(var m: Message);
begin
  if blocked | used = RING_DEPTH then
    m.refused := true;
    blocked := true;
    if m.kind = Execute then
      trailing := true;
    else
      trailing := false;
      if refused = REFUSED_MAX then
        make_lost();
      else
        refused := refused + 1;
      end;
    end;
  else
    m.refused := false;
    m.id := next_id;
    ring[used].kind := m.kind;
    ring[used].id := next_id;
    used := used + 1;
    next_id := (next_id + 1) % IDS;
  end;
end;

procedure track_frontend(var m: Message);
begin
  if lost then
    m.refused := true;
    return;
  end;

  switch m.kind
  case Parse, Bind:
    batch_open := true;
  case Query:
    if FIX_OPEN_QUERY & batch_open then
      make_lost();
      m.refused := true;
    else
      push(m);
    end;
  case Execute:
    batch_open := true;
    push(m);
  case Sync:
    batch_open := false;
    push(m);
  end;
end;

-- backend side of the tracker

function has_marker(): boolean;
begin
  for i: 0..RING_DEPTH-1 do
    if i < used then
      if ring[i].kind = Query | ring[i].kind = Sync then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure track_backend(r: Reply);
var
  waiting: Message;
begin
  if lost then
    return;
  end;

  switch r
  case ParseComplete, BindComplete:

  case CommandComplete, EmptyQueryResponse, PortalSuspended:
    if used > 0 & !failed then
      if ring[0].kind = Execute then
        assert current.kind = Execute & current.id = ring[0].id & !current.refused
          "Execute retired by a reply to another message";
        pop();
        return;
      end;
    end;
    -- ignored: the body of a Query, or the reply to a refused Execute
    if !current.refused then
      assert used > 0 "completion of an accepted request with an empty ring";
      assert current.kind = Query & current.id = ring[0].id "completion ignored while its own entry waits";
    end;

  case ErrorResponse:
    if !failed & used > 0 & ring[0].kind = Execute then
      if current.kind = Execute then
        assert current.id = ring[0].id & !current.refused "error retires another Execute";
      else
        assert current.kind = Parse | current.kind = Bind "error of an unexpected message";
        waiting := first_accepted_in_queue();
        assert waiting.id = ring[0].id & waiting.kind = Execute "error blamed on an Execute outside its batch";
      end;
      pop();
    elsif used > 0 & ring[0].kind = Query then
      assert current.kind = Query & current.id = ring[0].id "Query error from another message";
    else
      assert current.refused | current.kind = Parse | current.kind = Bind "error of an accepted request left unretired";
    end;
    failed := true;

  case ReadyForQuery:
    if has_marker() then
      while ring[0].kind = Execute do
        assert failed "Execute skipped without an error";
        pop();
      end;
      assert current.kind = ring[0].kind & current.id = ring[0].id & !current.refused
        "ReadyForQuery answers another request";
      pop();
    else
      while used > 0 do
        assert failed "Execute skipped without an error";
        pop();
      end;
      assert current.refused "ReadyForQuery of an accepted request that is not on the ring";
      release_refused();
    end;
    failed := false;
  end;
end;

startstate "connected"
begin
  connect();
end;

-- client

ruleset k: Kind do
  rule "client sends"
    queued < QUEUE_DEPTH
  ==>
  var
    m: Message;
  begin
    m.kind := k;
    m.id := 0;
    m.refused := false;
    track_frontend(m);

    -- Only a message with a ring entry keeps its id, so that ids split no other states.
    if m.refused | (k != Query & k != Execute & k != Sync) then
      m.id := 0;
    end;
    queue[queued] := m;
    queued := queued + 1;
  end;
end;

rule "connection closes and a new one starts"
  lost
==>
begin
  connect();
end;

-- server

rule "server takes the next message"
  phase = Idle & queued > 0
==>
begin
  current := queue[0];
  for i: 0..QUEUE_DEPTH-2 do queue[i] := queue[i+1]; end;
  undefine queue[QUEUE_DEPTH-1];
  queued := queued - 1;

  if current.kind = Sync then
    skipping := false;
    phase := SyncEnd;
  elsif skipping then
    undefine current;
  elsif current.kind = Query then
    phase := QueryBody;
  else
    phase := Answer;
  end;
end;

ruleset r: Reply do
  rule "server replies"
    (phase = Answer & current.kind = Parse & (r = ParseComplete | r = ErrorResponse)) |
    (phase = Answer & current.kind = Bind & (r = BindComplete | r = ErrorResponse)) |
    (phase = Answer & current.kind = Execute &
       (r = CommandComplete | r = EmptyQueryResponse | r = PortalSuspended | r = ErrorResponse)) |
    (phase = QueryBody & (r = CommandComplete | r = EmptyQueryResponse | r = ErrorResponse)) |
    (phase = QueryMore & (r = CommandComplete | r = ErrorResponse | r = ReadyForQuery)) |
    (phase = QueryEnd & r = ReadyForQuery) |
    (phase = SyncEnd & r = ReadyForQuery)
  ==>
  begin
    track_backend(r);

    if r = ReadyForQuery then
      phase := Idle;
      undefine current;
    elsif phase = Answer then
      if r = ErrorResponse then
        skipping := true;
      end;
      phase := Idle;
      undefine current;
    elsif phase = QueryBody & r = CommandComplete then
      phase := QueryMore;
    else
      phase := QueryEnd;
    end;
  end;
end;

-- checks

invariant "blocked only while refused requests are answered"
  lost | !blocked | refused > 0 | trailing;

-- The client can always close its batch and wait, so every state leads to a
-- quiet one. A tracker that is still blocked there would stay blocked for good.
invariant "quiet connection leaves a clean tracker"
  (queued = 0 & phase = Idle & !batch_open) ->
    (lost | (used = 0 & !blocked & refused = 0 & !failed));
