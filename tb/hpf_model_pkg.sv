// Arauca-HPF reference model
package hpf_model_pkg;

  localparam int RULE_WAYS = 8;
  localparam int ENTRIES = 32;
  localparam int STATES = 64;
  localparam int BUCKETS = 64;
  localparam int ACTIONS = BUCKETS * RULE_WAYS;

  localparam int STATUS_ACCEPTED = 0;
  localparam int STATUS_REJECTED = 1;
  localparam int STATUS_TRUNCATED = 2;
  localparam int STATUS_TOO_DEEP = 3;
  localparam int STATUS_SHORT = 4;

  localparam int STATE_ACCEPT = 62;
  localparam int STATE_REJECT = 63;

  // APB address map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h000C;
  localparam logic [15:0] ADDR_BIST_CYCLES = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h4850_4631;

  function automatic logic [15:0] lane_address(int word);
    return 16'h4000 + 16'(4 * word);
  endfunction

  function automatic logic [15:0] filter_address(int word);
    return 16'h8000 + 16'(4 * word);
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_ACCEPTED: return "accepted";
      STATUS_REJECTED: return "rejected";
      STATUS_TRUNCATED: return "truncated";
      STATUS_TOO_DEEP: return "too deep";
      STATUS_SHORT: return "short";
      default: return "invalid";
    endcase
  endfunction

  // CRC-16/CCITT-FALSE over the 16 key bytes, byte 0 first
  function automatic logic [15:0] crc16_key(logic [127:0] key);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int j = 0; j < 16; j++) begin
      crc = crc ^ {key[8*j +: 8], 8'h00};
      for (int k = 0; k < 8; k++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return crc;
  endfunction

  // CRC-16/CCITT-FALSE over a byte string
  function automatic logic [15:0] crc16_bytes(byte unsigned text[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (text[i]) begin
      crc = crc ^ {text[i], 8'h00};
      for (int k = 0; k < 8; k++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return crc;
  endfunction

  // One packet as beats, with what the model expects at egress
  class hpf_packet;
    logic [511:0] data[$];
    logic [63:0] keep[$];
    string label;
    int serial;

    // expected outcomes, any of which is accepted at egress
    logic [1:0] allowed_verdict[$];
    logic [15:0] allowed_tag[$];
    int status;
    int steps;

    // bench bookkeeping
    longint accept_cycle;
    longint egress_cycle;
    logic [15:0] seen_tag;

    function int beats();
      return data.size();
    endfunction

    // byte count of the last beat: one more than its highest tkeep bit
    function int last_bytes();
      logic [63:0] last_keep;
      int count;
      last_keep = keep[keep.size() - 1];
      count = 0;
      for (int i = 0; i < 64; i++) begin
        if (last_keep[i]) begin
          count = i + 1;
        end
      end
      return count;
    endfunction

    function int length();
      return 64 * (data.size() - 1) + last_bytes();
    endfunction

    function logic [7:0] byte_at(int offset);
      return data[offset / 64][8 * (offset % 64) +: 8];
    endfunction

    function logic [63:0] egress_keep(int beat);
      int count;
      if (beat < data.size() - 1) begin
        return '1;
      end
      count = last_bytes();
      return (count == 64) ? '1 : ((64'd1 << count) - 64'd1);
    endfunction

    function void allow(logic [1:0] verdict, logic [15:0] tag);
      foreach (allowed_verdict[i]) begin
        if (allowed_verdict[i] == verdict && allowed_tag[i] == tag) begin
          return;
        end
      end
      allowed_verdict.push_back(verdict);
      allowed_tag.push_back(tag);
    endfunction

    function bit is_allowed(logic [1:0] verdict, logic [15:0] tag);
      foreach (allowed_verdict[i]) begin
        if (allowed_verdict[i] == verdict && allowed_tag[i] == tag) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string allowed_text();
      string text;
      text = "";
      foreach (allowed_verdict[i]) begin
        text = {text, $sformatf(" %0d/%04h", allowed_verdict[i], allowed_tag[i])};
      end
      return text;
    endfunction

    // build beats from a byte string, with the last beat's tkeep given
    function void from_bytes(byte unsigned text[$], int total, logic [63:0] last_keep_override, bit use_override);
      int beat_count;
      beat_count = (total + 63) / 64;
      if (beat_count == 0) begin
        beat_count = 1;
      end
      data.delete();
      keep.delete();
      for (int b = 0; b < beat_count; b++) begin
        logic [511:0] word;
        logic [63:0] mask;
        word = '0;
        for (int i = 0; i < 64; i++) begin
          int offset;
          offset = 64 * b + i;
          word[8*i +: 8] = (offset < text.size()) ? text[offset] : 8'h00;
        end
        if (b < beat_count - 1) begin
          mask = '1;
        end else begin
          int count;
          count = total - 64 * b;
          mask = (count >= 64) ? '1 : ((64'd1 << count) - 64'd1);
          if (use_override) begin
            mask = last_keep_override;
          end
        end
        data.push_back(word);
        keep.push_back(mask);
      end
    endfunction
  endclass

  // Table contents and the parse and filter rules
  class hpf_model;
    // lane tables
    logic [31:0] entry_word[ENTRIES][5];
    bit entry_known[ENTRIES][5];
    logic [27:0] extract_action[STATES];
    bit extract_known[STATES];
    logic [31:0] start_offsets;
    logic [31:0] start_length;
    bit start_known;

    // filter tables
    logic [31:0] staging[8];
    logic [4:0] key_select[16];
    logic [127:0] hash_mask;
    bit filter_known;
    logic [1:0] default_verdict;
    logic [15:0] default_tag;
    logic [RULE_WAYS-1:0] rule_valid[BUCKETS];
    logic [127:0] rule_value[RULE_WAYS][BUCKETS];
    logic [127:0] rule_mask[RULE_WAYS][BUCKETS];
    bit rule_known[RULE_WAYS][BUCKETS];
    logic [18:0] action[ACTIONS];
    bit action_known[ACTIONS];

    // set when a prediction read contents that the documents leave undefined
    bit unknown;

    // entries matched by the last walk, in step order
    int path[$];

    // lane tables that a walk uses after its first switch_step steps, if set
    hpf_model later;
    int switch_step;

    function new();
      power_up();
    endfunction

    function void power_up();
      foreach (entry_word[e, w]) begin
        entry_word[e][w] = '0;
        entry_known[e][w] = 1'b0;
      end
      foreach (extract_action[s]) begin
        extract_action[s] = '0;
        extract_known[s] = 1'b0;
      end
      start_offsets = '0;
      start_length = '0;
      start_known = 1'b0;
      foreach (staging[i]) begin
        staging[i] = '0;
      end
      foreach (key_select[j]) begin
        key_select[j] = '0;
      end
      hash_mask = '0;
      filter_known = 1'b0;
      foreach (rule_value[w, b]) begin
        rule_value[w][b] = '0;
        rule_mask[w][b] = '0;
        rule_known[w][b] = 1'b0;
      end
      foreach (action[a]) begin
        action[a] = '0;
        action_known[a] = 1'b0;
      end
      core_reset();
    endfunction

    // core reset: entries invalid, rule valid bits clear, default action 0, the rest undefined
    function void core_reset();
      foreach (entry_word[e, w]) begin
        entry_known[e][w] = 1'b0;
      end
      foreach (entry_word[e]) begin
        entry_word[e][0][31] = 1'b0;
      end
      foreach (extract_known[s]) begin
        extract_known[s] = 1'b0;
      end
      start_known = 1'b0;
      filter_known = 1'b0;
      foreach (rule_known[w, b]) begin
        rule_known[w][b] = 1'b0;
      end
      foreach (action_known[a]) begin
        action_known[a] = 1'b0;
      end
      foreach (rule_valid[b]) begin
        rule_valid[b] = '0;
      end
      default_verdict = '0;
      default_tag = '0;
      unknown = 1'b0;
    endfunction

    // BIST: entries and rules invalid, every macro's contents undefined
    function void bist_clear();
      foreach (entry_word[e]) begin
        entry_word[e][0][31] = 1'b0;
      end
      foreach (rule_valid[b]) begin
        rule_valid[b] = '0;
      end
      foreach (extract_known[s]) begin
        extract_known[s] = 1'b0;
      end
      foreach (rule_known[w, b]) begin
        rule_known[w][b] = 1'b0;
      end
      foreach (action_known[a]) begin
        action_known[a] = 1'b0;
      end
    endfunction

    function hpf_model copy();
      hpf_model other;
      other = new();
      other.entry_word = entry_word;
      other.entry_known = entry_known;
      other.extract_action = extract_action;
      other.extract_known = extract_known;
      other.start_offsets = start_offsets;
      other.start_length = start_length;
      other.start_known = start_known;
      other.staging = staging;
      other.key_select = key_select;
      other.hash_mask = hash_mask;
      other.filter_known = filter_known;
      other.default_verdict = default_verdict;
      other.default_tag = default_tag;
      other.rule_valid = rule_valid;
      other.rule_value = rule_value;
      other.rule_mask = rule_mask;
      other.rule_known = rule_known;
      other.action = action;
      other.action_known = action_known;
      return other;
    endfunction

    // apply one APB write as the slice would
    function void write(logic [15:0] address, logic [31:0] value);
      int word;
      if (address >= 16'h4000 && address < 16'h5000) begin
        word = int'(address[11:2]);
        if (word < 8 * ENTRIES && word % 8 < 5) begin
          entry_word[word / 8][word % 8] = value;
          entry_known[word / 8][word % 8] = 1'b1;
        end else if (word >= 'h100 && word < 'h140) begin
          extract_action[word - 'h100] = value[27:0];
          extract_known[word - 'h100] = 1'b1;
        end else if (word == 'h140) begin
          start_offsets = value;
        end else if (word == 'h141) begin
          start_length = value;
          start_known = 1'b1;
        end
      end else if (address >= 16'h8000) begin
        word = int'(address[14:2]);
        if (word < 8) begin
          staging[word] = value;
        end else if (word == 'h008) begin
          if (int'(value[11:8]) < RULE_WAYS) begin
            rule_value[value[11:8]][value[5:0]] = {staging[3], staging[2], staging[1], staging[0]};
            rule_mask[value[11:8]][value[5:0]] = {staging[7], staging[6], staging[5], staging[4]};
            rule_known[value[11:8]][value[5:0]] = 1'b1;
          end
        end else if (word >= 'h010 && word < 'h014) begin
          for (int k = 0; k < 4; k++) begin
            key_select[4 * (word - 'h010) + k] = value[8*k +: 5];
          end
        end else if (word >= 'h014 && word < 'h018) begin
          hash_mask[32 * (word - 'h014) +: 32] = value;
          filter_known = 1'b1;
        end else if (word == 'h018) begin
          default_verdict = value[17:16];
          default_tag = value[15:0];
        end else if (word >= 'h040 && word < 'h040 + BUCKETS) begin
          rule_valid[word - 'h040] = value[RULE_WAYS-1:0];
        end else if (word >= 'h400 && word < 'h400 + ACTIONS) begin
          action[word - 'h400] = value[18:0];
          action_known[word - 'h400] = 1'b1;
        end
      end
    endfunction

    function bit any_entry_valid();
      foreach (entry_word[e]) begin
        if (entry_word[e][0][31]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // walk the headers of one packet into a field vector and status
    function void parse(hpf_packet packet, output logic [7:0] field[32], output int status, output int steps);
      int state;
      int offset;
      int total;
      bit length_counts;
      logic [31:0] offsets;
      logic [31:0] rule;
      bit truncated;
      bit short_packet;
      hpf_model tables;

      foreach (field[i]) begin
        field[i] = 8'h00;
      end
      state = 0;
      offset = 0;
      steps = 0;
      status = STATUS_REJECTED;
      total = packet.length();
      length_counts = packet.beats() <= 4;
      tables = (later != null && switch_step == 0) ? later : this;
      offsets = tables.start_offsets;
      rule = tables.start_length;
      path.delete();
      truncated = 1'b0;
      short_packet = 1'b0;
      if (!tables.start_known) begin
        unknown = 1'b1;
      end

      forever begin
        logic [7:0] header[32];
        logic [31:0] key;
        int match;
        int key_index[4];
        int length;
        int used[$];
        logic [27:0] commands;

        steps++;
        tables = (later != null && steps > switch_step) ? later : this;

        // form the header window
        for (int i = 0; i < 32; i++) begin
          int position;
          position = offset + i;
          if (position >= 256 || (length_counts && position >= total)) begin
            header[i] = 8'h00;
          end else begin
            header[i] = packet.byte_at(position);
          end
        end

        // build the key
        key_index[0] = int'(offsets[4:0]);
        key_index[1] = int'(offsets[4:0]) + 1;
        key_index[2] = int'(offsets[12:8]);
        key_index[3] = int'(offsets[12:8]) + 1;
        key = '0;
        for (int k = 0; k < 4; k++) begin
          logic [7:0] value;
          value = 8'h00;
          if (key_index[k] < 32) begin
            value = header[key_index[k]];
            used.push_back(offset + key_index[k]);
          end
          key[8 * (3 - k) +: 8] = value;
        end

        // search the transition table
        match = -1;
        for (int e = 0; e < ENTRIES; e++) begin
          if (tables.entry_word[e][0][31] && int'(tables.entry_word[e][0][5:0]) == state
              && ((key ^ tables.entry_word[e][1]) & tables.entry_word[e][2]) == 0) begin
            match = e;
            break;
          end
        end
        if (match >= 0) begin
          path.push_back(match);
          if (!tables.entry_known[match][0] || !tables.entry_known[match][2]
              || (tables.entry_word[match][2] != 0 && !tables.entry_known[match][1])) begin
            unknown = 1'b1;
          end
          if (int'(tables.entry_word[match][0][13:8]) < STATE_ACCEPT
              && (!tables.entry_known[match][3] || !tables.entry_known[match][4])) begin
            unknown = 1'b1;
          end
        end

        // header length under the current rule
        length = int'(rule[7:0]);
        if (rule[31:24] != 0) begin
          logic [7:0] length_field;
          length_field = (header[rule[12:8]] >> rule[18:16]) & rule[31:24];
          length = length + (int'(length_field) << rule[21:20]);
          used.push_back(offset + int'(rule[12:8]));
        end

        // extract commands of the current state
        commands = tables.extract_action[state];
        for (int c = 0; c < 2; c++) begin
          logic [13:0] command;
          command = commands[14*c +: 14];
          if (command[13]) begin
            for (int i = 0; i <= int'(command[2:0]); i++) begin
              int source;
              int target;
              source = int'(command[12:8]) + i;
              target = int'(command[7:3]) + i;
              if (source <= 31 && target <= 31) begin
                field[target] = header[source];
                used.push_back(offset + source);
              end
            end
          end
        end
        if (!tables.extract_known[state]) begin
          unknown = 1'b1;
        end

        // flags from the bytes this step used
        foreach (used[u]) begin
          if (used[u] >= 256) begin
            truncated = 1'b1;
          end else if (length_counts && used[u] >= total) begin
            short_packet = 1'b1;
          end
        end

        // end of walk, first condition that applies
        if (truncated) begin
          status = STATUS_TRUNCATED;
          return;
        end
        if (short_packet) begin
          status = STATUS_SHORT;
          return;
        end
        if (match >= 0 && int'(tables.entry_word[match][0][13:8]) == STATE_ACCEPT) begin
          status = STATUS_ACCEPTED;
          return;
        end
        if (match < 0 || int'(tables.entry_word[match][0][13:8]) == STATE_REJECT) begin
          status = STATUS_REJECTED;
          return;
        end
        if (steps == 8) begin
          status = STATUS_TOO_DEEP;
          return;
        end
        if (offset + length >= 256) begin
          status = STATUS_TRUNCATED;
          return;
        end
        if (length_counts && offset + length >= total) begin
          status = STATUS_SHORT;
          return;
        end

        // move to the next header
        state = int'(tables.entry_word[match][0][13:8]);
        offset = offset + length;
        offsets = tables.entry_word[match][3];
        rule = tables.entry_word[match][4];
      end
    endfunction

    function logic [127:0] build_key(logic [7:0] field[32]);
      logic [127:0] key;
      for (int j = 0; j < 16; j++) begin
        key[8*j +: 8] = field[key_select[j]];
      end
      return key;
    endfunction

    function int bucket_of(logic [127:0] key);
      logic [15:0] crc;
      crc = crc16_key(key & hash_mask);
      return int'(crc[5:0]);
    endfunction

    // rule lookup for one field vector
    function void lookup(logic [7:0] field[32], int status, output logic [1:0] verdict, output logic [15:0] tag);
      logic [127:0] key;
      int bucket;
      verdict = default_verdict;
      tag = default_tag;
      if (status != STATUS_ACCEPTED) begin
        return;
      end
      if (!filter_known) begin
        unknown = 1'b1;
      end
      key = build_key(field);
      bucket = bucket_of(key);
      for (int w = 0; w < RULE_WAYS; w++) begin
        if (rule_valid[bucket][w]) begin
          if (!rule_known[w][bucket]) begin
            unknown = 1'b1;
          end
          if (((key ^ rule_value[w][bucket]) & rule_mask[w][bucket]) == 0) begin
            int index;
            index = bucket * RULE_WAYS + w;
            if (!action_known[index]) begin
              unknown = 1'b1;
            end
            if (action[index][18]) begin
              verdict = action[index][17:16];
              tag = action[index][15:0];
            end
            return;
          end
        end
      end
    endfunction

    // verdict and tag of one packet; unknown is set when undefined contents decide it
    function void predict(hpf_packet packet, output logic [1:0] verdict, output logic [15:0] tag,
                          output int status, output int steps, output bit undefined);
      logic [7:0] field[32];
      bit parse_unknown;

      // undefined walk contents matter only once some entry can match
      unknown = 1'b0;
      parse(packet, field, status, steps);
      parse_unknown = unknown && any_entry_valid();

      unknown = 1'b0;
      lookup(field, status, verdict, tag);
      undefined = parse_unknown || unknown;
    endfunction

    // field vector of one packet, for the self-check
    function void field_vector(hpf_packet packet, output logic [7:0] field[32], output int status, output int steps);
      parse(packet, field, status, steps);
    endfunction
  endclass

endpackage
