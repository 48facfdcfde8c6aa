-- SIZES
const
  PORTS: 2;
  BANKS: 2;
  SLOTS: 2;
  BEATS: 3;               -- most beats per tile
  CREDITS: 3;             -- credits and FIFO depth of port 0, port 1 has one
  RESERVE_RUN: 3;         -- longest run of reserved cycles on one bank
  WAIT_LIMIT: 7;          -- cycles a port may hold queued beats without a grant

-- Three credits and reservation runs of three cycles are the least at which a FIFO beat can lose
-- behind a full replay queue. Both replay entries must wait on one reserved bank while a third beat
-- of the port is already in the FIFO.

-- Slot 0 holds a tile of three beats and slot 1 one of two, so bank 0 takes three beats. A grant of
-- FIFO 1 needs three beats of one port on one bank, two in the replay queue and one in FIFO 0.
-- Port 1 only contests banks, so it gets one credit and no stale beats to keep the states down.

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..BEATS-1;
  credit_t: 0..CREDITS;
  fifo_index_t: 0..CREDITS-1;
  replay_index_t: 0..1;   -- entry 0 is the older
  count_t: 0..BEATS;
  reserve_t: 0..BANKS;    -- BANKS means no bank reserved
  send_t: 0..SLOTS*BEATS+1;  -- 0 none, then one choice per beat, then a stale beat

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
  candidate_t: enum { NO_OFFER, REPLAY_OLDER, REPLAY_YOUNGER, FIFO_FIRST, FIFO_SECOND };

-- STATE
var
  sender_credits: array[port_t] of credit_t;
  credit_pulse: array[port_t] of boolean;
  owed: array[port_t] of credit_t;

  i2: array[port_t] of stage_t;
  fifo: array[port_t] of array[fifo_index_t] of entry_t;
  fifo_count: array[port_t] of credit_t;
  replay: array[port_t] of array[replay_index_t] of entry_t;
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
function credits_of(p: port_t): credit_t;
begin
  return (p = 0) ? CREDITS : 1;
end;

function beats_of(slot: slot_t): count_t;
begin
  return (slot = 0) ? BEATS : BEATS - 1;
end;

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
    return (choice - 1) % BEATS < beats_of(slot) & state[slot] = ARMED & status[slot][(choice - 1) % BEATS] = UNSENT;
  end;
  return p = 0;           -- stale beats on port 0 only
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

-- FIFO entry 0 leaves and the entries behind it move up
procedure fifo_pop(p: port_t);
begin
  for k: fifo_index_t do
    if k + 1 < fifo_count[p] then
      fifo[p][k] := fifo[p][k + 1];
    end;
  end;
  fifo_count[p] := fifo_count[p] - 1;
  clear_entry(fifo[p][fifo_count[p]]);
end;

function ready(e: entry_t): boolean;
begin
  return e.valid & reserved != e.bank;
end;

-- ONE CLOCK CYCLE
procedure cycle(send0: send_t; send1: send_t; reserve_next: reserve_t);
var
  pick: array[port_t] of candidate_t;
  offer: array[port_t] of entry_t;
  granted: array[port_t] of boolean;
  requests: array[port_t] of boolean;
  pops: array[port_t] of 0..3;
  completed: array[slot_t] of boolean;
  head: slot_t;
  replay_free: boolean;
  send: send_t;
  beat: beat_t;
  winner: port_t;
  total: 0..CREDITS+3;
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
      if written[beat.slot] = beats_of(beat.slot) then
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
      assert l >= beats_of(head) | status[head][l] = WRITTEN "release before the last write";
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
    granted[p] := false;
    pops[p] := 0;
    undefine offer[p];
    if ready(replay[p][0]) then
      pick[p] := REPLAY_OLDER;
      offer[p] := replay[p][0];
    elsif ready(replay[p][1]) then
      pick[p] := REPLAY_YOUNGER;
      offer[p] := replay[p][1];
    elsif fifo_count[p] >= 1 & ready(fifo[p][0]) then
      pick[p] := FIFO_FIRST;
      offer[p] := fifo[p][0];
    elsif fifo_count[p] >= 2 & !replay[p][1].valid & ready(fifo[p][1]) then
      pick[p] := FIFO_SECOND;
      offer[p] := fifo[p][1];
    else
      pick[p] := NO_OFFER;
    end;
  end;

  -- I3 round robin per bank
  for b: bank_t do
    for p: port_t do
      requests[p] := pick[p] != NO_OFFER;
      if requests[p] then requests[p] := offer[p].bank = b; end;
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
      write_stage[b] := offer[winner];
    end;
  end;

  -- I3 replay and FIFO update
  for p: port_t do
    replay_free := !replay[p][1].valid;

    if granted[p] & pick[p] = REPLAY_OLDER then
      replay[p][0] := replay[p][1];
      clear_entry(replay[p][1]);
    end;
    if granted[p] & pick[p] = REPLAY_YOUNGER then
      clear_entry(replay[p][1]);
    end;

    -- FIFO 0 moves whenever it is not granted and an entry was free at the start of the cycle
    if granted[p] & pick[p] = FIFO_FIRST then
      fifo_pop(p);
      pops[p] := 1;
    elsif fifo_count[p] >= 1 & replay_free then
      if replay[p][0].valid then
        replay[p][1] := fifo[p][0];
      else
        replay[p][0] := fifo[p][0];
      end;
      fifo_pop(p);
      pops[p] := 1;
      if granted[p] & pick[p] = FIFO_SECOND then
        fifo_pop(p);
        pops[p] := 2;
      end;
    else
      assert pick[p] != FIFO_SECOND "FIFO 1 offered with the replay queue full";
    end;

    if granted[p] | (!replay[p][0].valid & fifo_count[p] = 0) then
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
        assert fifo_count[p] < credits_of(p) "FIFO over capacity";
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

    -- sender takes the pulse registered last cycle
    if credit_pulse[p] then
      sender_credits[p] := sender_credits[p] + 1;
    end;
    if send != 0 then
      sender_credits[p] := sender_credits[p] - 1;
    end;

    -- owed count, one pulse per cycle including this cycle's pops and drop
    total := owed[p] + pops[p];
    assert total <= credits_of(p) "owed credits overflow";
    credit_pulse[p] := total > 0;
    if total > 0 then
      total := total - 1;
    end;
    owed[p] := total;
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
end;

-- RESET
startstate "reset"
begin
  for p: port_t do
    sender_credits[p] := 0;
    credit_pulse[p] := false;
    owed[p] := credits_of(p);
    clear_stage(i2[p]);
    for f: fifo_index_t do clear_entry(fifo[p][f]); end;
    fifo_count[p] := 0;
    for r: replay_index_t do clear_entry(replay[p][r]); end;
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
ruleset send0: send_t; send1: send_t; reserve_next: reserve_t do
  rule "cycle"
    send_legal(0, send0) & send_legal(1, send1)
    & (send0 = 0 | send0 != send1 | send0 > SLOTS*BEATS)
    & (reserve_next = BANKS | reserve_count[reserve_next] < RESERVE_RUN)
  ==>
  begin
    cycle(send0, send1, reserve_next);
  end;
end;

-- A reload between two cycles stands for the drain's last row and the descriptor at the end of the
-- earlier cycle. As a rule of its own it keeps the cycle rule's input set small.
ruleset slot: slot_t do
  rule "reload"
    state[slot] = RELEASED & release_seen[slot]
  ==>
  begin
    state[slot] := ARMED;
    written[slot] := 0;
    release_seen[slot] := false;
    for l: lane_t do status[slot][l] := UNSENT; end;
  end;
end;

-- PROPERTIES
invariant "credits conserved"
  forall p: port_t do
    sender_credits[p] + (credit_pulse[p] ? 1 : 0) + (i2[p].valid ? 1 : 0) + fifo_count[p] + owed[p] = credits_of(p)
  end;

invariant "replay entries in age order"
  forall p: port_t do
    replay[p][1].valid -> replay[p][0].valid
  end;

invariant "every sent beat held exactly once"
  forall s: slot_t do forall l: lane_t do
    (status[s][l] = SENT) ? occurrences(s, l) = 1 : occurrences(s, l) = 0
  end end;
