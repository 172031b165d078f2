`timescale 1ns/1ps

// the chip's other ring node, as the ring sees it
module pcl_tb_second_node
  import pcl_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] node_address,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data
);

  logic       held_valid;
  logic [7:0] held_data;
  logic [2:0] position;
  logic       addressed;
  logic [7:0] operation;
  logic [7:0] answer_data;
  logic [7:0] answer_status;

  always_comb
    second_answer(operation, held_data, answer_data, answer_status);

  // a frame of fewer than four bytes passes unchanged, as at dut
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      held_valid <= 1'b0;
      held_data <= 8'h00;
      out_valid <= 1'b0;
      out_data <= 8'h00;
      position <= 3'd0;
      addressed <= 1'b0;
      operation <= 8'h00;
    end else begin
      held_valid <= in_valid;
      held_data <= in_data;
      out_valid <= held_valid;
      out_data <= held_data;
      if (!held_valid)
        position <= 3'd0;
      else if (position != 3'd4)
        position <= position + 3'd1;
      if (held_valid && position == 3'd0)
        addressed <= held_data == node_address;
      if (held_valid && position == 3'd1)
        operation <= held_data;
      if (held_valid && addressed && position == 3'd2 && in_valid)
        out_data <= answer_data;
      if (held_valid && addressed && position == 3'd3)
        out_data <= answer_status;
    end
  end

endmodule

module pcl_tb;
  import pcl_tb_pkg::*;
  import pcl_tb_model_pkg::*;

  logic clk = 1'b0;
  // Both resets start high, so that their fall at time zero is an edge for the asynchronous
  // resets and clears registers that power up at one.
  logic rst_n = 1'b1;
  logic key_valid = 1'b0;
  logic key_ready;
  logic [103:0] key_tuple = '0;
  logic [15:0] key_tag = '0;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [3:0] upd_ctrl = '0;
  logic [15:0] upd_addr = '0;
  logic [63:0] upd_data = '0;
  logic res_valid;
  logic res_hit;
  logic [11:0] res_priority;
  logic [15:0] res_action;
  logic [15:0] res_tag;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_node_address = NODE_ADDRESS;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic dut_out_valid;
  logic [7:0] dut_out_data;
  logic [7:0] second_address = SECOND_ADDRESS;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  pcl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_tuple(key_tuple),
    .key_tag(key_tag),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_ctrl(upd_ctrl),
    .upd_addr(upd_addr),
    .upd_data(upd_data),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_priority(res_priority),
    .res_action(res_action),
    .res_tag(res_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_address(ring_node_address),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(dut_out_valid),
    .ring_out_data(dut_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // dut's ring output goes to the second node, and the second node's to the bench
  pcl_tb_second_node second_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_address(second_address),
    .in_valid(dut_out_valid),
    .in_data(dut_out_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  string test_name = "workload";

  string chained = "";
  bit continued = 1'b0;
  int seed = 1;
  real period = 1.0;
  real ring_phase = 3.3;
  pcl_tb_model m;

  int cycle = 0;
  int release_edges = 0;
  bit reset_at_edge = 1'b1;
  int ring_release_edges = 0;
  bit started = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    reset_at_edge = rst_n;
    if (rst_n)
      release_edges = release_edges + 1;
    else
      release_edges = 0;
  end

  always @(negedge clk) begin
    if (started) begin
      m.core_edge(cycle, reset_at_edge, rst_n, release_edges, key_ready, upd_ready, res_valid, res_hit,
                  res_priority, res_action, res_tag);
      key_valid = m.drive_key_valid;
      key_tuple = m.drive_key;
      key_tag = m.drive_tag;
      upd_valid = m.drive_upd_valid;
      upd_ctrl = m.drive_ctrl;
      upd_addr = m.drive_addr;
      upd_data = m.drive_data;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n)
      ring_release_edges = ring_release_edges + 1;
    else
      ring_release_edges = 0;
  end

  always @(negedge ring_clk) begin
    if (started) begin
      m.ring_edge(ring_rst_n, ring_release_edges, dut_out_valid, dut_out_data, ring_out_valid,
                  ring_out_data);
      ring_in_valid = m.ring_drive_valid;
      ring_in_data = m.ring_drive_data;
    end
  end

  // ring transactions

  task automatic ring_wait(int id);
    int guard;
    guard = 0;
    while (!m.frame_done[id]) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 2000) begin
        $display("BENCH FAIL ring frame %0d never returned", id);
        $fatal(1, "ring frame lost");
      end
    end
  endtask

  // the check waits a few cycles so that the count histories cover the whole frame
  task automatic ring_read(logic [5:0] register, output logic [7:0] value, output bit ok);
    int id;
    id = m.ring_send(m.node_address, ring_op(0, register), 8'(m.random_below(256)), 8'h00, 0, 1);
    ring_wait(id);
    ok = !m.frame_aborted[id];
    value = m.frame_data[id];
    if (!ok)
      return;
    #(6.0 * period + 0.1);
    m.judge_read(id);
  endtask

  task automatic ring_write_finish(int id, output logic [7:0] status);
    ring_wait(id);
    status = m.judge_write(id);
  endtask

  task automatic ring_write(logic [5:0] register, logic [7:0] value, output logic [7:0] status);
    int id;
    id = m.ring_write_send(register, value, 10);
    ring_write_finish(id, status);
  endtask

  // retries a write that finds the node busy
  task automatic ring_write_landed(logic [5:0] register, logic [7:0] value);
    logic [7:0] status;
    for (int attempt = 0; attempt < 6; attempt++) begin
      ring_write(register, value, status);
      if (status === ANSWERED)
        return;
      wait_ring(10);
    end
    m.fail($sformatf("write to %02h never answered", register));
  endtask

  task automatic ring_check(logic [5:0] register);
    logic [7:0] value;
    bit ok;
    ring_read(register, value, ok);
  endtask

  task automatic ring_check_all();
    for (int r = 0; r < 12; r++)
      ring_check(6'(r));
  endtask

  // resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    m.core_reset_asserted();
    #0.02;
    if (key_ready !== 1'b0 || upd_ready !== 1'b0 || res_valid !== 1'b0)
      m.fail("ready or res_valid still high right after rst_n fell");
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    m.core_reset_released();
  endtask

  task automatic core_reset(real low_ns);
    core_reset_assert();
    #(low_ns - 0.02);
    core_reset_release();
  endtask

  // keys and commands offered at release must go in at the first ready edge
  task automatic check_first_access(bit key_expected, bit command_expected);
    int guard;
    guard = 0;
    while (m.first_ready_cycle < 0 && guard < 10) begin
      @(negedge clk);
      guard++;
    end
    repeat (2) @(negedge clk);
    if (m.first_ready_cycle < 0) begin
      m.fail("ready never rose after reset");
      return;
    end
    if (key_expected && m.first_key_cycle != m.first_ready_cycle + 1)
      m.fail($sformatf("first key after reset accepted at edge %0d, ready at edge %0d",
                       m.first_key_cycle, m.first_ready_cycle));
    if (command_expected && m.first_command_cycle != m.first_ready_cycle + 1)
      m.fail($sformatf("first command after reset accepted at edge %0d, ready at edge %0d",
                       m.first_command_cycle, m.first_ready_cycle));
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    m.ring_reset_asserted();
    #0.02;
    if (dut_out_valid !== 1'b0 || dut_out_data !== 8'h00)
      m.fail("ring outputs not idle right after ring_rst_n fell");
    if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
      m.fail("second node's outputs not idle right after ring_rst_n fell");
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    m.ring_reset_released();
  endtask

  task automatic ring_reset(real low_ns);
    ring_reset_assert();
    #(low_ns - 0.02);
    ring_reset_release();
  endtask

  // queued at release, so that the driver sends its first byte for the third ring edge
  task automatic ring_first_frame();
    int id;
    id = m.ring_send(m.node_address, ring_op(0, REG_ID), 8'(m.random_below(256)), 8'h00, 0, 1);
    ring_wait(id);
    if (m.frame_aborted[id] || m.frame_release_edges[id] != 2)
      m.fail($sformatf("bench: first frame after ring reset sent at ring edge %0d",
                       m.frame_release_edges[id] + 1));
    else if (m.frame_status[id] !== ANSWERED || m.frame_data[id] !== ID_VALUE)
      m.fail($sformatf("first frame after ring reset answered %02h %02h", m.frame_data[id],
                       m.frame_status[id]));
  endtask

  // waits for every command to be taken and to act, then checks the slot count
  task automatic wait_quiet();
    int guard;
    guard = 0;
    while (m.soft_ctrl.size() > 0) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        $display("BENCH FAIL commands stuck, %0d waiting, upd_ready %b", m.soft_ctrl.size(),
                 upd_ready);
        $fatal(1, "commands stuck");
      end
    end
    repeat (100) @(negedge clk);
    m.check_slots();
  endtask

  // Takes CONTROL from upd_ready once a write that may or may not have landed has settled. No
  // command waits for 40 cycles, so upd_ready low all that time means update_enable is 0.
  task automatic settle_control();
    bit seen_high;
    if (!m.control_unresolved)
      return;
    seen_high = 1'b0;
    repeat (40) begin
      @(negedge clk);
      seen_high = seen_high || upd_ready === 1'b1;
    end
    m.control_truth = seen_high;
    m.control_settle = $realtime;
    m.control_unresolved = 1'b0;
    if (m.trace)
      $display("%0.3f ns: CONTROL.update_enable taken as %b", $realtime, seen_high);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // start-up: both resets from time zero, released at random times past their minimum

  task automatic start_up();
    real core_low;
    real ring_low;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    m.core_reset_assert_time = 0.0;
    m.core_reset_release_time = 1.0e12;
    m.ring_reset_release_time = 1.0e12;
    m.control_settle = 1.0e12;
    core_low = 60.0 + m.random_below(40) + 0.31;
    ring_low = 30.0 + m.random_below(60) + 0.23;
    m.key_rate = 100;
    m.emit_stage(m.random_below(4), m.random_below(4), m.random64());
    fork
      begin
        #(ring_low);
        ring_reset_release();
        ring_first_frame();
      end
      begin
        #(core_low);
        core_reset_release();
        check_first_access(1'b1, 1'b1);
      end
    join
    wait_quiet();
  endtask

  bit ring_traffic_on = 1'b0;
  bit ring_traffic_busy = 1'b0;

  // random reads of every register, checked against their windows
  task automatic ring_traffic(int gap_min, int gap_max, bit clear_errors);
    logic [7:0] value;
    bit ok;
    logic [7:0] status;
    while (ring_traffic_on) begin
      ring_traffic_busy = 1'b1;
      if (clear_errors && m.chance(5) && m.ring_tick - m.last_write_tick > 12)
        ring_write(REG_ERRORS, 8'h0f, status);
      else
        ring_read(6'(m.random_below(12)), value, ok);
      ring_traffic_busy = 1'b0;
      wait_ring(gap_min + m.random_below(gap_max - gap_min + 1));
    end
  endtask

  task automatic stop_ring_traffic();
    ring_traffic_on = 1'b0;
    while (ring_traffic_busy)
      @(negedge ring_clk);
  endtask

  // runs

  task automatic test_workload();
    int kind;
    int rounds;
    int end_cycle;
    real mlookups;
    start_up();
    m.key_rate = 100;
    m.update_round(4'hf, 3, 4);
    wait_quiet();
    ring_traffic_on = 1'b1;
    fork
      ring_traffic(20, 60, 1'b1);
    join_none
    end_cycle = cycle + 40000;
    m.measure = 1'b1;
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    rounds = 0;
    while (cycle < end_cycle) begin
      while (m.soft_ctrl.size() > 8)
        @(negedge clk);
      kind = m.random_below(100);
      rounds++;
      if (kind < 45) begin
        m.update_round(m.random_engines(2), m.random_bits(), 4);
      end else if (kind < 60) begin
        m.update_round(1 << m.random_below(4), m.random_bits(), 4);
      end else if (kind < 75) begin
        for (int i = 0; i < 6; i++)
          m.rewrite_in_place(m.random_below(4));
      end else if (kind < 82) begin
        m.emit_commit();
      end else if (kind < 92) begin
        m.update_round(m.random_engines(1), m.random_bits(), 3);
        m.emit_commit();
        m.emit_commit();
      end else begin
        m.emit_bad_command();
        m.rewrite_in_place(m.random_below(4));
      end
    end
    m.measure = 1'b0;
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    if (m.measure_last_cycle > m.measure_first_cycle) begin
      mlookups = 1000.0 * real'(m.measure_last_lookups - m.measure_first_lookups) /
                 (real'(m.measure_last_cycle - m.measure_first_cycle) * period);
      $display("FIGURE mlookups_per_s %0.1f", mlookups);
      $display("throughput window: %0d cycles, %0d lookups, %0d update rounds", m.measure_last_cycle -
               m.measure_first_cycle, m.measure_last_lookups - m.measure_first_lookups, rounds);
    end else begin
      m.fail("no write slots in the throughput window");
    end
    stop_ring_traffic();
    m.key_rate = 0;
    wait_quiet();
    #300;
    ring_check_all();
    finish_run();
  endtask

  task automatic test_full_load();
    int version[4];
    int valid_rules;
    m.key_rate = 100;
    start_up();
    m.key_hit_percent = 85;

    // the model's full table, rewritten in place under traffic, then kept through a reset
    m.load_case("full", 1'b0);
    wait_quiet();
    wait_cycles(1500);
    m.load_case("full_rewrite", 1'b1);
    wait_quiet();
    wait_cycles(1500);
    #(0.37);
    core_reset_assert();
    m.repoint_saved();
    #(60.0 - 0.02);
    core_reset_release();
    check_first_access(1'b1, 1'b1);
    wait_quiet();
    wait_cycles(1500);

    // the model's densest table that a tree update can still change
    #(0.21);
    core_reset(60.0);
    check_first_access(1'b1, 1'b0);
    m.load_case("dense", 1'b0);
    wait_quiet();
    wait_cycles(1000);
    m.load_case("dense_update", 1'b0);
    wait_quiet();
    wait_cycles(1500);
    #(0.29);
    core_reset(60.0);
    check_first_access(1'b1, 1'b0);

    // the bench's own full table, with rewrites in place
    for (int e = 0; e < 4; e++)
      version[e] = m.build_tree(e, 6, 4, 4, 1'b1);
    m.flush_items();
    for (int e = 0; e < 4; e++)
      m.emit_root_write(e, version[e]);
    m.emit_commit();
    wait_quiet();
    valid_rules = m.snapshot_count[m.current_snapshot];
    for (int e = 0; e < 4; e++)
      if (m.free_buckets(e) != 0)
        $fatal(1, "bench: full load left %0d buckets free in engine %0d", m.free_buckets(e), e);
    if (valid_rules != 1024)
      $fatal(1, "bench: full load has %0d rules", valid_rules);
    $display("full load: 1024 rules in 256 buckets");

    for (int i = 0; i < 120; i++) begin
      m.rewrite_in_place(i % 4);
      if (i % 16 == 15)
        wait_cycles(200);
    end
    wait_quiet();
    ring_check_all();
    finish_run();
  endtask

  task automatic test_commits();
    int version[4];
    int first;
    int level;
    int engine;
    int slots_before;
    start_up();
    m.key_rate = 100;

    // the model's chain of updates, then a second commit in the drain after two of them
    m.load_case("base", 1'b0);
    wait_quiet();
    wait_cycles(300);
    m.load_case("update", 1'b0);
    m.emit_commit();
    wait_quiet();
    wait_cycles(300);
    m.load_case("engine2", 1'b0);
    wait_quiet();
    wait_cycles(300);
    m.load_case("engine1", 1'b0);
    m.emit_commit();
    m.emit_commit();
    wait_quiet();
    wait_cycles(300);
    m.load_case("shrink", 1'b0);
    wait_quiet();
    wait_cycles(300);
    #(0.37);
    core_reset(60.0);
    check_first_access(1'b1, 1'b0);
    m.update_round(4'hf, 3, 4);
    wait_quiet();

    // one engine at a time over successive commits
    for (int i = 0; i < 10; i++) begin
      m.update_round(1 << (i % 4 == 3 ? m.random_below(4) : i % 4), m.random_bits(), 4);
      if (i % 3 == 2)
        m.emit_commit();
      wait_cycles(m.random_below(300));
    end
    wait_quiet();

    // commits with nothing new
    m.emit_commit();
    m.emit_commit();
    m.emit_commit();
    wait_quiet();

    // a second commit in the drain must not bring back the old table
    for (int round = 0; round < 6; round++) begin
      for (int e = 0; e < 4; e++)
        version[e] = round % 2 == 0 || e % 2 == 0 ? m.build_tree(e, m.random_bits(), 1, 4, 1'b0) : 0;
      m.flush_items();
      for (int e = 0; e < 4; e++)
        if (version[e] != 0)
          m.emit_root_write(e, version[e]);
      m.emit_commit();
      m.emit_commit();
      if (round >= 3)
        m.emit_commit();
      wait_cycles(60 + m.random_below(200));
    end
    wait_quiet();

    // root writes, commits and writes back to back in the drain
    for (int round = 0; round < 6; round++) begin
      m.update_round(m.random_engines(1), m.random_bits(), 4);
      engine = m.random_below(4);
      version[engine] = m.build_tree(engine, m.random_bits(), 1, 4, 1'b0);
      m.flush_items();
      m.emit_root_write(engine, version[engine]);
      m.emit_commit();
      m.rewrite_in_place(engine);
      m.emit_commit();
      engine = (engine + 1) % 4;
      version[engine] = m.build_tree(engine, 1, 1, 2, 1'b0);
      m.flush_items();
      m.emit_root_write(engine, version[engine]);
      if (round % 2 == 1)
        m.emit_root_write(engine, version[engine]);
      m.emit_commit();
    end
    wait_quiet();

    // stage beats with no write in flight go in one a cycle
    m.upd_strict = 1'b1;
    first = m.command_ctrl.size();
    for (int i = 0; i < 40; i++)
      m.emit_stage(m.random_below(4), m.random_below(4), m.random64());
    for (int e = 0; e < 4; e++)
      for (int b = 0; b < 4; b++)
        m.software_stage_known[e][b] = 1'b0;
    wait_quiet();
    for (int i = first + 1; i < first + 40; i++)
      if (m.command_cycle[i] != m.command_cycle[i-1] + 1)
        m.fail($sformatf("stage beats %0d and %0d accepted %0d cycles apart", i - first - 1, i - first,
                       m.command_cycle[i] - m.command_cycle[i-1]));
    m.upd_strict = 1'b0;

    // node writes to free entries, round robin over the engines, at the full slot rate
    for (int e = 0; e < 4; e++)
      version[e] = m.new_version(e);
    for (int i = 0; i < 24; i++) begin
      engine = i % 4;
      level = 1 + m.random_below(3);
      first = m.allocate(engine, level, 1, version[engine], 1'b0);
      m.queue_node(engine, level, first, node_word(1'b1, 3'(m.random_below(8)), 8'(m.random_below(256)),
                   42'(m.random64())));
    end
    slots_before = m.slot_cycles.size();
    m.record_slots = 1'b1;
    m.flush_items();
    wait_quiet();
    m.record_slots = 1'b0;
    for (int i = slots_before + 2; i < m.slot_cycles.size(); i++)
      if (m.slot_cycles[i] - m.slot_cycles[i-1] != 9)
        m.fail($sformatf("write slots %0d cycles apart with writes waiting", m.slot_cycles[i] -
                       m.slot_cycles[i-1]));
    for (int e = 0; e < 4; e++)
      m.free_version(e, version[e]);

    // in-place rewrites back to back in one engine: each stage beat waits for the write before it
    for (int round = 0; round < 8; round++) begin
      engine = m.random_below(4);
      first = m.record_word.size();
      for (int i = 0; i < 4; i++)
        m.rewrite_in_place(engine);
      wait_quiet();
      for (int i = 0; i < m.version_records[m.live_version[engine]].size(); i++)
        if (rule_valid(m.record_word[m.version_records[m.live_version[engine]][i]]))
          m.force_keys(m.record_word[m.version_records[m.live_version[engine]][i]], 2);
      wait_cycles(150);
    end
    wait_quiet();
    test_commits_directed();
    bank_rewrites();
    single_cuts();
    finish_run();
  endtask

  // a node or rule write that has issued when rst_n falls, but not yet reached its bank
  task automatic reset_write_in_flight(int engine, int level, int cycles_after_slot);
    int slot_seen;
    int guard;
    int record;
    int entry;
    int count;
    rule_t word;
    rule_t old_word;
    count = m.version_records[m.live_version[engine]].size();
    entry = -1;
    if (level == 0) begin
      record = m.version_records[m.live_version[engine]][m.random_below(count)];
      for (int i = 0; i < count && !rule_valid(m.record_word[record]); i++)
        record = m.version_records[m.live_version[engine]][i];
      old_word = m.record_word[record];
      word = m.make_rule(m.record_mask[record], m.record_value[record], engine, 1'b1);
      word[160:149] = 12'd0;
    end else begin
      for (int i = 0; i < 256 && entry < 0; i++)
        if (m.node_owner[engine][level-1][i] == m.live_version[engine] &&
            m.shadow_node_known[engine][level-1][i] && m.shadow_node[engine][level-1][i][63])
          entry = i;
      if (entry < 0) begin
        $display("bench: no valid L%0d node in engine %0d, write in flight at reset skipped", level,
                 engine);
        return;
      end
    end
    m.reset_drop_from = m.command_ctrl.size() + m.soft_ctrl.size();
    slot_seen = m.last_slot_cycle;
    if (level == 0)
      m.emit_rule_write(engine, m.record_bank[record], m.record_bucket[record], word);
    else
      m.emit_node_write(engine, level, entry,
                        node_word(1'b0, 3'(m.random_below(8)), 8'(m.random_below(256)), 42'(m.random64())));
    guard = 0;
    while (m.last_slot_cycle == slot_seen) begin
      @(negedge clk);
      #0.1;
      if (++guard > 200)
        $fatal(1, "bench: write before the reset never took a slot");
    end
    #(cycles_after_slot * period);
    core_reset_assert();
    m.repoint_dormant();
    #(60.0 - 0.02);
    core_reset_release();
    check_first_access(1'b1, 1'b1);
    m.reset_drop_from = -1;
    wait_quiet();
    // had the write landed, these keys would see a priority-0 rule or an invalid node
    if (level == 0) begin
      m.force_keys(word, 24);
      m.force_keys(old_word, 8);
    end
    for (int i = 0; i < m.version_records[m.live_version[engine]].size(); i++)
      if (rule_valid(m.record_word[m.version_records[m.live_version[engine]][i]]))
        m.force_keys(m.record_word[m.version_records[m.live_version[engine]][i]], 2);
    wait_cycles(300);
  endtask

  task automatic test_commits_directed();
    int version[4];
    int engine;
    int burst;
    int slots_before;
    int last;

    // Writes at the minimum slot spacing in one engine, to the L1, L2 and L3 banks and to all
    // four rule banks at different entries, with nothing staged between them and a root write in
    // the cycle after each (see burst_tree in the model). Engine 3 goes first, so that each
    // engine's priority-0 rule wins the tie over those of the engines done before it.
    $display("%0.0f ns: write bursts at the minimum spacing", $realtime);
    for (int i = 0; i < 4; i++) begin
      engine = 3 - i;
      version[engine] = m.burst_tree(engine, burst);
      slots_before = m.slot_cycles.size();
      m.record_slots = 1'b1;
      m.emit_commit();
      wait_quiet();
      m.record_slots = 1'b0;
      last = m.slot_cycles.size() - 1;
      if (last - slots_before + 1 < burst)
        m.fail($sformatf("%0d write slots for a burst of %0d writes", last - slots_before + 1, burst));
      else
        for (int j = last - burst + 2; j <= last; j++)
          if (m.slot_cycles[j] - m.slot_cycles[j-1] != 9)
            m.fail($sformatf("burst writes in engine %0d %0d cycles apart", engine,
                             m.slot_cycles[j] - m.slot_cycles[j-1]));
      wait_cycles(300);
    end

    // A root write after the root copy, followed by malformed commands whose low three opcode bits
    // are 5, the engine's root copy, and by idle cycles before the commit: only a commit's copy
    // may write the inactive root, so the root write must still be there at the commit.
    $display("%0.0f ns: root writes after the root copy", $realtime);
    for (int round = 0; round < 4; round++) begin
      engine = round % 2 == 0 ? 0 : m.random_below(4);
      version[engine] = m.build_tree(engine, 2 + m.random_below(3), 1, 4, 1'b0);
      m.flush_items();
      m.emit_commit();
      wait_quiet();
      m.emit_root_write(engine, version[engine]);
      m.push_command(4'd5, {2'(engine), 14'(m.random_below(16384))}, m.random64());
      m.push_command(4'd13, {2'(engine), 14'(m.random_below(16384))}, m.random64());
      m.push_command(4'd5, 16'(m.random_below(65536)), m.random64());
      while (m.soft_ctrl.size() > 0)
        @(negedge clk);
      wait_cycles(40 + m.random_below(40));
      m.emit_commit();
      wait_quiet();
      wait_cycles(200);
    end

    // Node and rule writes in flight at a core reset never land. Every engine gets a table with
    // rules in each bucket; after each reset the roots point at it again (the banks keep their
    // contents) and keys check that the banks hold the words from before the write.
    $display("%0.0f ns: writes in flight at a core reset", $realtime);
    for (int e = 0; e < 4; e++)
      do
        version[e] = m.build_tree(e, 2, 2, 4, 1'b0);
      while (m.version_records[version[e]].size() == 0);
    m.flush_items();
    for (int e = 0; e < 4; e++)
      m.emit_root_write(e, version[e]);
    m.emit_commit();
    wait_quiet();
    wait_cycles(100);
    m.keep_tables_on_reset = 1'b1;
    // Counted from the edge after which key_ready is first seen low, a write enters the engine at
    // edge 2 and reaches L1, L2, L3 or its rule bank at edge 4, 7, 10 or 13. Each reset below
    // falls between the two.
    reset_write_in_flight(3, 0, 7);
    reset_write_in_flight(3, 3, 7);
    reset_write_in_flight(m.random_below(4), 2, 5);
    reset_write_in_flight(m.random_below(4), 1, 3);
    reset_write_in_flight(m.random_below(3), 0, 10);
    m.keep_tables_on_reset = 1'b0;
    wait_quiet();
  endtask

  // In-place rewrites of one rule bank must leave the other banks of the bucket alone. Each
  // engine has a one-word tree to a bucket whose bank w holds the winning rule A and bank r a
  // rule B of the same match with a higher priority value. Keys of A must give A before and after
  // bank r is rewritten in place with another such rule; had the write also reached bank w, they
  // would give the new rule. Every ordered pair of banks is covered in every engine.
  task automatic bank_rewrites();
    int version[4];
    int win[4];
    int rewrite[4];
    int pair;
    int w;
    int r;
    rule_t word;
    $display("%0.0f ns: in-place rewrites beside a winning rule", $realtime);
    for (int round = 0; round < 12; round++) begin
      for (int e = 0; e < 4; e++) begin
        pair = (round + 5 * e) % 12;
        w = pair / 3;
        r = (w + 1 + pair % 3) % 4;
        version[e] = m.bank_pair_tree(e, w, r, win[e], rewrite[e]);
      end
      m.flush_items();
      for (int e = 0; e < 4; e++)
        m.emit_root_write(e, version[e]);
      m.emit_commit();
      wait_quiet();
      for (int e = 0; e < 4; e++)
        m.force_keys(m.record_word[win[e]], 6);
      wait_cycles(60);
      for (int e = 0; e < 4; e++) begin
        word = m.record_word[rewrite[e]];
        word[160:149] = m.record_word[win[e]][160:149] + 12'(1 + m.random_below(1500));
        word[176:161] = word[176:161] ^ 16'(1 + m.random_below(65535));
        m.rewrite_record(rewrite[e], word);
      end
      wait_quiet();
      for (int e = 0; e < 4; e++)
        m.force_keys(m.record_word[win[e]], 8);
      wait_cycles(80);
    end
    wait_quiet();
  endtask

  // Trees in which one node cuts on one key bit and every other node has none, so that the bit
  // alone picks between two buckets. The cut sits in one of the six cut fields, the fields below
  // it cutting past the key. First every engine cuts at the L2 node on key bit 23, the top bit of
  // the destination port, in the last field, then in fields 0 to 3; then each engine at its own
  // level on bit 23 in field 4 or 5, then random levels, bits and fields. Keys go to every rule of
  // both leaves.
  task automatic single_cuts();
    int version[4];
    int level;
    int position;
    int slot;
    $display("%0.0f ns: single cut bits", $realtime);
    for (int round = 0; round < 7; round++) begin
      for (int e = 0; e < 4; e++) begin
        level = round < 2 ? 2 : round == 2 ? e : m.random_below(4);
        position = round < 3 ? 23 : round == 3 ? 8 + m.random_below(16) : m.random_below(104);
        slot = round == 0 ? 5 : round == 1 ? e : round == 2 ? 4 + e % 2 : m.random_below(6);
        version[e] = m.split_tree(e, level, position, slot);
      end
      m.flush_items();
      for (int e = 0; e < 4; e++)
        m.emit_root_write(e, version[e]);
      m.emit_commit();
      wait_quiet();
      for (int e = 0; e < 4; e++)
        for (int i = 0; i < m.version_records[version[e]].size(); i++)
          if (rule_valid(m.record_word[m.version_records[version[e]][i]]))
            m.force_keys(m.record_word[m.version_records[version[e]][i]], 6);
      wait_cycles(150);
    end
    wait_quiet();
  endtask

  task automatic test_buckets();
    int version[4];
    int bucket;
    int slot;
    rule_t word;
    rule_t old_rules[4];
    start_up();
    m.key_rate = 100;

    // the model's single rule and ties cases, each straight after reset
    m.load_case("single", 1'b0);
    wait_quiet();
    wait_cycles(500);
    #(0.43);
    core_reset(60.0);
    check_first_access(1'b1, 1'b0);
    m.load_case("ties", 1'b0);
    wait_quiet();
    wait_cycles(800);
    #(0.43);
    core_reset(60.0);
    check_first_access(1'b1, 1'b0);

    // one rule in a bucket of power-up contents, the other words written invalid
    for (int e = 0; e < 4; e++) begin
      version[e] = m.new_version(e);
      bucket = e == 0 ? 0 : m.random_below(64);
      slot = e == 0 ? 0 : m.random_below(4);
      void'(m.build_chain(e, bucket, version[e]));
      for (int b = 0; b < 4; b++) begin
        word = b == slot ? m.make_rule('0, '0, e, 1'b1) : m.junk_rule(1'b0);
        m.set_slot(version[e], e, bucket, b, word);
        word[177] = 1'b1;
        m.force_keys(word, 40);
      end
    end
    m.flush_items();
    for (int e = 0; e < 4; e++)
      m.emit_root_write(e, version[e]);
    m.emit_commit();
    wait_quiet();
    wait_cycles(700);

    // a freed bucket reused for fewer rules
    for (int round = 0; round < 4; round++) begin
      version[0] = m.new_version(1);
      bucket = m.free_bucket(1);
      void'(m.build_chain(1, bucket, version[0]));
      for (int b = 0; b < 4; b++) begin
        old_rules[b] = m.make_rule('0, '0, 1, 1'b1);
        m.set_slot(version[0], 1, bucket, b, old_rules[b]);
      end
      m.flush_items();
      m.emit_root_write(1, version[0]);
      m.emit_commit();
      m.update_round(4'b0010, 2, 2);
      version[1] = m.new_version(1);
      m.bucket_owner[1][bucket] = 0;
      void'(m.build_chain(1, bucket, version[1]));
      for (int b = 0; b < 4; b++) begin
        word = old_rules[b];
        word[177] = b == round;
        m.set_slot(version[1], 1, bucket, b, word);
      end
      m.flush_items();
      m.emit_root_write(1, version[1]);
      m.emit_commit();
      wait_quiet();
      for (int b = 0; b < 4; b++)
        m.force_keys(old_rules[b], 30);
      wait_cycles(200);
    end

    // equal priorities inside a bucket and across engines
    for (int round = 0; round < 4; round++) begin
      word = m.make_rule('0, '0, 0, 1'b1);
      for (int e = 0; e < 4; e++) begin
        version[e] = m.new_version(e);
        bucket = m.free_bucket(e);
        void'(m.build_chain(e, bucket, version[e]));
        for (int b = 0; b < 4; b++) begin
          word[176:161] = 16'(m.random_below(65536));
          if (m.chance(30))
            word[160:149] = word[160:149] + 12'd1;
          m.set_slot(version[e], e, bucket, b, word);
        end
      end
      m.flush_items();
      for (int e = 0; e < 4; e++)
        m.emit_root_write(e, version[e]);
      m.emit_commit();
      wait_quiet();
      m.force_keys(word, 60);
      wait_cycles(100);
    end

    // wide cut counts at each level in turn, cuts past the key, wrapping child bases, invalid nodes
    for (int round = 0; round < 8; round++) begin
      for (int e = round % 2; e < 4; e += 2)
        version[e] = m.build_tree(e, 4, 1, 4, 1'b0, round / 2);
      m.flush_items();
      for (int e = round % 2; e < 4; e += 2)
        m.emit_root_write(e, version[e]);
      m.emit_commit();
      wait_quiet();
      wait_cycles(m.random_below(300));
    end
    wait_quiet();

    // malformed commands change nothing and set bad_command
    for (int i = 5; i < 16; i++) begin
      m.push_command(4'(i), 16'(m.random_below(65536)), m.random64());
      if (i % 3 == 0)
        m.rewrite_in_place(m.random_below(4));
    end
    for (int i = 0; i < 4; i++) begin
      m.push_command(OP_NODE, {2'(i), 4'(m.random_below(16)), 2'b00, 8'(m.random_below(256))}, m.random64());
      m.push_command(OP_RULE, {2'(i), 3'(m.random_below(8)), 3'(4 + i), 8'(m.random_below(256))},
                   m.random64());
      m.rewrite_in_place(i);
    end
    wait_quiet();
    #300;
    ring_check(REG_ERRORS);
    ring_write_landed(REG_ERRORS, 8'h04);
    #300;
    ring_check(REG_ERRORS);
    ring_check(REG_WRITES);
    ring_check(REG_WRITES + 1);
    m.emit_bad_command();
    wait_quiet();
    #300;
    ring_check(REG_ERRORS);
    #(0.41);
    core_reset(60.0);
    check_first_access(1'b1, 1'b0);
    #300;
    ring_check(REG_ERRORS);
    m.update_round(4'hf, 3, 4);
    wait_quiet();
    finish_run();
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [7:0] saved[12];
    logic [7:0] status;
    bit ok;
    int id;
    int other;
    int busy_count;
    logic [7:0] address;
    start_up();
    m.ring_idle_junk = 1'b1;
    m.key_rate = 60;
    m.update_round(4'hf, 2, 3);
    wait_quiet();
    m.key_rate = 0;
    wait_quiet();
    #300;
    ring_check_all();

    // frames for other nodes pass unchanged, longer bursts too
    for (int i = 0; i < 14; i++) begin
      address = i < 8 ? m.node_address ^ (8'h01 << i) : (i == 8 ? 8'hff : 8'(m.random_below(256)));
      if (address == m.node_address)
        address = 8'h81;
      id = m.ring_send(address, 8'(m.random_below(256)), 8'(m.random_below(256)), 8'(m.random_below(256)),
                     m.random_below(4), 1);
      ring_wait(id);
    end
    for (int extra = 1; extra < 4; extra++) begin
      id = m.ring_send(m.node_address, ring_op(0, REG_ID), 8'(m.random_below(256)), 8'h00, extra, 1);
      ring_wait(id);
      if (m.frame_status[id] !== ANSWERED || m.frame_data[id] !== ID_VALUE)
        m.fail($sformatf("read with %0d extra bytes answered %02h %02h", extra, m.frame_data[id],
                       m.frame_status[id]));
    end

    // frames one idle cycle apart
    for (int i = 0; i < 8; i++) begin
      id = m.ring_send(m.node_address, ring_op(0, i % 2 ? REG_ID : REG_CONTROL), 8'(m.random_below(256)),
                       8'h00, 0, 5);
    end
    ring_wait(id);
    #(6.0 * period + 0.1);
    for (int i = id - 7; i <= id; i++)
      m.judge_read(i);

    // missing registers and reserved operations
    for (int r = 12; r < 64; r++) begin
      ring_read(6'(r), value, ok);
      if (r % 13 == 0) begin
        ring_check(REG_ERRORS);
        ring_write(REG_ERRORS, 8'h08, status);
        ring_check(REG_ERRORS);
      end
    end
    for (int r = 12; r < 64; r += 5)
      ring_write(6'(r), 8'(m.random_below(256)), status);
    for (int i = 0; i < 12; i++) begin
      value = 8'(m.random_below(256));
      id = m.ring_send(m.node_address, ring_op(2 + i % 2, 6'(i < 6 ? i : m.random_below(64))), value, 8'h00,
                       0, 1);
      ring_wait(id);
      if (m.frame_status[id] !== ERROR || m.frame_data[id] !== value)
        m.fail($sformatf("reserved operation answered %02h %02h", m.frame_data[id], m.frame_status[id]));
      m.bad_register_flag = 1'b1;
    end
    ring_check(REG_ERRORS);
    ring_write(REG_ERRORS, 8'h08, status);
    ring_check(REG_ERRORS);

    // read-only registers refuse writes
    for (int r = 0; r < 12; r++)
      if (!register_writable(6'(r)))
        ring_write(6'(r), 8'(m.random_below(256)), status);
    #300;
    ring_check_all();
    ring_write(REG_ERRORS, 8'h08, status);

    // update_enable and the reserved CONTROL bits
    ring_write_landed(REG_CONTROL, 8'hfe);
    for (int i = 0; i < 6; i++)
      m.emit_stage(m.random_below(4), m.random_below(4), m.random64());
    #300;
    if (m.soft_ctrl.size() != 6)
      m.fail("commands taken while update_enable is 0");
    ring_check(REG_CONTROL);
    ring_check(REG_STATUS);
    ring_write_landed(REG_CONTROL, 8'hff);
    wait_quiet();
    #300;
    ring_check(REG_CONTROL);
    ring_check(REG_STATUS);

    // writes closer than the minimum spacing
    m.upd_strict = 1'b1;
    busy_count = 0;
    for (int spacing = 5; spacing < 10; spacing++) begin
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        wait_ring(12);
        id = m.ring_write_send(REG_CONTROL, 8'h00, 10);
        other = m.ring_write_send(REG_CONTROL, 8'h01, spacing);
        ring_write_finish(id, status);
        ring_write_finish(other, status);
        if (status === BUSY)
          busy_count++;
        if (spacing == 5 && status !== BUSY)
          m.fail("write 5 ring cycles after the previous one was not answered busy");
        wait_ring(12);
        ring_check(REG_ERRORS);
        ring_write_landed(REG_ERRORS, 8'h01);
        ring_check(REG_ERRORS);
        ring_write_landed(REG_CONTROL, 8'h01);
        #200;
      end
    end
    $display("busy answers below the minimum spacing: %0d of 10", busy_count);

    // writes at the minimum spacing all land
    wait_ring(12);
    m.upd_ready_toggles = 0;
    for (int i = 0; i < 8; i++)
      id = m.ring_write_send(REG_CONTROL, i % 2 ? 8'h01 : 8'h00, 10);
    for (int i = id - 7; i <= id; i++) begin
      ring_write_finish(i, status);
      if (status !== ANSWERED)
        m.fail($sformatf("write %0d at the minimum spacing answered %02h", i - id + 7, status));
    end
    #300;
    if (m.upd_ready_toggles != 8)
      m.fail($sformatf("upd_ready changed %0d times for 8 writes of update_enable", m.upd_ready_toggles));
    m.upd_strict = 1'b0;

    // drain and epoch in STATUS
    m.key_rate = 100;
    m.status_drain_seen = 0;
    // Commits back to back follow each other every 15 cycles, which locks them to the fixed
    // period at which the copy of STATUS is refreshed. Random gaps longer than the drain move
    // each sample to another point of a drain.
    fork
      for (int i = 0; i < 60; i++) begin
        m.emit_commit();
        while (m.soft_ctrl.size() > 0)
          @(negedge clk);
        wait_cycles(16 + m.random_below(20));
      end
      for (int i = 0; i < 24; i++)
        ring_check(i % 4 == 3 ? REG_COMMITS : REG_STATUS);
    join
    wait_quiet();
    if (m.status_drain_seen == 0)
      m.fail("STATUS never showed the drain while commits ran back to back");
    #300;
    ring_check(REG_STATUS);
    ring_check(REG_COMMITS);

    // bad_command crosses to the ring and clears
    m.emit_bad_command();
    wait_quiet();
    #300;
    ring_check(REG_ERRORS);
    ring_write_landed(REG_ERRORS, 8'h04);
    #300;
    ring_check(REG_ERRORS);

    // The core takes a ring write once, within three clk cycles of the request that the node
    // raises when it sends byte 3 (specification, Ring node). A bad command taken 18 ns or more
    // after byte 3 has left must therefore outlive a clearing write to ERRORS.
    for (int i = 0; i < 5; i++) begin
      m.emit_bad_command();
      wait_quiet();
      #300;
      id = m.ring_write_send(REG_ERRORS, 8'h04, 12);
      ring_write_finish(id, status);
      if (status !== ANSWERED)
        m.fail($sformatf("clearing write to ERRORS answered %02h", status));
      #(m.frame_start[id] + 68.0 + 4.0 * i - $realtime);
      m.emit_bad_command();
      wait_quiet();
      #300;
      ring_check(REG_ERRORS);
    end
    ring_write_landed(REG_ERRORS, 8'h04);
    #300;
    ring_check(REG_ERRORS);

    // a long core reset with the ring in use
    m.key_rate = 70;
    m.update_round(4'hf, 2, 3);
    wait_quiet();
    m.key_rate = 0;
    wait_cycles(40);
    #300;
    for (int r = 0; r < 12; r++)
      ring_read(6'(r), saved[r], ok);
    #(0.33);
    core_reset_assert();
    m.key_rate = 100;
    m.emit_stage(1, 2, m.random64());
    #60;
    ring_check(REG_STATUS);
    for (int r = 4; r < 12; r++) begin
      ring_read(6'(r), value, ok);
      if (value !== saved[r])
        m.fail($sformatf("register %02h read %02h during a core reset, %02h before it", r, value,
                       saved[r]));
    end
    ring_write(REG_CONTROL, 8'h00, status);
    ring_check(REG_ERRORS);
    ring_check(REG_STATUS);
    core_reset_release();
    check_first_access(1'b1, 1'b1);
    m.key_rate = 0;
    wait_quiet();
    #300;
    ring_check_all();
    ring_write_landed(REG_ERRORS, 8'h02);
    ring_check(REG_ERRORS);
    m.key_rate = 100;
    m.update_round(4'hf, 2, 3);
    wait_quiet();

    // The copies keep their values through a core reset whatever the phase of the refresh
    // handshake when rst_n falls: a sweep of the reset over about one handshake period.
    for (int round = 0; round < 10; round++) begin
      m.key_rate = 100;
      wait_cycles(50 + m.random_below(50));
      m.key_rate = 0;
      wait_cycles(40);
      #200;
      ring_read(REG_LOOKUPS, saved[4], ok);
      #(0.33 + 7.0 * round);
      core_reset_assert();
      #60;
      ring_read(REG_LOOKUPS, value, ok);
      if (value !== saved[4])
        m.fail($sformatf("LOOKUPS_LO read %02h during a core reset, %02h before it", value, saved[4]));
      core_reset_release();
      check_first_access(1'b0, 1'b0);
    end
    m.key_rate = 100;
    m.update_round(4'hf, 2, 3);
    wait_quiet();

    // test mode, in which both resets pass their synchronisers straight through
    #(0.31);
    fork
      ring_reset_assert();
      core_reset_assert();
    join
    scan_mode = 1'b1;
    m.test_mode = 1'b1;
    m.emit_stage(m.random_below(4), m.random_below(4), m.random64());
    #(60.0 - 0.02);
    ring_reset_release();
    core_reset_release();
    fork
      ring_first_frame();
      check_first_access(1'b1, 1'b1);
    join
    m.update_round(4'hf, 2, 3);
    wait_quiet();
    #(0.27);
    core_reset_assert();
    #60;
    ring_write(REG_CONTROL, 8'h00, status);
    ring_check(REG_STATUS);
    ring_check(REG_ERRORS);
    core_reset_release();
    check_first_access(1'b1, 1'b0);
    ring_write_landed(REG_ERRORS, 8'h02);
    m.update_round(4'hf, 2, 3);
    wait_quiet();
    #(0.31);
    fork
      ring_reset_assert();
      core_reset_assert();
    join
    scan_mode = 1'b0;
    m.test_mode = 1'b0;
    m.emit_stage(m.random_below(4), m.random_below(4), m.random64());
    #(60.0 - 0.02);
    ring_reset_release();
    core_reset_release();
    fork
      ring_first_frame();
      check_first_access(1'b1, 1'b1);
    join
    m.update_round(4'hf, 2, 3);
    wait_quiet();
    finish_run();
  endtask

  // ring reset swept over a write to the core in flight
  task automatic test_ring_reset();
    int id;
    logic [7:0] status;
    logic [7:0] value;
    bit ok;
    bit variant;
    bit enable;
    start_up();
    m.key_rate = 50;
    m.update_round(4'hf, 2, 3);
    wait_quiet();
    m.upd_strict = 1'b1;
    m.background_stage_percent = 30;
    for (int offset = 0; offset < 120; offset++) begin
      variant = offset % 2;
      if (variant && !m.bad_command_truth) begin
        m.upd_strict = 1'b0;
        m.background_stage_percent = 0;
        m.emit_bad_command();
        wait_quiet();
        m.upd_strict = 1'b1;
        m.background_stage_percent = 30;
      end
      while ($realtime < m.bad_command_clear_time + 120.0 || $realtime < m.last_bad_command_time + 200.0 ||
             !m.control_known($realtime - 10.0))
        @(negedge ring_clk);
      m.ring_earliest_tick = m.ring_tick + 2;
      id = m.ring_write_send(variant ? REG_ERRORS : REG_CONTROL, variant ? 8'h04 : 8'h00, 12);
      #(m.frame_planned[id] + offset + 0.3 - $realtime);
      ring_reset_assert();
      m.control_settle = 1.0e12;
      if (variant)
        m.bad_command_clear_time = 1.0e12;
      #(30.0 - 0.02);
      ring_reset_release();
      ring_first_frame();
      ring_write_finish(id, status);
      m.control_settle = 1.0e12;
      #150;
      enable = upd_ready;
      if (variant && !enable)
        m.fail($sformatf("write to ERRORS cut by a ring reset at %0d ns changed CONTROL", offset));
      m.control_truth = enable;
      m.control_settle = $realtime;
      ring_read(REG_ERRORS, value, ok);
      if (variant) begin
        m.bad_command_truth = value[2];
        m.bad_command_clear_time = $realtime;
      end
      if (offset % 4 == 3)
        ring_check(REG_CONTROL);
      if (!enable)
        ring_write_landed(REG_CONTROL, 8'h01);
      if (offset % 10 == 9) begin
        m.upd_strict = 1'b0;
        m.background_stage_percent = 0;
        wait_quiet();
        for (int i = 0; i < 4; i++)
          m.rewrite_in_place(i);
        m.update_round(1 << m.random_below(4), 2, 3);
        wait_quiet();
        m.upd_strict = 1'b1;
        m.background_stage_percent = 30;
      end
    end
    m.upd_strict = 1'b0;
    m.background_stage_percent = 0;
    finish_run();
  endtask

  // core reset swept over a write to the core in flight
  task automatic test_core_reset();
    int id;
    logic [7:0] status;
    start_up();
    m.key_rate = 100;
    m.update_round(4'hf, 2, 3);
    wait_quiet();
    m.keep_tables_on_reset = 1'b1;
    for (int offset = -45; offset < 115; offset++) begin
      m.upd_strict = 1'b1;
      m.background_stage_percent = 30;
      while (!m.control_known($realtime - 10.0) || m.ring_tick - m.last_write_tick < 14)
        @(negedge ring_clk);
      m.ring_earliest_tick = m.ring_tick + 6;
      id = m.ring_write_send(REG_CONTROL, 8'h00, 12);
      #(m.frame_planned[id] + offset + 0.3 - $realtime);
      core_reset_assert();
      m.repoint_dormant();
      #(60.0 - 0.02);
      core_reset_release();
      check_first_access(1'b1, 1'b1);
      ring_write_finish(id, status);
      #150;
      settle_control();
      if (!m.control_truth)
        ring_write_landed(REG_CONTROL, 8'h01);
      ring_check(REG_ERRORS);
      if (offset % 4 == 0)
        ring_check(REG_CONTROL);
      if (m.reset_access_flag || m.reset_access_maybe)
        ring_write_landed(REG_ERRORS, 8'h02);
      while (m.soft_ctrl.size() > 0)
        @(negedge clk);
    end
    m.upd_strict = 1'b0;
    m.background_stage_percent = 0;
    m.keep_tables_on_reset = 1'b0;
    finish_run();
  endtask

  // resets of each domain alone and together after random traffic
  task automatic test_resets();
    int kind;
    int id;
    logic [7:0] status;
    real offset;
    start_up();
    m.key_rate = 100;
    m.update_round(4'hf, 3, 4);
    wait_quiet();
    for (int iteration = 0; iteration < 16; iteration++) begin
      m.key_rate = m.random_below(4) * 33 + 1;
      m.upd_gap_percent = m.random_below(3) * 30;
      ring_traffic_on = 1'b1;
      fork
        ring_traffic(1, 30, 1'b0);
      join_none
      for (int i = m.random_below(4); i > 0; i--)
        m.update_round(m.random_engines(1), m.random_bits(), 4);
      wait_cycles(100 + m.random_below(2500));
      kind = m.random_below(6);
      if (kind == 1 || kind == 5) begin
        wait_quiet();
        wait_cycles(m.random_below(50));
      end
      m.key_rate = 100;
      m.upd_gap_percent = 0;
      if (kind != 0 && kind != 1)
        ring_traffic_on = 1'b0;
      #(0.07 + 0.01 * m.random_below(40));
      case (kind)
        0, 1: begin
          m.keep_tables_on_reset = kind == 1;
          core_reset_assert();
          if (kind == 1)
            m.repoint_dormant();
          else
            m.emit_stage(m.random_below(4), m.random_below(4), m.random64());
          #(60.0 - 0.02);
          core_reset_release();
          check_first_access(1'b1, 1'b1);
        end
        2: begin
          ring_reset(30.0);
          ring_first_frame();
        end
        3: begin
          fork
            begin
              ring_reset(30.0);
              ring_first_frame();
            end
            begin
              core_reset_assert();
              m.emit_stage(m.random_below(4), m.random_below(4), m.random64());
              #(60.0 - 0.02);
              core_reset_release();
              check_first_access(1'b1, 1'b1);
            end
          join
        end
        4: begin
          offset = m.random_below(81) - 40;
          fork
            begin
              if (offset > 0)
                #(offset);
              ring_reset(30.0);
              ring_first_frame();
            end
            begin
              if (offset < 0)
                #(-offset);
              core_reset_assert();
              m.emit_stage(m.random_below(4), m.random_below(4), m.random64());
              #(60.0 - 0.02);
              core_reset_release();
              check_first_access(1'b1, 1'b1);
            end
          join
        end
        default: begin
          stop_ring_traffic();
          id = m.ring_write_send(REG_CONTROL, 8'h00, 12);
          while (m.frame_tick[id] < 0)
            @(negedge ring_clk);
          #(m.random_below(120) + 0.3);
          m.keep_tables_on_reset = 1'b1;
          core_reset_assert();
          m.repoint_dormant();
          #(60.0 - 0.02);
          core_reset_release();
          check_first_access(1'b1, 1'b1);
          ring_write_finish(id, status);
          #150;
          settle_control();
          if (!m.control_truth)
            ring_write_landed(REG_CONTROL, 8'h01);
        end
      endcase
      m.keep_tables_on_reset = 1'b0;
      stop_ring_traffic();
      if (kind != 1 && kind != 2 && kind != 5)
        m.update_round(4'hf, m.random_bits(), 4);
      wait_quiet();
      #300;
      ring_check(REG_ERRORS);
      ring_check(REG_STATUS);
      ring_check(REG_LOOKUPS);
      ring_write_landed(REG_ERRORS, 8'h0f);
    end
    finish_run();
  endtask

  // every command with upd_addr[13:11] set, which the interface document reserves and the
  // design ignores: tables, counts and error flags must be those of the same commands with them clear
  task automatic test_reserved();
    logic [7:0] value;
    bit ok;
    start_up();
    m.key_rate = 100;

    m.reserved_fill = 1;
    m.load_case("base", 1'b0);
    wait_quiet();
    wait_cycles(1500);

    m.reserved_fill = 2;
    m.load_case("update", 1'b0);
    wait_quiet();
    wait_cycles(1500);

    // the bench's own tables start from a core reset, as its allocator does not know the cases
    #(0.37);
    core_reset(60.0);
    check_first_access(1'b1, 1'b0);
    m.update_round(4'hf, 3, 4);
    wait_quiet();
    for (int i = 0; i < 8; i++)
      m.rewrite_in_place(m.random_below(4));
    m.update_round(1 << m.random_below(4), 2, 3);
    wait_quiet();
    wait_cycles(800);

    // well-formed commands leave bad_command clear and count as usual
    #300;
    ring_read(REG_ERRORS, value, ok);
    if (ok && value[2] !== 1'b0)
      m.fail($sformatf("ERRORS read %02h: bad_command set by well-formed commands with upd_addr[13:11] set",
                       value));
    ring_check(REG_WRITES);
    ring_check(REG_WRITES + 1);
    ring_check(REG_COMMITS);
    ring_check(REG_COMMITS + 1);

    // malformed commands stay malformed
    for (int i = 0; i < 6; i++)
      m.emit_bad_command();
    m.rewrite_in_place(m.random_below(4));
    wait_quiet();
    #300;
    ring_read(REG_ERRORS, value, ok);
    if (ok && value[2] !== 1'b1)
      m.fail($sformatf("ERRORS read %02h: malformed commands with upd_addr[13:11] set left bad_command clear",
                       value));
    ring_write_landed(REG_ERRORS, 8'h04);
    ring_check(REG_WRITES);
    ring_check(REG_WRITES + 1);
    m.reserved_fill = 0;
    finish_run();
  endtask

  // reads both bytes of a count with the core quiet, so the value must equal the model's count
  // modulo 65,536
  task automatic read_count(logic [5:0] register, string name, longint count,
                            output logic [15:0] value);
    logic [7:0] low;
    logic [7:0] high;
    bit low_ok;
    bit high_ok;
    ring_read(register, low, low_ok);
    ring_read(register + 6'd1, high, high_ok);
    value = {high, low};
    if (!low_ok || !high_ok)
      m.fail($sformatf("%s: read aborted", name));
    else if (value !== 16'(count))
      m.fail($sformatf("%s read %04h after %0d counted, expected %04h", name, value, count, 16'(count)));
    else
      $display("%s read %04h after %0d counted", name, value, count);
  endtask

  task automatic check_wrapped(string name, logic [15:0] first, logic [15:0] second);
    if (!(first > 16'hff00 && second < 16'h0100))
      m.fail($sformatf("%s went from %04h to %04h, not through the wrap", name, first, second));
  endtask

  // keys until the model's count of lookups (hits clear) or hits (hits set) reaches target
  task automatic keys_until(bit hits, int target);
    m.key_rate = 100;
    while ((hits ? m.hits_since_reset : m.lookups_since_reset) < target)
      @(negedge clk);
    m.key_rate = 0;
    wait_cycles(LATENCY + 8);
    #300;
  endtask

  // each of the four counts driven past 65,535 and read through the ring on both sides of the wrap
  task automatic test_count_wrap();
    localparam int WRAP = 65536;
    node_t word;
    logic [15:0] writes_before;
    logic [15:0] writes_after;
    logic [15:0] commits_before;
    logic [15:0] commits_after;
    logic [15:0] lookups_before;
    logic [15:0] lookups_after;
    logic [15:0] hits_before;
    logic [15:0] hits_after;
    int pairs;
    start_up();
    m.key_rate = 0;

    // writes and commits: one node write and one commit every 16 cycles or so, into empty roots,
    // so that nothing the writes touch is reachable
    word = m.random64();
    pairs = 0;
    while (m.commits_since_reset < WRAP + 24 || m.writes_since_reset < WRAP + 24) begin
      while (m.soft_ctrl.size() > 6)
        @(negedge clk);
      m.emit_node_write(pairs % 4, 1 + (pairs / 4) % 3, m.random_below(256), word);
      m.emit_commit();
      pairs++;
      if (pairs == WRAP - 8) begin
        wait_quiet();
        #300;
        read_count(REG_WRITES, "WRITES", m.writes_since_reset, writes_before);
        read_count(REG_COMMITS, "COMMITS", m.commits_since_reset, commits_before);
      end
    end
    wait_quiet();
    #300;
    read_count(REG_WRITES, "WRITES", m.writes_since_reset, writes_after);
    read_count(REG_COMMITS, "COMMITS", m.commits_since_reset, commits_after);
    check_wrapped("WRITES", writes_before, writes_after);
    check_wrapped("COMMITS", commits_before, commits_after);

    // lookups and hits on a live table
    m.key_hit_percent = 97;
    m.key_near_percent = 0;
    m.update_round(4'hf, 3, 4);
    wait_quiet();
    keys_until(1'b0, WRAP - 64);
    read_count(REG_LOOKUPS, "LOOKUPS", m.lookups_since_reset, lookups_before);
    keys_until(1'b1, WRAP - 64);
    read_count(REG_HITS, "HITS", m.hits_since_reset, hits_before);
    keys_until(1'b1, WRAP + 64);
    read_count(REG_HITS, "HITS", m.hits_since_reset, hits_after);
    read_count(REG_LOOKUPS, "LOOKUPS", m.lookups_since_reset, lookups_after);
    check_wrapped("HITS", hits_before, hits_after);

    // fewer keys hit than go in, so LOOKUPS is well past its wrap by now
    if (m.lookups_since_reset < WRAP || lookups_after >= lookups_before)
      m.fail($sformatf("LOOKUPS went from %04h to %04h, not through the wrap", lookups_before,
                       lookups_after));
    finish_run();
  endtask

  // node addresses
  // The chip ties the strap, and its value may change only while ring_rst_n is asserted.

  task automatic set_addresses(logic [7:0] node, logic [7:0] second);
    if (ring_rst_n !== 1'b0 || node == second)
      $fatal(1, "bench: addresses %02h and %02h set with ring_rst_n %b", node, second, ring_rst_n);
    ring_node_address = node;
    second_address = second;
    m.node_address = node;
    m.second_address = second;
    $display("%0.0f ns: dut at %02h, second node at %02h", $realtime, node, second);
  endtask

  task automatic readdress(logic [7:0] node, logic [7:0] second);
    #(0.29);
    ring_reset_assert();
    #10.0;
    set_addresses(node, second);
    #(20.0 - 0.02);
    ring_reset_release();
    ring_first_frame();
  endtask

  int second_frames = 0;

  task automatic second_send(int operation, logic [5:0] register, logic [7:0] value, output int id);
    id = m.ring_send(m.second_address, ring_op(operation, register), value, 8'h00, 0, 1);
    second_frames++;
  endtask

  task automatic second_frame(int operation, logic [5:0] register, logic [7:0] value);
    int id;
    second_send(operation, register, value, id);
    ring_wait(id);
  endtask

  // a read of dut and a frame to the second node one idle cycle behind it
  task automatic read_pair(logic [5:0] register, int operation, logic [5:0] second_register);
    int id;
    int other;
    id = m.ring_send(m.node_address, ring_op(0, register), 8'(m.random_below(256)), 8'h00, 0, 1);
    second_send(operation, second_register, 8'(m.random_below(256)), other);
    ring_wait(other);
    if (m.frame_aborted[id])
      return;
    #(6.0 * period + 0.1);
    m.judge_read(id);
  endtask

  // a write to dut with a frame to the second node one idle cycle behind it
  task automatic write_pair(logic [5:0] register, logic [7:0] value, int operation,
                            logic [5:0] second_register, logic [7:0] second_value);
    int id;
    int other;
    logic [7:0] status;
    id = m.ring_write_send(register, value, 12);
    second_send(operation, second_register, second_value, other);
    ring_write_finish(id, status);
    ring_wait(other);
    if (status !== ANSWERED)
      m.fail($sformatf("write to %02h beside a frame to the second node answered %02h", register,
                       status));
  endtask

  task automatic check_second_answers(int first_answers);
    if (m.second_answers - first_answers != second_frames)
      m.fail($sformatf("second node answered %0d of %0d frames", m.second_answers - first_answers,
                       second_frames));
  endtask

  // Frames to both nodes, reads and writes interleaved, at four straps. Each second node address
  // is one bit away from the strap, or its complement, so that a strap bit that dut misreads
  // makes it answer the second node's frames.
  task automatic test_two_nodes();
    logic [7:0] straps[4];
    logic [7:0] seconds[4];
    logic [7:0] other;
    int first_answers;
    start_up();
    m.key_rate = 50;
    m.update_round(4'hf, 2, 3);
    wait_quiet();
    do
      other = 8'(2 + m.random_below(253));
    while (~other == 8'h10 || ~other == 8'h03 || ~other == 8'hf7);
    straps = '{8'h00, 8'h01, 8'hff, other};
    seconds = '{8'h10, 8'h03, 8'hf7, ~other};
    first_answers = m.second_answers;
    second_frames = 0;
    for (int round = 0; round < 4; round++) begin
      readdress(straps[round], seconds[round]);
      wait_quiet();
      #300;
      m.upd_strict = 1'b1;
      m.background_stage_percent = 30;
      ring_check_all();
      for (int r = 0; r < 12; r++)
        second_frame(0, 6'(r), 8'(m.random_below(256)));

      for (int i = 0; i < 24; i++) begin
        case (m.random_below(6))
          0: ring_check(6'(m.random_below(12)));
          1: second_frame(m.random_below(2), 6'(m.random_below(12)), 8'(m.random_below(256)));
          2: second_frame(m.random_below(4), 6'(m.random_below(64)), 8'(m.random_below(256)));
          3: read_pair(6'(m.random_below(12)), m.random_below(2), 6'(m.random_below(16)));
          4: write_pair(REG_CONTROL, 8'h01, 1, REG_CONTROL, 8'h00);
          default: write_pair(REG_ERRORS, 8'h0f, 1, REG_ERRORS, 8'(m.random_below(256)));
        endcase
      end

      // a CONTROL write to one node must not reach the other
      ring_write_landed(REG_CONTROL, 8'h00);
      second_frame(1, REG_CONTROL, 8'h01);
      read_pair(REG_CONTROL, 0, REG_CONTROL);
      #300;
      ring_check(REG_CONTROL);
      ring_check(REG_STATUS);
      write_pair(REG_CONTROL, 8'h01, 1, REG_CONTROL, 8'h00);
      second_frame(1, REG_CONTROL, 8'h00);
      #300;
      ring_check(REG_CONTROL);
      ring_check(REG_STATUS);
      ring_check(REG_ERRORS);
      m.upd_strict = 1'b0;
      m.background_stage_percent = 0;
    end
    check_second_answers(first_answers);
    $display("two nodes: %0d frames to the second node answered by it alone", second_frames);
    finish_run();
  endtask

  // four frames to nobody, one idle cycle apart
  task automatic stray_frames(logic [7:0] address, bit enable, bit errors_set);
    int id;
    if (address == m.node_address || address == m.second_address)
      return;
    void'(m.ring_send(address, ring_op(0, 6'(m.random_below(12))), 8'(m.random_below(256)), 8'h00, 0, 1));
    void'(m.ring_send(address, ring_op(1, REG_CONTROL), {7'(m.random_below(128)), !enable}, 8'h00, 0, 1));
    void'(m.ring_send(address, ring_op(1, REG_ERRORS), errors_set ? 8'hff : 8'(m.random_below(256)), 8'h00,
                      0, 1));
    id = m.ring_send(address, ring_op(errors_set ? 0 : 2 + m.random_below(2), 6'(12 + m.random_below(52))),
                     8'(m.random_below(256)), 8'(m.random_below(256)), m.random_below(3), 1);
    ring_wait(id);
  endtask

  task automatic stray_sweep(bit enable, bit errors_set);
    for (int k = 0; k < 8; k++) begin
      stray_frames(m.node_address ^ (8'h01 << k), enable, errors_set);
      stray_frames(m.second_address ^ (8'h01 << k), enable, errors_set);
    end
    for (int i = 0; i < 6; i++)
      stray_frames(8'(m.random_below(256)), enable, errors_set);
    stray_frames(~m.node_address, enable, errors_set);
  endtask

  // Frames addressed to neither node, among them every address one bit away from each node's,
  // must pass both unchanged and leave the core as it was: CONTROL writes of the other value,
  // ERRORS writes with flags clear and then set, missing registers and reserved operations.
  task automatic test_no_node();
    logic [7:0] value;
    bit ok;
    logic [7:0] node;
    start_up();
    m.key_rate = 50;
    m.update_round(4'hf, 2, 3);
    wait_quiet();
    #300;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        node = 8'(m.random_below(256));
        readdress(node, node ^ 8'(1 + m.random_below(255)));
        wait_quiet();
        #300;
      end
      ring_write_landed(REG_ERRORS, 8'h0f);
      #300;
      m.upd_strict = 1'b1;
      m.background_stage_percent = 30;
      stray_sweep(1'b1, 1'b0);
      #300;
      ring_check_all();

      // error flags set and updates off, so that a stray clearing or enabling write would show
      m.upd_strict = 1'b0;
      m.background_stage_percent = 0;
      m.emit_bad_command();
      wait_quiet();
      ring_read(6'h3f, value, ok);
      ring_write_landed(REG_CONTROL, 8'h00);
      #300;
      ring_check(REG_ERRORS);
      stray_sweep(1'b0, 1'b1);
      #300;
      ring_check_all();
      ring_write_landed(REG_CONTROL, 8'h01);
      wait_quiet();
    end
    if (m.second_answers != 0)
      m.fail($sformatf("second node answered %0d frames", m.second_answers));
    finish_run();
  endtask

  // hold_copies

  localparam logic [5:0] COPY_REGISTERS[11] = '{REG_CONTROL, REG_STATUS, REG_ERRORS, 6'h04, 6'h05,
                                                6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B};

  // bits of each register that come from the copies
  function automatic logic [7:0] copy_mask(logic [5:0] register);
    case (register)
      REG_CONTROL: return 8'h01;
      REG_STATUS: return 8'h07;
      REG_ERRORS: return 8'h04;
      default: return 8'hff;
    endcase
  endfunction

  task automatic expect_register(logic [5:0] register, logic [7:0] mask, logic [7:0] expected,
                                 string what);
    logic [7:0] value;
    bit ok;
    ring_read(register, value, ok);
    if (!ok || (value & mask) !== expected)
      m.fail($sformatf("%s: register %02h read %02h, expected %02h under mask %02h", what, register,
                       value, expected, mask));
  endtask

  task automatic expect_hold(bit expected, string what);
    expect_register(REG_CONTROL, 8'h02, {6'b0, expected, 1'b0}, what);
  endtask

  task automatic read_copies(output logic [7:0] values[11]);
    bit ok;
    foreach (COPY_REGISTERS[i]) begin
      ring_read(COPY_REGISTERS[i], values[i], ok);
      if (!ok)
        m.fail($sformatf("read of register %02h cut", COPY_REGISTERS[i]));
    end
  endtask

  // every copy must read as it did when the hold began
  task automatic compare_copies(logic [7:0] held[11], string what);
    logic [7:0] values[11];
    read_copies(values);
    foreach (COPY_REGISTERS[i])
      if ((values[i] & copy_mask(COPY_REGISTERS[i])) !== (held[i] & copy_mask(COPY_REGISTERS[i])))
        m.fail($sformatf("%s: register %02h read %02h while held, %02h before", what, COPY_REGISTERS[i],
                         values[i], held[i]));
  endtask

  // the first byte comes at or after the given time
  task automatic read_after(logic [5:0] register, real when, output logic [7:0] value);
    bit ok;
    if ($realtime < when - 5.0)
      #(when - 5.0 - $realtime);
    ring_read(register, value, ok);
    if (!ok)
      m.fail($sformatf("read of register %02h cut", register));
  endtask

  task automatic control_write(logic [7:0] value, output int id);
    logic [7:0] status;
    id = m.ring_write_send(REG_CONTROL, value, 10);
    ring_write_finish(id, status);
    if (status !== ANSWERED)
      m.fail($sformatf("write of %02h to CONTROL answered %02h", value, status));
  endtask

  // each written value must show in bit 1 of the very next frame
  task automatic hold_values();
    logic [7:0] values[$];
    logic [7:0] status;
    bit expected;
    int id;
    int read;
    $display("%0.0f ns: values written to CONTROL", $realtime);
    values = '{8'hfe, 8'hff, 8'h06, 8'h0a, 8'h02, 8'h03, 8'h00, 8'h01, 8'h0e, 8'h07, 8'h0b, 8'h12,
               8'h42, 8'hf3, 8'h83, 8'h22};
    for (int i = 0; i < 16; i++)
      values.push_back(8'(m.random_below(256)));
    foreach (values[i]) begin
      expected = values[i][3:2] == 2'b00 && values[i][1];
      ring_write_landed(REG_CONTROL, expected ? 8'h01 : 8'h03);
      id = m.ring_write_send(REG_CONTROL, values[i], 10);
      read = m.ring_send(m.node_address, ring_op(0, REG_CONTROL), 8'(m.random_below(256)), 8'h00, 0, 1);
      ring_write_finish(id, status);
      if (status !== ANSWERED)
        m.fail($sformatf("write of %02h to CONTROL answered %02h", values[i], status));
      ring_wait(read);
      #(6.0 * period + 0.1);
      m.judge_read(read);
      if (m.frame_data[read][1] !== expected)
        m.fail($sformatf("write of %02h to CONTROL, next frame read %02h", values[i], m.frame_data[read]));
    end
    ring_write_landed(REG_CONTROL, 8'h01);
    wait_quiet();
  endtask

  // Held while LOOKUPS passes a carry of its low byte: every byte must come from one refresh and
  // stay, and once cleared the next refresh must show within 100 ns.
  task automatic hold_carry();
    logic [7:0] held[11];
    logic [7:0] first_byte;
    logic [7:0] second_byte;
    int target;
    int id;
    $display("%0.0f ns: hold across a carry of LOOKUPS", $realtime);
    m.key_rate = 100;
    for (int round = 0; round < 16; round++) begin
      if (round % 4 == 1)
        m.update_round(m.random_engines(1), m.random_bits(), 3);
      target = ((m.lookups_since_reset + 40) & ~255) + 196 + 8 * round;
      if (target < m.lookups_since_reset + 20)
        target += 256;
      while (m.lookups_since_reset < target)
        @(negedge clk);
      control_write(8'h03, id);
      read_copies(held);
      for (int i = 3; i < 11; i += 2)
        m.check_held_pair(COPY_REGISTERS[i], {held[i + 1], held[i]});
      wait_ring(m.random_below(20));
      compare_copies(held, "hold across a carry");
      control_write(8'h01, id);
      read_after(REG_LOOKUPS + 6'(round % 2), m.frame_start[id] + 140.0, first_byte);
      read_after(REG_LOOKUPS + 6'(1 - round % 2), $realtime, second_byte);
      if (first_byte === held[3 + round % 2] && second_byte === held[4 - round % 2])
        m.fail("LOOKUPS unchanged after the hold was cleared");
    end
    wait_quiet();
  endtask

  // writes and clears taken while held land in the core and show once the hold is cleared
  task automatic hold_writes();
    logic [7:0] value;
    logic [7:0] status;
    bit ok;
    int id;
    int other;
    $display("%0.0f ns: CONTROL writes and bad_command clears while held", $realtime);
    m.key_rate = 50;
    ring_write_landed(REG_ERRORS, 8'h0f);
    #300;

    // update_enable 1 and bad_command 0 held, then both changed in the core
    control_write(8'h03, id);
    m.emit_bad_command();
    wait_quiet();
    control_write(8'h02, id);
    #300;
    if (upd_ready !== 1'b0)
      m.fail("update_enable written 0 while held has not reached the core");
    expect_register(REG_CONTROL, 8'hff, 8'h03, "update_enable written 0 while held");
    expect_register(REG_STATUS, 8'h0c, 8'h04, "update_enable written 0 while held");
    expect_register(REG_ERRORS, 8'hff, 8'h00, "bad command while held");

    // the ring-domain flags and the core reset bit stay live
    ring_read(6'h2c, value, ok);
    expect_register(REG_ERRORS, 8'h0b, 8'h08, "bad_register set while held");
    id = m.ring_write_send(REG_CONTROL, 8'h02, 10);
    other = m.ring_write_send(REG_CONTROL, 8'h02, 5);
    ring_write_finish(id, status);
    ring_write_finish(other, status);
    if (status !== BUSY)
      m.fail($sformatf("write 5 ring cycles after another answered %02h", status));
    expect_register(REG_ERRORS, 8'h0b, 8'h09, "ring_busy set while held");
    ring_write_landed(REG_ERRORS, 8'h09);
    expect_register(REG_ERRORS, 8'h0f, 8'h00, "ring_busy and bad_register cleared while held");

    // cleared: both show within 100 ns
    control_write(8'h00, id);
    read_after(REG_CONTROL, m.frame_start[id] + 140.0, value);
    if (value !== 8'h00)
      m.fail($sformatf("CONTROL read %02h 100 ns after the hold was cleared, expected 00", value));
    expect_register(REG_STATUS, 8'h04, 8'h00, "hold cleared");
    expect_register(REG_ERRORS, 8'h04, 8'h04, "hold cleared");

    // update_enable 0 and bad_command 1 held, then both changed in the core
    control_write(8'h02, id);
    ring_write_landed(REG_ERRORS, 8'h04);
    control_write(8'h03, id);
    #300;
    if (upd_ready !== 1'b1)
      m.fail("update_enable written 1 while held has not reached the core");
    expect_register(REG_CONTROL, 8'hff, 8'h02, "update_enable written 1 while held");
    expect_register(REG_STATUS, 8'h04, 8'h00, "update_enable written 1 while held");
    expect_register(REG_ERRORS, 8'h04, 8'h04, "bad_command cleared while held");

    control_write(8'h01, id);
    read_after(REG_ERRORS, m.frame_start[id] + 140.0, value);
    if (value[2] !== 1'b0)
      m.fail($sformatf("ERRORS read %02h 100 ns after the hold was cleared, bad_command still set", value));
    read_after(REG_STATUS, $realtime, value);
    if (value[2] !== 1'b1)
      m.fail($sformatf("STATUS read %02h after the hold was cleared, update_enable clear", value));
    expect_register(REG_CONTROL, 8'hff, 8'h01, "hold cleared");
    wait_quiet();
  endtask

  // busy, error and refused writes, writes to ERRORS, reads and frames for other nodes
  task automatic hold_unchanged();
    logic [7:0] flip;
    logic [7:0] status;
    int id;
    int other;
    $display("%0.0f ns: frames that leave hold_copies as it is", $realtime);
    m.key_rate = 100;
    for (int hold = 0; hold < 2; hold++) begin
      ring_write_landed(REG_CONTROL, hold ? 8'h03 : 8'h01);
      flip = hold ? 8'h01 : 8'h03;

      id = m.ring_write_send(REG_CONTROL, hold ? 8'h03 : 8'h01, 10);
      other = m.ring_write_send(REG_CONTROL, flip, 5);
      ring_write_finish(id, status);
      ring_write_finish(other, status);
      if (status !== BUSY)
        m.fail($sformatf("write 5 ring cycles after another answered %02h", status));
      expect_hold(hold, "busy write");

      for (int operation = 2; operation < 4; operation++) begin
        id = m.ring_send(m.node_address, ring_op(operation, REG_CONTROL), flip, 8'h00, 0, 1);
        ring_wait(id);
        if (m.frame_status[id] !== ERROR)
          m.fail($sformatf("reserved operation answered %02h", m.frame_status[id]));
        m.bad_register_flag = 1'b1;
      end
      for (int r = 0; r < 12; r++)
        if (!register_writable(6'(r)))
          ring_write(6'(r), flip, status);
      ring_write(6'h0c, flip, status);
      ring_write(6'h3f, flip, status);
      ring_write(6'(13 + m.random_below(50)), flip, status);
      expect_hold(hold, "error writes");

      ring_write_landed(REG_ERRORS, hold ? 8'h09 : 8'h03);
      ring_write_landed(REG_ERRORS, hold ? 8'h01 : 8'h02);
      ring_write_landed(REG_ERRORS, 8'h08);
      expect_hold(hold, "writes to ERRORS");

      for (int k = 0; k < 8; k++) begin
        id = m.ring_send(m.node_address ^ (8'h01 << k), ring_op(1, REG_CONTROL), flip, 8'h00, 0, 1);
        ring_wait(id);
      end
      id = m.ring_send(m.node_address, ring_op(0, REG_CONTROL), flip, 8'h00, 0, 1);
      ring_wait(id);
      #(6.0 * period + 0.1);
      m.judge_read(id);
      expect_hold(hold, "reads and frames for other nodes");

      #(0.37);
      core_reset_assert();
      #60;
      ring_write(REG_CONTROL, flip, status);
      if (status !== ERROR)
        m.fail($sformatf("write to CONTROL during a core reset answered %02h", status));
      expect_hold(hold, "write refused during a core reset");
      core_reset_release();
      check_first_access(1'b1, 1'b0);
      ring_write_landed(REG_ERRORS, 8'h02);
      expect_hold(hold, "core reset");
      m.update_round(4'hf, 2, 3);
      wait_quiet();
    end
    ring_write_landed(REG_CONTROL, 8'h01);
  endtask

  // dut held, the second node answering its own frames beside it
  task automatic hold_two_nodes();
    logic [7:0] held[11];
    int first_answers;
    logic [7:0] other;
    int id;
    $display("%0.0f ns: hold in dut, second node beside it", $realtime);
    first_answers = m.second_answers;
    second_frames = 0;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        other = 8'(m.random_below(256));
        readdress(other, ~other);
        wait_quiet();
      end
      #300;
      control_write(8'h03, id);
      read_copies(held);
      for (int i = 0; i < 16; i++) begin
        case (m.random_below(4))
          0: read_pair(COPY_REGISTERS[m.random_below(11)], m.random_below(2), 6'(m.random_below(12)));
          1: second_frame(1, REG_CONTROL, m.chance(50) ? 8'h00 : 8'hfe);
          2: write_pair(REG_CONTROL, 8'h03, 1, REG_CONTROL, 8'h01);
          default: second_frame(0, REG_CONTROL, 8'(m.random_below(256)));
        endcase
      end
      expect_hold(1'b1, "second node written beside a held dut");
      compare_copies(held, "second node written beside a held dut");
      control_write(8'h01, id);
      second_frame(1, REG_CONTROL, 8'h03);
      write_pair(REG_CONTROL, 8'h01, 1, REG_CONTROL, 8'h02);
      read_pair(REG_CONTROL, 1, REG_CONTROL);
      expect_hold(1'b0, "second node set beside a dut not held");
      #300;
      ring_check_all();
    end
    check_second_answers(first_answers);
  endtask

  task automatic test_hold();
    if (!continued)
      start_up();
    m.key_rate = 100;
    m.update_round(4'hf, 3, 4);
    wait_quiet();
    #300;
    ring_check_all();
    expect_register(REG_ID, 8'hff, ID_VALUE, "ID");
    hold_values();
    hold_carry();
    hold_writes();
    hold_unchanged();
    hold_two_nodes();
    $display("held count reads checked against the count history: %0d bytes, %0d pairs", m.held_reads,
             m.held_pairs);
    if (m.held_reads == 0 || m.held_pairs == 0)
      m.fail("no held count read was checked against the count history");
    finish_run();
  endtask

  // rst_n while held: hold_copies stays, and so do the copies
  task automatic hold_core_reset();
    logic [7:0] held[11];
    logic [7:0] status;
    logic [7:0] value;
    logic [15:0] count;
    int id;
    $display("%0.0f ns: core reset while held", $realtime);
    for (int round = 0; round < 3; round++) begin
      m.key_rate = 100;
      m.update_round(4'hf, 2, 3);
      wait_quiet();
      #300;
      control_write(8'h03, id);
      read_copies(held);
      #(0.33 + 7.0 * round);
      core_reset_assert();
      #60;
      compare_copies(held, "core in reset");
      expect_register(REG_STATUS, 8'h08, 8'h08, "core in reset while held");
      ring_write(REG_CONTROL, 8'h00, status);
      if (status !== ERROR)
        m.fail($sformatf("write to CONTROL during a core reset answered %02h", status));
      expect_register(REG_ERRORS, 8'h02, 8'h02, "write refused while held");
      expect_hold(1'b1, "core reset while held");
      #(100.0 * round);
      core_reset_release();
      check_first_access(1'b1, 1'b0);
      #100;
      expect_register(REG_STATUS, 8'h08, 8'h00, "core out of reset while held");
      m.update_round(4'hf, 2, 3);
      wait_quiet();
      compare_copies(held, "after a core reset while held");
      m.key_rate = 0;
      wait_quiet();

      // cleared: the counts since the reset
      control_write(8'h01, id);
      read_after(REG_LOOKUPS, m.frame_start[id] + 140.0, value);
      read_count(REG_LOOKUPS, "LOOKUPS", m.lookups_since_reset, count);
      read_count(REG_HITS, "HITS", m.hits_since_reset, count);
      read_count(REG_WRITES, "WRITES", m.writes_since_reset, count);
      read_count(REG_COMMITS, "COMMITS", m.commits_since_reset, count);
      ring_write_landed(REG_ERRORS, 8'h02);
    end
  endtask

  // a write answered, then withdrawn by rst_n, keeps what it wrote to hold_copies
  task automatic hold_withdrawn();
    logic [7:0] status;
    bit hold;
    bit seen_low;
    int id;
    $display("%0.0f ns: writes withdrawn by a core reset", $realtime);
    m.key_rate = 100;
    m.update_round(4'hf, 2, 3);
    wait_quiet();
    m.keep_tables_on_reset = 1'b1;
    for (int round = 0; round < 12; round++) begin
      hold = round % 2 == 0;
      ring_write_landed(REG_CONTROL, hold ? 8'h01 : 8'h03);
      while (!m.control_known($realtime - 10.0) || m.ring_tick - m.last_write_tick < 14)
        @(negedge ring_clk);
      m.ring_earliest_tick = m.ring_tick + 4;
      id = m.ring_write_send(REG_CONTROL, hold ? 8'h02 : 8'h00, 12);
      #(m.frame_planned[id] + 41.0 + 2.0 * round + 0.3 - $realtime);
      core_reset_assert();
      m.repoint_dormant();
      #(60.0 - 0.02);
      core_reset_release();
      check_first_access(1'b1, 1'b1);
      ring_write_finish(id, status);
      if (status !== ANSWERED)
        m.fail($sformatf("write before the core reset answered %02h", status));
      wait_quiet();
      seen_low = 1'b0;
      repeat (40) begin
        @(negedge clk);
        seen_low = seen_low || upd_ready !== 1'b1;
      end
      if (seen_low)
        m.fail("update_enable 0 of a write withdrawn by a core reset has landed");
      expect_hold(hold, "write withdrawn by a core reset");
      ring_write_landed(REG_ERRORS, 8'h02);
    end
    m.keep_tables_on_reset = 1'b0;
    ring_write_landed(REG_CONTROL, 8'h01);
  endtask

  // ring_rst_n at each ring cycle of four held reads one idle cycle apart
  task automatic hold_ring_reset_reads();
    logic [5:0] registers[4];
    logic [7:0] value;
    int first;
    int id;
    $display("%0.0f ns: ring reset across held reads", $realtime);
    m.key_rate = 100;
    for (int position = 0; position < 21; position++) begin
      control_write(8'h03, id);
      wait_ring(2 + m.random_below(4));
      registers = '{REG_LOOKUPS, REG_LOOKUPS + 6'd1, REG_CONTROL, COPY_REGISTERS[m.random_below(11)]};
      first = -1;
      foreach (registers[i]) begin
        id = m.ring_send(m.node_address, ring_op(0, registers[i]), 8'(m.random_below(256)), 8'h00, 0, 1);
        if (first < 0)
          first = id;
      end
      #(m.frame_planned[first] + 10.0 * position + 0.3 - $realtime);
      ring_reset_assert();
      #(30.0 - 0.02);
      ring_reset_release();
      ring_first_frame();
      for (int i = first; i <= id; i++)
        if (!m.frame_aborted[i])
          m.judge_read(i);
      expect_hold(1'b0, $sformatf("ring reset at ring cycle %0d of held reads", position));
      #150;
      read_after(REG_LOOKUPS + 6'(position % 2), $realtime, value);
      expect_hold(1'b0, "after a ring reset");
    end
  endtask

  // ring_rst_n swept over a CONTROL write in flight, with the hold set
  task automatic hold_ring_reset_write();
    logic [7:0] status;
    bit enable;
    int id;
    $display("%0.0f ns: ring reset with a CONTROL write in flight while held", $realtime);
    m.key_rate = 50;
    for (int offset = 0; offset < 120; offset += 2) begin
      ring_write_landed(REG_CONTROL, 8'h03);
      while (!m.control_known($realtime - 10.0))
        @(negedge ring_clk);
      m.ring_earliest_tick = m.ring_tick + 2;
      id = m.ring_write_send(REG_CONTROL, offset % 4 == 0 ? 8'h02 : 8'h00, 12);
      #(m.frame_planned[id] + offset + 0.3 - $realtime);
      ring_reset_assert();
      m.control_settle = 1.0e12;
      #(30.0 - 0.02);
      ring_reset_release();
      ring_first_frame();
      ring_write_finish(id, status);
      m.control_settle = 1.0e12;
      #150;
      enable = upd_ready;
      m.control_truth = enable;
      m.control_settle = $realtime;
      expect_hold(1'b0, $sformatf("ring reset %0d ns into a CONTROL write", offset));
    end
    ring_write_landed(REG_CONTROL, 8'h01);
    wait_quiet();
  endtask

  task automatic test_hold_resets();
    if (!continued)
      start_up();
    m.key_rate = 100;
    m.update_round(4'hf, 3, 4);
    wait_quiet();
    #300;
    ring_check_all();
    hold_core_reset();
    hold_withdrawn();
    hold_ring_reset_reads();
    hold_ring_reset_write();
    $display("held count reads checked against the count history: %0d bytes, %0d pairs", m.held_reads,
             m.held_pairs);
    if (m.held_reads == 0)
      m.fail("no held count read was checked against the count history");
    finish_run();
  endtask

  function automatic real run_length_ns(string name);
    case (name)
      "workload": return 60000.0;
      "full_load": return 90000.0;
      "ring": return 210000.0;
      "ring_reset": return 270000.0;
      "core_reset": return 120000.0;
      "resets": return 100000.0;
      "count_wrap": return 2000000.0;
      "hold": return 150000.0;
      "hold_resets": return 150000.0;
      default: return 60000.0;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "full_load": test_full_load();
      "commits": test_commits();
      "buckets": test_buckets();
      "ring": begin
        chained = "hold";
        test_ring();
        test_hold();
      end
      "ring_reset": begin
        chained = "hold_resets";
        test_ring_reset();
        test_hold_resets();
      end
      "core_reset": test_core_reset();
      "resets": test_resets();
      "reserved": test_reserved();
      "two_nodes": test_two_nodes();
      "no_node": test_no_node();
      "count_wrap": test_count_wrap();
      "hold": test_hold();
      "hold_resets": test_hold_resets();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
  endtask


  // run control

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    ring_phase = 2.137 + 0.01 * (seed % 97) + 0.5 * (seed % 11);
    m = new(test_name, seed, period);
    m.trace = $test$plusargs("trace");
    m.trace_ports = $test$plusargs("ports");
    void'($value$plusargs("errors=%d", m.error_limit));
    started = 1'b1;
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #5.0 ring_clk = ~ring_clk;
      end
      begin
        #(run_length_ns(test_name));
        $display("BENCH FAIL watchdog: run %s still going at %0.0f ns", test_name, $realtime);
        $fatal(1, "watchdog");
      end
    join_none
    run_test();
  end

  task automatic finish_run();
    m.key_rate = 0;
    m.background_stage_percent = 0;
    wait_quiet();
    wait_cycles(LATENCY + 8);
    if (m.expect_key.size() != 0)
      m.fail($sformatf("%0d keys never returned", m.expect_key.size()));

    // the runs ring and ring_reset go on with the hold cases, so that the sign-off's bench keeps
    // its twelve runs
    if (chained != "") begin
      $display("run %s goes on with the cases of run %s", test_name, chained);
      chained = "";
      continued = 1'b1;
      return;
    end
    if (m.latency_max > 0)
      $display("FIGURE latency_cycles %0d", m.latency_max);
    else
      m.fail("no result to measure latency on");
    if (m.latency_min != m.latency_max)
      m.fail($sformatf("latency varied from %0d to %0d cycles", m.latency_min, m.latency_max));
    $display("run %s seed %0d: %0d results checked (%0d hits), %0d table switches seen, %0d commands, %0d register reads",
             test_name, seed, m.results_checked, m.results_hit, m.table_switches,
             m.command_ctrl.size(), m.register_reads);
    if (m.error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in run %s", m.error_count, test_name);
      $fatal(1, "run failed");
    end
  endtask

endmodule
