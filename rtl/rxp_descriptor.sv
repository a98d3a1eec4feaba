// Joins the parse results, frame sums and lookup results of each frame, which
// arrive in frame order at different times, and turns them into a descriptor.
// A frame leaves the three queues in the cycle its last result arrives. One
// cycle later its exception class is settled while the checksum units finish
// the L4 sums, and in the next cycle the descriptor is made, numbered and
// written to the FIFO in front of the desc_* port.
module rxp_descriptor
  import rxp_pkg::*;
(
  input  logic           clk,
  input  logic           clk_csum,
  input  logic           clk_data,
  input  logic           reset,

  input  logic           parse_valid,
  input  parse_result_t  parse_result,
  input  logic           frame_sum_valid,
  input  frame_sum_t     frame_sum,
  input  logic           lookup_result_valid,
  input  lookup_result_t lookup_result,

  output logic           desc_valid,
  input  logic           desc_ready,
  output logic [95:0]    desc_data,

  output logic           event_valid,
  output logic           event_dropped,
  output descriptor_t    event_descriptor,
  output logic           busy_checksum,
  output logic           busy
);

  localparam int QUEUE_DEPTH = 8;
  localparam int FIFO_DEPTH = 8;
  localparam logic [LENGTH_BITS-1:0] PADDED_LENGTH = LENGTH_BITS'(60);

  // Descriptor fields that pass from the results unchanged
  typedef struct packed {
    logic [9:0]  queue_number;
    logic [4:0]  policy;
    logic [2:0]  lookup;
    logic        outer_ipv4_bad;
    logic        inner_ipv4_bad;
    logic        outer_v6;
    logic        inner_v6;
    logic        gue;
    logic        gue_version;
    logic [1:0]  gue_port_index;
    logic [1:0]  vlan_count;
    logic [1:0]  inner_l4;
    logic        is_ip;
    logic [31:0] vni;
  } fields_t;

  // Result queues
  logic           parse_head_valid;
  parse_result_t  parse_head;
  logic           parse_occupied;
  logic           sum_head_valid;
  frame_sum_t     sum_head;
  logic           sum_occupied;
  logic           lookup_head_valid;
  lookup_result_t lookup_head;
  logic           lookup_occupied;
  logic           joined;

  assign joined = parse_head_valid && sum_head_valid && lookup_head_valid;

  rxp_descriptor_queue #(
    .WIDTH ($bits(parse_result_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_parse_queue (
    .clk        (clk),
    .clk_data   (clk_data),
    .reset      (reset),
    .push       (parse_valid),
    .push_data  (parse_result),
    .pop        (joined),
    .head_valid (parse_head_valid),
    .head_data  (parse_head),
    .occupied   (parse_occupied)
  );

  rxp_descriptor_queue #(
    .WIDTH ($bits(frame_sum_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_sum_queue (
    .clk        (clk),
    .clk_data   (clk_data),
    .reset      (reset),
    .push       (frame_sum_valid),
    .push_data  (frame_sum),
    .pop        (joined),
    .head_valid (sum_head_valid),
    .head_data  (sum_head),
    .occupied   (sum_occupied)
  );

  rxp_descriptor_queue #(
    .WIDTH ($bits(lookup_result_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_lookup_queue (
    .clk        (clk),
    .clk_data   (clk_data),
    .reset      (reset),
    .push       (lookup_result_valid),
    .push_data  (lookup_result),
    .pop        (joined),
    .head_valid (lookup_head_valid),
    .head_data  (lookup_head),
    .occupied   (lookup_occupied)
  );

  // Length rules. The padding test only needs the low six bits, because it
  // applies to frames of 60 bytes or less, and it must be quick: it enters
  // the checksum units in this cycle.
  logic ends_early;
  logic too_short;
  logic use_padding;

  assign ends_early = parse_head.expected_length < 17'(sum_head.length);
  assign too_short = parse_head.expected_length > 17'(sum_head.length);
  assign use_padding = sum_head.length <= PADDED_LENGTH
                    && parse_head.expected_length[16:6] == '0
                    && parse_head.expected_length[5:0] < sum_head.length[5:0];

  // Checksum units
  logic outer_valid;
  logic outer_good;
  logic outer_busy;
  logic inner_valid;
  logic inner_good;
  logic inner_busy;

  rxp_checksum u_outer_checksum (
    .clk          (clk),
    .clk_data     (clk_csum),
    .reset        (reset),
    .check_valid  (joined),
    .frame_sum    (sum_head.sum),
    .prefix       (parse_head.outer_prefix),
    .pseudo       (parse_head.outer_pseudo),
    .padding      (parse_head.padding),
    .use_padding  (use_padding),
    .result_valid (outer_valid),
    .good         (outer_good),
    .busy         (outer_busy)
  );

  rxp_checksum u_inner_checksum (
    .clk          (clk),
    .clk_data     (clk_csum),
    .reset        (reset),
    .check_valid  (joined),
    .frame_sum    (sum_head.sum),
    .prefix       (parse_head.inner_prefix),
    .pseudo       (parse_head.inner_pseudo),
    .padding      (parse_head.padding),
    .use_padding  (use_padding),
    .result_valid (inner_valid),
    .good         (inner_good),
    .busy         (inner_busy)
  );

  assign busy_checksum = outer_busy || inner_busy;

  // Join stage
  logic                   join_valid;
  fields_t                join_fields;
  logic [2:0]             join_exception;
  logic                   join_mac_error;
  logic                   join_oversize;
  logic                   join_length_check;
  logic                   join_ends_early;
  logic                   join_too_short;
  logic [LENGTH_BITS-1:0] join_length;
  logic [1:0]             join_outer_mode;
  logic [1:0]             join_inner_mode;

  always_ff @(posedge clk_data) begin
    join_fields.queue_number <= lookup_head.queue;
    join_fields.policy <= lookup_head.policy;
    join_fields.lookup <= lookup_head.status;
    join_fields.outer_ipv4_bad <= parse_head.outer_ipv4_bad;
    join_fields.inner_ipv4_bad <= parse_head.inner_ipv4_bad;
    join_fields.outer_v6 <= parse_head.outer_v6;
    join_fields.inner_v6 <= parse_head.inner_v6;
    join_fields.gue <= parse_head.gue;
    join_fields.gue_version <= parse_head.gue_version;
    join_fields.gue_port_index <= parse_head.gue_port_index;
    join_fields.vlan_count <= parse_head.vlan_count;
    join_fields.inner_l4 <= parse_head.inner_l4;
    join_fields.is_ip <= parse_head.is_ip;
    join_fields.vni <= parse_head.vni;
    join_exception <= parse_head.exception;
    join_mac_error <= sum_head.mac_error;
    join_oversize <= sum_head.oversize;
    join_length_check <= parse_head.length_check;
    join_ends_early <= ends_early;
    join_too_short <= too_short;
    join_length <= sum_head.length;
    join_outer_mode <= parse_head.outer_l4_mode;
    join_inner_mode <= parse_head.inner_l4_mode;
  end

  // Exception precedence: MAC error, oversize, parsing, then the datagram
  // length rules. An oversize frame takes class 5 whatever parsing found,
  // while the datagram rules only apply to frames that parsing left at 0.
  logic       length_bad;
  logic [2:0] exception;
  logic       clean;

  assign length_bad = join_length_check && (join_too_short || (join_ends_early && join_length > PADDED_LENGTH));

  always_comb begin
    if (join_mac_error) begin
      exception = EXC_MAC_ERROR;
    end else if (join_oversize) begin
      exception = EXC_LENGTH;
    end else if (join_exception != EXC_NONE) begin
      exception = join_exception;
    end else if (length_bad) begin
      exception = EXC_LENGTH;
    end else begin
      exception = EXC_NONE;
    end
  end

  assign clean = exception == EXC_NONE;

  // Settled stage, waiting for the checksum results
  logic                   made_valid;
  fields_t                made_fields;
  logic [2:0]             made_exception;
  logic [LENGTH_BITS-1:0] made_length;
  logic                   outer_verify;
  logic                   outer_fail;
  logic                   inner_verify;
  logic                   inner_fail;

  always_ff @(posedge clk_data) begin
    made_fields <= join_fields & {$bits(fields_t){clean}};
    made_exception <= exception;
    made_length <= join_length;
    outer_verify <= clean && join_outer_mode == L4_MODE_VERIFY;
    outer_fail <= clean && join_outer_mode == L4_MODE_FAIL;
    inner_verify <= clean && join_inner_mode == L4_MODE_VERIFY;
    inner_fail <= clean && join_inner_mode == L4_MODE_FAIL;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      join_valid <= 1'b0;
      made_valid <= 1'b0;
    end else begin
      join_valid <= joined;
      made_valid <= join_valid;
    end
  end

  // Descriptor
  logic [11:0] sequence_number;
  descriptor_t made;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_number <= '0;
    end else if (made_valid) begin
      sequence_number <= sequence_number + 1'b1;
    end
  end

  always_comb begin
    made.sequence_number = sequence_number;
    made.length = made_length;
    made.queue = made_fields.queue_number;
    made.policy = made_fields.policy;
    made.lookup = made_fields.lookup;
    made.exception = made_exception;
    made.outer_l4_status = {outer_fail || (outer_verify && !outer_good), outer_verify && outer_good};
    made.inner_l4_status = {inner_fail || (inner_verify && !inner_good), inner_verify && inner_good};
    made.outer_ipv4_bad = made_fields.outer_ipv4_bad;
    made.inner_ipv4_bad = made_fields.inner_ipv4_bad;
    made.outer_v6 = made_fields.outer_v6;
    made.inner_v6 = made_fields.inner_v6;
    made.gue = made_fields.gue;
    made.gue_version = made_fields.gue_version;
    made.gue_port_index = made_fields.gue_port_index;
    made.vlan_count = made_fields.vlan_count;
    made.inner_l4 = made_fields.inner_l4;
    made.is_ip = made_fields.is_ip;
    made.vni = made_fields.vni;
  end

  // Output FIFO and events
  logic fifo_full;
  logic fifo_occupied;

  rxp_descriptor_fifo #(
    .WIDTH ($bits(descriptor_t)),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .clk_data   (clk_data),
    .reset      (reset),
    .write      (made_valid),
    .write_data (made),
    .full       (fifo_full),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .occupied   (fifo_occupied)
  );

  assign event_valid = made_valid;
  assign event_dropped = made_valid && fifo_full;
  assign event_descriptor = made;

  assign busy = parse_valid || frame_sum_valid || lookup_result_valid
             || parse_occupied || sum_occupied || lookup_occupied
             || join_valid || made_valid || fifo_occupied;

  checksums_in_step: assert property (@(posedge clk) disable iff (reset) outer_valid == made_valid && inner_valid == made_valid);

endmodule
