`timescale 1ns/1ps

module pcl_ring_pair_log (
  input logic       ring_clk,
  input logic       valid,
  input logic [7:0] data
);

  logic [31:0] frames[$];
  logic [31:0] bytes = '0;
  int count = 0;

  always @(negedge ring_clk) begin
    if (valid === 1'b1) begin
      if (count < 4)
        bytes[8*count +: 8] = data;
      count++;
    end else if (count > 0) begin
      frames.push_back(bytes);
      count = 0;
    end
  end

endmodule

module pcl_ring_pair_tb;

  localparam logic [7:0] FIRST_ADDRESS = 8'h01;
  localparam logic [7:0] SECOND_ADDRESS = 8'h02;
  localparam logic [7:0] ID_VALUE = 8'hC6;
  localparam logic [7:0] ANSWERED = 8'h01;
  localparam logic [7:0] READ_ID = 8'h00;
  localparam logic [7:0] READ_CONTROL = 8'h01;
  localparam logic [7:0] READ_STATUS = 8'h02;
  localparam logic [7:0] WRITE_CONTROL = 8'h41;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic middle_valid;
  logic [7:0] middle_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic first_upd_ready;
  logic second_upd_ready;

  pcl_top first (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(1'b0),
    .key_ready(),
    .key_tuple(104'b0),
    .key_tag(16'b0),
    .upd_valid(1'b0),
    .upd_ready(first_upd_ready),
    .upd_ctrl(4'b0),
    .upd_addr(16'b0),
    .upd_data(64'b0),
    .res_valid(),
    .res_hit(),
    .res_priority(),
    .res_action(),
    .res_tag(),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_address(FIRST_ADDRESS),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(middle_valid),
    .ring_out_data(middle_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(18'b0),
    .scan_out()
  );

  pcl_top second (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(1'b0),
    .key_ready(),
    .key_tuple(104'b0),
    .key_tag(16'b0),
    .upd_valid(1'b0),
    .upd_ready(second_upd_ready),
    .upd_ctrl(4'b0),
    .upd_addr(16'b0),
    .upd_data(64'b0),
    .res_valid(),
    .res_hit(),
    .res_priority(),
    .res_action(),
    .res_tag(),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_address(SECOND_ADDRESS),
    .ring_in_valid(middle_valid),
    .ring_in_data(middle_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(18'b0),
    .scan_out()
  );

  pcl_ring_pair_log middle_log (.ring_clk(ring_clk), .valid(middle_valid), .data(middle_data));
  pcl_ring_pair_log end_log (.ring_clk(ring_clk), .valid(ring_out_valid), .data(ring_out_data));

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int failures = 0;
  int frames_checked = 0;

  function automatic void fail(string message);
    failures++;
    $display("RING PAIR FAIL: %s at %0.1f ns", message, $realtime);
  endfunction

  task automatic send(logic [31:0] bytes);
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Sends one frame and compares what leaves the first node and the second with the frame that
  // the addressed node alone would make of it. Both nodes answer with the same status.
  task automatic frame(string what, logic [7:0] address, logic [7:0] operation, logic [7:0] data,
                       logic [7:0] answer);
    logic [31:0] sent;
    logic [31:0] answered;
    logic [31:0] middle_expected;
    logic [31:0] end_expected;
    logic [31:0] middle_seen;
    logic [31:0] end_seen;
    int guard;
    sent = {8'h00, data, operation, address};
    answered = {ANSWERED, answer, operation, address};
    middle_expected = address == FIRST_ADDRESS ? answered : sent;
    end_expected = address == FIRST_ADDRESS || address == SECOND_ADDRESS ? answered : sent;
    send(sent);
    guard = 0;
    while (end_log.frames.size() == 0 && guard < 20) begin
      @(negedge ring_clk);
      guard++;
    end
    if (middle_log.frames.size() != 1 || end_log.frames.size() != 1) begin
      fail($sformatf("%s: %0d frames after the first node and %0d after the second", what,
                     middle_log.frames.size(), end_log.frames.size()));
      middle_log.frames = {};
      end_log.frames = {};
      return;
    end
    middle_seen = middle_log.frames.pop_front();
    end_seen = end_log.frames.pop_front();
    frames_checked++;
    if (middle_seen !== middle_expected)
      fail($sformatf("%s: %h after the first node, expected %h", what, middle_seen, middle_expected));
    if (end_seen !== end_expected)
      fail($sformatf("%s: %h after the second node, expected %h", what, end_seen, end_expected));
  endtask

  task automatic check_enables(string what, bit first_expected, bit second_expected);
    if (first_upd_ready !== first_expected || second_upd_ready !== second_expected)
      fail($sformatf("%s: upd_ready %b and %b, expected %b and %b", what, first_upd_ready,
                     second_upd_ready, first_expected, second_expected));
  endtask

  // Reads ID, STATUS and CONTROL of a node, writes CONTROL.update_enable low, then checks both
  // nodes' CONTROL, STATUS and upd_ready. A frame to neither node must change neither.
  task automatic visit(logic [7:0] target);
    bit first_hit;
    bit second_hit;
    string name;
    first_hit = target == FIRST_ADDRESS;
    second_hit = target == SECOND_ADDRESS;
    name = $sformatf("node %02h", target);

    frame({name, " ID"}, target, READ_ID, 8'h5C, ID_VALUE);
    frame({name, " STATUS"}, target, READ_STATUS, 8'hA3, 8'h04);
    frame({name, " CONTROL"}, target, READ_CONTROL, 8'h00, 8'h01);

    frame({name, " CONTROL write 0"}, target, WRITE_CONTROL, 8'h00, 8'h00);
    #300;
    check_enables({name, " CONTROL write 0"}, !first_hit, !second_hit);
    frame({name, " CONTROL write 0, first CONTROL"}, FIRST_ADDRESS, READ_CONTROL, 8'h00,
          {7'b0, !first_hit});
    frame({name, " CONTROL write 0, first STATUS"}, FIRST_ADDRESS, READ_STATUS, 8'h00,
          first_hit ? 8'h00 : 8'h04);
    frame({name, " CONTROL write 0, second CONTROL"}, SECOND_ADDRESS, READ_CONTROL, 8'h00,
          {7'b0, !second_hit});
    frame({name, " CONTROL write 0, second STATUS"}, SECOND_ADDRESS, READ_STATUS, 8'h00,
          second_hit ? 8'h00 : 8'h04);

    frame({name, " CONTROL write 1"}, target, WRITE_CONTROL, 8'h01, 8'h01);
    #300;
    check_enables({name, " CONTROL write 1"}, 1'b1, 1'b1);
    frame({name, " CONTROL write 1, first CONTROL"}, FIRST_ADDRESS, READ_CONTROL, 8'h00, 8'h01);
    frame({name, " CONTROL write 1, second CONTROL"}, SECOND_ADDRESS, READ_CONTROL, 8'h00, 8'h01);
  endtask

  // hold_copies set in one node: its CONTROL and STATUS keep the held refresh while its
  // update_enable changes, and the other node is untouched
  task automatic visit_hold(logic [7:0] target);
    bit first_hit;
    bit second_hit;
    string name;
    first_hit = target == FIRST_ADDRESS;
    second_hit = target == SECOND_ADDRESS;
    name = $sformatf("node %02h held", target);

    frame({name, ", CONTROL write 02"}, target, WRITE_CONTROL, 8'h02, 8'h02);
    #300;
    check_enables({name, ", CONTROL write 02"}, !first_hit, !second_hit);
    frame({name, ", first CONTROL"}, FIRST_ADDRESS, READ_CONTROL, 8'h00, first_hit ? 8'h03 : 8'h01);
    frame({name, ", first STATUS"}, FIRST_ADDRESS, READ_STATUS, 8'h00, 8'h04);
    frame({name, ", second CONTROL"}, SECOND_ADDRESS, READ_CONTROL, 8'h00, second_hit ? 8'h03 : 8'h01);
    frame({name, ", second STATUS"}, SECOND_ADDRESS, READ_STATUS, 8'h00, 8'h04);

    frame({name, ", CONTROL write 00"}, target, WRITE_CONTROL, 8'h00, 8'h00);
    #300;
    check_enables({name, ", CONTROL write 00"}, !first_hit, !second_hit);
    frame({name, " and cleared, first CONTROL"}, FIRST_ADDRESS, READ_CONTROL, 8'h00,
          {7'b0, !first_hit});
    frame({name, " and cleared, first STATUS"}, FIRST_ADDRESS, READ_STATUS, 8'h00,
          first_hit ? 8'h00 : 8'h04);
    frame({name, " and cleared, second CONTROL"}, SECOND_ADDRESS, READ_CONTROL, 8'h00,
          {7'b0, !second_hit});
    frame({name, " and cleared, second STATUS"}, SECOND_ADDRESS, READ_STATUS, 8'h00,
          second_hit ? 8'h00 : 8'h04);

    frame({name, ", CONTROL write 01"}, target, WRITE_CONTROL, 8'h01, 8'h01);
    #300;
    check_enables({name, ", CONTROL write 01"}, 1'b1, 1'b1);
  endtask

  initial begin
    #100.3;
    ring_rst_n = 1'b1;
    #20.4;
    rst_n = 1'b1;
    #1000;
    check_enables("after reset", 1'b1, 1'b1);
    visit(FIRST_ADDRESS);
    visit(SECOND_ADDRESS);
    visit(8'h03);
    visit(8'h00);
    visit(8'h81);
    visit(8'hFF);
    visit_hold(FIRST_ADDRESS);
    visit_hold(SECOND_ADDRESS);
    visit_hold(8'h03);
    visit_hold(8'hFF);
    if (failures == 0)
      $display("RING PAIR PASS: %0d frames, each answered by its node alone", frames_checked);
    else
      $display("RING PAIR FAIL: %0d failed checks on %0d frames", failures, frames_checked);
    $finish;
  end

  initial begin
    #100000;
    $display("RING PAIR FAIL: watchdog at %0.0f ns", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
