// Unit testbench of the header capture and the parser
//
// Frames are built from recipes, directed ones first and then random ones with random byte
// faults, and sent as beats with random gaps. A behavioural model walks every frame by the
// rules of the specification, and the window, the lookup key and the parse result are checked
// against it in order.
module tb_parser;
  import rxp_pkg::*;

  typedef byte unsigned bytes_t[$];

  localparam int H = HDR_BYTES;

  // Clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // Group clock: the enable is held two more cycles after it falls, and a latch passes it
  // while clk is low, as the root clock gate does
  logic beat_valid = 1'b0;
  logic busy_capture;
  logic busy_parser;
  logic enable_now;
  logic enable_1 = 1'b0;
  logic enable_2 = 1'b0;
  logic gate;
  logic clk_data;

  assign enable_now = reset || beat_valid || busy_capture || busy_parser;

  always @(posedge clk) begin
    enable_1 <= enable_now;
    enable_2 <= enable_1;
  end

  always_latch begin
    if (!clk) begin
      gate = enable_now || enable_1 || enable_2;
    end
  end

  assign clk_data = clk && gate;

  // Units under test
  beat_t           beat = '0;
  logic            window_valid;
  window_t         window;
  gue_config_t     gue_config = '0;
  logic            parse_valid;
  parse_result_t   parse_result;
  logic            lookup_request_valid;
  lookup_request_t lookup_request;

  rxp_capture u_capture (
    .clk          (clk),
    .clk_data     (clk_data),
    .reset        (reset),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .window_valid (window_valid),
    .window       (window),
    .busy         (busy_capture)
  );

  rxp_parser u_parser (
    .clk                  (clk),
    .clk_data             (clk_data),
    .reset                (reset),
    .gue_config           (gue_config),
    .window_valid         (window_valid),
    .window               (window),
    .parse_valid          (parse_valid),
    .parse_result         (parse_result),
    .lookup_request_valid (lookup_request_valid),
    .lookup_request       (lookup_request),
    .busy                 (busy_parser)
  );

  // ---------------------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------------------

  typedef struct {
    int exception;
    bit is_ip;
    bit outer_v6;
    int vlan_count;
    bit gue;
    int gue_version;
    int gue_port_index;
    bit inner_v6;
    int inner_l4;
    int outer_l4_mode;
    int inner_l4_mode;
    bit outer_ipv4_bad;
    bit inner_ipv4_bad;
    int outer_prefix;
    int outer_pseudo;
    int inner_prefix;
    int inner_pseudo;
    int padding;
    bit length_check;
    int expected_length;
    int vni;
    bit needed;
    int port;
    int lookup_vni;
    bit outer_l4;
    bit padding_known;
  } expect_t;

  function automatic int fold(input longint value);
    longint folded;
    folded = value;
    while (folded > 65535) begin
      folded = (folded & 65535) + (folded >> 16);
    end
    return int'(folded);
  endfunction

  function automatic int normal(input int value);
    return value == 65535 ? 0 : value;
  endfunction

  // Ones' complement sum of the frame bytes in [first, last), words aligned to the frame
  function automatic int range_sum(input bytes_t frame, input int first, input int last);
    longint total;
    total = 0;
    for (int i = first; i < last && i < frame.size(); i++) begin
      total += (i % 2 == 0) ? longint'(frame[i]) << 8 : longint'(frame[i]);
    end
    return fold(total);
  endfunction

  function automatic bit is_extension(input int next);
    return next == 0 || next == 43 || next == 50 || next == 51 || next == 60 || next == 135 ||
           next == 139 || next == 140 || next == 253 || next == 254;
  endfunction

  function automatic expect_t model(input bytes_t frame, input gue_config_t config_now);
    expect_t e;
    int n;
    int length;
    int l3;
    int ether_type;
    bit v6;
    int ihl;
    int total;
    int payload;
    int protocol;
    int address;
    int l4;
    int dport;
    int g;
    int hlen;
    int flags;
    int need;
    int inner;
    bit inner_v6;
    int inner_total;
    int inner_payload;
    int inner_protocol;
    int inner_address;
    int inner_l4;
    bit zero_allowed;
    e = '{default: 0};
    length = frame.size();
    n = length < H ? length : H;

    // L2
    if (n < 14) begin
      e.exception = 2;
      return e;
    end
    ether_type = {frame[12], frame[13]};
    if (ether_type == 'h8100 || ether_type == 'h88A8) begin
      if (n < 18) begin
        e.exception = 2;
        return e;
      end
      e.vlan_count = 1;
      ether_type = {frame[16], frame[17]};
      if (ether_type == 'h8100 || ether_type == 'h88A8) begin
        if (n < 22) begin
          e.exception = 2;
          return e;
        end
        e.vlan_count = 2;
        ether_type = {frame[20], frame[21]};
      end
    end
    l3 = 14 + 4 * e.vlan_count;
    if (ether_type != 'h0800 && ether_type != 'h86DD) begin
      return e;
    end
    e.is_ip = 1;
    v6 = ether_type == 'h86DD;
    e.outer_v6 = v6;

    // Outer IP
    if (!v6) begin
      ihl = frame[l3] & 15;
      if (l3 + 20 > n || l3 + 4 * ihl > n) begin
        e.exception = 2;
        return e;
      end
      if (frame[l3] >> 4 != 4 || ihl < 5) begin
        e.exception = 7;
        return e;
      end
      e.length_check = 1;
      total = {frame[l3+2], frame[l3+3]};
      e.expected_length = l3 + total;
      if ((frame[l3+6] & 'h20) != 0 || ({frame[l3+6], frame[l3+7]} & 'h1FFF) != 0) begin
        e.exception = 3;
        return e;
      end
      if (total < 4 * ihl) begin
        e.exception = 5;
        return e;
      end
      e.outer_ipv4_bad = normal(range_sum(frame, l3, l3 + 4 * ihl)) != 0;
      payload = total - 4 * ihl;
      protocol = frame[l3+9];
      address = range_sum(frame, l3 + 12, l3 + 20);
      l4 = l3 + 4 * ihl;
    end else begin
      if (l3 + 40 > n) begin
        e.exception = 2;
        return e;
      end
      if (frame[l3] >> 4 != 6) begin
        e.exception = 7;
        return e;
      end
      e.length_check = 1;
      payload = {frame[l3+4], frame[l3+5]};
      e.expected_length = l3 + 40 + payload;
      protocol = frame[l3+6];
      if (protocol == 44) begin
        e.exception = 3;
        return e;
      end
      if (is_extension(protocol)) begin
        e.exception = 4;
        return e;
      end
      address = range_sum(frame, l3 + 8, l3 + 40);
      l4 = l3 + 40;
    end
    if (length <= H) begin
      e.padding_known = length <= 60;
      e.padding = e.expected_length < length ? range_sum(frame, e.expected_length, length) : 0;
    end
    if (protocol != 6 && protocol != 17) begin
      return e;
    end
    e.outer_l4 = 1;
    e.outer_prefix = range_sum(frame, 0, l4);
    e.outer_pseudo = fold(longint'(address) + protocol + payload);
    if (protocol == 6) begin
      e.outer_l4_mode = 1;
      return e;
    end

    // Outer UDP
    if (l4 + 8 > n) begin
      e.exception = 2;
      return e;
    end
    if ({frame[l4+4], frame[l4+5]} != payload) begin
      e.exception = 5;
      return e;
    end
    dport = {frame[l4+2], frame[l4+3]};
    e.gue_port_index = -1;
    zero_allowed = 0;
    for (int i = 0; i < GUE_PORTS; i++) begin
      if (config_now.enable[i] && config_now.port[i] == dport) begin
        if (e.gue_port_index < 0) begin
          e.gue_port_index = i;
        end
        if (config_now.zero_checksum[i]) begin
          zero_allowed = 1;
        end
      end
    end
    if ({frame[l4+6], frame[l4+7]} != 0) begin
      e.outer_l4_mode = 1;
    end else if (v6 && !zero_allowed) begin
      e.outer_l4_mode = 2;
    end
    if (e.gue_port_index < 0) begin
      e.gue_port_index = 0;
      return e;
    end
    e.gue = 1;

    // GUE
    g = l4 + 8;
    if (g + 1 > n) begin
      e.exception = 2;
      return e;
    end
    e.gue_version = frame[g] >> 6;
    if (e.gue_version >= 2) begin
      e.exception = 6;
      return e;
    end
    if (e.gue_version == 1) begin
      if (frame[g] >> 4 == 4) begin
        inner_v6 = 0;
      end else if (frame[g] >> 4 == 6) begin
        inner_v6 = 1;
      end else begin
        e.exception = 7;
        return e;
      end
      inner = g;
    end else begin
      if (g + 4 > n) begin
        e.exception = 2;
        return e;
      end
      if ((frame[g] & 'h20) != 0) begin
        e.exception = 6;
        return e;
      end
      hlen = frame[g] & 31;
      flags = {frame[g+2], frame[g+3]};
      if ((flags & 'h1000) != 0) begin
        e.exception = 3;
        return e;
      end
      if ((flags & 'h0800) != 0) begin
        e.exception = 6;
        return e;
      end
      need = 4 * ((flags >> 15) & 1) + 4 * ((flags >> 10) & 1);
      case ((flags >> 13) & 3)
        1: need += 8;
        2: need += 16;
        3: need += 32;
        default: need += 0;
      endcase
      if (need > 4 * hlen) begin
        e.exception = 6;
        return e;
      end
      if ((flags & 'h8000) != 0) begin
        if (g + 8 > n) begin
          e.exception = 2;
          return e;
        end
        e.vni = {frame[g+4], frame[g+5], frame[g+6], frame[g+7]};
      end
      if (frame[g+1] == 4) begin
        inner_v6 = 0;
      end else if (frame[g+1] == 41) begin
        inner_v6 = 1;
      end else begin
        e.exception = 7;
        return e;
      end
      inner = g + 4 + 4 * hlen;
    end
    e.needed = 1;
    e.port = dport;
    e.lookup_vni = e.vni;
    e.inner_v6 = inner_v6;

    // Inner IP
    if (!inner_v6) begin
      ihl = inner < n ? frame[inner] & 15 : 0;
      if (inner + 20 > n || inner + 4 * ihl > n) begin
        e.exception = 2;
        return e;
      end
      if (frame[inner] >> 4 != 4 || ihl < 5) begin
        e.exception = 7;
        return e;
      end
      if ((frame[inner+6] & 'h20) != 0 || ({frame[inner+6], frame[inner+7]} & 'h1FFF) != 0) begin
        e.exception = 3;
        return e;
      end
      inner_total = {frame[inner+2], frame[inner+3]};
      if (inner_total < 4 * ihl) begin
        e.exception = 5;
        return e;
      end
      e.inner_ipv4_bad = normal(range_sum(frame, inner, inner + 4 * ihl)) != 0;
      if (inner_total != e.expected_length - inner) begin
        e.exception = 5;
        return e;
      end
      inner_payload = inner_total - 4 * ihl;
      inner_protocol = frame[inner+9];
      inner_address = range_sum(frame, inner + 12, inner + 20);
      inner_l4 = inner + 4 * ihl;
    end else begin
      if (inner + 40 > n) begin
        e.exception = 2;
        return e;
      end
      if (frame[inner] >> 4 != 6) begin
        e.exception = 7;
        return e;
      end
      inner_protocol = frame[inner+6];
      if (inner_protocol == 44) begin
        e.exception = 3;
        return e;
      end
      if (is_extension(inner_protocol)) begin
        e.exception = 4;
        return e;
      end
      inner_payload = {frame[inner+4], frame[inner+5]};
      if (40 + inner_payload != e.expected_length - inner) begin
        e.exception = 5;
        return e;
      end
      inner_address = range_sum(frame, inner + 8, inner + 40);
      inner_l4 = inner + 40;
    end
    if (inner_protocol != 6 && inner_protocol != 17) begin
      return e;
    end
    e.inner_prefix = range_sum(frame, 0, inner_l4);
    e.inner_pseudo = fold(longint'(inner_address) + inner_protocol + inner_payload);
    if (inner_protocol == 6) begin
      e.inner_l4 = 1;
      e.inner_l4_mode = 1;
      return e;
    end
    e.inner_l4 = 2;
    if (inner_l4 + 8 > n) begin
      e.exception = 2;
      return e;
    end
    if ({frame[inner_l4+4], frame[inner_l4+5]} != inner_payload) begin
      e.exception = 5;
      return e;
    end
    if ({frame[inner_l4+6], frame[inner_l4+7]} != 0) begin
      e.inner_l4_mode = 1;
    end else if (inner_v6) begin
      e.inner_l4_mode = 2;
    end
    return e;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Frame builder
  // ---------------------------------------------------------------------------------------

  typedef struct {
    int tags;
    int l3;
    int ihl;
    int l4;
    int gue_port;
    int gue_version;
    bit flag_c;
    bit flag_v;
    int flag_sec;
    bit flag_f;
    bit flag_t;
    bit flag_r;
    int hlen_extra;
    int inner_l3;
    int inner_ihl;
    int inner_l4;
    int payload;
    bit checksum_zero;
    bit inner_checksum_zero;
    bit fragment;
    int tail;
    bit pad;
  } recipe_t;

  function automatic void push_16(ref bytes_t q, input int value);
    q.push_back(8'(value >> 8));
    q.push_back(8'(value));
  endfunction

  function automatic void push_random(ref bytes_t q, input int count);
    for (int i = 0; i < count; i++) begin
      q.push_back(8'($urandom));
    end
  endfunction

  function automatic void append(ref bytes_t q, input bytes_t tail);
    foreach (tail[i]) begin
      q.push_back(tail[i]);
    end
  endfunction

  // IP header in front of a payload; the IPv4 header checksum is made good
  function automatic bytes_t ip_header(input int version, input int ihl, input int protocol,
                                       input int payload_bytes, input bit fragment);
    bytes_t h;
    int sum;
    if (version == 6) begin
      push_16(h, 'h6000);
      push_random(h, 2);
      push_16(h, payload_bytes);
      h.push_back(8'(protocol));
      h.push_back(8'd64);
      push_random(h, 32);
    end else begin
      h.push_back(8'('h40 | ihl));
      h.push_back(8'd0);
      push_16(h, payload_bytes + 4 * ihl);
      push_random(h, 2);
      push_16(h, fragment ? 'h2000 : 'h4000);
      h.push_back(8'd64);
      h.push_back(8'(protocol));
      push_16(h, 0);
      push_random(h, 8 + 4 * (ihl - 5));
      sum = 0;
      for (int i = 0; i < h.size(); i += 2) begin
        sum = fold(longint'(sum) + {h[i], h[i+1]});
      end
      h[10] = 8'(~sum >> 8);
      h[11] = 8'(~sum);
    end
    return h;
  endfunction

  function automatic bytes_t build(input recipe_t r, input gue_config_t config_now);
    bytes_t frame;
    bytes_t packet;
    bytes_t inner;
    bytes_t gue;
    bytes_t header;
    int flags;
    int need;
    int inner_protocol;

    // Inner packet
    push_random(packet, r.payload);
    if (r.inner_l4 == 17) begin
      header = {};
      push_random(header, 4);
      push_16(header, packet.size() + 8);
      push_16(header, r.inner_checksum_zero ? 0 : 'h1234);
      append(header, packet);
      packet = header;
    end else if (r.inner_l4 == 6) begin
      header = {};
      push_random(header, 20);
      append(header, packet);
      packet = header;
    end
    if (r.inner_l3 == 4 || r.inner_l3 == 6) begin
      inner = ip_header(r.inner_l3, r.inner_ihl, r.inner_l4, packet.size(), 1'b0);
      append(inner, packet);
      inner_protocol = r.inner_l3 == 4 ? 4 : 41;
    end else begin
      inner = packet;
      inner_protocol = r.inner_l3;
    end

    // GUE
    if (r.gue_version == 1) begin
      gue = inner;
    end else if (r.gue_version == 0 || r.gue_version >= 2) begin
      flags = (r.flag_v << 15) | (r.flag_sec << 13) | (r.flag_f << 12) | (r.flag_t << 11) | (r.flag_r << 10);
      need = 4 * r.flag_v + 4 * r.flag_r + 4 * r.flag_t + 8 * r.flag_f + (r.flag_sec == 0 ? 0 : 4 << r.flag_sec);
      need = need / 4 + r.hlen_extra;
      if (need < 0) begin
        need = 0;
      end
      if (need > 31) begin
        need = 31;
      end
      gue.push_back(8'((r.gue_version << 6) | (r.flag_c << 5) | need));
      gue.push_back(8'(inner_protocol));
      push_16(gue, flags);
      push_random(gue, 4 * need);
      append(gue, inner);
    end else begin
      gue = inner;
    end

    // Outer L4
    packet = {};
    if (r.l4 == 17) begin
      push_random(packet, 2);
      push_16(packet, r.gue_port >= 0 ? int'(config_now.port[r.gue_port]) : int'($urandom_range(1, 65535)));
      push_16(packet, gue.size() + 8);
      push_16(packet, r.checksum_zero ? 0 : 'hBEEF);
      append(packet, gue);
    end else if (r.l4 == 6) begin
      push_random(packet, 20);
      push_random(packet, r.payload);
    end else begin
      push_random(packet, r.payload);
    end

    // Outer IP and L2
    push_random(frame, 12);
    for (int i = 0; i < r.tags; i++) begin
      push_16(frame, i % 2 == 0 ? 'h8100 : 'h88A8);
      push_random(frame, 2);
    end
    if (r.l3 == 4 || r.l3 == 6) begin
      push_16(frame, r.l3 == 4 ? 'h0800 : 'h86DD);
      append(frame, ip_header(r.l3, r.ihl, r.l4, packet.size(), r.fragment));
    end else begin
      push_16(frame, r.l3);
    end
    append(frame, packet);

    // Trailing bytes, a cut, or padding to the minimum frame
    if (r.tail > 0) begin
      push_random(frame, r.tail);
    end
    for (int i = 0; i < -r.tail && frame.size() > 1; i++) begin
      void'(frame.pop_back());
    end
    while (r.pad && frame.size() < 60) begin
      frame.push_back(8'd0);
    end
    return frame;
  endfunction

  function automatic recipe_t basic();
    recipe_t r;
    r = '{default: 0};
    r.l3 = 4;
    r.ihl = 5;
    r.l4 = 17;
    r.gue_port = -1;
    r.gue_version = -1;
    r.inner_l3 = 4;
    r.inner_ihl = 5;
    r.inner_l4 = 17;
    r.payload = 10;
    r.pad = 1;
    return r;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic int extension();
    int values[11];
    values = '{0, 43, 44, 50, 51, 60, 135, 139, 140, 253, 254};
    return values[$urandom_range(0, 10)];
  endfunction

  function automatic recipe_t random_recipe();
    recipe_t r;
    int draw;
    r = basic();
    draw = int'($urandom_range(0, 99));
    r.tags = draw < 60 ? 0 : draw < 80 ? 1 : draw < 97 ? 2 : 3;
    draw = int'($urandom_range(0, 99));
    r.l3 = draw < 55 ? 4 : draw < 90 ? 6 : 'h0806;
    r.ihl = chance(80) ? 5 : int'($urandom_range(5, 15));
    draw = int'($urandom_range(0, 99));
    r.l4 = draw < 78 ? 17 : draw < 90 ? 6 : draw < 94 ? 1 : extension();
    r.gue_port = chance(85) ? int'($urandom_range(0, 3)) : -1;
    draw = int'($urandom_range(0, 99));
    r.gue_version = draw < 70 ? 0 : draw < 90 ? 1 : draw < 95 ? 2 : 3;
    r.flag_c = chance(3);
    r.flag_v = chance(60);
    r.flag_sec = chance(80) ? 0 : int'($urandom_range(1, 3));
    r.flag_f = chance(3);
    r.flag_t = chance(3);
    r.flag_r = chance(10);
    draw = int'($urandom_range(0, 99));
    r.hlen_extra = draw < 4 ? -1 : draw < 64 ? 0 : draw < 95 ? int'($urandom_range(1, 6)) : int'($urandom_range(0, 31));
    draw = int'($urandom_range(0, 99));
    r.inner_l3 = draw < 50 ? 4 : draw < 95 ? 6 : 47;
    r.inner_ihl = chance(85) ? 5 : int'($urandom_range(5, 15));
    draw = int'($urandom_range(0, 99));
    r.inner_l4 = draw < 60 ? 17 : draw < 88 ? 6 : draw < 92 ? 58 : extension();
    r.payload = chance(40) ? int'($urandom_range(0, 20)) : int'($urandom_range(0, 120));
    r.checksum_zero = chance(10);
    r.inner_checksum_zero = chance(10);
    r.fragment = chance(3);
    draw = int'($urandom_range(0, 99));
    r.tail = draw < 80 ? 0 : draw < 90 ? int'($urandom_range(1, 20)) : -int'($urandom_range(1, 40));
    r.pad = chance(95);
    if (chance(10)) begin
      r.gue_port = -1;
      r.payload = int'($urandom_range(0, 8));
      r.inner_l3 = 0;
      r.inner_l4 = 0;
    end
    return r;
  endfunction

  // Flip bits in one or two header bytes
  function automatic void fault(ref bytes_t frame);
    int count;
    int position;
    count = int'($urandom_range(1, 2));
    for (int i = 0; i < count; i++) begin
      position = int'($urandom_range(12, frame.size() < 140 ? frame.size() - 1 : 139));
      if (position < frame.size()) begin
        frame[position] ^= 8'(1 << $urandom_range(0, 7));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // Stimulus and checks
  // ---------------------------------------------------------------------------------------

  bytes_t  window_queue[$];
  longint  window_cycles[$];
  longint  lookup_cycles[$];
  longint  cycle = 0;
  longint  lookup_latency = 0;
  longint  parse_latency = 0;
  expect_t lookup_queue[$];
  expect_t parse_queue[$];
  int      errors = 0;
  int      frames = 0;
  int      checked = 0;
  int      class_count[8];
  int      gue_count[2];
  int      inner_count[3];
  int      padding_checks = 0;

  task automatic send(input bytes_t frame, input int gap_percent);
    expect_t e;
    int beats;
    e = model(frame, gue_config);
    window_queue.push_back(frame);
    lookup_queue.push_back(e);
    parse_queue.push_back(e);
    frames++;
    beats = (frame.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    for (int b = 0; b < beats; b++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        @(negedge clk);
        beat_valid <= 1'b0;
        beat.first <= 1'($urandom);
        beat.last <= 1'($urandom);
        beat.keep <= {$urandom, $urandom};
      end
      @(negedge clk);
      beat_valid <= 1'b1;
      beat.first <= b == 0;
      beat.last <= b == beats - 1;
      beat.err <= 1'b0;
      for (int k = 0; k < BEAT_BYTES; k++) begin
        if (64 * b + k < frame.size()) begin
          beat.data[8*k+:8] <= frame[64*b+k];
          beat.keep[k] <= 1'b1;
        end else begin
          beat.data[8*k+:8] <= 8'($urandom);
          beat.keep[k] <= 1'b0;
        end
      end
    end
    @(negedge clk);
    beat_valid <= 1'b0;
  endtask

  function automatic bit sum_differs(input int expected, input logic [15:0] actual);
    return normal(fold(expected)) != normal(int'(actual));
  endfunction

  task automatic report(input string what, input int expected, input int actual);
    errors++;
    if (errors <= 20) begin
      $display("frame %0d: %s expected %0h got %0h", checked, what, expected, actual);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Window
  always @(posedge clk) begin
    if (!reset && window_valid) begin
      bytes_t frame;
      int n;
      window_cycles.push_back(cycle);
      lookup_cycles.push_back(cycle);
      frame = window_queue.pop_front();
      n = frame.size() < H ? frame.size() : H;
      if (int'(window.bytes) != n) begin
        report("window bytes", n, int'(window.bytes));
      end
      if (window.frame_end != (frame.size() <= H)) begin
        report("frame end", frame.size() <= H, window.frame_end);
      end
      for (int k = 0; k < H; k++) begin
        if (window.data[8*k+:8] != (k < n ? frame[k] : 8'd0)) begin
          report($sformatf("window byte %0d", k), k < n ? frame[k] : 0, window.data[8*k+:8]);
          break;
        end
      end
    end
  end

  // Lookup key
  always @(posedge clk) begin
    if (!reset && lookup_request_valid) begin
      expect_t e;
      longint start;
      e = lookup_queue.pop_front();
      start = lookup_cycles.pop_front();
      lookup_latency = cycle - start > lookup_latency ? cycle - start : lookup_latency;
      if (cycle - start > 4) begin
        report("lookup latency", 4, int'(cycle - start));
      end
      if (lookup_request.needed != e.needed) begin
        report("lookup needed", e.needed, lookup_request.needed);
      end else if (e.needed && (lookup_request.port != 16'(e.port) || lookup_request.vni != 32'(e.lookup_vni))) begin
        report("lookup key", e.port, lookup_request.port);
      end
    end
  end

  // Parse result
  always @(posedge clk) begin
    if (!reset && parse_valid) begin
      expect_t e;
      parse_result_t r;
      longint start;
      e = parse_queue.pop_front();
      start = window_cycles.pop_front();
      parse_latency = cycle - start > parse_latency ? cycle - start : parse_latency;
      if (cycle - start > 7) begin
        report("parse latency", 7, int'(cycle - start));
      end
      r = parse_result;
      class_count[e.exception]++;
      if (int'(r.exception) != e.exception) begin
        report("exception", e.exception, r.exception);
      end else if (e.exception == 0) begin
        if (r.is_ip != e.is_ip) report("is_ip", e.is_ip, r.is_ip);
        if (r.outer_v6 != e.outer_v6) report("outer_v6", e.outer_v6, r.outer_v6);
        if (int'(r.vlan_count) != e.vlan_count) report("vlan_count", e.vlan_count, r.vlan_count);
        if (r.gue != e.gue) report("gue", e.gue, r.gue);
        if (int'(r.gue_version) != e.gue_version) report("gue_version", e.gue_version, r.gue_version);
        if (int'(r.gue_port_index) != e.gue_port_index) report("gue_port_index", e.gue_port_index, r.gue_port_index);
        if (r.inner_v6 != e.inner_v6) report("inner_v6", e.inner_v6, r.inner_v6);
        if (int'(r.inner_l4) != e.inner_l4) report("inner_l4", e.inner_l4, r.inner_l4);
        if (int'(r.outer_l4_mode) != e.outer_l4_mode) report("outer_l4_mode", e.outer_l4_mode, r.outer_l4_mode);
        if (int'(r.inner_l4_mode) != e.inner_l4_mode) report("inner_l4_mode", e.inner_l4_mode, r.inner_l4_mode);
        if (r.outer_ipv4_bad != e.outer_ipv4_bad) report("outer_ipv4_bad", e.outer_ipv4_bad, r.outer_ipv4_bad);
        if (r.inner_ipv4_bad != e.inner_ipv4_bad) report("inner_ipv4_bad", e.inner_ipv4_bad, r.inner_ipv4_bad);
        if (r.length_check != e.length_check) report("length_check", e.length_check, r.length_check);
        if (r.vni != 32'(e.vni)) report("vni", e.vni, r.vni);
        if (e.is_ip && int'(r.expected_length) != e.expected_length) report("expected_length", e.expected_length, r.expected_length);
        if (e.outer_l4 && sum_differs(e.outer_prefix, r.outer_prefix)) report("outer_prefix", e.outer_prefix, r.outer_prefix);
        if (e.outer_l4 && sum_differs(e.outer_pseudo, r.outer_pseudo)) report("outer_pseudo", e.outer_pseudo, r.outer_pseudo);
        if (e.inner_l4 != 0 && sum_differs(e.inner_prefix, r.inner_prefix)) report("inner_prefix", e.inner_prefix, r.inner_prefix);
        if (e.inner_l4 != 0 && sum_differs(e.inner_pseudo, r.inner_pseudo)) report("inner_pseudo", e.inner_pseudo, r.inner_pseudo);
        if (e.padding_known && sum_differs(e.padding, r.padding)) report("padding", e.padding, r.padding);
        if (e.gue) gue_count[e.gue_version]++;
        inner_count[e.inner_l4]++;
        if (e.padding_known && e.padding != 0) padding_checks++;
      end
      checked++;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------------------

  // A directed frame must also take the class that it was built for
  task automatic directed(input string name, input recipe_t r, input int expected_class);
    bytes_t frame;
    expect_t e;
    frame = build(r, gue_config);
    e = model(frame, gue_config);
    $display("directed: %s, %0d bytes, class %0d, GUE %0d, inner L4 %0d", name, frame.size(), e.exception, e.gue,
             e.inner_l4);
    if (e.exception != expected_class) begin
      report({"class of directed frame ", name}, expected_class, e.exception);
    end
    send(frame, 0);
  endtask

  initial begin
    recipe_t r;
    bytes_t frame;
    int count;
    if (!$value$plusargs("frames=%d", count)) begin
      count = 20000;
    end
    gue_config.port[0] = 16'd6080;
    gue_config.port[1] = 16'd6081;
    gue_config.port[2] = 16'd6081;
    gue_config.port[3] = 16'd7000;
    gue_config.enable = 4'b0111;
    gue_config.zero_checksum = 4'b0100;
    repeat (5) @(negedge clk);
    reset <= 1'b0;
    repeat (3) @(negedge clk);

    // Directed frames
    r = basic();
    r.payload = 4;
    directed("plain IPv4/UDP", r, 0);
    r.ihl = 15;
    directed("IPv4 with options", r, 0);
    r = basic();
    r.l3 = 6;
    r.payload = 30;
    directed("IPv6/UDP", r, 0);
    r = basic();
    r.tags = 2;
    directed("2 VLAN tags", r, 0);
    r = basic();
    r.gue_port = 0;
    r.gue_version = 0;
    r.flag_v = 1;
    directed("GUE v0 with VNI", r, 0);
    r.gue_port = 1;
    r.gue_version = 1;
    directed("GUE v1", r, 0);
    r = basic();
    r.gue_port = 0;
    r.gue_version = 0;
    r.flag_v = 1;
    r.flag_sec = 2;
    r.flag_r = 1;
    r.inner_l3 = 6;
    r.inner_l4 = 6;
    r.payload = 100;
    // The inner IPv6 header ends at byte 110, past a 96-byte window
    directed("GUE v0 with options, inner IPv6/TCP", r, H >= 110 ? 0 : 2);
    r = basic();
    r.fragment = 1;
    directed("IPv4 fragment", r, 3);
    r = basic();
    r.gue_port = 0;
    r.gue_version = 0;
    r.hlen_extra = 31;
    r.payload = 200;
    directed("window overflow", r, 2);
    r = basic();
    r.l3 = 6;
    r.gue_port = 2;
    r.gue_version = 0;
    r.checksum_zero = 1;
    directed("zero UDP checksum over IPv6, allowed", r, 0);
    r.gue_port = 0;
    directed("zero UDP checksum over IPv6, refused", r, 0);
    frame = {};
    push_random(frame, 13);
    send(frame, 0);

    // Random frames
    for (int i = 0; i < count; i++) begin
      r = random_recipe();
      frame = build(r, gue_config);
      if (chance(25)) begin
        fault(frame);
      end
      if ($urandom_range(0, 999) < 3) begin
        frame = {};
        push_random(frame, int'($urandom_range(1, 30)));
      end
      send(frame, chance(50) ? 0 : 20);
      if (i == count / 2) begin
        repeat (20) @(negedge clk);
        gue_config.port[3] = 16'd6080;
        gue_config.enable = 4'b1110;
        gue_config.zero_checksum = 4'b1001;
      end
    end
    repeat (20) @(negedge clk);

    $display("frames %0d, checked %0d, errors %0d", frames, checked, errors);
    $display("latency after window_valid: lookup key %0d, parse result %0d cycles", lookup_latency, parse_latency);
    $display("classes 0..7: %0d %0d %0d %0d %0d %0d %0d %0d", class_count[0], class_count[1], class_count[2],
             class_count[3], class_count[4], class_count[5], class_count[6], class_count[7]);
    $display("clean GUE v0 %0d, v1 %0d; inner L4 none %0d, TCP %0d, UDP %0d; nonzero padding %0d",
             gue_count[0], gue_count[1], inner_count[0], inner_count[1], inner_count[2], padding_checks);
    if (errors != 0 || checked != frames) begin
      $fatal(1, "parser unit test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
