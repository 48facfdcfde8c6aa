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
        model.flag(ERR_HASH_BUSY);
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
    clear_errors();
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
    set_hash_mask(10'h000);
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
  endtask

  // REGISTER MAP
  task automatic test_registers();
    apb_result_t result;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h200, 12'h204, 12'h7FC, 12'hFFC};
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
  endtask
