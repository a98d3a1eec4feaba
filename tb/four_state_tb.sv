`timescale 1ns/1ps
// Start from X in four states: after both resets no control output is unknown
module four_state_tb;
  import rxp_model_pkg::*;
  import rxp_bench_pkg::*;

  localparam real PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.37;
  localparam int REPORT_LIMIT = 10;

  int frame_count = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic mac_tvalid = 1'b0;
  logic [511:0] mac_tdata = '0;
  logic [63:0] mac_tkeep = '0;
  logic mac_tlast = 1'b0;
  logic mac_terr = 1'b0;
  logic desc_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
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
  wire [15:0] scan_out;

  chiloe_rxp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mac_tvalid     (mac_tvalid),
    .mac_tdata      (mac_tdata),
    .mac_tkeep      (mac_tkeep),
    .mac_tlast      (mac_tlast),
    .mac_terr       (mac_terr),
    .pb_tvalid      (pb_tvalid),
    .pb_tdata       (pb_tdata),
    .pb_tkeep       (pb_tkeep),
    .pb_tlast       (pb_tlast),
    .pb_terr        (pb_terr),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  rxp_random random = new(64'd7);
  rxp_frame_builder builder = new(random);
  flow_table keys = new();
  frame_recipes recipes = new(random, builder, keys);
  mac_source mac = new(random);
  bit [17:0] ring_flits[$];
  bit stalling = 0;

  // Clocks
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // MAC and ring drivers
  always @(negedge clk) begin
    mac_slot_t slot;
    slot.valid = 1'b0;
    slot.data = '0;
    slot.keep = '0;
    slot.last = 1'b0;
    slot.err = 1'b0;
    if (mac.slots.size() > 0)
      slot = mac.slots.pop_front();
    mac_tvalid = slot.valid;
    mac_tdata = slot.data;
    mac_tkeep = slot.keep;
    mac_tlast = slot.last;
    mac_terr = slot.err;
  end

  // The queue manager stalls now and then, away from both clock edges
  always @(posedge clk) begin
    #(0.25 * PERIOD_NS);
    desc_ready = stalling ? random.chance(70) : 1'b1;
  end

  always @(negedge ring_clk) begin
    automatic bit [17:0] flit = '0;
    if (ring_flits.size() > 0)
      flit = ring_flits.pop_front();
    ring_in_valid = flit[17];
    ring_in_first = flit[16];
    ring_in_data = flit[15:0];
  end

  function automatic void ring_send(int hop, int op, int tag, bit [15:0] address, bit [63:0] data);
    ring_packet packet = new();
    packet.request(hop, op, tag, address, data);
    foreach (packet.flit[k])
      ring_flits.push_back({1'b1, k == 0, packet.flit[k]});
  endfunction

  // Outputs seen between the clock edges
  bit checking = 0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknown[string];
  int checked[string];
  int pb_beats = 0;
  int descriptors = 0;
  int ring_out_flits = 0;

  // Narrower outputs arrive zero-extended, so only their own bits can be unknown
  function automatic void check(string name, logic [95:0] value);
    checked[name]++;
    if ($isunknown(value)) begin
      unknown[name]++;
      if (unknown[name] <= REPORT_LIMIT)
        $display("FOUR_STATE unknown %s at %0.3f ns: %0h", name, $realtime, value);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      check("pb_tvalid", pb_tvalid);
      check("pb_tlast", pb_tlast);
      check("pb_terr", pb_terr);
      check("desc_valid", desc_valid);
      if (pb_tvalid === 1'b1) begin
        pb_beats++;
        check("pb_tkeep", pb_tkeep);
      end
      if (desc_valid === 1'b1) begin
        if (desc_ready === 1'b1)
          descriptors++;
        check("desc_data", desc_data);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycles++;
      check("ring_out_valid", ring_out_valid);
      check("ring_out_first", ring_out_first);
      if (ring_out_valid === 1'b1)
        ring_out_flits++;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_drain();
    while (ring_flits.size() > 0)
      @(posedge ring_clk);
    repeat (40) @(posedge ring_clk);
  endtask

  // Both resets from time zero, the ring's released first, as at power-up
  initial begin
    automatic int failures = 0;
    void'($value$plusargs("frames=%d", frame_count));
    repeat (5) @(posedge ring_clk);
    #(0.41 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(0.31 * PERIOD_NS);
    rst_n = 1'b1;
    checking = 1;

    // Registers over the ring while the table is swept, then one passing frame
    ring_send(0, OP_WRITE, 1, ADDR_GUE_PORT, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
    ring_send(0, OP_READ, 2, ADDR_STATUS, 64'd0);
    ring_send(2, OP_READ, 3, ADDR_STATUS, 64'd0);

    // Frames during the sweep, then after it with a stalling queue manager
    cycles(20);
    for (int k = 0; k < 4; k++)
      void'(mac.queue_frame(recipes.random_frame(), 20));
    cycles(300);
    ring_send(0, OP_WRITE, 4, ADDR_GUE_PORT, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
    stalling = 1;
    for (int k = 0; k < frame_count; k++) begin
      automatic rxp_frame frame = recipes.random_frame();
      void'(mac.queue_frame(frame, random.chance(50) ? 10 : 0));
      if (random.chance(30))
        mac.queue_idle(random.range(1, 12));
    end
    while (mac.slots.size() > 0)
      @(posedge clk);
    ring_send(0, OP_READ, 5, ADDR_COUNTER + 16'(CNT_FRAMES), 64'd0);
    cycles(60);
    stalling = 0;
    cycles(60);
    ring_drain();
    checking = 0;

    $display("FOUR_STATE cycles %0d ring_cycles %0d pb_beats %0d descriptors %0d ring_flits %0d",
             core_cycles, ring_cycles, pb_beats, descriptors, ring_out_flits);
    foreach (checked[name]) begin
      $display("FOUR_STATE signal %s checked %0d unknown %0d", name, checked[name],
               unknown.exists(name) ? unknown[name] : 0);
      if (unknown.exists(name))
        failures += unknown[name];
    end
    if (failures > 0)
      $error("%0d unknown control outputs after reset", failures);
    $display("FOUR_STATE done");
    $finish(0);
  end

endmodule
