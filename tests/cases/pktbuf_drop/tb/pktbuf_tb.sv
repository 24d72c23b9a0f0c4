`timescale 1ns/1ps

module pktbuf_tb;

  localparam int INGRESS_PORTS   = 4;
  localparam int EGRESS_PORTS    = 4;
  localparam int QUEUES_PER_PORT = 2;
  localparam int QUANTUM         = 16;
  localparam int PAGE_WORDS      = 16;
  localparam int BANKS           = 12;
  localparam int PAGES           = BANKS * 256 / PAGE_WORDS;
  localparam int INGRESS_DEPTH   = 8;
  localparam int EGRESS_DEPTH    = 8;
  localparam int QUEUES          = EGRESS_PORTS * QUEUES_PER_PORT;
  localparam int QUEUE_BITS      = $clog2(QUEUES);
  localparam int LOCAL_BITS      = $clog2(QUEUES_PER_PORT);
  localparam int MAX_PACKETS     = 1 << 14;
  localparam int EXPRESS_PORT    = 0;
  localparam int EXPRESS_PERCENT = 10;
  // Each ingress port's flows take a power-of-two stride, because the
  // simulator in use (Verilator 5.046) loses pushes onto an array of queues
  // of any other size.
  localparam int CLASS_STRIDE    = 2 * QUEUES;
  localparam int FLOWS           = INGRESS_PORTS * CLASS_STRIDE;
  localparam int WEIGHT_WINDOW   = 640;
  localparam int SHARE_PORT      = 0;
  localparam int IDLE_PORT       = EGRESS_PORTS - 1;
  // with the buffer full, each port's share of these words may miss a
  // quarter by four one-page packets
  localparam int SHARE_WINDOW    = 2048;
  localparam int SHARE_SLACK     = 64;
  localparam int RACE_STEPS      = 16;

  // the ports stop this long after a reset input falls, at most
  localparam int  IN_RESET_CYCLES   = 3;
  localparam int  EG_RESET_CYCLES   = 4;
  localparam real CORE_TO_IN        = 3.0;
  localparam real IN_AFTER_CORE     = 5.0;
  localparam real CORE_TO_EG        = 4.0;
  localparam real EG_AFTER_CORE     = 8.0;

  typedef enum int {
    UNSENT,
    MUST,
    MAY,
    DONE,
    DROPPED
  } fate_t;

  logic clk_in     = 1'b0;
  logic clk_core   = 1'b0;
  logic clk_eg     = 1'b0;
  logic scan_clk   = 1'b0;
  bit   scan_test  = 1'b0;
  logic rst_in_n   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_eg_n   = 1'b0;

  logic [INGRESS_PORTS-1:0]            in_valid = '0;
  logic [INGRESS_PORTS-1:0]            in_ready;
  logic [INGRESS_PORTS*32-1:0]         in_data  = '0;
  logic [INGRESS_PORTS-1:0]            in_last  = '0;
  logic [INGRESS_PORTS*QUEUE_BITS-1:0] in_queue = '0;
  logic [EGRESS_PORTS-1:0]             out_valid;
  logic [EGRESS_PORTS-1:0]             out_ready = '0;
  logic [EGRESS_PORTS*32-1:0]          out_data;
  logic [EGRESS_PORTS-1:0]             out_last;
  logic [EGRESS_PORTS-1:0]             out_error;
  logic [EGRESS_PORTS*LOCAL_BITS-1:0]  out_queue;
  logic [7:0]                          scan_out;

  pktbuf dut (
    .clk_in    (clk_in),
    .clk_core  (clk_core),
    .clk_eg    (clk_eg),
    .rst_in_n  (rst_in_n),
    .rst_core_n(rst_core_n),
    .rst_eg_n  (rst_eg_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_queue  (in_queue),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_error (out_error),
    .out_queue (out_queue),
    .scan_clk  (scan_clk),
    .scan_en   (1'b0),
    .test_mode (scan_test),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // test settings
  string       test_name;
  int unsigned seed          = 0;
  int unsigned random_state  = 0;
  real         core_period   = 0.0;
  real         in_period     = 0.0;
  real         eg_period     = 0.0;
  int          packets_per_port = 0;
  int          min_words     = 0;
  int          max_words     = 0;
  int          in_rate       = 0;
  int          out_rate      = 0;
  int          stall_cycles  = 0;
  int          reset_events  = 0;
  int          reset_kind    = 0;
  bit          weights_test  = 1'b0;
  bit          fill_test     = 1'b0;
  bit          races_test    = 1'b0;

  // packets
  fate_t       fate          [MAX_PACKETS];
  int          packet_src    [MAX_PACKETS];
  int          packet_queue  [MAX_PACKETS];
  bit          packet_express[MAX_PACKETS];
  int          packet_words  [MAX_PACKETS];
  int          packet_end    [MAX_PACKETS];
  bit          packet_probe  [MAX_PACKETS];
  int          expected      [FLOWS][$];
  int          next_id       = 0;
  int          completed     = 0;
  int          errors        = 0;
  int          delivered     = 0;
  int          dropped       = 0;
  int          aborted       = 0;

  // ingress drivers
  int          send_id       [INGRESS_PORTS];
  int          send_word     [INGRESS_PORTS];
  bit          send_may      [INGRESS_PORTS];
  int          sent          [INGRESS_PORTS];
  int          taken         [INGRESS_PORTS];
  bit          ready_seen    [INGRESS_PORTS];
  int          probe_queue   [INGRESS_PORTS];
  bit          push_now      = 1'b0;
  bit          sending_done  = 1'b0;
  bit          sources_held  = 1'b0;
  bit          sharing       = 1'b0;

  // egress sinks
  int          receive_id    [EGRESS_PORTS];
  int          receive_word  [EGRESS_PORTS];
  int          receive_queue [EGRESS_PORTS];
  int          queue_words   [QUEUES_PER_PORT + 1];
  bit          measuring     = 1'b0;
  int          measured      = 0;
  int          quiet_cycles  = 0;
  int          words_out     = 0;
  bit          pull_now      = 1'b0;
  bit          stalled       = 1'b0;

  // reset bookkeeping
  int          in_low_cycles = 0;
  realtime     core_fall     = 0.0;
  realtime     core_rise     = 0.0;
  int          core_edges    = 3;
  realtime     core_third    = 0.0;
  int          in_edges      = 5;
  bit          core_closed_seen = 1'b0;
  bit          core_flagged  = 1'b0;
  int          closed_words  = 0;
  realtime     reopen_after  = 0.0;
  string       race_note     = "";
  int          eg_low_cycles = 0;
  int          open_windows  = 0;
  bit          in_reset_hold = 1'b0;
  bit          eg_reset_hold = 1'b0;
  bit          source_reset  = 1'b0;
  bit          sink_reset    = 1'b0;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % $unsigned(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  // the first word carries the packet's number and its express flag on top
  function automatic logic [31:0] word_of(int id, int index);
    if (index == 0) return {packet_express[id], 31'(id)};
    return (32'(id) * 32'h9E3779B1) ^ (32'(index) * 32'h85EBCA77) ^ 32'hC2B2AE3D;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %.3f ns: %s", $realtime, message);
    if (errors >= 10) finish_test();
  endtask

  task automatic finish_test();
    $display("FIGURE packets_delivered %0d", delivered);
    $display("FIGURE packets_dropped %0d", dropped);
    $display("FIGURE packets_aborted %0d", aborted);
    $display("FIGURE packets_completed %0d", completed);
    $display("FIGURE cycles %0d", int'($realtime / core_period));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // every packet not yet delivered may be lost
  task automatic mark_in_flight();
    for (int id = 0; id < next_id; id++) begin
      if (fate[id] == MUST) fate[id] = MAY;
    end
  endtask

  function automatic bit core_held(real span);
    return !rst_core_n && $realtime - core_fall >= span;
  endfunction

  // the ingress ports stay shut from the bound until the core reset has ended
  function automatic bit core_closed();
    return in_edges >= IN_AFTER_CORE && (!rst_core_n || $realtime - core_rise < 2.0 * core_period);
  endfunction

  task automatic core_reset_falls();
    rst_core_n   = 1'b0;
    core_fall    = $realtime;
    core_edges   = 0;
    in_edges     = 0;
    core_flagged = 1'b0;
  endtask

  // the bound of a core reset on the ingress ports, in edges of both clocks
  always @(posedge core_side) begin
    if (core_edges < CORE_TO_IN) begin
      core_edges++;
      core_third = $realtime;
    end
  end

  always @(posedge in_side) begin
    if (core_edges >= CORE_TO_IN && $realtime > core_third && in_edges < IN_AFTER_CORE) in_edges++;
  end

  // express packets form a flow of their own, whatever in_queue said
  function automatic int flow_of(int id);
    return packet_src[id] * CLASS_STRIDE + (packet_express[id] ? QUEUES : packet_queue[id]);
  endfunction

  function automatic int queue_out(int id);
    return packet_express[id] ? EXPRESS_PORT * QUEUES_PER_PORT : packet_queue[id];
  endfunction

  // a packet is delivered, or cut: earlier packets of its flow are gone for good
  task automatic retire(int id, bit complete);
    int flow = flow_of(id);
    int place = -1;
    for (int k = 0; k < expected[flow].size(); k++) begin
      if (expected[flow][k] == id) begin
        place = k;
        break;
      end
    end
    if (place < 0) begin
      fail($sformatf("packet %0d delivered out of order or twice", id));
      return;
    end
    for (int k = 0; k < place; k++) begin
      int lost = expected[flow][0];
      if (fate[lost] == MUST) fail($sformatf("packet %0d of port %0d queue %0d lost", lost, packet_src[lost], packet_queue[lost]));
      fate[lost] = DROPPED;
      dropped++;
      void'(expected[flow].pop_front());
    end
    void'(expected[flow].pop_front());
    if (!complete && fate[id] == MUST) fail($sformatf("packet %0d cut with no reset", id));
    fate[id] = complete ? DONE : DROPPED;
    if (complete) delivered++;
    else aborted++;
  endtask

  // clocks, each with a slow drift of at most 0.4%
  function automatic real drifted(real period, int cycle, int span);
    int place = cycle % (2 * span);
    real wave = (place < span) ? real'(place) / span : real'(2 * span - place) / span;
    return period / 2.0 * (1.0 + 0.008 * (wave - 0.5));
  endfunction

  initial begin
    #0.37;
    for (int n = 0;; n++) begin
      #(drifted(core_period, n, 1400)) clk_core = ~clk_core;
    end
  end

  initial begin
    #0.11;
    for (int n = 0;; n++) begin
      #(drifted(in_period, n, 1700)) clk_in = ~clk_in;
    end
  end

  initial begin
    #0.53;
    for (int n = 0;; n++) begin
      #(drifted(eg_period, n, 1100)) clk_eg = ~clk_eg;
    end
  end

  // in test mode the scan clock runs every domain, and the functional clocks
  // keep running so that a mux that lets one through shows
  initial begin
    #0.29;
    forever #(core_period / 2.0) scan_clk = ~scan_clk & scan_test;
  end

  wire in_side   = scan_test ? scan_clk : clk_in;
  wire core_side = scan_test ? scan_clk : clk_core;
  wire eg_side   = scan_test ? scan_clk : clk_eg;

  // settings
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("in_period_ns=%f", in_period)) in_period = 1.25;
    if (!$value$plusargs("eg_period_ns=%f", eg_period)) eg_period = 1.1;
    random_state     = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    packets_per_port = 60;
    min_words        = 1;
    max_words        = 40;
    in_rate          = 90;
    out_rate         = 90;
    stall_cycles     = 0;
    reset_events     = 0;
    reset_kind       = 0;
    weights_test     = 1'b0;
    fill_test        = 1'b0;
    races_test       = 1'b0;
    case (test_name)
      "traffic": ;
      "stalls": begin
        in_rate      = 60;
        out_rate     = 40;
        stall_cycles = 600;
        max_words    = 70;
      end
      "small": begin
        packets_per_port = 150;
        max_words        = 3;
        in_rate          = 100;
        out_rate         = 100;
      end
      "weights": begin
        weights_test     = 1'b1;
        packets_per_port = 40;
        min_words        = 8;
        max_words        = 8;
        in_rate          = 100;
        out_rate         = 100;
      end
      "fill": begin
        fill_test        = 1'b1;
        packets_per_port = 70;
        min_words        = PAGE_WORDS;
        max_words        = PAGE_WORDS;
        in_rate          = 100;
      end
      "scan_clock": begin
        scan_test = 1'b1;
        in_rate   = 70;
        out_rate  = 70;
      end
      "reset_in": begin
        reset_events = 3;
        reset_kind   = 1;
      end
      "reset_core": begin
        reset_events = 3;
        reset_kind   = 2;
      end
      "reset_eg": begin
        reset_events = 3;
        reset_kind   = 3;
      end
      "resets": begin
        reset_events     = 8;
        packets_per_port = 100;
        out_rate         = 70;
      end
      "races": begin
        races_test       = 1'b1;
        packets_per_port = MAX_PACKETS;
        min_words        = PAGE_WORDS;
        max_words        = PAGE_WORDS;
        in_rate          = 100;
        out_rate         = 100;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s seed %0d periods %.3f %.3f %.3f ns", test_name, seed, core_period, in_period, eg_period);
  end

  // watchdog
  initial begin
    #40000;
    fail("watchdog: the test did not finish");
    finish_test();
  end

  // ingress: the handshake at the rising edge just past is settled on the falling edge
  always @(negedge in_side) begin
    for (int i = 0; i < INGRESS_PORTS && started; i++) begin
      if (in_valid[i] && ready_seen[i]) begin
        automatic int id = send_id[i];
        taken[i]++;
        if (core_closed_seen) closed_words++;
        if (send_word[i] == 0) begin
          packet_src[id]   = i;
          send_may[i]      = open_windows > 0;
          sent[i]++;
        end
        if (in_last[i] && fate[id] == DROPPED) begin
          send_id[i] = -1;
          dropped++;
        end else if (in_last[i]) begin
          // a probe is taken only after the resets of its race have acted
          fate[id] = (!packet_probe[id] && (send_may[i] || open_windows > 0)) ? MAY : MUST;
          expected[flow_of(id)].push_back(id);
          packet_end[id] = taken[i];
          completed++;
          send_id[i] = -1;
        end else begin
          send_word[i]++;
        end
        in_valid[i] = 1'b0;
      end

      if (i == 0 && rst_in_n == in_reset_hold) begin
        rst_in_n = !in_reset_hold;
        push_now = rst_in_n;
      end

      if (in_ready[i] && in_low_cycles >= IN_RESET_CYCLES) fail($sformatf("ingress %0d ready in its own reset", i));
      if (in_ready[i] && core_closed() && !core_flagged) begin
        fail($sformatf("ingress %0d ready in core reset, %.2f ns after rst_core_n fell%s", i, $realtime - core_fall, race_note));
        core_flagged = 1'b1;
      end
      ready_seen[i] = in_ready[i];

      if (!rst_in_n || source_reset) begin
        // the source is reset with the ingress domain and drops its packet
        send_id[i]  = -1;
        in_valid[i] = 1'b0;
      end else if (!in_valid[i] && (push_now || chance(in_rate) || probe_queue[i] >= 0)) begin
        if (send_id[i] < 0 && probe_queue[i] >= 0 && next_id < MAX_PACKETS) begin
          automatic int id = next_id++;
          send_id[i]         = id;
          send_word[i]       = 0;
          packet_express[id] = 1'b0;
          packet_queue[id]   = probe_queue[i];
          packet_words[id]   = 1;
          packet_probe[id]   = 1'b1;
          fate[id]           = UNSENT;
          probe_queue[i]     = -1;
        end else if (send_id[i] < 0 && !sources_held && sent[i] < packets_per_port && next_id < MAX_PACKETS) begin
          automatic int id = next_id++;
          automatic int pick = weights_test ? weighted_queue() : races_test ? race_queue() : random_range(0, QUEUES - 1);
          send_id[i]         = id;
          send_word[i]       = 0;
          // the share test keeps to the two queues of its port
          packet_express[id] = weights_test ? pick == QUEUES_PER_PORT : !sharing && chance(EXPRESS_PERCENT);
          // the block does not read in_queue for an express packet
          packet_queue[id]   = packet_express[id] ? random_range(0, QUEUES - 1) : pick;
          packet_words[id]   = random_range(min_words, max_words);
          fate[id]           = UNSENT;
        end
        if (send_id[i] >= 0) begin
          automatic int id = send_id[i];
          in_valid[i]                          = 1'b1;
          in_data[i*32 +: 32]                  = word_of(id, send_word[i]);
          in_last[i]                           = send_word[i] == packet_words[id] - 1;
          in_queue[i*QUEUE_BITS +: QUEUE_BITS] = QUEUE_BITS'(packet_queue[id]);
        end
      end
    end
    push_now = 1'b0;
    sending_done = 1'b1;
    for (int i = 0; i < INGRESS_PORTS; i++) begin
      if ((sent[i] < packets_per_port && !sources_held) || send_id[i] >= 0 || probe_queue[i] >= 0) sending_done = 1'b0;
    end

    // words taken while the ports should be shut are counted until the core reset is over
    if (started && core_closed_seen && !core_closed() && closed_words > 0) begin
      fail($sformatf("%0d words taken in core reset after the bound%s", closed_words, race_note));
    end
    if (!core_closed_seen && core_closed()) closed_words = 0;
    core_closed_seen = core_closed();
    in_low_cycles      = rst_in_n ? 0 : in_low_cycles + 1;
  end

  // egress: outputs change on the falling edge and are taken on the rising one
  always @(posedge eg_side) begin
    for (int e = 0; e < EGRESS_PORTS && started; e++) begin
      if (out_valid[e] && eg_low_cycles >= EG_RESET_CYCLES) fail($sformatf("egress %0d valid in its own reset", e));
      if (out_valid[e] && out_ready[e] && rst_eg_n && !sink_reset) begin
        automatic logic [31:0] data  = out_data[e*32 +: 32];
        automatic int          queue = e * QUEUES_PER_PORT + int'(out_queue[e*LOCAL_BITS +: LOCAL_BITS]);
        if (receive_id[e] < 0) begin
          automatic int id = int'(data[30:0]);
          if (core_held(CORE_TO_EG * core_period + EG_AFTER_CORE * eg_period)) begin
            fail($sformatf("egress %0d starts a packet in core reset", e));
          end
          if (out_error[e]) begin
            fail($sformatf("egress %0d error word with no packet open", e));
          end else if (id < 0 || id >= next_id || !(fate[id] inside {MUST, MAY})) begin
            fail($sformatf("egress %0d unknown packet %08h", e, data));
          end else if (queue_out(id) != queue) begin
            fail($sformatf("packet %0d on queue %0d, not %0d", id, queue, queue_out(id)));
          end else begin
            receive_id[e]    = id;
            receive_word[e]  = 0;
            receive_queue[e] = queue;
          end
        end
        if (receive_id[e] >= 0) begin
          automatic int id = receive_id[e];
          if (queue != receive_queue[e]) fail($sformatf("packet %0d changes queue", id));
          if (out_error[e]) begin
            if (!out_last[e] || data != 0) fail($sformatf("packet %0d malformed error word", id));
            retire(id, 1'b0);
            receive_id[e] = -1;
          end else begin
            if (data != word_of(id, receive_word[e])) begin
              fail($sformatf("packet %0d word %0d is %08h, not %08h", id, receive_word[e], data, word_of(id, receive_word[e])));
            end
            if (out_last[e] != (receive_word[e] == packet_words[id] - 1)) begin
              fail($sformatf("packet %0d ends after %0d words, not %0d", id, receive_word[e] + 1, packet_words[id]));
            end
            if (measuring && e == 0) begin
              queue_words[packet_express[id] ? QUEUES_PER_PORT : queue]++;
              measured++;
              if (measured == WEIGHT_WINDOW) measuring = 1'b0;
            end
            receive_word[e]++;
            words_out++;
            if (out_last[e]) begin
              retire(id, 1'b1);
              receive_id[e] = -1;
            end
          end
        end
      end

      // the sink is reset with the egress domain and drops its packet
      if ((!rst_eg_n || sink_reset) && receive_id[e] >= 0) begin
        retire(receive_id[e], 1'b0);
        receive_id[e] = -1;
      end
    end
    quiet_cycles       = (out_valid != '0) ? 0 : quiet_cycles + 1;
    eg_low_cycles      = rst_eg_n ? 0 : eg_low_cycles + 1;
  end

  always @(negedge eg_side) begin
    if (rst_eg_n == eg_reset_hold) begin
      rst_eg_n = !eg_reset_hold;
      pull_now = rst_eg_n;
    end
    for (int e = 0; e < EGRESS_PORTS; e++) begin
      out_ready[e] = pull_now || (!stalled && chance(out_rate));
    end
    pull_now = 1'b0;
  end

  // resets: what is in flight when one starts may be lost, and nothing after it ends
  task automatic start_window(int kind);
    if (kind == 1) begin
      // only words not yet stored can be lost, and an ingress FIFO holds few
      for (int id = 0; id < next_id; id++) begin
        if (fate[id] == MUST && taken[packet_src[id]] - packet_end[id] < INGRESS_DEPTH + 2) fate[id] = MAY;
      end
    end else begin
      mark_in_flight();
    end
    for (int i = 0; i < INGRESS_PORTS; i++) send_may[i] = 1'b1;
    open_windows++;
  endtask

  // a core reset empties the buffer, so nothing from before it may come out later
  task automatic drop_buffered();
    for (int f = 0; f < FLOWS; f++) begin
      int kept [$];
      foreach (expected[f][k]) begin
        if (expected[f][k] inside {receive_id}) begin
          kept.push_back(expected[f][k]);
        end else begin
          fate[expected[f][k]] = DROPPED;
          dropped++;
        end
      end
      expected[f] = kept;
    end
    for (int i = 0; i < INGRESS_PORTS; i++) begin
      if (send_id[i] >= 0 && send_word[i] > 0) fate[send_id[i]] = DROPPED;
    end
  endtask

  // a short pulse may end before its flush reaches the other side, so its
  // window stays open a while longer
  task automatic pulse_reset(int kind, int cycles, int linger);
    case (kind)
      1: begin
        @(negedge in_side);
        start_window(kind);
        in_reset_hold = 1'b1;
        repeat (cycles) @(negedge in_side);
        in_reset_hold = 1'b0;
        repeat (linger + 1) @(negedge in_side);
        open_windows--;
      end
      2: begin
        @(negedge core_side);
        start_window(kind);
        core_reset_falls();
        repeat (cycles) @(negedge core_side);
        rst_core_n = 1'b1;
        core_rise  = $realtime;
        if (linger == 0) drop_buffered();
        @(negedge in_side);
        push_now = 1'b1;
        repeat (linger) @(negedge core_side);
        open_windows--;
      end
      default: begin
        @(negedge eg_side);
        start_window(kind);
        eg_reset_hold = 1'b1;
        repeat (cycles) @(negedge eg_side);
        eg_reset_hold = 1'b0;
        repeat (linger + 1) @(negedge eg_side);
        open_windows--;
      end
    endcase
  endtask

  // main sequence
  bit started = 1'b0;
  bit resets_done = 1'b0;
  bit stalls_done = 1'b0;
  bit release_done = 1'b0;

  initial begin
    for (int id = 0; id < MAX_PACKETS; id++) begin
      fate[id]           = UNSENT;
      packet_src[id]     = 0;
      packet_queue[id]   = 0;
      packet_express[id] = 1'b0;
      packet_words[id]   = 0;
      packet_end[id]     = 0;
      packet_probe[id]   = 1'b0;
    end
    for (int i = 0; i < INGRESS_PORTS; i++) begin
      send_id[i]     = -1;
      send_word[i]   = 0;
      send_may[i]    = 1'b0;
      sent[i]        = 0;
      taken[i]       = 0;
      ready_seen[i]  = 1'b0;
      probe_queue[i] = -1;
    end
    for (int e = 0; e < EGRESS_PORTS; e++) begin
      receive_id[e]    = -1;
      receive_word[e]  = 0;
      receive_queue[e] = 0;
    end
    for (int k = 0; k <= QUEUES_PER_PORT; k++) queue_words[k] = 0;
    #1;
    stalled = weights_test || fill_test;
    in_reset_hold = 1'b1;
    eg_reset_hold = 1'b1;
    repeat (10) @(negedge in_side);
    in_reset_hold = 1'b0;
    eg_reset_hold = 1'b0;
    rst_core_n    = 1'b1;
    started       = 1'b1;
    wait (resets_done && stalls_done && release_done && sending_done);
    drain_and_check();
  end

  initial begin
    wait (started);
    for (int n = 0; n < reset_events; n++) begin
      automatic int kind = reset_kind != 0 ? reset_kind : random_range(1, 3);
      repeat (random_range(300, 1500)) @(negedge core_side);
      pulse_reset(kind, random_range(30, 80), 0);

      // in the mixed run, a second short reset often lands in the first one's handshake
      if (reset_kind == 0 && chance(50)) begin
        repeat (random_range(0, 3)) @(negedge core_side);
        pulse_reset(kind, random_range(1, 4), 40);
      end
    end
    resets_done = 1'b1;
  end

  initial begin
    wait (started);
    for (int n = 0; n < 4 && stall_cycles > 0; n++) begin
      repeat (stall_cycles) @(negedge eg_side);
      stalled = 1'b1;
      repeat (stall_cycles) @(negedge eg_side);
      stalled = 1'b0;
    end
    stalls_done = 1'b1;
  end

  initial begin
    wait (started);
    if (fill_test) begin
      wait_full();
      stalled = 1'b0;
    end
    if (weights_test) begin
      // fill the buffer for port 0, then count what each queue gets
      repeat (3000) @(negedge eg_side);
      measuring = 1'b1;
      stalled   = 1'b0;
    end
    if (races_test) run_races();
    release_done = 1'b1;
  end

  task automatic drain_and_check();
    int drain = 0;
    out_rate = 100;
    stalled  = 1'b0;
    // packets that may have been lost can still come, so wait for a quiet spell
    while (drain < 20000 && (still_open() || quiet_cycles < 500)) begin
      @(negedge core_side);
      drain++;
    end
    repeat (200) @(negedge core_side);

    for (int f = 0; f < FLOWS; f++) begin
      foreach (expected[f][k]) begin
        if (fate[expected[f][k]] == MUST) fail($sformatf("packet %0d never delivered", expected[f][k]));
        else dropped++;
      end
    end
    if (weights_test) check_weights();
    if (reset_kind == 3 && dropped + aborted > reset_events * EGRESS_PORTS * (EGRESS_DEPTH + 2)) begin
      fail($sformatf("egress resets lost %0d packets, more than the egress FIFOs and readers hold", dropped + aborted));
    end
    if (in_ready != {INGRESS_PORTS{1'b1}}) fail("an ingress port is not ready when idle");
    if (out_valid != '0) fail("an egress port is valid when idle");
    finish_test();
  endtask

  function automatic bit still_open();
    for (int f = 0; f < FLOWS; f++) begin
      foreach (expected[f][k]) if (fate[expected[f][k]] == MUST) return 1'b1;
    end
    for (int e = 0; e < EGRESS_PORTS; e++) if (receive_id[e] >= 0) return 1'b1;
    return 1'b0;
  endfunction

  // every page holds one packet once the ports stop taking words
  task automatic wait_full();
    int quiet = 0;
    while (quiet < 1000) begin
      @(negedge in_side);
      quiet = (in_ready == '0) ? quiet + 1 : 0;
    end
    $display("the full buffer holds %0d packets", completed);
    if (completed < PAGES - 2 * INGRESS_PORTS || completed > PAGES) begin
      fail($sformatf("the full buffer holds %0d one-page packets, not %0d to %0d", completed, PAGES - 2 * INGRESS_PORTS, PAGES));
    end
  endtask

  // arrivals follow the weights, so that every queue stays backlogged; the
  // express queue comes after the port's own queues
  function automatic int weighted_queue();
    int pick = random_range(0, (QUEUES_PER_PORT + 1) * (QUEUES_PER_PORT + 2) / 2 - 1);
    for (int k = 0; k <= QUEUES_PER_PORT; k++) begin
      if (pick <= k) return k;
      pick -= k + 1;
    end
    return 0;
  endfunction

  // deficit round robin gives queue k of a port k + 1 quanta a round
  task automatic check_weights();
    int weight_sum = (QUEUES_PER_PORT + 1) * (QUEUES_PER_PORT + 2) / 2;
    if (measured < WEIGHT_WINDOW) fail($sformatf("only %0d words counted for the weights", measured));
    for (int k = 0; k <= QUEUES_PER_PORT; k++) begin
      int share = WEIGHT_WINDOW * (k + 1) / weight_sum;
      $display("queue %0d words %0d, share %0d", k, queue_words[k], share);
      if (queue_words[k] < share - 2 * QUANTUM || queue_words[k] > share + 2 * QUANTUM) begin
        fail($sformatf("queue %0d got %0d of %0d words, not about %0d", k, queue_words[k], WEIGHT_WINDOW, share));
      end
    end
  endtask

  // the share of each ingress port with the buffer full, then pairs of resets
  // in which the second lands near the end of the first one's flush
  task automatic run_races();
    sharing = 1'b1;
    check_shares();

    // a core reset empties the buffer
    sharing      = 1'b0;
    sources_held = 1'b1;
    reset_pulse(2, 20.0 * core_period);
    race_settle(1);

    // spacings swept across the end of the first flush
    min_words = 1;
    max_words = PAGE_WORDS;
    in_rate   = 80;
    out_rate  = 90;
    for (int step = 0; step < RACE_STEPS; step++) begin
      automatic real place = real'(step) / (RACE_STEPS - 1);
      race_egress_egress(5.0 + 5.0 * place);
      race_core_egress(5.5 + 6.0 * place);
      race_core_core(3.0 + 6.0 * place, step % 2 == 0 ? 20.0 : 1.25);
      race_ingress_core(7.0 + 6.0 * place);
    end
    sources_held = 1'b1;
    race_note    = "";
  endtask

  // with the buffer full, the writers that wait for a freed page take turns
  task automatic check_shares();
    int    start  [INGRESS_PORTS];
    int    share  [INGRESS_PORTS];
    int    total  = 0;
    int    low    = 0;
    int    high   = 0;
    int    waited = 0;
    bit    fair   = 1'b1;
    string list   = "";
    while (stored_words() < (PAGES - 2 * INGRESS_PORTS) * PAGE_WORDS && waited < 4000) begin
      @(negedge core_side);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("the buffer holds only %0d words", stored_words()));
    repeat (200) @(negedge core_side);

    start = taken;
    while (total < SHARE_WINDOW) begin
      @(negedge in_side);
      total = 0;
      for (int i = 0; i < INGRESS_PORTS; i++) begin
        share[i] = taken[i] - start[i];
        total += share[i];
      end
    end
    low  = total / INGRESS_PORTS - SHARE_SLACK;
    high = total / INGRESS_PORTS + SHARE_SLACK;
    for (int i = 0; i < INGRESS_PORTS; i++) begin
      list = {list, $sformatf(" %0d", share[i])};
      if (share[i] < low || share[i] > high) fair = 1'b0;
    end
    $display("ingress shares with the buffer full:%s of %0d words", list, total);
    if (!fair) fail($sformatf("with the buffer full the ingress ports took%s of %0d words, not %0d to %0d each", list, total, low, high));
  endtask

  function automatic int stored_words();
    int words = -words_out;
    for (int i = 0; i < INGRESS_PORTS; i++) words += taken[i];
    return words;
  endfunction

  function automatic int race_queue();
    if (sharing) return SHARE_PORT * QUEUES_PER_PORT + random_range(0, QUEUES_PER_PORT - 1);
    return random_range(0, IDLE_PORT * QUEUES_PER_PORT - 1);
  endfunction

  function automatic realtime later(realtime a, realtime b);
    return a > b ? a : b;
  endfunction

  // a reset input held low for a time, at any phase of its clock
  task automatic reset_pulse(int kind, real low_time);
    realtime fall = $realtime;
    start_window(kind);
    case (kind)
      1: begin
        in_reset_hold = 1'b1;
        rst_in_n      = 1'b0;
        source_reset  = 1'b1;
      end
      2: core_reset_falls();
      default: begin
        eg_reset_hold = 1'b1;
        rst_eg_n      = 1'b0;
        sink_reset    = 1'b1;
      end
    endcase
    #(low_time);

    // a pulse this short can end before the domain's own reset starts, so the
    // sources and sinks follow the domain, which leaves reset two edges later
    case (kind)
      1: begin
        in_reset_hold = 1'b0;
        rst_in_n      = 1'b1;
        reopen_after  = later(reopen_after, later(fall + IN_RESET_CYCLES * in_period, $realtime + 2.0 * in_period));
        repeat (2) @(posedge in_side);
        source_reset  = 1'b0;
        push_now      = 1'b1;
      end
      2: begin
        rst_core_n   = 1'b1;
        core_rise    = $realtime;
        push_now     = 1'b1;
        reopen_after = later(reopen_after, $realtime + 2.0 * core_period);
        // a short one may end before its flush reaches the egress FIFOs
        if (low_time >= CORE_TO_EG * core_period + EG_AFTER_CORE * eg_period) drop_buffered();
      end
      default: begin
        eg_reset_hold = 1'b0;
        rst_eg_n      = 1'b1;
        reopen_after  = later(reopen_after, $realtime + 2.0 * eg_period);
        repeat (2) @(posedge eg_side);
        sink_reset    = 1'b0;
        pull_now      = 1'b1;
      end
    endcase
  endtask

  // a race is over once every ingress port has been ready after the bounds
  // and ends of its resets, and whatever is taken from then on must arrive
  task automatic race_settle(int windows);
    bit [INGRESS_PORTS-1:0] seen = '0;
    while (seen != '1) begin
      @(negedge in_side);
      if ($realtime >= reopen_after && in_edges >= IN_AFTER_CORE) seen |= in_ready;
    end
    open_windows -= windows;
  endtask

  task automatic race_traffic();
    sources_held = 1'b0;
    repeat (60) @(negedge core_side);
  endtask

  // every packet taken after the race must come out before the next one
  task automatic race_drain();
    int missing = 0;
    int first   = -1;
    sources_held = 1'b1;
    for (int n = 0; n < 2000 && (still_open() || !sources_idle()); n++) @(negedge core_side);
    for (int f = 0; f < FLOWS; f++) begin
      foreach (expected[f][k]) begin
        if (fate[expected[f][k]] == MUST) begin
          if (first < 0) first = expected[f][k];
          fate[expected[f][k]] = MAY;
          missing++;
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d packets taken after the resets were not delivered, packet %0d of ingress %0d queue %0d first%s",
                     missing, first, packet_src[first], packet_queue[first], race_note));
    end
  endtask

  function automatic bit sources_idle();
    for (int i = 0; i < INGRESS_PORTS; i++) if (send_id[i] >= 0 || probe_queue[i] >= 0) return 1'b0;
    return 1'b1;
  endfunction

  // one-word packets for the idle egress port, one on every ingress port
  task automatic offer_probes();
    for (int i = 0; i < INGRESS_PORTS; i++) probe_queue[i] = IDLE_PORT * QUEUES_PER_PORT + i % QUEUES_PER_PORT;
  endtask

  task automatic check_probes(int first);
    for (int n = 0; n < 1000; n++) begin
      automatic bit done = sources_idle();
      for (int id = first; id < next_id; id++) if (packet_probe[id] && fate[id] != DONE) done = 1'b0;
      if (done) break;
      @(negedge core_side);
    end
    for (int id = first; id < next_id; id++) begin
      if (packet_probe[id] && fate[id] != DONE) begin
        fail($sformatf("packet %0d of ingress %0d for idle egress %0d never delivered%s", id, packet_src[id], IDLE_PORT, race_note));
        fate[id] = MAY;
      end
    end
  endtask

  // an ingress reset, then a core reset that falls near the end of its flush
  task automatic race_ingress_core(real spacing);
    race_traffic();
    race_note = $sformatf(" (core reset %.2f clk_in cycles after an ingress reset)", spacing);
    @(posedge in_side);
    #(0.1 * in_period);
    fork
      reset_pulse(1, 1.25 * in_period);
      begin
        #(spacing * in_period);
        reset_pulse(2, 20.0 * core_period);
      end
    join
    race_settle(2);
    race_drain();
  endtask

  // a short core reset, then another one near the end of its flush
  task automatic race_core_core(real spacing, real second);
    race_traffic();
    race_note = $sformatf(" (core reset of %.2f cycles %.2f clk_core cycles after a short one)", second, spacing);
    @(posedge core_side);
    #(0.1 * core_period);
    fork
      reset_pulse(2, 1.25 * core_period);
      begin
        #(spacing * core_period);
        reset_pulse(2, second * core_period);
      end
    join
    race_settle(2);
    race_drain();
  endtask

  // a short egress reset, then a long one near the end of its flush, with
  // packets for an idle egress port taken once the second one has acted
  task automatic race_egress_egress(real spacing);
    int first;
    race_traffic();
    race_note = $sformatf(" (egress reset %.2f clk_eg cycles after a short one)", spacing);
    sources_held = 1'b1;
    while (!sources_idle()) @(negedge in_side);
    first = next_id;
    @(posedge eg_side);
    #(0.1 * eg_period);
    fork
      reset_pulse(3, 1.25 * eg_period);
      begin
        #(spacing * eg_period);
        fork
          reset_pulse(3, 40.0 * eg_period);
          begin
            repeat (2) @(posedge eg_side);
            offer_probes();
          end
        join
      end
    join
    race_settle(2);
    check_probes(first);
    race_drain();
  endtask

  // a short core reset, then a long egress reset near the end of the egress
  // FIFOs' flush, with packets for the idle egress port as above
  task automatic race_core_egress(real spacing);
    int first;
    race_traffic();
    race_note = $sformatf(" (egress reset %.2f clk_core cycles after a short core reset)", spacing);
    sources_held = 1'b1;
    while (!sources_idle()) @(negedge in_side);
    first = next_id;
    @(posedge core_side);
    #(0.1 * core_period);
    fork
      reset_pulse(2, 1.25 * core_period);
      begin
        #(spacing * core_period);
        fork
          reset_pulse(3, 40.0 * eg_period);
          begin
            repeat (2) @(posedge eg_side);
            // words taken before the core reset's bound would be lost with it
            while (in_edges < IN_AFTER_CORE) @(posedge in_side);
            offer_probes();
          end
        join
      end
    join
    race_settle(2);
    check_probes(first);
    race_drain();
  endtask

endmodule
