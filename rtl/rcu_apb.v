// APB4 slave on pclk with a toggle handshake into the core clock domain.
module rcu_apb (
  input             pclk,
  input             presetn,
  input             rst_n,                // core reset pin
  input             test_mode,

  input             clk,
  /* verilator lint_off SYNCASYNCNET */
  input             core_rst_n,           // also clears the request synchronizer asynchronously
  /* verilator lint_on SYNCASYNCNET */

  /* verilator lint_off UNUSEDSIGNAL */
  input      [11:0] apb_paddr,            // byte lanes are selected by pstrb
  /* verilator lint_on UNUSEDSIGNAL */
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [31:0] apb_pwdata,
  input      [3:0]  apb_pstrb,
  output reg [31:0] apb_prdata,
  output            apb_pready,
  output            apb_pslverr,

  output reg        acc_valid,
  output reg [9:0]  acc_addr,
  output reg        acc_write,
  output reg [31:0] acc_wdata,
  output reg [3:0]  acc_strb,
  input      [31:0] acc_rdata,
  input             acc_err
);

  // PCLK RESETS
  wire apb_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  wire core_rst_pclk_n;
  /* verilator lint_on SYNCASYNCNET */

  rcu_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  rcu_reset_sync u_core_reset (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_pclk_n)
  );

  // ACKNOWLEDGE SYNCHRONIZER
  reg  request;
  reg  acknowledge;
  wire acknowledge_pclk;

  rcu_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (core_rst_pclk_n),
    .d     (acknowledge),
    .q     (acknowledge_pclk)
  );

  // APB STATE MACHINE
  reg  waiting;
  reg  pready_q;
  reg  pslverr_q;

  reg  [31:0] rdata_q;
  reg         err_q;

  wire access = apb_psel & apb_penable & ~pready_q;
  wire idle   = request == acknowledge_pclk;
  wire start  = access & ~waiting & idle & core_rst_pclk_n & apb_rst_n;

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      waiting    <= 1'b0;
      pready_q   <= 1'b0;
      pslverr_q  <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (!core_rst_pclk_n & (waiting | access)) begin
      waiting    <= 1'b0;
      pready_q   <= 1'b1;
      pslverr_q  <= 1'b1;
      apb_prdata <= 32'd0;
    end else if (waiting & idle) begin
      waiting    <= 1'b0;
      pready_q   <= 1'b1;
      pslverr_q  <= err_q;
      apb_prdata <= rdata_q;
    end else begin
      waiting    <= waiting | start;
      pready_q   <= 1'b0;
      pslverr_q  <= 1'b0;
    end
  end

  // A core reset after the response is registered still turns it into an error, because
  // the core has already dropped the access.
  assign apb_pready  = pready_q & apb_rst_n;
  assign apb_pslverr = (pslverr_q | (pready_q & ~core_rst_pclk_n)) & apb_rst_n;

  // REQUEST TOGGLE AND HELD ACCESS
  // The toggle follows the core reset, not presetn, so both sides agree after either reset.
  always @(posedge pclk) begin
    if (!core_rst_pclk_n)
      request <= 1'b0;
    else if (start)
      request <= ~request;
  end

  // The hold registers follow the bus while the bridge is idle and close at the edge that
  // samples a setup phase. A master in reset can change the bus at the next edge, where the
  // toggle flips, so that edge must load nothing. Their enable comes from flops alone.
  reg       setup_seen;
  reg [9:0] held_addr;
  reg       held_write;
  wire      hold_open = ~waiting & idle & ~setup_seen;

  always @(posedge pclk)
    setup_seen <= apb_psel & ~apb_penable;

  always @(posedge pclk) begin
    if (hold_open) begin
      held_addr  <= apb_paddr[11:2];
      held_write <= apb_pwrite;
      acc_wdata  <= apb_pwdata;
      acc_strb   <= apb_pstrb;
    end
  end

  // CORE SIDE
  wire request_clk;

  rcu_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_clk)
  );

  // The address is taken into the core clock first, so the register read mux is
  // timed within clk. Write data and strobes stay held in pclk until the acknowledge.
  // Read data comes one cycle after acc_valid, and the acknowledge waits for it.
  reg  request_seen;
  reg  request_read;
  reg  read_valid;
  wire request_new = request_clk ^ request_seen;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      request_read <= 1'b0;
      acc_valid    <= 1'b0;
      read_valid   <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_clk;
      request_read <= request_seen;
      acc_valid    <= request_new;
      read_valid   <= acc_valid;
      acknowledge  <= request_read;
    end
  end

  always @(posedge clk) begin
    if (request_new) begin
      acc_addr  <= held_addr;
      acc_write <= held_write;
    end
  end

  // Read data is held until the next request, so it needs no reset.
  always @(posedge clk) begin
    if (acc_valid)
      err_q <= acc_err;
  end

  always @(posedge clk) begin
    if (read_valid)
      rdata_q <= acc_rdata;
  end

endmodule
