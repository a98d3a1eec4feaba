// Three register stages behind the ingress register, so a beat sampled at
// mac_* at edge n is sampled from pb_* at edge n+4. The null beat is formed
// as it enters the first stage. Data stages load at every tick of the group
// clock and are only meaningful under their valid bit.
module rxp_passthrough
  import rxp_pkg::*;
(
  input  logic         clk,
  input  logic         clk_data,
  input  logic         reset,

  input  logic         beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_t        beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         null_valid,
  output logic         busy,

  output logic         pb_tvalid,
  output logic [511:0] pb_tdata,
  output logic [63:0]  pb_tkeep,
  output logic         pb_tlast,
  output logic         pb_terr
);

  localparam int STAGES = 3;

  logic [STAGES-1:0]               valid;
  logic [STAGES-1:0][511:0]        data;
  logic [STAGES-1:0][63:0]         keep;
  logic [STAGES-1:0]               last;
  logic [STAGES-1:0]               err;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], beat_valid || null_valid};
    end
  end

  // Null beat with zero data and keep, and tlast and terr set
  always_ff @(posedge clk_data) begin
    data[0] <= beat.data & {512{!null_valid}};
    keep[0] <= beat.keep & {64{!null_valid}};
    last[0] <= (beat.last && beat_valid) || null_valid;
    err[0] <= (beat.err && beat_valid) || null_valid;
    for (int stage = 1; stage < STAGES; stage++) begin
      data[stage] <= data[stage-1];
      keep[stage] <= keep[stage-1];
      last[stage] <= last[stage-1];
      err[stage] <= err[stage-1];
    end
  end

  assign busy = beat_valid || null_valid || (|valid);

  assign pb_tvalid = valid[STAGES-1];
  assign pb_tdata = data[STAGES-1];
  assign pb_tkeep = keep[STAGES-1];
  assign pb_tlast = last[STAGES-1];
  assign pb_terr = err[STAGES-1];

endmodule
