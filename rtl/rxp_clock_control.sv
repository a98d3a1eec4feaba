// Root clock gates for the always-on clock and the five group clocks
module rxp_clock_control (
  input  logic clk,
  output logic clk_aon,
  input  logic reset,
  input  logic scan_en,
  input  logic beat_arrived,
  input  logic busy_pass,
  input  logic busy_parse,
  input  logic busy_csum,
  input  logic busy_lookup,
  input  logic busy_desc,
  output logic clk_pass,
  output logic clk_parse,
  output logic clk_csum,
  output logic clk_lookup,
  output logic clk_desc
);

  // Always-on clock
  rxp_clock_gate u_aon_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_aon)
  );

  // Group enables, held for two cycles after they fall
  logic [4:0] activity;
  logic [4:0] held_once;
  logic [4:0] held_twice;
  logic [4:0] group_enable;

  // beat_arrived is the ingress's registered mac_tvalid, so no input port
  // reaches these enables. The ingress register has a gate of its own on
  // the always-on clock, which takes mac_tvalid directly.
  assign activity = {busy_desc, busy_lookup, busy_csum, busy_parse, busy_pass}
                  | {5{beat_arrived | reset}};

  always_ff @(posedge clk_aon) begin
    held_once <= activity;
    held_twice <= held_once;
  end

  assign group_enable = activity | held_once | held_twice;

  // Group gates
  rxp_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (group_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_pass)
  );

  rxp_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (group_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_parse)
  );

  rxp_clock_gate u_csum_gate (
    .clk         (clk),
    .enable      (group_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_csum)
  );

  rxp_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (group_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_lookup)
  );

  rxp_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (group_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_desc)
  );

endmodule
