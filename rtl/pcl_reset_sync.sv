module pcl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic released;

  pcl_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // in test mode the tester drives every reset pin straight from the port
  assign sync_rst_n = scan_mode ? rst_n : released;

endmodule
