// Start delay for the initial credits after a core reset.
module rcu_credit_start (
  input      clk,
  input      rst_n,
  output reg credit_enable
);

  // From the first edge that samples rst_n high, the synchronizer takes two edges, this count 13,
  // credit_enable one and the credit register one, so the first pulse is sampled at edge c18.
  localparam [3:0] START_COUNT = 4'd13;

  reg [3:0] count;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      credit_enable <= 1'b0;
    end else begin
      if (!credit_enable)
        count <= count + 4'd1;
      if (count == START_COUNT)
        credit_enable <= 1'b1;
    end
  end

endmodule
