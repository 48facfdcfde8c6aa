// Written-beat counters per slot and the release queue.
module rcu_complete (
  input          clk,
  input          rst_n,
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
  // Increments are registered in I4, so the count compare in I5 sees registers only.
  wire [255:0] written_all;
  wire [31:0]  done;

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

      // COUNTER
      wire       counting = slot_armed[s] & (increment != 4'd0);
      wire       enable   = ~rst_n | slot_arm[s] | counting;
      wire       gated_clk;
      reg  [7:0] written;
      wire [8:0] total    = {1'b0, written} + {5'd0, increment};

      rcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!rst_n | slot_arm[s])
          written <= 8'd0;
        else
          written <= total[7:0];
      end

      assign done[s] = counting & (total >= {1'b0, slot_count[8*s +: 8]});

      assign written_all[8*s +: 8] = written;
    end
  endgenerate

  assign release_set = done;
  assign reg_written = written_all[8*reg_slot +: 8];

  // RELEASE QUEUE
  // Each cycle with a completion draws the next ticket. The slots of the serving ticket
  // leave in ascending order, and the ticket advances in the cycle after its last one.
  reg  [31:0] pending;
  reg  [31:0] match;                    // pending slots of the serving ticket
  reg  [5:0]  next_ticket;
  reg  [5:0]  serving;

  wire [31:0] first        = match & (~match + 32'd1);
  wire        any_match    = |match;
  wire        any_done     = |done;
  wire        advance      = ~any_match & (serving != next_ticket);
  wire [5:0]  serving_up   = serving + 6'd1;
  wire        done_serving = advance ? (next_ticket == serving_up) : (next_ticket == serving);
  wire [31:0] match_next;

  // Both ticket compares come from registers, and the advance only selects between them.
  generate
    for (s = 0; s < 32; s = s + 1) begin : g_ticket
      reg  [5:0] ticket;
      wire       same = ticket == serving;
      wire       up   = ticket == serving_up;

      always @(posedge clk) begin
        if (done[s])
          ticket <= next_ticket;
      end

      assign match_next[s] = done[s] ? done_serving : pending[s] & ~first[s] & (advance ? up : same);
    end
  endgenerate

  reg [4:0] first_slot;
  integer   k;
  always @(*) begin
    first_slot = 5'd0;
    for (k = 0; k < 32; k = k + 1)
      first_slot = first_slot | ({5{first[k]}} & k[4:0]);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending     <= 32'd0;
      match       <= 32'd0;
      next_ticket <= 6'd0;
      serving     <= 6'd0;
    end else begin
      pending <= (pending & ~first) | done;
      match   <= match_next;
      if (advance)
        serving <= serving_up;
      if (any_done)
        next_ticket <= next_ticket + 6'd1;
    end
  end

  // RELEASE OUTPUT
  reg release_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
      release_slot    <= 5'd0;
    end else begin
      release_valid_q <= any_match;
      release_slot    <= first_slot;
    end
  end

  assign release_valid = release_valid_q & rst_n;

endmodule
