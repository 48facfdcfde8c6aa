-- SIZES
const
  PORTS: 2;
  BANKS: 2;
  SLOTS: 2;
  BEATS: 2;               -- beats per tile, one per bank
  CREDITS: 2;             -- credits per port and FIFO depth
  RESERVE_RUN: 2;         -- longest run of reserved cycles on one bank
  WAIT_LIMIT: 5;          -- cycles a port may hold queued beats without a grant

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..BEATS-1;
  credit_t: 0..CREDITS;
  fifo_index_t: 0..CREDITS-1;
  replay_index_t: 0..1;
  count_t: 0..BEATS;
  reserve_t: 0..BANKS;    -- BANKS means no bank reserved
  send_t: 0..SLOTS*BEATS+1;  -- 0 none, then one choice per beat, then a stale beat
  reload_t: 0..SLOTS;     -- SLOTS means no reload

  beat_t: record
    slot: slot_t;
    lane: lane_t;
    stale: boolean;       -- past generation, dropped in I2
  end;

  stage_t: record
    valid: boolean;
    beat: beat_t;
    drop: boolean;        -- lookup result carried from I1 to I2
  end;

  entry_t: record
    valid: boolean;
    beat: beat_t;
    bank: bank_t;         -- decoded in I2
  end;

  slot_state_t: enum { FREE, ARMED, RELEASED };
  beat_status_t: enum { UNSENT, SENT, WRITTEN };

-- STATE
var
  sender_credits: array[port_t] of credit_t;
  credit_pulse: array[port_t] of boolean;
  owed: array[port_t] of credit_t;

  i2: array[port_t] of stage_t;
  fifo: array[port_t] of array[fifo_index_t] of entry_t;
  fifo_count: array[port_t] of credit_t;
  replay: array[port_t] of array[replay_index_t] of entry_t;
  replay_older: array[port_t] of replay_index_t;
  waiting: array[port_t] of 0..WAIT_LIMIT;

  round_robin: array[bank_t] of port_t;
  write_stage: array[bank_t] of entry_t;      -- I4, from the registered grant
  bank_input: array[bank_t] of entry_t;       -- I5
  reserved: reserve_t;
  reserve_count: array[bank_t] of 0..RESERVE_RUN;

  state: array[slot_t] of slot_state_t;
  written: array[slot_t] of count_t;
  release_queue: array[slot_t] of slot_t;
  release_count: 0..SLOTS;
  release_valid: boolean;
  release_slot: slot_t;
  release_seen: array[slot_t] of boolean;
  status: array[slot_t] of array[lane_t] of beat_status_t;

-- HELPERS
function bank_of(beat: beat_t): bank_t;
begin
  return (beat.slot + beat.lane) % BANKS;
end;

function hit(beat: beat_t; slot: slot_t; lane: lane_t): 0..1;
begin
  if !beat.stale & beat.slot = slot & beat.lane = lane then
    return 1;
  end;
  return 0;
end;

function occurrences(slot: slot_t; lane: lane_t): 0..20;
var total: 0..20;
begin
  total := 0;
  for p: port_t do
    if i2[p].valid then total := total + hit(i2[p].beat, slot, lane); end;
    for f: fifo_index_t do
      if f < fifo_count[p] then total := total + hit(fifo[p][f].beat, slot, lane); end;
    end;
    for r: replay_index_t do
      if replay[p][r].valid then total := total + hit(replay[p][r].beat, slot, lane); end;
    end;
  end;
  for b: bank_t do
    if write_stage[b].valid then total := total + hit(write_stage[b].beat, slot, lane); end;
    if bank_input[b].valid then total := total + hit(bank_input[b].beat, slot, lane); end;
  end;
  return total;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

function send_legal(p: port_t; choice: send_t): boolean;
var slot: slot_t;
begin
  if choice = 0 then return true; end;
  if sender_credits[p] = 0 then return false; end;
  if choice <= SLOTS*BEATS then
    slot := (choice - 1) / BEATS;
    return state[slot] = ARMED & status[slot][(choice - 1) % BEATS] = UNSENT;
  end;
  return true;
end;

function make_beat(choice: send_t): beat_t;
var beat: beat_t;
begin
  if choice <= SLOTS*BEATS then
    beat.slot := (choice - 1) / BEATS;
    beat.lane := (choice - 1) % BEATS;
    beat.stale := false;
  else
    undefine beat;
    beat.stale := true;
  end;
  return beat;
end;

-- FIFO entry f leaves and the entries behind it move up
procedure fifo_remove(p: port_t; f: fifo_index_t);
begin
  for k: fifo_index_t do
    if k >= f & k + 1 < fifo_count[p] then
      fifo[p][k] := fifo[p][k + 1];
    end;
  end;
  fifo_count[p] := fifo_count[p] - 1;
  clear_entry(fifo[p][fifo_count[p]]);
end;

-- ONE CLOCK CYCLE
procedure cycle(send0: send_t; send1: send_t; reserve_next: reserve_t; reload: reload_t);
var
  offered: array[port_t] of boolean;
  offer_bank: array[port_t] of bank_t;
  offer_replay: array[port_t] of boolean;
  offer_index: array[port_t] of 0..CREDITS;
  granted: array[port_t] of boolean;
  requests: array[port_t] of boolean;
  pops: array[port_t] of 0..2;
  completed: array[slot_t] of boolean;
  head: slot_t;
  free_entry: replay_index_t;
  send: send_t;
  beat: beat_t;
  bank: bank_t;
  winner: port_t;
  order: array[0..1] of replay_index_t;
begin
  -- release output seen by the compute tile
  if release_valid then
    release_seen[release_slot] := true;
  end;

  -- I5 SRAM write
  for b: bank_t do
    if bank_input[b].valid then
      beat := bank_input[b].beat;
      assert !beat.stale "stale beat written";
      assert bank_input[b].bank = b "beat written to the wrong bank";
      assert status[beat.slot][beat.lane] = SENT "beat written twice";
      status[beat.slot][beat.lane] := WRITTEN;
    end;
  end;

  -- I4 completion count from the registered grants
  for s: slot_t do completed[s] := false; end;
  for b: bank_t do
    bank_input[b] := write_stage[b];
    if write_stage[b].valid then
      beat := write_stage[b].beat;
      assert state[beat.slot] = ARMED "grant counted for a slot that is not armed";
      written[beat.slot] := written[beat.slot] + 1;
      if written[beat.slot] = BEATS then
        completed[beat.slot] := true;
      end;
    end;
  end;

  -- release register from the queue head
  release_valid := false;
  undefine release_slot;
  if release_count > 0 then
    head := release_queue[0];
    for l: lane_t do
      assert status[head][l] = WRITTEN "release before the last write";
    end;
    release_valid := true;
    release_slot := head;
    for k: slot_t do
      if k + 1 < release_count then release_queue[k] := release_queue[k + 1]; end;
    end;
    release_count := release_count - 1;
    undefine release_queue[release_count];
  end;
  for s: slot_t do
    if completed[s] then
      state[s] := RELEASED;
      release_queue[release_count] := s;
      release_count := release_count + 1;
    end;
  end;

  -- I3 candidate per port
  for p: port_t do
    offered[p] := false;
    granted[p] := false;
    pops[p] := 0;
    undefine offer_bank[p];
    undefine offer_replay[p];
    undefine offer_index[p];
    if replay[p][0].valid & replay[p][1].valid then
      order[0] := replay_older[p];
      order[1] := 1 - replay_older[p];
    else
      order[0] := 0;
      order[1] := 1;
    end;
    for k: 0..1 do
      if !offered[p] & replay[p][order[k]].valid then
        if reserved != replay[p][order[k]].bank then
          offered[p] := true;
          offer_replay[p] := true;
          offer_index[p] := order[k];
          offer_bank[p] := replay[p][order[k]].bank;
        end;
      end;
    end;
    for f: fifo_index_t do
      if !offered[p] & f < fifo_count[p] & f < 2 then
        if reserved != fifo[p][f].bank then
          offered[p] := true;
          offer_replay[p] := false;
          offer_index[p] := f;
          offer_bank[p] := fifo[p][f].bank;
        end;
      end;
    end;
  end;

  -- I3 round robin per bank
  for b: bank_t do
    for p: port_t do
      requests[p] := offered[p];
      if offered[p] then requests[p] := offer_bank[p] = b; end;
    end;
    clear_entry(write_stage[b]);
    if requests[0] | requests[1] then
      if requests[round_robin[b]] then
        winner := round_robin[b];
      else
        winner := 1 - round_robin[b];
      end;
      granted[winner] := true;
      round_robin[b] := (winner + 1) % PORTS;
      write_stage[b].valid := true;
      if offer_replay[winner] then
        write_stage[b].beat := replay[winner][offer_index[winner]].beat;
      else
        write_stage[b].beat := fifo[winner][offer_index[winner]].beat;
      end;
      write_stage[b].bank := b;
    end;
  end;

  -- I3 replay and FIFO update
  for p: port_t do
    if offered[p] then
      if offer_replay[p] then
        if granted[p] then
          clear_entry(replay[p][offer_index[p]]);
          if replay[p][1 - offer_index[p]].valid then
            replay_older[p] := 1 - offer_index[p];
          end;
        end;
      elsif granted[p] then
        fifo_remove(p, offer_index[p]);
        pops[p] := 1;
      elsif !replay[p][0].valid | !replay[p][1].valid then
        if replay[p][0].valid then free_entry := 1; else free_entry := 0; end;
        replay[p][free_entry] := fifo[p][offer_index[p]];
        replay_older[p] := 1 - free_entry;
        fifo_remove(p, offer_index[p]);
        pops[p] := 1;
      end;
    end;

    if !replay[p][0].valid | !replay[p][1].valid then
      undefine replay_older[p];
    end;

    if granted[p] | (!replay[p][0].valid & !replay[p][1].valid & fifo_count[p] = 0) then
      waiting[p] := 0;
    else
      assert waiting[p] < WAIT_LIMIT "port starved";
      waiting[p] := waiting[p] + 1;
    end;
  end;

  -- I2 decode, drop and FIFO write
  for p: port_t do
    if i2[p].valid then
      if i2[p].drop then
        pops[p] := pops[p] + 1;
      else
        assert fifo_count[p] < CREDITS "FIFO over capacity";
        fifo[p][fifo_count[p]].valid := true;
        fifo[p][fifo_count[p]].beat := i2[p].beat;
        fifo[p][fifo_count[p]].bank := bank_of(i2[p].beat);
        fifo_count[p] := fifo_count[p] + 1;
      end;
    end;

    -- new beat into I2 with its lookup result
    if p = 0 then send := send0; else send := send1; end;
    if send = 0 then
      clear_stage(i2[p]);
    else
      i2[p].valid := true;
      i2[p].beat := make_beat(send);
      i2[p].drop := i2[p].beat.stale;
      if !i2[p].beat.stale then
        status[i2[p].beat.slot][i2[p].beat.lane] := SENT;
      end;
    end;

    -- credit return, one pulse per cycle
    if credit_pulse[p] then
      sender_credits[p] := sender_credits[p] + 1;
    end;
    if send != 0 then
      sender_credits[p] := sender_credits[p] - 1;
    end;
    credit_pulse[p] := owed[p] > 0;
    if owed[p] > 0 then
      owed[p] := owed[p] - 1;
    end;
    assert owed[p] + pops[p] <= CREDITS "owed credits overflow";
    owed[p] := owed[p] + pops[p];
  end;

  -- drain reservation for the next cycle
  for b: bank_t do
    if reserve_next = b then
      reserve_count[b] := reserve_count[b] + 1;
    else
      reserve_count[b] := 0;
    end;
  end;
  reserved := reserve_next;

  -- drain of the last row and reload of a released slot
  if reload != SLOTS then
    state[reload] := ARMED;
    written[reload] := 0;
    release_seen[reload] := false;
    for l: lane_t do status[reload][l] := UNSENT; end;
  end;
end;

-- RESET
startstate "reset"
begin
  for p: port_t do
    sender_credits[p] := 0;
    credit_pulse[p] := false;
    owed[p] := CREDITS;
    clear_stage(i2[p]);
    for f: fifo_index_t do clear_entry(fifo[p][f]); end;
    fifo_count[p] := 0;
    for r: replay_index_t do clear_entry(replay[p][r]); end;
    undefine replay_older[p];
    waiting[p] := 0;
  end;
  for b: bank_t do
    round_robin[b] := 0;
    clear_entry(write_stage[b]);
    clear_entry(bank_input[b]);
    reserve_count[b] := 0;
  end;
  reserved := BANKS;
  for s: slot_t do
    state[s] := ARMED;
    written[s] := 0;
    release_seen[s] := false;
    undefine release_queue[s];
    for l: lane_t do status[s][l] := UNSENT; end;
  end;
  release_count := 0;
  release_valid := false;
  undefine release_slot;
end;

-- INPUTS PER CYCLE
ruleset send0: send_t; send1: send_t; reserve_next: reserve_t; reload: reload_t do
  rule "cycle"
    send_legal(0, send0) & send_legal(1, send1)
    & (send0 = 0 | send0 != send1 | send0 > SLOTS*BEATS)
    & (reserve_next = BANKS | reserve_count[reserve_next] < RESERVE_RUN)
    & (reload = SLOTS | (state[reload] = RELEASED & release_seen[reload]))
  ==>
  begin
    cycle(send0, send1, reserve_next, reload);
  end;
end;

-- PROPERTIES
invariant "credits conserved"
  forall p: port_t do
    sender_credits[p] + (credit_pulse[p] ? 1 : 0) + (i2[p].valid ? 1 : 0) + fifo_count[p] + owed[p] = CREDITS
  end;

invariant "every sent beat held exactly once"
  forall s: slot_t do forall l: lane_t do
    (status[s][l] = SENT) ? occurrences(s, l) = 1 : occurrences(s, l) = 0
  end end;
