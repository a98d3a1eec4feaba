// Outer layers of the parser: L2, outer IP, outer UDP or TCP, and GUE
//
// Stage 1 decodes the VLAN tags, selects the outer IP header from its three possible offsets,
// and forms the outer L4 slot of each offset at once, so that the UDP, GUE and VNI bytes are
// selected in the same stage. Stage 2 checks the IP header, UDP and GUE, matches the GUE ports
// and registers the lookup key and the outer part of the parse result. It also turns the GUE
// header length into the one-hot and thermometer shift codes that place the inner header.
module rxp_parser_outer
  import rxp_pkg::*;
(
  input  logic                       clk_data,
  input  window_t                    window,
  input  gue_config_t                gue_config,

  // Stage 1, unregistered, for the sums
  output logic [2:0]                 l3_select,
  output logic                       ipv6_type,

  // Stage 1
  output logic [HDR_BYTES-3:34][7:0] s1_data,
  output logic [OFFSET_BITS-1:0]     s1_bytes,
  output logic                       s1_frame_end,
  output logic [2:0]                 s1_l3_select,
  output logic                       s1_ipv6,
  output logic [15:0]                s1_total_length,
  output logic [15:0]                s1_payload_length,
  output logic [20:8]                s1_l4_onehot,
  output logic [19:8]                s1_l4_below,

  // Stage 2, unregistered, for the inner layers and the sums
  output logic [7:0]                 l4_protocol,
  output logic [15:0]                ip_payload,
  output logic [32:0]                shift_onehot,
  output logic [32:1]                shift_ge,
  output logic [5:0]                 shift,
  output logic [6:0]                 l4_offset,
  output logic                       inner_v6,

  // Stage 2
  output lookup_request_t            s2_lookup_request,
  output logic [2:0]                 s2_exception,
  output logic                       s2_go_inner,
  output logic                       s2_is_ip,
  output logic                       s2_outer_v6,
  output logic [1:0]                 s2_vlan_count,
  output logic                       s2_gue,
  output logic                       s2_gue_version,
  output logic [1:0]                 s2_gue_port_index,
  output logic [1:0]                 s2_outer_l4_mode,
  output logic                       s2_length_check,
  output logic [16:0]                s2_datagram_end,
  output logic [7:0]                 s2_l4_protocol,
  output logic [15:0]                s2_ip_payload
);

  // Offsets in slots of 4 bytes: slot s starts at byte 4s + 2
  localparam int L4_FIRST = 8;
  localparam int L4_LAST = 20;

  // Stage 1: L2, outer IP fields, outer L4 bytes
  function automatic logic is_tag(input logic [15:0] value);
    return value == 16'h8100 || value == 16'h88A8;
  endfunction

  logic [HDR_BYTES-1:0][7:0] frame;
  logic [15:0]               type_12;
  logic [15:0]               type_16;
  logic [15:0]               type_20;
  logic [15:0]               ether_type;
  logic                      tag_0;
  logic                      tag_1;
  logic                      l2_short;

  assign frame = window.data;
  assign type_12 = {frame[12], frame[13]};
  assign type_16 = {frame[16], frame[17]};
  assign type_20 = {frame[20], frame[21]};
  assign tag_0 = is_tag(type_12);
  assign tag_1 = tag_0 && is_tag(type_16);
  assign l3_select = {tag_1, tag_0 && !tag_1, !tag_0};
  assign ether_type = tag_1 ? type_20 : (tag_0 ? type_16 : type_12);
  assign ipv6_type = ether_type == 16'h86DD;
  assign l2_short = window.bytes < 8'd14 || (tag_0 && window.bytes < 8'd18) || (tag_1 && window.bytes < 8'd22);

  // Every layer starts at 2 mod 4, so neither a field that passes its window check nor a sum
  // reaches the last two window bytes
  logic [15:0] unused_tail;

  assign unused_tail = {frame[HDR_BYTES-2], frame[HDR_BYTES-1]};

  // Header fields at the three possible offsets
  logic [7:0]  version_ihl;
  logic [15:0] total_length;
  logic [15:0] payload_length;
  logic [7:0]  flags_next;
  logic [7:0]  fragment_low;
  logic [7:0]  protocol;

  always_comb begin
    version_ihl = '0;
    total_length = '0;
    payload_length = '0;
    flags_next = '0;
    fragment_low = '0;
    protocol = '0;
    for (int c = 0; c < 3; c++) begin
      version_ihl |= {8{l3_select[c]}} & frame[14+4*c];
      total_length |= {16{l3_select[c]}} & {frame[16+4*c], frame[17+4*c]};
      payload_length |= {16{l3_select[c]}} & {frame[18+4*c], frame[19+4*c]};
      flags_next |= {8{l3_select[c]}} & frame[20+4*c];
      fragment_low |= {8{l3_select[c]}} & frame[21+4*c];
      protocol |= {8{l3_select[c]}} & frame[23+4*c];
    end
  end

  // Outer L4 slot, as a one-hot code and as a mask of the slots below it. Each candidate
  // offset decodes its own IHL, so the code waits only for the tag decode.
  logic [L4_LAST:L4_FIRST]   l4_onehot;
  logic [L4_LAST-1:L4_FIRST] l4_below;

  always_comb begin
    logic [4:0] end_slot;
    l4_onehot = '0;
    l4_below = '0;
    for (int c = 0; c < 3; c++) begin
      end_slot = ipv6_type ? 5'(13 + c) : 5'(3 + c) + {1'b0, frame[14+4*c][3:0]};
      for (int slot = L4_FIRST; slot <= L4_LAST; slot++) begin
        l4_onehot[slot] |= l3_select[c] && end_slot == 5'(slot);
      end
      for (int slot = L4_FIRST; slot < L4_LAST; slot++) begin
        l4_below[slot] |= l3_select[c] && 5'(slot) < end_slot;
      end
    end
  end

  // UDP header, GUE header and VNI: 16 bytes at the outer L4 offset. The top slots can reach
  // past a short window, where the bytes read as zero.
  logic [HDR_BYTES+15:0][7:0] padded;
  logic [15:2][7:0]           l4_bytes;

  assign padded = {128'd0, frame};

  always_comb begin
    l4_bytes = '0;
    for (int slot = L4_FIRST; slot <= L4_LAST; slot++) begin
      for (int k = 2; k < 16; k++) begin
        l4_bytes[k] |= {8{l4_onehot[slot]}} & padded[4*slot+2+k];
      end
    end
  end

  // GUE flag bits 9 to 0 carry no field that is checked
  logic [9:0] unused_flags;

  assign unused_flags = {l4_bytes[10][1:0], l4_bytes[11]};

  logic                   s1_l2_short;
  logic                   s1_ipv4;
  logic [1:0]             s1_vlan_count;
  logic [7:0]             s1_version_ihl;
  logic [7:0]             s1_flags_next;
  logic [7:0]             s1_fragment_low;
  logic [7:0]             s1_protocol;
  logic [15:0]            s1_destination_port;
  logic [15:0]            s1_udp_length;
  logic                   s1_udp_checksum_zero;
  logic [7:0]             s1_gue_first;
  logic [7:0]             s1_gue_protocol;
  logic [5:0]             s1_gue_flags;
  logic [31:0]            s1_vni;

  always_ff @(posedge clk_data) begin
    s1_data <= frame[HDR_BYTES-3:34];
    s1_bytes <= window.bytes;
    s1_frame_end <= window.frame_end;
    s1_l2_short <= l2_short;
    s1_ipv4 <= ether_type == 16'h0800;
    s1_ipv6 <= ipv6_type;
    s1_vlan_count <= {tag_1, tag_0 && !tag_1};
    s1_l3_select <= l3_select;
    s1_version_ihl <= version_ihl;
    s1_total_length <= total_length;
    s1_payload_length <= payload_length;
    s1_flags_next <= flags_next;
    s1_fragment_low <= fragment_low;
    s1_protocol <= protocol;
    s1_l4_onehot <= l4_onehot;
    s1_l4_below <= l4_below;
    s1_destination_port <= {l4_bytes[2], l4_bytes[3]};
    s1_udp_length <= {l4_bytes[4], l4_bytes[5]};
    s1_udp_checksum_zero <= {l4_bytes[6], l4_bytes[7]} == 16'd0;
    s1_gue_first <= l4_bytes[8];
    s1_gue_protocol <= l4_bytes[9];
    s1_gue_flags <= l4_bytes[10][7:2];
    s1_vni <= {l4_bytes[12], l4_bytes[13], l4_bytes[14], l4_bytes[15]};
  end

  // Stage 2: checks and lookup key
  logic [8:0]  l3_offset;
  logic [2:0]  ip_exception;
  logic [5:0]  header_bytes;
  logic [16:0] ip_length;
  logic        udp;
  logic        tcp;

  assign l3_offset = 9'd14 + {5'd0, s1_vlan_count, 2'b00};

  rxp_parser_ip_header u_ip_header (
    .ipv6           (s1_ipv6),
    .version_ihl    (s1_version_ihl),
    .total_length   (s1_total_length),
    .payload_length (s1_payload_length),
    .flags_next     (s1_flags_next),
    .fragment_low   (s1_fragment_low),
    .protocol       (s1_protocol),
    .offset         (l3_offset),
    .window_bytes   (s1_bytes),
    .exception      (ip_exception),
    .header_bytes   (header_bytes),
    .ip_payload     (ip_payload),
    .ip_length      (ip_length),
    .l4_protocol    (l4_protocol),
    .udp            (udp),
    .tcp            (tcp)
  );

  assign l4_offset = l3_offset[6:0] + {1'b0, header_bytes};

  // UDP
  logic [8:0]           window_end;
  logic [8:0]           gue_offset;
  logic [2:0]           udp_exception;
  logic [GUE_PORTS-1:0] port_match;
  logic                 gue;
  logic [1:0]           port_index;
  logic                 zero_allowed;
  logic [1:0]           l4_mode;

  assign window_end = 9'(s1_bytes);
  assign gue_offset = 9'(l4_offset) + 9'd8;

  always_comb begin
    if (window_end < gue_offset) begin
      udp_exception = EXC_WINDOW;
    end else if (s1_udp_length != ip_payload) begin
      udp_exception = EXC_LENGTH;
    end else begin
      udp_exception = EXC_NONE;
    end
  end

  always_comb begin
    for (int port = 0; port < GUE_PORTS; port++) begin
      port_match[port] = gue_config.enable[port] && gue_config.port[port] == s1_destination_port;
    end
    port_index = 2'd3;
    for (int port = GUE_PORTS - 1; port >= 0; port--) begin
      if (port_match[port]) begin
        port_index = 2'(port);
      end
    end
  end

  assign gue = |port_match;
  assign zero_allowed = |(port_match & gue_config.zero_checksum);

  always_comb begin
    if (tcp || !s1_udp_checksum_zero) begin
      l4_mode = L4_MODE_VERIFY;
    end else if (s1_ipv6 && !zero_allowed) begin
      l4_mode = L4_MODE_FAIL;
    end else begin
      l4_mode = L4_MODE_NONE;
    end
  end

  // GUE header: version, control bit, then the flags in field order
  logic [7:0] gue_first;
  logic [4:0] hlen;
  logic       gue_v0;
  logic       flag_v;
  logic [1:0] flag_sec;
  logic       flag_f;
  logic       flag_t;
  logic       flag_r;
  logic [3:0] option_words;
  logic [2:0] gue_exception;

  assign gue_first = s1_gue_first;
  assign hlen = gue_first[4:0];
  assign gue_v0 = gue_first[7:6] == 2'd0;
  assign {flag_v, flag_sec, flag_f, flag_t, flag_r} = s1_gue_flags;
  assign option_words = {3'd0, flag_v} + {3'd0, flag_r} + (flag_sec == 2'd0 ? 4'd0 : 4'd1 << flag_sec);

  always_comb begin
    if (window_end < gue_offset + 9'd1) begin
      gue_exception = EXC_WINDOW;
    end else if (gue_first[7]) begin
      gue_exception = EXC_GUE;
    end else if (!gue_v0) begin
      gue_exception = gue_first[5:4] == 2'b00 || gue_first[5:4] == 2'b10 ? EXC_NONE : EXC_L3;
    end else if (window_end < gue_offset + 9'd4) begin
      gue_exception = EXC_WINDOW;
    end else if (gue_first[5]) begin
      gue_exception = EXC_GUE;
    end else if (flag_f) begin
      gue_exception = EXC_FRAGMENT;
    end else if (flag_t || 5'(option_words) > hlen) begin
      gue_exception = EXC_GUE;
    end else if (flag_v && window_end < gue_offset + 9'd8) begin
      gue_exception = EXC_WINDOW;
    end else if (s1_gue_protocol != 8'd4 && s1_gue_protocol != 8'd41) begin
      gue_exception = EXC_L3;
    end else begin
      gue_exception = EXC_NONE;
    end
  end

  // Inner header placement: no shift for version 1, 1 + Hlen slots for version 0
  always_comb begin
    shift_onehot[0] = gue_first[7:6] == 2'd1;
    for (int slots = 1; slots <= 32; slots++) begin
      shift_onehot[slots] = gue_v0 && hlen == 5'(slots - 1);
      shift_ge[slots] = gue_v0 && hlen >= 5'(slots - 1);
    end
  end

  assign shift = gue_v0 ? 6'(hlen) + 6'd1 : 6'd0;
  assign inner_v6 = gue_v0 ? s1_gue_protocol == 8'd41 : gue_first[7:4] == 4'd6;

  // First class in layer order
  logic       ip_type;
  logic [2:0] exception;
  logic       is_ip;
  logic       gue_frame;
  logic       go_inner;

  assign ip_type = s1_ipv4 || s1_ipv6;

  always_comb begin
    if (s1_l2_short) begin
      exception = EXC_WINDOW;
    end else if (!ip_type) begin
      exception = EXC_NONE;
    end else if (ip_exception != EXC_NONE) begin
      exception = ip_exception;
    end else if (!udp) begin
      exception = EXC_NONE;
    end else if (udp_exception != EXC_NONE) begin
      exception = udp_exception;
    end else if (!gue) begin
      exception = EXC_NONE;
    end else begin
      exception = gue_exception;
    end
  end

  assign is_ip = ip_type && !s1_l2_short;
  assign gue_frame = is_ip && udp && gue;
  assign go_inner = gue_frame && exception == EXC_NONE;

  always_ff @(posedge clk_data) begin
    s2_lookup_request.needed <= go_inner;
    s2_lookup_request.port <= s1_destination_port;
    s2_lookup_request.vni <= gue_v0 && flag_v ? s1_vni : 32'd0;
    s2_exception <= exception;
    s2_go_inner <= go_inner;
    s2_is_ip <= is_ip;
    s2_outer_v6 <= is_ip && s1_ipv6;
    s2_vlan_count <= s1_vlan_count;
    s2_gue <= gue_frame;
    s2_gue_version <= gue_frame && gue_first[6];
    s2_gue_port_index <= gue_frame ? port_index : 2'd0;
    s2_outer_l4_mode <= is_ip && (udp || tcp) ? l4_mode : L4_MODE_NONE;
    s2_length_check <= is_ip && ip_exception != EXC_WINDOW && ip_exception != EXC_L3;
    s2_datagram_end <= 17'(l3_offset) + ip_length;
    s2_l4_protocol <= l4_protocol;
    s2_ip_payload <= ip_payload;
  end

endmodule
