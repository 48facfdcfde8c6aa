--- a/rtl/rcu_regs.v
+++ b/rtl/rcu_regs.v
@@ -47,6 +47,7 @@
   localparam [9:0] ADDR_COUNTER_CLEAR = 10'h003;
   localparam [9:0] ADDR_SLOT_BUSY     = 10'h004;
   localparam [9:0] ADDR_SLOT_RELEASED = 10'h005;
+  localparam [9:0] ADDR_ERR_FIRST     = 10'h006;
 
   localparam integer BANK_COUNT = NUM_BANKS;
   localparam [7:0]   BANKS      = BANK_COUNT[7:0];
@@ -57,13 +58,14 @@
 
   wire in_counters = acc_addr[9:3] == 7'h01;
   wire in_slots    = acc_addr[9:6] == 4'h1;
-  wire in_control  = acc_addr <= ADDR_SLOT_RELEASED;
+  wire in_control  = acc_addr <= ADDR_ERR_FIRST;
   wire mapped      = in_control | in_counters | in_slots;
 
   wire write_hash  = acc_valid & acc_write & (acc_addr == ADDR_HASH_MASK);
   wire hash_busy   = write_hash & ~all_free;
   wire write_err   = acc_valid & acc_write & (acc_addr == ADDR_ERR_STATUS) & acc_strb[0];
   wire write_clear = acc_valid & acc_write & (acc_addr == ADDR_COUNTER_CLEAR) & acc_strb[0] & acc_wdata[0];
+  wire write_first = acc_valid & acc_write & (acc_addr == ADDR_ERR_FIRST) & acc_strb[0] & acc_wdata[0];
 
   assign acc_err  = ~mapped | (acc_write & (acc_addr == ADDR_HASH_MASK) & ~all_free);
   assign reg_slot = acc_addr[5:1];
@@ -141,6 +143,57 @@
       err_status <= (err_status & ~err_clear) | err_set;
   end
 
+  // FIRST ERROR
+  // The lowest status bit wins, and within a beat kind the lowest port. The
+  // lowest port of each beat kind is found beside the kind, so that the
+  // capture stays a few gates deep. An event in the cycle of the clear is
+  // taken.
+  reg [2:0] event_kind;
+  reg [2:0] credit_port;
+  reg [2:0] stale_port;
+  reg [2:0] range_port;
+  integer   bit_index;
+
+  always @(*) begin
+    event_kind  = 3'd0;
+    credit_port = 3'd0;
+    stale_port  = 3'd0;
+    range_port  = 3'd0;
+    for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
+      if (err_set[bit_index])
+        event_kind = bit_index[2:0];
+      if (credit_q[bit_index])
+        credit_port = bit_index[2:0];
+      if (stale_q[bit_index])
+        stale_port = bit_index[2:0];
+      if (range_q[bit_index])
+        range_port = bit_index[2:0];
+    end
+  end
+
+  wire [2:0] event_port = err_set[0] ? credit_port : (err_set[1] ? stale_port : range_port);
+
+  reg       first_valid;
+  reg [2:0] first_kind;
+  reg [2:0] first_port;
+  wire      take_event = (~first_valid | write_first) & (err_set != 8'd0);
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      first_valid <= 1'b0;
+      first_kind  <= 3'd0;
+      first_port  <= 3'd0;
+    end else if (take_event) begin
+      first_valid <= 1'b1;
+      first_kind  <= event_kind;
+      first_port  <= event_port;
+    end else if (write_first) begin
+      first_valid <= 1'b0;
+      first_kind  <= 3'd0;
+      first_port  <= 3'd0;
+    end
+  end
+
   wire refused = desc_count_q | desc_range_q;
 
   // INCREMENTS
@@ -290,6 +343,7 @@
       ADDR_ERR_STATUS[2:0]:    control_word = {24'd0, err_status};
       ADDR_SLOT_BUSY[2:0]:     control_word = slot_busy;
       ADDR_SLOT_RELEASED[2:0]: control_word = slot_released;
+      ADDR_ERR_FIRST[2:0]:     control_word = {21'd0, first_port, 1'b0, first_kind, 3'd0, first_valid};
       default:                 control_word = 32'd0;
     endcase
   end
