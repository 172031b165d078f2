`timescale 1ns/1ps

module pcl_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_node_address = 8'h5A;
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
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(18'b0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int unknowns = 0;
  int cycles_checked = 0;
  int results = 0;
  int hits = 0;
  bit checking = 1'b0;

  // outputs are judged from the first edge after reset is asserted
  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      if ($isunknown({key_ready, upd_ready, res_valid})) begin
        unknowns++;
        $error("key_ready %b upd_ready %b res_valid %b at %0.1f ns", key_ready, upd_ready, res_valid,
               $realtime);
      end else if ($isunknown({res_hit, res_priority, res_action, res_tag})) begin
        unknowns++;
        $error("result outputs %b %h %h %h with res_valid %b at %0.1f ns", res_hit, res_priority,
               res_action, res_tag, res_valid, $realtime);
      end
      if (res_valid === 1'b1) begin
        results++;
        if (res_hit === 1'b1)
          hits++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid !== 1'b1 && $isunknown(ring_out_data))) begin
        unknowns++;
        $error("ring_out_valid %b ring_out_data %h at %0.1f ns", ring_out_valid, ring_out_data,
               $realtime);
      end
    end
  end

  // keys every cycle, with each field walking
  int key_count = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      key_count++;
      key_valid = 1'b1;
      key_tuple = {32'h0a00_0000 + 32'(key_count), 32'hc0a8_0000 ^ 32'(key_count * 7),
                   16'(key_count * 13), 16'(80 + key_count % 5), 8'(key_count % 3 == 0 ? 6 : 17)};
      key_tag = 16'(key_count);
    end else begin
      key_valid = 1'b0;
    end
  end

  task automatic command(logic [3:0] ctrl, logic [15:0] addr, logic [63:0] data);
    @(negedge clk);
    upd_valid = 1'b1;
    upd_ctrl = ctrl;
    upd_addr = addr;
    upd_data = data;
    while (upd_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    upd_valid = 1'b0;
  endtask

  task automatic stage(int engine, int beat, logic [63:0] data);
    command(4'd0, {2'(engine), 12'b0, 2'(beat)}, data);
  endtask

  task automatic ring_frame(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2);
    logic [7:0] bytes[4];
    bytes = '{b0, b1, b2, 8'h00};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // one rule in bucket 5 of engine 1 behind a chain of single-child nodes, the other slots invalid
  task automatic load_table();
    logic [255:0] rule;
    rule = '0;
    rule[31:0] = 32'h0a00_0000;
    rule[63:32] = 32'hc0a8_0000;
    rule[95:80] = 16'hffff;
    rule[111:96] = 16'd80;
    rule[127:112] = 16'd84;
    rule[136] = 1'b1;
    rule[142:137] = 6'd8;
    rule[148:143] = 6'd16;
    rule[160:149] = 12'd300;
    rule[176:161] = 16'h1234;
    rule[177] = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int beat = 0; beat < 4; beat++)
        stage(1, beat, bank == 2 ? rule[64*beat +: 64] : 64'h0);
      command(4'd3, {2'd1, 3'b0, 3'(bank), 2'b0, 6'd5}, 64'h0);
    end
    stage(1, 0, {1'b1, 4'b0, 3'd0, 8'd5, 48'b0});
    command(4'd2, {2'd1, 4'b0, 2'd3, 8'd9}, 64'h0);
    stage(1, 0, {1'b1, 4'b0, 3'd0, 8'd9, 48'b0});
    command(4'd2, {2'd1, 4'b0, 2'd2, 8'd40}, 64'h0);
    stage(1, 0, {1'b1, 4'b0, 3'd0, 8'd40, 48'b0});
    command(4'd2, {2'd1, 4'b0, 2'd1, 8'd200}, 64'h0);
    stage(1, 0, {1'b1, 4'b0, 3'd0, 8'd200, 48'b0});
    command(4'd1, {2'd1, 14'b0}, 64'h0);
    command(4'd4, 16'h0, 64'h0);
  endtask

  initial begin
    #20;
    checking = 1'b1;
    #80.3;
    ring_rst_n = 1'b1;
    #20.4;
    rst_n = 1'b1;
    fork
      begin
        ring_frame(ring_node_address, 8'h00, 8'h00);
        ring_frame(ring_node_address, 8'h02, 8'h00);
        ring_frame(ring_node_address, 8'h41, 8'h01);
        ring_frame(8'h07, 8'h44, 8'h55);
        ring_frame(8'h01, 8'h00, 8'h00);
        ring_frame(ring_node_address, 8'h04, 8'h00);
      end
      begin
        repeat (200) @(negedge clk);
        load_table();
      end
    join
    repeat (1500) @(negedge clk);
    if (unknowns != 0)
      $fatal(1, "XCHECK FAIL: %0d unknown outputs", unknowns);
    if (results == 0 || hits == 0)
      $fatal(1, "XCHECK FAIL: %0d results, %0d hits; the load or the keys did not go through", results,
             hits);
    $display("XCHECK PASS: %0d cycles, %0d results, %0d hits, no unknown output", cycles_checked, results,
             hits);
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
