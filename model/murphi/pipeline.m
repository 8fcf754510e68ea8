-- Context pipeline of one lane, cycle by cycle, for beats of two connections.
--
-- A beat reads its context word in C1 and gets it in C2. The framer carry
-- closes its loop in C2, the tracker state, hash and ring tail in T3, and the
-- ring head in R5, where the whole word is written back. A later beat of the
-- same connection takes what is still in flight by bypass. Each field holds
-- the sequence number of the beat that last wrote it, so every beat can check
-- that it sees the state left by the previous beat of its connection.
--
-- Left out: what the fields mean (pairing.m has the protocol), the ring
-- entries themselves, the ingress skid buffer, the clear of the context words
-- after reset and the sweep of old ring entries. Two connections are enough
-- for a collision.

const
  -- A wrong word is at most five beats old (four in flight and one being
  -- written), so six sequence numbers tell every stale value from the right one.
  VERSIONS: 6;
  LOST: VERSIONS;

  -- a beat with more message starts than slots spends a second cycle in T3
  SLOT_STALL: true;

  -- bypass sources; each of these found a fault when switched off
  BYPASS_O6: true;
  HEAD_BYPASS_W4: true;
  FIRST_BYPASS: true;

type
  Conn: scalarset(2);
  Version: 0..VERSIONS;
  Stage: enum { C1, C2, T3, W4, R5, O6 };

  Beat: record
    conn: Conn;
    first: boolean;
    long: boolean;
    seq: Version;
    carry: Version;
    track: Version;
    head: Version;
  end;

  Word: record
    carry: Version;
    track: Version;
    head: Version;
  end;

var
  pipe: array [Stage] of Beat;
  busy: array [Stage] of boolean;
  second: boolean;
  context: array [Conn] of Word;
  next_seq: array [Conn] of Version;
  started: array [Conn] of boolean;

function previous(v: Version): Version;
begin
  return (v + VERSIONS - 1) % VERSIONS;
end;

function behind(v: Version; seq: Version): Version;
begin
  if v = LOST then
    return LOST;
  end;
  return (seq + VERSIONS - 1 - v) % VERSIONS;
end;

function same(s: Stage; c: Conn): boolean;
begin
  return busy[s] & pipe[s].conn = c;
end;

procedure empty(s: Stage);
begin
  busy[s] := false;
  undefine pipe[s];
end;

startstate "after reset"
begin
  for s: Stage do
    empty(s);
  end;
  second := false;
  for c: Conn do
    context[c].carry := LOST;
    context[c].track := LOST;
    context[c].head := LOST;
    next_seq[c] := 0;
    started[c] := false;
  end;
end;

-- one clock cycle; enter: 0 bubble, 1 beat, 2 first beat; long: needs two T3 cycles
ruleset enter: 0..2; c: Conn; long: boolean do
  rule "clock"
    (enter = 0 -> !long) &
    (enter = 1 -> started[c]) &
    (long -> SLOT_STALL)
  ==>
  var
    now: array [Stage] of Beat;
    stall: boolean;
    read: Word;
    written: boolean;
    word: Word;
    written_conn: Conn;
  begin
    now := pipe;
    stall := SLOT_STALL & busy[T3] & pipe[T3].long & !second;
    written := false;

    -- R5: ring head loop, context write
    if busy[R5] then
      if same(O6, pipe[R5].conn) then
        now[R5].head := pipe[O6].head;
      end;
      if !pipe[R5].first then
        assert now[R5].head = previous(pipe[R5].seq) "R5 pops from a stale ring head";
      end;
      now[R5].head := pipe[R5].seq;
      written := true;
      written_conn := pipe[R5].conn;
      word.carry := now[R5].carry;
      word.track := now[R5].track;
      word.head := now[R5].head;
    end;

    -- W4: head from the R5 result of the cycle before
    if busy[W4] & HEAD_BYPASS_W4 & same(O6, pipe[W4].conn) & !pipe[W4].first then
      now[W4].head := pipe[O6].head;
    end;

    -- T3: tracker, hash and tail loop; push judges full by the head of the cycle before
    if busy[T3] then
      if same(O6, pipe[T3].conn) & !pipe[T3].first then
        now[T3].head := pipe[O6].head;
      end;
      if !second then
        if same(W4, pipe[T3].conn) then
          now[T3].track := pipe[W4].track;
        end;
        if !pipe[T3].first then
          assert now[T3].track = previous(pipe[T3].seq) "T3 steps from a stale tracker state";
          assert behind(now[T3].head, pipe[T3].seq) <= 2 "push judges the ring by a head more than two beats old";
        end;
        now[T3].track := pipe[T3].seq;
      end;
    end;

    -- C2: framer carry loop, bypass of the values in flight
    if busy[C2] then
      if same(O6, pipe[C2].conn) & BYPASS_O6 then
        now[C2].carry := pipe[O6].carry;
        now[C2].track := pipe[O6].track;
        now[C2].head := pipe[O6].head;
      end;
      if same(R5, pipe[C2].conn) then
        now[C2].carry := pipe[R5].carry;
        now[C2].track := pipe[R5].track;
        if pipe[R5].first & FIRST_BYPASS then
          now[C2].head := pipe[R5].head;
        end;
      end;
      if same(W4, pipe[C2].conn) then
        now[C2].carry := pipe[W4].carry;
        now[C2].track := pipe[W4].track;
        if pipe[W4].first & FIRST_BYPASS then
          now[C2].head := pipe[W4].head;
        end;
      end;
      if same(T3, pipe[C2].conn) then
        now[C2].carry := pipe[T3].carry;
        if pipe[T3].first & FIRST_BYPASS then
          now[C2].head := pipe[T3].head;
        end;
      end;
      if !stall then
        if pipe[C2].first then
          now[C2].track := pipe[C2].seq;
          now[C2].head := pipe[C2].seq;
        else
          assert now[C2].carry = previous(pipe[C2].seq) "C2 frames from a stale carry";
        end;
        now[C2].carry := pipe[C2].seq;
      end;
    end;

    -- C1: context read; a held beat reads again
    if busy[C1] then
      read := context[pipe[C1].conn];
    end;

    -- advance
    if stall then
      second := true;
      pipe[O6] := now[R5];
      busy[O6] := busy[R5];
      pipe[R5] := now[W4];
      busy[R5] := busy[W4];
      empty(W4);
      pipe[T3] := now[T3];
      pipe[C2] := now[C2];
      if busy[C1] then
        pipe[C1] := now[C1];
      end;
    else
      second := false;
      pipe[O6] := now[R5];
      busy[O6] := busy[R5];
      pipe[R5] := now[W4];
      busy[R5] := busy[W4];
      pipe[W4] := now[T3];
      busy[W4] := busy[T3];
      pipe[T3] := now[C2];
      busy[T3] := busy[C2];
      if busy[C1] then
        pipe[C2] := now[C1];
        pipe[C2].carry := read.carry;
        pipe[C2].track := read.track;
        pipe[C2].head := read.head;
        busy[C2] := true;
      else
        empty(C2);
      end;
      if enter = 0 then
        empty(C1);
      else
        busy[C1] := true;
        pipe[C1].conn := c;
        pipe[C1].first := (enter = 2);
        pipe[C1].long := long;
        pipe[C1].seq := next_seq[c];
        undefine pipe[C1].carry;
        undefine pipe[C1].track;
        undefine pipe[C1].head;
        next_seq[c] := (next_seq[c] + 1) % VERSIONS;
        started[c] := true;
      end;
    end;

    for s: Stage do
      if !busy[s] then
        undefine pipe[s];
      end;
    end;

    if written then
      context[written_conn] := word;
    end;
  end;
end;
