`timescale 1ns/1ps

module pcl_engine_scan_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // shift mode: reset held inactive, functional inputs quiet
  pcl_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .key_valid(1'b0),
    .key_tuple(104'b0),
    .key_epoch(1'b0),
    .upd_valid(1'b0),
    .upd_op(3'b0),
    .upd_target(3'b0),
    .upd_entry(8'b0),
    .upd_data(64'b0),
    .res_valid(),
    .res_hit(),
    .res_priority(),
    .res_action(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pcl_scan_shift #(.CHAINS(4)) u_shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

endmodule
