module pcl_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [103:0] key_tuple,
  input  logic [15:0]  key_tag,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [3:0]   upd_ctrl,
  input  logic [15:0]  upd_addr,
  input  logic [63:0]  upd_data,

  output logic         res_valid,
  output logic         res_hit,
  output logic [11:0]  res_priority,
  output logic [15:0]  res_action,
  output logic [15:0]  res_tag,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_node_address,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset synchronisers
  logic core_rst_n;
  logic ring_sync_rst_n;

  pcl_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  pcl_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // update sequencer
  logic        update_enable;
  logic        epoch;
  logic        command_valid;
  logic [3:0]  command_engines;
  logic [2:0]  command_op;
  logic [2:0]  command_target;
  logic [7:0]  command_entry;
  logic [63:0] command_data;
  logic        drain_active;
  logic        write_issued;
  logic        commit_issued;
  logic        bad_command;

  pcl_update_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .update_enable   (update_enable),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_ctrl        (upd_ctrl),
    .upd_addr        (upd_addr),
    .upd_data        (upd_data),
    .key_ready       (key_ready),
    .epoch           (epoch),
    .command_valid   (command_valid),
    .command_engines (command_engines),
    .command_op      (command_op),
    .command_target  (command_target),
    .command_entry   (command_entry),
    .command_data    (command_data),
    .drain_active    (drain_active),
    .write_issued    (write_issued),
    .commit_issued   (commit_issued),
    .bad_command     (bad_command)
  );

  // key input register, edge 0
  logic         key_accept;
  logic         key_clk;
  logic         key_stage_valid;
  logic [103:0] key_stage_tuple;
  logic [15:0]  key_stage_tag;
  logic         key_stage_epoch;

  assign key_accept = key_valid & key_ready;

  pcl_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_accept),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      key_stage_valid <= 1'b0;
    else
      key_stage_valid <= key_accept;
  end

  always_ff @(posedge key_clk) begin
    key_stage_tuple <= key_tuple;
    key_stage_tag <= key_tag;
    key_stage_epoch <= epoch;
  end

  // distribution registers, edge 1, side 0 west and side 1 east
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [1:0]   engines;
    logic         key_side_clk;
    logic         command_side_clk;
    logic         side_key_valid;
    logic [103:0] side_key_tuple;
    logic         side_key_epoch;
    logic [1:0]   side_upd_valid;
    logic [2:0]   side_op;
    logic [2:0]   side_target;
    logic [7:0]   side_entry;
    logic [63:0]  side_data;

    assign engines = command_engines[2*side+1:2*side];

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        side_key_valid <= 1'b0;
        side_upd_valid <= 2'b00;
      end else begin
        side_key_valid <= key_stage_valid;
        side_upd_valid <= {2{command_valid}} & engines;
      end
    end

    pcl_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_stage_valid),
      .test_enable (scan_en),
      .gated_clk   (key_side_clk)
    );

    always_ff @(posedge key_side_clk) begin
      side_key_tuple <= key_stage_tuple;
      side_key_epoch <= key_stage_epoch;
    end

    pcl_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (command_valid & |engines),
      .test_enable (scan_en),
      .gated_clk   (command_side_clk)
    );

    always_ff @(posedge command_side_clk) begin
      side_op <= command_op;
      side_target <= command_target;
      side_entry <= command_entry;
      side_data <= command_data;
    end
  end

  // engines
  logic [3:0]       engine_valid;
  logic [3:0]       engine_hit;
  logic [3:0][11:0] engine_priority;
  logic [3:0][15:0] engine_action;

  pcl_engine u_engine0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .key_valid    (g_side[0].side_key_valid),
    .key_tuple    (g_side[0].side_key_tuple),
    .key_epoch    (g_side[0].side_key_epoch),
    .upd_valid    (g_side[0].side_upd_valid[0]),
    .upd_op       (g_side[0].side_op),
    .upd_target   (g_side[0].side_target),
    .upd_entry    (g_side[0].side_entry),
    .upd_data     (g_side[0].side_data),
    .res_valid    (engine_valid[0]),
    .res_hit      (engine_hit[0]),
    .res_priority (engine_priority[0]),
    .res_action   (engine_action[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     ()
  );

  pcl_engine u_engine1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .key_valid    (g_side[0].side_key_valid),
    .key_tuple    (g_side[0].side_key_tuple),
    .key_epoch    (g_side[0].side_key_epoch),
    .upd_valid    (g_side[0].side_upd_valid[1]),
    .upd_op       (g_side[0].side_op),
    .upd_target   (g_side[0].side_target),
    .upd_entry    (g_side[0].side_entry),
    .upd_data     (g_side[0].side_data),
    .res_valid    (engine_valid[1]),
    .res_hit      (engine_hit[1]),
    .res_priority (engine_priority[1]),
    .res_action   (engine_action[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     ()
  );

  pcl_engine u_engine2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .key_valid    (g_side[1].side_key_valid),
    .key_tuple    (g_side[1].side_key_tuple),
    .key_epoch    (g_side[1].side_key_epoch),
    .upd_valid    (g_side[1].side_upd_valid[0]),
    .upd_op       (g_side[1].side_op),
    .upd_target   (g_side[1].side_target),
    .upd_entry    (g_side[1].side_entry),
    .upd_data     (g_side[1].side_data),
    .res_valid    (engine_valid[2]),
    .res_hit      (engine_hit[2]),
    .res_priority (engine_priority[2]),
    .res_action   (engine_action[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     ()
  );

  pcl_engine u_engine3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .key_valid    (g_side[1].side_key_valid),
    .key_tuple    (g_side[1].side_key_tuple),
    .key_epoch    (g_side[1].side_key_epoch),
    .upd_valid    (g_side[1].side_upd_valid[1]),
    .upd_op       (g_side[1].side_op),
    .upd_target   (g_side[1].side_target),
    .upd_entry    (g_side[1].side_entry),
    .upd_data     (g_side[1].side_data),
    .res_valid    (engine_valid[3]),
    .res_hit      (engine_hit[3]),
    .res_priority (engine_priority[3]),
    .res_action   (engine_action[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     ()
  );

  // tag and valid delay line, edges 1 to 18
  logic [18:1] lookup_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      lookup_valid <= '0;
    else
      lookup_valid <= {lookup_valid[17:1], key_stage_valid};
  end

  for (genvar stage = 1; stage < 19; stage++) begin : g_tag
    logic        enable;
    logic [15:0] previous;
    logic        tag_clk;
    logic [15:0] tag;

    if (stage == 1) begin : g_first
      assign enable = key_stage_valid;
      assign previous = key_stage_tag;
    end else begin : g_next
      assign enable = lookup_valid[stage-1];
      assign previous = g_tag[stage-1].tag;
    end

    pcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= previous;
    end
  end

  // merge, edges 17 and 18
  logic        merged_hit;
  logic [11:0] merged_priority;
  logic [15:0] merged_action;

  pcl_merge u_merge (
    .clk             (clk),
    .scan_en         (scan_en),
    .capture_enable  (lookup_valid[16]),
    .merge_enable    (lookup_valid[17]),
    .engine_valid    (engine_valid),
    .engine_hit      (engine_hit),
    .engine_priority (engine_priority),
    .engine_action   (engine_action),
    .merged_hit      (merged_hit),
    .merged_priority (merged_priority),
    .merged_action   (merged_action)
  );

  // output register, edge 19
  // unlike the rest of the datapath these fields take the reset, so that they read zero
  // from the moment res_valid falls; they stay on the free-running clock, because a register
  // whose reset edge can come while its clock is gated off starts unknown in simulation
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_priority <= '0;
      res_action <= '0;
      res_tag <= '0;
    end else begin
      res_valid <= lookup_valid[18];
      res_hit <= lookup_valid[18] & merged_hit;
      res_priority <= lookup_valid[18] ? merged_priority : '0;
      res_action <= lookup_valid[18] ? merged_action : '0;
      res_tag <= lookup_valid[18] ? g_tag[18].tag : '0;
    end
  end

  // counters
  logic [15:0] lookup_count;
  logic [15:0] hit_count;
  logic [15:0] write_count;
  logic [15:0] commit_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_count <= '0;
      hit_count <= '0;
      write_count <= '0;
      commit_count <= '0;
    end else begin
      lookup_count <= lookup_count + {15'd0, key_stage_valid};
      hit_count <= hit_count + {15'd0, res_hit};
      write_count <= write_count + {15'd0, write_issued};
      commit_count <= commit_count + {15'd0, commit_issued};
    end
  end

  // ring crossing, core side
  logic        write_request;
  logic        write_acknowledge;
  logic        write_address;
  logic        write_data;
  logic        control_write;
  logic        errors_write;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [3:0]  snapshot_status;
  logic [63:0] snapshot_counts;
  logic        bad_command_flag;

  pcl_ring_crossing u_crossing (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .write_request        (write_request),
    .write_acknowledge    (write_acknowledge),
    .write_address        (write_address),
    .control_write        (control_write),
    .errors_write         (errors_write),
    .status               ({bad_command_flag, update_enable, drain_active, epoch}),
    .counts               ({commit_count, write_count, hit_count, lookup_count}),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_status      (snapshot_status),
    .snapshot_counts      (snapshot_counts)
  );

  // CONTROL and the core error flag
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      update_enable <= 1'b1;
    else if (control_write)
      update_enable <= write_data;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      bad_command_flag <= 1'b0;
    else if (bad_command)
      bad_command_flag <= 1'b1;
    else if (errors_write & write_data)
      bad_command_flag <= 1'b0;
  end

  // ring node
  pcl_ring_node u_ring_node (
    .clk                  (ring_clk),
    .rst_n                (ring_sync_rst_n),
    .node_address         (ring_node_address),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .core_rst_n           (core_rst_n),
    .write_request        (write_request),
    .write_acknowledge    (write_acknowledge),
    .write_address        (write_address),
    .write_data           (write_data),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_status      (snapshot_status),
    .snapshot_counts      (snapshot_counts)
  );

endmodule
