// Every mac_* input lands in a register with no logic in front of it, and the
// beat register loads only at edges that sample mac_tvalid high. After a core
// reset we drop beats up to and including the first one with tlast, because
// only tlast marks a frame boundary. The null beat takes the slot of the beat
// sampled at the first edge out of reset, which is always dropped. The beat
// register's gate hangs from the always-on clock, so that mac_tvalid reaches
// only that gate and tvalid_q; beat_arrived (tvalid_q) opens the group gates
// for the units that take the beat at the next edge.
module rxp_ingress
  import rxp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         mac_tvalid,
  input  logic [511:0] mac_tdata,
  input  logic [63:0]  mac_tkeep,
  input  logic         mac_tlast,
  input  logic         mac_terr,

  output logic         beat_arrived,
  output logic         beat_valid,
  output beat_t        beat,
  output logic         null_valid
);

  logic         clk_beat;
  logic [511:0] data_q;
  logic [63:0]  keep_q;
  logic         last_q;
  logic         err_q;
  logic         tvalid_q;
  logic         dropping;
  logic         in_frame;
  logic         starting;

  rxp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (mac_tvalid),
    .test_enable (scan_en),
    .gated_clk   (clk_beat)
  );

  // Port registers
  always_ff @(posedge clk_beat) begin
    data_q <= mac_tdata;
    keep_q <= mac_tkeep;
    last_q <= mac_tlast;
    err_q <= mac_terr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tvalid_q <= 1'b0;
    end else begin
      tvalid_q <= mac_tvalid;
    end
  end

  // Frame boundaries
  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b1;
      in_frame <= 1'b0;
    end else begin
      if (tvalid_q && last_q) begin
        dropping <= 1'b0;
      end
      if (beat_valid) begin
        in_frame <= !last_q;
      end
    end
  end

  assign beat_arrived = tvalid_q;
  assign beat_valid = tvalid_q && !dropping;
  assign beat.data = data_q;
  assign beat.keep = keep_q;
  assign beat.last = last_q;
  assign beat.err = err_q;
  assign beat.first = !in_frame;

  // Null beat
  always_ff @(posedge clk) begin
    if (reset) begin
      starting <= 1'b1;
      null_valid <= 1'b0;
    end else begin
      starting <= 1'b0;
      null_valid <= starting;
    end
  end

endmodule
