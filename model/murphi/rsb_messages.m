-- Pisces-RSB buffer messages

const
  DESC_DEPTH: 2;
  WQ_DEPTH: 2;
  MEM_WORDS: 5;
  REGION_MAX: 4;
  COUNT_MOD: 8;
  FIFO_DEPTH: 2;
  TICKETS: 4;
  WRITES_IN_FLIGHT: 2;
  LANE_DEPTH: 3;
  SYMBOL_MAX: 3;

type
  slot_t: 0..DESC_DEPTH-1;
  held_t: 0..DESC_DEPTH;
  addr_t: 0..MEM_WORDS-1;
  offset_t: 0..REGION_MAX-1;
  region_t: 3..REGION_MAX;
  base_t: 0..MEM_WORDS-REGION_MAX;
  count_t: 0..COUNT_MOD-1;
  word_t: 0..SYMBOL_MAX-1;
  wwords_t: 0..1;
  nbody_t: 1..2;
  body_t: 0..1;
  ticket_t: scalarset(TICKETS);
  wq_count_t: 0..WQ_DEPTH;
  flight_t: 0..WRITES_IN_FLIGHT;
  lane_count_t: 0..LANE_DEPTH;
  fifo_t: 0..FIFO_DEPTH;

  ingress_mode_t: enum { OFF, UNSYNCED, DROP, KEEP, SKIP };
  slot_state_t: enum { SLOT_FREE, SLOT_STAGING, SLOT_STAGED, SLOT_TAIL, SLOT_DRAINING };

  settings_t: record
    enable: boolean;
    wwords: wwords_t;
    nbody: nbody_t;
    base: base_t;
    words: region_t;
  end;

  wq_entry_t: record
    addr: addr_t;
    slot: slot_t;
    last_prefix: boolean;
    last_body: boolean;
    ticket: ticket_t;
    index: word_t;
    garbage: boolean;
  end;

  desc_t: record
    held: boolean;
    prefix_written: boolean;
    complete: boolean;
    discarded: boolean;
    discard_count: count_t;
    start: addr_t;
    wwords: wwords_t;
    nbody: nbody_t;
    ticket: ticket_t;
  end;

  wr_tag_t: record
    slot: slot_t;
    last_prefix: boolean;
    last_body: boolean;
  end;

  read_ctx_t: record
    emit: boolean;
    tail: boolean;
    tail_last: boolean;
    ticket: ticket_t;
    dropped: boolean;
  end;

  bank_word_t: record
    needed: boolean;
    ticket: ticket_t;
    index: word_t;
  end;

  stage_word_t: record
    needed: boolean;
    ticket: ticket_t;
  end;

var
  cfg: settings_t;
  stopped: boolean;

  -- ingress
  mode: ingress_mode_t;
  word: word_t;
  push_slot: slot_t;
  cur_slot: slot_t;
  cur_ticket: ticket_t;
  alloc: count_t;
  offset: offset_t;
  wq: array [0..WQ_DEPTH-1] of wq_entry_t;
  wq_count: wq_count_t;

  -- scheduler
  desc: array [slot_t] of desc_t;
  head: slot_t;
  held: held_t;
  freed: count_t;
  slot_state: slot_state_t;
  slot_index: slot_t;
  outstanding: 0..LANE_DEPTH+1;
  credits: fifo_t;
  emitting: boolean;
  body_word: body_t;

  -- messages in flight
  wr_flight: array [0..WRITES_IN_FLIGHT-1] of wr_tag_t;
  wr_count: flight_t;
  lanes: array [0..LANE_DEPTH-1] of read_ctx_t;
  lane_count: lane_count_t;
  retire_pending: 0..1;
  tail_pending: 0..1;
  credit_pending: 0..1;
  fifo: fifo_t;

  -- checker state
  bank: array [addr_t] of bank_word_t;
  stage: stage_word_t;
  expect: array [0..DESC_DEPTH-1] of ticket_t;
  expect_count: held_t;

-- counts, addresses and state

function used_words(): count_t;
begin
  return (alloc + COUNT_MOD - freed) % COUNT_MOD;
end;

function symbol_words(): word_t;
begin
  return cfg.wwords + cfg.nbody - 1;
end;

function word_addr(start: addr_t; index: word_t): addr_t;
begin
  return cfg.base + ((start - cfg.base + index) % cfg.words);
end;

function sched_busy(): boolean;
begin
  return held > 0 | slot_state != SLOT_FREE | outstanding > 0;
end;

function quiet(): boolean;
begin
  return !sched_busy() & mode != KEEP & wq_count = 0 & wr_count = 0
       & lane_count = 0 & retire_pending = 0 & tail_pending = 0
       & credit_pending = 0 & fifo = 0;
end;

-- Checker tickets are taken from a pool and not from a counter, so a ticket
-- is never reused while a word, slot or lane still refers to it.
function ticket_in_use(t: ticket_t): boolean;
begin
  for s: slot_t do
    if desc[s].held then
      if desc[s].ticket = t then
        return true;
      endif;
    endif;
  endfor;
  for a: addr_t do
    if bank[a].needed then
      if bank[a].ticket = t then
        return true;
      endif;
    endif;
  endfor;
  if stage.needed then
    if stage.ticket = t then
      return true;
    endif;
  endif;
  for i: 0..LANE_DEPTH-1 do
    if i < lane_count then
      if !lanes[i].dropped & lanes[i].ticket = t then
        return true;
      endif;
    endif;
  endfor;
  for i: 0..WQ_DEPTH-1 do
    if i < wq_count then
      if !wq[i].garbage & wq[i].ticket = t then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function free_ticket(): ticket_t;
begin
  for t: ticket_t do
    if !ticket_in_use(t) then
      return t;
    endif;
  endfor;
  error "checker ticket pool exhausted";
end;

function held_in_table(): held_t;
var
  n: held_t;
begin
  n := 0;
  for s: slot_t do
    if desc[s].held then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function emission_in_lanes(): lane_count_t;
var
  n: lane_count_t;
begin
  n := 0;
  for i: 0..LANE_DEPTH-1 do
    if i < lane_count then
      if lanes[i].emit then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure clear_desc(s: slot_t);
begin
  desc[s].held := false;
  undefine desc[s].prefix_written;
  undefine desc[s].complete;
  undefine desc[s].discarded;
  undefine desc[s].discard_count;
  undefine desc[s].start;
  undefine desc[s].wwords;
  undefine desc[s].nbody;
  undefine desc[s].ticket;
end;

procedure clear_bank_word(a: addr_t);
begin
  bank[a].needed := false;
  undefine bank[a].ticket;
  undefine bank[a].index;
end;

procedure clear_stage();
begin
  stage.needed := false;
  undefine stage.ticket;
end;

-- ingress side

-- Shift every count so that freed is 0. Only differences of counts are
-- used, and this keeps states that differ by a constant offset together.
procedure settle();
begin
  alloc := used_words();
  for s: slot_t do
    if desc[s].held then
      if desc[s].discarded then
        desc[s].discard_count := (desc[s].discard_count + COUNT_MOD - freed) % COUNT_MOD;
      endif;
    endif;
  endfor;
  freed := 0;

  -- hold the write offset at 0 once a disabled stream has drained
  if mode = OFF & alloc = 0 & wq_count = 0 then
    offset := 0;
  endif;
end;

procedure send_discard();
begin
  assert desc[cur_slot].held "discard for a slot that is not held";
  assert !desc[cur_slot].discarded "second discard of one symbol";
  assert (cur_slot + 1) % DESC_DEPTH = push_slot "discard of a slot that is not the newest";
  desc[cur_slot].discarded := true;
  desc[cur_slot].discard_count := alloc;

  -- drop the flags of its words, queued or on their way to wr_done
  for i: 0..WRITES_IN_FLIGHT-1 do
    if i < wr_count then
      if wr_flight[i].slot = cur_slot then
        wr_flight[i].last_prefix := false;
        wr_flight[i].last_body := false;
      endif;
    endif;
  endfor;
  for i: 0..WQ_DEPTH-1 do
    if i < wq_count then
      if !wq[i].garbage & wq[i].slot = cur_slot & wq[i].ticket = cur_ticket then
        wq[i].last_prefix := false;
        wq[i].last_body := false;
        wq[i].garbage := true;
        undefine wq[i].ticket;
        undefine wq[i].index;
      endif;
    endif;
  endfor;

  undefine word;
  undefine cur_slot;
  undefine cur_ticket;
end;

procedure end_symbol(next: ingress_mode_t);
begin
  if mode = KEEP then
    send_discard();
  endif;
  mode := next;
end;

-- scheduler side

-- Drop the slot's link to a released descriptor, because the ingress can
-- push a new symbol into the same index before the tail has been read.
procedure release_head();
begin
  if slot_state = SLOT_STAGED & slot_index = head then
    slot_state := SLOT_TAIL;
    undefine slot_index;
  endif;
  clear_desc(head);
  head := (head + 1) % DESC_DEPTH;
  held := held - 1;
end;

procedure lanes_push(emit: boolean; tail: boolean; tail_last: boolean; ticket: ticket_t);
begin
  assert lane_count < LANE_DEPTH "lane queue bound";
  lanes[lane_count].emit := emit;
  lanes[lane_count].tail := tail;
  lanes[lane_count].tail_last := tail_last;
  lanes[lane_count].ticket := ticket;
  lanes[lane_count].dropped := false;
  lane_count := lane_count + 1;
  outstanding := outstanding + 1;
end;

procedure bank_read(a: addr_t; ticket: ticket_t; index: word_t);
begin
  assert bank[a].needed "read of a freed word";
  assert bank[a].ticket = ticket & bank[a].index = index "read of an overwritten word";
  clear_bank_word(a);
  freed := (freed + 1) % COUNT_MOD;
end;

procedure settle_slot();
begin
  if outstanding = 0 then
    if slot_state = SLOT_DRAINING then
      slot_state := SLOT_FREE;
    elsif slot_state = SLOT_STAGING then
      slot_state := SLOT_STAGED;
    endif;
  endif;
end;

startstate "reset"
begin
  cfg.enable := false;
  cfg.wwords := 1;
  cfg.nbody := 2;
  cfg.base := 0;
  cfg.words := REGION_MAX;
  stopped := false;

  mode := OFF;
  undefine word;
  push_slot := 0;
  undefine cur_slot;
  undefine cur_ticket;
  alloc := 0;
  offset := 0;
  for i: 0..WQ_DEPTH-1 do
    undefine wq[i];
  endfor;
  wq_count := 0;

  for s: slot_t do
    clear_desc(s);
  endfor;
  head := 0;
  held := 0;
  freed := 0;
  slot_state := SLOT_FREE;
  undefine slot_index;
  outstanding := 0;
  credits := FIFO_DEPTH;
  emitting := false;
  undefine body_word;

  for i: 0..WRITES_IN_FLIGHT-1 do
    undefine wr_flight[i];
  endfor;
  wr_count := 0;
  for i: 0..LANE_DEPTH-1 do
    undefine lanes[i];
  endfor;
  lane_count := 0;
  retire_pending := 0;
  tail_pending := 0;
  credit_pending := 0;
  fifo := 0;

  for a: addr_t do
    clear_bank_word(a);
  endfor;
  clear_stage();
  for i: 0..DESC_DEPTH-1 do
    undefine expect[i];
  endfor;
  expect_count := 0;
end;

-- stream control

rule "enable"
  !stopped & !cfg.enable
==>
begin
  cfg.enable := true;
  mode := UNSYNCED;
end;

rule "disable"
  cfg.enable
==>
begin
  cfg.enable := false;
  end_symbol(OFF);
  settle();
end;

-- formats: prefix words, body words, base, region words
ruleset format: 0..2 do
  rule "change settings while idle"
    !stopped & !cfg.enable & !sched_busy() & wq_count = 0
  ==>
  begin
    assert offset = 0 "idle stream with its write offset away from its base";
    switch format
    case 0:
      cfg.wwords := 1;
      cfg.nbody := 2;
      cfg.base := 0;
      cfg.words := 4;
    case 1:
      cfg.wwords := 0;
      cfg.nbody := 2;
      cfg.base := 1;
      cfg.words := 3;
    case 2:
      cfg.wwords := 1;
      cfg.nbody := 1;
      cfg.base := 1;
      cfg.words := 3;
    endswitch;
  end;
end;

rule "stop inputs"
  !stopped
==>
begin
  stopped := true;
end;

-- Keep a quiet state live, so that the checker's stuck-state search reports
-- any other state in which nothing can move once inputs stop.
rule "rest"
  stopped & quiet()
==>
begin
end;

-- samples

rule "sample with sync"
  !stopped & cfg.enable & mode != DROP
==>
begin
  end_symbol(DROP);
end;

rule "first kept sample"
  !stopped & cfg.enable & mode = DROP
==>
begin
  if held = DESC_DEPTH then
    -- descriptor queue full, nothing of the symbol is written
    mode := SKIP;
  else
    assert !desc[push_slot].held "descriptor queue overflow";
    cur_ticket := free_ticket();
    desc[push_slot].held := true;
    desc[push_slot].prefix_written := cfg.wwords = 0;
    desc[push_slot].complete := false;
    desc[push_slot].discarded := false;
    desc[push_slot].start := cfg.base + offset;
    desc[push_slot].wwords := cfg.wwords;
    desc[push_slot].nbody := cfg.nbody;
    desc[push_slot].ticket := cur_ticket;
    held := held + 1;

    cur_slot := push_slot;
    push_slot := (push_slot + 1) % DESC_DEPTH;
    mode := KEEP;
    word := 0;
  endif;
end;

rule "word packed"
  !stopped & cfg.enable & mode = KEEP
==>
begin
  if used_words() >= cfg.words | wq_count = WQ_DEPTH then
    -- overrun, drop to the next symbol
    end_symbol(SKIP);
  else
    wq[wq_count].addr := cfg.base + offset;
    wq[wq_count].slot := cur_slot;
    wq[wq_count].last_prefix := cfg.wwords > 0 & word = cfg.wwords - 1;
    wq[wq_count].last_body := word = symbol_words();
    wq[wq_count].ticket := cur_ticket;
    wq[wq_count].index := word;
    wq[wq_count].garbage := false;
    wq_count := wq_count + 1;
    alloc := (alloc + 1) % COUNT_MOD;
    offset := (offset + 1) % cfg.words;

    if word = symbol_words() then
      expect[expect_count] := cur_ticket;
      expect_count := expect_count + 1;
      undefine word;
      undefine cur_slot;
      undefine cur_ticket;
      mode := DROP;
    else
      word := word + 1;
    endif;
  endif;
end;

rule "symbol ends while dropping"
  !stopped & cfg.enable & mode = SKIP
==>
begin
  mode := DROP;
end;

-- write port and bank array

rule "grant write"
  wq_count > 0 & wr_count < WRITES_IN_FLIGHT
==>
var
  entry: wq_entry_t;
begin
  entry := wq[0];
  for i: 0..WQ_DEPTH-1 do
    if i + 1 < WQ_DEPTH then
      wq[i] := wq[i + 1];
    endif;
  endfor;
  undefine wq[WQ_DEPTH-1];
  wq_count := wq_count - 1;

  assert !bank[entry.addr].needed "write over a held word that was not read";
  if entry.garbage then
    clear_bank_word(entry.addr);
  else
    bank[entry.addr].needed := true;
    bank[entry.addr].ticket := entry.ticket;
    bank[entry.addr].index := entry.index;
  endif;

  wr_flight[wr_count].slot := entry.slot;
  wr_flight[wr_count].last_prefix := entry.last_prefix;
  wr_flight[wr_count].last_body := entry.last_body;
  wr_count := wr_count + 1;
  settle();
end;

rule "write done"
  wr_count > 0
==>
var
  tag: wr_tag_t;
begin
  tag := wr_flight[0];
  for i: 0..WRITES_IN_FLIGHT-1 do
    if i + 1 < WRITES_IN_FLIGHT then
      wr_flight[i] := wr_flight[i + 1];
    endif;
  endfor;
  undefine wr_flight[WRITES_IN_FLIGHT-1];
  wr_count := wr_count - 1;

  if tag.last_prefix then
    assert desc[tag.slot].held "last prefix word of a slot that is not held";
    assert !desc[tag.slot].prefix_written "second last prefix word";
    desc[tag.slot].prefix_written := true;
  endif;
  if tag.last_body then
    assert desc[tag.slot].held "last body word of a slot that is not held";
    assert !desc[tag.slot].complete "second last body word";
    desc[tag.slot].complete := true;
  endif;
end;

-- discard at the head

rule "free discarded symbol"
  held > 0 & desc[head].discarded
==>
var
  ticket: ticket_t;
begin
  ticket := desc[head].ticket;
  freed := desc[head].discard_count;

  -- retire the checker copies of its words
  for a: addr_t do
    if bank[a].needed then
      if bank[a].ticket = ticket then
        clear_bank_word(a);
      endif;
    endif;
  endfor;
  if stage.needed then
    if stage.ticket = ticket then
      clear_stage();
    endif;
  endif;
  for i: 0..LANE_DEPTH-1 do
    if i < lane_count then
      if !lanes[i].dropped & lanes[i].ticket = ticket then
        lanes[i].dropped := true;
        undefine lanes[i].ticket;
      endif;
    endif;
  endfor;

  if (slot_state = SLOT_STAGING | slot_state = SLOT_STAGED) & slot_index = head then
    slot_state := SLOT_DRAINING;
    undefine slot_index;
  endif;
  release_head();
  settle_slot();
  settle();
end;

-- staging

rule "staging read"
  held > 0 & slot_state = SLOT_FREE & !emitting
  & desc[head].wwords > 0 & desc[head].prefix_written & !desc[head].discarded
==>
begin
  bank_read(desc[head].start, desc[head].ticket, 0);
  lanes_push(false, false, false, desc[head].ticket);
  slot_state := SLOT_STAGING;
  slot_index := head;
  settle();
end;

-- emission

rule "emission read"
  credits > 0
  & (emitting
     | (held > 0 & desc[head].complete & !desc[head].discarded
        & (desc[head].wwords = 0 | (slot_state = SLOT_STAGED & slot_index = head))))
==>
var
  j: body_t;
  tail_first: 0..2;
begin
  if !emitting then
    assert expect_count > 0 & expect[0] = desc[head].ticket "symbol out of order";
    for i: 0..DESC_DEPTH-1 do
      if i + 1 < expect_count then
        expect[i] := expect[i + 1];
      endif;
    endfor;
    expect_count := expect_count - 1;
    undefine expect[expect_count];
    emitting := true;
    body_word := 0;
  endif;

  j := body_word;
  tail_first := desc[head].nbody - desc[head].wwords;
  bank_read(word_addr(desc[head].start, desc[head].wwords + j), desc[head].ticket, desc[head].wwords + j);
  lanes_push(true, j >= tail_first, j >= tail_first & j - tail_first = desc[head].wwords - 1, desc[head].ticket);
  credits := credits - 1;

  if j = desc[head].nbody - 1 then
    emitting := false;
    undefine body_word;
    release_head();
  else
    body_word := j + 1;
  endif;
  settle();
end;

-- emission unit

-- Every event is a one-cycle pulse that the scheduler takes in the next
-- cycle, so at most one of each kind waits.
rule "word leaves the lanes"
  lane_count > 0 & retire_pending = 0
==>
var
  ctx: read_ctx_t;
begin
  ctx := lanes[0];
  for i: 0..LANE_DEPTH-1 do
    if i + 1 < LANE_DEPTH then
      lanes[i] := lanes[i + 1];
    endif;
  endfor;
  undefine lanes[LANE_DEPTH-1];
  lane_count := lane_count - 1;

  if ctx.emit then
    if ctx.tail then
      assert stage.needed & stage.ticket = ctx.ticket "tail read without its staged prefix";
      if ctx.tail_last then
        clear_stage();
        assert tail_pending = 0 "tail done bound";
        tail_pending := 1;
      endif;
    endif;
    assert fifo < FIFO_DEPTH "output FIFO overflow";
    fifo := fifo + 1;
  else
    assert !stage.needed "staging slot overwritten before its tail was read";
    if !ctx.dropped then
      stage.needed := true;
      stage.ticket := ctx.ticket;
    endif;
  endif;
  retire_pending := 1;
end;

rule "beat leaves"
  fifo > 0 & credit_pending = 0
==>
begin
  fifo := fifo - 1;
  credit_pending := 1;
end;

-- events back to the scheduler

rule "retire"
  retire_pending > 0
==>
begin
  assert outstanding > 0 "retire with no read in flight";
  retire_pending := 0;
  outstanding := outstanding - 1;
  settle_slot();
end;

rule "tail done"
  tail_pending > 0
==>
begin
  assert slot_state = SLOT_TAIL "tail done while the slot is not waiting for a tail";
  tail_pending := 0;
  slot_state := SLOT_FREE;
end;

rule "credit return"
  credit_pending > 0
==>
begin
  assert credits < FIFO_DEPTH "credit count past the FIFO depth";
  credit_pending := 0;
  credits := credits + 1;
end;

-- properties

invariant "freed count never passes the allocated count"
  used_words() <= cfg.words;

invariant "descriptor count matches the table"
  held = held_in_table();

invariant "only the oldest held symbol is staged"
  (slot_state = SLOT_STAGING | slot_state = SLOT_STAGED)
  -> held > 0 & slot_index = head;

invariant "staged slot holds the prefix of its symbol"
  slot_state = SLOT_STAGED
  -> stage.needed & stage.ticket = desc[head].ticket;

invariant "reads in flight match the counter"
  outstanding = lane_count + retire_pending;

invariant "credits match the FIFO and the emission words in flight"
  credits + emission_in_lanes() + fifo + credit_pending = FIFO_DEPTH;

invariant "quiet state is clean"
  quiet()
  -> credits = FIFO_DEPTH & used_words() = 0 & expect_count = 0 & !stage.needed
     & forall a: addr_t do !bank[a].needed end;

liveness "a quiet state is reachable"
  quiet();

-- scenarios that must be reached

cover "region full at a packed word"
  mode = KEEP & used_words() = cfg.words;

cover "write queue full at a packed word"
  mode = KEEP & wq_count = WQ_DEPTH;

cover "descriptor queue full at a symbol start"
  cfg.enable & !stopped & mode = DROP & held = DESC_DEPTH;

cover "last prefix word in flight while its symbol can still be discarded"
  mode = KEEP & wr_count > 0 & wr_flight[0].last_prefix & wr_flight[0].slot = cur_slot;

cover "discarded symbol at the head with a staged prefix"
  held > 0 & desc[head].discarded & slot_state = SLOT_STAGED;

cover "discarded symbol's staging read still in the lanes"
  slot_state = SLOT_DRAINING;

cover "new symbol pushed while a tail is awaited"
  slot_state = SLOT_TAIL & held = DESC_DEPTH;

cover "emission stalled on credits"
  emitting & credits = 0;

cover "stream enabled again with symbols held"
  mode = UNSYNCED & held > 0;

cover "symbol held in a changed format"
  cfg.base = 1 & held > 0;
