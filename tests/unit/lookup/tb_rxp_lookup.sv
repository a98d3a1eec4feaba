// Smoke test of the lookup unit against a reference model of the table
module tb_rxp_lookup;
  import rxp_pkg::*;

  // Clocks and reset
  logic clk = 1'b0;
  logic clk_gate = 1'b0;
  logic clk_data;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // The group clock ticks only after a cycle in which reset or busy was high,
  // with none of the extra cycles that the real clock control adds, so that a
  // missing term of busy shows up as a failure.
  logic busy;

  always @(negedge clk) begin
    clk_gate <= reset | busy;
  end

  assign clk_data = clk & clk_gate;

  // Unit under test
  logic            lookup_request_valid = 1'b0;
  lookup_request_t lookup_request = '0;
  logic            lookup_result_valid;
  lookup_result_t  lookup_result;
  logic            table_request_valid = 1'b0;
  table_request_t  table_request = '0;
  logic            table_done;
  logic            table_not_ready;
  logic [63:0]     table_read_data;
  logic            table_ready;

  rxp_lookup u_lookup (
    .clk                  (clk),
    .clk_data             (clk_data),
    .reset                (reset),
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
    .busy                 (busy)
  );

  // Reference hash, with the masks of the interface's Lookup section typed again
  localparam logic [47:0] REF_MASK [20] = '{
    48'h9ac699f24834, 48'h0d36a3648a0f, 48'h7517d34775b6, 48'hc4b5d56ff13a,
    48'h0cf89ef6cb00, 48'h28e2ad748e82, 48'hf2ff36b40d50, 48'hc605220c6b23,
    48'h39149500b772, 48'h3575e2a5fa49,
    48'h4bb5860a96d0, 48'hc5f56bd11404, 48'h15ddeb55c3f6, 48'hcc6e3bca97d2,
    48'hc52a0b52923c, 48'h927f34cabe67, 48'h1ff6fbcba3d0, 48'h137537c37aa4,
    48'h097f39077f7a, 48'h25ca1b67b60b
  };

  function automatic logic [9:0] ref_hash(int way, logic [47:0] key);
    logic [9:0] value;
    value = '0;
    for (int b = 0; b < 10; b++) begin
      for (int i = 0; i < 48; i++) begin
        if (REF_MASK[10 * way + b][i] && key[i]) begin
          value[b] = ~value[b];
        end
      end
    end
    return value;
  endfunction

  // Reference table, with the value before the last write and the cycle in
  // which that write was performed
  logic [63:0] table_now [2][1024];
  logic [63:0] table_old [2][1024];
  longint      table_cycle [2][1024];
  logic [63:0] stash_now [4];
  logic [63:0] stash_old [4];
  longint      stash_cycle [4];
  int          performed_sram [longint];

  function automatic logic [63:0] table_seen(int way, int index, longint issue);
    return (table_cycle[way][index] < issue) ? table_now[way][index] : table_old[way][index];
  endfunction

  function automatic logic [63:0] stash_seen(int entry, longint issue);
    return (stash_cycle[entry] < issue) ? stash_now[entry] : stash_old[entry];
  endfunction

  function automatic logic entry_hits(logic [63:0] entry, logic [47:0] key);
    return entry[63] && entry[62:15] == key;
  endfunction

  task automatic clear_model();
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < 1024; i++) begin
        table_now[w][i] = '0;
        table_old[w][i] = '0;
        table_cycle[w][i] = -1;
      end
    end
    for (int e = 0; e < 4; e++) begin
      stash_now[e] = '0;
      stash_old[e] = '0;
      stash_cycle[e] = -1;
    end
    performed_sram.delete();
  endtask

  // Expected result of a lookup, from the model as its issue cycle saw it
  typedef struct {
    longint      issue;
    logic        needed;
    logic [47:0] key;
    logic        ready;
  } lookup_t;

  function automatic lookup_result_t expected_result(lookup_t item);
    lookup_result_t result;
    logic [9:0]     hash;
    logic [63:0]    entry;
    logic [1:0]     blocked;
    result = '0;
    if (!item.needed) begin
      return result;
    end
    if (!item.ready) begin
      result.status = LOOKUP_NOT_READY;
      return result;
    end
    for (int e = 0; e < 4; e++) begin
      entry = stash_seen(e, item.issue);
      if (entry_hits(entry, item.key)) begin
        result = {LOOKUP_STASH, entry[14:0]};
        return result;
      end
    end
    blocked = '0;
    for (int w = 0; w < 2; w++) begin
      hash = ref_hash(w, item.key);
      blocked[w] = performed_sram.exists(item.issue) && performed_sram[item.issue] == 4 * w + int'(hash[9:8]);
      entry = table_seen(w, int'(hash), item.issue);
      if (!blocked[w] && entry_hits(entry, item.key)) begin
        result = {(w == 0) ? LOOKUP_WAY0 : LOOKUP_WAY1, entry[14:0]};
        return result;
      end
    end
    result.status = (blocked != 0) ? LOOKUP_BUSY : LOOKUP_MISS;
    return result;
  endfunction

  // Cycle count, errors and tallies
  longint         cycle = 0;
  int             errors = 0;
  int             status_count [8];
  lookup_t        expect_queue [$];
  lookup_result_t result_log [longint];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // Table access in progress, as the register block holds it
  logic           access_active = 1'b0;
  table_request_t access;
  longint         access_start;
  logic           access_ready;
  logic           access_done_seen;
  longint         access_done_cycle;
  logic [63:0]    access_data;

  task automatic observe_table();
    longint performed;
    int     way;
    int     index;
    if (!table_done) begin
      return;
    end
    if (!access_active || access_done_seen) begin
      fail("table_done without a request");
      return;
    end
    access_done_seen = 1'b1;
    access_done_cycle = cycle;
    access_data = table_read_data;
    if (table_not_ready !== (!access.stash && !access_ready)) begin
      fail($sformatf("table_not_ready is %0b", table_not_ready));
    end
    if (table_not_ready) begin
      if (cycle != access_start + 1) begin
        fail("not-ready answer is late");
      end
      return;
    end
    performed = (access.write || access.stash) ? cycle - 1 : cycle - 3;
    if (performed < access_start) begin
      fail("table access done too early");
    end
    way = int'(access.way);
    index = int'(access.index);
    if (access.stash) begin
      if (!access.write && table_read_data !== stash_now[index % 4]) begin
        fail($sformatf("stash %0d read %h, expected %h", index % 4, table_read_data, stash_now[index % 4]));
      end
      if (access.write) begin
        stash_old[index % 4] = stash_now[index % 4];
        stash_now[index % 4] = access.data;
        stash_cycle[index % 4] = performed;
      end
      return;
    end
    performed_sram[performed] = 4 * way + index / 256;
    if (access.write) begin
      table_old[way][index] = table_now[way][index];
      table_now[way][index] = access.data;
      table_cycle[way][index] = performed;
    end else if (table_read_data !== table_now[way][index]) begin
      fail($sformatf("way %0d entry %0d read %h, expected %h", way, index, table_read_data, table_now[way][index]));
    end
  endtask

  task automatic observe_lookup();
    lookup_t        item;
    lookup_result_t expected;
    if (lookup_result_valid) begin
      if (expect_queue.size() == 0) begin
        fail("lookup result without a request");
        return;
      end
      item = expect_queue.pop_front();
      if (cycle != item.issue + 3) begin
        fail($sformatf("result of the lookup from cycle %0d is in cycle %0d", item.issue, cycle));
      end
      expected = expected_result(item);
      if (lookup_result !== expected) begin
        fail($sformatf("key %h result %h, expected %h", item.key, lookup_result, expected));
      end
      status_count[lookup_result.status]++;
      result_log[item.issue] = lookup_result;
    end else if (expect_queue.size() != 0 && cycle >= expect_queue[0].issue + 3) begin
      fail($sformatf("no result for the lookup from cycle %0d", expect_queue[0].issue));
      void'(expect_queue.pop_front());
    end
  endtask

  // Lookup traffic: idle, random keys from the pool, or one fixed key
  typedef enum {TRAFFIC_IDLE, TRAFFIC_RANDOM, TRAFFIC_FIXED} traffic_t;

  traffic_t    traffic = TRAFFIC_IDLE;
  int          traffic_rate = 100;
  logic [47:0] fixed_key;
  logic [47:0] key_pool [$];

  task automatic drive_lookup();
    lookup_t item;
    lookup_request_valid = 1'b0;
    lookup_request = lookup_request_t'({$urandom(), $urandom()});
    if (traffic == TRAFFIC_IDLE || $urandom_range(99) >= traffic_rate) begin
      return;
    end
    item.issue = cycle;
    item.ready = table_ready;
    if (traffic == TRAFFIC_FIXED) begin
      item.needed = 1'b1;
      item.key = fixed_key;
    end else begin
      item.needed = $urandom_range(9) != 0;
      item.key = (key_pool.size() != 0 && $urandom_range(3) != 0) ?
                 key_pool[$urandom_range(key_pool.size() - 1)] : random_key();
    end
    lookup_request_valid = 1'b1;
    lookup_request.needed = item.needed;
    lookup_request.port = item.key[47:32];
    lookup_request.vni = item.key[31:0];
    expect_queue.push_back(item);
  endtask

  // Each cycle samples the outputs of the cycle just begun, then drives its
  // inputs. The sequence below runs after it in the same time step.
  event cycle_begun;

  always @(posedge clk) begin
    #0.1;
    cycle++;
    if (reset) begin
      lookup_request_valid = 1'b0;
    end else begin
      if ($isunknown({table_done, lookup_result_valid, table_ready, busy})) begin
        fail("unknown value on a valid or state output");
      end
      observe_table();
      observe_lookup();
      drive_lookup();
    end
    ->cycle_begun;
  end

  task automatic step();
    @(cycle_begun);
  endtask

  task automatic steps(int count);
    repeat (count) begin
      step();
    end
  endtask

  // A table or stash access as the register block makes it: the request is
  // held until table_done and falls in the cycle after.
  task automatic table_access(logic write, logic stash, logic way, int index, logic [63:0] data,
                              output logic [63:0] read_data, output int latency);
    step();
    access = '{write: write, stash: stash, way: way, index: 10'(index), data: data};
    access_active = 1'b1;
    access_start = cycle;
    access_ready = table_ready;
    access_done_seen = 1'b0;
    table_request_valid = 1'b1;
    table_request = access;
    while (!access_done_seen) begin
      step();
      if (cycle > access_start + 40) begin
        fail("table access never done");
        break;
      end
    end
    read_data = access_data;
    latency = int'(access_done_cycle - access_start);
    step();
    table_request_valid = 1'b0;
    table_request = table_request_t'({$urandom(), $urandom(), $urandom()});
    access_active = 1'b0;
  endtask

  task automatic table_write(logic way, int index, logic [63:0] data);
    logic [63:0] unused_data;
    int          unused_latency;
    table_access(1'b1, 1'b0, way, index, data, unused_data, unused_latency);
  endtask

  task automatic stash_write(int entry, logic [63:0] data);
    logic [63:0] unused_data;
    int          unused_latency;
    table_access(1'b1, 1'b1, 1'b0, entry, data, unused_data, unused_latency);
  endtask

  function automatic logic [63:0] make_entry(logic [47:0] key, logic [14:0] payload);
    return {1'b1, key, payload};
  endfunction

  function automatic logic [47:0] random_key();
    return {16'($urandom()), $urandom()};
  endfunction

  // A random key whose hash in the given way falls in the given SRAM
  function automatic logic [47:0] key_in_sram(int way, int bank);
    logic [47:0] key;
    do begin
      key = random_key();
    end while (int'(ref_hash(way, key)) / 256 != bank);
    return key;
  endfunction

  task automatic apply_reset(int length);
    reset = 1'b1;
    table_request_valid = 1'b0;
    access_active = 1'b0;
    traffic = TRAFFIC_IDLE;
    steps(length);
    expect_queue.delete();
    clear_model();
    reset = 1'b0;
  endtask

  // Known answers of the reference hash, computed separately from the masks
  task automatic check_reference_hash();
    logic [47:0] keys [4];
    logic [9:0]  way0 [4];
    logic [9:0]  way1 [4];
    keys = '{48'h17c1_0000_0001, 48'h1234_dead_beef, 48'hffff_ffff_ffff, 48'h0001_0000_0000};
    way0 = '{10'h05a, 10'h299, 10'h032, 10'h2cc};
    way1 = '{10'h3a2, 10'h092, 10'h08d, 10'h1a7};
    for (int i = 0; i < 4; i++) begin
      if (ref_hash(0, keys[i]) != way0[i] || ref_hash(1, keys[i]) != way1[i]) begin
        fail($sformatf("reference hash of %h", keys[i]));
      end
    end
  endtask

  // Test sequence
  logic [63:0] read_data;
  int          latency;
  longint      sweep_start;

  initial begin
    logic [47:0] key_a;
    logic [47:0] key_b;
    logic [47:0] key_c;
    logic [47:0] key_d;
    logic [9:0]  hash_a;
    logic [9:0]  hash_b;
    longint      take_cycle;
    longint      traffic_start;
    int          count;
    logic [2:0]  status;

    check_reference_hash();

    // Sweep after reset from a random state, with gaps in the lookups and
    // none at its end, so that only busy keeps the group clock going
    apply_reset(3);
    sweep_start = cycle;
    traffic = TRAFFIC_RANDOM;
    traffic_rate = 50;
    while (!table_ready) begin
      if (cycle > sweep_start + 300) begin
        fail("table never ready");
        break;
      end
      if (cycle == sweep_start + 200) begin
        traffic = TRAFFIC_IDLE;
      end
      if (cycle == sweep_start + 20) begin
        table_access(1'b1, 1'b0, 1'b0, 5, 64'hffff_ffff_ffff_ffff, read_data, latency);
        table_access(1'b0, 1'b0, 1'b1, 700, '0, read_data, latency);
        stash_write(2, make_entry(48'h0000_0000_0042, 15'h1234));
        table_access(1'b0, 1'b1, 1'b0, 2, '0, read_data, latency);
        if (read_data !== make_entry(48'h0000_0000_0042, 15'h1234) || latency != 1) begin
          fail("stash access during the sweep");
        end
      end else begin
        step();
      end
    end
    if (cycle != sweep_start + 256) begin
      fail($sformatf("table ready %0d cycles after reset", cycle - sweep_start));
    end
    if (status_count[LOOKUP_NOT_READY] == 0) begin
      fail("no lookup during the sweep");
    end

    // Every entry reads back as zero
    traffic = TRAFFIC_RANDOM;
    traffic_rate = 30;
    for (int way = 0; way < 2; way++) begin
      for (int index = 0; index < 1024; index++) begin
        table_access(1'b0, 1'b0, 1'(way), index, '0, read_data, latency);
        if (read_data !== '0) begin
          fail($sformatf("way %0d entry %0d not cleared", way, index));
        end
      end
    end
    stash_write(2, '0);

    // Hits in each way and in the stash, and their precedence
    traffic = TRAFFIC_IDLE;
    steps(5);
    for (int i = 0; i < 48; i++) begin
      key_pool.push_back(random_key());
    end
    for (int i = 0; i < 48; i++) begin
      case (i % 6)
        0, 1: table_write(1'b0, int'(ref_hash(0, key_pool[i])), make_entry(key_pool[i], 15'($urandom())));
        2, 3: table_write(1'b1, int'(ref_hash(1, key_pool[i])), make_entry(key_pool[i], 15'($urandom())));
        4: begin
          table_write(1'b0, int'(ref_hash(0, key_pool[i])), make_entry(key_pool[i], 15'($urandom())));
          table_write(1'b1, int'(ref_hash(1, key_pool[i])), make_entry(key_pool[i], 15'($urandom())));
        end
        default: begin
          table_write(1'b0, int'(ref_hash(0, key_pool[i])), {1'b0, key_pool[i], 15'($urandom())});
        end
      endcase
    end
    stash_write(0, make_entry(key_pool[4], 15'h0aaa));
    stash_write(1, make_entry(key_pool[0], 15'h0bbb));
    stash_write(2, make_entry(key_pool[0], 15'h0ccc));
    stash_write(3, {1'b0, key_pool[1], 15'h0ddd});
    traffic = TRAFFIC_RANDOM;
    traffic_rate = 100;
    steps(2000);
    for (int s = int'(LOOKUP_NONE); s <= int'(LOOKUP_STASH); s++) begin
      if (status_count[s] == 0) begin
        fail($sformatf("no result with status %0d", s));
      end
    end

    // A write waits under a lookup of its SRAM in every cycle and is forced
    // after 16 cycles. The lookup of the forced cycle reports busy, the ones
    // after it see the new entry.
    key_a = key_in_sram(0, 2);
    hash_a = ref_hash(0, key_a);
    table_write(1'b0, int'(hash_a), make_entry(key_a, 15'h1111));
    traffic = TRAFFIC_FIXED;
    fixed_key = key_a;
    steps(4);
    table_access(1'b1, 1'b0, 1'b0, int'(hash_a), make_entry(key_a, 15'h2222), read_data, latency);
    if (latency != 17) begin
      fail($sformatf("forced write done after %0d cycles", latency));
    end
    take_cycle = access_done_cycle - 1;
    steps(5);
    traffic = TRAFFIC_IDLE;
    steps(5);
    count = 0;
    for (longint c = access_start - 3; c <= take_cycle + 3; c++) begin
      status = result_log[c].status;
      if (c < take_cycle && (status != LOOKUP_WAY0 || {result_log[c].queue, result_log[c].policy} != 15'h1111)) begin
        fail($sformatf("lookup in cycle %0d before the forced write", c));
      end
      if (c > take_cycle && (status != LOOKUP_WAY0 || {result_log[c].queue, result_log[c].policy} != 15'h2222)) begin
        fail($sformatf("lookup in cycle %0d after the forced write", c));
      end
      count += int'(status == LOOKUP_BUSY);
    end
    if (count != 1 || result_log[take_cycle].status != LOOKUP_BUSY) begin
      fail("forced write did not report one busy lookup");
    end

    // In the forced cycle the other way answers when it holds the key
    key_b = key_in_sram(1, 3);
    hash_b = ref_hash(0, key_b);
    table_write(1'b0, int'(hash_b), make_entry(key_b, 15'h6666));
    table_write(1'b1, int'(ref_hash(1, key_b)), make_entry(key_b, 15'h3333));
    traffic = TRAFFIC_FIXED;
    fixed_key = key_b;
    steps(3);
    table_access(1'b1, 1'b0, 1'b0, (int'(hash_b) + 1) % 256 + 256 * int'(hash_b[9:8]), '0, read_data, latency);
    take_cycle = access_done_cycle - 1;
    steps(5);
    traffic = TRAFFIC_IDLE;
    steps(5);
    if (latency != 17 || result_log[take_cycle].status != LOOKUP_WAY1) begin
      fail("forced write against a hit in way 1");
    end

    // A forced read
    traffic = TRAFFIC_FIXED;
    fixed_key = key_a;
    steps(3);
    table_access(1'b0, 1'b0, 1'b0, int'(hash_a), '0, read_data, latency);
    if (latency != 19 || read_data !== make_entry(key_a, 15'h2222)) begin
      fail($sformatf("forced read done after %0d cycles with %h", latency, read_data));
    end
    steps(5);

    // A write to another SRAM does not wait
    table_access(1'b1, 1'b0, 1'b1, int'(ref_hash(1, key_a)) ^ 256, '0, read_data, latency);
    if (latency != 1) begin
      fail($sformatf("free write done after %0d cycles", latency));
    end
    steps(5);
    traffic = TRAFFIC_IDLE;
    steps(5);

    // Stash write against a lookup of the same key in every cycle: the lookup
    // of the write's own cycle sees the old entry.
    key_c = random_key();
    traffic = TRAFFIC_FIXED;
    fixed_key = key_c;
    steps(3);
    stash_write(3, make_entry(key_c, 15'h4444));
    take_cycle = access_done_cycle - 1;
    steps(5);
    traffic = TRAFFIC_IDLE;
    steps(5);
    if (result_log[take_cycle].status != LOOKUP_MISS || result_log[take_cycle + 1].status != LOOKUP_STASH) begin
      fail("stash write seen in its own cycle");
    end

    // Table write between lookups of its SRAM in about half the cycles
    key_d = key_in_sram(0, 1);
    traffic = TRAFFIC_FIXED;
    traffic_rate = 50;
    fixed_key = key_d;
    traffic_start = cycle + 1;
    steps(3);
    table_write(1'b0, int'(ref_hash(0, key_d)), make_entry(key_d, 15'h5555));
    take_cycle = access_done_cycle - 1;
    steps(5);
    traffic = TRAFFIC_IDLE;
    traffic_rate = 100;
    steps(5);
    for (longint c = traffic_start; c <= take_cycle + 8; c++) begin
      if (result_log.exists(c) && c < take_cycle && result_log[c].status != LOOKUP_MISS) begin
        fail($sformatf("lookup in cycle %0d saw a later write", c));
      end
      if (result_log.exists(c) && c > take_cycle && result_log[c].status != LOOKUP_WAY0) begin
        fail($sformatf("lookup in cycle %0d missed an earlier write", c));
      end
    end

    // Random lookups against random table and stash traffic
    traffic = TRAFFIC_RANDOM;
    traffic_rate = 90;
    for (int i = 0; i < 3000; i++) begin
      count = $urandom_range(key_pool.size() - 1);
      case ($urandom_range(5))
        0: table_write(1'b0, int'(ref_hash(0, key_pool[count])), make_entry(key_pool[count], 15'($urandom())));
        1: table_write(1'b1, int'(ref_hash(1, key_pool[count])), make_entry(key_pool[count], 15'($urandom())));
        2: table_access(1'b0, 1'b0, 1'($urandom()), int'(ref_hash(0, key_pool[count])), '0, read_data, latency);
        3: stash_write($urandom_range(3), ($urandom_range(3) == 0) ? '0 : make_entry(key_pool[count], 15'($urandom())));
        4: table_access(1'b0, 1'b1, 1'b0, $urandom_range(3), '0, read_data, latency);
        default: steps($urandom_range(20));
      endcase
    end
    traffic = TRAFFIC_IDLE;
    steps(10);
    if (busy) begin
      fail("busy while idle");
    end

    // A second reset, one cycle long, clears the stash and sweeps again over
    // entries that hold data in the first and last rows of every SRAM
    for (int sram = 0; sram < 8; sram++) begin
      table_write(1'(sram / 4), 256 * (sram % 4), make_entry(random_key(), 15'($urandom())));
      table_write(1'(sram / 4), 256 * (sram % 4) + 255, make_entry(random_key(), 15'($urandom())));
    end
    apply_reset(1);
    sweep_start = cycle;
    traffic = TRAFFIC_RANDOM;
    traffic_rate = 50;
    steps(200);
    traffic = TRAFFIC_IDLE;
    steps(56);
    if (!table_ready || cycle != sweep_start + 256) begin
      fail("second sweep");
    end
    steps(3);
    for (int sram = 0; sram < 8; sram++) begin
      for (int row = 0; row < 256; row += 255) begin
        table_access(1'b0, 1'b0, 1'(sram / 4), 256 * (sram % 4) + row, '0, read_data, latency);
        if (read_data !== '0) begin
          fail($sformatf("SRAM %0d row %0d not cleared by the second sweep", sram, row));
        end
      end
    end
    for (int e = 0; e < 4; e++) begin
      table_access(1'b0, 1'b1, 1'b0, e, '0, read_data, latency);
      if (read_data !== '0) begin
        fail($sformatf("stash %0d not cleared by reset", e));
      end
    end
    for (int i = 0; i < 48; i++) begin
      table_access(1'b0, 1'b0, 1'b0, int'(ref_hash(0, key_pool[i])), '0, read_data, latency);
      if (read_data !== '0) begin
        fail("entry not cleared by the second sweep");
      end
    end
    traffic = TRAFFIC_IDLE;
    steps(10);

    for (int s = int'(LOOKUP_NONE); s <= int'(LOOKUP_BUSY); s++) begin
      $display("status %0d: %0d results", s, status_count[s]);
    end
    if (errors != 0) begin
      $display("%0d errors", errors);
    end
    $display("lookup: %0d passed, %0d failed", int'(errors == 0), int'(errors != 0));
    if (errors != 0) begin
      $fatal(1, "lookup smoke test failed");
    end
    $finish;
  end

endmodule
