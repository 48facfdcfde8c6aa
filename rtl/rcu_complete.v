// Written-beat counters per slot and the release queue.
module rcu_complete (
  input          clk,
  input          rst_n,
  input          output_rst_n,           // gates release_valid only
  input          scan_en,

  input  [7:0]   grant_valid,
  input  [39:0]  grant_slot,

  input  [31:0]  slot_arm,
  input  [31:0]  slot_armed,
  input  [255:0] slot_count,
  output [31:0]  release_set,

  input  [4:0]   reg_slot,
  output [7:0]   reg_written,

  output         release_valid,
  output reg [4:0] release_slot
);

  // BEATS PER SLOT
  // Increments are registered in I4. Each slot also counts down the beats it still
  // needs, so the done compare in I5 is a short one against the increment.
  wire [255:0] written_all;
  wire [31:0]  done;

  reg [31:0] arm_q;                     // slot armed at the last edge, count now valid

  always @(posedge clk) begin
    if (!rst_n)
      arm_q <= 32'd0;
    else
      arm_q <= slot_arm;
  end

  genvar s;
  generate
    for (s = 0; s < 32; s = s + 1) begin : g_slot
      localparam [4:0] SLOT = s;

      reg [3:0] hits;
      reg [3:0] increment;
      integer   p;

      always @(*) begin
        hits = 4'd0;
        for (p = 0; p < 8; p = p + 1)
          hits = hits + {3'd0, grant_valid[p] & (grant_slot[5*p +: 5] == SLOT)};
      end

      always @(posedge clk) begin
        if (!rst_n)
          increment <= 4'd0;
        else
          increment <= hits;
      end

      // COUNTERS
      // No beat of a new tile reaches I5 within four cycles of its arm, so the
      // remaining count can load one edge after the table takes the count.
      wire       counting = slot_armed[s] & ~arm_q[s] & (increment != 4'd0);
      wire       enable   = ~rst_n | slot_arm[s] | arm_q[s] | counting;
      wire       gated_clk;
      reg  [7:0] written;
      reg  [7:0] remaining;

      rcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!rst_n | slot_arm[s])
          written <= 8'd0;
        else if (counting)
          written <= written + {4'd0, increment};
      end

      always @(posedge gated_clk) begin
        if (!rst_n)
          remaining <= 8'd0;
        else if (arm_q[s])
          remaining <= slot_count[8*s +: 8];
        else if (counting)
          remaining <= remaining - {4'd0, increment};
      end

      assign done[s] = counting & (remaining[7:4] == 4'd0) & (increment >= remaining[3:0]);

      assign written_all[8*s +: 8] = written;
    end
  endgenerate

  assign release_set = done;
  assign reg_written = written_all[8*reg_slot +: 8];

  // RELEASE QUEUE
  // Slots that complete in one cycle form a batch, and batches leave in order.
  // Each pending slot keeps the number of batches ahead of its own, so the
  // serving batch is found without a compare against a shared ticket. The
  // serving set is a register of its own, and the queue moves on in the cycle
  // after it runs empty. That decision is registered one cycle ahead.
  reg  [31:0] pending;
  reg  [31:0] serving;
  reg  [5:0]  batches;                  // batches queued, the serving one included
  wire [31:0] next_up;                  // pending one batch behind the serving one

  // Lowest serving slot, with a prefix OR so that the chain stays short.
  reg  [31:0] below;
  integer     level;
  always @(*) begin
    below = {serving[30:0], 1'b0};
    for (level = 1; level < 32; level = level * 2)
      below = below | (below << level);
  end

  wire [31:0] first     = serving & ~below;
  wire        any_first = |serving;
  wire        any_done  = |done;
  reg         advance;
  wire [4:0]  new_ahead = batches[4:0] - {4'd0, advance};
  wire        new_first = (batches == 6'd0) | ((batches == 6'd1) & advance);

  generate
    for (s = 0; s < 32; s = s + 1) begin : g_queue
      reg [4:0] ahead;

      always @(posedge clk) begin
        if (done[s])
          ahead <= new_ahead;
        else if (advance)
          ahead <= ahead - 5'd1;
      end

      assign next_up[s] = pending[s] & (ahead == 5'd1);
    end
  endgenerate

  reg [4:0] first_slot;
  integer   k;
  always @(*) begin
    first_slot = 5'd0;
    for (k = 0; k < 32; k = k + 1)
      first_slot = first_slot | ({5{first[k]}} & k[4:0]);
  end

  wire [31:0] serving_next = (done & {32{new_first}}) | (~done & ((serving & ~first) | (next_up & {32{advance}})));
  wire [5:0]  batches_next = batches - {5'd0, advance} + {5'd0, any_done};

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 32'd0;
      serving <= 32'd0;
      batches <= 6'd0;
      advance <= 1'b0;
    end else begin
      pending <= (pending & ~first) | done;
      serving <= serving_next;
      batches <= batches_next;
      advance <= (serving_next == 32'd0) & (batches_next != 6'd0);
    end
  end

  // RELEASE OUTPUT
  reg release_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
      release_slot    <= 5'd0;
    end else begin
      release_valid_q <= any_first;
      release_slot    <= first_slot;
    end
  end

  assign release_valid = release_valid_q & output_rst_n;

endmodule
