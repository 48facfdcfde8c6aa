// Descriptor table and slot states of the 32 tile slots.
module rcu_desc_table #(
  parameter NUM_BANKS = 16
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          output_rst_n,           // gates desc_ready only

  input          desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  desc_data,               // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output         desc_ready,

  input  [39:0]  lookup_slot,
  output [15:0]  lookup_state,
  output [31:0]  lookup_gen,
  output [79:0]  lookup_base,
  output [63:0]  lookup_count,

  input  [4:0]   drain_slot,
  output [1:0]   drain_state,
  output [9:0]   drain_base,
  output [7:0]   drain_count,
  input          drain_free,
  input  [4:0]   drain_free_slot,

  input  [31:0]  release_set,
  output [31:0]  slot_arm,
  output [31:0]  slot_armed,
  output [31:0]  slot_released,
  output [255:0] slot_count,

  input  [4:0]   reg_slot,
  output [1:0]   reg_state,
  output [3:0]   reg_gen,
  output [7:0]   reg_count,
  output [9:0]   reg_base,

  output         ev_desc_armed,
  output reg     ev_desc_count,
  output reg     ev_desc_range
);

  localparam [1:0] FREE     = 2'd0;
  localparam [1:0] ARMED    = 2'd1;
  localparam [1:0] RELEASED = 2'd2;

  localparam integer STORE_ROWS = 32 * NUM_BANKS;
  localparam [4:0]   END_BLOCK  = STORE_ROWS[9:5];

  // TABLE
  wire [63:0]  state_all;
  wire [127:0] gen_all;
  wire [319:0] base_all;
  wire [255:0] count_all;

  // DESCRIPTOR INPUT REGISTER
  // The slot is decoded and the count checked ahead of the register, so each
  // slot's write enable depends on its own state only. The store ends on a
  // 32-row block, so the range check adds the rows to the low five base bits
  // only. Each group of eight slots has its own copy of the check.
  reg        desc_pending;
  reg [31:0] desc_select;
  reg [3:0]  desc_gen;
  reg [9:0]  desc_base;
  reg [7:0]  desc_count;

  wire [7:0] count_in = desc_data[39:32];
  wire [4:0] block_in = desc_data[25:21];

  always @(posedge clk) begin
    if (!rst_n)
      desc_pending <= 1'b0;
    else
      desc_pending <= desc_valid;
  end

  always @(posedge clk) begin
    desc_select <= 32'd1 << desc_data[4:0];
    desc_gen    <= desc_data[11:8];
    desc_base   <= desc_data[25:16];
    desc_count  <= count_in;
  end

  // CHECKS
  // The loader keeps the accepted descriptor on the pins in the ready cycle, so the
  // input register holds it for two more cycles. Both copies are skipped.
  reg        desc_ready_q;
  reg        desc_done_q;
  wire [3:0] group_ok;
  wire       count_bad;
  wire       range_bad;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_check
      reg       pending;
      reg       count_illegal;
      reg [4:0] rows;
      reg [4:0] offset;                 // base row within its block
      reg       above_end;              // base row in a block past the store
      reg       at_end;                 // in the block at the store end
      reg       below_end;              // in the last block of the store

      always @(posedge clk) begin
        if (!rst_n)
          pending <= 1'b0;
        else
          pending <= desc_valid;
      end

      always @(posedge clk) begin
        count_illegal <= (count_in == 8'd0) | (count_in > 8'd128);
        rows      <= count_in[7:3] + {4'd0, |count_in[2:0]};
        offset    <= desc_data[20:16];
        above_end <= block_in > END_BLOCK;
        at_end    <= block_in == END_BLOCK;
        below_end <= block_in == END_BLOCK - 5'd1;
      end

      wire [5:0] block_sum = {1'b0, offset} + {1'b0, rows};
      wire       range_illegal = above_end | (at_end & (block_sum != 6'd0)) | (below_end & (block_sum > 6'd32));

      assign group_ok[g] = pending & ~desc_ready_q & ~desc_done_q & ~count_illegal & ~range_illegal;

      if (g == 0) begin : g_first
        assign count_bad = count_illegal;
        assign range_bad = range_illegal;
      end
    end
  endgenerate

  wire desc_check    = desc_pending & ~desc_ready_q & ~desc_done_q;
  wire [31:0] slot_free;
  wire free_selected = |(slot_free & desc_select);

  wire desc_refuse = desc_check & (count_bad | range_bad);
  wire desc_accept = group_ok[0] & free_selected;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_ready_q <= 1'b0;
      desc_done_q  <= 1'b0;
    end else begin
      desc_ready_q <= desc_accept | desc_refuse;
      desc_done_q  <= desc_ready_q;
    end
  end

  assign desc_ready    = desc_ready_q & output_rst_n;
  assign ev_desc_armed = desc_ready_q & ~ev_desc_count & ~ev_desc_range;

  // EVENTS
  always @(posedge clk) begin
    if (!rst_n) begin
      ev_desc_count   <= 1'b0;
      ev_desc_range   <= 1'b0;
    end else begin
      ev_desc_count   <= desc_check & count_bad;
      ev_desc_range   <= desc_check & ~count_bad & range_bad;
    end
  end

  // SLOT UPDATE
  genvar s;
  generate
    for (s = 0; s < 32; s = s + 1) begin : g_slot
      localparam [4:0] SLOT = s;

      reg [1:0] state;

      wire arm  = group_ok[s/8] & desc_select[s] & (state == FREE);
      wire free = drain_free & (drain_free_slot == SLOT);

      wire [3:0] gen;
      wire [9:0] base;
      wire [7:0] count;

      always @(posedge clk) begin
        if (!rst_n)
          state <= FREE;
        else if (arm)
          state <= ARMED;
        else if (release_set[s])
          state <= RELEASED;
        else if (free)
          state <= FREE;
      end

      // The descriptor fields take a clock only on their slot's write and in reset.
      rcu_gated_register #(.WIDTH(22)) u_fields (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (arm | ~rst_n),
        .d           (rst_n ? {desc_gen, desc_base, desc_count} : 22'd0),
        .q           ({gen, base, count})
      );

      assign slot_arm[s]          = arm;
      assign slot_free[s]         = state == FREE;
      assign slot_armed[s]        = state == ARMED;
      assign slot_released[s]     = state == RELEASED;

      assign state_all[2*s +: 2]  = state;
      assign gen_all[4*s +: 4]    = gen;
      assign base_all[10*s +: 10] = base;
      assign count_all[8*s +: 8]  = count;
    end
  endgenerate

  assign slot_count = count_all;

  // READ PORTS
  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_lookup
      wire [4:0] slot = lookup_slot[5*p +: 5];

      assign lookup_state[2*p +: 2]  = state_all[2*slot +: 2];
      assign lookup_gen[4*p +: 4]    = gen_all[4*slot +: 4];
      assign lookup_base[10*p +: 10] = base_all[10*slot +: 10];
      assign lookup_count[8*p +: 8]  = count_all[8*slot +: 8];
    end
  endgenerate

  assign drain_state = state_all[2*drain_slot +: 2];
  assign drain_base  = base_all[10*drain_slot +: 10];
  assign drain_count = count_all[8*drain_slot +: 8];

  assign reg_state = state_all[2*reg_slot +: 2];
  assign reg_gen   = gen_all[4*reg_slot +: 4];
  assign reg_count = count_all[8*reg_slot +: 8];
  assign reg_base  = base_all[10*reg_slot +: 10];

endmodule
