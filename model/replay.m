const
  FLITS: 4;
  REPLAY_SIZE: 2;
  CHANNEL_DEPTH: 2;
  BUFFER_SIZE: 2;

  -- 1024 and 511 of the link, scaled down
  SEQ_MOD: 8;
  WINDOW: 3;

  -- the test sequence wraps the sequence number
  SEQ_START: 6;

  -- switches, each false in one failing run of make model
  RESULTS_IN_ORDER: true;
  NAK_CARRIES_LAST: true;
  CHECK_AFTER_CORRECTION: true;
  REPLAY_TIMER: true;

type
  Index: 0..FLITS - 1;
  Count: 0..FLITS;
  Seq: 0..SEQ_MOD - 1;
  Kind: enum { PAYLOAD, IDLE };
  Fec: enum { CLEAN, FIXABLE, UNFIXABLE };

  Flit: record
    kind: Kind;
    index: Index;
  end;

  Entry: record
    kind: Kind;
    seq: Seq;
    index: Index;
    fec: Fec;
    corrected: boolean;
    checked: boolean;
    accepted: boolean;
    overflow: boolean;
  end;

  Dllp: record
    nak: boolean;
    seq: Seq;
  end;

var
  next: Count;
  acked: Count;
  replay: Count;
  replaying: boolean;

  forward: array[0..CHANNEL_DEPTH - 1] of Flit;
  forward_count: 0..CHANNEL_DEPTH;
  backward: array[0..CHANNEL_DEPTH - 1] of Dllp;
  backward_count: 0..CHANNEL_DEPTH;

  expected: Seq;
  nak_pending: boolean;
  overflow_pending: boolean;
  entry: array[0..BUFFER_SIZE - 1] of Entry;
  entry_count: 0..BUFFER_SIZE;

  delivered: Count;

function SeqOf(index: Count): Seq;
begin
  return (SEQ_START + index) % SEQ_MOD;
end;

function Distance(a: Seq; b: Seq): Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function Last(): Seq;
begin
  return Distance(expected, 1);
end;

function Final(e: Entry): boolean;
begin
  return e.fec = CLEAN | e.corrected;
end;

-- transmitter

procedure Transmit(kind: Kind; index: Count);
begin
  assert forward_count < CHANNEL_DEPTH "forward channel overflow";
  forward[forward_count].kind := kind;
  if kind = PAYLOAD then
    forward[forward_count].index := index;
  end;
  forward_count := forward_count + 1;
end;

procedure Release(seq: Seq; nak: boolean);
var
  ahead: Seq;
begin
  ahead := Distance(seq, SeqOf(acked));
  if ahead < next - acked then
    for i: Index do
      if i >= acked & i <= acked + ahead then
        assert i < delivered "replay buffer released a flit that was never delivered";
      end;
    end;
    acked := acked + ahead + 1;
  else
    assert Distance(SeqOf(acked), seq) = 1 "Ack or Nak outside the replay buffer";
  end;
  if nak then
    if acked < next then
      replay := acked;
      replaying := true;
    else
      replaying := false;
      undefine replay;
    end;
  elsif replaying & replay < acked then
    if acked < next then
      replay := acked;
    else
      replaying := false;
      undefine replay;
    end;
  end;
end;

-- receiver

procedure Report(nak: boolean; seq: Seq);
begin
  assert backward_count < CHANNEL_DEPTH "backward channel overflow";
  backward[backward_count].nak := nak;
  backward[backward_count].seq := seq;
  backward_count := backward_count + 1;
end;

procedure Deliver(index: Index);
begin
  assert index = delivered "flit delivered twice or out of order";
  delivered := delivered + 1;
end;

procedure Bad();
begin
  if !nak_pending then
    if NAK_CARRIES_LAST then
      Report(true, Last());
    else
      Report(true, expected);
    end;
    nak_pending := true;
  end;
end;

-- returns true when the flit is the expected one
function Check(seq: Seq; report: boolean): boolean;
begin
  if seq = expected then
    expected := (expected + 1) % SEQ_MOD;
    nak_pending := false;
    if report then
      Report(false, seq);
    end;
    return true;
  elsif Distance(expected, seq) >= 1 & Distance(expected, seq) <= WINDOW then
    if report then
      Report(false, Last());
    end;
    return false;
  elsif Distance(seq, expected) >= 1 & Distance(seq, expected) <= WINDOW then
    if report then
      Bad();
    end;
    return false;
  else
    error "sequence number outside both windows";
    return false;
  end;
end;

procedure Pop();
begin
  overflow_pending := entry[0].overflow;
  for i: 0..BUFFER_SIZE - 2 do
    entry[i] := entry[i + 1];
  end;
  undefine entry[BUFFER_SIZE - 1];
  entry_count := entry_count - 1;
end;

procedure Discard();
begin
  for i: 0..BUFFER_SIZE - 1 do
    if i < entry_count then
      entry[i].accepted := false;
    end;
  end;
end;

startstate
begin
  next := 0;
  acked := 0;
  undefine replay;
  replaying := false;
  undefine forward;
  forward_count := 0;
  undefine backward;
  backward_count := 0;
  expected := SEQ_START;
  nak_pending := false;
  overflow_pending := false;
  undefine entry;
  entry_count := 0;
  delivered := 0;
end;

rule "send new flit"
  !replaying & next < FLITS & next - acked < REPLAY_SIZE & forward_count < CHANNEL_DEPTH
==>
begin
  Transmit(PAYLOAD, next);
  next := next + 1;
end;

rule "send replayed flit"
  replaying & forward_count < CHANNEL_DEPTH
==>
begin
  Transmit(PAYLOAD, replay);
  replay := replay + 1;
  if replay = next then
    replaying := false;
    undefine replay;
  end;
end;

rule "send idle flit"
  forward_count < CHANNEL_DEPTH
  & !exists i: 0..CHANNEL_DEPTH - 1 do i < forward_count & forward[i].kind = IDLE endexists
==>
begin
  Transmit(IDLE, 0);
end;

rule "replay timer"
  REPLAY_TIMER & !replaying & acked < next
==>
begin
  replay := acked;
  replaying := true;
end;

rule "Ack or Nak received"
  backward_count > 0
==>
begin
  Release(backward[0].seq, backward[0].nak);
  backward[0] := backward[1];
  undefine backward[CHANNEL_DEPTH - 1];
  backward_count := backward_count - 1;
end;

-- channel

rule "Ack or Nak lost"
  backward_count > 0
==>
begin
  backward[0] := backward[1];
  undefine backward[CHANNEL_DEPTH - 1];
  backward_count := backward_count - 1;
end;

rule "flit lost"
  forward_count > 0
==>
begin
  forward[0] := forward[1];
  undefine forward[CHANNEL_DEPTH - 1];
  forward_count := forward_count - 1;
end;

ruleset fec: Fec do
  rule "flit received"
    forward_count > 0
  ==>
  var
    f: Flit;
  begin
    f := forward[0];
    forward[0] := forward[1];
    undefine forward[CHANNEL_DEPTH - 1];
    forward_count := forward_count - 1;

    if entry_count = BUFFER_SIZE then
      entry[BUFFER_SIZE - 1].overflow := true;
    else
      entry[entry_count].kind := f.kind;
      if f.kind = PAYLOAD then
        entry[entry_count].seq := SeqOf(f.index);
        entry[entry_count].index := f.index;
      end;
      entry[entry_count].fec := fec;
      entry[entry_count].corrected := false;
      entry[entry_count].checked := false;
      entry[entry_count].accepted := false;
      entry[entry_count].overflow := false;
      entry_count := entry_count + 1;
    end;
  end;
end;

-- flit checker

ruleset i: 0..BUFFER_SIZE - 1 do
  rule "corrected CRC known"
    i < entry_count & entry[i].fec != CLEAN & !entry[i].corrected
  ==>
  begin
    entry[i].corrected := true;
  end;
end;

rule "overflow result"
  overflow_pending & backward_count < CHANNEL_DEPTH
==>
begin
  Bad();
  overflow_pending := false;
end;

rule "result"
  entry_count > 0 & Final(entry[0]) & !entry[0].checked & !overflow_pending
  & backward_count < CHANNEL_DEPTH
==>
begin
  if entry[0].fec = UNFIXABLE then
    Bad();
  elsif entry[0].kind = PAYLOAD then
    if entry[0].fec != CLEAN & !CHECK_AFTER_CORRECTION then
      Deliver(entry[0].index);
    elsif Check(entry[0].seq, true) then
      Deliver(entry[0].index);
    end;
  end;
  Pop();
end;

-- the sequence check runs ahead of a flit that waits for its correction
ruleset i: 0..BUFFER_SIZE - 1 do
  rule "early sequence check"
    !RESULTS_IN_ORDER & i < entry_count & !entry[i].checked & !overflow_pending
    & (i > 0 | !Final(entry[0]))
    & backward_count < CHANNEL_DEPTH
    & forall j: 0..BUFFER_SIZE - 1 do j >= i | entry[j].checked endforall
  ==>
  begin
    entry[i].checked := true;
    if entry[i].kind = PAYLOAD then
      if !Final(entry[i]) then
        entry[i].accepted := Check(entry[i].seq, false);
      elsif entry[i].fec = UNFIXABLE then
        Bad();
      else
        entry[i].accepted := Check(entry[i].seq, true);
      end;
    elsif entry[i].fec = UNFIXABLE & Final(entry[i]) then
      Bad();
    end;
  end;
end;

rule "late result"
  !RESULTS_IN_ORDER & entry_count > 0 & entry[0].checked & Final(entry[0])
  & !overflow_pending & backward_count < CHANNEL_DEPTH
==>
begin
  if entry[0].accepted then
    if entry[0].fec = UNFIXABLE then
      expected := entry[0].seq;
      if !nak_pending then
        Report(true, Last());
        nak_pending := true;
      end;
      Discard();
    else
      Deliver(entry[0].index);
      if entry[0].fec != CLEAN then
        Report(false, entry[0].seq);
      end;
    end;
  end;
  Pop();
end;

invariant "replay buffer within its size"
  next - acked <= REPLAY_SIZE;

invariant "delivered only what was sent"
  delivered <= next;

cover "correctable flit followed back to back by a good one"
  entry_count = BUFFER_SIZE
  & entry[0].kind = PAYLOAD & entry[0].fec != CLEAN & !entry[0].corrected
  & entry[0].seq = expected
  & entry[1].kind = PAYLOAD & entry[1].fec = CLEAN
  & entry[1].seq = (expected + 1) % SEQ_MOD;

cover "duplicate flit"
  entry_count > 0 & entry[0].kind = PAYLOAD
  & Distance(expected, entry[0].seq) >= 1 & Distance(expected, entry[0].seq) <= WINDOW;

cover "flit after a gap"
  entry_count > 0 & entry[0].kind = PAYLOAD
  & Distance(entry[0].seq, expected) >= 1 & Distance(entry[0].seq, expected) <= WINDOW;

cover "flit dropped for a full buffer"
  overflow_pending;

cover "sequence number wrapped"
  expected < SEQ_START & delivered > 0;

liveness "every flit delivered and released"
  acked = FLITS & delivered = FLITS;
