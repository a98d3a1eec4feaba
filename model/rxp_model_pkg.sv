// Chiloe-RXP reference model: parser, checksums, lookup, register map and counters
package rxp_model_pkg;

  typedef class rxp_state;
  typedef class rxp_parse;
  typedef class rxp_counters;

  localparam int WINDOW_BYTES = 176;
  localparam int LENGTH_LIMIT = 16383;
  localparam int PAD_LIMIT = 60;
  localparam int GUE_PORTS = 4;
  localparam int STASH_ENTRIES = 4;
  localparam int WAY_ENTRIES = 1024;
  localparam int COUNTERS = 21;

  localparam int EXC_NONE = 0;
  localparam int EXC_MAC = 1;
  localparam int EXC_WINDOW = 2;
  localparam int EXC_FRAGMENT = 3;
  localparam int EXC_EXTENSION = 4;
  localparam int EXC_LENGTH = 5;
  localparam int EXC_GUE = 6;
  localparam int EXC_L3 = 7;

  localparam int LOOKUP_NONE = 0;
  localparam int LOOKUP_MISS = 1;
  localparam int LOOKUP_WAY0 = 2;
  localparam int LOOKUP_WAY1 = 3;
  localparam int LOOKUP_STASH = 4;
  localparam int LOOKUP_NOT_READY = 5;
  localparam int LOOKUP_BUSY = 6;

  localparam int L4_NONE = 0;
  localparam int L4_GOOD = 1;
  localparam int L4_BAD = 2;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_RETRY = 1;
  localparam int STATUS_NOT_READY = 2;
  localparam int STATUS_ERROR = 3;

  // Register map
  localparam bit [15:0] ADDR_STASH = 16'h0800;
  localparam bit [15:0] ADDR_GUE_PORT = 16'h0810;
  localparam bit [15:0] ADDR_STATUS = 16'h0820;
  localparam bit [15:0] ADDR_COUNTER = 16'h0900;

  localparam int CNT_FRAMES = 0;
  localparam int CNT_BYTES = 1;
  localparam int CNT_GUE = 2;
  localparam int CNT_OUTER_L4_BAD = 10;
  localparam int CNT_INNER_L4_BAD = 11;
  localparam int CNT_OUTER_IPV4_BAD = 12;
  localparam int CNT_INNER_IPV4_BAD = 13;
  localparam int CNT_WAY0 = 14;
  localparam int CNT_WAY1 = 15;
  localparam int CNT_STASH = 16;
  localparam int CNT_MISS = 17;
  localparam int CNT_BUSY = 18;
  localparam int CNT_NOT_READY = 19;
  localparam int CNT_DROPPED = 20;

  // Descriptor, most significant field first
  typedef struct packed {
    bit [11:0] sequence_number;
    bit [13:0] length;
    bit [9:0]  queue;
    bit [4:0]  policy;
    bit [2:0]  lookup;
    bit [2:0]  exception;
    bit [1:0]  outer_l4;
    bit [1:0]  inner_l4_status;
    bit        outer_ipv4_bad;
    bit        inner_ipv4_bad;
    bit        outer_ipv6;
    bit        inner_ipv6;
    bit        gue;
    bit        gue_version;
    bit [1:0]  gue_port_index;
    bit [1:0]  vlan_tags;
    bit [1:0]  inner_l4;
    bit        ip;
    bit [31:0] vni;
  } rxp_descriptor_t;

  // Hash constants, bit b of way w
  localparam bit [47:0] HASH_MASK [2][10] = '{
    '{48'h9ac699f24834, 48'h0d36a3648a0f, 48'h7517d34775b6, 48'hc4b5d56ff13a,
      48'h0cf89ef6cb00, 48'h28e2ad748e82, 48'hf2ff36b40d50, 48'hc605220c6b23,
      48'h39149500b772, 48'h3575e2a5fa49},
    '{48'h4bb5860a96d0, 48'hc5f56bd11404, 48'h15ddeb55c3f6, 48'hcc6e3bca97d2,
      48'hc52a0b52923c, 48'h927f34cabe67, 48'h1ff6fbcba3d0, 48'h137537c37aa4,
      48'h097f39077f7a, 48'h25ca1b67b60b}
  };

  // One frame as seen at the MAC port
  class rxp_frame;
    byte unsigned data[];
    bit mac_error;

    function new(int length = 0);
      data = new[length];
      mac_error = 1'b0;
    endfunction

    function int length();
      return data.size();
    endfunction
  endclass

  // The model's functions are static methods so that simulators build each one
  // once rather than inlining it at every call site
  class rxp_model;
    static function bit [9:0] table_hash(int way, bit [15:0] port, bit [31:0] vni);
      bit [47:0] key = {port, vni};
      bit [9:0] hash;
      for (int b = 0; b < 10; b++)
        hash[b] = ^(key & HASH_MASK[way][b]);
      return hash;
    endfunction

    static function bit [63:0] make_entry(bit [15:0] port, bit [31:0] vni, bit [9:0] queue,
                                          bit [4:0] policy);
      return {1'b1, port, vni, queue, policy};
    endfunction

    static function bit entry_hits(bit [63:0] entry, bit [15:0] port, bit [31:0] vni);
      return entry[63] && entry[62:47] == port && entry[46:15] == vni;
    endfunction

    // Ones' complement arithmetic
    static function bit [31:0] sum_bytes(rxp_frame frame, int start, int stop, bit [31:0] sum);
      for (int k = start; k < stop; k += 2) begin
        bit [7:0] high = frame.data[k];
        bit [7:0] low = (k + 1 < stop) ? frame.data[k + 1] : 8'h00;
        sum += {16'h0000, high, low};
      end
      return sum;
    endfunction

    static function bit [15:0] fold(bit [31:0] sum);
      while (sum[31:16] != 0)
        sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
      return sum[15:0];
    endfunction

    static function bit sum_is_zero(bit [31:0] sum);
      bit [15:0] folded = fold(sum);
      return folded == 16'h0000 || folded == 16'hFFFF;
    endfunction

    static function bit is_extension_header(int next_header);
      return next_header inside {0, 43, 50, 51, 60, 135, 139, 140, 253, 254};
    endfunction

    // Lookup by the precedence stash, way 0, way 1; blocked_way is the way whose
    // SRAM a forced table access held in the lookup's cycle, or -1
    static function void lookup(rxp_state state, bit [15:0] port, bit [31:0] vni, bit ready,
                                int blocked_way, output int result, output bit [9:0] queue,
                                output bit [4:0] policy);
      bit [63:0] hit_entry;
      result = LOOKUP_MISS;
      queue = '0;
      policy = '0;
      hit_entry = '0;
      if (!ready) begin
        result = LOOKUP_NOT_READY;
        return;
      end
      for (int s = STASH_ENTRIES - 1; s >= 0; s--)
        if (entry_hits(state.stash[s], port, vni)) begin
          result = LOOKUP_STASH;
          hit_entry = state.stash[s];
        end
      if (result == LOOKUP_MISS) begin
        bit [63:0] entry0 = state.table_entry[0][table_hash(0, port, vni)];
        bit [63:0] entry1 = state.table_entry[1][table_hash(1, port, vni)];
        if (blocked_way != 0 && entry_hits(entry0, port, vni)) begin
          result = LOOKUP_WAY0;
          hit_entry = entry0;
        end else if (blocked_way != 1 && entry_hits(entry1, port, vni)) begin
          result = LOOKUP_WAY1;
          hit_entry = entry1;
        end else if (blocked_way >= 0) begin
          result = LOOKUP_BUSY;
        end
      end
      if (result inside {LOOKUP_WAY0, LOOKUP_WAY1, LOOKUP_STASH}) begin
        queue = hit_entry[14:5];
        policy = hit_entry[4:0];
      end
    endfunction

    // The descriptor of a parsed frame
    static function rxp_descriptor_t describe(rxp_parse parse, rxp_state state, bit ready,
                                              int blocked_way, bit [11:0] sequence_number);
      rxp_descriptor_t descriptor = '0;
      descriptor.sequence_number = sequence_number;
      descriptor.length = 14'(parse.length);
      descriptor.exception = 3'(parse.exception);
      if (parse.exception != EXC_NONE)
        return descriptor;
      descriptor.outer_l4 = 2'(parse.outer_l4);
      descriptor.outer_ipv4_bad = parse.outer_ipv4_bad;
      descriptor.outer_ipv6 = parse.outer_ipv6;
      descriptor.vlan_tags = 2'(parse.vlan_tags);
      descriptor.ip = parse.ip;
      if (parse.gue) begin
        int result;
        bit [9:0] queue;
        bit [4:0] policy;
        lookup(state, parse.port, parse.vni, ready, blocked_way, result, queue, policy);
        descriptor.lookup = 3'(result);
        descriptor.queue = queue;
        descriptor.policy = policy;
        descriptor.gue = 1;
        descriptor.gue_version = parse.gue_version;
        descriptor.gue_port_index = 2'(parse.gue_port_index);
        descriptor.inner_l4_status = 2'(parse.inner_l4_status);
        descriptor.inner_ipv4_bad = parse.inner_ipv4_bad;
        descriptor.inner_ipv6 = parse.inner_ipv6;
        descriptor.inner_l4 = 2'(parse.inner_l4);
        descriptor.vni = parse.vni;
      end
      return descriptor;
    endfunction

    // The SRAM a lookup of this frame reads in one way, or -1 when it makes no lookup
    static function int lookup_sram(rxp_parse parse, int way);
      if (parse.exception != EXC_NONE || !parse.gue)
        return -1;
      return 4 * way + int'(table_hash(way, parse.port, parse.vni) >> 8);
    endfunction

    // Register map. Returns the status of an access that reaches the core and,
    // for reads, the value; writes update the state.
    static function int register_access(rxp_state state, rxp_counters counters, bit ready,
                                        bit write, bit [15:0] address, bit [63:0] data,
                                        output bit [63:0] value);
      value = '0;
      if (address < 16'h0800) begin
        if (!ready)
          return STATUS_NOT_READY;
        if (write)
          state.table_entry[address[10]][address[9:0]] = data;
        value = state.table_entry[address[10]][address[9:0]];
        return STATUS_DONE;
      end
      if (address >= ADDR_STASH && address < ADDR_STASH + STASH_ENTRIES) begin
        if (write)
          state.stash[address[1:0]] = data;
        value = state.stash[address[1:0]];
        return STATUS_DONE;
      end
      if (address >= ADDR_GUE_PORT && address < ADDR_GUE_PORT + GUE_PORTS) begin
        if (write) begin
          state.gue_port[address[1:0]] = data[15:0];
          state.gue_enable[address[1:0]] = data[16];
          state.gue_zero_checksum[address[1:0]] = data[17];
        end
        value = state.gue_register(address[1:0]);
        return STATUS_DONE;
      end
      if (address == ADDR_STATUS) begin
        if (write)
          return STATUS_ERROR;
        value = {63'd0, ready};
        return STATUS_DONE;
      end
      if (address >= ADDR_COUNTER && address < ADDR_COUNTER + COUNTERS) begin
        if (write)
          return STATUS_ERROR;
        value = counters.value[address - ADDR_COUNTER];
        return STATUS_DONE;
      end
      return STATUS_ERROR;
    endfunction

    static function string descriptor_text(rxp_descriptor_t d);
      string text;
      text = $sformatf("seq %0d len %0d queue %0d policy %0d lookup %0d exc %0d",
                       d.sequence_number, d.length, d.queue, d.policy, d.lookup, d.exception);
      text = {text, $sformatf(" outer_l4 %0d inner_l4_status %0d v4bad %0d/%0d v6 %0d/%0d",
                              d.outer_l4, d.inner_l4_status, d.outer_ipv4_bad, d.inner_ipv4_bad,
                              d.outer_ipv6, d.inner_ipv6)};
      text = {text, $sformatf(" gue %0d ver %0d index %0d vlan %0d inner_l4 %0d ip %0d vni %h",
                              d.gue, d.gue_version, d.gue_port_index, d.vlan_tags, d.inner_l4,
                              d.ip, d.vni)};
      return text;
    endfunction
  endclass

  // Software-visible state: GUE port registers, table ways and stash
  class rxp_state;
    bit [15:0] gue_port[GUE_PORTS];
    bit        gue_enable[GUE_PORTS];
    bit        gue_zero_checksum[GUE_PORTS];
    bit [63:0] table_entry[2][WAY_ENTRIES];
    bit [63:0] stash[STASH_ENTRIES];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < GUE_PORTS; i++) begin
        gue_port[i] = '0;
        gue_enable[i] = 1'b0;
        gue_zero_checksum[i] = 1'b0;
      end
      for (int w = 0; w < 2; w++)
        for (int e = 0; e < WAY_ENTRIES; e++)
          table_entry[w][e] = '0;
      for (int s = 0; s < STASH_ENTRIES; s++)
        stash[s] = '0;
    endfunction

    function rxp_state copy();
      rxp_state twin = new();
      twin.gue_port = gue_port;
      twin.gue_enable = gue_enable;
      twin.gue_zero_checksum = gue_zero_checksum;
      twin.table_entry = table_entry;
      twin.stash = stash;
      return twin;
    endfunction

    function bit [63:0] gue_register(int index);
      return {46'd0, gue_zero_checksum[index], gue_enable[index], gue_port[index]};
    endfunction

    // Lowest enabled GUE port register that matches, or -1
    function int gue_match(bit [15:0] port);
      for (int i = 0; i < GUE_PORTS; i++)
        if (gue_enable[i] && gue_port[i] == port)
          return i;
      return -1;
    endfunction

    function bit zero_checksum_allowed(bit [15:0] port);
      for (int i = 0; i < GUE_PORTS; i++)
        if (gue_enable[i] && gue_zero_checksum[i] && gue_port[i] == port)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // Counters, indexed from address 0x0900
  class rxp_counters;
    bit [63:0] value[COUNTERS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < COUNTERS; i++)
        value[i] = '0;
    endfunction

    function void count(rxp_descriptor_t descriptor, bit dropped);
      value[CNT_FRAMES]++;
      value[CNT_BYTES] += 64'(descriptor.length);
      if (descriptor.gue)
        value[CNT_GUE]++;
      if (descriptor.exception != 0)
        value[CNT_GUE + int'(descriptor.exception)]++;
      if (descriptor.outer_l4 == 2'(L4_BAD))
        value[CNT_OUTER_L4_BAD]++;
      if (descriptor.inner_l4_status == 2'(L4_BAD))
        value[CNT_INNER_L4_BAD]++;
      if (descriptor.outer_ipv4_bad)
        value[CNT_OUTER_IPV4_BAD]++;
      if (descriptor.inner_ipv4_bad)
        value[CNT_INNER_IPV4_BAD]++;
      case (int'(descriptor.lookup))
        LOOKUP_WAY0: value[CNT_WAY0]++;
        LOOKUP_WAY1: value[CNT_WAY1]++;
        LOOKUP_STASH: value[CNT_STASH]++;
        LOOKUP_MISS: value[CNT_MISS]++;
        LOOKUP_BUSY: value[CNT_BUSY]++;
        LOOKUP_NOT_READY: value[CNT_NOT_READY]++;
        default: ;
      endcase
      if (dropped)
        value[CNT_DROPPED]++;
    endfunction
  endclass

  // Everything about a frame except the lookup and the sequence number
  class rxp_parse;
    int exception;
    bit ip;
    bit outer_ipv6;
    bit inner_ipv6;
    bit gue;
    bit gue_version;
    int gue_port_index;
    int vlan_tags;
    int inner_l4;
    int outer_l4;
    int inner_l4_status;
    bit outer_ipv4_bad;
    bit inner_ipv4_bad;
    bit [31:0] vni;
    bit [15:0] port;
    int length;

    // Working values
    local rxp_frame frame;
    local rxp_state state;
    local int window;
    local int datagram_end;
    local int outer_l4_offset;
    local int outer_l4_mode;
    local bit [31:0] outer_pseudo;
    local int inner_l4_offset;
    local int inner_l4_mode;
    local bit [31:0] inner_pseudo;

    localparam int MODE_NONE = 0;
    localparam int MODE_VERIFY = 1;
    localparam int MODE_FAIL = 2;

    function new(rxp_frame frame, rxp_state state);
      this.frame = frame;
      this.state = state;
      exception = EXC_NONE;
      ip = 0;
      outer_ipv6 = 0;
      inner_ipv6 = 0;
      gue = 0;
      gue_version = 0;
      gue_port_index = 0;
      vlan_tags = 0;
      inner_l4 = 0;
      outer_l4 = L4_NONE;
      inner_l4_status = L4_NONE;
      outer_ipv4_bad = 0;
      inner_ipv4_bad = 0;
      vni = '0;
      port = '0;
      outer_l4_mode = MODE_NONE;
      inner_l4_mode = MODE_NONE;
      outer_pseudo = '0;
      inner_pseudo = '0;
      outer_l4_offset = 0;
      inner_l4_offset = 0;
      datagram_end = 0;
      length = frame.length() > LENGTH_LIMIT ? LENGTH_LIMIT : frame.length();
      window = frame.length() < WINDOW_BYTES ? frame.length() : WINDOW_BYTES;
      run();
    endfunction

    local function bit inside_window(int offset, int count);
      return offset + count <= window;
    endfunction

    local function bit [7:0] byte_at(int offset);
      return frame.data[offset];
    endfunction

    local function bit [15:0] word_at(int offset);
      return {frame.data[offset], frame.data[offset + 1]};
    endfunction

    local function bit [31:0] pseudo_ipv4(int l3, int protocol, int segment);
      bit [31:0] sum = '0;
      sum = rxp_model::sum_bytes(frame, l3 + 12, l3 + 20, sum);
      sum += 32'(protocol);
      sum += 32'(segment[15:0]);
      return sum;
    endfunction

    local function bit [31:0] pseudo_ipv6(int l3, int next_header, int segment);
      bit [31:0] sum = '0;
      sum = rxp_model::sum_bytes(frame, l3 + 8, l3 + 40, sum);
      sum += 32'(segment[31:16]);
      sum += 32'(segment[15:0]);
      sum += 32'(next_header);
      return sum;
    endfunction

    // Header rules, then the length rules, then the sums
    local function void run();
      parse_layers();
      if (exception == EXC_NONE && ip) begin
        if (frame.length() < datagram_end)
          exception = EXC_LENGTH;
        else if (frame.length() > datagram_end && frame.length() > PAD_LIMIT)
          exception = EXC_LENGTH;
      end
      if (frame.length() > LENGTH_LIMIT)
        exception = EXC_LENGTH;
      if (frame.mac_error)
        exception = EXC_MAC;
      if (exception != EXC_NONE)
        return;
      outer_l4 = l4_status(outer_l4_mode, outer_l4_offset, outer_pseudo);
      inner_l4_status = l4_status(inner_l4_mode, inner_l4_offset, inner_pseudo);
    endfunction

    local function int l4_status(int mode, int offset, bit [31:0] pseudo);
      case (mode)
        MODE_VERIFY:
          return rxp_model::sum_is_zero(rxp_model::sum_bytes(frame, offset, datagram_end, pseudo))
                 ? L4_GOOD : L4_BAD;
        MODE_FAIL: return L4_BAD;
        default: return L4_NONE;
      endcase
    endfunction

    local function void parse_layers();
      int l3;
      bit [15:0] ethertype;
      int protocol;
      int payload;
      int gue_offset;

      // L2
      if (!inside_window(12, 2)) begin
        exception = EXC_WINDOW;
        return;
      end
      ethertype = word_at(12);
      while (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
        if (vlan_tags == 2)
          return;
        vlan_tags++;
        if (!inside_window(12 + 4 * vlan_tags, 2)) begin
          exception = EXC_WINDOW;
          return;
        end
        ethertype = word_at(12 + 4 * vlan_tags);
      end
      l3 = 14 + 4 * vlan_tags;

      // Outer L3
      if (ethertype == 16'h0800) begin
        int header;
        ip = 1;
        if (!ipv4_header(l3, 0, header, protocol, payload))
          return;
        outer_l4_offset = l3 + header;
        if (protocol == 6 || protocol == 17)
          outer_pseudo = pseudo_ipv4(l3, protocol, payload);
      end else if (ethertype == 16'h86DD) begin
        ip = 1;
        outer_ipv6 = 1;
        if (!ipv6_header(l3, 0, protocol, payload))
          return;
        outer_l4_offset = l3 + 40;
        if (protocol == 6 || protocol == 17)
          outer_pseudo = pseudo_ipv6(l3, protocol, payload);
      end else begin
        return;
      end

      // Outer L4
      if (protocol == 6) begin
        outer_l4_mode = MODE_VERIFY;
        return;
      end
      if (protocol != 17)
        return;
      if (!inside_window(outer_l4_offset, 8)) begin
        exception = EXC_WINDOW;
        return;
      end
      if (int'(word_at(outer_l4_offset + 4)) != payload) begin
        exception = EXC_LENGTH;
        return;
      end
      port = word_at(outer_l4_offset + 2);
      if (word_at(outer_l4_offset + 6) != 0)
        outer_l4_mode = MODE_VERIFY;
      else if (!outer_ipv6)
        outer_l4_mode = MODE_NONE;
      else if (state.zero_checksum_allowed(port))
        outer_l4_mode = MODE_NONE;
      else
        outer_l4_mode = MODE_FAIL;
      gue_port_index = state.gue_match(port);
      if (gue_port_index < 0) begin
        gue_port_index = 0;
        port = '0;
        return;
      end
      gue = 1;

      // GUE
      gue_offset = outer_l4_offset + 8;
      if (!inside_window(gue_offset, 1)) begin
        exception = EXC_WINDOW;
        return;
      end
      if (byte_at(gue_offset) >= 8'h80) begin
        exception = EXC_GUE;
        return;
      end
      if (byte_at(gue_offset) >= 8'h40) begin
        gue_version = 1;
        case (byte_at(gue_offset) >> 4)
          4: inner_ip(gue_offset, 0);
          6: inner_ip(gue_offset, 1);
          default: exception = EXC_L3;
        endcase
        return;
      end
      begin
        bit [7:0] first = byte_at(gue_offset);
        bit [7:0] kind;
        bit [15:0] flags;
        int hlen;
        int fields;
        int inner_start;
        if (!inside_window(gue_offset, 4)) begin
          exception = EXC_WINDOW;
          return;
        end
        kind = byte_at(gue_offset + 1);
        flags = word_at(gue_offset + 2);
        hlen = int'(first[4:0]);
        if (first[5]) begin
          exception = EXC_GUE;
          return;
        end
        if (flags[12]) begin
          exception = EXC_FRAGMENT;
          return;
        end
        if (flags[11]) begin
          exception = EXC_GUE;
          return;
        end
        fields = (flags[15] ? 4 : 0) + (flags[14:13] == 0 ? 0 : 4 << flags[14:13])
               + (flags[10] ? 4 : 0);
        if (fields > 4 * hlen) begin
          exception = EXC_GUE;
          return;
        end
        if (flags[15]) begin
          if (!inside_window(gue_offset + 4, 4)) begin
            exception = EXC_WINDOW;
            return;
          end
          vni = {word_at(gue_offset + 4), word_at(gue_offset + 6)};
        end
        inner_start = gue_offset + 4 + 4 * hlen;
        if (kind == 4)
          inner_ip(inner_start, 0);
        else if (kind == 41)
          inner_ip(inner_start, 1);
        else
          exception = EXC_L3;
      end
    endfunction

    // IPv4 header rules shared by both layers; returns 0 when parsing stops
    local function bit ipv4_header(int l3, bit inner, output int header, output int protocol,
                                   output int payload);
      int total;
      header = 0;
      protocol = 0;
      payload = 0;
      if (!inside_window(l3, 20)) begin
        exception = EXC_WINDOW;
        return 0;
      end
      header = 4 * int'(byte_at(l3) & 8'h0F);
      if (!inside_window(l3, header)) begin
        exception = EXC_WINDOW;
        return 0;
      end
      if ((byte_at(l3) >> 4) != 4 || header < 20) begin
        exception = EXC_L3;
        return 0;
      end
      if (byte_at(l3 + 6) & 8'h20 || (word_at(l3 + 6) & 16'h1FFF) != 0) begin
        exception = EXC_FRAGMENT;
        return 0;
      end
      total = int'(word_at(l3 + 2));
      if (total < header) begin
        exception = EXC_LENGTH;
        return 0;
      end
      if (!rxp_model::sum_is_zero(rxp_model::sum_bytes(frame, l3, l3 + header, '0))) begin
        if (inner)
          inner_ipv4_bad = 1;
        else
          outer_ipv4_bad = 1;
      end
      if (inner) begin
        if (total != datagram_end - l3) begin
          exception = EXC_LENGTH;
          return 0;
        end
      end else begin
        datagram_end = l3 + total;
      end
      protocol = int'(byte_at(l3 + 9));
      payload = total - header;
      return 1;
    endfunction

    local function bit ipv6_header(int l3, bit inner, output int protocol, output int payload);
      protocol = 0;
      payload = 0;
      if (!inside_window(l3, 40)) begin
        exception = EXC_WINDOW;
        return 0;
      end
      if ((byte_at(l3) >> 4) != 6) begin
        exception = EXC_L3;
        return 0;
      end
      protocol = int'(byte_at(l3 + 6));
      if (protocol == 44) begin
        exception = EXC_FRAGMENT;
        return 0;
      end
      if (rxp_model::is_extension_header(protocol)) begin
        exception = EXC_EXTENSION;
        return 0;
      end
      payload = int'(word_at(l3 + 4));
      if (inner) begin
        if (40 + payload != datagram_end - l3) begin
          exception = EXC_LENGTH;
          return 0;
        end
      end else begin
        datagram_end = l3 + 40 + payload;
      end
      return 1;
    endfunction

    local function void inner_ip(int start, bit version6);
      int protocol;
      int payload;
      int header;
      inner_ipv6 = version6;
      if (version6) begin
        if (!ipv6_header(start, 1, protocol, payload))
          return;
        header = 40;
      end else begin
        if (!ipv4_header(start, 1, header, protocol, payload))
          return;
      end
      if (protocol != 6 && protocol != 17)
        return;
      inner_l4_offset = start + header;
      inner_pseudo = version6 ? pseudo_ipv6(start, protocol, payload)
                              : pseudo_ipv4(start, protocol, payload);
      if (protocol == 6) begin
        inner_l4 = 1;
        inner_l4_mode = MODE_VERIFY;
        return;
      end
      inner_l4 = 2;
      if (!inside_window(inner_l4_offset, 8)) begin
        exception = EXC_WINDOW;
        return;
      end
      if (int'(word_at(inner_l4_offset + 4)) != payload) begin
        exception = EXC_LENGTH;
        return;
      end
      if (word_at(inner_l4_offset + 6) != 0)
        inner_l4_mode = MODE_VERIFY;
      else if (version6)
        inner_l4_mode = MODE_FAIL;
      else
        inner_l4_mode = MODE_NONE;
    endfunction
  endclass

endpackage
