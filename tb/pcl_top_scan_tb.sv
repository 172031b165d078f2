`timescale 1ns/1ps

module pcl_top_scan_tb;

  logic clk = 1'b0;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  // shift mode: both resets held inactive and passed straight through, both clocks in step
  pcl_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .key_valid(1'b0),
    .key_ready(),
    .key_tuple(104'b0),
    .key_tag(16'b0),
    .upd_valid(1'b0),
    .upd_ready(),
    .upd_ctrl(4'b0),
    .upd_addr(16'b0),
    .upd_data(64'b0),
    .res_valid(),
    .res_hit(),
    .res_priority(),
    .res_action(),
    .res_tag(),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .ring_node_address(8'h00),
    .ring_in_valid(1'b0),
    .ring_in_data(8'b0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pcl_scan_shift #(.CHAINS(18)) u_shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

endmodule
