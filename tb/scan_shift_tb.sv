`timescale 1ns/1ps
// Shift of random bits through every scan chain of the stitched netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int MAX_SHIFTS = 4096;
  localparam real PERIOD_NS = 10.0;

  int shifts = 2048;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire pb_tvalid;
  wire [511:0] pb_tdata;
  wire [63:0] pb_tkeep;
  wire pb_tlast;
  wire pb_terr;
  wire desc_valid;
  wire [95:0] desc_data;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;

  chiloe_rxp dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .mac_tvalid     (1'b0),
    .mac_tdata      (512'd0),
    .mac_tkeep      (64'd0),
    .mac_tlast      (1'b0),
    .mac_terr       (1'b0),
    .pb_tvalid      (pb_tvalid),
    .pb_tdata       (pb_tdata),
    .pb_tkeep       (pb_tkeep),
    .pb_tlast       (pb_tlast),
    .pb_terr        (pb_terr),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b0),
    .desc_data      (desc_data),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bit t of a stream is the one driven before, or seen after, shift edge t
  logic [MAX_SHIFTS-1:0] sent [CHAINS];
  logic [MAX_SHIFTS-1:0] seen [CHAINS];
  int moved [CHAINS];

  function automatic bit on_ring(int chain);
    return chain == RING_CHAIN;
  endfunction

  // One clock runs while the other stays low. The chains of the stopped clock
  // must hold their output, which shows that no chain crosses domains.
  task automatic shift(bit ring);
    logic [CHAINS-1:0] held;
    for (int t = 0; t < shifts; t++) begin
      held = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
        if (on_ring(chain) == ring)
          sent[chain][t] = scan_in[chain];
      end
      #(PERIOD_NS / 2.0);
      if (ring) ring_clk = 1'b1; else clk = 1'b1;
      #(PERIOD_NS / 2.0);
      if (ring) ring_clk = 1'b0; else clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring(chain) == ring)
          seen[chain][t] = scan_out[chain];
        else if (scan_out[chain] !== held[chain])
          moved[chain]++;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("shifts=%d", shifts));
    if (shifts > MAX_SHIFTS)
      shifts = MAX_SHIFTS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = 'x;
      seen[chain] = 'x;
      moved[chain] = 0;
    end

    #(PERIOD_NS);
    shift(1'b0);
    shift(1'b1);

    // Streams are printed with bit 0 last
    $display("SCAN shifts %0d period_ns %0.1f", shifts, PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d clock %s moved %0d", chain, on_ring(chain) ? "ring_clk" : "clk", moved[chain]);
      $display("SCAN chain %0d sent %b", chain, sent[chain]);
      $display("SCAN chain %0d seen %b", chain, seen[chain]);
    end
    $display("SCAN done");
    $finish(0);
  end

endmodule
