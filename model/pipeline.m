const
  FLIT_SLOTS: 3;
  EVENTS: 2;
  SLOTS: 4;
  BANK_BLOCKS: 2;
  MAX_BLOCKS: 2;
  HEADER_QUEUE: 2;
  BANK_QUEUE: 3;

  -- 32 + 32 slots and 128 + 128 blocks of the pools, scaled down
  PNP_SLOTS: 2;
  PNP_BLOCKS: 2;
  CPL_SLOTS: 2;
  CPL_BLOCKS: 2;

  -- the pool takes the events of a held beat that fit, in stream order
  SPLIT_BEAT: true;

  -- switches, each false in one failing run of make model
  COMMIT_TO_CHECKPOINT: true;
  EGRESS_COMMITTED_ONLY: true;
  COMMIT_AFTER_WRITES: true;
  POSTED_ORDER: true;
  CREDITS_AT_EGRESS: true;
  DRAIN_EVERY_CYCLE: true;

type
  Slot: scalarset(SLOTS);
  Block: scalarset(BANK_BLOCKS);
  Bank: 0..1;
  Class: enum { POSTED, NONPOSTED, COMPLETION };
  FlitOffset: 0..FLIT_SLOTS - 1;
  Size: 0..MAX_BLOCKS;
  Code: 0..7;
  Contents: 0..9;
  -- a duplicate and a gap take the same path through the pipeline
  Verdict: enum { GOOD, FIX_GOOD, FIX_BAD, DUPLICATE_OR_GAP };
  Result: enum { WAITING, SYNDROME, ACCEPTED, DROPPED };
  EventKind: enum { EMPTY, HEADER, BLOCK };
  Phase: enum { LOAD, CYCLE };
  Arrival: enum { NO_FLIT, GOOD_FLIT, FIX_GOOD_FLIT, FIX_BAD_FLIT, DROPPED_FLIT };
  Egress: enum { STALL, SEND_POSTED, SEND_NONPOSTED, SEND_COMPLETION };

  Event: record
    kind: EventKind;
    class: Class;
    long: boolean;
    size: Size;
  end;

  Framing: record
    open: boolean;
    slot: Slot;
    left: Size;
    got: Size;
    prefer: Bank;
  end;

  -- free-list heads and queue tails, counted from the committed state
  Checkpoint: record
    blocks_popped: array[Bank] of 0..BANK_BLOCKS;
    slots_popped: 0..SLOTS;
    queued: array[Class] of 0..SLOTS;
    framing: Framing;
  end;

  Place: record
    bank: Bank;
    block: Block;
  end;

  Tlp: record
    class: Class;
    long: boolean;
    low_bank: Bank;
    size: Size;
    got: Size;
    blocks: array[0..MAX_BLOCKS - 1] of Place;
    posted_ahead: 0..SLOTS;
    clean: boolean;
    header_written: array[Bank] of boolean;
    behind: array[Slot] of boolean;
  end;

  Flit: record
    verdict: Verdict;
    result: Result;
    waited: boolean;
    rolled: boolean;
    checkpoint: Checkpoint;
  end;

  BankWrite: record
    block: Block;
    writer: Slot;
    flit: FlitOffset;
    live: boolean;
  end;

  HeaderWrite: record
    slot: Slot;
    bank: Bank;
    flit: FlitOffset;
    live: boolean;
  end;

  Writes: array[0..2 * EVENTS - 1] of HeaderWrite;

var
  phase: Phase;

  flit: array[FlitOffset] of Flit;
  flit_count: 0..FLIT_SLOTS;

  -- unpacker
  read_offset: 0..FLIT_SLOTS;
  beat: array[0..EVENTS - 1] of Event;
  beat_valid: boolean;
  beat_done: 0..EVENTS;
  clean: boolean;
  current: Checkpoint;
  committed_framing: Framing;

  -- free lists from the committed head to the tail
  free_blocks: array[Bank] of array[0..BANK_BLOCKS - 1] of Block;
  free_block_count: array[Bank] of 0..BANK_BLOCKS;
  free_slots: array[0..SLOTS - 1] of Slot;
  free_slot_count: 0..SLOTS;

  -- ordering queues from the head, committed entries first
  queue: array[Class] of array[0..SLOTS - 1] of Slot;
  queue_committed: array[Class] of 0..SLOTS;

  tlp: array[Slot] of Tlp;
  block_written: array[Bank] of array[Block] of boolean;

  -- the last entry only holds a write that its bank takes in the same cycle
  bank_queue: array[Bank] of array[0..BANK_QUEUE] of BankWrite;
  bank_count: array[Bank] of 0..BANK_QUEUE + 1;
  header_queue: array[0..HEADER_QUEUE - 1] of HeaderWrite;
  header_count: 0..HEADER_QUEUE;

  egress_busy: boolean;
  egress_slot: Slot;
  egress_beat: 0..MAX_BLOCKS - 1;

  -- credits consumed by committed TLPs and not yet returned
  owed_headers: array[Class] of -SLOTS..SLOTS;
  owed_blocks: array[Class] of -2 * BANK_BLOCKS..2 * BANK_BLOCKS;

function Accepted(f: Flit): boolean;
begin
  return f.verdict = GOOD | (f.verdict = FIX_GOOD & f.rolled);
end;

function Queued(c: Class): 0..SLOTS;
begin
  return queue_committed[c] + current.queued[c];
end;

function FreeBlocks(b: Bank): 0..BANK_BLOCKS;
begin
  return free_block_count[b] - current.blocks_popped[b];
end;

-- credits seen by the link partner

function Group(c: Class): Class;
begin
  if c = COMPLETION then
    return COMPLETION;
  end;
  return POSTED;
end;

function Outstanding(g: Class; blocks: boolean): -4 * SLOTS..4 * SLOTS;
var
  n: -4 * SLOTS..4 * SLOTS;
begin
  n := 0;
  for c: Class do
    if Group(c) = g then
      if blocks then
        n := n + owed_blocks[c];
      else
        n := n + owed_headers[c];
      end;
    end;
  end;
  for i: 0..SLOTS - 1 do
    if i < current.slots_popped then
      if tlp[free_slots[i]].clean & Group(tlp[free_slots[i]].class) = g then
        if blocks then
          n := n + tlp[free_slots[i]].size;
        else
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function SlotLimit(g: Class): 0..SLOTS;
begin
  if g = COMPLETION then
    return CPL_SLOTS;
  end;
  return PNP_SLOTS;
end;

function BlockLimit(g: Class): 0..2 * BANK_BLOCKS;
begin
  if g = COMPLETION then
    return CPL_BLOCKS;
  end;
  return PNP_BLOCKS;
end;

-- flit contents

-- header events: MWr of 1 and 2 blocks, MRd, MRd with a long header, Cpl and CplD
function EventOf(code: Code): Event;
var
  event: Event;
begin
  undefine event;
  switch code
    case 0:
      event.kind := EMPTY;
    case 1:
      event.kind := BLOCK;
    else
      event.kind := HEADER;
      event.long := code = 5;
      switch code
        case 2, 3:
          event.class := POSTED;
          event.size := code - 1;
        case 4, 5:
          event.class := NONPOSTED;
          event.size := 0;
        else
          event.class := COMPLETION;
          event.size := code - 6;
      end;
  end;
  return event;
end;

function CodeOf(contents: Contents; position: 0..EVENTS - 1): Code;
var
  codes: array[0..EVENTS - 1] of Code;
begin
  switch contents
    case 0: codes[0] := 0; codes[1] := 0;
    case 1: codes[0] := 2; codes[1] := 1;
    case 2: codes[0] := 7; codes[1] := 1;
    case 3: codes[0] := 4; codes[1] := 7;
    case 4: codes[0] := 5; codes[1] := 5;
    case 5: codes[0] := 3; codes[1] := 1;
    case 6: codes[0] := 1; codes[1] := 0;
    case 7: codes[0] := 1; codes[1] := 7;
    case 8: codes[0] := 3; codes[1] := 0;
    else codes[0] := 1; codes[1] := 1;
  end;
  return codes[position];
end;

-- what a flit may show when it is read before it is dropped or corrected
function Unaccepted(contents: Contents): boolean;
begin
  return contents = 4 | contents = 5 | contents = 6 | contents = 9;
end;

-- the framing follows the stream, and a flit that will be accepted stays within credits
function Legal(contents: Contents): boolean;
var
  open: boolean;
  left: Size;
  headers: array[Class] of 0..EVENTS;
  blocks: array[Class] of 0..EVENTS * MAX_BLOCKS;
  event: Event;
  g: Class;
  limited: boolean;
begin
  open := current.framing.open;
  left := current.framing.left;
  limited := clean & Accepted(flit[read_offset]);
  if !limited & !Unaccepted(contents) then
    return false;
  end;
  for c: Class do
    headers[c] := 0;
    blocks[c] := 0;
  end;
  for i: 0..EVENTS - 1 do
    event := EventOf(CodeOf(contents, i));
    if event.kind = EMPTY then
      -- a TLP open at the start of a beat continues in it
      if open & i = 0 then
        return false;
      end;
    elsif event.kind = BLOCK then
      if !open then
        return false;
      end;
      left := left - 1;
      if left = 0 then
        open := false;
      end;
    else
      if open then
        return false;
      end;
      if event.size > 0 then
        open := true;
        left := event.size;
      end;
      g := Group(event.class);
      headers[g] := headers[g] + 1;
      blocks[g] := blocks[g] + event.size;
      if limited then
        if Outstanding(g, false) + headers[g] > SlotLimit(g)
           | Outstanding(g, true) + blocks[g] > BlockLimit(g) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- resources for the next count events of the held beat in this cycle
function Fits(count: 0..EVENTS; headers: boolean): boolean;
var
  slots: 0..SLOTS;
  free: array[Bank] of 0..BANK_BLOCKS;
  pops: array[Bank] of 0..EVENTS;
  prefer: Bank;
  bank: Bank;
  header_writes: array[Bank] of 0..2 * EVENTS;
  pending: array[Bank] of 0..HEADER_QUEUE + 2 * EVENTS;
  total: 0..HEADER_QUEUE + 2 * EVENTS;
  event: Event;
begin
  slots := free_slot_count - current.slots_popped;
  prefer := current.framing.prefer;
  for b: Bank do
    free[b] := FreeBlocks(b);
    pops[b] := 0;
    header_writes[b] := 0;
    pending[b] := 0;
  end;
  for i: 0..HEADER_QUEUE - 1 do
    if i < header_count then
      pending[header_queue[i].bank] := pending[header_queue[i].bank] + 1;
    end;
  end;

  for i: 0..EVENTS - 1 do
    if i >= beat_done & i < beat_done + count then
      event := beat[i];
      if event.kind = HEADER then
        if slots = 0 then
          return false;
        end;
        slots := slots - 1;
        if event.long then
          header_writes[0] := header_writes[0] + 1;
          header_writes[1] := header_writes[1] + 1;
        elsif pending[1] + header_writes[1] < pending[0] + header_writes[0] then
          header_writes[1] := header_writes[1] + 1;
        else
          header_writes[0] := header_writes[0] + 1;
        end;
      elsif event.kind = BLOCK then
        bank := prefer;
        if free[bank] = 0 then
          bank := 1 - bank;
        end;
        if free[bank] = 0 | pops[bank] = 1 then
          return false;
        end;
        free[bank] := free[bank] - 1;
        pops[bank] := pops[bank] + 1;
        prefer := 1 - bank;
      end;
    end;
  end;

  -- each bank takes one write from its queue in the same cycle
  total := 0;
  for b: Bank do
    if bank_count[b] + pops[b] > BANK_QUEUE + 1 then
      return false;
    end;
    if pending[b] + header_writes[b] > 0 then
      total := total + pending[b] + header_writes[b] - 1;
    end;
  end;
  return total <= HEADER_QUEUE | !headers;
end;

function Fitting(): 0..EVENTS;
var
  n: 0..EVENTS;
begin
  n := 0;
  for i: 1..EVENTS do
    if beat_done + i <= EVENTS then
      if Fits(i, true) then
        n := i;
      end;
    end;
  end;
  return n;
end;

-- pool writes

procedure DrainWrites(var extra: Writes; extra_count: 0..2 * EVENTS);
var
  all: array[0..HEADER_QUEUE + 2 * EVENTS - 1] of HeaderWrite;
  count: 0..HEADER_QUEUE + 2 * EVENTS;
  taken: array[Bank] of boolean;
  write: BankWrite;
begin
  for b: Bank do
    if bank_count[b] > 0 then
      write := bank_queue[b][0];
      if write.live then
        assert exists j: 0..MAX_BLOCKS - 1 do
            j < tlp[write.writer].got
            & tlp[write.writer].blocks[j].bank = b
            & tlp[write.writer].blocks[j].block = write.block endexists
          "payload write to a block that its TLP does not own";
        block_written[b][write.block] := true;
      end;
      for i: 0..BANK_QUEUE - 1 do
        bank_queue[b][i] := bank_queue[b][i + 1];
      end;
      undefine bank_queue[b][BANK_QUEUE];
      bank_count[b] := bank_count[b] - 1;
    end;
  end;

  -- header banks, oldest write first in each bank
  count := 0;
  for i: 0..HEADER_QUEUE - 1 do
    if i < header_count then
      all[count] := header_queue[i];
      count := count + 1;
    end;
  end;
  for i: 0..2 * EVENTS - 1 do
    if i < extra_count then
      all[count] := extra[i];
      count := count + 1;
    end;
  end;
  for b: Bank do
    taken[b] := false;
  end;
  header_count := 0;
  undefine header_queue;
  for i: 0..HEADER_QUEUE + 2 * EVENTS - 1 do
    if i < count then
      if !taken[all[i].bank] then
        taken[all[i].bank] := true;
        if all[i].live then
          tlp[all[i].slot].header_written[all[i].bank] := true;
        end;
      else
        assert header_count < HEADER_QUEUE "header write queue overflow";
        header_queue[header_count] := all[i];
        header_count := header_count + 1;
      end;
    end;
  end;
end;

-- ordering queues

procedure Enqueue(s: Slot);
var
  c: Class;
begin
  c := tlp[s].class;
  queue[c][Queued(c)] := s;
  current.queued[c] := current.queued[c] + 1;
  if c = POSTED then
    tlp[s].posted_ahead := 0;
  else
    tlp[s].posted_ahead := Queued(POSTED);
  end;
  for i: 0..SLOTS - 1 do
    if i < Queued(POSTED) then
      if queue[POSTED][i] != s then
        tlp[s].behind[queue[POSTED][i]] := true;
      end;
    end;
  end;
end;

-- unpacker

procedure Unpack(count: 0..EVENTS);
var
  event: Event;
  s: Slot;
  bank: Bank;
  place: Place;
  writes: Writes;
  write_count: 0..2 * EVENTS;
  pending: array[Bank] of 0..HEADER_QUEUE + 2 * EVENTS;
  taken: boolean;
begin
  write_count := 0;
  undefine writes;
  taken := false;
  for b: Bank do
    pending[b] := 0;
  end;
  for i: 0..HEADER_QUEUE - 1 do
    if i < header_count then
      pending[header_queue[i].bank] := pending[header_queue[i].bank] + 1;
    end;
  end;

  for i: 0..EVENTS - 1 do
    if i >= beat_done & i < beat_done + count then
      event := beat[i];
      taken := taken | event.kind != EMPTY;
      if event.kind = HEADER then
        s := free_slots[current.slots_popped];
        current.slots_popped := current.slots_popped + 1;
        undefine tlp[s];
        tlp[s].class := event.class;
        tlp[s].long := event.long;
        tlp[s].size := event.size;
        tlp[s].got := 0;
        tlp[s].clean := clean;
        tlp[s].posted_ahead := 0;
        for b: Bank do
          tlp[s].header_written[b] := false;
        end;
        for t: Slot do
          tlp[s].behind[t] := false;
        end;

        -- a short header takes the bank with fewer writes waiting
        if event.long then
          tlp[s].low_bank := 0;
        elsif pending[1] < pending[0] then
          tlp[s].low_bank := 1;
        else
          tlp[s].low_bank := 0;
        end;
        for b: Bank do
          if event.long | b = tlp[s].low_bank then
            writes[write_count].slot := s;
            writes[write_count].bank := b;
            writes[write_count].flit := read_offset;
            writes[write_count].live := true;
            write_count := write_count + 1;
            pending[b] := pending[b] + 1;
          end;
        end;

        if event.size = 0 then
          Enqueue(s);
        else
          current.framing.open := true;
          current.framing.slot := s;
          current.framing.left := event.size;
          current.framing.got := 0;
        end;
      elsif event.kind = BLOCK then
        s := current.framing.slot;
        bank := current.framing.prefer;
        if FreeBlocks(bank) = 0 then
          bank := 1 - bank;
        end;
        place.bank := bank;
        place.block := free_blocks[bank][current.blocks_popped[bank]];
        current.blocks_popped[bank] := current.blocks_popped[bank] + 1;
        current.framing.prefer := 1 - bank;
        block_written[bank][place.block] := false;
        tlp[s].blocks[tlp[s].got] := place;
        tlp[s].got := tlp[s].got + 1;
        current.framing.got := tlp[s].got;
        current.framing.left := current.framing.left - 1;

        bank_queue[bank][bank_count[bank]].block := place.block;
        bank_queue[bank][bank_count[bank]].writer := s;
        bank_queue[bank][bank_count[bank]].flit := read_offset;
        bank_queue[bank][bank_count[bank]].live := true;
        bank_count[bank] := bank_count[bank] + 1;

        if current.framing.left = 0 then
          current.framing.open := false;
          undefine current.framing.slot;
          current.framing.got := 0;
          Enqueue(s);
        end;
      end;
    end;
  end;

  beat_done := beat_done + count;
  if DRAIN_EVERY_CYCLE | taken then
    DrainWrites(writes, write_count);
  end;
end;

procedure FinishFlit();
begin
  beat_valid := false;
  undefine beat;
  beat_done := 0;
  flit[read_offset].checkpoint := current;
  read_offset := read_offset + 1;
end;

-- commit and rollback

procedure PopFlit();
begin
  for i: 0..FLIT_SLOTS - 2 do
    flit[i] := flit[i + 1];
  end;
  undefine flit[FLIT_SLOTS - 1];
  flit_count := flit_count - 1;

  -- queued writes carry the offset of their flit
  for b: Bank do
    for i: 0..BANK_QUEUE do
      if i < bank_count[b] then
        if bank_queue[b][i].live then
          if bank_queue[b][i].flit = 0 then
            undefine bank_queue[b][i].flit;
          else
            bank_queue[b][i].flit := bank_queue[b][i].flit - 1;
          end;
        end;
      end;
    end;
  end;
  for i: 0..HEADER_QUEUE - 1 do
    if i < header_count then
      if header_queue[i].live then
        if header_queue[i].flit = 0 then
          undefine header_queue[i].flit;
        else
          header_queue[i].flit := header_queue[i].flit - 1;
        end;
      end;
    end;
  end;
end;

procedure Rebase(var point: Checkpoint; target: Checkpoint);
begin
  for b: Bank do
    if point.blocks_popped[b] > target.blocks_popped[b] then
      point.blocks_popped[b] := point.blocks_popped[b] - target.blocks_popped[b];
    else
      point.blocks_popped[b] := 0;
    end;
  end;
  if point.slots_popped > target.slots_popped then
    point.slots_popped := point.slots_popped - target.slots_popped;
  else
    point.slots_popped := 0;
  end;
  for c: Class do
    if point.queued[c] > target.queued[c] then
      point.queued[c] := point.queued[c] - target.queued[c];
    else
      point.queued[c] := 0;
    end;
  end;
end;

function WritesDone(): boolean;
begin
  for b: Bank do
    for i: 0..BANK_QUEUE do
      if i < bank_count[b] then
        if bank_queue[b][i].live & bank_queue[b][i].flit = 0 then
          return false;
        end;
      end;
    end;
  end;
  for i: 0..HEADER_QUEUE - 1 do
    if i < header_count then
      if header_queue[i].live & header_queue[i].flit = 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure Commit();
var
  target: Checkpoint;
  s: Slot;
  n: 0..SLOTS;
begin
  if COMMIT_TO_CHECKPOINT then
    target := flit[0].checkpoint;
  else
    target := current;
  end;

  -- the link partner's credits count from here
  for i: 0..SLOTS - 1 do
    if i < target.slots_popped & CREDITS_AT_EGRESS then
      s := free_slots[i];
      owed_headers[tlp[s].class] := owed_headers[tlp[s].class] + 1;
      owed_blocks[tlp[s].class] := owed_blocks[tlp[s].class] + tlp[s].size;
    end;
  end;

  -- committed heads move to the checkpoint
  n := target.slots_popped;
  for i: 0..SLOTS - 1 do
    if i + n < free_slot_count then
      free_slots[i] := free_slots[i + n];
    elsif i < free_slot_count then
      undefine free_slots[i];
    end;
  end;
  free_slot_count := free_slot_count - n;
  for b: Bank do
    for i: 0..BANK_BLOCKS - 1 do
      if i + target.blocks_popped[b] < free_block_count[b] then
        free_blocks[b][i] := free_blocks[b][i + target.blocks_popped[b]];
      elsif i < free_block_count[b] then
        undefine free_blocks[b][i];
      end;
    end;
    free_block_count[b] := free_block_count[b] - target.blocks_popped[b];
  end;
  for c: Class do
    queue_committed[c] := queue_committed[c] + target.queued[c];
  end;
  committed_framing := target.framing;

  for i: 1..FLIT_SLOTS - 1 do
    if i < read_offset then
      Rebase(flit[i].checkpoint, target);
    end;
  end;
  Rebase(current, target);
  PopFlit();
  read_offset := read_offset - 1;
end;

procedure Rollback(drop: boolean);
var
  s: Slot;
begin
  for i: 0..SLOTS - 1 do
    if i < current.slots_popped then
      s := free_slots[i];
      undefine tlp[s];
    end;
  end;
  for c: Class do
    for i: 0..SLOTS - 1 do
      if i >= queue_committed[c] then
        undefine queue[c][i];
      end;
    end;
  end;
  if committed_framing.open then
    s := committed_framing.slot;
    tlp[s].got := committed_framing.got;
    tlp[s].posted_ahead := 0;
    for t: Slot do
      tlp[s].behind[t] := false;
    end;
    for j: 0..MAX_BLOCKS - 1 do
      if j >= tlp[s].got then
        undefine tlp[s].blocks[j];
      end;
    end;
  end;

  -- queued writes of discarded TLPs still reach the banks, as stale data
  for b: Bank do
    for i: 0..BANK_QUEUE do
      if i < bank_count[b] then
        bank_queue[b][i].live := false;
        undefine bank_queue[b][i].flit;
        undefine bank_queue[b][i].writer;
      end;
    end;
  end;
  for i: 0..HEADER_QUEUE - 1 do
    if i < header_count then
      header_queue[i].live := false;
      undefine header_queue[i].flit;
      undefine header_queue[i].slot;
    end;
  end;

  for b: Bank do
    current.blocks_popped[b] := 0;
  end;
  current.slots_popped := 0;
  for c: Class do
    current.queued[c] := 0;
  end;
  current.framing := committed_framing;
  beat_valid := false;
  undefine beat;
  beat_done := 0;
  read_offset := 0;
  clean := true;

  for i: 0..FLIT_SLOTS - 1 do
    if i < flit_count then
      undefine flit[i].checkpoint;
    end;
  end;
  if drop then
    PopFlit();
  else
    flit[0].rolled := true;
  end;
end;

procedure Retire();
var
  corrected: boolean;
begin
  if flit_count > 0 then
    corrected := flit[0].verdict != FIX_GOOD & flit[0].verdict != FIX_BAD | flit[0].rolled;
    if flit[0].result = DROPPED then
      Rollback(true);
    elsif !corrected & flit[0].result != WAITING then
      Rollback(false);
    elsif flit[0].result = ACCEPTED & corrected & read_offset > 0
          & (!COMMIT_AFTER_WRITES | WritesDone()) then
      Commit();
    end;
  end;
end;

-- egress

function Eligible(c: Class): boolean;
begin
  if EGRESS_COMMITTED_ONLY then
    if queue_committed[c] = 0 then
      return false;
    end;
  elsif Queued(c) = 0 then
    return false;
  end;
  if c = POSTED | (c = COMPLETION & !POSTED_ORDER) then
    return true;
  end;
  return tlp[queue[c][0]].posted_ahead = 0;
end;

procedure Choose(c: Class);
var
  s: Slot;
begin
  s := queue[c][0];
  for i: 0..SLOTS - 2 do
    if i + 1 < Queued(c) then
      queue[c][i] := queue[c][i + 1];
    end;
  end;
  undefine queue[c][Queued(c) - 1];
  if queue_committed[c] > 0 then
    queue_committed[c] := queue_committed[c] - 1;
  else
    current.queued[c] := current.queued[c] - 1;
  end;
  if c = POSTED then
    for t: Slot do
      if !isundefined(tlp[t].class) then
        tlp[t].behind[s] := false;
        if tlp[t].posted_ahead > 0 then
          tlp[t].posted_ahead := tlp[t].posted_ahead - 1;
        end;
      end;
    end;
  end;
  assert forall t: Slot do !tlp[s].behind[t] endforall
    "TLP passed an earlier posted TLP";
  egress_busy := true;
  egress_slot := s;
  egress_beat := 0;
end;

procedure Send();
var
  s: Slot;
  place: Place;
  low: Bank;
begin
  s := egress_slot;
  if egress_beat = 0 then
    low := tlp[s].low_bank;
    assert tlp[s].header_written[low] & (!tlp[s].long | tlp[s].header_written[1 - low])
      "header read before it was written";
  end;
  if tlp[s].size > 0 then
    place := tlp[s].blocks[egress_beat];
    assert block_written[place.bank][place.block] "block read before it was written";
    assert free_block_count[place.bank] < BANK_BLOCKS
      "push onto an uncommitted free-list entry";
    free_blocks[place.bank][free_block_count[place.bank]] := place.block;
    free_block_count[place.bank] := free_block_count[place.bank] + 1;
    undefine block_written[place.bank][place.block];
  end;
  if egress_beat + 1 >= tlp[s].size then
    assert free_slot_count < SLOTS "push onto an uncommitted free-list entry";
    free_slots[free_slot_count] := s;
    free_slot_count := free_slot_count + 1;
    if CREDITS_AT_EGRESS then
      owed_headers[tlp[s].class] := owed_headers[tlp[s].class] - 1;
      owed_blocks[tlp[s].class] := owed_blocks[tlp[s].class] - tlp[s].size;
    end;
    undefine tlp[s];
    egress_busy := false;
    undefine egress_slot;
    undefine egress_beat;
  else
    egress_beat := egress_beat + 1;
  end;
end;

-- a choice that changes nothing is left out, as it repeats STALL
function Useful(egress: Egress): boolean;
begin
  switch egress
    case STALL: return true;
    case SEND_POSTED: return egress_busy | Eligible(POSTED);
    case SEND_NONPOSTED: return !egress_busy & Eligible(NONPOSTED);
    else return !egress_busy & Eligible(COMPLETION);
  end;
end;

-- results in flit order, a raw one two cycles after arrival and a corrected one any
-- time after its syndrome
procedure Resolve(advance: boolean);
begin
  for i: 0..FLIT_SLOTS - 1 do
    if i < flit_count then
      if flit[i].result = WAITING then
        if !flit[i].waited then
          flit[i].waited := true;
        else
          switch flit[i].verdict
            case GOOD: flit[i].result := ACCEPTED;
            case DUPLICATE_OR_GAP: flit[i].result := DROPPED;
            else flit[i].result := SYNDROME;
          end;
        end;
        return;
      elsif flit[i].result = SYNDROME then
        if advance then
          if flit[i].verdict = FIX_GOOD then
            flit[i].result := ACCEPTED;
          else
            flit[i].result := DROPPED;
          end;
        end;
        return;
      end;
    end;
  end;
end;

-- the link corrupts at most one flit of those in the buffer, and the result of a
-- flit with an error is final before a second flit arrives behind it
function LinkAllows(arrival: Arrival): boolean;
begin
  if arrival = NO_FLIT then
    return true;
  end;
  if flit_count = FLIT_SLOTS then
    return false;
  end;
  for i: FlitOffset do
    if i < flit_count then
      if flit[i].verdict != GOOD then
        if arrival != GOOD_FLIT then
          return false;
        end;
        if i + 1 < flit_count & flit[i].result != ACCEPTED & flit[i].result != DROPPED then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

startstate
var
  index: 0..SLOTS;
begin
  phase := CYCLE;
  undefine flit;
  flit_count := 0;
  read_offset := 0;
  undefine beat;
  beat_valid := false;
  beat_done := 0;
  clean := true;

  undefine current;
  for b: Bank do
    current.blocks_popped[b] := 0;
    index := 0;
    for k: Block do
      free_blocks[b][index] := k;
      index := index + 1;
    end;
    free_block_count[b] := BANK_BLOCKS;
  end;
  current.slots_popped := 0;
  index := 0;
  for s: Slot do
    free_slots[index] := s;
    index := index + 1;
  end;
  free_slot_count := SLOTS;
  undefine queue;
  for c: Class do
    current.queued[c] := 0;
    queue_committed[c] := 0;
    owed_headers[c] := 0;
    owed_blocks[c] := 0;
  end;
  current.framing.open := false;
  current.framing.left := 0;
  current.framing.got := 0;
  current.framing.prefer := 0;
  committed_framing := current.framing;
  undefine tlp;
  undefine block_written;

  undefine bank_queue;
  undefine header_queue;
  for b: Bank do
    bank_count[b] := 0;
  end;
  header_count := 0;
  egress_busy := false;
  undefine egress_slot;
  undefine egress_beat;
end;

-- the flit buffer gives the unpacker its next flit
ruleset contents: Contents do
  rule "flit contents"
    phase = LOAD & Legal(contents)
  ==>
  begin
    clean := clean & Accepted(flit[read_offset]);
    for i: 0..EVENTS - 1 do
      beat[i] := EventOf(CodeOf(contents, i));
    end;
    beat_valid := true;
    beat_done := 0;
    phase := CYCLE;
  end;
end;

ruleset arrival: Arrival do
  ruleset advance: boolean do
    ruleset egress: Egress do
      rule "cycle"
        phase = CYCLE
        & LinkAllows(arrival)
        & (!advance | exists i: FlitOffset do i < flit_count & flit[i].result = SYNDROME endexists)
        & Useful(egress)
      ==>
      var
        count: 0..EVENTS;
        none: Writes;
      begin
        -- egress, one beat a cycle
        if egress_busy then
          if egress != STALL then
            Send();
          end;
        else
          switch egress
            case SEND_POSTED:
              Choose(POSTED);
              Send();
            case SEND_NONPOSTED:
              Choose(NONPOSTED);
              Send();
            case SEND_COMPLETION:
              Choose(COMPLETION);
              Send();
          end;
        end;

        -- unpacker and pool writes
        undefine none;
        count := 0;
        if beat_valid then
          count := Fitting();
        end;
        if beat_valid & count = EVENTS - beat_done then
          Unpack(count);
          FinishFlit();
        elsif count > 0 & SPLIT_BEAT then
          Unpack(count);
        elsif DRAIN_EVERY_CYCLE then
          DrainWrites(none, 0);
        end;

        Resolve(advance);

        if arrival != NO_FLIT then
          switch arrival
            case GOOD_FLIT: flit[flit_count].verdict := GOOD;
            case FIX_GOOD_FLIT: flit[flit_count].verdict := FIX_GOOD;
            case FIX_BAD_FLIT: flit[flit_count].verdict := FIX_BAD;
            else flit[flit_count].verdict := DUPLICATE_OR_GAP;
          end;
          flit[flit_count].result := WAITING;
          flit[flit_count].waited := false;
          flit[flit_count].rolled := false;
          flit_count := flit_count + 1;
        end;

        Retire();

        if !beat_valid & read_offset < flit_count then
          phase := LOAD;
        end;
      end;
    end;
  end;
end;

-- ownership in the current and in the committed state, and credits

procedure CountTlp(var slots: array[Slot] of 0..8; var blocks: array[Bank] of array[Block] of 0..8;
                   s: Slot; low: 0..MAX_BLOCKS; high: 0..MAX_BLOCKS);
var
  place: Place;
begin
  slots[s] := slots[s] + 1;
  for j: 0..MAX_BLOCKS - 1 do
    if j >= low & j < high then
      place := tlp[s].blocks[j];
      blocks[place.bank][place.block] := blocks[place.bank][place.block] + 1;
    end;
  end;
end;

procedure CountCredit(var headers: array[Class] of 0..SLOTS;
                      var blocks: array[Class] of 0..SLOTS * MAX_BLOCKS; s: Slot);
begin
  assert tlp[s].clean "committed TLP that the link partner never sent";
  headers[tlp[s].class] := headers[tlp[s].class] + 1;
  blocks[tlp[s].class] := blocks[tlp[s].class] + tlp[s].size;
end;

function Consistent(): boolean;
var
  slots: array[boolean] of array[Slot] of 0..8;
  blocks: array[boolean] of array[Bank] of array[Block] of 0..8;
  headers_owed: array[Class] of 0..SLOTS;
  blocks_owed: array[Class] of 0..SLOTS * MAX_BLOCKS;
  s: Slot;
  k: Block;
begin
  for v: boolean do
    for t: Slot do
      slots[v][t] := 0;
    end;
    for b: Bank do
      for l: Block do
        blocks[v][b][l] := 0;
      end;
    end;
  end;
  for c: Class do
    headers_owed[c] := 0;
    blocks_owed[c] := 0;
  end;

  -- free lists, from the committed head (false) and from the current head (true)
  for i: 0..SLOTS - 1 do
    if i < free_slot_count then
      s := free_slots[i];
      slots[false][s] := slots[false][s] + 1;
      if i >= current.slots_popped then
        slots[true][s] := slots[true][s] + 1;
      end;
    end;
  end;
  for b: Bank do
    for i: 0..BANK_BLOCKS - 1 do
      if i < free_block_count[b] then
        k := free_blocks[b][i];
        blocks[false][b][k] := blocks[false][b][k] + 1;
        if i >= current.blocks_popped[b] then
          blocks[true][b][k] := blocks[true][b][k] + 1;
        end;
      end;
    end;
  end;

  -- TLPs in the ordering queues, committed entries first
  for c: Class do
    for i: 0..SLOTS - 1 do
      if i < Queued(c) then
        s := queue[c][i];
        CountTlp(slots[true], blocks[true], s, 0, tlp[s].size);
        if i < queue_committed[c] then
          CountTlp(slots[false], blocks[false], s, 0, tlp[s].size);
          CountCredit(headers_owed, blocks_owed, s);
        end;
      end;
    end;
  end;

  -- the TLP being unpacked and the TLP on egress
  if current.framing.open then
    CountTlp(slots[true], blocks[true], current.framing.slot, 0, current.framing.got);
  end;
  if committed_framing.open then
    CountTlp(slots[false], blocks[false], committed_framing.slot, 0, committed_framing.got);
    CountCredit(headers_owed, blocks_owed, committed_framing.slot);
  end;
  if egress_busy then
    for v: boolean do
      CountTlp(slots[v], blocks[v], egress_slot, egress_beat, tlp[egress_slot].size);
    end;
    CountCredit(headers_owed, blocks_owed, egress_slot);
  end;

  assert forall v: boolean do
      forall t: Slot do slots[v][t] = 1 endforall
      & forall b: Bank do forall l: Block do blocks[v][b][l] = 1 endforall endforall
    endforall
    "every block and header slot in exactly one place";
  assert forall c: Class do owed_headers[c] = headers_owed[c] & owed_blocks[c] = blocks_owed[c] endforall
    "credits returned for exactly the TLPs that left";
  return true;
end;

invariant "pool state consistent"
  Consistent();

invariant "write queues within their depth"
  forall b: Bank do bank_count[b] <= BANK_QUEUE endforall;

-- cases that must be reached

function TwoBlocksFromOneBank(): boolean;
var
  blocks: 0..EVENTS;
begin
  if !beat_valid then
    return false;
  end;
  blocks := 0;
  for i: 0..EVENTS - 1 do
    if i >= beat_done & beat[i].kind = BLOCK then
      blocks := blocks + 1;
    end;
  end;
  return blocks = 2
    & exists b: Bank do FreeBlocks(b) = 0 & FreeBlocks(1 - b) >= 2 endexists;
end;

cover "duplicate read with both free lists empty and every slot committed"
  beat_valid & flit[read_offset].verdict = DUPLICATE_OR_GAP
  & free_slot_count = 0 & !egress_busy
  & forall b: Bank do free_block_count[b] = 0 endforall;

cover "back-to-back headers wait for the header write queue"
  beat_valid & Fits(EVENTS - beat_done, false) & !Fits(EVENTS - beat_done, true);

cover "beat needs two blocks while one bank is empty"
  TwoBlocksFromOneBank();

cover "flit without FEC errors dropped after a TLP that straddles flits"
  flit_count > 0 & flit[0].verdict = DUPLICATE_OR_GAP
  & flit[0].result = WAITING & flit[0].waited
  & committed_framing.open & read_offset > 0;

cover "flit needing correction followed by a good one"
  flit_count >= 2 & flit[0].verdict = FIX_GOOD & !flit[0].rolled
  & flit[0].result = WAITING & flit[0].waited
  & flit[1].verdict = GOOD & read_offset = 1;
