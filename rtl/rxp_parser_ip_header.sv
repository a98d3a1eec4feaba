// IPv4 or IPv6 header checks, shared by the outer and the inner layer
//
// The caller selects the header bytes at the layer's offset and says which version the layer
// below announced. We apply the window, version, fragment, extension and length rules in the
// order of the specification and give the first class that applies, the header length, the IP
// payload length and the upper-layer protocol.
module rxp_parser_ip_header
  import rxp_pkg::*;
(
  input  logic                   ipv6,
  input  logic [7:0]             version_ihl,
  input  logic [15:0]            total_length,
  input  logic [15:0]            payload_length,
  input  logic [7:0]             flags_next,
  input  logic [7:0]             fragment_low,
  input  logic [7:0]             protocol,
  input  logic [8:0]             offset,
  input  logic [OFFSET_BITS-1:0] window_bytes,

  output logic [2:0]             exception,
  output logic [5:0]             header_bytes,
  output logic [15:0]            ip_payload,
  output logic [16:0]            ip_length,
  output logic [7:0]             l4_protocol,
  output logic                   udp,
  output logic                   tcp
);

  logic [3:0]  version;
  logic [3:0]  ihl;
  logic [5:0]  ipv4_header_bytes;
  logic [9:0]  window_end;
  logic        in_window;
  logic        version_good;
  logic [15:0] ipv4_payload;
  logic        extension;

  assign version = version_ihl[7:4];
  assign ihl = version_ihl[3:0];
  assign ipv4_header_bytes = {ihl, 2'b00};
  assign window_end = 10'(window_bytes);
  assign ipv4_payload = total_length - 16'(ipv4_header_bytes);
  assign extension = flags_next inside {8'd0, 8'd43, 8'd50, 8'd51, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254};

  always_comb begin
    if (ipv6) begin
      in_window = window_end >= 10'(offset) + 10'd40;
      version_good = version == 4'd6;
      header_bytes = 6'd40;
      ip_payload = payload_length;
      ip_length = 17'(payload_length) + 17'd40;
      l4_protocol = flags_next;
    end else begin
      in_window = window_end >= 10'(offset) + 10'd20 && window_end >= 10'(offset) + 10'(ipv4_header_bytes);
      version_good = version == 4'd4 && ihl >= 4'd5;
      header_bytes = ipv4_header_bytes;
      ip_payload = ipv4_payload;
      ip_length = 17'(total_length);
      l4_protocol = protocol;
    end
  end

  // Rules in the order of the specification
  always_comb begin
    if (!in_window) begin
      exception = EXC_WINDOW;
    end else if (!version_good) begin
      exception = EXC_L3;
    end else if (ipv6 ? flags_next == 8'd44 : (flags_next[5] || {flags_next[4:0], fragment_low} != 13'd0)) begin
      exception = EXC_FRAGMENT;
    end else if (ipv6 && extension) begin
      exception = EXC_IPV6_EXTENSION;
    end else if (!ipv6 && total_length < 16'(ipv4_header_bytes)) begin
      exception = EXC_LENGTH;
    end else begin
      exception = EXC_NONE;
    end
  end

  assign udp = l4_protocol == 8'd17;
  assign tcp = l4_protocol == 8'd6;

endmodule
