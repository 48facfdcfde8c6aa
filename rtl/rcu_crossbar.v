// Write crossbar from the eight ports to the bank input registers.
module rcu_crossbar #(
  parameter NUM_BANKS = 16
) (
  input                          clk,
  input                          rst_n,
  input                          scan_en,
  input      [8*NUM_BANKS-1:0]   bank_grant,        // bank b in bits 8b+7:8b, one-hot port
  input      [63:0]              write_address,     // port p in bits 8p+7:8p
  input      [1023:0]            write_data,        // port p in bits 128p+127:128p
  input      [NUM_BANKS-1:0]     res_mask,
  input      [8*NUM_BANKS-1:0]   res_addr,
  output     [NUM_BANKS-1:0]     bank_chip_enable,
  output     [NUM_BANKS-1:0]     bank_write_enable,
  output     [8*NUM_BANKS-1:0]   bank_address,
  output     [128*NUM_BANKS-1:0] bank_write_data
);

  // DRAIN READ COMMAND
  // The reservation blocks the arbitration cycle, so the read waits here one edge to reach the
  // bank input registers together with the writes granted in that cycle.
  reg  [NUM_BANKS-1:0]   read_valid;
  wire [8*NUM_BANKS-1:0] read_address;

  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= {NUM_BANKS{1'b0}};
    else
      read_valid <= res_mask;
  end

  rcu_gated_register #(.WIDTH(8*NUM_BANKS)) u_read_address (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (|res_mask),
    .d           (res_addr),
    .q           (read_address)
  );

  // BANK INPUT REGISTERS
  genvar b;
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
      wire [7:0] port_grant = bank_grant[8*b+7:8*b];
      wire       write = |port_grant;
      wire       read = read_valid[b];
      reg          chip_enable;
      reg          write_enable;
      reg  [7:0]   address_select;
      reg  [127:0] data_select;
      integer      p;

      always @(*) begin
        address_select = {8{read}} & read_address[8*b+7:8*b];
        data_select = 128'd0;
        for (p = 0; p < 8; p = p + 1) begin
          address_select = address_select | ({8{port_grant[p]}} & write_address[8*p +: 8]);
          data_select = data_select | ({128{port_grant[p]}} & write_data[128*p +: 128]);
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          chip_enable <= 1'b0;
          write_enable <= 1'b0;
        end else begin
          chip_enable <= write | read;
          write_enable <= write;
        end
      end

      assign bank_chip_enable[b] = chip_enable;
      assign bank_write_enable[b] = write_enable;

      rcu_gated_register #(.WIDTH(8)) u_address (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (write | read),
        .d           (address_select),
        .q           (bank_address[8*b+7:8*b])
      );

      rcu_gated_register #(.WIDTH(128)) u_data (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (write),
        .d           (data_select),
        .q           (bank_write_data[128*b+127:128*b])
      );
    end
  endgenerate

endmodule
