// Core-domain registers behind the APB bridge.
module rcu_regs #(
  parameter NUM_BANKS = 16
) (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             acc_valid,
  input      [9:0]  acc_addr,             // word address, paddr[11:2]
  input             acc_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0] acc_wdata,            // bits 31:10 are written to no register
  input      [3:0]  acc_strb,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg [31:0] acc_rdata,            // valid in the cycle after acc_valid
  output            acc_err,

  output reg [9:0]  hash_mask,

  input      [31:0] slot_armed,
  input      [31:0] slot_released,
  output     [4:0]  reg_slot,
  input      [1:0]  reg_state,
  input      [3:0]  reg_gen,
  input      [7:0]  reg_count,
  input      [9:0]  reg_base,
  input      [7:0]  reg_written,

  input      [7:0]  ev_beat_written,
  input      [7:0]  ev_drop_stale,
  input      [7:0]  ev_drop_range,
  input      [7:0]  ev_drop_credit,
  input      [7:0]  ev_replay,
  input             ev_desc_armed,
  input             ev_desc_count,
  input             ev_desc_range,
  input             ev_tile_released,
  input             ev_row_drained,
  input             ev_drain_state,
  input             ev_drain_range
);

  localparam [9:0] ADDR_ID            = 10'h000;
  localparam [9:0] ADDR_HASH_MASK     = 10'h001;
  localparam [9:0] ADDR_ERR_STATUS    = 10'h002;
  localparam [9:0] ADDR_COUNTER_CLEAR = 10'h003;
  localparam [9:0] ADDR_SLOT_BUSY     = 10'h004;
  localparam [9:0] ADDR_SLOT_RELEASED = 10'h005;
  localparam [9:0] ADDR_ERR_FIRST     = 10'h006;

  localparam integer BANK_COUNT = NUM_BANKS;
  localparam [7:0]   BANKS      = BANK_COUNT[7:0];

  // ADDRESS DECODE
  wire [31:0] slot_busy = slot_armed | slot_released;
  wire        all_free  = slot_busy == 32'd0;

  wire in_counters = acc_addr[9:3] == 7'h01;
  wire in_slots    = acc_addr[9:6] == 4'h1;
  wire in_control  = acc_addr <= ADDR_ERR_FIRST;
  wire mapped      = in_control | in_counters | in_slots;

  wire write_hash  = acc_valid & acc_write & (acc_addr == ADDR_HASH_MASK);
  wire hash_busy   = write_hash & ~all_free;
  wire write_err   = acc_valid & acc_write & (acc_addr == ADDR_ERR_STATUS) & acc_strb[0];
  wire write_clear = acc_valid & acc_write & (acc_addr == ADDR_COUNTER_CLEAR) & acc_strb[0] & acc_wdata[0];
  wire write_first = acc_valid & acc_write & (acc_addr == ADDR_ERR_FIRST) & acc_strb[0] & acc_wdata[0];

  assign acc_err  = ~mapped | (acc_write & (acc_addr == ADDR_HASH_MASK) & ~all_free);
  assign reg_slot = acc_addr[5:1];

  // HASH MASK
  always @(posedge clk) begin
    if (!rst_n) begin
      hash_mask <= 10'd0;
    end else if (write_hash & all_free) begin
      if (acc_strb[0])
        hash_mask[7:0] <= acc_wdata[7:0];
      if (acc_strb[1])
        hash_mask[9:8] <= acc_wdata[9:8];
    end
  end

  // EVENT CAPTURE
  reg [7:0] written_q;
  reg [7:0] stale_q;
  reg [7:0] range_q;
  reg [7:0] credit_q;
  reg [7:0] replay_q;
  reg       armed_q;
  reg       desc_count_q;
  reg       desc_range_q;
  reg       released_q;
  reg       drained_q;
  reg       drain_state_q;
  reg       drain_range_q;
  reg       hash_busy_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      written_q     <= 8'd0;
      stale_q       <= 8'd0;
      range_q       <= 8'd0;
      credit_q      <= 8'd0;
      replay_q      <= 8'd0;
      armed_q       <= 1'b0;
      desc_count_q  <= 1'b0;
      desc_range_q  <= 1'b0;
      released_q    <= 1'b0;
      drained_q     <= 1'b0;
      drain_state_q <= 1'b0;
      drain_range_q <= 1'b0;
      hash_busy_q   <= 1'b0;
    end else begin
      written_q     <= ev_beat_written;
      stale_q       <= ev_drop_stale;
      range_q       <= ev_drop_range;
      credit_q      <= ev_drop_credit;
      replay_q      <= ev_replay;
      armed_q       <= ev_desc_armed;
      desc_count_q  <= ev_desc_count;
      desc_range_q  <= ev_desc_range;
      released_q    <= ev_tile_released;
      drained_q     <= ev_row_drained;
      drain_state_q <= ev_drain_state;
      drain_range_q <= ev_drain_range;
      hash_busy_q   <= hash_busy;
    end
  end

  // ERROR STATUS
  reg  [7:0] err_status;
  wire [7:0] err_set = {hash_busy_q, drain_range_q, drain_state_q, desc_range_q,
             desc_count_q, |range_q, |stale_q, |credit_q};
  wire [7:0] err_clear = acc_wdata[7:0] & {8{write_err}};

  // A flag raised in the cycle of its clear stays set.
  always @(posedge clk) begin
    if (!rst_n)
      err_status <= 8'd0;
    else
      err_status <= (err_status & ~err_clear) | err_set;
  end

  // FIRST ERROR
  // The lowest status bit wins, and within a beat kind the lowest port. The
  // lowest port of each beat kind is found beside the kind, so that the
  // capture stays a few gates deep. An event in the cycle of the clear is
  // taken.
  reg [2:0] event_kind;
  reg [2:0] credit_port;
  reg [2:0] stale_port;
  reg [2:0] range_port;
  integer   bit_index;

  always @(*) begin
    event_kind  = 3'd0;
    credit_port = 3'd0;
    stale_port  = 3'd0;
    range_port  = 3'd0;
    for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
      if (err_set[bit_index])
        event_kind = bit_index[2:0];
      if (credit_q[bit_index])
        credit_port = bit_index[2:0];
      if (stale_q[bit_index])
        stale_port = bit_index[2:0];
      if (range_q[bit_index])
        range_port = bit_index[2:0];
    end
  end

  wire [2:0] event_port = err_set[0] ? credit_port : (err_set[1] ? stale_port : range_port);

  reg       first_valid;
  reg [2:0] first_kind;
  reg [2:0] first_port;
  wire      take_event = (~first_valid | write_first) & (err_set != 8'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_kind  <= 3'd0;
      first_port  <= 3'd0;
    end else if (take_event) begin
      first_valid <= 1'b1;
      first_kind  <= event_kind;
      first_port  <= event_port;
    end else if (write_first) begin
      first_valid <= 1'b0;
      first_kind  <= 3'd0;
      first_port  <= 3'd0;
    end
  end

  wire refused = desc_count_q | desc_range_q;

  // INCREMENTS
  // The sums are registered before the add, so the counters trail their events
  // by a few cycles.
  reg [4:0] count_dropped;
  reg [3:0] count_written;
  reg [3:0] count_replays;
  integer   p;

  always @(*) begin
    count_dropped = 5'd0;
    count_written = 4'd0;
    count_replays = 4'd0;
    for (p = 0; p < 8; p = p + 1) begin
      count_dropped = count_dropped + {4'd0, stale_q[p]} + {4'd0, range_q[p]} + {4'd0, credit_q[p]};
      count_written = count_written + {3'd0, written_q[p]};
      count_replays = count_replays + {3'd0, replay_q[p]};
    end
  end

  wire [2:0] count_other = {2'd0, refused} + {2'd0, drain_state_q} + {2'd0, drain_range_q} + {2'd0, hash_busy_q};

  reg [4:0] dropped_q;
  reg [3:0] written_sum_q;
  reg [3:0] replays_q;
  reg [2:0] other_q;
  reg       armed_sum_q;
  reg       refused_q;
  reg       released_sum_q;
  reg       drained_sum_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      dropped_q      <= 5'd0;
      written_sum_q  <= 4'd0;
      replays_q      <= 4'd0;
      other_q        <= 3'd0;
      armed_sum_q    <= 1'b0;
      refused_q      <= 1'b0;
      released_sum_q <= 1'b0;
      drained_sum_q  <= 1'b0;
    end else begin
      dropped_q      <= count_dropped;
      written_sum_q  <= count_written;
      replays_q      <= count_replays;
      other_q        <= count_other;
      armed_sum_q    <= armed_q;
      refused_q      <= refused;
      released_sum_q <= released_q;
      drained_sum_q  <= drained_q;
    end
  end

  reg [4:0] increment [0:7];

  always @(posedge clk) begin
    if (!rst_n) begin
      increment[0] <= 5'd0;
      increment[1] <= 5'd0;
      increment[2] <= 5'd0;
      increment[3] <= 5'd0;
      increment[4] <= 5'd0;
      increment[5] <= 5'd0;
      increment[6] <= 5'd0;
      increment[7] <= 5'd0;
    end else begin
      increment[0] <= {1'b0, written_sum_q};
      increment[1] <= dropped_q;
      increment[2] <= {1'b0, replays_q};
      increment[3] <= {4'd0, armed_sum_q};
      increment[4] <= {4'd0, refused_q};
      increment[5] <= {4'd0, released_sum_q};
      increment[6] <= {4'd0, drained_sum_q};
      increment[7] <= dropped_q + {2'd0, other_q};
    end
  end

  // EVENT COUNTERS
  // The clear is registered first because it fans out to every counter bit.
  reg clear_q;

  always @(posedge clk) begin
    if (!rst_n)
      clear_q <= 1'b0;
    else
      clear_q <= write_clear;
  end

  // The carry out of the low byte selects a stored copy of the upper bits plus one.
  // The copy is refreshed a byte at a time and is exact two counting edges after a
  // carry. An increment is at most 31, so the low byte takes at least eight such
  // edges to carry again.
  wire [255:0] counter_all;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_counter
      wire        enable = ~rst_n | clear_q | (increment[c] != 5'd0);
      wire        gated_clk;
      reg  [7:0]  low;
      reg  [23:0] high;
      reg  [23:0] high_up;
      wire [8:0]  low_sum = {1'b0, low} + {4'd0, increment[c]};
      reg  [1:0]  bytes_full;           // high[7:0], high[15:0] all ones at the last edge

      rcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!rst_n | clear_q) begin
          low        <= 8'd0;
          high       <= 24'd0;
          high_up    <= 24'd1;
          bytes_full <= 2'd0;
        end else begin
          low        <= low_sum[7:0];
          high       <= low_sum[8] ? high_up : high;
          high_up    <= {high[23:16] + {7'd0, bytes_full[1]}, high[15:8] + {7'd0, bytes_full[0]}, high[7:0] + 8'd1};
          bytes_full <= {&high[15:0], &high[7:0]};
        end
      end

      assign counter_all[32*c +: 32] = {high, low};
    end
  endgenerate

  // READ DATA
  // The word is selected and registered in the access cycle, and the bridge takes
  // it in the next one.
  reg [31:0] slot_word_q;
  reg [31:0] counter_q;
  reg [31:0] control_q;
  reg        in_slots_q;
  reg        in_counters_q;
  reg        in_control_q;
  reg [31:0] control_word;

  always @(*) begin
    case (acc_addr[2:0])
      ADDR_ID[2:0]:            control_word = {16'h5243, 8'd32, BANKS};
      ADDR_HASH_MASK[2:0]:     control_word = {22'd0, hash_mask};
      ADDR_ERR_STATUS[2:0]:    control_word = {24'd0, err_status};
      ADDR_SLOT_BUSY[2:0]:     control_word = slot_busy;
      ADDR_SLOT_RELEASED[2:0]: control_word = slot_released;
      ADDR_ERR_FIRST[2:0]:     control_word = {21'd0, first_port, 1'b0, first_kind, 3'd0, first_valid};
      default:                 control_word = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    slot_word_q   <= acc_addr[0] ? {22'd0, reg_base} : {8'd0, reg_written, reg_count, reg_gen, 2'd0, reg_state};
    counter_q     <= counter_all[32*acc_addr[2:0] +: 32];
    control_q     <= control_word;
    in_slots_q    <= in_slots;
    in_counters_q <= in_counters;
    in_control_q  <= in_control;
  end

  always @(*) begin
    if (in_slots_q)
      acc_rdata = slot_word_q;
    else if (in_counters_q)
      acc_rdata = counter_q;
    else if (in_control_q)
      acc_rdata = control_q;
    else
      acc_rdata = 32'd0;
  end

endmodule
