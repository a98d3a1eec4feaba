// Chiloe-RXP testbench: frame builder, ring frames and records
package rxp_bench_pkg;
  import rxp_model_pkg::*;

  localparam int CHECKSUM_GOOD = 0;
  localparam int CHECKSUM_BAD = 1;
  localparam int CHECKSUM_ZERO = 2;

  localparam bit [15:0] PORT_GUE_A = 16'd6080;
  localparam bit [15:0] PORT_GUE_B = 16'd5555;
  localparam bit [15:0] PORT_GUE_C = 16'd4789;
  localparam bit [15:0] PORT_PLAIN = 16'd7777;

  // Ring frame handling expected at the node
  localparam int RING_TAKE = 0;
  localparam int RING_RETRY = 1;
  localparam int RING_NOT_READY = 2;
  localparam int RING_EITHER = 3;
  localparam int RING_DISCARD = 4;
  localparam int RING_FORWARD = 5;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ_RESPONSE = 2;
  localparam int OP_WRITE_RESPONSE = 3;

  localparam realtime NEVER_TIME = 1.0e15;

  // xorshift64, the same stream in every simulator
  class rxp_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      reseed(seed);
    endfunction

    function void reseed(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [31:0] word32();
      return next()[40:9];
    endfunction
  endclass

  // Header stack of one test frame
  class rxp_frame_spec;
    // L2
    int vlan_tags = 0;
    bit [15:0] ethertype = 16'h0000;

    // Outer L3: 4, 6, or 0 for a raw payload after L2
    int outer = 4;
    int outer_options = 0;
    int outer_version = -1;
    int outer_ihl = -1;
    bit outer_more_fragments = 0;
    int outer_fragment_offset = 0;
    int outer_length_adjust = 0;
    bit outer_header_bad = 0;
    int outer_l4 = 17;
    int outer_protocol = -1;

    // Outer L4
    bit [15:0] source_port = 16'd49152;
    bit [15:0] destination_port = PORT_GUE_A;
    int udp_length_adjust = 0;
    int outer_checksum = CHECKSUM_GOOD;

    // GUE
    bit gue = 0;
    int gue_version = 0;
    bit gue_control = 0;
    bit [15:0] gue_flags = 16'h0000;
    int gue_extra_words = 0;
    int gue_hlen = -1;
    int gue_proto = -1;
    bit [31:0] vni = '0;

    // Inner L3: 4, 6, or 0 for a raw payload after GUE
    int inner = 4;
    int inner_version = -1;
    int inner_options = 0;
    bit inner_more_fragments = 0;
    int inner_fragment_offset = 0;
    int inner_length_adjust = 0;
    bit inner_header_bad = 0;
    int inner_l4 = 17;
    int inner_protocol = -1;
    int inner_udp_length_adjust = 0;
    int inner_checksum = CHECKSUM_GOOD;
    bit fix_inner_sum = 0;

    // Size
    int payload = 16;
    int frame_length = 0;
    int trailing = 0;
    bit pad = 1;
    int truncate = 0;

    // Lengths of the layers as built
    int l3_offset;
    int outer_header;
    int outer_l4_header;
    int gue_header;
    int inner_header;
    int inner_l4_header;
    int header_bytes;

    function void layout();
      int fields;
      l3_offset = 14 + 4 * vlan_tags;
      outer_header = outer == 4 ? 20 + 4 * outer_options : outer == 6 ? 40 : 0;
      outer_l4_header = outer == 0 ? 0 : outer_l4 == 17 ? 8 : outer_l4 == 6 ? 20 : 0;
      gue_header = 0;
      inner_header = 0;
      inner_l4_header = 0;
      if (gue && outer != 0 && outer_l4 == 17) begin
        if (gue_version != 1) begin
          fields = (gue_flags[15] ? 4 : 0) + (gue_flags[14:13] == 0 ? 0 : 4 << gue_flags[14:13])
                 + (gue_flags[12] ? 8 : 0) + (gue_flags[11] ? 4 : 0) + (gue_flags[10] ? 4 : 0);
          gue_header = 4 + fields + 4 * gue_extra_words;
        end
        inner_header = inner == 4 ? 20 + 4 * inner_options : inner == 6 ? 40 : 0;
        inner_l4_header = inner == 0 ? 0 : inner_l4 == 17 ? 8 : inner_l4 == 6 ? 20 : 0;
      end
      header_bytes = l3_offset + outer_header + outer_l4_header + gue_header + inner_header
                   + inner_l4_header;
    endfunction

    function int inner_start();
      layout();
      return l3_offset + outer_header + outer_l4_header + gue_header;
    endfunction

    // End of the last header byte read when parsing runs to the last layer.
    // TCP headers and an inner L4 header behind another protocol are not read.
    function int read_end();
      layout();
      if (inner_l4_header > 0 && (inner_l4 != 17 || (inner_protocol >= 0 && inner_protocol != 17)))
        return header_bytes - inner_l4_header;
      if (inner_header == 0 && outer_l4 == 6)
        return header_bytes - outer_l4_header;
      return header_bytes;
    endfunction
  endclass

  // Inner headers placed against the edge of the header window
  typedef enum {
    EDGE_IPV4,
    EDGE_IPV4_OPTIONS,
    EDGE_IPV6,
    EDGE_UDP_OVER_IPV4,
    EDGE_UDP_OVER_IPV6,
    EDGE_TCP
  } edge_header_e;

  localparam int EDGE_HEADERS = 6;

  // Builds the bytes of a frame the way a correct sender would, then applies
  // the faults that the spec asks for
  class rxp_frame_builder;
    rxp_random random;
    byte unsigned bytes[];

    function new(rxp_random random);
      this.random = random;
    endfunction

    local function void put16(int offset, bit [15:0] value);
      bytes[offset] = value[15:8];
      bytes[offset + 1] = value[7:0];
    endfunction

    local function void put32(int offset, bit [31:0] value);
      put16(offset, value[31:16]);
      put16(offset + 2, value[15:0]);
    endfunction

    local function void fill(int start, int stop);
      for (int k = start; k < stop; k++)
        bytes[k] = 8'(random.next());
    endfunction

    local function bit [31:0] add(int start, int stop, bit [31:0] sum);
      for (int k = start; k < stop; k += 2)
        sum += {16'h0, bytes[k], (k + 1 < stop) ? bytes[k + 1] : 8'h00};
      return sum;
    endfunction

    local function bit [15:0] complement(bit [31:0] sum);
      while (sum > 32'hFFFF)
        sum = (sum & 32'hFFFF) + (sum >> 16);
      return ~sum[15:0];
    endfunction

    local function bit [31:0] pseudo(int l3, bit version6, int protocol, int segment);
      bit [31:0] sum = '0;
      if (version6) begin
        sum = add(l3 + 8, l3 + 40, sum);
        sum += 32'(segment >> 16) + 32'(segment & 16'hFFFF) + 32'(protocol);
      end else begin
        sum = add(l3 + 12, l3 + 20, sum);
        sum += 32'(protocol) + 32'(segment & 16'hFFFF);
      end
      return sum;
    endfunction

    // Writes the L4 checksum at field offset for the segment [start, stop)
    local function void l4_checksum(int field, int start, int stop, bit [31:0] pseudo_sum,
                                    bit udp, int mode);
      bit [15:0] value;
      put16(field, 16'h0000);
      value = complement(add(start, stop, pseudo_sum));
      if (udp && value == 16'h0000)
        value = 16'hFFFF;
      if (mode == CHECKSUM_BAD) begin
        value ^= 16'h0100;
        if (udp && value == 16'h0000)
          value = 16'h0200;
      end else if (mode == CHECKSUM_ZERO) begin
        value = 16'h0000;
      end
      put16(field, value);
    endfunction

    local function void ipv4_header(int l3, int header, int total, int protocol, int version,
                                    int ihl, bit more, int fragment);
      bytes[l3] = {4'(version < 0 ? 4 : version), 4'(ihl < 0 ? header / 4 : ihl)};
      bytes[l3 + 1] = 8'(random.next());
      put16(l3 + 2, 16'(total));
      put16(l3 + 4, 16'(random.next()));
      put16(l3 + 6, {2'b00, more, 13'(fragment)});
      bytes[l3 + 8] = 8'd64;
      bytes[l3 + 9] = 8'(protocol);
      put16(l3 + 10, 16'h0000);
      put32(l3 + 12, random.word32());
      put32(l3 + 16, random.word32());
      fill(l3 + 20, l3 + header);
    endfunction

    local function void ipv4_checksum(int l3, int header, bit bad);
      bit [15:0] value;
      put16(l3 + 10, 16'h0000);
      value = complement(add(l3, l3 + header, '0));
      put16(l3 + 10, bad ? value ^ 16'h0010 : value);
    endfunction

    local function void ipv6_header(int l3, int payload_length, int next_header, int version);
      bytes[l3] = {4'(version < 0 ? 6 : version), 4'(random.next())};
      fill(l3 + 1, l3 + 4);
      put16(l3 + 4, 16'(payload_length));
      bytes[l3 + 6] = 8'(next_header);
      bytes[l3 + 7] = 8'd64;
      fill(l3 + 8, l3 + 40);
    endfunction

    local function void udp_header(int l4, bit [15:0] source, bit [15:0] destination, int length);
      put16(l4, source);
      put16(l4 + 2, destination);
      put16(l4 + 4, 16'(length));
      put16(l4 + 6, 16'h0000);
    endfunction

    local function void tcp_header(int l4, bit [15:0] source, bit [15:0] destination);
      put16(l4, source);
      put16(l4 + 2, destination);
      put32(l4 + 4, random.word32());
      put32(l4 + 8, random.word32());
      bytes[l4 + 12] = 8'h50;
      bytes[l4 + 13] = 8'h18;
      put16(l4 + 14, 16'(random.next()));
      put16(l4 + 16, 16'h0000);
      put16(l4 + 18, 16'h0000);
    endfunction

    function rxp_frame build(rxp_frame_spec spec);
      int payload;
      int outer_l4_offset;
      int gue_offset;
      int inner_offset;
      int inner_l4_offset;
      int datagram_end;
      int length;
      int protocol;
      int inner_protocol;
      rxp_frame frame;

      spec.layout();
      payload = spec.payload;
      if (spec.frame_length > 0) begin
        payload = spec.frame_length - spec.trailing - spec.header_bytes;
        if (payload < 0)
          payload = 0;
      end
      outer_l4_offset = spec.l3_offset + spec.outer_header;
      gue_offset = outer_l4_offset + spec.outer_l4_header;
      inner_offset = gue_offset + spec.gue_header;
      inner_l4_offset = inner_offset + spec.inner_header;
      datagram_end = spec.header_bytes + payload;
      length = datagram_end + spec.trailing;
      if (spec.pad && length < 60)
        length = 60;
      bytes = new[length];
      fill(0, length);

      // L2
      for (int t = 0; t < spec.vlan_tags; t++)
        put16(12 + 4 * t, t % 2 == 0 ? 16'h8100 : 16'h88A8);
      if (spec.ethertype != 0)
        put16(spec.l3_offset - 2, spec.ethertype);
      else if (spec.outer == 4)
        put16(spec.l3_offset - 2, 16'h0800);
      else if (spec.outer == 6)
        put16(spec.l3_offset - 2, 16'h86DD);
      else
        put16(spec.l3_offset - 2, 16'h0806);
      if (spec.outer == 0) begin
        frame = new(length);
        frame.data = bytes;
        if (spec.truncate > 0 && spec.truncate < length)
          frame.data = new[spec.truncate](bytes);
        return frame;
      end

      // Outer L3
      protocol = spec.outer_protocol >= 0 ? spec.outer_protocol
               : spec.outer_l4 == 0 ? 1 : spec.outer_l4;
      if (spec.outer == 4)
        ipv4_header(spec.l3_offset, spec.outer_header,
                    datagram_end - spec.l3_offset + spec.outer_length_adjust, protocol,
                    spec.outer_version, spec.outer_ihl, spec.outer_more_fragments,
                    spec.outer_fragment_offset);
      else
        ipv6_header(spec.l3_offset, datagram_end - spec.l3_offset - 40 + spec.outer_length_adjust,
                    protocol, spec.outer_version);

      // Outer L4
      if (spec.outer_l4 == 17)
        udp_header(outer_l4_offset, spec.source_port, spec.destination_port,
                   datagram_end - outer_l4_offset + spec.udp_length_adjust);
      else if (spec.outer_l4 == 6)
        tcp_header(outer_l4_offset, spec.source_port, spec.destination_port);

      // GUE and the inner packet
      if (spec.gue && spec.outer_l4 == 17) begin
        if (spec.gue_version != 1) begin
          int hlen = spec.gue_hlen >= 0 ? spec.gue_hlen : (spec.gue_header - 4) / 4;
          int kind = spec.gue_proto >= 0 ? spec.gue_proto : spec.inner == 6 ? 41 : 4;
          bytes[gue_offset] = {2'(spec.gue_version), spec.gue_control, 5'(hlen)};
          bytes[gue_offset + 1] = 8'(kind);
          put16(gue_offset + 2, spec.gue_flags);
          if (spec.gue_flags[15])
            put32(gue_offset + 4, spec.vni);
        end
        inner_protocol = spec.inner_protocol >= 0 ? spec.inner_protocol
                       : spec.inner_l4 == 0 ? 1 : spec.inner_l4;
        if (spec.inner == 4) begin
          ipv4_header(inner_offset, spec.inner_header,
                      datagram_end - inner_offset + spec.inner_length_adjust, inner_protocol,
                      spec.inner_version, -1, spec.inner_more_fragments,
                      spec.inner_fragment_offset);
        end else if (spec.inner == 6) begin
          ipv6_header(inner_offset, datagram_end - inner_offset - 40 + spec.inner_length_adjust,
                      inner_protocol, spec.inner_version);
        end else if (spec.gue_version == 1 && spec.inner_version >= 0) begin
          bytes[inner_offset] = {4'(spec.inner_version), 4'(random.next())};
        end
        if (spec.inner != 0) begin
          bit version6 = spec.inner == 6;
          bit [31:0] inner_pseudo = pseudo(inner_offset, version6, inner_protocol,
                                           datagram_end - inner_l4_offset);
          if (spec.inner_l4 == 17) begin
            udp_header(inner_l4_offset, 16'(random.next()), 16'(random.next()),
                       datagram_end - inner_l4_offset + spec.inner_udp_length_adjust);
            l4_checksum(inner_l4_offset + 6, inner_l4_offset, datagram_end, inner_pseudo, 1,
                        spec.inner_checksum);
          end else if (spec.inner_l4 == 6) begin
            tcp_header(inner_l4_offset, 16'(random.next()), 16'(random.next()));
            l4_checksum(inner_l4_offset + 16, inner_l4_offset, datagram_end, inner_pseudo, 0,
                        spec.inner_checksum);
          end else if (spec.fix_inner_sum && datagram_end - inner_l4_offset >= 2) begin
            // No header to carry it, so the first word of the segment balances the sum
            l4_checksum(inner_l4_offset, inner_l4_offset, datagram_end, inner_pseudo, 0,
                        spec.inner_checksum);
          end
          if (spec.inner == 4)
            ipv4_checksum(inner_offset, spec.inner_header, spec.inner_header_bad);
        end
      end

      // Outer checksums last, over the finished inner packet
      if (spec.outer_l4 == 17 || spec.outer_l4 == 6) begin
        bit [31:0] outer_pseudo = pseudo(spec.l3_offset, spec.outer == 6, protocol,
                                         datagram_end - outer_l4_offset);
        if (spec.outer_l4 == 17)
          l4_checksum(outer_l4_offset + 6, outer_l4_offset, datagram_end, outer_pseudo, 1,
                      spec.outer_checksum);
        else
          l4_checksum(outer_l4_offset + 16, outer_l4_offset, datagram_end, outer_pseudo, 0,
                      spec.outer_checksum);
      end
      if (spec.outer == 4)
        ipv4_checksum(spec.l3_offset, spec.outer_header, spec.outer_header_bad);

      frame = new(length);
      frame.data = bytes;
      if (spec.truncate > 0 && spec.truncate < length)
        frame.data = new[spec.truncate](bytes);
      return frame;
    endfunction
  endclass

  // Bytes of one MAC beat; lanes past the end of the frame carry junk
  class beat_packer;
    static function void pack(rxp_frame frame, int beat, rxp_random random,
                              output bit [511:0] data, output bit [63:0] keep);
      keep = '0;
      for (int k = 0; k < 64; k++) begin
        if (64 * beat + k < frame.length()) begin
          data[8 * k +: 8] = frame.data[64 * beat + k];
          keep[k] = 1'b1;
        end else begin
          data[8 * k +: 8] = 8'(random.next());
        end
      end
    endfunction
  endclass

  // A frame as sent by the bench
  class frame_note;
    rxp_frame frame;
    int serial;
    int intended_class = -1;
    string text = "";
  endclass

  // One cycle at the MAC port
  typedef struct {
    bit valid;
    bit [511:0] data;
    bit [63:0] keep;
    bit last;
    bit err;
    int serial;
  } mac_slot_t;

  // Beats waiting for the MAC driver, one a cycle
  class mac_source;
    mac_slot_t slots[$];
    frame_note notes[int];
    int next_serial = 0;
    rxp_random random;

    function new(rxp_random random);
      this.random = random;
    endfunction

    function void queue_idle(int cycles);
      mac_slot_t slot;
      slot.valid = 1'b0;
      slot.data = '0;
      slot.keep = '0;
      slot.last = 1'b0;
      slot.err = 1'b0;
      slot.serial = -1;
      for (int k = 0; k < cycles; k++)
        slots.push_back(slot);
    endfunction

    // gap_percent adds idle cycles inside the frame, hole_cycles more before
    // beat hole_beat, and error_beat picks the beat with mac_terr (-1: random)
    function int queue_frame(rxp_frame frame, int gap_percent = 0, int error_beat = -1,
                             int intended_class = -1, string text = "", int hole_beat = -1,
                             int hole_cycles = 0);
      int beats = (frame.length() + 63) / 64;
      frame_note note = new();
      note.frame = frame;
      note.serial = next_serial++;
      note.intended_class = intended_class;
      note.text = text;
      notes[note.serial] = note;
      if (frame.mac_error && (error_beat < 0 || error_beat >= beats))
        error_beat = random.below(beats);
      for (int b = 0; b < beats; b++) begin
        mac_slot_t slot;
        if (b > 0 && gap_percent > 0 && random.chance(gap_percent))
          queue_idle(random.range(1, 3));
        if (b == hole_beat)
          queue_idle(hole_cycles);
        slot.valid = 1'b1;
        slot.last = b == beats - 1;
        slot.err = frame.mac_error && b == error_beat;
        slot.serial = note.serial;
        beat_packer::pack(frame, b, random, slot.data, slot.keep);
        slots.push_back(slot);
      end
      return note.serial;
    endfunction
  endclass

  // One key of the lookup table
  class flow;
    bit [15:0] port;
    bit [31:0] vni;
    int place;
    bit [63:0] entry;
  endclass

  // Keys placed in the table, and keys known to miss
  class flow_table;
    flow flows[$];
    flow misses[$];

    function bit key_free(rxp_state state, bit [15:0] port, bit [31:0] vni);
      foreach (flows[f])
        if (flows[f].port == port && flows[f].vni == vni)
          return 0;
      foreach (misses[f])
        if (misses[f].port == port && misses[f].vni == vni)
          return 0;
      for (int s = 0; s < STASH_ENTRIES; s++)
        if (rxp_model::entry_hits(state.stash[s], port, vni))
          return 0;
      for (int way = 0; way < 2; way++)
        if (rxp_model::entry_hits(state.table_entry[way][rxp_model::table_hash(way, port, vni)],
                                  port, vni))
          return 0;
      return 1;
    endfunction

    static function bit [15:0] table_address(int way, bit [15:0] port, bit [31:0] vni);
      return {5'd0, 1'(way), rxp_model::table_hash(way, port, vni)};
    endfunction

    // A new key whose entries in the ways it goes to are empty
    function flow new_key(rxp_state state, rxp_random random, bit [15:0] port, bit zero_vni,
                          int place);
      flow item = new();
      for (int attempt = 0; attempt < 1000; attempt++) begin
        item.port = port;
        item.vni = zero_vni ? 32'd0 : random.word32();
        if (!key_free(state, item.port, item.vni))
          continue;
        if ((place == 0 || place == 3 || place == 4)
            && state.table_entry[0][rxp_model::table_hash(0, item.port, item.vni)][63])
          continue;
        if ((place == 1 || place == 3)
            && state.table_entry[1][rxp_model::table_hash(1, item.port, item.vni)][63])
          continue;
        break;
      end
      item.place = place;
      item.entry = rxp_model::make_entry(item.port, item.vni, 10'(random.next()),
                                         5'(random.next()));
      return item;
    endfunction

    function void add_misses(rxp_state state, rxp_random random, int count);
      bit [15:0] ports[3] = '{PORT_GUE_A, PORT_GUE_B, PORT_GUE_C};
      for (int k = 0; k < count; k++) begin
        flow item = new_key(state, random, ports[k % 3], k % 4 == 3, -1);
        misses.push_back(item);
      end
    endfunction

    function flow pick(rxp_random random, int hit_percent);
      flow item;
      if (flows.size() > 0 && random.chance(hit_percent))
        return flows[random.below(flows.size())];
      if (misses.size() > 0)
        return misses[random.below(misses.size())];
      item = new();
      item.port = PORT_GUE_A;
      item.vni = random.word32();
      item.place = -1;
      return item;
    endfunction
  endclass

  // Frames the runs are made of
  class frame_recipes;
    rxp_random random;
    rxp_frame_builder builder;
    flow_table keys;

    function new(rxp_random random, rxp_frame_builder builder, flow_table keys);
      this.random = random;
      this.builder = builder;
      this.keys = keys;
    endfunction

    function flow pick_key(int hit_percent);
      return keys.pick(random, hit_percent);
    endfunction

    // A GUE frame for a key: version 0 with V when the VNI is not zero
    function rxp_frame_spec gue_spec(flow key);
      rxp_frame_spec spec = new();
      spec.outer = random.chance(80) ? 4 : 6;
      spec.outer_options = spec.outer == 4 && random.chance(25) ? random.range(1, 4) : 0;
      spec.vlan_tags = random.below(3);
      spec.outer_l4 = 17;
      spec.destination_port = key.port;
      spec.source_port = 16'(random.next());
      spec.gue = 1;
      spec.vni = key.vni;
      if (key.vni != 0 || random.chance(40)) begin
        spec.gue_version = 0;
        spec.gue_flags = key.vni != 0 || random.chance(50) ? 16'h8000 : 16'h0000;
        if (random.chance(30))
          spec.gue_flags[14:13] = 2'(random.range(1, 3));
        if (random.chance(20))
          spec.gue_flags[10] = 1'b1;
        if (random.chance(20))
          spec.gue_flags[9:0] = 10'(random.next());
        spec.gue_extra_words = random.chance(20) ? random.range(1, 2) : 0;
      end else begin
        spec.gue_version = 1;
      end
      spec.inner = random.chance(70) ? 4 : 6;
      spec.inner_options = spec.inner == 4 && random.chance(15) ? 1 : 0;
      case (random.below(10))
        0, 1, 2, 3, 4: spec.inner_l4 = 17;
        5, 6, 7, 8: spec.inner_l4 = 6;
        default: spec.inner_l4 = 0;
      endcase
      fit_window(spec);
      return spec;
    endfunction

    // Drops optional headers, largest first, until a GUE frame parses inside
    // the window. Nothing is drawn, so the random stream is the same whatever
    // the window.
    function void fit_window(rxp_frame_spec spec);
      if (spec.read_end() > WINDOW_BYTES)
        spec.gue_extra_words = 0;
      if (spec.read_end() > WINDOW_BYTES)
        spec.gue_flags[14:13] = 2'd0;
      if (spec.read_end() > WINDOW_BYTES)
        spec.outer_options = 0;
      if (spec.read_end() > WINDOW_BYTES)
        spec.inner_options = 0;
      if (spec.read_end() > WINDOW_BYTES)
        spec.gue_flags[10] = 1'b0;
      if (spec.read_end() > WINDOW_BYTES)
        spec.vlan_tags = 0;
      if (spec.read_end() > WINDOW_BYTES)
        spec.outer = 4;
      if (spec.read_end() > WINDOW_BYTES)
        spec.inner = 4;
    endfunction

    // Checksum faults at a few percent each
    function void add_faults(rxp_frame_spec spec, int percent);
      if (random.chance(percent))
        spec.outer_checksum = CHECKSUM_BAD;
      if (random.chance(percent))
        spec.inner_checksum = CHECKSUM_BAD;
      if (random.chance(percent))
        spec.outer_header_bad = 1;
      if (random.chance(percent))
        spec.inner_header_bad = 1;
      if (random.chance(percent))
        spec.outer_checksum = CHECKSUM_ZERO;
      if (random.chance(percent))
        spec.inner_checksum = CHECKSUM_ZERO;
    endfunction

    function rxp_frame_spec plain_spec();
      rxp_frame_spec spec = new();
      spec.vlan_tags = random.below(3);
      case (random.below(8))
        0: begin
          spec.outer = 0;
          spec.ethertype = random.chance(50) ? 16'h0806 : 16'h88CC;
        end
        1: begin
          spec.outer = 4;
          spec.outer_l4 = 0;
          spec.outer_protocol = random.chance(50) ? 1 : 47;
        end
        2, 3: begin
          spec.outer = random.chance(70) ? 4 : 6;
          spec.outer_l4 = 6;
          spec.destination_port = 16'd443;
        end
        default: begin
          spec.outer = random.chance(70) ? 4 : 6;
          spec.outer_l4 = 17;
          spec.destination_port = random.chance(50) ? PORT_PLAIN : 16'd53;
        end
      endcase
      spec.outer_options = spec.outer == 4 && random.chance(20) ? random.range(1, 5) : 0;
      return spec;
    endfunction

    // A frame of whole beats for the line-rate runs
    function rxp_frame line_rate_frame(int beats);
      rxp_frame_spec spec;
      if (random.chance(75)) begin
        spec = gue_spec(pick_key(75));
        if (spec.outer == 6 && random.chance(25))
          spec.outer_checksum = CHECKSUM_ZERO;
      end else begin
        spec = plain_spec();
      end
      add_faults(spec, 4);
      spec.layout();
      while (64 * beats < spec.header_bytes)
        beats++;
      spec.frame_length = 64 * beats;
      spec.pad = 0;
      return builder.build(spec);
    endfunction

    function int workload_beats();
      case (random.below(20))
        0: return random.range(16, 24);
        1, 2: return random.range(5, 12);
        3, 4, 5, 6, 7: return random.range(2, 4);
        default: return random.range(1, 2);
      endcase
    endfunction

    // A one-beat GUE frame of 62 to 64 bytes: version 1 over an inner IPv4
    // header with a segment of zero to two bytes
    function rxp_frame minimum_frame(flow key, int length);
      rxp_frame_spec spec = new();
      spec.outer = 4;
      spec.outer_l4 = 17;
      spec.destination_port = key.port;
      spec.source_port = 16'(random.next());
      spec.gue = 1;
      spec.gue_version = 1;
      spec.inner = 4;
      spec.inner_l4 = 0;
      spec.inner_protocol = random.chance(60) ? 6 : 1;
      spec.fix_inner_sum = random.chance(60);
      spec.frame_length = length;
      spec.pad = 0;
      add_faults(spec, 5);
      return builder.build(spec);
    endfunction

    function rxp_frame_spec base_gue(int outer = 4, int inner = 4, int inner_l4 = 17);
      rxp_frame_spec spec = new();
      flow key = keys.flows.size() > 0 ? keys.flows[0] : keys.pick(random, 0);
      spec.outer = outer;
      spec.outer_l4 = 17;
      spec.destination_port = key.port;
      spec.gue = 1;
      spec.gue_version = 0;
      spec.gue_flags = 16'h8000;
      spec.vni = key.vni;
      spec.inner = inner;
      spec.inner_l4 = inner_l4;
      spec.payload = 24;
      return spec;
    endfunction

    // Bytes from the inner start to the end of the header at the edge, and
    // the length of that header
    static function int edge_reach(edge_header_e target);
      case (target)
        EDGE_IPV4: return 20;
        EDGE_IPV4_OPTIONS: return 32;
        EDGE_IPV6: return 40;
        EDGE_UDP_OVER_IPV4: return 28;
        EDGE_UDP_OVER_IPV6: return 48;
        default: return 40;
      endcase
    endfunction

    static function int edge_length(edge_header_e target);
      case (target)
        EDGE_IPV4_OPTIONS: return 32;
        EDGE_IPV6: return 40;
        EDGE_UDP_OVER_IPV4, EDGE_UDP_OVER_IPV6: return 8;
        default: return 20;
      endcase
    endfunction

    // A GUE frame whose inner packet starts at offset start, or null where no
    // outer stack and GUE header length reach it. Outer stacks are tried from
    // a random one on (0 to 2 tags, then IPv4 with 0 to 10 option words or
    // IPv6), and the GUE header takes up the rest in whole words. The inner
    // packet is IPv4 with TCP, whose header is never read.
    function rxp_frame_spec placed_spec(int start);
      localparam int STACKS = 3 * 12;
      rxp_frame_spec spec;
      int first;
      int gap = -1;
      int tags;
      int options;
      bit ipv6;
      int room;
      spec = base_gue(4, 4, 6);
      first = random.below(STACKS);
      for (int k = 0; k < STACKS && gap < 0; k++) begin
        tags = (first + k) % STACKS / 12;
        options = (first + k) % 12;
        ipv6 = options == 11;
        room = start - (14 + 4 * tags + (ipv6 ? 40 : 20 + 4 * options) + 8);
        if (room == 0 || room == 4 || (room >= 8 && room <= 4 + 4 * 31)) begin
          spec.vlan_tags = tags;
          spec.outer = ipv6 ? 6 : 4;
          spec.outer_options = ipv6 ? 0 : options;
          gap = room;
        end
      end
      if (gap < 0)
        return null;

      // Version 1 where the inner header follows UDP, no VNI for one spare word
      if (gap == 0) begin
        spec.gue_version = 1;
        spec.gue_flags = 16'h0000;
      end else if (gap == 4) begin
        spec.gue_flags = 16'h0000;
      end else begin
        spec.gue_extra_words = (gap - 8) / 4;
      end
      return spec;
    endfunction

    // A frame whose target header ends at header_end, longer than the window
    function rxp_frame_spec edge_spec(edge_header_e target, int header_end);
      rxp_frame_spec spec;
      spec = placed_spec(header_end - edge_reach(target));
      if (spec == null)
        return null;
      spec.inner = target inside {EDGE_IPV6, EDGE_UDP_OVER_IPV6} ? 6 : 4;
      spec.inner_options = target == EDGE_IPV4_OPTIONS ? 3 : 0;
      spec.inner_l4 = target inside {EDGE_UDP_OVER_IPV4, EDGE_UDP_OVER_IPV6} ? 17 : 6;
      spec.frame_length = WINDOW_BYTES + 128 + random.below(64);
      spec.pad = 0;
      return spec;
    endfunction

    function rxp_frame gue_frame_for(flow key);
      rxp_frame_spec spec = gue_spec(key);
      spec.payload = random.range(0, 100);
      return builder.build(spec);
    endfunction

    function rxp_frame flow_minimum(flow key);
      rxp_frame_spec spec = new();
      spec.outer = 4;
      spec.outer_l4 = 17;
      spec.destination_port = key.port;
      spec.gue = 1;
      spec.gue_version = 1;
      spec.inner = 4;
      spec.inner_l4 = 0;
      spec.frame_length = 64;
      spec.pad = 0;
      return builder.build(spec);
    endfunction

    function rxp_frame random_frame();
      rxp_frame_spec spec;
      rxp_frame frame;
      if (random.chance(60))
        spec = gue_spec(pick_key(70));
      else
        spec = plain_spec();
      add_faults(spec, 6);
      if (random.chance(5)) spec.vlan_tags = 3;
      if (random.chance(5)) spec.outer_options = random.range(0, 10);
      if (random.chance(3)) spec.outer_more_fragments = 1;
      if (random.chance(3)) spec.inner_fragment_offset = random.range(1, 100);
      if (random.chance(4)) spec.udp_length_adjust = random.range(-3, 3);
      if (random.chance(4)) spec.inner_length_adjust = random.range(-3, 3);
      if (random.chance(4)) spec.outer_length_adjust = random.range(-3, 3);
      if (random.chance(3)) spec.inner_udp_length_adjust = random.range(-2, 2);
      if (random.chance(4)) spec.gue_version = random.range(0, 3);
      if (random.chance(4)) spec.gue_flags = 16'(random.next());
      if (random.chance(3)) spec.gue_hlen = random.below(32);
      if (random.chance(3)) spec.gue_control = 1;
      if (random.chance(3)) spec.gue_proto = random.chance(50) ? 4 : random.below(256);
      if (random.chance(3)) spec.outer_protocol = random.below(256);
      if (random.chance(3)) spec.inner_protocol = random.below(256);
      if (random.chance(2)) spec.outer_version = random.below(16);
      if (random.chance(2)) spec.inner_version = random.below(16);
      if (random.chance(20)) spec.gue_extra_words = random.below(4);
      if (random.chance(10)) spec.inner_options = random.below(4);
      spec.payload = random.chance(80) ? random.range(0, 300) : random.range(300, 1500);
      if (random.chance(5)) spec.trailing = random.range(1, 20);
      if (random.chance(10)) spec.pad = 0;
      spec.layout();
      if (random.chance(5)) spec.truncate = random.range(10, spec.header_bytes + 20);
      frame = builder.build(spec);
      frame.mac_error = random.chance(3);
      return frame;
    endfunction
  endclass

  // A frame as accepted by the ingress, waiting for its descriptor
  class frame_record;
    rxp_frame frame;
    frame_note note;
    bit whole = 1;
    longint first_edge;
    longint last_edge;
    realtime first_time;
    realtime last_time;
    int serial;
  endclass

  // A register ring frame sent by the bench
  class ring_packet;
    bit [15:0] flit[6];
    bit [15:0] expected[6];
    int flits = 6;
    int gaps[6] = '{0, 0, 0, 0, 0, 0};
    int mode = RING_FORWARD;
    bit seen_first = 0;
    realtime first_in_time = 0.0;
    bit last_seen = 0;
    realtime last_in_time = 0.0;
    bit responded = 0;
    bit in_place = 0;
    bit lost = 0;
    bit [15:0] response[6];
    realtime response_time = 0.0;

    function void request(int hop, int op, int tag, bit [15:0] address, bit [63:0] data);
      flit[0] = {4'(hop), 2'(op), 2'b00, 8'(tag)};
      flit[1] = address;
      flit[2] = data[63:48];
      flit[3] = data[47:32];
      flit[4] = data[31:16];
      flit[5] = data[15:0];
    endfunction

    function int tag();
      return int'(flit[0][7:0]);
    endfunction

    function bit [63:0] data();
      return {flit[2], flit[3], flit[4], flit[5]};
    endfunction

    function int op();
      return int'(flit[0][11:10]);
    endfunction

    // What leaves the node when it forwards or answers in place
    function void expect_output();
      expected = flit;
      if (mode == RING_FORWARD && flit[0][11] == 1'b0 && flit[0][15:12] != 0)
        expected[0][15:12] = flit[0][15:12] - 4'd1;
      if (mode == RING_RETRY || mode == RING_NOT_READY || mode == RING_EITHER) begin
        expected[0][11:10] = flit[0][11:10] + 2'd2;
        expected[0][9:8] = mode == RING_RETRY ? 2'd1 : 2'd2;
      end
    endfunction
  endclass

  // A state of the software-visible tables, in force from a ring request on
  class state_version;
    rxp_state state;
    ring_packet packet;
    realtime start_time;
    realtime end_time;

    function realtime enter_time();
      if (packet == null)
        return start_time;
      return packet.seen_first ? packet.first_in_time : NEVER_TIME;
    endfunction

    function realtime leave_time();
      if (packet == null)
        return end_time;
      return packet.responded ? packet.response_time : NEVER_TIME;
    endfunction
  endclass

  // A table access that may hold an SRAM
  class table_access;
    ring_packet packet;
    int sram;
    int way;
  endclass

endpackage
