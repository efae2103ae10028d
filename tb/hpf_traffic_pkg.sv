// Arauca-HPF test tables and frames
package hpf_traffic_pkg;

  import hpf_model_pkg::*;

  // parse states of the common table set
  localparam int S_ETH = 0;
  localparam int S_VLAN = 1;
  localparam int S_MPLS = 2;
  localparam int S_IPV4 = 3;
  localparam int S_IPV6 = 4;
  localparam int S_TCP = 5;
  localparam int S_UDP = 6;
  localparam int S_PAD = 7;

  localparam logic [15:0] TYPE_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_MPLS = 16'h8847;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] TYPE_PAD = 16'h88B5;

  localparam logic [31:0] IPV6_PREFIX = 32'h2001_0DB8;

  localparam logic [1:0] DEFAULT_VERDICT = 2'd1;
  localparam logic [15:0] DEFAULT_TAG = 16'h0DEF;

  // xorshift generator, so that every simulator draws the same traffic
  class hpf_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ 32'(seed);
      if (state == 0) begin
        state = 32'h1234_5678;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  // One APB write of a table load
  typedef struct {
    logic [15:0] address;
    logic [31:0] value;
  } table_write_t;

  // One filter rule of the common set
  typedef struct {
    logic [31:0] destination;
    logic [7:0] protocol;
    logic [15:0] port;
    int extra_byte;
    logic [7:0] extra_value;
    logic [7:0] extra_mask;
    int second_byte;
    logic [7:0] second_value;
    bit action_valid;
    logic [1:0] verdict;
    logic [15:0] tag;
    int way;
  } rule_t;

  // Frame bytes, header by header
  class hpf_frame;
    byte unsigned text[$];
    int headers;

    function void put16(logic [15:0] value);
      text.push_back(value[15:8]);
      text.push_back(value[7:0]);
    endfunction

    function void put32(logic [31:0] value);
      put16(value[31:16]);
      put16(value[15:0]);
    endfunction

    function void eth(logic [47:0] destination, logic [47:0] source, logic [15:0] kind);
      for (int i = 5; i >= 0; i--) begin
        text.push_back(destination[8*i +: 8]);
      end
      for (int i = 5; i >= 0; i--) begin
        text.push_back(source[8*i +: 8]);
      end
      put16(kind);
      headers++;
    endfunction

    function void vlan(logic [15:0] tci, logic [15:0] kind);
      put16(tci);
      put16(kind);
      headers++;
    endfunction

    function void mpls(logic [19:0] label, bit bottom, logic [7:0] ttl);
      put32({label, 3'd0, bottom, ttl});
      headers++;
    endfunction

    function void ipv4(logic [31:0] source, logic [31:0] destination, logic [7:0] protocol,
                       int words, logic [15:0] fragment, hpf_random random);
      text.push_back(8'h40 | 8'(words));
      text.push_back(8'h00);
      put16(16'(4 * words + 20));
      put16(16'(random.next()));
      put16(fragment);
      text.push_back(8'd64);
      text.push_back(protocol);
      put16(16'(random.next()));
      put32(source);
      put32(destination);
      for (int i = 5; i < words; i++) begin
        put32(random.next());
      end
      headers++;
    endfunction

    function void ipv6(logic [31:0] destination_high, logic [7:0] next_header, hpf_random random);
      put32(32'h6000_0000 | (random.next() & 32'h000F_FFFF));
      put16(16'd20);
      text.push_back(next_header);
      text.push_back(8'd64);
      for (int i = 0; i < 4; i++) begin
        put32(random.next());
      end
      put32(destination_high);
      for (int i = 0; i < 3; i++) begin
        put32(random.next());
      end
      headers++;
    endfunction

    function void tcp(logic [15:0] source_port, logic [15:0] destination_port, logic [7:0] flags,
                      int words, hpf_random random);
      put16(source_port);
      put16(destination_port);
      put32(random.next());
      put32(random.next());
      text.push_back(8'(words << 4));
      text.push_back(flags);
      put16(16'hFFFF);
      put16(16'(random.next()));
      put16(16'h0000);
      for (int i = 5; i < words; i++) begin
        put32(32'h0101_0101);
      end
      headers++;
    endfunction

    function void udp(logic [15:0] source_port, logic [15:0] destination_port, hpf_random random);
      put16(source_port);
      put16(destination_port);
      put16(16'd8);
      put16(16'(random.next()));
      headers++;
    endfunction

    // local header that only carries its length and the next type
    function void pad(logic [15:0] kind, int size, hpf_random random);
      put16(kind);
      text.push_back(8'(size));
      for (int i = 3; i < size; i++) begin
        text.push_back(8'(random.next()));
      end
      headers++;
    endfunction

    function hpf_packet packet(int total, hpf_random random, string label);
      hpf_packet result;
      while (text.size() < total) begin
        text.push_back(8'(random.next()));
      end
      result = new();
      result.from_bytes(text, total, '0, 1'b0);
      result.label = label;
      return result;
    endfunction
  endclass

  function automatic logic [31:0] next_offsets(int field0, int field1);
    return {19'd0, 5'(field1), 3'd0, 5'(field0)};
  endfunction

  function automatic logic [31:0] length_rule(int base, int byte_index, int shift, int scale, int mask);
    return {8'(mask), 2'd0, 2'(scale), 1'd0, 3'(shift), 3'd0, 5'(byte_index), 8'(base)};
  endfunction

  function automatic logic [13:0] extract_command(int source, int target, int count);
    return {1'b1, 5'(source), 5'(target), 3'(count - 1)};
  endfunction

  // key offsets and length rule of the header that a state stands for
  function automatic void state_header(int state, output logic [31:0] offsets, output logic [31:0] rule);
    case (state)
      S_VLAN: begin
        offsets = next_offsets(2, 0);
        rule = length_rule(4, 0, 0, 0, 0);
      end
      S_MPLS: begin
        offsets = next_offsets(2, 4);
        rule = length_rule(4, 0, 0, 0, 0);
      end
      S_IPV4: begin
        offsets = next_offsets(8, 6);
        rule = length_rule(0, 0, 0, 2, 8'h0F);
      end
      S_IPV6: begin
        offsets = next_offsets(6, 0);
        rule = length_rule(40, 0, 0, 0, 0);
      end
      S_TCP: begin
        offsets = next_offsets(2, 12);
        rule = length_rule(0, 12, 4, 2, 8'h0F);
      end
      S_UDP: begin
        offsets = next_offsets(2, 0);
        rule = length_rule(8, 0, 0, 0, 0);
      end
      S_PAD: begin
        offsets = next_offsets(0, 0);
        rule = length_rule(0, 2, 0, 0, 8'hFF);
      end
      default: begin
        offsets = next_offsets(12, 0);
        rule = length_rule(14, 0, 0, 0, 0);
      end
    endcase
  endfunction

  // one transition entry, valid word last
  function automatic void add_entry(ref table_write_t writes[$], input int index, input bit valid, input int state,
                                    input int next_state, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] offsets;
    logic [31:0] rule;
    if (mask != 0) begin
      writes.push_back('{lane_address(8 * index + 1), value});
    end
    writes.push_back('{lane_address(8 * index + 2), mask});
    if (next_state < STATE_ACCEPT) begin
      state_header(next_state, offsets, rule);
      writes.push_back('{lane_address(8 * index + 3), offsets});
      writes.push_back('{lane_address(8 * index + 4), rule});
    end
    writes.push_back('{lane_address(8 * index), {valid, 17'd0, 6'(next_state), 2'd0, 6'(state)}});
  endfunction

  // lane tables: Ethernet, VLAN, MPLS, IPv4, IPv6, TCP, UDP and a padding header
  function automatic void lane_tables(ref table_write_t writes[$]);
    logic [31:0] offsets;
    logic [31:0] rule;

    // invalid entry ahead of the Ethernet entries, which must never match
    writes.push_back('{lane_address(0), {1'b0, 17'd0, 6'(STATE_REJECT), 2'd0, 6'(S_ETH)}});

    // Ethernet and VLAN type dispatch
    add_entry(writes, 1, 1, S_ETH, S_VLAN, {TYPE_VLAN, 16'h0}, 32'hFFFF_0000);
    add_entry(writes, 2, 1, S_ETH, S_MPLS, {TYPE_MPLS, 16'h0}, 32'hFFFF_0000);
    add_entry(writes, 3, 1, S_ETH, S_IPV4, {TYPE_IPV4, 16'h0}, 32'hFFFF_0000);
    add_entry(writes, 4, 1, S_ETH, S_IPV6, {TYPE_IPV6, 16'h0}, 32'hFFFF_0000);
    add_entry(writes, 5, 1, S_ETH, S_PAD, {TYPE_PAD, 16'h0}, 32'hFFFF_0000);
    add_entry(writes, 6, 1, S_VLAN, S_VLAN, {TYPE_VLAN, 16'h0}, 32'hFFFF_0000);
    add_entry(writes, 7, 1, S_VLAN, S_IPV4, {TYPE_IPV4, 16'h0}, 32'hFFFF_0000);

    // MPLS: another label, or IPv4 below the bottom label
    add_entry(writes, 8, 1, S_MPLS, S_MPLS, 32'h0000_0000, 32'h0100_0000);
    add_entry(writes, 9, 1, S_MPLS, S_IPV4, 32'h0100_4000, 32'h0100_F000);

    // IPv4 and IPv6 protocol dispatch, fragments accepted without ports
    add_entry(writes, 10, 1, S_IPV4, S_TCP, 32'h0006_0000, 32'h00FF_1FFF);
    add_entry(writes, 11, 1, S_IPV4, S_UDP, 32'h0011_0000, 32'h00FF_1FFF);
    add_entry(writes, 12, 1, S_IPV4, STATE_ACCEPT, 32'h0, 32'h0);
    add_entry(writes, 13, 1, S_IPV6, S_TCP, 32'h0600_0000, 32'hFF00_0000);
    add_entry(writes, 14, 1, S_IPV6, S_UDP, 32'h1100_0000, 32'hFF00_0000);
    add_entry(writes, 15, 1, S_IPV6, STATE_ACCEPT, 32'h0, 32'h0);

    // transport headers end the walk
    add_entry(writes, 16, 1, S_TCP, STATE_ACCEPT, 32'h0, 32'h0);
    add_entry(writes, 17, 1, S_UDP, STATE_REJECT, 32'h0009_0000, 32'hFFFF_0000);
    add_entry(writes, 18, 1, S_UDP, STATE_ACCEPT, 32'h0, 32'h0);

    // padding header chains
    add_entry(writes, 19, 1, S_PAD, S_IPV4, {TYPE_IPV4, 16'h0}, 32'hFFFF_0000);
    add_entry(writes, 20, 1, S_PAD, S_PAD, {TYPE_PAD, 16'h0}, 32'hFFFF_0000);

    // extract actions; the Ethernet type overwrites the end of the address
    writes.push_back('{lane_address('h100 + S_ETH), {4'd0, extract_command(12, 30, 2), extract_command(0, 26, 6)}});
    writes.push_back('{lane_address('h100 + S_VLAN), {4'd0, extract_command(2, 31, 2), extract_command(0, 14, 2)}});
    writes.push_back('{lane_address('h100 + S_MPLS), {4'd0, 14'd0, extract_command(0, 16, 3)}});
    writes.push_back('{lane_address('h100 + S_IPV4), {4'd0, extract_command(9, 8, 1), extract_command(12, 0, 8)}});
    writes.push_back('{lane_address('h100 + S_IPV6), {4'd0, extract_command(6, 8, 1), extract_command(24, 4, 4)}});
    writes.push_back('{lane_address('h100 + S_TCP), {4'd0, extract_command(13, 9, 1), extract_command(0, 10, 4)}});
    writes.push_back('{lane_address('h100 + S_UDP), {4'd0, 14'd0, extract_command(0, 10, 4)}});
    writes.push_back('{lane_address('h100 + S_PAD), 32'd0});

    // first header is Ethernet
    state_header(S_ETH, offsets, rule);
    writes.push_back('{lane_address('h140), offsets});
    writes.push_back('{lane_address('h141), rule});
  endfunction

  // key bytes: destination, protocol, flags, ports, source, VLAN, MPLS, type, MAC
  function automatic void key_selects(output int selects[16]);
    selects = '{4, 5, 6, 7, 8, 9, 12, 13, 2, 3, 10, 11, 15, 16, 31, 29};
  endfunction

  function automatic logic [127:0] rule_key(rule_t rule, output logic [127:0] mask);
    logic [127:0] key;
    key = '0;
    mask = '0;
    key[31:0] = {rule.destination[7:0], rule.destination[15:8], rule.destination[23:16], rule.destination[31:24]};
    mask[31:0] = '1;
    key[39:32] = rule.protocol;
    mask[39:32] = '1;
    key[55:48] = rule.port[15:8];
    key[63:56] = rule.port[7:0];
    mask[63:48] = '1;
    if (rule.extra_byte >= 0) begin
      key[8*rule.extra_byte +: 8] = rule.extra_value;
      mask[8*rule.extra_byte +: 8] = rule.extra_mask;
    end
    if (rule.second_byte >= 0) begin
      key[8*rule.second_byte +: 8] = rule.second_value;
      mask[8*rule.second_byte +: 8] = 8'hFF;
    end
    return key;
  endfunction

  function automatic rule_t make_rule(logic [31:0] destination, logic [7:0] protocol, logic [15:0] port,
                                      logic [1:0] verdict, logic [15:0] tag, int way);
    rule_t rule;
    rule.destination = destination;
    rule.protocol = protocol;
    rule.port = port;
    rule.extra_byte = -1;
    rule.extra_value = 0;
    rule.extra_mask = 0;
    rule.second_byte = -1;
    rule.second_value = 0;
    rule.action_valid = 1'b1;
    rule.verdict = verdict;
    rule.tag = tag;
    rule.way = way;
    return rule;
  endfunction

  // the rules of the common table set
  function automatic void common_rules(ref rule_t rules[$]);
    rule_t rule;
    rules.push_back(make_rule(32'h0A00_0001, 8'd17, 16'd53, 2'd1, 16'h0053, 3));
    rule = make_rule(32'h0A00_0002, 8'd6, 16'd80, 2'd2, 16'h5A5A, 0);
    rule.extra_byte = 5;
    rule.extra_value = 8'h02;
    rule.extra_mask = 8'h02;
    rules.push_back(rule);
    rule = make_rule(32'h0A00_0002, 8'd6, 16'd80, 2'd1, 16'hACAC, 1);
    rule.extra_byte = 5;
    rule.extra_value = 8'h00;
    rule.extra_mask = 8'h02;
    rules.push_back(rule);
    rules.push_back(make_rule(32'h0A00_0001, 8'd1, 16'd0, 2'd2, 16'h1C1C, 7));
    rules.push_back(make_rule(32'h0A00_0003, 8'd17, 16'd5000, 2'd0, 16'hD00D, 5));
    rule = make_rule(32'h0A00_0004, 8'd6, 16'd443, 2'd2, 16'h0443, 2);
    rule.extra_byte = 12;
    rule.extra_value = 8'h64;
    rule.extra_mask = 8'hFF;
    rules.push_back(rule);
    rule = make_rule(32'h0A00_0005, 8'd17, 16'd4789, 2'd2, 16'h4789, 4);
    rule.extra_byte = 13;
    rule.extra_value = 8'h12;
    rule.extra_mask = 8'hFF;
    rules.push_back(rule);
    rule = make_rule(32'h0A00_0006, 8'd6, 16'd22, 2'd2, 16'h2222, 6);
    rule.action_valid = 1'b0;
    rules.push_back(rule);
    rule = make_rule(IPV6_PREFIX, 8'd6, 16'd80, 2'd2, 16'h6666, 0);
    rule.extra_byte = 5;
    rule.extra_value = 8'h02;
    rule.extra_mask = 8'h02;
    rules.push_back(rule);
    rules.push_back(make_rule(IPV6_PREFIX, 8'd6, 16'd80, 2'd1, 16'h6060, 1));
    rule = make_rule(32'h0A00_0007, 8'd17, 16'd1234, 2'd2, 16'h4321, 0);
    rule.extra_byte = 10;
    rule.extra_value = 8'h10;
    rule.extra_mask = 8'hFF;
    rule.second_byte = 11;
    rule.second_value = 8'hE1;
    rules.push_back(rule);
    rules.push_back(make_rule(32'h0A00_0007, 8'd17, 16'd1234, 2'd0, 16'h1234, 2));
    rules.push_back(make_rule(32'h0A01_0203, 8'd6, 16'd8080, 2'd2, 16'hC0DE, 6));
    rules.push_back(make_rule(32'h0A01_0A0B, 8'd17, 16'd123, 2'd1, 16'hF00D, 7));
    rules.push_back(make_rule(32'h0A01_7F01, 8'd17, 16'd161, 2'd0, 16'h0161, 4));
  endfunction

  // a staging word, written only when it differs from what the slice holds
  function automatic void stage(ref table_write_t writes[$], ref logic [31:0] staged[8], ref bit staged_known[8],
                                input int word, input logic [31:0] value);
    if (!staged_known[word] || staged[word] != value) begin
      writes.push_back('{filter_address(word), value});
      staged[word] = value;
      staged_known[word] = 1'b1;
    end
  endfunction

  // filter tables; scratch gives the buckets and is left holding the result
  function automatic void filter_tables(ref table_write_t writes[$], input hpf_model scratch);
    int selects[16];
    logic [127:0] hash;
    rule_t rules[$];
    logic [31:0] staged[8];
    bit staged_known[8];
    logic [RULE_WAYS-1:0] used_ways[BUCKETS];
    logic [RULE_WAYS-1:0] valid_ways[BUCKETS];
    int first_bucket;
    int first_way;

    foreach (staged_known[i]) begin
      staged_known[i] = 1'b0;
      staged[i] = '0;
    end
    foreach (used_ways[b]) begin
      used_ways[b] = '0;
      valid_ways[b] = '0;
    end

    // key select and hash mask: destination, protocol and destination port
    key_selects(selects);
    for (int i = 0; i < 4; i++) begin
      writes.push_back('{filter_address('h010 + i),
                         {3'd0, 5'(selects[4*i+3]), 3'd0, 5'(selects[4*i+2]), 3'd0, 5'(selects[4*i+1]),
                          3'd0, 5'(selects[4*i])}});
    end
    hash = '0;
    hash[39:0] = '1;
    hash[63:48] = '1;
    for (int i = 0; i < 4; i++) begin
      writes.push_back('{filter_address('h014 + i), hash[32*i +: 32]});
    end
    writes.push_back('{filter_address('h018), {14'd0, DEFAULT_VERDICT, DEFAULT_TAG}});
    foreach (writes[i]) begin
      scratch.write(writes[i].address, writes[i].value);
    end

    // rules: stage, commit into the bucket that the value gives, then the action
    common_rules(rules);
    first_bucket = -1;
    first_way = -1;
    foreach (rules[r]) begin
      logic [127:0] key;
      logic [127:0] mask;
      int bucket;
      int way;
      key = rule_key(rules[r], mask);
      bucket = scratch.bucket_of(key);
      way = rules[r].way;
      while (used_ways[bucket][way]) begin
        way = (way + 1) % RULE_WAYS;
      end
      used_ways[bucket][way] = 1'b1;
      valid_ways[bucket][way] = 1'b1;
      if (r == 0) begin
        first_bucket = bucket;
        first_way = way;
      end
      for (int i = 0; i < 4; i++) begin
        stage(writes, staged, staged_known, i, key[32*i +: 32]);
        stage(writes, staged, staged_known, 4 + i, mask[32*i +: 32]);
      end
      writes.push_back('{filter_address('h008), {20'd0, 4'(way), 2'd0, 6'(bucket)}});
      writes.push_back('{filter_address('h400 + bucket * RULE_WAYS + way),
                         {13'd0, rules[r].action_valid, rules[r].verdict, rules[r].tag}});
    end

    // a commit above the last way must leave the first rule alone
    for (int i = 4; i < 8; i++) begin
      stage(writes, staged, staged_known, i, 32'h0);
    end
    writes.push_back('{filter_address('h008), {20'd0, 4'(first_way + RULE_WAYS), 2'd0, 6'(first_bucket)}});

    // valid bits, one word for each bucket in use
    foreach (valid_ways[b]) begin
      if (valid_ways[b] != 0) begin
        writes.push_back('{filter_address('h040 + b), {24'd0, valid_ways[b]}});
      end
    end
  endfunction

  // the whole common table set as a write list
  function automatic void common_tables(ref table_write_t writes[$]);
    hpf_model scratch;
    table_write_t filter_writes[$];
    scratch = new();
    lane_tables(writes);
    filter_tables(filter_writes, scratch);
    foreach (filter_writes[i]) begin
      writes.push_back(filter_writes[i]);
    end
  endfunction

  // A flow: addresses and ports, often one that a rule names
  typedef struct {
    logic [31:0] destination;
    logic [31:0] source;
    logic [7:0] protocol;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [7:0] flags;
    logic [15:0] tci;
    logic [19:0] label;
  } flow_t;

  // Frame generators for every run
  class hpf_traffic;
    hpf_random random;
    int serial;

    function new(hpf_random generator);
      random = generator;
      serial = 0;
    endfunction

    function flow_t flow(bit transport_only);
      flow_t result;
      int pick;
      result.source = {8'd10, 8'd2, 8'(random.next()), 8'(random.next())};
      result.source_port = 16'(random.range(1024, 65535));
      result.flags = random.chance(50) ? 8'h02 : 8'h10;
      result.tci = random.chance(30) ? 16'h0064 : 16'(random.range(1, 4094));
      result.label = random.chance(30) ? 20'h12345 : 20'(random.next());
      pick = random.range(0, 14);
      case (pick)
        0: begin
          result.destination = 32'h0A00_0001;
          result.protocol = 8'd17;
          result.destination_port = 16'd53;
        end
        1, 2: begin
          result.destination = 32'h0A00_0002;
          result.protocol = 8'd6;
          result.destination_port = 16'd80;
        end
        3: begin
          result.destination = 32'h0A00_0003;
          result.protocol = 8'd17;
          result.destination_port = 16'd5000;
        end
        4: begin
          result.destination = 32'h0A00_0004;
          result.protocol = 8'd6;
          result.destination_port = 16'd443;
        end
        5: begin
          result.destination = 32'h0A00_0005;
          result.protocol = 8'd17;
          result.destination_port = 16'd4789;
        end
        6: begin
          result.destination = 32'h0A00_0006;
          result.protocol = 8'd6;
          result.destination_port = 16'd22;
        end
        7: begin
          result.destination = 32'h0A00_0007;
          result.protocol = 8'd17;
          result.destination_port = 16'd1234;
          result.source_port = random.chance(50) ? 16'd4321 : result.source_port;
        end
        8: begin
          result.destination = 32'h0A01_0203;
          result.protocol = 8'd6;
          result.destination_port = 16'd8080;
        end
        9: begin
          result.destination = 32'h0A01_0A0B;
          result.protocol = 8'd17;
          result.destination_port = 16'd123;
        end
        11: begin
          result.destination = 32'h0A09_0909;
          result.protocol = 8'd17;
          result.destination_port = 16'd7777;
        end
        10: begin
          result.destination = 32'h0A01_7F01;
          result.protocol = 8'd17;
          result.destination_port = random.chance(50) ? 16'd161 : 16'd9;
        end
        default: begin
          result.destination = {8'd10, 8'(random.next()), 8'(random.next()), 8'(random.next())};
          result.protocol = random.chance(50) ? 8'd6 : 8'd17;
          result.destination_port = 16'(random.next());
        end
      endcase
      if (!transport_only && random.chance(8)) begin
        result.destination = 32'h0A00_0001;
        result.protocol = 8'd1;
        result.destination_port = 16'd0;
      end
      return result;
    endfunction

    function logic [47:0] mac();
      return random.chance(25) ? {32'h0A00_0001, 16'(random.next())} : {16'h0200, random.next()};
    endfunction

    function void transport(hpf_frame frame, flow_t connection, int tcp_words);
      if (connection.protocol == 8'd6) begin
        frame.tcp(connection.source_port, connection.destination_port, connection.flags, tcp_words, random);
      end else if (connection.protocol == 8'd17) begin
        frame.udp(connection.source_port, connection.destination_port, random);
      end
    endfunction

    function hpf_packet finish(hpf_frame frame, int total, string label);
      hpf_packet packet;
      packet = frame.packet(total, random, label);
      serial++;
      packet.serial = serial;
      return packet;
    endfunction

    // 64-byte frames with five headers
    function hpf_packet five_step();
      hpf_frame frame;
      flow_t connection;
      frame = new();
      connection = flow(1'b1);
      if (connection.protocol == 8'd17 && random.chance(40)) begin
        frame.eth(mac(), {16'h0200, random.next()}, TYPE_MPLS);
        frame.mpls(connection.label, 1'b0, 8'd64);
        frame.mpls(20'(random.next()), 1'b1, 8'd64);
      end else begin
        frame.eth(mac(), {16'h0200, random.next()}, TYPE_VLAN);
        frame.vlan(16'(random.range(1, 4094)), TYPE_VLAN);
        frame.vlan(connection.tci, TYPE_IPV4);
      end
      frame.ipv4(connection.source, connection.destination, connection.protocol, 5, 16'h4000, random);
      transport(frame, connection, 5);
      return finish(frame, 64, "five-step");
    endfunction

    // 64-byte frames with six headers
    function hpf_packet six_step();
      hpf_frame frame;
      flow_t connection;
      frame = new();
      connection = flow(1'b1);
      connection.protocol = 8'd17;
      if (random.chance(50)) begin
        frame.eth(mac(), {16'h0200, random.next()}, TYPE_MPLS);
        frame.mpls(connection.label, 1'b0, 8'd64);
        frame.mpls(20'(random.next()), 1'b0, 8'd64);
        frame.mpls(20'(random.next()), 1'b1, 8'd64);
      end else begin
        frame.eth(mac(), {16'h0200, random.next()}, TYPE_VLAN);
        frame.vlan(16'(random.range(1, 4094)), TYPE_VLAN);
        frame.vlan(16'(random.range(1, 4094)), TYPE_VLAN);
        frame.vlan(connection.tci, TYPE_IPV4);
      end
      frame.ipv4(connection.source, connection.destination, connection.protocol, 5, 16'h0000, random);
      transport(frame, connection, 5);
      return finish(frame, 64, "six-step");
    endfunction

    // eight headers, padding headers placing the last ones near the end of the frame
    function hpf_packet eight_step(int total);
      hpf_frame frame;
      flow_t connection;
      int room;
      frame = new();
      connection = flow(1'b1);
      connection.protocol = 8'd17;
      if (total < 100) begin
        frame.eth(mac(), {16'h0200, random.next()}, TYPE_VLAN);
        for (int i = 0; i < 4; i++) begin
          frame.vlan(16'(random.range(1, 4094)), TYPE_VLAN);
        end
        frame.vlan(connection.tci, TYPE_IPV4);
      end else begin
        // Ethernet, five padding headers, IPv4 and UDP end just inside the frame
        room = total - 14 - 28 - 3 - 12;
        frame.eth(mac(), {16'h0200, random.next()}, TYPE_PAD);
        frame.pad(TYPE_PAD, room / 2, random);
        frame.pad(TYPE_PAD, room - room / 2, random);
        frame.pad(TYPE_PAD, 4, random);
        frame.pad(TYPE_PAD, 4, random);
        frame.pad(TYPE_IPV4, 4, random);
      end
      frame.ipv4(connection.source, connection.destination, connection.protocol, 5, 16'h0000, random);
      transport(frame, connection, 5);
      return finish(frame, total, $sformatf("eight-step %0d-byte", total));
    endfunction

    // any header stack from the table set, any length from 1 to 300 bytes
    function hpf_packet mixed();
      hpf_frame frame;
      flow_t connection;
      int depth;
      int total;
      logic [15:0] kind;
      hpf_packet packet;
      frame = new();
      connection = flow(1'b0);
      depth = random.range(0, 3);
      case (random.range(0, 9))
        0: begin
          frame.eth(mac(), {16'h0200, random.next()}, 16'h0806);
        end
        1: begin
          frame.eth(mac(), {16'h0200, random.next()}, TYPE_MPLS);
          for (int i = 0; i < depth; i++) begin
            frame.mpls(20'(random.next()), 1'b0, 8'd64);
          end
          frame.mpls(connection.label, 1'b1, 8'd64);
          frame.ipv4(connection.source, connection.destination, connection.protocol, random.range(5, 7),
                     random.chance(10) ? 16'h2001 : 16'h0000, random);
          transport(frame, connection, random.range(5, 8));
        end
        2: begin
          frame.eth(mac(), {16'h0200, random.next()}, TYPE_IPV6);
          frame.ipv6(random.chance(60) ? IPV6_PREFIX : random.next(), connection.protocol, random);
          transport(frame, connection, random.range(5, 6));
        end
        3: begin
          frame.eth(mac(), {16'h0200, random.next()}, TYPE_PAD);
          frame.pad(random.chance(80) ? TYPE_IPV4 : 16'h1234, random.range(3, 200), random);
          frame.ipv4(connection.source, connection.destination, connection.protocol, 5, 16'h0000, random);
          transport(frame, connection, 5);
        end
        default: begin
          depth = depth + (random.chance(10) ? 5 : 0);
          kind = (depth > 0) ? TYPE_VLAN : TYPE_IPV4;
          frame.eth(mac(), {16'h0200, random.next()}, kind);
          for (int i = 0; i < depth; i++) begin
            frame.vlan(connection.tci, (i == depth - 1) ? TYPE_IPV4 : TYPE_VLAN);
          end
          frame.ipv4(connection.source, connection.destination, connection.protocol, random.range(5, 8),
                     random.chance(10) ? 16'h2001 : 16'h0000, random);
          transport(frame, connection, random.range(5, 8));
        end
      endcase
      total = random.chance(50) ? random.range(1, 300) : frame.text.size() + random.range(0, 40);
      if (total > 300) begin
        total = 300;
      end
      if (total < 1) begin
        total = 1;
      end
      packet = finish(frame, total, "mixed");
      malform_keep(packet);
      return packet;
    endfunction

    // tkeep that the slice must normalize: gaps, a zero last beat, partial non-last beats
    function void malform_keep(hpf_packet packet);
      int last;
      int count;
      last = packet.beats() - 1;
      count = packet.last_bytes();
      if (count > 1 && random.chance(10)) begin
        packet.keep[last] = packet.keep[last] & {random.next(), random.next()};
        packet.keep[last] = packet.keep[last] | (64'd1 << (count - 1));
      end
      if (last > 0 && random.chance(10)) begin
        packet.keep[0] = {random.next(), random.next()};
      end
      if (random.chance(3)) begin
        packet.keep[last] = '0;
      end
      if (random.chance(20)) begin
        logic [511:0] noise;
        noise = random.wide();
        for (int i = 0; i < 64; i++) begin
          if (i >= packet.last_bytes()) begin
            packet.data[last][8*i +: 8] = noise[8*i +: 8];
          end
        end
      end
    endfunction
    // Ethernet, VLAN, IPv4 and TCP or UDP, then payload to the length given
    function hpf_packet plain(int total);
      hpf_frame frame;
      flow_t connection;
      frame = new();
      connection = flow(1'b1);
      frame.eth(mac(), {16'h0200, random.next()}, TYPE_VLAN);
      frame.vlan(connection.tci, TYPE_IPV4);
      frame.ipv4(connection.source, connection.destination, connection.protocol, 5, 16'h0000, random);
      transport(frame, connection, 5);
      return finish(frame, total, $sformatf("plain %0d-byte", total));
    endfunction

    // Ethernet, IPv6 and TCP to port 80 with the flags given
    function hpf_packet tcp6(int total, logic [7:0] flags);
      hpf_frame frame;
      frame = new();
      frame.eth(mac(), {16'h0200, random.next()}, TYPE_IPV6);
      frame.ipv6(IPV6_PREFIX, 8'd6, random);
      frame.tcp(16'(random.range(1024, 65535)), 16'd80, flags, 5, random);
      return finish(frame, total, (flags & 8'h02) != 0 ? "IPv6 TCP SYN" : "IPv6 TCP ACK");
    endfunction

    function hpf_packet unknown_type(int total);
      hpf_frame frame;
      frame = new();
      frame.eth(mac(), {16'h0200, random.next()}, 16'h0806);
      return finish(frame, total, "ARP");
    endfunction

    // IPv4 at offset 240, so that its destination lies at bytes 256 to 259
    function hpf_packet offset_240(logic [47:0] destination_mac);
      hpf_frame frame;
      frame = new();
      frame.eth(destination_mac, {16'h0200, random.next()}, TYPE_PAD);
      frame.pad(TYPE_IPV4, 226, random);
      frame.ipv4({8'd10, 8'd2, 8'(random.next()), 8'(random.next())}, 32'h0A00_0001, 8'd1, 5, 16'h0000, random);
      return finish(frame, 300, "IPv4 at offset 240");
    endfunction

    // a padding header whose length carries the next header past byte 256
    function hpf_packet past_256();
      hpf_frame frame;
      frame = new();
      frame.eth(mac(), {16'h0200, random.next()}, TYPE_PAD);
      frame.pad(TYPE_IPV4, 250, random);
      return finish(frame, 300, "next header past 256");
    endfunction

    function hpf_packet vlan_stack(int tags, int total);
      hpf_frame frame;
      flow_t connection;
      frame = new();
      connection = flow(1'b1);
      frame.eth(mac(), {16'h0200, random.next()}, TYPE_VLAN);
      for (int i = 0; i < tags; i++) begin
        frame.vlan(16'(random.range(1, 4094)), (i == tags - 1) ? TYPE_IPV4 : TYPE_VLAN);
      end
      frame.ipv4(connection.source, connection.destination, connection.protocol, 5, 16'h0000, random);
      transport(frame, connection, 5);
      return finish(frame, total, $sformatf("%0d VLAN tags", tags));
    endfunction
  endclass

  // Random parse graph over every transition entry
  class hpf_graph;
    hpf_random random;
    int states[$];
    int entry_state[ENTRIES];
    int entry_next[ENTRIES];
    logic [31:0] entry_value[ENTRIES];
    logic [31:0] entry_mask[ENTRIES];
    logic [31:0] entry_offsets[ENTRIES];
    logic [31:0] entry_rule[ENTRIES];
    logic [27:0] action[STATES];
    logic [31:0] start_offsets;
    logic [31:0] start_rule;
    int hits[ENTRIES];
    int aims[ENTRIES];

    // Key offsets come from a fixed pattern per entry, inverted when flip is
    // set, so that two runs together drive every offset bit both ways.
    function new(hpf_random generator, bit flip);
      int count;
      int order[$];
      int owner[ENTRIES];
      int last_entry[int];
      random = generator;

      // pick the parse states, state 0 first
      count = random.range(8, 12);
      states.push_back(0);
      while (states.size() < count) begin
        int candidate;
        bit known;
        candidate = random.range(1, 61);
        known = 1'b0;
        foreach (states[i]) begin
          if (states[i] == candidate) begin
            known = 1'b1;
          end
        end
        if (!known) begin
          states.push_back(candidate);
        end
      end

      // shuffle the entries and give every state at least one
      for (int e = 0; e < ENTRIES; e++) begin
        order.insert(random.range(0, order.size()), e);
      end
      foreach (order[i]) begin
        owner[order[i]] = (i < count) ? i : random.range(0, count - 1);
        entry_state[order[i]] = states[owner[order[i]]];
        entry_next[order[i]] = -1;
        hits[order[i]] = 0;
        aims[order[i]] = 0;
      end

      // Make every state reachable from an earlier one. Half of the entries
      // lead on to a state and the other half end the walk, swapped between
      // the two polarities, so that each entry's key offsets count in one run.
      for (int i = 1; i < count; i++) begin
        int choices[$];
        for (int e = 0; e < ENTRIES; e++) begin
          if (owner[e] < i && entry_next[e] < 0 && (e + flip) % 2 == 0) begin
            choices.push_back(e);
          end
        end
        if (choices.size() == 0) begin
          for (int e = 0; e < ENTRIES; e++) begin
            if (owner[e] < i && entry_next[e] < 0) begin
              choices.push_back(e);
            end
          end
        end
        if (choices.size() > 0) begin
          entry_next[choices[random.range(0, choices.size() - 1)]] = states[i];
        end
      end

      // other targets: accept, reject or a state, mostly further on
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_next[e] < 0) begin
          int pick;
          pick = random.range(0, 99);
          if ((e + flip) % 2 == 1) begin
            entry_next[e] = (pick < 88) ? STATE_ACCEPT : STATE_REJECT;
          end else if (pick < 70 && owner[e] < count - 1) begin
            entry_next[e] = states[random.range(owner[e] + 1, count - 1)];
          end else begin
            entry_next[e] = states[random.range(0, count - 1)];
          end
        end
        last_entry[entry_state[e]] = e;
      end

      // key values and masks, a catch-all only as a state's last entry
      for (int e = 0; e < ENTRIES; e++) begin
        int kind;
        logic [31:0] mask;
        kind = random.range(0, 99);
        if (last_entry[entry_state[e]] == e && kind < 35) begin
          mask = 32'h0;
        end else if (kind < 50) begin
          mask = 32'hFFFF_0000;
        end else if (kind < 65) begin
          mask = 32'hFFFF_FFFF;
        end else if (kind < 85) begin
          mask = 32'h0;
          for (int b = 0; b < 4; b++) begin
            if (random.chance(50)) begin
              mask[8*b +: 8] = 8'hFF;
            end
          end
          mask[31:24] = 8'hFF;
        end else begin
          mask = (random.next() & random.next()) | (32'hF << (4 * random.range(4, 7)));
        end
        entry_mask[e] = mask;
        entry_value[e] = random.next();
        entry_offsets[e] = pattern_offsets(e, flip);
        entry_rule[e] = random_rule();
      end

      // extract actions of the states in use, lengths 1 to 8 anywhere in the header
      foreach (action[s]) begin
        action[s] = '0;
      end
      foreach (states[i]) begin
        logic [27:0] commands;
        commands = '0;
        for (int c = 0; c < 2; c++) begin
          if (random.chance(85)) begin
            commands[14*c +: 14] = extract_command(random.range(0, 31), random.range(0, 31), random.range(1, 8));
          end
        end

        // often let command 0 read up to the last bytes of the header
        if (random.chance(50)) begin
          int count;
          count = random.range(1, 8);
          commands[13:0] = extract_command(32 - count - random.range(0, 2), random.range(0, 8), count);
        end
        action[states[i]] = commands;
      end

      start_offsets = next_offsets(random.range(0, 30), random.range(0, 30));
      start_rule = random_rule();
    endfunction

    function logic [31:0] pattern_offsets(int entry, bit flip);
      int field0;
      int field1;
      field0 = (entry * 7 + 3) % 32;
      field1 = (entry * 13 + 5) % 32;
      return flip ? next_offsets(31 - field0, 31 - field1) : next_offsets(field0, field1);
    endfunction

    function logic [31:0] random_rule();
      int kind;
      kind = random.range(0, 99);
      if (kind < 30) begin
        return length_rule(random.range(1, 48), random.range(0, 31), 0, 0, 0);
      end else if (kind < 55) begin
        return length_rule(random.range(0, 8), random.range(0, 31), random.range(0, 4), random.range(0, 2), 8'h0F);
      end else if (kind < 80) begin
        return length_rule(random.range(0, 20), random.range(0, 31), random.range(0, 2), random.range(0, 1), 8'h3F);
      end else begin
        return length_rule(random.range(0, 64), random.range(0, 31), random.range(0, 7), random.range(0, 3),
                           random.range(1, 255));
      end
    endfunction

    // table writes, each entry's valid word last
    function void lane_writes(ref table_write_t writes[$]);
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_mask[e] != 0) begin
          writes.push_back('{lane_address(8 * e + 1), entry_value[e]});
        end
        writes.push_back('{lane_address(8 * e + 2), entry_mask[e]});
        if (entry_next[e] < STATE_ACCEPT) begin
          writes.push_back('{lane_address(8 * e + 3), entry_offsets[e]});
          writes.push_back('{lane_address(8 * e + 4), entry_rule[e]});
        end
        writes.push_back('{lane_address(8 * e), {1'b1, 17'd0, 6'(entry_next[e]), 2'd0, 6'(entry_state[e])}});
      end
      foreach (states[i]) begin
        writes.push_back('{lane_address('h100 + states[i]), {4'd0, action[states[i]]}});
      end
      writes.push_back('{lane_address('h140), start_offsets});
      writes.push_back('{lane_address('h141), start_rule});
    endfunction

    // entry of a state that the walks have aimed at least
    function int pick_entry(int state);
      int best;
      best = -1;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_state[e] == state && (best < 0 || aims[e] < aims[best]
                                        || (aims[e] == aims[best] && random.chance(50)))) begin
          best = e;
        end
      end
      if (best >= 0) begin
        aims[best]++;
      end
      return best;
    endfunction

    // length field that gives the length closest to the one wanted
    function logic [7:0] length_byte(logic [31:0] rule, int wanted);
      int best;
      int best_error;
      best = 0;
      best_error = 1 << 30;
      for (int f = 0; f < 256; f++) begin
        int length;
        int error;
        length = int'(rule[7:0]) + (int'((8'(f) >> rule[18:16]) & rule[31:24]) << rule[21:20]);
        error = (length > wanted) ? length - wanted : wanted - length;
        if (error < best_error) begin
          best = f;
          best_error = error;
        end
      end
      return 8'(best);
    endfunction

    // A packet that walks least-used entries. The walk planned here can
    // differ from the real one where bytes collide, so only the model
    // decides the outcome.
    function hpf_packet packet(int serial);
      byte unsigned text[$];
      int state;
      int offset;
      int total;
      int kind;
      logic [31:0] offsets;
      logic [31:0] rule;
      int edges[$];
      int last_edges[$];
      bit fixed[448];
      hpf_packet result;

      // a byte that an earlier step set is never changed by a later one
      for (int i = 0; i < 448; i++) begin
        text.push_back(8'(random.next()));
        fixed[i] = 1'b0;
      end
      state = 0;
      offset = 0;
      offsets = start_offsets;
      rule = start_rule;
      for (int step = 0; step < 8; step++) begin
        int entry;
        int length;
        int wanted;
        int key_at[4];
        logic [27:0] commands;

        // aim the length: a short hop, a longer one, or close to byte 256
        kind = random.range(0, 99);
        if (kind < 45) begin
          wanted = random.range(1, 24);
        end else if (kind < 85) begin
          wanted = random.range(20, 64);
        end else begin
          wanted = 256 - offset - random.range(1, 40);
        end

        // key bytes that select the entry
        entry = random.chance(3) ? -1 : pick_entry(state);
        key_at[0] = int'(offsets[4:0]);
        key_at[1] = int'(offsets[4:0]) + 1;
        key_at[2] = int'(offsets[12:8]);
        key_at[3] = int'(offsets[12:8]) + 1;
        if (entry >= 0) begin
          for (int k = 0; k < 4; k++) begin
            int at;
            at = offset + key_at[k];
            if (key_at[k] < 32 && !fixed[at] && entry_mask[entry][8 * (3 - k) +: 8] != 0) begin
              logic [7:0] value;
              logic [7:0] mask;
              value = entry_value[entry][8 * (3 - k) +: 8];
              mask = entry_mask[entry][8 * (3 - k) +: 8];
              text[at] = (value & mask) | (text[at] & ~mask);
              fixed[at] = 1'b1;
            end
          end
        end
        if (rule[31:24] != 0) begin
          logic [7:0] field;
          int at;
          field = length_byte(rule, wanted);
          at = offset + int'(rule[12:8]);
          if (!fixed[at]) begin
            text[at] = field;
            fixed[at] = 1'b1;
          end
        end

        // bytes at which a packet end or byte 256 changes the outcome
        last_edges.delete();
        for (int k = 0; k < 4; k++) begin
          if (key_at[k] < 32) begin
            last_edges.push_back(offset + key_at[k]);
          end
        end
        if (rule[31:24] != 0) begin
          last_edges.push_back(offset + int'(rule[12:8]));
        end
        commands = action[state];
        for (int c = 0; c < 2; c++) begin
          if (commands[14*c + 13]) begin
            int source;
            int target;
            int top;
            source = int'(commands[14*c + 8 +: 5]);
            target = int'(commands[14*c + 3 +: 5]);
            top = source + int'(commands[14*c +: 3]);
            if (source + 31 - target < top) begin
              top = source + 31 - target;
            end
            if (top > 31) begin
              top = 31;
            end
            last_edges.push_back(offset + top);
          end
        end
        foreach (last_edges[i]) begin
          edges.push_back(last_edges[i]);
        end

        // follow the plan
        length = int'(rule[7:0]);
        if (rule[31:24] != 0) begin
          logic [7:0] field;
          int at;
          at = offset + int'(rule[12:8]);
          field = text[at];
          length += int'((field >> rule[18:16]) & rule[31:24]) << rule[21:20];
        end
        if (entry < 0 || entry_next[entry] >= STATE_ACCEPT || offset + length >= 256) begin
          break;
        end
        offset += length;
        state = entry_next[entry];
        offsets = entry_offsets[entry];
        rule = entry_rule[entry];
      end

      // end the packet past byte 256, after the walk, just before or after a used byte, or anywhere
      kind = random.range(0, 99);
      if (kind < 25) begin
        total = random.range(257, 448);
      end else if (kind < 45 && edges.size() > 0) begin
        total = 0;
        foreach (edges[i]) begin
          if (edges[i] > total) begin
            total = edges[i];
          end
        end
        total += random.range(1, 64);
        if (total > 256) begin
          total = 256;
        end
      end else if (kind < 80 && last_edges.size() > 0) begin
        total = last_edges[random.range(0, last_edges.size() - 1)] + random.range(0, 1);
      end else if (kind < 90 && edges.size() > 0) begin
        total = edges[random.range(0, edges.size() - 1)] + random.range(0, 1);
      end else begin
        total = random.range(1, 256);
      end
      if (total < 1) begin
        total = 1;
      end
      if (total > 448) begin
        total = 448;
      end
      result = new();
      result.from_bytes(text, total, '0, 1'b0);
      result.label = "graph walk";
      result.serial = serial;
      return result;
    endfunction
  endclass

  // Boundary tables: sixteen dispatch entries in state 0 lead to sixteen
  // final states, and the final step of each walk probes one header byte
  // against byte 256 or the packet end. Dispatch and final entries swap
  // places with flip, so two runs together give every entry both roles.
  class hpf_edges;
    hpf_random random;
    bit flip;
    int dispatch_entry[16];
    int final_entry[16];
    int final_state[16];
    logic [7:0] code[16];
    logic [7:0] second_code[16];
    int kind[16];
    int top[16];
    logic [31:0] offsets[16];
    logic [31:0] rule[16];
    logic [27:0] action[16];
    logic [31:0] value[16];
    logic [31:0] mask[16];

    // final states with four or five bits set
    localparam int FINAL_STATES[16] = '{31, 47, 55, 59, 61, 15, 23, 27, 29, 30, 39, 43, 45, 46, 51, 53};

    function new(hpf_random generator, bit polarity);
      random = generator;
      flip = polarity;
      for (int j = 0; j < 16; j++) begin
        dispatch_entry[j] = 2 * j + int'(flip);
        final_entry[j] = 2 * j + 1 - int'(flip);
        final_state[j] = FINAL_STATES[flip ? 15 - j : j];
        code[j] = {4'(j), 4'(random.next())};
        second_code[j] = 8'(random.next());
      end
    endfunction

    // highest byte that two extract commands read, or -1
    function int extract_top(logic [27:0] commands);
      int result;
      result = -1;
      for (int c = 0; c < 2; c++) begin
        if (commands[14*c + 13]) begin
          int source;
          int target;
          int last;
          source = int'(commands[14*c + 8 +: 5]);
          target = int'(commands[14*c + 3 +: 5]);
          last = source + int'(commands[14*c +: 3]);
          if (source + 31 - target < last) begin
            last = source + 31 - target;
          end
          if (last > 31) begin
            last = 31;
          end
          if (last > result) begin
            result = last;
          end
        end
      end
      return result;
    endfunction

    // first set: the length byte is the highest byte of the final step
    function void length_probes();
      for (int j = 0; j < 16; j++) begin
        kind[j] = 0;
        top[j] = (j == 15) ? 31 - int'(flip) : 2 * j + 2 + int'(flip);
        offsets[j] = next_offsets(0, 0);
        rule[j] = length_rule(random.range(1, 40), top[j], random.range(0, 3), random.range(0, 2),
                              random.range(1, 255));
        action[j] = {extract_command(1, 8 + j, 1), 14'd0};
        value[j] = random.next();
        mask[j] = 32'h0;
      end
    endfunction

    // second set: a key byte on even slots, an extract byte on odd ones
    function void key_and_extract_probes();
      int extract_list[8][3];
      if (!flip) begin
        extract_list = '{'{4, 26, 8}, '{9, 0, 7}, '{28, 2, 8}, '{6, 28, 6}, '{15, 4, 5}, '{20, 25, 8}, '{1, 30, 3},
                         '{24, 8, 4}};
      end else begin
        extract_list = '{'{5, 27, 8}, '{10, 1, 8}, '{27, 0, 8}, '{3, 29, 5}, '{13, 6, 3}, '{18, 26, 7}, '{8, 27, 6},
                         '{22, 10, 6}};
      end
      for (int j = 0; j < 16; j++) begin
        int index;
        index = j / 2;
        rule[j] = length_rule(random.range(1, 40), 0, 0, 0, 0);
        value[j] = random.next();
        if (j % 2 == 0) begin
          kind[j] = 1;
          if (index == 7) begin
            top[j] = 31;
            offsets[j] = next_offsets(2 + int'(flip), 31);
          end else begin
            top[j] = 4 + 3 * index + int'(flip);
            offsets[j] = (index % 2 == 0) ? next_offsets(0, top[j] - 1) : next_offsets(top[j] - 1, 0);
          end
          for (int b = 0; b < 4; b++) begin
            if (value[j][8*b +: 8] == 8'h00) begin
              value[j][8*b +: 8] = 8'h5A;
            end
          end

          // the byte after H[31] reads as zero
          if (index == 7) begin
            value[j][7:0] = 8'h00;
          end
          mask[j] = 32'hFFFF_FFFF;
          action[j] = {14'd0, extract_command(0, 20, 2)};
        end else begin
          logic [13:0] probe;
          kind[j] = 2;
          offsets[j] = next_offsets(0, 0);
          probe = extract_command(extract_list[index][0], extract_list[index][1], extract_list[index][2]);
          action[j] = (index % 2 == 0) ? {extract_command(0, 12, 2), probe} : {probe, extract_command(0, 12, 2)};
          top[j] = extract_top(action[j]);
          mask[j] = 32'h0;
        end
      end
    endfunction

    // every table word of the set, each entry's valid word last
    function void table_writes(ref table_write_t writes[$]);
      for (int j = 0; j < 16; j++) begin
        int entry;
        entry = dispatch_entry[j];
        writes.push_back('{lane_address(8 * entry + 1), {code[j], 8'(random.next()), second_code[j], 8'(random.next())}});
        writes.push_back('{lane_address(8 * entry + 2), 32'hFF00_FF00});
        writes.push_back('{lane_address(8 * entry + 3), offsets[j]});
        writes.push_back('{lane_address(8 * entry + 4), rule[j]});
        writes.push_back('{lane_address(8 * entry), {1'b1, 17'd0, 6'(final_state[j]), 2'd0, 6'(0)}});
        entry = final_entry[j];
        writes.push_back('{lane_address(8 * entry + 1), value[j]});
        writes.push_back('{lane_address(8 * entry + 2), mask[j]});
        writes.push_back('{lane_address(8 * entry), {1'b1, 17'd0, 6'(STATE_ACCEPT), 2'd0, 6'(final_state[j])}});
        writes.push_back('{lane_address('h100 + final_state[j]), {4'd0, action[j]}});
      end
      writes.push_back('{lane_address('h100), {4'd0, 14'd0, extract_command(1, 0, 4)}});
      writes.push_back('{lane_address('h140), next_offsets(1, 3)});
      writes.push_back('{lane_address('h141), length_rule(0, 0, 0, 0, 8'hFF)});
    endfunction

    // words that change between the two probe sets
    function void probe_writes(ref table_write_t writes[$]);
      for (int j = 0; j < 16; j++) begin
        writes.push_back('{lane_address(8 * dispatch_entry[j] + 3), offsets[j]});
        writes.push_back('{lane_address(8 * dispatch_entry[j] + 4), rule[j]});
        writes.push_back('{lane_address(8 * final_entry[j] + 1), value[j]});
        writes.push_back('{lane_address(8 * final_entry[j] + 2), mask[j]});
        writes.push_back('{lane_address('h100 + final_state[j]), {4'd0, action[j]}});
      end
    endfunction

    // A walk through dispatch entry j whose final header starts at offset
    // second in a packet of total bytes.
    function hpf_packet packet(int j, int second, int total, string label);
      byte unsigned text[$];
      hpf_packet result;
      int key_at[4];
      for (int i = 0; i < 320; i++) begin
        text.push_back(8'(random.next()));
      end
      text[0] = 8'(second);
      text[1] = code[j];
      text[3] = second_code[j];
      key_at[0] = int'(offsets[j][4:0]);
      key_at[1] = key_at[0] + 1;
      key_at[2] = int'(offsets[j][12:8]);
      key_at[3] = key_at[2] + 1;
      if (kind[j] == 1) begin
        for (int k = 0; k < 4; k++) begin
          if (key_at[k] < 32) begin
            text[second + key_at[k]] = value[j][8 * (3 - k) +: 8];
          end
        end
      end
      result = new();
      result.from_bytes(text, total, '0, 1'b0);
      result.label = $sformatf("%s, slot %0d top %0d at %0d", label, j, top[j], second);
      return result;
    endfunction

    // cases around byte 256 (0 to 2) and around the packet end (3 to 5)
    function hpf_packet probe(int j, int edge_case);
      int second;
      case (edge_case)
        0: return packet(j, 255 - top[j], 300, "below byte 256");
        1: return packet(j, 256 - top[j], 300, "at byte 256");
        2: begin
          second = 256 - top[j] + random.range(1, (top[j] > 8) ? 8 : top[j]);
          return packet(j, (second > 255) ? 255 : second, 300, "past byte 256");
        end
        3: begin
          second = random.range(8, 150);
          return packet(j, second, second + top[j] + 1, "ends after the top byte");
        end
        4: begin
          second = random.range(8, 150);
          return packet(j, second, second + top[j], "ends at the top byte");
        end
        default: begin
          second = random.range(8, 150);
          return packet(j, second, second + random.range(1, (top[j] > 1) ? top[j] : 1), "ends inside the header");
        end
      endcase
    endfunction
  endclass

  // rule staging words in a random order
  function automatic void stage_rule(ref table_write_t writes[$], input hpf_random random, input logic [127:0] value,
                                     input logic [127:0] mask);
    int order[$];
    for (int i = 0; i < 8; i++) begin
      order.insert(random.range(0, order.size()), i);
    end
    foreach (order[i]) begin
      writes.push_back('{filter_address(order[i]),
                         (order[i] < 4) ? value[32*order[i] +: 32] : mask[32*(order[i]-4) +: 32]});
    end
  endfunction

  function automatic void key_select_writes(ref table_write_t writes[$], input int selects[16]);
    for (int i = 0; i < 4; i++) begin
      writes.push_back('{filter_address('h010 + i),
                         {3'd0, 5'(selects[4*i+3]), 3'd0, 5'(selects[4*i+2]), 3'd0, 5'(selects[4*i+1]),
                          3'd0, 5'(selects[4*i])}});
    end
  endfunction

  function automatic void hash_mask_writes(ref table_write_t writes[$], input logic [127:0] hash);
    for (int i = 0; i < 4; i++) begin
      writes.push_back('{filter_address('h014 + i), hash[32*i +: 32]});
    end
  endfunction

  // action of the catch-all rule in a bucket: its verdict and tag name the bucket
  function automatic logic [31:0] catch_all_action(int bucket);
    return {13'd0, 1'b1, 2'(bucket % 3), 8'hCA, 2'd0, 6'(bucket)};
  endfunction

  // A catch-all rule at the last way of every bucket, so that the tag of an
  // accepted packet shows the bucket that its key hashes to.
  function automatic void catch_all_rules(ref table_write_t writes[$], input hpf_random random);
    stage_rule(writes, random, '0, '0);
    for (int b = 0; b < BUCKETS; b++) begin
      writes.push_back('{filter_address('h008), {20'd0, 4'(RULE_WAYS - 1), 2'd0, 6'(b)}});
      writes.push_back('{filter_address('h400 + b * RULE_WAYS + RULE_WAYS - 1), catch_all_action(b)});
    end
  endfunction

endpackage
