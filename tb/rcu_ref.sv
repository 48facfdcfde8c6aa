// Transaction-level reference model of the return coalescer.
`timescale 1ns/1ps
package rcu_ref;

  // SIZES
  localparam int NUM_BANKS     = 16;
  localparam int SLOTS         = 32;
  localparam int PORTS         = 8;
  localparam int CREDITS       = 8;
  localparam int TILE_BEATS    = 128;
  localparam int STORE_ROWS    = 32 * NUM_BANKS;
  localparam int DRAIN_LATENCY = 8;
  localparam int CREDIT_START  = 16;       // first core edge that may sample a credit pulse
  localparam int RELEASE_DELAY = 6;        // edges from driving the last beat to sampling its release, at least
  localparam int DRAIN_RUN     = 2;        // drain requests in a row that may cover one bank
  localparam int WAIT_BOUND    = PORTS * DRAIN_RUN + PORTS - 1;   // cycles a port with queued beats goes without a grant

  // CAPTURE DELAYS OF ERR_FIRST
  localparam int CAPTURE_BEAT  = 4;        // from the edge that samples the beat
  localparam int CAPTURE_DESC  = 1;        // from the edge that samples desc_ready
  localparam int CAPTURE_DRAIN = 3;        // from the edge that samples the request
  localparam int CAPTURE_HASH  = 1;        // from the edge that performs the refused write

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_HASH_MASK      = 12'h004;
  localparam logic [11:0] REG_ERR_STATUS     = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR  = 12'h00C;
  localparam logic [11:0] REG_SLOT_BUSY      = 12'h010;
  localparam logic [11:0] REG_SLOT_RELEASED  = 12'h014;
  localparam logic [11:0] REG_ERR_FIRST      = 12'h018;
  localparam logic [11:0] REG_BEATS_WRITTEN  = 12'h020;
  localparam logic [11:0] REG_BEATS_DROPPED  = 12'h024;
  localparam logic [11:0] REG_REPLAYS        = 12'h028;
  localparam logic [11:0] REG_DESC_ARMED     = 12'h02C;
  localparam logic [11:0] REG_DESC_REFUSED   = 12'h030;
  localparam logic [11:0] REG_TILES_RELEASED = 12'h034;
  localparam logic [11:0] REG_ROWS_DRAINED   = 12'h038;
  localparam logic [11:0] REG_ERRORS         = 12'h03C;
  localparam logic [11:0] REG_SLOT_STATE     = 12'h100;
  localparam logic [11:0] REG_SLOT_BASE      = 12'h104;

  localparam logic [31:0] ID_VALUE = {16'h5243, 8'd32, 8'(NUM_BANKS)};

  // ERROR FLAGS
  localparam int ERR_CREDIT      = 0;
  localparam int ERR_BEAT_STALE  = 1;
  localparam int ERR_BEAT_RANGE  = 2;
  localparam int ERR_DESC_COUNT  = 3;
  localparam int ERR_DESC_RANGE  = 4;
  localparam int ERR_DRAIN_STATE = 5;
  localparam int ERR_DRAIN_RANGE = 6;
  localparam int ERR_HASH_BUSY   = 7;

  typedef enum int {FREE = 0, ARMED = 1, RELEASED = 2} slot_state_t;
  typedef enum int {BEAT_WRITTEN, BEAT_CREDIT, BEAT_STALE, BEAT_RANGE} beat_fate_t;
  typedef enum int {DESC_OK, DESC_COUNT, DESC_RANGE} desc_fate_t;

  // An error event or an ERR_FIRST clear. Its core edge is known to lie from low to high.
  typedef struct {
    int low;
    int high;
    bit clear;
    bit optional;                          // a clear that an APB reset abandoned may not happen at all
    bit cut;                               // the edge of a read, used only while listing outcomes
    int kind;
    int port;
  } first_item_t;

  typedef first_item_t first_list_t [$];
  typedef logic [31:0] word_list_t [$];
  typedef int edge_list_t [$];

  localparam int LAST_EDGE = 32'h3FFF_FFFF;

  function automatic logic [31:0] first_word(int kind, int port);
    return {21'd0, 3'(port), 1'b0, 3'(kind), 3'd0, 1'b1};
  endfunction

  function automatic string first_text(logic [31:0] word);
    if (!word[0])
      return $sformatf("%h (empty)", word);
    return $sformatf("%h (kind %0d port %0d)", word, word[6:4], word[10:8]);
  endfunction

  function automatic void add_word(ref word_list_t words, input logic [31:0] word);
    foreach (words[i])
      if (words[i] === word)
        return;
    words.push_back(word);
  endfunction

  function automatic void add_edge(ref edge_list_t edges, input int value, input int low, input int high);
    if (value < low || value > high)
      return;
    foreach (edges[i])
      if (edges[i] == value)
        return;
    edges.push_back(value);
  endfunction

  // ERROR REPORTING
  int unsigned error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so a run repeats exactly in every simulator.
  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B1 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // STORE MAPPING
  function automatic logic [2:0] row_hash(int row, logic [9:0] mask);
    logic [9:0] m;
    m = 10'(row) & mask;
    return m[2:0] ^ m[5:3] ^ m[8:6] ^ {2'b00, m[9]};
  endfunction

  function automatic int beat_bank(int row, int lane, logic [9:0] mask);
    return (8 * row + (lane ^ int'(row_hash(row, mask)))) % NUM_BANKS;
  endfunction

  function automatic int beat_address(int row, int lane, logic [9:0] mask);
    return (8 * row + (lane ^ int'(row_hash(row, mask)))) / NUM_BANKS;
  endfunction

  // FIELD PACKING
  function automatic logic [63:0] make_descriptor(int slot, int generation, int base, int count);
    logic [63:0] word;
    word = '0;
    word[4:0]   = 5'(slot);
    word[11:8]  = 4'(generation);
    word[25:16] = 10'(base);
    word[39:32] = 8'(count);
    return word;
  endfunction

  function automatic logic [15:0] make_tag(int generation, int slot, int beat);
    return {4'(generation), 5'(slot), 7'(beat)};
  endfunction

  function automatic int tile_rows(int count);
    return (count + 7) / 8;
  endfunction

  // MODEL
  class rcu_model;
    slot_state_t state [SLOTS];
    int generation [SLOTS];
    int base [SLOTS];
    int count [SLOTS];
    int written [SLOTS];
    int last_write_edge [SLOTS];
    int free_edge [SLOTS];                 // earliest edge at which a reload may complete
    logic [127:0] beat_data [SLOTS][TILE_BEATS];
    bit beat_present [SLOTS][TILE_BEATS];

    logic [9:0] hash_mask;
    logic [7:0] err_status;
    int unsigned beats_written;
    int unsigned beats_dropped;
    int unsigned replays;
    bit replays_known;
    int unsigned desc_armed;
    int unsigned desc_refused;
    int unsigned tiles_released;
    int unsigned rows_drained;
    int unsigned errors;
    bit duplicates_sent;                   // set while a test breaks the send-once rule on purpose
    bit sample_order_writes;               // beats are written as sampled, and those of one edge in one cycle

    // ERR_FIRST is one of first_states before the edges of first_items.
    first_item_t first_items [$];
    logic [31:0] first_states [$];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int s = 0; s < SLOTS; s++) begin
        state[s] = FREE;
        generation[s] = 0;
        base[s] = 0;
        count[s] = 0;
        written[s] = 0;
        last_write_edge[s] = 0;
        free_edge[s] = 0;
        for (int k = 0; k < TILE_BEATS; k++)
          beat_present[s][k] = 0;
      end
      hash_mask = '0;
      err_status = '0;
      duplicates_sent = 0;
      sample_order_writes = 1;
      first_items.delete();
      first_states = '{32'd0};
      clear_counters();
    endfunction

    function void clear_counters();
      beats_written = 0;
      beats_dropped = 0;
      replays = 0;
      replays_known = 1;
      desc_armed = 0;
      desc_refused = 0;
      tiles_released = 0;
      rows_drained = 0;
      errors = 0;
    endfunction

    function void flag(int index, int capture_low, int capture_high, int port = 0);
      err_status[index] = 1'b1;
      errors++;
      first_items.push_back('{capture_low, capture_high, 0, 0, 0, index, port});
    endfunction

    function bit all_free();
      for (int s = 0; s < SLOTS; s++)
        if (state[s] != FREE)
          return 0;
      return 1;
    endfunction

    function bit awaiting_release(int s);
      return state[s] == ARMED && written[s] >= count[s];
    endfunction

    // DESCRIPTORS
    function desc_fate_t descriptor_fate(logic [63:0] word);
      int beats;
      int first_row;
      beats = int'(word[39:32]);
      first_row = int'(word[25:16]);
      if (beats == 0 || beats > TILE_BEATS)
        return DESC_COUNT;
      if (first_row + tile_rows(beats) > STORE_ROWS)
        return DESC_RANGE;
      return DESC_OK;
    endfunction

    function void descriptor_done(logic [63:0] word, int edge_index);
      int s;
      s = int'(word[4:0]);
      case (descriptor_fate(word))
        DESC_COUNT: begin
          flag(ERR_DESC_COUNT, edge_index + CAPTURE_DESC, edge_index + CAPTURE_DESC);
          desc_refused++;
        end
        DESC_RANGE: begin
          flag(ERR_DESC_RANGE, edge_index + CAPTURE_DESC, edge_index + CAPTURE_DESC);
          desc_refused++;
        end
        default: begin
          if (state[s] != FREE)
            report_error($sformatf("descriptor for slot %0d completed at edge %0d while the slot is %s",
                                   s, edge_index, state[s].name()));
          else if (edge_index < free_edge[s])
            report_error($sformatf("descriptor for slot %0d completed at edge %0d, before the slot is free at edge %0d",
                                   s, edge_index, free_edge[s]));
          state[s] = ARMED;
          generation[s] = int'(word[11:8]);
          base[s] = int'(word[25:16]);
          count[s] = int'(word[39:32]);
          written[s] = 0;
          for (int k = 0; k < TILE_BEATS; k++)
            beat_present[s][k] = 0;
          desc_armed++;
        end
      endcase
    endfunction

    // BEATS
    function beat_fate_t beat_fate(logic [15:0] tag);
      int s;
      s = int'(tag[11:7]);
      if (state[s] != ARMED || generation[s] != int'(tag[15:12]))
        return BEAT_STALE;
      if (int'(tag[6:0]) >= count[s])
        return BEAT_RANGE;
      return BEAT_WRITTEN;
    endfunction

    function beat_fate_t beat_sent(logic [15:0] tag, logic [127:0] value, bit without_credit, int edge_index,
                                   int port);
      beat_fate_t fate;
      int s;
      int k;
      int capture;
      s = int'(tag[11:7]);
      k = int'(tag[6:0]);
      capture = edge_index + CAPTURE_BEAT;
      fate = without_credit ? BEAT_CREDIT : beat_fate(tag);
      case (fate)
        BEAT_CREDIT: flag(ERR_CREDIT, capture, capture, port);
        BEAT_STALE:  flag(ERR_BEAT_STALE, capture, capture, port);
        BEAT_RANGE:  flag(ERR_BEAT_RANGE, capture, capture, port);
        default: begin
          if (beat_present[s][k] && !duplicates_sent)
            report_error($sformatf("bench sent beat %0d of slot %0d twice", k, s));
          beat_present[s][k] = 1;
          beat_data[s][k] = value;
          beats_written++;
          // Once a duplicate has completed the count, a later beat is written but not counted. A
          // beat written in the cycle that completes the count is counted with it.
          if (written[s] < count[s]) begin
            written[s]++;
            last_write_edge[s] = edge_index;
          end
          else if (sample_order_writes && edge_index == last_write_edge[s])
            written[s]++;
        end
      endcase
      if (fate != BEAT_WRITTEN)
        beats_dropped++;
      return fate;
    endfunction

    // A beat of the slot's previous tile, written after the slot was armed again, counted into
    // the new tile at the store place of beat k.
    function void carried_beat(int s, int k, logic [127:0] value);
      written[s]++;
      beat_present[s][k] = 1;
      beat_data[s][k] = value;
    endfunction

    // RELEASES
    function void release_seen(int s, int edge_index);
      if (state[s] != ARMED)
        report_error($sformatf("release of slot %0d at edge %0d while it is %s", s, edge_index, state[s].name()));
      else if (written[s] < count[s])
        report_error($sformatf("release of slot %0d at edge %0d with %0d of %0d beats written",
                               s, edge_index, written[s], count[s]));
      else if (edge_index < last_write_edge[s] + RELEASE_DELAY)
        report_error($sformatf("release of slot %0d at edge %0d, only %0d edges after its last beat",
                               s, edge_index, edge_index - last_write_edge[s]));
      state[s] = RELEASED;
      tiles_released++;
    endfunction

    // DRAIN
    // The request is sampled at edge_index. The returned row is the tile as it was at release.
    function void drain_request(int s, int row, bit last, int edge_index,
                                output bit refused, output logic [1023:0] row_data);
      row_data = '0;
      refused = 1;
      if (state[s] != RELEASED)
        flag(ERR_DRAIN_STATE, edge_index + CAPTURE_DRAIN, edge_index + CAPTURE_DRAIN);
      else if (row >= tile_rows(count[s]))
        flag(ERR_DRAIN_RANGE, edge_index + CAPTURE_DRAIN, edge_index + CAPTURE_DRAIN);
      else begin
        refused = 0;
        for (int lane = 0; lane < 8; lane++)
          if (8 * row + lane < count[s])
            row_data[128 * lane +: 128] = beat_data[s][8 * row + lane];
        rows_drained++;
        if (last) begin
          state[s] = FREE;
          free_edge[s] = edge_index + 2;
        end
      end
    endfunction

    // REGISTERS
    function logic [31:0] slot_state_word(int s);
      return {8'd0, 8'(written[s]), 8'(count[s]), 4'(generation[s]), 2'b00, 2'(int'(state[s]))};
    endfunction

    function bit mapped(logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word >= 12'h100 && word < 12'h200)
        return 1;
      return word <= REG_SLOT_RELEASED || word == REG_ERR_FIRST || (word >= REG_BEATS_WRITTEN && word <= REG_ERRORS);
    endfunction

    function logic [31:0] read_value(logic [11:0] address);
      logic [11:0] word;
      logic [31:0] value;
      int s;
      word = {address[11:2], 2'b00};
      value = '0;
      if (word >= 12'h100 && word < 12'h200) begin
        s = int'((word - 12'h100) >> 3);
        return word[2] ? {22'd0, 10'(base[s])} : slot_state_word(s);
      end
      case (word)
        REG_ID:             value = ID_VALUE;
        REG_HASH_MASK:      value = {22'd0, hash_mask};
        REG_ERR_STATUS:     value = {24'd0, err_status};
        REG_SLOT_BUSY:      for (int i = 0; i < SLOTS; i++) value[i] = state[i] != FREE;
        REG_SLOT_RELEASED:  for (int i = 0; i < SLOTS; i++) value[i] = state[i] == RELEASED;
        REG_ERR_FIRST:      value = first_value();
        REG_BEATS_WRITTEN:  value = beats_written;
        REG_BEATS_DROPPED:  value = beats_dropped;
        REG_REPLAYS:        value = replays;
        REG_DESC_ARMED:     value = desc_armed;
        REG_DESC_REFUSED:   value = desc_refused;
        REG_TILES_RELEASED: value = tiles_released;
        REG_ROWS_DRAINED:   value = rows_drained;
        REG_ERRORS:         value = errors;
        default:            value = '0;
      endcase
      return value;
    endfunction

    // Applies a completed write and returns whether it must end with PSLVERR. The access window
    // spans the core edges first_edge to last_edge, and the core performs the write at an edge a
    // with a and a+1 both in it.
    function bit write_done(logic [11:0] address, logic [31:0] value, logic [3:0] strobe, int first_edge = 0,
                            int last_edge = 0);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (!mapped(address))
        return 1;
      case (word)
        REG_HASH_MASK: begin
          if (!all_free()) begin
            flag(ERR_HASH_BUSY, first_edge + CAPTURE_HASH, last_edge - 1 + CAPTURE_HASH);
            return 1;
          end
          if (strobe[0])
            hash_mask[7:0] = value[7:0];
          if (strobe[1])
            hash_mask[9:8] = value[9:8];
        end
        REG_ERR_STATUS: begin
          if (strobe[0])
            err_status = err_status & ~value[7:0];
        end
        REG_COUNTER_CLEAR: begin
          if (strobe[0] && value[0])
            clear_counters();
        end
        REG_ERR_FIRST: begin
          if (strobe[0] && value[0])
            first_items.push_back('{first_edge, last_edge - 1, 1, 0, 0, 0, 0});
        end
        default: ;
      endcase
      return 0;
    endfunction

    // FIRST ERROR
    // Items whose windows overlap form a group. Every placement of the group's items within their
    // windows is tried from every value that the register may hold before the group. Only the
    // order against the other items matters, so a window is tried at its ends and next to them.
    function logic [31:0] first_step(logic [31:0] state, first_list_t group, edge_list_t edges);
      edge_list_t order;
      int cut_edge;
      int kind;
      int port;
      bit clear;
      cut_edge = LAST_EDGE;
      foreach (group[i])
        if (group[i].cut)
          cut_edge = edges[i];
      foreach (group[i])
        if (!group[i].cut)
          add_edge(order, edges[i], 0, cut_edge);
      order.sort();
      foreach (order[o]) begin
        clear = 0;
        kind = 8;
        port = 8;
        foreach (group[i]) begin
          if (group[i].cut || edges[i] != order[o])
            continue;
          if (group[i].clear)
            clear = 1;
          else if (group[i].kind < kind || (group[i].kind == kind && group[i].port < port)) begin
            kind = group[i].kind;
            port = group[i].port;
          end
        end
        if (clear)
          state = kind < 8 ? first_word(kind, port) : 32'd0;
        else if (!state[0] && kind < 8)
          state = first_word(kind, port);
      end
      return state;
    endfunction

    function word_list_t first_group(word_list_t states, first_list_t group);
      word_list_t result;
      edge_list_t options;
      edge_list_t own;
      edge_list_t edges;
      int option_first [$];
      int option_count [$];
      int pick [$];
      int i;
      foreach (group[g]) begin
        own.delete();
        add_edge(own, group[g].low, group[g].low, group[g].high);
        add_edge(own, group[g].high, group[g].low, group[g].high);
        if (group[g].low != group[g].high || group[g].cut)
          foreach (group[j])
            for (int step = -1; step <= 1; step++) begin
              add_edge(own, group[j].low + step, group[g].low, group[g].high);
              add_edge(own, group[j].high + step, group[g].low, group[g].high);
            end
        if (group[g].optional)
          own.push_back(LAST_EDGE + 1);
        option_first.push_back(options.size());
        option_count.push_back(own.size());
        foreach (own[k])
          options.push_back(own[k]);
        pick.push_back(0);
      end
      forever begin
        edges.delete();
        foreach (group[g])
          edges.push_back(options[option_first[g] + pick[g]]);
        foreach (states[s])
          add_word(result, first_step(states[s], group, edges));
        i = 0;
        while (i < group.size()) begin
          pick[i]++;
          if (pick[i] < option_count[i])
            break;
          pick[i] = 0;
          i++;
        end
        if (i == group.size())
          break;
      end
      return result;
    endfunction

    // The values that a read may return when the register is sampled after an edge from read_low
    // to read_high.
    function word_list_t first_outcomes(int read_low, int read_high);
      first_list_t items;
      first_list_t group;
      first_item_t held;
      word_list_t states;
      int reach;
      int i;
      int j;
      bit has_cut;
      items = first_items;
      items.push_back('{read_low, read_high, 0, 0, 1, 0, 0});
      for (i = 1; i < items.size(); i++) begin
        held = items[i];
        j = i - 1;
        while (j >= 0 && items[j].low > held.low) begin
          items[j + 1] = items[j];
          j--;
        end
        items[j + 1] = held;
      end
      states = first_states;
      i = 0;
      while (i < items.size()) begin
        group.delete();
        reach = items[i].high;
        has_cut = 0;
        while (i < items.size() && (group.size() == 0 || items[i].low <= reach)) begin
          group.push_back(items[i]);
          if (items[i].high > reach)
            reach = items[i].high;
          has_cut |= items[i].cut;
          i++;
        end
        states = first_group(states, group);
        if (has_cut)
          break;
      end
      return states;
    endfunction

    function logic [31:0] first_value();
      word_list_t states;
      states = first_outcomes(LAST_EDGE, LAST_EDGE);
      return states[0];
    endfunction

    // After a read the register is known, and items that can no longer change it are dropped.
    function void first_hold(logic [31:0] value, int low, int high);
      first_list_t kept;
      foreach (first_items[i])
        if (value[0] ? first_items[i].low > high : first_items[i].high > low)
          kept.push_back(first_items[i]);
      first_items = kept;
      first_states = '{value};
    endfunction

    // A read shows the register as it was before the edge a that performs it, that is after an
    // edge from first_edge - 1 to last_edge - 2.
    function void first_read(logic [31:0] value, int first_edge, int last_edge);
      word_list_t allowed;
      string text;
      bit found;
      allowed = first_outcomes(first_edge - 1, last_edge - 2);
      found = 0;
      text = "";
      foreach (allowed[i]) begin
        found |= allowed[i] === value;
        text = {text, " ", first_text(allowed[i])};
      end
      if (!found)
        report_error($sformatf("ERR_FIRST read %s in the access window from edge %0d to %0d, expected%s",
                               first_text(value), first_edge, last_edge, text));
      first_hold(value, first_edge - 1, last_edge - 2);
    endfunction

    // A clear abandoned by an APB reset is performed after the edge first_edge or not at all. It
    // is never performed when no access phase was sampled (first_edge 0).
    function void first_abandoned_clear(int first_edge, int last_edge);
      if (first_edge > 0)
        first_items.push_back('{first_edge, last_edge, 1, 1, 0, 0, 0});
    endfunction
  endclass

endpackage
