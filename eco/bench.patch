diff --git a/tb/pcl_ring_pair_tb.sv b/tb/pcl_ring_pair_tb.sv
index 9a04882..0d42f5c 100644
--- a/tb/pcl_ring_pair_tb.sv
+++ b/tb/pcl_ring_pair_tb.sv
@@ -27,7 +27,7 @@ module pcl_ring_pair_tb;
 
   localparam logic [7:0] FIRST_ADDRESS = 8'h01;
   localparam logic [7:0] SECOND_ADDRESS = 8'h02;
-  localparam logic [7:0] ID_VALUE = 8'hC5;
+  localparam logic [7:0] ID_VALUE = 8'hC6;
   localparam logic [7:0] ANSWERED = 8'h01;
   localparam logic [7:0] READ_ID = 8'h00;
   localparam logic [7:0] READ_CONTROL = 8'h01;
@@ -212,6 +212,41 @@ module pcl_ring_pair_tb;
     frame({name, " CONTROL write 1, second CONTROL"}, SECOND_ADDRESS, READ_CONTROL, 8'h00, 8'h01);
   endtask
 
+  // hold_copies set in one node: its CONTROL and STATUS keep the held refresh while its
+  // update_enable changes, and the other node is untouched
+  task automatic visit_hold(logic [7:0] target);
+    bit first_hit;
+    bit second_hit;
+    string name;
+    first_hit = target == FIRST_ADDRESS;
+    second_hit = target == SECOND_ADDRESS;
+    name = $sformatf("node %02h held", target);
+
+    frame({name, ", CONTROL write 02"}, target, WRITE_CONTROL, 8'h02, 8'h02);
+    #300;
+    check_enables({name, ", CONTROL write 02"}, !first_hit, !second_hit);
+    frame({name, ", first CONTROL"}, FIRST_ADDRESS, READ_CONTROL, 8'h00, first_hit ? 8'h03 : 8'h01);
+    frame({name, ", first STATUS"}, FIRST_ADDRESS, READ_STATUS, 8'h00, 8'h04);
+    frame({name, ", second CONTROL"}, SECOND_ADDRESS, READ_CONTROL, 8'h00, second_hit ? 8'h03 : 8'h01);
+    frame({name, ", second STATUS"}, SECOND_ADDRESS, READ_STATUS, 8'h00, 8'h04);
+
+    frame({name, ", CONTROL write 00"}, target, WRITE_CONTROL, 8'h00, 8'h00);
+    #300;
+    check_enables({name, ", CONTROL write 00"}, !first_hit, !second_hit);
+    frame({name, " and cleared, first CONTROL"}, FIRST_ADDRESS, READ_CONTROL, 8'h00,
+          {7'b0, !first_hit});
+    frame({name, " and cleared, first STATUS"}, FIRST_ADDRESS, READ_STATUS, 8'h00,
+          first_hit ? 8'h00 : 8'h04);
+    frame({name, " and cleared, second CONTROL"}, SECOND_ADDRESS, READ_CONTROL, 8'h00,
+          {7'b0, !second_hit});
+    frame({name, " and cleared, second STATUS"}, SECOND_ADDRESS, READ_STATUS, 8'h00,
+          second_hit ? 8'h00 : 8'h04);
+
+    frame({name, ", CONTROL write 01"}, target, WRITE_CONTROL, 8'h01, 8'h01);
+    #300;
+    check_enables({name, ", CONTROL write 01"}, 1'b1, 1'b1);
+  endtask
+
   initial begin
     #100.3;
     ring_rst_n = 1'b1;
@@ -225,6 +260,10 @@ module pcl_ring_pair_tb;
     visit(8'h00);
     visit(8'h81);
     visit(8'hFF);
+    visit_hold(FIRST_ADDRESS);
+    visit_hold(SECOND_ADDRESS);
+    visit_hold(8'h03);
+    visit_hold(8'hFF);
     if (failures == 0)
       $display("RING PAIR PASS: %0d frames, each answered by its node alone", frames_checked);
     else
diff --git a/tb/pcl_tb.sv b/tb/pcl_tb.sv
index 085e93f..03047e1 100644
--- a/tb/pcl_tb.sv
+++ b/tb/pcl_tb.sv
@@ -135,6 +135,9 @@ module pcl_tb;
   );
 
   string test_name = "workload";
+
+  string chained = "";
+  bit continued = 1'b0;
   int seed = 1;
   real period = 1.0;
   real ring_phase = 3.3;
@@ -1920,14 +1923,512 @@ module pcl_tb;
     finish_run();
   endtask
 
+  // hold_copies
+
+  localparam logic [5:0] COPY_REGISTERS[11] = '{REG_CONTROL, REG_STATUS, REG_ERRORS, 6'h04, 6'h05,
+                                                6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B};
+
+  // bits of each register that come from the copies
+  function automatic logic [7:0] copy_mask(logic [5:0] register);
+    case (register)
+      REG_CONTROL: return 8'h01;
+      REG_STATUS: return 8'h07;
+      REG_ERRORS: return 8'h04;
+      default: return 8'hff;
+    endcase
+  endfunction
+
+  task automatic expect_register(logic [5:0] register, logic [7:0] mask, logic [7:0] expected,
+                                 string what);
+    logic [7:0] value;
+    bit ok;
+    ring_read(register, value, ok);
+    if (!ok || (value & mask) !== expected)
+      m.fail($sformatf("%s: register %02h read %02h, expected %02h under mask %02h", what, register,
+                       value, expected, mask));
+  endtask
+
+  task automatic expect_hold(bit expected, string what);
+    expect_register(REG_CONTROL, 8'h02, {6'b0, expected, 1'b0}, what);
+  endtask
+
+  task automatic read_copies(output logic [7:0] values[11]);
+    bit ok;
+    foreach (COPY_REGISTERS[i]) begin
+      ring_read(COPY_REGISTERS[i], values[i], ok);
+      if (!ok)
+        m.fail($sformatf("read of register %02h cut", COPY_REGISTERS[i]));
+    end
+  endtask
+
+  // every copy must read as it did when the hold began
+  task automatic compare_copies(logic [7:0] held[11], string what);
+    logic [7:0] values[11];
+    read_copies(values);
+    foreach (COPY_REGISTERS[i])
+      if ((values[i] & copy_mask(COPY_REGISTERS[i])) !== (held[i] & copy_mask(COPY_REGISTERS[i])))
+        m.fail($sformatf("%s: register %02h read %02h while held, %02h before", what, COPY_REGISTERS[i],
+                         values[i], held[i]));
+  endtask
+
+  // the first byte comes at or after the given time
+  task automatic read_after(logic [5:0] register, real when, output logic [7:0] value);
+    bit ok;
+    if ($realtime < when - 5.0)
+      #(when - 5.0 - $realtime);
+    ring_read(register, value, ok);
+    if (!ok)
+      m.fail($sformatf("read of register %02h cut", register));
+  endtask
+
+  task automatic control_write(logic [7:0] value, output int id);
+    logic [7:0] status;
+    id = m.ring_write_send(REG_CONTROL, value, 10);
+    ring_write_finish(id, status);
+    if (status !== ANSWERED)
+      m.fail($sformatf("write of %02h to CONTROL answered %02h", value, status));
+  endtask
+
+  // each written value must show in bit 1 of the very next frame
+  task automatic hold_values();
+    logic [7:0] values[$];
+    logic [7:0] status;
+    bit expected;
+    int id;
+    int read;
+    $display("%0.0f ns: values written to CONTROL", $realtime);
+    values = '{8'hfe, 8'hff, 8'h06, 8'h0a, 8'h02, 8'h03, 8'h00, 8'h01, 8'h0e, 8'h07, 8'h0b, 8'h12,
+               8'h42, 8'hf3, 8'h83, 8'h22};
+    for (int i = 0; i < 16; i++)
+      values.push_back(8'(m.random_below(256)));
+    foreach (values[i]) begin
+      expected = values[i][3:2] == 2'b00 && values[i][1];
+      ring_write_landed(REG_CONTROL, expected ? 8'h01 : 8'h03);
+      id = m.ring_write_send(REG_CONTROL, values[i], 10);
+      read = m.ring_send(m.node_address, ring_op(0, REG_CONTROL), 8'(m.random_below(256)), 8'h00, 0, 1);
+      ring_write_finish(id, status);
+      if (status !== ANSWERED)
+        m.fail($sformatf("write of %02h to CONTROL answered %02h", values[i], status));
+      ring_wait(read);
+      #(6.0 * period + 0.1);
+      m.judge_read(read);
+      if (m.frame_data[read][1] !== expected)
+        m.fail($sformatf("write of %02h to CONTROL, next frame read %02h", values[i], m.frame_data[read]));
+    end
+    ring_write_landed(REG_CONTROL, 8'h01);
+    wait_quiet();
+  endtask
+
+  // Held while LOOKUPS passes a carry of its low byte: every byte must come from one refresh and
+  // stay, and once cleared the next refresh must show within 100 ns.
+  task automatic hold_carry();
+    logic [7:0] held[11];
+    logic [7:0] first_byte;
+    logic [7:0] second_byte;
+    int target;
+    int id;
+    $display("%0.0f ns: hold across a carry of LOOKUPS", $realtime);
+    m.key_rate = 100;
+    for (int round = 0; round < 16; round++) begin
+      if (round % 4 == 1)
+        m.update_round(m.random_engines(1), m.random_bits(), 3);
+      target = ((m.lookups_since_reset + 40) & ~255) + 196 + 8 * round;
+      if (target < m.lookups_since_reset + 20)
+        target += 256;
+      while (m.lookups_since_reset < target)
+        @(negedge clk);
+      control_write(8'h03, id);
+      read_copies(held);
+      for (int i = 3; i < 11; i += 2)
+        m.check_held_pair(COPY_REGISTERS[i], {held[i + 1], held[i]});
+      wait_ring(m.random_below(20));
+      compare_copies(held, "hold across a carry");
+      control_write(8'h01, id);
+      read_after(REG_LOOKUPS + 6'(round % 2), m.frame_start[id] + 140.0, first_byte);
+      read_after(REG_LOOKUPS + 6'(1 - round % 2), $realtime, second_byte);
+      if (first_byte === held[3 + round % 2] && second_byte === held[4 - round % 2])
+        m.fail("LOOKUPS unchanged after the hold was cleared");
+    end
+    wait_quiet();
+  endtask
+
+  // writes and clears taken while held land in the core and show once the hold is cleared
+  task automatic hold_writes();
+    logic [7:0] value;
+    logic [7:0] status;
+    bit ok;
+    int id;
+    int other;
+    $display("%0.0f ns: CONTROL writes and bad_command clears while held", $realtime);
+    m.key_rate = 50;
+    ring_write_landed(REG_ERRORS, 8'h0f);
+    #300;
+
+    // update_enable 1 and bad_command 0 held, then both changed in the core
+    control_write(8'h03, id);
+    m.emit_bad_command();
+    wait_quiet();
+    control_write(8'h02, id);
+    #300;
+    if (upd_ready !== 1'b0)
+      m.fail("update_enable written 0 while held has not reached the core");
+    expect_register(REG_CONTROL, 8'hff, 8'h03, "update_enable written 0 while held");
+    expect_register(REG_STATUS, 8'h0c, 8'h04, "update_enable written 0 while held");
+    expect_register(REG_ERRORS, 8'hff, 8'h00, "bad command while held");
+
+    // the ring-domain flags and the core reset bit stay live
+    ring_read(6'h2c, value, ok);
+    expect_register(REG_ERRORS, 8'h0b, 8'h08, "bad_register set while held");
+    id = m.ring_write_send(REG_CONTROL, 8'h02, 10);
+    other = m.ring_write_send(REG_CONTROL, 8'h02, 5);
+    ring_write_finish(id, status);
+    ring_write_finish(other, status);
+    if (status !== BUSY)
+      m.fail($sformatf("write 5 ring cycles after another answered %02h", status));
+    expect_register(REG_ERRORS, 8'h0b, 8'h09, "ring_busy set while held");
+    ring_write_landed(REG_ERRORS, 8'h09);
+    expect_register(REG_ERRORS, 8'h0f, 8'h00, "ring_busy and bad_register cleared while held");
+
+    // cleared: both show within 100 ns
+    control_write(8'h00, id);
+    read_after(REG_CONTROL, m.frame_start[id] + 140.0, value);
+    if (value !== 8'h00)
+      m.fail($sformatf("CONTROL read %02h 100 ns after the hold was cleared, expected 00", value));
+    expect_register(REG_STATUS, 8'h04, 8'h00, "hold cleared");
+    expect_register(REG_ERRORS, 8'h04, 8'h04, "hold cleared");
+
+    // update_enable 0 and bad_command 1 held, then both changed in the core
+    control_write(8'h02, id);
+    ring_write_landed(REG_ERRORS, 8'h04);
+    control_write(8'h03, id);
+    #300;
+    if (upd_ready !== 1'b1)
+      m.fail("update_enable written 1 while held has not reached the core");
+    expect_register(REG_CONTROL, 8'hff, 8'h02, "update_enable written 1 while held");
+    expect_register(REG_STATUS, 8'h04, 8'h00, "update_enable written 1 while held");
+    expect_register(REG_ERRORS, 8'h04, 8'h04, "bad_command cleared while held");
+
+    control_write(8'h01, id);
+    read_after(REG_ERRORS, m.frame_start[id] + 140.0, value);
+    if (value[2] !== 1'b0)
+      m.fail($sformatf("ERRORS read %02h 100 ns after the hold was cleared, bad_command still set", value));
+    read_after(REG_STATUS, $realtime, value);
+    if (value[2] !== 1'b1)
+      m.fail($sformatf("STATUS read %02h after the hold was cleared, update_enable clear", value));
+    expect_register(REG_CONTROL, 8'hff, 8'h01, "hold cleared");
+    wait_quiet();
+  endtask
+
+  // busy, error and refused writes, writes to ERRORS, reads and frames for other nodes
+  task automatic hold_unchanged();
+    logic [7:0] flip;
+    logic [7:0] status;
+    int id;
+    int other;
+    $display("%0.0f ns: frames that leave hold_copies as it is", $realtime);
+    m.key_rate = 100;
+    for (int hold = 0; hold < 2; hold++) begin
+      ring_write_landed(REG_CONTROL, hold ? 8'h03 : 8'h01);
+      flip = hold ? 8'h01 : 8'h03;
+
+      id = m.ring_write_send(REG_CONTROL, hold ? 8'h03 : 8'h01, 10);
+      other = m.ring_write_send(REG_CONTROL, flip, 5);
+      ring_write_finish(id, status);
+      ring_write_finish(other, status);
+      if (status !== BUSY)
+        m.fail($sformatf("write 5 ring cycles after another answered %02h", status));
+      expect_hold(hold, "busy write");
+
+      for (int operation = 2; operation < 4; operation++) begin
+        id = m.ring_send(m.node_address, ring_op(operation, REG_CONTROL), flip, 8'h00, 0, 1);
+        ring_wait(id);
+        if (m.frame_status[id] !== ERROR)
+          m.fail($sformatf("reserved operation answered %02h", m.frame_status[id]));
+        m.bad_register_flag = 1'b1;
+      end
+      for (int r = 0; r < 12; r++)
+        if (!register_writable(6'(r)))
+          ring_write(6'(r), flip, status);
+      ring_write(6'h0c, flip, status);
+      ring_write(6'h3f, flip, status);
+      ring_write(6'(13 + m.random_below(50)), flip, status);
+      expect_hold(hold, "error writes");
+
+      ring_write_landed(REG_ERRORS, hold ? 8'h09 : 8'h03);
+      ring_write_landed(REG_ERRORS, hold ? 8'h01 : 8'h02);
+      ring_write_landed(REG_ERRORS, 8'h08);
+      expect_hold(hold, "writes to ERRORS");
+
+      for (int k = 0; k < 8; k++) begin
+        id = m.ring_send(m.node_address ^ (8'h01 << k), ring_op(1, REG_CONTROL), flip, 8'h00, 0, 1);
+        ring_wait(id);
+      end
+      id = m.ring_send(m.node_address, ring_op(0, REG_CONTROL), flip, 8'h00, 0, 1);
+      ring_wait(id);
+      #(6.0 * period + 0.1);
+      m.judge_read(id);
+      expect_hold(hold, "reads and frames for other nodes");
+
+      #(0.37);
+      core_reset_assert();
+      #60;
+      ring_write(REG_CONTROL, flip, status);
+      if (status !== ERROR)
+        m.fail($sformatf("write to CONTROL during a core reset answered %02h", status));
+      expect_hold(hold, "write refused during a core reset");
+      core_reset_release();
+      check_first_access(1'b1, 1'b0);
+      ring_write_landed(REG_ERRORS, 8'h02);
+      expect_hold(hold, "core reset");
+      m.update_round(4'hf, 2, 3);
+      wait_quiet();
+    end
+    ring_write_landed(REG_CONTROL, 8'h01);
+  endtask
+
+  // dut held, the second node answering its own frames beside it
+  task automatic hold_two_nodes();
+    logic [7:0] held[11];
+    int first_answers;
+    logic [7:0] other;
+    int id;
+    $display("%0.0f ns: hold in dut, second node beside it", $realtime);
+    first_answers = m.second_answers;
+    second_frames = 0;
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1) begin
+        other = 8'(m.random_below(256));
+        readdress(other, ~other);
+        wait_quiet();
+      end
+      #300;
+      control_write(8'h03, id);
+      read_copies(held);
+      for (int i = 0; i < 16; i++) begin
+        case (m.random_below(4))
+          0: read_pair(COPY_REGISTERS[m.random_below(11)], m.random_below(2), 6'(m.random_below(12)));
+          1: second_frame(1, REG_CONTROL, m.chance(50) ? 8'h00 : 8'hfe);
+          2: write_pair(REG_CONTROL, 8'h03, 1, REG_CONTROL, 8'h01);
+          default: second_frame(0, REG_CONTROL, 8'(m.random_below(256)));
+        endcase
+      end
+      expect_hold(1'b1, "second node written beside a held dut");
+      compare_copies(held, "second node written beside a held dut");
+      control_write(8'h01, id);
+      second_frame(1, REG_CONTROL, 8'h03);
+      write_pair(REG_CONTROL, 8'h01, 1, REG_CONTROL, 8'h02);
+      read_pair(REG_CONTROL, 1, REG_CONTROL);
+      expect_hold(1'b0, "second node set beside a dut not held");
+      #300;
+      ring_check_all();
+    end
+    check_second_answers(first_answers);
+  endtask
+
+  task automatic test_hold();
+    if (!continued)
+      start_up();
+    m.key_rate = 100;
+    m.update_round(4'hf, 3, 4);
+    wait_quiet();
+    #300;
+    ring_check_all();
+    expect_register(REG_ID, 8'hff, ID_VALUE, "ID");
+    hold_values();
+    hold_carry();
+    hold_writes();
+    hold_unchanged();
+    hold_two_nodes();
+    $display("held count reads checked against the count history: %0d bytes, %0d pairs", m.held_reads,
+             m.held_pairs);
+    if (m.held_reads == 0 || m.held_pairs == 0)
+      m.fail("no held count read was checked against the count history");
+    finish_run();
+  endtask
+
+  // rst_n while held: hold_copies stays, and so do the copies
+  task automatic hold_core_reset();
+    logic [7:0] held[11];
+    logic [7:0] status;
+    logic [7:0] value;
+    logic [15:0] count;
+    int id;
+    $display("%0.0f ns: core reset while held", $realtime);
+    for (int round = 0; round < 3; round++) begin
+      m.key_rate = 100;
+      m.update_round(4'hf, 2, 3);
+      wait_quiet();
+      #300;
+      control_write(8'h03, id);
+      read_copies(held);
+      #(0.33 + 7.0 * round);
+      core_reset_assert();
+      #60;
+      compare_copies(held, "core in reset");
+      expect_register(REG_STATUS, 8'h08, 8'h08, "core in reset while held");
+      ring_write(REG_CONTROL, 8'h00, status);
+      if (status !== ERROR)
+        m.fail($sformatf("write to CONTROL during a core reset answered %02h", status));
+      expect_register(REG_ERRORS, 8'h02, 8'h02, "write refused while held");
+      expect_hold(1'b1, "core reset while held");
+      #(100.0 * round);
+      core_reset_release();
+      check_first_access(1'b1, 1'b0);
+      #100;
+      expect_register(REG_STATUS, 8'h08, 8'h00, "core out of reset while held");
+      m.update_round(4'hf, 2, 3);
+      wait_quiet();
+      compare_copies(held, "after a core reset while held");
+      m.key_rate = 0;
+      wait_quiet();
+
+      // cleared: the counts since the reset
+      control_write(8'h01, id);
+      read_after(REG_LOOKUPS, m.frame_start[id] + 140.0, value);
+      read_count(REG_LOOKUPS, "LOOKUPS", m.lookups_since_reset, count);
+      read_count(REG_HITS, "HITS", m.hits_since_reset, count);
+      read_count(REG_WRITES, "WRITES", m.writes_since_reset, count);
+      read_count(REG_COMMITS, "COMMITS", m.commits_since_reset, count);
+      ring_write_landed(REG_ERRORS, 8'h02);
+    end
+  endtask
+
+  // a write answered, then withdrawn by rst_n, keeps what it wrote to hold_copies
+  task automatic hold_withdrawn();
+    logic [7:0] status;
+    bit hold;
+    bit seen_low;
+    int id;
+    $display("%0.0f ns: writes withdrawn by a core reset", $realtime);
+    m.key_rate = 100;
+    m.update_round(4'hf, 2, 3);
+    wait_quiet();
+    m.keep_tables_on_reset = 1'b1;
+    for (int round = 0; round < 12; round++) begin
+      hold = round % 2 == 0;
+      ring_write_landed(REG_CONTROL, hold ? 8'h01 : 8'h03);
+      while (!m.control_known($realtime - 10.0) || m.ring_tick - m.last_write_tick < 14)
+        @(negedge ring_clk);
+      m.ring_earliest_tick = m.ring_tick + 4;
+      id = m.ring_write_send(REG_CONTROL, hold ? 8'h02 : 8'h00, 12);
+      #(m.frame_planned[id] + 41.0 + 2.0 * round + 0.3 - $realtime);
+      core_reset_assert();
+      m.repoint_dormant();
+      #(60.0 - 0.02);
+      core_reset_release();
+      check_first_access(1'b1, 1'b1);
+      ring_write_finish(id, status);
+      if (status !== ANSWERED)
+        m.fail($sformatf("write before the core reset answered %02h", status));
+      wait_quiet();
+      seen_low = 1'b0;
+      repeat (40) begin
+        @(negedge clk);
+        seen_low = seen_low || upd_ready !== 1'b1;
+      end
+      if (seen_low)
+        m.fail("update_enable 0 of a write withdrawn by a core reset has landed");
+      expect_hold(hold, "write withdrawn by a core reset");
+      ring_write_landed(REG_ERRORS, 8'h02);
+    end
+    m.keep_tables_on_reset = 1'b0;
+    ring_write_landed(REG_CONTROL, 8'h01);
+  endtask
+
+  // ring_rst_n at each ring cycle of four held reads one idle cycle apart
+  task automatic hold_ring_reset_reads();
+    logic [5:0] registers[4];
+    logic [7:0] value;
+    int first;
+    int id;
+    $display("%0.0f ns: ring reset across held reads", $realtime);
+    m.key_rate = 100;
+    for (int position = 0; position < 21; position++) begin
+      control_write(8'h03, id);
+      wait_ring(2 + m.random_below(4));
+      registers = '{REG_LOOKUPS, REG_LOOKUPS + 6'd1, REG_CONTROL, COPY_REGISTERS[m.random_below(11)]};
+      first = -1;
+      foreach (registers[i]) begin
+        id = m.ring_send(m.node_address, ring_op(0, registers[i]), 8'(m.random_below(256)), 8'h00, 0, 1);
+        if (first < 0)
+          first = id;
+      end
+      #(m.frame_planned[first] + 10.0 * position + 0.3 - $realtime);
+      ring_reset_assert();
+      #(30.0 - 0.02);
+      ring_reset_release();
+      ring_first_frame();
+      for (int i = first; i <= id; i++)
+        if (!m.frame_aborted[i])
+          m.judge_read(i);
+      expect_hold(1'b0, $sformatf("ring reset at ring cycle %0d of held reads", position));
+      #150;
+      read_after(REG_LOOKUPS + 6'(position % 2), $realtime, value);
+      expect_hold(1'b0, "after a ring reset");
+    end
+  endtask
+
+  // ring_rst_n swept over a CONTROL write in flight, with the hold set
+  task automatic hold_ring_reset_write();
+    logic [7:0] status;
+    bit enable;
+    int id;
+    $display("%0.0f ns: ring reset with a CONTROL write in flight while held", $realtime);
+    m.key_rate = 50;
+    for (int offset = 0; offset < 120; offset += 2) begin
+      ring_write_landed(REG_CONTROL, 8'h03);
+      while (!m.control_known($realtime - 10.0))
+        @(negedge ring_clk);
+      m.ring_earliest_tick = m.ring_tick + 2;
+      id = m.ring_write_send(REG_CONTROL, offset % 4 == 0 ? 8'h02 : 8'h00, 12);
+      #(m.frame_planned[id] + offset + 0.3 - $realtime);
+      ring_reset_assert();
+      m.control_settle = 1.0e12;
+      #(30.0 - 0.02);
+      ring_reset_release();
+      ring_first_frame();
+      ring_write_finish(id, status);
+      m.control_settle = 1.0e12;
+      #150;
+      enable = upd_ready;
+      m.control_truth = enable;
+      m.control_settle = $realtime;
+      expect_hold(1'b0, $sformatf("ring reset %0d ns into a CONTROL write", offset));
+    end
+    ring_write_landed(REG_CONTROL, 8'h01);
+    wait_quiet();
+  endtask
+
+  task automatic test_hold_resets();
+    if (!continued)
+      start_up();
+    m.key_rate = 100;
+    m.update_round(4'hf, 3, 4);
+    wait_quiet();
+    #300;
+    ring_check_all();
+    hold_core_reset();
+    hold_withdrawn();
+    hold_ring_reset_reads();
+    hold_ring_reset_write();
+    $display("held count reads checked against the count history: %0d bytes, %0d pairs", m.held_reads,
+             m.held_pairs);
+    if (m.held_reads == 0)
+      m.fail("no held count read was checked against the count history");
+    finish_run();
+  endtask
+
   function automatic real run_length_ns(string name);
     case (name)
       "workload": return 60000.0;
       "full_load": return 90000.0;
-      "ring_reset": return 120000.0;
+      "ring": return 210000.0;
+      "ring_reset": return 270000.0;
       "core_reset": return 120000.0;
       "resets": return 100000.0;
       "count_wrap": return 2000000.0;
+      "hold": return 150000.0;
+      "hold_resets": return 150000.0;
       default: return 60000.0;
     endcase
   endfunction
@@ -1938,14 +2439,24 @@ module pcl_tb;
       "full_load": test_full_load();
       "commits": test_commits();
       "buckets": test_buckets();
-      "ring": test_ring();
-      "ring_reset": test_ring_reset();
+      "ring": begin
+        chained = "hold";
+        test_ring();
+        test_hold();
+      end
+      "ring_reset": begin
+        chained = "hold_resets";
+        test_ring_reset();
+        test_hold_resets();
+      end
       "core_reset": test_core_reset();
       "resets": test_resets();
       "reserved": test_reserved();
       "two_nodes": test_two_nodes();
       "no_node": test_no_node();
       "count_wrap": test_count_wrap();
+      "hold": test_hold();
+      "hold_resets": test_hold_resets();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $fatal(1, "unknown test");
@@ -1989,6 +2500,15 @@ module pcl_tb;
     wait_cycles(LATENCY + 8);
     if (m.expect_key.size() != 0)
       m.fail($sformatf("%0d keys never returned", m.expect_key.size()));
+
+    // the runs ring and ring_reset go on with the hold cases, so that the sign-off's bench keeps
+    // its twelve runs
+    if (chained != "") begin
+      $display("run %s goes on with the cases of run %s", test_name, chained);
+      chained = "";
+      continued = 1'b1;
+      return;
+    end
     if (m.latency_max > 0)
       $display("FIGURE latency_cycles %0d", m.latency_max);
     else
diff --git a/tb/pcl_tb_model.sv b/tb/pcl_tb_model.sv
index 7569eb7..01a8c61 100644
--- a/tb/pcl_tb_model.sv
+++ b/tb/pcl_tb_model.sv
@@ -114,8 +114,33 @@ package pcl_tb_model_pkg;
     bit bad_register_flag = 1'b0;
     bit bad_register_maybe = 1'b0;
     int status_drain_seen = 0;
+    real ring_reset_assert_time = -1.0e9;
     real ring_reset_release_time = -1.0e9;
 
+    // hold_copies, one entry a change
+    // A write takes effect at the edge that decides its frame, 30 or 40 ns after its first byte.
+    // A set also keeps the truths of the refresh that it holds, as a read over copy_from to
+    // copy_to would have seen them.
+    typedef struct {
+      real edge_time;
+      bit value;
+      bit ring_reset;
+      real copy_from;
+      real copy_to;
+      bit settled;
+      int bad_writes;
+      bit control_known;
+      bit control;
+      bit status_known;
+      bit epoch;
+      bit bad_known;
+      bit bad;
+    } hold_change_t;
+
+    hold_change_t hold_changes[$];
+    int held_reads = 0;
+    int held_pairs = 0;
+
     bit keep_tables_on_reset = 1'b0;
 
     // core domain bookkeeping
@@ -123,6 +148,7 @@ package pcl_tb_model_pkg;
     int cycle = 0;
     real core_reset_assert_time = -1.0e9;
     real core_reset_release_time = -1.0e9;
+    real earlier_release_time = -1.0e9;
     bit core_running = 1'b0;
     bit test_mode = 1'b0;
     bit key_ready_up = 1'b0;
@@ -1855,18 +1881,16 @@ package pcl_tb_model_pkg;
       return 1'b0;
     endfunction
 
-    function void check_count(logic [5:0] register, logic [7:0] value, real from, real to);
+    // the range of a count over a read's window, or 0 where the window has left the history
+    function bit count_range(logic [5:0] register, real from, real to, int bad_writes,
+                             output longint low, output longint high);
       int low_cycle;
       int high_cycle;
-      longint low;
-      longint high;
       int margin;
-      if (core_reset_near(from - 150.0, to + 20.0))
-        return;
       low_cycle = cycle_at(from - 115.0);
       high_cycle = cycle_at(to + 3.0);
       if (cycle - low_cycle >= 4000 || high_cycle > cycle)
-        return;
+        return 1'b0;
       case (register & 6'h3e)
         REG_LOOKUPS: begin
           low = lookup_history[(low_cycle - 3) % 4096];
@@ -1877,8 +1901,8 @@ package pcl_tb_model_pkg;
           high = hit_history[(high_cycle + 4) % 4096];
         end
         REG_WRITES: begin
-          low = slot_history[(low_cycle - 3) % 4096] - bad_writes_since_reset;
-          high = slot_history[(high_cycle + 3) % 4096] + bad_writes_since_reset;
+          low = slot_history[(low_cycle - 3) % 4096] - bad_writes;
+          high = slot_history[(high_cycle + 3) % 4096] + bad_writes;
         end
         default: begin
           margin = 64;
@@ -1886,24 +1910,125 @@ package pcl_tb_model_pkg;
           high = commit_history[high_cycle % 4096];
         end
       endcase
+      return 1'b1;
+    endfunction
+
+    function bit check_count(logic [5:0] register, logic [7:0] value, real from, real to,
+                             int bad_writes);
+      longint low;
+      longint high;
+      if (!count_range(register, from, to, bad_writes, low, high))
+        return 1'b0;
       if (!byte_in_range(low, high, value, register[0]))
         fail($sformatf("register %02h read %02h, count between %0d and %0d", register, value, low,
                        high));
+      return 1'b1;
+    endfunction
+
+    // both bytes of a count read while held must come from the held refresh
+    function void check_held_pair(logic [5:0] register, logic [15:0] value);
+      hold_change_t snapshot;
+      longint low;
+      longint high;
+      bit found;
+      if (!hold_now()) begin
+        fail("bench: count pair checked with no hold set");
+        return;
+      end
+      snapshot = hold_changes[hold_changes.size() - 1];
+      if (!snapshot.settled ||
+          !count_range(register, snapshot.copy_from, snapshot.copy_to, snapshot.bad_writes, low, high))
+        return;
+      found = 1'b0;
+      for (longint n = low; n <= high && !found; n++)
+        found = n[15:0] == value;
+      if (trace)
+        $display("%0.3f ns: register %02h pair %04h held, count between %0d and %0d", $realtime, register,
+                 value, low, high);
+      if (!found)
+        fail($sformatf("register %02h and %02h read %04h while held, count between %0d and %0d",
+                       register, register + 6'd1, value, low, high));
+      held_pairs++;
+    endfunction
+
+    // which refresh the copies can show to a read over from to to
+    typedef enum {VIEW_LIVE, VIEW_HELD, VIEW_RELEASED, VIEW_CLEARED, VIEW_OPEN} copy_view_t;
+
+    function bit hold_now();
+      return hold_changes.size() > 0 && hold_changes[hold_changes.size() - 1].value;
+    endfunction
+
+    // A clear lets the next refresh in within 100 ns, so until then a read may show the held
+    // refresh or a new one. A ring reset clears the copies, which read zero until a refresh.
+    function copy_view_t copy_view(real from, real to, output int held, output bit hold);
+      int last;
+      last = -1;
+      held = -1;
+      hold = 1'b0;
+      for (int i = 0; i < hold_changes.size(); i++) begin
+        if (hold_changes[i].edge_time > from && hold_changes[i].edge_time <= to)
+          return VIEW_OPEN;
+        if (hold_changes[i].edge_time <= from)
+          last = i;
+      end
+      if (last < 0)
+        return VIEW_LIVE;
+      hold = hold_changes[last].value;
+      if (hold) begin
+        held = last;
+        return VIEW_HELD;
+      end
+      if (hold_changes[last].ring_reset)
+        return from < ring_reset_release_time + 130.0 ? VIEW_CLEARED : VIEW_LIVE;
+      if (from < hold_changes[last].edge_time + 100.0) begin
+        held = last - 1;
+        return VIEW_RELEASED;
+      end
+      return VIEW_LIVE;
+    endfunction
+
+    function void check_copy(string name, logic value, copy_view_t view, bit live_known, bit live,
+                             bit held_known, bit held);
+      bit good;
+      case (view)
+        VIEW_LIVE: good = !live_known || value === live;
+        VIEW_HELD: good = !held_known || value === held;
+        VIEW_RELEASED: good = !live_known || !held_known || value === live || value === held;
+        VIEW_CLEARED: good = !live_known || value === live || value === 1'b0;
+        default: good = 1'b1;
+      endcase
+      if (!good)
+        fail($sformatf("%s read %b, %s", name, value,
+                       view == VIEW_HELD ? $sformatf("held refresh has %b", held) :
+                       view == VIEW_RELEASED ? $sformatf("held refresh has %b, core %b", held, live) :
+                       $sformatf("core has %b", live)));
     endfunction
 
     function void check_register(logic [5:0] register, logic [7:0] value, real from, real to);
       bit settled;
+      copy_view_t view;
+      int held;
+      bit hold;
+      hold_change_t snapshot;
+      bit status_live;
       settled = !core_reset_near(from - 150.0, to + 20.0);
+      view = copy_view(from, to, held, hold);
+      snapshot = '{default: 0};
+      if (held >= 0)
+        snapshot = hold_changes[held];
       register_reads++;
+      status_live = from - 115.0 - 80.0 * period >= last_commit_time;
       case (register)
         REG_ID:
           if (value !== ID_VALUE)
             fail($sformatf("ID read %02h", value));
         REG_CONTROL: begin
-          if (value[7:1] !== 7'b0)
+          if (value[7:2] !== 6'b0)
             fail($sformatf("CONTROL read %02h, reserved bits set", value));
-          if (settled && control_known(from - 115.0) && value[0] !== control_truth)
-            fail($sformatf("CONTROL read %02h, expected %02h", value, {7'b0, control_truth}));
+          if (view != VIEW_OPEN && value[1] !== hold)
+            fail($sformatf("CONTROL read %02h, hold_copies is %b", value, hold));
+          check_copy("CONTROL update_enable", value[0], view, settled && control_known(from - 115.0),
+                     control_truth, snapshot.control_known, snapshot.control);
         end
         REG_STATUS: begin
           if (value[7:4] !== 4'b0)
@@ -1912,18 +2037,14 @@ package pcl_tb_model_pkg;
             if (!value[3])
               fail("STATUS core in reset bit clear during a core reset");
           end
-          if (settled) begin
-            if (value[3])
-              fail("STATUS core in reset bit set with the core running");
-            if (control_known(from - 115.0) && value[2] !== control_truth)
-              fail($sformatf("STATUS update_enable bit %b, CONTROL is %b", value[2], control_truth));
-            if (from - 115.0 - 80.0 * period >= last_commit_time) begin
-              if (value[1])
-                fail("STATUS drain bit set long after the last commit");
-              if (value[0] !== commits_since_reset[0])
-                fail($sformatf("STATUS epoch %b after %0d commits", value[0], commits_since_reset));
-            end
-          end
+          if (settled && value[3])
+            fail("STATUS core in reset bit set with the core running");
+          check_copy("STATUS update_enable", value[2], view, settled && control_known(from - 115.0),
+                     control_truth, snapshot.control_known, snapshot.control);
+          check_copy("STATUS drain", value[1], view, settled && status_live, 1'b0,
+                     snapshot.status_known, 1'b0);
+          check_copy("STATUS epoch", value[0], view, settled && status_live, commits_since_reset[0],
+                     snapshot.status_known, snapshot.epoch);
           if (value[1])
             status_drain_seen++;
         end
@@ -1936,14 +2057,77 @@ package pcl_tb_model_pkg;
             fail($sformatf("ERRORS core_reset_access %b, expected %b", value[1], reset_access_flag));
           if (!bad_register_maybe && value[3] !== bad_register_flag)
             fail($sformatf("ERRORS bad_register %b, expected %b", value[3], bad_register_flag));
-          if (settled && bad_command_known(from - 115.0) && value[2] !== bad_command_truth)
-            fail($sformatf("ERRORS bad_command %b, expected %b", value[2], bad_command_truth));
+          check_copy("ERRORS bad_command", value[2], view,
+                     settled && bad_command_known(from - 115.0), bad_command_truth,
+                     snapshot.bad_known, snapshot.bad);
         end
         default:
-          check_count(register, value, from, to);
+          case (view)
+            VIEW_LIVE:
+              if (settled)
+                void'(check_count(register, value, from, to, bad_writes_since_reset));
+            VIEW_HELD:
+              if (snapshot.settled &&
+                  check_count(register, value, snapshot.copy_from, snapshot.copy_to, snapshot.bad_writes))
+                held_reads++;
+            VIEW_RELEASED:
+              if (snapshot.settled && !core_reset_near(snapshot.copy_from - 150.0, to + 20.0))
+                void'(check_count(register, value, snapshot.copy_from, to, bad_writes_since_reset));
+            VIEW_CLEARED:
+              if (settled && value !== 8'h00)
+                void'(check_count(register, value, from, to, bad_writes_since_reset));
+            default: ;
+          endcase
       endcase
     endfunction
 
+    // An answered CONTROL write loads hold_copies. A ring reset after the edge that decided the
+    // frame has already cleared whatever it set.
+    function void hold_write(int id, logic [7:0] value);
+      hold_change_t change;
+      int last;
+      bit mixed;
+      bit reset_since;
+      change = '{default: 0};
+      change.value = value[3:2] == 2'b00 && value[1];
+      if (ring_reset_assert_time >= frame_start[id] + 30.0 || change.value == hold_now())
+        return;
+      change.edge_time = frame_start[id] + 40.0;
+      if (change.value) begin
+        change.copy_from = frame_start[id] + 30.0;
+        change.copy_to = frame_start[id] + 40.0;
+
+        // set again before the released copies have surely refreshed
+        last = hold_changes.size() - 1;
+        mixed = last >= 1 && !hold_changes[last].ring_reset &&
+                change.copy_from < hold_changes[last].edge_time + 115.0;
+        if (mixed)
+          change.copy_from = hold_changes[last - 1].copy_from;
+
+        // A core reset after the edge cannot touch the held refresh, but it has reset the
+        // truths that this function reads.
+        reset_since = core_reset_assert_time > change.copy_from;
+        change.settled = !core_reset_near(change.copy_from - 150.0,
+                                          mixed ? change.copy_to : change.copy_from) &&
+                         earlier_release_time + 250.0 < change.copy_from - 150.0 &&
+                         change.copy_from >= ring_reset_release_time + 130.0;
+        change.bad_writes = bad_writes_since_reset;
+        change.control_known = change.settled && !mixed && !reset_since &&
+                               control_known(change.copy_from - 115.0);
+        change.control = control_truth;
+        change.status_known = change.settled && !mixed && !reset_since &&
+                              change.copy_from - 115.0 - 80.0 * period >= last_commit_time;
+        change.epoch = commits_since_reset[0];
+        change.bad_known = change.settled && !mixed && !reset_since &&
+                           bad_command_known(change.copy_from - 115.0);
+        change.bad = bad_command_truth;
+      end
+      if (trace)
+        $display("%0.3f ns: hold_copies %b from the write of %02h at %0.3f ns", $realtime, change.value,
+                 value, frame_start[id]);
+      hold_changes.push_back(change);
+    endfunction
+
     // the last write that the node took, for the spacing rule
 
     int last_write_tick = -1000;
@@ -2384,6 +2568,8 @@ package pcl_tb_model_pkg;
       end
       last_write_tick = frame_tick[id];
       last_write_start = frame_start[id];
+      if (register == REG_CONTROL)
+        hold_write(id, value);
       if (register == REG_ERRORS) begin
         if (value[0])
           ring_busy_flag = 1'b0;
@@ -2429,6 +2615,7 @@ package pcl_tb_model_pkg;
       if (trace)
         $display("%0.3f ns: rst_n falls", $realtime);
       core_reset_assert_time = $realtime;
+      earlier_release_time = core_reset_release_time;
       core_reset_release_time = 1.0e12;
       shadow_core_reset();
       software_core_reset(keep_tables_on_reset);
@@ -2466,9 +2653,15 @@ package pcl_tb_model_pkg;
     endfunction
 
     function void ring_reset_asserted();
+      hold_change_t ring_clear;
       if (trace)
         $display("%0.3f ns: ring_rst_n falls", $realtime);
+      ring_reset_assert_time = $realtime;
       ring_reset_release_time = 1.0e12;
+      ring_clear = '{default: 0};
+      ring_clear.edge_time = $realtime;
+      ring_clear.ring_reset = 1'b1;
+      hold_changes.push_back(ring_clear);
       abort_ring();
       ring_busy_flag = 1'b0;
       reset_access_flag = 1'b0;
diff --git a/tb/pcl_tb_pkg.sv b/tb/pcl_tb_pkg.sv
index 7c85fe5..93f75a9 100644
--- a/tb/pcl_tb_pkg.sv
+++ b/tb/pcl_tb_pkg.sv
@@ -15,7 +15,7 @@ package pcl_tb_pkg;
 
   localparam logic [7:0] NODE_ADDRESS = 8'h01;
   localparam logic [7:0] SECOND_ADDRESS = 8'h02;
-  localparam logic [7:0] ID_VALUE = 8'hC5;
+  localparam logic [7:0] ID_VALUE = 8'hC6;
   localparam logic [7:0] SECOND_ID_VALUE = 8'h3A;
 
   localparam logic [5:0] REG_ID = 6'h00;
