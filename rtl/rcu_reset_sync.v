// Reset synchronizer with asynchronous assertion and synchronous release.
module rcu_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST BYPASS
  // Scan shift drives the reset from the pin so that no flop waits on the
  // synchronizer. The select is built from kit cells because synthesis added
  // a consensus term (rst_n_in OR stage2) to a written mux, which let the raw
  // reset reach every flop in functional mode as well.
  wire functional_mode;

  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_reset_select (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
