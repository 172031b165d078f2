module pcl_ring_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_request,
  output logic        write_acknowledge,
  input  logic        write_address,
  output logic        control_write,
  output logic        errors_write,

  input  logic [3:0]  status,
  input  logic [63:0] counts,
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  output logic [3:0]  snapshot_status,
  output logic [63:0] snapshot_counts
);

  // write receiver
  logic request_sync;
  logic write_strobe;

  pcl_sync #(
    .RESET_VALUE (1'b0)
  ) u_write_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_acknowledge <= 1'b0;
    else
      write_acknowledge <= request_sync;
  end

  assign write_strobe = request_sync & ~write_acknowledge;
  assign control_write = write_strobe & ~write_address;
  assign errors_write = write_strobe & write_address;

  // snapshot sender
  // the acknowledge synchroniser resets to 1, so that after a core reset the snapshot
  // stays frozen until the ring has dropped its acknowledge for the old request
  logic acknowledge_sync;
  logic snapshot_load;
  logic snapshot_clk;

  pcl_sync #(
    .RESET_VALUE (1'b1)
  ) u_snapshot_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      snapshot_request <= 1'b0;
    else
      snapshot_request <= ~acknowledge_sync;
  end

  assign snapshot_load = ~snapshot_request & ~acknowledge_sync;

  pcl_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_status <= status;
    snapshot_counts <= counts;
  end

endmodule
