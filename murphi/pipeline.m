-- Accumulate pipeline and retire, cycle by cycle

const
  SLOTS: 4;
  BANKS: 2;
  TOKENS: 16;

  -- tokens that the link layer sends rows for at one time
  OPEN: 1;
  MAX_TOPK: 2;
  BEATS: 8;
  FIFO_DEPTH: 16;

  -- registers from the retire reservation to the read (R-3 to R-1)
  LEAD: 3;

  -- edge at which the write register loads; the bank writes one edge later
  WRITE_EDGE: 6;

type
  token_t: 0..TOKENS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  open_t: 0..OPEN-1;
  beat_t: 0..BEATS-1;
  count_t: 0..MAX_TOPK;
  topk_t: 1..MAX_TOPK;
  sent_t: 0..MAX_TOPK+1;
  fill_t: 0..2;
  rows_t: 0..4;
  fifo_t: 0..FIFO_DEPTH;
  stage_t: 0..WRITE_EDGE-1;
  lead_t: 1..LEAD;

  kind_t: enum { FIRST, ADD, DROP };

  header_t: record
    token: token_t;
    topk: topk_t;
    extra: boolean;
  end;

  beat_rec: record
    valid: boolean;
    token: token_t;
    beat: beat_t;
    kind: kind_t;
    row: topk_t;
  end;

  action_rec: record
    kind: kind_t;
    row: topk_t;
  end;

  verdict_rec: record
    kind: kind_t;
    token: token_t;
  end;

  slot_rec: record
    valid: boolean;
    tag: token_t;
    topk: topk_t;
    accepted: count_t;
    written: count_t;
  end;

  reservation_rec: record
    valid: boolean;
    slot: slot_t;
    word: beat_t;
  end;

  stream_rec: record
    sent: sent_t;
    declared: topk_t;
    extra: boolean;
  end;

var
  -- link layer
  base: token_t;
  stream: array [open_t] of stream_rec;
  extra_sent: boolean;
  hdr_valid: boolean;
  hdr: header_t;
  data_valid: boolean;

  -- receive port
  buffer: array [0..1] of header_t;
  buffered: fill_t;
  beat: beat_t;
  action: action_rec;
  ready: boolean;
  verdict: verdict_rec;

  -- tracker
  head: token_t;
  slot: array [slot_t] of slot_rec;

  -- lanes and window; a word holds the number of rows added into it
  stage: array [stage_t] of beat_rec;
  write_reg: beat_rec;
  word: array [slot_t] of array [beat_t] of count_t;

  -- retire
  reserving: boolean;
  next_word: beat_t;
  reservation: array [lead_t] of reservation_rec;
  macro_out: boolean;
  retire_reg: boolean;
  fifo: fifo_t;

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

function waits(h: header_t): boolean;
begin
  return distance(h.token) >= SLOTS & distance(h.token) < 2 * SLOTS;
end;

function bank(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function reserved(s: slot_t): boolean;
begin
  return reservation[LEAD].valid & bank(reservation[LEAD].slot) = bank(s);
end;

function classify(h: header_t): kind_t;
var s: slot_t;
begin
  if distance(h.token) >= SLOTS then
    return DROP;
  end;
  s := h.token % SLOTS;
  if slot[s].valid & slot[s].accepted = slot[s].topk then
    return DROP;
  end;
  if !slot[s].valid then
    return FIRST;
  end;
  return ADD;
end;

function stream_open(j: open_t): boolean;
begin
  if stream[j].sent = 0 then
    return true;
  end;
  if stream[j].extra then
    return stream[j].sent < stream[j].declared + 1;
  end;
  return stream[j].sent < stream[j].declared;
end;

function last_offered(): boolean;
begin
  return beat = BEATS - 1 & data_valid & ready;
end;

function next_beat_first(): boolean;
begin
  if data_valid & ready then
    return beat = BEATS - 1;
  end;
  return beat = 0;
end;

function rows_after(send: boolean): rows_t;
var rows: rows_t;
begin
  rows := buffered;
  if hdr_valid then
    rows := rows + 1;
  end;
  if send then
    rows := rows + 1;
  end;
  if last_offered() then
    rows := rows - 1;
  end;
  return rows;
end;

function header_taken(): boolean;
begin
  return hdr_valid & buffered < 2;
end;

function head_ready(): boolean;
begin
  return slot[head % SLOTS].valid & slot[head % SLOTS].written = slot[head % SLOTS].topk;
end;

function in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if macro_out then
    n := n + 1;
  end;
  if retire_reg then
    n := n + 1;
  end;
  return n;
end;

function retire_idle(): boolean;
begin
  return !reserving & forall i: lead_t do !reservation[i].valid end;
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

procedure clear_beat(var b: beat_rec);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_stream(j: open_t);
begin
  undefine stream[j];
  stream[j].sent := 0;
end;

procedure shift_token(var t: token_t);
begin
  if !isundefined(t) then
    t := (t + TOKENS - 1) % TOKENS;
  end;
end;

-- Every rule sees tokens only through differences and token % SLOTS, and
-- the two banks are alike. Each state is therefore stored with the head at
-- token 0: when the head advances, every token moves down by one and the
-- slots, with their words and banks, rotate by one place.
procedure rebase();
var spare_slot: slot_rec;
    spare_words: array [beat_t] of count_t;
begin
  shift_token(head);
  shift_token(base);
  shift_token(hdr.token);
  for i: 0..1 do
    shift_token(buffer[i].token);
  end;
  shift_token(verdict.token);
  for i: stage_t do
    shift_token(stage[i].token);
  end;
  shift_token(write_reg.token);
  for s: slot_t do
    shift_token(slot[s].tag);
  end;

  spare_slot := slot[0];
  spare_words := word[0];
  for i: 0..SLOTS-2 do
    slot[i] := slot[i + 1];
    word[i] := word[i + 1];
  end;
  slot[SLOTS - 1] := spare_slot;
  word[SLOTS - 1] := spare_words;
  for i: lead_t do
    if reservation[i].valid then
      reservation[i].slot := (reservation[i].slot + SLOTS - 1) % SLOTS;
    end;
  end;
end;

startstate "running after start"
begin
  base := 0;
  for j: open_t do
    clear_stream(j);
  end;
  extra_sent := false;
  hdr_valid := false;
  undefine hdr;
  data_valid := false;

  undefine buffer;
  buffered := 0;
  beat := 0;
  undefine action;
  ready := false;
  undefine verdict;

  head := 0;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
  end;

  for i: stage_t do
    clear_beat(stage[i]);
  end;
  clear_beat(write_reg);
  undefine word;

  reserving := false;
  undefine next_word;
  for i: lead_t do
    undefine reservation[i];
    reservation[i].valid := false;
  end;
  macro_out := false;
  retire_reg := false;
  fifo := 0;
end;

-- One clk edge. The parameters are the link layer's header for the next
-- cycle (send, token base + j, top-k k, one row more than top-k x), its data
-- valid for the next cycle, and tx_ready in this cycle. Once a row has
-- started, the link layer offers its beats without a gap.
ruleset send: boolean; j: open_t; k: topk_t; x: boolean; next_data_valid: boolean; tx_ready: boolean do
  rule "clk edge"
    (!send -> (j = 0 & k = 1 & !x))
    & (fifo = 0 -> !tx_ready)
    & (data_valid & !ready -> next_data_valid)
    & (send -> ((!hdr_valid | header_taken()) & stream_open(j) & (stream[j].sent > 0 -> (k = 1 & !x))))
    & (x -> !extra_sent)
    & (next_data_valid -> rows_after(send) > 0)
    & (rows_after(send) > 0 & !next_data_valid -> next_beat_first())
  ==>
  var taken: boolean;
      moved: boolean;
      popped: boolean;
      select: 0..1;
      next_ready: boolean;
      next_verdict: verdict_rec;
      incoming: beat_rec;
      leaving: beat_rec;
      s: slot_t;
      accumulate_bank: bank_t;
      accumulate_read: boolean;
      fifo_in: boolean;
      new_reservation: reservation_rec;
      freed: boolean;
      h: header_t;
  begin
    taken := header_taken();
    moved := data_valid & ready;
    popped := moved & beat = BEATS - 1;

    -- decide the next data ready from this cycle's registers
    undefine next_verdict;
    if last_offered() then
      select := 1;
    else
      select := 0;
    end;
    if select = 0 & beat > 0 then
      next_ready := !reserved(buffer[0].token % SLOTS);
    elsif buffered <= select then
      next_ready := false;
    elsif waits(buffer[select]) then
      next_ready := false;
    elsif reserved(buffer[select].token % SLOTS) then
      next_ready := false;
    else
      next_ready := true;
      next_verdict.kind := classify(buffer[select]);
      next_verdict.token := buffer[select].token;
    end;
    cover select = 0 & beat > 0 & !next_ready "retire reservation holds off a row in progress";
    cover (select = 1 | beat = 0) & buffered > select & !next_ready & reserved(buffer[select].token % SLOTS) & !waits(buffer[select])
      "retire reservation holds off the first beat of a row";

    -- retire sequencer, reserving at edge R-3
    undefine new_reservation;
    new_reservation.valid := false;
    if reserving then
      new_reservation.valid := true;
      new_reservation.slot := head % SLOTS;
      new_reservation.word := next_word;
      if next_word = BEATS - 1 then
        reserving := false;
        undefine next_word;
      else
        next_word := next_word + 1;
      end;
    elsif retire_idle() & head_ready() & fifo + in_flight() + BEATS <= FIFO_DEPTH then
      alias e: slot[head % SLOTS] do
        assert e.valid & e.tag = head & e.accepted = e.topk "head slot retires before its rows are accepted";
      end;
      if write_reg.valid then
        cover write_reg.token = head & write_reg.beat = BEATS - 1 "retire reserves while the last beat is written";
      end;
      new_reservation.valid := true;
      new_reservation.slot := head % SLOTS;
      new_reservation.word := 0;
      reserving := true;
      next_word := 1;
    end;

    -- accumulate read at edge 1 of the beat in the input register
    accumulate_read := stage[0].valid & stage[0].kind = ADD;
    if accumulate_read then
      s := stage[0].token % SLOTS;
      accumulate_bank := bank(s);
      assert !isundefined(word[s][stage[0].beat]) "accumulate read of a word without the rows of its token";
      assert word[s][stage[0].beat] + 1 = stage[0].row "accumulate read misses an earlier row of its token";
    end;

    if accumulate_read & reservation[2].valid then
      cover accumulate_bank = bank(reservation[2].slot) "accumulate read one edge before a retire read of its bank";
    end;

    -- retire read at edge R from the retire address register
    freed := false;
    if reservation[1].valid then
      alias r: reservation[1] do
        assert !(accumulate_read & accumulate_bank = bank(r.slot)) "accumulate and retire reads meet on one bank";
        assert slot[r.slot].valid & slot[r.slot].tag = head "retire read of a slot that is not the head";
        assert !isundefined(word[r.slot][r.word]) "retire read of a word without the rows of its token";
        assert word[r.slot][r.word] = slot[r.slot].topk "retire read misses a row of its token";
        cover accumulate_read "accumulate and retire reads on different banks at one edge";
        freed := r.word = BEATS - 1;
      end;
    end;

    -- bank write at edge 7 from the write register
    if write_reg.valid then
      s := write_reg.token % SLOTS;
      assert slot[s].valid & slot[s].tag = write_reg.token "write into a slot that its token does not own";
      word[s][write_reg.beat] := write_reg.row;
    end;

    -- write register and written-row count at edge 6
    leaving := stage[WRITE_EDGE - 1];
    if leaving.valid then
      write_reg := leaving;
      if leaving.beat = BEATS - 1 then
        s := leaving.token % SLOTS;
        assert slot[s].valid & slot[s].tag = leaving.token "written count of a slot that its token does not own";
        assert slot[s].written < slot[s].accepted "written count passes the accepted count";
        slot[s].written := slot[s].written + 1;
      end;
    else
      clear_beat(write_reg);
    end;

    -- shift the lane stages; only the input register needs the row's kind
    for i := WRITE_EDGE - 1 to 1 by -1 do
      stage[i] := stage[i - 1];
    end;
    if stage[1].valid then
      undefine stage[1].kind;
    end;

    -- beat transfer into the input register at edge 0
    clear_beat(incoming);
    if moved then
      alias r: buffer[0] do
        s := r.token % SLOTS;

        -- apply the slot rules with the verdict that loaded the ready register
        if beat = 0 then
          assert !isundefined(verdict.kind) & verdict.token = r.token "first beat without a verdict";
          action.kind := verdict.kind;
          switch verdict.kind
          case FIRST:
            assert !slot[s].valid "verdict FIRST for a valid slot";
            slot[s].valid := true;
            slot[s].tag := r.token;
            slot[s].topk := r.topk;
            slot[s].accepted := 1;
            slot[s].written := 0;
            action.row := 1;
          case ADD:
            assert slot[s].valid & slot[s].tag = r.token & slot[s].accepted < slot[s].topk "verdict ADD for a slot that changed";
            slot[s].topk := larger(r.topk, slot[s].accepted + 1);
            slot[s].accepted := slot[s].accepted + 1;
            action.row := slot[s].accepted;
            if stage[0].valid then
              cover stage[0].token = r.token & stage[0].beat = BEATS - 1 "row of a token right behind the previous row of that token";
            end;
          case DROP:
            undefine action.row;
            cover distance(r.token) >= SLOTS "row dropped after its token retired";
            if distance(r.token) < SLOTS then
              cover slot[s].written = slot[s].topk "row for a full slot dropped once the token can retire";
            end;
          end;
          if r.extra then
            assert action.kind = DROP "row for a full slot accepted";
          else
            assert action.kind != DROP "legal row dropped";
          end;
        end;

        -- a dropped beat neither reads nor writes, so it enters as a bubble
        if action.kind != DROP then
          incoming.valid := true;
          incoming.token := r.token;
          incoming.beat := beat;
          incoming.kind := action.kind;
          incoming.row := action.row;
        end;
      end;
      if popped then
        beat := 0;
        undefine action;
        buffer[0] := buffer[1];
        undefine buffer[1];
        buffered := buffered - 1;
      else
        beat := beat + 1;
      end;
    end;
    stage[0] := incoming;

    -- header transfer
    if taken then
      buffer[buffered] := hdr;
      buffered := buffered + 1;
    end;
    if buffered = 0 then
      undefine buffer;
    end;

    -- retire data path and output FIFO
    fifo_in := retire_reg;
    retire_reg := macro_out;
    macro_out := reservation[1].valid;
    assert !(fifo_in & !tx_ready & fifo = FIFO_DEPTH) "output FIFO overflows";
    if fifo_in & !tx_ready then
      fifo := fifo + 1;
    elsif tx_ready & !fifo_in then
      fifo := fifo - 1;
    end;
    cover fifo = FIFO_DEPTH "output FIFO full";

    -- shift the reservation pipeline
    for i: 1..LEAD-1 do
      reservation[i] := reservation[i + 1];
    end;
    reservation[LEAD] := new_reservation;

    -- free the head slot on the eighth retire read
    if freed then
      s := head % SLOTS;
      assert slot[s].valid & slot[s].tag = head "freed slot is not the head";
      undefine slot[s];
      slot[s].valid := false;
      undefine word[s];
      head := (head + 1) % TOKENS;
    end;

    ready := next_ready;
    verdict := next_verdict;

    -- link layer
    if taken then
      hdr_valid := false;
      undefine hdr;
    end;
    if send then
      alias t: stream[j] do
        if t.sent = 0 then
          t.declared := k;
          t.extra := x;
          if x then
            extra_sent := true;
          end;
        end;
        h.token := (base + j) % TOKENS;
        h.topk := t.declared;
        h.extra := t.sent >= t.declared;
        t.sent := t.sent + 1;
      end;
      hdr := h;
      hdr_valid := true;
      while !stream_open(0) do
        for i: open_t do
          if i < OPEN - 1 then
            stream[i] := stream[i + 1];
          end;
        end;
        clear_stream(OPEN - 1);
        base := (base + 1) % TOKENS;
      end;
    end;
    data_valid := next_data_valid;

    if freed then
      rebase();
    end;
  end;
end;

invariant "slot ownership"
  forall s: slot_t do owned(s) end;

invariant "slot counts"
  forall s: slot_t do counts_ordered(s) end;

-- A retire in progress or a beat in the FIFO. The FIFO fills only through
-- a retire, so this is the same property as a retire that can always start
-- again, and it is proved much faster.
liveness "retire can always start again"
  reserving | fifo > 0;
