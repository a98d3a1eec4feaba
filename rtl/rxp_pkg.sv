// Chiloe-RXP shared sizes and records
package rxp_pkg;

  // Sizing
  localparam int BEAT_BYTES = 64;
  localparam int HDR_BYTES = 176;
  localparam int WINDOW_BEATS = (HDR_BYTES + BEAT_BYTES - 1) / BEAT_BYTES;
  localparam int LENGTH_BITS = 14;
  localparam int OFFSET_BITS = 8;
  localparam int GUE_PORTS = 4;

  // Exception classes
  localparam logic [2:0] EXC_NONE = 3'd0;
  localparam logic [2:0] EXC_MAC_ERROR = 3'd1;
  localparam logic [2:0] EXC_WINDOW = 3'd2;
  localparam logic [2:0] EXC_FRAGMENT = 3'd3;
  localparam logic [2:0] EXC_IPV6_EXTENSION = 3'd4;
  localparam logic [2:0] EXC_LENGTH = 3'd5;
  localparam logic [2:0] EXC_GUE = 3'd6;
  localparam logic [2:0] EXC_L3 = 3'd7;

  // Lookup result codes
  localparam logic [2:0] LOOKUP_NONE = 3'd0;
  localparam logic [2:0] LOOKUP_MISS = 3'd1;
  localparam logic [2:0] LOOKUP_WAY0 = 3'd2;
  localparam logic [2:0] LOOKUP_WAY1 = 3'd3;
  localparam logic [2:0] LOOKUP_STASH = 3'd4;
  localparam logic [2:0] LOOKUP_NOT_READY = 3'd5;
  localparam logic [2:0] LOOKUP_BUSY = 3'd6;

  // L4 checksum modes from the parser, and statuses in the descriptor
  localparam logic [1:0] L4_MODE_NONE = 2'd0;
  localparam logic [1:0] L4_MODE_VERIFY = 2'd1;
  localparam logic [1:0] L4_MODE_FAIL = 2'd2;
  localparam logic [1:0] L4_STATUS_NONE = 2'd0;
  localparam logic [1:0] L4_STATUS_GOOD = 2'd1;
  localparam logic [1:0] L4_STATUS_BAD = 2'd2;

  // Inner L4 protocol
  localparam logic [1:0] INNER_L4_NONE = 2'd0;
  localparam logic [1:0] INNER_L4_TCP = 2'd1;
  localparam logic [1:0] INNER_L4_UDP = 2'd2;

  // Ring access status, as carried in the response command flit
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_RETRY = 2'd1;
  localparam logic [1:0] RING_NOT_READY = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;

  // One beat after the ingress register
  typedef struct packed {
    logic [BEAT_BYTES*8-1:0] data;
    logic [BEAT_BYTES-1:0] keep;
    logic last;
    logic err;
    logic first;
  } beat_t;

  // Header window of one frame, when capture closes
  typedef struct packed {
    logic [HDR_BYTES*8-1:0] data;
    logic [OFFSET_BITS-1:0] bytes;
    logic frame_end;
  } window_t;

  // Parser result, one per frame in frame order
  typedef struct packed {
    logic [2:0] exception;
    logic is_ip;
    logic outer_v6;
    logic [1:0] vlan_count;
    logic gue;
    logic gue_version;
    logic [1:0] gue_port_index;
    logic inner_v6;
    logic [1:0] inner_l4;
    logic [1:0] outer_l4_mode;
    logic [1:0] inner_l4_mode;
    logic outer_ipv4_bad;
    logic inner_ipv4_bad;
    logic [15:0] outer_prefix;
    logic [15:0] outer_pseudo;
    logic [15:0] inner_prefix;
    logic [15:0] inner_pseudo;
    logic [15:0] padding;
    logic length_check;
    logic [16:0] expected_length;
    logic [31:0] vni;
  } parse_result_t;

  // Lookup key and result
  typedef struct packed {
    logic needed;
    logic [15:0] port;
    logic [31:0] vni;
  } lookup_request_t;

  typedef struct packed {
    logic [2:0] status;
    logic [9:0] queue;
    logic [4:0] policy;
  } lookup_result_t;

  // Sum and length of one whole frame
  typedef struct packed {
    logic [15:0] sum;
    logic [LENGTH_BITS-1:0] length;
    logic oversize;
    logic mac_error;
  } frame_sum_t;

  // Table and stash access from the register block
  typedef struct packed {
    logic write;
    logic stash;
    logic way;
    logic [9:0] index;
    logic [63:0] data;
  } table_request_t;

  // GUE port registers
  typedef struct packed {
    logic [GUE_PORTS-1:0][15:0] port;
    logic [GUE_PORTS-1:0] enable;
    logic [GUE_PORTS-1:0] zero_checksum;
  } gue_config_t;

  // Descriptor fields, most significant first
  typedef struct packed {
    logic [11:0] sequence_number;
    logic [LENGTH_BITS-1:0] length;
    logic [9:0] queue;
    logic [4:0] policy;
    logic [2:0] lookup;
    logic [2:0] exception;
    logic [1:0] outer_l4_status;
    logic [1:0] inner_l4_status;
    logic outer_ipv4_bad;
    logic inner_ipv4_bad;
    logic outer_v6;
    logic inner_v6;
    logic gue;
    logic gue_version;
    logic [1:0] gue_port_index;
    logic [1:0] vlan_count;
    logic [1:0] inner_l4;
    logic is_ip;
    logic [31:0] vni;
  } descriptor_t;

endpackage
