-- SIZES
const
  PORTS: 2;
  CREDITS: 1;             -- credits per port
  LANES: 2;               -- beats per tile at most
  GENERATIONS: 3;

type
  port_t: 0..PORTS-1;
  credit_t: 0..CREDITS;
  queue_index_t: 0..CREDITS-1;
  lane_t: 0..LANES-1;
  count_t: 0..LANES;
  gen_t: 0..GENERATIONS-1;
  bit_t: 0..1;

  slot_state_t: enum { FREE, ARMED, RELEASED };
  bridge_state_t: enum { IDLE, WAIT };

  beat_t: record
    gen: gen_t;
    lane: lane_t;
    stale: boolean;       -- sent with the previous generation
  end;

  lane_data_t: record     -- what the SRAM holds for one lane
    valid: boolean;
    gen: gen_t;
    hash: bit_t;          -- hash mask at the write
  end;

  descriptor_t: record
    valid: boolean;       -- desc_valid held until desc_ready
    gen: gen_t;
    count: count_t;       -- 0 is refused
  end;

  read_t: record          -- drain read between scheduling and the SRAM read
    valid: boolean;
    gen: gen_t;
    count: count_t;
    hash: bit_t;          -- h(R) latched when the request is scheduled
    last: boolean;
  end;

  access_t: record        -- APB transfer seen by the master
    valid: boolean;
    write: boolean;
    data: bit_t;
  end;

  response_t: record      -- core read-data and error register, no reset
    failed: boolean;      -- PSLVERR
    data: bit_t;
  end;

-- STATE
var
  -- resets
  rst_n_low: boolean;
  core_reset: boolean;          -- synchronized core reset in clk
  core_reset_pclk: boolean;     -- synchronized core reset in pclk
  presetn_low: boolean;
  resets_enabled: boolean;      -- cleared once for the progress check

  -- senders and ingress
  sender_reset: array[port_t] of boolean;
  sender_credits: array[port_t] of credit_t;
  credits_in_flight: array[port_t] of credit_t;
  queue: array[port_t] of array[queue_index_t] of beat_t;   -- I0 to the FIFO
  queue_count: array[port_t] of credit_t;
  owed: array[port_t] of credit_t;
  credit_start: boolean;
  unsent: array[lane_t] of boolean;
  tile_gen: gen_t;

  -- descriptor loader
  descriptor: descriptor_t;
  loader_gen: gen_t;

  -- slot table and store
  slot_state: slot_state_t;
  slot_gen: gen_t;
  slot_count: count_t;
  slot_written: count_t;
  lanes: array[lane_t] of lane_data_t;
  hash_mask: bit_t;

  -- release and drain
  release_pending: boolean;
  compute_holds: boolean;       -- release seen, last row not yet requested
  drain_read: read_t;
  tile_open: boolean;           -- armed tile not yet drained

  -- APB bridge and core side
  access: access_t;
  bridge_state: bridge_state_t;
  bridge_write: boolean;        -- held while the request crosses
  bridge_data: bit_t;
  request_toggle: boolean;
  acknowledge_sync: boolean;
  request_sync: boolean;
  request_seen: boolean;
  acknowledge_toggle: boolean;
  response: response_t;
  performed: boolean;           -- held request already carried out

-- HELPERS
procedure clear_lane(var l: lane_data_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure free_slot();
begin
  slot_state := FREE;
  undefine slot_gen;
  undefine slot_count;
  undefine slot_written;
end;

procedure clear_queue(p: port_t);
begin
  for k: queue_index_t do undefine queue[p][k]; end;
  queue_count[p] := 0;
end;

procedure core_reset_assert();
begin
  rst_n_low := true;
  core_reset := true;
  core_reset_pclk := true;

  -- core state
  free_slot();
  for l: lane_t do clear_lane(lanes[l]); end;
  hash_mask := 0;
  release_pending := false;
  clear_read(drain_read);
  credit_start := false;
  request_sync := false;
  request_seen := false;
  acknowledge_toggle := false;

  -- bridge parts on the synchronized core reset
  request_toggle := false;
  acknowledge_sync := false;

  -- senders take rst_n as their credit reset and forget their returns
  for p: port_t do
    clear_queue(p);
    owed[p] := CREDITS;
    sender_reset[p] := true;
    sender_credits[p] := 0;
    credits_in_flight[p] := 0;
  end;
  for l: lane_t do unsent[l] := false; end;
  undefine tile_gen;

  -- the compute tile drops its drain state
  compute_holds := false;
  tile_open := false;
end;

procedure bridge_complete();
begin
  undefine access;
  access.valid := false;
  bridge_state := IDLE;
  if request_toggle = acknowledge_sync then
    undefine bridge_write;
    undefine bridge_data;
  end;
end;

-- RESETS
rule "rst_n asserted"
  resets_enabled & !rst_n_low
==>
begin
  core_reset_assert();
end;

rule "rst_n released"
  rst_n_low
==>
begin
  rst_n_low := false;
end;

rule "core reset synchronizer releases in clk"
  !rst_n_low & core_reset
==>
begin
  core_reset := false;
end;

-- The core reset lasts long enough for the bridge to end its access first.
rule "core reset synchronizer releases in pclk"
  !rst_n_low & core_reset_pclk & bridge_state = IDLE
==>
begin
  core_reset_pclk := false;
end;

ruleset p: port_t do
  rule "sender leaves its credit reset"
    !rst_n_low & sender_reset[p]
  ==>
  begin
    sender_reset[p] := false;
  end;
end;

-- Senders are out of reset 12 cycles after rst_n rises and credits start at 16.
rule "first credits allowed"
  !core_reset & !credit_start & forall p: port_t do !sender_reset[p] end
==>
begin
  credit_start := true;
end;

rule "presetn asserted"
  resets_enabled & !presetn_low
==>
begin
  presetn_low := true;
  bridge_state := IDLE;
  undefine access;
  access.valid := false;
end;

rule "presetn released"
  presetn_low
==>
begin
  presetn_low := false;
end;

rule "no further resets"
  resets_enabled & !rst_n_low & !presetn_low
==>
begin
  resets_enabled := false;
end;

-- DESCRIPTORS
ruleset count: count_t do
  rule "loader presents a descriptor"
    !descriptor.valid
  ==>
  begin
    descriptor.valid := true;
    descriptor.count := count;
    descriptor.gen := (loader_gen + 1) % GENERATIONS;
  end;
end;

rule "descriptor refused"
  !core_reset & descriptor.valid & descriptor.count = 0
==>
begin
  undefine descriptor;
  descriptor.valid := false;
end;

rule "descriptor written"
  !core_reset & descriptor.valid & descriptor.count != 0 & slot_state = FREE
==>
begin
  slot_state := ARMED;
  slot_gen := descriptor.gen;
  slot_count := descriptor.count;
  slot_written := 0;
  loader_gen := descriptor.gen;
  tile_gen := descriptor.gen;
  for l: lane_t do unsent[l] := l < descriptor.count; end;
  tile_open := true;
  undefine descriptor;
  descriptor.valid := false;
end;

-- BEATS
ruleset p: port_t; l: lane_t do
  rule "sender returns a beat"
    !rst_n_low & !sender_reset[p] & sender_credits[p] > 0 & unsent[l]
  ==>
  begin
    assert queue_count[p] < CREDITS "beat with the FIFO full";
    queue[p][queue_count[p]].gen := tile_gen;
    queue[p][queue_count[p]].lane := l;
    queue[p][queue_count[p]].stale := false;
    queue_count[p] := queue_count[p] + 1;
    sender_credits[p] := sender_credits[p] - 1;
    unsent[l] := false;
  end;
end;

ruleset p: port_t do
  rule "sender returns a stale beat"
    !rst_n_low & !sender_reset[p] & sender_credits[p] > 0 & !isundefined(tile_gen)
  ==>
  begin
    assert queue_count[p] < CREDITS "beat with the FIFO full";
    queue[p][queue_count[p]].gen := (tile_gen + GENERATIONS - 1) % GENERATIONS;
    queue[p][queue_count[p]].lane := 0;
    queue[p][queue_count[p]].stale := true;
    queue_count[p] := queue_count[p] + 1;
    sender_credits[p] := sender_credits[p] - 1;
  end;

  -- The SRAM write is held off while a drain read is in flight, because the write path
  -- from the pins is longer than the read path from the scheduled request.
  rule "beat looked up and written or dropped"
    !core_reset & queue_count[p] > 0 & !drain_read.valid
  ==>
  var beat: beat_t;
  begin
    beat := queue[p][0];
    for k: queue_index_t do
      if k + 1 < queue_count[p] then queue[p][k] := queue[p][k + 1]; end;
    end;
    queue_count[p] := queue_count[p] - 1;
    undefine queue[p][queue_count[p]];
    assert owed[p] < CREDITS "credit owed beyond capacity";
    owed[p] := owed[p] + 1;

    if slot_state = ARMED & slot_gen = beat.gen & beat.lane < slot_count then
      assert !beat.stale "stale beat written";
      assert !lanes[beat.lane].valid "lane written twice";
      lanes[beat.lane].valid := true;
      lanes[beat.lane].gen := beat.gen;
      lanes[beat.lane].hash := hash_mask;
      slot_written := slot_written + 1;
      if slot_written = slot_count then
        slot_state := RELEASED;
        release_pending := true;
      end;
    else
      assert beat.stale "beat of the armed tile dropped";
    end;
  end;

  rule "credit pulse"
    !core_reset & credit_start & owed[p] > 0
  ==>
  begin
    owed[p] := owed[p] - 1;
    credits_in_flight[p] := credits_in_flight[p] + 1;
  end;

  rule "sender counts a credit"
    !sender_reset[p] & credits_in_flight[p] > 0
  ==>
  begin
    assert sender_credits[p] < CREDITS "credit beyond the sender's capacity";
    credits_in_flight[p] := credits_in_flight[p] - 1;
    sender_credits[p] := sender_credits[p] + 1;
  end;
end;

-- Stale beats of a generation that has come round again are ruled out by timing.
assume "no stale beat matches the slot"
  forall p: port_t do forall k: queue_index_t do
    k < queue_count[p] ->
      (queue[p][k].stale -> (slot_state = FREE | queue[p][k].gen != slot_gen))
  end end;

-- RELEASE AND DRAIN
rule "compute tile sees the release"
  !core_reset & release_pending
==>
begin
  assert !compute_holds "release while a tile is held";
  release_pending := false;
  compute_holds := true;
end;

ruleset last: boolean do
  rule "drain request scheduled"
    !core_reset & compute_holds & !drain_read.valid
  ==>
  begin
    assert slot_state = RELEASED "drain of a slot that is not released";
    drain_read.valid := true;
    drain_read.gen := slot_gen;
    drain_read.count := slot_count;
    drain_read.hash := hash_mask;
    drain_read.last := last;
    if last then
      compute_holds := false;
      free_slot();
    end;
  end;
end;

rule "row read and returned"
  !core_reset & drain_read.valid
==>
begin
  for l: lane_t do
    if l < drain_read.count then
      assert lanes[l].valid "row lane not written by this tile";
      assert lanes[l].gen = drain_read.gen "row lane of another tile";
      assert lanes[l].hash = drain_read.hash "row lane under another hash";
    end;
  end;
  if drain_read.last then
    for l: lane_t do clear_lane(lanes[l]); end;
    tile_open := false;
  end;
  clear_read(drain_read);
end;

-- APB MASTER AND BRIDGE
ruleset write: boolean; data: bit_t do
  rule "APB access starts"
    !presetn_low & !access.valid
  ==>
  begin
    access.valid := true;
    access.write := write;
    access.data := data;
  end;
end;

rule "bridge sends the request"
  !presetn_low & !core_reset_pclk & access.valid & bridge_state = IDLE
  & request_toggle = acknowledge_sync
==>
begin
  bridge_state := WAIT;
  undefine response;
  bridge_write := access.write;
  bridge_data := access.data;
  request_toggle := !request_toggle;
  performed := false;
end;

rule "bridge ends the access in core reset"
  !presetn_low & core_reset_pclk & access.valid
==>
begin
  bridge_complete();
end;

rule "bridge sees the acknowledge"
  !presetn_low & !core_reset_pclk & bridge_state = WAIT & request_toggle = acknowledge_sync
==>
begin
  assert access.valid "bridge waits for an access that is gone";
  assert performed "acknowledge without the access";
  assert access.write = bridge_write & access.data = bridge_data "response of another access";
  if !access.write then
    assert !response.failed "read ended with an error";
  end;
  bridge_complete();
  undefine response;
end;

rule "request toggle crosses to clk"
  !core_reset & request_sync != request_toggle
==>
begin
  request_sync := request_toggle;
end;

rule "acknowledge toggle crosses to pclk"
  !core_reset_pclk & acknowledge_sync != acknowledge_toggle
==>
begin
  acknowledge_sync := acknowledge_toggle;
end;

rule "core carries out the request"
  !core_reset & request_sync != request_seen
==>
begin
  assert !performed "request carried out twice";
  if bridge_write then
    response.failed := slot_state != FREE;
    if slot_state = FREE then
      hash_mask := bridge_data;
    end;
    undefine response.data;
  else
    response.failed := false;
    response.data := hash_mask;
  end;
  performed := true;
  request_seen := request_sync;
  acknowledge_toggle := !acknowledge_toggle;
end;

-- RESET STATE
startstate "power on"
begin
  resets_enabled := true;
  presetn_low := false;
  bridge_state := IDLE;
  undefine access;
  access.valid := false;
  undefine bridge_write;
  undefine bridge_data;
  undefine response;
  performed := false;
  undefine descriptor;
  descriptor.valid := false;
  loader_gen := 0;
  core_reset_assert();
end;

-- PROPERTIES
invariant "credits conserved"
  forall p: port_t do
    sender_credits[p] + credits_in_flight[p] + queue_count[p] + owed[p] = CREDITS
  end;

invariant "release only for a fully written slot"
  slot_state = RELEASED ->
    forall l: lane_t do l < slot_count -> lanes[l].valid end;

invariant "no row drained before release"
  drain_read.valid -> (drain_read.last | slot_state = RELEASED);

invariant "hash mask changes only with the slot free"
  (slot_state != FREE & !drain_read.valid) ->
    forall l: lane_t do lanes[l].valid -> lanes[l].hash = hash_mask end;

liveness "every armed tile is drained and every access ends"
  resets_enabled | (!tile_open & !access.valid & !descriptor.valid);
