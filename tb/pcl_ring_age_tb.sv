`timescale 1ns/1ps

module pcl_ring_age_tb;

  localparam logic [7:0] NODE_ADDRESS = 8'h96;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_LOOKUPS_LO = 6'h04;
  localparam logic [5:0] REG_LOOKUPS_HI = 6'h05;
  localparam logic [7:0] ANSWERED = 8'h01;
  localparam logic [2:0] STATUS_COPIES = 3'b100;
  localparam longint RING_HALF_PS = 5000;
  localparam longint AGE_LIMIT_PS = 100000;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int RING_RESETS = 40;
  localparam int CORE_RESETS = 30;
  localparam int MIN_ROUND_READS = 6;
  localparam int FAILURES_PRINTED = 20;

  // A refresh that crosses at the limit can only reach ring_out_data at the next ring edge, so
  // the first refresh is judged on reads that leave one ring cycle after the limit.
  localparam longint REFRESH_LIMIT_PS = AGE_LIMIT_PS + 2 * RING_HALF_PS;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic key_valid = 1'b0;
  logic key_ready;
  logic [103:0] key_tuple = '0;
  logic [15:0] key_tag = '0;
  logic upd_ready;
  logic res_valid;
  logic res_hit;
  logic [11:0] res_priority;
  logic [15:0] res_action;
  logic [15:0] res_tag;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [17:0] scan_out;

  pcl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_tuple(key_tuple),
    .key_tag(key_tag),
    .upd_valid(1'b0),
    .upd_ready(upd_ready),
    .upd_ctrl(4'b0),
    .upd_addr(16'b0),
    .upd_data(64'b0),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_priority(res_priority),
    .res_action(res_action),
    .res_tag(res_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_address(NODE_ADDRESS),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(18'b0),
    .scan_out(scan_out)
  );

  string test_name = "ring_reset";
  int seed = 1;
  real period = 1.0;
  bit trace = 1'b0;
  longint clk_half_ps = 500;
  longint ring_phase_ps = 3000;
  longint core_seen_ps = 44000;
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;
  int failures = 0;

  // random stream

  function automatic longint unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic longint random_below(longint limit);
    return longint'(random_next() % longint'(limit));
  endfunction

  // time in ps

  // The simulator rounds $realtime to whole ns inside a product, so it goes through a variable.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic string ns(longint ps);
    return $sformatf("%0.3f ns", ps / 1000.0);
  endfunction

  function automatic string age_text(longint ps);
    return ps >= NEVER ? "never" : $sformatf("%0.3f ns", ps / 1000.0);
  endfunction

  function automatic longint edge_distance(longint at, longint first, longint spacing);
    longint offset;
    offset = (at - first) % spacing;
    if (offset < 0)
      offset = offset + spacing;
    return offset < spacing - offset ? offset : spacing - offset;
  endfunction

  // Reset edges stay 20 ps clear of both clocks' edges, so that no edge sees a tie.
  function automatic longint clear_of_edges(longint at);
    while (edge_distance(at, clk_half_ps, clk_half_ps) < 20
           || edge_distance(at, ring_phase_ps, RING_HALF_PS) < 20)
      at = at + 37;
    return at;
  endfunction

  task automatic wait_until(longint at);
    if (at > now_ps())
      #((at - now_ps()) / 1000.0);
  endtask

  int round_failures = 0;

  function automatic void fail(string message);
    failures++;
    round_failures++;
    if (failures <= FAILURES_PRINTED)
      $display("BENCH FAIL %s", message);
    else if (failures == FAILURES_PRINTED + 1)
      $display("BENCH FAIL more failures follow, not printed");
  endfunction

  // keys and the count history

  bit offer_keys = 1'b0;
  bit ready_seen = 1'b0;
  int unsigned accepted = 0;
  longint count_time[$];
  int unsigned count_value[$];

  always @(negedge clk) begin
    ready_seen = key_ready;
    key_valid = offer_keys;
    key_tag = key_tag + 16'd1;
    key_tuple = {key_tag, ~key_tag, key_tag ^ 16'h5a5a, key_tag, ~key_tag, key_tag, key_tag[7:0]};
  end

  // key_ready is sampled at the falling edge before, and a core reset in between clears it
  always @(posedge clk) begin
    if (key_valid && ready_seen && rst_n) begin
      accepted = accepted + 1;
      count_time.push_back(now_ps());
      count_value.push_back(accepted);
    end
  end

  function automatic logic [7:0] count_byte(int unsigned count, int index);
    return 8'(count >> (8 * index));
  endfunction

  // How long before `at` byte `index` of the count last held `value`: 0 if it still does, NEVER
  // if it never did. The count holds each value up to the edge that changes it.
  function automatic longint byte_age(longint at, int index, logic [7:0] value);
    int i;
    i = count_time.size() - 1;
    while (i > 0 && count_time[i] > at)
      i--;
    if (count_byte(count_value[i], index) == value)
      return 0;
    for (int j = i - 1; j >= 0; j--)
      if (count_byte(count_value[j], index) == value)
        return at - count_time[j + 1];
    return NEVER;
  endfunction

  // ring master

  longint ring_edge_ps = 0;
  int ring_edges = 0;
  bit reading = 1'b0;
  logic [7:0] frame_bytes[4];
  int frame_next = 4;
  int idle_left = 0;
  bit first_frame = 1'b1;
  logic [5:0] sent_register[$];

  always @(posedge ring_clk) begin
    ring_edge_ps = now_ps();
    ring_edges = ring_rst_n ? ring_edges + 1 : 0;
  end

  // The first frame after a ring reset reads a count byte, because the first refresh may be
  // gone by the second.
  function automatic logic [5:0] pick_register(bit first);
    longint draw;
    draw = random_below(first ? 8 : 10);
    return draw < 4 ? REG_LOOKUPS_LO : draw < 8 ? REG_LOOKUPS_HI : REG_STATUS;
  endfunction

  // Frames follow one another with one to three idle cycles. After a ring reset the first byte
  // goes in for the third ring edge after release.
  always @(negedge ring_clk) begin
    logic [5:0] register;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    if (!ring_rst_n) begin
      frame_next = 4;
      idle_left = 0;
      first_frame = 1'b1;
    end else if (frame_next < 4) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame_bytes[frame_next];
      frame_next++;
      if (frame_next == 4)
        idle_left = 1 + int'(random_below(3));
    end else if (idle_left > 0) begin
      idle_left--;
    end else if (reading && ring_edges >= 2) begin
      register = pick_register(first_frame);
      first_frame = 1'b0;
      frame_bytes = '{NODE_ADDRESS, {2'b00, register}, 8'(random_below(256)), 8'h00};
      sent_register.push_back(register);
      ring_in_valid = 1'b1;
      ring_in_data = frame_bytes[0];
      frame_next = 1;
    end
  end

  // ring receiver

  logic [7:0] returned[4];
  int returned_count = 0;
  longint read_ps = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      if (returned_count < 4)
        returned[returned_count] = ring_out_data;
      if (returned_count == 2)
        read_ps = ring_edge_ps;
      returned_count++;
      if (returned_count == 4)
        frame_returned();
    end else begin
      if (returned_count != 0 && returned_count != 4)
        fail($sformatf("a frame of %0d bytes left the node at %s", returned_count, ns(now_ps())));
      returned_count = 0;
    end
  end

  function automatic void frame_returned();
    logic [5:0] register;
    if (sent_register.size() == 0) begin
      fail($sformatf("a frame that was never sent left the node at %s", ns(now_ps())));
      return;
    end
    register = sent_register.pop_front();
    if (returned[0] != NODE_ADDRESS || returned[1] != {2'b00, register})
      fail($sformatf("read of register %02h left as %02h %02h at %s", register, returned[0],
                     returned[1], ns(now_ps())));
    else if (returned[3] != ANSWERED)
      fail($sformatf("read of register %02h answered %02h at %s", register, returned[3],
                     ns(now_ps())));
    else
      judge(register, returned[2], read_ps);
  endfunction

  // judging state

  longint ring_release_ps = 0;
  bit ring_refreshed = 1'b0;
  longint core_fall_ps = NEVER;
  longint core_release_ps = NEVER;
  longint core_last_release_ps = -NEVER;
  bit core_refreshed = 1'b1;
  logic [7:0] held[2];
  bit held_known[2];

  int round_reads = 0;
  int round_zero_reads = 0;
  int round_held_reads = 0;
  longint round_refresh_ps = NEVER;
  longint round_unrefreshed_ps = -1;
  longint round_first_age_ps = NEVER;

  int reads_judged = 0;
  longint last_read_ps = 0;
  int zero_reads = 0;
  int held_reads = 0;
  int rounds_unresolved = 0;
  longint age_max_ps = 0;
  longint first_age_max_ps = 0;
  longint refresh_max_ps = 0;
  longint cleared_max_ps = -1;
  longint held_max_ps = -1;

  // the first count read after a refresh has shown is counted apart
  function automatic void note_age(longint age);
    if (age >= NEVER)
      return;
    if (age > age_max_ps)
      age_max_ps = age;
    if (round_refresh_ps != NEVER && round_first_age_ps == NEVER) begin
      round_first_age_ps = age;
      if (age > first_age_max_ps)
        first_age_max_ps = age;
    end
  endfunction

  function automatic void unrefreshed_read(longint delay, bit held_value);
    if (delay > round_unrefreshed_ps)
      round_unrefreshed_ps = delay;
    if (held_value && delay > held_max_ps)
      held_max_ps = delay;
    if (!held_value && delay > cleared_max_ps)
      cleared_max_ps = delay;
  endfunction

  function automatic void refresh_seen(longint delay);
    round_refresh_ps = delay;
    if (delay > refresh_max_ps)
      refresh_max_ps = delay;
  endfunction

  function automatic void judge(logic [5:0] register, logic [7:0] value, longint at);
    last_read_ps = at;
    reads_judged++;
    round_reads++;
    if (trace && register == REG_STATUS)
      $display("read %02h = %02h at %s", register, value, ns(at));
    if (register == REG_STATUS)
      judge_status(value, at);
    else
      judge_count(register == REG_LOOKUPS_HI, value, at);
  endfunction

  function automatic void judge_count(int index, logic [7:0] value, longint at);
    longint age;
    longint held_age;
    bit recent;
    bit before_fall;
    bit held_like;
    string what;
    age = byte_age(at, index, value);
    recent = age <= AGE_LIMIT_PS;
    what = $sformatf("%s read %02h at %s", index ? "LOOKUPS_HI" : "LOOKUPS_LO", value, ns(at));
    if (trace)
      $display("read %02h = %02h at %s, %s old", index ? REG_LOOKUPS_HI : REG_LOOKUPS_LO, value,
               ns(at), age_text(age));

    // zero after a ring reset until the first refresh
    if (!ring_refreshed) begin
      if (value != 8'h00) begin
        ring_refreshed = 1'b1;
        refresh_seen(at - ring_release_ps);
        note_age(age);
        if (!recent)
          fail($sformatf("%s, first refresh after the ring reset: the count held that byte %s before",
                         what, age_text(age)));
      end else if (at - ring_release_ps < REFRESH_LIMIT_PS) begin
        zero_reads++;
        round_zero_reads++;
        unrefreshed_read(at - ring_release_ps, 1'b0);
      end else if (recent) begin
        note_age(age);
      end else begin
        fail($sformatf("%s, %s after the ring reset ended: still no refresh", what,
                       ns(at - ring_release_ps)));
      end
      return;
    end

    // through a core reset the copies keep the last refresh taken before it
    if (core_fall_ps <= at) begin
      held_age = byte_age(core_fall_ps - 1, index, value);
      before_fall = held_age <= AGE_LIMIT_PS;
      if (at < core_release_ps) begin
        if (!before_fall)
          fail($sformatf("%s during the core reset from %s: the count last held that byte %s before it",
                         what, ns(core_fall_ps), age_text(held_age)));
        else if (at >= core_fall_ps + core_seen_ps) begin
          if (!held_known[index]) begin
            held[index] = value;
            held_known[index] = 1'b1;
          end else if (held[index] != value) begin
            fail($sformatf("%s during the core reset from %s: changed from %02h", what,
                           ns(core_fall_ps), held[index]));
          end
        end
        return;
      end
      if (!core_refreshed) begin
        held_like = held_known[index] ? value == held[index] : before_fall;
        if (recent && !held_like) begin
          core_refreshed = 1'b1;
          refresh_seen(at - core_release_ps);
          note_age(age);
        end else if (recent) begin
          note_age(age);
        end else if (held_like && at - core_release_ps < REFRESH_LIMIT_PS) begin
          held_reads++;
          round_held_reads++;
          unrefreshed_read(at - core_release_ps, 1'b1);
        end else if (held_like) begin
          fail($sformatf("%s, %s after the core reset ended: still the value held through it", what,
                         ns(at - core_release_ps)));
        end else begin
          fail($sformatf("%s, %s after the core reset ended: the count held that byte %s before", what,
                         ns(at - core_release_ps), age_text(age)));
        end
        return;
      end
    end

    note_age(age);
    if (!recent)
      fail($sformatf("%s: the count held that byte %s before", what, age_text(age)));
  endfunction

  // Bits 2:0 are copies and read 100 here, since CONTROL is never written and no commit runs.
  // Bit 3 follows the core reset through the ring's synchroniser.
  function automatic void judge_status(logic [7:0] value, longint at);
    string what;
    what = $sformatf("STATUS read %02h at %s", value, ns(at));
    if (value[7:4] != 4'h0)
      fail($sformatf("%s: bits 7:4 set", what));
    if (at >= core_fall_ps + core_seen_ps && at < core_release_ps && !value[3])
      fail($sformatf("%s: the core has been in reset since %s", what, ns(core_fall_ps)));
    if (value[3] && (at < core_fall_ps && at >= core_last_release_ps + core_seen_ps
                     || at >= core_release_ps + core_seen_ps))
      fail($sformatf("%s: the core is out of reset", what));
    if (!ring_refreshed) begin
      if (value[2:0] == STATUS_COPIES) begin
        ring_refreshed = 1'b1;
        refresh_seen(at - ring_release_ps);
      end else if (value[2:0] != 3'b000) begin
        fail($sformatf("%s: copies neither cleared nor refreshed", what));
      end else if (at - ring_release_ps < REFRESH_LIMIT_PS) begin
        zero_reads++;
        round_zero_reads++;
        unrefreshed_read(at - ring_release_ps, 1'b0);
      end else begin
        fail($sformatf("%s, %s after the ring reset ended: still no refresh", what,
                       ns(at - ring_release_ps)));
      end
    end else if (value[2:0] != STATUS_COPIES) begin
      fail($sformatf("%s: bits 2:0 should read %b", what, STATUS_COPIES));
    end
  endfunction

  // rounds

  function automatic void round_start();
    round_reads = 0;
    round_zero_reads = 0;
    round_held_reads = 0;
    round_refresh_ps = NEVER;
    round_unrefreshed_ps = -1;
    round_first_age_ps = NEVER;
    round_failures = 0;
  endfunction

  // Every round must have been judged: enough reads, one of them past the refresh limit.
  function automatic void round_end(string name, longint length_ps, longint release_ps);
    if (round_reads < MIN_ROUND_READS)
      fail($sformatf("%s: only %0d reads in the round", name, round_reads));
    if (last_read_ps - release_ps < REFRESH_LIMIT_PS)
      fail($sformatf("%s: no read %s or more after release", name, ns(REFRESH_LIMIT_PS)));
    if (round_refresh_ps == NEVER)
      rounds_unresolved++;
    $display("%s: %0.3f ns low, %0d reads (%0d zero, %0d held, the last %s after release), first refresh seen %s after release, next count byte %s old, %0d failed",
             name, length_ps / 1000.0, round_reads, round_zero_reads, round_held_reads,
             round_unrefreshed_ps < 0 ? "none" : ns(round_unrefreshed_ps), age_text(round_refresh_ps),
             age_text(round_first_age_ps), round_failures);
  endfunction

  longint last_length_ps = 0;

  // 30 ns, 100 ns, 300 ns and 1 us in turn, the rest log-uniform up to 1 us
  function automatic longint reset_length(int number, longint shortest_ps);
    real span;
    case ((number - 1) % 8)
      0: return shortest_ps;
      1: return 100000;
      2: return 300000;
      3: return 1000000;
      default: begin
        span = $ln(1000000.0 / shortest_ps) * random_below(1000000) / 1000000.0;
        return longint'(shortest_ps * $exp(span));
      end
    endcase
  endfunction

  task automatic start_up();
    count_time.push_back(0);
    count_value.push_back(0);
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    offer_keys = 1'b1;
    wait_until(clear_of_edges(60000 + random_below(20000)));
    rst_n = 1'b1;
    core_last_release_ps = now_ps();

    // LOOKUPS_HI leaves zero before the ring starts, so that a zero read means cleared copies
    wait_until(clear_of_edges(now_ps() + 300000 + random_below(40000)));
    ring_rst_n = 1'b1;
    ring_release_ps = now_ps();
    last_length_ps = ring_release_ps - 200;
    round_start();
    reading = 1'b1;
  endtask

  task automatic ring_reset_round(int number);
    longint fall;
    longint length;
    fall = clear_of_edges(now_ps() + 500000 + random_below(400000));
    length = reset_length(number, 30000);
    wait_until(fall);
    round_end(number == 1 ? "start-up" : $sformatf("ring reset %0d", number - 1), last_length_ps,
              ring_release_ps);
    ring_rst_n = 1'b0;
    sent_register.delete();
    returned_count = 0;
    ring_refreshed = 1'b0;
    ring_release_ps = NEVER;
    wait_until(clear_of_edges(fall + length));
    ring_rst_n = 1'b1;
    ring_release_ps = now_ps();
    last_length_ps = ring_release_ps - fall;
    round_start();
  endtask

  task automatic core_reset_round(int number);
    longint fall;
    longint length;
    fall = clear_of_edges(now_ps() + 400000 + random_below(400000));
    length = reset_length(number, 60000);
    wait_until(fall);
    round_end(number == 1 ? "start-up" : $sformatf("core reset %0d", number - 1), last_length_ps,
              number == 1 ? ring_release_ps : core_release_ps);
    rst_n = 1'b0;
    accepted = 0;
    count_time.push_back(now_ps());
    count_value.push_back(0);
    core_last_release_ps = core_release_ps == NEVER ? -NEVER : core_release_ps;
    core_fall_ps = now_ps();
    core_release_ps = NEVER;
    core_refreshed = 1'b0;
    held_known = '{1'b0, 1'b0};
    round_start();
    wait_until(clear_of_edges(fall + length));
    rst_n = 1'b1;
    core_release_ps = now_ps();
    last_length_ps = core_release_ps - fall;
  endtask

  task automatic finish_run(int resets);
    string domain;
    int guard;
    domain = test_name == "ring_reset" ? "ring" : "core";
    wait_until(clear_of_edges(now_ps() + 500000 + random_below(400000)));
    reading = 1'b0;
    guard = 0;
    while (sent_register.size() != 0 && guard < 20) begin
      @(negedge ring_clk);
      guard++;
    end
    if (sent_register.size() != 0)
      fail($sformatf("%0d frames never came back", sent_register.size()));
    round_end(test_name == "ring_reset" ? $sformatf("ring reset %0d", resets)
                                        : $sformatf("core reset %0d", resets),
              last_length_ps, test_name == "ring_reset" ? ring_release_ps : core_release_ps);
    $display("run %s seed %0d: %0d %s resets, %0d reads judged, %0d zero before a refresh (the last %s after release), %0d held after a core reset (the last %s after release), largest age %s (%s on the first count read after a refresh), largest delay from release to the first refresh seen %s, %0d rounds without a read that told the refresh apart",
             test_name, seed, resets, domain, reads_judged, zero_reads,
             cleared_max_ps < 0 ? "none" : ns(cleared_max_ps), held_reads,
             held_max_ps < 0 ? "none" : ns(held_max_ps), ns(age_max_ps), ns(first_age_max_ps),
             ns(refresh_max_ps), rounds_unresolved);
    $display("FIGURE %s_age_max_ns %0d", domain, (age_max_ps + 999) / 1000);
    $display("FIGURE %s_first_refresh_max_ns %0d", domain, (refresh_max_ps + 999) / 1000);
    if (test_name == "ring_reset")
      $display("FIGURE ring_cleared_read_max_ns %0d", (cleared_max_ps + 999) / 1000);
    else
      $display("FIGURE core_held_read_max_ns %0d", (held_max_ps + 999) / 1000);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d failed checks in run %s seed %0d", failures, test_name, seed);
      $fatal(1, "run failed");
    end
  endtask

  task automatic test_ring_reset();
    start_up();
    for (int i = 1; i <= RING_RESETS; i++)
      ring_reset_round(i);
    finish_run(RING_RESETS);
  endtask

  task automatic test_core_reset();
    start_up();
    for (int i = 1; i <= CORE_RESETS; i++)
      core_reset_round(i);
    finish_run(CORE_RESETS);
  endtask

  // run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    clk_half_ps = longint'(period * 500.0);
    // The ring sees the core reset and its release 3 ring cycles late at most, the release after
    // the core's own synchroniser. One ring cycle more is allowed for the read itself.
    core_seen_ps = 4 * RING_HALF_PS * 2 + 4 * clk_half_ps * 2;
    ring_phase_ps = 1000 + random_below(RING_HALF_PS * 2);
    while (edge_distance(ring_phase_ps, clk_half_ps, clk_half_ps) < 20)
      ring_phase_ps = ring_phase_ps + 37;
    $display("run %s seed %0d: clk period %0.3f ns, first ring_clk edge at %s", test_name, seed,
             period, ns(ring_phase_ps));
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #(ring_phase_ps / 1000.0);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_HALF_PS / 1000.0);
        end
      end
      begin
        #200000;
        $display("BENCH FAIL watchdog: run %s still going at %0.0f ns", test_name, $realtime);
        $fatal(1, "watchdog");
      end
    join_none
    case (test_name)
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
  end

endmodule
