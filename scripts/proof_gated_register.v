// Gated data register read as a register with a load enable, for the mutant proof.
module rcu_gated_register #(
  parameter WIDTH = 8
) (
  input                  clk,
  input                  test_enable,
  input                  enable,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  always @(posedge clk) begin
    if (enable | test_enable)
      q <= d;
  end

endmodule
