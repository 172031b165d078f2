diff --git a/tb/pcl_ring_pair_tb.sv b/tb/pcl_ring_pair_tb.sv
new file mode 100644
index 0000000..9a04882
--- /dev/null
+++ b/tb/pcl_ring_pair_tb.sv
@@ -0,0 +1,241 @@
+`timescale 1ns/1ps
+
+module pcl_ring_pair_log (
+  input logic       ring_clk,
+  input logic       valid,
+  input logic [7:0] data
+);
+
+  logic [31:0] frames[$];
+  logic [31:0] bytes = '0;
+  int count = 0;
+
+  always @(negedge ring_clk) begin
+    if (valid === 1'b1) begin
+      if (count < 4)
+        bytes[8*count +: 8] = data;
+      count++;
+    end else if (count > 0) begin
+      frames.push_back(bytes);
+      count = 0;
+    end
+  end
+
+endmodule
+
+module pcl_ring_pair_tb;
+
+  localparam logic [7:0] FIRST_ADDRESS = 8'h01;
+  localparam logic [7:0] SECOND_ADDRESS = 8'h02;
+  localparam logic [7:0] ID_VALUE = 8'hC5;
+  localparam logic [7:0] ANSWERED = 8'h01;
+  localparam logic [7:0] READ_ID = 8'h00;
+  localparam logic [7:0] READ_CONTROL = 8'h01;
+  localparam logic [7:0] READ_STATUS = 8'h02;
+  localparam logic [7:0] WRITE_CONTROL = 8'h41;
+
+  logic clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic ring_rst_n = 1'b0;
+  logic ring_in_valid = 1'b0;
+  logic [7:0] ring_in_data = '0;
+  logic middle_valid;
+  logic [7:0] middle_data;
+  logic ring_out_valid;
+  logic [7:0] ring_out_data;
+  logic first_upd_ready;
+  logic second_upd_ready;
+
+  pcl_top first (
+    .clk(clk),
+    .rst_n(rst_n),
+    .key_valid(1'b0),
+    .key_ready(),
+    .key_tuple(104'b0),
+    .key_tag(16'b0),
+    .upd_valid(1'b0),
+    .upd_ready(first_upd_ready),
+    .upd_ctrl(4'b0),
+    .upd_addr(16'b0),
+    .upd_data(64'b0),
+    .res_valid(),
+    .res_hit(),
+    .res_priority(),
+    .res_action(),
+    .res_tag(),
+    .ring_clk(ring_clk),
+    .ring_rst_n(ring_rst_n),
+    .ring_node_address(FIRST_ADDRESS),
+    .ring_in_valid(ring_in_valid),
+    .ring_in_data(ring_in_data),
+    .ring_out_valid(middle_valid),
+    .ring_out_data(middle_data),
+    .scan_en(1'b0),
+    .scan_mode(1'b0),
+    .scan_in(18'b0),
+    .scan_out()
+  );
+
+  pcl_top second (
+    .clk(clk),
+    .rst_n(rst_n),
+    .key_valid(1'b0),
+    .key_ready(),
+    .key_tuple(104'b0),
+    .key_tag(16'b0),
+    .upd_valid(1'b0),
+    .upd_ready(second_upd_ready),
+    .upd_ctrl(4'b0),
+    .upd_addr(16'b0),
+    .upd_data(64'b0),
+    .res_valid(),
+    .res_hit(),
+    .res_priority(),
+    .res_action(),
+    .res_tag(),
+    .ring_clk(ring_clk),
+    .ring_rst_n(ring_rst_n),
+    .ring_node_address(SECOND_ADDRESS),
+    .ring_in_valid(middle_valid),
+    .ring_in_data(middle_data),
+    .ring_out_valid(ring_out_valid),
+    .ring_out_data(ring_out_data),
+    .scan_en(1'b0),
+    .scan_mode(1'b0),
+    .scan_in(18'b0),
+    .scan_out()
+  );
+
+  pcl_ring_pair_log middle_log (.ring_clk(ring_clk), .valid(middle_valid), .data(middle_data));
+  pcl_ring_pair_log end_log (.ring_clk(ring_clk), .valid(ring_out_valid), .data(ring_out_data));
+
+  always #0.5 clk = ~clk;
+
+  initial begin
+    #3.3;
+    forever #5.0 ring_clk = ~ring_clk;
+  end
+
+  int failures = 0;
+  int frames_checked = 0;
+
+  function automatic void fail(string message);
+    failures++;
+    $display("RING PAIR FAIL: %s at %0.1f ns", message, $realtime);
+  endfunction
+
+  task automatic send(logic [31:0] bytes);
+    for (int i = 0; i < 4; i++) begin
+      @(negedge ring_clk);
+      ring_in_valid = 1'b1;
+      ring_in_data = bytes[8*i +: 8];
+    end
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data = 8'h00;
+  endtask
+
+  // Sends one frame and compares what leaves the first node and the second with the frame that
+  // the addressed node alone would make of it. Both nodes answer with the same status.
+  task automatic frame(string what, logic [7:0] address, logic [7:0] operation, logic [7:0] data,
+                       logic [7:0] answer);
+    logic [31:0] sent;
+    logic [31:0] answered;
+    logic [31:0] middle_expected;
+    logic [31:0] end_expected;
+    logic [31:0] middle_seen;
+    logic [31:0] end_seen;
+    int guard;
+    sent = {8'h00, data, operation, address};
+    answered = {ANSWERED, answer, operation, address};
+    middle_expected = address == FIRST_ADDRESS ? answered : sent;
+    end_expected = address == FIRST_ADDRESS || address == SECOND_ADDRESS ? answered : sent;
+    send(sent);
+    guard = 0;
+    while (end_log.frames.size() == 0 && guard < 20) begin
+      @(negedge ring_clk);
+      guard++;
+    end
+    if (middle_log.frames.size() != 1 || end_log.frames.size() != 1) begin
+      fail($sformatf("%s: %0d frames after the first node and %0d after the second", what,
+                     middle_log.frames.size(), end_log.frames.size()));
+      middle_log.frames = {};
+      end_log.frames = {};
+      return;
+    end
+    middle_seen = middle_log.frames.pop_front();
+    end_seen = end_log.frames.pop_front();
+    frames_checked++;
+    if (middle_seen !== middle_expected)
+      fail($sformatf("%s: %h after the first node, expected %h", what, middle_seen, middle_expected));
+    if (end_seen !== end_expected)
+      fail($sformatf("%s: %h after the second node, expected %h", what, end_seen, end_expected));
+  endtask
+
+  task automatic check_enables(string what, bit first_expected, bit second_expected);
+    if (first_upd_ready !== first_expected || second_upd_ready !== second_expected)
+      fail($sformatf("%s: upd_ready %b and %b, expected %b and %b", what, first_upd_ready,
+                     second_upd_ready, first_expected, second_expected));
+  endtask
+
+  // Reads ID, STATUS and CONTROL of a node, writes CONTROL.update_enable low, then checks both
+  // nodes' CONTROL, STATUS and upd_ready. A frame to neither node must change neither.
+  task automatic visit(logic [7:0] target);
+    bit first_hit;
+    bit second_hit;
+    string name;
+    first_hit = target == FIRST_ADDRESS;
+    second_hit = target == SECOND_ADDRESS;
+    name = $sformatf("node %02h", target);
+
+    frame({name, " ID"}, target, READ_ID, 8'h5C, ID_VALUE);
+    frame({name, " STATUS"}, target, READ_STATUS, 8'hA3, 8'h04);
+    frame({name, " CONTROL"}, target, READ_CONTROL, 8'h00, 8'h01);
+
+    frame({name, " CONTROL write 0"}, target, WRITE_CONTROL, 8'h00, 8'h00);
+    #300;
+    check_enables({name, " CONTROL write 0"}, !first_hit, !second_hit);
+    frame({name, " CONTROL write 0, first CONTROL"}, FIRST_ADDRESS, READ_CONTROL, 8'h00,
+          {7'b0, !first_hit});
+    frame({name, " CONTROL write 0, first STATUS"}, FIRST_ADDRESS, READ_STATUS, 8'h00,
+          first_hit ? 8'h00 : 8'h04);
+    frame({name, " CONTROL write 0, second CONTROL"}, SECOND_ADDRESS, READ_CONTROL, 8'h00,
+          {7'b0, !second_hit});
+    frame({name, " CONTROL write 0, second STATUS"}, SECOND_ADDRESS, READ_STATUS, 8'h00,
+          second_hit ? 8'h00 : 8'h04);
+
+    frame({name, " CONTROL write 1"}, target, WRITE_CONTROL, 8'h01, 8'h01);
+    #300;
+    check_enables({name, " CONTROL write 1"}, 1'b1, 1'b1);
+    frame({name, " CONTROL write 1, first CONTROL"}, FIRST_ADDRESS, READ_CONTROL, 8'h00, 8'h01);
+    frame({name, " CONTROL write 1, second CONTROL"}, SECOND_ADDRESS, READ_CONTROL, 8'h00, 8'h01);
+  endtask
+
+  initial begin
+    #100.3;
+    ring_rst_n = 1'b1;
+    #20.4;
+    rst_n = 1'b1;
+    #1000;
+    check_enables("after reset", 1'b1, 1'b1);
+    visit(FIRST_ADDRESS);
+    visit(SECOND_ADDRESS);
+    visit(8'h03);
+    visit(8'h00);
+    visit(8'h81);
+    visit(8'hFF);
+    if (failures == 0)
+      $display("RING PAIR PASS: %0d frames, each answered by its node alone", frames_checked);
+    else
+      $display("RING PAIR FAIL: %0d failed checks on %0d frames", failures, frames_checked);
+    $finish;
+  end
+
+  initial begin
+    #100000;
+    $display("RING PAIR FAIL: watchdog at %0.0f ns", $realtime);
+    $fatal(1, "watchdog");
+  end
+
+endmodule
diff --git a/tb/pcl_tb.sv b/tb/pcl_tb.sv
index 7d9c01c..085e93f 100644
--- a/tb/pcl_tb.sv
+++ b/tb/pcl_tb.sv
@@ -1,5 +1,61 @@
 `timescale 1ns/1ps
 
+// the chip's other ring node, as the ring sees it
+module pcl_tb_second_node
+  import pcl_tb_pkg::*;
+(
+  input  logic       ring_clk,
+  input  logic       ring_rst_n,
+  input  logic [7:0] node_address,
+  input  logic       in_valid,
+  input  logic [7:0] in_data,
+  output logic       out_valid,
+  output logic [7:0] out_data
+);
+
+  logic       held_valid;
+  logic [7:0] held_data;
+  logic [2:0] position;
+  logic       addressed;
+  logic [7:0] operation;
+  logic [7:0] answer_data;
+  logic [7:0] answer_status;
+
+  always_comb
+    second_answer(operation, held_data, answer_data, answer_status);
+
+  // a frame of fewer than four bytes passes unchanged, as at dut
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      held_valid <= 1'b0;
+      held_data <= 8'h00;
+      out_valid <= 1'b0;
+      out_data <= 8'h00;
+      position <= 3'd0;
+      addressed <= 1'b0;
+      operation <= 8'h00;
+    end else begin
+      held_valid <= in_valid;
+      held_data <= in_data;
+      out_valid <= held_valid;
+      out_data <= held_data;
+      if (!held_valid)
+        position <= 3'd0;
+      else if (position != 3'd4)
+        position <= position + 3'd1;
+      if (held_valid && position == 3'd0)
+        addressed <= held_data == node_address;
+      if (held_valid && position == 3'd1)
+        operation <= held_data;
+      if (held_valid && addressed && position == 3'd2 && in_valid)
+        out_data <= answer_data;
+      if (held_valid && addressed && position == 3'd3)
+        out_data <= answer_status;
+    end
+  end
+
+endmodule
+
 module pcl_tb;
   import pcl_tb_pkg::*;
   import pcl_tb_model_pkg::*;
@@ -24,8 +80,12 @@ module pcl_tb;
   logic [15:0] res_tag;
   logic ring_clk = 1'b0;
   logic ring_rst_n = 1'b1;
+  logic [7:0] ring_node_address = NODE_ADDRESS;
   logic ring_in_valid = 1'b0;
   logic [7:0] ring_in_data = '0;
+  logic dut_out_valid;
+  logic [7:0] dut_out_data;
+  logic [7:0] second_address = SECOND_ADDRESS;
   logic ring_out_valid;
   logic [7:0] ring_out_data;
   logic scan_en = 1'b0;
@@ -52,16 +112,28 @@ module pcl_tb;
     .res_tag(res_tag),
     .ring_clk(ring_clk),
     .ring_rst_n(ring_rst_n),
+    .ring_node_address(ring_node_address),
     .ring_in_valid(ring_in_valid),
     .ring_in_data(ring_in_data),
-    .ring_out_valid(ring_out_valid),
-    .ring_out_data(ring_out_data),
+    .ring_out_valid(dut_out_valid),
+    .ring_out_data(dut_out_data),
     .scan_en(scan_en),
     .scan_mode(scan_mode),
     .scan_in(scan_in),
     .scan_out(scan_out)
   );
 
+  // dut's ring output goes to the second node, and the second node's to the bench
+  pcl_tb_second_node second_node (
+    .ring_clk(ring_clk),
+    .ring_rst_n(ring_rst_n),
+    .node_address(second_address),
+    .in_valid(dut_out_valid),
+    .in_data(dut_out_data),
+    .out_valid(ring_out_valid),
+    .out_data(ring_out_data)
+  );
+
   string test_name = "workload";
   int seed = 1;
   real period = 1.0;
@@ -106,7 +178,8 @@ module pcl_tb;
 
   always @(negedge ring_clk) begin
     if (started) begin
-      m.ring_edge(ring_rst_n, ring_release_edges, ring_out_valid, ring_out_data);
+      m.ring_edge(ring_rst_n, ring_release_edges, dut_out_valid, dut_out_data, ring_out_valid,
+                  ring_out_data);
       ring_in_valid = m.ring_drive_valid;
       ring_in_data = m.ring_drive_data;
     end
@@ -130,7 +203,7 @@ module pcl_tb;
   // the check waits a few cycles so that the count histories cover the whole frame
   task automatic ring_read(logic [5:0] register, output logic [7:0] value, output bit ok);
     int id;
-    id = m.ring_send(NODE_ID, ring_op(0, register), 8'(m.random_below(256)), 8'h00, 0, 1);
+    id = m.ring_send(m.node_address, ring_op(0, register), 8'(m.random_below(256)), 8'h00, 0, 1);
     ring_wait(id);
     ok = !m.frame_aborted[id];
     value = m.frame_data[id];
@@ -220,8 +293,10 @@ module pcl_tb;
     ring_rst_n = 1'b0;
     m.ring_reset_asserted();
     #0.02;
-    if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
+    if (dut_out_valid !== 1'b0 || dut_out_data !== 8'h00)
       m.fail("ring outputs not idle right after ring_rst_n fell");
+    if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
+      m.fail("second node's outputs not idle right after ring_rst_n fell");
   endtask
 
   task automatic ring_reset_release();
@@ -238,7 +313,7 @@ module pcl_tb;
   // queued at release, so that the driver sends its first byte for the third ring edge
   task automatic ring_first_frame();
     int id;
-    id = m.ring_send(NODE_ID, ring_op(0, REG_ID), 8'(m.random_below(256)), 8'h00, 0, 1);
+    id = m.ring_send(m.node_address, ring_op(0, REG_ID), 8'(m.random_below(256)), 8'h00, 0, 1);
     ring_wait(id);
     if (m.frame_aborted[id] || m.frame_release_edges[id] != 2)
       m.fail($sformatf("bench: first frame after ring reset sent at ring edge %0d",
@@ -993,15 +1068,15 @@ module pcl_tb;
 
     // frames for other nodes pass unchanged, longer bursts too
     for (int i = 0; i < 14; i++) begin
-      address = i < 8 ? 8'h01 ^ (8'h01 << i) : (i == 8 ? 8'hff : 8'(m.random_below(256)));
-      if (address == NODE_ID)
+      address = i < 8 ? m.node_address ^ (8'h01 << i) : (i == 8 ? 8'hff : 8'(m.random_below(256)));
+      if (address == m.node_address)
         address = 8'h81;
       id = m.ring_send(address, 8'(m.random_below(256)), 8'(m.random_below(256)), 8'(m.random_below(256)),
                      m.random_below(4), 1);
       ring_wait(id);
     end
     for (int extra = 1; extra < 4; extra++) begin
-      id = m.ring_send(NODE_ID, ring_op(0, REG_ID), 8'(m.random_below(256)), 8'h00, extra, 1);
+      id = m.ring_send(m.node_address, ring_op(0, REG_ID), 8'(m.random_below(256)), 8'h00, extra, 1);
       ring_wait(id);
       if (m.frame_status[id] !== ANSWERED || m.frame_data[id] !== ID_VALUE)
         m.fail($sformatf("read with %0d extra bytes answered %02h %02h", extra, m.frame_data[id],
@@ -1010,8 +1085,8 @@ module pcl_tb;
 
     // frames one idle cycle apart
     for (int i = 0; i < 8; i++) begin
-      id = m.ring_send(NODE_ID, ring_op(0, i % 2 ? REG_ID : REG_CONTROL), 8'(m.random_below(256)), 8'h00,
-                     0, 5);
+      id = m.ring_send(m.node_address, ring_op(0, i % 2 ? REG_ID : REG_CONTROL), 8'(m.random_below(256)),
+                       8'h00, 0, 5);
     end
     ring_wait(id);
     #(6.0 * period + 0.1);
@@ -1031,7 +1106,8 @@ module pcl_tb;
       ring_write(6'(r), 8'(m.random_below(256)), status);
     for (int i = 0; i < 12; i++) begin
       value = 8'(m.random_below(256));
-      id = m.ring_send(NODE_ID, ring_op(2 + i % 2, 6'(i < 6 ? i : m.random_below(64))), value, 8'h00, 0, 1);
+      id = m.ring_send(m.node_address, ring_op(2 + i % 2, 6'(i < 6 ? i : m.random_below(64))), value, 8'h00,
+                       0, 1);
       ring_wait(id);
       if (m.frame_status[id] !== ERROR || m.frame_data[id] !== value)
         m.fail($sformatf("reserved operation answered %02h %02h", m.frame_data[id], m.frame_status[id]));
@@ -1642,6 +1718,208 @@ module pcl_tb;
     finish_run();
   endtask
 
+  // node addresses
+  // The chip ties the strap, and its value may change only while ring_rst_n is asserted.
+
+  task automatic set_addresses(logic [7:0] node, logic [7:0] second);
+    if (ring_rst_n !== 1'b0 || node == second)
+      $fatal(1, "bench: addresses %02h and %02h set with ring_rst_n %b", node, second, ring_rst_n);
+    ring_node_address = node;
+    second_address = second;
+    m.node_address = node;
+    m.second_address = second;
+    $display("%0.0f ns: dut at %02h, second node at %02h", $realtime, node, second);
+  endtask
+
+  task automatic readdress(logic [7:0] node, logic [7:0] second);
+    #(0.29);
+    ring_reset_assert();
+    #10.0;
+    set_addresses(node, second);
+    #(20.0 - 0.02);
+    ring_reset_release();
+    ring_first_frame();
+  endtask
+
+  int second_frames = 0;
+
+  task automatic second_send(int operation, logic [5:0] register, logic [7:0] value, output int id);
+    id = m.ring_send(m.second_address, ring_op(operation, register), value, 8'h00, 0, 1);
+    second_frames++;
+  endtask
+
+  task automatic second_frame(int operation, logic [5:0] register, logic [7:0] value);
+    int id;
+    second_send(operation, register, value, id);
+    ring_wait(id);
+  endtask
+
+  // a read of dut and a frame to the second node one idle cycle behind it
+  task automatic read_pair(logic [5:0] register, int operation, logic [5:0] second_register);
+    int id;
+    int other;
+    id = m.ring_send(m.node_address, ring_op(0, register), 8'(m.random_below(256)), 8'h00, 0, 1);
+    second_send(operation, second_register, 8'(m.random_below(256)), other);
+    ring_wait(other);
+    if (m.frame_aborted[id])
+      return;
+    #(6.0 * period + 0.1);
+    m.judge_read(id);
+  endtask
+
+  // a write to dut with a frame to the second node one idle cycle behind it
+  task automatic write_pair(logic [5:0] register, logic [7:0] value, int operation,
+                            logic [5:0] second_register, logic [7:0] second_value);
+    int id;
+    int other;
+    logic [7:0] status;
+    id = m.ring_write_send(register, value, 12);
+    second_send(operation, second_register, second_value, other);
+    ring_write_finish(id, status);
+    ring_wait(other);
+    if (status !== ANSWERED)
+      m.fail($sformatf("write to %02h beside a frame to the second node answered %02h", register,
+                       status));
+  endtask
+
+  task automatic check_second_answers(int first_answers);
+    if (m.second_answers - first_answers != second_frames)
+      m.fail($sformatf("second node answered %0d of %0d frames", m.second_answers - first_answers,
+                       second_frames));
+  endtask
+
+  // Frames to both nodes, reads and writes interleaved, at four straps. Each second node address
+  // is one bit away from the strap, or its complement, so that a strap bit that dut misreads
+  // makes it answer the second node's frames.
+  task automatic test_two_nodes();
+    logic [7:0] straps[4];
+    logic [7:0] seconds[4];
+    logic [7:0] other;
+    int first_answers;
+    start_up();
+    m.key_rate = 50;
+    m.update_round(4'hf, 2, 3);
+    wait_quiet();
+    do
+      other = 8'(2 + m.random_below(253));
+    while (~other == 8'h10 || ~other == 8'h03 || ~other == 8'hf7);
+    straps = '{8'h00, 8'h01, 8'hff, other};
+    seconds = '{8'h10, 8'h03, 8'hf7, ~other};
+    first_answers = m.second_answers;
+    second_frames = 0;
+    for (int round = 0; round < 4; round++) begin
+      readdress(straps[round], seconds[round]);
+      wait_quiet();
+      #300;
+      m.upd_strict = 1'b1;
+      m.background_stage_percent = 30;
+      ring_check_all();
+      for (int r = 0; r < 12; r++)
+        second_frame(0, 6'(r), 8'(m.random_below(256)));
+
+      for (int i = 0; i < 24; i++) begin
+        case (m.random_below(6))
+          0: ring_check(6'(m.random_below(12)));
+          1: second_frame(m.random_below(2), 6'(m.random_below(12)), 8'(m.random_below(256)));
+          2: second_frame(m.random_below(4), 6'(m.random_below(64)), 8'(m.random_below(256)));
+          3: read_pair(6'(m.random_below(12)), m.random_below(2), 6'(m.random_below(16)));
+          4: write_pair(REG_CONTROL, 8'h01, 1, REG_CONTROL, 8'h00);
+          default: write_pair(REG_ERRORS, 8'h0f, 1, REG_ERRORS, 8'(m.random_below(256)));
+        endcase
+      end
+
+      // a CONTROL write to one node must not reach the other
+      ring_write_landed(REG_CONTROL, 8'h00);
+      second_frame(1, REG_CONTROL, 8'h01);
+      read_pair(REG_CONTROL, 0, REG_CONTROL);
+      #300;
+      ring_check(REG_CONTROL);
+      ring_check(REG_STATUS);
+      write_pair(REG_CONTROL, 8'h01, 1, REG_CONTROL, 8'h00);
+      second_frame(1, REG_CONTROL, 8'h00);
+      #300;
+      ring_check(REG_CONTROL);
+      ring_check(REG_STATUS);
+      ring_check(REG_ERRORS);
+      m.upd_strict = 1'b0;
+      m.background_stage_percent = 0;
+    end
+    check_second_answers(first_answers);
+    $display("two nodes: %0d frames to the second node answered by it alone", second_frames);
+    finish_run();
+  endtask
+
+  // four frames to nobody, one idle cycle apart
+  task automatic stray_frames(logic [7:0] address, bit enable, bit errors_set);
+    int id;
+    if (address == m.node_address || address == m.second_address)
+      return;
+    void'(m.ring_send(address, ring_op(0, 6'(m.random_below(12))), 8'(m.random_below(256)), 8'h00, 0, 1));
+    void'(m.ring_send(address, ring_op(1, REG_CONTROL), {7'(m.random_below(128)), !enable}, 8'h00, 0, 1));
+    void'(m.ring_send(address, ring_op(1, REG_ERRORS), errors_set ? 8'hff : 8'(m.random_below(256)), 8'h00,
+                      0, 1));
+    id = m.ring_send(address, ring_op(errors_set ? 0 : 2 + m.random_below(2), 6'(12 + m.random_below(52))),
+                     8'(m.random_below(256)), 8'(m.random_below(256)), m.random_below(3), 1);
+    ring_wait(id);
+  endtask
+
+  task automatic stray_sweep(bit enable, bit errors_set);
+    for (int k = 0; k < 8; k++) begin
+      stray_frames(m.node_address ^ (8'h01 << k), enable, errors_set);
+      stray_frames(m.second_address ^ (8'h01 << k), enable, errors_set);
+    end
+    for (int i = 0; i < 6; i++)
+      stray_frames(8'(m.random_below(256)), enable, errors_set);
+    stray_frames(~m.node_address, enable, errors_set);
+  endtask
+
+  // Frames addressed to neither node, among them every address one bit away from each node's,
+  // must pass both unchanged and leave the core as it was: CONTROL writes of the other value,
+  // ERRORS writes with flags clear and then set, missing registers and reserved operations.
+  task automatic test_no_node();
+    logic [7:0] value;
+    bit ok;
+    logic [7:0] node;
+    start_up();
+    m.key_rate = 50;
+    m.update_round(4'hf, 2, 3);
+    wait_quiet();
+    #300;
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1) begin
+        node = 8'(m.random_below(256));
+        readdress(node, node ^ 8'(1 + m.random_below(255)));
+        wait_quiet();
+        #300;
+      end
+      ring_write_landed(REG_ERRORS, 8'h0f);
+      #300;
+      m.upd_strict = 1'b1;
+      m.background_stage_percent = 30;
+      stray_sweep(1'b1, 1'b0);
+      #300;
+      ring_check_all();
+
+      // error flags set and updates off, so that a stray clearing or enabling write would show
+      m.upd_strict = 1'b0;
+      m.background_stage_percent = 0;
+      m.emit_bad_command();
+      wait_quiet();
+      ring_read(6'h3f, value, ok);
+      ring_write_landed(REG_CONTROL, 8'h00);
+      #300;
+      ring_check(REG_ERRORS);
+      stray_sweep(1'b0, 1'b1);
+      #300;
+      ring_check_all();
+      ring_write_landed(REG_CONTROL, 8'h01);
+      wait_quiet();
+    end
+    if (m.second_answers != 0)
+      m.fail($sformatf("second node answered %0d frames", m.second_answers));
+    finish_run();
+  endtask
+
   function automatic real run_length_ns(string name);
     case (name)
       "workload": return 60000.0;
@@ -1665,6 +1943,8 @@ module pcl_tb;
       "core_reset": test_core_reset();
       "resets": test_resets();
       "reserved": test_reserved();
+      "two_nodes": test_two_nodes();
+      "no_node": test_no_node();
       "count_wrap": test_count_wrap();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
diff --git a/tb/pcl_tb_model.sv b/tb/pcl_tb_model.sv
index fb0f22d..7569eb7 100644
--- a/tb/pcl_tb_model.sv
+++ b/tb/pcl_tb_model.sv
@@ -15,11 +15,13 @@ package pcl_tb_model_pkg;
       random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
       for (int i = 0; i < 8; i++)
         void'(random64());
-      for (int i = 0; i < 4; i++) begin
+      for (int i = 0; i < 8; i++) begin
         history_valid[i] = 1'b0;
         history_data[i] = '0;
         history_frame[i] = -1;
         history_position[i] = 0;
+        tap_valid[i] = 1'b0;
+        tap_data[i] = '0;
       end
       for (int i = 0; i < 128; i++)
         command_history[i] = 0;
@@ -1644,10 +1646,18 @@ package pcl_tb_model_pkg;
     int last_frame_end_tick = -100;
     bit ring_idle_junk = 1'b0;
 
-    bit history_valid[4];
-    logic [7:0] history_data[4];
-    int history_frame[4];
-    int history_position[4];
+    // node addresses, changed by the bench only while ring_rst_n is asserted
+    logic [7:0] node_address = NODE_ADDRESS;
+    logic [7:0] second_address = SECOND_ADDRESS;
+    int second_answers = 0;
+
+    // ring input for the last eight ring cycles, and what dut sent on to the second node
+    bit history_valid[8];
+    logic [7:0] history_data[8];
+    int history_frame[8];
+    int history_position[8];
+    logic tap_valid[8];
+    logic [7:0] tap_data[8];
 
     logic [63:0] frame_bytes[$];
     int frame_length[$];
@@ -1662,7 +1672,7 @@ package pcl_tb_model_pkg;
     bit frame_aborted[$];
 
     function void abort_ring();
-      for (int i = 0; i < 4; i++) begin
+      for (int i = 0; i < 8; i++) begin
         if (history_frame[i] >= 0 && !frame_done[history_frame[i]]) begin
           frame_done[history_frame[i]] = 1'b1;
           frame_aborted[history_frame[i]] = 1'b1;
@@ -1686,12 +1696,15 @@ package pcl_tb_model_pkg;
       last_frame_end_tick = ring_tick - 100;
     endfunction
 
+    // dut's output, two ring cycles after the input
     function void ring_observe(int tick, logic ring_rst_n, logic ring_out_valid,
                                logic [7:0] ring_out_data);
       int slot;
       int frame;
       int position;
-      slot = (tick + 2) % 4;
+      slot = (tick + 6) % 8;
+      tap_valid[tick % 8] = ring_out_valid;
+      tap_data[tick % 8] = ring_out_data;
       if (!ring_rst_n) begin
         if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
           fail("ring outputs not idle during ring reset");
@@ -1709,7 +1722,7 @@ package pcl_tb_model_pkg;
           fail($sformatf("ring_out_data %02h while ring_out_valid is low", ring_out_data));
         return;
       end
-      if (frame >= 0 && frame_bytes[frame][7:0] == NODE_ID && (position == 2 || position == 3)) begin
+      if (frame >= 0 && frame_bytes[frame][7:0] == node_address && (position == 2 || position == 3)) begin
         if (position == 2)
           frame_data[frame] = ring_out_data;
         else
@@ -1718,10 +1731,55 @@ package pcl_tb_model_pkg;
         fail($sformatf("ring byte %0d of frame %0d left as %02h, expected %02h", position, frame,
                        ring_out_data, history_data[slot]));
       end
+      // A frame that the second node does not answer counts as returned here, as it did before
+      // the second node was placed, so that the runs of release 1.0 keep their stimulus. Its
+      // bytes are still checked at the receiver two ring cycles later.
       if (frame >= 0 && position == frame_length[frame] - 1) begin
-        frame_done[frame] = 1'b1;
         frame_end[frame] = $realtime;
+        if (frame_bytes[frame][7:0] != second_address)
+          frame_done[frame] = 1'b1;
+      end
+    endfunction
+
+    // The receiver sits behind the second node, two ring cycles after dut. The second node
+    // repeats what dut sent, valid and idle data included, and answers its own frames.
+    function void ring_receive(int tick, logic ring_rst_n, logic ring_out_valid,
+                               logic [7:0] ring_out_data);
+      int slot;
+      int tap;
+      int frame;
+      int position;
+      logic [7:0] data;
+      logic [7:0] status;
+      logic [7:0] expected;
+      slot = (tick + 4) % 8;
+      tap = (tick + 6) % 8;
+      if (!ring_rst_n) begin
+        if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
+          fail("second node's outputs not idle during ring reset");
+        return;
       end
+      frame = history_frame[slot];
+      position = history_position[slot];
+      if (frame >= 0 && frame_bytes[frame][7:0] == second_address && (position == 2 || position == 3)) begin
+        second_answer(frame_bytes[frame][15:8], frame_bytes[frame][23:16], data, status);
+        expected = position == 2 ? data : status;
+        if (position == 2)
+          frame_data[frame] = ring_out_data;
+        else
+          frame_status[frame] = ring_out_data;
+        if (ring_out_valid !== 1'b1 || ring_out_data !== expected)
+          fail($sformatf("second node sent byte %0d of frame %0d as %b %02h, expected 1 %02h", position,
+                         frame, ring_out_valid, ring_out_data, expected));
+        if (position == 3)
+          second_answers++;
+      end else if (ring_out_valid !== tap_valid[tap] || ring_out_data !== tap_data[tap]) begin
+        fail($sformatf("second node sent %b %02h for byte %0d of frame %0d, dut had sent %b %02h",
+                       ring_out_valid, ring_out_data, position, frame, tap_valid[tap], tap_data[tap]));
+      end
+      if (frame >= 0 && position == frame_length[frame] - 1 &&
+          frame_bytes[frame][7:0] == second_address)
+        frame_done[frame] = 1'b1;
     endfunction
 
     // queues a frame whose first byte follows the previous frame's first byte by at least spacing
@@ -1897,7 +1955,7 @@ package pcl_tb_model_pkg;
         control_writes_sent++;
       if (register == REG_ERRORS && value[2])
         clear_writes_sent++;
-      return ring_send(NODE_ID, ring_op(1, register), value, 8'h00, 0, spacing);
+      return ring_send(node_address, ring_op(1, register), value, 8'h00, 0, spacing);
     endfunction
 
     function bit control_known(real when);
@@ -2205,13 +2263,14 @@ package pcl_tb_model_pkg;
     logic [7:0] ring_drive_data = '0;
 
     // one ring clock cycle
-    function void ring_edge(logic ring_rst_n, int release_edges, logic ring_out_valid,
-                            logic [7:0] ring_out_data);
+    function void ring_edge(logic ring_rst_n, int release_edges, logic dut_out_valid,
+                            logic [7:0] dut_out_data, logic ring_out_valid, logic [7:0] ring_out_data);
       int slot;
       ring_tick = ring_tick + 1;
       ring_tick_time = $realtime;
-      ring_observe(ring_tick, ring_rst_n, ring_out_valid, ring_out_data);
-      slot = ring_tick % 4;
+      ring_observe(ring_tick, ring_rst_n, dut_out_valid, dut_out_data);
+      ring_receive(ring_tick, ring_rst_n, ring_out_valid, ring_out_data);
+      slot = ring_tick % 8;
       if (!ring_rst_n || release_edges < 2 || transmit_valid.size() == 0) begin
         history_valid[slot] = 1'b0;
         history_data[slot] = (ring_rst_n && ring_idle_junk) ? 8'(random_below(256)) : 8'h00;
diff --git a/tb/pcl_tb_pkg.sv b/tb/pcl_tb_pkg.sv
index 22df562..7c85fe5 100644
--- a/tb/pcl_tb_pkg.sv
+++ b/tb/pcl_tb_pkg.sv
@@ -13,8 +13,10 @@ package pcl_tb_pkg;
   localparam logic [3:0] OP_RULE = 4'd3;
   localparam logic [3:0] OP_COMMIT = 4'd4;
 
-  localparam logic [7:0] NODE_ID = 8'h01;
+  localparam logic [7:0] NODE_ADDRESS = 8'h01;
+  localparam logic [7:0] SECOND_ADDRESS = 8'h02;
   localparam logic [7:0] ID_VALUE = 8'hC5;
+  localparam logic [7:0] SECOND_ID_VALUE = 8'h3A;
 
   localparam logic [5:0] REG_ID = 6'h00;
   localparam logic [5:0] REG_CONTROL = 6'h01;
@@ -152,4 +154,21 @@ package pcl_tb_pkg;
     return register == REG_CONTROL || register == REG_ERRORS;
   endfunction
 
+  // The second node on the ring has fixed answers: reads of ID give SECOND_ID_VALUE and other
+  // registers their address with bit 7 set, writes to CONTROL and ERRORS are answered and change
+  // nothing, and every other frame gets the error status with byte 2 unchanged.
+  function automatic void second_answer(logic [7:0] operation_byte, logic [7:0] data_in,
+                                        output logic [7:0] data_out, output logic [7:0] status);
+    logic [5:0] register;
+    register = operation_byte[5:0];
+    data_out = data_in;
+    status = ERROR;
+    if (operation_byte[7:6] == 2'd0 && register_exists(register)) begin
+      data_out = register == REG_ID ? SECOND_ID_VALUE : {2'b10, register};
+      status = ANSWERED;
+    end else if (operation_byte[7:6] == 2'd1 && register_writable(register)) begin
+      status = ANSWERED;
+    end
+  endfunction
+
 endpackage
diff --git a/tb/pcl_top_scan_tb.sv b/tb/pcl_top_scan_tb.sv
index 11a5a88..c19f232 100644
--- a/tb/pcl_top_scan_tb.sv
+++ b/tb/pcl_top_scan_tb.sv
@@ -26,6 +26,7 @@ module pcl_top_scan_tb;
     .res_tag(),
     .ring_clk(clk),
     .ring_rst_n(1'b1),
+    .ring_node_address(8'h00),
     .ring_in_valid(1'b0),
     .ring_in_data(8'b0),
     .ring_out_valid(),
diff --git a/tb/pcl_xcheck_tb.sv b/tb/pcl_xcheck_tb.sv
index c99aed8..439e476 100644
--- a/tb/pcl_xcheck_tb.sv
+++ b/tb/pcl_xcheck_tb.sv
@@ -20,6 +20,7 @@ module pcl_xcheck_tb;
   logic [15:0] res_tag;
   logic ring_clk = 1'b0;
   logic ring_rst_n = 1'b0;
+  logic [7:0] ring_node_address = 8'h5A;
   logic ring_in_valid = 1'b0;
   logic [7:0] ring_in_data = '0;
   logic ring_out_valid;
@@ -45,6 +46,7 @@ module pcl_xcheck_tb;
     .res_tag(res_tag),
     .ring_clk(ring_clk),
     .ring_rst_n(ring_rst_n),
+    .ring_node_address(ring_node_address),
     .ring_in_valid(ring_in_valid),
     .ring_in_data(ring_in_data),
     .ring_out_valid(ring_out_valid),
@@ -183,11 +185,12 @@ module pcl_xcheck_tb;
     rst_n = 1'b1;
     fork
       begin
-        ring_frame(8'h01, 8'h00, 8'h00);
-        ring_frame(8'h01, 8'h02, 8'h00);
-        ring_frame(8'h01, 8'h41, 8'h01);
+        ring_frame(ring_node_address, 8'h00, 8'h00);
+        ring_frame(ring_node_address, 8'h02, 8'h00);
+        ring_frame(ring_node_address, 8'h41, 8'h01);
         ring_frame(8'h07, 8'h44, 8'h55);
-        ring_frame(8'h01, 8'h04, 8'h00);
+        ring_frame(8'h01, 8'h00, 8'h00);
+        ring_frame(ring_node_address, 8'h04, 8'h00);
       end
       begin
         repeat (200) @(negedge clk);
