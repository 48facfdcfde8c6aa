// HBM return coalescer.
module rcu #(
  parameter NUM_BANKS = 16
) (
  input           clk,
  input           rst_n,
  input           pclk,
  input           presetn,

  input  [7:0]    in_valid,
  input  [127:0]  in_tag,
  input  [1023:0] in_data,
  output [7:0]    in_credit,

  input           desc_valid,
  input  [63:0]   desc_data,
  output          desc_ready,

  input           drain_req_valid,
  input  [4:0]    drain_req_slot,
  input  [3:0]    drain_req_row,
  input           drain_req_last,
  output          drain_row_valid,
  output          drain_row_error,
  output [1023:0] drain_row_data,

  output          release_valid,
  output [4:0]    release_slot,

  input  [11:0]   apb_paddr,
  input           apb_psel,
  input           apb_penable,
  input           apb_pwrite,
  input  [31:0]   apb_pwdata,
  input  [3:0]    apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [2:0]    apb_pprot,             // accepted and ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0]   apb_prdata,
  output          apb_pready,
  output          apb_pslverr,

  input           test_mode,
  input           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [16:0]   scan_in,               // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output [16:0]   scan_out
);

  // RESET
  wire core_rst_n;
  wire west_output_rst_n;                // handshake outputs at the west edge
  wire east_output_rst_n;                // handshake outputs at the east edge

  rcu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The handshake outputs take the reset from synchronizers of their own next to the pins, so
  // the path to each output is a flop and a gate rather than the whole core reset tree.
  rcu_reset_sync u_west_output_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (west_output_rst_n)
  );

  rcu_reset_sync u_east_output_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (east_output_rst_n)
  );

  // INGRESS PORTS
  wire                   credit_enable;
  wire [39:0]            lookup_slot;
  wire [15:0]            lookup_state;
  wire [31:0]            lookup_gen;
  wire [79:0]            lookup_base;
  wire [63:0]            lookup_count;
  wire [9:0]             hash_mask;
  wire [NUM_BANKS-1:0]   res_mask;
  wire [8*NUM_BANKS-1:0] res_mask_port;
  wire [8*NUM_BANKS-1:0] res_addr;
  wire [8*NUM_BANKS-1:0] request;
  wire [7:0]             grant;
  wire [63:0]            write_address;
  wire [1023:0]          write_data;
  wire [39:0]            grant_slot;
  wire [7:0]             grant_valid;
  wire [7:0]             ev_replay;
  wire [7:0]             ev_drop_credit;
  wire [7:0]             ev_drop_stale;
  wire [7:0]             ev_drop_range;

  rcu_credit_start u_credit_start (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .credit_enable (credit_enable)
  );

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_port
      rcu_ingress #(.NUM_BANKS(NUM_BANKS)) u_ingress (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .output_rst_n   (west_output_rst_n),
        .scan_en        (scan_en),
        .in_valid       (in_valid[p]),
        .in_tag         (in_tag[16*p+15:16*p]),
        .in_data        (in_data[128*p+127:128*p]),
        .in_credit      (in_credit[p]),
        .credit_enable  (credit_enable),
        .lookup_slot    (lookup_slot[5*p+4:5*p]),
        .lookup_state   (lookup_state[2*p+1:2*p]),
        .lookup_gen     (lookup_gen[4*p+3:4*p]),
        .lookup_base    (lookup_base[10*p+9:10*p]),
        .lookup_count   (lookup_count[8*p+7:8*p]),
        .hash_mask      (hash_mask),
        .res_mask       (res_mask_port[NUM_BANKS*p+NUM_BANKS-1:NUM_BANKS*p]),
        .request        (request[NUM_BANKS*p+NUM_BANKS-1:NUM_BANKS*p]),
        .grant          (grant[p]),
        .write_address  (write_address[8*p+7:8*p]),
        .write_data     (write_data[128*p+127:128*p]),
        .grant_slot     (grant_slot[5*p+4:5*p]),
        .grant_valid    (grant_valid[p]),
        .ev_replay      (ev_replay[p]),
        .ev_drop_credit (ev_drop_credit[p]),
        .ev_drop_stale  (ev_drop_stale[p]),
        .ev_drop_range  (ev_drop_range[p])
      );
    end
  endgenerate

  // DESCRIPTOR TABLE
  wire [4:0]   drain_slot;
  wire [1:0]   drain_state;
  wire [9:0]   drain_base;
  wire [7:0]   drain_count;
  wire         drain_free;
  wire [4:0]   drain_free_slot;
  wire [31:0]  release_set;
  wire [31:0]  slot_arm;
  wire [31:0]  slot_armed;
  wire [31:0]  slot_released;
  wire [255:0] slot_count;
  wire [4:0]   reg_slot;
  wire [1:0]   reg_state;
  wire [3:0]   reg_gen;
  wire [7:0]   reg_count;
  wire [9:0]   reg_base;
  wire [7:0]   reg_written;
  wire         ev_desc_armed;
  wire         ev_desc_count;
  wire         ev_desc_range;

  rcu_desc_table #(.NUM_BANKS(NUM_BANKS)) u_desc_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .output_rst_n    (west_output_rst_n),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .lookup_slot     (lookup_slot),
    .lookup_state    (lookup_state),
    .lookup_gen      (lookup_gen),
    .lookup_base     (lookup_base),
    .lookup_count    (lookup_count),
    .drain_slot      (drain_slot),
    .drain_state     (drain_state),
    .drain_base      (drain_base),
    .drain_count     (drain_count),
    .drain_free      (drain_free),
    .drain_free_slot (drain_free_slot),
    .release_set     (release_set),
    .slot_arm        (slot_arm),
    .slot_armed      (slot_armed),
    .slot_released   (slot_released),
    .slot_count      (slot_count),
    .reg_slot        (reg_slot),
    .reg_state       (reg_state),
    .reg_gen         (reg_gen),
    .reg_count       (reg_count),
    .reg_base        (reg_base),
    .ev_desc_armed   (ev_desc_armed),
    .ev_desc_count   (ev_desc_count),
    .ev_desc_range   (ev_desc_range)
  );

  // ARBITER AND CROSSBAR
  wire [8*NUM_BANKS-1:0]   bank_grant;
  wire [NUM_BANKS-1:0]     bank_chip_enable;
  wire [NUM_BANKS-1:0]     bank_write_enable;
  wire [8*NUM_BANKS-1:0]   bank_address;
  wire [128*NUM_BANKS-1:0] bank_write_data;
  wire [128*NUM_BANKS-1:0] bank_read_data;

  rcu_arbiter #(.NUM_BANKS(NUM_BANKS)) u_arbiter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .request    (request),
    .grant      (grant),
    .bank_grant (bank_grant)
  );

  rcu_crossbar #(.NUM_BANKS(NUM_BANKS)) u_crossbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bank_grant        (bank_grant),
    .write_address     (write_address),
    .write_data        (write_data),
    .res_mask          (res_mask),
    .res_addr          (res_addr),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data)
  );

  // STORE
  genvar b;
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
      rcu_bank u_bank (
        .clk          (clk),
        .chip_enable  (bank_chip_enable[b]),
        .write_enable (bank_write_enable[b]),
        .address      (bank_address[8*b+7:8*b]),
        .write_data   (bank_write_data[128*b+127:128*b]),
        .read_data    (bank_read_data[128*b+127:128*b])
      );
    end
  endgenerate

  // DRAIN
  wire ev_row_drained;
  wire ev_drain_state;
  wire ev_drain_range;

  rcu_drain #(.NUM_BANKS(NUM_BANKS)) u_drain (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .output_rst_n    (east_output_rst_n),
    .scan_en         (scan_en),
    .drain_req_valid (drain_req_valid),
    .drain_req_slot  (drain_req_slot),
    .drain_req_row   (drain_req_row),
    .drain_req_last  (drain_req_last),
    .lookup_slot     (drain_slot),
    .lookup_state    (drain_state),
    .lookup_base     (drain_base),
    .lookup_count    (drain_count),
    .free_valid      (drain_free),
    .free_slot       (drain_free_slot),
    .hash_mask       (hash_mask),
    .res_mask        (res_mask),
    .res_mask_port   (res_mask_port),
    .res_addr        (res_addr),
    .bank_rdata      (bank_read_data),
    .drain_row_valid (drain_row_valid),
    .drain_row_error (drain_row_error),
    .drain_row_data  (drain_row_data),
    .ev_row_drained  (ev_row_drained),
    .ev_drain_state  (ev_drain_state),
    .ev_drain_range  (ev_drain_range)
  );

  // COMPLETION
  rcu_complete u_complete (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .output_rst_n  (east_output_rst_n),
    .scan_en       (scan_en),
    .grant_valid   (grant_valid),
    .grant_slot    (grant_slot),
    .slot_arm      (slot_arm),
    .slot_armed    (slot_armed),
    .slot_count    (slot_count),
    .release_set   (release_set),
    .reg_slot      (reg_slot),
    .reg_written   (reg_written),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // REGISTERS AND APB
  wire        acc_valid;
  wire [9:0]  acc_addr;
  wire        acc_write;
  wire [31:0] acc_wdata;
  wire [3:0]  acc_strb;
  wire [31:0] acc_rdata;
  wire        acc_err;

  rcu_regs #(.NUM_BANKS(NUM_BANKS)) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .acc_valid        (acc_valid),
    .acc_addr         (acc_addr),
    .acc_write        (acc_write),
    .acc_wdata        (acc_wdata),
    .acc_strb         (acc_strb),
    .acc_rdata        (acc_rdata),
    .acc_err          (acc_err),
    .hash_mask        (hash_mask),
    .slot_armed       (slot_armed),
    .slot_released    (slot_released),
    .reg_slot         (reg_slot),
    .reg_state        (reg_state),
    .reg_gen          (reg_gen),
    .reg_count        (reg_count),
    .reg_base         (reg_base),
    .reg_written      (reg_written),
    .ev_beat_written  (grant_valid),
    .ev_drop_stale    (ev_drop_stale),
    .ev_drop_range    (ev_drop_range),
    .ev_drop_credit   (ev_drop_credit),
    .ev_replay        (ev_replay),
    .ev_desc_armed    (ev_desc_armed),
    .ev_desc_count    (ev_desc_count),
    .ev_desc_range    (ev_desc_range),
    .ev_tile_released (release_valid),
    .ev_row_drained   (ev_row_drained),
    .ev_drain_state   (ev_drain_state),
    .ev_drain_range   (ev_drain_range)
  );

  rcu_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .acc_valid   (acc_valid),
    .acc_addr    (acc_addr),
    .acc_write   (acc_write),
    .acc_wdata   (acc_wdata),
    .acc_strb    (acc_strb),
    .acc_rdata   (acc_rdata),
    .acc_err     (acc_err)
  );

  // SCAN
  assign scan_out = 17'd0;

endmodule
