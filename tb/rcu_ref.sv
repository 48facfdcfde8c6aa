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

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_HASH_MASK      = 12'h004;
  localparam logic [11:0] REG_ERR_STATUS     = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR  = 12'h00C;
  localparam logic [11:0] REG_SLOT_BUSY      = 12'h010;
  localparam logic [11:0] REG_SLOT_RELEASED  = 12'h014;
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

    function void flag(int index);
      err_status[index] = 1'b1;
      errors++;
    endfunction

    function bit all_free();
      for (int s = 0; s < SLOTS; s++)
        if (state[s] != FREE)
          return 0;
      return 1;
    endfunction

    function bit awaiting_release(int s);
      return state[s] == ARMED && written[s] == count[s];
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
          flag(ERR_DESC_COUNT);
          desc_refused++;
        end
        DESC_RANGE: begin
          flag(ERR_DESC_RANGE);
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

    function beat_fate_t beat_sent(logic [15:0] tag, logic [127:0] value, bit without_credit, int edge_index);
      beat_fate_t fate;
      int s;
      int k;
      s = int'(tag[11:7]);
      k = int'(tag[6:0]);
      fate = without_credit ? BEAT_CREDIT : beat_fate(tag);
      case (fate)
        BEAT_CREDIT: flag(ERR_CREDIT);
        BEAT_STALE:  flag(ERR_BEAT_STALE);
        BEAT_RANGE:  flag(ERR_BEAT_RANGE);
        default: begin
          if (beat_present[s][k] && !duplicates_sent)
            report_error($sformatf("bench sent beat %0d of slot %0d twice", k, s));
          beat_present[s][k] = 1;
          beat_data[s][k] = value;
          beats_written++;
          // Once a duplicate has completed the count, a later beat is written but not counted.
          if (written[s] < count[s]) begin
            written[s]++;
            last_write_edge[s] = edge_index;
          end
        end
      endcase
      if (fate != BEAT_WRITTEN)
        beats_dropped++;
      return fate;
    endfunction

    // RELEASES
    function void release_seen(int s, int edge_index);
      if (state[s] != ARMED)
        report_error($sformatf("release of slot %0d at edge %0d while it is %s", s, edge_index, state[s].name()));
      else if (written[s] != count[s])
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
        flag(ERR_DRAIN_STATE);
      else if (row >= tile_rows(count[s]))
        flag(ERR_DRAIN_RANGE);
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
      return word <= REG_SLOT_RELEASED || (word >= REG_BEATS_WRITTEN && word <= REG_ERRORS);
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

    // Applies a completed write and returns whether it must end with PSLVERR.
    function bit write_done(logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (!mapped(address))
        return 1;
      case (word)
        REG_HASH_MASK: begin
          if (!all_free()) begin
            flag(ERR_HASH_BUSY);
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
        default: ;
      endcase
      return 0;
    endfunction
  endclass

endpackage
