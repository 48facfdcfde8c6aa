// Self-checking top-level testbench of the return coalescer.
`timescale 1ns/1ps
module rcu_tb;
  import rcu_ref::*;

  // CLOCKS
  real clk_period  = 0.714;
  real pclk_period = 5.0;
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.714;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The pclk edges are placed off the clk grid, so that no two edges fall at one time.
  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // DESIGN
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  logic [7:0]    in_valid = '0;
  logic [127:0]  in_tag   = '0;
  logic [1023:0] in_data  = '0;
  wire  [7:0]    in_credit;

  logic          desc_valid = 1'b0;
  logic [63:0]   desc_data  = '0;
  wire           desc_ready;

  logic          drain_req_valid = 1'b0;
  logic [4:0]    drain_req_slot  = '0;
  logic [3:0]    drain_req_row   = '0;
  logic          drain_req_last  = 1'b0;
  wire           drain_row_valid;
  wire           drain_row_error;
  wire  [1023:0] drain_row_data;
  wire           release_valid;
  wire  [4:0]    release_slot;

  logic          apb_psel_q    = 1'b0;
  logic          apb_penable_q = 1'b0;
  logic [11:0]   apb_paddr     = '0;
  logic          apb_pwrite    = 1'b0;
  logic [31:0]   apb_pwdata    = '0;
  logic [3:0]    apb_pstrb     = '0;
  logic [2:0]    apb_pprot     = '0;
  wire           apb_psel      = apb_psel_q & presetn;      // the master is in reset with presetn
  wire           apb_penable   = apb_penable_q & presetn;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  logic          test_mode = 1'b0;
  logic          scan_en   = 1'b0;
  logic [16:0]   scan_in   = '0;
  wire  [16:0]   scan_out;

  rcu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .in_valid        (in_valid),
    .in_tag          (in_tag),
    .in_data         (in_data),
    .in_credit       (in_credit),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .drain_req_valid (drain_req_valid),
    .drain_req_slot  (drain_req_slot),
    .drain_req_row   (drain_req_row),
    .drain_req_last  (drain_req_last),
    .drain_row_valid (drain_row_valid),
    .drain_row_error (drain_row_error),
    .drain_row_data  (drain_row_data),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  rcu_model model = new();

  localparam int KIND_WRITE     = 0;   // a beat of the tile
  localparam int KIND_STALE     = 1;   // generation made wrong when sent
  localparam int KIND_RANGE     = 2;   // index at or past the count, sent only while the tile is open
  localparam int KIND_NO_CREDIT = 3;   // sent without a credit
  localparam int KIND_LATE      = 4;   // a beat of a tile that has already completed
  localparam int KIND_GAP       = 5;   // one idle cycle in the queue

  localparam int TRAFFIC_NONE     = 0;
  localparam int TRAFFIC_GATHERED = 1;
  localparam int TRAFFIC_STRIDED  = 2;

  typedef struct {
    logic [15:0]  tag;
    logic [127:0] data;
    int           kind;
  } queued_beat_t;

  typedef struct {
    logic [63:0] word;
    int          traffic;
    logic [7:0]  ports;
  } load_t;

  typedef struct {
    int slot;
    int row;
    bit last;
  } drain_t;

  typedef struct {
    int            edge_index;
    int            slot;
    int            row;
    bit            refused;
    logic [1023:0] data;
  } expected_row_t;

  string test_name = "workload";
  int unsigned seed = 1;

  int cycle    = 0;                    // index of the current clk edge
  int core_age = 0;                    // k - 1 at edge c_k
  bit core_reset_seen = 0;
  bit core_reset_acted = 0;            // one edge has passed in core reset
  int last_activity = 0;

  // senders
  queued_beat_t send_queue [PORTS][$];
  int   credits [PORTS];
  logic [15:0] credit_pipe [PORTS];
  int   credit_latency [PORTS];        // edges from a sampled pulse to the sampled beat that spends it
  int   credit_hold [PORTS];           // the sender stays in credit reset while core_age is below this
  int   send_percent [PORTS];
  int   unsent [SLOTS];
  bit   reset_noise = 0;
  bit   predict_replays = 0;           // set while a test knows every arbitration loss

  // loader
  load_t load_queue [$];
  load_t load_current;
  bit    loading = 0;
  int    load_wait = 0;
  int    load_gap = 0;
  int    load_gap_max = 0;
  int    descriptors_done = 0;

  // drain
  drain_t        drain_queue [$];
  expected_row_t expected_rows [$];
  int  drain_percent = 100;
  bit  auto_drain = 1;
  bit  drain_shuffle = 1;
  bit  drain_extras = 0;
  bit  auto_reload = 0;
  int  rows_returned = 0;
  int  drain_run = 0;                  // when set, bank group 0 gets this many requests in a row, then a cycle off
  int  drain_phase = 0;
  int  filler_slot = 0;                // released tile whose row 0 is in group 0 and row 1 in group 1
  int  group_run [2] = '{0, 0};
  int  longest_run = 0;
  realtime last_drain_time = 0.0;      // edge that samples the latest request
  int  max_latency = 0;
  int  release_order [$];

  // write wait, dated from the releases of one-beat tiles
  bit wait_check = 0;
  bit wait_live [SLOTS];
  int wait_port [SLOTS];
  int wait_entry [SLOTS];              // edge that samples the beat
  int wait_grant [SLOTS];              // the same edge for a beat that meets no wait, -1 until released
  int wait_delay = 0;                  // edges from sampling a beat that meets no wait to its release
  int wait_count [PORTS];
  int longest_wait = 0;
  int last_release = -100;
  int release_delay = 0;               // of the latest release, from the edge that sampled the tile's last beat

  // throughput window
  int window_start = 0;
  int window_end   = 0;
  int window_beats = 0;
  int window_rows  = 0;

  // pclk side
  int  core_p_age = 0;
  int  rst_falls = 0;

  // register unit probe, bound in by the four-state runs
  event core_registers_visit;
  bit   core_registers_saving = 0;
  int   core_registers_compared = 0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
      credit_pipe[p] = '0;
      credit_latency[p] = 4;
      credit_hold[p] = 0;
      send_percent[p] = 100;
    end
    for (int s = 0; s < SLOTS; s++)
      unsent[s] = 0;
  end

  always @(negedge rst_n) begin
    rst_falls++;
    model.core_reset();
  end

  always @(posedge pclk)
    core_p_age <= rst_n ? core_p_age + 1 : 0;

  // APB OUTPUT CHECKS
  bit apb_reset_seen = 0;

  always @(posedge pclk) begin
    if (!presetn)
      apb_reset_seen = 1;
    if (apb_reset_seen) begin
      if (!presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        report_error($sformatf("apb_pready %b or apb_pslverr %b high in APB reset at %0.1f ns", apb_pready, apb_pslverr,
                               $realtime));
      else if ($isunknown({apb_pready, apb_pslverr}))
        report_error($sformatf("unknown control output at %0.1f ns: apb_pready %b apb_pslverr %b", $realtime,
                               apb_pready, apb_pslverr));
    end
  end

  // TRAFFIC HELPERS
  function automatic logic [127:0] beat_value(int generation, int slot, int beat);
    return {make_tag(generation, slot, beat), 16'h0, random_word(), random_word(), random_word()};
  endfunction

  function automatic void push_beat(int port, int slot, int beat, int kind);
    queued_beat_t entry;
    entry.tag = make_tag(model.generation[slot], slot, beat);
    entry.data = beat_value(model.generation[slot], slot, beat);
    entry.kind = kind;
    send_queue[port].push_back(entry);
    if (kind == KIND_WRITE)
      unsent[slot]++;
  endfunction

  typedef int int_queue_t [$];

  function automatic int_queue_t shuffled(int_queue_t items);
    int j;
    int held;
    for (int i = items.size() - 1; i > 0; i--) begin
      j = random_below(i + 1);
      held = items[i];
      items[i] = items[j];
      items[j] = held;
    end
    return items;
  endfunction

  // The sectors of a tile are dealt to the ports in turn. Gathered traffic takes them in a random
  // order and sends each port's beats in a random order too.
  function automatic void spread_tile(int slot, int traffic, logic [7:0] ports);
    int port_list [$];
    int sector_order [$];
    int beats [PORTS][$];
    int sectors;
    int port;
    int beat;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        port_list.push_back(p);
    sectors = (model.count[slot] + 1) / 2;
    for (int i = 0; i < sectors; i++)
      sector_order.push_back(i);
    if (traffic == TRAFFIC_GATHERED)
      sector_order = shuffled(sector_order);
    for (int i = 0; i < sectors; i++) begin
      port = port_list[i % port_list.size()];
      for (int half = 0; half < 2; half++) begin
        beat = 2 * sector_order[i] + half;
        if (beat < model.count[slot])
          beats[port].push_back(beat);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (traffic == TRAFFIC_GATHERED)
        beats[p] = shuffled(beats[p]);
      for (int i = 0; i < beats[p].size(); i++)
        push_beat(p, slot, beats[p][i], KIND_WRITE);
    end
  endfunction

  function automatic void schedule_drain(int slot);
    int rows [$];
    int extra;
    for (int r = 0; r < tile_rows(model.count[slot]); r++)
      rows.push_back(r);
    if (drain_shuffle)
      rows = shuffled(rows);
    if (drain_extras) begin
      extra = random_below(3);
      for (int i = 0; i < extra; i++)
        rows.insert(random_below(rows.size()), random_below(tile_rows(model.count[slot])));
      if (tile_rows(model.count[slot]) < 16 && chance(30))
        rows.insert(random_below(rows.size()), random_range(tile_rows(model.count[slot]), 15));
    end
    foreach (rows[i])
      drain_queue.push_back('{slot, rows[i], i == rows.size() - 1});
  endfunction

  // Group 0 takes drain_run requests in a row and then a cycle off, which a row of group 1 fills.
  // Last requests of released tiles take the group 0 places first.
  function automatic drain_t scheduled_request();
    drain_t request;
    if (drain_phase == drain_run)
      request = '{filler_slot, 1, 0};
    else if (drain_queue.size() != 0)
      request = drain_queue.pop_front();
    else
      request = '{filler_slot, 0, 0};
    drain_phase = drain_phase == drain_run ? 0 : drain_phase + 1;
    return request;
  endfunction

  function automatic void track_runs(bit requested, int group);
    for (int g = 0; g < 2; g++) begin
      group_run[g] = requested && group == g ? group_run[g] + 1 : 0;
      if (group_run[g] > longest_run)
        longest_run = group_run[g];
    end
  endfunction

  // A one-beat tile is released wait_delay edges after the grant that a beat meeting no wait gets,
  // while releases do not queue. Each port counts the cycles in which it holds a beat and no grant.
  function automatic void track_waits();
    int index;
    bit granted [PORTS];
    bit queued [PORTS];
    index = cycle - wait_delay;
    for (int p = 0; p < PORTS; p++) begin
      granted[p] = 0;
      queued[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (!wait_live[s] || wait_entry[s] > index)
        continue;
      if (wait_grant[s] == index)
        granted[wait_port[s]] = 1;
      else
        queued[wait_port[s]] = 1;
      if (wait_grant[s] >= 0 && wait_grant[s] <= index)
        wait_live[s] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_count[p] = !granted[p] && queued[p] ? wait_count[p] + 1 : 0;
      if (wait_count[p] > longest_wait)
        longest_wait = wait_count[p];
      if (wait_count[p] == WAIT_BOUND + 1)
        report_error($sformatf("port %0d holds a beat without a grant for more than %0d cycles (edge %0d)", p,
                               WAIT_BOUND, index));
    end
  endfunction

  function automatic bit beats_pending();
    for (int p = 0; p < PORTS; p++)
      if (send_queue[p].size() != 0)
        return 1;
    return 0;
  endfunction

  function automatic string core_busy_reason();
    if (loading || load_queue.size() != 0)
      return "descriptors waiting";
    if (drain_queue.size() != 0 || expected_rows.size() != 0)
      return "drain requests outstanding";
    for (int p = 0; p < PORTS; p++) begin
      if (send_queue[p].size() != 0)
        return $sformatf("port %0d has %0d beats to send", p, send_queue[p].size());
      if (credits[p] != CREDITS)
        return $sformatf("port %0d holds %0d credits", p, credits[p]);
      if ((credit_pipe[p] & ((16'd1 << (credit_latency[p] - 1)) - 16'd1)) != 0)
        return $sformatf("port %0d has credits on the way", p);
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (model.awaiting_release(s))
        return $sformatf("slot %0d is complete but not released", s);
      if (auto_drain && model.state[s] == RELEASED)
        return $sformatf("slot %0d is released but not drained", s);
    end
    return "";
  endfunction

  // CORE-SIDE AGENTS AND MONITORS
  // One block, so that monitors see an edge before the agents act on it.
  always @(posedge clk) begin : core_agents
    queued_beat_t  head;
    drain_t        request;
    expected_row_t expected;
    beat_fate_t    fate;
    bit            refused;
    logic [1023:0] row_data;
    int            latency;
    int            slot;
    bit            usable;
    bit            spend;

    if (!rst_n)
      core_reset_seen = 1;

    // RESET AND OUTPUT CHECKS
    if (core_reset_seen) begin
      if (!rst_n || core_age < 2) begin
        if (in_credit !== 8'd0 || desc_ready !== 1'b0 || release_valid !== 1'b0 ||
            drain_row_valid !== 1'b0 || drain_row_error !== 1'b0)
          report_error($sformatf("handshake output high in core reset (edge %0d, c%0d): credit %b ready %b release %b row %b error %b",
                                 cycle, core_age + 1, in_credit, desc_ready, release_valid, drain_row_valid, drain_row_error));
      end
      else if ($isunknown({in_credit, desc_ready, release_valid, drain_row_valid, drain_row_error}))
        report_error($sformatf("unknown control output at edge %0d: credit %b ready %b release %b row %b error %b",
                               cycle, in_credit, desc_ready, release_valid, drain_row_valid, drain_row_error));
      if (core_reset_acted && $isunknown(release_slot))
        report_error($sformatf("unknown control output at edge %0d: release_slot %b", cycle, release_slot));
      if (rst_n && core_age < CREDIT_START - 1 && in_credit != 8'd0)
        report_error($sformatf("credit pulse %b sampled at c%0d, before c%0d", in_credit, core_age + 1, CREDIT_START));
    end
    if (!rst_n)
      core_reset_acted = 1;

    // RELEASES
    if (rst_n && core_age >= 2 && release_valid === 1'b1) begin
      if ($isunknown(release_slot))
        report_error($sformatf("unknown release_slot at edge %0d", cycle));
      slot = int'(release_slot);
      model.release_seen(slot, cycle);
      release_delay = cycle - model.last_write_edge[slot];
      if (wait_check) begin
        if (cycle - last_release <= 2)
          report_error($sformatf("releases at edges %0d and %0d, too close to date their grants", last_release, cycle));
        last_release = cycle;
        if (wait_live[slot])
          wait_grant[slot] = cycle - wait_delay;
      end
      if (release_order.size() != 0) begin
        if (release_order[0] != slot)
          report_error($sformatf("release of slot %0d at edge %0d, slot %0d expected first", slot, cycle, release_order[0]));
        void'(release_order.pop_front());
      end
      if (auto_drain)
        schedule_drain(slot);
      last_activity = cycle;
    end

    // ROWS
    if (rst_n && core_age >= 2 && drain_row_valid === 1'b1) begin
      if (expected_rows.size() == 0)
        report_error($sformatf("row returned at edge %0d without a request", cycle));
      else begin
        expected = expected_rows.pop_front();
        latency = cycle - expected.edge_index;
        if (latency > max_latency)
          max_latency = latency;
        rows_returned++;
        if (latency != DRAIN_LATENCY)
          report_error($sformatf("row of slot %0d row %0d requested at edge %0d returned after %0d cycles",
                                 expected.slot, expected.row, expected.edge_index, latency));
        if (drain_row_error !== expected.refused)
          report_error($sformatf("row of slot %0d row %0d (request at edge %0d): drain_row_error %b, expected %b",
                                 expected.slot, expected.row, expected.edge_index, drain_row_error, expected.refused));
        else if (drain_row_data !== expected.data) begin
          for (int lane = 0; lane < 8; lane++)
            if (drain_row_data[128 * lane +: 128] !== expected.data[128 * lane +: 128]) begin
              report_error($sformatf("row of slot %0d row %0d (request at edge %0d) lane %0d: %h, expected %h",
                                     expected.slot, expected.row, expected.edge_index, lane,
                                     drain_row_data[128 * lane +: 128], expected.data[128 * lane +: 128]));
              break;
            end
        end
        if (!expected.refused && cycle >= window_start && cycle < window_end)
          window_rows++;
      end
      last_activity = cycle;
    end
    else if (rst_n && expected_rows.size() != 0 && cycle - expected_rows[0].edge_index > DRAIN_LATENCY) begin
      report_error($sformatf("no row for the request of slot %0d row %0d at edge %0d",
                             expected_rows[0].slot, expected_rows[0].row, expected_rows[0].edge_index));
      void'(expected_rows.pop_front());
    end

    if (wait_check)
      track_waits();

    // DESCRIPTOR LOADER
    if (loading) begin
      if (desc_ready === 1'b1) begin
        model.descriptor_done(load_current.word, cycle);
        if (model.descriptor_fate(load_current.word) == DESC_OK && load_current.traffic != TRAFFIC_NONE)
          spread_tile(int'(load_current.word[4:0]), load_current.traffic, load_current.ports);
        loading = 0;
        descriptors_done++;
        load_gap = random_range(0, load_gap_max);
        last_activity = cycle;
      end
      else if (rst_n && core_age >= 2) begin
        slot = int'(load_current.word[4:0]);
        if (model.descriptor_fate(load_current.word) != DESC_OK || model.state[slot] == FREE)
          load_wait++;
        if (load_wait == 24)
          report_error($sformatf("descriptor %h not taken after %0d cycles", load_current.word, load_wait));
      end
    end
    else if (desc_ready === 1'b1)
      report_error($sformatf("desc_ready high at edge %0d with no descriptor", cycle));
    if (!loading && load_queue.size() != 0) begin
      if (load_gap > 0)
        load_gap--;
      else begin
        load_current = load_queue.pop_front();
        loading = 1;
        load_wait = 0;
      end
    end
    desc_valid <= loading;
    desc_data  <= loading ? load_current.word : {random_word(), random_word()};

    // DRAIN REQUESTS
    drain_req_valid <= 1'b0;
    if (!rst_n) begin
      drain_queue.delete();
      expected_rows.delete();
      if (reset_noise) begin
        drain_req_valid <= 1'b1;
        drain_req_slot  <= 5'(random_word());
        drain_req_row   <= 4'(random_word());
        drain_req_last  <= 1'(random_word());
      end
    end
    else if (drain_run > 0 || (drain_queue.size() != 0 && chance(drain_percent))) begin
      request = drain_run > 0 ? scheduled_request() : drain_queue.pop_front();
      model.drain_request(request.slot, request.row, request.last, cycle + 1, refused, row_data);
      expected_rows.push_back('{cycle + 1, request.slot, request.row, refused, row_data});
      drain_req_valid <= 1'b1;
      drain_req_slot  <= 5'(request.slot);
      drain_req_row   <= 4'(request.row);
      drain_req_last  <= request.last;
      last_drain_time = $realtime + clk_period;
      if (drain_run > 0)
        track_runs(!refused, (model.base[request.slot] + request.row) % 2);
      if (request.last && !refused && auto_reload)
        load_queue.push_back('{make_descriptor(request.slot, model.generation[request.slot] + 1,
                                               model.base[request.slot], model.count[request.slot]),
                               TRAFFIC_GATHERED, 8'hFF});
      last_activity = cycle;
    end

    // SENDERS
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] <= 1'b0;
      in_tag[16 * p +: 16] <= 16'(random_word());
      if (!rst_n) begin
        credits[p] = 0;
        credit_pipe[p] = '0;
        send_queue[p].delete();
        if (reset_noise) begin
          in_valid[p] <= 1'b1;
          in_data[128 * p +: 128] <= {4{random_word()}};
        end
        continue;
      end
      if (core_age < credit_hold[p]) begin
        credits[p] = 0;
        credit_pipe[p] = '0;
      end
      else begin
        credit_pipe[p] = {credit_pipe[p][14:0], in_credit[p] === 1'b1};
        if (credit_pipe[p][credit_latency[p] - 1])
          credits[p]++;
        if (credits[p] > CREDITS)
          report_error($sformatf("port %0d holds %0d credits at edge %0d", p, credits[p], cycle));
      end
      if (send_queue[p].size() == 0 || !chance(send_percent[p]))
        continue;
      head = send_queue[p][0];
      slot = int'(head.tag[11:7]);
      if (head.kind == KIND_GAP) begin
        void'(send_queue[p].pop_front());
        continue;
      end
      usable = head.kind == KIND_NO_CREDIT || credits[p] > 0;
      if (!usable)
        continue;
      void'(send_queue[p].pop_front());
      if (head.kind == KIND_STALE)
        head.tag[15:12] = 4'(model.generation[slot] + 8);
      if (head.kind == KIND_RANGE &&
          !(model.state[slot] == ARMED && model.generation[slot] == int'(head.tag[15:12]) &&
            (unsent[slot] > 0 || cycle - model.last_write_edge[slot] < 2)))
        continue;
      spend = head.kind != KIND_NO_CREDIT;
      if (spend)
        credits[p]--;
      if (head.kind == KIND_WRITE)
        unsent[slot]--;
      fate = model.beat_sent(head.tag, head.data, !spend, cycle + 1, p);
      if ((head.kind == KIND_WRITE && fate != BEAT_WRITTEN) || (head.kind == KIND_STALE && fate != BEAT_STALE) ||
          (head.kind == KIND_RANGE && fate != BEAT_RANGE) || (head.kind == KIND_LATE && fate != BEAT_STALE))
        report_error($sformatf("bench sent beat %h of kind %0d on port %0d, which the model takes as %s",
                               head.tag, head.kind, p, fate.name()));
      if (fate == BEAT_WRITTEN && !predict_replays)
        model.replays_known = 0;
      if (fate == BEAT_WRITTEN && wait_check) begin
        wait_live[slot] = 1;
        wait_port[slot] = p;
        wait_entry[slot] = cycle + 1;
        wait_grant[slot] = -1;
      end
      if (fate == BEAT_WRITTEN && cycle + 1 >= window_start && cycle + 1 < window_end)
        window_beats++;
      in_valid[p] <= 1'b1;
      in_tag[16 * p +: 16] <= head.tag;
      in_data[128 * p +: 128] <= head.data;
      last_activity = cycle;
    end

    cycle <= cycle + 1;
    core_age <= rst_n ? core_age + 1 : 0;
  end

  // APB MASTER
  typedef struct {
    logic [31:0] rdata;
    bit          slverr;
    bit          abandoned;
    bit          reset_hit;            // a core reset fell during the access
    bit          must_fail;
    bit          may_fail;
    realtime     setup_time;           // edge that samples the setup phase
    realtime     done_time;
    int          first_edge;           // core edges at which the core may perform the access
    int          last_edge;
  } apb_result_t;

  int   apb_waits_max = 0;
  bit   apb_busy = 0;
  event apb_setup_driven;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              input logic [3:0] strobe, output apb_result_t result);
    int falls;
    int waits;
    bit core_up;
    result = '{default: 0};
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    @(posedge pclk);
    while (!presetn)
      @(posedge pclk);
    -> apb_setup_driven;
    result.setup_time = $realtime + pclk_period;
    falls = rst_falls;
    core_up = rst_n;
    apb_psel_q    <= 1'b1;
    apb_penable_q <= 1'b0;
    apb_pwrite    <= write;
    apb_paddr     <= address;
    apb_pwdata    <= write ? value : random_word();
    apb_pstrb     <= write ? strobe : 4'b0000;
    apb_pprot     <= 3'(random_word());
    @(posedge pclk);
    if (!presetn)
      result.abandoned = 1;
    else begin
      apb_penable_q <= 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (waits == 0) begin
          // first sample of the access phase
          result.first_edge = presetn ? cycle : 0;
          if (!rst_n || core_p_age == 0)
            result.must_fail = 1;
          else if (core_p_age == 1 || !core_up)
            result.may_fail = 1;
        end
        if (!presetn) begin
          result.abandoned = 1;
          break;
        end
        if ($isunknown(apb_pready))
          report_error($sformatf("unknown apb_pready at %0.1f ns", $realtime));
        if (apb_pready === 1'b1) begin
          result.last_edge = cycle - 1;
          result.rdata = apb_prdata;
          result.slverr = apb_pslverr;
          if ($isunknown(apb_pslverr))
            report_error($sformatf("unknown apb_pslverr at %0.1f ns", $realtime));
          break;
        end
        waits++;
        if (waits > 64) begin
          report_error($sformatf("APB access to %h hangs", address));
          break;
        end
      end
      if (waits > apb_waits_max)
        apb_waits_max = waits;
    end
    apb_psel_q    <= 1'b0;
    apb_penable_q <= 1'b0;
    result.done_time = $realtime;
    apb_busy = 0;
    // A core reset at any time before the completing edge must end the access with PSLVERR.
    if (rst_falls != falls) begin
      result.reset_hit = 1;
      result.must_fail = 1;
    end
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // A checked write. The model decides the outcome unless a reset interferes.
  task automatic apb_write(input logic [11:0] address, input logic [31:0] value,
                           input logic [3:0] strobe = 4'hF, output apb_result_t result);
    bit expected_error;
    apb_transfer(1, address, value, strobe, result);
    if (result.abandoned)
      return;
    if (result.must_fail) begin
      if (!result.slverr)
        report_error($sformatf("write to %h completed without PSLVERR during a core reset", address));
      return;
    end
    if (result.may_fail && result.slverr)
      return;
    expected_error = model.write_done(address, value, strobe, result.first_edge, result.last_edge);
    if (result.slverr != expected_error)
      report_error($sformatf("write of %h to %h ended with PSLVERR %b, expected %b", value, address,
                             result.slverr, expected_error));
  endtask

  task automatic apb_write_simple(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    apb_result_t result;
    apb_write(address, value, strobe, result);
    if (result.abandoned)
      report_error($sformatf("write to %h abandoned", address));
  endtask

  // A checked read. With exact set the block is idle and every field is compared.
  task automatic apb_read(input logic [11:0] address, input bit exact, output apb_result_t result);
    logic [31:0] expected;
    apb_transfer(0, address, 32'h0, 4'h0, result);
    if (result.abandoned)
      return;
    if (result.must_fail) begin
      if (!result.slverr)
        report_error($sformatf("read of %h completed without PSLVERR during a core reset", address));
      return;
    end
    if (result.slverr) begin
      if (model.mapped(address) && !result.may_fail)
        report_error($sformatf("read of %h ended with PSLVERR", address));
      if (!model.mapped(address) && !result.may_fail && result.rdata !== 32'h0)
        report_error($sformatf("unmapped read of %h returned %h", address, result.rdata));
      return;
    end
    if (!model.mapped(address)) begin
      report_error($sformatf("unmapped read of %h ended without PSLVERR", address));
      return;
    end
    if ($isunknown(result.rdata))
      report_error($sformatf("read of %h returned unknown bits %h", address, result.rdata));
    if ({address[11:2], 2'b00} == REG_ERR_FIRST) begin
      model.first_read(result.rdata, result.first_edge, result.last_edge);
      return;
    end
    expected = model.read_value(address);
    if ({address[11:2], 2'b00} == REG_REPLAYS && !model.replays_known)
      exact = 0;
    if (exact && result.rdata !== expected)
      report_error($sformatf("read of %h returned %h, expected %h", address, result.rdata, expected));
  endtask

  task automatic apb_check(input logic [11:0] address);
    apb_result_t result;
    apb_read(address, 1, result);
    if (result.abandoned)
      report_error($sformatf("read of %h abandoned", address));
  endtask

  task automatic check_idle_registers();
    apb_check(REG_HASH_MASK);
    apb_check(REG_ERR_STATUS);
    apb_check(REG_SLOT_BUSY);
    apb_check(REG_SLOT_RELEASED);
    apb_check(REG_BEATS_WRITTEN);
    apb_check(REG_BEATS_DROPPED);
    if (model.replays_known)
      apb_check(REG_REPLAYS);
    apb_check(REG_DESC_ARMED);
    apb_check(REG_DESC_REFUSED);
    apb_check(REG_TILES_RELEASED);
    apb_check(REG_ROWS_DRAINED);
    apb_check(REG_ERRORS);
    apb_check(REG_ERR_FIRST);
  endtask

  task automatic check_slot_registers(int slot);
    apb_check(REG_SLOT_STATE + 12'(8 * slot));
    apb_check(REG_SLOT_BASE + 12'(8 * slot));
  endtask

  task automatic clear_errors();
    apb_write_simple(REG_ERR_STATUS, 32'hFF);
    apb_check(REG_ERR_STATUS);
  endtask

  // SEQUENCING HELPERS
  // Tests act at the falling clk edge, so that the agents take their requests at the next rising one.
  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_until_idle(int limit = 4000);
    int quiet;
    int waited;
    string reason;
    quiet = 0;
    waited = 0;
    while (quiet < 20) begin
      @(negedge clk);
      reason = core_busy_reason();
      quiet = reason == "" ? quiet + 1 : 0;
      waited++;
      if (waited > limit) begin
        report_error($sformatf("block not idle after %0d cycles: %s", limit, reason));
        return;
      end
    end
  endtask

  task automatic load(int slot, int generation, int base, int count, int traffic = TRAFFIC_GATHERED,
                      logic [7:0] ports = 8'hFF);
    load_queue.push_back('{make_descriptor(slot, generation, base, count), traffic, ports});
  endtask

  task automatic load_word(logic [63:0] word, int traffic = TRAFFIC_NONE, logic [7:0] ports = 8'hFF);
    load_queue.push_back('{word, traffic, ports});
  endtask

  task automatic wait_loaded(int limit = 400);
    int waited;
    waited = 0;
    while (loading || load_queue.size() != 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        report_error($sformatf("descriptors not taken: %0d queued, %h presented", load_queue.size(), load_current.word));
        return;
      end
    end
  endtask

  task automatic wait_state(int slot, slot_state_t state, int limit = 2000);
    int waited;
    waited = 0;
    while (model.state[slot] != state) begin
      @(negedge clk);
      if (++waited > limit) begin
        report_error($sformatf("slot %0d not %s after %0d cycles", slot, state.name(), limit));
        return;
      end
    end
  endtask

  task automatic drain_now(int slot, int row, bit last);
    drain_queue.push_back('{slot, row, last});
  endtask

  task automatic pulse_core_reset();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    @(posedge clk);
    #0.1;
    presetn = 1'b0;
    #20.0;
    presetn = 1'b1;
  endtask

  task automatic pulse_both_resets();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #20.0;
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic wait_core_up();
    while (!(rst_n && core_age >= 2))
      @(negedge clk);
  endtask

  task automatic set_hash_mask(logic [9:0] mask);
    apb_write_simple(REG_HASH_MASK, {22'd0, mask});
    apb_check(REG_HASH_MASK);
  endtask

  task automatic clear_counters();
    apb_write_simple(REG_COUNTER_CLEAR, 32'h1);
    apb_check(REG_BEATS_WRITTEN);
  endtask

  // TESTS
  `include "tb/rcu_tb_tests.svh"

  // RUN
  initial begin : run
    realtime limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed ^ test_seed(test_name));
    limit = 60000.0;
    fork
      begin
        #(limit);
        report_error($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets at their minimum length, from whatever state the design starts in.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #20.0;
    rst_n = 1'b1;
    presetn = 1'b1;

    case (test_name)
      "workload":    test_workload();
      "strided":     test_strided();
      "conflicts":   test_conflicts();
      "errors":      test_errors();
      "reload":      test_reload();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "both_resets": test_both_resets();
      "reset_sweep": test_reset_sweep();
      "apb_reset_race": test_apb_reset_race();
      "registers":   test_registers();
      "random":      test_random();
      "drain_schedule": test_drain_schedule();
      default:       report_error($sformatf("unknown test %s", test_name));
    endcase

    wait_until_idle();
    check_idle_registers();
    if (rows_returned > 0)
      $display("FIGURE drain_latency_cycles %0d", max_latency);
    $display("test %s: %0d cycles, %0d rows, longest APB wait %0d pclk cycles", test_name, cycle, rows_returned,
             apb_waits_max);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
