-- SIZES

const
  REGION      : 4;
  BANKS       : 4;
  SEQ_MOD     : 4;
  WINDOW      : 2;
  MAX_LEN     : 2;
  FIFO_DEPTH  : 1;
  LATENCY_MAX : 8;

type
  addr_t  : 0..REGION-1;
  bank_t  : 0..BANKS-1;
  seq_t   : 0..SEQ_MOD-1;
  len_t   : 1..MAX_LEN;
  index_t : 0..MAX_LEN-1;
  count_t : 0..WINDOW;
  fill_t  : 0..REGION;
  fifo_t  : 0..FIFO_DEPTH;
  lat_t   : 0..LATENCY_MAX;
  offer_t : 0..MAX_LEN;                  -- 0 no beat offered, else frame length at sop

  beat_t : record
    seq   : seq_t;
    index : index_t;
    last  : boolean;
  end;

  entry_kind_t : enum { EMPTY, LANE, RETURNED };

  entry_t : record
    kind    : entry_kind_t;
    beat    : beat_t;
    addr    : addr_t;
    in_fifo : boolean;                   -- lane beat forwarded to the TX FIFO
    in_bank : boolean;                   -- lane beat written to its bank
  end;

  table_entry_t : record
    start : addr_t;
    len   : len_t;
  end;

  read_stage_t : enum { RD_NONE, RD_SAMPLE, RD_DATA };

  read_t : record
    stage   : read_stage_t;
    beat    : beat_t;
    addr    : addr_t;
    discard : boolean;
  end;

  replay_state_t : enum { RP_IDLE, RP_STOP, RP_TABLE, RP_ISSUE, RP_FINISH, RP_CUT };

  event_t : enum { EV_NONE, EV_ACK_ONE, EV_ACK_ALL, EV_NACK_FIRST, EV_TIMER };

var
  phase       : bank_t;                  -- the port owns bank phase in this cycle

  -- frame table and region
  table       : array [seq_t] of table_entry_t;
  next_seq    : seq_t;
  outstanding : count_t;
  head        : addr_t;                  -- next free beat address
  fill        : fill_t;                  -- beats of outstanding and admitted frames
  bank_data   : array [addr_t] of beat_t;

  -- admission
  admitting   : boolean;
  adm_index   : index_t;
  adm_open    : boolean;                 -- ready, which follows the engine a cycle late

  -- staging and select
  entry       : array [bank_t] of entry_t;
  out_addr    : addr_t;
  fifo_count  : fifo_t;
  pcs_turn    : boolean;                 -- the PCS takes a beat in this cycle

  -- replay engine
  rp_state    : replay_state_t;
  rp_seq      : seq_t;
  rp_restart  : seq_t;                   -- restart asked for at the next frame boundary
  rp_first    : boolean;                 -- first frame-table read after the entries drained
  rp_started  : boolean;                 -- the select follows the replay
  rp_addr     : addr_t;
  rp_index    : index_t;
  rp_len      : len_t;
  read        : array [bank_t] of read_t;

  -- checker
  chk_open    : boolean;
  chk_seq     : seq_t;
  chk_index   : index_t;
  chk_restart : array [seq_t] of 0..2;   -- replays that may still start from each frame
  nacked      : array [seq_t] of boolean;-- the partner NACKs each frame at most once
  chk_sent    : count_t;                 -- outstanding frames whose eop reached the TX FIFO
  latency     : lat_t;                   -- edges since the frame-table read that started the replay

-- FUNCTIONS

function oldest() : seq_t;
begin
  return (next_seq - outstanding + SEQ_MOD) % SEQ_MOD;
end;

function offset(s : seq_t) : seq_t;
begin
  return (s - oldest() + SEQ_MOD) % SEQ_MOD;
end;

function is_outstanding(s : seq_t) : boolean;
begin
  return offset(s) < outstanding;
end;

function staging_empty() : boolean;
begin
  for k : bank_t do
    if entry[k].kind != EMPTY | read[k].stage != RD_NONE then
      return false;
    endif;
  endfor;
  return true;
end;

-- true if addr holds a beat of an outstanding frame or of the frame being admitted
function owned(a : addr_t) : boolean;
var top : addr_t;
begin
  top := head;
  if admitting then
    top := (table[next_seq].start + table[next_seq].len) % REGION;
  endif;
  return (top - a - 1 + 2 * REGION) % REGION < fill;
end;

procedure clear_entry(k : bank_t);
begin
  undefine entry[k];
  entry[k].kind := EMPTY;
end;

procedure clear_read(k : bank_t);
begin
  undefine read[k];
  read[k].stage := RD_NONE;
end;

-- Bank data outside the owned range is never read again once no replay
-- runs, so it is forgotten.
procedure forget_free_rows();
begin
  for a : addr_t do
    if !owned(a) then
      undefine bank_data[a];
    endif;
  endfor;
end;

-- REQUESTS

procedure request_replay(s : seq_t);
begin
  if chk_restart[s] < 2 then
    chk_restart[s] := chk_restart[s] + 1;
  endif;
  switch rp_state
  case RP_IDLE, RP_FINISH:
    rp_state := RP_STOP;
    rp_seq := s;
    undefine rp_restart;
  case RP_STOP:
    if offset(s) < offset(rp_seq) then
      rp_seq := s;
    endif;
  case RP_TABLE, RP_ISSUE:
    if offset(s) <= offset(rp_seq) then
      rp_restart := s;
    endif;
  case RP_CUT:
  endswitch;
end;

-- A replay asked for from a frame that is then retired may start from the
-- oldest frame left instead.
procedure retire(k : count_t);
var s : seq_t;
    moved : boolean;
begin
  moved := false;
  for j : count_t do
    if j < k then
      s := (oldest() + j) % SEQ_MOD;
      fill := fill - table[s].len;
      undefine table[s];
      nacked[s] := false;
      moved := moved | chk_restart[s] > 0;
    endif;
  endfor;
  outstanding := outstanding - k;
  chk_sent := chk_sent - k;
  if moved & outstanding > 0 & chk_restart[oldest()] < 2 then
    chk_restart[oldest()] := chk_restart[oldest()] + 1;
  endif;

  -- A replay that waits for a retired frame moves on to the oldest one. A
  -- replay whose next frame is retired starts again from the oldest one, after
  -- the staging entries drain.
  if outstanding > 0 then
    if (rp_state = RP_STOP | (rp_state = RP_TABLE & rp_first)) & !is_outstanding(rp_seq) then
      rp_seq := oldest();
    endif;
    if rp_state = RP_TABLE & !rp_first & !is_outstanding(rp_seq) then
      rp_state := RP_STOP;
      rp_seq := oldest();
      if chk_restart[oldest()] < 2 then
        chk_restart[oldest()] := chk_restart[oldest()] + 1;
      endif;
    endif;
    if !isundefined(rp_restart) then
      if !is_outstanding(rp_restart) then
        rp_restart := oldest();
      endif;
    endif;
  endif;
  if rp_state = RP_IDLE then
    forget_free_rows();
  endif;
end;

-- An ACK of every outstanding frame ends the replay. A replayed frame on its
-- way out is cut with an abort beat, everything staged or in flight is
-- dropped, and admission resumes. A replay still waiting for the frame
-- boundary has sent nothing and simply ends.
procedure stop_replay();
begin
  for k : bank_t do
    if entry[k].kind = RETURNED then
      clear_entry(k);
    endif;
    if read[k].stage != RD_NONE then
      read[k].discard := true;
    endif;
  endfor;
  undefine latency;
  undefine rp_seq;
  undefine rp_restart;
  undefine rp_addr;
  undefine rp_index;
  undefine rp_len;
  for s : seq_t do
    chk_restart[s] := 0;
  endfor;
  if !rp_started then
    rp_state := RP_IDLE;
    forget_free_rows();
  elsif chk_open then
    rp_state := RP_CUT;
  else
    rp_state := RP_IDLE;
    rp_started := false;
    out_addr := head;
    chk_seq := next_seq;
    forget_free_rows();
  endif;
end;

-- A NACK for the frame still being admitted is ignored, because the frame
-- is not outstanding until its eop is accepted.
procedure nack(s : seq_t);
begin
  if is_outstanding(s) & !nacked[s] then
    nacked[s] := true;
    request_replay(s);
  endif;
end;

procedure take_request(ev : event_t);
begin
  switch ev
  case EV_NONE:
  case EV_ACK_ONE:
    if chk_sent > 0 then
      retire(1);
    endif;
  case EV_ACK_ALL:
    if chk_sent = outstanding & outstanding > 0 then
      retire(outstanding);
    endif;
  case EV_NACK_FIRST:
    nack(oldest());
  case EV_TIMER:
    if outstanding > 0 & rp_state = RP_IDLE then
      request_replay(oldest());
    endif;
  endswitch;
end;

procedure take_event(ev : event_t);
begin
  take_request(ev);
  if outstanding = 0 & rp_state != RP_IDLE & rp_state != RP_CUT then
    stop_replay();
  endif;
end;

-- CHECKER

procedure check_fifo_write(b : beat_t; abort : boolean);
begin
  if !chk_open then
    assert b.index = 0 "frame starts without its first beat";
    if b.seq != chk_seq then
      assert chk_restart[b.seq] > 0 "frame out of sequence order";
      chk_restart[b.seq] := chk_restart[b.seq] - 1;
    endif;
    chk_seq := b.seq;
    chk_index := 0;
    chk_open := true;
    if !isundefined(latency) then
      assert latency + 1 <= LATENCY_MAX "replay latency over the limit";
      undefine latency;
    endif;
  else
    assert b.seq = chk_seq & b.index = chk_index "beat out of order within a frame";
  endif;

  if b.last | abort then
    if b.last & !abort & offset(b.seq) = chk_sent & chk_sent < outstanding then
      chk_sent := chk_sent + 1;
    endif;
    chk_open := false;
    undefine chk_index;
    chk_seq := (b.seq + 1) % SEQ_MOD;
    if abort then
      chk_seq := next_seq;
    endif;
  else
    chk_index := chk_index + 1;
  endif;
end;

-- CANONICAL FORM
-- Each state is stored turned so that the port's slot is bank 0 and its
-- oldest frame is sequence number 0. This is exact only while the region is
-- one row of each bank (REGION = BANKS), because addresses then turn with the
-- banks, and sequence numbers are only ever compared modulo SEQ_MOD. Error
-- traces show the turned states.
function shift_addr(a : addr_t; r : bank_t) : addr_t;
begin
  return (a - r + REGION) % REGION;
end;

function shift_seq(s : seq_t; d : seq_t) : seq_t;
begin
  return (s - d + SEQ_MOD) % SEQ_MOD;
end;

procedure canonical();
var r : bank_t;
    d : seq_t;
    old_entry : array [bank_t] of entry_t;
    old_read : array [bank_t] of read_t;
    old_data : array [addr_t] of beat_t;
    old_table : array [seq_t] of table_entry_t;
    old_restart : array [seq_t] of 0..2;
    old_nacked : array [seq_t] of boolean;
begin
  r := phase;
  d := oldest();
  old_entry := entry;
  old_read := read;
  old_data := bank_data;
  old_table := table;
  old_restart := chk_restart;
  old_nacked := nacked;

  for k : bank_t do
    entry[k] := old_entry[(k + r) % BANKS];
    read[k] := old_read[(k + r) % BANKS];
    if !isundefined(entry[k].addr) then
      entry[k].addr := shift_addr(entry[k].addr, r);
    endif;
    if !isundefined(entry[k].beat.seq) then
      entry[k].beat.seq := shift_seq(entry[k].beat.seq, d);
    endif;
    if !isundefined(read[k].addr) then
      read[k].addr := shift_addr(read[k].addr, r);
    endif;
    if !isundefined(read[k].beat.seq) then
      read[k].beat.seq := shift_seq(read[k].beat.seq, d);
    endif;
  endfor;

  for a : addr_t do
    bank_data[a] := old_data[(a + r) % REGION];
    if !isundefined(bank_data[a].seq) then
      bank_data[a].seq := shift_seq(bank_data[a].seq, d);
    endif;
  endfor;

  for s : seq_t do
    table[s] := old_table[(s + d) % SEQ_MOD];
    chk_restart[s] := old_restart[(s + d) % SEQ_MOD];
    nacked[s] := old_nacked[(s + d) % SEQ_MOD];
    if !isundefined(table[s].start) then
      table[s].start := shift_addr(table[s].start, r);
    endif;
  endfor;

  head := shift_addr(head, r);
  out_addr := shift_addr(out_addr, r);
  if !isundefined(rp_addr) then
    rp_addr := shift_addr(rp_addr, r);
  endif;

  next_seq := shift_seq(next_seq, d);
  chk_seq := shift_seq(chk_seq, d);
  if !isundefined(rp_seq) then
    rp_seq := shift_seq(rp_seq, d);
  endif;
  if !isundefined(rp_restart) then
    rp_restart := shift_seq(rp_restart, d);
  endif;
  phase := 0;
end;

-- START

startstate "reset"
begin
  phase := 0;
  undefine table;
  next_seq := 0;
  outstanding := 0;
  head := 0;
  fill := 0;
  undefine bank_data;
  admitting := false;
  undefine adm_index;
  adm_open := true;
  for k : bank_t do
    clear_entry(k);
    clear_read(k);
  endfor;
  out_addr := 0;
  fifo_count := 0;
  pcs_turn := false;
  rp_state := RP_IDLE;
  undefine rp_seq;
  undefine rp_restart;
  rp_first := false;
  rp_started := false;
  undefine rp_addr;
  undefine rp_index;
  undefine rp_len;
  chk_open := false;
  chk_seq := 0;
  undefine chk_index;
  for s : seq_t do
    chk_restart[s] := 0;
    nacked[s] := false;
  endfor;
  chk_sent := 0;
  undefine latency;
end;

-- ONE CORE CYCLE

ruleset offer : offer_t; ev : event_t do
  rule "cycle"
    true
  ==>
  var bank_use : array [bank_t] of 0..2;
      fifo_full : boolean;
      k : bank_t;
      landing : array [bank_t] of boolean;
      accepted : boolean;
      b : beat_t;
      engine_idle : boolean;
  begin
    engine_idle := rp_state = RP_IDLE;
    for j : bank_t do
      bank_use[j] := 0;
      landing[j] := false;
    endfor;
    fifo_full := fifo_count = FIFO_DEPTH;

    -- in-order select into the TX FIFO
    k := out_addr % BANKS;
    if rp_state = RP_CUT then
      if !fifo_full then
        b.seq := chk_seq;
        b.index := chk_index;
        b.last := true;
        check_fifo_write(b, true);
        fifo_count := fifo_count + 1;
        rp_state := RP_IDLE;
        rp_started := false;
        out_addr := head;
        forget_free_rows();
      endif;
    elsif entry[k].kind = LANE & !entry[k].in_fifo & entry[k].addr = out_addr then
      if !fifo_full then
        check_fifo_write(entry[k].beat, false);
        fifo_count := fifo_count + 1;
        entry[k].in_fifo := true;
        out_addr := (out_addr + 1) % REGION;
      endif;
    elsif entry[k].kind = RETURNED & entry[k].addr = out_addr then
      if !fifo_full then
        check_fifo_write(entry[k].beat, false);
        fifo_count := fifo_count + 1;
        clear_entry(k);
        out_addr := (out_addr + 1) % REGION;
      endif;
    endif;

    -- bank returns land in their staging entries
    for j : bank_t do
      if read[j].stage = RD_DATA then
        if !read[j].discard then
          assert entry[j].kind = EMPTY "bank return lands on a busy staging entry";
          entry[j].kind := RETURNED;
          entry[j].beat := read[j].beat;
          entry[j].addr := read[j].addr;
          landing[j] := true;
        endif;
        clear_read(j);
      elsif read[j].stage = RD_SAMPLE then
        read[j].stage := RD_DATA;
      endif;
    endfor;

    -- lane beats go to their bank in its slot
    k := phase;
    if entry[k].kind = LANE & !entry[k].in_bank then
      bank_use[k] := bank_use[k] + 1;
      bank_data[entry[k].addr] := entry[k].beat;
      entry[k].in_bank := true;
    endif;
    for j : bank_t do
      if entry[j].kind = LANE & entry[j].in_fifo & entry[j].in_bank then
        clear_entry(j);
      endif;
    endfor;

    -- replay engine
    switch rp_state
    case RP_STOP:
      if !admitting & !adm_open & staging_empty() then
        rp_state := RP_TABLE;
        rp_first := true;
      endif;

    case RP_TABLE:
      -- E0: frame-table read, address and bank registered at E1
      if !is_outstanding(rp_seq) then
        rp_seq := oldest();
      endif;
      if rp_first then
        out_addr := table[rp_seq].start;
        rp_started := true;
        latency := 0;
      endif;
      rp_first := false;
      rp_addr := table[rp_seq].start;
      rp_len := table[rp_seq].len;
      rp_index := 0;
      rp_state := RP_ISSUE;

    case RP_ISSUE:
      k := rp_addr % BANKS;
      if k = phase & entry[k].kind = EMPTY & read[k].stage = RD_NONE then
        assert bank_use[k] = 0 "bank asked twice in one cycle";
        assert !isundefined(bank_data[rp_addr].seq) "replay reads a beat still in its lane";
        bank_use[k] := bank_use[k] + 1;
        read[k].stage := RD_SAMPLE;
        read[k].beat := bank_data[rp_addr];
        read[k].addr := rp_addr;
        read[k].discard := false;
        assert read[k].beat.seq = rp_seq & read[k].beat.index = rp_index "bank holds another beat";

        if rp_index + 1 = rp_len then
          if !isundefined(rp_restart) then
            rp_seq := rp_restart;
            undefine rp_restart;
            rp_state := RP_STOP;
          elsif (rp_seq + 1) % SEQ_MOD != next_seq then
            rp_seq := (rp_seq + 1) % SEQ_MOD;
            rp_state := RP_TABLE;
          else
            rp_state := RP_FINISH;
            undefine rp_seq;
          endif;
          undefine rp_addr;
          undefine rp_index;
          undefine rp_len;
        else
          rp_addr := (rp_addr + 1) % REGION;
          rp_index := rp_index + 1;
        endif;
      endif;

    case RP_FINISH:
      if staging_empty() then
        assert out_addr = head "select left behind the lanes";
        rp_state := RP_IDLE;
        rp_started := false;
        forget_free_rows();
      endif;

    case RP_IDLE, RP_CUT:
    endswitch;

    -- admission into write lane addr mod 4
    k := head % BANKS;
    accepted := false;
    if offer > 0 & entry[k].kind = EMPTY then
      if !admitting & adm_open & outstanding < WINDOW & fill + offer <= REGION then
        admitting := true;
        adm_index := 0;
        table[next_seq].start := head;
        table[next_seq].len := offer;
        fill := fill + offer;
      endif;
      accepted := admitting;
    endif;
    if accepted then
      assert owned(head) "lane beat outside the admitted frame";
      entry[k].kind := LANE;
      entry[k].beat.seq := next_seq;
      entry[k].beat.index := adm_index;
      entry[k].beat.last := adm_index + 1 = table[next_seq].len;
      entry[k].addr := head;
      entry[k].in_fifo := false;
      entry[k].in_bank := false;
      undefine bank_data[head];
      head := (head + 1) % REGION;
      if entry[k].beat.last then
        admitting := false;
        undefine adm_index;
        outstanding := outstanding + 1;
        next_seq := (next_seq + 1) % SEQ_MOD;
      else
        adm_index := adm_index + 1;
      endif;
    endif;

    -- partner requests, seen by the engine from the next cycle
    take_event(ev);

    -- admission's ready for the next cycle, from the engine at the start of this one
    adm_open := engine_idle;

    -- PCS side of the TX FIFO, one beat every second cycle
    if pcs_turn & fifo_count > 0 then
      fifo_count := fifo_count - 1;
    endif;
    pcs_turn := !pcs_turn;

    -- replay latency, not counting cycles with a full TX FIFO
    if !isundefined(latency) & !fifo_full then
      assert latency < LATENCY_MAX "replay latency over the limit";
      latency := latency + 1;
    endif;

    for j : bank_t do
      assert bank_use[j] <= 1 "bank asked twice in one cycle";
      assert bank_use[j] = 0 | j = phase "bank used outside its slot";
    endfor;

    phase := (phase + 1) % BANKS;
    canonical();
  end;
end;

-- PROPERTIES

invariant "owned beats never exceed the region"
  fill <= REGION;

liveness "pipeline drains"
  outstanding = 0 & !admitting & rp_state = RP_IDLE & fifo_count = 0
  & forall k : bank_t do entry[k].kind = EMPTY endforall;
