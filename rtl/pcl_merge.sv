module pcl_merge (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             capture_enable,
  input  logic             merge_enable,
  input  logic [3:0]       engine_valid,
  input  logic [3:0]       engine_hit,
  input  logic [3:0][11:0] engine_priority,
  input  logic [3:0][15:0] engine_action,
  output logic             merged_hit,
  output logic [11:0]      merged_priority,
  output logic [15:0]      merged_action
);

  // pairwise order of the engine results, lower index first on a tie
  logic [3:0][3:0] engine_order;

  always_comb begin
    engine_order = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        engine_order[i][j] = engine_priority[i] <= engine_priority[j];
      end
    end
  end

  // merge input register
  // the compares sit ahead of this register, so that the merge stage is left with the
  // winner and the select alone
  logic             input_clk;
  logic [3:0]       input_hit;
  logic [3:0][3:0]  input_order;
  logic [3:0][11:0] input_priority;
  logic [3:0][15:0] input_action;

  pcl_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_hit <= engine_valid & engine_hit;
    input_order <= engine_order;
    input_priority <= engine_priority;
    input_action <= engine_action;
  end

  // winner
  logic [3:0] winner;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = input_hit[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i)
          winner[i] = winner[i] & ~(input_hit[j] & input_order[j][i]);
        else if (j > i)
          winner[i] = winner[i] & ~(input_hit[j] & ~input_order[i][j]);
      end
    end
  end

  logic [11:0] selected_priority;
  logic [15:0] selected_action;

  always_comb begin
    selected_priority = '0;
    selected_action = '0;
    for (int i = 0; i < 4; i++) begin
      selected_priority = selected_priority | (input_priority[i] & {12{winner[i]}});
      selected_action = selected_action | (input_action[i] & {16{winner[i]}});
    end
  end

  // merge register
  logic merge_clk;

  pcl_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged_hit <= |input_hit;
    merged_priority <= selected_priority;
    merged_action <= selected_action;
  end

endmodule
