// Arauca-HPF top-level testbench
module hpf_tb;

  import hpf_model_pkg::*;
  import hpf_traffic_pkg::*;

  localparam int SCAN_CHAINS = 112;
  localparam real PCLK_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam real SAMPLE_LEAD = 0.02;
  localparam int MAX_ERRORS = 5;
  localparam int MBIST_CYCLES = 2567;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic pclk;
  logic presetn;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic ing_tvalid;
  logic ing_tready;
  logic [511:0] ing_tdata;
  logic [63:0] ing_tkeep;
  logic ing_tlast;
  logic egr_tvalid;
  logic egr_tready;
  logic [511:0] egr_tdata;
  logic [63:0] egr_tkeep;
  logic egr_tlast;
  logic [1:0] egr_verdict;
  logic [15:0] egr_tag;
  logic [263:0] stat_in;
  logic [263:0] stat_out;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  hpf_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .ing_tdata   (ing_tdata),
    .ing_tkeep   (ing_tkeep),
    .ing_tlast   (ing_tlast),
    .egr_tvalid  (egr_tvalid),
    .egr_tready  (egr_tready),
    .egr_tdata   (egr_tdata),
    .egr_tkeep   (egr_tkeep),
    .egr_tlast   (egr_tlast),
    .egr_verdict (egr_verdict),
    .egr_tag     (egr_tag),
    .stat_in     (stat_in),
    .stat_out    (stat_out),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  real low_ns;
  longint watchdog_cycles;
  string fault_list;
  logic [25:0] fault_mask;
  bit fault_unnamed;
  bit clock_running;

  // shared state
  hpf_random random;
  hpf_traffic traffic;
  hpf_model models[$];
  hpf_model pending_models[$];
  bit write_pending;
  logic [15:0] pending_address;
  logic [31:0] pending_value;
  int errors;
  longint cycle;

  // ingress driver
  hpf_packet send_queue[$];
  hpf_packet ingress_packet;
  int ingress_beat;
  bit ingress_offered;
  int ingress_gap_percent;
  int hold_beat;
  hpf_packet hold_packet;
  bit hold_active;
  bit holding;
  int auto_kind;
  int auto_left;
  bit ingress_fire;
  longint ingress_beats;
  longint first_beats;
  longint lost_beats;
  longint discarded_beats;
  bit discarding;

  // egress sink and scoreboard
  hpf_packet expected[$];
  int egress_beat;
  int egress_mode;
  int egress_ready_percent;
  bit egress_fire;
  logic [511:0] egress_data;
  logic [63:0] egress_keep;
  logic egress_last;
  logic [1:0] egress_verdict;
  logic [15:0] egress_tag;
  logic [1:0] packet_verdict;
  logic [15:0] packet_tag;
  bit egress_waiting;
  logic [511:0] waiting_data;
  logic [63:0] waiting_keep;
  logic waiting_last;
  logic [1:0] waiting_verdict;
  logic [15:0] waiting_tag;
  longint egress_packets;
  longint done_cycles[$];
  int worst_latency;
  logic [511:0] data_ignore;

  // resets
  bit core_reset_active;
  bit power_up_reset;
  longint fall_edge;
  longint rise_edge;
  bit rise_check_pending;
  realtime last_core_fall;
  realtime last_core_rise;
  realtime last_apb_rise;
  bit apb_reset_active;

  // statistics bus
  logic [263:0] stat_history[4];

  // APB master
  realtime apb_idle_since;
  realtime apb_start;
  realtime apb_end;

  // reporting

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", text, cycle, $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in test %s, stopping", errors, test_name);
      $finish;
    end
  endfunction

  function automatic string describe(hpf_packet packet);
    return $sformatf("packet %0d (%s, %0d bytes, %0d beats, %s after %0d steps)", packet.serial, packet.label,
                     packet.length(), packet.beats(), status_name(packet.status), packet.steps);
  endfunction

  // model bookkeeping

  function automatic void predict_with(hpf_packet packet, hpf_model candidates[$]);
    foreach (candidates[m]) begin
      logic [1:0] verdict;
      logic [15:0] tag;
      int status;
      int steps;
      bit undefined;
      candidates[m].predict(packet, verdict, tag, status, steps, undefined);
      if (undefined) begin
        fail($sformatf("the model cannot predict %s: undefined table contents", describe(packet)));
      end
      if (packet.allowed_verdict.size() == 0) begin
        packet.status = status;
        packet.steps = steps;
      end
      packet.allow(verdict, tag);
    end
  endfunction

  // A walk in flight while a lane word changes sees the old word in its
  // first steps and the new one in the rest.
  function automatic void predict_switched(hpf_packet packet);
    if (!write_pending || pending_address >= 16'h8000) begin
      return;
    end
    foreach (models[m]) begin
      hpf_model single[$];
      single.push_back(models[m]);
      models[m].later = pending_models[m];
      for (int k = 1; k < 8; k++) begin
        models[m].switch_step = k;
        predict_with(packet, single);
      end
      models[m].later = null;
    end
  endfunction

  function automatic void admit(hpf_packet packet);
    packet.allowed_verdict.delete();
    packet.allowed_tag.delete();
    predict_with(packet, models);
    if (write_pending) begin
      predict_with(packet, pending_models);
      predict_switched(packet);
    end
    packet.accept_cycle = cycle;
    expected.push_back(packet);
    first_beats++;
  endfunction

  // a table write in flight: packets in the slice may see the old or the new contents
  function automatic void table_write_begin(logic [15:0] address, logic [31:0] value);
    pending_models.delete();
    foreach (models[m]) begin
      hpf_model next;
      next = models[m].copy();
      next.write(address, value);
      pending_models.push_back(next);
    end
    pending_address = address;
    pending_value = value;
    write_pending = 1'b1;
    foreach (expected[i]) begin
      if (i > 0 || egress_beat == 0) begin
        predict_with(expected[i], pending_models);
        predict_switched(expected[i]);
      end
    end
  endfunction

  // outcome: 0 no effect, 1 applied, 2 either
  function automatic void table_write_end(int outcome);
    if (outcome == 1) begin
      models = pending_models;
    end else if (outcome == 2) begin
      foreach (pending_models[m]) begin
        models.push_back(pending_models[m]);
      end
      while (models.size() > 4) begin
        void'(models.pop_front());
      end
    end
    pending_models.delete();
    write_pending = 1'b0;
  endfunction

  function automatic void models_bist_clear();
    foreach (models[m]) begin
      models[m].bist_clear();
    end
  endfunction

  // resets

  function automatic void core_reset_fall();
    hpf_model cleared;
    core_reset_active = 1'b1;
    last_core_fall = $realtime;
    fall_edge = cycle + 1;
    cleared = models[0].copy();
    cleared.core_reset();
    models.delete();
    models.push_back(cleared);
    if (write_pending) begin
      hpf_model next;
      next = cleared.copy();
      next.write(pending_address, pending_value);
      pending_models.delete();
      pending_models.push_back(next);
    end
  endfunction

  function automatic void core_reset_rise();
    core_reset_active = 1'b0;
    last_core_rise = $realtime;
    rise_edge = cycle + 1;
    rise_check_pending = 1'b1;
    power_up_reset = 1'b0;
    expected.delete();
    egress_beat = 0;
    egress_waiting = 1'b0;
    discarding = 1'b1;
  endfunction

  // assert core_rst_n at a chosen point of a core cycle for a given time
  task automatic core_reset_pulse(real offset_ns, real length_ns);
    @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b0;
    core_reset_fall();
    #(length_ns);
    core_rst_n = 1'b1;
    core_reset_rise();
  endtask

  task automatic apb_reset_pulse(real offset_ns, real length_ns);
    @(posedge pclk);
    #(offset_ns);
    presetn = 1'b0;
    apb_reset_active = 1'b1;
    #(length_ns);
    presetn = 1'b1;
    apb_reset_active = 1'b0;
    last_apb_rise = $realtime;
  endtask

  // minimum lengths from the interface document, Resets
  function automatic real core_reset_minimum();
    real core_part;
    core_part = 48.0 * period_ns;
    return (core_part > 4.0 * PCLK_PERIOD) ? core_part : 4.0 * PCLK_PERIOD;
  endfunction

  function automatic real apb_reset_minimum();
    real core_part;
    core_part = 8.0 * period_ns;
    return (core_part > 4.0 * PCLK_PERIOD) ? core_part : 4.0 * PCLK_PERIOD;
  endfunction

  // core-cycle driver and checker

  function automatic hpf_packet generate_packet(int kind);
    case (kind)
      2: return traffic.five_step();
      3: return traffic.six_step();
      4: return traffic.eight_step(62);
      default: return traffic.mixed();
    endcase
  endfunction

  function automatic void ingress_accept();
    hpf_packet packet;
    bit last;
    packet = ingress_packet;
    last = (ingress_beat == packet.beats() - 1);
    ingress_beats++;
    ingress_offered = 1'b0;
    if (core_reset_active) begin
      lost_beats++;
    end else if (discarding) begin
      discarded_beats++;
      if (last) begin
        discarding = 1'b0;
      end
    end else if (ingress_beat == 0) begin
      admit(packet);
    end
    ingress_beat++;
    if (last) begin
      ingress_packet = null;
    end
  endfunction

  function automatic void egress_take();
    hpf_packet packet;
    int beat;
    if (expected.size() == 0) begin
      fail($sformatf("egress beat with no packet expected (tlast %0d, verdict %0d, tag %04h)", egress_last,
                     egress_verdict, egress_tag));
      return;
    end
    packet = expected[0];
    beat = egress_beat;
    if ((egress_data & ~data_ignore) !== (packet.data[beat] & ~data_ignore)) begin
      int first;
      first = -1;
      for (int i = 63; i >= 0; i--) begin
        if ((egress_data[8*i +: 8] & ~data_ignore[8*i +: 8]) !== (packet.data[beat][8*i +: 8] & ~data_ignore[8*i +: 8])) begin
          first = i;
        end
      end
      fail($sformatf("egress data of %s beat %0d differs from byte %0d (%02h, expected %02h)", describe(packet), beat,
                     first, egress_data[8*first +: 8], packet.data[beat][8*first +: 8]));
    end
    if (egress_keep !== packet.egress_keep(beat)) begin
      fail($sformatf("egress tkeep of %s beat %0d is %016h, expected %016h", describe(packet), beat, egress_keep,
                     packet.egress_keep(beat)));
    end
    if (egress_last !== (beat == packet.beats() - 1)) begin
      fail($sformatf("egress tlast of %s beat %0d is %0d", describe(packet), beat, egress_last));
    end
    if (beat == 0) begin
      packet.egress_cycle = cycle;
      packet.seen_tag = egress_tag;
      packet_verdict = egress_verdict;
      packet_tag = egress_tag;
      if (!packet.is_allowed(egress_verdict, egress_tag)) begin
        fail($sformatf("verdict %0d tag %04h for %s, expected%s", egress_verdict, egress_tag, describe(packet),
                       packet.allowed_text()));
      end
      if (int'(cycle - packet.accept_cycle) > worst_latency) begin
        worst_latency = int'(cycle - packet.accept_cycle);
      end
    end else if (egress_verdict !== packet_verdict || egress_tag !== packet_tag) begin
      fail($sformatf("verdict or tag of %s changed at beat %0d", describe(packet), beat));
    end
    egress_beat++;
    if (egress_beat == packet.beats() || egress_last) begin
      void'(expected.pop_front());
      egress_beat = 0;
      egress_packets++;
      done_cycles.push_back(cycle);
    end
  endfunction

  function automatic void drive_ingress();
    if (!ingress_offered) begin
      if (ingress_packet == null) begin
        if (send_queue.size() == 0 && auto_kind != 0 && auto_left != 0) begin
          send_queue.push_back(generate_packet(auto_kind));
          if (auto_left > 0) begin
            auto_left--;
          end
        end
        if (send_queue.size() > 0) begin
          ingress_packet = send_queue.pop_front();
          ingress_beat = 0;
        end
      end
      holding = ingress_packet != null && ingress_packet == hold_packet && hold_active && ingress_beat == hold_beat;
      if (ingress_packet != null && !holding && !(ingress_gap_percent > 0 && random.chance(ingress_gap_percent))) begin
        ingress_offered = 1'b1;
      end
    end
    ing_tvalid = ingress_offered;
    if (ingress_offered) begin
      ing_tdata = ingress_packet.data[ingress_beat];
      ing_tkeep = ingress_packet.keep[ingress_beat];
      ing_tlast = (ingress_beat == ingress_packet.beats() - 1);
    end else begin
      ing_tdata = random.wide();
      ing_tkeep = {random.next(), random.next()};
      ing_tlast = random.chance(50);
    end
  endfunction

  function automatic void drive_egress();
    case (egress_mode)
      0: egr_tready = 1'b1;
      1: egr_tready = 1'b0;
      default: egr_tready = random.chance(egress_ready_percent);
    endcase
  endfunction

  function automatic void drive_statistics();
    logic [263:0] value;
    value = 264'({random.next(), random.wide()});
    stat_in = value;
    stat_history[cycle % 4] = value;
  endfunction

  initial begin : core_side
    logic ready_early;
    logic valid_early;
    longint edge_index;

    wait (clock_running);
    forever begin
      @(posedge core_clk);
      cycle++;

      // transfers that happened at this edge
      if (ingress_fire) begin
        ingress_accept();
      end
      // Power-up values drive egress until the reset has acted, so those
      // beats are not judged.
      if (egress_fire && !(power_up_reset && cycle < fall_edge + 5)) begin
        egress_take();
      end
      if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        $display("BENCH FAIL watchdog");
        $finish;
      end

      // drive the next cycle
      #(DRIVE_DELAY);
      ready_early = ing_tready;
      valid_early = egr_tvalid;
      drive_ingress();
      drive_egress();
      drive_statistics();

      // sample just before the next edge
      @(negedge core_clk);
      #(low_ns - SAMPLE_LEAD);
      edge_index = cycle + 1;
      if (cycle > 8) begin
        if (ing_tready !== ready_early) begin
          fail("ing_tready changed between clock edges");
        end
        if (egr_tvalid !== valid_early) begin
          fail("egr_tvalid changed between clock edges");
        end
      end
      if (cycle >= 4 && stat_out !== stat_history[(cycle - 2) % 4]) begin
        fail("stat_out differs from stat_in two cycles earlier");
      end

      // reset windows of the interface document
      if (core_reset_active && edge_index >= fall_edge + 5) begin
        if (ing_tready !== 1'b0) begin
          fail("ing_tready still high more than 4 cycles into a core reset");
        end
        if (egr_tvalid !== 1'b0) begin
          fail("egr_tvalid still high more than 4 cycles into a core reset");
        end
      end
      if (!core_reset_active && rise_check_pending && edge_index == rise_edge + 9) begin
        rise_check_pending = 1'b0;
        if (ing_tready !== 1'b1) begin
          fail("ing_tready not high 8 cycles after core_rst_n rose");
        end
      end

      // egress beats must stay until taken
      if (egress_waiting && !core_reset_active) begin
        if (egr_tvalid !== 1'b1 || egr_tdata !== waiting_data || egr_tkeep !== waiting_keep
            || egr_tlast !== waiting_last || egr_verdict !== waiting_verdict || egr_tag !== waiting_tag) begin
          fail("egress beat withdrawn or changed before it was taken");
        end
      end
      egress_waiting = egr_tvalid === 1'b1 && egr_tready === 1'b0;
      waiting_data = egr_tdata;
      waiting_keep = egr_tkeep;
      waiting_last = egr_tlast;
      waiting_verdict = egr_verdict;
      waiting_tag = egr_tag;

      // transfers at the coming edge
      ingress_fire = ing_tvalid === 1'b1 && ing_tready === 1'b1;
      egress_fire = egr_tvalid === 1'b1 && egr_tready === 1'b1;
      if (egress_fire) begin
        egress_data = egr_tdata;
        egress_keep = egr_tkeep;
        egress_last = egr_tlast;
        egress_verdict = egr_verdict;
        egress_tag = egr_tag;
      end
    end
  end

  // clocks

  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    core_clk = 1'b0;
    clock_running = 1'b1;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    int phase;
    pclk = 1'b0;
    if (!$value$plusargs("seed=%d", phase)) begin
      phase = 1;
    end
    #(real'((phase * 1237) % 4000 + 500) / 1000.0);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // APB master

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output bit error, output int waited, output bit aborted);
    read_value = '0;
    error = 1'b0;
    waited = 0;
    aborted = 1'b0;

    // setup phase, straight after the previous access when possible
    if ($realtime != apb_idle_since) begin
      @(posedge pclk);
      #1;
    end
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;

    // access phase until pready
    @(posedge pclk);
    #1;
    apb_start = $realtime - 1.0;
    apb_penable = 1'b1;
    forever begin
      #(PCLK_PERIOD - 1.1);
      waited++;
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_end = $realtime;
        return;
      end
      if (apb_pready === 1'b1) begin
        read_value = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        #1;
        apb_end = $realtime - 1.0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_idle_since = $realtime;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("APB access to %04h never completed", address));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        aborted = 1'b1;
        return;
      end
      @(posedge pclk);
      #1;
    end
  endtask

  function automatic bit slice_idle();
    return expected.size() == 0 && ingress_packet == null && send_queue.size() == 0 && auto_kind == 0;
  endfunction

  function automatic bit reset_near(realtime start, realtime finish);
    if (core_reset_active) begin
      return 1'b1;
    end
    return last_core_fall <= finish && last_core_rise + 5.0 * PCLK_PERIOD >= start;
  endfunction

  // APB access with the checks of the interface document, APB
  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] value,
                     output logic [31:0] read_value, output bit error, output bit aborted);
    int waited;
    bit idle;
    bit near;
    bit table_word;
    int limit;
    int outcome;
    realtime fall_before;

    idle = slice_idle();
    table_word = write && address >= 16'h4000;
    fall_before = last_core_fall;
    if (table_word) begin
      table_write_begin(address, value);
    end
    apb_access(write, address, value, read_value, error, waited, aborted);
    near = reset_near(apb_start, apb_end) || apb_reset_active || last_apb_rise + 10.0 * PCLK_PERIOD >= apb_start;

    // pslverr only around a core reset, and certain well inside one
    if (!aborted) begin
      if (error && !reset_near(apb_start, apb_end)) begin
        fail($sformatf("APB access to %04h set pslverr outside a core reset", address));
      end
      if (error && read_value != 0) begin
        fail($sformatf("APB access to %04h with pslverr returned %08h", address, read_value));
      end
      if (!error && core_reset_active && apb_start >= last_core_fall + 3.0 * PCLK_PERIOD) begin
        fail($sformatf("APB access to %04h completed without pslverr during a core reset", address));
      end
      limit = idle ? 9 : 16;
      if (!near && waited > limit) begin
        fail($sformatf("APB access to %04h took %0d pclk cycles, limit %0d (%s)", address, waited, limit,
                       idle ? "idle slice" : "under traffic"));
      end
    end

    // decide what the slice holds after a table write
    if (table_word) begin
      if (aborted) begin
        outcome = 2;
      end else if (error) begin
        outcome = 0;
      end else if (last_core_fall != fall_before && (core_reset_active || last_core_rise < apb_end - 0.001)) begin
        outcome = core_reset_active ? 0 : 1;
      end else begin
        outcome = 1;
      end
      table_write_end(outcome);
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    apb(1'b1, address, value, ignored, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB write to %04h refused", address));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb(1'b0, address, 32'h0, value, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB read of %04h refused", address));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string name);
    logic [31:0] read_value;
    apb_read(address, read_value);
    if ((read_value & mask) !== (value & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, read_value, value, mask));
    end
  endtask

  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit, string what);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || ingress_packet != null) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ingress still holds %0d packets after %0d cycles", what,
                       send_queue.size() + (ingress_packet != null), limit));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || ingress_packet != null || expected.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d packets still expected on egress after %0d cycles", what, expected.size(), limit));
        expected.delete();
        egress_beat = 0;
        return;
      end
    end
  endtask

  task automatic load_tables();
    table_write_t writes[$];
    common_tables(writes);
    $display("loading tables: %0d APB writes", writes.size());
    foreach (writes[i]) begin
      apb_write(writes[i].address, writes[i].value);
    end
    $display("tables loaded at cycle %0d", cycle);
  endtask

  // Reload after a BIST: only the macros and the valid bits, because the
  // start words, other entry words, key selects, hash mask and default
  // action must have kept their values. Without rules every packet takes
  // the default action.
  task automatic reload_after_bist(bit rules);
    table_write_t writes[$];
    int count;
    common_tables(writes);
    count = 0;
    foreach (writes[i]) begin
      int word;
      bit keep;
      keep = 1'b1;
      if (writes[i].address >= 16'h4000 && writes[i].address < 16'h5000) begin
        word = int'(writes[i].address[11:2]);
        keep = (word < 'h100 && word % 8 == 0) || (word >= 'h100 && word < 'h140);
      end else if (writes[i].address >= 16'h8000) begin
        word = int'(writes[i].address[14:2]);
        keep = rules && (word < 'h010 || word >= 'h040);
      end
      if (keep) begin
        apb_write(writes[i].address, writes[i].value);
        count++;
      end
    end
    $display("tables reloaded after the BIST at cycle %0d: %0d APB writes", cycle, count);
  endtask

  // lane tables, key selects, hash mask and default action, with no rules
  task automatic load_parse_tables();
    table_write_t writes[$];
    int count;
    common_tables(writes);
    count = 0;
    foreach (writes[i]) begin
      if (writes[i].address < 16'h8000 || (writes[i].address >= filter_address('h010)
                                           && writes[i].address <= filter_address('h018))) begin
        apb_write(writes[i].address, writes[i].value);
        count++;
      end
    end
    $display("parse tables loaded at cycle %0d: %0d APB writes", cycle, count);
  endtask

  task automatic write_default(logic [1:0] verdict, logic [15:0] tag);
    apb_write(filter_address('h018), {14'd0, verdict, tag});
  endtask

  // one packet that the slice discards after a reset
  task automatic send_discarded();
    hpf_packet packet;
    packet = traffic.mixed();
    packet.label = "discarded after reset";
    send_queue.push_back(packet);
    wait_sent(400, "discarded packet");
  endtask

  task automatic send_packets(int count, int kind);
    for (int i = 0; i < count; i++) begin
      send_queue.push_back(generate_packet(kind));
    end
  endtask

  task automatic poll_bist_done(int limit, output longint done_cycle);
    logic [31:0] status;
    longint start;
    start = cycle;
    done_cycle = -1;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[2]) begin
        done_cycle = cycle;
        if (status[1]) begin
          fail("STATUS shows BIST_DONE and BIST_BUSY together");
        end
        return;
      end
      if (!status[1]) begin
        fail($sformatf("STATUS %08h: BIST neither busy nor done", status));
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("BIST not done after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic check_bist_result(logic [25:0] expected_fail);
    logic [31:0] value;
    apb_read(ADDR_BIST_FAIL, value);
    if (value !== {6'd0, expected_fail}) begin
      fail($sformatf("BIST_FAIL reads %08h, expected %08h", value, {6'd0, expected_fail}));

      // name each macro whose bit differs
      for (int macro = 0; macro < 26; macro++) begin
        if (value[macro] !== expected_fail[macro]) begin
          $display("  %s (bit %0d): %s, expected %s", macro_name(macro), macro, value[macro] ? "fail" : "pass",
                   expected_fail[macro] ? "fail" : "pass");
        end
      end
    end
    expect_register(ADDR_STATUS, 32'hE, {28'd0, expected_fail != 0, 1'b1, 1'b0, 1'b0}, "STATUS after BIST");

    // check the exact test length
    apb_read(ADDR_BIST_CYCLES, value);
    if (value != MBIST_CYCLES) begin
      fail($sformatf("BIST_CYCLES reads %0d, expected %0d", value, MBIST_CYCLES));
    end
  endtask

  // model self-check

  function automatic hpf_packet packet_of(byte unsigned text[$], int total, string label);
    hpf_packet packet;
    packet = new();
    packet.from_bytes(text, total, '0, 1'b0);
    packet.label = label;
    return packet;
  endfunction

  function automatic void frame_field(ref logic [7:0] field[32], input int start, input byte unsigned text[$]);
    foreach (text[i]) begin
      field[start + i] = text[i];
    end
  endfunction

  function automatic bit same_field(logic [7:0] left[32], logic [7:0] right[32]);
    foreach (left[i]) begin
      if (left[i] !== right[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic model_self_check();
    byte unsigned check_text[$];
    byte unsigned frame[$];
    hpf_model model;
    table_write_t writes[$];
    hpf_packet packet;
    logic [7:0] field[32];
    logic [7:0] expected_field[32];
    logic [1:0] verdict;
    logic [15:0] tag;
    int status;
    int steps;
    bit undefined;

    // CRC-16/CCITT-FALSE check value
    check_text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc16_bytes(check_text) !== 16'h29B1) begin
      fail($sformatf("model CRC of 123456789 is %04h, expected 29b1", crc16_bytes(check_text)));
    end

    model = new();
    common_tables(writes);
    foreach (writes[i]) begin
      model.write(writes[i].address, writes[i].value);
    end

    // Ethernet, IPv4, UDP to 10.0.0.1 port 53, worked by hand
    frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h08, 8'h00,
              8'h45, 8'h00, 8'h00, 8'h1C, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00,
              8'h0A, 8'h02, 8'h00, 8'h09, 8'h0A, 8'h00, 8'h00, 8'h01,
              8'h10, 8'h00, 8'h00, 8'h35, 8'h00, 8'h08, 8'h00, 8'h00};
    packet = packet_of(frame, 64, "hand-worked UDP");
    model.field_vector(packet, field, status, steps);
    foreach (expected_field[i]) begin
      expected_field[i] = 8'h00;
    end
    frame_field(expected_field, 0, '{8'h0A, 8'h02, 8'h00, 8'h09, 8'h0A, 8'h00, 8'h00, 8'h01, 8'h11, 8'h00, 8'h10,
                                     8'h00, 8'h00, 8'h35});
    frame_field(expected_field, 26, '{8'h02, 8'h00, 8'h00, 8'h00, 8'h08, 8'h00});
    if (status != STATUS_ACCEPTED || steps != 3 || !same_field(field, expected_field)) begin
      fail($sformatf("model: hand-worked UDP packet gives status %0d after %0d steps", status, steps));
    end
    model.predict(packet, verdict, tag, status, steps, undefined);
    if (verdict !== 2'd1 || tag !== 16'h0053 || undefined) begin
      fail($sformatf("model: hand-worked UDP packet gives verdict %0d tag %04h", verdict, tag));
    end

    // the same frame cut at 36 bytes: the UDP key reaches past the end
    packet = packet_of(frame, 36, "hand-worked short");
    model.predict(packet, verdict, tag, status, steps, undefined);
    if (status != STATUS_SHORT || steps != 3 || verdict !== DEFAULT_VERDICT || tag !== DEFAULT_TAG) begin
      fail($sformatf("model: 36-byte frame gives status %0d after %0d steps", status, steps));
    end

    // ARP is not in the table
    frame[12] = 8'h08;
    frame[13] = 8'h06;
    packet = packet_of(frame, 64, "hand-worked ARP");
    model.predict(packet, verdict, tag, status, steps, undefined);
    if (status != STATUS_REJECTED || steps != 1) begin
      fail($sformatf("model: ARP frame gives status %0d after %0d steps", status, steps));
    end

    // nine VLAN tags: the eighth step still points at a VLAN
    frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h81, 8'h00};
    for (int i = 0; i < 9; i++) begin
      frame.push_back(8'h00);
      frame.push_back(8'h05);
      frame.push_back(8'h81);
      frame.push_back(8'h00);
    end
    packet = packet_of(frame, 64, "hand-worked deep");
    model.predict(packet, verdict, tag, status, steps, undefined);
    if (status != STATUS_TOO_DEEP || steps != 8) begin
      fail($sformatf("model: nine VLAN tags give status %0d after %0d steps", status, steps));
    end

    // a padding header of 226 bytes puts IPv4 at 240, its destination at 256
    frame = '{8'h0A, 8'h00, 8'h00, 8'h01, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h88, 8'hB5,
              8'h08, 8'h00, 8'd226};
    while (frame.size() < 240) begin
      frame.push_back(8'h00);
    end
    check_text = '{8'h45, 8'h00, 8'h00, 8'h14, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h01, 8'h00, 8'h00,
                   8'h0A, 8'h02, 8'h00, 8'h09, 8'h0A, 8'h00, 8'h00, 8'h01};
    foreach (check_text[i]) begin
      frame.push_back(check_text[i]);
    end
    packet = packet_of(frame, 300, "hand-worked offset 240");
    model.predict(packet, verdict, tag, status, steps, undefined);
    if (status != STATUS_TRUNCATED || steps != 3 || verdict !== DEFAULT_VERDICT) begin
      fail($sformatf("model: IPv4 at offset 240 gives status %0d after %0d steps", status, steps));
    end
    $display("model self-check done");
  endtask

  // tests

  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // macro of a BIST_FAIL bit, as the register map lists it
  function automatic string macro_name(int index);
    string banks[3] = '{"even header bank", "odd header bank", "extract actions"};
    if (index < 4) begin
      return $sformatf("packet buffer macro %0d", index);
    end
    if (index < 16) begin
      return $sformatf("lane %0d %s", (index - 4) / 3, banks[(index - 4) % 3]);
    end
    if (index < 24) begin
      return $sformatf("filter rule way %0d", index - 16);
    end
    return $sformatf("filter action macro %0d", index - 24);
  endfunction

  // BIST_FAIL bit of a macro that +sram_fault names
  function automatic int fault_bit_of(string path);
    int at;
    int number;
    at = find_text(path, "u_ram");
    if (at >= 0) begin
      return path.getc(at + 5) - "0";
    end
    at = find_text(path, "u_lane");
    if (at >= 0) begin
      number = path.getc(at + 6) - "0";
      if (find_text(path, "stack_even") >= 0) begin
        return 4 + 3 * number;
      end
      if (find_text(path, "stack_odd") >= 0) begin
        return 5 + 3 * number;
      end
      if (find_text(path, "actions") >= 0) begin
        return 6 + 3 * number;
      end
    end
    at = find_text(path, "g_way[");
    if (at >= 0) begin
      return 16 + path.getc(at + 6) - "0";
    end
    at = find_text(path, "g_action[");
    if (at >= 0) begin
      return 24 + path.getc(at + 9) - "0";
    end
    return -1;
  endfunction

  // Split +sram_fault into its macros. An entry that ends in ":0" is a
  // stuck-at-0 and names its macro in the same way.
  function automatic void split_fault_list();
    string entry;
    int first;
    int index;
    first = 0;
    for (int last = 0; last <= fault_list.len(); last++) begin
      if (last == fault_list.len() || fault_list.getc(last) == ",") begin
        entry = fault_list.substr(first, last - 1);
        first = last + 1;
        if (entry.len() > 2 && entry.substr(entry.len() - 2, entry.len() - 1) == ":0") begin
          entry = entry.substr(0, entry.len() - 3);
        end
        index = fault_bit_of(entry);
        if (index < 0) begin
          $display("fault: %s names no macro", entry);
          fault_unnamed = 1'b1;
        end else begin
          fault_mask[index] = 1'b1;
        end
      end
    end
  endfunction

  // packets per 1,000 cycles between two egress completions
  function automatic longint egress_rate(longint first, longint count);
    longint span;
    span = done_cycles[first + count] - done_cycles[first];
    return (count * 1000) / span;
  endfunction

  task automatic wait_egress(longint target, int limit, string what);
    longint start;
    longint next_report;
    start = cycle;
    next_report = egress_packets + 1000;
    while (egress_packets < target) begin
      @(posedge core_clk);
      if (egress_packets >= next_report) begin
        $display("%s: %0d packets left egress at cycle %0d", what, egress_packets, cycle);
        next_report += 1000;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: only %0d of %0d packets left egress in %0d cycles", what, egress_packets, target, limit));
        return;
      end
    end
  endtask

  task automatic wait_sent_packet(hpf_packet packet, int limit);
    int waited;
    waited = 0;
    while (ingress_packet == packet || send_queue.size() > 0 && send_queue[0] == packet) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("the packet in progress at BIST_START stopped at beat %0d of %0d", ingress_beat,
                       packet.beats()));
        return;
      end
    end
  endtask

  task automatic wait_holding(hpf_packet packet, int limit, string what);
    int waited;
    waited = 0;
    while (!(ingress_packet == packet && holding)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ingress never reached the held beat", what));
        return;
      end
    end
  endtask

  // wait until ingress has taken nothing for a while
  task automatic wait_ingress_stall(int quiet, int limit);
    longint count;
    int still;
    int waited;
    count = ingress_beats;
    still = 0;
    waited = 0;
    while (still < quiet && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (ingress_beats != count) begin
        count = ingress_beats;
        still = 0;
      end else begin
        still++;
      end
    end
  endtask

  task automatic test_workload();
    longint base;
    longint rate;
    load_tables();
    send_discarded();
    $display("workload: 64-byte five-step packets offered on every cycle");
    ingress_gap_percent = 0;
    egress_mode = 0;
    base = egress_packets;
    auto_kind = 2;
    auto_left = 3450;
    wait_egress(base + 3400, 12000, "workload");
    rate = egress_rate(base + 300, 3000);
    $display("FIGURE packets_per_kcycle %0d", rate);
    if (rate < 666) begin
      fail($sformatf("five-step minimum-size packets: %0d per 1,000 cycles, below 666", rate));
    end
  endtask

  task automatic test_six_step();
    longint base;
    longint rate;
    load_tables();
    send_discarded();
    $display("six_step: 64-byte six-step packets offered on every cycle");
    base = egress_packets;
    auto_kind = 3;
    auto_left = 1800;
    wait_egress(base + 1750, 8000, "six_step");
    rate = egress_rate(base + 200, 1500);
    $display("six-step minimum-size packets: %0d per 1,000 cycles", rate);
    if (rate < 560) begin
      fail($sformatf("six-step minimum-size packets: %0d per 1,000 cycles, below 560", rate));
    end
  endtask

  task automatic test_latency();
    hpf_packet packet;
    int latency;
    int worst;
    load_tables();
    send_discarded();
    worst = 0;
    for (int round = 0; round < 3; round++) begin
      for (int kind = 0; kind < 6; kind++) begin
        case (kind)
          0: packet = traffic.eight_step(193);
          1: packet = traffic.eight_step(256);
          2: packet = traffic.eight_step(62);
          3: packet = traffic.five_step();
          4: packet = traffic.six_step();
          default: packet = traffic.mixed();
        endcase
        wait_drained(2000, "latency");
        wait_cycles(40);
        send_queue.push_back(packet);
        wait_drained(2000, "latency");
        latency = int'(packet.egress_cycle - packet.accept_cycle);
        $display("latency %0d cycles: %s", latency, describe(packet));
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    $display("FIGURE verdict_latency_cycles %0d", worst);
    if (worst > 40) begin
      fail($sformatf("verdict latency %0d cycles, above 40", worst));
    end

    test_write_beside_burst();
  endtask

  // A filter table write takes the slot at F0 only when no lookup waits
  // there, or after 16 cycles. A burst of eight packets keeps F0 busy for
  // fewer cycles than that, so a write at any offset must leave every
  // latency of the burst as it was without the write.
  task automatic test_write_beside_burst();
    hpf_packet burst[8];
    int alone[8];
    int slower;
    string text;
    logic [31:0] word;

    word = {14'd0, models[0].default_verdict, models[0].default_tag};
    $display("latency: bursts of eight five-step packets beside a default-action write");

    // time the burst alone
    wait_drained(2000, "burst alone");
    wait_cycles(40);
    foreach (burst[i]) begin
      burst[i] = traffic.five_step();
      send_queue.push_back(burst[i]);
    end
    wait_drained(2000, "burst alone");
    text = "";
    foreach (burst[i]) begin
      alone[i] = int'(burst[i].egress_cycle - burst[i].accept_cycle);
      text = {text, $sformatf(" %0d", alone[i])};
    end
    $display("latency: burst alone,%s cycles", text);

    // start the write at each offset from the burst
    slower = 0;
    for (int offset = 0; offset < 24; offset++) begin
      wait_drained(2000, "burst beside a write");
      wait_cycles(40);
      @(posedge pclk);
      fork
        apb_write(filter_address('h018), word);
        begin
          wait_cycles(offset);
          foreach (burst[i]) begin
            burst[i] = traffic.five_step();
            send_queue.push_back(burst[i]);
          end
        end
      join
      wait_drained(2000, "burst beside a write");
      foreach (burst[i]) begin
        int latency;
        latency = int'(burst[i].egress_cycle - burst[i].accept_cycle);
        if (latency != alone[i]) begin
          slower++;
          fail($sformatf("packet %0d of a burst sent %0d cycles into a filter write took %0d cycles, %0d alone",
                         i, offset, latency, alone[i]));
        end
      end
    end
    $display("latency: 24 bursts beside a filter write, %0d packets off their latency alone", slower);
  endtask

  task automatic test_mbist();
    longint start;
    longint released;
    longint done_cycle;
    logic [31:0] value;
    hpf_packet waiting;

    load_tables();
    send_discarded();
    send_packets(20, 1);
    wait_drained(4000, "before BIST");

    // BIST on an idle slice gives the figure
    $display("mbist: March C- on an idle slice");
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'hF, 32'h1, "STATUS before BIST");
    start = cycle;
    apb_write(ADDR_CONTROL, 32'h2);
    expect_register(ADDR_CONTROL, 32'h3, 32'h0, "CONTROL after BIST_START");
    poll_bist_done(30000, done_cycle);
    apb_read(ADDR_BIST_CYCLES, value);
    $display("FIGURE mbist_cycles %0d", value);
    if (longint'(value) > done_cycle - start) begin
      fail($sformatf("BIST_CYCLES %0d above the %0d cycles from BIST_START to BIST_DONE", value, done_cycle - start));
    end
    if (value > 20000) begin
      fail($sformatf("BIST took %0d cycles, above 20,000", value));
    end
    check_bist_result('0);
    models_bist_clear();

    // rules and entries are gone until the tables are reloaded
    $display("mbist: traffic on the cleared tables after ING_ENABLE");
    waiting = traffic.five_step();
    send_queue.push_back(waiting);
    wait_cycles(200);
    if (first_beats != 0 && ingress_packet == waiting && ingress_beat == 0) begin
      apb_write(ADDR_CONTROL, 32'h1);
    end else begin
      fail("ingress took a packet after the BIST before ING_ENABLE was set");
      apb_write(ADDR_CONTROL, 32'h1);
    end
    send_packets(10, 1);
    wait_drained(4000, "after BIST");

    // reload the lane macros and send straight away
    reload_after_bist(1'b0);
    send_packets(30, 1);
    wait_drained(4000, "after reload");

    // BIST started with packets held in the slice
    $display("mbist: BIST start with egress stalled and packets in the slice");
    egress_mode = 1;
    send_packets(20, 1);
    wait_sent(2000, "filling the slice");
    wait_cycles(50);
    expect_register(ADDR_STATUS, 32'h1, 32'h0, "STATUS with packets held");
    start = cycle;
    apb_write(ADDR_CONTROL, 32'h2);
    waiting = traffic.five_step();
    send_queue.push_back(waiting);
    apb_write(ADDR_CONTROL, 32'h1);
    for (int i = 0; i < 3; i++) begin
      expect_register(ADDR_STATUS, 32'h7, 32'h2, "STATUS while the BIST waits for the drain");
      wait_cycles(100);
    end
    $display("mbist: releasing egress at cycle %0d", cycle);
    egress_mode = 0;
    released = cycle;
    poll_bist_done(30000, done_cycle);
    apb_read(ADDR_BIST_CYCLES, value);
    $display("mbist: BIST with a drain took %0d cycles", value);
    if (longint'(value) > done_cycle - released) begin
      fail($sformatf("BIST_CYCLES %0d above the %0d cycles from the egress release to BIST_DONE", value,
                     done_cycle - released));
    end
    check_bist_result('0);
    expect_register(ADDR_CONTROL, 32'h3, 32'h0, "CONTROL after a refused ING_ENABLE");
    if (!(ingress_packet == waiting && ingress_beat == 0)) begin
      fail("ingress opened during the BIST");
    end
    models_bist_clear();

    // reload, enable and send right after
    reload_after_bist(1'b1);
    apb_write(ADDR_CONTROL, 32'h1);
    send_packets(40, 1);
    wait_drained(4000, "after the second BIST");
  endtask

  task automatic test_fault();
    hpf_packet packet;
    hpf_packet next;
    longint done_cycle;
    logic [25:0] expected_fail;

    if (fault_list.len() == 0 || fault_unnamed) begin
      fail("+sram_fault is missing or names no macro");
      return;
    end
    expected_fail = fault_mask;

    // list the macros that must fail
    for (int macro = 0; macro < 26; macro++) begin
      if (expected_fail[macro]) begin
        $display("fault: %s must fail", macro_name(macro));
      end
    end
    if (expected_fail[3:0] != '0) begin
      data_ignore[0] = 1'b1;
      data_ignore[256] = 1'b1;
      $display("fault: buffer fault, egress data bits 0 and 256 not compared");
    end
    write_default(2'd2, 16'hFA17);
    send_discarded();

    // start the BIST before each beat of a five-beat packet, and after it
    for (int beat = 0; beat <= 5; beat++) begin
      $display("fault: BIST start before beat %0d of a five-beat packet", beat);
      packet = traffic.plain(300);
      if (beat < 5) begin
        hold_beat = beat;
        hold_packet = packet;
        hold_active = 1'b1;
        send_queue.push_back(packet);
        wait_holding(packet, 400, "fault");
      end else begin
        send_queue.push_back(packet);
        wait_sent(400, "fault");
      end
      apb_write(ADDR_CONTROL, 32'h2);
      hold_active = 1'b0;
      if (beat > 0 && beat < 5) begin
        wait_sent(400, "rest of the packet after BIST_START");
      end
      if (beat == 0) begin
        wait_cycles(100);
        if (!(ingress_packet == packet && ingress_beat == 0)) begin
          fail("a packet was taken after BIST_START at a packet boundary");
        end
      end
      poll_bist_done(30000, done_cycle);
      check_bist_result(expected_fail);
      models_bist_clear();
      write_default(2'd2, 16'hFA17);
      apb_write(ADDR_CONTROL, 32'h1);
      wait_drained(4000, "after the BIST");
    end

    // BIST start while a long packet streams in
    $display("fault: BIST start during a 160-beat packet");
    packet = traffic.plain(10240);
    next = traffic.five_step();
    send_queue.push_back(packet);
    send_queue.push_back(next);
    while (!(ingress_packet == packet && ingress_beat >= 1)) begin
      @(posedge core_clk);
    end
    apb_write(ADDR_CONTROL, 32'h2);
    if (ingress_packet != packet) begin
      fail("test set-up: the long packet ended before BIST_START took effect");
    end
    wait_sent_packet(packet, 1000);
    if (!(ingress_packet == next && ingress_beat == 0)) begin
      fail("ingress took the next packet after BIST_START");
    end
    poll_bist_done(30000, done_cycle);
    check_bist_result(expected_fail);
    models_bist_clear();
    write_default(2'd2, 16'hFA17);
    apb_write(ADDR_CONTROL, 32'h1);
    wait_drained(4000, "after the last BIST");
  endtask

  // ID read at the first chance after a reset, retried while pslverr is allowed
  task automatic read_id_after_reset(string what);
    logic [31:0] value;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb(1'b0, ADDR_ID, 32'h0, value, error, aborted);
      if (!error && !aborted) begin
        if (value !== ID_VALUE) begin
          fail($sformatf("%s: ID reads %08h", what, value));
        end
        return;
      end
    end
    fail($sformatf("%s: ID still refused after 20 accesses", what));
  endtask

  task automatic core_reset_now(real length_ns);
    core_rst_n = 1'b0;
    core_reset_fall();
    #(length_ns);
    core_rst_n = 1'b1;
    core_reset_rise();
  endtask

  task automatic apb_reset_now(real length_ns);
    presetn = 1'b0;
    apb_reset_active = 1'b1;
    #(length_ns);
    presetn = 1'b1;
    apb_reset_active = 1'b0;
    last_apb_rise = $realtime;
  endtask

  function automatic real core_phase();
    return real'(random.range(150, int'(period_ns * 1000.0) - 150)) / 1000.0;
  endfunction

  // reset kinds: 1 core, 2 APB, 3 both
  task automatic reset_in_transfer(int kind, int index);
    logic [31:0] value;
    bit error;
    bit aborted;
    logic [15:0] tag;
    tag = 16'(16'h1000 * kind + index);
    wait_cycles(3);
    fork
      begin
        apb(1'b1, filter_address('h018), {14'd0, 2'd2, tag}, value, error, aborted);
      end
      begin
        @(posedge pclk);
        repeat (index) @(posedge pclk);
        #(real'(random.range(500, 9500)) / 1000.0);
        case (kind)
          1: core_reset_now(core_reset_minimum());
          2: apb_reset_now(apb_reset_minimum());
          default: begin
            fork
              core_reset_now(core_reset_minimum());
              begin
                #(real'(random.range(0, 3000)) / 1000.0);
                apb_reset_now(apb_reset_minimum());
              end
            join
          end
        endcase
      end
    join
    if (kind == 2) begin
      apb_read(ADDR_ID, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("first access after presetn: ID reads %08h", value));
      end
    end else begin
      read_id_after_reset($sformatf("reset kind %0d in pclk cycle %0d of a write", kind, index));
    end
    write_default(2'd2, tag);
    wait_cycles(random.range(20, 120));
  endtask

  // A read cut by a core reset ends either with the register or with
  // pslverr and zero data, whichever edge the reset meets.
  task automatic reads_across_core_reset();
    logic [15:0] addresses[2];
    logic [31:0] masks[2];
    logic [31:0] registers[2];
    string names[2];
    int answered;
    int refused;

    addresses = '{ADDR_ID, ADDR_CONTROL};
    masks = '{32'hFFFF_FFFF, 32'h3};
    registers = '{ID_VALUE, 32'h1};
    names = '{"ID", "CONTROL"};
    answered = 0;
    refused = 0;
    $display("resets: core reset swept across ID and CONTROL reads, from cycle %0d", cycle);
    for (int step = 0; step < 20; step++) begin
      logic [31:0] value;
      bit error;
      bit aborted;
      real delay;
      int r;
      r = step % 2;
      delay = 16.0 + 2.0 * real'(step);
      wait_cycles(3);
      fork
        apb(1'b0, addresses[r], 32'h0, value, error, aborted);
        begin
          // psel rises 1 ns after the setup edge
          wait (apb_psel === 1'b1);
          #(delay - 1.0);
          core_reset_now(core_reset_minimum());
        end
      join
      if (error) begin
        refused++;
      end else if ((value & masks[r]) !== (registers[r] & masks[r])) begin
        fail($sformatf("%s read with core_rst_n falling %0.0f ns after its setup edge: %08h without pslverr",
                       names[r], delay, value));
      end else begin
        answered++;
      end
      read_id_after_reset("core reset across a read");
      wait_cycles(20);
    end
    $display("resets: %0d cut reads returned their register, %0d ended with pslverr", answered, refused);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit error;
    bit aborted;

    load_parse_tables();
    send_discarded();
    auto_kind = 1;
    auto_left = -1;
    ingress_gap_percent = 10;
    egress_mode = 2;
    egress_ready_percent = 80;
    wait_cycles(300);

    // core reset alone, minimum length, at random points of the traffic
    for (int i = 0; i < 3; i++) begin
      wait_cycles(random.range(20, 200));
      $display("resets: core reset alone at cycle %0d", cycle);
      core_reset_pulse(core_phase(), core_reset_minimum());
      read_id_after_reset("core reset alone");
      write_default(2'(random.range(0, 2)), 16'(random.next()));
      wait_cycles(150);
    end

    // accesses inside a long core reset are refused and have no effect
    $display("resets: APB accesses inside a core reset at cycle %0d", cycle);
    fork
      core_reset_pulse(core_phase(), 40.0 * PCLK_PERIOD);
      begin
        #(4.0 * PCLK_PERIOD);
        apb(1'b0, ADDR_ID, 32'h0, value, error, aborted);
        if (!error || value != 0) begin
          fail($sformatf("ID read during a core reset: pslverr %0d, data %08h", error, value));
        end
        apb(1'b1, filter_address('h018), 32'h0002_BAD0, value, error, aborted);
        if (!error) begin
          fail("table write during a core reset completed without pslverr");
        end
      end
    join
    read_id_after_reset("long core reset");
    wait_cycles(300);

    // APB reset alone, then an access in the next pclk cycle
    for (int i = 0; i < 2; i++) begin
      wait_cycles(random.range(20, 200));
      $display("resets: APB reset alone at cycle %0d", cycle);
      apb_reset_pulse(real'(random.range(200, 9800)) / 1000.0, apb_reset_minimum());
      apb_read(ADDR_ID, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("first access after presetn: ID reads %08h", value));
      end
    end

    // both resets together
    $display("resets: both resets at cycle %0d", cycle);
    fork
      core_reset_pulse(core_phase(), core_reset_minimum());
      apb_reset_pulse(real'(random.range(200, 9800)) / 1000.0, apb_reset_minimum());
    join
    read_id_after_reset("both resets");
    write_default(2'd1, 16'h0B07);
    wait_cycles(200);

    // each reset in each pclk cycle of a write
    for (int kind = 1; kind <= 3; kind++) begin
      $display("resets: reset kind %0d in each pclk cycle of a table write, from cycle %0d", kind, cycle);
      for (int index = 0; index < 10; index++) begin
        reset_in_transfer(kind, index);
      end
    end

    reads_across_core_reset();

    // full tables again, traffic against the model
    $display("resets: reloading tables at cycle %0d", cycle);
    auto_kind = 0;
    wait_drained(8000, "before the reload");
    load_tables();
    send_packets(100, 1);
    wait_drained(8000, "after the reload");
  endtask

  task automatic test_review();
    hpf_packet deep;
    hpf_packet shallow;
    hpf_packet third;
    hpf_packet packet;
    table_write_t writes[$];
    rule_t rule;
    logic [127:0] key;
    logic [127:0] mask;
    int bucket;
    int way;
    longint count;
    int hits;
    longint earlier;

    load_tables();
    send_discarded();

    // R2: a deep packet ahead of shallow ones in other lanes
    $display("review R2: eight-step packet followed by one-step and five-step packets");
    for (int round = 0; round < 6; round++) begin
      wait_drained(2000, "R2");
      wait_cycles(40);
      deep = traffic.eight_step(62);
      shallow = traffic.unknown_type(64);
      third = traffic.five_step();
      send_queue.push_back(deep);
      send_queue.push_back(shallow);
      send_queue.push_back(third);
      wait_drained(2000, "R2");
      if (shallow.egress_cycle != deep.egress_cycle + 1 || third.egress_cycle != shallow.egress_cycle + 1) begin
        fail($sformatf("R2: packets behind a deep one left at cycles %0d, %0d, %0d, not back to back",
                       deep.egress_cycle, shallow.egress_cycle, third.egress_cycle));
      end
    end

    // R4: table writes under full traffic
    $display("review R4: table writes under full five-step traffic");
    auto_kind = 2;
    auto_left = -1;
    wait_cycles(300);
    lane_tables(writes);
    foreach (writes[i]) begin
      if (writes[i].address >= lane_address('h100) || writes[i].address < lane_address(8 * 12)) begin
        apb_write(writes[i].address, writes[i].value);
      end
    end
    rule = make_rule(32'h0A09_0909, 8'd17, 16'd7777, 2'd2, 16'h7777, 0);
    key = rule_key(rule, mask);
    bucket = models[0].bucket_of(key);
    way = 0;
    while (models[0].rule_valid[bucket][way]) begin
      way++;
    end
    for (int i = 0; i < 4; i++) begin
      apb_write(filter_address(i), key[32*i +: 32]);
      apb_write(filter_address(4 + i), mask[32*i +: 32]);
    end
    apb_write(filter_address('h008), {20'd0, 4'(way), 2'd0, 6'(bucket)});
    apb_write(filter_address('h400 + bucket * RULE_WAYS + way), {13'd0, 1'b1, 2'd2, 16'h7777});
    earlier = egress_packets;
    apb_write(filter_address('h040 + bucket), {24'd0, models[0].rule_valid[bucket] | (8'd1 << way)});
    $display("review R4: rule for 10.9.9.9 port 7777 added in bucket %0d way %0d", bucket, way);
    wait_cycles(600);
    auto_kind = 0;
    wait_drained(4000, "R4");

    // R5: IPv4 at offset 240 in every slot, neighbours varied
    $display("review R5: IPv4 at offset 240, every slot, neighbours varied");
    for (int i = 0; i < 72; i++) begin
      send_queue.push_back(traffic.offset_240({32'h0A00_0001, 16'(random.next())}));
    end
    wait_drained(4000, "R5 first round");
    for (int i = 0; i < 72; i++) begin
      send_queue.push_back(traffic.offset_240({16'h0200, random.next()}));
      packet = traffic.unknown_type(64);
      packet.data[0][31:0] = (i % 2 == 0) ? 32'h0100_000A : random.next();
      send_queue.push_back(packet);
    end
    wait_drained(4000, "R5 second round");

    // R6: tvalid gaps inside the header beats, slots prefilled with other flags
    $display("review R6: tvalid gaps in the first four beats");
    for (int i = 0; i < 64; i++) begin
      send_queue.push_back(traffic.tcp6(256, 8'h10));
    end
    wait_drained(4000, "R6 prefill");
    for (int i = 0; i < 16; i++) begin
      packet = traffic.tcp6(256, 8'h02);
      send_queue.push_back(traffic.tcp6(256, 8'h10));
      hold_beat = 1 + i % 3;
      hold_packet = packet;
      hold_active = 1'b1;
      send_queue.push_back(packet);
      wait_holding(packet, 400, "R6 gap");
      wait_cycles(40);
      hold_active = 1'b0;
      wait_sent(400, "R6 gap");
    end
    wait_drained(4000, "R6 gaps");

    // R6: buffer full right after a first beat, capacity found first
    $display("review R6: packet buffer full right after a first beat");
    egress_mode = 1;
    earlier = ingress_beats;
    for (int i = 0; i < 30; i++) begin
      send_queue.push_back(traffic.tcp6(1536, 8'h10));
    end
    wait_ingress_stall(150, 3000);
    count = ingress_beats - earlier;
    $display("review R6: %0d beats held with egress stalled", count);
    egress_mode = 0;
    wait_drained(8000, "R6 calibration");
    hits = 0;
    // The beat at which ingress stops moves with the fill and with the size
    // of the fill packets, because IDs and buffer rows run out together, so
    // both are swept.
    for (int attempt = 1; attempt <= 12 && hits == 0; attempt++) begin
      longint fill;
      int chunk;
      egress_mode = 1;
      fill = count + 1 - (attempt - 1) % 6;
      chunk = (attempt <= 6) ? 24 : 17;
      while (fill > 0) begin
        int size;
        size = (fill > chunk) ? chunk : int'(fill);
        if (size < 4) begin
          size = 4;
        end
        send_queue.push_back(traffic.tcp6(64 * size, 8'h10));
        fill -= size;
      end
      packet = traffic.tcp6(256, 8'h02);
      send_queue.push_back(packet);
      wait_ingress_stall(150, 3000);
      $display("review R6: attempt %0d stalled at beat %0d of %s", attempt, ingress_beat,
               ingress_packet == packet ? "the probe" : "a filler");
      if (ingress_packet == packet && ingress_beat == 1) begin
        hits++;
        $display("review R6: ingress stalled after the first beat of the probe (attempt %0d)", attempt);
        wait_cycles(200);
      end
      egress_mode = 0;
      wait_drained(8000, "R6 attempt");
    end
    if (hits == 0) begin
      fail("R6: could not stall ingress right after a first beat");
    end

    // R6: a packet whose last beat comes late ends before its next header,
    // while a deep packet ahead of it walks in the same lane. Five packets
    // a round move each lane's turn on by one, and the hold sweeps 0 to 15
    // cycles, so the end of the wait meets every step of the deep walk.
    $display("review R6: last beat held behind a deep packet in the same lane");
    for (int round = 0; round < 64; round++) begin
      hpf_frame frame;
      hpf_packet cut;
      wait_drained(2000, "R6 late last beat");
      send_queue.push_back(traffic.eight_step(256));
      for (int i = 0; i < 3; i++) begin
        send_queue.push_back(traffic.unknown_type(64));
      end
      frame = new();
      frame.eth(traffic.mac(), {16'h0200, random.next()}, TYPE_PAD);
      frame.pad(TYPE_IPV4, random.range(130, 220), random);
      cut = frame.packet(random.range(65, 128), random, "padding header past the packet end");
      hold_beat = 1;
      hold_packet = cut;
      hold_active = 1'b1;
      send_queue.push_back(cut);
      wait_holding(cut, 400, "R6 late last beat");
      wait_cycles(round / 4);
      hold_active = 1'b0;
    end
    wait_drained(2000, "R6 late last beat");

    // R5 extended: header boundaries, second polarity
    test_boundaries(1'b1);

    test_entry_rewrite();
  endtask

  // Word 0 of entry 5, the only way on from state 1, is rewritten between
  // valid with next state 2 and invalid with next state 62 while one-beat
  // packets walk. Each state's extract action fills a field-vector byte of
  // its own and the rules tell the walks apart: accepted after three steps
  // (old word), rejected after two (new word), or accepted after two, which
  // only a step that mixes both words can give.
  task automatic test_entry_rewrite();
    localparam logic [31:0] OPEN_WORD = 32'h8000_0201;
    localparam logic [31:0] CLOSED_WORD = 32'h0000_3E01;
    localparam logic [7:0] MARKER = 8'hA5;
    localparam logic [15:0] THREE_STEP_TAG = 16'h3003;
    localparam logic [15:0] TWO_STEP_TAG = 16'h2002;
    localparam logic [15:0] REJECT_TAG = 16'h1001;
    table_write_t writes[$];
    hpf_model scratch;
    hpf_packet batch[$];
    int walked[2] = '{0, 5};
    int bucket;
    int accepted;
    int rejected;

    wait_drained(4000, "before the entry rewrite");

    // other entries that could answer in states 1 and 2
    for (int e = 0; e < ENTRIES; e++) begin
      bit live;
      live = 1'b0;
      foreach (models[m]) begin
        live |= models[m].entry_word[e][0][31] && models[m].entry_word[e][0][5:0] inside {6'd1, 6'd2};
      end
      if (live && !(e inside {0, 5, 6})) begin
        writes.push_back('{lane_address(8 * e), 32'h0});
      end
    end

    // three steps of 8 bytes: entries 0, 5 and 6
    writes.push_back('{lane_address('h140), next_offsets(0, 0)});
    writes.push_back('{lane_address('h141), length_rule(8, 0, 0, 0, 0)});
    foreach (walked[i]) begin
      writes.push_back('{lane_address(8 * walked[i] + 2), 32'h0});
      writes.push_back('{lane_address(8 * walked[i] + 3), next_offsets(0, 0)});
      writes.push_back('{lane_address(8 * walked[i] + 4), length_rule(8, 0, 0, 0, 0)});
    end
    writes.push_back('{lane_address(8 * 6 + 2), 32'h0});
    writes.push_back('{lane_address(0), {1'b1, 17'd0, 6'd1, 2'd0, 6'd0}});
    writes.push_back('{lane_address(8 * 5), OPEN_WORD});
    writes.push_back('{lane_address(8 * 6), {1'b1, 17'd0, 6'(STATE_ACCEPT), 2'd0, 6'd2}});
    for (int state = 0; state < 3; state++) begin
      writes.push_back('{lane_address('h100 + state), {4'd0, 14'd0, extract_command(0, state, 1)}});
    end

    // one bucket: the marker in key byte 2 in way 0, a catch-all in way 7
    writes.push_back('{filter_address('h010), {3'd0, 5'd3, 3'd0, 5'd2, 3'd0, 5'd1, 3'd0, 5'd0}});
    hash_mask_writes(writes, '0);
    writes.push_back('{filter_address('h018), {14'd0, 2'd0, REJECT_TAG}});
    scratch = models[0].copy();
    foreach (writes[i]) begin
      scratch.write(writes[i].address, writes[i].value);
    end
    bucket = scratch.bucket_of('0);
    stage_rule(writes, random, '0, '0);
    writes.push_back('{filter_address('h008), {20'd0, 4'(RULE_WAYS - 1), 2'd0, 6'(bucket)}});
    writes.push_back('{filter_address('h400 + bucket * RULE_WAYS + RULE_WAYS - 1), {13'd0, 1'b1, 2'd1, TWO_STEP_TAG}});
    writes.push_back('{filter_address(0), {8'd0, MARKER, 16'd0}});
    writes.push_back('{filter_address(4), 32'h00FF_0000});
    writes.push_back('{filter_address('h008), {20'd0, 4'd0, 2'd0, 6'(bucket)}});
    writes.push_back('{filter_address('h400 + bucket * RULE_WAYS), {13'd0, 1'b1, 2'd2, THREE_STEP_TAG}});
    writes.push_back('{filter_address('h040 + bucket), 32'h81});
    $display("review: entry rewrite tables, %0d APB writes, bucket %0d", writes.size(), bucket);
    foreach (writes[i]) begin
      apb_write(writes[i].address, writes[i].value);
    end

    // rewrite word 0 of entry 5 with the lanes busy
    $display("review: word 0 of entry 5 rewritten 32 times under one-beat packets, from cycle %0d", cycle);
    for (int i = 0; i < 32; i++) begin
      while (send_queue.size() < 80) begin
        byte unsigned text[$];
        hpf_packet packet;
        int total;
        total = random.range(40, 64);
        for (int k = 0; k < total; k++) begin
          text.push_back(8'(random.next()));
        end
        text[16] = MARKER;
        packet = new();
        packet.from_bytes(text, total, '0, 1'b0);
        packet.label = "three-step probe";
        traffic.serial++;
        packet.serial = traffic.serial;
        batch.push_back(packet);
        send_queue.push_back(packet);
      end
      apb_write(lane_address(8 * 5), (i % 2 == 0) ? CLOSED_WORD : OPEN_WORD);
    end
    wait_drained(4000, "entry rewrite");

    // both words must have been seen
    accepted = 0;
    rejected = 0;
    foreach (batch[i]) begin
      accepted += (batch[i].seen_tag == THREE_STEP_TAG);
      rejected += (batch[i].seen_tag == REJECT_TAG);
    end
    $display("review: %0d probes accepted after three steps, %0d rejected after two, %0d others", accepted, rejected,
             batch.size() - accepted - rejected);
    if (accepted == 0 || rejected == 0) begin
      fail("test set-up: the probes did not see both words of entry 5");
    end
  endtask

  task automatic expect_status(hpf_packet packet, int status);
    logic [1:0] verdict;
    logic [15:0] tag;
    int found;
    int steps;
    bit undefined;
    models[0].predict(packet, verdict, tag, found, steps, undefined);
    if (found != status) begin
      fail($sformatf("test set-up: %s gives status %s, meant %s", packet.label, status_name(found),
                     status_name(status)));
    end
    send_queue.push_back(packet);
  endtask

  // CONTROL write retried while the core is fresh out of reset
  task automatic write_control_after_reset(logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb(1'b1, ADDR_CONTROL, value, ignored, error, aborted);
      if (!error && !aborted) begin
        return;
      end
    end
    fail("CONTROL write still refused after 20 accesses");
  endtask

  // ING_ENABLE cleared while ingress discards the rest of a packet cut by a
  // core reset: the port takes that packet up to its tlast and closes there.
  // With held set, the rest of the packet waits at beat 60 until the write.
  task automatic disable_during_discard(bit held);
    hpf_packet cut;
    hpf_packet next;
    int waited;
    string pause;

    wait_drained(4000, "before the discard");
    pause = held ? ", tvalid low at beat 60" : "";
    $display("errors: ING_ENABLE cleared during the discard after a core reset%s, cycle %0d", pause, cycle);
    cut = traffic.plain(12000);
    cut.label = "cut by a core reset";
    next = traffic.five_step();
    if (held) begin
      hold_beat = 60;
      hold_packet = cut;
      hold_active = 1'b1;
    end
    send_queue.push_back(cut);
    send_queue.push_back(next);

    // reset after the fifth beat
    while (!(ingress_packet == cut && ingress_beat >= 5)) begin
      @(posedge core_clk);
    end
    core_reset_pulse(core_phase(), core_reset_minimum());
    if (held) begin
      wait_holding(cut, 400, "discard");
    end else begin
      wait (ing_tready === 1'b1);
    end
    write_control_after_reset(32'h0);
    if (ingress_packet != cut) begin
      fail("test set-up: the cut packet ended before ING_ENABLE was cleared");
    end
    hold_active = 1'b0;

    // the rest of the cut packet, then nothing
    waited = 0;
    while (ingress_packet == cut && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (ingress_packet == cut) begin
      fail($sformatf("ingress closed at beat %0d of %0d of a packet discarded after a core reset", ingress_beat,
                     cut.beats()));
    end else begin
      wait_cycles(100);
      if (!(ingress_packet == next && ingress_beat == 0)) begin
        fail("ingress took a packet after the discard with ING_ENABLE clear");
      end
    end
    expect_register(ADDR_CONTROL, 32'h3, 32'h0, "CONTROL with ING_ENABLE clear");
    apb_write(ADDR_CONTROL, 32'h1);
    wait_drained(4000, "after the discard");
  endtask

  // ING_ENABLE cleared after a core reset that cut a packet while the MAC
  // paused inside it, before any beat of the rest has arrived: the previous
  // accepted beat had no tlast, so the port stays open at half rate for the
  // rest and closes after its tlast.
  task automatic disable_after_paused_reset(int pause_beat, int resume_cycles);
    hpf_packet cut;
    hpf_packet next;
    int waited;

    wait_drained(4000, "before the paused packet");
    $display("errors: ING_ENABLE cleared after a core reset in a pause at beat %0d, rest %0d cycles later, cycle %0d",
             pause_beat, resume_cycles, cycle);
    cut = traffic.plain(random.range(3000, 6000));
    cut.label = "paused and cut by a core reset";
    next = traffic.five_step();
    hold_beat = pause_beat;
    hold_packet = cut;
    hold_active = 1'b1;
    send_queue.push_back(cut);
    send_queue.push_back(next);
    wait_holding(cut, 400, "pause before the reset");
    wait_cycles(5);
    core_reset_pulse(core_phase(), core_reset_minimum());
    write_control_after_reset(32'h0);
    wait_cycles(resume_cycles);
    if (!(ingress_packet == cut && ingress_beat == pause_beat)) begin
      fail("test set-up: the paused packet moved before its rest was offered");
    end
    hold_active = 1'b0;

    // the rest of the cut packet, then nothing
    waited = 0;
    while (ingress_packet == cut && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (ingress_packet == cut) begin
      fail($sformatf("ingress closed at beat %0d of %0d of a packet paused and cut by a core reset", ingress_beat,
                     cut.beats()));
    end else begin
      wait_cycles(100);
      if (!(ingress_packet == next && ingress_beat == 0)) begin
        fail("ingress took a packet after the paused packet's rest with ING_ENABLE clear");
      end
    end
    expect_register(ADDR_CONTROL, 32'h3, 32'h0, "CONTROL with ING_ENABLE clear after the pause");
    apb_write(ADDR_CONTROL, 32'h1);
    wait_drained(4000, "after the paused packet");
  endtask

  task automatic test_errors();
    hpf_packet packet;
    hpf_packet later;
    longint earlier;
    logic [31:0] value;

    load_tables();
    send_discarded();

    // walk statuses and malformed tkeep
    $display("errors: truncated, too deep, short and malformed packets");
    expect_status(traffic.past_256(), STATUS_TRUNCATED);
    expect_status(traffic.offset_240({16'h0200, random.next()}), STATUS_TRUNCATED);
    expect_status(traffic.vlan_stack(8, 128), STATUS_TOO_DEEP);
    expect_status(traffic.vlan_stack(5, 128), STATUS_ACCEPTED);
    packet = traffic.plain(64);
    packet = traffic.plain(40);
    expect_status(packet, STATUS_SHORT);
    expect_status(traffic.vlan_stack(1, 20), STATUS_SHORT);
    expect_status(traffic.unknown_type(64), STATUS_REJECTED);
    packet = traffic.plain(64);
    packet.keep[0] = '0;
    packet.label = "zero tkeep";
    expect_status(packet, STATUS_SHORT);
    packet = traffic.plain(128);
    packet.keep[1] = '0;
    packet.label = "zero tkeep on the last beat";
    send_queue.push_back(packet);
    packet = traffic.plain(200);
    packet.keep[0] = 64'h0F0F_0000_FFFF_0001;
    packet.keep[1] = 64'h0;
    packet.keep[3] = 64'h0000_00A1;
    packet.label = "partial tkeep everywhere";
    send_queue.push_back(packet);
    for (int i = 0; i < 40; i++) begin
      send_queue.push_back(traffic.mixed());
    end
    wait_drained(4000, "status packets");

    // every packet ID in use
    $display("errors: egress stalled until every packet ID is in use");
    egress_mode = 1;
    earlier = first_beats;
    send_packets(70, 2);
    wait_ingress_stall(200, 3000);
    if (first_beats - earlier < 64 || first_beats - earlier > 66) begin
      fail($sformatf("%0d packets taken with egress stalled, expected 64 and at most two more", first_beats - earlier));
    end
    expect_register(ADDR_STATUS, 32'h1, 32'h0, "STATUS with every ID in use");
    egress_mode = 0;
    wait_drained(4000, "every ID in use");

    // every header-stack slot in use
    $display("errors: eight-step packets on every cycle fill the header stacks");
    send_packets(200, 4);
    wait_drained(4000, "every slot in use");

    // egress backpressure
    $display("errors: random egress backpressure");
    egress_mode = 2;
    egress_ready_percent = 30;
    ingress_gap_percent = 20;
    send_packets(150, 1);
    wait_drained(8000, "backpressure");
    egress_mode = 0;
    ingress_gap_percent = 0;

    // ING_ENABLE cleared inside a packet closes ingress at its end
    $display("errors: ING_ENABLE cleared in the middle of a packet");
    packet = traffic.plain(640);
    later = traffic.five_step();
    hold_beat = 3;
    hold_packet = packet;
    hold_active = 1'b1;
    send_queue.push_back(packet);
    send_queue.push_back(later);
    wait_holding(packet, 400, "ING_ENABLE");
    apb_write(ADDR_CONTROL, 32'h0);
    hold_active = 1'b0;
    wait_cycles(200);
    if (ingress_packet == packet) begin
      fail("ingress closed inside a packet");
    end
    if (!(ingress_packet == later && ingress_beat == 0)) begin
      fail("ingress took a packet with ING_ENABLE clear");
    end
    expect_register(ADDR_CONTROL, 32'h3, 32'h0, "CONTROL with ING_ENABLE clear");
    wait_cycles(100);
    expect_register(ADDR_STATUS, 32'hF, 32'h1, "STATUS with ingress closed");
    apb_write(ADDR_CONTROL, 32'h1);
    wait_drained(4000, "ING_ENABLE");

    // register map corners
    $display("errors: unmapped addresses and read-only registers");
    apb_write(16'h0014, 32'hFFFF_FFFF);
    expect_register(16'h0014, '1, 32'h0, "unmapped slice address");
    expect_register(16'h1000, '1, 32'h0, "unmapped address");
    expect_register(lane_address('h100 + S_IPV4), '1, 32'h0, "extract action word");
    expect_register(filter_address('h018), '1, 32'h0, "default action word");
    apb_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after a write");
    apb_write(ADDR_STATUS, 32'hF);
    expect_register(ADDR_STATUS, 32'hF, 32'h1, "STATUS after a write");
    expect_register(ADDR_BIST_FAIL, '1, 32'h0, "BIST_FAIL after reset");
    apb_write(lane_address(8 * 1 + 5), 32'hFFFF_FFFF);
    send_packets(20, 1);
    wait_drained(4000, "after register writes");

    // header boundaries, first polarity
    test_boundaries(1'b0);

    // enable cleared in the discard after a core reset, streaming and paused
    disable_during_discard(1'b0);
    disable_during_discard(1'b1);

    // enable cleared after a core reset in a pause inside a packet
    disable_after_paused_reset(3, 10);
    disable_after_paused_reset(21, 200);
  endtask

  // note the entries and status of a packet's walk
  function automatic void note_walk(hpf_graph graph, hpf_model model, hpf_packet packet, ref int statuses[5]);
    logic [7:0] field[32];
    int status;
    int steps;
    model.field_vector(packet, field, status, steps);
    foreach (model.path[i]) begin
      graph.hits[model.path[i]]++;
    end
    if (status >= 0 && status < 5) begin
      statuses[status]++;
    end
  endfunction

  function automatic logic [127:0] partial_mask();
    logic [127:0] mask;
    for (int b = 0; b < 16; b++) begin
      int kind;
      kind = random.range(0, 9);
      mask[8*b +: 8] = (kind < 4) ? 8'hFF : (kind < 7) ? 8'(random.next()) : 8'h00;
    end
    return mask;
  endfunction

  task automatic send_graph_packets(hpf_graph graph, int count, ref int statuses[5]);
    for (int i = 0; i < count; i++) begin
      hpf_packet packet;
      packet = graph.packet(i);
      note_walk(graph, models[0], packet, statuses);
      send_queue.push_back(packet);
    end
  endtask

  // Random parse graph over all 32 entries, a catch-all rule in every
  // bucket and exact rules for some packets, with table writes during traffic.
  task automatic test_random();
    hpf_random graph_random;
    hpf_graph graph;
    hpf_model scratch;
    table_write_t writes[$];
    hpf_packet batch[$];
    int selects[16];
    int others[16];
    int order[$];
    logic [127:0] hash;
    logic [RULE_WAYS-1:0] valid_ways[BUCKETS];
    int statuses[5];
    int exact;
    int least;
    int unused;
    int bucket;

    send_discarded();
    graph_random = new(seed);
    graph = new(graph_random, seed % 2 == 0);
    foreach (statuses[i]) begin
      statuses[i] = 0;
    end

    // key selects: a random half of the field vector now, the other half later
    for (int i = 0; i < 32; i++) begin
      order.insert(random.range(0, order.size()), i);
    end
    for (int j = 0; j < 16; j++) begin
      selects[j] = order[j];
      others[j] = order[16 + j];
    end

    // lane graph, full hash mask, catch-all rules
    graph.lane_writes(writes);
    key_select_writes(writes, selects);
    hash = '1;
    hash_mask_writes(writes, hash);
    writes.push_back('{filter_address('h018), {14'd0, 2'd0, 16'hD0D0}});
    catch_all_rules(writes, random);
    scratch = new();
    foreach (writes[i]) begin
      scratch.write(writes[i].address, writes[i].value);
    end
    foreach (valid_ways[b]) begin
      valid_ways[b] = 8'h80;
    end

    // first batch, and exact rules under partial masks for some accepted packets
    for (int i = 0; i < 500; i++) begin
      batch.push_back(graph.packet(i));
      note_walk(graph, scratch, batch[i], statuses);
    end
    exact = 0;
    foreach (batch[i]) begin
      logic [7:0] field[32];
      int status;
      int steps;
      logic [127:0] key;
      logic [127:0] mask;
      int way;
      scratch.field_vector(batch[i], field, status, steps);
      if (exact < 6 && status == STATUS_ACCEPTED) begin
        key = scratch.build_key(field);
        bucket = scratch.bucket_of(key);
        way = random.range(0, RULE_WAYS - 2);
        if (valid_ways[bucket][way] == 1'b0) begin
          mask = partial_mask();
          stage_rule(writes, random, key ^ ({random.next(), random.next(), random.next(), random.next()} & ~mask), mask);
          writes.push_back('{filter_address('h008), {20'd0, 4'(way), 2'd0, 6'(bucket)}});
          writes.push_back('{filter_address('h400 + bucket * RULE_WAYS + way),
                             {13'd0, exact != 3, 2'(random.range(0, 2)), 16'h5E00 + 16'(exact)}});
          valid_ways[bucket][way] = 1'b1;
          exact++;
        end
      end
    end

    // a few buckets without their catch-all fall back to the default
    for (int i = 0; i < 3; i++) begin
      valid_ways[random.range(0, BUCKETS - 1)][RULE_WAYS - 1] = 1'b0;
    end
    foreach (valid_ways[b]) begin
      writes.push_back('{filter_address('h040 + b), {24'd0, valid_ways[b]}});
    end

    $display("random: loading a graph of %0d states and %0d exact rules, %0d APB writes", graph.states.size(),
             exact, writes.size());
    foreach (graph.states[i]) begin
      string text;
      text = "";
      for (int e = 0; e < ENTRIES; e++) begin
        if (graph.entry_state[e] == graph.states[i]) begin
          text = {text, $sformatf(" %0d:%0d/%08h", e, graph.entry_next[e], graph.entry_mask[e])};
        end
      end
      $display("random: state %0d, entries%s", graph.states[i], text);
    end
    foreach (writes[i]) begin
      apb_write(writes[i].address, writes[i].value);
    end
    $display("random: tables loaded at cycle %0d", cycle);

    ingress_gap_percent = random.range(0, 30);
    egress_mode = 2;
    egress_ready_percent = random.range(50, 95);
    $display("random: gaps %0d%%, egress ready %0d%%", ingress_gap_percent, egress_ready_percent);

    // filter writes while the first batch flows
    foreach (batch[i]) begin
      send_queue.push_back(batch[i]);
    end
    wait_cycles(300);
    bucket = random.range(0, BUCKETS - 1);
    $display("random: default, action and valid bits of bucket %0d rewritten under traffic at cycle %0d", bucket,
             cycle);
    write_default(2'(random.range(1, 2)), 16'(random.next()));
    apb_write(filter_address('h400 + bucket * RULE_WAYS + RULE_WAYS - 1),
              {13'd0, 1'b1, 2'd2, 16'(random.next())});
    apb_write(filter_address('h040 + bucket), {24'd0, models[0].rule_valid[bucket] ^ 8'h80});
    wait_sent(20000, "random first batch");
    $display("random: sent %0d packets", first_beats);

    // other key bytes and a sparser hash mask, switched under traffic
    send_graph_packets(graph, 150, statuses);
    wait_cycles(200);
    $display("random: key selects and hash mask rewritten under traffic at cycle %0d", cycle);
    writes.delete();
    key_select_writes(writes, others);
    for (int i = 0; i < 4; i++) begin
      hash[32*i +: 32] = random.next() | random.next();
    end
    hash_mask_writes(writes, hash);
    foreach (writes[i]) begin
      apb_write(writes[i].address, writes[i].value);
    end
    send_graph_packets(graph, 300, statuses);
    wait_sent(20000, "random second batch");
    $display("random: sent %0d packets", first_beats);

    // Lane words rewritten under traffic, one at a time: a walk can mix the
    // old and new word of one write, so the packets that were in the slice
    // during a write leave before the next write starts.
    send_graph_packets(graph, 100, statuses);
    wait_cycles(150);
    $display("random: extract actions, start offsets and a length rule rewritten under traffic at cycle %0d", cycle);
    writes.delete();
    for (int i = 0; i < 2; i++) begin
      int state;
      logic [27:0] commands;
      state = graph.states[random.range(0, graph.states.size() - 1)];
      commands = {extract_command(random.range(0, 31), random.range(0, 31), random.range(1, 8)),
                  extract_command(random.range(0, 31), random.range(0, 31), random.range(1, 8))};
      graph.action[state] = commands;
      writes.push_back('{lane_address('h100 + state), {4'd0, commands}});
    end
    graph.start_offsets = next_offsets(random.range(0, 30), random.range(0, 30));
    writes.push_back('{lane_address('h140), graph.start_offsets});
    for (int e = 0; e < ENTRIES; e++) begin
      if (graph.entry_next[e] < STATE_ACCEPT) begin
        graph.entry_rule[e] = graph.random_rule();
        writes.push_back('{lane_address(8 * e + 4), graph.entry_rule[e]});
        break;
      end
    end
    foreach (writes[i]) begin
      longint started;
      started = cycle;
      if (send_queue.size() < 20) begin
        send_graph_packets(graph, 20, statuses);
      end
      apb_write(writes[i].address, writes[i].value);
      while (expected.size() > 0 && expected[0].accept_cycle <= started) begin
        @(posedge core_clk);
      end
    end
    wait_sent(20000, "random lane writes");

    // key offsets of the other polarity, written with the slice idle
    wait_drained(20000, "random before the offsets");
    $display("random: key offsets inverted at cycle %0d", cycle);
    for (int e = 0; e < ENTRIES; e++) begin
      if (graph.entry_next[e] < STATE_ACCEPT) begin
        graph.entry_offsets[e] = graph.pattern_offsets(e, seed % 2 != 0);
        apb_write(lane_address(8 * e + 3), graph.entry_offsets[e]);
      end
    end
    send_graph_packets(graph, 250, statuses);
    wait_sent(20000, "random third batch");
    $display("random: sent %0d packets", first_beats);
    wait_drained(20000, "random");

    // walk coverage
    least = 1 << 30;
    unused = 0;
    foreach (graph.hits[e]) begin
      if (graph.hits[e] < least) begin
        least = graph.hits[e];
      end
      if (graph.hits[e] == 0) begin
        unused++;
      end
    end
    $display("random: walks %0d accepted, %0d rejected, %0d truncated, %0d too deep, %0d short", statuses[0],
             statuses[1], statuses[2], statuses[3], statuses[4]);
    $display("random: every entry matched at least %0d times, %0d entries never", least, unused);
    foreach (graph.hits[e]) begin
      if (graph.hits[e] == 0) begin
        $display("random: entry %0d (state %0d to %0d, mask %08h) never matched", e, graph.entry_state[e],
                 graph.entry_next[e], graph.entry_mask[e]);
      end
    end

    // rule valid bits of every bucket
    test_valid_bits();
  endtask

  // count the walk outcomes of queued packets
  function automatic void note_statuses(hpf_packet packets[$], ref int statuses[5]);
    foreach (packets[i]) begin
      logic [7:0] field[32];
      int status;
      int steps;
      models[0].field_vector(packets[i], field, status, steps);
      if (status >= 0 && status < 5) begin
        statuses[status]++;
      end
    end
  endfunction

  task automatic send_boundary_batch(hpf_packet batch[$], string what);
    int statuses[5];
    foreach (statuses[i]) begin
      statuses[i] = 0;
    end
    note_statuses(batch, statuses);
    $display("boundaries: %s, %0d packets: %0d accepted, %0d rejected, %0d truncated, %0d too deep, %0d short", what,
             batch.size(), statuses[0], statuses[1], statuses[2], statuses[3], statuses[4]);
    foreach (batch[i]) begin
      send_queue.push_back(batch[i]);
    end
    wait_drained(20000, what);
  endtask

  // Walks whose last header sits at byte 256 or at the packet end, so that
  // each key, length and extract byte position decides between accepted
  // and truncated or short. Every probe packet goes out four times in a
  // row, so that each lane walks it.
  task automatic test_boundaries(bit flip);
    hpf_edges edges;
    hpf_model scratch;
    table_write_t writes[$];
    hpf_packet batch[$];
    int bucket;

    wait_drained(4000, "before the boundary tables");
    edges = new(random, flip);
    edges.length_probes();
    edges.table_writes(writes);

    // every key hashes to one bucket, whose last way accepts it
    hash_mask_writes(writes, '0);
    writes.push_back('{filter_address('h018), {14'd0, 2'd1, 16'h0BED}});
    scratch = models[0].copy();
    foreach (writes[i]) begin
      scratch.write(writes[i].address, writes[i].value);
    end
    bucket = scratch.bucket_of('0);
    stage_rule(writes, random, '0, '0);
    writes.push_back('{filter_address('h008), {20'd0, 4'(RULE_WAYS - 1), 2'd0, 6'(bucket)}});
    writes.push_back('{filter_address('h400 + bucket * RULE_WAYS + RULE_WAYS - 1), {13'd0, 1'b1, 2'd2, 16'hED00 + 16'(flip)}});
    writes.push_back('{filter_address('h040 + bucket), 32'h80});
    $display("boundaries: loading %0d APB writes, polarity %0d, every key in bucket %0d", writes.size(), flip, bucket);
    foreach (writes[i]) begin
      apb_write(writes[i].address, writes[i].value);
    end

    // length byte at each position
    for (int j = 0; j < 16; j++) begin
      for (int edge_case = 0; edge_case < 6; edge_case++) begin
        for (int copy = 0; copy < 4; copy++) begin
          batch.push_back(edges.probe(j, edge_case));
        end
      end
    end
    send_boundary_batch(batch, "length byte probes");

    // key and extract bytes
    writes.delete();
    edges.key_and_extract_probes();
    edges.probe_writes(writes);
    foreach (writes[i]) begin
      apb_write(writes[i].address, writes[i].value);
    end
    batch.delete();
    for (int j = 0; j < 16; j++) begin
      for (int edge_case = 0; edge_case < 6; edge_case++) begin
        for (int copy = 0; copy < 4; copy++) begin
          batch.push_back(edges.probe(j, edge_case));
        end
      end
    end
    send_boundary_batch(batch, "key and extract byte probes");

    // The final header lies beyond the first beat and the last beat comes
    // late, so the walk waits for a row and then either goes on or finds
    // that the packet ended before the header.
    $display("boundaries: last beat held back for 0 to 15 cycles at cycle %0d", cycle);
    for (int i = 0; i < 16; i++) begin
      hpf_packet packet;
      int second;
      int total;
      for (int filler = 0; filler < (i * 3) % 5; filler++) begin
        send_queue.push_back(edges.probe(random.range(0, 15), 3));
      end
      if (i % 2 == 0) begin
        second = random.range(100, 220);
        total = random.range(65, second);
        packet = edges.packet(i, second, total, "packet ends before the header");
      end else begin
        second = random.range(40, 200);
        total = second + edges.top[i] + 1;
        packet = edges.packet(i, second, (total > 256) ? 256 : total, "header in the last beat");
      end
      hold_beat = packet.beats() - 1;
      hold_packet = packet;
      hold_active = 1'b1;
      send_queue.push_back(packet);
      wait_holding(packet, 400, "held last beat");
      wait_cycles(i);
      hold_active = 1'b0;
      wait_sent(400, "held last beat");
    end
    wait_drained(4000, "held last beats");

    // an entry cleared after the others must stay cleared alone
    $display("boundaries: dispatch entry %0d cleared at cycle %0d", edges.dispatch_entry[0], cycle);
    apb_write(lane_address(8 * edges.dispatch_entry[0]), {1'b0, 17'd0, 6'(edges.final_state[0]), 2'd0, 6'(0)});
    batch.delete();
    for (int j = 0; j < 16; j++) begin
      for (int copy = 0; copy < 4; copy++) begin
        batch.push_back(edges.probe(j, 0));
        batch.push_back(edges.probe(j, 3));
      end
    end
    send_boundary_batch(batch, "one dispatch entry cleared");
  endtask

  // Rules in every bucket of a set of ways, with valid words that split
  // the buckets by parity: a bucket of one parity holds all ways of the
  // set, the other only the last way or nothing. A valid bit written for
  // one bucket and landing in another then changes the verdict of keys
  // that the wrong way matches.
  task automatic test_valid_bits();
    table_write_t writes[$];
    int ways[$];
    logic [RULE_WAYS-1:0] set_mask;
    logic [31:0] keys[BUCKETS];
    bit found[BUCKETS];
    int missing;
    logic [31:0] probe;

    wait_drained(20000, "before the valid-bit test");
    if (seed % 2 != 0) begin
      ways = '{0, 1, 2, 3};
    end else begin
      ways = '{4, 5, 6};
    end
    set_mask = '0;
    foreach (ways[i]) begin
      set_mask[ways[i]] = 1'b1;
    end

    // accept every packet at the first step with its first 16 bytes as the field vector
    writes.push_back('{lane_address(2), 32'h0});
    writes.push_back('{lane_address(0), {1'b1, 17'd0, 6'(STATE_ACCEPT), 2'd0, 6'(0)}});
    writes.push_back('{lane_address('h100), {4'd0, extract_command(8, 8, 8), extract_command(0, 0, 8)}});
    writes.push_back('{lane_address('h140), next_offsets(0, 2)});
    writes.push_back('{lane_address('h141), length_rule(64, 0, 0, 0, 0)});

    // key bytes 0 to 3 pick the bucket, key byte 4 the way
    begin
      int selects[16];
      logic [127:0] hash;
      for (int j = 0; j < 16; j++) begin
        selects[j] = j;
      end
      key_select_writes(writes, selects);
      hash = '0;
      hash[31:0] = '1;
      hash_mask_writes(writes, hash);
    end
    stage_rule(writes, random, {88'd0, 8'h30 + 8'(ways[0]), 32'd0}, {88'd0, 8'hFF, 32'd0});

    // unmapped words next to the staging words must leave them alone
    writes.push_back('{filter_address('h00D), random.next()});
    writes.push_back('{filter_address('h019), random.next()});
    writes.push_back('{filter_address('h3F9), random.next()});
    foreach (ways[i]) begin
      if (i > 0) begin
        writes.push_back('{filter_address(1), {24'd0, 8'h30 + 8'(ways[i])}});
      end
      for (int b = 0; b < BUCKETS; b++) begin
        writes.push_back('{filter_address('h008), {20'd0, 4'(ways[i]), 2'd0, 6'(b)}});
        writes.push_back('{filter_address('h400 + b * RULE_WAYS + ways[i]),
                           {13'd0, 1'b1, 2'((b + ways[i]) % 3), 8'hA0 + 8'(ways[i]), 2'd0, 6'(b)}});
      end
    end
    $display("valid bits: rules in ways %p of every bucket, %0d APB writes", ways, writes.size());
    foreach (writes[i]) begin
      apb_write(writes[i].address, writes[i].value);
    end

    // one key for each bucket
    foreach (found[b]) begin
      found[b] = 1'b0;
    end
    missing = BUCKETS;
    probe = random.next();
    while (missing > 0) begin
      int bucket;
      bucket = models[0].bucket_of({96'd0, probe});
      if (!found[bucket]) begin
        keys[bucket] = probe;
        found[bucket] = 1'b1;
        missing--;
      end
      probe = probe + 32'h0001_0101;
    end

    for (int pattern = 0; pattern < 2; pattern++) begin
      int order[$];
      int last;
      $display("valid bits: pattern %0d at cycle %0d", pattern, cycle);

      // write the donors last, ending with one that holds every way of the set
      for (int b = 0; b < BUCKETS; b++) begin
        order.insert(random.range(0, order.size()), b);
      end
      last = -1;
      foreach (order[i]) begin
        if ($countones(6'(order[i])) % 2 == pattern) begin
          last = i;
        end
      end
      order.push_back(order[last]);
      order.delete(last);
      foreach (order[i]) begin
        int b;
        logic [RULE_WAYS-1:0] bits;
        b = order[i];
        if ($countones(6'(b)) % 2 == pattern) begin
          bits = set_mask | 8'h80;
        end else begin
          bits = (b % 4 < 2) ? 8'h80 : 8'h00;
        end
        apb_write(filter_address('h040 + b), {24'd0, bits});
      end

      // every way of the set and one other key in every bucket
      for (int b = 0; b < BUCKETS; b++) begin
        for (int i = 0; i <= ways.size(); i++) begin
          byte unsigned text[$];
          hpf_packet packet;
          for (int k = 0; k < 64; k++) begin
            text.push_back(8'(random.next()));
          end
          for (int k = 0; k < 4; k++) begin
            text[k] = keys[b][8*k +: 8];
          end
          text[4] = (i < ways.size()) ? 8'h30 + 8'(ways[i]) : 8'h20;
          packet = new();
          packet.from_bytes(text, 64, '0, 1'b0);
          packet.label = $sformatf("bucket %0d, way code %02h", b, text[4]);
          send_queue.push_back(packet);
        end
      end
      wait_drained(20000, "valid bits");
    end
  endtask

  // main sequence

  initial begin : main
    hpf_model first_model;

    // quiet inputs and both resets from power-up
    core_rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ing_tvalid = 1'b0;
    ing_tdata = '0;
    ing_tkeep = '0;
    ing_tlast = 1'b0;
    egr_tready = 1'b0;
    stat_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    errors = 0;
    cycle = 0;
    ingress_packet = null;
    ingress_beat = 0;
    ingress_offered = 1'b0;
    ingress_gap_percent = 0;
    hold_beat = -1;
    hold_packet = null;
    hold_active = 1'b0;
    holding = 1'b0;
    auto_kind = 0;
    auto_left = 0;
    ingress_fire = 1'b0;
    ingress_beats = 0;
    first_beats = 0;
    lost_beats = 0;
    discarded_beats = 0;
    discarding = 1'b0;
    egress_beat = 0;
    egress_mode = 0;
    egress_ready_percent = 100;
    egress_fire = 1'b0;
    egress_waiting = 1'b0;
    egress_packets = 0;
    worst_latency = 0;
    data_ignore = '0;
    core_reset_active = 1'b1;
    power_up_reset = 1'b1;
    // The first edge samples core_rst_n low, as core_reset_fall() counts for
    // a reset in mid-run: the closing window starts at the same edge for the
    // power-up reset.
    fall_edge = 1;
    rise_edge = 0;
    rise_check_pending = 1'b0;
    last_core_fall = 0;
    last_core_rise = 0;
    last_apb_rise = 0;
    apb_reset_active = 1'b1;
    apb_idle_since = -1.0;
    write_pending = 1'b0;
    foreach (stat_history[i]) begin
      stat_history[i] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(seed);
    traffic = new(random);
    first_model = new();
    models.push_back(first_model);
    fault_mask = '0;
    fault_unnamed = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      split_fault_list();
    end
    watchdog_cycles = 400000;
    $display("test %s, seed %0d", test_name, seed);

    model_self_check();

    // power-up reset, longer than both minimum lengths
    #(core_reset_minimum() + 20.0);
    presetn = 1'b1;
    apb_reset_active = 1'b0;
    last_apb_rise = $realtime;
    #(3.3);
    core_rst_n = 1'b1;
    core_reset_rise();
    $display("reset released at cycle %0d", cycle);

    // registers after reset
    wait_cycles(30);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 32'hF, 32'h1, "STATUS after reset");
    expect_register(ADDR_CONTROL, 32'h3, 32'h1, "CONTROL after reset");

    case (test_name)
      "workload": test_workload();
      "six_step": test_six_step();
      "latency": test_latency();
      "mbist": test_mbist();
      "fault": test_fault();
      "resets": test_resets();
      "review": test_review();
      "errors": test_errors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // everything sent must have left
    auto_kind = 0;
    wait_drained(20000, "end of test");
    wait_cycles(40);
    expect_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS after the last packet left");
    if (write_pending) begin
      fail("a table write is still pending");
    end
    $display("test %s: %0d packets admitted, %0d left egress, %0d beats discarded after reset, %0d lost in reset, %0d cycles",
             test_name, first_beats, egress_packets, discarded_beats, lost_beats, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
