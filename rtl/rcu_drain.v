// Drain pipeline from the row request to the 1024-bit row at the east pins.
module rcu_drain #(
  parameter NUM_BANKS = 16
) (
  input                          clk,
  input                          rst_n,
  input                          output_rst_n,   // gates drain_row_valid and drain_row_error only
  input                          scan_en,

  input                          drain_req_valid,
  input  [4:0]                   drain_req_slot,
  input  [3:0]                   drain_req_row,
  input                          drain_req_last,

  output [4:0]                   lookup_slot,
  input  [1:0]                   lookup_state,
  input  [9:0]                   lookup_base,
  input  [7:0]                   lookup_count,
  output                         free_valid,
  output [4:0]                   free_slot,

  input  [9:0]                   hash_mask,
  output reg [NUM_BANKS-1:0]     res_mask,
  output reg [8*NUM_BANKS-1:0]   res_mask_port,  // one copy per ingress port, port p in [N*p +: N]
  output [NUM_BANKS*8-1:0]       res_addr,
  input  [NUM_BANKS*128-1:0]     bank_rdata,

  output                         drain_row_valid,
  output                         drain_row_error,
  output [1023:0]                drain_row_data,

  output                         ev_row_drained,
  output                         ev_drain_state,
  output                         ev_drain_range
);

  localparam [1:0] RELEASED = 2'd2;

  // A row starts at bank 8R mod N, which is a multiple of GROUP. PHASES such start
  // banks exist, and only rows at N = 12 or 20 wrap past the last bank.
  localparam integer GROUP   = (NUM_BANKS % 8 == 0) ? 8 : 4;
  localparam integer PHASES  = NUM_BANKS / GROUP;
  localparam integer SCALE   = 8 / GROUP;
  localparam integer PHASE_W = (PHASES > 4) ? 3 : (PHASES > 2) ? 2 : 1;

  // REQUEST REGISTER (EDGE N)
  reg       req_valid;
  reg [4:0] req_slot;
  reg [3:0] req_row;
  reg       req_last;

  always @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= drain_req_valid;
  end

  always @(posedge clk) begin
    req_slot <= drain_req_slot;
    req_row  <= drain_req_row;
    req_last <= drain_req_last;
  end

  // LOOKUP AND STATE CHECK (EDGE N+1)
  assign lookup_slot = req_slot;

  // The table frees a slot one edge after its last request, so the request right
  // behind it checks against the pending free as well.
  reg       free_q;
  reg [4:0] free_slot_q;

  wire freeing   = free_q & (free_slot_q == req_slot);
  wire state_bad = (lookup_state != RELEASED) | freeing;
  wire range_bad = {1'b0, req_row, 3'd0} >= lookup_count;
  wire req_error = state_bad | range_bad;

  always @(posedge clk) begin
    if (!rst_n)
      free_q <= 1'b0;
    else
      free_q <= req_valid & req_last & ~req_error;
  end

  always @(posedge clk)
    free_slot_q <= req_slot;

  assign free_valid = free_q;
  assign free_slot  = free_slot_q;

  reg       look_valid;
  reg       look_state_bad;
  reg       look_range_bad;
  reg [9:0] look_base;
  reg [3:0] look_row;
  reg [7:0] look_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      look_valid     <= 1'b0;
      look_state_bad <= 1'b0;
      look_range_bad <= 1'b0;
    end else begin
      look_valid     <= req_valid;
      look_state_bad <= req_valid & state_bad;
      look_range_bad <= req_valid & ~state_bad & range_bad;
    end
  end

  always @(posedge clk) begin
    look_base  <= lookup_base;
    look_row   <= req_row;
    look_count <= lookup_count;
  end

  wire look_error = look_state_bad | look_range_bad;

  assign ev_row_drained = look_valid & ~look_error;
  assign ev_drain_state = look_state_bad;
  assign ev_drain_range = look_range_bad;

  // BANK MASK, ADDRESS AND HASH (EDGE N+2)
  wire [9:0]  row_index = look_base + {6'd0, look_row};
  wire [9:0]  masked    = row_index & hash_mask;
  wire [2:0]  row_hash  = masked[2:0] ^ masked[5:3] ^ masked[8:6] ^ {2'd0, masked[9]};
  wire [10:0] scaled    = {1'b0, row_index} * SCALE[10:0];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [10:0] quotient  = scaled / PHASES[10:0];    // below 256, as rows end at 32N
  wire [10:0] remainder = scaled % PHASES[10:0];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]  row_addr  = quotient[7:0];
  wire [PHASE_W-1:0] row_phase = remainder[PHASE_W-1:0];

  wire [7:0] lane_in_count;
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_lane_count
      localparam [2:0] LANE = b;

      assign lane_in_count[b] = {1'b0, look_row, LANE} < look_count;
    end
  endgenerate

  reg [NUM_BANKS-1:0] row_banks;
  integer j;
  integer start;
  always @(*) begin
    row_banks = {NUM_BANKS{1'b0}};
    for (start = 0; start < PHASES; start = start + 1)
      for (j = 0; j < NUM_BANKS; j = j + 1)
        if (row_phase == start[PHASE_W-1:0] && (j + NUM_BANKS - start * GROUP) % NUM_BANKS < 8)
          row_banks[j] = 1'b1;
  end

  // The crossbar and every ingress port take their own copy of the reservation,
  // because the ports use it early in the arbitration cycle.
  wire [NUM_BANKS-1:0] res_banks = {NUM_BANKS{look_valid & ~look_error}} & row_banks;

  reg               res_valid;
  reg               res_error;
  reg [2:0]         res_hash;
  reg [PHASE_W-1:0] res_phase;
  reg [7:0]         res_lanes;
  reg [7:0]         res_row_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid     <= 1'b0;
      res_mask      <= {NUM_BANKS{1'b0}};
      res_mask_port <= {8*NUM_BANKS{1'b0}};
    end else begin
      res_valid     <= look_valid;
      res_mask      <= res_banks;
      res_mask_port <= {8{res_banks}};
    end
  end

  always @(posedge clk) begin
    res_error    <= look_error;
    res_hash     <= row_hash;
    res_phase    <= row_phase;
    res_lanes    <= lane_in_count;
    res_row_addr <= row_addr;
  end

  // Banks below the start bank hold the wrapped part of the row, one address higher.
  genvar k;
  generate
    for (k = 0; k < NUM_BANKS; k = k + 1) begin : g_res_addr
      if (NUM_BANKS % 8 == 0) begin : g_flat
        assign res_addr[8*k +: 8] = res_row_addr;
      end else begin : g_wrap
        localparam integer FIRST_PHASE = k / GROUP + 1;
        localparam [PHASE_W-1:0] WRAP_PHASE = FIRST_PHASE[PHASE_W-1:0];

        wire wrapped = res_phase >= WRAP_PHASE;

        assign res_addr[8*k +: 8] = res_row_addr + {7'd0, wrapped};
      end
    end
  endgenerate

  // COMMAND TRACK TO THE READ REGISTER (EDGES N+3 TO N+5)
  reg [2:0]         track_valid;
  reg [2:0]         track_error;
  reg [2:0]         track_hash  [0:2];
  reg [PHASE_W-1:0] track_phase [0:2];
  reg [7:0]         track_lanes [0:2];

  always @(posedge clk) begin
    if (!rst_n)
      track_valid <= 3'd0;
    else
      track_valid <= {track_valid[1:0], res_valid};
  end

  always @(posedge clk) begin
    track_error    <= {track_error[1:0], res_error};
    track_hash[0]  <= res_hash;
    track_hash[1]  <= track_hash[0];
    track_hash[2]  <= track_hash[1];
    track_phase[0] <= res_phase;
    track_phase[1] <= track_phase[0];
    track_phase[2] <= track_phase[1];
    track_lanes[0] <= res_lanes;
    track_lanes[1] <= track_lanes[0];
    track_lanes[2] <= track_lanes[1];
  end

  wire read_load = track_valid[2] & ~track_error[2];

  // READ REGISTERS WITH GROUP SELECT (EDGE N+6)
  wire [1023:0] read_data;

  genvar x;
  generate
    for (x = 0; x < 8; x = x + 1) begin : g_read
      reg     [127:0] selected;
      reg     [127:0] held;
      wire            gated_clk;
      integer         phase;

      always @(*) begin
        selected = bank_rdata[128*x +: 128];
        for (phase = 1; phase < PHASES; phase = phase + 1)
          if (track_phase[2] == phase[PHASE_W-1:0])
            selected = bank_rdata[128*((phase * GROUP + x) % NUM_BANKS) +: 128];
      end

      rcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        held <= selected;

      assign read_data[128*x +: 128] = held;
    end
  endgenerate

  reg       read_valid;
  reg       read_error;
  reg [2:0] read_hash;
  reg [7:0] read_lanes;

  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= track_valid[2];
  end

  always @(posedge clk) begin
    read_error <= track_error[2];
    read_hash  <= track_hash[2];
    read_lanes <= track_lanes[2];
  end

  // LANE PERMUTATION AND OUTPUT REGISTER (EDGE N+7)
  reg row_valid_q;
  reg row_error_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_error_q <= 1'b0;
    end else begin
      row_valid_q <= read_valid;
      row_error_q <= read_valid & read_error;
    end
  end

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_out
      localparam [2:0] LANE = b;

      wire [2:0]   source   = LANE ^ read_hash;
      wire         keep     = read_lanes[b] & ~read_error;
      wire [127:0] permuted = read_data[128*source +: 128];
      wire         gated_clk;
      reg  [127:0] lane_q;

      rcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        lane_q <= permuted & {128{keep}};

      assign drain_row_data[128*b +: 128] = lane_q;
    end
  endgenerate

  assign drain_row_valid = row_valid_q & output_rst_n;
  assign drain_row_error = row_error_q & output_rst_n;

endmodule
