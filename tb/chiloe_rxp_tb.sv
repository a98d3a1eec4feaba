`timescale 1ns/1ps
// Chiloe-RXP top-level self-checking testbench
module chiloe_rxp_tb;
  import rxp_model_pkg::*;
  import rxp_bench_pkg::*;

  localparam realtime NEVER = 1.0e15;
  localparam int FAILURE_LIMIT = 20;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 1.37;
  real watchdog_ns = 20000.0;
  int failures = 0;
  bit run_over = 0;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic mac_tvalid = 1'b0;
  logic [511:0] mac_tdata = '0;
  logic [63:0] mac_tkeep = '0;
  logic mac_tlast = 1'b0;
  logic mac_terr = 1'b0;
  logic desc_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shared objects
  rxp_random random = new(64'd1);
  rxp_frame_builder builder = new(random);
  flow_table keys = new();
  frame_recipes recipes = new(random, builder, keys);
  mac_source mac = new(random);
  rxp_counters model_counters = new();
  state_version versions[$];
  table_access accesses[$];

  // Failures

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", text, $realtime);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $fatal(1, "too many mismatches");
    end
  endfunction

  // ------------------------------------------------------------------
  // MAC driver

  int mac_serial = -1;
  bit idle_junk = 0;

  always @(negedge clk) begin
    mac_slot_t slot;
    slot.valid = 1'b0;
    slot.data = '0;
    slot.keep = '0;
    slot.last = 1'b0;
    slot.err = 1'b0;
    slot.serial = -1;
    if (mac.slots.size() > 0)
      slot = mac.slots.pop_front();
    mac_serial = slot.serial;
    mac_tvalid = slot.valid;
    if (slot.valid || !idle_junk) begin
      mac_tdata = slot.data;
      mac_tkeep = slot.keep;
      mac_tlast = slot.last;
      mac_terr = slot.err;
    end else begin
      // Idle cycles carry junk that the ingress must ignore
      for (int k = 0; k < 8; k++)
        mac_tdata[64 * k +: 64] = random.next();
      mac_tkeep = random.next();
      mac_tlast = random.chance(50);
      mac_terr = random.chance(50);
    end
  end

  // ------------------------------------------------------------------
  // Core side monitor: pass-through, ingress, descriptors

  typedef struct {
    bit valid;
    bit [511:0] data;
    bit [63:0] keep;
    bit last;
    bit err;
  } pb_beat_t;

  longint core_edge = 0;
  realtime core_edge_time = 0.0;
  bit core_reset_seen = 0;
  bit core_reset_flushed = 0;
  bit core_held = 1;
  longint core_release_edge = -1;
  longint core_e3_edge = -1;
  realtime sweep_end_time = NEVER;
  bit ingress_drop = 0;
  pb_beat_t pb_expect[8];
  frame_record assembling = null;
  byte unsigned assembly[$];
  bit assembly_error = 0;
  frame_record pending[$];
  int frames_accepted = 0;
  int pb_beats_seen = 0;

  bit [11:0] expected_sequence = '0;
  bit desc_holding = 0;
  logic [95:0] desc_held = '0;
  longint last_take_edge = -1000;
  longint ready_low_edge = -1;
  longint head_reported = -1;
  bit drops_allowed = 0;
  int drops_seen = 0;
  int descriptors_seen = 0;
  int worst_latency = 0;
  int lookup_seen[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int exception_seen[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int candidate_choices = 0;
  realtime busy_times[$];

  // Busy window of the MAC port
  longint busy_first_edge = -1;
  longint busy_last_edge = -1;
  longint busy_bytes = 0;
  int busy_frames = 0;
  bit busy_measure = 0;

  always @(posedge clk) begin
    core_edge = core_edge + 1;
    core_edge_time = $realtime;
    if (rst_n === 1'b0)
      core_reset_edge();
    else if (core_reset_seen && rst_n === 1'b1)
      core_run_edge();
  end

  function automatic void core_flush();
    state_version cleared = new();
    pending.delete();
    for (int k = 0; k < 8; k++)
      pb_expect[k].valid = 1'b0;
    assembling = null;
    assembly.delete();
    assembly_error = 0;
    desc_holding = 0;
    expected_sequence = '0;
    head_reported = -1;
    model_counters.clear();
    cleared.state = new();
    cleared.packet = null;
    cleared.start_time = $realtime;
    cleared.end_time = $realtime;
    versions.push_back(cleared);
    accesses.delete();
    ingress_drop = 0;
  endfunction

  function automatic void core_reset_edge();
    bit first_edge;
    first_edge = !core_reset_flushed;
    if (!core_reset_flushed)
      core_flush();
    core_reset_flushed = 1;
    core_reset_seen = 1;
    core_held = 1;
    core_release_edge = -1;
    sweep_end_time = NEVER;
    // The first edge in reset clears the outputs, so they count from the second
    if (!first_edge && pb_tvalid !== 1'b0)
      fail($sformatf("pb_tvalid is %b at edge %0d during the core reset", pb_tvalid, core_edge));
    if (!first_edge && desc_valid !== 1'b0)
      fail($sformatf("desc_valid is %b at edge %0d during the core reset", desc_valid, core_edge));
  endfunction

  function automatic void core_run_edge();
    if (core_release_edge < 0) begin
      core_release_edge = core_edge;
      core_e3_edge = core_edge + 2;
      sweep_end_time = core_edge_time + 258.0 * period_ns;
      core_reset_flushed = 0;
    end
    check_pass_through();
    if (core_held && core_edge == core_e3_edge) begin
      core_held = 0;
      ingress_drop = 1;
      pb_expect[(core_edge + 4) % 8] = '{1'b1, '0, '0, 1'b1, 1'b1};
    end
    if (!core_held)
      ingress_beat();
    check_descriptor();
  endfunction

  function automatic void check_pass_through();
    pb_beat_t slot = pb_expect[core_edge % 8];
    pb_expect[core_edge % 8].valid = 1'b0;
    if (slot.valid) begin
      if (pb_tvalid !== 1'b1) begin
        fail($sformatf("pb beat missing at edge %0d (pb_tvalid %b)", core_edge, pb_tvalid));
      end else if (pb_tdata !== slot.data || pb_tkeep !== slot.keep || pb_tlast !== slot.last
                   || pb_terr !== slot.err) begin
        fail($sformatf("pb beat differs at edge %0d: keep %h/%h last %b/%b err %b/%b data %s",
                       core_edge, pb_tkeep, slot.keep, pb_tlast, slot.last, pb_terr, slot.err,
                       pb_tdata === slot.data ? "same" : "differs"));
      end
      pb_beats_seen++;
    end else if (pb_tvalid !== 1'b0) begin
      fail($sformatf("pb_tvalid is %b at edge %0d with no beat due", pb_tvalid, core_edge));
    end
  endfunction

  function automatic void ingress_beat();
    if (mac_tvalid !== 1'b1)
      return;
    if (ingress_drop) begin
      if (mac_tlast)
        ingress_drop = 0;
      return;
    end
    pb_expect[(core_edge + 4) % 8] = '{1'b1, mac_tdata, mac_tkeep, mac_tlast, mac_terr};
    if (busy_measure) begin
      if (busy_first_edge < 0)
        busy_first_edge = core_edge;
      busy_last_edge = core_edge;
    end
    if (assembling == null) begin
      assembling = new();
      assembling.first_edge = core_edge;
      assembling.first_time = core_edge_time;
      assembling.serial = mac_serial;
      assembly_error = 0;
    end
    for (int k = 0; k < 64; k++)
      if (mac_tkeep[k])
        assembly.push_back(mac_tdata[8 * k +: 8]);
    if (mac_terr)
      assembly_error = 1;
    if (mac_tlast) begin
      frame_record record = assembling;
      record.frame = new();
      record.frame.data = new[assembly.size()];
      foreach (assembly[k])
        record.frame.data[k] = assembly[k];
      record.frame.mac_error = assembly_error;
      record.last_edge = core_edge;
      record.last_time = core_edge_time;
      record.note = mac.notes.exists(record.serial) ? mac.notes[record.serial] : null;
      if (mac.notes.exists(record.serial))
        mac.notes.delete(record.serial);
      pending.push_back(record);
      frames_accepted++;
      if (busy_measure) begin
        busy_bytes += record.frame.length();
        busy_frames++;
      end
      check_intent(record);
      assembling = null;
      assembly.delete();
    end
  endfunction

  // The bench's own check that a crafted frame is the case it was written for
  function automatic void check_intent(frame_record record);
    rxp_parse parse;
    if (record.note == null || record.note.intended_class < 0)
      return;
    parse = new(record.frame, versions[versions.size() - 1].state);
    if (parse.exception != record.note.intended_class)
      fail($sformatf("bench frame '%s' was written for class %0d but the model gives %0d",
                     record.note.text, record.note.intended_class, parse.exception));
  endfunction

  function automatic void check_descriptor();
    if (desc_ready === 1'b0)
      ready_low_edge = core_edge;
    if (desc_valid === 1'b1) begin
      if (desc_holding) begin
        if (desc_data !== desc_held)
          fail($sformatf("desc_data changed from %h to %h while waiting for desc_ready",
                         desc_held, desc_data));
      end else begin
        take_descriptor();
      end
      if (desc_ready === 1'b1) begin
        desc_holding = 0;
        last_take_edge = core_edge;
      end else begin
        desc_holding = 1;
        desc_held = desc_data;
      end
    end else begin
      if (desc_valid !== 1'b0)
        fail($sformatf("desc_valid is %b at edge %0d", desc_valid, core_edge));
      else if (desc_holding)
        fail($sformatf("desc_valid fell at edge %0d before its descriptor was taken", core_edge));
      desc_holding = 0;
      check_deadline();
    end
  endfunction

  function automatic longint descriptor_limit(frame_record record);
    longint limit = record.last_edge + 16;
    if (last_take_edge + 1 > limit)
      limit = last_take_edge + 1;
    return limit;
  endfunction

  function automatic void check_deadline();
    frame_record head;
    if (pending.size() == 0 || drops_allowed)
      return;
    head = pending[0];
    if (ready_low_edge >= head.last_edge || head_reported == head.last_edge)
      return;
    if (core_edge >= descriptor_limit(head)) begin
      head_reported = head.last_edge;
      fail($sformatf("no descriptor by edge %0d for the frame whose last beat was at edge %0d",
                     core_edge, head.last_edge));
    end
  endfunction

  // Candidate descriptors of a frame, the sequence number left at zero. Its
  // lookup falls between its first beat and the descriptor (shown now, or
  // made within 20 cycles of the last beat when dropped).
  function automatic void frame_candidates(frame_record record, bit shown,
                                           ref rxp_descriptor_t list[$]);
    int first_version = 0;
    int last_version = versions.size() - 1;
    realtime lookup_end = record.last_time + 20.0 * period_ns;
    bit ready_options[$];
    if (shown && $realtime < lookup_end)
      lookup_end = $realtime;
    list.delete();
    for (int k = 0; k < versions.size(); k++)
      if (versions[k].leave_time() < record.last_time)
        first_version = k;
    for (int k = versions.size() - 1; k >= 0; k--)
      if (versions[k].enter_time() > record.first_time)
        last_version = k - 1;
    if (last_version < first_version) begin
      int swap = last_version;
      last_version = first_version;
      first_version = swap < 0 ? 0 : swap;
    end
    if (record.first_time > sweep_end_time + 2.0 * period_ns)
      ready_options.push_back(1'b1);
    else if (lookup_end < sweep_end_time - 2.0 * period_ns)
      ready_options.push_back(1'b0);
    else begin
      ready_options.push_back(1'b0);
      ready_options.push_back(1'b1);
    end
    for (int k = first_version; k <= last_version; k++) begin
      rxp_state state = versions[k].state;
      rxp_parse parse = new(record.frame, state);
      int blocked_options[$];
      blocked_options.push_back(-1);
      foreach (accesses[a]) begin
        realtime enter = accesses[a].packet.seen_first ? accesses[a].packet.first_in_time : NEVER;
        realtime leave = accesses[a].packet.responded ? accesses[a].packet.response_time : NEVER;
        if (accesses[a].packet.lost)
          leave = NEVER;
        if (enter <= lookup_end && leave >= record.first_time
            && rxp_model::lookup_sram(parse, accesses[a].way) == accesses[a].sram)
          blocked_options.push_back(accesses[a].way);
      end
      foreach (ready_options[r])
        foreach (blocked_options[b]) begin
          rxp_descriptor_t candidate = rxp_model::describe(parse, state, ready_options[r],
                                                           blocked_options[b], 12'd0);
          bit known = 0;
          foreach (list[c])
            if (list[c] == candidate)
              known = 1;
          if (!known)
            list.push_back(candidate);
        end
    end
  endfunction

  function automatic void take_descriptor();
    rxp_descriptor_t got;
    rxp_descriptor_t list[$];
    frame_record record;
    int gap;
    bit matched = 0;
    longint limit;
    if ($isunknown(desc_data)) begin
      fail($sformatf("desc_data has unknown bits: %h", desc_data));
      return;
    end
    got = desc_data;
    descriptors_seen++;
    if (pending.size() == 0) begin
      fail($sformatf("descriptor with no frame waiting: %s", rxp_model::descriptor_text(got)));
      return;
    end
    gap = int'(12'(got.sequence_number - expected_sequence));
    if (gap != 0) begin
      if (!drops_allowed || gap >= pending.size()) begin
        fail($sformatf("sequence %0d where %0d was due", got.sequence_number, expected_sequence));
        gap = 0;
      end
      for (int k = 0; k < gap; k++)
        drop_frame(pending.pop_front());
    end
    record = pending.pop_front();
    limit = descriptor_limit(record);
    frame_candidates(record, 1'b1, list);
    if (list.size() > 1)
      candidate_choices++;
    foreach (list[c]) begin
      list[c].sequence_number = got.sequence_number;
      if (list[c] == got)
        matched = 1;
    end
    if (!matched) begin
      string text = record.note != null && record.note.text != "" ? {", ", record.note.text} : "";
      fail($sformatf("descriptor for frame %0d (%0d bytes, last beat at edge %0d%s) differs",
                     record.serial, record.frame.length(), record.last_edge, text));
      $display("  got      %s", rxp_model::descriptor_text(got));
      foreach (list[c])
        $display("  expected %s", rxp_model::descriptor_text(list[c]));
    end
    model_counters.count(got, 0);
    lookup_seen[got.lookup]++;
    if (got.lookup == 3'(LOOKUP_BUSY))
      busy_times.push_back(record.last_time);
    exception_seen[got.exception]++;
    expected_sequence = got.sequence_number + 12'd1;
    if (ready_low_edge < record.last_edge) begin
      int latency = int'(core_edge - record.last_edge);
      if (latency > worst_latency)
        worst_latency = latency;
      if (!drops_allowed && core_edge > limit && head_reported != record.last_edge)
        fail($sformatf("descriptor at edge %0d for the last beat at edge %0d, limit %0d",
                       core_edge, record.last_edge, limit));
    end
  endfunction

  function automatic void drop_frame(frame_record record);
    rxp_descriptor_t list[$];
    frame_candidates(record, 1'b0, list);
    if (list.size() != 1)
      fail($sformatf("dropped frame %0d has %0d possible descriptors", record.serial, list.size()));
    if (list.size() > 0)
      model_counters.count(list[0], 1);
    drops_seen++;
  endfunction

  // ------------------------------------------------------------------
  // Ring driver

  ring_packet ring_slot_packet[$];
  int ring_slot_index[$];
  bit [16:0] ring_slot_flit[$];
  ring_packet ring_in_packet = null;
  int ring_in_index = 0;
  bit ring_junk = 0;
  int request_tag = 0;
  int other_tag = 128;

  always @(negedge ring_clk) begin
    if (ring_slot_flit.size() > 0) begin
      automatic bit [16:0] flit = ring_slot_flit.pop_front();
      ring_in_packet = ring_slot_packet.pop_front();
      ring_in_index = ring_slot_index.pop_front();
      ring_in_valid = flit[16];
      ring_in_first = flit[16] && ring_in_index == 0;
      ring_in_data = flit[15:0];
    end else begin
      ring_in_packet = null;
      ring_in_index = 0;
      ring_in_valid = 1'b0;
      ring_in_first = ring_junk ? random.chance(50) : 1'b0;
      ring_in_data = ring_junk ? 16'(random.next()) : 16'h0000;
    end
  end

  function automatic void ring_idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      ring_slot_flit.push_back(17'h0);
      ring_slot_packet.push_back(null);
      ring_slot_index.push_back(0);
    end
  endfunction

  function automatic void ring_send(ring_packet packet);
    packet.expect_output();
    for (int k = 0; k < packet.flits; k++) begin
      ring_idle(packet.gaps[k]);
      ring_slot_flit.push_back({1'b1, packet.flit[k]});
      ring_slot_packet.push_back(packet);
      ring_slot_index.push_back(k);
    end
  endfunction

  // ------------------------------------------------------------------
  // Ring monitor: the node's forwarding, in-place answers and responses

  class stream_entry;
    ring_packet packet;
    int index;
    bit [15:0] data;
    bit first;
    longint in_edge;
    bit optional;
    bit reported;
  endclass

  longint ring_edge = 0;
  bit ring_reset_seen = 0;
  bit ring_reset_flushed = 0;
  bit ring_held = 1;
  longint ring_release_edge = -1;
  bit ring_drop_until_first = 0;
  stream_entry ring_stream[$];
  bit response_active = 0;
  bit [15:0] response_flits[$];
  ring_packet ring_outstanding = null;
  ring_packet last_out_packet = null;
  int last_out_index = 0;
  int ring_delayed_flits = 0;
  int ring_responses = 0;

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    if (ring_rst_n === 1'b0)
      ring_reset_edge();
    else if (ring_reset_seen && ring_rst_n === 1'b1)
      ring_run_edge();
  end

  function automatic void lose_packet(ring_packet packet);
    if (packet == null)
      return;
    if (!packet.responded)
      packet.lost = 1;
    if (ring_outstanding == packet)
      ring_outstanding = null;
  endfunction

  function automatic void ring_reset_edge();
    bit first_edge;
    first_edge = !ring_reset_flushed;
    if (!ring_reset_flushed) begin
      foreach (ring_stream[k])
        if (ring_stream[k].packet.mode != RING_FORWARD)
          lose_packet(ring_stream[k].packet);
      ring_stream.delete();
      response_active = 0;
      response_flits.delete();
      lose_packet(ring_outstanding);
      last_out_packet = null;
      ring_reset_flushed = 1;
    end
    ring_reset_seen = 1;
    ring_held = 1;
    ring_release_edge = -1;
    if (!first_edge && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b at ring edge %0d during the ring reset",
                     ring_out_valid, ring_edge));
    drop_input();
  endfunction

  function automatic void ring_run_edge();
    if (ring_release_edge < 0) begin
      ring_release_edge = ring_edge;
      ring_reset_flushed = 0;
    end
    check_ring_output();
    if (ring_held) begin
      if (ring_edge < ring_release_edge + 2) begin
        drop_input();
        return;
      end
      ring_held = 0;
      ring_drop_until_first = 1;
    end
    ring_input();
  endfunction

  function automatic void drop_input();
    if (ring_in_valid !== 1'b1)
      return;
    if (ring_in_packet != null && ring_in_packet.mode != RING_FORWARD)
      lose_packet(ring_in_packet);
  endfunction

  function automatic void ring_input();
    ring_packet packet = ring_in_packet;
    int index = ring_in_index;
    if (ring_in_valid !== 1'b1)
      return;
    if (ring_drop_until_first && ring_in_first !== 1'b1) begin
      drop_input();
      return;
    end
    ring_drop_until_first = 0;
    if (packet == null)
      return;
    if (index == 0) begin
      packet.seen_first = 1;
      packet.first_in_time = $realtime;
    end
    if (index == packet.flits - 1) begin
      packet.last_seen = 1;
      packet.last_in_time = $realtime;
    end
    if (packet.mode inside {RING_FORWARD, RING_RETRY, RING_NOT_READY, RING_EITHER}) begin
      stream_entry entry = new();
      entry.packet = packet;
      entry.index = index;
      entry.data = packet.expected[index];
      entry.first = index == 0;
      entry.in_edge = ring_edge;
      entry.optional = packet.mode == RING_EITHER;
      entry.reported = 0;
      ring_stream.push_back(entry);
    end
  endfunction

  function automatic bit stream_head_matches();
    return ring_stream.size() > 0 && ring_stream[0].first == ring_out_first
           && ring_stream[0].data == ring_out_data;
  endfunction

  // An optional in-place answer that did not show when due means the node took the request
  function automatic void settle_optional(bit output_valid);
    while (ring_stream.size() > 0 && ring_stream[0].optional
           && ring_stream[0].in_edge + 2 <= ring_edge
           && !(output_valid && stream_head_matches())) begin
      ring_packet taken = ring_stream[0].packet;
      for (int k = ring_stream.size() - 1; k >= 0; k--)
        if (ring_stream[k].packet == taken)
          ring_stream.delete(k);
    end
  endfunction

  function automatic bit is_dut_response();
    if (ring_outstanding == null)
      return 0;
    return ring_out_data[15:12] == 4'd0 && int'(ring_out_data[11:10]) == ring_outstanding.op() + 2
           && int'(ring_out_data[7:0]) == ring_outstanding.tag();
  endfunction

  function automatic void check_ring_output();
    if (ring_out_valid === 1'b1) begin
      if ($isunknown({ring_out_first, ring_out_data})) begin
        fail($sformatf("ring_out flit has unknown bits at ring edge %0d", ring_edge));
        return;
      end
      if (response_active) begin
        if (ring_out_first)
          fail($sformatf("first-flit bit inside a response at ring edge %0d", ring_edge));
        response_flits.push_back(ring_out_data);
        if (response_flits.size() == 6)
          finish_response();
        return;
      end
      settle_optional(1'b1);
      if (stream_head_matches()) begin
        stream_entry entry = ring_stream.pop_front();
        if (entry.in_edge + 2 > ring_edge)
          fail($sformatf("flit sampled at ring edge %0d left at edge %0d, too early",
                         entry.in_edge, ring_edge));
        if (entry.in_edge + 2 < ring_edge)
          ring_delayed_flits++;
        last_out_packet = entry.packet;
        last_out_index = entry.index;
        if (entry.index == entry.packet.flits - 1 && entry.packet.mode != RING_FORWARD) begin
          entry.packet.responded = 1;
          entry.packet.in_place = 1;
          entry.packet.response = entry.packet.expected;
          entry.packet.response_time = $realtime;
          if (ring_outstanding == entry.packet)
            ring_outstanding = null;
        end
        return;
      end
      if (ring_out_first && is_dut_response()) begin
        if (last_out_packet != null && last_out_index != last_out_packet.flits - 1)
          fail($sformatf("response started at ring edge %0d inside a forwarded frame", ring_edge));
        response_active = 1;
        response_flits.delete();
        response_flits.push_back(ring_out_data);
        return;
      end
      if (ring_stream.size() > 0)
        fail($sformatf("ring_out flit %b/%h at ring edge %0d, expected %b/%h sampled at edge %0d",
                       ring_out_first, ring_out_data, ring_edge, ring_stream[0].first,
                       ring_stream[0].data, ring_stream[0].in_edge));
      else
        fail($sformatf("unexpected ring_out flit %b/%h at ring edge %0d", ring_out_first,
                       ring_out_data, ring_edge));
    end else begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b at ring edge %0d", ring_out_valid, ring_edge));
        return;
      end
      if (response_active)
        return;
      settle_optional(1'b0);
      if (ring_stream.size() > 0 && ring_stream[0].in_edge + 2 <= ring_edge
          && !ring_stream[0].reported) begin
        ring_stream[0].reported = 1;
        fail($sformatf("flit %h sampled at ring edge %0d still held at edge %0d with no response",
                       ring_stream[0].data, ring_stream[0].in_edge, ring_edge));
      end
    end
  endfunction

  function automatic void finish_response();
    ring_packet packet = ring_outstanding;
    response_active = 0;
    last_out_packet = null;
    ring_responses++;
    if (packet == null)
      return;
    foreach (response_flits[k])
      packet.response[k] = response_flits[k];
    packet.responded = 1;
    packet.in_place = 0;
    packet.response_time = $realtime;
    ring_outstanding = null;
  endfunction

  // ------------------------------------------------------------------
  // Ring controller

  function automatic ring_packet make_request(int op, bit [15:0] address, bit [63:0] data,
                                              int mode, int hop = 0, int gap = 0);
    ring_packet packet = new();
    int tag;
    if (mode == RING_FORWARD) begin
      tag = other_tag;
      other_tag = other_tag == 255 ? 128 : other_tag + 1;
    end else begin
      tag = request_tag;
      request_tag = (request_tag + 1) % 128;
    end
    packet.request(hop, op, tag, address, data);
    packet.mode = mode;
    for (int k = 1; k < 6; k++)
      packet.gaps[k] = gap > 0 ? random.below(gap + 1) : 0;
    return packet;
  endfunction

  // Hands a request for the node to the driver; the bench keeps one outstanding
  function automatic void dispatch(ring_packet packet);
    if (packet.mode == RING_TAKE || packet.mode == RING_EITHER) begin
      if (ring_outstanding != null)
        fail("bench sent a second outstanding request");
      ring_outstanding = packet;
    end
    ring_send(packet);
  endfunction

  task automatic ring_wait(ring_packet packet, real limit_ns = 3000.0);
    realtime give_up = $realtime + limit_ns;
    while (!packet.responded && !packet.lost && $realtime < give_up)
      @(posedge ring_clk);
    if (!packet.responded && !packet.lost) begin
      fail($sformatf("no response to tag %0d for address %h", packet.tag(), packet.flit[1]));
      if (ring_outstanding == packet)
        ring_outstanding = null;
    end
  endtask

  task automatic wait_ring_drained();
    while (ring_slot_flit.size() > 0)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
  endtask

  function automatic bit changes_state(bit [15:0] address);
    return address < 16'h0800 || (address >= ADDR_STASH && address < ADDR_STASH + STASH_ENTRIES)
           || (address >= ADDR_GUE_PORT && address < ADDR_GUE_PORT + GUE_PORTS);
  endfunction

  function automatic void forget_version(state_version version);
    foreach (versions[k])
      if (versions[k] == version) begin
        versions.delete(k);
        return;
      end
  endfunction

  function automatic state_version state_before(state_version version);
    foreach (versions[k])
      if (versions[k] == version && k > 0)
        return versions[k - 1];
    return versions[versions.size() - 1];
  endfunction

  // Register accesses run in one process, so that their code exists once
  class ring_job;
    bit write;
    bit [15:0] address;
    bit [63:0] data;
    int mode;
    int extra_statuses;
    bit check_value;
    int gap;
    int status;
    bit [63:0] value;
    bit done;
  endclass

  ring_job ring_jobs[$];

  initial begin : ring_controller
    forever begin
      @(posedge ring_clk);
      if (ring_jobs.size() > 0) begin
        automatic ring_job job = ring_jobs[0];
        serve_register_op(job);
        job.done = 1;
        void'(ring_jobs.pop_front());
      end
    end
  end

  // The state after a write request that the bench sends itself, in force
  // between its request and its response
  function automatic state_version expect_write(ring_packet packet);
    state_version tentative = new();
    bit [63:0] scratch;
    tentative.state = versions[versions.size() - 1].state.copy();
    void'(rxp_model::register_access(tentative.state, model_counters, 1'b1, 1'b1, packet.flit[1],
                                     packet.data(), scratch));
    tentative.packet = packet;
    versions.push_back(tentative);
    return tentative;
  endfunction

  // One register access with the model's expectation. extra_statuses is a
  // mask of statuses also accepted; status -1 means no response.
  task automatic register_op(bit write, bit [15:0] address, bit [63:0] data, output int status,
                             output bit [63:0] value, input int mode = RING_TAKE,
                             input int extra_statuses = 0, input bit check_value = 1,
                             input int gap = 0);
    ring_job job = new();
    job.write = write;
    job.address = address;
    job.data = data;
    job.mode = mode;
    job.extra_statuses = extra_statuses;
    job.check_value = check_value;
    job.gap = gap;
    job.done = 0;
    ring_jobs.push_back(job);
    while (!job.done)
      @(posedge ring_clk);
    status = job.status;
    value = job.value;
  endtask

  task automatic serve_register_op(ring_job job);
    bit write;
    bit [15:0] address;
    bit [63:0] data;
    ring_packet packet;
    state_version tentative;
    write = job.write;
    address = job.address;
    data = job.data;
    packet = make_request(write ? OP_WRITE : OP_READ, address, data, job.mode, 0, job.gap);
    tentative = null;
    job.status = -1;
    job.value = '0;
    if (write && changes_state(address))
      tentative = expect_write(packet);
    if (address < 16'h0800) begin
      table_access access = new();
      access.packet = packet;
      access.way = int'(address[10]);
      access.sram = 4 * access.way + int'(address[9:8]);
      accesses.push_back(access);
    end
    dispatch(packet);
    ring_wait(packet);
    if (!packet.responded) begin
      if (tentative != null && !packet.lost)
        forget_version(tentative);
      return;
    end
    check_response(packet, write, address, data, tentative, job.extra_statuses, job.check_value,
                   job.status, job.value);
  endtask

  function automatic void check_response(ring_packet packet, bit write, bit [15:0] address,
                                         bit [63:0] data, state_version tentative,
                                         int extra_statuses, bit check_value, output int status,
                                         output bit [63:0] value);
    bit [15:0] command = packet.response[0];
    int allowed = extra_statuses;
    bit [63:0] expected_value[2];
    bit value_known[2] = '{0, 0};
    bit ready_options[$];
    realtime enter = packet.first_in_time;
    realtime leave = packet.response_time;
    status = int'(command[9:8]);
    value = {packet.response[2], packet.response[3], packet.response[4], packet.response[5]};
    if (command[15:12] != 0 || int'(command[11:10]) != packet.op() + 2
        || int'(command[7:0]) != packet.tag() || packet.response[1] != address)
      fail($sformatf("response %h %h does not answer request %h %h", command,
                     packet.response[1], packet.flit[0], packet.flit[1]));
    if (packet.in_place) begin
      if (tentative != null)
        forget_version(tentative);
      return;
    end
    if (enter > sweep_end_time + 2.0 * period_ns)
      ready_options.push_back(1'b1);
    else if (leave < sweep_end_time - 2.0 * period_ns)
      ready_options.push_back(1'b0);
    else begin
      ready_options.push_back(1'b0);
      ready_options.push_back(1'b1);
    end
    foreach (ready_options[r]) begin
      state_version base = tentative != null ? state_before(tentative)
                                             : versions[versions.size() - 1];
      rxp_state state = base.state.copy();
      bit [63:0] model_value;
      int expected = rxp_model::register_access(state, model_counters, ready_options[r], write,
                                                address, data, model_value);
      allowed |= 1 << expected;
      if (expected == STATUS_DONE) begin
        expected_value[ready_options[r]] = model_value;
        value_known[ready_options[r]] = 1;
      end
    end
    if (((allowed >> status) & 1) == 0)
      fail($sformatf("%s %h answered with status %0d, allowed mask %b",
                     write ? "write" : "read", address, status, allowed));
    if (status != STATUS_DONE) begin
      if (tentative != null)
        forget_version(tentative);
      return;
    end
    if (write) begin
      bit [63:0] masked = data;
      if (address >= ADDR_GUE_PORT && address < ADDR_GUE_PORT + GUE_PORTS)
        masked = data & 64'h3FFFF;
      if (value != data && value != masked)
        fail($sformatf("write response to %h carries %h, written %h", address, value, data));
    end else if (check_value && !((value_known[0] && value == expected_value[0])
                                  || (value_known[1] && value == expected_value[1]))) begin
      fail($sformatf("read of %h gave %h, model %h", address, value,
                     value_known[1] ? expected_value[1] : expected_value[0]));
    end
  endfunction

  task automatic reg_read(bit [15:0] address, output bit [63:0] value, input bit check = 1);
    int status;
    register_op(1'b0, address, '0, status, value, RING_TAKE, 0, check);
    if (status != STATUS_DONE)
      fail($sformatf("read of %h not done (status %0d)", address, status));
  endtask

  task automatic reg_write(bit [15:0] address, bit [63:0] data);
    int status;
    bit [63:0] value;
    register_op(1'b1, address, data, status, value, RING_TAKE);
    if (status != STATUS_DONE)
      fail($sformatf("write of %h not done (status %0d)", address, status));
  endtask

  // Accesses that may meet the end of a reset or of the sweep: retried until done
  task automatic setup_write(bit [15:0] address, bit [63:0] data);
    int status;
    bit [63:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      register_op(1'b1, address, data, status, value, RING_EITHER);
      if (status == STATUS_DONE)
        return;
      repeat (4) @(posedge ring_clk);
    end
    fail($sformatf("setup write of %h never done", address));
  endtask

  task automatic expect_status(bit write, bit [15:0] address, bit [63:0] data, int mode,
                               int wanted, string text);
    int status;
    bit [63:0] value;
    register_op(write, address, data, status, value, mode);
    if (status != wanted)
      fail($sformatf("%s: status %0d, expected %0d", text, status, wanted));
  endtask

  // A frame for another node
  function automatic ring_packet other_node_frame(int gap = 0);
    ring_packet packet;
    if (random.chance(50))
      packet = make_request(random.below(2), 16'(random.next()), random.next(), RING_FORWARD,
                            random.range(1, 15), gap);
    else begin
      packet = make_request(random.range(2, 3), 16'(random.next()), random.next(), RING_FORWARD,
                            random.below(16), gap);
      packet.flit[0][9:8] = 2'(random.below(4));
    end
    return packet;
  endfunction

  // ------------------------------------------------------------------
  // Resets and waits

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Asserts rst_n between edges and releases it after low_cycles
  task automatic core_reset(int low_cycles);
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(0.31 * period_ns);
    rst_n = 1'b1;
  endtask

  // The first frame to end after a core reset is always dropped, so one is
  // sent to be lost before a run's own frames
  task automatic flush_ingress();
    cycles(4);
    void'(mac.queue_frame(recipes.line_rate_frame(1)));
    cycles(8);
  endtask

  task automatic power_up();
    #(0.2 * period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(0.41 * ring_period_ns);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(0.31 * period_ns);
    rst_n = 1'b1;
    flush_ingress();
    ring_cycles(8);
  endtask

  task automatic wait_sweep();
    while ($realtime < sweep_end_time + 4.0 * period_ns)
      @(posedge clk);
  endtask

  task automatic wait_quiet(real limit_ns = 4000.0);
    realtime give_up;
    while (mac.slots.size() > 0)
      @(posedge clk);
    give_up = $realtime + limit_ns;
    while ((pending.size() > 0 || assembling != null || desc_valid === 1'b1)
           && $realtime < give_up)
      @(posedge clk);
    if (pending.size() > 0)
      fail($sformatf("%0d frames still without a descriptor", pending.size()));
    cycles(24);
  endtask

  // ------------------------------------------------------------------
  // Configuration and keys.flows

  function automatic rxp_state current_state();
    return versions[versions.size() - 1].state;
  endfunction

  task automatic configure_ports();
    bit [15:0] address[4] = '{ADDR_GUE_PORT, ADDR_GUE_PORT + 16'd1, ADDR_GUE_PORT + 16'd2,
                              ADDR_GUE_PORT + 16'd3};
    bit [63:0] data[4] = '{{46'd0, 1'b1, 1'b1, PORT_GUE_A}, {46'd0, 1'b0, 1'b1, PORT_GUE_B},
                           {46'd0, 1'b1, 1'b1, PORT_GUE_C}, {46'd0, 1'b0, 1'b1, PORT_GUE_B}};
    foreach (address[k])
      setup_write(address[k], data[k]);
  endtask

  // place: 0 way 0, 1 way 1, 2 stash, 3 both ways, 4 way 0 and stash
  task automatic add_flow(bit [15:0] port, bit zero_vni, int place, int stash_slot = 0);
    flow item = keys.new_key(current_state(), random, port, zero_vni, place);
    bit [15:0] address[$];
    bit [63:0] data[$];
    if (place == 0 || place == 3 || place == 4) begin
      address.push_back(flow_table::table_address(0, item.port, item.vni));
      data.push_back(item.entry);
    end
    if (place == 1 || place == 3) begin
      address.push_back(flow_table::table_address(1, item.port, item.vni));
      data.push_back(place == 1 ? item.entry : {item.entry[63:15], item.entry[14:0] ^ 15'h7FFF});
    end
    if (place == 2 || place == 4) begin
      address.push_back(ADDR_STASH + 16'(stash_slot));
      data.push_back(place == 2 ? item.entry : {item.entry[63:5], ~item.entry[4:0]});
    end
    foreach (address[k])
      setup_write(address[k], data[k]);
    keys.flows.push_back(item);
  endtask

  // The standard table: hits in each way and the stash, both precedence cases
  task automatic configure_flows();
    bit [15:0] port[10] = '{PORT_GUE_A, PORT_GUE_C, PORT_GUE_B, PORT_GUE_A, PORT_GUE_B,
                            PORT_GUE_B, PORT_GUE_A, PORT_GUE_C, PORT_GUE_A, PORT_GUE_A};
    bit zero_vni[10] = '{0, 1, 0, 0, 0, 1, 0, 0, 1, 0};
    int place[10] = '{2, 2, 4, 0, 0, 0, 1, 1, 1, 3};
    int stash_slot[10] = '{0, 1, 2, 0, 0, 0, 0, 0, 0, 0};
    foreach (port[k]) begin
      if (k == 3)
        wait_sweep();
      add_flow(port[k], zero_vni[k], place[k], stash_slot[k]);
    end
    keys.add_misses(current_state(), random, 8);
  endtask

  // ------------------------------------------------------------------
  // Counters

  task automatic check_counters();
    bit [63:0] value;
    wait_quiet();
    for (int k = 0; k < COUNTERS; k++)
      reg_read(ADDR_COUNTER + 16'(k), value);
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    rxp_frame frames[$];
    realtime idle_start;
    real window_ns;
    int beats_total = 0;
    power_up();
    configure_ports();
    configure_flows();
    wait_ring_drained();

    while (beats_total < 1800) begin
      rxp_frame frame = recipes.line_rate_frame(recipes.workload_beats());
      frames.push_back(frame);
      beats_total += frame.length() / 64;
    end
    busy_measure = 1;
    foreach (frames[k])
      void'(mac.queue_frame(frames[k]));
    wait_quiet();
    busy_measure = 0;

    window_ns = real'(busy_last_edge - busy_first_edge + 1) * period_ns;
    $display("FIGURE gbps %0.1f", real'(busy_bytes) * 8.0 / window_ns);
    $display("FIGURE desc_latency_cycles %0d", worst_latency);
    if (busy_last_edge - busy_first_edge + 1 != beats_total)
      fail($sformatf("busy window of %0d cycles for %0d beats",
                     busy_last_edge - busy_first_edge + 1, beats_total));

    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    cycles(320);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    check_counters();
  endtask

  task automatic run_minimum();
    rxp_frame frames[$];
    real window_ns;
    power_up();
    configure_ports();
    configure_flows();
    wait_ring_drained();

    for (int k = 0; k < 4200; k++) begin
      rxp_frame frame;
      if (k % 300 >= 280) begin
        rxp_frame_spec spec = recipes.plain_spec();
        spec.outer_l4 = random.chance(50) ? 17 : 6;
        if (spec.outer == 0)
          spec.payload = random.range(40, 50);
        else
          spec.payload = 0;
        spec.outer = 4;
        spec.outer_options = 0;
        spec.vlan_tags = 0;
        spec.layout();
        spec.frame_length = random.range(60, 64);
        spec.pad = 1;
        recipes.add_faults(spec, 5);
        frame = builder.build(spec);
      end else begin
        frame = recipes.minimum_frame(recipes.pick_key(80), random.range(62, 64));
      end
      frames.push_back(frame);
    end
    busy_measure = 1;
    foreach (frames[k])
      void'(mac.queue_frame(frames[k]));
    wait_quiet();
    busy_measure = 0;
    window_ns = real'(busy_last_edge - busy_first_edge + 1) * period_ns;
    $display("FIGURE mpps %0.1f", real'(busy_frames) * 1000.0 / window_ns);
    if (busy_frames != 4200 || descriptors_seen < 4200)
      fail($sformatf("%0d frames and %0d descriptors for 4200 sent", busy_frames,
                     descriptors_seen));
    check_counters();
  endtask

  // Queues a crafted frame whose class the bench states. Unless the class is
  // exact, a frame meant to parse cleanly whose headers do not fit a small
  // window takes class 2.
  function automatic void crafted(rxp_frame_spec spec, int intended, string text,
                                  bit mac_error = 0, int error_beat = -1, bit exact = 0);
    rxp_frame frame = builder.build(spec);
    frame.mac_error = mac_error;
    if (!exact && intended == EXC_NONE && spec.read_end() > WINDOW_BYTES) begin
      intended = EXC_WINDOW;
      text = $sformatf("%s, past a window of %0d bytes", text, WINDOW_BYTES);
    end
    void'(mac.queue_frame(frame, 20, error_beat, intended, text));
    if (random.chance(40))
      mac.queue_idle(random.range(1, 4));
  endfunction

  // Every header starts at an offset of 2 modulo 4 and the window is a
  // multiple of 16 bytes, so a header ends at best 2 bytes short of the edge
  // (last byte at WINDOW_BYTES - 3) or 2 bytes past it (last byte at
  // WINDOW_BYTES + 1). Those two pin the edge for every frame that exists.
  // An inner IP header also goes wholly past the edge behind a long GUE
  // header. An L4 header cannot, as its IP header would cross first, so the
  // TCP header instead starts at the last offset inside.
  function automatic void window_edge_cases();
    string names[EDGE_HEADERS] = '{"inner IPv4", "inner IPv4 with options", "inner IPv6",
                                   "UDP over inner IPv4", "UDP over inner IPv6",
                                   "inner TCP (header not read)"};
    edge_header_e header;
    int ends[$];
    int intended;
    string text;
    rxp_frame_spec spec;
    for (int target = 0; target < EDGE_HEADERS; target++) begin
      header = edge_header_e'(target);
      ends = '{WINDOW_BYTES - 6, WINDOW_BYTES - 2, WINDOW_BYTES + 2, WINDOW_BYTES + 6};
      if (header == EDGE_TCP)
        ends.push_back(WINDOW_BYTES - 2 + frame_recipes::edge_length(header));
      else if (header inside {EDGE_IPV4, EDGE_IPV4_OPTIONS, EDGE_IPV6})
        ends.push_back(WINDOW_BYTES + 2 + frame_recipes::edge_length(header));
      foreach (ends[k]) begin
        intended = ends[k] <= WINDOW_BYTES || header == EDGE_TCP ? EXC_NONE : EXC_WINDOW;
        text = $sformatf("%s ending at offset %0d, window %0d", names[target], ends[k],
                         WINDOW_BYTES);
        spec = recipes.edge_spec(header, ends[k]);
        if (spec == null) begin
          fail($sformatf("bench cannot place %s", text));
          continue;
        end
        if (spec.inner_start() + frame_recipes::edge_reach(header) != ends[k])
          fail($sformatf("bench frame '%s' puts that header's end at offset %0d", text,
                         spec.inner_start() + frame_recipes::edge_reach(header)));
        if (spec.frame_length <= WINDOW_BYTES)
          fail($sformatf("bench frame '%s' ends inside the window", text));
        crafted(spec, intended, text, 1'b0, -1, 1'b1);
      end
    end
  endfunction

  // Inner IPv4 headers of 7, 8 and 15 words at every inner start, from the
  // first that a GUE frame reaches to the last whose fixed header fits the
  // window. A header whose options cross the edge takes class 2.
  function automatic void inner_start_cases();
    int words[3] = '{7, 8, 15};
    int intended;
    string text;
    rxp_frame_spec spec;
    for (int start = 42; start + 20 <= WINDOW_BYTES; start += 4)
      foreach (words[k]) begin
        intended = start + 4 * words[k] <= WINDOW_BYTES ? EXC_NONE : EXC_WINDOW;
        text = $sformatf("inner IHL %0d at offset %0d, window %0d", words[k], start, WINDOW_BYTES);
        spec = recipes.placed_spec(start);
        if (spec == null) begin
          fail($sformatf("bench cannot start an inner packet at offset %0d", start));
          continue;
        end
        if (spec.inner_start() != start)
          fail($sformatf("bench frame '%s' starts its inner packet at offset %0d", text,
                         spec.inner_start()));
        spec.inner_options = words[k] - 5;
        spec.payload = 8;
        crafted(spec, intended, text, 1'b0, -1, 1'b1);
      end
  endfunction

  task automatic run_exceptions();
    rxp_frame_spec spec;
    int extension[10] = '{0, 43, 50, 51, 60, 135, 139, 140, 253, 254};
    power_up();
    configure_ports();
    add_flow(PORT_GUE_A, 0, 2, 0);
    wait_sweep();
    add_flow(PORT_GUE_B, 0, 0);
    wait_ring_drained();

    // Window
    spec = recipes.base_gue(); spec.truncate = 13;
    crafted(spec, EXC_WINDOW, "13-byte frame");
    spec = recipes.base_gue(); spec.vlan_tags = 1; spec.truncate = 17;
    crafted(spec, EXC_WINDOW, "VLAN type past the end");
    spec = recipes.base_gue(); spec.truncate = 30;
    crafted(spec, EXC_WINDOW, "IPv4 fixed header past the end");
    spec = recipes.base_gue(); spec.outer_options = 10; spec.truncate = 60;
    crafted(spec, EXC_WINDOW, "IPv4 options past the end");
    spec = recipes.base_gue(6); spec.truncate = 50;
    crafted(spec, EXC_WINDOW, "IPv6 header past the end");
    spec = recipes.base_gue(); spec.truncate = 38;
    crafted(spec, EXC_WINDOW, "UDP header past the end");
    spec = recipes.base_gue(6); spec.vlan_tags = 2; spec.truncate = 70;
    crafted(spec, EXC_WINDOW, "GUE first byte past the end");
    spec = recipes.base_gue(6); spec.vlan_tags = 2; spec.truncate = 72;
    crafted(spec, EXC_WINDOW, "GUE header past the end");
    spec = recipes.base_gue(6); spec.vlan_tags = 2; spec.truncate = 76;
    crafted(spec, EXC_WINDOW, "VNI past the end");
    window_edge_cases();
    inner_start_cases();

    // Fragments
    spec = recipes.base_gue(); spec.outer_more_fragments = 1;
    crafted(spec, EXC_FRAGMENT, "outer MF");
    spec = recipes.base_gue(); spec.outer_fragment_offset = 185;
    crafted(spec, EXC_FRAGMENT, "outer fragment offset");
    spec = recipes.base_gue(6); spec.outer_protocol = 44;
    crafted(spec, EXC_FRAGMENT, "outer IPv6 fragment header");
    spec = recipes.base_gue(); spec.inner_more_fragments = 1;
    crafted(spec, EXC_FRAGMENT, "inner MF");
    spec = recipes.base_gue(); spec.inner_fragment_offset = 1;
    crafted(spec, EXC_FRAGMENT, "inner fragment offset");
    spec = recipes.base_gue(4, 6); spec.inner_protocol = 44;
    crafted(spec, EXC_FRAGMENT, "inner IPv6 fragment header");
    spec = recipes.base_gue(); spec.gue_flags = 16'h9000;
    crafted(spec, EXC_FRAGMENT, "GUE F flag");

    // IPv6 extension headers
    foreach (extension[k]) begin
      spec = recipes.base_gue(6); spec.outer_protocol = extension[k];
      crafted(spec, EXC_EXTENSION, $sformatf("outer next header %0d", extension[k]));
    end
    spec = recipes.base_gue(4, 6); spec.inner_protocol = 60;
    crafted(spec, EXC_EXTENSION, "inner next header 60");
    spec = recipes.base_gue(6, 6); spec.inner_protocol = 0;
    crafted(spec, spec.inner_start() + 40 <= WINDOW_BYTES ? EXC_EXTENSION : EXC_WINDOW,
            "inner next header 0");

    // Lengths
    spec = recipes.base_gue(); spec.udp_length_adjust = 2;
    crafted(spec, EXC_LENGTH, "UDP length above the IP payload");
    spec = recipes.base_gue(6); spec.udp_length_adjust = -2;
    crafted(spec, EXC_LENGTH, "UDP length below the IPv6 payload");
    spec = recipes.base_gue(); spec.gue = 0; spec.outer_length_adjust = -(spec.payload + 12);
    crafted(spec, EXC_LENGTH, "total length below IHL x 4");
    spec = recipes.base_gue(4, 4, 6); spec.inner_length_adjust = 4;
    crafted(spec, EXC_LENGTH, "inner total length");
    spec = recipes.base_gue(4, 6, 6); spec.inner_length_adjust = -2;
    crafted(spec, EXC_LENGTH, "inner payload length");
    spec = recipes.base_gue(4, 4, 0); spec.inner_length_adjust = -4;
    crafted(spec, EXC_LENGTH, "inner total length, no L4");
    spec = recipes.base_gue(); spec.inner_udp_length_adjust = 2;
    crafted(spec, EXC_LENGTH, "inner UDP length");
    spec = recipes.base_gue(); spec.trailing = 4; spec.payload = 40;
    crafted(spec, EXC_LENGTH, "trailing bytes after the datagram");
    spec = recipes.base_gue(); spec.gue = 0; spec.destination_port = PORT_PLAIN;
    spec.outer_length_adjust = 10; spec.udp_length_adjust = 10;
    crafted(spec, EXC_LENGTH, "frame shorter than the datagram");
    spec = recipes.base_gue(); spec.payload = 200; spec.truncate = 150;
    crafted(spec, EXC_LENGTH, "frame cut inside the datagram");
    spec = recipes.base_gue(); spec.gue = 0; spec.destination_port = PORT_PLAIN; spec.payload = 4;
    crafted(spec, EXC_NONE, "UDP padded to 60 bytes");
    spec = recipes.base_gue(); spec.gue = 0; spec.outer_l4 = 6; spec.payload = 0;
    crafted(spec, EXC_NONE, "TCP padded to 60 bytes");
    spec = recipes.base_gue(); spec.gue = 0; spec.destination_port = PORT_PLAIN; spec.payload = 1;
    spec.outer_checksum = CHECKSUM_BAD;
    crafted(spec, EXC_NONE, "padded, bad checksum");
    spec = recipes.base_gue(); spec.gue = 0; spec.destination_port = PORT_PLAIN; spec.payload = 4;
    spec.trailing = 15;
    crafted(spec, EXC_LENGTH, "61-byte frame with an early datagram end");
    spec = recipes.base_gue(); spec.gue = 0; spec.destination_port = PORT_PLAIN; spec.payload = 3;
    spec.pad = 0;
    crafted(spec, EXC_NONE, "short frame, no padding");
    spec = recipes.base_gue(); spec.outer_l4 = 0; spec.outer_protocol = 1; spec.payload = 60;
    spec.trailing = 6;
    crafted(spec, EXC_LENGTH, "ICMP datagram with trailing bytes");
    spec = recipes.base_gue(6); spec.outer_l4 = 0; spec.outer_protocol = 59; spec.payload = 10;
    spec.outer_length_adjust = 4;
    crafted(spec, EXC_LENGTH, "IPv6 without a next header, frame shorter than the datagram");
    spec = recipes.base_gue(); spec.outer_l4 = 0; spec.outer_protocol = 1; spec.payload = 4;
    crafted(spec, EXC_NONE, "ICMP padded to 60 bytes");

    // GUE
    spec = recipes.base_gue(); spec.gue_version = 2;
    crafted(spec, EXC_GUE, "GUE version 2");
    spec = recipes.base_gue(); spec.gue_version = 3;
    crafted(spec, EXC_GUE, "GUE version 3");
    spec = recipes.base_gue(); spec.gue_control = 1;
    crafted(spec, EXC_GUE, "GUE control message");
    spec = recipes.base_gue(); spec.gue_flags = 16'h8800;
    crafted(spec, EXC_GUE, "GUE T flag");
    spec = recipes.base_gue(); spec.gue_hlen = 0;
    crafted(spec, EXC_GUE, "Hlen 0 with V");
    spec = recipes.base_gue(); spec.gue_flags = 16'hE000; spec.gue_hlen = 8;
    crafted(spec, EXC_GUE, "Hlen 8 with V and 32 security bytes");
    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.gue_hlen = 1;
    crafted(spec, EXC_GUE, "Hlen 1 with V and R");
    spec = recipes.base_gue(); spec.gue_flags = 16'hA400;
    crafted(spec, EXC_NONE, "V, 8 security bytes and R");
    spec = recipes.base_gue(); spec.gue_flags = 16'h63FF;
    crafted(spec, EXC_NONE, "32 security bytes, no V, low flags set");

    // L3
    spec = recipes.base_gue(); spec.outer_version = 6;
    crafted(spec, EXC_L3, "outer IPv4 with version 6");
    spec = recipes.base_gue(); spec.outer_ihl = 4;
    crafted(spec, EXC_L3, "outer IHL 4");
    spec = recipes.base_gue(); spec.outer_version = 6; spec.outer_ihl = 15; spec.truncate = 60;
    crafted(spec, EXC_WINDOW, "version 6 and IHL 15 past the end: the window rule comes first");
    spec = recipes.base_gue(6); spec.outer_version = 4;
    crafted(spec, EXC_L3, "outer IPv6 with version 4");
    spec = recipes.base_gue(); spec.gue_version = 1; spec.inner = 0; spec.inner_version = 5;
    crafted(spec, EXC_L3, "GUE version 1, nibble 5");
    spec = recipes.base_gue(); spec.gue_proto = 17;
    crafted(spec, EXC_L3, "GUE proto 17");
    spec = recipes.base_gue(); spec.inner_version = 6;
    crafted(spec, EXC_L3, "inner IPv4 with version 6");
    spec = recipes.base_gue(4, 6); spec.inner_version = 4;
    crafted(spec, EXC_L3, "inner IPv6 with version 4");

    // Not IP, VLANs, zero checksums
    spec = recipes.base_gue(); spec.vlan_tags = 3;
    crafted(spec, EXC_NONE, "third VLAN tag");
    spec = recipes.base_gue(); spec.outer = 0; spec.ethertype = 16'h0806;
    crafted(spec, EXC_NONE, "ARP");
    spec = recipes.base_gue(); spec.outer_checksum = CHECKSUM_ZERO;
    crafted(spec, EXC_NONE, "IPv4 UDP zero checksum");
    spec = recipes.base_gue(6); spec.outer_checksum = CHECKSUM_ZERO;
    crafted(spec, EXC_NONE, "IPv6 zero checksum to a zero-checksum port");
    spec = recipes.base_gue(6); spec.destination_port = PORT_GUE_B; spec.vni = keys.flows[1].vni;
    spec.outer_checksum = CHECKSUM_ZERO;
    crafted(spec, EXC_NONE, "IPv6 zero checksum to a checked port");
    spec = recipes.base_gue(6); spec.gue = 0; spec.destination_port = PORT_PLAIN;
    spec.outer_checksum = CHECKSUM_ZERO;
    crafted(spec, EXC_NONE, "IPv6 zero checksum, not GUE");
    spec = recipes.base_gue(4, 4); spec.inner_checksum = CHECKSUM_ZERO;
    crafted(spec, EXC_NONE, "inner IPv4 UDP zero checksum");
    spec = recipes.base_gue(4, 6); spec.inner_checksum = CHECKSUM_ZERO;
    crafted(spec, EXC_NONE, "inner IPv6 UDP zero checksum");
    spec = recipes.base_gue(6, 6, 6); spec.inner_checksum = CHECKSUM_BAD; spec.payload = 301;
    crafted(spec, EXC_NONE, "inner TCP, odd length, bad");
    spec = recipes.base_gue(4, 4, 6); spec.payload = 333;
    crafted(spec, EXC_NONE, "inner TCP, odd length");

    // MAC errors
    spec = recipes.base_gue(); spec.payload = 300;
    crafted(spec, EXC_MAC, "MAC error on the first beat", 1, 0);
    spec = recipes.base_gue(); spec.payload = 300;
    crafted(spec, EXC_MAC, "MAC error on a middle beat", 1, 2);
    spec = recipes.base_gue(); spec.payload = 300;
    crafted(spec, EXC_MAC, "MAC error on the last beat", 1, 5);
    spec = recipes.base_gue(); spec.truncate = 20;
    crafted(spec, EXC_MAC, "MAC error on a short frame", 1);
    spec = recipes.base_gue(); spec.gue_version = 3;
    crafted(spec, EXC_MAC, "MAC error wins over class 6", 1);

    // Large frames
    spec = recipes.base_gue(); spec.vlan_tags = 1; spec.frame_length = 1518;
    crafted(spec, EXC_NONE, "1518-byte frame");
    spec = recipes.base_gue(6, 6, 6); spec.frame_length = 9018;
    crafted(spec, EXC_NONE, "9018-byte frame");
    spec = recipes.base_gue(); spec.outer = 0; spec.ethertype = 16'h88B5; spec.frame_length = 16383;
    spec.payload = 16383 - 14;
    crafted(spec, EXC_NONE, "16,383-byte frame");
    spec = recipes.base_gue(4, 4, 6); spec.frame_length = 16384;
    crafted(spec, EXC_LENGTH, "16,384-byte IPv4 frame");
    spec = recipes.base_gue(); spec.outer = 0; spec.ethertype = 16'h88B5; spec.payload = 16450;
    crafted(spec, EXC_LENGTH, "16,464-byte frame", 1'b0);
    spec = recipes.base_gue(); spec.outer = 0; spec.ethertype = 16'h88B5; spec.payload = 16400;
    crafted(spec, EXC_MAC, "oversized frame with a MAC error", 1'b1, 200);
    spec = recipes.base_gue(); spec.payload = 16500; spec.outer_more_fragments = 1;
    crafted(spec, EXC_LENGTH, "oversized fragment");

    wait_quiet(40000.0);
    for (int k = 1; k < 8; k++)
      if (exception_seen[k] == 0)
        fail($sformatf("no descriptor of class %0d", k));
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Ring run

  task automatic send_other(int count, int gap = 0, int idle = 2);
    for (int k = 0; k < count; k++) begin
      ring_send(other_node_frame(gap));
      ring_idle(idle);
    end
  endtask

  task automatic send_flow_frames(int count);
    for (int k = 0; k < count; k++) begin
      void'(mac.queue_frame(recipes.line_rate_frame(random.range(1, 3))));
      mac.queue_idle(random.below(3));
    end
  endtask

  task automatic run_ring();
    bit [63:0] value;
    bit [63:0] saved[4];
    ring_packet first_packet;
    ring_packet second_packet;
    ring_packet cut;
    int status;
    int delayed_before;
    flow item;
    power_up();
    reg_read(ADDR_STATUS, value);
    configure_ports();

    // GUE port registers: masking, every bit, read back
    reg_write(ADDR_GUE_PORT + 16'd3, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_read(ADDR_GUE_PORT + 16'd3, value);
    reg_write(ADDR_GUE_PORT + 16'd3, 64'h0000_0000_0001_5555);
    reg_read(ADDR_GUE_PORT + 16'd0, value);
    reg_read(ADDR_GUE_PORT + 16'd3, value);

    // Stash
    for (int k = 0; k < STASH_ENTRIES; k++)
      reg_write(ADDR_STASH + 16'(k), random.next());
    for (int k = 0; k < STASH_ENTRIES; k++)
      reg_read(ADDR_STASH + 16'(k), value);

    // Status after the sweep
    wait_sweep();
    reg_read(ADDR_STATUS, value);

    // Table: corners of both ways, then read back
    reg_write(16'h0000, random.next());
    reg_write(16'h03FF, random.next());
    reg_write(16'h0400, random.next());
    reg_write(16'h07FF, random.next());
    reg_write(16'h0155, random.next());
    reg_write(16'h06AA, random.next());
    reg_read(16'h0000, value);
    reg_read(16'h03FF, value);
    reg_read(16'h0400, value);
    reg_read(16'h07FF, value);
    reg_read(16'h0155, value);
    reg_read(16'h06AA, value);
    reg_read(16'h0123, value);

    // Errors change nothing
    expect_status(1, ADDR_STATUS, 64'hFFFF, RING_TAKE, STATUS_ERROR, "status write");
    expect_status(1, ADDR_COUNTER + 16'd2, 64'hFFFF, RING_TAKE, STATUS_ERROR, "counter write");
    expect_status(1, 16'h0804, 64'h1, RING_TAKE, STATUS_ERROR, "write past the stash");
    expect_status(1, 16'h0814, 64'h1, RING_TAKE, STATUS_ERROR, "write past the GUE ports");
    expect_status(1, 16'h1000, 64'h1, RING_TAKE, STATUS_ERROR, "write to 0x1000");
    expect_status(1, 16'h8400, 64'h1, RING_TAKE, STATUS_ERROR, "write to 0x8400");
    expect_status(0, 16'h0821, 64'h0, RING_TAKE, STATUS_ERROR, "read of 0x0821");
    expect_status(0, 16'h0915, 64'h0, RING_TAKE, STATUS_ERROR, "read of 0x0915");
    expect_status(0, 16'hFFFF, 64'h0, RING_TAKE, STATUS_ERROR, "read of 0xFFFF");
    reg_read(16'h0000, value);
    reg_read(16'h0400, value);
    reg_read(ADDR_STASH, value);
    reg_read(ADDR_GUE_PORT, value);

    // Flows, then traffic that uses them
    add_flow(PORT_GUE_A, 0, 0);
    add_flow(PORT_GUE_B, 1, 1);
    add_flow(PORT_GUE_C, 0, 2, 3);
    keys.add_misses(current_state(), random, 4);
    send_flow_frames(40);
    wait_quiet();

    // A register change seen by frames after its response
    reg_write(ADDR_GUE_PORT + 16'd2, {46'd0, 1'b1, 1'b0, PORT_GUE_C});
    send_flow_frames(10);
    wait_quiet();
    reg_write(ADDR_GUE_PORT + 16'd2, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
    reg_write(ADDR_GUE_PORT + 16'd0, {46'd0, 1'b0, 1'b0, PORT_GUE_A});
    send_flow_frames(10);
    wait_quiet();
    reg_write(ADDR_GUE_PORT + 16'd0, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
    reg_write(ADDR_GUE_PORT + 16'd2, {46'd0, 1'b1, 1'b1, PORT_GUE_C});

    // The same key in two stash entries: the lower one wins
    begin
      flow item = keys.new_key(current_state(), random, PORT_GUE_A, 0, 2);
      reg_write(ADDR_STASH + 16'd3, item.entry);
      reg_write(ADDR_STASH + 16'd1, {item.entry[63:15], ~item.entry[14:0]});
      keys.flows.push_back(item);
      for (int k = 0; k < 4; k++)
        void'(mac.queue_frame(recipes.gue_frame_for(item)));
      wait_quiet();
    end

    // Counters at rest
    check_counters();

    // Retry: a second request while the first is held
    first_packet = make_request(OP_WRITE, ADDR_STASH + 16'd1, random.next(), RING_TAKE);
    second_packet = make_request(OP_READ, ADDR_STASH + 16'd0, 64'h1234_5678_9ABC_DEF0,
                                 RING_RETRY);
    begin
      void'(expect_write(first_packet));
      dispatch(first_packet);
      ring_send(second_packet);
      ring_wait(second_packet);
      ring_wait(first_packet);
      if (!second_packet.in_place || second_packet.response[0][9:8] != 2'd1)
        fail("second request was not answered retry in place");
      if (first_packet.in_place || first_packet.response[0][9:8] != 2'd0)
        fail("first request was not performed");
    end
    reg_read(ADDR_STASH + 16'd1, value);
    reg_read(ADDR_STASH + 16'd0, value);

    // Hop counts, other nodes' responses, gaps inside frames
    for (int hop = 1; hop < 16; hop++) begin
      ring_packet packet = make_request(hop % 2, 16'(random.next()), random.next(), RING_FORWARD,
                                        hop, hop % 3);
      ring_send(packet);
      ring_idle(1);
    end
    for (int k = 0; k < 8; k++) begin
      ring_packet packet = make_request(2 + k % 2, 16'(random.next()), random.next(),
                                        RING_FORWARD, k % 3 == 0 ? 0 : random.below(16), k % 2);
      packet.flit[0][9:8] = 2'(k % 4);
      ring_send(packet);
      ring_idle(k % 3);
    end
    wait_ring_drained();
    register_op(1'b0, ADDR_GUE_PORT + 16'd1, '0, status, value, RING_TAKE, 0, 1, 3);
    if (status != STATUS_DONE)
      fail("read with gaps between flits not done");

    // A request for this node cut short is discarded; one for another node goes as far as it came
    reg_read(ADDR_STASH + 16'd2, saved[2]);
    cut = make_request(OP_WRITE, ADDR_STASH + 16'd2, ~saved[2], RING_DISCARD);
    cut.flits = 3;
    ring_send(cut);
    cut = other_node_frame(0);
    cut.flits = 4;
    ring_send(cut);
    send_other(2);
    wait_ring_drained();
    ring_cycles(20);
    reg_read(ADDR_STASH + 16'd2, value);

    // Response meeting a stream of other frames: the bypass queue
    delayed_before = ring_delayed_flits;
    begin
      ring_packet packet = make_request(OP_READ, ADDR_STASH + 16'd3, '0, RING_TAKE);
      dispatch(packet);
      send_other(16, 0, 3);
      ring_wait(packet);
      if (packet.responded)
        check_response(packet, 0, ADDR_STASH + 16'd3, '0, null, 0, 1, status, value);
    end
    wait_ring_drained();
    if (ring_delayed_flits == delayed_before)
      fail("no forwarded flit waited behind the response: collision not exercised");
    send_other(4);
    wait_ring_drained();

    // Clear sweep after a core reset: not ready, then cleared tables
    core_reset(6);
    ring_cycles(12);
    expect_status(1, 16'h0010, 64'h8000_0000_0000_0001, RING_EITHER, STATUS_NOT_READY,
                  "table write during the sweep");
    expect_status(0, 16'h0410, '0, RING_EITHER, STATUS_NOT_READY, "table read during the sweep");
    reg_read(ADDR_STATUS, value);
    reg_read(ADDR_STASH + 16'd1, value);
    reg_read(ADDR_GUE_PORT + 16'd0, value);
    reg_read(ADDR_COUNTER, value);
    wait_sweep();
    reg_read(ADDR_STATUS, value);
    reg_read(16'h0010, value);
    reg_read(16'h07FF, value);
  endtask

  // ------------------------------------------------------------------
  // Backpressure run

  task automatic run_backpressure();
    int first_sequence;
    int valid_edges;
    power_up();
    configure_ports();
    configure_flows();
    wait_ring_drained();

    send_flow_frames(20);
    wait_quiet();

    // Eight held, four more dropped
    first_sequence = int'(expected_sequence);
    drops_allowed = 1;
    @(negedge clk);
    desc_ready = 1'b0;
    for (int k = 0; k < 8; k++) begin
      void'(mac.queue_frame(recipes.line_rate_frame(random.range(1, 3))));
      mac.queue_idle(2);
    end
    while (mac.slots.size() > 0)
      @(posedge clk);
    cycles(40);
    if (desc_valid !== 1'b1)
      fail("no descriptor shown while eight wait");
    for (int k = 0; k < 4; k++)
      void'(mac.queue_frame(recipes.line_rate_frame(1)));
    while (mac.slots.size() > 0)
      @(posedge clk);
    cycles(40);
    @(negedge clk);
    desc_ready = 1'b1;
    valid_edges = 0;
    for (int k = 0; k < 8; k++) begin
      @(posedge clk);
      if (desc_valid === 1'b1)
        valid_edges++;
    end
    @(posedge clk);
    if (valid_edges != 8)
      fail($sformatf("%0d descriptors in the 8 cycles after desc_ready rose", valid_edges));
    if (desc_valid !== 1'b0)
      fail("a ninth descriptor after eight were held");
    void'(mac.queue_frame(recipes.line_rate_frame(1)));
    wait_quiet();
    if (drops_seen != 4)
      fail($sformatf("%0d descriptors dropped, 4 expected", drops_seen));
    if (int'(expected_sequence) != (first_sequence + 13) % 4096)
      fail("sequence numbers of the dropped descriptors were not skipped");
    drops_allowed = 0;

    // One a cycle at line rate, then desc_ready low for single cycles
    for (int k = 0; k < 300; k++)
      void'(mac.queue_frame(recipes.line_rate_frame(1)));
    wait_quiet();
    fork
      begin
        for (int k = 0; k < 200; k++)
          void'(mac.queue_frame(recipes.line_rate_frame(2)));
        while (mac.slots.size() > 0)
          @(posedge clk);
      end
      begin
        for (int k = 0; k < 420; k++) begin
          @(negedge clk);
          desc_ready = !random.chance(25);
        end
        @(negedge clk);
        desc_ready = 1'b1;
      end
    join
    wait_quiet();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Core reset run

  // Called at a clk edge with the MAC queue just filled: rst_n rises before
  // the next falling edge, so the queue's third entry is the beat at E3
  task automatic release_now();
    #(0.31 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_hold();
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    cycles(4);
  endtask

  task automatic run_core_reset();
    bit [63:0] value;
    int status;
    int sequence_mark;
    power_up();
    configure_ports();
    configure_flows();
    wait_ring_drained();

    // Cut both data ports mid-frame, with descriptors waiting
    send_flow_frames(30);
    void'(mac.queue_frame(recipes.line_rate_frame(12)));
    send_flow_frames(4);
    send_other(6, 1, 2);
    while (mac.slots.size() > 32)
      @(posedge clk);
    @(negedge clk);
    desc_ready = 1'b0;
    while (mac.slots.size() > 20)
      @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    @(negedge clk);
    desc_ready = 1'b1;
    ring_cycles(4);

    // Requests during the reset are answered in place; other frames pass
    expect_status(1, ADDR_GUE_PORT + 16'd1, 64'h1_1111, RING_NOT_READY, STATUS_NOT_READY,
                  "write during the core reset");
    expect_status(0, ADDR_STATUS, '0, RING_NOT_READY, STATUS_NOT_READY,
                  "read during the core reset");
    send_other(4, 1, 1);
    wait_ring_drained();
    while (mac.slots.size() > 0)
      @(posedge clk);
    @(posedge clk);

    // Release inside a frame whose valid falls for two cycles at E3
    sequence_mark = descriptors_seen;
    void'(mac.queue_frame(recipes.line_rate_frame(6), 0, -1, -1, "", 2, 2));
    send_flow_frames(10);
    release_now();

    // A port, then lookups and a table write during the sweep: not ready
    setup_write(ADDR_GUE_PORT + 16'd0, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
    for (int k = 0; k < 12; k++)
      void'(mac.queue_frame(recipes.line_rate_frame(1)));
    register_op(1'b1, 16'h0020, 64'h8000_0000_0000_0001, status, value, RING_EITHER);
    if (status != STATUS_NOT_READY)
      fail($sformatf("table write during the sweep answered %0d", status));
    setup_write(ADDR_GUE_PORT + 16'd1, {46'd0, 1'b0, 1'b1, PORT_GUE_B});
    reg_read(ADDR_STATUS, value);
    wait_quiet();
    if (descriptors_seen - sequence_mark != 22)
      fail($sformatf("%0d descriptors after the reset inside a frame, 22 expected",
                     descriptors_seen - sequence_mark));
    if (lookup_seen[LOOKUP_NOT_READY] == 0)
      fail("no lookup reported table not ready during the sweep");
    wait_sweep();
    reg_read(ADDR_STATUS, value);
    keys.flows.delete();
    keys.misses.delete();
    add_flow(PORT_GUE_A, 0, 0);
    add_flow(PORT_GUE_B, 0, 1);
    keys.add_misses(current_state(), random, 2);
    send_flow_frames(20);
    wait_quiet();
    check_counters();

    // E3 carries the last beat of a frame: it goes, the next frame stays
    sequence_mark = descriptors_seen;
    core_reset_hold();
    void'(mac.queue_frame(recipes.line_rate_frame(3)));
    void'(mac.queue_frame(recipes.line_rate_frame(1)));
    release_now();
    wait_quiet();
    if (descriptors_seen - sequence_mark != 1)
      fail($sformatf("%0d descriptors after a reset ending on a last beat, 1 expected",
                     descriptors_seen - sequence_mark));

    // E3 carries the first beat of a frame: that whole frame goes
    sequence_mark = descriptors_seen;
    core_reset_hold();
    mac.queue_idle(2);
    void'(mac.queue_frame(recipes.line_rate_frame(3)));
    void'(mac.queue_frame(recipes.line_rate_frame(2)));
    release_now();
    wait_quiet();
    if (descriptors_seen - sequence_mark != 1)
      fail($sformatf("%0d descriptors after a reset ending before a frame, 1 expected",
                     descriptors_seen - sequence_mark));

    // Reset ended between frames with the MAC idle: the next frame still goes
    sequence_mark = descriptors_seen;
    core_reset_hold();
    release_now();
    cycles(30);
    void'(mac.queue_frame(recipes.line_rate_frame(1)));
    mac.queue_idle(3);
    void'(mac.queue_frame(recipes.line_rate_frame(2)));
    wait_quiet();
    if (descriptors_seen - sequence_mark != 1)
      fail("the first frame after an idle reset was not dropped");

    // The end of the sweep, pinned by lookups on both sides of it
    core_reset(20);
    begin
      flow item = keys.new_key(current_state(), random, PORT_GUE_A, 1, -1);
      setup_write(ADDR_GUE_PORT + 16'd0, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
      if ($realtime > sweep_end_time - 40.0 * period_ns)
        fail("the sweep ended before lookups could be sent");
      while ($realtime < sweep_end_time + 60.0 * period_ns) begin
        void'(mac.queue_frame(recipes.flow_minimum(item)));
        mac.queue_idle(1);
        cycles(2);
      end
    end
    wait_quiet();

    // With the MAC idle the sweep completes
    core_reset(5);
    cycles(300);
    ring_cycles(4);
    reg_read(ADDR_STATUS, value);
    if (value != 64'd1)
      fail("sweep did not complete with the MAC idle");
    reg_write(16'h0020, 64'h8000_0000_0000_0001);
    reg_read(16'h0020, value);

    // A request crossing into the core when it resets: not ready or done, never replayed
    for (int delay = 0; delay < 8; delay++) begin
      ring_packet packet;
      state_version tentative;
      packet = make_request(OP_WRITE, ADDR_GUE_PORT + 16'd3, 64'h3_0000 | 64'(delay + 1),
                            RING_TAKE);
      tentative = expect_write(packet);
      dispatch(packet);
      while (!packet.last_seen)
        @(posedge ring_clk);
      repeat (3 * delay) @(posedge clk);
      #(0.37 * period_ns);
      rst_n = 1'b0;
      cycles(20);
      #(0.31 * period_ns);
      rst_n = 1'b1;
      ring_wait(packet);
      if (packet.responded) begin
        check_response(packet, 1, ADDR_GUE_PORT + 16'd3, 64'h3_0000 | 64'(delay + 1), tentative,
                       1 << STATUS_NOT_READY, 1, status, value);
        if (packet.in_place)
          fail("request crossing into the core was answered in place");
      end
      ring_cycles(12);
      for (int attempt = 0; attempt < 20; attempt++) begin
        register_op(1'b0, ADDR_GUE_PORT + 16'd3, '0, status, value, RING_EITHER);
        if (status == STATUS_DONE)
          break;
        ring_cycles(8);
      end
      if (status != STATUS_DONE || value != 0)
        fail($sformatf("GUE port 3 reads %h (status %0d) after a reset during its write",
                       value, status));
    end
    ring_cycles(40);
    reg_read(ADDR_GUE_PORT + 16'd3, value);
  endtask

  // ------------------------------------------------------------------
  // Ring reset run

  // A table write forced under line-rate lookups to its SRAM is cut by a ring
  // reset while it waits, and a stash write follows straight after the
  // release. The entry must end with its old value or the first write's data.
  // A table-busy lookup after the reset shows that the write was still
  // waiting when the reset came. The minimum frames are GUE version 1, so
  // the flow must have VNI 0.
  task automatic ring_reset_during_table_write();
    flow key = null;
    bit [9:0] home;
    int landed = 0;
    bit [7:0] row;
    bit [15:0] address;
    bit [63:0] old_data;
    bit [63:0] first_data;
    bit [63:0] second_data;
    bit [63:0] value;
    int status;
    realtime reset_time;
    ring_packet first;
    ring_packet second;
    state_version first_version;
    state_version second_version;
    table_access access;
    foreach (keys.flows[f])
      if (keys.flows[f].place == 0 && keys.flows[f].vni == 0 && key == null)
        key = keys.flows[f];
    if (key == null) begin
      fail("no flow of VNI 0 held in way 0 alone for the forced write");
      return;
    end
    home = rxp_model::table_hash(0, key.port, key.vni);

    for (int attempt = 0; attempt < 5; attempt++) begin
      row = home[7:0] + 8'(17 + 23 * attempt);
      old_data = {1'b0, random.next()[62:0]};
      first_data = {1'b0, random.next()[62:0]};
      second_data = {1'b0, random.next()[62:0]};
      access = new();
      while (current_state().table_entry[0][{home[9:8], row}][63])
        row++;
      address = {6'd0, home[9:8], row};
      reg_write(address, old_data);

      // Lookups to the SRAM in every cycle, then the write
      while (mac.slots.size() > 0)
        @(posedge clk);
      for (int k = 0; k < 200; k++)
        void'(mac.queue_frame(recipes.flow_minimum(key)));
      cycles(20);
      first = make_request(OP_WRITE, address, first_data, RING_TAKE);
      first_version = expect_write(first);
      access.packet = first;
      access.way = 0;
      access.sram = int'(home[9:8]);
      accesses.push_back(access);
      dispatch(first);
      while (!first.last_seen)
        @(posedge ring_clk);

      // Ring reset, then the second request at R3. The attempts step the
      // reset from before the request crosses to about when the write is
      // forced.
      repeat (2 + 4 * attempt) @(posedge clk);
      #(0.37 * period_ns);
      reset_time = $realtime;
      ring_rst_n = 1'b0;
      @(posedge ring_clk);
      #(0.2 * ring_period_ns);
      second = make_request(OP_WRITE, ADDR_STASH + 16'd3, second_data, RING_EITHER);
      second_version = expect_write(second);
      ring_idle(2);
      dispatch(second);
      #(0.21 * ring_period_ns);
      ring_rst_n = 1'b1;
      ring_wait(second);
      if (second.responded)
        check_response(second, 1, ADDR_STASH + 16'd3, second_data, second_version, 0, 1, status,
                       value);
      if (first.responded)
        fail("the first write was answered across the ring reset");

      // Old value or the first write's data, nothing else
      register_op(1'b0, address, '0, status, value, RING_TAKE, 0, 0);
      if (status != STATUS_DONE)
        fail($sformatf("read of %h after the ring reset not done (status %0d)", address, status));
      if (value == first_data) begin
        first_version.packet = null;
        first_version.start_time = first.first_in_time;
        first_version.end_time = $realtime;
      end else begin
        if (value != old_data) begin
          fail($sformatf("entry %h reads %h after a ring reset during its write", address, value));
          $display("  old %h, first write %h, second write %h", old_data, first_data, second_data);
        end
        forget_version(first_version);
      end
      foreach (accesses[a])
        if (accesses[a] == access) begin
          accesses.delete(a);
          break;
        end
      reg_read(ADDR_STASH + 16'd3, value);
      foreach (busy_times[b])
        if (busy_times[b] > reset_time) begin
          landed++;
          break;
        end
      busy_times.delete();
    end
    if (landed == 0)
      fail("no ring reset came while a forced table write waited");
  endtask

  task automatic run_ring_reset();
    bit [63:0] value;
    bit [63:0] previous;
    int status;
    ring_packet packet;
    power_up();
    configure_ports();
    configure_flows();
    wait_ring_drained();

    fork
      begin
        for (int k = 0; k < 900; k++) begin
          void'(mac.queue_frame(recipes.line_rate_frame(random.range(1, 3)), 10));
          if (k % 7 == 0)
            mac.queue_idle(random.range(1, 5));
        end
      end
    join_none
    cycles(10);

    // Reset in the middle of another node's frame
    packet = other_node_frame(0);
    packet.gaps = '{0, 0, 0, 3, 3, 3};
    ring_send(packet);
    while (!(ring_in_packet == packet && ring_in_index == 2))
      @(negedge ring_clk);
    @(posedge ring_clk);
    #(0.29 * ring_period_ns);
    ring_rst_n = 1'b0;
    ring_cycles(3);
    #(0.41 * ring_period_ns);
    ring_rst_n = 1'b1;
    wait_ring_drained();
    send_other(3);
    wait_ring_drained();

    // Flits for the node during the reset vanish
    @(posedge ring_clk);
    #(0.29 * ring_period_ns);
    ring_rst_n = 1'b0;
    send_other(2);
    begin
      ring_packet during = make_request(OP_WRITE, ADDR_STASH + 16'd3, 64'h5555, RING_DISCARD);
      ring_send(during);
    end
    wait_ring_drained();
    @(posedge ring_clk);
    #(0.41 * ring_period_ns);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    reg_read(ADDR_STASH + 16'd3, value);

    // A request crossing into the core when the ring side resets: at most once, no response
    for (int delay = 0; delay < 5; delay++) begin
      bit [63:0] data = random.next();
      state_version tentative;
      reg_read(ADDR_STASH + 16'd3, previous);
      packet = make_request(OP_WRITE, ADDR_STASH + 16'd3, data, RING_TAKE);
      tentative = expect_write(packet);
      dispatch(packet);
      while (!packet.last_seen)
        @(posedge ring_clk);
      repeat (delay) @(posedge ring_clk);
      #(0.29 * ring_period_ns);
      ring_rst_n = 1'b0;
      ring_cycles(2);
      #(0.41 * ring_period_ns);
      ring_rst_n = 1'b1;
      ring_cycles(30);
      if (packet.responded)
        fail("a response survived the ring reset");
      ring_outstanding = null;
      register_op(1'b0, ADDR_STASH + 16'd3, '0, status, value, RING_TAKE, 0, 0);
      if (status != STATUS_DONE)
        fail("read after the ring reset not done");
      if (value == data) begin
        tentative.packet = null;
        tentative.start_time = packet.first_in_time;
        tentative.end_time = $realtime;
      end else begin
        if (value != previous)
          fail($sformatf("stash 3 reads %h, neither %h nor %h", value, previous, data));
        forget_version(tentative);
      end
      reg_write(ADDR_STASH + 16'd3, random.next());
      ring_cycles(40);
      reg_read(ADDR_STASH + 16'd3, value);
    end

    ring_reset_during_table_write();

    // First flits at R3, the first ring edge looked at, and at R2, which is not:
    // a request and another node's frame of each
    for (int variant = 0; variant < 4; variant++) begin
      wait_ring_drained();
      @(posedge ring_clk);
      #(0.29 * ring_period_ns);
      ring_rst_n = 1'b0;
      ring_cycles(2);
      case (variant)
        0: packet = make_request(OP_WRITE, ADDR_STASH + 16'd2, random.next(), RING_TAKE);
        1: packet = make_request(OP_WRITE, ADDR_STASH + 16'd2, random.next(), RING_DISCARD);
        default: packet = other_node_frame(0);
      endcase
      ring_idle(variant % 2 == 0 ? 2 : 1);
      #(0.41 * ring_period_ns);
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
      if (variant == 0) begin
        state_version tentative = expect_write(packet);
        dispatch(packet);
        ring_wait(packet);
        if (!packet.responded)
          fail("request at the first ring edge looked at was lost");
        else
          check_response(packet, 1, ADDR_STASH + 16'd2, packet.data(), tentative, 0, 1, status,
                         value);
      end else begin
        ring_send(packet);
        send_other(2);
        wait_ring_drained();
        ring_cycles(20);
      end
      reg_read(ADDR_STASH + 16'd2, value);
    end
    send_other(4, 1, 1);
    wait_ring_drained();
    wait_quiet(20000.0);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Idle run

  task automatic run_idle();
    bit [63:0] value;
    int mark;
    power_up();
    configure_ports();
    configure_flows();
    wait_ring_drained();

    // Lone frames each followed by idle
    for (int k = 0; k < 6; k++) begin
      mark = descriptors_seen;
      if (k % 3 == 2)
        void'(mac.queue_frame(recipes.line_rate_frame(4), 50));
      else
        void'(mac.queue_frame(recipes.line_rate_frame(1)));
      cycles(150);
      if (descriptors_seen != mark + 1)
        fail($sformatf("%0d descriptors for a lone frame", descriptors_seen - mark));
    end

    // The FIFO held full into idle, then released
    drops_allowed = 1;
    @(negedge clk);
    desc_ready = 1'b0;
    for (int k = 0; k < 10; k++)
      void'(mac.queue_frame(recipes.line_rate_frame(1)));
    cycles(200);
    @(negedge clk);
    desc_ready = 1'b1;
    cycles(20);
    void'(mac.queue_frame(recipes.line_rate_frame(1)));
    wait_quiet();
    drops_allowed = 0;
    if (drops_seen != 2)
      fail($sformatf("%0d dropped after ten frames against a full FIFO, 2 expected", drops_seen));
    cycles(200);

    // The sweep completes with the MAC idle, and the table works after it
    core_reset(4);
    cycles(320);
    reg_read(ADDR_STATUS, value);
    if (value != 64'd1)
      fail("sweep did not complete with the MAC idle");
    flush_ingress();
    keys.flows.delete();
    keys.misses.delete();
    setup_write(ADDR_GUE_PORT + 16'd0, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
    add_flow(PORT_GUE_A, 0, 0);
    add_flow(PORT_GUE_A, 0, 1);
    mark = lookup_seen[LOOKUP_WAY0] + lookup_seen[LOOKUP_WAY1];
    void'(mac.queue_frame(recipes.gue_frame_for(keys.flows[0])));
    cycles(100);
    void'(mac.queue_frame(recipes.gue_frame_for(keys.flows[1])));
    cycles(100);
    if (lookup_seen[LOOKUP_WAY0] + lookup_seen[LOOKUP_WAY1] != mark + 2)
      fail("lookups after an idle sweep did not hit");
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Contention run

  // A write, then a read, to entry index of way, under a stream of frames of key
  task automatic contend(flow key, int way, bit [9:0] index, bit [63:0] data, int frames,
                         output int busy);
    bit [63:0] value;
    int busy_before = lookup_seen[LOOKUP_BUSY];
    for (int k = 0; k < frames; k++)
      void'(mac.queue_frame(recipes.flow_minimum(key)));
    cycles(20);
    reg_write({5'd0, 1'(way), index}, data);
    reg_read({5'd0, 1'(way), index}, value);
    wait_quiet();
    busy = lookup_seen[LOOKUP_BUSY] - busy_before;
  endtask

  task automatic run_contention();
    flow key;
    int busy;
    bit [9:0] home0;
    bit [9:0] home1;
    bit [9:0] other;
    power_up();
    setup_write(ADDR_GUE_PORT + 16'd0, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
    setup_write(ADDR_GUE_PORT + 16'd1, {46'd0, 1'b0, 1'b1, PORT_GUE_B});
    wait_sweep();
    add_flow(PORT_GUE_A, 1, 0);
    key = keys.flows[0];
    home0 = rxp_model::table_hash(0, key.port, key.vni);
    home1 = rxp_model::table_hash(1, key.port, key.vni);
    wait_ring_drained();

    // A write to another row of the SRAM the flow reads in way 0: forced, busy
    other = {home0[9:8], home0[7:0] + 8'd77};
    contend(key, 0, other, 64'h8000_0000_0000_1234, 500, busy);
    if (busy == 0)
      fail("no lookup reported table busy under a forced write to its way-0 SRAM");

    // The same into way 1: the lookup still hits in way 0
    other = {home1[9:8], home1[7:0] + 8'd31};
    contend(key, 1, other, 64'h8000_0000_0000_5678, 500, busy);
    if (busy != 0)
      fail($sformatf("%0d lookups reported busy although way 0 hit", busy));

    // The flow's own entry rewritten under its stream: old before, new after
    contend(key, 0, home0, {key.entry[63:15], 10'h2A5, 5'h11}, 500, busy);
    for (int k = 0; k < 20; k++)
      void'(mac.queue_frame(recipes.flow_minimum(key)));
    wait_quiet();

    // The flow moves to the stash with no SRAM involved
    for (int k = 0; k < 300; k++)
      void'(mac.queue_frame(recipes.flow_minimum(key)));
    cycles(10);
    reg_write(ADDR_STASH + 16'd0, {key.entry[63:15], 10'h1C3, 5'h05});
    wait_quiet();

    // A miss under contention: way 1 holds the flow, way 0 is written
    keys.flows.delete();
    add_flow(PORT_GUE_B, 1, 1);
    key = keys.flows[0];
    home0 = rxp_model::table_hash(0, key.port, key.vni);
    other = {home0[9:8], home0[7:0] + 8'd5};
    contend(key, 0, other, 64'h8000_0000_0000_9ABC, 400, busy);
    home1 = rxp_model::table_hash(1, key.port, key.vni);
    other = {home1[9:8], home1[7:0] + 8'd9};
    contend(key, 1, other, 64'h8000_0000_0000_DEF0, 400, busy);
    if (busy == 0)
      fail("no lookup reported table busy under a forced write to its way-1 SRAM");
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Random run

  task automatic run_random();
    bit [63:0] value;
    power_up();
    configure_ports();
    configure_flows();
    wait_ring_drained();
    idle_junk = 1;
    ring_junk = 1;
    drops_allowed = 1;
    fork
      begin
        for (int k = 0; k < 700; k++) begin
          void'(mac.queue_frame(recipes.random_frame(), 15));
          if (random.chance(30))
            mac.queue_idle(random.range(1, 6));
        end
        while (mac.slots.size() > 0)
          @(posedge clk);
      end
      begin
        while (mac.slots.size() > 0) begin
          @(negedge clk);
          desc_ready = random.chance(85);
        end
        @(negedge clk);
        desc_ready = 1'b1;
      end
      begin
        // Table and stash changes while frames of the same keys arrive
        ring_cycles(20);
        for (int k = 0; k < 6 && mac.slots.size() > 0; k++) begin
          flow item = keys.flows[random.below(keys.flows.size())];
          int way = random.below(2);
          bit [63:0] entry = {item.entry[63:15], 10'(random.next()), 5'(random.next())};
          if (k % 3 == 2)
            reg_write(ADDR_STASH + 16'(random.below(4)), entry);
          else
            reg_write(flow_table::table_address(way, item.port, item.vni), entry);
          send_other(2, 1, 1);
          reg_read(ADDR_STATUS, value);
        end
      end
    join
    wait_quiet(20000.0);
    desc_ready = 1'b1;
    idle_junk = 0;
    ring_junk = 0;
    cycles(40);
    drops_allowed = 0;
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Top

  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1;
    if (pending.size() > 0)
      fail($sformatf("%0d frames never got a descriptor", pending.size()));
    if (ring_outstanding != null)
      fail("a register request was never answered");
    $display("run %s: %0d frames, %0d descriptors, %0d pb beats, %0d dropped", test_name,
             frames_accepted, descriptors_seen, pb_beats_seen, drops_seen);
    $display("run %s: %0d ring responses, %0d frames with more than one allowed descriptor",
             test_name, ring_responses, candidate_choices);
    if (failures > 0) begin
      $display("BENCH FAIL %0d mismatches", failures);
      $error("testbench found %0d mismatches", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    ring_period_ns = 5.0 * period_ns;
    case (test_name)
      "workload": begin ring_phase_ns = 1.37; watchdog_ns = 30000.0; end
      "minimum": begin ring_phase_ns = 2.11; watchdog_ns = 30000.0; end
      "exceptions": begin ring_phase_ns = 0.73; watchdog_ns = 40000.0; end
      "ring": begin ring_phase_ns = 3.09; watchdog_ns = 40000.0; end
      "backpressure": begin ring_phase_ns = 1.91; watchdog_ns = 30000.0; end
      "core_reset": begin ring_phase_ns = 4.43; watchdog_ns = 40000.0; end
      "ring_reset": begin ring_phase_ns = 2.57; watchdog_ns = 40000.0; end
      "idle": begin ring_phase_ns = 0.29; watchdog_ns = 30000.0; end
      "contention": begin ring_phase_ns = 3.61; watchdog_ns = 40000.0; end
      "random": begin ring_phase_ns = 1.13 + 0.5 * (seed % 7); watchdog_ns = 40000.0; end
      default: ;
    endcase
    ring_phase_ns = ring_phase_ns * period_ns;
    watchdog_ns = watchdog_ns * period_ns;
    random.reseed(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    begin
      automatic state_version initial_state = new();
      initial_state.state = new();
      initial_state.start_time = 0.0;
      initial_state.end_time = 0.0;
      versions.push_back(initial_state);
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "minimum": run_minimum();
      "exceptions": run_exceptions();
      "ring": run_ring();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "idle": run_idle();
      "contention": run_contention();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    wait_ring_drained();
    finish_run();
  end

endmodule
