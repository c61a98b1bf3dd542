-- Pisces-RSB scheduler pipeline

const
  DESC_DEPTH: 2;
  WQ_DEPTH: 2;
  REGION_WORDS: 3;
  BANKS: 2;
  COUNT_MOD: 8;
  FIFO_DEPTH: 2;
  TICKETS: 4;
  WWORDS: 1;
  NBODY: 1;
  READS_IN_FLIGHT: 5;
  DRAIN_CYCLES: 32;

type
  slot_t: 0..DESC_DEPTH-1;
  held_t: 0..DESC_DEPTH;
  addr_t: 0..REGION_WORDS-1;
  count_t: 0..COUNT_MOD-1;
  word_t: 0..WWORDS+NBODY-1;
  body_t: 0..NBODY-1;
  ticket_t: scalarset(TICKETS);
  wq_count_t: 0..WQ_DEPTH;
  flight_t: 0..READS_IN_FLIGHT;
  fifo_t: 0..FIFO_DEPTH;

  input_t: enum { IDLE, SAMPLE, ALT, SYNC, SYNC_KEPT, TOGGLE };
  other_t: enum { NO_USE, TAKES_READ, TAKES_WRITE, TAKES_BOTH };
  ingress_mode_t: enum { OFF, UNSYNCED, DROP, KEEP, SKIP };
  slot_state_t: enum { SLOT_FREE, SLOT_STAGING, SLOT_STAGED, SLOT_TAIL, SLOT_DRAINING };

  wq_entry_t: record
    addr: addr_t;
    slot: slot_t;
    last_prefix: boolean;
    last_body: boolean;
    ticket: ticket_t;
    index: word_t;
    garbage: boolean;
  end;

  ingress_t: record
    enable: boolean;
    mode: ingress_mode_t;
    word: word_t;
    partial: boolean;
    next_slot: slot_t;
    cur_slot: slot_t;
    cur_ticket: ticket_t;
    alloc: count_t;
    offset: addr_t;
    wq: array [0..WQ_DEPTH-1] of wq_entry_t;
    wq_count: wq_count_t;
    desc_push: boolean;
    desc_slot: slot_t;
    desc_start: addr_t;
    desc_ticket: ticket_t;
    discard: boolean;
    discard_slot: slot_t;
    discard_count: count_t;
  end;

  desc_t: record
    held: boolean;
    prefix_written: boolean;
    complete: boolean;
    discarded: boolean;
    discard_count: count_t;
    start: addr_t;
    ticket: ticket_t;
  end;

  table_t: record
    desc: array [slot_t] of desc_t;
    head: slot_t;
    held: held_t;
    freed: count_t;
    slot_state: slot_state_t;
    slot_index: slot_t;
    outstanding: flight_t;
  end;

  read_t: record
    valid: boolean;
    own: boolean;
    emit: boolean;
    addr: addr_t;
    ticket: ticket_t;
    index: word_t;
    tail: boolean;
    tail_last: boolean;
    dropped: boolean;
  end;

  write_t: record
    valid: boolean;
    addr: addr_t;
    slot: slot_t;
    last_prefix: boolean;
    last_body: boolean;
    ticket: ticket_t;
    index: word_t;
    garbage: boolean;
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

  expect_t: record
    ticket: array [0..DESC_DEPTH-1] of ticket_t;
    count: held_t;
  end;

  machine_t: record
    two_lanes: boolean;
    ing: ingress_t;
    tab: table_t;
    credits: fifo_t;
    emitting: boolean;
    emit_word: body_t;

    rd_req: read_t;
    rd_bank: read_t;
    lane_first: read_t;
    lane_last: read_t;
    wr_req: write_t;
    wr_bank: write_t;
    wr_return: write_t;
    wr_done: write_t;
    retire: boolean;
    tail_done: boolean;
    credit_return: boolean;
    fifo: fifo_t;
    out_valid: boolean;

    bank: array [addr_t] of bank_word_t;
    stage: stage_word_t;
    expect: expect_t;
  end;

var
  m: machine_t;

-- undefined idle fields

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_desc(var d: desc_t);
begin
  undefine d;
  d.held := false;
end;

procedure clear_bank_word(var b: bank_word_t);
begin
  undefine b;
  b.needed := false;
end;

procedure clear_stage(var g: stage_word_t);
begin
  undefine g;
  g.needed := false;
end;

procedure drop_queued_flags(var ing: ingress_t; ticket: ticket_t);
begin
  for i: 0..WQ_DEPTH-1 do
    if i < ing.wq_count then
      if !ing.wq[i].garbage & ing.wq[i].ticket = ticket then
        ing.wq[i].last_prefix := false;
        ing.wq[i].last_body := false;
        ing.wq[i].garbage := true;
        undefine ing.wq[i].ticket;
        undefine ing.wq[i].index;
      endif;
    endif;
  endfor;
end;

procedure end_symbol(var ing: ingress_t);
begin
  undefine ing.word;
  undefine ing.partial;
  undefine ing.cur_slot;
  undefine ing.cur_ticket;
end;

-- counts, addresses and readiness

function used_words(alloc: count_t; freed: count_t): count_t;
begin
  return (alloc + COUNT_MOD - freed) % COUNT_MOD;
end;

function bank_of(a: addr_t): 0..BANKS-1;
begin
  return a % BANKS;
end;

function word_addr(start: addr_t; index: word_t): addr_t;
begin
  return (start + index) % REGION_WORDS;
end;

function head_ready(var st: machine_t): boolean;
var
  h: slot_t;
begin
  if st.tab.held = 0 then
    return false;
  endif;
  h := st.tab.head;
  return st.tab.desc[h].complete & !st.tab.desc[h].discarded
         & (WWORDS = 0 | (st.tab.slot_state = SLOT_STAGED & st.tab.slot_index = h));
end;

function pace_ok(var st: machine_t): boolean;
begin
  return !st.two_lanes | !st.rd_req.valid;
end;

function own_emission_read(var st: machine_t): boolean;
begin
  return (st.emitting | head_ready(st)) & st.credits > 0 & pace_ok(st);
end;

function read_targets(r: read_t; a: addr_t): boolean;
begin
  if !r.valid then
    return false;
  endif;
  if !r.own then
    return false;
  endif;
  return r.addr = a;
end;

-- checker tickets, taken from a pool so that none is reused while referenced

function read_uses(r: read_t; t: ticket_t; before_bank: boolean): boolean;
begin
  if !r.valid then
    return false;
  endif;
  if !r.own | (r.dropped & !before_bank) then
    return false;
  endif;
  return r.ticket = t;
end;

function write_uses(w: write_t; t: ticket_t): boolean;
begin
  if !w.valid then
    return false;
  endif;
  if w.garbage then
    return false;
  endif;
  return w.ticket = t;
end;

function ticket_in_use(var st: machine_t; t: ticket_t): boolean;
begin
  for d: slot_t do
    if st.tab.desc[d].held then
      if st.tab.desc[d].ticket = t then
        return true;
      endif;
    endif;
  endfor;
  if st.ing.desc_push then
    if st.ing.desc_ticket = t then
      return true;
    endif;
  endif;
  if !isundefined(st.ing.cur_ticket) then
    if st.ing.cur_ticket = t then
      return true;
    endif;
  endif;
  for i: 0..WQ_DEPTH-1 do
    if i < st.ing.wq_count then
      if !st.ing.wq[i].garbage then
        if st.ing.wq[i].ticket = t then
          return true;
        endif;
      endif;
    endif;
  endfor;
  for a: addr_t do
    if !isundefined(st.bank[a].ticket) then
      if st.bank[a].ticket = t then
        return true;
      endif;
    endif;
  endfor;
  if st.stage.needed then
    if st.stage.ticket = t then
      return true;
    endif;
  endif;
  for i: 0..DESC_DEPTH-1 do
    if i < st.expect.count then
      if st.expect.ticket[i] = t then
        return true;
      endif;
    endif;
  endfor;
  return read_uses(st.rd_req, t, true) | read_uses(st.rd_bank, t, true)
       | read_uses(st.lane_first, t, false) | read_uses(st.lane_last, t, false)
       | write_uses(st.wr_req, t) | write_uses(st.wr_bank, t);
end;

function free_ticket(var st: machine_t): ticket_t;
begin
  for t: ticket_t do
    if !ticket_in_use(st, t) then
      return t;
    endif;
  endfor;
  error "checker ticket pool exhausted";
end;

function prefix_on_bus(w: write_t; slot: slot_t): boolean;
begin
  if !w.valid then
    return false;
  endif;
  return w.last_prefix & w.slot = slot;
end;

-- whole-machine predicates

function sched_busy(var st: machine_t): boolean;
begin
  return st.tab.held > 0 | st.tab.slot_state != SLOT_FREE | st.tab.outstanding > 0;
end;

function quiet(var st: machine_t): boolean;
begin
  return !sched_busy(st) & st.ing.mode != KEEP & st.ing.wq_count = 0
       & !st.ing.desc_push & !st.ing.discard & !st.emitting
       & !st.rd_req.valid & !st.rd_bank.valid & !st.lane_first.valid & !st.lane_last.valid
       & !st.wr_req.valid & !st.wr_bank.valid & !st.wr_return.valid & !st.wr_done.valid
       & !st.retire & !st.tail_done & !st.credit_return
       & st.fifo = 0 & !st.out_valid;
end;

function input_allowed(var st: machine_t; x: input_t): boolean;
begin
  switch x
  case IDLE, TOGGLE:
    return true;
  case SAMPLE:
    return st.ing.enable & st.ing.mode = KEEP;
  case ALT:
    return st.ing.enable & (st.ing.mode = DROP | st.ing.mode = SKIP);
  case SYNC:
    return st.ing.enable & st.ing.mode != DROP;
  case SYNC_KEPT:
    return st.ing.enable;
  endswitch;
end;

-- The other streams may take the read port in any cycle without an
-- emission read, and win the write port in any cycle. Their emissions are
-- covered by output stalls, which hold this stream's reads the same way.
function other_allowed(var st: machine_t; other: other_t): boolean;
begin
  if other = NO_USE then
    return true;
  endif;
  if (other = TAKES_WRITE | other = TAKES_BOTH) & st.ing.wq_count = 0 then
    return false;
  endif;
  if (other = TAKES_READ | other = TAKES_BOTH) & (!pace_ok(st) | own_emission_read(st)) then
    return false;
  endif;
  return true;
end;

-- reset, with four lanes or with two
ruleset two_lanes: boolean do
startstate "reset"
begin
  undefine m;
  m.two_lanes := two_lanes;

  m.ing.enable := false;
  m.ing.mode := OFF;
  m.ing.next_slot := 0;
  m.ing.alloc := 0;
  m.ing.offset := 0;
  m.ing.wq_count := 0;
  m.ing.desc_push := false;
  m.ing.discard := false;

  for d: slot_t do
    clear_desc(m.tab.desc[d]);
  endfor;
  m.tab.head := 0;
  m.tab.held := 0;
  m.tab.freed := 0;
  m.tab.slot_state := SLOT_FREE;
  m.tab.outstanding := 0;

  m.credits := FIFO_DEPTH;
  m.emitting := false;
  clear_read(m.rd_req);
  clear_read(m.rd_bank);
  clear_read(m.lane_first);
  clear_read(m.lane_last);
  clear_write(m.wr_req);
  clear_write(m.wr_bank);
  clear_write(m.wr_return);
  clear_write(m.wr_done);
  m.retire := false;
  m.tail_done := false;
  m.credit_return := false;
  m.fifo := 0;
  m.out_valid := false;

  for a: addr_t do
    clear_bank_word(m.bank[a]);
  endfor;
  clear_stage(m.stage);
  m.expect.count := 0;
end;
end;

-- one clock edge

procedure advance(var st: machine_t; x: input_t; ready: boolean; other: other_t);
var
  cur: machine_t;
  h: slot_t;
  j: body_t;
  read_issued: boolean;
  own_read: boolean;
  read_addr: addr_t;
  entry: wq_entry_t;
  fifo_in: 0..1;
  fifo_out: 0..1;
  used: count_t;
  ticket: ticket_t;
begin
  cur := st;

  -- emission start
  if !cur.emitting then
    if head_ready(st) then
      h := cur.tab.head;
      assert cur.expect.count > 0 & cur.expect.ticket[0] = cur.tab.desc[h].ticket
        "symbol emitted out of order";
      for i: 0..DESC_DEPTH-1 do
        if i + 1 < cur.expect.count then
          st.expect.ticket[i] := cur.expect.ticket[i + 1];
        endif;
      endfor;
      st.expect.count := cur.expect.count - 1;
      undefine st.expect.ticket[st.expect.count];
      st.emitting := true;
      st.emit_word := 0;
    endif;
  endif;

  -- read port: emission first, then staging
  read_issued := false;
  own_read := false;
  undefine read_addr;
  clear_read(st.rd_req);
  if st.emitting & cur.credits > 0 & (!cur.two_lanes | !cur.rd_req.valid) then
    j := st.emit_word;
    h := cur.tab.head;
    read_issued := true;
    own_read := true;
    read_addr := word_addr(cur.tab.desc[h].start, WWORDS + j);
    st.rd_req.valid := true;
    st.rd_req.own := true;
    st.rd_req.emit := true;
    st.rd_req.addr := read_addr;
    st.rd_req.ticket := cur.tab.desc[h].ticket;
    st.rd_req.index := WWORDS + j;
    st.rd_req.tail := j >= NBODY - WWORDS;
    st.rd_req.tail_last := j = NBODY - 1 & WWORDS > 0;
    st.rd_req.dropped := false;
    st.credits := cur.credits - 1;

    if j = NBODY - 1 then
      -- last read releases the descriptor, the slot keeps only the tail
      if st.tab.slot_state = SLOT_STAGED & st.tab.slot_index = h then
        st.tab.slot_state := SLOT_TAIL;
        undefine st.tab.slot_index;
      endif;
      clear_desc(st.tab.desc[h]);
      st.tab.head := (h + 1) % DESC_DEPTH;
      st.tab.held := st.tab.held - 1;
      st.emitting := false;
      undefine st.emit_word;
    else
      st.emit_word := j + 1;
    endif;
  endif;

  if !read_issued & (!cur.two_lanes | !cur.rd_req.valid) then
    if other = TAKES_READ | other = TAKES_BOTH then
      read_issued := true;
      st.rd_req.valid := true;
      st.rd_req.own := false;
      st.rd_req.emit := false;
    elsif WWORDS > 0 & cur.tab.slot_state = SLOT_FREE & cur.tab.held > 0 then
      h := cur.tab.head;
      if cur.tab.desc[h].prefix_written & !cur.tab.desc[h].discarded then
        read_issued := true;
        own_read := true;
        read_addr := cur.tab.desc[h].start;
        st.rd_req.valid := true;
        st.rd_req.own := true;
        st.rd_req.emit := false;
        st.rd_req.addr := read_addr;
        st.rd_req.ticket := cur.tab.desc[h].ticket;
        st.rd_req.index := 0;
        st.rd_req.tail := false;
        st.rd_req.tail_last := false;
        st.rd_req.dropped := false;
        st.tab.slot_state := SLOT_STAGING;
        st.tab.slot_index := h;
      endif;
    endif;
  endif;

  if own_read then
    st.tab.freed := (cur.tab.freed + 1) % COUNT_MOD;
    st.tab.outstanding := cur.tab.outstanding + 1;
  endif;

  -- write port: the head goes unless its bank is read or the other stream wins
  clear_write(st.wr_req);
  if cur.ing.wq_count > 0 & other != TAKES_WRITE & other != TAKES_BOTH
     & (!own_read | bank_of(cur.ing.wq[0].addr) != bank_of(read_addr)) then
    entry := cur.ing.wq[0];
    for i: 0..WQ_DEPTH-1 do
      if i + 1 < WQ_DEPTH then
        st.ing.wq[i] := cur.ing.wq[i + 1];
      endif;
    endfor;
    undefine st.ing.wq[WQ_DEPTH-1];
    st.ing.wq_count := cur.ing.wq_count - 1;

    -- drop the flags of a word whose symbol is discarded, or is discarded now
    if cur.tab.desc[entry.slot].held then
      if cur.tab.desc[entry.slot].discarded then
        entry.last_prefix := false;
        entry.last_body := false;
      endif;
    endif;
    if cur.ing.discard & cur.ing.discard_slot = entry.slot then
      entry.last_prefix := false;
      entry.last_body := false;
    endif;

    st.wr_req.valid := true;
    st.wr_req.addr := entry.addr;
    st.wr_req.slot := entry.slot;
    st.wr_req.last_prefix := entry.last_prefix;
    st.wr_req.last_body := entry.last_body;
    st.wr_req.garbage := entry.garbage;
    if !entry.garbage then
      st.wr_req.ticket := entry.ticket;
      st.wr_req.index := entry.index;
    endif;
  endif;

  -- bank access edge
  if cur.rd_bank.valid & cur.wr_bank.valid then
    assert bank_of(cur.rd_bank.addr) != bank_of(cur.wr_bank.addr) "read and write in one bank";
  endif;
  if cur.rd_bank.valid then
    assert !isundefined(st.bank[cur.rd_bank.addr].ticket) "read of a word that was never written";
    assert st.bank[cur.rd_bank.addr].ticket = cur.rd_bank.ticket
           & st.bank[cur.rd_bank.addr].index = cur.rd_bank.index
      "read of a word that was freed and overwritten";
    clear_bank_word(st.bank[cur.rd_bank.addr]);
  endif;
  if cur.wr_bank.valid then
    assert !st.bank[cur.wr_bank.addr].needed "write over a held word that was not read";
    if cur.wr_bank.garbage then
      clear_bank_word(st.bank[cur.wr_bank.addr]);
    else
      st.bank[cur.wr_bank.addr].needed := true;
      st.bank[cur.wr_bank.addr].ticket := cur.wr_bank.ticket;
      st.bank[cur.wr_bank.addr].index := cur.wr_bank.index;
    endif;
  endif;

  -- bank and lane pipelines, where the other streams' reads end
  st.rd_bank := cur.rd_req;
  if st.rd_bank.valid & !st.rd_bank.own then
    clear_read(st.rd_bank);
  endif;
  st.lane_first := cur.rd_bank;
  if st.lane_first.valid then
    undefine st.lane_first.addr;
    undefine st.lane_first.index;
  endif;
  st.lane_last := cur.lane_first;
  st.wr_bank := cur.wr_req;
  st.wr_return := cur.wr_bank;
  if st.wr_return.valid then
    undefine st.wr_return.addr;
    undefine st.wr_return.ticket;
    undefine st.wr_return.index;
    undefine st.wr_return.garbage;
  endif;
  st.wr_done := cur.wr_return;

  -- A discard drops the flags of its slot's writes still on their way to
  -- wr_done, because the slot can be pushed again before they return.
  if cur.ing.discard then
    if st.wr_bank.valid & st.wr_bank.slot = cur.ing.discard_slot then
      st.wr_bank.last_prefix := false;
      st.wr_bank.last_body := false;
    endif;
    if st.wr_return.valid & st.wr_return.slot = cur.ing.discard_slot then
      st.wr_return.last_prefix := false;
      st.wr_return.last_body := false;
    endif;
    if st.wr_done.valid & st.wr_done.slot = cur.ing.discard_slot then
      st.wr_done.last_prefix := false;
      st.wr_done.last_body := false;
    endif;
  endif;

  -- tail read from the staging memory
  st.tail_done := false;
  if cur.lane_first.valid & cur.lane_first.emit & cur.lane_first.tail then
    assert st.stage.needed & st.stage.ticket = cur.lane_first.ticket
      "tail read without its staged prefix";
    if cur.lane_last.valid & !cur.lane_last.emit then
      error "staging write and tail read of one slot in one cycle";
    endif;
    if cur.lane_first.tail_last then
      clear_stage(st.stage);
      st.tail_done := true;
    endif;
  endif;

  -- word leaves the lanes
  fifo_in := 0;
  st.retire := false;
  if cur.lane_last.valid then
    if cur.lane_last.emit then
      fifo_in := 1;
    else
      assert !st.stage.needed "staging slot overwritten before its tail was read";
      if !cur.lane_last.dropped then
        st.stage.needed := true;
        st.stage.ticket := cur.lane_last.ticket;
      endif;
    endif;
    st.retire := true;
  endif;

  -- output FIFO and port register
  fifo_out := 0;
  if cur.fifo > 0 & (!cur.out_valid | ready) then
    fifo_out := 1;
  endif;
  st.out_valid := (cur.out_valid & !ready) | fifo_out = 1;
  assert cur.fifo + fifo_in - fifo_out <= FIFO_DEPTH "output FIFO overflow";
  st.fifo := cur.fifo + fifo_in - fifo_out;
  st.credit_return := fifo_out = 1;

  -- events back to the scheduler
  if cur.credit_return then
    assert st.credits < FIFO_DEPTH "credit count past the FIFO depth";
    st.credits := st.credits + 1;
  endif;

  if cur.wr_done.valid then
    h := cur.wr_done.slot;
    if cur.wr_done.last_prefix then
      assert cur.tab.desc[h].held "last prefix word of a slot that is not held";
      assert !cur.tab.desc[h].prefix_written "second last prefix word";
      st.tab.desc[h].prefix_written := true;
    endif;
    if cur.wr_done.last_body then
      assert cur.tab.desc[h].held "last body word of a slot that is not held";
      assert !cur.tab.desc[h].complete "second last body word";
      st.tab.desc[h].complete := true;
    endif;
  endif;

  if cur.retire then
    assert cur.tab.outstanding > 0 "retire with no read in flight";
    st.tab.outstanding := st.tab.outstanding - 1;
  endif;

  if cur.tail_done then
    assert cur.tab.slot_state = SLOT_TAIL "tail done while the slot waits for no tail";
    st.tab.slot_state := SLOT_FREE;
  endif;

  -- discard of the newest symbol
  if cur.ing.discard then
    h := cur.ing.discard_slot;
    assert cur.tab.desc[h].held "discard for a slot that is not held";
    assert !cur.tab.desc[h].discarded "second discard of one symbol";
    st.tab.desc[h].discarded := true;
    st.tab.desc[h].discard_count := cur.ing.discard_count;
  endif;

  -- free a discarded descriptor at the head
  h := cur.tab.head;
  if cur.tab.held > 0 then
    if cur.tab.desc[h].discarded then
      assert !own_read "read and discard of one stream in one cycle";
      st.tab.freed := cur.tab.desc[h].discard_count;
      ticket := cur.tab.desc[h].ticket;
      for a: addr_t do
        if st.bank[a].needed then
          if st.bank[a].ticket = ticket then
            if read_targets(st.rd_req, a) | read_targets(st.rd_bank, a) then
              st.bank[a].needed := false;
            else
              clear_bank_word(st.bank[a]);
            endif;
          endif;
        endif;
      endfor;
      if st.stage.needed then
        if st.stage.ticket = ticket then
          clear_stage(st.stage);
        endif;
      endif;
      if st.rd_bank.valid then
        if st.rd_bank.ticket = ticket then
          st.rd_bank.dropped := true;
        endif;
      endif;
      if st.lane_first.valid then
        if st.lane_first.ticket = ticket then
          st.lane_first.dropped := true;
        endif;
      endif;
      if st.lane_last.valid then
        if st.lane_last.ticket = ticket then
          st.lane_last.dropped := true;
        endif;
      endif;
      if (st.tab.slot_state = SLOT_STAGING | st.tab.slot_state = SLOT_STAGED)
         & st.tab.slot_index = h then
        st.tab.slot_state := SLOT_DRAINING;
        undefine st.tab.slot_index;
      endif;
      clear_desc(st.tab.desc[h]);
      st.tab.head := (h + 1) % DESC_DEPTH;
      st.tab.held := st.tab.held - 1;
    endif;
  endif;

  -- descriptor push
  if cur.ing.desc_push then
    h := cur.ing.desc_slot;
    assert !st.tab.desc[h].held & st.tab.held < DESC_DEPTH "descriptor queue overflow";
    st.tab.desc[h].held := true;
    st.tab.desc[h].prefix_written := WWORDS = 0;
    st.tab.desc[h].complete := false;
    st.tab.desc[h].discarded := false;
    st.tab.desc[h].start := cur.ing.desc_start;
    st.tab.desc[h].ticket := cur.ing.desc_ticket;
    st.tab.held := st.tab.held + 1;
  endif;

  -- slot follows the reads in flight
  if st.tab.outstanding = 0 then
    if st.tab.slot_state = SLOT_DRAINING then
      st.tab.slot_state := SLOT_FREE;
    elsif st.tab.slot_state = SLOT_STAGING then
      st.tab.slot_state := SLOT_STAGED;
    endif;
  endif;

  -- ingress
  used := used_words(cur.ing.alloc, cur.tab.freed);
  st.ing.desc_push := false;
  undefine st.ing.desc_slot;
  undefine st.ing.desc_start;
  undefine st.ing.desc_ticket;
  st.ing.discard := false;
  undefine st.ing.discard_slot;
  undefine st.ing.discard_count;

  -- end of the current symbol by sync or disable
  if (x = TOGGLE & cur.ing.enable) | x = SYNC | x = SYNC_KEPT then
    if cur.ing.mode = KEEP then
      st.ing.discard := true;
      st.ing.discard_slot := cur.ing.cur_slot;
      st.ing.discard_count := cur.ing.alloc;
      drop_queued_flags(st.ing, cur.ing.cur_ticket);
      end_symbol(st.ing);
    endif;
  endif;

  switch x
  case TOGGLE:
    st.ing.enable := !cur.ing.enable;
    if cur.ing.enable then
      st.ing.mode := OFF;
    else
      st.ing.mode := UNSYNCED;
    endif;
  case SYNC:
    st.ing.mode := DROP;
  case SAMPLE:
    if !cur.ing.partial then
      st.ing.partial := true;
    elsif used >= REGION_WORDS | cur.ing.wq_count = WQ_DEPTH then
      -- overrun at a packed word
      st.ing.discard := true;
      st.ing.discard_slot := cur.ing.cur_slot;
      st.ing.discard_count := cur.ing.alloc;
      drop_queued_flags(st.ing, cur.ing.cur_ticket);
      end_symbol(st.ing);
      st.ing.mode := SKIP;
    else
      entry.addr := cur.ing.offset;
      entry.slot := cur.ing.cur_slot;
      entry.last_prefix := WWORDS > 0 & cur.ing.word = WWORDS - 1;
      entry.last_body := cur.ing.word = WWORDS + NBODY - 1;
      entry.ticket := cur.ing.cur_ticket;
      entry.index := cur.ing.word;
      entry.garbage := false;
      st.ing.wq[st.ing.wq_count] := entry;
      st.ing.wq_count := st.ing.wq_count + 1;
      st.ing.alloc := (cur.ing.alloc + 1) % COUNT_MOD;
      st.ing.offset := (cur.ing.offset + 1) % REGION_WORDS;
      if cur.ing.word = WWORDS + NBODY - 1 then
        st.expect.ticket[st.expect.count] := cur.ing.cur_ticket;
        st.expect.count := st.expect.count + 1;
        end_symbol(st.ing);
        st.ing.mode := DROP;
      else
        st.ing.word := cur.ing.word + 1;
        st.ing.partial := false;
      endif;
    endif;
  case ALT:
    if cur.ing.mode = SKIP then
      st.ing.mode := DROP;
    endif;
  else
  endswitch;

  -- first kept sample of a symbol
  if x = SYNC_KEPT | (x = ALT & cur.ing.mode = DROP) then
    -- The table's count does not yet hold a push sent in the cycle before,
    -- so in the cycle after a push the queue is full at one descriptor less.
    if cur.tab.held = DESC_DEPTH
       | (cur.ing.desc_push & cur.tab.held = DESC_DEPTH - 1) then
      st.ing.mode := SKIP;
    else
      ticket := free_ticket(st);
      st.ing.desc_push := true;
      st.ing.desc_slot := cur.ing.next_slot;
      st.ing.desc_start := cur.ing.offset;
      st.ing.desc_ticket := ticket;
      st.ing.next_slot := (cur.ing.next_slot + 1) % DESC_DEPTH;
      st.ing.cur_slot := cur.ing.next_slot;
      st.ing.cur_ticket := ticket;
      st.ing.word := 0;
      st.ing.partial := true;
      st.ing.mode := KEEP;
    endif;
  endif;

  -- hold the write offset at 0 once a disabled stream has drained
  if !cur.ing.enable & used = 0 & cur.ing.wq_count = 0 then
    st.ing.offset := 0;
  endif;

  -- keep every count relative to the freed count
  used := st.tab.freed;
  st.ing.alloc := used_words(st.ing.alloc, used);
  if st.ing.discard then
    st.ing.discard_count := used_words(st.ing.discard_count, used);
  endif;
  for d: slot_t do
    if st.tab.desc[d].held then
      if st.tab.desc[d].discarded then
        st.tab.desc[d].discard_count := used_words(st.tab.desc[d].discard_count, used);
      endif;
    endif;
  endfor;
  st.tab.freed := 0;
end;

ruleset x: input_t; ready: boolean; other: other_t do
  rule "clock"
    input_allowed(m, x) & other_allowed(m, other) & (ready | m.out_valid)
  ==>
  begin
    advance(m, x, ready, other);
  end;
end;

-- Run the machine with no new samples, the stream disabled, the output
-- always ready and no other stream. Every state must come to rest within
-- DRAIN_CYCLES, which shows it is not deadlocked once inputs stop.
function drains(): boolean;
var
  sim: machine_t;
begin
  sim := m;
  for k: 1..DRAIN_CYCLES do
    if quiet(sim) then
      return true;
    endif;
    if sim.ing.enable then
      advance(sim, TOGGLE, true, NO_USE);
    else
      advance(sim, IDLE, true, NO_USE);
    endif;
  endfor;
  return quiet(sim);
end;

-- properties

invariant "freed count never passes the allocated count"
  used_words(m.ing.alloc, m.tab.freed) <= REGION_WORDS;

invariant "only the oldest held symbol is staged"
  (m.tab.slot_state = SLOT_STAGING | m.tab.slot_state = SLOT_STAGED)
  -> m.tab.held > 0 & m.tab.slot_index = m.tab.head;

invariant "staged slot holds the prefix of its symbol"
  m.tab.slot_state = SLOT_STAGED
  -> m.stage.needed & m.stage.ticket = m.tab.desc[m.tab.head].ticket;

invariant "quiet state is clean"
  quiet(m)
  -> m.credits = FIFO_DEPTH & used_words(m.ing.alloc, m.tab.freed) = 0
     & m.expect.count = 0 & !m.stage.needed
     & forall a: addr_t do !m.bank[a].needed end;

-- An enabled state takes the disable as its first drain step and reaches a
-- disabled state that is checked itself, so only disabled states are run.
invariant "every state comes to rest once inputs stop"
  m.ing.enable | drains();

-- scenarios that must be reached

cover "region full at a packed word"
  m.ing.mode = KEEP & used_words(m.ing.alloc, m.tab.freed) = REGION_WORDS;

cover "write queue full"
  m.ing.wq_count = WQ_DEPTH;

cover "symbol start in the cycle after a push"
  m.ing.desc_push & m.ing.mode = KEEP & m.tab.held + 1 < DESC_DEPTH;

cover "discard meets its last prefix word on the write bus"
  m.ing.discard
  & (prefix_on_bus(m.wr_req, m.ing.discard_slot) | prefix_on_bus(m.wr_bank, m.ing.discard_slot)
     | prefix_on_bus(m.wr_return, m.ing.discard_slot));

cover "discarded symbol's staging read still in flight"
  m.tab.slot_state = SLOT_DRAINING;

cover "write held back by a read of its bank"
  m.ing.wq_count > 0 & m.rd_req.valid & m.rd_req.own
  & bank_of(m.rd_req.addr) = bank_of(m.ing.wq[0].addr);

cover "garbage word on the write bus"
  m.wr_bank.valid & m.wr_bank.garbage;

cover "tail awaited while the next symbol is complete"
  m.tab.slot_state = SLOT_TAIL & m.tab.held > 0 & m.tab.desc[m.tab.head].complete;

cover "emission waiting for credits"
  m.emitting & m.credits = 0;

cover "two-lane pacing holds an emission read"
  m.two_lanes & m.emitting & m.credits > 0 & m.rd_req.valid;
