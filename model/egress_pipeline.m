-- egress pipeline, one rule firing per clk_core cycle

const
  LANES: 2;
  SLOTS: 2;
  WINDOW: 2;
  SEQS: 4;
  WORDS: 2;
  PLAY_START_CELLS: 1;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  credit_t: 0..SLOTS;
  seq_t: 0..SEQS-1;
  index_t: 0..WINDOW-1;
  word_t: 0..WORDS-1;
  sync_t: enum { UNSET, RUN, DRAIN };
  action_t: enum { IDLE, NEXT, DUPLICATE, SKIP };
  other_action_t: enum { OTHER_IDLE, OTHER_CELL_END };
  gap_t: 0..2*WORDS-1;

  beat_t: record
    valid: boolean;
    seq: seq_t;
    word: word_t;
    bad: boolean;
    offset: seq_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    seq: seq_t;
  end;

  descriptor_t: record
    seq: seq_t;
    slot: slot_t;
  end;

  lane_state_t: record
    -- fabric end
    fabric_credit: credit_t;
    fabric_word: word_t;
    fabric_busy: boolean;
    fabric_seq: seq_t;
    next_seq: seq_t;
    last_sent_valid: boolean;
    last_sent: seq_t;
    sent_last_cycle: boolean;
    -- parser stages and write route
    stage1: beat_t;
    stage2: beat_t;
    write: write_t;
    write_far: write_t;
    in_cell: boolean;
    cell_seq: seq_t;
    cell_bad: boolean;
    cell_slot: slot_t;
    -- writer
    free: array [slot_t] of boolean;
    buffer: array [slot_t] of array [word_t] of seq_t;
    arrived: array [index_t] of boolean;
    pending_valid: boolean;
    pending: descriptor_t;
    ram: array [index_t] of descriptor_t;
    sync: sync_t;
    candidate_valid: boolean;
    candidate: seq_t;
    -- playout
    expected: seq_t;
    advanced: boolean;
    started: boolean;
    head_valid: boolean;
    head: descriptor_t;
    head_request: boolean;
    inflight: boolean;
    playing: boolean;
    play_lost: boolean;
    play_word: word_t;
    play_slot: slot_t;
    play_seq: seq_t;
    credit_due: credit_t;
  end;

var
  lane: array [lane_t] of lane_state_t;
  command_valid: boolean;
  command_write: boolean;
  command_lane: lane_t;
  command_index: index_t;
  return_valid: boolean;
  return_lane: lane_t;
  return_index: index_t;
  return_data: descriptor_t;
  read_grant_last: array [lane_t] of boolean;
  other_gap: gap_t;
  write_priority: lane_t;
  read_priority: lane_t;

function held(l: lane_t): 0..WINDOW;
var count: 0..WINDOW;
begin
  count := 0;
  for i: index_t do
    if lane[l].arrived[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.seq;
  undefine b.word;
  undefine b.bad;
  undefine b.offset;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.slot;
  undefine w.word;
  undefine w.seq;
end;

procedure clear_cell(l: lane_t);
begin
  lane[l].in_cell := false;
  undefine lane[l].cell_seq;
  undefine lane[l].cell_bad;
  undefine lane[l].cell_slot;
end;

procedure clear_play(l: lane_t);
begin
  lane[l].playing := false;
  undefine lane[l].play_lost;
  undefine lane[l].play_word;
  undefine lane[l].play_slot;
  undefine lane[l].play_seq;
end;

procedure reset_lane(l: lane_t);
begin
  lane[l].fabric_credit := SLOTS;
  lane[l].fabric_busy := false;
  undefine lane[l].fabric_word;
  undefine lane[l].fabric_seq;
  lane[l].last_sent_valid := false;
  undefine lane[l].last_sent;
  lane[l].sent_last_cycle := false;
  clear_beat(lane[l].stage1);
  clear_beat(lane[l].stage2);
  clear_write(lane[l].write);
  clear_write(lane[l].write_far);
  clear_cell(l);
  for s: slot_t do
    lane[l].free[s] := true;
  end;
  for i: index_t do
    lane[l].arrived[i] := false;
  end;
  lane[l].pending_valid := false;
  undefine lane[l].pending;
  lane[l].sync := UNSET;
  lane[l].candidate_valid := false;
  undefine lane[l].candidate;
  undefine lane[l].expected;
  lane[l].advanced := false;
  lane[l].started := false;
  lane[l].head_valid := false;
  undefine lane[l].head;
  lane[l].head_request := false;
  lane[l].inflight := false;
  clear_play(l);
  lane[l].credit_due := 0;
end;

procedure add_credit(l: lane_t);
begin
  lane[l].credit_due := lane[l].credit_due + 1;
end;

procedure release(l: lane_t; s: slot_t);
begin
  assert !lane[l].free[s] "slot freed twice";
  lane[l].free[s] := true;
  undefine lane[l].buffer[s];
end;

startstate
begin
  for l: lane_t do
    lane[l].next_seq := 0;
    undefine lane[l].buffer;
    undefine lane[l].ram;
    reset_lane(l);
  end;
  command_valid := false;
  undefine command_write;
  undefine command_lane;
  undefine command_index;
  return_valid := false;
  undefine return_lane;
  undefine return_index;
  undefine return_data;
  for l: lane_t do
    read_grant_last[l] := false;
  end;
  other_gap := 0;
  write_priority := 0;
  read_priority := 0;
end;

-- lane 0 sees every fabric fault and requests a word every cycle
ruleset action0: action_t; action1: other_action_t do
  rule "clk_core cycle"
    true
  ==>
  var action: action_t;
  var write_lane: lane_t;
  var write_any: boolean;
  var read_lane: lane_t;
  var read_any: boolean;
  var loaded: boolean;
  var grant_lane: lane_t;
  var old_playing: array [lane_t] of boolean;
  var old_head_request: array [lane_t] of boolean;
  var old_return_valid: boolean;
  var old_return_lane: lane_t;
  var old_return_index: index_t;
  var old_return_data: descriptor_t;
  var buffer_write: array [lane_t] of boolean;
  var set_arrived: array [lane_t] of boolean;
  var set_index: array [lane_t] of index_t;
  var old_arrived: array [lane_t] of array [index_t] of boolean;
  var old_pending_valid: array [lane_t] of boolean;
  var old_pending: array [lane_t] of descriptor_t;
  var old_expected: array [lane_t] of seq_t;
  var old_sync: array [lane_t] of sync_t;
  var old_advanced: array [lane_t] of boolean;
  var index: index_t;
  var seq: seq_t;
  var offset: seq_t;
  var found: boolean;
  var slot: slot_t;
  var in_window: boolean;
  var sent: boolean;
  var room: boolean;
  var old_credit_due: array [lane_t] of credit_t;
  begin
    -- values seen by every stage this cycle
    for l: lane_t do
      old_arrived[l] := lane[l].arrived;
      old_pending_valid[l] := lane[l].pending_valid;
      if lane[l].pending_valid then
        old_pending[l] := lane[l].pending;
      else
        undefine old_pending[l];
      end;
      if isundefined(lane[l].expected) then
        undefine old_expected[l];
      else
        old_expected[l] := lane[l].expected;
      end;
      old_sync[l] := lane[l].sync;
      old_advanced[l] := lane[l].advanced;
      old_credit_due[l] := lane[l].credit_due;
      old_playing[l] := lane[l].playing;
      old_head_request[l] := lane[l].head_request;
      set_arrived[l] := false;
      undefine set_index[l];
    end;
    old_return_valid := return_valid;
    if return_valid then
      old_return_lane := return_lane;
      old_return_index := return_index;
      if return_lane = 0 then
        old_return_data := return_data;
      else
        undefine old_return_data;
      end;
    else
      undefine old_return_lane;
      undefine old_return_index;
      undefine old_return_data;
    end;

    -- buffer writes, lane 0 on port 1 through the extra register.
    -- The last beat of a dropped cell lands after its slot is freed, which is harmless because a lane's writes stay in order.
    buffer_write[0] := lane[0].write_far.valid;
    buffer_write[1] := false;
    if lane[0].write_far.valid then
      lane[0].buffer[lane[0].write_far.slot][lane[0].write_far.word] := lane[0].write_far.seq;
    end;
    lane[0].write_far := lane[0].write;

    -- descriptor ram command from last cycle, a write clearing its pending entry and setting its arrived bit
    return_valid := false;
    undefine return_lane;
    undefine return_index;
    undefine return_data;
    if command_valid then
      if command_write then
        if command_lane = 0 then
          lane[0].ram[command_index] := old_pending[0];
          undefine lane[0].pending;
          set_arrived[0] := true;
          set_index[0] := command_index;
        end;
        lane[command_lane].pending_valid := false;
      else
        return_valid := true;
        return_lane := command_lane;
        return_index := command_index;
        if command_lane = 0 then
          return_data := lane[0].ram[command_index];
        end;
      end;
    end;

    -- next command: pending writes first, then head reads, both round robin
    write_any := false;
    undefine write_lane;
    for k: lane_t do
      grant_lane := (write_priority + k) % LANES;
      if !write_any & old_pending_valid[grant_lane]
         & !(command_valid & command_write & command_lane = grant_lane) then
        write_any := true;
        write_lane := grant_lane;
      end;
    end;
    read_any := false;
    undefine read_lane;
    if !write_any then
      for k: lane_t do
        grant_lane := (read_priority + k) % LANES;
        if !read_any & old_head_request[grant_lane] & !read_grant_last[grant_lane] then
          read_any := true;
          read_lane := grant_lane;
        end;
      end;
    end;
    command_valid := write_any | read_any;
    for l: lane_t do
      read_grant_last[l] := read_any & read_lane = l;
    end;
    if write_any then
      command_write := true;
      command_lane := write_lane;
      if write_lane = 0 then
        command_index := old_pending[0].seq % WINDOW;
      else
        command_index := 0;
      end;
      write_priority := (write_lane + 1) % LANES;
    elsif read_any then
      command_write := false;
      command_lane := read_lane;
      if read_lane = 0 then
        command_index := lane[0].expected % WINDOW;
      else
        command_index := 0;
      end;
      read_priority := (read_lane + 1) % LANES;
    else
      undefine command_write;
      undefine command_lane;
      undefine command_index;
    end;

    for l: 0..0 do
      -- playout issue, one word a request; a buffer write this cycle holds a read back
      lane[l].advanced := false;
      if lane[l].started then
        if lane[l].playing then
          if lane[l].play_lost then
            if lane[l].play_word = WORDS - 1 then
              clear_play(l);
            else
              lane[l].play_word := lane[l].play_word + 1;
            end;
          elsif !buffer_write[l] then
            assert lane[l].buffer[lane[l].play_slot][lane[l].play_word] = lane[l].play_seq "played data is not the cell stored";
            if lane[l].play_word = WORDS - 1 then
              release(l, lane[l].play_slot);
              add_credit(l);
              clear_play(l);
            else
              lane[l].play_word := lane[l].play_word + 1;
            end;
          end;
        elsif lane[l].sync != UNSET then
          index := lane[l].expected % WINDOW;
          if old_arrived[l][index] then
            if lane[l].head_valid & !buffer_write[l] then
              assert lane[l].head.seq = lane[l].expected "head descriptor of another sequence number";
              assert lane[l].buffer[lane[l].head.slot][0] = lane[l].expected "played data is not the cell stored";
              lane[l].playing := true;
              lane[l].play_lost := false;
              lane[l].play_word := 1;
              lane[l].play_slot := lane[l].head.slot;
              lane[l].play_seq := lane[l].expected;
              lane[l].arrived[index] := false;
              lane[l].head_valid := false;
              undefine lane[l].head;
              lane[l].expected := (lane[l].expected + 1) % SEQS;
              lane[l].advanced := true;
            end;
          elsif exists i: index_t do old_arrived[l][i] endexists then
            lane[l].playing := true;
            lane[l].play_lost := true;
            lane[l].play_word := 1;
            lane[l].expected := (lane[l].expected + 1) % SEQS;
            lane[l].advanced := true;
          end;
        end;
      end;

      -- head descriptor: granted, then loaded two cycles later, and requested only under a set arrived bit
      if read_any & read_lane = l then
        lane[l].inflight := true;
      end;
      loaded := old_return_valid & old_return_lane = l & lane[l].inflight;
      if loaded then
        assert old_return_data.seq % WINDOW = old_return_index "descriptor entry of another index";
        lane[l].head_valid := true;
        lane[l].head := old_return_data;
        lane[l].inflight := false;
      end;
      lane[l].head_request := lane[l].sync != UNSET & !lane[l].head_valid & !lane[l].inflight
                              & old_arrived[l][lane[l].expected % WINDOW];

      if set_arrived[l] then
        lane[l].arrived[set_index[l]] := true;
      end;

      -- start and drain
      if !lane[l].started & ((lane[l].sync = RUN & held(l) >= PLAY_START_CELLS) | lane[l].sync = DRAIN) then
        lane[l].started := true;
      end;
      if old_sync[l] = DRAIN & !(exists i: index_t do old_arrived[l][i] endexists) & !old_pending_valid[l]
         & !old_playing[l] then
        lane[l].sync := UNSET;
        undefine lane[l].expected;
        lane[l].started := false;
        lane[l].head_valid := false;
        undefine lane[l].head;
        lane[l].head_request := false;
        lane[l].inflight := false;
      end;

      -- parser second stage: slot, write, cell end
      if lane[l].stage2.valid then
        if lane[l].stage2.word = 0 then
          assert !lane[l].in_cell "beat 0 in mid-cell";
          found := false;
          undefine slot;
          for s: slot_t do
            if !found & lane[l].free[s] then
              found := true;
              slot := s;
            end;
          end;
          assert found "no free slot for a cell with a credit";
          lane[l].free[slot] := false;
          lane[l].in_cell := true;
          lane[l].cell_slot := slot;
          lane[l].cell_seq := lane[l].stage2.seq;
          lane[l].cell_bad := lane[l].stage2.bad;
        else
          assert lane[l].in_cell "later beat without beat 0";
          if lane[l].stage2.bad | lane[l].stage2.seq != lane[l].cell_seq then
            lane[l].cell_bad := true;
          end;
        end;
        lane[l].write.valid := true;
        lane[l].write.slot := lane[l].cell_slot;
        lane[l].write.word := lane[l].stage2.word;
        lane[l].write.seq := lane[l].stage2.seq;

        if lane[l].stage2.word = WORDS - 1 then
          seq := lane[l].cell_seq;
          index := seq % WINDOW;
          -- the offset came from the first stage, so a playout advance in between takes one off
          in_window := false;
          if old_sync[l] = RUN then
            offset := lane[l].stage2.offset;
            if old_advanced[l] then
              offset := (offset + SEQS - 1) % SEQS;
            end;
            in_window := offset < WINDOW;
          end;
          if lane[l].cell_bad | old_sync[l] = DRAIN then
            release(l, lane[l].cell_slot);
            add_credit(l);
          elsif old_sync[l] = UNSET then
            lane[l].sync := RUN;
            lane[l].expected := seq;
            assert !lane[l].pending_valid "pending descriptor overwritten";
            lane[l].pending_valid := true;
            lane[l].pending.seq := seq;
            lane[l].pending.slot := lane[l].cell_slot;
          elsif in_window then
            lane[l].candidate_valid := false;
            undefine lane[l].candidate;
            if old_arrived[l][index] | (old_pending_valid[l] & old_pending[l].seq % WINDOW = index) then
              release(l, lane[l].cell_slot);
              add_credit(l);
            else
              assert !lane[l].pending_valid "pending descriptor overwritten";
              lane[l].pending_valid := true;
              lane[l].pending.seq := seq;
              lane[l].pending.slot := lane[l].cell_slot;
            end;
          else
            release(l, lane[l].cell_slot);
            add_credit(l);
            if lane[l].candidate_valid & seq = (lane[l].candidate + 1) % SEQS then
              lane[l].sync := DRAIN;
              lane[l].candidate_valid := false;
              undefine lane[l].candidate;
            else
              lane[l].candidate_valid := true;
              lane[l].candidate := seq;
            end;
          end;
          clear_cell(l);
        end;
      else
        clear_write(lane[l].write);
      end;

      -- parser first stage: checks and window offset
      lane[l].stage2 := lane[l].stage1;
      if lane[l].stage1.valid & lane[l].stage1.word = WORDS - 1 & !isundefined(old_expected[l]) then
        lane[l].stage2.offset := (lane[l].stage1.seq + SEQS - old_expected[l]) % SEQS;
      end;

      -- fabric end: beats of one lane never in consecutive cycles
      action := action0;
      clear_beat(lane[l].stage1);
      sent := false;
      -- the sender never gets a whole sequence space ahead of E, so numbers never alias
      room := lane[l].sync = UNSET | (lane[l].next_seq + SEQS - lane[l].expected) % SEQS <= SEQS - 2;
      if action = SKIP then
        if !lane[l].fabric_busy & room then
          lane[l].next_seq := (lane[l].next_seq + 1) % SEQS;
        end;
      elsif action != IDLE & !lane[l].sent_last_cycle then
        if lane[l].fabric_busy then
          if action != DUPLICATE then
            sent := true;
            lane[l].stage1.seq := lane[l].fabric_seq;
            lane[l].stage1.word := lane[l].fabric_word;
          end;
        elsif lane[l].fabric_credit > 0 & (action = DUPLICATE ? lane[l].last_sent_valid : room) then
          sent := true;
          if action = DUPLICATE then
            lane[l].fabric_seq := lane[l].last_sent;
          else
            lane[l].fabric_seq := lane[l].next_seq;
            lane[l].next_seq := (lane[l].next_seq + 1) % SEQS;
          end;
          lane[l].fabric_credit := lane[l].fabric_credit - 1;
          lane[l].fabric_busy := true;
          lane[l].fabric_word := 0;
          lane[l].last_sent_valid := true;
          lane[l].last_sent := lane[l].fabric_seq;
          lane[l].stage1.seq := lane[l].fabric_seq;
          lane[l].stage1.word := 0;
        end;
      end;
      lane[l].sent_last_cycle := sent;
      if sent then
        lane[l].stage1.valid := true;
        lane[l].stage1.bad := false;
        if lane[l].fabric_word = WORDS - 1 then
          lane[l].fabric_busy := false;
          undefine lane[l].fabric_word;
          undefine lane[l].fabric_seq;
        else
          lane[l].fabric_word := lane[l].fabric_word + 1;
        end;
      end;

      -- credit queue, one pulse a cycle
      if old_credit_due[l] > 0 then
        assert lane[l].fabric_credit < SLOTS "credit returned that the fabric never spent";
        lane[l].fabric_credit := lane[l].fabric_credit + 1;
        lane[l].credit_due := lane[l].credit_due - 1;
      end;
    end;

    -- lane 1 only ends cells, at most one in 2 WORDS cycles, and reads its head descriptor after each write
    if other_gap > 0 then
      other_gap := other_gap - 1;
    end;
    if action1 = OTHER_CELL_END & other_gap = 0 & !lane[1].pending_valid then
      lane[1].pending_valid := true;
      other_gap := 2 * WORDS - 1;
    end;
    if write_any & write_lane = 1 then
      lane[1].head_request := true;
    elsif read_any & read_lane = 1 then
      lane[1].head_request := false;
    end;
  end;
end;

-- credit conservation, slot ownership
ruleset l: 0..0 do
  invariant "credits conserved"
    lane[l].fabric_credit + lane[l].credit_due
    + (lane[l].stage1.valid & lane[l].stage1.word = 0 ? 1 : 0)
    + (lane[l].stage2.valid & lane[l].stage2.word = 0 ? 1 : 0)
    + (lane[l].free[0] ? 0 : 1) + (lane[l].free[1] ? 0 : 1)
    = SLOTS;
end;

ruleset l: 0..0; s: slot_t do
  invariant "slot has one owner"
    (lane[l].free[s] ? 1 : 0)
    + (lane[l].in_cell & lane[l].cell_slot = s ? 1 : 0)
    + (lane[l].pending_valid & lane[l].pending.slot = s ? 1 : 0)
    + (exists i: index_t do lane[l].arrived[i] & lane[l].ram[i].slot = s endexists ? 1 : 0)
    + (lane[l].playing & !lane[l].play_lost & lane[l].play_slot = s ? 1 : 0)
    = 1;
end;

ruleset l: 0..0 do
  invariant "arrived entries hold their own cell"
    forall i: index_t do
      lane[l].arrived[i] ->
        (lane[l].ram[i].seq % WINDOW = i
         & (lane[l].ram[i].seq + SEQS - lane[l].expected) % SEQS < WINDOW)
    endforall;
end;

liveness "credits can all return"
  lane[0].fabric_credit = SLOTS;
