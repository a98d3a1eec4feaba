// Inner layers of the parser: inner IP and inner UDP or TCP
//
// Stage 2 places the inner header by combining the one-hot outer L4 slot with the one-hot
// shift from the GUE header, and selects the inner header fields with that code. Stage 3 checks
// the inner IP header, places the inner L4 header the same way with the header length and
// selects the UDP length and checksum. Stage 4 checks inner UDP. The masks of the slots ahead of
// the inner IP header and ahead of the inner L4 header go to the sums.
module rxp_parser_inner
  import rxp_pkg::*;
#(
  localparam int A_LAST = (HDR_BYTES - 22) / 4,
  localparam int P_LAST = A_LAST - 1,
  localparam int L4_LAST = (HDR_BYTES - 10) / 4,
  localparam int I_LAST = (HDR_BYTES - 6) / 4
) (
  input  logic                       clk_data,

  // Stage 1 and 2, from the outer layers
  input  logic [HDR_BYTES-3:42][7:0] s1_data,
  input  logic [OFFSET_BITS-1:0]     s1_bytes,
  input  logic [20:8]                s1_l4_onehot,
  input  logic [32:0]                shift_onehot,
  input  logic [32:1]                shift_ge,
  input  logic [5:0]                 shift,
  input  logic [6:0]                 l4_offset,
  input  logic                       inner_v6,
  input  logic [16:0]                s2_datagram_end,

  // For the sums
  output logic [HDR_BYTES-3:42][7:0] s2_data,
  output logic [3:0][15:0]           s2_address,
  output logic [P_LAST:10]           s2_p_below,
  output logic                       s2_inner_v6,
  output logic [15:0]                s2_payload_length,
  output logic [7:0]                 s2_flags_next,
  output logic [I_LAST:15]           i_below,
  output logic                       s3_inner_v6,
  output logic [7:0]                 s3_l4_protocol,
  output logic [15:0]                s3_ip_payload,

  // Stage 4
  output logic [2:0]                 s4_exception,
  output logic                       s4_inner_v6,
  output logic [1:0]                 s4_inner_l4,
  output logic [1:0]                 s4_inner_l4_mode
);

  localparam int A_FIRST = 10;
  localparam int L4_FIRST = 15;

  // Slot differences index these vectors with a bias, so that every difference that the loops
  // below form falls inside them.
  localparam int BIAS = 64;

  // Stage 2: inner IP position and fields
  logic [BIAS+32+BIAS:0] shift_onehot_wide;
  logic [BIAS+32+BIAS:0] shift_ge_wide;
  logic [A_LAST:A_FIRST] a_onehot;
  logic [P_LAST:8]       a_below;
  logic [P_LAST:10]      p_below;

  assign shift_onehot_wide = {BIAS'(0), shift_onehot, BIAS'(0)};
  assign shift_ge_wide = {BIAS'(0), shift_ge, {(BIAS + 1){1'b1}}};

  // The inner header starts at slot s + 2 + shift for the outer L4 slot s
  always_comb begin
    a_onehot = '0;
    for (int slot = A_FIRST; slot <= A_LAST; slot++) begin
      for (int s = 8; s <= 20; s++) begin
        a_onehot[slot] |= s1_l4_onehot[s] && shift_onehot_wide[BIAS+slot-s-2];
      end
    end
    a_below = '0;
    for (int slot = 8; slot <= P_LAST; slot++) begin
      for (int s = 8; s <= 20; s++) begin
        a_below[slot] |= s1_l4_onehot[s] && shift_ge_wide[BIAS+slot-s-1];
      end
    end
  end

  // The prefix ahead of an inner IPv6 header runs 8 bytes further, to its source address
  always_comb begin
    for (int slot = 10; slot <= P_LAST; slot++) begin
      p_below[slot] = inner_v6 ? a_below[slot-2] : a_below[slot];
    end
  end

  logic [7:0]       version_ihl;
  logic [15:0]      total_length;
  logic [15:0]      payload_length;
  logic [7:0]       flags_next;
  logic [7:0]       fragment_low;
  logic [7:0]       protocol;
  logic [3:0][15:0] address;

  always_comb begin
    version_ihl = '0;
    total_length = '0;
    payload_length = '0;
    flags_next = '0;
    fragment_low = '0;
    protocol = '0;
    address = '0;
    for (int slot = A_FIRST; slot <= A_LAST; slot++) begin
      version_ihl |= {8{a_onehot[slot]}} & s1_data[4*slot+2];
      total_length |= {16{a_onehot[slot]}} & {s1_data[4*slot+4], s1_data[4*slot+5]};
      payload_length |= {16{a_onehot[slot]}} & {s1_data[4*slot+6], s1_data[4*slot+7]};
      flags_next |= {8{a_onehot[slot]}} & s1_data[4*slot+8];
      fragment_low |= {8{a_onehot[slot]}} & s1_data[4*slot+9];
      protocol |= {8{a_onehot[slot]}} & s1_data[4*slot+11];
      for (int word = 0; word < 4; word++) begin
        address[word] |= {16{a_onehot[slot]}} & {s1_data[4*slot+14+2*word], s1_data[4*slot+15+2*word]};
      end
    end
  end

  logic [OFFSET_BITS-1:0] s2_bytes;
  logic [A_LAST:A_FIRST]  s2_a_onehot;
  logic [8:0]             s2_offset;
  logic [7:0]             s2_version_ihl;
  logic [15:0]            s2_total_length;
  logic [7:0]             s2_fragment_low;
  logic [7:0]             s2_protocol;

  always_ff @(posedge clk_data) begin
    s2_data <= s1_data;
    s2_bytes <= s1_bytes;
    s2_a_onehot <= a_onehot;
    s2_p_below <= p_below;
    s2_offset <= 9'(l4_offset) + 9'd8 + {1'b0, shift, 2'b00};
    s2_inner_v6 <= inner_v6;
    s2_version_ihl <= version_ihl;
    s2_total_length <= total_length;
    s2_payload_length <= payload_length;
    s2_flags_next <= flags_next;
    s2_fragment_low <= fragment_low;
    s2_protocol <= protocol;
    s2_address <= address;
  end

  // Stage 3: inner IP checks, inner L4 fields
  logic [2:0]  ip_exception;
  logic [5:0]  header_bytes;
  logic [15:0] ip_payload;
  logic [16:0] ip_length;
  logic [7:0]  l4_protocol;
  logic        udp;
  logic        tcp;

  rxp_parser_ip_header u_ip_header (
    .ipv6           (s2_inner_v6),
    .version_ihl    (s2_version_ihl),
    .total_length   (s2_total_length),
    .payload_length (s2_payload_length),
    .flags_next     (s2_flags_next),
    .fragment_low   (s2_fragment_low),
    .protocol       (s2_protocol),
    .offset         (s2_offset),
    .window_bytes   (s2_bytes),
    .exception      (ip_exception),
    .header_bytes   (header_bytes),
    .ip_payload     (ip_payload),
    .ip_length      (ip_length),
    .l4_protocol    (l4_protocol),
    .udp            (udp),
    .tcp            (tcp)
  );

  logic [2:0] l3_exception;

  always_comb begin
    if (ip_exception != EXC_NONE) begin
      l3_exception = ip_exception;
    end else if (17'(s2_offset) + ip_length != s2_datagram_end) begin
      l3_exception = EXC_LENGTH;
    end else begin
      l3_exception = EXC_NONE;
    end
  end

  // Header length in slots, as a one-hot code and as a mask of the lengths below it
  logic [15:0]           length_onehot;
  logic [14:0]           length_above;
  logic [BIAS+15+BIAS:0] length_onehot_wide;
  logic [BIAS+14+BIAS:0] length_above_wide;

  always_comb begin
    logic [3:0] length_slots;
    length_slots = s2_inner_v6 ? 4'd10 : s2_version_ihl[3:0];
    for (int slots = 0; slots < 16; slots++) begin
      length_onehot[slots] = length_slots == 4'(slots);
    end
    for (int slots = 0; slots < 15; slots++) begin
      length_above[slots] = length_slots > 4'(slots);
    end
  end

  assign length_onehot_wide = {BIAS'(0), length_onehot, BIAS'(0)};
  assign length_above_wide = {BIAS'(0), length_above, {BIAS{1'b1}}};

  logic [L4_LAST:L4_FIRST] l4_onehot;

  always_comb begin
    l4_onehot = '0;
    for (int slot = L4_FIRST; slot <= L4_LAST; slot++) begin
      for (int start = A_FIRST; start <= A_LAST; start++) begin
        l4_onehot[slot] |= s2_a_onehot[start] && length_onehot_wide[BIAS+slot-start];
      end
    end
    i_below = '0;
    for (int slot = L4_FIRST; slot <= I_LAST; slot++) begin
      for (int start = A_FIRST; start <= A_LAST; start++) begin
        i_below[slot] |= s2_a_onehot[start] && length_above_wide[BIAS+slot-start];
      end
    end
  end

  logic [15:0] udp_length;
  logic [15:0] udp_checksum;

  always_comb begin
    udp_length = '0;
    udp_checksum = '0;
    for (int slot = L4_FIRST; slot <= L4_LAST; slot++) begin
      udp_length |= {16{l4_onehot[slot]}} & {s2_data[4*slot+6], s2_data[4*slot+7]};
      udp_checksum |= {16{l4_onehot[slot]}} & {s2_data[4*slot+8], s2_data[4*slot+9]};
    end
  end

  logic [OFFSET_BITS-1:0] s3_bytes;
  logic [2:0]             s3_l3_exception;
  logic                   s3_udp;
  logic                   s3_tcp;
  logic [9:0]             s3_l4_offset;
  logic [15:0]            s3_udp_length;
  logic                   s3_udp_checksum_zero;

  always_ff @(posedge clk_data) begin
    s3_bytes <= s2_bytes;
    s3_l3_exception <= l3_exception;
    s3_udp <= udp;
    s3_tcp <= tcp;
    s3_inner_v6 <= s2_inner_v6;
    s3_l4_protocol <= l4_protocol;
    s3_ip_payload <= ip_payload;
    s3_l4_offset <= 10'(s2_offset) + 10'(header_bytes);
    s3_udp_length <= udp_length;
    s3_udp_checksum_zero <= udp_checksum == 16'd0;
  end

  // Stage 4: inner UDP
  logic [2:0] exception;
  logic [1:0] l4_mode;

  always_comb begin
    if (s3_l3_exception != EXC_NONE) begin
      exception = s3_l3_exception;
    end else if (!s3_udp) begin
      exception = EXC_NONE;
    end else if (10'(s3_bytes) < s3_l4_offset + 10'd8) begin
      exception = EXC_WINDOW;
    end else if (s3_udp_length != s3_ip_payload) begin
      exception = EXC_LENGTH;
    end else begin
      exception = EXC_NONE;
    end
  end

  always_comb begin
    if (s3_tcp || (s3_udp && !s3_udp_checksum_zero)) begin
      l4_mode = L4_MODE_VERIFY;
    end else if (s3_udp && s3_inner_v6) begin
      l4_mode = L4_MODE_FAIL;
    end else begin
      l4_mode = L4_MODE_NONE;
    end
  end

  always_ff @(posedge clk_data) begin
    s4_exception <= exception;
    s4_inner_v6 <= s3_inner_v6;
    s4_inner_l4 <= s3_tcp ? INNER_L4_TCP : (s3_udp ? INNER_L4_UDP : INNER_L4_NONE);
    s4_inner_l4_mode <= l4_mode;
  end

endmodule
