// Prefix, pseudo-header, IPv4 header and padding sums of the parser
//
// Every sum is a ones' complement sum of window words under a mask of slots, so no word is ever
// shifted. The masks come from the layer offsets, and carry-save trees reduce the masked words
// over two or three stages before one end-around-carry adder. Ranges that start at the beginning
// of the frame are prefix sums, and the others are differences of two prefix sums, which the
// trees take as complemented carry-save pairs.
module rxp_parser_sums
  import rxp_pkg::*;
#(
  localparam int P_LAST = (HDR_BYTES - 22) / 4 - 1,
  localparam int P_END = 4 * P_LAST + 5,
  localparam int I_LAST = (HDR_BYTES - 6) / 4
) (
  input  logic                       clk_data,

  // Stage 1, unregistered
  input  logic [41:0][7:0]           head,
  input  logic [2:0]                 l3_select,
  input  logic                       ipv6_type,

  // Stage 1
  input  logic [81:34][7:0]          s1_data,
  input  logic                       s1_frame_end,
  input  logic [2:0]                 s1_l3_select,
  input  logic                       s1_ipv6,
  input  logic [15:0]                s1_total_length,
  input  logic [15:0]                s1_payload_length,
  input  logic [19:8]                s1_l4_below,

  // Stage 2, and the outer L4 protocol and IP payload length unregistered
  input  logic [7:0]                 l4_protocol,
  input  logic [15:0]                ip_payload,
  input  logic                       s2_ipv6,
  input  logic [7:0]                 s2_l4_protocol,
  input  logic [15:0]                s2_ip_payload,
  input  logic [P_END:42][7:0]       s2_data,
  input  logic [HDR_BYTES-3:62][7:0] s2_tail,
  input  logic [3:0][15:0]           s2_address,
  input  logic [P_LAST:10]           s2_p_below,
  input  logic                       s2_inner_v6,
  input  logic [15:0]                s2_inner_payload_length,
  input  logic [7:0]                 s2_inner_next,

  // Stage 3, and the inner L4 mask unregistered
  input  logic [I_LAST:15]           i_below,
  input  logic                       s3_inner_v6,
  input  logic [7:0]                 s3_l4_protocol,
  input  logic [15:0]                s3_ip_payload,

  // Stage 5, unregistered
  output logic [15:0]                outer_prefix,
  output logic [15:0]                outer_pseudo,
  output logic                       outer_header_zero,
  output logic [15:0]                inner_prefix,
  output logic [15:0]                inner_pseudo,
  output logic                       inner_header_zero,
  output logic [15:0]                padding
);

  // Slot s covers bytes 4s + 2 to 4s + 5, which are words 2s + 1 and 2s + 2
  localparam int P_WORDS = 2 * (P_LAST - 9);
  localparam int I_WORDS = 2 * (I_LAST - 14);

  function automatic int after_levels(input int words, input int levels);
    int count;
    count = words;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // A pair adds up to 0x0000 or 0xFFFF, which both mean zero, only in these three ways, so the
  // header checks need no adder
  function automatic logic is_zero(input logic [1:0][15:0] pair);
    return &(pair[0] ^ pair[1]) || &(pair[0] & pair[1]) || pair[0] == 16'd0 && pair[1] == 16'd0;
  endfunction

  // Words left after each stage of the larger trees
  localparam int BASE_MID = after_levels(17, 4);
  localparam int START_MID = after_levels(15, 3);
  localparam int OUTER_MID = after_levels(BASE_MID + 24, 4);
  localparam int BASE_62_MID = after_levels(BASE_MID + 14, 4);
  localparam int PAD_MID = after_levels(13, 3);
  localparam int P_MID = after_levels(P_WORDS + 4, 4);
  localparam int I_MID = after_levels(I_WORDS, 3);
  localparam int I_REST = after_levels(I_MID + 2, 5);

  // Stage 1: first 34 bytes, outer addresses
  logic [20:0][15:0] words;
  logic [7:0][15:0]  start_words;
  logic [3:0][15:0]  outer_address;
  logic [6:3]        start_below;

  always_comb begin
    for (int word = 0; word <= 20; word++) begin
      words[word] = {head[2*word], head[2*word+1]};
    end
  end

  // Prefix to the outer L3 header, or to the IPv6 source address for the v6 pseudo-header
  always_comb begin
    start_below = '0;
    for (int c = 0; c < 3; c++) begin
      for (int slot = 3; slot <= 6; slot++) begin
        start_below[slot] |= l3_select[c] && slot < 3 + c + (ipv6_type ? 2 : 0);
      end
    end
    for (int slot = 3; slot <= 6; slot++) begin
      start_words[2*slot-6] = {16{start_below[slot]}} & words[2*slot+1];
      start_words[2*slot-5] = {16{start_below[slot]}} & words[2*slot+2];
    end
    outer_address = '0;
    for (int c = 0; c < 3; c++) begin
      for (int word = 0; word < 4; word++) begin
        outer_address[word] |= {16{l3_select[c]}} & words[13+2*c+word];
      end
    end
  end

  logic [BASE_MID-1:0][15:0]  base_vectors;
  logic [START_MID-1:0][15:0] start_vectors;
  logic [1:0][15:0]           address_pair;

  rxp_parser_csa_tree #(.INPUTS(17), .OUTPUTS(BASE_MID)) u_base (
    .words (words[16:0]), .vectors (base_vectors));

  rxp_parser_csa_tree #(.INPUTS(15), .OUTPUTS(START_MID)) u_start (
    .words ({start_words, words[6:0]}), .vectors (start_vectors));

  rxp_parser_csa_tree #(.INPUTS(4), .OUTPUTS(2)) u_outer_address (
    .words (outer_address), .vectors (address_pair));

  logic [BASE_MID-1:0][15:0]  s1_base;
  logic [START_MID-1:0][15:0] s1_start;
  logic [1:0][15:0]           s1_outer_address;

  always_ff @(posedge clk_data) begin
    s1_base <= base_vectors;
    s1_start <= start_vectors;
    s1_outer_address <= address_pair;
  end

  // Stage 2: outer prefix, bases, padding
  // Word j of the frame is s1_words[j - 17]
  logic [23:0][15:0] s1_words;
  logic [23:0][15:0] outer_words;

  always_comb begin
    for (int word = 0; word < 24; word++) begin
      s1_words[word] = {s1_data[34+2*word], s1_data[35+2*word]};
    end
    for (int slot = 8; slot <= 19; slot++) begin
      outer_words[2*slot-16] = {16{s1_l4_below[slot]}} & s1_words[2*slot-16];
      outer_words[2*slot-15] = {16{s1_l4_below[slot]}} & s1_words[2*slot-15];
    end
  end

  logic [OUTER_MID-1:0][15:0]   outer_vectors;
  logic [1:0][15:0]             start_pair;
  logic [1:0][15:0]             base_42_pair;
  logic [BASE_62_MID-1:0][15:0] base_62_vectors;
  logic [1:0][15:0]             pseudo_v4_pair;

  rxp_parser_csa_tree #(.INPUTS(BASE_MID + 24), .OUTPUTS(OUTER_MID)) u_outer (
    .words ({outer_words, s1_base}), .vectors (outer_vectors));

  rxp_parser_csa_tree #(.INPUTS(START_MID), .OUTPUTS(2)) u_start_pair (
    .words (s1_start), .vectors (start_pair));

  rxp_parser_csa_tree #(.INPUTS(BASE_MID + 4), .OUTPUTS(2)) u_base_42 (
    .words ({s1_words[3:0], s1_base}), .vectors (base_42_pair));

  rxp_parser_csa_tree #(.INPUTS(BASE_MID + 14), .OUTPUTS(BASE_62_MID)) u_base_62 (
    .words ({s1_words[13:0], s1_base}), .vectors (base_62_vectors));

  rxp_parser_csa_tree #(.INPUTS(4), .OUTPUTS(2)) u_pseudo_v4 (
    .words ({ip_payload, {8'd0, l4_protocol}, s1_outer_address}), .vectors (pseudo_v4_pair));

  // Padding: bytes 34 to 59 from the end of the outer datagram. A frame with padding is 60 bytes
  // or shorter, and the datagram of a frame that is checked ends at byte 34 or later. The end is
  // compared for each L3 offset, so that no adder stands in front of the mask.
  logic [59:34]             after_end;
  logic [12:0][15:0]        padding_words;
  logic [PAD_MID-1:0][15:0] padding_vectors;

  always_comb begin
    after_end = '0;
    for (int position = 34; position <= 59; position++) begin
      for (int c = 0; c < 3; c++) begin
        after_end[position] |= s1_l3_select[c] && (s1_ipv6
            ? position >= 54 + 4 * c && s1_payload_length <= 16'(position - 54 - 4 * c)
            : s1_total_length <= 16'(position - 14 - 4 * c));
      end
    end
    for (int word = 0; word < 13; word++) begin
      padding_words[word][15:8] = s1_data[34+2*word] & {8{s1_frame_end && after_end[34+2*word]}};
      padding_words[word][7:0] = s1_data[35+2*word] & {8{s1_frame_end && after_end[35+2*word]}};
    end
  end

  rxp_parser_csa_tree #(.INPUTS(13), .OUTPUTS(PAD_MID)) u_padding (
    .words (padding_words), .vectors (padding_vectors));

  logic [OUTER_MID-1:0][15:0]   s2_outer;
  logic [1:0][15:0]             s2_start;
  logic [1:0][15:0]             s2_base_42;
  logic [BASE_62_MID-1:0][15:0] s2_base_62;
  logic [1:0][15:0]             s2_pseudo_v4;
  logic [PAD_MID-1:0][15:0]     s2_padding;

  always_ff @(posedge clk_data) begin
    s2_outer <= outer_vectors;
    s2_start <= start_pair;
    s2_base_42 <= base_42_pair;
    s2_base_62 <= base_62_vectors;
    s2_pseudo_v4 <= pseudo_v4_pair;
    s2_padding <= padding_vectors;
  end

  // Stage 3: outer results, inner trees
  logic [1:0][15:0] outer_pair;
  logic [15:0]      outer_prefix_sum;
  logic [1:0][15:0] outer_header_pair;
  logic [1:0][15:0] pseudo_v6_pair;
  logic [15:0]      padding_sum;

  rxp_parser_csa_tree #(.INPUTS(OUTER_MID), .OUTPUTS(2)) u_outer_pair (
    .words (s2_outer), .vectors (outer_pair));

  rxp_parser_adder u_outer_prefix (
    .vectors (outer_pair), .sum (outer_prefix_sum));

  rxp_parser_csa_tree #(.INPUTS(4), .OUTPUTS(2)) u_outer_header (
    .words ({~s2_start, outer_pair}), .vectors (outer_header_pair));

  rxp_parser_csa_tree #(.INPUTS(6), .OUTPUTS(2)) u_pseudo_v6 (
    .words ({s2_ip_payload, {8'd0, s2_l4_protocol}, ~s2_start, outer_pair}), .vectors (pseudo_v6_pair));

  logic [1:0][15:0] padding_pair;

  rxp_parser_csa_tree #(.INPUTS(PAD_MID), .OUTPUTS(2)) u_padding_pair (
    .words (s2_padding), .vectors (padding_pair));

  rxp_parser_adder u_padding_sum (
    .vectors (padding_pair), .sum (padding_sum));

  // Prefix to the inner IP header. For an inner IPv6 header the tree also takes away its
  // payload length and next header, so that the inner IPv6 pseudo-header falls out of the same
  // difference that checks an inner IPv4 header.
  logic [P_WORDS-1:0][15:0] p_words;
  logic [15:0]              p_length;
  logic [15:0]              p_next;
  logic [P_MID-1:0][15:0]   p_vectors;

  always_comb begin
    for (int slot = 10; slot <= P_LAST; slot++) begin
      p_words[2*slot-20] = {16{s2_p_below[slot]}} & {s2_data[4*slot+2], s2_data[4*slot+3]};
      p_words[2*slot-19] = {16{s2_p_below[slot]}} & {s2_data[4*slot+4], s2_data[4*slot+5]};
    end
  end

  assign p_length = s2_inner_v6 ? ~s2_inner_payload_length : 16'd0;
  assign p_next = s2_inner_v6 ? ~{8'd0, s2_inner_next} : 16'd0;

  rxp_parser_csa_tree #(.INPUTS(P_WORDS + 4), .OUTPUTS(P_MID)) u_p (
    .words ({p_words, p_next, p_length, s2_base_42}), .vectors (p_vectors));

  // Inner L4 prefix from byte 62
  logic [I_WORDS-1:0][15:0] i_words;
  logic [I_MID-1:0][15:0]   i_vectors;

  always_comb begin
    for (int slot = 15; slot <= I_LAST; slot++) begin
      i_words[2*slot-30] = {16{i_below[slot]}} & {s2_tail[4*slot+2], s2_tail[4*slot+3]};
      i_words[2*slot-29] = {16{i_below[slot]}} & {s2_tail[4*slot+4], s2_tail[4*slot+5]};
    end
  end

  rxp_parser_csa_tree #(.INPUTS(I_WORDS), .OUTPUTS(I_MID)) u_i (
    .words (i_words), .vectors (i_vectors));

  logic [1:0][15:0] base_62_pair;
  logic [1:0][15:0] inner_address_pair;

  rxp_parser_csa_tree #(.INPUTS(BASE_62_MID), .OUTPUTS(2)) u_base_62_pair (
    .words (s2_base_62), .vectors (base_62_pair));

  rxp_parser_csa_tree #(.INPUTS(4), .OUTPUTS(2)) u_inner_address (
    .words (s2_address), .vectors (inner_address_pair));

  logic [15:0]            s3_outer_prefix;
  logic                   s3_outer_header_zero;
  logic [1:0][15:0]       s3_outer_pseudo;
  logic [15:0]            s3_padding;
  logic [P_MID-1:0][15:0] s3_p;
  logic [I_MID-1:0][15:0] s3_i;
  logic [1:0][15:0]       s3_base_62;
  logic [1:0][15:0]       s3_inner_address;

  always_ff @(posedge clk_data) begin
    s3_outer_prefix <= outer_prefix_sum;
    s3_outer_header_zero <= is_zero(outer_header_pair);
    s3_outer_pseudo <= s2_ipv6 ? pseudo_v6_pair : s2_pseudo_v4;
    s3_padding <= padding_sum;
    s3_p <= p_vectors;
    s3_i <= i_vectors;
    s3_base_62 <= base_62_pair;
    s3_inner_address <= inner_address_pair;
  end

  // Stage 4: inner trees
  logic [15:0]             outer_pseudo_sum;
  logic [1:0][15:0]        p_pair;
  logic [I_REST-1:0][15:0] i_rest;
  logic [1:0][15:0]        inner_pseudo_v4_pair;

  rxp_parser_adder u_outer_pseudo (
    .vectors (s3_outer_pseudo), .sum (outer_pseudo_sum));

  rxp_parser_csa_tree #(.INPUTS(P_MID), .OUTPUTS(2)) u_p_pair (
    .words (s3_p), .vectors (p_pair));

  rxp_parser_csa_tree #(.INPUTS(I_MID + 2), .OUTPUTS(I_REST)) u_i_rest (
    .words ({s3_base_62, s3_i}), .vectors (i_rest));

  rxp_parser_csa_tree #(.INPUTS(4), .OUTPUTS(2)) u_inner_pseudo_v4 (
    .words ({s3_ip_payload, {8'd0, s3_l4_protocol}, s3_inner_address}), .vectors (inner_pseudo_v4_pair));

  logic [15:0]             s4_outer_prefix;
  logic                    s4_outer_header_zero;
  logic [15:0]             s4_outer_pseudo;
  logic [15:0]             s4_padding;
  logic [1:0][15:0]        s4_p;
  logic [I_REST-1:0][15:0] s4_i;
  logic [1:0][15:0]        s4_inner_pseudo_v4;
  logic                    s4_inner_v6;

  always_ff @(posedge clk_data) begin
    s4_outer_prefix <= s3_outer_prefix;
    s4_outer_header_zero <= s3_outer_header_zero;
    s4_outer_pseudo <= outer_pseudo_sum;
    s4_padding <= s3_padding;
    s4_p <= p_pair;
    s4_i <= i_rest;
    s4_inner_pseudo_v4 <= inner_pseudo_v4_pair;
    s4_inner_v6 <= s3_inner_v6;
  end

  // Stage 5: inner results
  logic [1:0][15:0] i_pair;
  logic [1:0][15:0] difference_pair;

  rxp_parser_csa_tree #(.INPUTS(I_REST), .OUTPUTS(2)) u_i_pair (
    .words (s4_i), .vectors (i_pair));

  rxp_parser_adder u_inner_prefix (
    .vectors (i_pair), .sum (inner_prefix));

  rxp_parser_csa_tree #(.INPUTS(I_REST + 2), .OUTPUTS(2)) u_difference (
    .words ({~s4_p, s4_i}), .vectors (difference_pair));

  rxp_parser_adder u_inner_pseudo (
    .vectors (s4_inner_v6 ? difference_pair : s4_inner_pseudo_v4), .sum (inner_pseudo));

  assign inner_header_zero = is_zero(difference_pair);
  assign outer_prefix = s4_outer_prefix;
  assign outer_header_zero = s4_outer_header_zero;
  assign outer_pseudo = s4_outer_pseudo;
  assign padding = s4_padding;

endmodule
