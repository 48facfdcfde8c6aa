// Ingress port: beat intake, checks, bank decode, credit FIFO and replay queue.
module rcu_ingress #(
  parameter NUM_BANKS = 16
) (
  input                      clk,
  input                      rst_n,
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
  localparam ENTRY_BITS = NUM_BANKS + 8 + 5 + 128;   // bank one-hot, address, slot, data
  localparam ADDRESS_LSB = NUM_BANKS;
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
  reg  [3:0] held;                          // credits the sender holds
  wire       credit_ok = |held;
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
  reg [9:0]   i1_row;
  reg [2:0]   i1_lane;
  reg [4:0]   i1_slot;
  reg [127:0] i1_data;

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

  always @(posedge clk) begin
    i1_row <= row;
    i1_lane <= tag_beat[2:0];
    i1_slot <= i0_tag[11:7];
    i1_data <= i0_data;
  end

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
  reg  [7:0] write_pointer;                 // one-hot
  reg  [7:0] read_pointer;                  // one-hot
  reg  [7:0] data_pointer;                  // copy of read_pointer for the wide data select
  reg  [7:0] occupancy;                     // thermometer, bit k set when more than k entries
  wire [7:0] next_pointer = {read_pointer[6:0], read_pointer[7]};
  wire [7:0] next_data_pointer = {data_pointer[6:0], data_pointer[7]};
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

  reg  [NUM_BANKS-1:0] bank_fifo_0;
  reg  [NUM_BANKS-1:0] bank_fifo_1;
  reg  [REST_BITS-1:0] rest_fifo_0;
  reg  [REST_BITS-1:0] rest_fifo_1;

  // The bank vectors start the arbitration loop, so they get a pointer of their own and the
  // wide data select does not load it.
  always @(*) begin
    bank_fifo_0 = {NUM_BANKS{1'b0}};
    bank_fifo_1 = {NUM_BANKS{1'b0}};
    rest_fifo_0 = {REST_BITS{1'b0}};
    rest_fifo_1 = {REST_BITS{1'b0}};
    for (j = 0; j < 8; j = j + 1) begin
      bank_fifo_0 = bank_fifo_0 | ({NUM_BANKS{read_pointer[j]}} & fifo_entries[ENTRY_BITS*j +: NUM_BANKS]);
      bank_fifo_1 = bank_fifo_1 | ({NUM_BANKS{next_pointer[j]}} & fifo_entries[ENTRY_BITS*j +: NUM_BANKS]);
      rest_fifo_0 = rest_fifo_0 | ({REST_BITS{data_pointer[j]}} & fifo_entries[ENTRY_BITS*j+NUM_BANKS +: REST_BITS]);
      rest_fifo_1 = rest_fifo_1 | ({REST_BITS{next_data_pointer[j]}} & fifo_entries[ENTRY_BITS*j+NUM_BANKS +: REST_BITS]);
    end
  end

  wire [ENTRY_BITS-1:0] fifo_first = {rest_fifo_0, bank_fifo_0};
  wire [ENTRY_BITS-1:0] fifo_second = {rest_fifo_1, bank_fifo_1};

  // REPLAY QUEUE
  reg  [1:0]            replay_valid;
  reg                   replay_older;       // index of the older entry while both are valid
  wire                  replay_free = ~(&replay_valid);
  wire [ENTRY_BITS-1:0] replay_first;
  wire [ENTRY_BITS-1:0] replay_second;

  // A free entry loads the FIFO head every cycle. Only its valid bit waits for the grant.
  rcu_gated_register #(.WIDTH(ENTRY_BITS)) u_replay_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (~replay_valid[0]),
    .d           (fifo_first),
    .q           (replay_first)
  );

  rcu_gated_register #(.WIDTH(ENTRY_BITS)) u_replay_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (replay_valid[0] & ~replay_valid[1]),
    .d           (fifo_first),
    .q           (replay_second)
  );

  // I3 CANDIDATE CHOICE
  wire [NUM_BANKS-1:0] bank_replay_0 = replay_first[NUM_BANKS-1:0];
  wire [NUM_BANKS-1:0] bank_replay_1 = replay_second[NUM_BANKS-1:0];

  wire ready_replay_0 = replay_valid[0] & ~(|(bank_replay_0 & res_mask));
  wire ready_replay_1 = replay_valid[1] & ~(|(bank_replay_1 & res_mask));
  wire ready_fifo_0 = occupancy[0] & ~(|(bank_fifo_0 & res_mask));
  wire ready_fifo_1 = occupancy[1] & replay_free & ~(|(bank_fifo_1 & res_mask));

  wire pick_replay_0 = ready_replay_0 & (~ready_replay_1 | ~replay_older);
  wire pick_replay_1 = ready_replay_1 & (~ready_replay_0 | replay_older);
  wire pick_fifo_0 = ready_fifo_0 & ~ready_replay_0 & ~ready_replay_1;
  wire pick_fifo_1 = ready_fifo_1 & ~ready_fifo_0 & ~ready_replay_0 & ~ready_replay_1;
  wire offer = ready_replay_0 | ready_replay_1 | ready_fifo_0 | ready_fifo_1;

  wire [ENTRY_BITS-1:0] offered_entry = ({ENTRY_BITS{pick_replay_0}} & replay_first)
                                      | ({ENTRY_BITS{pick_replay_1}} & replay_second)
                                      | ({ENTRY_BITS{pick_fifo_0}} & fifo_first)
                                      | ({ENTRY_BITS{pick_fifo_1}} & fifo_second);

  assign request = offered_entry[NUM_BANKS-1:0];

  // I3 UPDATE ON THE GRANT
  // FIFO 0 moves into a free replay entry in every cycle in which it is not granted, so its credit
  // returns early. FIFO 1 is offered only while a replay entry is free, which lets FIFO 0 move out
  // of its way, so no entry ever leaves from the middle of the FIFO.
  wire move = occupancy[0] & replay_free & ~(pick_fifo_0 & grant);
  wire pop_two = pick_fifo_1 & grant;
  wire pop_one = ((pick_fifo_0 & grant) | move) & ~pop_two;

  always @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 2'b00;
      replay_older <= 1'b0;
    end else begin
      replay_valid[0] <= (replay_valid[0] & ~(pick_replay_0 & grant)) | (move & ~replay_valid[0]);
      replay_valid[1] <= (replay_valid[1] & ~(pick_replay_1 & grant)) | (move & replay_valid[0] & ~replay_valid[1]);
      if (move)
        replay_older <= ~replay_valid[0] & (replay_valid[1] | replay_older);
    end
  end

  wire [7:0] occupancy_pushed = push ? {occupancy[6:0], 1'b1} : occupancy;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'h01;
      read_pointer <= 8'h01;
      data_pointer <= 8'h01;
      occupancy <= 8'h00;
    end else begin
      if (push)
        write_pointer <= {write_pointer[6:0], write_pointer[7]};
      if (pop_two) begin
        read_pointer <= {read_pointer[5:0], read_pointer[7:6]};
        data_pointer <= {data_pointer[5:0], data_pointer[7:6]};
        occupancy <= {2'b00, occupancy_pushed[7:2]};
      end else if (pop_one) begin
        read_pointer <= next_pointer;
        data_pointer <= next_data_pointer;
        occupancy <= {1'b0, occupancy_pushed[7:1]};
      end else begin
        occupancy <= occupancy_pushed;
      end
    end
  end

  // WRITE-OUT REGISTER
  wire [140:0] write_out;

  rcu_gated_register #(.WIDTH(141)) u_write_out (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (offer),
    .d           (offered_entry[ENTRY_BITS-1:ADDRESS_LSB]),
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

  // CREDIT RETURN
  // The owed count for each possible number of pops is formed ahead of the grant, which then
  // only selects one of them.
  reg  [3:0] owed;
  reg        credit;
  wire [3:0] owed_base = owed + {3'd0, drop_return};
  wire [3:0] owed_one = owed_base + 4'd1;
  wire [3:0] owed_two = owed_base + 4'd2;
  wire       pulse_none = credit_enable & (|owed_base);
  wire       pulse = credit_enable & (pop_one | pop_two | (|owed_base));
  wire [3:0] held_kept = held - {3'd0, accept};
  wire [3:0] held_raised = held_kept + 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'd8;
      credit <= 1'b0;
      held <= 4'd0;
    end else begin
      credit <= pulse;
      if (pop_two)
        owed <= owed_two - {3'd0, credit_enable};
      else if (pop_one)
        owed <= owed_one - {3'd0, credit_enable};
      else
        owed <= owed_base - {3'd0, pulse_none};
      held <= pulse ? held_raised : held_kept;
    end
  end

  assign in_credit = credit & rst_n;

endmodule
