// Smoke test of the ring node, register block and clock control
module ring_tb;
  import rxp_pkg::*;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2.50685 ring_clk = ~ring_clk;
  end

  // Units under test
  logic clk_aon;
  logic clk_pass;
  logic clk_parse;
  logic clk_csum;
  logic clk_lookup;
  logic clk_desc;
  logic core_reset;
  logic ring_reset;
  logic scan_en = 1'b0;
  logic beat_arrived = 1'b0;
  logic busy_pass = 1'b0;
  logic busy_parse = 1'b0;
  logic busy_csum = 1'b0;
  logic busy_lookup = 1'b0;
  logic busy_desc = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;

  logic        cross_request;
  logic        cross_write;
  logic [15:0] cross_address;
  logic [63:0] cross_write_data;
  logic        cross_ack;
  logic [1:0]  cross_status;
  logic [63:0] cross_read_data;
  logic        cross_core_active;

  gue_config_t    gue_config;
  logic           table_request_valid;
  table_request_t table_request;
  logic           table_done = 1'b0;
  logic           table_not_ready = 1'b0;
  logic [63:0]    table_read_data = 64'd0;
  logic           table_ready = 1'b0;

  logic        event_valid = 1'b0;
  logic        event_dropped = 1'b0;
  descriptor_t event_descriptor = '0;

  rxp_reset_sync u_core_reset_sync (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  rxp_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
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

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Lookup stand-in: table and stash, a set delay, a clear sweep
  logic [63:0] table_memory [2048];
  logic [63:0] stash_memory [4];
  int table_delay = 4;
  int table_wait = 0;
  int table_writes = 0;
  int sweep_count = 0;

  always @(posedge clk_aon) begin
    table_done <= 1'b0;
    if (core_reset) begin
      table_wait <= 0;
      sweep_count <= 0;
      table_ready <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        stash_memory[i] <= 64'd0;
      end
    end else begin
      if (sweep_count < 256) begin
        sweep_count <= sweep_count + 1;
      end else begin
        table_ready <= 1'b1;
      end
      if (table_request_valid && !table_done) begin
        if (table_wait < table_delay) begin
          table_wait <= table_wait + 1;
        end else begin
          table_wait <= 0;
          table_done <= 1'b1;
          table_not_ready <= !table_ready && !table_request.stash;
          if (table_request.stash) begin
            table_read_data <= stash_memory[table_request.index[1:0]];
            if (table_request.write) begin
              stash_memory[table_request.index[1:0]] <= table_request.data;
              table_writes <= table_writes + 1;
            end
          end else if (table_ready) begin
            table_read_data <= table_memory[{table_request.way, table_request.index}];
            if (table_request.write) begin
              table_memory[{table_request.way, table_request.index}] <= table_request.data;
              table_writes <= table_writes + 1;
            end
          end
        end
      end
    end
  end

  // Ring output monitor
  int ring_edge = 0;
  logic [16:0] out_flits [$];
  int out_edges [$];

  always @(posedge ring_clk) begin
    ring_edge++;
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      out_flits.push_back({ring_out_first, ring_out_data});
      out_edges.push_back(ring_edge);
    end
  end

  // Ring driver
  function automatic logic [15:0] command(input int hop, input int op, input int status,
                                          input int tag);
    return {4'(hop), 2'(op), 2'(status), 8'(tag)};
  endfunction

  // Stimulus changes a little after the edge: the simulator may otherwise
  // let a flop see a value driven at its own edge
  task automatic send_flit(input logic first, input logic [15:0] data);
    @(posedge ring_clk);
    #0.2;
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
      #0.2;
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = 16'hDEAD;
    end
  endtask

  // Sends the first flits of a frame; gap idle cycles between flits
  task automatic send_frame(input logic [15:0] words [6], input int flits, input int gap);
    for (int i = 0; i < flits; i++) begin
      send_flit(i == 0, words[i]);
      if (gap > 0 && i < flits - 1) begin
        ring_idle(gap);
      end
    end
  endtask

  task automatic build_frame(input logic [15:0] head, input logic [15:0] address,
                             input logic [63:0] data, output logic [15:0] words [6]);
    words[0] = head;
    words[1] = address;
    words[2] = data[63:48];
    words[3] = data[47:32];
    words[4] = data[31:16];
    words[5] = data[15:0];
  endtask

  // Finds the output frame whose command flit is head; -1 if absent
  function automatic int find_frame(input logic [15:0] head, input int from);
    for (int i = from; i < out_flits.size(); i++) begin
      if (out_flits[i] == {1'b1, head}) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit frame_complete(input int at);
    if (at < 0 || at + 6 > out_flits.size()) begin
      return 1'b0;
    end
    for (int i = 1; i < 6; i++) begin
      if (out_flits[at + i][16]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] frame_data(input int at);
    return {out_flits[at + 2][15:0], out_flits[at + 3][15:0], out_flits[at + 4][15:0],
            out_flits[at + 5][15:0]};
  endfunction

  // Waits for a response with this tag and returns its place in out_flits
  task automatic wait_response(input int tag, input int from, input int limit, output int at);
    at = -1;
    for (int cycle = 0; cycle < limit && at < 0; cycle++) begin
      @(posedge ring_clk);
      for (int i = from; i < out_flits.size(); i++) begin
        if (out_flits[i][16] && out_flits[i][11] && out_flits[i][7:0] == 8'(tag)
            && out_flits[i][15:12] == 4'd0 && frame_complete(i)) begin
          at = i;
          break;
        end
      end
    end
  endtask

  // One register access through the node; returns status and data
  int next_tag = 1;

  task automatic access(input bit write, input logic [15:0] address, input logic [63:0] data,
                        output logic [1:0] status, output logic [63:0] value);
    logic [15:0] words [6];
    int tag;
    int from;
    int at;
    tag = next_tag;
    next_tag = (next_tag % 250) + 1;
    from = out_flits.size();
    build_frame(command(0, write ? 1 : 0, 0, tag), address, data, words);
    send_frame(words, 6, 0);
    ring_idle(1);
    wait_response(tag, from, 2000, at);
    if (at < 0) begin
      check(1'b0, $sformatf("response to tag %0d", tag));
      status = 2'bxx;
      value = 64'hx;
    end else begin
      check(out_flits[at][10] == write, "response operation");
      check(out_flits[at + 1][15:0] == address, "response address");
      status = out_flits[at][9:8];
      value = frame_data(at);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [63:0] data,
                                input logic [1:0] expected, input string what);
    logic [1:0]  status;
    logic [63:0] value;
    access(1'b1, address, data, status, value);
    check(status == expected, $sformatf("%s status %0d", what, status));
    check(value == data, $sformatf("%s data echo", what));
  endtask

  task automatic read_register(input logic [15:0] address, input logic [1:0] expected_status,
                               output logic [63:0] value, input string what);
    logic [1:0] status;
    access(1'b0, address, 64'h0123_4567_89AB_CDEF, status, value);
    check(status == expected_status, $sformatf("%s status %0d", what, status));
  endtask

  // Waits until the ring side sees the core active
  task automatic wait_core_active();
    for (int i = 0; i < 1000 && !u_ring_node.core_active_synced; i++) begin
      @(posedge ring_clk);
    end
    check(u_ring_node.core_active_synced, "core active seen by the ring side");
  endtask

  // Counter model
  longint unsigned expected_count [21];

  task automatic send_event(input bit valid, input descriptor_t descriptor, input bit dropped);
    @(posedge clk_aon);
    #0.1;
    event_valid = valid;
    event_dropped = dropped;
    event_descriptor = descriptor;
    if (valid) begin
      expected_count[0]++;
      expected_count[1] += descriptor.length;
      if (descriptor.gue) expected_count[2]++;
      if (descriptor.exception != 0) expected_count[2 + descriptor.exception]++;
      if (descriptor.outer_l4_status == L4_STATUS_BAD) expected_count[10]++;
      if (descriptor.inner_l4_status == L4_STATUS_BAD) expected_count[11]++;
      if (descriptor.outer_ipv4_bad) expected_count[12]++;
      if (descriptor.inner_ipv4_bad) expected_count[13]++;
      case (descriptor.lookup)
        LOOKUP_WAY0: expected_count[14]++;
        LOOKUP_WAY1: expected_count[15]++;
        LOOKUP_STASH: expected_count[16]++;
        LOOKUP_MISS: expected_count[17]++;
        LOOKUP_BUSY: expected_count[18]++;
        LOOKUP_NOT_READY: expected_count[19]++;
        default: ;
      endcase
      if (dropped) expected_count[20]++;
    end
  endtask

  // Clock-group ticks
  int aon_ticks = 0;
  int group_ticks [5] = '{0, 0, 0, 0, 0};

  always @(posedge clk_aon) aon_ticks++;
  always @(posedge clk_pass) group_ticks[0]++;
  always @(posedge clk_parse) group_ticks[1]++;
  always @(posedge clk_csum) group_ticks[2]++;
  always @(posedge clk_lookup) group_ticks[3]++;
  always @(posedge clk_desc) group_ticks[4]++;

  task automatic count_ticks(input int cycles, output int ticks [5]);
    int start [5];
    start = group_ticks;
    repeat (cycles) @(posedge clk);
    #0.1;
    for (int g = 0; g < 5; g++) begin
      ticks[g] = group_ticks[g] - start[g];
    end
  endtask

  function automatic bit every_group(input int ticks [5], input int expected);
    for (int g = 0; g < 5; g++) begin
      if (ticks[g] != expected) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic pulse_busy(input int group);
    @(posedge clk_aon);
    #0.1;
    case (group)
      0: busy_pass = 1'b1;
      1: busy_parse = 1'b1;
      2: busy_csum = 1'b1;
      3: busy_lookup = 1'b1;
      default: busy_desc = 1'b1;
    endcase
    @(posedge clk_aon);
    #0.1;
    {busy_pass, busy_parse, busy_csum, busy_lookup, busy_desc} = '0;
  endtask

  // Watchdog
  initial begin
    #400000;
    $display("FAIL watchdog");
    $finish;
  end

  // Tests
  logic [63:0] value;
  logic [1:0]  status;
  logic [15:0] words [6];
  logic [15:0] more [6];
  int          at;
  int          from;
  int          ticks [5];

  initial begin
    // Both resets from a random start
    ring_idle(4);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    ring_idle(4);
    check(!core_reset && !ring_reset, "resets released");

    // Clock control: quiet groups stop, activity holds a group two more cycles
    repeat (300) @(posedge clk);
    count_ticks(20, ticks);
    check(every_group(ticks, 0), "groups idle without activity");
    for (int g = 0; g < 5; g++) begin
      int start [5];
      start = group_ticks;
      pulse_busy(g);
      count_ticks(10, ticks);
      for (int other = 0; other < 5; other++) begin
        check(group_ticks[other] - start[other] == ((other == g) ? 3 : 0),
              $sformatf("group %0d after busy of group %0d: %0d ticks", other, g,
                        group_ticks[other] - start[other]));
      end
    end
    begin
      int start [5];
      start = group_ticks;
      @(posedge clk_aon);
      #0.1;
      beat_arrived = 1'b1;
      repeat (5) @(posedge clk_aon);
      #0.1;
      beat_arrived = 1'b0;
      count_ticks(10, ticks);
      for (int g = 0; g < 5; g++) begin
        check(group_ticks[g] - start[g] == 7,
              $sformatf("beat_arrived holds group %0d: %0d ticks", g, group_ticks[g] - start[g]));
      end
    end
    scan_en <= 1'b1;
    count_ticks(10, ticks);
    check(every_group(ticks, 10), "scan_en runs every group");
    scan_en <= 1'b0;
    count_ticks(10, ticks);
    check(every_group(ticks, 0), "groups stop after scan_en");

    // Register writes and reads
    wait_core_active();
    write_register(16'h0810, 64'h0000_0000_0003_1234, RING_OK, "GUE port 0 write");
    check(gue_config.port[0] == 16'h1234 && gue_config.enable[0] && gue_config.zero_checksum[0],
          "GUE port 0 register");
    read_register(16'h0810, RING_OK, value, "GUE port 0 read");
    check(value == 64'h3_1234, "GUE port 0 value");
    write_register(16'h0813, 64'hFFFF_FFFF_FFFE_ABCD, RING_OK, "GUE port 3 write");
    read_register(16'h0813, RING_OK, value, "GUE port 3 read");
    check(value == 64'h2_ABCD, "GUE port 3 value");
    check(gue_config.port[3] == 16'hABCD && !gue_config.enable[3] && gue_config.zero_checksum[3],
          "GUE port 3 register");
    read_register(16'h0820, RING_OK, value, "status read");
    check(value == 64'd1, "status table ready");
    write_register(16'h0820, 64'd5, RING_ERROR, "status write");
    write_register(16'h0905, 64'd5, RING_ERROR, "counter write");
    read_register(16'h0830, RING_ERROR, value, "unmapped read");
    read_register(16'h0915, RING_ERROR, value, "counter past the end");
    read_register(16'h1000, RING_ERROR, value, "high address");

    // Table and stash entries
    write_register(16'h0123, 64'h8000_1111_2222_3333, RING_OK, "way 0 write");
    write_register(16'h0523, 64'h8000_4444_5555_6666, RING_OK, "way 1 write");
    check(table_memory[11'h123] == 64'h8000_1111_2222_3333, "way 0 entry written");
    check(table_memory[11'h523] == 64'h8000_4444_5555_6666, "way 1 entry written");
    read_register(16'h0123, RING_OK, value, "way 0 read");
    check(value == 64'h8000_1111_2222_3333, "way 0 value");
    read_register(16'h0523, RING_OK, value, "way 1 read");
    check(value == 64'h8000_4444_5555_6666, "way 1 value");
    write_register(16'h0802, 64'h8123_0000_0000_0042, RING_OK, "stash write");
    check(stash_memory[2] == 64'h8123_0000_0000_0042, "stash entry written");
    read_register(16'h0802, RING_OK, value, "stash read");
    check(value == 64'h8123_0000_0000_0042, "stash value");

    // A request for another node: hop count lowered, two edges through
    from = out_flits.size();
    build_frame(command(1, 0, 0, 8'h40), 16'h0810, 64'h1111_2222_3333_4444, words);
    begin
      int sent_edge;
      ring_idle(1);
      sent_edge = ring_edge;
      send_frame(words, 6, 0);
      ring_idle(6);
      at = find_frame(command(0, 0, 0, 8'h40), from);
      check(frame_complete(at), "forwarded frame complete");
      if (at >= 0) begin
        check(out_flits[at + 1][15:0] == 16'h0810 && frame_data(at) == 64'h1111_2222_3333_4444,
              "forwarded flits unchanged");
        // Driven after edge sent_edge + 1 and sampled at the next edge, so
        // the next node samples it at sent_edge + 4; the monitor records the
        // edge before that
        check(out_edges[at] == sent_edge + 3, $sformatf("forwarding latency %0d",
                                                         out_edges[at] - sent_edge));
        check(out_edges[at + 5] == sent_edge + 8, "last flit latency");
      end
    end

    // A response from another node passes unchanged, gaps kept
    from = out_flits.size();
    build_frame(command(7, 3, 1, 8'h41), 16'h0020, 64'hAAAA_BBBB_CCCC_DDDD, words);
    send_frame(words, 6, 2);
    ring_idle(6);
    at = find_frame(command(7, 3, 1, 8'h41), from);
    check(frame_complete(at) && frame_data(at) == 64'hAAAA_BBBB_CCCC_DDDD, "response passes");
    check(out_edges[at + 1] - out_edges[at] == 3, "gaps between flits kept");

    // Retry in place while the node holds a request
    table_delay = 300;
    from = out_flits.size();
    build_frame(command(0, 0, 0, 8'h51), 16'h0123, 64'd0, words);
    send_frame(words, 6, 0);
    build_frame(command(0, 1, 0, 8'h52), 16'h0811, 64'h0000_0000_0001_7777, more);
    send_frame(more, 6, 0);
    ring_idle(12);
    at = find_frame(command(0, 3, RING_RETRY, 8'h52), from);
    check(frame_complete(at), "retry in place");
    if (at >= 0) begin
      check(out_flits[at + 1][15:0] == 16'h0811 && frame_data(at) == 64'h0000_0000_0001_7777,
            "retry keeps address and data");
    end
    wait_response(8'h51, from, 2000, at);
    check(at >= 0 && out_flits[at][9:8] == RING_OK && frame_data(at) == 64'h8000_1111_2222_3333,
          "held request answered after retry");
    check(gue_config.port[1] == 16'd0, "retried write not performed");

    // A response meets a stream of frames: bypass queue
    table_delay = 40;
    from = out_flits.size();
    build_frame(command(0, 0, 0, 8'h61), 16'h0523, 64'd0, words);
    send_frame(words, 6, 0);
    for (int f = 0; f < 12; f++) begin
      build_frame(command(3, 1, 0, 8'h70 + f), 16'(f), {4{16'(f)}}, more);
      send_frame(more, 6, 0);
    end
    ring_idle(30);
    begin
      int response_at;
      int previous;
      bit ordered;
      bit in_gap;
      wait_response(8'h61, from, 2000, response_at);
      check(response_at >= 0, "response sent during a stream");
      check(response_at >= 0 && frame_data(response_at) == 64'h8000_4444_5555_6666,
            "response data during a stream");
      ordered = 1'b1;
      in_gap = 1'b0;
      previous = -1;
      for (int f = 0; f < 12; f++) begin
        at = find_frame(command(2, 1, 0, 8'h70 + f), from);
        ordered &= frame_complete(at) && at > previous && frame_data(at) == {4{16'(f)}};
        in_gap |= (at == response_at + 6);
        previous = at;
      end
      check(ordered, "stream forwarded whole and in order");
      check(in_gap, "response placed between frames");
      check(out_flits.size() - from == 13 * 6, "no flit lost or added");
    end

    // Not ready in place while the core is in reset
    rst_n <= 1'b0;
    count_ticks(10, ticks);
    check(every_group(ticks, 10), "groups run in a core reset");
    ring_idle(2);
    from = out_flits.size();
    build_frame(command(0, 0, 0, 8'h81), 16'h0810, 64'h5A5A, words);
    send_frame(words, 6, 0);
    build_frame(command(4, 0, 0, 8'h82), 16'h0810, 64'h5A5A, more);
    send_frame(more, 6, 0);
    ring_idle(8);
    at = find_frame(command(0, 2, RING_NOT_READY, 8'h81), from);
    check(frame_complete(at) && frame_data(at) == 64'h5A5A, "not ready in place");
    at = find_frame(command(3, 0, 0, 8'h82), from);
    check(frame_complete(at), "forwarding during a core reset");
    rst_n <= 1'b1;
    wait_core_active();
    check(gue_config == '0, "GUE ports cleared by the core reset");
    read_register(16'h0123, RING_NOT_READY, value, "table read during the sweep");
    write_register(16'h0801, 64'h77, RING_OK, "stash write during the sweep");
    for (int i = 0; i < 300 && !table_ready; i++) begin
      @(posedge clk_aon);
    end
    read_register(16'h0820, RING_OK, value, "status after the sweep");
    check(value == 64'd1, "table ready after the sweep");

    // A core reset during a table access: answered not ready, no deadlock
    table_delay = 400;
    from = out_flits.size();
    build_frame(command(0, 1, 0, 8'h91), 16'h0234, 64'h9999, words);
    send_frame(words, 6, 0);
    ring_idle(20);
    check(table_request_valid, "table access under way");
    rst_n <= 1'b0;
    #7;
    rst_n <= 1'b1;
    wait_response(8'h91, from, 2000, at);
    check(at >= 0 && out_flits[at][9:8] == RING_NOT_READY, "core reset answers not ready");
    table_delay = 4;
    wait_core_active();
    for (int i = 0; i < 300 && !table_ready; i++) begin
      @(posedge clk_aon);
    end
    write_register(16'h0812, 64'h2_0808, RING_OK, "write after a core reset");
    check(gue_config.port[2] == 16'h0808, "write after a core reset performed");

    // A ring reset mid-frame: frame dropped, then flits up to a first flit
    from = out_flits.size();
    build_frame(command(2, 0, 0, 8'hA1), 16'h0001, 64'd1, words);
    send_frame(words, 3, 0);
    ring_rst_n <= 1'b0;
    ring_idle(1);
    @(posedge ring_clk);
    #0.1;
    check(!ring_out_valid, "output idle in a ring reset");
    ring_idle(2);
    ring_rst_n <= 1'b1;
    send_flit(1'b0, 16'h1111);
    send_flit(1'b0, 16'h2222);
    ring_idle(2);
    build_frame(command(2, 0, 0, 8'hA2), 16'h0002, 64'd2, more);
    send_frame(more, 6, 0);
    ring_idle(8);
    at = find_frame(command(1, 0, 0, 8'hA2), from);
    check(frame_complete(at) && at + 6 == out_flits.size(), "first frame after a ring reset");
    check(at - from <= 3, "held frame dropped in a ring reset");
    check(at == from || out_flits[from] == {1'b1, command(1, 0, 0, 8'hA1)},
          "stray flits dropped after a ring reset");

    // Release edges: ring_rst_n rises between E0 and E1; a first flit
    // sampled at E2 is dropped, one sampled at E3 is the first looked at
    for (int delay = 0; delay < 2; delay++) begin
      ring_idle(8);
      ring_rst_n <= 1'b0;
      ring_idle(3);
      from = out_flits.size();
      ring_rst_n <= 1'b1;
      ring_idle(delay);
      build_frame(command(2, 0, 0, 8'hA3 + delay), 16'h0003, 64'd3, words);
      send_frame(words, 6, 0);
      ring_idle(8);
      at = find_frame(command(1, 0, 0, 8'hA3 + delay), from);
      if (delay == 0) begin
        check(out_flits.size() == from, "flit sampled at E2 dropped");
      end else begin
        check(frame_complete(at) && at == from, "flit sampled at E3 taken");
      end
    end

    // A ring reset during a table access: performed once, never answered
    table_delay = 150;
    wait_core_active();
    begin
      int writes_before;
      writes_before = table_writes;
      from = out_flits.size();
      build_frame(command(0, 1, 0, 8'hB1), 16'h0345, 64'hB1B1, words);
      send_frame(words, 6, 0);
      ring_idle(10);
      check(cross_request, "request crossing before the ring reset");
      ring_rst_n <= 1'b0;
      ring_idle(1);
      ring_rst_n <= 1'b1;
      ring_idle(3);
      // Requests until one is answered done
      status = RING_NOT_READY;
      for (int attempt = 0; attempt < 20 && status != RING_OK; attempt++) begin
        access(1'b0, 16'h0812, 64'd0, status, value);
      end
      check(status == RING_OK && value == 64'h2_0808, "request after a ring reset");
      check(table_writes == writes_before + 1, "access performed once");
      wait_response(8'hB1, from, 50, at);
      check(at < 0, "no response for the reset request");
      table_delay = 4;
    end

    // Frames cut short by a new first flit
    from = out_flits.size();
    build_frame(command(0, 1, 0, 8'hC1), 16'h0811, 64'h1_1111, words);
    send_frame(words, 3, 0);
    build_frame(command(0, 1, 0, 8'hC2), 16'h0811, 64'h1_2222, more);
    send_frame(more, 6, 0);
    ring_idle(2);
    wait_response(8'hC2, from, 2000, at);
    check(at >= 0 && out_flits[at][9:8] == RING_OK, "frame after a cut-short one taken");
    check(find_frame(command(0, 3, RING_OK, 8'hC1), from) == -1, "cut-short frame discarded");
    check(gue_config.port[1] == 16'h2222, "only the whole frame performed");
    from = out_flits.size();
    build_frame(command(0, 1, 0, 8'hC5), 16'h0811, 64'h1_5555, words);
    send_frame(words, 2, 0);
    build_frame(command(2, 0, 0, 8'hC6), 16'h0006, 64'd6, more);
    send_frame(more, 6, 0);
    ring_idle(40);
    check(out_flits.size() - from == 6 && out_flits[from] == {1'b1, command(1, 0, 0, 8'hC6)},
          "request cut short by a frame for another node");
    check(gue_config.port[1] == 16'h2222, "request cut short not performed");
    from = out_flits.size();
    build_frame(command(3, 0, 0, 8'hC3), 16'h0003, 64'd3, words);
    send_frame(words, 4, 0);
    build_frame(command(3, 0, 0, 8'hC4), 16'h0004, 64'd4, more);
    send_frame(more, 6, 0);
    ring_idle(8);
    check(out_flits.size() - from == 10 && find_frame(command(2, 0, 0, 8'hC4), from) == from + 4,
          "cut-short frame forwarded as far as it came");

    // Counters from events
    rst_n <= 1'b0;
    #5;
    rst_n <= 1'b1;
    repeat (5) @(posedge clk_aon);
    for (int i = 0; i < 21; i++) begin
      expected_count[i] = 0;
    end
    for (int n = 0; n < 300; n++) begin
      descriptor_t descriptor;
      descriptor = descriptor_t'({$urandom, $urandom, $urandom});
      send_event(($urandom % 4) != 0, descriptor, ($urandom % 5) == 0);
    end
    send_event(1'b0, '0, 1'b0);
    repeat (4) @(posedge clk_aon);
    wait_core_active();
    for (int i = 0; i < 21; i++) begin
      read_register(16'h0900 + 16'(i), RING_OK, value, $sformatf("counter %0d read", i));
      check(value == expected_count[i], $sformatf("counter %0d is %0d, expected %0d", i, value,
                                                  expected_count[i]));
    end

    $display("ring: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
