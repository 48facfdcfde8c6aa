// Ingress port: beat intake, checks, bank decode, credit FIFO and replay queue.
module rcu_ingress #(
  parameter NUM_BANKS = 16
) (
  input                      clk,
  input                      rst_n,
  input                      output_rst_n,      // gates in_credit only
  input                      scan_en,

  input                      in_valid,
  input      [15:0]          in_tag,
  input      [127:0]         in_data,
  output                     in_credit,
  input                      credit_enable,

  output     [4:0]           lookup_slot,
  input      [1:0]           lookup_state,
  input      [3:0]           lookup_gen,
  input      [9:0]           lookup_base,
  input      [7:0]           lookup_count,

  input      [9:0]           hash_mask,
  input      [NUM_BANKS-1:0] res_mask,

  output     [NUM_BANKS-1:0] request,
  input                      grant,

  output     [7:0]           write_address,
  output     [127:0]         write_data,
  output     [4:0]           grant_slot,
  output reg                 grant_valid,

  output reg                 ev_replay,
  output reg                 ev_drop_credit,
  output reg                 ev_drop_stale,
  output reg                 ev_drop_range
);

  localparam BANK_BITS = (NUM_BANKS > 16) ? 5 : (NUM_BANKS > 8) ? 4 : 3;
  localparam QUADS = NUM_BANKS / 4;
  localparam ENTRY_BITS = NUM_BANKS + 8 + 5 + 128;   // bank one-hot, address, slot, data
  localparam [1:0] SLOT_ARMED = 2'd1;

  integer j;

  // I0 INPUT REGISTER
  reg         i0_valid;
  reg [15:0]  i0_tag;
  reg [127:0] i0_data;

  always @(posedge clk) begin
    if (!rst_n)
      i0_valid <= 1'b0;
    else
      i0_valid <= in_valid;
  end

  always @(posedge clk) begin
    i0_tag <= in_tag;
    i0_data <= in_data;
  end

  // I1 LOOKUP AND CHECKS
  reg  [3:0] held;                          // credits the sender holds, less the last pulse
  reg        credit;
  wire       credit_ok = (|held) | credit;
  wire [3:0] tag_generation = i0_tag[15:12];
  wire [6:0] tag_beat = i0_tag[6:0];
  wire       stale = (lookup_state != SLOT_ARMED) | (lookup_gen != tag_generation);
  wire       out_of_range = {1'b0, tag_beat} >= lookup_count;
  wire [9:0] row = lookup_base + {6'd0, tag_beat[6:3]};
  wire       accept = i0_valid & credit_ok;

  assign lookup_slot = i0_tag[11:7];

  reg         i1_valid;
  reg         i1_violation;
  reg         i1_stale;
  reg         i1_range;
  wire [9:0]   i1_row;
  wire [2:0]   i1_lane;
  wire [4:0]   i1_slot;
  wire [127:0] i1_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
      i1_violation <= 1'b0;
      i1_stale <= 1'b0;
      i1_range <= 1'b0;
    end else begin
      i1_valid <= i0_valid;
      i1_violation <= i0_valid & ~credit_ok;
      i1_stale <= accept & stale;
      i1_range <= accept & ~stale & out_of_range;
    end
  end

  // The beat fields load only with a beat in I0. Without one, I2 pushes nothing and
  // the bank vector that it offers the empty FIFO places is never requested.
  rcu_gated_register #(.WIDTH(146)) u_i1_beat (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (i0_valid),
    .d           ({row, tag_beat[2:0], i0_tag[11:7], i0_data}),
    .q           ({i1_row, i1_lane, i1_slot, i1_data})
  );

  // I2 HASH AND BANK DECODE
  wire [9:0]           masked_row = i1_row & hash_mask;
  wire [2:0]           row_hash = masked_row[2:0] ^ masked_row[5:3] ^ masked_row[8:6] ^ {2'b00, masked_row[9]};
  wire [2:0]           lane = i1_lane ^ row_hash;
  wire [BANK_BITS-1:0] bank_index;
  wire [7:0]           bank_address;

  generate
    if (NUM_BANKS == 8) begin : g_decode_8
      assign bank_index = lane;
      assign bank_address = i1_row[7:0];
    end else if (NUM_BANKS == 16) begin : g_decode_16
      assign bank_index = {i1_row[0], lane};
      assign bank_address = i1_row[8:1];
    end else begin : g_decode_divide
      // 8R div N and 8R mod N depend on the row alone, so the constant divide runs beside the hash.
      localparam [12:0]        DIVISOR = NUM_BANKS[12:0];
      localparam [BANK_BITS:0] WRAP = NUM_BANKS[BANK_BITS:0];
      wire [12:0]        row_linear = {i1_row, 3'b000};
      /* verilator lint_off UNUSEDSIGNAL */
      wire [12:0]        row_quotient = row_linear / DIVISOR;     // below 256 for rows in the store
      wire [12:0]        row_remainder = row_linear % DIVISOR;
      /* verilator lint_on UNUSEDSIGNAL */
      wire [BANK_BITS:0] lane_sum = row_remainder[BANK_BITS:0] + {{(BANK_BITS-2){1'b0}}, lane};
      wire               wrap = lane_sum >= WRAP;
      wire [BANK_BITS-1:0] wrapped_sum = lane_sum[BANK_BITS-1:0] - WRAP[BANK_BITS-1:0];
      assign bank_index = wrap ? wrapped_sum : lane_sum[BANK_BITS-1:0];
      assign bank_address = row_quotient[7:0] + {7'd0, wrap};
    end
  endgenerate

  wire [NUM_BANKS-1:0]  bank_select = {{(NUM_BANKS-1){1'b0}}, 1'b1} << bank_index;
  wire [ENTRY_BITS-1:0] decoded_entry = {i1_data, i1_slot, bank_address, bank_select};
  wire                  drop_return = i1_stale | i1_range;
  wire                  push = i1_valid & ~i1_violation & ~drop_return;

  // CREDIT FIFO
  // Entries hold the whole decoded beat. The bank vectors of the two oldest entries are also kept
  // in head registers, so the requests start at flops and no pointer mux sits in the I3 loop.
  reg  [7:0]           write_pointer;       // one-hot
  reg  [7:0]           read_pointer;        // one-hot, selects the bank vectors of entries 2 and 3
  reg  [7:0]           data_pointer;        // copy of read_pointer for the wide data select
  reg  [7:0]           occupancy;           // thermometer, bit k set when more than k entries
  reg  [NUM_BANKS-1:0] head_bank_0;
  reg  [NUM_BANKS-1:0] head_bank_1;
  wire [ENTRY_BITS*8-1:0] fifo_entries;

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_fifo
      rcu_gated_register #(.WIDTH(ENTRY_BITS)) u_entry (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (push & write_pointer[e]),
        .d           (decoded_entry),
        .q           (fifo_entries[ENTRY_BITS*e+ENTRY_BITS-1:ENTRY_BITS*e])
      );
    end
  endgenerate

  localparam REST_BITS = ENTRY_BITS - NUM_BANKS;

  wire [7:0] read_pointer_2 = {read_pointer[5:0], read_pointer[7:6]};
  wire [7:0] read_pointer_3 = {read_pointer[4:0], read_pointer[7:5]};
  wire [7:0] data_pointer_1 = {data_pointer[6:0], data_pointer[7]};

  reg  [NUM_BANKS-1:0] bank_fifo_2;
  reg  [NUM_BANKS-1:0] bank_fifo_3;
  reg  [REST_BITS-1:0] rest_fifo_0;
  reg  [REST_BITS-1:0] rest_fifo_1;

  always @(*) begin
    bank_fifo_2 = {NUM_BANKS{1'b0}};
    bank_fifo_3 = {NUM_BANKS{1'b0}};
    rest_fifo_0 = {REST_BITS{1'b0}};
    rest_fifo_1 = {REST_BITS{1'b0}};
    for (j = 0; j < 8; j = j + 1) begin
      bank_fifo_2 = bank_fifo_2 | ({NUM_BANKS{read_pointer_2[j]}} & fifo_entries[ENTRY_BITS*j +: NUM_BANKS]);
      bank_fifo_3 = bank_fifo_3 | ({NUM_BANKS{read_pointer_3[j]}} & fifo_entries[ENTRY_BITS*j +: NUM_BANKS]);
      rest_fifo_0 = rest_fifo_0 | ({REST_BITS{data_pointer[j]}} & fifo_entries[ENTRY_BITS*j+NUM_BANKS +: REST_BITS]);
      rest_fifo_1 = rest_fifo_1 | ({REST_BITS{data_pointer_1[j]}} & fifo_entries[ENTRY_BITS*j+NUM_BANKS +: REST_BITS]);
    end
  end

  // Bank vector at each of the first four places after this cycle's push. A place at or past
  // the occupancy can only be filled by the beat that I2 pushes now.
  wire [NUM_BANKS-1:0] bank_place_0 = occupancy[0] ? head_bank_0 : bank_select;
  wire [NUM_BANKS-1:0] bank_place_1 = occupancy[1] ? head_bank_1 : bank_select;
  wire [NUM_BANKS-1:0] bank_place_2 = occupancy[2] ? bank_fifo_2 : bank_select;
  wire [NUM_BANKS-1:0] bank_place_3 = occupancy[3] ? bank_fifo_3 : bank_select;

  // REPLAY QUEUE
  // The bank vectors are kept in age order. The data stays in two fixed entries, and
  // replay_older_slot tells which of them holds the older beat.
  reg  [1:0]           replay_count;        // thermometer
  reg                  replay_older_slot;
  reg  [NUM_BANKS-1:0] replay_bank_older;
  reg  [NUM_BANKS-1:0] replay_bank_younger;
  wire                 replay_free = ~replay_count[1];
  wire [REST_BITS-1:0] replay_rest_0;
  wire [REST_BITS-1:0] replay_rest_1;

  // A free entry loads the FIFO head every cycle. Only the count waits for the grant.
  wire load_slot_0 = replay_count[0] ? (replay_free & replay_older_slot) : ~replay_older_slot;
  wire load_slot_1 = replay_count[0] ? (replay_free & ~replay_older_slot) : replay_older_slot;

  rcu_gated_register #(.WIDTH(REST_BITS)) u_replay_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (load_slot_0),
    .d           (rest_fifo_0),
    .q           (replay_rest_0)
  );

  rcu_gated_register #(.WIDTH(REST_BITS)) u_replay_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (load_slot_1),
    .d           (rest_fifo_0),
    .q           (replay_rest_1)
  );

  wire [REST_BITS-1:0] rest_older = replay_older_slot ? replay_rest_1 : replay_rest_0;
  wire [REST_BITS-1:0] rest_younger = replay_older_slot ? replay_rest_0 : replay_rest_1;

  // I3 CANDIDATE CHOICE
  wire valid_older = replay_count[0];
  wire valid_younger = replay_count[1];
  wire valid_fifo_0 = occupancy[0];
  wire valid_fifo_1 = occupancy[1] & replay_free;

  // The drain reserves whole quads of banks, because a row starts at a multiple of four banks
  // and covers eight. One mask bit per quad therefore decides whether a candidate is ready.
  wire [QUADS-1:0] res_quad;
  wire [QUADS-1:0] quad_older;
  wire [QUADS-1:0] quad_younger;
  wire [QUADS-1:0] quad_fifo_0;
  wire [QUADS-1:0] quad_fifo_1;

  genvar k;
  generate
    for (k = 0; k < QUADS; k = k + 1) begin : g_quad
      assign res_quad[k] = res_mask[4*k];
      assign quad_older[k] = |replay_bank_older[4*k+3:4*k];
      assign quad_younger[k] = |replay_bank_younger[4*k+3:4*k];
      assign quad_fifo_0[k] = |head_bank_0[4*k+3:4*k];
      assign quad_fifo_1[k] = |head_bank_1[4*k+3:4*k];
    end
  endgenerate

  wire ready_older = valid_older & ~(|(quad_older & res_quad));
  wire ready_younger = valid_younger & ~(|(quad_younger & res_quad));
  wire ready_fifo_0 = valid_fifo_0 & ~(|(quad_fifo_0 & res_quad));
  wire ready_fifo_1 = valid_fifo_1 & ~(|(quad_fifo_1 & res_quad));

  wire pick_older = ready_older;
  wire pick_younger = ready_younger & ~ready_older;
  wire pick_fifo_0 = ready_fifo_0 & ~ready_older & ~ready_younger;
  wire pick_fifo_1 = ready_fifo_1 & ~ready_fifo_0 & ~ready_older & ~ready_younger;
  wire offer = ready_older | ready_younger | ready_fifo_0 | ready_fifo_1;

  // A reserved bank clears its own request bit, so a candidate waits only on the readiness of
  // the older ones and the oldest waits on none.
  assign request = ~res_mask & (({NUM_BANKS{valid_older}} & replay_bank_older)
                              | ({NUM_BANKS{valid_younger & ~ready_older}} & replay_bank_younger)
                              | ({NUM_BANKS{valid_fifo_0 & ~ready_older & ~ready_younger}} & head_bank_0)
                              | ({NUM_BANKS{valid_fifo_1 & ~ready_older & ~ready_younger & ~ready_fifo_0}} & head_bank_1));

  wire [REST_BITS-1:0] offered_rest = ({REST_BITS{pick_older}} & rest_older)
                                    | ({REST_BITS{pick_younger}} & rest_younger)
                                    | ({REST_BITS{pick_fifo_0}} & rest_fifo_0)
                                    | ({REST_BITS{pick_fifo_1}} & rest_fifo_1);

  // NEXT STATE FOR EACH GRANT OUTCOME
  // Every register that depends on the grant has both next values formed from registers, and
  // the grant only selects one. FIFO 0 moves into a free replay entry in every cycle in which
  // it is not granted, so its credit returns early. FIFO 1 is offered only while a replay entry
  // is free, which lets FIFO 0 move out of its way, so no entry leaves from the middle.
  wire move_kept = occupancy[0] & replay_free;
  wire move_granted = move_kept & ~pick_fifo_0;
  wire pop_one_kept = move_kept;
  wire pop_two_granted = pick_fifo_1;
  wire pop_one_granted = (pick_fifo_0 | move_granted) & ~pick_fifo_1;
  wire replay_leaves = pick_older | pick_younger;

  wire [7:0] occupancy_pushed = push ? {occupancy[6:0], 1'b1} : occupancy;
  wire [7:0] read_pointer_1 = {read_pointer[6:0], read_pointer[7]};
  wire [7:0] data_pointer_2 = {data_pointer[5:0], data_pointer[7:6]};

  // FIFO, not granted
  wire [7:0]           occupancy_kept = pop_one_kept ? {1'b0, occupancy_pushed[7:1]} : occupancy_pushed;
  wire [7:0]           read_pointer_kept = pop_one_kept ? read_pointer_1 : read_pointer;
  wire [7:0]           data_pointer_kept = pop_one_kept ? data_pointer_1 : data_pointer;
  wire [NUM_BANKS-1:0] head_bank_0_kept = pop_one_kept ? bank_place_1 : bank_place_0;
  wire [NUM_BANKS-1:0] head_bank_1_kept = pop_one_kept ? bank_place_2 : bank_place_1;

  // FIFO, granted
  reg  [7:0]           occupancy_granted;
  reg  [7:0]           read_pointer_granted;
  reg  [7:0]           data_pointer_granted;
  reg  [NUM_BANKS-1:0] head_bank_0_granted;
  reg  [NUM_BANKS-1:0] head_bank_1_granted;

  always @(*) begin
    if (pop_two_granted) begin
      occupancy_granted = {2'b00, occupancy_pushed[7:2]};
      read_pointer_granted = read_pointer_2;
      data_pointer_granted = data_pointer_2;
      head_bank_0_granted = bank_place_2;
      head_bank_1_granted = bank_place_3;
    end else if (pop_one_granted) begin
      occupancy_granted = {1'b0, occupancy_pushed[7:1]};
      read_pointer_granted = read_pointer_1;
      data_pointer_granted = data_pointer_1;
      head_bank_0_granted = bank_place_1;
      head_bank_1_granted = bank_place_2;
    end else begin
      occupancy_granted = occupancy_pushed;
      read_pointer_granted = read_pointer;
      data_pointer_granted = data_pointer;
      head_bank_0_granted = bank_place_0;
      head_bank_1_granted = bank_place_1;
    end
  end

  // Replay queue, both outcomes
  wire [1:0]           replay_count_kept = {replay_count[1] | (replay_count[0] & move_kept), replay_count[0] | move_kept};
  wire [1:0]           replay_count_granted = replay_leaves ? {1'b0, replay_count[1] | move_granted}
                                                            : {replay_count[1] | (replay_count[0] & move_granted), replay_count[0] | move_granted};
  wire [NUM_BANKS-1:0] replay_bank_older_kept = replay_count[0] ? replay_bank_older : head_bank_0;
  wire [NUM_BANKS-1:0] replay_bank_after_older = replay_count[1] ? replay_bank_younger : head_bank_0;
  wire [NUM_BANKS-1:0] replay_bank_older_granted = pick_older ? replay_bank_after_older : replay_bank_older_kept;

  // Credits, both outcomes
  // The owed count and the sender's credits are settled one cycle late from the registered pops
  // and pulse, so that no adder follows the grant.
  reg  [3:0] owed_settled;
  reg  [1:0] popped;                        // FIFO entries popped in the last cycle
  wire [3:0] owed = owed_settled + {2'd0, popped} - {3'd0, credit};
  wire [3:0] owed_base = owed + {3'd0, drop_return};
  wire       pulse_kept = credit_enable & (pop_one_kept | (|owed_base));
  wire       pulse_granted = credit_enable & (pop_one_granted | pop_two_granted | (|owed_base));

  // I3 UPDATE ON THE GRANT
  always @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 8'h00;
      read_pointer <= 8'h01;
      data_pointer <= 8'h01;
      head_bank_0 <= {NUM_BANKS{1'b0}};
      head_bank_1 <= {NUM_BANKS{1'b0}};
      replay_count <= 2'b00;
      replay_older_slot <= 1'b0;
      replay_bank_older <= {NUM_BANKS{1'b0}};
      popped <= 2'b00;
      credit <= 1'b0;
    end else if (grant) begin
      occupancy <= occupancy_granted;
      read_pointer <= read_pointer_granted;
      data_pointer <= data_pointer_granted;
      head_bank_0 <= head_bank_0_granted;
      head_bank_1 <= head_bank_1_granted;
      replay_count <= replay_count_granted;
      replay_older_slot <= replay_older_slot ^ pick_older;
      replay_bank_older <= replay_bank_older_granted;
      popped <= {pop_two_granted, pop_one_granted};
      credit <= pulse_granted;
    end else begin
      occupancy <= occupancy_kept;
      read_pointer <= read_pointer_kept;
      data_pointer <= data_pointer_kept;
      head_bank_0 <= head_bank_0_kept;
      head_bank_1 <= head_bank_1_kept;
      replay_count <= replay_count_kept;
      replay_bank_older <= replay_bank_older_kept;
      popped <= {1'b0, pop_one_kept};
      credit <= pulse_kept;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'h01;
      replay_bank_younger <= {NUM_BANKS{1'b0}};
      owed_settled <= 4'd8;
      held <= 4'd0;
    end else begin
      if (push)
        write_pointer <= {write_pointer[6:0], write_pointer[7]};
      replay_bank_younger <= replay_count[1] ? replay_bank_younger : head_bank_0;
      owed_settled <= owed_base;
      held <= held + {3'd0, credit} - {3'd0, accept};
    end
  end

  // WRITE-OUT REGISTER
  wire [140:0] write_out;

  rcu_gated_register #(.WIDTH(141)) u_write_out (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (offer),
    .d           (offered_rest),
    .q           (write_out)
  );

  assign write_address = write_out[7:0];
  assign grant_slot = write_out[12:8];
  assign write_data = write_out[140:13];

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      ev_replay <= 1'b0;
      ev_drop_credit <= 1'b0;
      ev_drop_stale <= 1'b0;
      ev_drop_range <= 1'b0;
    end else begin
      grant_valid <= grant;
      ev_replay <= offer & ~grant;
      ev_drop_credit <= i1_violation;
      ev_drop_stale <= i1_stale;
      ev_drop_range <= i1_range;
    end
  end

  // CREDIT OUTPUT
  assign in_credit = credit & output_rst_n;

endmodule
