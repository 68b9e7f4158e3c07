-- Reorder window row messages

const
  SLOTS: 2;
  TOKENS: 16;
  MAX_TOPK: 3;
  START_TOKEN: 0;

  -- An out-of-window row is sent this far ahead of the head. The head can
  -- advance by at most SLOTS + 1 before the row reaches the accept decision,
  -- so the row is still beyond the window there.
  STRAY_DISTANCE: 7;

type
  token_t: 0..TOKENS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..MAX_TOPK;
  topk_t: 1..MAX_TOPK;
  entry_t: 0..1;
  fill_t: 0..2;

  kind_t: enum { LEGAL, ODD, STRAY };
  action_t: enum { FIRST, ADD, DROP };

  row_t: record
    token: token_t;
    topk: topk_t;
    index: topk_t;
    kind: kind_t;
  end;

  slot_rec: record
    valid: boolean;
    tag: token_t;
    topk: topk_t;
    accepted: count_t;
    written: count_t;
    sum_token: token_t;
    sum_rows: count_t;
  end;

  stream_rec: record
    sent: count_t;
    declared: topk_t;
    last: topk_t;
    clean: boolean;
    done: boolean;
  end;

var
  -- core state
  running: boolean;
  enable: boolean;
  head: token_t;
  slot: array [slot_t] of slot_rec;
  buffer: array [entry_t] of row_t;
  buffered: fill_t;
  started: boolean;
  action: action_t;
  pipe: row_t;
  pipe_action: action_t;
  pipe_valid: boolean;

  -- retire consumer
  consumer: token_t;

  -- link layer
  base: token_t;
  stream: array [slot_t] of stream_rec;

  -- fabric registers and configuration crossing
  reg_enable: boolean;
  reg_start_ok: boolean;
  request: boolean;
  acknowledge: boolean;
  word_enable: boolean;
  word_start_ok: boolean;

function distance(token: token_t): token_t;
begin
  return (token + TOKENS - head) % TOKENS;
end;

function larger(a: count_t; b: count_t): count_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function retire_ready(): boolean;
begin
  if !running then
    return false;
  end;
  return slot[head % SLOTS].valid & slot[head % SLOTS].written = slot[head % SLOTS].topk;
end;

function owned(s: slot_t): boolean;
begin
  if !slot[s].valid then
    return true;
  end;
  return distance(slot[s].tag) < SLOTS & slot[s].tag % SLOTS = s;
end;

function counts_ordered(s: slot_t): boolean;
begin
  if !slot[s].valid then
    return true;
  end;
  return slot[s].written <= slot[s].accepted & slot[s].accepted <= slot[s].topk;
end;

procedure clear_stream(j: slot_t);
begin
  undefine stream[j];
  stream[j].sent := 0;
  stream[j].done := false;
end;

procedure push(r: row_t);
begin
  buffer[buffered] := r;
  buffered := buffered + 1;
end;

procedure pop();
begin
  buffer[0] := buffer[1];
  undefine buffer[1];
  buffered := buffered - 1;
  if buffered = 0 then
    undefine buffer[0];
  end;
end;

procedure shift_token(var t: token_t);
begin
  if !isundefined(t) then
    t := (t + TOKENS - 1) % TOKENS;
  end;
end;

-- Every rule sees tokens only through differences and token % SLOTS, so
-- each state is stored with the head at token 0: when the head advances,
-- every token moves down by one and the two slots change places. This holds
-- for two slots only.
procedure rebase();
var spare: slot_rec;
begin
  shift_token(head);
  shift_token(consumer);
  shift_token(base);
  for i: entry_t do
    shift_token(buffer[i].token);
  end;
  shift_token(pipe.token);
  for s: slot_t do
    shift_token(slot[s].tag);
    shift_token(slot[s].sum_token);
  end;
  spare := slot[0];
  slot[0] := slot[1];
  slot[1] := spare;
end;

-- Start after the core reset

ruleset request_high: boolean; stale_enable: boolean; enable_set: boolean; start_written: boolean do
  startstate "core reset ends"
  begin
    running := false;
    undefine enable;
    undefine head;
    for s: slot_t do
      undefine slot[s];
      slot[s].valid := false;
    end;
    undefine buffer;
    buffered := 0;
    started := false;
    undefine action;
    undefine pipe;
    undefine pipe_action;
    pipe_valid := false;
    undefine consumer;

    base := START_TOKEN;
    for j: slot_t do
      clear_stream(j);
    end;

    -- With ENABLE left set across the core reset, START was written before
    -- or during the reset.
    reg_enable := enable_set;
    reg_start_ok := start_written | enable_set;

    -- A word still requested when the reset ends was loaded before it, so
    -- its START is not the restart token.
    request := request_high;
    acknowledge := true;
    if request_high then
      word_enable := stale_enable;
      word_start_ok := false;
    else
      undefine word_enable;
      undefine word_start_ok;
    end;
  end;
end;

rule "software writes START"
  !running & !reg_start_ok
==>
begin
  reg_start_ok := true;
end;

rule "software sets ENABLE"
  !running & reg_start_ok & !reg_enable
==>
begin
  reg_enable := true;
end;

rule "fabric loads a configuration word"
  !running & !request & !acknowledge
==>
begin
  word_enable := reg_enable;
  word_start_ok := reg_start_ok;
  request := true;
end;

rule "fabric sees the acknowledge"
  !running & request & acknowledge
==>
begin
  cover !word_start_ok "word from before the reset completes without a capture";
  request := false;
  undefine word_enable;
  undefine word_start_ok;
end;

rule "core samples the request"
  !running & request != acknowledge
==>
begin
  -- capture on the rising request only
  if request & !acknowledge then
    cover !word_enable "word with ENABLE = 0 captured before the head loads";
    enable := word_enable;
    if word_enable then
      assert word_start_ok "head loaded from a word without the start token";
      running := true;
      head := START_TOKEN;
      consumer := START_TOKEN;
    end;
  end;
  acknowledge := request;

  -- drop the crossing once the head is loaded, later words only carry ENABLE
  if running then
    undefine reg_enable;
    undefine reg_start_ok;
    undefine request;
    undefine acknowledge;
    undefine word_enable;
    undefine word_start_ok;
  end;
end;

rule "ENABLE changes"
  running
==>
begin
  enable := !enable;
end;

-- Link layer

ruleset j: slot_t; k: topk_t do
  rule "link layer sends a row"
    running & enable & buffered < 2 & !stream[j].done & stream[j].sent < MAX_TOPK
  ==>
  var r: row_t;
  begin
    r.token := (base + j) % TOKENS;
    r.topk := k;
    r.index := stream[j].sent + 1;

    -- classify against the token's first row
    if stream[j].sent = 0 then
      stream[j].declared := k;
      stream[j].clean := true;
      r.kind := LEGAL;
    elsif stream[j].clean & k = stream[j].declared & stream[j].sent < stream[j].declared then
      r.kind := LEGAL;
    else
      r.kind := ODD;
      stream[j].clean := false;
    end;

    stream[j].sent := stream[j].sent + 1;
    stream[j].last := k;
    push(r);
  end;
end;

-- A token is finished once the slot's top-k rule can reach the rows sent.
ruleset j: slot_t do
  rule "link layer finishes a token"
    running & !stream[j].done & stream[j].sent > 0 & stream[j].sent >= stream[j].last
  ==>
  begin
    stream[j].done := true;
    while stream[0].done do
      for i: 0..SLOTS-2 do
        stream[i] := stream[i + 1];
      end;
      clear_stream(SLOTS - 1);
      base := (base + 1) % TOKENS;
    end;
  end;
end;

rule "link layer sends an out-of-window row"
  running & enable & buffered < 2
==>
var r: row_t;
begin
  r.token := (head + STRAY_DISTANCE) % TOKENS;
  r.topk := 1;
  undefine r.index;
  r.kind := STRAY;
  push(r);
end;

-- Receive port

rule "first beat of a row"
  running & enable & buffered > 0 & !started
  & !(distance(buffer[0].token) >= SLOTS & distance(buffer[0].token) < 2 * SLOTS)
==>
var d: token_t;
    s: slot_t;
begin
  alias r: buffer[0] do
    d := distance(r.token);
    s := r.token % SLOTS;

    if r.kind = STRAY then
      assert d >= 2 * SLOTS & d < TOKENS / 2 "out-of-window row reached the decision inside the window";
    end;

    -- slot rules, full-slot drop first
    if d >= SLOTS then
      action := DROP;
      cover d < TOKENS / 2 "row dropped beyond the window";
      cover d >= TOKENS / 2 "row dropped as stale";
    elsif slot[s].valid & slot[s].accepted = slot[s].topk then
      action := DROP;
      cover r.topk > slot[s].topk "row with a larger top-k dropped for a full slot";
      cover slot[s].written < slot[s].accepted "row dropped for a full slot that is still being written";
    elsif !slot[s].valid then
      action := FIRST;
      slot[s].valid := true;
      slot[s].tag := r.token;
      slot[s].topk := r.topk;
      slot[s].accepted := 1;
      slot[s].written := 0;
    else
      assert slot[s].tag = r.token "row added to a slot of another token";
      action := ADD;
      cover r.topk < slot[s].topk & r.topk <= slot[s].accepted "top-k lowered to the rows already accepted";
      cover r.topk > slot[s].topk "top-k raised by a later row";
      slot[s].topk := larger(r.topk, slot[s].accepted + 1);
      slot[s].accepted := slot[s].accepted + 1;
    end;

    if action = DROP then
      assert r.kind != LEGAL "legal row dropped";
    else
      assert r.kind != STRAY "out-of-window row accepted";
    end;
  end;
  started := true;
end;

rule "last beat of a row"
  started & !pipe_valid
==>
begin
  if action != DROP then
    pipe := buffer[0];
    pipe_action := action;
    pipe_valid := true;
  end;
  undefine action;
  started := false;
  pop();
end;

rule "row leaves the write stage"
  pipe_valid
==>
var s: slot_t;
begin
  s := pipe.token % SLOTS;
  alias e: slot[s] do
    assert e.valid & e.tag = pipe.token "row written into a slot that its token does not own";

    if pipe_action = FIRST then
      assert pipe.index = 1 "first contribution is not the token's first row";
      e.sum_token := pipe.token;
      e.sum_rows := 1;
    else
      assert !isundefined(e.sum_token) "row added to a freed slot's words";
      assert e.sum_token = pipe.token "row added to another token's sums";
      assert e.sum_rows + 1 = pipe.index "contribution lost or counted twice";
      e.sum_rows := e.sum_rows + 1;
    end;

    e.written := e.written + 1;
  end;
  undefine pipe;
  undefine pipe_action;
  pipe_valid := false;
end;

-- Retire

rule "head token retires"
  retire_ready()
==>
var s: slot_t;
begin
  s := head % SLOTS;
  alias e: slot[s] do
    assert !isundefined(e.sum_token) & e.sum_token = head "retired words belong to another token";
    assert e.tag = head "head slot holds another token";
    assert e.sum_rows = e.accepted "token retired before every accepted row was written";
    assert consumer = e.sum_token "tokens retired out of order";
    undefine e;
    e.valid := false;
  end;
  head := (head + 1) % TOKENS;
  consumer := (consumer + 1) % TOKENS;
  rebase();
end;

-- Properties

invariant "slot ownership"
  forall s: slot_t do owned(s) end;

invariant "slot counts"
  forall s: slot_t do counts_ordered(s) end;

cover "row waits just ahead of the window"
  running & buffered > 0 & !started
  & distance(buffer[0].token) >= SLOTS & distance(buffer[0].token) < 2 * SLOTS;

cover "ENABLE cleared while a row is in progress"
  running & !enable & started;

liveness "head token can always retire"
  retire_ready();
