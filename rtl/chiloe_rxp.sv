// Chiloe-RXP: GUE receive demultiplexer and inner checksum engine of one 200G port
module chiloe_rxp
  import rxp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         mac_tvalid,
  input  logic [511:0] mac_tdata,
  input  logic [63:0]  mac_tkeep,
  input  logic         mac_tlast,
  input  logic         mac_terr,

  output logic         pb_tvalid,
  output logic [511:0] pb_tdata,
  output logic [63:0]  pb_tkeep,
  output logic         pb_tlast,
  output logic         pb_terr,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [95:0]  desc_data,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic clk_aon;
  logic clk_pass;
  logic clk_parse;
  logic clk_csum;
  logic clk_lookup;
  logic clk_desc;
  logic core_reset;
  logic ring_reset;

  logic busy_pass;
  logic busy_parse;
  logic busy_csum;
  logic busy_lookup;
  logic busy_desc;
  logic beat_arrived;

  rxp_reset_sync u_core_reset_sync (
    .clk     (clk_aon),
    .rst_n   (rst_n),
    .reset   (core_reset)
  );

  rxp_reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .reset   (ring_reset)
  );

  rxp_clock_control u_clock_control (
    .clk         (clk),
    .clk_aon     (clk_aon),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .beat_arrived (beat_arrived),
    .busy_pass   (busy_pass),
    .busy_parse  (busy_parse),
    .busy_csum   (busy_csum),
    .busy_lookup (busy_lookup),
    .busy_desc   (busy_desc),
    .clk_pass    (clk_pass),
    .clk_parse   (clk_parse),
    .clk_csum    (clk_csum),
    .clk_lookup  (clk_lookup),
    .clk_desc    (clk_desc)
  );

  // Ingress and pass-through
  logic  beat_valid;
  beat_t beat;
  logic  null_valid;

  rxp_ingress u_ingress (
    .clk        (clk_aon),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .mac_tvalid (mac_tvalid),
    .mac_tdata  (mac_tdata),
    .mac_tkeep  (mac_tkeep),
    .mac_tlast  (mac_tlast),
    .mac_terr   (mac_terr),
    .beat_arrived (beat_arrived),
    .beat_valid (beat_valid),
    .beat       (beat),
    .null_valid (null_valid)
  );

  rxp_passthrough u_passthrough (
    .clk        (clk_aon),
    .clk_data   (clk_pass),
    .reset      (core_reset),
    .beat_valid (beat_valid),
    .beat       (beat),
    .null_valid (null_valid),
    .busy       (busy_pass),
    .pb_tvalid  (pb_tvalid),
    .pb_tdata   (pb_tdata),
    .pb_tkeep   (pb_tkeep),
    .pb_tlast   (pb_tlast),
    .pb_terr    (pb_terr)
  );

  // Header capture and parser
  logic            window_valid;
  window_t         window;
  gue_config_t     gue_config;
  logic            parse_valid;
  parse_result_t   parse_result;
  logic            lookup_request_valid;
  lookup_request_t lookup_request;
  logic            busy_capture;
  logic            busy_parser;

  rxp_capture u_capture (
    .clk          (clk_aon),
    .clk_data     (clk_parse),
    .reset        (core_reset),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .window_valid (window_valid),
    .window       (window),
    .busy         (busy_capture)
  );

  rxp_parser u_parser (
    .clk                  (clk_aon),
    .clk_data             (clk_parse),
    .reset                (core_reset),
    .gue_config           (gue_config),
    .window_valid         (window_valid),
    .window               (window),
    .parse_valid          (parse_valid),
    .parse_result         (parse_result),
    .lookup_request_valid (lookup_request_valid),
    .lookup_request       (lookup_request),
    .busy                 (busy_parser)
  );

  assign busy_parse = busy_capture | busy_parser;

  // Frame sum
  logic       frame_sum_valid;
  frame_sum_t frame_sum;
  logic       busy_beat_sum;
  logic       busy_checksum;

  rxp_beat_sum u_beat_sum (
    .clk             (clk_aon),
    .clk_data        (clk_csum),
    .reset           (core_reset),
    .beat_valid      (beat_valid),
    .beat            (beat),
    .frame_sum_valid (frame_sum_valid),
    .frame_sum       (frame_sum),
    .busy            (busy_beat_sum)
  );

  assign busy_csum = busy_beat_sum | busy_checksum;

  // Lookup
  logic           lookup_result_valid;
  lookup_result_t lookup_result;
  logic           table_request_valid;
  table_request_t table_request;
  logic           table_done;
  logic           table_not_ready;
  logic [63:0]    table_read_data;
  logic           table_ready;

  rxp_lookup u_lookup (
    .clk                  (clk_aon),
    .clk_data             (clk_lookup),
    .reset                (core_reset),
    .lookup_request_valid (lookup_request_valid),
    .lookup_request       (lookup_request),
    .lookup_result_valid  (lookup_result_valid),
    .lookup_result        (lookup_result),
    .table_request_valid  (table_request_valid),
    .table_request        (table_request),
    .table_done           (table_done),
    .table_not_ready      (table_not_ready),
    .table_read_data      (table_read_data),
    .table_ready          (table_ready),
    .busy                 (busy_lookup)
  );

  // Descriptor, with the outer and inner checksum units
  logic        event_valid;
  logic        event_dropped;
  descriptor_t event_descriptor;

  rxp_descriptor u_descriptor (
    .clk                 (clk_aon),
    .clk_csum            (clk_csum),
    .clk_data            (clk_desc),
    .reset               (core_reset),
    .parse_valid         (parse_valid),
    .parse_result        (parse_result),
    .frame_sum_valid     (frame_sum_valid),
    .frame_sum           (frame_sum),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result       (lookup_result),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .event_valid         (event_valid),
    .event_dropped       (event_dropped),
    .event_descriptor    (event_descriptor),
    .busy_checksum       (busy_checksum),
    .busy                (busy_desc)
  );

  // Register ring
  logic        cross_request;
  logic        cross_write;
  logic [15:0] cross_address;
  logic [63:0] cross_write_data;
  logic        cross_ack;
  logic [1:0]  cross_status;
  logic [63:0] cross_read_data;
  logic        cross_core_active;

  rxp_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_first     (ring_in_first),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_first    (ring_out_first),
    .ring_out_data     (ring_out_data),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_write_data  (cross_write_data),
    .cross_ack         (cross_ack),
    .cross_status      (cross_status),
    .cross_read_data   (cross_read_data),
    .cross_core_active (cross_core_active)
  );

  rxp_registers u_registers (
    .clk                 (clk_aon),
    .reset               (core_reset),
    .cross_request       (cross_request),
    .cross_write         (cross_write),
    .cross_address       (cross_address),
    .cross_write_data    (cross_write_data),
    .cross_ack           (cross_ack),
    .cross_status        (cross_status),
    .cross_read_data     (cross_read_data),
    .cross_core_active   (cross_core_active),
    .gue_config          (gue_config),
    .table_request_valid (table_request_valid),
    .table_request       (table_request),
    .table_done          (table_done),
    .table_not_ready     (table_not_ready),
    .table_read_data     (table_read_data),
    .table_ready         (table_ready),
    .event_valid         (event_valid),
    .event_dropped       (event_dropped),
    .event_descriptor    (event_descriptor)
  );

  // Scan outputs are driven once the chains are stitched
  assign scan_out = '0;

endmodule
