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

  // test mode bypass
  // In test mode the tester drives every reset pin straight from the port. The select is built
  // from kit cells, so that scan_mode low blocks rst_n at the one gate that takes it, and the raw
  // reset reaches nothing else but the synchroniser. It has no consensus term, so scan_mode may
  // change only while rst_n is asserted.
  logic functional;
  logic test_rst_n;

  INVx1_ASAP7_75t_R u_functional (
    .A (scan_mode),
    .Y (functional)
  );

  AND2x2_ASAP7_75t_R u_test_reset (
    .A (scan_mode),
    .B (rst_n),
    .Y (test_rst_n)
  );

  AO21x1_ASAP7_75t_R u_select (
    .A1 (functional),
    .A2 (released),
    .B  (test_rst_n),
    .Y  (sync_rst_n)
  );

endmodule
