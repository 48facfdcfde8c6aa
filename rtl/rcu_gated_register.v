// Data register behind its own clock gate, without reset.
module rcu_gated_register #(
  parameter WIDTH = 8
) (
  input                  clk,
  input                  test_enable,
  input                  enable,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  wire gated_clk;

  rcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    q <= d;
  end

endmodule
