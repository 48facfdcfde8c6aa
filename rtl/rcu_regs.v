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
  output reg [31:0] acc_rdata,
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

  localparam integer BANK_COUNT = NUM_BANKS;
  localparam [7:0]   BANKS      = BANK_COUNT[7:0];

  // ADDRESS DECODE
  wire [31:0] slot_busy = slot_armed | slot_released;
  wire        all_free  = slot_busy == 32'd0;

  wire in_counters = acc_addr[9:3] == 7'h01;
  wire in_slots    = acc_addr[9:6] == 4'h1;
  wire in_control  = acc_addr <= ADDR_SLOT_RELEASED;
  wire mapped      = in_control | in_counters | in_slots;

  wire write_hash  = acc_valid & acc_write & (acc_addr == ADDR_HASH_MASK);
  wire hash_busy   = write_hash & ~all_free;
  wire write_err   = acc_valid & acc_write & (acc_addr == ADDR_ERR_STATUS) & acc_strb[0];
  wire write_clear = acc_valid & acc_write & (acc_addr == ADDR_COUNTER_CLEAR) & acc_strb[0] & acc_wdata[0];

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

  wire refused = desc_count_q | desc_range_q;

  // INCREMENTS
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
      increment[0] <= {1'b0, count_written};
      increment[1] <= count_dropped;
      increment[2] <= {1'b0, count_replays};
      increment[3] <= {4'd0, armed_q};
      increment[4] <= {4'd0, refused};
      increment[5] <= {4'd0, released_q};
      increment[6] <= {4'd0, drained_q};
      increment[7] <= count_dropped + {2'd0, count_other};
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

  wire [255:0] counter_all;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_counter
      wire        enable = ~rst_n | clear_q | (increment[c] != 5'd0);
      wire        gated_clk;
      reg  [31:0] value;

      rcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!rst_n | clear_q)
          value <= 32'd0;
        else
          value <= value + {27'd0, increment[c]};
      end

      assign counter_all[32*c +: 32] = value;
    end
  endgenerate

  // READ DATA
  always @(*) begin
    acc_rdata = 32'd0;
    if (in_slots) begin
      if (acc_addr[0])
        acc_rdata = {22'd0, reg_base};
      else
        acc_rdata = {8'd0, reg_written, reg_count, reg_gen, 2'd0, reg_state};
    end else if (in_counters) begin
      acc_rdata = counter_all[32*acc_addr[2:0] +: 32];
    end else begin
      case (acc_addr)
        ADDR_ID:            acc_rdata = {16'h5243, 8'd32, BANKS};
        ADDR_HASH_MASK:     acc_rdata = {22'd0, hash_mask};
        ADDR_ERR_STATUS:    acc_rdata = {24'd0, err_status};
        ADDR_SLOT_BUSY:     acc_rdata = slot_busy;
        ADDR_SLOT_RELEASED: acc_rdata = slot_released;
        default:            acc_rdata = 32'd0;
      endcase
    end
  end

endmodule
