// Write arbitration, one round robin per bank over the eight ingress ports.
module rcu_arbiter #(
  parameter NUM_BANKS = 16
) (
  input                        clk,
  input                        rst_n,
  input      [8*NUM_BANKS-1:0] request,     // port p in bits p*NUM_BANKS+NUM_BANKS-1:p*NUM_BANKS
  output     [7:0]             grant,
  output     [8*NUM_BANKS-1:0] bank_grant   // bank b in bits 8b+7:8b, one-hot port
);

  // Bit s is set when port q is served ahead of port p while the pointer is at port s.
  function [7:0] ahead_mask;
    input integer q;
    input integer p;
    integer s;
    begin
      for (s = 0; s < 8; s = s + 1)
        ahead_mask[s] = ((q + 8 - s) % 8) < ((p + 8 - s) % 8);
    end
  endfunction

  wire [8*NUM_BANKS-1:0] bank_win;
  wire [8*NUM_BANKS-1:0] port_win;

  genvar b;
  genvar p;
  genvar q;

  // PER-BANK ROUND ROBIN
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
      reg  [7:0] pointer;                   // one-hot, highest priority port
      reg  [7:0] granted;
      wire [7:0] bank_request;
      wire [7:0] win;

      for (p = 0; p < 8; p = p + 1) begin : g_request
        assign bank_request[p] = request[p*NUM_BANKS+b];
      end

      // The priority terms depend on the pointer register alone, so they settle while the
      // ports are still choosing their candidates.
      for (p = 0; p < 8; p = p + 1) begin : g_win
        wire [7:0] blocking;
        for (q = 0; q < 8; q = q + 1) begin : g_other
          if (q == p) begin : g_self
            assign blocking[q] = 1'b0;
          end else begin : g_pair
            assign blocking[q] = bank_request[q] & (|(pointer & ahead_mask(q, p)));
          end
        end
        assign win[p] = bank_request[p] & ~(|blocking);
      end

      always @(posedge clk) begin
        if (!rst_n)
          pointer <= 8'h01;
        else if (|win)
          pointer <= {win[6:0], win[7]};
      end

      always @(posedge clk) begin
        if (!rst_n)
          granted <= 8'h00;
        else
          granted <= win;
      end

      assign bank_grant[8*b+7:8*b] = granted;

      assign bank_win[8*b+7:8*b] = win;
    end
  endgenerate

  // GRANT BACK TO THE PORTS
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_port
      for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_gather
        assign port_win[p*NUM_BANKS+b] = bank_win[8*b+p];
      end
      assign grant[p] = |port_win[p*NUM_BANKS+NUM_BANKS-1:p*NUM_BANKS];
    end
  endgenerate

endmodule
