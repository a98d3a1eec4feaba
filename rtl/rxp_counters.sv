// Statistics counters, counted from the descriptor events
module rxp_counters
  import rxp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        event_valid,
  input  logic        event_dropped,
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t event_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  select,
  output logic [63:0] count
);

  localparam int COUNTERS = 21;
  localparam int BYTES = 1;

  // Event decode, in register order from 0x0900
  logic [COUNTERS-1:0] hits;

  always_comb begin
    hits[0] = 1'b1;
    hits[BYTES] = 1'b1;
    hits[2] = event_descriptor.gue;
    for (int exception = 1; exception < 8; exception++) begin
      hits[2 + exception] = (event_descriptor.exception == 3'(exception));
    end
    hits[10] = (event_descriptor.outer_l4_status == L4_STATUS_BAD);
    hits[11] = (event_descriptor.inner_l4_status == L4_STATUS_BAD);
    hits[12] = event_descriptor.outer_ipv4_bad;
    hits[13] = event_descriptor.inner_ipv4_bad;
    hits[14] = (event_descriptor.lookup == LOOKUP_WAY0);
    hits[15] = (event_descriptor.lookup == LOOKUP_WAY1);
    hits[16] = (event_descriptor.lookup == LOOKUP_STASH);
    hits[17] = (event_descriptor.lookup == LOOKUP_MISS);
    hits[18] = (event_descriptor.lookup == LOOKUP_BUSY);
    hits[19] = (event_descriptor.lookup == LOOKUP_NOT_READY);
    hits[20] = event_dropped;
  end

  // Registered so that the adders start from flip-flops
  logic [COUNTERS-1:0]    event_hits;
  logic [LENGTH_BITS-1:0] event_length;

  always_ff @(posedge clk) begin
    event_hits <= hits & {COUNTERS{event_valid}};
    event_length <= event_descriptor.length;
  end

  // Counters
  logic [63:0] counter [COUNTERS];

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (reset) begin
        counter[index] <= 64'd0;
      end else if (event_hits[index]) begin
        counter[index] <= counter[index] + ((index == BYTES) ? 64'(event_length) : 64'd1);
      end
    end
  end

  assign count = counter[select];

endmodule
