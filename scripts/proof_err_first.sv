// Reference of the first-error register beside the register unit, for a formal proof.
module proof_err_first (
  input         clk,
  input         rst_n,
  input         acc_valid,
  input  [9:0]  acc_addr,
  input         acc_write,
  input  [31:0] acc_wdata,
  input  [3:0]  acc_strb,
  input  [31:0] slot_armed,
  input  [31:0] slot_released,
  input  [7:0]  ev_beat_written,
  input  [7:0]  ev_drop_stale,
  input  [7:0]  ev_drop_range,
  input  [7:0]  ev_drop_credit,
  input  [7:0]  ev_replay,
  input         ev_desc_armed,
  input         ev_desc_count,
  input         ev_desc_range,
  input         ev_tile_released,
  input         ev_row_drained,
  input         ev_drain_state,
  input         ev_drain_range
);

  wire [31:0] acc_rdata;

  rcu_regs #(.NUM_BANKS(16)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .acc_valid        (acc_valid),
    .acc_addr         (acc_addr),
    .acc_write        (acc_write),
    .acc_wdata        (acc_wdata),
    .acc_strb         (acc_strb),
    .acc_rdata        (acc_rdata),
    .acc_err          (),
    .hash_mask        (),
    .slot_armed       (slot_armed),
    .slot_released    (slot_released),
    .reg_slot         (),
    .reg_state        (2'd0),
    .reg_gen          (4'd0),
    .reg_count        (8'd0),
    .reg_base         (10'd0),
    .reg_written      (8'd0),
    .ev_beat_written  (ev_beat_written),
    .ev_drop_stale    (ev_drop_stale),
    .ev_drop_range    (ev_drop_range),
    .ev_drop_credit   (ev_drop_credit),
    .ev_replay        (ev_replay),
    .ev_desc_armed    (ev_desc_armed),
    .ev_desc_count    (ev_desc_count),
    .ev_desc_range    (ev_desc_range),
    .ev_tile_released (ev_tile_released),
    .ev_row_drained   (ev_row_drained),
    .ev_drain_state   (ev_drain_state),
    .ev_drain_range   (ev_drain_range)
  );

  // EVENTS AT THEIR CAPTURE EDGE
  // The unit registers its event inputs once, so an event at the inputs in
  // one cycle is captured at the end of the next.
  wire       hash_write = acc_valid & acc_write & (acc_addr == 10'h001);
  wire       all_free   = (slot_armed | slot_released) == 32'd0;
  reg  [7:0] credit;
  reg  [7:0] stale;
  reg  [7:0] range;
  reg  [7:0] kinds;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= 8'd0;
      stale  <= 8'd0;
      range  <= 8'd0;
      kinds  <= 8'd0;
    end else begin
      credit <= ev_drop_credit;
      stale  <= ev_drop_stale;
      range  <= ev_drop_range;
      kinds  <= {hash_write & ~all_free, ev_drain_range, ev_drain_state, ev_desc_range, ev_desc_count,
                 |ev_drop_range, |ev_drop_stale, |ev_drop_credit};
    end
  end

  // REFERENCE
  // Lowest kind, then lowest port of that kind. A clear takes an event of its
  // own edge.
  function [2:0] lowest(input [7:0] bits);
    integer index;
    begin
      lowest = 3'd0;
      for (index = 7; index >= 0; index = index - 1)
        if (bits[index])
          lowest = index[2:0];
    end
  endfunction

  wire       clear = acc_valid & acc_write & (acc_addr == 10'h006) & acc_strb[0] & acc_wdata[0];
  wire [2:0] kind  = lowest(kinds);
  wire [2:0] port  = kind == 3'd0 ? lowest(credit) : kind == 3'd1 ? lowest(stale) :
                     kind == 3'd2 ? lowest(range) : 3'd0;
  reg        valid_ref;
  reg  [2:0] kind_ref;
  reg  [2:0] port_ref;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_ref <= 1'b0;
      kind_ref  <= 3'd0;
      port_ref  <= 3'd0;
    end else if ((~valid_ref | clear) & (kinds != 8'd0)) begin
      valid_ref <= 1'b1;
      kind_ref  <= kind;
      port_ref  <= port;
    end else if (clear) begin
      valid_ref <= 1'b0;
      kind_ref  <= 3'd0;
      port_ref  <= 3'd0;
    end
  end

  // CHECK
  // A read of 0x018 returns, one cycle later, the register as it was in the
  // read's own cycle.
  reg        started = 1'b0;
  reg        read_q;
  reg [31:0] expected;

  initial assume (!rst_n);

  always @(posedge clk) begin
    started  <= 1'b1;
    read_q   <= rst_n & acc_valid & ~acc_write & (acc_addr == 10'h006);
    expected <= {21'd0, port_ref, 1'b0, kind_ref, 3'd0, valid_ref};
    if (started & rst_n & read_q)
      assert (acc_rdata == expected);
  end

endmodule
