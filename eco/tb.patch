diff --git a/tb/rcu_ref.sv b/tb/rcu_ref.sv
index 892d806..8400eec 100644
--- a/tb/rcu_ref.sv
+++ b/tb/rcu_ref.sv
@@ -15,6 +15,12 @@ package rcu_ref;
   localparam int DRAIN_RUN     = 2;        // drain requests in a row that may cover one bank
   localparam int WAIT_BOUND    = PORTS * DRAIN_RUN + PORTS - 1;   // cycles a port with queued beats goes without a grant
 
+  // CAPTURE DELAYS OF ERR_FIRST
+  localparam int CAPTURE_BEAT  = 4;        // from the edge that samples the beat
+  localparam int CAPTURE_DESC  = 1;        // from the edge that samples desc_ready
+  localparam int CAPTURE_DRAIN = 3;        // from the edge that samples the request
+  localparam int CAPTURE_HASH  = 1;        // from the edge that performs the refused write
+
   // REGISTER MAP
   localparam logic [11:0] REG_ID             = 12'h000;
   localparam logic [11:0] REG_HASH_MASK      = 12'h004;
@@ -22,6 +28,7 @@ package rcu_ref;
   localparam logic [11:0] REG_COUNTER_CLEAR  = 12'h00C;
   localparam logic [11:0] REG_SLOT_BUSY      = 12'h010;
   localparam logic [11:0] REG_SLOT_RELEASED  = 12'h014;
+  localparam logic [11:0] REG_ERR_FIRST      = 12'h018;
   localparam logic [11:0] REG_BEATS_WRITTEN  = 12'h020;
   localparam logic [11:0] REG_BEATS_DROPPED  = 12'h024;
   localparam logic [11:0] REG_REPLAYS        = 12'h028;
@@ -49,6 +56,49 @@ package rcu_ref;
   typedef enum int {BEAT_WRITTEN, BEAT_CREDIT, BEAT_STALE, BEAT_RANGE} beat_fate_t;
   typedef enum int {DESC_OK, DESC_COUNT, DESC_RANGE} desc_fate_t;
 
+  // An error event or an ERR_FIRST clear. Its core edge is known to lie from low to high.
+  typedef struct {
+    int low;
+    int high;
+    bit clear;
+    bit optional;                          // a clear that an APB reset abandoned may not happen at all
+    bit cut;                               // the edge of a read, used only while listing outcomes
+    int kind;
+    int port;
+  } first_item_t;
+
+  typedef first_item_t first_list_t [$];
+  typedef logic [31:0] word_list_t [$];
+  typedef int edge_list_t [$];
+
+  localparam int LAST_EDGE = 32'h3FFF_FFFF;
+
+  function automatic logic [31:0] first_word(int kind, int port);
+    return {21'd0, 3'(port), 1'b0, 3'(kind), 3'd0, 1'b1};
+  endfunction
+
+  function automatic string first_text(logic [31:0] word);
+    if (!word[0])
+      return $sformatf("%h (empty)", word);
+    return $sformatf("%h (kind %0d port %0d)", word, word[6:4], word[10:8]);
+  endfunction
+
+  function automatic void add_word(ref word_list_t words, input logic [31:0] word);
+    foreach (words[i])
+      if (words[i] === word)
+        return;
+    words.push_back(word);
+  endfunction
+
+  function automatic void add_edge(ref edge_list_t edges, input int value, input int low, input int high);
+    if (value < low || value > high)
+      return;
+    foreach (edges[i])
+      if (edges[i] == value)
+        return;
+    edges.push_back(value);
+  endfunction
+
   // ERROR REPORTING
   int unsigned error_count = 0;
 
@@ -148,6 +198,10 @@ package rcu_ref;
     int unsigned errors;
     bit duplicates_sent;                   // set while a test breaks the send-once rule on purpose
 
+    // ERR_FIRST is one of first_states before the edges of first_items.
+    first_item_t first_items [$];
+    logic [31:0] first_states [$];
+
     function new();
       core_reset();
     endfunction
@@ -167,6 +221,8 @@ package rcu_ref;
       hash_mask = '0;
       err_status = '0;
       duplicates_sent = 0;
+      first_items.delete();
+      first_states = '{32'd0};
       clear_counters();
     endfunction
 
@@ -182,9 +238,10 @@ package rcu_ref;
       errors = 0;
     endfunction
 
-    function void flag(int index);
+    function void flag(int index, int capture_low, int capture_high, int port = 0);
       err_status[index] = 1'b1;
       errors++;
+      first_items.push_back('{capture_low, capture_high, 0, 0, 0, index, port});
     endfunction
 
     function bit all_free();
@@ -216,11 +273,11 @@ package rcu_ref;
       s = int'(word[4:0]);
       case (descriptor_fate(word))
         DESC_COUNT: begin
-          flag(ERR_DESC_COUNT);
+          flag(ERR_DESC_COUNT, edge_index + CAPTURE_DESC, edge_index + CAPTURE_DESC);
           desc_refused++;
         end
         DESC_RANGE: begin
-          flag(ERR_DESC_RANGE);
+          flag(ERR_DESC_RANGE, edge_index + CAPTURE_DESC, edge_index + CAPTURE_DESC);
           desc_refused++;
         end
         default: begin
@@ -253,17 +310,20 @@ package rcu_ref;
       return BEAT_WRITTEN;
     endfunction
 
-    function beat_fate_t beat_sent(logic [15:0] tag, logic [127:0] value, bit without_credit, int edge_index);
+    function beat_fate_t beat_sent(logic [15:0] tag, logic [127:0] value, bit without_credit, int edge_index,
+                                   int port);
       beat_fate_t fate;
       int s;
       int k;
+      int capture;
       s = int'(tag[11:7]);
       k = int'(tag[6:0]);
+      capture = edge_index + CAPTURE_BEAT;
       fate = without_credit ? BEAT_CREDIT : beat_fate(tag);
       case (fate)
-        BEAT_CREDIT: flag(ERR_CREDIT);
-        BEAT_STALE:  flag(ERR_BEAT_STALE);
-        BEAT_RANGE:  flag(ERR_BEAT_RANGE);
+        BEAT_CREDIT: flag(ERR_CREDIT, capture, capture, port);
+        BEAT_STALE:  flag(ERR_BEAT_STALE, capture, capture, port);
+        BEAT_RANGE:  flag(ERR_BEAT_RANGE, capture, capture, port);
         default: begin
           if (beat_present[s][k] && !duplicates_sent)
             report_error($sformatf("bench sent beat %0d of slot %0d twice", k, s));
@@ -303,9 +363,9 @@ package rcu_ref;
       row_data = '0;
       refused = 1;
       if (state[s] != RELEASED)
-        flag(ERR_DRAIN_STATE);
+        flag(ERR_DRAIN_STATE, edge_index + CAPTURE_DRAIN, edge_index + CAPTURE_DRAIN);
       else if (row >= tile_rows(count[s]))
-        flag(ERR_DRAIN_RANGE);
+        flag(ERR_DRAIN_RANGE, edge_index + CAPTURE_DRAIN, edge_index + CAPTURE_DRAIN);
       else begin
         refused = 0;
         for (int lane = 0; lane < 8; lane++)
@@ -329,7 +389,7 @@ package rcu_ref;
       word = {address[11:2], 2'b00};
       if (word >= 12'h100 && word < 12'h200)
         return 1;
-      return word <= REG_SLOT_RELEASED || (word >= REG_BEATS_WRITTEN && word <= REG_ERRORS);
+      return word <= REG_SLOT_RELEASED || word == REG_ERR_FIRST || (word >= REG_BEATS_WRITTEN && word <= REG_ERRORS);
     endfunction
 
     function logic [31:0] read_value(logic [11:0] address);
@@ -348,6 +408,7 @@ package rcu_ref;
         REG_ERR_STATUS:     value = {24'd0, err_status};
         REG_SLOT_BUSY:      for (int i = 0; i < SLOTS; i++) value[i] = state[i] != FREE;
         REG_SLOT_RELEASED:  for (int i = 0; i < SLOTS; i++) value[i] = state[i] == RELEASED;
+        REG_ERR_FIRST:      value = first_value();
         REG_BEATS_WRITTEN:  value = beats_written;
         REG_BEATS_DROPPED:  value = beats_dropped;
         REG_REPLAYS:        value = replays;
@@ -361,8 +422,11 @@ package rcu_ref;
       return value;
     endfunction
 
-    // Applies a completed write and returns whether it must end with PSLVERR.
-    function bit write_done(logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
+    // Applies a completed write and returns whether it must end with PSLVERR. The access window
+    // spans the core edges first_edge to last_edge, and the core performs the write at an edge a
+    // with a and a+1 both in it.
+    function bit write_done(logic [11:0] address, logic [31:0] value, logic [3:0] strobe, int first_edge = 0,
+                            int last_edge = 0);
       logic [11:0] word;
       word = {address[11:2], 2'b00};
       if (!mapped(address))
@@ -370,7 +434,7 @@ package rcu_ref;
       case (word)
         REG_HASH_MASK: begin
           if (!all_free()) begin
-            flag(ERR_HASH_BUSY);
+            flag(ERR_HASH_BUSY, first_edge + CAPTURE_HASH, last_edge - 1 + CAPTURE_HASH);
             return 1;
           end
           if (strobe[0])
@@ -386,10 +450,185 @@ package rcu_ref;
           if (strobe[0] && value[0])
             clear_counters();
         end
+        REG_ERR_FIRST: begin
+          if (strobe[0] && value[0])
+            first_items.push_back('{first_edge, last_edge - 1, 1, 0, 0, 0, 0});
+        end
         default: ;
       endcase
       return 0;
     endfunction
+
+    // FIRST ERROR
+    // Items whose windows overlap form a group. Every placement of the group's items within their
+    // windows is tried from every value that the register may hold before the group. Only the
+    // order against the other items matters, so a window is tried at its ends and next to them.
+    function logic [31:0] first_step(logic [31:0] state, first_list_t group, edge_list_t edges);
+      edge_list_t order;
+      int cut_edge;
+      int kind;
+      int port;
+      bit clear;
+      cut_edge = LAST_EDGE;
+      foreach (group[i])
+        if (group[i].cut)
+          cut_edge = edges[i];
+      foreach (group[i])
+        if (!group[i].cut)
+          add_edge(order, edges[i], 0, cut_edge);
+      order.sort();
+      foreach (order[o]) begin
+        clear = 0;
+        kind = 8;
+        port = 8;
+        foreach (group[i]) begin
+          if (group[i].cut || edges[i] != order[o])
+            continue;
+          if (group[i].clear)
+            clear = 1;
+          else if (group[i].kind < kind || (group[i].kind == kind && group[i].port < port)) begin
+            kind = group[i].kind;
+            port = group[i].port;
+          end
+        end
+        if (clear)
+          state = kind < 8 ? first_word(kind, port) : 32'd0;
+        else if (!state[0] && kind < 8)
+          state = first_word(kind, port);
+      end
+      return state;
+    endfunction
+
+    function word_list_t first_group(word_list_t states, first_list_t group);
+      word_list_t result;
+      edge_list_t options;
+      edge_list_t own;
+      edge_list_t edges;
+      int option_first [$];
+      int option_count [$];
+      int pick [$];
+      int i;
+      foreach (group[g]) begin
+        own.delete();
+        add_edge(own, group[g].low, group[g].low, group[g].high);
+        add_edge(own, group[g].high, group[g].low, group[g].high);
+        if (group[g].low != group[g].high || group[g].cut)
+          foreach (group[j])
+            for (int step = -1; step <= 1; step++) begin
+              add_edge(own, group[j].low + step, group[g].low, group[g].high);
+              add_edge(own, group[j].high + step, group[g].low, group[g].high);
+            end
+        if (group[g].optional)
+          own.push_back(LAST_EDGE + 1);
+        option_first.push_back(options.size());
+        option_count.push_back(own.size());
+        foreach (own[k])
+          options.push_back(own[k]);
+        pick.push_back(0);
+      end
+      forever begin
+        edges.delete();
+        foreach (group[g])
+          edges.push_back(options[option_first[g] + pick[g]]);
+        foreach (states[s])
+          add_word(result, first_step(states[s], group, edges));
+        i = 0;
+        while (i < group.size()) begin
+          pick[i]++;
+          if (pick[i] < option_count[i])
+            break;
+          pick[i] = 0;
+          i++;
+        end
+        if (i == group.size())
+          break;
+      end
+      return result;
+    endfunction
+
+    // The values that a read may return when the register is sampled after an edge from read_low
+    // to read_high.
+    function word_list_t first_outcomes(int read_low, int read_high);
+      first_list_t items;
+      first_list_t group;
+      first_item_t held;
+      word_list_t states;
+      int reach;
+      int i;
+      int j;
+      bit has_cut;
+      items = first_items;
+      items.push_back('{read_low, read_high, 0, 0, 1, 0, 0});
+      for (i = 1; i < items.size(); i++) begin
+        held = items[i];
+        j = i - 1;
+        while (j >= 0 && items[j].low > held.low) begin
+          items[j + 1] = items[j];
+          j--;
+        end
+        items[j + 1] = held;
+      end
+      states = first_states;
+      i = 0;
+      while (i < items.size()) begin
+        group.delete();
+        reach = items[i].high;
+        has_cut = 0;
+        while (i < items.size() && (group.size() == 0 || items[i].low <= reach)) begin
+          group.push_back(items[i]);
+          if (items[i].high > reach)
+            reach = items[i].high;
+          has_cut |= items[i].cut;
+          i++;
+        end
+        states = first_group(states, group);
+        if (has_cut)
+          break;
+      end
+      return states;
+    endfunction
+
+    function logic [31:0] first_value();
+      word_list_t states;
+      states = first_outcomes(LAST_EDGE, LAST_EDGE);
+      return states[0];
+    endfunction
+
+    // After a read the register is known, and items that can no longer change it are dropped.
+    function void first_hold(logic [31:0] value, int low, int high);
+      first_list_t kept;
+      foreach (first_items[i])
+        if (value[0] ? first_items[i].low > high : first_items[i].high > low)
+          kept.push_back(first_items[i]);
+      first_items = kept;
+      first_states = '{value};
+    endfunction
+
+    // A read shows the register as it was before the edge a that performs it, that is after an
+    // edge from first_edge - 1 to last_edge - 2.
+    function void first_read(logic [31:0] value, int first_edge, int last_edge);
+      word_list_t allowed;
+      string text;
+      bit found;
+      allowed = first_outcomes(first_edge - 1, last_edge - 2);
+      found = 0;
+      text = "";
+      foreach (allowed[i]) begin
+        found |= allowed[i] === value;
+        text = {text, " ", first_text(allowed[i])};
+      end
+      if (!found)
+        report_error($sformatf("ERR_FIRST read %s in the access window from edge %0d to %0d, expected%s",
+                               first_text(value), first_edge, last_edge, text));
+      first_hold(value, first_edge - 1, last_edge - 2);
+    endfunction
+
+    // A clear abandoned by an APB reset is performed after the edge first_edge or not at all. It
+    // is never performed when no access phase was sampled (first_edge 0).
+    function void first_abandoned_clear(int first_edge, int last_edge);
+      if (first_edge > 0)
+        first_items.push_back('{first_edge, last_edge, 1, 1, 0, 0, 0});
+    endfunction
   endclass
 
 endpackage
diff --git a/tb/rcu_tb.sv b/tb/rcu_tb.sv
index 42e30e8..f917559 100644
--- a/tb/rcu_tb.sv
+++ b/tb/rcu_tb.sv
@@ -623,7 +623,7 @@ module rcu_tb;
         credits[p]--;
       if (head.kind == KIND_WRITE)
         unsent[slot]--;
-      fate = model.beat_sent(head.tag, head.data, !spend, cycle + 1);
+      fate = model.beat_sent(head.tag, head.data, !spend, cycle + 1, p);
       if ((head.kind == KIND_WRITE && fate != BEAT_WRITTEN) || (head.kind == KIND_STALE && fate != BEAT_STALE) ||
           (head.kind == KIND_RANGE && fate != BEAT_RANGE) || (head.kind == KIND_LATE && fate != BEAT_STALE))
         report_error($sformatf("bench sent beat %h of kind %0d on port %0d, which the model takes as %s",
@@ -658,6 +658,8 @@ module rcu_tb;
     bit          may_fail;
     realtime     setup_time;           // edge that samples the setup phase
     realtime     done_time;
+    int          first_edge;           // core edges at which the core may perform the access
+    int          last_edge;
   } apb_result_t;
 
   int   apb_waits_max = 0;
@@ -697,6 +699,7 @@ module rcu_tb;
         @(posedge pclk);
         if (waits == 0) begin
           // first sample of the access phase
+          result.first_edge = presetn ? cycle : 0;
           if (!rst_n || core_p_age == 0)
             result.must_fail = 1;
           else if (core_p_age == 1 || !core_up)
@@ -709,6 +712,7 @@ module rcu_tb;
         if ($isunknown(apb_pready))
           report_error($sformatf("unknown apb_pready at %0.1f ns", $realtime));
         if (apb_pready === 1'b1) begin
+          result.last_edge = cycle - 1;
           result.rdata = apb_prdata;
           result.slverr = apb_pslverr;
           if ($isunknown(apb_pslverr))
@@ -755,7 +759,7 @@ module rcu_tb;
     end
     if (result.reset_hit || (result.may_fail && result.slverr))
       return;
-    expected_error = model.write_done(address, value, strobe);
+    expected_error = model.write_done(address, value, strobe, result.first_edge, result.last_edge);
     if (result.slverr != expected_error)
       report_error($sformatf("write of %h to %h ended with PSLVERR %b, expected %b", value, address,
                              result.slverr, expected_error));
@@ -794,6 +798,11 @@ module rcu_tb;
     end
     if ($isunknown(result.rdata))
       report_error($sformatf("read of %h returned unknown bits %h", address, result.rdata));
+    if ({address[11:2], 2'b00} == REG_ERR_FIRST) begin
+      if (!result.reset_hit)
+        model.first_read(result.rdata, result.first_edge, result.last_edge);
+      return;
+    end
     expected = model.read_value(address);
     if ({address[11:2], 2'b00} == REG_REPLAYS && !model.replays_known)
       exact = 0;
@@ -822,6 +831,7 @@ module rcu_tb;
     apb_check(REG_TILES_RELEASED);
     apb_check(REG_ROWS_DRAINED);
     apb_check(REG_ERRORS);
+    apb_check(REG_ERR_FIRST);
   endtask
 
   task automatic check_slot_registers(int slot);
diff --git a/tb/rcu_tb_tests.svh b/tb/rcu_tb_tests.svh
index e95a21a..a829241 100644
--- a/tb/rcu_tb_tests.svh
+++ b/tb/rcu_tb_tests.svh
@@ -404,7 +404,7 @@
         if (result.setup_time > request_time + 2.0 * clk_period)
           report_error($sformatf("mask write sampled %0.2f ns after the last drain request was refused",
                                  result.setup_time - request_time));
-        model.flag(ERR_HASH_BUSY);
+        model.flag(ERR_HASH_BUSY, result.first_edge + CAPTURE_HASH, result.last_edge - 1 + CAPTURE_HASH);
       end
       else begin
         if (result.done_time < request_time)
@@ -537,6 +537,331 @@
       apb_write_simple(REG_ERR_STATUS, 32'(1) << i, 4'b0001);
       apb_check(REG_ERR_STATUS);
     end
+
+    first_error_kinds();
+    first_error_same_cycle();
+    first_error_relations();
+    first_error_hash_race();
+    first_error_credits();
+  endtask
+
+  // FIRST ERROR
+  task automatic clear_first();
+    apb_write_simple(REG_ERR_FIRST, 32'h1);
+  endtask
+
+  // The test works the value out from the interface rules, and the model and the block must agree.
+  task automatic expect_first(logic [31:0] value);
+    wait_until_idle();
+    if (model.first_value() !== value)
+      report_error($sformatf("model gives ERR_FIRST %s where the test expects %s", first_text(model.first_value()),
+                             first_text(value)));
+    apb_check(REG_ERR_FIRST);
+  endtask
+
+  task automatic push_ahead(int port, int slot, int beat, int kind);
+    queued_beat_t entry;
+    entry.tag = make_tag(model.generation[slot], slot, beat);
+    entry.data = beat_value(model.generation[slot], slot, beat);
+    entry.kind = kind;
+    send_queue[port].push_front(entry);
+  endtask
+
+  // Slot 12 is armed with two beats, which port (port + 1) sends two cycles later, so range beats
+  // sent now meet an open tile.
+  task automatic open_range_tile(int port);
+    load(12, model.generation[12] + 1, 200, 2, TRAFFIC_NONE);
+    wait_loaded();
+    core_wait(1);
+    for (int i = 0; i < 2; i++)
+      push_gap((port + 1) % PORTS);
+    push_beat((port + 1) % PORTS, 12, 0, KIND_WRITE);
+    push_beat((port + 1) % PORTS, 12, 1, KIND_WRITE);
+  endtask
+
+  task automatic wait_ready_edge(output int edge_index);
+    edge_index = -1;
+    for (int waited = 0; waited < 100; waited++) begin
+      @(posedge clk);
+      if (desc_ready === 1'b1) begin
+        edge_index = cycle;
+        return;
+      end
+    end
+    report_error("no desc_ready within 100 cycles");
+  endtask
+
+  // Every kind with its port. Before each kind without a port the register has held a beat
+  // error of port 7 and been cleared, so a PORT field left behind shows.
+  task automatic first_error_kinds();
+    wait_until_idle();
+    auto_drain = 1;
+    for (int p = 0; p < PORTS; p++) begin
+      clear_first();
+      push_special(p, 10, p, KIND_STALE);
+      expect_first(first_word(ERR_BEAT_STALE, p));
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      clear_first();
+      open_range_tile(p);
+      push_special(p, 12, 2 + p, KIND_RANGE);
+      expect_first(first_word(ERR_BEAT_RANGE, p));
+    end
+
+    for (int kind = ERR_DESC_COUNT; kind <= ERR_HASH_BUSY; kind++) begin
+      clear_first();
+      push_special(7, 10, 0, KIND_STALE);
+      expect_first(first_word(ERR_BEAT_STALE, 7));
+      clear_first();
+      expect_first(32'd0);
+      case (kind)
+        ERR_DESC_COUNT:  load_word(make_descriptor(6, 1, 0, 0));
+        ERR_DESC_RANGE:  load_word(make_descriptor(7, 1, 1023, 1));
+        ERR_DRAIN_STATE: drain_now(10, 0, 1);
+        ERR_DRAIN_RANGE: begin
+          auto_drain = 0;
+          load(13, model.generation[13] + 1, 220, 8);
+          wait_state(13, RELEASED);
+          drain_now(13, 5, 0);
+        end
+        default: apb_write_simple(REG_HASH_MASK, 32'h0000_0077);
+      endcase
+      expect_first(first_word(kind, 0));
+    end
+    schedule_drain(13);
+    auto_drain = 1;
+    wait_until_idle();
+  endtask
+
+  // Events captured at one edge: the lowest kind wins, then the lowest port.
+  task automatic first_error_same_cycle();
+    int ports [3] = '{5, 3, 7};
+    clear_first();
+    core_wait(1);
+    foreach (ports[i])
+      push_special(ports[i], 10, i, KIND_STALE);
+    expect_first(first_word(ERR_BEAT_STALE, 3));
+
+    clear_first();
+    core_wait(1);
+    for (int p = PORTS - 1; p >= 0; p--)
+      push_special(p, 10, p, KIND_STALE);
+    expect_first(first_word(ERR_BEAT_STALE, 0));
+
+    clear_first();
+    open_range_tile(2);
+    push_special(0, 12, 5, KIND_RANGE);
+    push_special(6, 12, 7, KIND_RANGE);
+    push_special(4, 10, 0, KIND_STALE);
+    expect_first(first_word(ERR_BEAT_STALE, 4));
+
+    clear_first();
+    open_range_tile(3);
+    push_special(6, 12, 9, KIND_RANGE);
+    push_special(2, 12, 2, KIND_RANGE);
+    expect_first(first_word(ERR_BEAT_RANGE, 2));
+    first_error_credit_and_stale();
+  endtask
+
+  // Port 6 runs dry behind beats that queue for bank 0, and sends a beat without a credit in the
+  // cycle in which port 1 sends a stale one. The sender counts each credit from the edge that
+  // samples its pulse. The block counts a pulse already for a beat sampled one edge before it, so
+  // the beat goes right after a pulse has been spent, while the round robin of bank 0 holds the
+  // next pulse back for several cycles.
+  task automatic first_error_credit_and_stale();
+    int senders [8] = '{0, 2, 3, 4, 5, 6, 7, 6};
+    int waited;
+    credit_latency[6] = 1;
+    foreach (senders[i])
+      load(16 + i, model.generation[16 + i] + 1, 160 + 16 * i, TILE_BEATS, TRAFFIC_NONE);
+    wait_loaded();
+    clear_first();
+    foreach (senders[i])
+      for (int row = 0; row < 16; row += 2)
+        push_beat(senders[i], 16 + i, 8 * row, KIND_WRITE);
+    waited = 0;
+    while (!(credits[6] == 0 && credit_pipe[6][0] && in_credit[6] === 1'b0)) begin
+      @(negedge clk);
+      if (++waited > 200) begin
+        report_error("port 6 never ran out of credits");
+        break;
+      end
+    end
+    push_ahead(6, 10, 3, KIND_NO_CREDIT);
+    push_special(1, 10, 4, KIND_STALE);
+    foreach (senders[i])
+      for (int k = 0; k < TILE_BEATS; k++)
+        if (k % 16 != 0)
+          push_beat(random_below(PORTS), 16 + i, k, KIND_WRITE);
+    expect_first(first_word(ERR_CREDIT, 6));
+    credit_latency[6] = 4;
+  endtask
+
+  // Order across kinds follows the capture edges: beat n+4, drain request m+3, refused
+  // descriptor h+1. At one edge the lower kind wins, so each boundary shows one delay against
+  // the other.
+  task automatic first_error_relations();
+    int beat_edge;
+    int drain_edge;
+    int ready_edge;
+    bit reached [3];
+
+    // beat error at n against drain error at m
+    for (int distance = -2; distance <= 3; distance++) begin
+      clear_first();
+      core_wait(1);
+      if (distance < 0) begin
+        drain_now(20, 0, 0);
+        drain_edge = cycle + 1;
+        core_wait(-distance);
+      end
+      push_special(3, 10, 0, KIND_STALE);
+      beat_edge = cycle + 1;
+      if (distance >= 0) begin
+        core_wait(distance);
+        drain_now(20, 0, 0);
+        drain_edge = cycle + 1;
+      end
+      expect_first(drain_edge <= beat_edge ? first_word(ERR_DRAIN_STATE, 0) : first_word(ERR_BEAT_STALE, 3));
+    end
+
+    // refused descriptor at h against beat error at n
+    reached = '{0, 0, 0};
+    for (int lead = -6; lead <= 2; lead++) begin
+      clear_first();
+      core_wait(1);
+      fork
+        wait_ready_edge(ready_edge);
+        begin
+          if (lead < 0) begin
+            push_special(3, 10, 0, KIND_STALE);
+            beat_edge = cycle + 1;
+            core_wait(-lead);
+            load_word(make_descriptor(6, 1, 0, 0));
+          end
+          else begin
+            load_word(make_descriptor(6, 1, 0, 0));
+            core_wait(lead);
+            push_special(3, 10, 0, KIND_STALE);
+            beat_edge = cycle + 1;
+          end
+        end
+      join
+      expect_first(ready_edge <= beat_edge + 2 ? first_word(ERR_DESC_COUNT, 0) : first_word(ERR_BEAT_STALE, 3));
+      if (ready_edge - beat_edge <= 2)
+        reached[0] = 1;
+      else if (ready_edge - beat_edge == 3)
+        reached[1] = 1;
+      else
+        reached[2] = 1;
+    end
+    if (!(reached[0] && reached[1] && reached[2]))
+      report_error($sformatf("descriptor against beat: cases before, same and after reached %p", reached));
+
+    // refused descriptor at h against drain error at m
+    reached = '{0, 0, 0};
+    for (int lead = -4; lead <= 3; lead++) begin
+      clear_first();
+      core_wait(1);
+      fork
+        wait_ready_edge(ready_edge);
+        begin
+          if (lead < 0) begin
+            drain_now(20, 0, 0);
+            drain_edge = cycle + 1;
+            core_wait(-lead);
+            load_word(make_descriptor(7, 1, 1023, 1));
+          end
+          else begin
+            load_word(make_descriptor(7, 1, 1023, 1));
+            core_wait(lead);
+            drain_now(20, 0, 0);
+            drain_edge = cycle + 1;
+          end
+        end
+      join
+      expect_first(ready_edge <= drain_edge + 2 ? first_word(ERR_DESC_RANGE, 0) : first_word(ERR_DRAIN_STATE, 0));
+      if (ready_edge - drain_edge <= 1)
+        reached[0] = 1;
+      else if (ready_edge - drain_edge == 2)
+        reached[1] = 1;
+      else
+        reached[2] = 1;
+    end
+    if (!(reached[0] && reached[1] && reached[2]))
+      report_error($sformatf("descriptor against drain: cases before, same and after reached %p", reached));
+  endtask
+
+  // A refused mask write against a drain error, with the request swept over the write. The write
+  // is captured at an edge from first_edge + 1 to last_edge. Inside that span either order is
+  // allowed, and at one edge the drain error wins.
+  task automatic first_error_hash_race();
+    apb_result_t result;
+    int drain_edge;
+    int capture;
+    logic [31:0] drain_word;
+    logic [31:0] hash_word;
+    drain_word = first_word(ERR_DRAIN_STATE, 0);
+    hash_word = first_word(ERR_HASH_BUSY, 0);
+    load(13, model.generation[13] + 1, 220, 8, TRAFFIC_NONE);
+    wait_loaded();
+    for (int offset = 0; offset < 48; offset += 3) begin
+      clear_first();
+      fork
+        apb_write(REG_HASH_MASK, 32'h0000_0011, 4'hF, result);
+        begin
+          @(apb_setup_driven);
+          repeat (offset + 1) @(negedge clk);
+          drain_now(20, 0, 0);
+          drain_edge = cycle + 1;
+        end
+      join
+      if (!result.slverr)
+        report_error("mask write with slot 13 armed ended without PSLVERR");
+      wait_until_idle();
+      capture = drain_edge + CAPTURE_DRAIN;
+      if (capture <= result.first_edge)
+        expect_first(drain_word);
+      else if (capture > result.last_edge)
+        expect_first(hash_word);
+      else
+        apb_check(REG_ERR_FIRST);
+    end
+    for (int k = 0; k < 8; k++)
+      push_beat(random_below(PORTS), 13, k, KIND_WRITE);
+    wait_until_idle();
+  endtask
+
+  // Credit errors need a sender without credits, which every sender is from the end of a core
+  // reset until the first pulses at c16.
+  task automatic first_error_credits();
+    for (int round = 0; round < PORTS + 3; round++) begin
+      pulse_core_reset();
+      while (!(rst_n && core_age >= 6))
+        @(negedge clk);
+      case (round)
+        PORTS: begin
+          push_special(7, 0, 0, KIND_NO_CREDIT);
+          push_special(2, 0, 1, KIND_NO_CREDIT);
+          expect_first(first_word(ERR_CREDIT, 2));
+        end
+        PORTS + 1: begin
+          push_special(5, 0, 0, KIND_NO_CREDIT);
+          core_wait(1);
+          drain_now(20, 0, 0);
+          expect_first(first_word(ERR_CREDIT, 5));
+        end
+        PORTS + 2: begin
+          push_special(5, 0, 0, KIND_NO_CREDIT);
+          drain_now(20, 0, 0);
+          expect_first(first_word(ERR_DRAIN_STATE, 0));
+        end
+        default: begin
+          push_special(round, 0, 0, KIND_NO_CREDIT);
+          expect_first(first_word(ERR_CREDIT, round));
+        end
+      endcase
+    end
   endtask
 
   // RELOADS AND CREDIT CORNERS
@@ -707,6 +1032,42 @@
     // cycles, and the reset cuts the queue at a different point each time.
     for (int offset = 0; offset < 28; offset += 3)
       cut_releases(offset, offset == 9);
+
+    first_error_core_reset();
+  endtask
+
+  // A core reset in mid-traffic empties ERR_FIRST. Errors sampled in the three cycles before the
+  // fall are still in the capture pipeline and must never appear. The first access after the
+  // reset goes to ERR_FIRST: a read, a clear and a write of 0 in turn.
+  task automatic first_error_core_reset();
+    for (int round = 0; round < 3; round++) begin
+      wait_core_up();
+      start_traffic(3 + round);
+      core_wait(150 + random_below(50));
+      clear_first();
+      push_ahead(5, 10, 0, KIND_STALE);
+      core_wait(8);
+      apb_check(REG_ERR_FIRST);
+      auto_reload = 0;
+      forget_loads();
+      reset_noise = 1;
+      for (int i = 0; i < 3; i++) begin
+        @(negedge clk);
+        push_ahead(i, 10, 0, KIND_STALE);
+        drain_queue.push_front('{20, 0, 0});
+      end
+      @(posedge clk);
+      pulse_core_reset();
+      reset_noise = 0;
+      case (round)
+        0: apb_check(REG_ERR_FIRST);
+        1: clear_first();
+        default: apb_write_simple(REG_ERR_FIRST, 32'h0);
+      endcase
+      expect_first(32'd0);
+      push_special(2, 10, 0, KIND_STALE);
+      expect_first(first_word(ERR_BEAT_STALE, 2));
+    end
   endtask
 
   task automatic cut_releases(int offset, bit check_slots);
@@ -779,6 +1140,72 @@
       join
     end
     set_hash_mask(10'h000);
+
+    first_error_apb_reset();
+  endtask
+
+  // An APB reset alone keeps ERR_FIRST, and the core goes on capturing while the APB side is in
+  // reset. The first access after each reset reads the register.
+  task automatic first_error_apb_reset();
+    apb_result_t result;
+    apb_result_t second;
+    int rise_edge;
+    wait_until_idle();
+    start_traffic(3);
+    for (int round = 0; round < 4; round++) begin
+      core_wait(random_range(40, 120));
+      clear_first();
+      if (round % 2 == 0) begin
+        push_ahead(4 + round, 10, 0, KIND_STALE);
+        core_wait(8);
+        fork
+          apb_read(REG_ERR_FIRST, 1, result);
+          begin
+            #(random_range(0, 25) * 1.0);
+            pulse_apb_reset();
+            apb_check(REG_ERR_FIRST);
+          end
+        join
+      end
+      else begin
+        fork
+          pulse_apb_reset();
+          begin
+            core_wait(4);
+            push_ahead(round, 10, 0, KIND_STALE);
+          end
+        join
+        apb_check(REG_ERR_FIRST);
+      end
+    end
+    stop_traffic();
+
+    // A clear abandoned at several points is performed before presetn rises or not at all, so a
+    // beat error sent after the reset is never cleared by it. A reset that falls before the setup
+    // phase delays the whole clear past it instead.
+    for (int i = 0; i < 8; i++) begin
+      clear_first();
+      push_special(i, 10, 0, KIND_STALE);
+      expect_first(first_word(ERR_BEAT_STALE, i));
+      fork
+        apb_transfer(1, REG_ERR_FIRST, 32'h1, 4'hF, result);
+        begin
+          #(1.0 + 2.5 * i);
+          pulse_apb_reset();
+          rise_edge = cycle - 1;
+          push_special((i + 1) % PORTS, 10, 0, KIND_STALE);
+        end
+      join
+      if (result.abandoned)
+        model.first_abandoned_clear(result.first_edge, rise_edge);
+      else
+        void'(model.write_done(REG_ERR_FIRST, 32'h1, 4'hF, result.first_edge, result.last_edge));
+      wait_until_idle();
+      apb_read(REG_ERR_FIRST, 1, second);
+      if (result.abandoned && second.rdata !== first_word(ERR_BEAT_STALE, i) &&
+          second.rdata !== first_word(ERR_BEAT_STALE, (i + 1) % PORTS))
+        report_error($sformatf("ERR_FIRST reads %h after a clear abandoned by an APB reset", second.rdata));
+    end
   endtask
 
   // BOTH RESETS
@@ -834,6 +1261,67 @@
       check_idle_registers();
       check_slot_registers(22);
     end
+
+    first_error_both_resets();
+  endtask
+
+  // Both resets in mid-traffic, from a random ERR_FIRST and with a clear in flight. The register
+  // is empty after them, and the first access after the resets reads it.
+  task automatic first_error_both_resets();
+    apb_result_t result;
+    for (int order = 0; order < 3; order++) begin
+      start_traffic(order + 4);
+      core_wait(random_range(100, 200));
+      clear_first();
+      case (random_below(3))
+        0: push_ahead(random_below(PORTS), 10, 0, KIND_STALE);
+        1: drain_queue.push_front('{20, 0, 0});
+        default: ;
+      endcase
+      core_wait(8);
+      apb_check(REG_ERR_FIRST);
+      auto_reload = 0;
+      forget_loads();
+      fork
+        apb_write(REG_ERR_FIRST, 32'h1, 4'hF, result);
+        begin
+          #(random_range(0, 20) * 1.0);
+          reset_noise = 1;
+          @(posedge clk);
+          #0.1;
+          case (order)
+            0: begin
+              rst_n = 1'b0;
+              presetn = 1'b0;
+              #20.0;
+              rst_n = 1'b1;
+              presetn = 1'b1;
+            end
+            1: begin
+              rst_n = 1'b0;
+              #7.0;
+              presetn = 1'b0;
+              #13.0;
+              rst_n = 1'b1;
+              #7.0;
+              presetn = 1'b1;
+            end
+            default: begin
+              presetn = 1'b0;
+              #7.0;
+              rst_n = 1'b0;
+              #13.0;
+              presetn = 1'b1;
+              #7.0;
+              rst_n = 1'b1;
+            end
+          endcase
+          reset_noise = 0;
+          apb_check(REG_ERR_FIRST);
+        end
+      join
+      expect_first(32'd0);
+    end
   endtask
 
   // RESETS IN EACH CYCLE OF AN APB TRANSFER
@@ -877,12 +1365,48 @@
         apb_check(REG_HASH_MASK);
         apb_check(REG_ID);
       end
+
+    first_error_reset_sweep();
+  endtask
+
+  // An ERR_FIRST clear against each reset in each cycle of the transfer. The drain error before
+  // it leaves an event to clear. A core reset empties the register whatever the clear did, and
+  // a clear abandoned by an APB reset alone is performed before presetn rises or not at all.
+  task automatic first_error_reset_sweep();
+    apb_result_t result;
+    int rise_edge;
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = 0; offset < 36; offset++) begin
+        drain_now(20, 0, 0);
+        core_wait(6);
+        fork
+          apb_write(REG_ERR_FIRST, 32'h1, 4'hF, result);
+          begin
+            @(apb_setup_driven);
+            repeat (offset) @(posedge clk);
+            #0.1;
+            if (kind != 1)
+              rst_n = 1'b0;
+            if (kind != 0)
+              presetn = 1'b0;
+            #20.0;
+            rst_n = 1'b1;
+            presetn = 1'b1;
+            rise_edge = cycle - 1;
+          end
+        join
+        if (result.abandoned && kind == 1)
+          model.first_abandoned_clear(result.first_edge, rise_edge);
+        apb_check(REG_ERR_FIRST);
+        if (kind != 1 && model.first_value() !== 32'd0)
+          report_error($sformatf("model keeps ERR_FIRST %h over a core reset", model.first_value()));
+      end
   endtask
 
   // REGISTER MAP
   task automatic test_registers();
     apb_result_t result;
-    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h200, 12'h204, 12'h7FC, 12'hFFC};
+    logic [11:0] unmapped [7] = '{12'h01C, 12'h040, 12'h0FC, 12'h200, 12'h204, 12'h7FC, 12'hFFC};
     logic [11:0] read_only [10] = '{REG_ID, REG_SLOT_BUSY, REG_SLOT_RELEASED, REG_BEATS_WRITTEN, REG_REPLAYS,
                                     REG_TILES_RELEASED, REG_ERRORS, 12'h118, 12'h11C, 12'h1FC};
     int carry_points [3] = '{300, 600, 1100};
@@ -983,6 +1507,83 @@
       for (int k = 5; k < 9; k++)
         push_beat(random_below(PORTS), s, k, KIND_WRITE);
     wait_until_idle();
+
+    first_error_register();
+    first_clear_race();
+  endtask
+
+  task automatic first_error_register();
+    wait_until_idle();
+    auto_drain = 1;
+    apb_check(REG_ERR_FIRST);
+    clear_first();
+    expect_first(32'd0);
+    push_special(5, 10, 1, KIND_STALE);
+    expect_first(first_word(ERR_BEAT_STALE, 5));
+    for (int offset = 1; offset < 4; offset++)
+      apb_check(REG_ERR_FIRST + 12'(offset));
+
+    // Writes that leave the register as it is
+    apb_write_simple(REG_ERR_FIRST, 32'h0000_0000);
+    apb_write_simple(REG_ERR_FIRST, 32'hFFFF_FFFE);
+    apb_write_simple(REG_ERR_FIRST, 32'hFFFF_FFFF, 4'b1110);
+    apb_write_simple(REG_ERR_FIRST, 32'h0000_0001, 4'b0000);
+    expect_first(first_word(ERR_BEAT_STALE, 5));
+
+    // Strobe 0 alone clears, at any byte address of the word
+    apb_write_simple(REG_ERR_FIRST + 12'h002, 32'h0000_0001, 4'b0001);
+    expect_first(32'd0);
+    apb_check(REG_ERR_FIRST + 12'h003);
+
+    // ERR_STATUS and ERR_FIRST clear apart
+    clear_errors();
+    push_special(2, 10, 0, KIND_STALE);
+    expect_first(first_word(ERR_BEAT_STALE, 2));
+    clear_first();
+    apb_check(REG_ERR_STATUS);
+    push_special(6, 10, 0, KIND_STALE);
+    expect_first(first_word(ERR_BEAT_STALE, 6));
+    clear_errors();
+    expect_first(first_word(ERR_BEAT_STALE, 6));
+  endtask
+
+  // A clear against a beat error on port 3, with the beat swept over the write. A drain error
+  // before the write gives the clear something to remove. The clear is performed at an edge a
+  // from first_edge to last_edge - 1, so an error captured before first_edge is cleared, one
+  // captured at last_edge - 1 or later stays, and in between either is allowed.
+  task automatic first_clear_race();
+    apb_result_t result;
+    int capture;
+    bit reached [3];
+    reached = '{0, 0, 0};
+    for (int offset = 0; offset < 48; offset++) begin
+      drain_now(20, 0, 0);
+      core_wait(6);
+      fork
+        apb_write(REG_ERR_FIRST, 32'h1, 4'hF, result);
+        begin
+          @(apb_setup_driven);
+          repeat (offset + 1) @(negedge clk);
+          push_special(3, 10, 0, KIND_STALE);
+          capture = cycle + 1 + CAPTURE_BEAT;
+        end
+      join
+      if (capture < result.first_edge) begin
+        reached[0] = 1;
+        expect_first(32'd0);
+      end
+      else if (capture >= result.last_edge - 1) begin
+        reached[2] = 1;
+        expect_first(first_word(ERR_BEAT_STALE, 3));
+      end
+      else begin
+        reached[1] = 1;
+        wait_until_idle();
+        apb_check(REG_ERR_FIRST);
+      end
+    end
+    if (!(reached[0] && reached[1] && reached[2]))
+      report_error($sformatf("clear race: cases before, inside and after the access reached %p", reached));
   endtask
 
   // RANDOM MIX
@@ -1079,6 +1680,32 @@
       if (chance(30))
         clear_counters();
     end
+
+    first_error_random();
+  endtask
+
+  // One more phase of the mix, with ERR_FIRST read and cleared while it runs and refused mask
+  // writes among the errors.
+  task automatic first_error_random();
+    load(27, model.generation[27] + 1, 16 * random_region[27], TILE_BEATS, TRAFFIC_NONE);
+    wait_loaded();
+    fork
+      random_loads(1000);
+      begin
+        for (int i = 0; i < 12; i++) begin
+          apb_idle(random_range(1, 12));
+          case (random_below(4))
+            0: clear_first();
+            1: apb_write_simple(REG_HASH_MASK, random_word());
+            default: apb_check(REG_ERR_FIRST);
+          endcase
+        end
+      end
+    join
+    for (int k = 0; k < TILE_BEATS; k++)
+      push_beat(random_below(PORTS), 27, k, KIND_WRITE);
+    wait_until_idle(6000);
+    check_idle_registers();
   endtask
 
   // DRAIN SCHEDULE AND WRITE WAIT
