// Chiloe-RXP GUE table lookup
//
// Each request is hashed for both ways in its own cycle, which also compares
// the key with the four stash entries and registers the address of one SRAM
// per way. The SRAMs read in the next cycle and the entries are compared as
// they leave them, so the result is registered three cycles after the request.
// A table access from the register block waits until lookups leave its SRAM
// free, or takes the SRAM after 16 cycles, and after reset a sweep writes zeros
// to every row before the table is reported ready.
module rxp_lookup
  import rxp_pkg::*;
(
  input  logic            clk,
  input  logic            clk_data,
  input  logic            reset,

  input  logic            lookup_request_valid,
  input  lookup_request_t lookup_request,
  output logic            lookup_result_valid,
  output lookup_result_t  lookup_result,

  input  logic            table_request_valid,
  input  table_request_t  table_request,
  output logic            table_done,
  output logic            table_not_ready,
  output logic [63:0]     table_read_data,
  output logic            table_ready,

  output logic            busy
);

  localparam int SRAMS = 8;
  localparam int STASH_ENTRIES = 4;

  // Lookup state carried beside the SRAM read
  typedef struct packed {
    logic [47:0]      key;
    logic [SRAMS-1:0] read;
    logic [2:0]       status;
    logic [14:0]      payload;
  } stage_t;

  // Clear sweep
  logic       sweep_active;
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_active <= ~&sweep_row;
      sweep_row <= sweep_row + 8'd1;
    end
  end

  assign table_ready = ~sweep_active;

  // Key and hashes
  logic [47:0] key;
  logic        lookup_on;
  logic [9:0]  hash [2];

  assign key = {lookup_request.port, lookup_request.vni};
  assign lookup_on = lookup_request_valid & lookup_request.needed & ~sweep_active;

  for (genvar w = 0; w < 2; w++) begin : g_way
    rxp_hash #(
      .WAY (w)
    ) u_hash (
      .key  (key),
      .hash (hash[w])
    );
  end

  // Stash compare
  logic [63:0]              stash [STASH_ENTRIES];
  logic [STASH_ENTRIES-1:0] stash_match;
  logic                     stash_hit;
  logic [14:0]              stash_payload;

  for (genvar i = 0; i < STASH_ENTRIES; i++) begin : g_stash
    assign stash_match[i] = stash[i][63] & (stash[i][62:15] == key);
  end

  assign stash_hit = |stash_match;

  always_comb begin
    stash_payload = '0;
    for (int i = STASH_ENTRIES - 1; i >= 0; i--) begin
      if (stash_match[i]) begin
        stash_payload = stash[i][14:0];
      end
    end
  end

  // Table access arbitration
  logic [SRAMS-1:0] selected;
  logic [2:0]       access_sram;
  logic             access_claimed;
  logic             access_pending;
  logic             stash_access;
  logic             refused;
  logic             table_wanted;
  logic             conflict;
  logic [4:0]       wait_count;
  logic             forced;
  logic             take;
  logic             blocked;

  assign access_sram = {table_request.way, table_request.index[9:8]};
  assign access_pending = table_request_valid & ~access_claimed;
  assign stash_access = access_pending & table_request.stash;
  assign refused = access_pending & ~table_request.stash & sweep_active;
  assign table_wanted = access_pending & ~table_request.stash & ~sweep_active;
  assign conflict = selected[access_sram];

  // The count reaches 16 only after 16 cycles of waiting, and its top bit then
  // forces the access onto the SRAM.
  assign forced = wait_count[4];
  assign take = table_wanted & (~conflict | forced);
  assign blocked = take & conflict;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
    end else if (table_wanted & ~take) begin
      wait_count <= wait_count + 5'd1;
    end else begin
      wait_count <= '0;
    end
  end

  // Claimed from the access until the register block drops its request
  always_ff @(posedge clk) begin
    if (reset) begin
      access_claimed <= 1'b0;
    end else begin
      access_claimed <= table_request_valid & (access_claimed | stash_access | refused | take);
    end
  end

  // Stash entries
  always_ff @(posedge clk) begin
    if (reset) begin
      stash <= '{default: '0};
    end else if (stash_access & table_request.write) begin
      stash[table_request.index[1:0]] <= table_request.data;
    end
  end

  // SRAMs
  logic [63:0]      write_data;
  logic [SRAMS-1:0] lookup_read;
  logic [63:0]      sram_data [SRAMS];

  assign write_data = table_request.data & {64{~sweep_active}};

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    localparam int WAY = s / 4;
    localparam logic [1:0] BANK = 2'(s % 4);

    logic taken;

    assign selected[s] = lookup_on & (hash[WAY][9:8] == BANK);

    // Same as take for the target SRAM, but from its own select bit rather
    // than through the conflict multiplexer, which keeps the address path short.
    assign taken = table_wanted & (access_sram == 3'(s)) & (forced | ~selected[s]);
    assign lookup_read[s] = selected[s] & ~taken;

    rxp_sram u_sram (
      .clk        (clk_data),
      .enable     (sweep_active | taken | selected[s]),
      .write      (sweep_active | (taken & table_request.write)),
      .address    (sweep_active ? sweep_row : (taken ? table_request.index[7:0] : hash[WAY][7:0])),
      .write_data (write_data),
      .read_data  (sram_data[s])
    );
  end

  // Access progress and response
  logic read_issued;
  logic read_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      table_done <= 1'b0;
      table_not_ready <= 1'b0;
    end else begin
      read_issued <= take & ~table_request.write;
      read_returned <= read_issued;
      table_done <= stash_access | refused | (take & table_request.write) | read_returned;
      table_not_ready <= refused;
    end
  end

  always_ff @(posedge clk_data) begin
    if (stash_access) begin
      table_read_data <= stash[table_request.index[1:0]];
    end else if (read_returned) begin
      table_read_data <= sram_data[access_sram];
    end
  end

  // Lookup pipeline
  stage_t request_stage;
  stage_t read_stage;
  stage_t compare_stage;
  logic   read_valid;
  logic   compare_valid;

  always_comb begin
    request_stage.key = key;
    request_stage.read = lookup_read & {SRAMS{~stash_hit}};
    request_stage.payload = '0;
    if (~lookup_request.needed) begin
      request_stage.status = LOOKUP_NONE;
    end else if (sweep_active) begin
      request_stage.status = LOOKUP_NOT_READY;
    end else if (stash_hit) begin
      request_stage.status = LOOKUP_STASH;
      request_stage.payload = stash_payload;
    end else if (blocked) begin
      request_stage.status = LOOKUP_BUSY;
    end else begin
      request_stage.status = LOOKUP_MISS;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      lookup_result_valid <= 1'b0;
    end else begin
      read_valid <= lookup_request_valid;
      compare_valid <= read_valid;
      lookup_result_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk_data) begin
    read_stage <= request_stage;
    compare_stage <= read_stage;
  end

  // Compare at the SRAM outputs
  logic [SRAMS-1:0] entry_match;
  logic [14:0]      entry_payload [SRAMS];
  logic [1:0]       way_hit;
  logic [14:0]      way_payload [2];
  lookup_result_t   result;

  for (genvar s = 0; s < SRAMS; s++) begin : g_match
    assign entry_match[s] = compare_stage.read[s] & sram_data[s][63] &
                            (sram_data[s][62:15] == compare_stage.key);
    assign entry_payload[s] = sram_data[s][14:0] & {15{entry_match[s]}};
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = |entry_match[4*w +: 4];
      way_payload[w] = '0;
      for (int b = 0; b < 4; b++) begin
        way_payload[w] = way_payload[w] | entry_payload[4*w + b];
      end
    end
  end

  // Each way reads at most one SRAM, and a lookup that hit in the stash reads
  // none, so the payloads can be ORed and only way 1 needs a mask.
  always_comb begin
    result.status = compare_stage.status;
    if (way_hit[0]) begin
      result.status = LOOKUP_WAY0;
    end else if (way_hit[1]) begin
      result.status = LOOKUP_WAY1;
    end
    {result.queue, result.policy} = way_payload[0] | (way_payload[1] & {15{~way_hit[0]}}) | compare_stage.payload;
  end

  always_ff @(posedge clk_data) begin
    lookup_result <= result;
  end

  // The register block holds table_request_valid until the cycle after
  // table_done, so a table access in flight needs no term of its own. An SRAM
  // access left in the input registers when the group clock stops, such as
  // the last row of the sweep, is done at the next tick ahead of anything later.
  assign busy = lookup_request_valid | table_request_valid | read_valid | compare_valid | sweep_active;

endmodule
