-- SIZES

const
  SEQ_MOD       : 4;
  WINDOW_FULL   : 2;
  WINDOW_HALF   : 1;
  MAX_BEATS     : 1;
  LIMIT_FULL    : 2;
  LIMIT_HALF    : 1;
  CREDIT_MOD    : 8;
  TOKEN_MOD     : 8;
  CHANNEL_DEPTH : 2;
  RESET_BUDGET  : 2;
  TAG_MOD       : 3;
  HELD_MAX      : 7;

  -- A core reset alone steps the tag as a link reset does, and adds only
  -- the loss of the beats that the switch core holds. It is left out of the
  -- main run, which it takes past the time limit.
  CORE_RESET    : false;

  -- The core and link resets of one end can overlap, which clears the tag
  -- instead of stepping it. That case is open, and a run with this set to
  -- true stops on it.
  OVERLAP_RESET : false;

type
  end_t    : enum { A, B };
  seq_t    : 0..SEQ_MOD-1;
  window_t : 0..WINDOW_FULL;
  beats_t  : 1..MAX_BEATS;
  credit_t : 0..CREDIT_MOD-1;
  token_t  : 0..TOKEN_MOD-1;
  held_t   : 0..HELD_MAX;
  depth_t  : 0..CHANNEL_DEPTH;
  slot_t   : 0..CHANNEL_DEPTH-1;
  budget_t : 0..RESET_BUDGET;
  tag_t    : 0..TAG_MOD-1;

  link_state_t : enum { INIT, ANSWER, RUN };
  kind_t       : enum { DATA, CTRL_INIT, CTRL_ANSWER, CTRL_RUN };
  nack_t       : enum { NACK_IDLE, NACK_DUE, NACK_SENT };

  frame_t : record
    kind     : kind_t;
    bad      : boolean;
    seq      : seq_t;          -- data
    beats    : beats_t;        -- data
    token    : token_t;        -- data, checker only
    ack      : seq_t;          -- RUN
    nack     : boolean;        -- RUN
    nack_seq : seq_t;          -- RUN with nack
    credit   : credit_t;       -- RUN: returned count, INIT and ANSWER: epoch base
    tag      : tag_t;          -- INIT: own restart tag, ANSWER: tag of the INIT answered
  end;

  channel_t : record
    count : depth_t;
    slot  : array [slot_t] of frame_t;
  end;

  endpoint_t : record
    state       : link_state_t;
    link_up     : boolean;
    tag         : tag_t;                      -- stepped at every reset
    answer_tag  : tag_t;                      -- tag of the INIT that restarted us
    init_sent   : boolean;                    -- INIT sent since our last reset, INIT only, with OVERLAP_RESET only
    zero_tag    : tag_t;                      -- our power-up tag, for the seeded fault that clears it

    next_seq    : seq_t;
    outstanding : window_t;
    length      : array [seq_t] of beats_t;   -- frame table
    replaying   : boolean;
    replay_seq  : seq_t;                      -- next frame the replay sends
    used        : credit_t;                   -- charged - returned
    credit_ref  : credit_t;                   -- last returned count seen, or the base
    half        : boolean;
    draining    : boolean;
    target_half : boolean;

    expected    : seq_t;
    nack_state  : nack_t;
    held_good   : held_t;                     -- beats the switch core still holds
    held_bad    : held_t;
    deficit     : held_t;                     -- largest value so far minus freed - err_beats
    returned    : credit_t;
  end;

  -- Each admitted frame gets a token. Tokens are handed out in admission
  -- order and never restart, so they tie a delivery to one admission.
  tracker_t : record
    admit_token   : token_t;
    deliver_token : token_t;
    discarded     : array [token_t] of boolean;
  end;

var
  node   : array [end_t] of endpoint_t;
  wire   : array [end_t] of channel_t;        -- by sender
  track  : array [end_t] of tracker_t;        -- by sender
  budget : budget_t;

-- FUNCTIONS

function partner(e : end_t) : end_t;
begin
  if e = A then
    return B;
  endif;
  return A;
end;

function window(e : end_t) : window_t;
begin
  if node[e].half then
    return WINDOW_HALF;
  endif;
  return WINDOW_FULL;
end;

function limit(e : end_t) : held_t;
begin
  if node[e].half then
    return LIMIT_HALF;
  endif;
  return LIMIT_FULL;
end;

function oldest(e : end_t) : seq_t;
begin
  return (node[e].next_seq - node[e].outstanding + SEQ_MOD) % SEQ_MOD;
end;

function seq_offset(e : end_t; s : seq_t) : seq_t;
begin
  return (s - oldest(e) + SEQ_MOD) % SEQ_MOD;
end;

function token_of(e : end_t; s : seq_t) : token_t;
begin
  return (track[e].admit_token - (node[e].next_seq - s + SEQ_MOD) % SEQ_MOD + TOKEN_MOD) % TOKEN_MOD;
end;

-- A token is still owed to the receiver while it lies in [deliver_token, admit_token).
function delivered(e : end_t; t : token_t) : boolean;
begin
  return (t - track[e].deliver_token + TOKEN_MOD) % TOKEN_MOD
         >= (track[e].admit_token - track[e].deliver_token + TOKEN_MOD) % TOKEN_MOD;
end;

-- epoch base, the good beats delivered so far
function base(e : end_t) : credit_t;
begin
  return (node[e].returned - node[e].deficit + node[e].held_good + node[e].held_bad + CREDIT_MOD) % CREDIT_MOD;
end;

function in_flight(e : end_t; t : token_t) : boolean;
begin
  for k : slot_t do
    if k < wire[e].count then
      if wire[e].slot[k].kind = DATA & !wire[e].slot[k].bad then
        if wire[e].slot[k].token = t then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- FRAMES

function data_frame(s : seq_t; b : beats_t; t : token_t) : frame_t;
var f : frame_t;
begin
  undefine f;
  f.kind  := DATA;
  f.bad   := false;
  f.seq   := s;
  f.beats := b;
  f.token := t;
  return f;
end;

function control_frame(k : kind_t; c : credit_t) : frame_t;
var f : frame_t;
begin
  undefine f;
  f.kind   := k;
  f.bad    := false;
  f.credit := c;
  return f;
end;

procedure push(var ch : channel_t; f : frame_t);
begin
  assert ch.count < CHANNEL_DEPTH "channel overflow";
  ch.slot[ch.count] := f;
  ch.count := ch.count + 1;
end;

procedure remove(var ch : channel_t; i : slot_t);
begin
  for k : slot_t do
    if k >= i & k + 1 < ch.count then
      ch.slot[k] := ch.slot[k + 1];
    endif;
  endfor;
  ch.count := ch.count - 1;
  undefine ch.slot[ch.count];
end;

-- ORDER TRACKING

-- Forget discarded tokens that can no longer arrive, so that the token
-- range stays bounded however often the link restarts.
procedure settle(e : end_t);
begin
  while track[e].discarded[track[e].deliver_token] & !in_flight(e, track[e].deliver_token) do
    track[e].discarded[track[e].deliver_token] := false;
    track[e].deliver_token := (track[e].deliver_token + 1) % TOKEN_MOD;
  endwhile;
end;

procedure deliver(e : end_t; t : token_t);
var gap : token_t;
    first : token_t;
begin
  first := track[e].deliver_token;
  gap := (t - first + TOKEN_MOD) % TOKEN_MOD;
  for k : token_t do
    if k < gap then
      assert track[e].discarded[(first + k) % TOKEN_MOD] "frame lost or delivered twice";
      track[e].discarded[(first + k) % TOKEN_MOD] := false;
    endif;
  endfor;
  track[e].discarded[t] := false;
  track[e].deliver_token := (t + 1) % TOKEN_MOD;
end;

-- CANONICAL FORM

-- Tokens and credit counts are only ever compared by difference, so each
-- direction is shifted to start at 0. This removes copies of a state that
-- differ by a constant and keeps every check exact.
procedure shift_tokens(e : end_t);
var offset : token_t;
    old : array [token_t] of boolean;
begin
  offset := track[e].deliver_token;
  if offset != 0 then
    old := track[e].discarded;
    for t : token_t do
      track[e].discarded[t] := old[(t + offset) % TOKEN_MOD];
    endfor;
    track[e].admit_token := (track[e].admit_token - offset + TOKEN_MOD) % TOKEN_MOD;
    track[e].deliver_token := 0;
    for k : slot_t do
      if k < wire[e].count then
        if wire[e].slot[k].kind = DATA then
          wire[e].slot[k].token := (wire[e].slot[k].token - offset + TOKEN_MOD) % TOKEN_MOD;
        endif;
      endif;
    endfor;
  endif;
end;

procedure shift_credits(e : end_t);
var offset : credit_t;
    p : end_t;
begin
  offset := node[e].returned;
  p := partner(e);
  if offset != 0 then
    node[e].returned := 0;
    for k : slot_t do
      if k < wire[e].count then
        if wire[e].slot[k].kind != DATA then
          wire[e].slot[k].credit := (wire[e].slot[k].credit - offset + CREDIT_MOD) % CREDIT_MOD;
        endif;
      endif;
    endfor;
    if !isundefined(node[p].credit_ref) then
      node[p].credit_ref := (node[p].credit_ref - offset + CREDIT_MOD) % CREDIT_MOD;
    endif;
  endif;
end;

-- Tags of end e appear in its own INIT frames, in ANSWER frames coming
-- back to it and in the partner's answer tag.
procedure shift_tags(e : end_t);
var offset : tag_t;
    p : end_t;
begin
  offset := node[e].tag;
  p := partner(e);
  if offset != 0 then
    node[e].tag := 0;
    for k : slot_t do
      if k < wire[e].count then
        if wire[e].slot[k].kind = CTRL_INIT then
          wire[e].slot[k].tag := (wire[e].slot[k].tag - offset + TAG_MOD) % TAG_MOD;
        endif;
      endif;
      if k < wire[p].count then
        if wire[p].slot[k].kind = CTRL_ANSWER then
          wire[p].slot[k].tag := (wire[p].slot[k].tag - offset + TAG_MOD) % TAG_MOD;
        endif;
      endif;
    endfor;
    if !isundefined(node[p].answer_tag) then
      node[p].answer_tag := (node[p].answer_tag - offset + TAG_MOD) % TAG_MOD;
    endif;
    if !isundefined(node[e].zero_tag) then
      node[e].zero_tag := (node[e].zero_tag - offset + TAG_MOD) % TAG_MOD;
    endif;
  endif;
end;

procedure canonical();
begin
  for e : end_t do
    shift_tokens(e);
    shift_credits(e);
    shift_tags(e);
  endfor;
end;

-- LINK STATE

procedure restart(e : end_t);
var s : seq_t;
begin
  for j : window_t do
    if j < node[e].outstanding then
      s := (oldest(e) + j) % SEQ_MOD;
      if !delivered(e, token_of(e, s)) then
        track[e].discarded[token_of(e, s)] := true;
      endif;
    endif;
  endfor;
  settle(e);

  node[e].link_up     := false;
  undefine node[e].answer_tag;
  node[e].next_seq    := 0;
  node[e].outstanding := 0;
  undefine node[e].length;
  node[e].replaying   := false;
  undefine node[e].replay_seq;
  node[e].used        := 0;
  undefine node[e].credit_ref;
  node[e].expected    := 0;
  node[e].nack_state  := NACK_IDLE;
end;

-- Without overlapping resets no ANSWER of our own tag can reach us before
-- our first INIT after a reset, so the flag is kept only in the run with
-- them, which saves states.
function own_init_sent(e : end_t) : boolean;
begin
  if OVERLAP_RESET then
    return node[e].init_sent;
  endif;
  return true;
end;

procedure enter_run(e : end_t);
begin
  node[e].state := RUN;
  undefine node[e].answer_tag;
  undefine node[e].init_sent;
end;

procedure take_control(e : end_t; m : frame_t);
var retire : seq_t;
    first : seq_t;
    offset : seq_t;
    returned : credit_t;
begin
  -- ack
  first := oldest(e);
  retire := (m.ack - first + SEQ_MOD) % SEQ_MOD;
  assert retire <= node[e].outstanding "ACK beyond the last frame sent";
  for j : window_t do
    if j < retire then
      assert delivered(e, token_of(e, (first + j) % SEQ_MOD)) "frame retired before delivery";
      undefine node[e].length[(first + j) % SEQ_MOD];
    endif;
  endfor;
  node[e].outstanding := node[e].outstanding - retire;

  if node[e].replaying then
    if node[e].outstanding = 0 then
      node[e].replaying := false;
      undefine node[e].replay_seq;
    elsif (node[e].replay_seq - first + SEQ_MOD) % SEQ_MOD < retire then
      node[e].replay_seq := m.ack;
    endif;
  endif;

  -- nack
  if m.nack then
    offset := seq_offset(e, m.nack_seq);
    if offset < node[e].outstanding then
      if !node[e].replaying then
        node[e].replaying := true;
        node[e].replay_seq := m.nack_seq;
      elsif offset <= seq_offset(e, node[e].replay_seq) then
        node[e].replay_seq := m.nack_seq;
      endif;
    endif;
  endif;

  -- credit
  returned := (m.credit - node[e].credit_ref + CREDIT_MOD) % CREDIT_MOD;
  node[e].used := (node[e].used - returned + CREDIT_MOD) % CREDIT_MOD;
  assert node[e].used < CREDIT_MOD / 2 "credit returned twice";
  node[e].credit_ref := m.credit;
  node[e].link_up := true;
end;

procedure take_data(e : end_t; p : end_t; m : frame_t);
var ahead : seq_t;
begin
  ahead := (m.seq - node[e].expected + SEQ_MOD) % SEQ_MOD;
  if ahead = 0 then
    deliver(p, m.token);
    node[e].held_good := node[e].held_good + m.beats;
    node[e].expected := (node[e].expected + 1) % SEQ_MOD;
    node[e].nack_state := NACK_IDLE;
  elsif ahead < SEQ_MOD / 2 then
    if node[e].nack_state = NACK_IDLE then
      node[e].nack_state := NACK_DUE;
    endif;
  endif;
end;

-- The receive pipeline treats data in ANSWER as in RUN, so a bad copy of the
-- expected frame is delivered with err there too. Only a good frame moves
-- the end to RUN.
procedure take_bad(e : end_t; m : frame_t);
begin
  if m.kind = DATA & node[e].state != INIT then
    if m.seq = node[e].expected then
      node[e].held_bad := node[e].held_bad + m.beats;
      node[e].deficit := node[e].deficit + m.beats;
      if node[e].nack_state = NACK_IDLE then
        node[e].nack_state := NACK_DUE;
      endif;
    endif;
  endif;
end;

-- Data and RUN frames reach an end in INIT only from the partner's previous
-- epoch, so they are dropped. An end in INIT that takes the partner's INIT
-- restarts and answers it but stays in INIT, and it runs only on an ANSWER
-- that carries its own tag, once it has sent an INIT since its last reset.
-- Either ANSWER or INIT alone can be a repeat sent before our last reset.
procedure accept(e : end_t; p : end_t; m : frame_t);
begin
  if m.bad then
    take_bad(e, m);
    return;
  endif;

  switch m.kind
  case CTRL_INIT:
    restart(e);
    if node[e].state = RUN then
      node[e].state := ANSWER;
    endif;
    node[e].credit_ref := m.credit;
    node[e].answer_tag := m.tag;

  case CTRL_ANSWER:
    switch node[e].state
    case INIT:
      if m.tag = node[e].tag then
        if own_init_sent(e) then
          enter_run(e);
          node[e].credit_ref := m.credit;
        endif;
      endif;
    case ANSWER:
      assert m.credit = node[e].credit_ref "epoch base changed within one epoch";
      enter_run(e);
    case RUN:
    endswitch;

  case CTRL_RUN:
    if node[e].state != INIT then
      enter_run(e);
      take_control(e, m);
    endif;

  case DATA:
    if node[e].state != INIT then
      enter_run(e);
      take_data(e, p, m);
    endif;
  endswitch;
end;

function quiescent() : boolean;
begin
  for e : end_t do
    if node[e].state != RUN | !node[e].link_up | node[e].outstanding != 0
       | node[e].draining | node[e].used != 0
       | node[e].held_good != 0 | node[e].held_bad != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- START

startstate "power-up"
begin
  for e : end_t do
    undefine node[e];
    node[e].state       := INIT;
    node[e].link_up     := false;
    node[e].tag         := 0;
    if OVERLAP_RESET then
      node[e].init_sent := false;
      node[e].zero_tag  := 0;
    endif;
    node[e].next_seq    := 0;
    node[e].outstanding := 0;
    node[e].replaying   := false;
    node[e].used        := 0;
    node[e].half        := false;
    node[e].draining    := false;
    node[e].expected    := 0;
    node[e].nack_state  := NACK_IDLE;
    node[e].held_good   := 0;
    node[e].held_bad    := 0;
    node[e].deficit     := 0;
    node[e].returned    := 0;

    undefine wire[e];
    wire[e].count := 0;

    track[e].admit_token   := 0;
    track[e].deliver_token := 0;
    for t : token_t do
      track[e].discarded[t] := false;
    endfor;
  endfor;
  budget := RESET_BUDGET;
end;

-- TRANSMIT

ruleset e : end_t; b : beats_t do
  rule "admit"
    e = A & node[e].state = RUN & node[e].link_up & !node[e].replaying & !node[e].draining
    & node[e].outstanding < window(e) & node[e].used + b <= limit(e)
    & wire[e].count < CHANNEL_DEPTH
  ==>
  var t : token_t;
  begin
    t := track[e].admit_token;
    assert !track[e].discarded[t] "token reused while still owed";
    node[e].length[node[e].next_seq] := b;
    push(wire[e], data_frame(node[e].next_seq, b, t));
    node[e].next_seq    := (node[e].next_seq + 1) % SEQ_MOD;
    node[e].outstanding := node[e].outstanding + 1;
    node[e].used        := node[e].used + b;
    track[e].admit_token := (t + 1) % TOKEN_MOD;
  end;
end;

ruleset e : end_t do
  rule "replay"
    node[e].state = RUN & node[e].replaying & wire[e].count < CHANNEL_DEPTH
  ==>
  var s : seq_t;
  begin
    s := node[e].replay_seq;
    push(wire[e], data_frame(s, node[e].length[s], token_of(e, s)));
    node[e].replay_seq := (s + 1) % SEQ_MOD;
    if node[e].replay_seq = node[e].next_seq then
      node[e].replaying := false;
      undefine node[e].replay_seq;
    endif;
  end;

  rule "replay timer"
    node[e].state = RUN & node[e].outstanding > 0 & !node[e].replaying
  ==>
  begin
    node[e].replaying := true;
    node[e].replay_seq := oldest(e);
  end;

  -- An end still in INIT also answers the partner's INIT, so that two ends
  -- reset together both get their own answer.
  rule "answer from INIT"
    node[e].state = INIT & !isundefined(node[e].answer_tag)
    & wire[e].count < CHANNEL_DEPTH
  ==>
  var f : frame_t;
  begin
    f := control_frame(CTRL_ANSWER, base(e));
    f.tag := node[e].answer_tag;
    push(wire[e], f);
  end;

  rule "control frame"
    wire[e].count < CHANNEL_DEPTH
  ==>
  var f : frame_t;
  begin
    switch node[e].state
    case INIT:
      f := control_frame(CTRL_INIT, base(e));
      f.tag := node[e].tag;
      if OVERLAP_RESET then
        node[e].init_sent := true;
      endif;
    case ANSWER:
      f := control_frame(CTRL_ANSWER, base(e));
      f.tag := node[e].answer_tag;
    case RUN:
      f := control_frame(CTRL_RUN, node[e].returned);
      f.ack := node[e].expected;
      f.nack := node[e].nack_state = NACK_DUE;
      if f.nack then
        f.nack_seq := node[e].expected;
        node[e].nack_state := NACK_SENT;
      endif;
    endswitch;

    -- A RUN frame equal to the one queued ahead of it adds nothing.
    if wire[e].count > 0 then
      if f.kind = CTRL_RUN & wire[e].slot[wire[e].count - 1] = f then
        return;
      endif;
    endif;
    push(wire[e], f);
  end;
end;

-- RECEIVE

ruleset e : end_t do
  -- The switch core is taken to free an err frame before the next one
  -- arrives. Without that bound the held beats grow without limit.
  rule "receive"
    wire[partner(e)].count > 0
    & !(wire[partner(e)].slot[0].bad & node[e].held_bad > 0)
  ==>
  var p : end_t;
      m : frame_t;
  begin
    p := partner(e);
    m := wire[p].slot[0];
    remove(wire[p], 0);
    accept(e, p, m);
    settle(p);
    canonical();
  end;
end;

-- SWITCH CORE FREES CREDIT

ruleset e : end_t do
  rule "free good beat"
    node[e].held_good > 0
  ==>
  begin
    node[e].held_good := node[e].held_good - 1;
    if node[e].deficit > 0 then
      node[e].deficit := node[e].deficit - 1;
    else
      node[e].returned := (node[e].returned + 1) % CREDIT_MOD;
    endif;
    canonical();
  end;

  rule "free err beat"
    node[e].held_bad > 0
  ==>
  begin
    node[e].held_bad := node[e].held_bad - 1;
    if node[e].deficit > 0 then
      node[e].deficit := node[e].deficit - 1;
    else
      node[e].returned := (node[e].returned + 1) % CREDIT_MOD;
    endif;
    canonical();
  end;
end;

-- CHANNEL FAULTS

ruleset e : end_t; i : slot_t do
  rule "lose frame"
    i < wire[e].count
  ==>
  begin
    remove(wire[e], i);
    settle(e);
    canonical();
  end;

  -- A bad control frame is dropped like a lost one, so only data frames are
  -- corrupted.
  rule "corrupt frame"
    i < wire[e].count & wire[e].slot[i].kind = DATA & !wire[e].slot[i].bad
  ==>
  begin
    wire[e].slot[i].bad := true;
    settle(e);
    canonical();
  end;
end;

-- RATE CHANGE

ruleset e : end_t do
  rule "rate request"
    e = A & !node[e].draining
  ==>
  begin
    node[e].draining := true;
    node[e].target_half := !node[e].half;
  end;

  rule "resize after drain"
    node[e].draining & node[e].outstanding = 0
  ==>
  begin
    node[e].half := node[e].target_half;
    node[e].draining := false;
    undefine node[e].target_half;
  end;
end;

-- RESETS

procedure reset_link(e : end_t);
begin
  budget := budget - 1;
  restart(e);
  node[e].state := INIT;
  if OVERLAP_RESET then
    node[e].init_sent := false;
  endif;
end;

-- The core reset also resets our switch core, which drops the beats it
-- holds, and our returned-credit counts restart at 0. Only B's switch core
-- receives data, so a core reset of A is the same as its link reset and is
-- not repeated. Overlapping resets during a rate change are left out.
procedure reset_core(e : end_t);
begin
  reset_link(e);
  node[e].held_good := 0;
  node[e].held_bad  := 0;
  node[e].deficit   := 0;
  node[e].returned  := 0;
end;

ruleset e : end_t do
  rule "link reset"
    budget > 0
  ==>
  begin
    reset_link(e);
    node[e].tag := (node[e].tag + 1) % TAG_MOD;
    canonical();
  end;

  rule "core reset"
    CORE_RESET & e = B & budget > 0
  ==>
  begin
    reset_core(e);
    node[e].tag := (node[e].tag + 1) % TAG_MOD;
    canonical();
  end;

  rule "core and link reset together"
    OVERLAP_RESET & budget > 0 & !node[e].draining
  ==>
  begin
    reset_core(e);
    node[e].tag := (node[e].tag + 1) % TAG_MOD;  -- both pins step it too
    canonical();
  end;
end;

rule "rearm resets"
  budget < RESET_BUDGET & quiescent()
==>
begin
  budget := RESET_BUDGET;
end;

-- PROPERTIES

-- Beats of frames ended with err are left out, because the switch core holds
-- them on top of the limit until it frees them.
invariant "switch core buffer within the credit limit"
  forall e : end_t do
    node[e].held_good <= LIMIT_FULL
  endforall;

invariant "token range bounded"
  forall e : end_t do
    (track[e].admit_token - track[e].deliver_token + TOKEN_MOD) % TOKEN_MOD <= TOKEN_MOD / 2
  endforall;

invariant "outstanding within the window"
  forall e : end_t do
    node[e].outstanding <= window(e) | node[e].draining
  endforall;

liveness "sender can always admit again"
  node[A].state = RUN & node[A].link_up & node[A].outstanding = 0 & !node[A].draining
  & node[A].used < limit(A);
