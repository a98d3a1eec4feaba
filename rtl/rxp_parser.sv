// Header parser: one window per cycle, lookup key after 2 cycles, parse result after 5
//
// The outer unit walks L2, the outer IP header, UDP or TCP and GUE in stages 1 and 2 and
// registers the lookup key. The inner unit walks the inner IP and L4 headers in stages 2 to 4,
// and the sums unit builds every prefix, pseudo-header, IPv4 header and padding sum from masked
// window words in stages 1 to 5. Here the valid bits run beside them, and the first exception
// in layer order and the result fields are joined into the output register.
module rxp_parser
  import rxp_pkg::*;
(
  input  logic            clk,
  input  logic            clk_data,
  input  logic            reset,

  input  gue_config_t     gue_config,

  input  logic            window_valid,
  input  window_t         window,

  output logic            parse_valid,
  output parse_result_t   parse_result,

  output logic            lookup_request_valid,
  output lookup_request_t lookup_request,

  output logic            busy
);

  localparam int P_LAST = (HDR_BYTES - 22) / 4 - 1;
  localparam int I_LAST = (HDR_BYTES - 6) / 4;

  // Valid bits
  logic [5:1] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], window_valid};
    end
  end

  assign lookup_request_valid = stage_valid[2];
  assign parse_valid = stage_valid[5];
  assign busy = window_valid || |stage_valid;

  // Outer layers
  logic [2:0]                 l3_select;
  logic                       ipv6_type;
  logic [HDR_BYTES-3:34][7:0] s1_data;
  logic [OFFSET_BITS-1:0]     s1_bytes;
  logic                       s1_frame_end;
  logic [2:0]                 s1_l3_select;
  logic                       s1_ipv6;
  logic [15:0]                s1_total_length;
  logic [15:0]                s1_payload_length;
  logic [20:8]                s1_l4_onehot;
  logic [19:8]                s1_l4_below;
  logic [7:0]                 l4_protocol;
  logic [15:0]                ip_payload;
  logic [32:0]                shift_onehot;
  logic [32:1]                shift_ge;
  logic [5:0]                 shift;
  logic [6:0]                 l4_offset;
  logic                       inner_v6;
  logic [2:0]                 s2_exception;
  logic                       s2_go_inner;
  logic                       s2_is_ip;
  logic                       s2_outer_v6;
  logic [1:0]                 s2_vlan_count;
  logic                       s2_gue;
  logic                       s2_gue_version;
  logic [1:0]                 s2_gue_port_index;
  logic [1:0]                 s2_outer_l4_mode;
  logic                       s2_length_check;
  logic [16:0]                s2_datagram_end;
  logic [7:0]                 s2_l4_protocol;
  logic [15:0]                s2_ip_payload;

  rxp_parser_outer u_outer (
    .clk_data          (clk_data),
    .window            (window),
    .gue_config        (gue_config),
    .l3_select         (l3_select),
    .ipv6_type         (ipv6_type),
    .s1_data           (s1_data),
    .s1_bytes          (s1_bytes),
    .s1_frame_end      (s1_frame_end),
    .s1_l3_select      (s1_l3_select),
    .s1_ipv6           (s1_ipv6),
    .s1_total_length   (s1_total_length),
    .s1_payload_length (s1_payload_length),
    .s1_l4_onehot      (s1_l4_onehot),
    .s1_l4_below       (s1_l4_below),
    .l4_protocol       (l4_protocol),
    .ip_payload        (ip_payload),
    .shift_onehot      (shift_onehot),
    .shift_ge          (shift_ge),
    .shift             (shift),
    .l4_offset         (l4_offset),
    .inner_v6          (inner_v6),
    .s2_lookup_request (lookup_request),
    .s2_exception      (s2_exception),
    .s2_go_inner       (s2_go_inner),
    .s2_is_ip          (s2_is_ip),
    .s2_outer_v6       (s2_outer_v6),
    .s2_vlan_count     (s2_vlan_count),
    .s2_gue            (s2_gue),
    .s2_gue_version    (s2_gue_version),
    .s2_gue_port_index (s2_gue_port_index),
    .s2_outer_l4_mode  (s2_outer_l4_mode),
    .s2_length_check   (s2_length_check),
    .s2_datagram_end   (s2_datagram_end),
    .s2_l4_protocol    (s2_l4_protocol),
    .s2_ip_payload     (s2_ip_payload)
  );

  // Inner layers
  logic [HDR_BYTES-3:42][7:0] s2_data;
  logic [3:0][15:0]           s2_address;
  logic [P_LAST:10]           s2_p_below;
  logic                       s2_inner_v6;
  logic [15:0]                s2_inner_payload_length;
  logic [7:0]                 s2_inner_next;
  logic [I_LAST:15]           i_below;
  logic                       s3_inner_v6;
  logic [7:0]                 s3_l4_protocol;
  logic [15:0]                s3_ip_payload;
  logic [2:0]                 s4_inner_exception;
  logic                       s4_inner_v6;
  logic [1:0]                 s4_inner_l4;
  logic [1:0]                 s4_inner_l4_mode;

  rxp_parser_inner u_inner (
    .clk_data        (clk_data),
    .s1_data         (s1_data[HDR_BYTES-3:42]),
    .s1_bytes        (s1_bytes),
    .s1_l4_onehot    (s1_l4_onehot),
    .shift_onehot    (shift_onehot),
    .shift_ge        (shift_ge),
    .shift           (shift),
    .l4_offset       (l4_offset),
    .inner_v6        (inner_v6),
    .s2_datagram_end (s2_datagram_end),
    .s2_data         (s2_data),
    .s2_address      (s2_address),
    .s2_p_below        (s2_p_below),
    .s2_inner_v6       (s2_inner_v6),
    .s2_payload_length (s2_inner_payload_length),
    .s2_flags_next     (s2_inner_next),
    .i_below           (i_below),
    .s3_inner_v6       (s3_inner_v6),
    .s3_l4_protocol    (s3_l4_protocol),
    .s3_ip_payload     (s3_ip_payload),
    .s4_exception      (s4_inner_exception),
    .s4_inner_v6       (s4_inner_v6),
    .s4_inner_l4       (s4_inner_l4),
    .s4_inner_l4_mode  (s4_inner_l4_mode)
  );

  // Sums
  logic [15:0] outer_prefix;
  logic [15:0] outer_pseudo;
  logic        outer_header_zero;
  logic [15:0] inner_prefix;
  logic [15:0] inner_pseudo;
  logic        inner_header_zero;
  logic [15:0] padding;

  rxp_parser_sums u_sums (
    .clk_data          (clk_data),
    .head              (window.data[8*42-1:0]),
    .l3_select         (l3_select),
    .ipv6_type         (ipv6_type),
    .s1_data           (s1_data[81:34]),
    .s1_frame_end      (s1_frame_end),
    .s1_l3_select      (s1_l3_select),
    .s1_ipv6           (s1_ipv6),
    .s1_total_length   (s1_total_length),
    .s1_payload_length (s1_payload_length),
    .s1_l4_below       (s1_l4_below),
    .l4_protocol       (l4_protocol),
    .ip_payload        (ip_payload),
    .s2_ipv6           (s2_outer_v6),
    .s2_l4_protocol    (s2_l4_protocol),
    .s2_ip_payload     (s2_ip_payload),
    .s2_data           (s2_data[4*P_LAST+5:42]),
    .s2_tail           (s2_data[HDR_BYTES-3:62]),
    .s2_address        (s2_address),
    .s2_p_below        (s2_p_below),
    .s2_inner_v6       (s2_inner_v6),
    .s2_inner_payload_length (s2_inner_payload_length),
    .s2_inner_next     (s2_inner_next),
    .i_below           (i_below),
    .s3_inner_v6       (s3_inner_v6),
    .s3_l4_protocol    (s3_l4_protocol),
    .s3_ip_payload     (s3_ip_payload),
    .outer_prefix      (outer_prefix),
    .outer_pseudo      (outer_pseudo),
    .outer_header_zero (outer_header_zero),
    .inner_prefix      (inner_prefix),
    .inner_pseudo      (inner_pseudo),
    .inner_header_zero (inner_header_zero),
    .padding           (padding)
  );

  // Outer results up to stage 4
  logic [2:0]  s4_exception;
  logic        s4_go_inner;
  logic        s4_is_ip;
  logic        s4_outer_v6;
  logic [1:0]  s4_vlan_count;
  logic        s4_gue;
  logic        s4_gue_version;
  logic [1:0]  s4_gue_port_index;
  logic [1:0]  s4_outer_l4_mode;
  logic        s4_length_check;
  logic [16:0] s4_datagram_end;
  logic [31:0] s4_vni;

  rxp_parser_delay #(
    .WIDTH  (64),
    .STAGES (2)
  ) u_outer_delay (
    .clk_data (clk_data),
    .in       ({s2_exception, s2_go_inner, s2_is_ip, s2_outer_v6, s2_vlan_count, s2_gue, s2_gue_version,
                s2_gue_port_index, s2_outer_l4_mode, s2_length_check, s2_datagram_end,
                s2_gue ? lookup_request.vni : 32'd0}),
    .out      ({s4_exception, s4_go_inner, s4_is_ip, s4_outer_v6, s4_vlan_count, s4_gue, s4_gue_version,
                s4_gue_port_index, s4_outer_l4_mode, s4_length_check, s4_datagram_end, s4_vni})
  );

  // Stage 5: first exception in layer order, output register
  parse_result_t result;

  always_comb begin
    result.exception = s4_exception;
    if (s4_exception == EXC_NONE && s4_go_inner) begin
      result.exception = s4_inner_exception;
    end
    result.is_ip = s4_is_ip;
    result.outer_v6 = s4_outer_v6;
    result.vlan_count = s4_vlan_count;
    result.gue = s4_gue;
    result.gue_version = s4_gue_version;
    result.gue_port_index = s4_gue_port_index;
    result.inner_v6 = s4_go_inner && s4_inner_v6;
    result.inner_l4 = s4_go_inner ? s4_inner_l4 : INNER_L4_NONE;
    result.outer_l4_mode = s4_outer_l4_mode;
    result.inner_l4_mode = s4_go_inner ? s4_inner_l4_mode : L4_MODE_NONE;
    result.outer_ipv4_bad = s4_is_ip && !s4_outer_v6 && !outer_header_zero;
    result.inner_ipv4_bad = s4_go_inner && !s4_inner_v6 && !inner_header_zero;
    result.outer_prefix = outer_prefix;
    result.outer_pseudo = outer_pseudo;
    result.inner_prefix = inner_prefix;
    result.inner_pseudo = inner_pseudo;
    result.padding = padding;
    result.length_check = s4_length_check;
    result.expected_length = s4_datagram_end;
    result.vni = s4_vni;
  end

  always_ff @(posedge clk_data) begin
    parse_result <= result;
  end

endmodule
