// Datapath smoke test: ingress, pass-through, frame sum and descriptor units
module tb_datapath;
  import rxp_pkg::*;

  // Clock, reset, group clocks
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic clk_aon;
  logic clk_pass;
  logic clk_parse;
  logic clk_csum;
  logic clk_lookup;
  logic clk_desc;
  logic core_reset;
  logic busy_pass;
  logic busy_csum;
  logic busy_desc;
  logic busy_beat_sum;
  logic busy_checksum;

  rxp_reset_sync u_reset_sync (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  logic beat_arrived;

  rxp_clock_control u_clock_control (
    .clk         (clk),
    .clk_aon     (clk_aon),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .beat_arrived (beat_arrived),
    .busy_pass   (busy_pass),
    .busy_parse  (1'b0),
    .busy_csum   (busy_csum),
    .busy_lookup (1'b0),
    .busy_desc   (busy_desc),
    .clk_pass    (clk_pass),
    .clk_parse   (clk_parse),
    .clk_csum    (clk_csum),
    .clk_lookup  (clk_lookup),
    .clk_desc    (clk_desc)
  );

  assign busy_csum = busy_beat_sum | busy_checksum;

  // Units under test
  logic           mac_tvalid = 1'b0;
  logic [511:0]   mac_tdata;
  logic [63:0]    mac_tkeep;
  logic           mac_tlast;
  logic           mac_terr;
  logic           pb_tvalid;
  logic [511:0]   pb_tdata;
  logic [63:0]    pb_tkeep;
  logic           pb_tlast;
  logic           pb_terr;
  logic           beat_valid;
  beat_t          beat;
  logic           null_valid;
  logic           frame_sum_valid;
  frame_sum_t     frame_sum;
  logic           parse_valid = 1'b0;
  parse_result_t  parse_result;
  logic           lookup_result_valid = 1'b0;
  lookup_result_t lookup_result;
  logic           desc_valid;
  logic           desc_ready = 1'b0;
  logic [95:0]    desc_data;
  logic           event_valid;
  logic           event_dropped;
  descriptor_t    event_descriptor;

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

  // A checksum unit alone, for the corner values of the zero test
  logic        corner_valid = 1'b0;
  logic [15:0] corner_sum;
  logic [15:0] corner_prefix;
  logic [15:0] corner_pseudo;
  logic [15:0] corner_padding;
  logic        corner_use_padding;
  logic        corner_result_valid;
  logic        corner_good;
  logic        corner_busy;

  rxp_checksum u_corner_checksum (
    .clk          (clk_aon),
    .clk_data     (clk),
    .reset        (core_reset),
    .check_valid  (corner_valid),
    .frame_sum    (corner_sum),
    .prefix       (corner_prefix),
    .pseudo       (corner_pseudo),
    .padding      (corner_padding),
    .use_padding  (corner_use_padding),
    .result_valid (corner_result_valid),
    .good         (corner_good),
    .busy         (corner_busy)
  );

  // Edge numbers: a value driven while now is n is sampled at edge n
  int now = 0;
  always @(posedge clk) now <= now + 1;

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR at edge %0d: %s", now, what);
  endfunction

  // Expectations
  typedef struct {
    int             last_edge;
    int             length;
    bit             oversize;
    bit             mac_error;
    int             sum;
    parse_result_t  parse;
    lookup_result_t lookup;
    int             parse_cycle;
    int             lookup_cycle;
  } frame_record_t;

  typedef struct {
    int           sampled;
    logic [511:0] data;
    logic [63:0]  keep;
    bit           last;
    bit           err;
  } pb_beat_t;

  pb_beat_t      pb_expect[$];
  frame_record_t sum_expect[$];
  frame_record_t made_expect[$];
  frame_record_t parse_schedule[$];
  frame_record_t lookup_schedule[$];
  descriptor_t   out_expect[$];

  // Ingress model state
  int  first_looked_edge = 1 << 30;
  bit  dropping = 1'b1;
  int  reset_generation = 0;
  int  ignore_edge = -1;
  int  held = 0;
  int  sequence_model = 0;
  int  last_parse_cycle = -1;
  int  last_lookup_cycle = -1;

  // Traffic settings
  int parse_latency_min = 3;
  int parse_latency_max = 9;
  int lookup_latency_min = 3;
  int lookup_latency_max = 11;
  int ready_percent = 100;
  int exception_percent = 30;

  // Statistics
  int frames_sent = 0;
  int descriptors = 0;
  int dropped = 0;
  int dropped_while_leaving = 0;
  int transfers = 0;
  int longest_run = 0;
  int run_length = 0;
  int statuses[3][3];
  int exceptions[8];
  int padded_frames = 0;
  int null_beats = 0;
  int worst_latency = 0;

  // Independent frame sum: 16-bit words {byte 2j, byte 2j+1}, end-around carry
  function automatic int reference_sum(byte unsigned bytes[$]);
    longint total = 0;
    for (int j = 0; j < bytes.size(); j += 2) begin
      int word = int'(bytes[j]) << 8;
      if (j + 1 < bytes.size()) word += int'(bytes[j+1]);
      total += word;
    end
    return int'(total % 65535);
  endfunction

  function automatic int ones(int value);
    return value % 65535;
  endfunction

  // Descriptor as the interface document defines it
  function automatic descriptor_t expected_descriptor(frame_record_t record, int number);
    descriptor_t expected = '0;
    int datagram_end = int'(record.parse.expected_length);
    bit ends_early = datagram_end < record.length;
    bit too_short = datagram_end > record.length;
    bit padded = ends_early && record.length <= 60;
    logic [2:0] exception;
    int outer_total;
    int inner_total;
    int padding = padded ? ones(record.parse.padding) : 0;

    if (record.mac_error) exception = EXC_MAC_ERROR;
    else if (record.oversize) exception = EXC_LENGTH;
    else if (record.parse.exception != EXC_NONE) exception = record.parse.exception;
    else if (record.parse.length_check && (too_short || (ends_early && record.length > 60))) exception = EXC_LENGTH;
    else exception = EXC_NONE;

    expected.sequence_number = 12'(number);
    expected.length = LENGTH_BITS'(record.length);
    expected.exception = exception;
    if (exception == EXC_NONE) begin
      outer_total = (record.sum + 65535 - ones(record.parse.outer_prefix) + 65535 - padding + ones(record.parse.outer_pseudo)) % 65535;
      inner_total = (record.sum + 65535 - ones(record.parse.inner_prefix) + 65535 - padding + ones(record.parse.inner_pseudo)) % 65535;
      expected.queue = record.lookup.queue;
      expected.policy = record.lookup.policy;
      expected.lookup = record.lookup.status;
      case (record.parse.outer_l4_mode)
        L4_MODE_VERIFY: expected.outer_l4_status = (outer_total == 0) ? L4_STATUS_GOOD : L4_STATUS_BAD;
        L4_MODE_FAIL: expected.outer_l4_status = L4_STATUS_BAD;
        default: expected.outer_l4_status = L4_STATUS_NONE;
      endcase
      case (record.parse.inner_l4_mode)
        L4_MODE_VERIFY: expected.inner_l4_status = (inner_total == 0) ? L4_STATUS_GOOD : L4_STATUS_BAD;
        L4_MODE_FAIL: expected.inner_l4_status = L4_STATUS_BAD;
        default: expected.inner_l4_status = L4_STATUS_NONE;
      endcase
      expected.outer_ipv4_bad = record.parse.outer_ipv4_bad;
      expected.inner_ipv4_bad = record.parse.inner_ipv4_bad;
      expected.outer_v6 = record.parse.outer_v6;
      expected.inner_v6 = record.parse.inner_v6;
      expected.gue = record.parse.gue;
      expected.gue_version = record.parse.gue_version;
      expected.gue_port_index = record.parse.gue_port_index;
      expected.vlan_count = record.parse.vlan_count;
      expected.inner_l4 = record.parse.inner_l4;
      expected.is_ip = record.parse.is_ip;
      expected.vni = record.parse.vni;
    end
    return expected;
  endfunction

  // Stand-in parse result: random fields, lengths near the frame's, and a
  // pseudo-header sum that makes the checksum good half of the time
  function automatic parse_result_t make_parse(int length, int sum);
    parse_result_t parse;
    int choice = $urandom_range(99);
    int datagram_end;
    int padding;
    parse = parse_result_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
    parse.exception = ($urandom_range(99) < exception_percent) ? 3'($urandom_range(7, 2)) : EXC_NONE;
    parse.length_check = $urandom_range(99) < 85;
    if (choice < 50) datagram_end = length;
    else if (choice < 75) datagram_end = length - $urandom_range((length > 40) ? 40 : length - 1, 1);
    else if (choice < 90) datagram_end = length + $urandom_range(100, 1);
    else datagram_end = $urandom_range(131071);
    parse.expected_length = 17'(datagram_end);
    parse.outer_l4_mode = 2'($urandom_range(99) < 70 ? 1 : $urandom_range(2));
    parse.inner_l4_mode = 2'($urandom_range(99) < 70 ? 1 : $urandom_range(2));
    padding = (datagram_end < length && length <= 60) ? ones(parse.padding) : 0;
    if ($urandom_range(1)) parse.outer_pseudo = 16'((ones(parse.outer_prefix) + padding + 65535 - sum) % 65535);
    if ($urandom_range(1)) parse.inner_pseudo = 16'((ones(parse.inner_prefix) + padding + 65535 - sum) % 65535);
    return parse;
  endfunction

  function automatic lookup_result_t make_lookup();
    lookup_result_t lookup;
    lookup.status = 3'($urandom_range(6));
    lookup.queue = 10'($urandom);
    lookup.policy = 5'($urandom);
    return lookup;
  endfunction

  // Resets, applied between edges
  task automatic reset_fall();
    rst_n = 1'b0;
    reset_generation++;
    ignore_edge = now;
    first_looked_edge = 1 << 30;
    dropping = 1'b1;
    pb_expect.delete();
    sum_expect.delete();
    made_expect.delete();
    parse_schedule.delete();
    lookup_schedule.delete();
    out_expect.delete();
    held = 0;
    sequence_model = 0;
    last_parse_cycle = -1;
    last_lookup_cycle = -1;
    run_length = 0;
  endtask

  // rst_n rises between E0 and E1, and now is E1: the first beat looked at is
  // sampled at E3, and the null beat leaves as a beat sampled at E3 would.
  task automatic reset_rise();
    pb_beat_t null_beat;
    rst_n = 1'b1;
    first_looked_edge = now + 2;
    null_beat.sampled = now + 2;
    null_beat.data = '0;
    null_beat.keep = '0;
    null_beat.last = 1'b1;
    null_beat.err = 1'b1;
    pb_expect.push_back(null_beat);
  endtask

  // Reset events requested by edge number
  int fall_at = -1;
  int rise_at = -1;

  task automatic reset_events();
    if (now == fall_at) reset_fall();
    if (now == rise_at) reset_rise();
  endtask

  task automatic idle_cycle();
    reset_events();
    mac_tvalid = 1'b0;
    mac_tdata = {16{$urandom}};
    mac_tkeep = 64'($urandom);
    mac_tlast = 1'($urandom);
    mac_terr = 1'($urandom);
    @(negedge clk);
  endtask

  // One frame of length bytes, with idle cycles between beats
  task automatic send_frame(int length, bit error, int gap_percent);
    byte unsigned bytes[$];
    int beats = (length + BEAT_BYTES - 1) / BEAT_BYTES;
    int error_beat = $urandom_range(beats - 1);
    bit accepted_first = 1'b0;
    int generation = -1;
    int last_edge = 0;
    frame_record_t record;

    for (int k = 0; k < length; k++) bytes.push_back(8'($urandom));
    for (int b = 0; b < beats; b++) begin
      pb_beat_t expected;
      bit accepted = 1'b0;
      while ($urandom_range(99) < gap_percent) idle_cycle();
      reset_events();
      mac_tvalid = 1'b1;
      mac_tkeep = '0;
      mac_tdata = {16{$urandom}};
      for (int k = 0; k < BEAT_BYTES; k++) begin
        if (b * BEAT_BYTES + k < length) begin
          mac_tdata[8*k +: 8] = bytes[b * BEAT_BYTES + k];
          mac_tkeep[k] = 1'b1;
        end
      end
      mac_tlast = b == beats - 1;
      mac_terr = error && b == error_beat;

      // Drop rule
      if (rst_n && now >= first_looked_edge) begin
        if (dropping) begin
          if (mac_tlast) dropping = 1'b0;
        end else begin
          accepted = 1'b1;
        end
      end
      if (accepted) begin
        expected.sampled = now;
        expected.data = mac_tdata;
        expected.keep = mac_tkeep;
        expected.last = mac_tlast;
        expected.err = mac_terr;
        pb_expect.push_back(expected);
        if (b == 0) begin
          accepted_first = 1'b1;
          generation = reset_generation;
        end
        last_edge = now;
      end
      @(negedge clk);
    end
    mac_tvalid = 1'b0;

    if (accepted_first && generation == reset_generation) begin
      int parse_cycle = last_edge + $urandom_range(parse_latency_max, parse_latency_min);
      int lookup_cycle = last_edge + $urandom_range(lookup_latency_max, lookup_latency_min);
      frames_sent++;
      record.last_edge = last_edge;
      record.length = (length > 16383) ? 16383 : length;
      record.oversize = length > 16383;
      record.mac_error = error;
      record.sum = reference_sum(bytes);
      record.parse = make_parse(record.length, record.sum);
      record.lookup = make_lookup();
      record.parse_cycle = (parse_cycle > last_parse_cycle) ? parse_cycle : last_parse_cycle + 1;
      record.lookup_cycle = (lookup_cycle > last_lookup_cycle) ? lookup_cycle : last_lookup_cycle + 1;
      last_parse_cycle = record.parse_cycle;
      last_lookup_cycle = record.lookup_cycle;
      sum_expect.push_back(record);
      made_expect.push_back(record);
      parse_schedule.push_back(record);
      lookup_schedule.push_back(record);
    end
  endtask

  // Stand-in parser and lookup streams: a result scheduled for cycle c is
  // driven after edge c and sampled at edge c+1
  always @(negedge clk) begin
    parse_valid = 1'b0;
    parse_result = parse_result_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
    if (parse_schedule.size() > 0 && parse_schedule[0].parse_cycle == now - 1) begin
      automatic frame_record_t record = parse_schedule.pop_front();
      parse_valid = 1'b1;
      parse_result = record.parse;
    end
    lookup_result_valid = 1'b0;
    lookup_result = lookup_result_t'($urandom);
    if (lookup_schedule.size() > 0 && lookup_schedule[0].lookup_cycle == now - 1) begin
      automatic frame_record_t record = lookup_schedule.pop_front();
      lookup_result_valid = 1'b1;
      lookup_result = record.lookup;
    end
    desc_ready = $urandom_range(99) < ready_percent;
  end

  // The first edge after rst_n falls clears both port valids, so they are
  // sampled low from the second edge on
  always @(posedge clk) begin
    if (ignore_edge >= 0 && now == ignore_edge + 1 && (pb_tvalid !== 1'b0 || desc_valid !== 1'b0))
      fail("pb_tvalid or desc_valid high at the second edge of a reset");
  end

  // Pass-through: every accepted beat at edge n + 4, and nothing else
  always @(posedge clk) begin
    if (now != ignore_edge) begin
      if (pb_tvalid) begin
        if (pb_expect.size() == 0) begin
          fail("pb beat with none expected");
        end else begin
          automatic pb_beat_t expected = pb_expect.pop_front();
          if (now != expected.sampled + 4) fail($sformatf("pb beat sampled at %0d for a beat sampled at %0d", now, expected.sampled));
          if (pb_tdata != expected.data || pb_tkeep != expected.keep || pb_tlast != expected.last || pb_terr != expected.err)
            fail("pb beat differs");
          if (expected.keep == '0) null_beats++;
        end
      end else if (pb_expect.size() > 0 && pb_expect[0].sampled + 4 <= now) begin
        fail($sformatf("pb beat of edge %0d missing", pb_expect[0].sampled));
        void'(pb_expect.pop_front());
      end
    end
  end

  // Frame sums: three cycles after the last beat's beat_valid
  always @(posedge clk) begin
    if (now != ignore_edge && frame_sum_valid) begin
      if (sum_expect.size() == 0) begin
        fail("frame sum with no frame");
      end else begin
        automatic frame_record_t record = sum_expect.pop_front();
        if (now - 1 != record.last_edge + 3) fail($sformatf("frame sum in cycle %0d, last beat at %0d", now - 1, record.last_edge));
        if (ones(frame_sum.sum) != record.sum) fail($sformatf("frame sum %04x, expected %04x", frame_sum.sum, record.sum));
        if (frame_sum.length != LENGTH_BITS'(record.length) || frame_sum.oversize != record.oversize || frame_sum.mac_error != record.mac_error)
          fail("frame length or flags differ");
      end
    end
  end

  // Descriptors made, drop rule and the desc_* port
  always @(posedge clk) begin
    if (now != ignore_edge) begin
      if (desc_valid != (held != 0)) fail($sformatf("desc_valid %0d with %0d held", desc_valid, held));
      if (event_valid) begin
        if (made_expect.size() == 0) begin
          fail("descriptor with no frame");
        end else begin
          automatic frame_record_t record = made_expect.pop_front();
          automatic descriptor_t expected = expected_descriptor(record, sequence_model);
          automatic int last_input = record.last_edge + 3;
          if (record.parse_cycle > last_input) last_input = record.parse_cycle;
          if (record.lookup_cycle > last_input) last_input = record.lookup_cycle;
          if (now - 1 != last_input + 2) fail($sformatf("descriptor made in cycle %0d, last input in cycle %0d", now - 1, last_input));
          if (now - record.last_edge > worst_latency) worst_latency = now - record.last_edge;
          if (now - record.last_edge > 16) fail("descriptor later than 16 cycles");
          if (event_descriptor != expected) fail($sformatf("descriptor %024x, expected %024x", event_descriptor, expected));
          if (event_dropped != (held == 8)) fail($sformatf("dropped %0d with %0d held", event_dropped, held));
          sequence_model++;
          descriptors++;
          exceptions[expected.exception]++;
          statuses[0][expected.outer_l4_status]++;
          statuses[1][expected.inner_l4_status]++;
          if (expected.exception == EXC_NONE && record.length <= 60 && int'(record.parse.expected_length) < record.length) padded_frames++;
          if (event_dropped) begin
            dropped++;
            if (desc_valid && desc_ready) dropped_while_leaving++;
          end else begin
            out_expect.push_back(expected);
          end
        end
      end
      if (desc_valid && desc_ready) begin
        transfers++;
        run_length++;
        if (run_length > longest_run) longest_run = run_length;
        if (out_expect.size() == 0) fail("descriptor left with none expected");
        else if (desc_data != out_expect.pop_front()) fail("desc_data differs");
      end else begin
        run_length = 0;
      end
      held = held + ((event_valid && !event_dropped) ? 1 : 0) - ((desc_valid && desc_ready) ? 1 : 0);
    end
  end

  // Test sequence
  task automatic traffic(int frames, int length_min, int length_max, int gap_percent, int error_percent);
    repeat (frames) send_frame($urandom_range(length_max, length_min), $urandom_range(99) < error_percent, gap_percent);
  endtask

  task automatic drain();
    int saved = ready_percent;
    ready_percent = 100;
    repeat (40) idle_cycle();
    ready_percent = saved;
    if (made_expect.size() != 0 || out_expect.size() != 0 || pb_expect.size() != 0 || held != 0)
      fail("not drained");
  endtask

  // Every combination of the values next to both zeros, and a random one
  task automatic checksum_corners();
    logic [15:0] values[5] = '{16'h0000, 16'hFFFF, 16'h0001, 16'hFFFE, 16'h0000};
    bit expected[$];
    int goods = 0;
    for (int n = 0; n < 5 * 5 * 5 * 5 * 2; n++) begin
      int total;
      values[4] = 16'($urandom);
      corner_valid = 1'b1;
      corner_sum = values[n % 5];
      corner_prefix = values[(n / 5) % 5];
      corner_pseudo = values[(n / 25) % 5];
      corner_padding = values[(n / 125) % 5];
      corner_use_padding = n >= 625;
      total = ones(corner_sum) + 65535 - ones(corner_prefix) + ones(corner_pseudo);
      if (corner_use_padding) total += 65535 - ones(corner_padding);
      expected.push_back(total % 65535 == 0);
      @(negedge clk);
      if (corner_result_valid) begin
        if (corner_good != expected.pop_front()) fail($sformatf("checksum corner %0d", n));
        if (corner_good) goods++;
      end
    end
    corner_valid = 1'b0;
    @(negedge clk);
    if (!corner_result_valid || corner_good != expected.pop_front()) fail("last checksum corner");
    if (corner_good) goods++;
    $display("checksum corners: %0d good of 1250", goods);
  endtask

  initial begin
    // Power-up: the start state is random until the first reset, which
    // falls before the first edge
    #0.1;
    reset_fall();
    repeat (5) idle_cycle();

    // Release with one-beat frames on every edge: the beats at E1 and E2 are
    // not looked at, the one at E3 is dropped and ends the dropping, and the
    // frame at E4 gets sequence number 0.
    rise_at = now;
    traffic(40, 60, 64, 0, 0);
    drain();

    // Random traffic
    ready_percent = 70;
    traffic(300, 60, 700, 20, 10);
    drain();

    // Back-to-back one-beat frames, a descriptor every cycle
    ready_percent = 100;
    parse_latency_min = 9;
    parse_latency_max = 9;
    lookup_latency_min = 11;
    lookup_latency_max = 11;
    traffic(120, 60, 64, 0, 5);
    parse_latency_min = 3;
    parse_latency_max = 3;
    traffic(120, 60, 64, 0, 5);
    parse_latency_min = 9;
    parse_latency_max = 9;
    lookup_latency_min = 3;
    lookup_latency_max = 3;
    traffic(120, 60, 64, 0, 5);
    drain();
    if (longest_run < 100) fail($sformatf("longest run of transfers %0d", longest_run));

    // FIFO full: eight held, the rest dropped, also while one leaves
    parse_latency_min = 3;
    parse_latency_max = 9;
    lookup_latency_min = 3;
    lookup_latency_max = 11;
    ready_percent = 0;
    traffic(20, 60, 64, 0, 0);
    repeat (20) idle_cycle();
    ready_percent = 30;
    traffic(200, 60, 64, 0, 0);
    drain();

    // Long frames: the length saturates at 16,383
    ready_percent = 100;
    send_frame(16383, 1'b0, 0);
    send_frame(16384, 1'b0, 0);
    send_frame(16500, 1'b0, 10);
    send_frame(16500, 1'b1, 0);
    exception_percent = 100;
    send_frame(16384, 1'b0, 0);
    send_frame(60, 1'b0, 0);
    exception_percent = 30;
    drain();

    // Reset in the middle of a frame with descriptors waiting, released
    // while a long frame is in flight
    ready_percent = 0;
    traffic(6, 60, 200, 0, 0);
    fall_at = now + 3;
    rise_at = now + 8;
    traffic(3, 300, 600, 10, 0);
    ready_percent = 80;
    traffic(100, 60, 400, 20, 10);
    drain();

    // Short release: the beat sampled at E3 has no tlast
    fall_at = now + 2;
    rise_at = now + 6;
    traffic(4, 150, 250, 0, 0);
    traffic(50, 60, 300, 10, 10);
    drain();

    checksum_corners();

    $display("frames %0d, descriptors %0d, dropped %0d (%0d while one left), transfers %0d, longest run %0d",
             frames_sent, descriptors, dropped, dropped_while_leaving, transfers, longest_run);
    $display("null beats %0d, padded frames %0d, worst latency %0d cycles", null_beats, padded_frames, worst_latency);
    $display("exceptions %p, outer L4 %p, inner L4 %p", exceptions, statuses[0], statuses[1]);
    if (null_beats != 3) fail($sformatf("%0d null beats", null_beats));
    if (dropped_while_leaving == 0) fail("no descriptor dropped while one left");
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
