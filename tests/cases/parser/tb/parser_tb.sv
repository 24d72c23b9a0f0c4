`timescale 1ns/1ps

module parser_tb;

  localparam int WORD_BYTES  = 8;
  localparam int WORD_BITS   = 8 * WORD_BYTES;
  localparam int EMPTY_BITS  = $clog2(WORD_BYTES);
  localparam int MAX_LENGTH  = 16383;
  localparam int MAX_PACKETS = 1 << 12;
  localparam int HEADER      = 96;
  localparam int WINDOW      = 74;

  // the ports stop this many rising edges after a reset input falls, at most
  localparam int LINE_RESET_CYCLES = 3;
  localparam int CORE_STOP_EDGES   = 3;
  localparam int LINE_STOP_EDGES   = 5;

  typedef enum int {
    UNSENT,
    MUST,
    MAY,
    DONE,
    DROPPED
  } fate_t;

  typedef struct packed {
    logic [13:0]  length;
    logic [47:0]  mac_destination;
    logic [47:0]  mac_source;
    logic [1:0]   vlans;
    logic [15:0]  outer_tag;
    logic [15:0]  inner_tag;
    logic [15:0]  ethertype;
    logic [1:0]   l3;
    logic [1:0]   l4;
    logic [7:0]   protocol;
    logic [127:0] ip_source;
    logic [127:0] ip_destination;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    logic [7:0]   tcp_flags;
    logic [6:0]   l4_offset;
    logic         length_error;
    logic         checksum_error;
  } descriptor_t;

  // header variants
  localparam int TAGS = 5;
  typedef enum int {
    NET_IPV4,
    NET_IPV4_OPTIONS,
    NET_IPV6,
    NET_OTHER,
    NET_IPV4_AS_6,
    NET_IPV6_AS_4,
    NET_THIRD_TAG,
    NET_KINDS
  } net_t;
  typedef enum int {
    SEG_TCP,
    SEG_UDP,
    SEG_OTHER,
    SEG_FRAGMENT,
    SEG_KINDS
  } seg_t;
  typedef enum int {
    CLEAN,
    BAD_CHECKSUM,
    TRUNCATED,
    RUNT,
    SHORT_IHL,
    SHORT_TOTAL,
    BAD_TCP_OFFSET,
    SHORT_TCP,
    BAD_UDP_LENGTH,
    SHORT_UDP,
    OVERSIZE,
    ERROR_KINDS
  } error_t;

  logic clk_line   = 1'b0;
  logic clk_core   = 1'b0;
  logic scan_clk   = 1'b0;
  bit   scan_test  = 1'b0;
  logic rst_line_n = 1'b0;
  logic rst_core_n = 1'b0;

  logic                  in_valid = 1'b0;
  logic                  in_ready;
  logic [WORD_BITS-1:0]  in_data  = '0;
  logic                  in_last  = 1'b0;
  logic [EMPTY_BITS-1:0] in_empty = '0;
  logic                  desc_valid;
  logic                  desc_ready = 1'b0;
  descriptor_t           seen;
  logic [3:0]            scan_out;

  parser dut (
    .clk_line             (clk_line),
    .clk_core             (clk_core),
    .rst_line_n           (rst_line_n),
    .rst_core_n           (rst_core_n),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .in_last              (in_last),
    .in_empty             (in_empty),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_length          (seen.length),
    .desc_mac_destination (seen.mac_destination),
    .desc_mac_source      (seen.mac_source),
    .desc_vlans           (seen.vlans),
    .desc_outer_tag       (seen.outer_tag),
    .desc_inner_tag       (seen.inner_tag),
    .desc_ethertype       (seen.ethertype),
    .desc_l3              (seen.l3),
    .desc_l4              (seen.l4),
    .desc_protocol        (seen.protocol),
    .desc_ip_source       (seen.ip_source),
    .desc_ip_destination  (seen.ip_destination),
    .desc_source_port     (seen.source_port),
    .desc_destination_port(seen.destination_port),
    .desc_tcp_flags       (seen.tcp_flags),
    .desc_l4_offset       (seen.l4_offset),
    .desc_length_error    (seen.length_error),
    .desc_checksum_error  (seen.checksum_error),
    .scan_clk             (scan_clk),
    .scan_en              (1'b0),
    .test_mode            (scan_test),
    .scan_in              (4'h0),
    .scan_out             (scan_out)
  );

  // test settings
  string       test_name;
  int unsigned seed          = 0;
  int unsigned random_state  = 0;
  real         core_period   = 0.0;
  real         line_period   = 0.0;
  int          packets       = 0;
  int          max_payload   = 0;
  int          error_rate    = 0;
  int          in_rate       = 0;
  int          out_rate      = 0;
  int          stall_cycles  = 0;
  int          reset_events  = 0;
  int          reset_kind    = 0;
  bit          short_test    = 1'b0;
  bit          variant_test  = 1'b0;
  bit          oversize_test = 1'b0;

  // packets
  fate_t       fate          [MAX_PACKETS];
  descriptor_t described     [MAX_PACKETS];
  int          expected      [$];
  int          next_id       = 0;
  int          completed     = 0;
  int          errors        = 0;
  int          delivered     = 0;
  int          dropped       = 0;
  int          kinds_seen    [string];

  // line source
  byte unsigned frame        [$];
  byte unsigned segment      [$];
  byte unsigned send_bytes   [$];
  int          send_id       = -1;
  int          send_word     = 0;
  bit          send_may      = 1'b0;
  bit          ready_seen    = 1'b0;
  bit          push_now      = 1'b0;
  bit          sending_done  = 1'b0;

  // descriptor sink
  bit          offer_valid   = 1'b0;
  bit          offer_ready   = 1'b0;
  descriptor_t offer;
  bit          pull_now      = 1'b0;
  bit          stalled       = 1'b0;
  int          stall_length  = 0;
  int          oversize_hold = 0;
  int          oversize_count = 0;
  bit          oversize_now  = 1'b0;
  int          quiet_cycles  = 0;

  // reset bookkeeping
  int          line_low_cycles = 0;
  realtime     core_fall       = 0.0;
  bit          core_fall_seen  = 1'b0;
  int          core_fall_edges = 0;
  int          line_fall_edges = 0;
  bit          core_stop_seen  = 1'b0;
  logic [1:0]  core_reset_age  = 2'b11;
  logic [2:0]  line_reset_age  = 3'b111;
  int          open_windows    = 0;
  bit          line_reset_hold = 1'b0;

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

  // $finish takes effect at the end of the time step, so a second failure in
  // the same step must not report again
  bit finished = 1'b0;

  task automatic fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR %.3f ns: %s", $realtime, message);
    if (errors >= 10) finish_test();
  endtask

  task automatic finish_test();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE packets_delivered %0d", delivered);
    $display("FIGURE packets_dropped %0d", dropped);
    $display("FIGURE packets_completed %0d", completed);
    $display("FIGURE cycles %0d", int'($realtime / core_period));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // frame building
  task automatic frame_put(int unsigned value, int bytes);
    for (int k = bytes - 1; k >= 0; k--) frame.push_back(8'(value >> (8 * k)));
  endtask

  task automatic segment_put(int unsigned value, int bytes);
    for (int k = bytes - 1; k >= 0; k--) segment.push_back(8'(value >> (8 * k)));
  endtask

  function automatic int unsigned ones_sum(int start, int bytes);
    int unsigned sum = 0;
    for (int k = 0; k < bytes; k += 2) sum += {frame[start + k], frame[start + k + 1]};
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    return sum;
  endfunction

  // a frame of the given kind; the model, not this task, decides what the
  // parser must report for it
  task automatic build_frame(int id, int tags, net_t net, seg_t seg, error_t error, int payload);
    int          ip_start;
    int          ihl;
    int          header;
    int          tcp_words;
    int          total;
    int unsigned protocol;
    int unsigned sum;

    frame.delete();
    segment.delete();

    // L2, with the packet number in the destination address
    frame_put(random_next(), 3);
    frame_put(id, 3);
    frame_put(random_next(), 4);
    frame_put(random_next(), 2);
    case (tags)
      1: begin frame_put(16'h8100, 2); frame_put(random_next(), 2); end
      2: begin frame_put(16'h88A8, 2); frame_put(random_next(), 2); end
      3: begin frame_put(16'h88A8, 2); frame_put(random_next(), 2); frame_put(16'h8100, 2); frame_put(random_next(), 2); end
      4: begin frame_put(16'h8100, 2); frame_put(random_next(), 2); frame_put(16'h8100, 2); frame_put(random_next(), 2); end
      default: ;
    endcase

    // L4 header and payload
    case (seg)
      SEG_TCP, SEG_FRAGMENT: begin
        tcp_words = chance(30) ? random_range(6, 15) : 5;
        if (error == BAD_TCP_OFFSET) tcp_words = random_range(0, 4);
        if (error == SHORT_TCP) tcp_words = 5;
        segment_put(random_next(), 4);
        segment_put(random_next(), 4);
        segment_put(random_next(), 4);
        segment_put({tcp_words[3:0], 4'(random_next() & 1)}, 1);
        segment_put(random_next(), 1);
        segment_put(random_next(), 4);
        segment_put(random_next(), 2);
        for (int k = 20; k < 4 * tcp_words; k++) segment_put(random_next(), 1);
        // a data offset past the end of the segment
        if (error == SHORT_TCP) begin
          segment[12] = {4'd15, segment[12][3:0]};
          payload = random_range(0, 19);
        end
        protocol = 6;
      end
      SEG_UDP: begin
        segment_put(random_next(), 4);
        segment_put(0, 2);
        segment_put(random_next(), 2);
        protocol = 17;
      end
      default: begin
        segment_put(random_next(), 4);
        protocol = chance(50) ? 1 : (chance(50) ? 58 : 0);
      end
    endcase
    for (int k = 0; k < payload; k++) segment_put(random_next(), 1);
    if (seg == SEG_UDP) begin
      total = segment.size();
      if (error == BAD_UDP_LENGTH) total = (total + random_range(1, 40)) & 16'hFFFF;
      if (error == SHORT_UDP) total = random_range(0, 7);
      segment[4] = 8'(total >> 8);
      segment[5] = 8'(total);
    end

    // L3
    ip_start = frame.size();
    case (net)
      NET_IPV4, NET_IPV4_OPTIONS, NET_IPV4_AS_6: begin
        ihl   = (net == NET_IPV4_OPTIONS) ? random_range(6, 15) : 5;
        total = 4 * ihl + segment.size();
        if (error == SHORT_TOTAL) total = random_range(0, 4 * ihl - 1);
        frame_put(16'h0800, 2);
        frame_put({(net == NET_IPV4_AS_6) ? 4'd6 : 4'd4, (error == SHORT_IHL) ? 4'(random_range(0, 4)) : 4'(ihl)}, 1);
        frame_put(random_next(), 1);
        frame_put(total, 2);
        frame_put(random_next(), 2);
        if (seg == SEG_FRAGMENT) frame_put({3'(random_next() & 1), 13'(random_range(1, 8191))}, 2);
        else frame_put({3'(random_next() & 3), 13'd0}, 2);
        frame_put(random_next(), 1);
        frame_put(protocol, 1);
        frame_put(0, 2);
        frame_put(random_next(), 4);
        frame_put(random_next(), 4);
        for (int k = 20; k < 4 * ihl; k++) frame_put(random_next(), 1);
        sum = ~ones_sum(ip_start + 2, 4 * ihl) & 16'hFFFF;
        if (error == BAD_CHECKSUM) sum ^= 1 << random_range(0, 15);
        frame[ip_start + 12] = 8'(sum >> 8);
        frame[ip_start + 13] = 8'(sum);
      end
      NET_IPV6, NET_IPV6_AS_4: begin
        frame_put(16'h86DD, 2);
        frame_put({(net == NET_IPV6_AS_4) ? 4'd4 : 4'd6, 28'(random_next())}, 4);
        frame_put(segment.size(), 2);
        frame_put((seg == SEG_FRAGMENT) ? 44 : protocol, 1);
        frame_put(random_next(), 1);
        for (int k = 0; k < 8; k++) frame_put(random_next(), 4);
      end
      NET_THIRD_TAG: begin
        frame_put(16'h8100, 2);
        frame_put(random_next(), 2);
        frame_put(16'h0800, 2);
      end
      default: begin
        case (random_range(0, 3))
          0: frame_put(16'h0806, 2);
          1: frame_put(16'h88CC, 2);
          2: frame_put(16'h88A8, 2);
          default: frame_put(random_range(0, 16'h05FF), 2);
        endcase
      end
    endcase
    foreach (segment[k]) frame.push_back(segment[k]);
    if (chance(30)) begin
      for (int k = random_range(1, 8); k > 0; k--) frame_put(random_next(), 1);
    end

    // cuts and oversize frames
    header = ip_start + 2;
    case (error)
      TRUNCATED: begin
        if (frame.size() > header + 1) begin
          total = random_range(header + 1, frame.size() - 1);
          while (frame.size() > total) void'(frame.pop_back());
        end
      end
      // around the end of the L2 header
      RUNT: begin
        total = random_range(1, header + 3);
        while (frame.size() > total) void'(frame.pop_back());
      end
      OVERSIZE: begin
        for (int k = random_range(MAX_LENGTH + 1, MAX_LENGTH + 100) - frame.size(); k > 0; k--) begin
          frame_put(random_next(), 1);
        end
      end
      default: ;
    endcase
  endtask

  // the parser's rules, from the frame's bytes
  function automatic descriptor_t describe();
    descriptor_t  d;
    logic [7:0]   h [HEADER];
    logic [7:0]   w [WINDOW];
    int           total;
    int           length;
    bit           oversize;
    int unsigned  type_outer;
    int unsigned  type_inner;
    bit           outer_tagged;
    bit           inner_tagged;
    int           offset;
    bit           ipv4;
    bit           ipv6;
    int           ihl;
    bit           header_bad;
    bit           fragment;
    int           header_bytes;
    int           ip_length;
    int           payload;
    int unsigned  sum;
    int           tcp_offset;
    int           udp_length;
    bit           error;
    logic [127:0] source;
    logic [127:0] destination;

    d = '0;
    total    = frame.size();
    oversize = total > MAX_LENGTH;
    length   = oversize ? MAX_LENGTH : total;
    for (int b = 0; b < HEADER; b++) h[b] = (b < total) ? frame[b] : 8'h00;

    // L2
    type_outer   = {h[12], h[13]};
    type_inner   = {h[16], h[17]};
    outer_tagged = type_outer == 16'h8100 || type_outer == 16'h88A8;
    inner_tagged = outer_tagged && type_inner == 16'h8100;
    d.vlans      = inner_tagged ? 2'd2 : outer_tagged ? 2'd1 : 2'd0;
    offset       = 14 + 4 * int'(d.vlans);
    d.length          = 14'(length);
    d.mac_destination = {h[0], h[1], h[2], h[3], h[4], h[5]};
    d.mac_source      = {h[6], h[7], h[8], h[9], h[10], h[11]};
    d.outer_tag       = outer_tagged ? {h[14], h[15]} : 16'h0000;
    d.inner_tag       = inner_tagged ? {h[18], h[19]} : 16'h0000;
    d.ethertype       = {h[offset - 2], h[offset - 1]};

    // L3
    for (int k = 0; k < WINDOW; k++) w[k] = h[offset + k];
    ipv4       = d.ethertype == 16'h0800 && w[0][7:4] == 4'd4;
    ipv6       = d.ethertype == 16'h86DD && w[0][7:4] == 4'd6;
    ihl        = int'(w[0][3:0]);
    header_bad = ipv4 && ihl < 5;
    fragment   = 1'b0;
    ip_length  = 0;
    header_bytes = ipv4 ? 4 * ihl : 40;
    if (ipv4) begin
      d.l3           = 2'd1;
      ip_length      = {w[2], w[3]};
      d.protocol     = w[9];
      fragment       = {w[6][4:0], w[7]} != 13'd0;
      d.ip_source      = {96'd0, w[12], w[13], w[14], w[15]};
      d.ip_destination = {96'd0, w[16], w[17], w[18], w[19]};
    end else if (ipv6) begin
      d.l3       = 2'd2;
      ip_length  = 40 + {w[4], w[5]};
      d.protocol = w[6];
      for (int k = 0; k < 16; k++) begin
        source[127 - 8 * k -: 8]      = w[8 + k];
        destination[127 - 8 * k -: 8] = w[24 + k];
      end
      d.ip_source      = source;
      d.ip_destination = destination;
    end

    // L4
    if (d.l3 != 2'd0 && !header_bad && !fragment) begin
      if (d.protocol == 8'd6) d.l4 = 2'd1;
      if (d.protocol == 8'd17) d.l4 = 2'd2;
    end
    if (d.l4 != 2'd0) begin
      d.source_port      = {w[header_bytes], w[header_bytes + 1]};
      d.destination_port = {w[header_bytes + 2], w[header_bytes + 3]};
    end
    if (d.l4 == 2'd1) d.tcp_flags = w[header_bytes + 13];
    if (d.l3 != 2'd0) d.l4_offset = 7'(offset + header_bytes);

    // checks
    if (ipv4) begin
      sum = 0;
      for (int n = 0; n < 2 * ihl; n++) sum += {w[2 * n], w[2 * n + 1]};
      while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
      d.checksum_error = !header_bad && sum != 32'hFFFF;
    end
    error = oversize || length < offset;
    if (d.l3 != 2'd0) begin
      error |= header_bad || ip_length < header_bytes || offset + ip_length > length;
    end
    payload = (ip_length - header_bytes) & 32'h1FFFF;
    if (d.l4 == 2'd1) begin
      tcp_offset = int'(w[header_bytes + 12][7:4]);
      error |= tcp_offset < 5 || 4 * tcp_offset > payload;
    end
    if (d.l4 == 2'd2) begin
      udp_length = {w[header_bytes + 4], w[header_bytes + 5]};
      error |= udp_length < 8 || udp_length != payload;
    end
    d.length_error = error;
    return d;
  endfunction

  function automatic string differences(descriptor_t want, descriptor_t got);
    string text = "";
    if (want.length != got.length) text = {text, $sformatf(" length %0d/%0d", got.length, want.length)};
    if (want.mac_destination != got.mac_destination) text = {text, " mac_destination"};
    if (want.mac_source != got.mac_source) text = {text, " mac_source"};
    if (want.vlans != got.vlans) text = {text, $sformatf(" vlans %0d/%0d", got.vlans, want.vlans)};
    if (want.outer_tag != got.outer_tag) text = {text, " outer_tag"};
    if (want.inner_tag != got.inner_tag) text = {text, " inner_tag"};
    if (want.ethertype != got.ethertype) text = {text, $sformatf(" ethertype %04h/%04h", got.ethertype, want.ethertype)};
    if (want.l3 != got.l3) text = {text, $sformatf(" l3 %0d/%0d", got.l3, want.l3)};
    if (want.l4 != got.l4) text = {text, $sformatf(" l4 %0d/%0d", got.l4, want.l4)};
    if (want.protocol != got.protocol) text = {text, " protocol"};
    if (want.ip_source != got.ip_source) text = {text, " ip_source"};
    if (want.ip_destination != got.ip_destination) text = {text, " ip_destination"};
    if (want.source_port != got.source_port) text = {text, " source_port"};
    if (want.destination_port != got.destination_port) text = {text, " destination_port"};
    if (want.tcp_flags != got.tcp_flags) text = {text, " tcp_flags"};
    if (want.l4_offset != got.l4_offset) text = {text, $sformatf(" l4_offset %0d/%0d", got.l4_offset, want.l4_offset)};
    if (want.length_error != got.length_error) text = {text, $sformatf(" length_error %0d", got.length_error)};
    if (want.checksum_error != got.checksum_error) text = {text, $sformatf(" checksum_error %0d", got.checksum_error)};
    return text;
  endfunction

  // a kind of header that the error can apply to
  task automatic choose(int index, output int tags, output net_t net, output seg_t seg, output error_t error);
    tags  = random_range(0, TAGS - 1);
    net   = net_t'(random_range(0, 9) < 5 ? NET_IPV4 : random_range(0, NET_KINDS - 1));
    seg   = seg_t'(random_range(0, 9) < 8 ? random_range(0, 1) : random_range(0, SEG_KINDS - 1));
    error = CLEAN;
    if (variant_test) begin
      // every combination, first clean and then with an error
      tags  = (index / 2) % TAGS;
      net   = net_t'((index / (2 * TAGS)) % NET_KINDS);
      seg   = seg_t'((index / (2 * TAGS * NET_KINDS)) % SEG_KINDS);
      if (index % 2 == 1) error = error_t'(random_range(1, OVERSIZE - 1));
    end else if (oversize_now) begin
      error = OVERSIZE;
    end else if (chance(error_rate)) begin
      error = error_t'(random_range(1, OVERSIZE - 1));
      case (error)
        BAD_CHECKSUM, SHORT_IHL, SHORT_TOTAL: net = chance(70) ? NET_IPV4 : NET_IPV4_OPTIONS;
        BAD_TCP_OFFSET, SHORT_TCP: begin
          net = chance(50) ? NET_IPV4 : NET_IPV6;
          seg = SEG_TCP;
        end
        BAD_UDP_LENGTH, SHORT_UDP: begin
          net = chance(50) ? NET_IPV4 : NET_IPV6;
          seg = SEG_UDP;
        end
        default: ;
      endcase
    end
    if (net == NET_THIRD_TAG) tags = 3 + random_range(0, 1);
  endtask

  task automatic new_packet();
    automatic int     id = next_id++;
    automatic int     tags;
    automatic net_t   net;
    automatic seg_t   seg;
    automatic error_t error;
    automatic int     payload;
    // An oversize frame is sent once the sink has been held long enough that
    // five descriptors wait, which fills the descriptor FIFO and the output
    // register, so that the frame waits for a credit after its last word.
    if (oversize_test && oversize_count < 2 && id >= 40 + 100 * oversize_count) begin
      stalled = 1'b1;
      if (expected.size() >= 5) begin
        oversize_now = 1'b1;
        oversize_count++;
      end
    end
    choose(id, tags, net, seg, error);
    payload = short_test ? random_range(0, 8) : random_range(0, max_payload);
    build_frame(id, tags, net, seg, error, payload);
    // short runs also send frames shorter than a word
    if (short_test && chance(10)) begin
      while (frame.size() > random_range(1, WORD_BYTES)) void'(frame.pop_back());
    end
    described[id] = describe();
    if (oversize_now) oversize_hold = -1;
    oversize_now = 1'b0;
    fate[id]      = UNSENT;
    send_bytes    = frame;
    send_id       = id;
    send_word     = 0;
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
      #(drifted(line_period, n, 1700)) clk_line = ~clk_line;
    end
  end

  // in test mode the scan clock runs both domains, and the functional clocks
  // keep running so that a mux that lets one through shows
  initial begin
    #0.29;
    forever #(core_period / 2.0) scan_clk = ~scan_clk & scan_test;
  end

  wire line_side = scan_test ? scan_clk : clk_line;
  wire core_side = scan_test ? scan_clk : clk_core;

  // settings
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("line_period_ns=%f", line_period)) line_period = 0.7;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    packets      = 400;
    max_payload  = 64;
    error_rate   = 10;
    in_rate      = 90;
    out_rate     = 90;
    case (test_name)
      "traffic": ;
      "back_to_back": begin
        short_test = 1'b1;
        packets    = 800;
        error_rate = 5;
        in_rate    = 100;
        out_rate   = 100;
      end
      "variants": begin
        variant_test = 1'b1;
        packets      = 2 * TAGS * NET_KINDS * SEG_KINDS;
        max_payload  = 24;
      end
      "errors": begin
        oversize_test = 1'b1;
        packets       = 300;
        error_rate    = 100;
      end
      "stalls": begin
        packets      = 300;
        in_rate      = 60;
        out_rate     = 40;
        stall_cycles = 400;
      end
      "scan_clock": begin
        scan_test = 1'b1;
        packets   = 200;
        in_rate   = 70;
        out_rate  = 70;
      end
      "reset_line": begin
        reset_events = 3;
        reset_kind   = 1;
      end
      "reset_core": begin
        reset_events = 3;
        reset_kind   = 2;
      end
      "resets": begin
        reset_events = 8;
        packets      = 600;
        out_rate     = 70;
      end
      "line_then_core": begin
        reset_events = 36;
        reset_kind   = 3;
        packets      = 1400;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s seed %0d periods %.3f %.3f ns", test_name, seed, core_period, line_period);
  end

  // watchdog
  initial begin
    #40000;
    fail("watchdog: the test did not finish");
    finish_test();
  end

  // every packet not yet delivered may be lost
  task automatic mark_in_flight();
    foreach (expected[k]) begin
      if (fate[expected[k]] == MUST) fate[expected[k]] = MAY;
    end
  endtask

  task automatic fall_core();
    rst_core_n      = 1'b0;
    core_fall       = $realtime;
    core_fall_seen  = 1'b1;
    core_fall_edges = 0;
    line_fall_edges = 0;
  endtask

  // each reset as the block sees it, from the second rising edge after the
  // input falls to the second after it rises, and the edges counted since the
  // core reset input fell
  always @(posedge core_side) begin
    core_reset_age <= {core_reset_age[0], !rst_core_n};
    if (core_fall_edges < CORE_STOP_EDGES) core_fall_edges++;
  end

  always @(posedge line_side) begin
    line_reset_age <= {line_reset_age[1:0], !rst_line_n};
    if (core_fall_edges >= CORE_STOP_EDGES && line_fall_edges < LINE_STOP_EDGES) line_fall_edges++;
  end

  // past the bound of a core reset and before the reset ends
  function automatic bit core_stopped();
    return core_fall_seen && line_fall_edges >= LINE_STOP_EDGES && (!rst_core_n || core_reset_age[1]);
  endfunction

  // a descriptor arrives: packets skipped on the way must be ones that a reset may have lost
  task automatic receive(descriptor_t got);
    int place = -1;
    int head  = -1;
    foreach (expected[k]) begin
      if (described[expected[k]] == got) begin
        place = k;
        break;
      end
      if (fate[expected[k]] == MUST) begin
        head = expected[k];
        break;
      end
    end
    if (place < 0) begin
      if (head >= 0) fail($sformatf("descriptor for packet %0d differs:%s", head, differences(described[head], got)));
      else fail($sformatf("descriptor of no packet expected (destination %012h, length %0d)", got.mac_destination, got.length));
      return;
    end
    for (int k = 0; k < place; k++) begin
      fate[expected[0]] = DROPPED;
      dropped++;
      void'(expected.pop_front());
    end
    fate[expected[0]] = DONE;
    delivered++;
    void'(expected.pop_front());
    kinds_seen[$sformatf("l3 %0d", got.l3)] = 1;
    kinds_seen[$sformatf("l4 %0d", got.l4)] = 1;
    kinds_seen[$sformatf("vlans %0d", got.vlans)] = 1;
    kinds_seen[$sformatf("length_error %0d", got.length_error)] = 1;
    kinds_seen[$sformatf("checksum_error %0d", got.checksum_error)] = 1;
  endtask

  // line side: the handshakes at the rising edge just past are settled on the falling edge
  always @(negedge line_side) begin
    if (started && in_valid && ready_seen) begin
      if (core_stop_seen) begin
        fail($sformatf("word %0d of packet %0d taken in a core reset, %.3f ns after rst_core_n fell",
                       send_word, send_id, $realtime - 0.5 * line_period - core_fall));
      end
      if (send_word == 0) send_may = open_windows > 0;
      if (in_last && fate[send_id] == DROPPED) begin
        dropped++;
        send_id = -1;
      end else if (in_last) begin
        if (oversize_hold < 0) oversize_hold = 30;
        fate[send_id] = (send_may || open_windows > 0) ? MAY : MUST;
        expected.push_back(send_id);
        completed++;
        send_id = -1;
      end else begin
        send_word++;
      end
      in_valid = 1'b0;
    end
    if (started && offer_valid && offer_ready) receive(offer);

    if (rst_line_n == line_reset_hold) begin
      rst_line_n = !line_reset_hold;
      push_now   = rst_line_n;
      pull_now   = rst_line_n;
    end

    if (started) begin
      // a descriptor is offered without waiting for desc_ready
      if (stall_length >= 100 && still_open() && open_windows == 0 && !desc_valid) begin
        fail("no descriptor offered while the sink waits");
      end
      if (in_ready && line_low_cycles >= LINE_RESET_CYCLES) fail("in_ready in a line reset");
      if (desc_valid && line_low_cycles >= LINE_RESET_CYCLES) fail("desc_valid in a line reset");
      if (in_ready && core_stopped()) begin
        fail($sformatf("in_ready in a core reset, %.3f ns after rst_core_n fell", $realtime - core_fall));
      end
      if (desc_valid && core_stopped()) fail("desc_valid in a core reset");
    end
    ready_seen     = in_ready;
    core_stop_seen = core_stopped();
    offer_valid    = desc_valid;
    offer          = seen;

    // the source is reset with the line domain and drops its packet, also when
    // the domain's reset takes effect after a short pulse has ended
    if (!rst_line_n || (line_reset_age[1] && !line_reset_age[2])) begin
      send_id  = -1;
      in_valid = 1'b0;
    end else if (started && !in_valid && (push_now || chance(in_rate))) begin
      if (send_id < 0 && next_id < packets) new_packet();
      if (send_id >= 0) begin
        automatic int first = send_word * WORD_BYTES;
        automatic int left  = send_bytes.size() - first;
        for (int b = 0; b < WORD_BYTES; b++) begin
          in_data[WORD_BITS - 8 - 8 * b +: 8] = (b < left) ? send_bytes[first + b] : 8'h00;
        end
        in_last  = left <= WORD_BYTES;
        in_empty = in_last ? EMPTY_BITS'(WORD_BYTES - left) : '0;
        in_valid = 1'b1;
      end
    end
    desc_ready   = pull_now || (!stalled && chance(out_rate));
    offer_ready  = desc_ready;
    stall_length = desc_ready ? 0 : stall_length + 1;
    if (oversize_hold > 0) begin
      oversize_hold--;
      if (oversize_hold == 0) stalled = 1'b0;
    end
    push_now    = 1'b0;
    pull_now    = 1'b0;
    sending_done    = next_id >= packets && send_id < 0;
    quiet_cycles    = desc_valid ? 0 : quiet_cycles + 1;
    line_low_cycles = rst_line_n ? 0 : line_low_cycles + 1;
  end

  // resets: what is in flight when one starts may be lost
  task automatic start_window();
    mark_in_flight();
    send_may = 1'b1;
    open_windows++;
  endtask

  // a core reset flushes both FIFOs, so nothing from before it may come out later
  task automatic drop_buffered();
    foreach (expected[k]) begin
      fate[expected[k]] = DROPPED;
      dropped++;
    end
    expected.delete();
    if (send_id >= 0 && send_word > 0) fate[send_id] = DROPPED;
  endtask

  // a short pulse may end before its flush reaches the other side, so its
  // window stays open a while longer; a held sink leaves a descriptor on
  // offer when a reset starts
  task automatic pulse_reset(int kind, int cycles, int linger, bit hold_sink);
    if (hold_sink) begin
      stalled = 1'b1;
      repeat (50) @(negedge line_side);
    end
    if (kind == 1) begin
      @(negedge line_side);
      start_window();
      line_reset_hold = 1'b1;
      repeat (cycles) @(negedge line_side);
      line_reset_hold = 1'b0;
      if (hold_sink) stalled = 1'b0;
      repeat (linger + 1) @(negedge line_side);
      open_windows--;
    end else begin
      @(negedge core_side);
      start_window();
      fall_core();
      repeat (cycles) @(negedge core_side);
      rst_core_n = 1'b1;
      if (hold_sink) stalled = 1'b0;
      if (linger == 0) drop_buffered();
      @(negedge line_side);
      push_now = 1'b1;
      pull_now = 1'b1;
      repeat (linger) @(negedge core_side);
      open_windows--;
    end
  endtask

  // a line reset of one cycle, then a core reset that falls the given number of
  // line cycles later and lands in the line reset's flush handshake
  task automatic line_then_core(real spacing, bit hold_sink);
    realtime line_fall;
    if (hold_sink) begin
      stalled = 1'b1;
      repeat (50) @(negedge line_side);
    end
    @(posedge line_side);
    #(0.1 * line_period);
    start_window();
    line_fall       = $realtime;
    line_reset_hold = 1'b1;
    rst_line_n      = 1'b0;
    #(1.25 * line_period);
    line_reset_hold = 1'b0;
    rst_line_n      = 1'b1;
    push_now        = 1'b1;
    pull_now        = 1'b1;

    #(line_fall + spacing * line_period - $realtime);
    start_window();
    fall_core();
    #(20 * core_period);
    rst_core_n = 1'b1;
    if (hold_sink) stalled = 1'b0;
    drop_buffered();
    @(negedge line_side);
    push_now     = 1'b1;
    pull_now     = 1'b1;
    open_windows -= 2;
  endtask

  // main sequence
  bit started = 1'b0;
  bit resets_done = 1'b0;
  bit stalls_done = 1'b0;

  initial begin
    #1;
    line_reset_hold = 1'b1;
    repeat (10) @(negedge line_side);
    line_reset_hold = 1'b0;
    rst_core_n      = 1'b1;
    started         = 1'b1;
    wait (resets_done && stalls_done && sending_done);
    drain_and_check();
  end

  initial begin
    wait (started);
    for (int n = 0; n < reset_events; n++) begin
      automatic int kind = reset_kind != 0 ? reset_kind : random_range(1, 2);
      if (kind == 3) begin
        // spacings of 6 to 15 line cycles, with the clocks' phases left to chance
        repeat (random_range(150, 350)) @(negedge core_side);
        line_then_core(6.0 + 0.25 * n + 0.001 * random_range(0, 249), n % 2 == 1);
        continue;
      end
      repeat (random_range(300, 1500)) @(negedge core_side);
      pulse_reset(kind, random_range(30, 80), 0, n % 2 == 1);

      // in the mixed run, a second short reset often lands in the first one's handshake
      if (reset_kind == 0 && chance(50)) begin
        repeat (random_range(0, 3)) @(negedge core_side);
        pulse_reset(kind, random_range(1, 4), 40, 1'b0);
      end
    end
    resets_done = 1'b1;
  end

  initial begin
    wait (started);
    for (int n = 0; n < 4 && stall_cycles > 0; n++) begin
      repeat (stall_cycles) @(negedge line_side);
      stalled = 1'b1;
      repeat (stall_cycles) @(negedge line_side);
      stalled = 1'b0;
    end
    stalls_done = 1'b1;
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

    foreach (expected[k]) begin
      if (fate[expected[k]] == MUST) fail($sformatf("packet %0d never delivered", expected[k]));
      else dropped++;
    end
    if (variant_test) begin
      foreach (kinds_seen[kind]) $display("seen %s", kind);
      if (kinds_seen.num() != 13) fail($sformatf("only %0d of 13 descriptor kinds seen", kinds_seen.num()));
    end
    if (!in_ready) fail("in_ready low when idle");
    if (desc_valid) fail("desc_valid high when idle");
    finish_test();
  endtask

  function automatic bit still_open();
    foreach (expected[k]) if (fate[expected[k]] == MUST) return 1'b1;
    return 1'b0;
  endfunction

endmodule

