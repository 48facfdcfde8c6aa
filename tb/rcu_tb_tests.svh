  function automatic int unsigned test_seed(string name);
    int unsigned value;
    value = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++)
      value = (value ^ name[i]) * 32'h0100_0193;
    return value;
  endfunction

  task automatic wait_cycle_index(int index);
    while (cycle < index)
      @(negedge clk);
  endtask

  task automatic push_special(int port, int slot, int beat, int kind);
    queued_beat_t entry;
    entry.tag = make_tag(model.generation[slot], slot, beat);
    entry.data = beat_value(model.generation[slot], slot, beat);
    entry.kind = kind;
    send_queue[port].push_back(entry);
  endtask

  task automatic push_gap(int port);
    queued_beat_t entry;
    entry.tag = '0;
    entry.data = '0;
    entry.kind = KIND_GAP;
    send_queue[port].push_back(entry);
  endtask

  // One beat queued twice with the same data, as a sender that repeats a return would. The
  // repeat goes after lag idle cycles of its port.
  task automatic push_repeated(int first_port, int second_port, int slot, int beat, int lag = 0,
                               output logic [127:0] value);
    queued_beat_t entry;
    entry.tag = make_tag(model.generation[slot], slot, beat);
    entry.data = beat_value(model.generation[slot], slot, beat);
    entry.kind = KIND_WRITE;
    send_queue[first_port].push_back(entry);
    repeat (lag)
      push_gap(second_port);
    send_queue[second_port].push_back(entry);
    unsent[slot] += 2;
    value = entry.data;
  endtask

  // Beats of an armed tile that fall in the given bank.
  function automatic int_queue_t bank_beats(int slot, int bank);
    int_queue_t beats;
    for (int k = 0; k < model.count[slot]; k++)
      if (beat_bank(model.base[slot] + k / 8, k % 8, model.hash_mask) == bank)
        beats.push_back(k);
    return beats;
  endfunction

  task automatic check_figure_window(string name);
    $display("FIGURE intake_beats_per_cycle %0.3f", real'(window_beats) / real'(window_end - window_start));
    $display("FIGURE drain_beats_per_cycle %0.3f", 8.0 * real'(window_rows) / real'(window_end - window_start));
  endtask

  // RELEASE BATCHES
  // One-row tiles get their last beat in planned cycles: sizes[b] slots complete together, then
  // gaps[b] idle cycles follow. Each batch writes distinct banks, so it completes in one cycle and
  // the releases must leave batch by batch, in ascending slot order within a batch.
  task automatic prepare_batches(int slots [$], int sizes [$]);
    int index;
    index = 0;
    foreach (sizes[b])
      for (int position = 0; position < sizes[b]; position++) begin
        load(slots[index], model.generation[slots[index]] + 1, 200 + 2 * slots[index], 8, TRAFFIC_NONE);
        index++;
      end
    wait_loaded();
    index = 0;
    foreach (sizes[b])
      for (int position = 0; position < sizes[b]; position++) begin
        for (int lane = 0; lane < 8; lane++)
          if (lane != position)
            push_beat(random_below(PORTS), slots[index], lane, KIND_WRITE);
        index++;
      end
    wait_until_idle();
  endtask

  task automatic send_batches(int slots [$], int sizes [$], int gaps [$]);
    int batch [$];
    int index;
    index = 0;
    release_order.delete();
    foreach (sizes[b]) begin
      batch.delete();
      for (int position = 0; position < sizes[b]; position++)
        batch.push_back(slots[index + position]);
      batch.sort();
      release_order = {release_order, batch};
      for (int position = 0; position < sizes[b]; position++) begin
        push_beat((position + b) % PORTS, slots[index], position, KIND_WRITE);
        index++;
      end
      core_wait(1 + gaps[b]);
    end
  endtask

  task automatic release_batches(int slots [$], int sizes [$], int gaps [$]);
    bit drain_was;
    drain_was = auto_drain;
    auto_drain = 0;
    prepare_batches(slots, sizes);
    send_batches(slots, sizes, gaps);
    wait_until_idle();
    if (release_order.size() != 0)
      report_error($sformatf("%0d releases missing from the ordered set", release_order.size()));
    release_order.delete();
    foreach (slots[i])
      schedule_drain(slots[i]);
    wait_until_idle();
    auto_drain = drain_was;
  endtask

  // Every slot completes, in batches of random sizes and gaps. A gap of 12 lets the queue run
  // empty before the next batch.
  task automatic random_batches();
    int slots [$];
    int sizes [$];
    int gaps [$];
    int left;
    for (int s = 0; s < SLOTS; s++)
      slots.push_back(s);
    slots = shuffled(slots);
    left = SLOTS;
    while (left > 0) begin
      sizes.push_back(random_range(1, left < 4 ? left : 4));
      left -= sizes[$];
      gaps.push_back(chance(15) ? 12 : random_range(0, 2));
    end
    release_batches(slots, sizes, gaps);
  endtask

  // WORKLOAD
  // Every slot is armed at the start and reloaded as soon as its last row is requested, so the
  // senders always hold beats and run at the credit limit. The drain takes rows as soon as a tile is
  // released, which keeps its average rate equal to the intake. Both rates are counted over 3000
  // cycles that start 1000 cycles after reset, once the first reloads are in flight, and end before
  // reloading stops and the block runs dry.
  task automatic test_workload();
    wait_core_up();
    auto_drain = 1;
    drain_shuffle = 1;
    auto_reload = 1;
    for (int s = 0; s < SLOTS; s++)
      load(s, 1, 16 * s, TILE_BEATS);
    window_start = cycle + 1000;
    window_end = window_start + 3000;
    wait_cycle_index(window_end);
    auto_reload = 0;
    check_figure_window("workload");
  endtask

  // STRIDED TRAFFIC AND RELEASE ORDER
  task automatic test_strided();
    int final_slots [7] = '{7, 3, 5, 1, 9, 4, 2};
    int deep_slots [$];
    int deep_gaps [$];
    int count;
    wait_core_up();
    for (int s = 0; s < SLOTS; s++)
      deep_slots.push_back(s);
    auto_drain = 1;
    drain_shuffle = 0;
    load(0, 3, 0, 128, TRAFFIC_STRIDED);
    load(1, 3, 16, 64, TRAFFIC_STRIDED);
    load(2, 3, 32, 37, TRAFFIC_STRIDED, 8'h07);
    load(3, 3, 48, 1, TRAFFIC_STRIDED);
    load(4, 3, 64, 8, TRAFFIC_STRIDED, 8'h80);
    load(5, 3, 80, 127, TRAFFIC_STRIDED, 8'h55);
    load(6, 3, 96, 120, TRAFFIC_STRIDED);
    load(7, 3, 112, 128, TRAFFIC_STRIDED, 8'hF0);
    wait_until_idle();
    for (int s = 0; s < 8; s++)
      check_slot_registers(s);

    drain_shuffle = 1;
    set_hash_mask(10'h2B6);
    for (int s = 8; s < 20; s++)
      begin
        count = random_range(60, 128);
        load(s, 5, 16 * s + random_below(17 - tile_rows(count)), count, TRAFFIC_STRIDED, 8'(random_range(1, 255)));
      end
    wait_until_idle();

    // Seven one-row tiles get their last beat in three cycles, with no bank shared. Slots that
    // complete together leave in ascending order.
    set_hash_mask(10'h000);
    drain_shuffle = 0;
    for (int i = 0; i < 7; i++)
      load(final_slots[i], 6, 200 + 2 * i, 8, TRAFFIC_NONE);
    wait_loaded();
    for (int i = 0; i < 7; i++)
      for (int lane = 0; lane < 8; lane++)
        if (lane != i)
          push_beat(random_below(PORTS), final_slots[i], lane, KIND_WRITE);
    wait_until_idle();
    release_order = '{1, 3, 5, 7, 4, 9, 2};
    for (int i = 0; i < 4; i++)
      push_beat(i, final_slots[i], i, KIND_WRITE);
    core_wait(1);
    for (int i = 4; i < 6; i++)
      push_beat(i, final_slots[i], i, KIND_WRITE);
    core_wait(1);
    push_beat(6, final_slots[6], 6, KIND_WRITE);
    wait_until_idle();
    if (release_order.size() != 0)
      report_error($sformatf("%0d releases missing from the ordered set", release_order.size()));

    // All 32 slots in two full batches and then one per cycle, so that more than 16 batches wait.
    deep_slots = shuffled(deep_slots);
    for (int i = 0; i < 18; i++)
      deep_gaps.push_back(0);
    release_batches(deep_slots, '{8, 8, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1}, deep_gaps);
    for (int pass = 0; pass < 3; pass++)
      random_batches();
  endtask

  task automatic push_contested_beats(ref int group_beats [$], ref int odd_beats [$]);
    int beat;
    for (int i = 0; i < 2; i++)
      push_beat(0, 25, group_beats.pop_front(), KIND_WRITE);
    push_gap(1);
    push_gap(1);
    for (int i = 0; i < 4; i++) begin
      beat = odd_beats.pop_front();
      push_beat(0, 25, beat, KIND_WRITE);
      push_beat(1, 26, beat, KIND_WRITE);
    end
    for (int i = 0; i < 4; i++)
      push_beat(0, 25, group_beats.pop_front(), KIND_WRITE);
  endtask

  // BANK CONFLICTS, DRAIN RESERVATIONS AND HASH MASKS
  task automatic test_conflicts();
    int group_beats [$];
    int odd_beats [$];
    int beat;
    int slot;
    int generation;
    logic [9:0] masks [4] = '{10'h3FF, 10'h155, 10'h2A5, 10'h0F0};
    logic [9:0] old_mask;
    logic [9:0] new_mask;
    apb_result_t result;
    realtime request_time;
    wait_core_up();

    // Two ports and then eight ports write one bank in one cycle, with the drain idle.
    auto_drain = 1;
    for (int s = 0; s < 8; s++)
      load(s, 1, 2 * s, 8, TRAFFIC_NONE);
    wait_loaded();
    wait_until_idle();
    predict_replays = 1;
    clear_counters();
    push_beat(0, 0, 0, KIND_WRITE);
    push_beat(1, 1, 0, KIND_WRITE);
    model.replays += 1;
    wait_until_idle();
    apb_check(REG_REPLAYS);
    for (int p = 0; p < PORTS; p++)
      push_beat(p, p, 1, KIND_WRITE);
    model.replays += 28;
    wait_until_idle();
    apb_check(REG_REPLAYS);

    // The same eight-port round 64 times over, each on one bank, so that REPLAYS carries into
    // its upper bytes. Rounds are 10 cycles apart and never overlap.
    for (int p = 0; p < PORTS; p++)
      load(16 + p, 1, 160 + 16 * p, 128, TRAFFIC_NONE);
    wait_loaded();
    for (int round = 0; round < 64; round++) begin
      for (int p = 0; p < PORTS; p++)
        push_beat(p, 16 + p, round, KIND_WRITE);
      model.replays += 28;
      core_wait(10);
      if (round % 16 == 15) begin
        wait_until_idle();
        apb_check(REG_REPLAYS);
      end
    end
    predict_replays = 0;
    for (int p = 0; p < PORTS; p++)
      for (int k = 64; k < 128; k++)
        push_beat(random_below(PORTS), 16 + p, k, KIND_WRITE);
    wait_until_idle();
    model.replays_known = 0;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 8; k++)
        if (!model.beat_present[s][k])
          push_beat(random_below(PORTS), s, k, KIND_WRITE);
    wait_until_idle();

    // Three beats of one port meet a bank group that the drain holds in three successive cycles,
    // at every alignment of the beats against the reservations.
    auto_drain = 0;
    load(8, 2, 100, 128);
    wait_state(8, RELEASED);
    load(9, 2, 140, 128, TRAFFIC_NONE);
    wait_loaded();
    for (int k = 0; k < 128; k++)
      if (k[3] == 1'b0)
        group_beats.push_back(k);
      else
        odd_beats.push_back(k);
    for (int offset = -6; offset <= 4; offset++) begin
      if (offset < 0) begin
        for (int i = 0; i < 3; i++)
          push_beat(0, 9, group_beats.pop_front(), KIND_WRITE);
        push_beat(0, 9, odd_beats.pop_front(), KIND_WRITE);
        core_wait(-offset);
      end
      for (int r = 0; r < 3; r++)
        drain_now(8, 2 * random_below(8), 0);
      if (offset >= 0) begin
        core_wait(offset);
        for (int i = 0; i < 3; i++)
          push_beat(0, 9, group_beats.pop_front(), KIND_WRITE);
        push_beat(0, 9, odd_beats.pop_front(), KIND_WRITE);
      end
      wait_until_idle();
    end
    while (group_beats.size() != 0)
      push_beat(random_below(PORTS), 9, group_beats.pop_front(), KIND_WRITE);
    while (odd_beats.size() != 0)
      push_beat(random_below(PORTS), 9, odd_beats.pop_front(), KIND_WRITE);
    wait_state(9, RELEASED);
    schedule_drain(8);
    schedule_drain(9);
    wait_until_idle();

    // The drain holds one bank group for eight cycles. Port 0 sends two beats for that group,
    // which fill its replay queue, then four for the other group, which port 1 contests bank by
    // bank, then four more for the held group. Losers stay in the FIFO behind the full queue.
    load(24, 1, 400, 128);
    wait_state(24, RELEASED);
    load(25, 1, 420, 128, TRAFFIC_NONE);
    load(26, 1, 440, 128, TRAFFIC_NONE);
    wait_loaded();
    group_beats.delete();
    odd_beats.delete();
    for (int k = 0; k < 128; k++)
      if (k[3] == 1'b0)
        group_beats.push_back(k);
      else
        odd_beats.push_back(k);
    for (int offset = -2; offset <= 2; offset++) begin
      if (offset < 0) begin
        push_contested_beats(group_beats, odd_beats);
        core_wait(-offset);
      end
      for (int r = 0; r < 8; r++)
        drain_now(24, 2 * random_below(8), 0);
      if (offset >= 0) begin
        core_wait(offset);
        push_contested_beats(group_beats, odd_beats);
      end
      wait_until_idle();
    end
    for (int k = 0; k < 128; k++) begin
      if (!model.beat_present[25][k])
        push_beat(random_below(PORTS), 25, k, KIND_WRITE);
      if (!model.beat_present[26][k])
        push_beat(random_below(PORTS), 26, k, KIND_WRITE);
    end
    wait_state(25, RELEASED);
    wait_state(26, RELEASED);
    for (int s = 24; s < 27; s++)
      schedule_drain(s);
    wait_until_idle();

    // Gathered traffic under several masks, and the strobes of HASH_MASK.
    auto_drain = 1;
    drain_shuffle = 1;
    foreach (masks[m]) begin
      set_hash_mask(masks[m]);
      for (int s = 0; s < 6; s++)
        load(10 + s, m + 1, 32 * s + 16 * m, random_range(100, 128));
      wait_until_idle();
    end
    apb_write_simple(REG_HASH_MASK, 32'hFFFF_FF55, 4'b0001);
    apb_check(REG_HASH_MASK);
    apb_write_simple(REG_HASH_MASK, 32'hFFFF_FEFF, 4'b0010);
    apb_check(REG_HASH_MASK);
    apb_write_simple(REG_HASH_MASK, 32'hFFFF_FFFF, 4'b1100);
    apb_check(REG_HASH_MASK);

    // A write while one slot is armed is refused.
    load(3, 4, 300, 16, TRAFFIC_NONE);
    wait_loaded();
    apb_write_simple(REG_HASH_MASK, 32'h0000_0123);
    apb_check(REG_HASH_MASK);
    apb_check(REG_ERR_STATUS);
    for (int k = 0; k < 16; k++)
      push_beat(random_below(PORTS), 3, k, KIND_WRITE);
    wait_until_idle();
    clear_errors();

    // A mask write lands in each cycle around the last drain request of the only busy slot. The
    // row in flight must keep the hash of its request, whichever way the write goes.
    set_hash_mask(10'h3FF);
    auto_drain = 0;
    generation = 0;
    for (int step = 0; step < 28; step++) begin
      slot = 20 + step % 4;
      generation = model.generation[slot] + 1;
      load(slot, generation, 340, 16);
      wait_state(slot, RELEASED);
      drain_now(slot, 0, 0);
      wait_until_idle();
      old_mask = model.hash_mask;
      new_mask = old_mask == 10'h3FF ? 10'h000 : 10'h3FF;
      @(posedge pclk);
      fork
        apb_transfer(1, REG_HASH_MASK, {22'd0, new_mask}, 4'hF, result);
        begin
          #(step * clk_period);
          @(negedge clk);
          drain_now(slot, 1, 1);
          @(negedge clk);
          request_time = last_drain_time;
        end
      join
      if (result.slverr) begin
        if (result.setup_time > request_time + 2.0 * clk_period)
          report_error($sformatf("mask write sampled %0.2f ns after the last drain request was refused",
                                 result.setup_time - request_time));
        model.flag(ERR_HASH_BUSY, result.first_edge + CAPTURE_HASH, result.last_edge - 1 + CAPTURE_HASH);
      end
      else begin
        if (result.done_time < request_time)
          report_error("mask write completed before the slot was freed");
        model.hash_mask = new_mask;
      end
      wait_until_idle();
    end
    clear_errors();
    set_hash_mask(10'h000);
    duplicate_replays();
  endtask

  // DUPLICATES IN THE REPLAY QUEUE
  // A beat index sent twice with the same data meets a bank conflict, so one copy waits in its
  // port's replay queue. The count takes a copy only while the slot is ARMED. Before each round a
  // beat of slot 6 from a chosen port alone in that bank sets where the bank's round robin starts,
  // so the sequence decides which copy waits. Either order gives the same outcome at the ports.
  task automatic duplicate_replays();
    int_queue_t   rival_beats;
    int           starts [2] = '{7, 3};                                                 // port of the setting beat
    int           triples [4][3] = '{'{3, 1, 2}, '{1, 3, 2}, '{6, 4, 5}, '{4, 6, 5}};   // original, rival, duplicate
    logic [127:0] value;
    wait_until_idle();
    auto_drain = 1;
    drain_shuffle = 0;
    model.duplicates_sent = 1;
    model.sample_order_writes = 0;
    predict_replays = 1;
    clear_counters();
    load(6, model.generation[6] + 1, 264, TILE_BEATS, TRAFFIC_NONE);
    wait_loaded();
    rival_beats = bank_beats(6, beat_bank(262, 0, model.hash_mask));

    // Both copies of the only beat of a tile in one edge, on ports 2 and 5. The first write
    // completes the tile and the second comes after the release. Port 2 waits in one round and
    // port 5 in the other.
    foreach (starts[round]) begin
      load(5, model.generation[5] + 1, 262, 1, TRAFFIC_NONE);
      wait_loaded();
      push_beat(starts[round], 6, rival_beats.pop_front(), KIND_WRITE);
      wait_until_idle();
      push_repeated(2, 5, 5, 0, 0, value);
      model.replays += 1;
      wait_until_idle();
      check_slot_registers(5);
    end

    // A tile of two beats. The copies of beat 0 complete it, and beat 1 follows one edge or two
    // edges later. One edge later it is written together with the replayed copy and counted in
    // the completing cycle, so the written count ends at 3. Two edges later it passes its check
    // before the release but is written after it, uncounted.
    for (int lag = 1; lag <= 2; lag++) begin
      load(5, model.generation[5] + 1, 262, 2, TRAFFIC_NONE);
      wait_loaded();
      push_repeated(1, 4, 5, 0, 0, value);
      repeat (lag)
        push_gap(6);
      push_beat(6, 5, 1, KIND_WRITE);
      model.replays += 1;
      wait_until_idle();
      if (lag == 1)
        model.written[5]++;
      check_slot_registers(5);
    end

    // Beat 1 is written first. Beat 0 then meets a beat of slot 6 for the same bank, and its
    // duplicate joins them one edge later. In the first and third rounds the original loses to
    // the rival and then to the duplicate, so it waits in the replay queue while the duplicate
    // completes the tile. In the others the original completes it and the duplicate waits.
    // Either way the copy written second comes after the release and is not counted.
    foreach (triples[round]) begin
      load(5, model.generation[5] + 1, 262, 2, TRAFFIC_NONE);
      wait_loaded();
      push_beat(7, 5, 1, KIND_WRITE);
      push_beat(7, 6, rival_beats.pop_front(), KIND_WRITE);
      wait_until_idle();
      push_repeated(triples[round][0], triples[round][2], 5, 0, 1, value);
      push_beat(triples[round][1], 6, rival_beats.pop_front(), KIND_WRITE);
      model.replays += 2;
      wait_until_idle();
      check_slot_registers(5);
    end
    apb_check(REG_REPLAYS);
    apb_check(REG_BEATS_WRITTEN);
    predict_replays = 0;
    model.sample_order_writes = 1;
    model.duplicates_sent = 0;
    for (int k = 0; k < TILE_BEATS; k++)
      if (!model.beat_present[6][k])
        push_beat(random_below(PORTS), 6, k, KIND_WRITE);
    wait_until_idle();
  endtask

  // ERROR FLAGS
  task automatic test_errors();
    apb_result_t result;
    logic [63:0] reserved;
    reserved = 64'hFFFF_FF00_FC00_F0E0;

    // Beats sent before the first credits arrive, with all 8 credits still in the block.
    while (!(rst_n && core_age >= 6))
      @(negedge clk);
    push_special(2, 0, 0, KIND_NO_CREDIT);
    core_wait(2);
    push_special(5, 0, 1, KIND_NO_CREDIT);
    wait_until_idle();
    check_idle_registers();
    clear_errors();

    // Stale generation, unarmed slot and a completed tile.
    auto_drain = 0;
    load(3, 5, 100, 16, TRAFFIC_NONE);
    wait_loaded();
    push_special(1, 3, 4, KIND_STALE);
    push_special(2, 10, 0, KIND_STALE);
    for (int k = 0; k < 16; k++)
      push_beat(k % PORTS, 3, k, KIND_WRITE);
    wait_state(3, RELEASED);
    push_special(6, 3, 7, KIND_LATE);
    wait_until_idle();
    apb_check(REG_ERR_STATUS);

    // Beats at and past the count.
    load(4, 2, 120, 20, TRAFFIC_NONE);
    wait_loaded();
    push_special(0, 4, 20, KIND_RANGE);
    push_special(0, 4, 127, KIND_RANGE);
    for (int k = 0; k < 20; k++)
      push_beat(1 + k % 7, 4, k, KIND_WRITE);
    wait_state(4, RELEASED);
    wait_until_idle();

    // A duplicate of beat 0 completes slot 28 while beat 1, sampled one cycle later, is still on
    // its way. Beat 1 is written after the release, and must neither count nor release again.
    model.duplicates_sent = 1;
    load(28, 3, 160, 2, TRAFFIC_NONE);
    wait_loaded();
    push_beat(0, 28, 0, KIND_WRITE);
    push_gap(1);
    push_beat(1, 28, 0, KIND_WRITE);
    push_gap(2);
    push_gap(2);
    push_beat(2, 28, 1, KIND_WRITE);
    wait_state(28, RELEASED);
    wait_until_idle();
    check_slot_registers(28);
    apb_check(REG_BEATS_WRITTEN);
    apb_check(REG_BEATS_DROPPED);
    apb_check(REG_ERR_STATUS);
    drain_now(28, 0, 1);
    wait_until_idle();
    model.duplicates_sent = 0;

    // Refused drain requests. None of them frees its slot.
    load(5, 1, 140, 32, TRAFFIC_NONE);
    wait_loaded();
    drain_now(10, 0, 1);
    drain_now(5, 0, 1);
    drain_now(4, 3, 1);
    drain_now(4, 15, 1);
    wait_until_idle();
    check_slot_registers(4);
    check_slot_registers(5);
    drain_now(4, 2, 0);
    drain_now(4, 0, 0);
    drain_now(4, 1, 1);
    drain_now(4, 0, 0);
    drain_now(3, 1, 0);
    drain_now(3, 0, 1);
    wait_until_idle();

    // Descriptor checks, in their order, and one refused while its slot is busy.
    load_word(make_descriptor(6, 1, 0, 0));
    load_word(make_descriptor(7, 1, 0, 129));
    load_word(make_descriptor(7, 1, 0, 255));
    load_word(make_descriptor(7, 1, 1023, 0));
    load_word(make_descriptor(7, 1, 497, 128));
    load_word(make_descriptor(7, 1, 511, 9));
    load_word(make_descriptor(7, 1, 1023, 1));
    load_word(make_descriptor(5, 3, 0, 0));
    wait_loaded();
    check_slot_registers(5);
    check_slot_registers(7);

    // Tiles that end on the last row of the store, with the reserved fields set.
    auto_drain = 1;
    load_word(make_descriptor(31, 1, 496, 128) | reserved, TRAFFIC_GATHERED);
    wait_until_idle();
    load_word(make_descriptor(30, 1, 511, 8) | reserved, TRAFFIC_GATHERED);
    wait_until_idle();
    check_slot_registers(30);
    check_slot_registers(31);

    // Tiles that cross a 32-row boundary inside the store are legal, for slots over the whole range.
    for (int i = 0; i < 8; i++)
      load(4 * i + 2, model.generation[4 * i + 2] + 1, 32 * (2 * i + 1) - 1 - i, 128 - 8 * i);
    wait_until_idle();

    // A mask write while slot 5 is armed.
    apb_write(REG_HASH_MASK, 32'h155, 4'hF, result);
    apb_check(REG_HASH_MASK);
    for (int k = 0; k < 32; k++)
      push_beat(random_below(PORTS), 5, k, KIND_WRITE);
    wait_until_idle();

    // Every flag is set now. Strobe 0 guards the clear, and each bit clears alone.
    apb_check(REG_ERR_STATUS);
    apb_write_simple(REG_ERR_STATUS, 32'hFFFF_FFFF, 4'b1110);
    apb_check(REG_ERR_STATUS);
    for (int i = 0; i < 8; i++) begin
      apb_write_simple(REG_ERR_STATUS, 32'(1) << i, 4'b0001);
      apb_check(REG_ERR_STATUS);
    end

    first_error_kinds();
    first_error_same_cycle();
    first_error_relations();
    first_error_hash_race();
    first_error_credits();
  endtask

  // FIRST ERROR
  task automatic clear_first();
    apb_write_simple(REG_ERR_FIRST, 32'h1);
  endtask

  // The test works the value out from the interface rules, and the model and the block must agree.
  task automatic expect_first(logic [31:0] value);
    wait_until_idle();
    if (model.first_value() !== value)
      report_error($sformatf("model gives ERR_FIRST %s where the test expects %s", first_text(model.first_value()),
                             first_text(value)));
    apb_check(REG_ERR_FIRST);
  endtask

  task automatic push_ahead(int port, int slot, int beat, int kind);
    queued_beat_t entry;
    entry.tag = make_tag(model.generation[slot], slot, beat);
    entry.data = beat_value(model.generation[slot], slot, beat);
    entry.kind = kind;
    send_queue[port].push_front(entry);
  endtask

  // Slot 12 is armed with two beats, which port (port + 1) sends two cycles later, so range beats
  // sent now meet an open tile.
  task automatic open_range_tile(int port);
    load(12, model.generation[12] + 1, 200, 2, TRAFFIC_NONE);
    wait_loaded();
    core_wait(1);
    for (int i = 0; i < 2; i++)
      push_gap((port + 1) % PORTS);
    push_beat((port + 1) % PORTS, 12, 0, KIND_WRITE);
    push_beat((port + 1) % PORTS, 12, 1, KIND_WRITE);
  endtask

  task automatic wait_ready_edge(output int edge_index);
    edge_index = -1;
    for (int waited = 0; waited < 100; waited++) begin
      @(posedge clk);
      if (desc_ready === 1'b1) begin
        edge_index = cycle;
        return;
      end
    end
    report_error("no desc_ready within 100 cycles");
  endtask

  // Every kind with its port. Before each kind without a port the register has held a beat
  // error of port 7 and been cleared, so a PORT field left behind shows.
  task automatic first_error_kinds();
    wait_until_idle();
    auto_drain = 1;
    for (int p = 0; p < PORTS; p++) begin
      clear_first();
      push_special(p, 10, p, KIND_STALE);
      expect_first(first_word(ERR_BEAT_STALE, p));
    end
    for (int p = 0; p < PORTS; p++) begin
      clear_first();
      open_range_tile(p);
      push_special(p, 12, 2 + p, KIND_RANGE);
      expect_first(first_word(ERR_BEAT_RANGE, p));
    end

    for (int kind = ERR_DESC_COUNT; kind <= ERR_HASH_BUSY; kind++) begin
      clear_first();
      push_special(7, 10, 0, KIND_STALE);
      expect_first(first_word(ERR_BEAT_STALE, 7));
      clear_first();
      expect_first(32'd0);
      case (kind)
        ERR_DESC_COUNT:  load_word(make_descriptor(6, 1, 0, 0));
        ERR_DESC_RANGE:  load_word(make_descriptor(7, 1, 1023, 1));
        ERR_DRAIN_STATE: drain_now(10, 0, 1);
        ERR_DRAIN_RANGE: begin
          auto_drain = 0;
          load(13, model.generation[13] + 1, 220, 8);
          wait_state(13, RELEASED);
          drain_now(13, 5, 0);
        end
        default: apb_write_simple(REG_HASH_MASK, 32'h0000_0077);
      endcase
      expect_first(first_word(kind, 0));
    end
    schedule_drain(13);
    auto_drain = 1;
    wait_until_idle();
  endtask

  // Events captured at one edge: the lowest kind wins, then the lowest port.
  task automatic first_error_same_cycle();
    int ports [3] = '{5, 3, 7};
    clear_first();
    core_wait(1);
    foreach (ports[i])
      push_special(ports[i], 10, i, KIND_STALE);
    expect_first(first_word(ERR_BEAT_STALE, 3));

    clear_first();
    core_wait(1);
    for (int p = PORTS - 1; p >= 0; p--)
      push_special(p, 10, p, KIND_STALE);
    expect_first(first_word(ERR_BEAT_STALE, 0));

    clear_first();
    open_range_tile(2);
    push_special(0, 12, 5, KIND_RANGE);
    push_special(6, 12, 7, KIND_RANGE);
    push_special(4, 10, 0, KIND_STALE);
    expect_first(first_word(ERR_BEAT_STALE, 4));

    clear_first();
    open_range_tile(3);
    push_special(6, 12, 9, KIND_RANGE);
    push_special(2, 12, 2, KIND_RANGE);
    expect_first(first_word(ERR_BEAT_RANGE, 2));
    first_error_credit_and_stale();
  endtask

  // Port 6 runs dry behind beats that queue for bank 0, and sends a beat without a credit in the
  // cycle in which port 1 sends a stale one. The sender counts each credit from the edge that
  // samples its pulse. The block counts a pulse already for a beat sampled one edge before it, so
  // the beat goes right after a pulse has been spent, while the round robin of bank 0 holds the
  // next pulse back for several cycles.
  task automatic first_error_credit_and_stale();
    int senders [8] = '{0, 2, 3, 4, 5, 6, 7, 6};
    int waited;
    credit_latency[6] = 1;
    foreach (senders[i])
      load(16 + i, model.generation[16 + i] + 1, 160 + 16 * i, TILE_BEATS, TRAFFIC_NONE);
    wait_loaded();
    clear_first();
    foreach (senders[i])
      for (int row = 0; row < 16; row += 2)
        push_beat(senders[i], 16 + i, 8 * row, KIND_WRITE);
    waited = 0;
    while (!(credits[6] == 0 && credit_pipe[6][0] && in_credit[6] === 1'b0)) begin
      @(negedge clk);
      if (++waited > 200) begin
        report_error("port 6 never ran out of credits");
        break;
      end
    end
    push_ahead(6, 10, 3, KIND_NO_CREDIT);
    push_special(1, 10, 4, KIND_STALE);
    foreach (senders[i])
      for (int k = 0; k < TILE_BEATS; k++)
        if (k % 16 != 0)
          push_beat(random_below(PORTS), 16 + i, k, KIND_WRITE);
    expect_first(first_word(ERR_CREDIT, 6));
    credit_latency[6] = 4;
  endtask

  // Order across kinds follows the capture edges: beat n+4, drain request m+3, refused
  // descriptor h+1. At one edge the lower kind wins, so each boundary shows one delay against
  // the other.
  task automatic first_error_relations();
    int beat_edge;
    int drain_edge;
    int ready_edge;
    bit reached [3];

    // beat error at n against drain error at m
    for (int distance = -2; distance <= 3; distance++) begin
      clear_first();
      core_wait(1);
      if (distance < 0) begin
        drain_now(20, 0, 0);
        drain_edge = cycle + 1;
        core_wait(-distance);
      end
      push_special(3, 10, 0, KIND_STALE);
      beat_edge = cycle + 1;
      if (distance >= 0) begin
        core_wait(distance);
        drain_now(20, 0, 0);
        drain_edge = cycle + 1;
      end
      expect_first(drain_edge <= beat_edge ? first_word(ERR_DRAIN_STATE, 0) : first_word(ERR_BEAT_STALE, 3));
    end

    // refused descriptor at h against beat error at n
    reached = '{0, 0, 0};
    for (int lead = -6; lead <= 2; lead++) begin
      clear_first();
      core_wait(1);
      fork
        wait_ready_edge(ready_edge);
        begin
          if (lead < 0) begin
            push_special(3, 10, 0, KIND_STALE);
            beat_edge = cycle + 1;
            core_wait(-lead);
            load_word(make_descriptor(6, 1, 0, 0));
          end
          else begin
            load_word(make_descriptor(6, 1, 0, 0));
            core_wait(lead);
            push_special(3, 10, 0, KIND_STALE);
            beat_edge = cycle + 1;
          end
        end
      join
      expect_first(ready_edge <= beat_edge + 2 ? first_word(ERR_DESC_COUNT, 0) : first_word(ERR_BEAT_STALE, 3));
      if (ready_edge - beat_edge <= 2)
        reached[0] = 1;
      else if (ready_edge - beat_edge == 3)
        reached[1] = 1;
      else
        reached[2] = 1;
    end
    if (!(reached[0] && reached[1] && reached[2]))
      report_error($sformatf("descriptor against beat: cases before, same and after reached %p", reached));

    // refused descriptor at h against drain error at m
    reached = '{0, 0, 0};
    for (int lead = -4; lead <= 3; lead++) begin
      clear_first();
      core_wait(1);
      fork
        wait_ready_edge(ready_edge);
        begin
          if (lead < 0) begin
            drain_now(20, 0, 0);
            drain_edge = cycle + 1;
            core_wait(-lead);
            load_word(make_descriptor(7, 1, 1023, 1));
          end
          else begin
            load_word(make_descriptor(7, 1, 1023, 1));
            core_wait(lead);
            drain_now(20, 0, 0);
            drain_edge = cycle + 1;
          end
        end
      join
      expect_first(ready_edge <= drain_edge + 2 ? first_word(ERR_DESC_RANGE, 0) : first_word(ERR_DRAIN_STATE, 0));
      if (ready_edge - drain_edge <= 1)
        reached[0] = 1;
      else if (ready_edge - drain_edge == 2)
        reached[1] = 1;
      else
        reached[2] = 1;
    end
    if (!(reached[0] && reached[1] && reached[2]))
      report_error($sformatf("descriptor against drain: cases before, same and after reached %p", reached));
  endtask

  // A refused mask write against a drain error, with the request swept over the write. The write
  // is captured at an edge from first_edge + 1 to last_edge. Inside that span either order is
  // allowed, and at one edge the drain error wins.
  task automatic first_error_hash_race();
    apb_result_t result;
    int drain_edge;
    int capture;
    logic [31:0] drain_word;
    logic [31:0] hash_word;
    drain_word = first_word(ERR_DRAIN_STATE, 0);
    hash_word = first_word(ERR_HASH_BUSY, 0);
    load(13, model.generation[13] + 1, 220, 8, TRAFFIC_NONE);
    wait_loaded();
    for (int offset = 0; offset < 48; offset += 3) begin
      clear_first();
      fork
        apb_write(REG_HASH_MASK, 32'h0000_0011, 4'hF, result);
        begin
          @(apb_setup_driven);
          repeat (offset + 1) @(negedge clk);
          drain_now(20, 0, 0);
          drain_edge = cycle + 1;
        end
      join
      if (!result.slverr)
        report_error("mask write with slot 13 armed ended without PSLVERR");
      wait_until_idle();
      capture = drain_edge + CAPTURE_DRAIN;
      if (capture <= result.first_edge)
        expect_first(drain_word);
      else if (capture > result.last_edge)
        expect_first(hash_word);
      else
        apb_check(REG_ERR_FIRST);
    end
    for (int k = 0; k < 8; k++)
      push_beat(random_below(PORTS), 13, k, KIND_WRITE);
    wait_until_idle();
  endtask

  // Credit errors need a sender without credits, which every sender is from the end of a core
  // reset until the first pulse at c18.
  task automatic first_error_credits();
    for (int round = 0; round < PORTS + 3; round++) begin
      pulse_core_reset();
      while (!(rst_n && core_age >= 6))
        @(negedge clk);
      case (round)
        PORTS: begin
          push_special(7, 0, 0, KIND_NO_CREDIT);
          push_special(2, 0, 1, KIND_NO_CREDIT);
          expect_first(first_word(ERR_CREDIT, 2));
        end
        PORTS + 1: begin
          push_special(5, 0, 0, KIND_NO_CREDIT);
          core_wait(1);
          drain_now(20, 0, 0);
          expect_first(first_word(ERR_CREDIT, 5));
        end
        PORTS + 2: begin
          push_special(5, 0, 0, KIND_NO_CREDIT);
          drain_now(20, 0, 0);
          expect_first(first_word(ERR_DRAIN_STATE, 0));
        end
        default: begin
          push_special(round, 0, 0, KIND_NO_CREDIT);
          expect_first(first_word(ERR_CREDIT, round));
        end
      endcase
    end
  endtask

  // RELOADS AND CREDIT CORNERS
  task automatic test_reload();
    int generation;
    wait_core_up();
    auto_drain = 0;
    drain_percent = 100;

    // A reload in the cycle of the last drain request, and in the cycle after it.
    for (int lag = 0; lag < 2; lag++) begin
      generation = model.generation[5] + 1;
      load(5, generation, 80, 128);
      wait_state(5, RELEASED);
      for (int r = 0; r < 15; r++)
        drain_now(5, r, 0);
      wait_until_idle();
      drain_now(5, 15, 1);
      if (lag == 1)
        core_wait(1);
      load(5, generation + 1, 80, 128);
      wait_state(5, ARMED);
      wait_state(5, RELEASED);
      schedule_drain(5);
      wait_until_idle();
    end

    // A stale beat right behind each valid beat, so that a FIFO pop and an I2 drop meet on one port.
    load(6, 4, 200, 64, TRAFFIC_NONE);
    wait_loaded();
    for (int k = 0; k < 16; k++) begin
      push_beat(0, 6, k, KIND_WRITE);
      push_special(0, 6, k, KIND_STALE);
    end
    for (int k = 16; k < 32; k++) begin
      push_beat(0, 6, k, KIND_WRITE);
      push_gap(0);
      push_special(0, 6, k, KIND_STALE);
    end
    for (int k = 32; k < 64; k++) begin
      push_beat(1 + k % 7, 6, k, KIND_WRITE);
      push_special(1 + k % 7, 6, k, KIND_STALE);
    end
    wait_state(6, RELEASED);
    schedule_drain(6);
    wait_until_idle();
    check_slot_registers(6);

    // Two-beat tiles whose beats arrive back to back on one port. The release must not come
    // before the cycle after the second beat's SRAM write.
    for (int p = 0; p < PORTS; p++) begin
      load(8 + p, 1, 260 + 2 * p, 2, TRAFFIC_NONE);
      wait_loaded();
      push_beat(p, 8 + p, p % 2, KIND_WRITE);
      push_beat(p, 8 + p, 1 - p % 2, KIND_WRITE);
      wait_state(8 + p, RELEASED);
      schedule_drain(8 + p);
      wait_until_idle();
    end

    // A reload waits behind a released tile that is drained late.
    load(7, 2, 240, 128);
    wait_state(7, RELEASED);
    load(7, 3, 240, 128);
    core_wait(60);
    if (model.state[7] != RELEASED)
      report_error("slot 7 left RELEASED before its drain");
    schedule_drain(7);
    wait_state(7, ARMED);
    wait_state(7, RELEASED);
    check_slot_registers(7);
    schedule_drain(7);
    wait_until_idle();
    completing_cycle_beats();
    late_beat_reload();
    clear_errors();
  endtask

  // BEATS IN THE COMPLETING CYCLE
  // The last beats of a tile are sampled at one edge on their own ports, and the lanes of one row
  // lie in eight banks, so all of them are written in the cycle that completes the count. They
  // lie in row 0, which the drain requests at the first edge after the release.
  task automatic completing_cycle_beats();
    int counts [4] = '{8, 8, 24, 128};
    int together [4] = '{2, 8, 8, 8};
    int slot;
    auto_drain = 1;
    drain_shuffle = 0;
    foreach (counts[i]) begin
      slot = 12 + i;
      load(slot, model.generation[slot] + 1, 300 + 16 * i, counts[i], TRAFFIC_NONE);
      wait_loaded();
      for (int k = 0; k < counts[i]; k++)
        if (k >= 8 || k < 8 - together[i])
          push_beat(random_below(PORTS), slot, k, KIND_WRITE);
      wait_until_idle();
      for (int j = 0; j < together[i]; j++)
        push_beat((i + j) % PORTS, slot, 8 - together[i] + j, KIND_WRITE);
      wait_until_idle();
      check_slot_registers(slot);
    end

    // A duplicate written in the completing cycle is counted with it, so the written count ends
    // one over. It lands in row 0 after the first copy, so the row holds the duplicate.
    model.duplicates_sent = 1;
    for (int order = 0; order < 2; order++) begin
      slot = 16 + order;
      load(slot, model.generation[slot] + 1, 380 + 2 * order, 16, TRAFFIC_NONE);
      wait_loaded();
      for (int k = 0; k < 15; k++)
        push_beat(random_below(PORTS), slot, k, KIND_WRITE);
      wait_until_idle();
      push_beat(order == 0 ? 1 : 6, slot, 15, KIND_WRITE);
      push_beat(order == 0 ? 6 : 1, slot, 3, KIND_WRITE);
      wait_until_idle();
      check_slot_registers(slot);
    end
    model.duplicates_sent = 0;
    apb_check(REG_BEATS_WRITTEN);
  endtask

  // LATE BEAT AFTER A RELOAD
  // Port 0 sends the only beat of slot 20 and repeats it one edge later, while 0 to 7 other ports
  // send a beat of their own tiles to the same bank in that edge. Port 0 has just been granted,
  // so the repeat is last in the bank's round robin and waits in the replay queue while the slot
  // is released, drained, freed and armed again with a tile of eight beats. Each rival moves its
  // grant one cycle later, and with all seven it comes after the arm. A repeat granted then may be
  // counted into the new tile, which the written count shows as 1 before any beat of that tile.
  // The store place of beat 0 then holds the repeat, so the tile is sent without beat 0 and
  // released with the repeat in lane 0.
  task automatic late_beat_reload();
    apb_result_t  result;
    logic [127:0] value;
    int_queue_t   rival_beats [PORTS];
    int           slot;
    int           base;
    int           bank;
    int           written;
    int           carried;
    slot = 20;
    base = 320;
    carried = 0;
    auto_drain = 1;
    drain_shuffle = 0;
    model.duplicates_sent = 1;
    bank = beat_bank(base, 0, model.hash_mask);
    for (int p = 1; p < PORTS; p++)
      load(20 + p, model.generation[20 + p] + 1, 336 + 16 * p, TILE_BEATS, TRAFFIC_NONE);
    wait_loaded();
    for (int p = 1; p < PORTS; p++)
      rival_beats[p] = bank_beats(20 + p, bank);

    for (int rivals = 0; rivals < PORTS; rivals++) begin
      load(slot, model.generation[slot] + 1, base, 1, TRAFFIC_NONE);
      wait_loaded();
      push_repeated(0, 0, slot, 0, 0, value);
      for (int p = 1; p <= rivals; p++) begin
        push_gap(p);
        push_beat(p, 20 + p, rival_beats[p].pop_front(), KIND_WRITE);
      end
      load(slot, model.generation[slot] + 1, base, 8, TRAFFIC_NONE);
      wait_until_idle();

      apb_transfer(0, REG_SLOT_STATE + 12'(8 * slot), 32'h0, 4'h0, result);
      written = int'(result.rdata[23:16]);
      if (result.slverr || written > 1)
        report_error($sformatf("slot %0d reads %h after a reload behind a repeated beat (%0d rivals)", slot,
                               result.rdata, rivals));
      else if (written == 1) begin
        model.carried_beat(slot, 0, value);
        carried++;
      end
      if (result.rdata !== model.read_value(REG_SLOT_STATE + 12'(8 * slot)))
        report_error($sformatf("slot %0d reads %h after a reload behind a repeated beat, expected %h", slot,
                               result.rdata, model.read_value(REG_SLOT_STATE + 12'(8 * slot))));
      for (int k = written; k < 8; k++)
        push_beat(random_below(PORTS), slot, k, KIND_WRITE);
      wait_until_idle();
    end
    $display("late beat after a reload: counted into the new tile in %0d of %0d cases", carried, PORTS);
    if (carried == 0)
      report_error("no repeated beat was counted into the reloaded tile, so the case was not reached");

    for (int p = 1; p < PORTS; p++)
      for (int k = 0; k < TILE_BEATS; k++)
        if (!model.beat_present[20 + p][k])
          push_beat(random_below(PORTS), 20 + p, k, KIND_WRITE);
    wait_until_idle();
    model.duplicates_sent = 0;
  endtask

  // Traffic over 16 slots that reloads itself until stopped.
  task automatic start_traffic(int generation);
    auto_drain = 1;
    auto_reload = 1;
    drain_shuffle = 1;
    for (int s = 0; s < 16; s++)
      load(s, generation, 16 * s, random_range(64, 128));
  endtask

  task automatic stop_traffic();
    auto_reload = 0;
    wait_until_idle();
  endtask

  // The loader's queue is dropped at a core reset, as a loader behind the same reset would.
  task automatic forget_loads();
    load_queue.delete();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    apb_result_t result;
    wait_core_up();
    set_hash_mask(10'h2D3);

    // Mid-traffic, with beats, descriptors, drain requests and an APB read active. Four senders
    // leave their credit reset at c12.
    start_traffic(1);
    core_wait(300 + random_below(50));
    auto_reload = 0;
    forget_loads();
    for (int p = 0; p < 4; p++)
      credit_hold[p] = 11;
    fork
      apb_read(REG_SLOT_BUSY, 0, result);
      begin
        // The descriptor for slot 20 is presented during the reset and taken after it.
        #(random_range(2, 12) * 1.0);
        reset_noise = 1;
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        #1.0;
        load(20, 1, 320, 16);
        #19.0;
        rst_n = 1'b1;
        reset_noise = 0;
      end
    join
    if (!result.slverr && !result.may_fail)
      report_error("read racing the core reset ended without PSLVERR");
    wait_until_idle();
    check_idle_registers();
    check_slot_registers(20);
    check_slot_registers(25);

    // Traffic after the reset reuses the generations from before it.
    start_traffic(1);
    core_wait(250);
    auto_reload = 0;
    forget_loads();
    for (int p = 0; p < 4; p++)
      credit_hold[p] = 11 - p;
    fork
      apb_write(REG_HASH_MASK, 32'h3C, 4'hF, result);
      begin
        #(random_range(1, 8) * 1.0);
        pulse_core_reset();
        load(21, 2, 336, 24);
        apb_check(REG_HASH_MASK);
      end
    join
    wait_until_idle();
    check_slot_registers(21);
    set_hash_mask(10'h0C1);
    start_traffic(2);
    core_wait(200);
    stop_traffic();
    for (int p = 0; p < PORTS; p++)
      credit_hold[p] = 0;

    // An accepted mask write is the last access before a core reset alone, which must not carry
    // it out again. The reset falls 0 to 3 pclk cycles after the write ends.
    for (int delay = 0; delay < 4; delay++) begin
      apb_write_simple(REG_HASH_MASK, 32'h0000_0155 + delay);
      apb_idle(delay);
      pulse_core_reset();
      apb_check(REG_HASH_MASK);
    end

    // Releases still queued when the core reset falls never leave. Sixteen slots complete in two
    // cycles, and the reset cuts the queue at a different point each time.
    for (int offset = 0; offset < 28; offset += 3)
      cut_releases(offset, offset == 9);

    first_error_core_reset();
    reset_first_edges();
  endtask

  // A core reset in mid-traffic empties ERR_FIRST. Errors sampled in the three cycles before the
  // fall are still in the capture pipeline and must never appear. The first access after the
  // reset goes to ERR_FIRST: a read, a clear and a write of 0 in turn.
  task automatic first_error_core_reset();
    for (int round = 0; round < 3; round++) begin
      wait_core_up();
      start_traffic(3 + round);
      core_wait(150 + random_below(50));
      clear_first();
      push_ahead(5, 10, 0, KIND_STALE);
      core_wait(8);
      apb_check(REG_ERR_FIRST);
      auto_reload = 0;
      forget_loads();
      reset_noise = 1;
      for (int i = 0; i < 3; i++) begin
        @(negedge clk);
        push_ahead(i, 10, 0, KIND_STALE);
        drain_queue.push_front('{20, 0, 0});
      end
      @(posedge clk);
      pulse_core_reset();
      reset_noise = 0;
      case (round)
        0: apb_check(REG_ERR_FIRST);
        1: clear_first();
        default: apb_write_simple(REG_ERR_FIRST, 32'h0);
      endcase
      expect_first(32'd0);
      push_special(2, 10, 0, KIND_STALE);
      expect_first(first_word(ERR_BEAT_STALE, 2));
    end
  endtask

  // FIRST EDGES AFTER A CORE RESET
  // The test sets these pins after an edge, and the agents return them to idle at the next one,
  // so each holds for one edge only. A beat or request marked taken is sampled from c3 on, and
  // the model learns of it.
  task automatic pin_beats(logic [7:0] ports, bit taken);
    logic [15:0]  tag;
    logic [127:0] value;
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        tag = make_tag(0, random_below(SLOTS), random_below(TILE_BEATS));
        value = beat_value(0, int'(tag[11:7]), int'(tag[6:0]));
        in_valid[p] = 1'b1;
        in_tag[16 * p +: 16] = tag;
        in_data[128 * p +: 128] = value;
        if (taken)
          void'(model.beat_sent(tag, value, 1, cycle, p));
      end
  endtask

  task automatic pin_drain(int slot, int row, bit last, bit taken);
    bit            refused;
    logic [1023:0] row_data;
    drain_req_valid = 1'b1;
    drain_req_slot  = 5'(slot);
    drain_req_row   = 4'(row);
    drain_req_last  = last;
    if (taken) begin
      model.drain_request(slot, row, last, cycle, refused, row_data);
      expected_rows.push_back('{cycle, slot, row, refused, row_data});
    end
  endtask

  task automatic pin_descriptor(logic [63:0] word);
    desc_valid = 1'b1;
    desc_data  = word;
  endtask

  // Beats, drain requests and descriptors at c1 and c2 are ignored without a flag. At c3 a beat
  // is a credit violation, a drain request is refused with DRAIN_STATE, and a descriptor is
  // written, so that the loader samples desc_ready at c5. A descriptor held from c1 or c2 is
  // taken as if first sampled at c3. Every beat at c1 or c2 would be a credit violation if it
  // were taken, and every request or descriptor there would be refused or would arm a slot.
  task automatic reset_first_edges();
    logic [31:0] expected [4];
    int          slots [4][$] = '{'{1, 2, 3, 4}, '{6, 7, 8, 9}, '{10, 11}, '{12, 13, 14}};
    int          rise;
    int          ready;
    expected[0] = first_word(ERR_CREDIT, 5);
    expected[1] = first_word(ERR_DRAIN_STATE, 0);
    expected[2] = first_word(ERR_CREDIT, 3);
    expected[3] = first_word(ERR_DRAIN_STATE, 0);
    auto_drain = 1;
    for (int round = 0; round < 4; round++) begin
      wait_until_idle();
      @(posedge clk);
      #0.1;
      rst_n = 1'b0;
      #20.0;
      if (round == 2)
        load(10, 1, 160, 16);
      @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      rise = cycle;

      // c1
      case (round)
        0: begin
          pin_beats(8'hFF, 0);
          pin_drain(1, 0, 1, 0);
          pin_descriptor(make_descriptor(3, 1, 0, 8));
        end
        1: begin
          pin_beats(8'h0F, 0);
          pin_descriptor(make_descriptor(6, 1, 1023, 1));
        end
        2: pin_drain(11, 0, 1, 0);
        default: begin
          pin_beats(8'h81, 0);
          pin_drain(12, 3, 1, 0);
          load(13, 2, 180, 40);
        end
      endcase
      @(posedge clk);
      #0.1;

      // c2
      case (round)
        0: begin
          pin_beats(8'hFF, 0);
          pin_drain(2, 5, 0, 0);
          pin_descriptor(make_descriptor(4, 1, 0, 0));
        end
        1: begin
          pin_beats(8'hF0, 0);
          pin_drain(7, 1, 1, 0);
          load(9, 2, 100, 16);
        end
        default: pin_beats(8'hFF, 0);
      endcase
      @(posedge clk);
      #0.1;

      // c3
      case (round)
        0: pin_beats(8'h20, 1);
        1: pin_drain(8, 2, 1, 1);
        2: pin_beats(8'h48, 1);
        default: begin
          pin_beats(8'h80, 1);
          pin_drain(14, 0, 0, 1);
        end
      endcase
      if (round != 0) begin
        wait_ready_edge(ready);
        if (ready - rise != 4)
          report_error($sformatf("descriptor after the core reset of round %0d: desc_ready sampled at c%0d, expected c5",
                                 round, ready - rise + 1));
      end
      expect_first(expected[round]);
      check_idle_registers();
      for (int i = 0; i < slots[round].size(); i++)
        check_slot_registers(slots[round][i]);
    end
  endtask

  task automatic cut_releases(int offset, bit check_slots);
    int slots [$];
    int sizes [$] = '{8, 8};
    int gaps [$] = '{0, 0};
    wait_core_up();
    for (int s = 16; s < 32; s++)
      slots.push_back(s);
    auto_drain = 1;
    prepare_batches(slots, sizes);
    send_batches(slots, sizes, gaps);
    core_wait(offset);
    pulse_core_reset();
    release_order.delete();
    forget_loads();
    wait_until_idle();
    apb_check(REG_SLOT_BUSY);
    apb_check(REG_TILES_RELEASED);
    if (check_slots)
      for (int s = 0; s < SLOTS; s++)
        check_slot_registers(s);

    // The queue starts empty after the reset.
    slots = '{30, 17, 23};
    release_batches(slots, '{3}, '{0});
  endtask

  // APB RESET
  task automatic test_apb_reset();
    apb_result_t result;
    apb_result_t second;
    logic [31:0] first;
    logic [9:0] old_mask;
    logic [9:0] new_mask;
    wait_core_up();
    set_hash_mask(10'h1C7);
    start_traffic(1);
    for (int i = 0; i < 4; i++) begin
      core_wait(random_range(40, 120));
      fork
        apb_read(REG_ID, 1, result);
        begin
          #(random_range(0, 25) * 1.0);
          pulse_apb_reset();
          apb_check(REG_HASH_MASK);
        end
      join
      apb_check(REG_ID);
    end
    stop_traffic();
    check_idle_registers();

    // Writes abandoned at several points take effect or not, and the block agrees with itself after.
    for (int i = 0; i < 8; i++) begin
      old_mask = model.hash_mask;
      new_mask = 10'(random_word()) | 10'h001;
      fork
        apb_transfer(1, REG_HASH_MASK, {22'd0, new_mask}, 4'hF, result);
        begin
          #(1.0 + 2.5 * i);
          pulse_apb_reset();
          apb_transfer(0, REG_HASH_MASK, 32'h0, 4'h0, second);
          first = second.rdata;
          if (second.slverr || (first[9:0] !== old_mask && first[9:0] !== new_mask) || first[31:10] !== 22'd0)
            report_error($sformatf("mask %h new_mask an abandoned write of %h over %h", first, new_mask, old_mask));
          model.hash_mask = first[9:0];
          apb_check(REG_HASH_MASK);
        end
      join
    end
    abandoned_write_slow_core();
    abandoned_write_data_race();
    set_hash_mask(10'h000);

    first_error_apb_reset();
  endtask

  // WRITE ABANDONED ON A SLOW CORE CLOCK
  // With clk 29 times slower than nominal, the request of a HASH_MASK write is still crossing when
  // presetn falls, within four pclk cycles of the access-phase edge. The master then drives another
  // write on the bus until presetn rises. The mask must end old or new, and no register may take
  // the write driven in reset. The slow period is an odd multiple of the nominal one, so every
  // rising clk edge falls where the nominal clock has one, and the switches add no clk edge that
  // meets a pclk edge.
  task automatic abandoned_write_slow_core();
    logic [11:0] reset_address [4] = '{REG_HASH_MASK, REG_COUNTER_CLEAR, REG_ERR_STATUS, REG_ERR_FIRST};
    logic [31:0] reset_data;
    apb_result_t result;
    apb_result_t second;
    real nominal_period;
    int nominal_waits;
    logic [9:0] old_mask;
    logic [9:0] new_mask;
    logic [31:0] mask;

    // error and counts for the writes in reset to clear
    push_special(2, 10, 0, KIND_STALE);
    wait_until_idle();
    if (model.read_value(REG_SLOT_BUSY) != 0)
      report_error("a slot is busy before the abandoned HASH_MASK writes");

    nominal_period = clk_period;
    nominal_waits = apb_waits_max;
    for (int round = 0; round < 4; round++) begin
      clk_period = 29.0 * nominal_period;
      old_mask = model.hash_mask;
      new_mask = old_mask ^ 10'h155;
      reset_data = round == 0 ? {22'h3FFFFF, old_mask ^ 10'h2AA} : 32'hFFFFFFFF;
      fork
        apb_transfer(1, REG_HASH_MASK, {22'd0, new_mask}, 4'b0011, result);
        begin
          @(apb_setup_driven);
          repeat (2 + round) @(posedge pclk);
          #1.0;
          presetn = 1'b0;
          apb_pwrite = 1'b1;
          apb_paddr  = reset_address[round];
          apb_pwdata = reset_data;
          apb_pstrb  = 4'b1101;
          #(30.0 * clk_period);
          presetn = 1'b1;
        end
      join
      if (!result.abandoned || result.first_edge == 0)
        report_error($sformatf("HASH_MASK write not abandoned in its access phase (round %0d)", round));

      // first access after the reset
      apb_transfer(0, REG_HASH_MASK, 32'h0, 4'h0, second);
      mask = second.rdata;
      if (second.slverr || (mask[9:0] !== old_mask && mask[9:0] !== new_mask) || mask[31:10] !== 22'd0)
        report_error($sformatf("mask %h after a write of %h over %h abandoned while %h was driven to %h",
                               mask, new_mask, old_mask, reset_data, reset_address[round]));
      model.hash_mask = mask[9:0];

      clk_period = nominal_period;
      apb_check(REG_HASH_MASK);
      check_idle_registers();
    end

    // The wait figure is kept for the nominal clocks.
    apb_waits_max = nominal_waits;
    clear_errors();
  endtask

  // WRITE DATA CHANGING AT THE ACCESS-PHASE EDGE
  // The master's reset reaches some apb_pwdata bits 5 to 45 ps before the pclk edge that samples the
  // first access-phase cycle of a HASH_MASK write, and presetn and the other master outputs fall 5 to
  // 45 ps after it. That edge sees a mixed word with psel and penable high. The mask must end old or
  // new, never mixed.
  task automatic abandoned_write_data_race();
    apb_result_t result;
    apb_result_t second;
    logic [9:0] old_mask;
    logic [9:0] new_mask;
    logic [9:0] cleared;                 // bits of the new mask that fall before the edge
    logic [9:0] mixed;
    logic [31:0] mask;
    int before_ps;
    int after_ps;

    wait_until_idle();
    if (model.read_value(REG_SLOT_BUSY) != 0)
      report_error("a slot is busy before the HASH_MASK writes with changing data");

    for (int trial = 0; trial < 24; trial++) begin
      if (trial == 0) begin
        old_mask = 10'h12E;
        new_mask = 10'h2D1;
        cleared = 10'h0C1;
        before_ps = 20;
        after_ps = 20;
      end
      else begin
        do begin
          old_mask = 10'(random_word());
          new_mask = 10'(random_word());
          cleared = new_mask & 10'(random_word());
        end while (new_mask == old_mask || cleared == 10'h000 || (new_mask & ~cleared) == old_mask);
        before_ps = random_range(5, 45);
        after_ps = random_range(5, 45);
      end
      mixed = new_mask & ~cleared;
      set_hash_mask(old_mask);

      fork
        apb_transfer(1, REG_HASH_MASK, {22'd0, new_mask}, 4'hF, result);
        begin
          @(apb_setup_driven);
          @(posedge pclk);
          #(pclk_period - 0.001 * before_ps);
          apb_pwdata = apb_pwdata & ~{22'd0, cleared};
          #(0.001 * (before_ps + after_ps));
          presetn = 1'b0;
          apb_psel_q    = 1'b0;
          apb_penable_q = 1'b0;
          apb_paddr     = '0;
          apb_pwrite    = 1'b0;
          apb_pwdata    = '0;
          apb_pstrb     = '0;
          #20.0;
          presetn = 1'b1;
        end
      join
      if (!result.abandoned || result.first_edge == 0)
        report_error($sformatf("HASH_MASK write of %h not abandoned in its access phase (trial %0d)", new_mask,
                               trial));

      // first access after the reset
      apb_transfer(0, REG_HASH_MASK, 32'h0, 4'h0, second);
      mask = second.rdata;
      if (second.slverr || (mask[9:0] !== old_mask && mask[9:0] !== new_mask) || mask[31:10] !== 22'd0)
        report_error($sformatf("mask %h after a write of %h over %h abandoned with %h at the edge (%0d ps, %0d ps)",
                               mask, new_mask, old_mask, mixed, before_ps, after_ps));
      model.hash_mask = mask[9:0];
      apb_check(REG_HASH_MASK);
    end
  endtask

  // An APB reset alone keeps ERR_FIRST, and the core goes on capturing while the APB side is in
  // reset. The first access after each reset reads the register.
  task automatic first_error_apb_reset();
    apb_result_t result;
    apb_result_t second;
    int rise_edge;
    wait_until_idle();
    start_traffic(3);
    for (int round = 0; round < 4; round++) begin
      core_wait(random_range(40, 120));
      clear_first();
      if (round % 2 == 0) begin
        push_ahead(4 + round, 10, 0, KIND_STALE);
        core_wait(8);
        fork
          apb_read(REG_ERR_FIRST, 1, result);
          begin
            #(random_range(0, 25) * 1.0);
            pulse_apb_reset();
            apb_check(REG_ERR_FIRST);
          end
        join
      end
      else begin
        fork
          pulse_apb_reset();
          begin
            core_wait(4);
            push_ahead(round, 10, 0, KIND_STALE);
          end
        join
        apb_check(REG_ERR_FIRST);
      end
    end
    stop_traffic();

    // A clear abandoned at several points is performed before presetn rises or not at all, so a
    // beat error sent after the reset is never cleared by it. A reset that falls before the setup
    // phase delays the whole clear past it instead.
    for (int i = 0; i < 8; i++) begin
      clear_first();
      push_special(i, 10, 0, KIND_STALE);
      expect_first(first_word(ERR_BEAT_STALE, i));
      fork
        apb_transfer(1, REG_ERR_FIRST, 32'h1, 4'hF, result);
        begin
          #(1.0 + 2.5 * i);
          pulse_apb_reset();
          rise_edge = cycle - 1;
          push_special((i + 1) % PORTS, 10, 0, KIND_STALE);
        end
      join
      if (result.abandoned)
        model.first_abandoned_clear(result.first_edge, rise_edge);
      else
        void'(model.write_done(REG_ERR_FIRST, 32'h1, 4'hF, result.first_edge, result.last_edge));
      wait_until_idle();
      apb_read(REG_ERR_FIRST, 1, second);
      if (result.abandoned && second.rdata !== first_word(ERR_BEAT_STALE, i) &&
          second.rdata !== first_word(ERR_BEAT_STALE, (i + 1) % PORTS))
        report_error($sformatf("ERR_FIRST reads %h after a clear abandoned by an APB reset", second.rdata));
    end
  endtask

  // APB RESET AGAINST THE ACCESS PHASE
  // presetn, and with it apb_psel and apb_penable, is unknown at the edge that samples the first
  // access-phase cycle of a read after a COUNTER_CLEAR write. No register of the register unit may
  // then be unknown or changed. The request toggle stays unknown until a core reset, so the probe
  // checks this rather than the APB port.
  localparam int CORE_REGISTERS = 67;      // of rcu_regs, without its read snapshot

  task automatic visit_core_registers(bit saving);
    core_registers_saving = saving;
    core_registers_compared = 0;
    -> core_registers_visit;
    core_wait(1);
  endtask

  task automatic test_apb_reset_race();
    apb_result_t result;
    wait_core_up();
    auto_drain = 1;
    set_hash_mask(10'h2B6);
    load(0, 1, 0, 16);
    wait_until_idle();
    apb_write_simple(REG_COUNTER_CLEAR, 32'h1);

    // events after the clear, so that a repeated clear shows
    load(1, 1, 32, 16);
    push_special(5, 10, 0, KIND_STALE);
    wait_until_idle();
    visit_core_registers(1);

    fork
      apb_transfer(0, REG_BEATS_WRITTEN, 32'h0, 4'h0, result);
      begin
        @(apb_setup_driven);
        @(posedge pclk);
        #(pclk_period - 0.03);
        presetn = 1'bx;
        #0.06;
        presetn = 1'b0;
        #20.0;
        presetn = 1'b1;
      end
    join
    if (!result.abandoned)
      report_error("read against the APB reset was not abandoned");
    core_wait(20);
    visit_core_registers(0);
    if (core_registers_compared != CORE_REGISTERS)
      report_error($sformatf("%0d registers of the register unit compared, %0d expected", core_registers_compared,
                             CORE_REGISTERS));

    // Only a core reset clears the request toggle.
    pulse_core_reset();
  endtask

  // BOTH RESETS
  task automatic test_both_resets();
    apb_result_t result;
    wait_core_up();
    for (int order = 0; order < 3; order++) begin
      set_hash_mask(10'(random_word()));
      start_traffic(order + 1);
      core_wait(random_range(150, 250));
      auto_reload = 0;
      forget_loads();
      fork
        apb_read(REG_ID, 1, result);
        begin
          #(random_range(0, 20) * 1.0);
          reset_noise = 1;
          @(posedge clk);
          #0.1;
          case (order)
            0: begin
              rst_n = 1'b0;
              presetn = 1'b0;
              #20.0;
              rst_n = 1'b1;
              presetn = 1'b1;
            end
            1: begin
              rst_n = 1'b0;
              #7.0;
              presetn = 1'b0;
              #13.0;
              rst_n = 1'b1;
              #7.0;
              presetn = 1'b1;
            end
            default: begin
              presetn = 1'b0;
              #7.0;
              rst_n = 1'b0;
              #13.0;
              presetn = 1'b1;
              #7.0;
              rst_n = 1'b1;
            end
          endcase
          reset_noise = 0;
          load(22, order, 352, 40);
          apb_check(REG_HASH_MASK);
        end
      join
      wait_until_idle();
      check_idle_registers();
      check_slot_registers(22);
    end

    first_error_both_resets();
  endtask

  // Both resets in mid-traffic, from a random ERR_FIRST and with a clear in flight. The register
  // is empty after them, and the first access after the resets reads it.
  task automatic first_error_both_resets();
    apb_result_t result;
    for (int order = 0; order < 3; order++) begin
      start_traffic(order + 4);
      core_wait(random_range(100, 200));
      clear_first();
      case (random_below(3))
        0: push_ahead(random_below(PORTS), 10, 0, KIND_STALE);
        1: drain_queue.push_front('{20, 0, 0});
        default: ;
      endcase
      core_wait(8);
      apb_check(REG_ERR_FIRST);
      auto_reload = 0;
      forget_loads();
      fork
        apb_write(REG_ERR_FIRST, 32'h1, 4'hF, result);
        begin
          #(random_range(0, 20) * 1.0);
          reset_noise = 1;
          @(posedge clk);
          #0.1;
          case (order)
            0: begin
              rst_n = 1'b0;
              presetn = 1'b0;
              #20.0;
              rst_n = 1'b1;
              presetn = 1'b1;
            end
            1: begin
              rst_n = 1'b0;
              #7.0;
              presetn = 1'b0;
              #13.0;
              rst_n = 1'b1;
              #7.0;
              presetn = 1'b1;
            end
            default: begin
              presetn = 1'b0;
              #7.0;
              rst_n = 1'b0;
              #13.0;
              presetn = 1'b1;
              #7.0;
              rst_n = 1'b1;
            end
          endcase
          reset_noise = 0;
          apb_check(REG_ERR_FIRST);
        end
      join
      expect_first(32'd0);
    end
  endtask

  // RESETS IN EACH CYCLE OF AN APB TRANSFER
  task automatic test_reset_sweep();
    apb_result_t result;
    logic [9:0] old_mask;
    logic [9:0] new_mask;
    bit write;
    wait_core_up();
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 36; offset++) begin
        old_mask = 10'(random_word()) | 10'h100;
        new_mask = old_mask ^ 10'h2A5;
        apb_write_simple(REG_HASH_MASK, {22'd0, old_mask});
        write = offset % 2 == 0;
        fork
          if (write)
            apb_write(REG_HASH_MASK, {22'd0, new_mask}, 4'hF, result);
          else
            apb_read(REG_HASH_MASK, 1, result);
          begin
            @(apb_setup_driven);
            repeat (offset) @(posedge clk);
            #0.1;
            if (kind != 1)
              rst_n = 1'b0;
            if (kind != 0)
              presetn = 1'b0;
            #20.0;
            rst_n = 1'b1;
            presetn = 1'b1;
          end
        join
        if (result.abandoned && write) begin
          // The abandoned write may have been performed.
          apb_transfer(0, REG_HASH_MASK, 32'h0, 4'h0, result);
          if (result.slverr || (result.rdata[9:0] !== model.hash_mask && result.rdata[9:0] !== new_mask))
            report_error($sformatf("mask %h new_mask an abandoned write at offset %0d", result.rdata, offset));
          model.hash_mask = result.rdata[9:0];
        end
        apb_check(REG_HASH_MASK);
        apb_check(REG_ID);
      end

    first_error_reset_sweep();
    access_core_reset_sweep();
  endtask

  // An ERR_FIRST clear against each reset in each cycle of the transfer. The drain error before
  // it leaves an event to clear. A core reset empties the register whatever the clear did, and
  // a clear abandoned by an APB reset alone is performed before presetn rises or not at all.
  task automatic first_error_reset_sweep();
    apb_result_t result;
    int rise_edge;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 36; offset++) begin
        drain_now(20, 0, 0);
        core_wait(6);
        fork
          apb_write(REG_ERR_FIRST, 32'h1, 4'hF, result);
          begin
            @(apb_setup_driven);
            repeat (offset) @(posedge clk);
            #0.1;
            if (kind != 1)
              rst_n = 1'b0;
            if (kind != 0)
              presetn = 1'b0;
            #20.0;
            rst_n = 1'b1;
            presetn = 1'b1;
            rise_edge = cycle - 1;
          end
        join
        if (result.abandoned && kind == 1)
          model.first_abandoned_clear(result.first_edge, rise_edge);
        apb_check(REG_ERR_FIRST);
        if (kind != 1 && model.first_value() !== 32'd0)
          report_error($sformatf("model keeps ERR_FIRST %h over a core reset", model.first_value()));
      end
  endtask

  // A core reset falls at each 250 ps step from the setup edge to past the completing edge of a
  // read, a HASH_MASK write and a clear. The access must end with PSLVERR when the fall comes
  // before its completing edge, and the mask must read 0 after the reset.
  localparam int CUT_STEPS = 112;

  task automatic access_core_reset_sweep();
    apb_result_t result;
    logic [11:0] clears [3] = '{REG_COUNTER_CLEAR, REG_ERR_STATUS, REG_ERR_FIRST};
    int cut [3];
    int whole [3];
    cut = '{0, 0, 0};
    whole = '{0, 0, 0};
    for (int step = 0; step < CUT_STEPS; step++)
      for (int kind = 0; kind < 3; kind++) begin
        fork
          case (kind)
            0: apb_read(step % 2 == 0 ? REG_ID : REG_BEATS_WRITTEN, 1, result);
            1: apb_write(REG_HASH_MASK, 32'h0000_0155, 4'hF, result);
            default: apb_write(clears[step % 3], 32'h0000_00FF, 4'hF, result);
          endcase
          begin
            @(apb_setup_driven);
            @(posedge pclk);
            #(0.125 + 0.25 * step);
            rst_n = 1'b0;
            #20.0;
            rst_n = 1'b1;
          end
        join
        if (result.reset_hit)
          cut[kind]++;
        else
          whole[kind]++;
        if (kind == 1)
          apb_check(REG_HASH_MASK);
      end
    for (int kind = 0; kind < 3; kind++)
      if (cut[kind] == 0 || whole[kind] == 0)
        report_error($sformatf("core reset sweep of access kind %0d: %0d cut, %0d complete before the fall", kind,
                               cut[kind], whole[kind]));
  endtask

  // REGISTER MAP
  task automatic test_registers();
    apb_result_t result;
    logic [11:0] unmapped [7] = '{12'h01C, 12'h040, 12'h0FC, 12'h200, 12'h204, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [10] = '{REG_ID, REG_SLOT_BUSY, REG_SLOT_RELEASED, REG_BEATS_WRITTEN, REG_REPLAYS,
                                    REG_TILES_RELEASED, REG_ERRORS, 12'h118, 12'h11C, 12'h1FC};
    int carry_points [3] = '{300, 600, 1100};
    int refusal_points [2] = '{300, 530};
    wait_core_up();
    apb_check(REG_ID);
    apb_check(12'h001);
    apb_check(12'h002);
    apb_check(12'h003);
    apb_check(REG_COUNTER_CLEAR);
    apb_write_simple(REG_COUNTER_CLEAR, 32'h0);
    apb_write_simple(REG_HASH_MASK, 32'hFFFF_FFFF);
    apb_check(12'h005);
    apb_write_simple(REG_HASH_MASK, 32'h0000_0000, 4'b0000);
    apb_check(REG_HASH_MASK);
    apb_write_simple(REG_HASH_MASK, 32'h0000_0000, 4'b0010);
    apb_check(REG_HASH_MASK);
    apb_write_simple(REG_HASH_MASK, 32'h0000_0000);

    // Slot fields in each state, including a freed slot that keeps its fields.
    auto_drain = 0;
    load(0, 9, 0, 128);
    load(1, 3, 17, 77);
    load(2, 15, 40, 100, TRAFFIC_NONE);
    load(3, 4, 60, 16);
    load(31, 7, 511, 1);
    wait_loaded();
    for (int k = 0; k < 50; k++)
      push_beat(random_below(PORTS), 2, k, KIND_WRITE);
    wait_state(0, RELEASED);
    wait_state(1, RELEASED);
    wait_state(31, RELEASED);
    wait_state(3, RELEASED);
    schedule_drain(0);
    wait_until_idle();
    apb_check(REG_SLOT_BUSY);
    apb_check(REG_SLOT_RELEASED);
    for (int s = 0; s < SLOTS; s++)
      check_slot_registers(s);

    // Writes to read-only registers are ignored, unmapped accesses fail.
    foreach (read_only[i]) begin
      apb_write_simple(read_only[i], random_word());
      apb_check(read_only[i]);
    end
    foreach (unmapped[i]) begin
      apb_check(unmapped[i]);
      apb_write_simple(unmapped[i], random_word());
    end
    check_idle_registers();
    clear_counters();
    check_idle_registers();

    for (int k = 50; k < 100; k++)
      push_beat(random_below(PORTS), 2, k, KIND_WRITE);
    wait_state(2, RELEASED);
    for (int s = 1; s < 4; s++)
      schedule_drain(s);
    schedule_drain(31);
    wait_until_idle();

    // One-beat tiles reload themselves until the tile, descriptor and row counters pass 256,
    // 512 and 1024, and every counter is read at each of these points.
    auto_drain = 1;
    drain_shuffle = 0;
    foreach (carry_points[i]) begin
      auto_reload = 1;
      for (int s = 0; s < SLOTS; s++)
        load(s, model.generation[s] + 1, 16 * s, 1);
      while (model.tiles_released < carry_points[i])
        core_wait(10);
      stop_traffic();
      check_idle_registers();
    end

    // Refused descriptors, by count and by range in turn, carry DESC_REFUSED past 256 and 512.
    foreach (refusal_points[point]) begin
      for (int n = int'(model.desc_refused); n < refusal_points[point]; n++)
        load_word(n % 2 == 0 ? make_descriptor(random_below(SLOTS), 1, 0, 0)
                             : make_descriptor(random_below(SLOTS), 1, 1023, 1));
      wait_loaded(4000);
      check_idle_registers();
    end

    // A reloaded slot shows a written count of 0 until its first beat.
    for (int s = 0; s < SLOTS; s++)
      load(s, model.generation[s] + 1, 16 * s, 9, TRAFFIC_NONE);
    wait_loaded();
    for (int s = 0; s < SLOTS; s++)
      apb_check(REG_SLOT_STATE + 12'(8 * s));
    for (int s = 0; s < SLOTS; s++)
      for (int k = 0; k < 5; k++)
        push_beat(random_below(PORTS), s, k, KIND_WRITE);
    wait_until_idle();
    for (int s = 0; s < SLOTS; s++)
      apb_check(REG_SLOT_STATE + 12'(8 * s));
    for (int s = 0; s < SLOTS; s++)
      for (int k = 5; k < 9; k++)
        push_beat(random_below(PORTS), s, k, KIND_WRITE);
    wait_until_idle();

    first_error_register();
    first_clear_race();
  endtask

  task automatic first_error_register();
    wait_until_idle();
    auto_drain = 1;
    apb_check(REG_ERR_FIRST);
    clear_first();
    expect_first(32'd0);
    push_special(5, 10, 1, KIND_STALE);
    expect_first(first_word(ERR_BEAT_STALE, 5));
    for (int offset = 1; offset < 4; offset++)
      apb_check(REG_ERR_FIRST + 12'(offset));

    // Writes that leave the register as it is
    apb_write_simple(REG_ERR_FIRST, 32'h0000_0000);
    apb_write_simple(REG_ERR_FIRST, 32'hFFFF_FFFE);
    apb_write_simple(REG_ERR_FIRST, 32'hFFFF_FFFF, 4'b1110);
    apb_write_simple(REG_ERR_FIRST, 32'h0000_0001, 4'b0000);
    expect_first(first_word(ERR_BEAT_STALE, 5));

    // Strobe 0 alone clears, at any byte address of the word
    apb_write_simple(REG_ERR_FIRST + 12'h002, 32'h0000_0001, 4'b0001);
    expect_first(32'd0);
    apb_check(REG_ERR_FIRST + 12'h003);

    // ERR_STATUS and ERR_FIRST clear apart
    clear_errors();
    push_special(2, 10, 0, KIND_STALE);
    expect_first(first_word(ERR_BEAT_STALE, 2));
    clear_first();
    apb_check(REG_ERR_STATUS);
    push_special(6, 10, 0, KIND_STALE);
    expect_first(first_word(ERR_BEAT_STALE, 6));
    clear_errors();
    expect_first(first_word(ERR_BEAT_STALE, 6));
  endtask

  // A clear against a beat error on port 3, with the beat swept over the write. A drain error
  // before the write gives the clear something to remove. The clear is performed at an edge a
  // from first_edge to last_edge - 1, so an error captured before first_edge is cleared, one
  // captured at last_edge - 1 or later stays, and in between either is allowed.
  task automatic first_clear_race();
    apb_result_t result;
    int capture;
    bit reached [3];
    reached = '{0, 0, 0};
    for (int offset = 0; offset < 48; offset++) begin
      drain_now(20, 0, 0);
      core_wait(6);
      fork
        apb_write(REG_ERR_FIRST, 32'h1, 4'hF, result);
        begin
          @(apb_setup_driven);
          repeat (offset + 1) @(negedge clk);
          push_special(3, 10, 0, KIND_STALE);
          capture = cycle + 1 + CAPTURE_BEAT;
        end
      join
      if (capture < result.first_edge) begin
        reached[0] = 1;
        expect_first(32'd0);
      end
      else if (capture >= result.last_edge - 1) begin
        reached[2] = 1;
        expect_first(first_word(ERR_BEAT_STALE, 3));
      end
      else begin
        reached[1] = 1;
        wait_until_idle();
        apb_check(REG_ERR_FIRST);
      end
    end
    if (!(reached[0] && reached[1] && reached[2]))
      report_error($sformatf("clear race: cases before, inside and after the access reached %p", reached));
  endtask

  // RANDOM MIX
  int random_region [SLOTS];
  bit random_queued [SLOTS];

  task automatic random_loads(int cycles);
    int slot;
    int count;
    int rows;
    int end_cycle;
    end_cycle = cycle + cycles;
    while (cycle < end_cycle) begin
      @(negedge clk);
      for (int s = 0; s < SLOTS; s++)
        if (random_queued[s] && model.state[s] != FREE)
          random_queued[s] = 0;
      if (chance(20)) begin
        slot = random_below(27);
        if (model.state[slot] == FREE && !random_queued[slot]) begin
          count = chance(30) ? TILE_BEATS : random_range(1, TILE_BEATS);
          rows = tile_rows(count);
          load(slot, model.generation[slot] + 1, 16 * random_region[slot] + random_below(17 - rows), count,
               chance(50) ? TRAFFIC_GATHERED : TRAFFIC_STRIDED, chance(70) ? 8'hFF : 8'(random_range(1, 255)));
          random_queued[slot] = 1;
        end
      end
      if (chance(2))
        push_special(random_below(PORTS), random_below(SLOTS), random_below(TILE_BEATS), KIND_STALE);
      if (chance(2)) begin
        slot = random_below(27);
        if (model.state[slot] == ARMED && model.count[slot] < TILE_BEATS)
          push_special(random_below(PORTS), slot, random_range(model.count[slot], TILE_BEATS - 1), KIND_RANGE);
      end
      if (chance(1))
        load_word(make_descriptor(random_below(SLOTS), random_below(16), random_below(1024), 0));
      if (chance(1))
        load_word(make_descriptor(random_below(SLOTS), random_below(16), random_range(STORE_ROWS, 1023),
                                  random_range(1, 128)));
      if (chance(2)) begin
        slot = random_range(27, 31);
        if (model.state[slot] == FREE || (model.state[slot] == ARMED && unsent[slot] > 0))
          drain_now(slot, random_below(16), 1'(random_word()));
      end
    end
  endtask

  task automatic test_random();
    int order [$];
    apb_result_t result;
    wait_core_up();
    for (int s = 0; s < SLOTS; s++) begin
      order.push_back(s);
      random_queued[s] = 0;
    end
    order = shuffled(order);
    foreach (order[i])
      random_region[i] = order[i];
    for (int p = 0; p < PORTS; p++) begin
      credit_latency[p] = random_range(4, 7);
      send_percent[p] = random_range(50, 100);
    end
    load_gap_max = random_range(0, 4);
    auto_drain = 1;
    drain_extras = 1;
    drain_shuffle = chance(70);
    drain_percent = random_range(40, 100);

    for (int phase = 0; phase < 3; phase++) begin
      set_hash_mask(10'(random_word()));
      // Slot 27 stays armed through the phase, so that mask writes in it are refused.
      load(27, model.generation[27] + 1, 16 * random_region[27], TILE_BEATS, TRAFFIC_NONE);
      wait_loaded();
      fork
        random_loads(1200);
        begin
          for (int i = 0; i < 6; i++) begin
            apb_idle(random_range(1, 20));
            case (random_below(4))
              0: apb_write_simple(REG_HASH_MASK, random_word());
              1: apb_check(REG_ID);
              2: apb_check(REG_HASH_MASK);
              default: apb_read(REG_SLOT_BUSY, 0, result);
            endcase
          end
        end
      join
      for (int k = 0; k < TILE_BEATS; k++)
        push_beat(random_below(PORTS), 27, k, KIND_WRITE);
      wait_until_idle(6000);
      check_idle_registers();
      if (chance(50))
        clear_errors();
      if (chance(30))
        clear_counters();
    end

    first_error_random();
  endtask

  // One more phase of the mix, with ERR_FIRST read and cleared while it runs and refused mask
  // writes among the errors.
  task automatic first_error_random();
    load(27, model.generation[27] + 1, 16 * random_region[27], TILE_BEATS, TRAFFIC_NONE);
    wait_loaded();
    fork
      random_loads(1000);
      begin
        for (int i = 0; i < 12; i++) begin
          apb_idle(random_range(1, 12));
          case (random_below(4))
            0: clear_first();
            1: apb_write_simple(REG_HASH_MASK, random_word());
            default: apb_check(REG_ERR_FIRST);
          endcase
        end
      end
    join
    for (int k = 0; k < TILE_BEATS; k++)
      push_beat(random_below(PORTS), 27, k, KIND_WRITE);
    wait_until_idle(6000);
    check_idle_registers();
  endtask

  // DRAIN SCHEDULE AND WRITE WAIT
  // The drain holds bank group 0 for drain_run cycles and then reads group 1 for one, while the eight
  // ports send one-beat tiles that all fall in bank 0. Every beat contests that bank in the one free
  // cycle of the pattern, and its release dates its grant. +drain_run=N sets a longer run than the
  // schedule allows, and the wait check must then fail.
  localparam int SCHEDULE_ROUNDS = 6;

  task automatic test_drain_schedule();
    int run;
    int slots [$];
    int first_port;
    wait_core_up();
    run = DRAIN_RUN;
    void'($value$plusargs("drain_run=%d", run));

    // A beat alone meets no wait, and its release delay dates the grants below.
    auto_drain = 1;
    load(0, 1, 0, 1, TRAFFIC_NONE);
    wait_loaded();
    push_beat(0, 0, 0, KIND_WRITE);
    wait_until_idle();
    wait_delay = release_delay;

    auto_drain = 0;
    filler_slot = SLOTS - 1;
    load(filler_slot, 1, 480, 16);
    wait_state(filler_slot, RELEASED);

    auto_drain = 1;
    drain_shuffle = 0;
    drain_run = run;
    wait_check = 1;
    for (int round = 0; round < SCHEDULE_ROUNDS; round++) begin
      slots.delete();
      for (int s = 0; s < filler_slot; s++) begin
        load(s, model.generation[s] + 1, 2 * s, 1, TRAFFIC_NONE);
        slots.push_back(s);
      end
      wait_loaded();
      slots = shuffled(slots);
      for (int p = 0; p < PORTS; p++)
        repeat (random_below(4)) push_gap(p);
      first_port = random_below(PORTS);
      foreach (slots[i])
        push_beat((first_port + i) % PORTS, slots[i], 0, KIND_WRITE);
      foreach (slots[i])
        wait_state(slots[i], FREE);
    end
    core_wait(wait_delay + 2);
    wait_check = 0;
    drain_run = 0;
    drain_now(filler_slot, 0, 1);

    $display("FIGURE release_delay_edges %0d", wait_delay);
    $display("FIGURE drain_group_run_longest %0d", longest_run);
    $display("FIGURE write_wait_longest_cycles %0d", longest_wait);
    if (longest_run != run)
      report_error($sformatf("drain runs on one bank group reached %0d, %0d intended", longest_run, run));
  endtask
