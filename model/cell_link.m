-- cell link from an ingress port through the fabric to an egress port of the same block

-- other lanes of the port only take port cycles, which the idle rule covers
const
  LANES: 1;
  CREDITS: 2;
  WINDOW: 4;
  SEQS: 8;
  BEATS: 2;
  PLAY_START_CELLS: 2;

type
  lane_t: 0..LANES-1;
  lane_or_none_t: 0..LANES;
  slot_t: 0..CREDITS-1;
  credit_t: 0..CREDITS;
  seq_t: 0..SEQS-1;
  index_t: 0..WINDOW-1;
  beat_t: 0..BEATS-1;
  sync_t: enum { UNSET, RUN, DRAIN };

  sending_t: record
    valid: boolean;
    seq: seq_t;
    beat: beat_t;
    flow_bad: boolean;
  end;

  parser_t: record
    in_cell: boolean;
    seq: seq_t;
    bad: boolean;
    slot: slot_t;
  end;

  descriptor_t: record
    seq: seq_t;
    slot: slot_t;
  end;

  egress_t: record
    free: array [slot_t] of boolean;
    buffer: array [slot_t] of array [beat_t] of seq_t;
    arrived: array [index_t] of boolean;
    desc: array [index_t] of descriptor_t;
    sync: sync_t;
    expected: seq_t;
    candidate_valid: boolean;
    candidate: seq_t;
    started: boolean;
    credit_due: credit_t;
  end;

var
  send_seq: array [lane_t] of seq_t;
  fabric_credit: array [lane_t] of credit_t;
  sending: array [lane_t] of sending_t;
  last_sent_valid: array [lane_t] of boolean;
  last_sent: array [lane_t] of seq_t;
  last_lane: lane_or_none_t;
  reset_spent: boolean;
  parser: array [lane_t] of parser_t;
  egress: array [lane_t] of egress_t;
  played_valid: array [lane_t] of boolean;
  played: array [lane_t] of seq_t;

function held(l: lane_t): 0..WINDOW;
var count: 0..WINDOW;
begin
  count := 0;
  for i: index_t do
    if egress[l].arrived[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

function window_empty(l: lane_t): boolean;
begin
  return held(l) = 0;
end;

procedure clear_parser(l: lane_t);
begin
  parser[l].in_cell := false;
  undefine parser[l].seq;
  undefine parser[l].bad;
  undefine parser[l].slot;
end;

procedure free_slot(l: lane_t; s: slot_t);
begin
  assert !egress[l].free[s] "slot freed twice";
  egress[l].free[s] := true;
  undefine egress[l].buffer[s];
end;

procedure return_credit(l: lane_t);
begin
  assert egress[l].credit_due < CREDITS "credit queue overflow";
  egress[l].credit_due := egress[l].credit_due + 1;
end;

procedure reset_egress(l: lane_t);
begin
  for s: slot_t do
    egress[l].free[s] := true;
    undefine egress[l].buffer[s];
  end;
  for i: index_t do
    egress[l].arrived[i] := false;
    undefine egress[l].desc[i];
  end;
  egress[l].sync := UNSET;
  undefine egress[l].expected;
  egress[l].candidate_valid := false;
  undefine egress[l].candidate;
  egress[l].started := false;
  egress[l].credit_due := 0;
  clear_parser(l);
  played_valid[l] := false;
  undefine played[l];
end;

procedure drop_cell(l: lane_t);
begin
  free_slot(l, parser[l].slot);
  return_credit(l);
end;

procedure store_cell(l: lane_t; seq: seq_t);
var i: index_t;
begin
  i := seq % WINDOW;
  egress[l].arrived[i] := true;
  egress[l].desc[i].seq := seq;
  egress[l].desc[i].slot := parser[l].slot;
end;

-- cell end, with the window rules
procedure decide(l: lane_t);
var seq: seq_t;
var offset: seq_t;
begin
  seq := parser[l].seq;
  if parser[l].bad then
    drop_cell(l);
  elsif egress[l].sync = UNSET then
    egress[l].sync := RUN;
    egress[l].expected := seq;
    store_cell(l, seq);
  elsif egress[l].sync = DRAIN then
    drop_cell(l);
  else
    offset := (seq + SEQS - egress[l].expected) % SEQS;
    if offset < WINDOW then
      egress[l].candidate_valid := false;
      undefine egress[l].candidate;
      if egress[l].arrived[seq % WINDOW] then
        drop_cell(l);
      else
        store_cell(l, seq);
      end;
    else
      drop_cell(l);
      if egress[l].candidate_valid & seq = (egress[l].candidate + 1) % SEQS then
        egress[l].sync := DRAIN;
        egress[l].candidate_valid := false;
        undefine egress[l].candidate;
      else
        egress[l].candidate_valid := true;
        egress[l].candidate := seq;
      end;
    end;
  end;
  clear_parser(l);
end;

-- one beat taken by the egress parser
procedure take_beat(l: lane_t; seq: seq_t; beat: beat_t; hec_bad: boolean; flow_bad: boolean);
var found: boolean;
var slot: slot_t;
begin
  if beat = 0 then
    assert !parser[l].in_cell "beat 0 in mid-cell";
    found := false;
    for s: slot_t do
      if !found & egress[l].free[s] then
        found := true;
        slot := s;
      end;
    end;
    assert found "no free slot for a cell with a credit";
    egress[l].free[slot] := false;
    parser[l].in_cell := true;
    parser[l].slot := slot;
    parser[l].seq := seq;
    parser[l].bad := hec_bad | flow_bad;
  else
    assert parser[l].in_cell "later beat without beat 0";
    if seq != parser[l].seq then
      parser[l].bad := true;
    end;
    if hec_bad | flow_bad then
      parser[l].bad := true;
    end;
  end;

  egress[l].buffer[parser[l].slot][beat] := seq;

  if beat = BEATS - 1 then
    decide(l);
  end;
end;

startstate
begin
  for l: lane_t do
    send_seq[l] := 0;
    fabric_credit[l] := CREDITS;
    sending[l].valid := false;
    undefine sending[l].seq;
    undefine sending[l].beat;
    undefine sending[l].flow_bad;
    last_sent_valid[l] := false;
    undefine last_sent[l];
    reset_egress(l);
  end;
  last_lane := LANES;
  reset_spent := false;
end;

-- a cell lost before the fabric spends a credit on it, or dropped by ingress
ruleset l: lane_t do
  rule "cell lost ahead of the egress credit"
    true
  ==>
  begin
    send_seq[l] := (send_seq[l] + 1) % SEQS;
  end;
end;

-- beat 0 of the next cell from ingress, or of a copy of the last cell sent
ruleset l: lane_t; duplicate: boolean; hec_bad: boolean; flow_bad: boolean do
  rule "fabric starts a cell"
    !sending[l].valid & fabric_credit[l] > 0 & last_lane != l
    & (duplicate -> last_sent_valid[l])
  ==>
  var seq: seq_t;
  begin
    if duplicate then
      seq := last_sent[l];
    else
      seq := send_seq[l];
      send_seq[l] := (send_seq[l] + 1) % SEQS;
    end;
    fabric_credit[l] := fabric_credit[l] - 1;
    last_sent_valid[l] := true;
    last_sent[l] := seq;
    last_lane := l;
    sending[l].valid := true;
    sending[l].seq := seq;
    sending[l].beat := 1;
    sending[l].flow_bad := flow_bad;
    take_beat(l, seq, 0, hec_bad, flow_bad);
  end;
end;

ruleset l: lane_t; hec_bad: boolean do
  rule "fabric sends the next beat"
    sending[l].valid & last_lane != l
  ==>
  var beat: beat_t;
  begin
    beat := sending[l].beat;
    last_lane := l;
    take_beat(l, sending[l].seq, beat, hec_bad, sending[l].flow_bad);
    if beat = BEATS - 1 then
      sending[l].valid := false;
      undefine sending[l].seq;
      undefine sending[l].beat;
      undefine sending[l].flow_bad;
    else
      sending[l].beat := beat + 1;
    end;
  end;
end;

rule "port cycle idle or taken by another lane"
  last_lane != LANES
==>
begin
  last_lane := LANES;
end;

-- credit pulse, one a lane at a time
ruleset l: lane_t do
  rule "credit returned to the fabric"
    egress[l].credit_due > 0
  ==>
  begin
    assert fabric_credit[l] < CREDITS "credit returned that the fabric never spent";
    egress[l].credit_due := egress[l].credit_due - 1;
    fabric_credit[l] := fabric_credit[l] + 1;
  end;
end;

-- playout starts once enough is held, and at once when a window move must drain
ruleset l: lane_t do
  rule "playout starts"
    !egress[l].started
    & ((egress[l].sync = RUN & held(l) >= PLAY_START_CELLS) | egress[l].sync = DRAIN)
  ==>
  begin
    egress[l].started := true;
  end;
end;

ruleset l: lane_t do
  rule "playout plays or loses the expected cell"
    egress[l].started & egress[l].sync != UNSET & !window_empty(l)
  ==>
  var i: index_t;
  var slot: slot_t;
  var seq: seq_t;
  begin
    seq := egress[l].expected;
    i := seq % WINDOW;
    if egress[l].arrived[i] then
      assert egress[l].desc[i].seq = seq "descriptor holds another sequence number";
      slot := egress[l].desc[i].slot;
      for b: beat_t do
        assert egress[l].buffer[slot][b] = seq "played data is not the cell stored";
      end;
      if played_valid[l] then
        assert (seq + SEQS - played[l]) % SEQS >= 1 & (seq + SEQS - played[l]) % SEQS <= WINDOW "cell played out of order";
      end;
      played_valid[l] := true;
      played[l] := seq;
      egress[l].arrived[i] := false;
      undefine egress[l].desc[i];
      free_slot(l, slot);
      return_credit(l);
    end;
    egress[l].expected := (seq + 1) % SEQS;
  end;
end;

-- drained after a window move, so the next accepted cell sets the window
ruleset l: lane_t do
  rule "window move drained"
    egress[l].sync = DRAIN & window_empty(l)
  ==>
  begin
    egress[l].sync := UNSET;
    undefine egress[l].expected;
    egress[l].started := false;
    played_valid[l] := false;
    undefine played[l];
  end;
end;

-- rst_core_n alone clears the block and both fabric credit ends, and the sender may restart at 0.
-- It is applied once in a trace, because a reset always reaches the liveness goals and would hide a lock-up.
ruleset restart: boolean do
  rule "rst_core_n"
    !reset_spent
  ==>
  begin
    for l: lane_t do
      if restart then
        send_seq[l] := 0;
      end;
      fabric_credit[l] := CREDITS;
      sending[l].valid := false;
      undefine sending[l].seq;
      undefine sending[l].beat;
      undefine sending[l].flow_bad;
      last_sent_valid[l] := false;
      undefine last_sent[l];
      reset_egress(l);
    end;
    last_lane := LANES;
    reset_spent := true;
  end;
end;

-- credit conservation and slot ownership
ruleset l: lane_t do
  invariant "credits conserved"
    fabric_credit[l] + egress[l].credit_due + held(l) + (parser[l].in_cell ? 1 : 0) = CREDITS;
end;

ruleset l: lane_t; s: slot_t do
  invariant "slot has one owner"
    (egress[l].free[s] ? 1 : 0)
    + (parser[l].in_cell & parser[l].slot = s ? 1 : 0)
    + (exists i: index_t do egress[l].arrived[i] & egress[l].desc[i].slot = s endexists ? 1 : 0)
    = 1;
end;

ruleset l: lane_t do
  invariant "held cells inside the window"
    forall i: index_t do
      egress[l].arrived[i] ->
        (egress[l].desc[i].seq % WINDOW = i
         & (egress[l].desc[i].seq + SEQS - egress[l].expected) % SEQS < WINDOW)
    endforall;
end;

ruleset l: lane_t do
  invariant "parser and fabric agree on a cell in flight"
    parser[l].in_cell = sending[l].valid;
end;

-- every credit can come home, so no lane locks up
liveness "credits can all return"
  forall l: lane_t do fabric_credit[l] = CREDITS endforall;

liveness "a held cell can be played"
  forall l: lane_t do window_empty(l) endforall;
