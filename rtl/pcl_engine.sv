module pcl_engine #(
  parameter int RULES_PER_BUCKET = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_valid,
  input  logic [103:0] key_tuple,
  input  logic         key_epoch,
  input  logic         upd_valid,
  input  logic [2:0]   upd_op,
  input  logic [2:0]   upd_target,
  input  logic [7:0]   upd_entry,
  input  logic [63:0]  upd_data,
  output logic         res_valid,
  output logic         res_hit,
  output logic [11:0]  res_priority,
  output logic [15:0]  res_action,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam logic [2:0] OP_STAGE = 3'd0;
  localparam logic [2:0] OP_ROOT_WRITE = 3'd1;
  localparam logic [2:0] OP_NODE_WRITE = 3'd2;
  localparam logic [2:0] OP_RULE_WRITE = 3'd3;
  localparam logic [2:0] OP_COMMIT = 3'd4;
  localparam logic [2:0] OP_ROOT_COPY = 3'd5;

  // A node is kept as its used fields alone: valid, cut_count, child_base and the six cut
  // positions, 54 bits in that order.
  localparam int NODE_BITS = 54;
  localparam int NODE_VALID = 53;
  localparam int RULE_BITS = 178;
  localparam int KEY_STAGES = 13;

  function automatic logic [NODE_BITS-1:0] node_fields(input logic [63:0] word);
    return {word[63], word[58:48], word[41:0]};
  endfunction

  function automatic logic [7:0] child_entry(input logic [NODE_BITS-1:0] node, input logic [103:0] key);
    logic [127:0] padded_key;
    logic [2:0] cut_count;
    logic [7:0] child_base;
    logic [5:0] index;
    padded_key = {24'd0, key};
    cut_count = node[52:50];
    child_base = node[49:42];
    for (int i = 0; i < 6; i++) begin
      index[i] = (cut_count > 3'(i)) & padded_key[node[7*i +: 7]];
    end
    return child_base + {2'b00, index};
  endfunction

  function automatic logic rule_matches(input logic [RULE_BITS-1:0] rule, input logic [103:0] key);
    logic [31:0] source_mask;
    logic [31:0] destination_mask;
    logic source_match;
    logic destination_match;
    logic source_port_match;
    logic destination_port_match;
    logic protocol_match;
    source_mask = ~(32'hffff_ffff >> rule[142:137]);
    destination_mask = ~(32'hffff_ffff >> rule[148:143]);
    source_match = ((key[103:72] ^ rule[31:0]) & source_mask) == 32'd0;
    destination_match = ((key[71:40] ^ rule[63:32]) & destination_mask) == 32'd0;
    source_port_match = (rule[79:64] <= key[39:24]) & (key[39:24] <= rule[95:80]);
    destination_port_match = (rule[111:96] <= key[23:8]) & (key[23:8] <= rule[127:112]);
    protocol_match = rule[136] | (rule[135:128] == key[7:0]);
    return rule[177] & source_match & destination_match & source_port_match & destination_port_match & protocol_match;
  endfunction

  // pipeline control, by the engine edge that loads it
  logic [13:0] valid;
  logic [12:1] live;
  logic        command_valid;
  logic [3:1]  write_level2;
  logic [6:1]  write_level3;
  logic [9:1]  write_rule;
  logic        epoch;

  // input register
  wire                  key_clock [KEY_STAGES];
  wire  [103:0]         key_stage [KEY_STAGES];
  logic [103:0]         key_input;
  logic                 key_epoch_0;
  logic                 command_clock;
  logic [2:0]           command_op;
  logic [2:0]           command_target;
  logic [7:0]           command_entry;
  logic [63:0]          command_data;

  pcl_clock_gate u_key_gate (
    .clk(clk),
    .enable(key_valid),
    .test_enable(scan_en),
    .gated_clk(key_clock[0])
  );

  always_ff @(posedge key_clock[0]) begin
    key_input <= key_tuple;
    key_epoch_0 <= key_epoch;
  end

  pcl_clock_gate u_command_gate (
    .clk(clk),
    .enable(upd_valid),
    .test_enable(scan_en),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_op <= upd_op;
    command_target <= upd_target;
    command_entry <= upd_entry;
    command_data <= upd_data;
  end

  // command decode
  logic stage_beat;
  logic root_write;
  logic root_copy;
  logic commit;
  logic node_write;
  logic write_level1_now;
  logic rule_write_now;

  assign key_stage[0] = key_input;

  assign stage_beat = command_valid & (command_op == OP_STAGE);
  assign root_write = command_valid & (command_op == OP_ROOT_WRITE);
  assign root_copy = command_valid & (command_op == OP_ROOT_COPY);
  assign commit = command_valid & (command_op == OP_COMMIT);
  assign node_write = command_valid & (command_op == OP_NODE_WRITE);
  assign write_level1_now = node_write & (command_target == 3'd1);
  assign rule_write_now = command_valid & (command_op == OP_RULE_WRITE) & (command_target < 3'(RULES_PER_BUCKET));

  // staging register
  wire [63:0] staging [4];

  for (genvar beat = 0; beat < 4; beat++) begin : g_staging
    logic        gated_clock;
    logic [63:0] data;

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(stage_beat & (command_target[1:0] == 2'(beat))),
      .test_enable(scan_en),
      .gated_clk(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= command_data;
    end

    assign staging[beat] = data;
  end

  // roots
  wire                  root_valid [2];
  wire  [NODE_BITS-2:0] root_fields [2];
  logic [NODE_BITS-1:0] active_root;
  logic [NODE_BITS-1:0] root_next;

  assign active_root = {root_valid[epoch], root_fields[epoch]};
  assign root_next = root_copy ? active_root : node_fields(staging[0]);

  // Only the valid bit of a root is reset, because an invalid root stops every key before the
  // other fields are used.
  for (genvar side = 0; side < 2; side++) begin : g_root
    logic                 gated_clock;
    logic                 node_valid;
    logic [NODE_BITS-2:0] fields;

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable((root_write | root_copy) & (epoch != 1'(side))),
      .test_enable(scan_en),
      .gated_clk(gated_clock)
    );

    // the valid bit takes the reset, so it stays on the free-running clock
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        node_valid <= 1'b0;
      end else if ((root_write | root_copy) & (epoch != 1'(side))) begin
        node_valid <= root_next[NODE_VALID];
      end
    end

    always_ff @(posedge gated_clock) begin
      fields <= root_next[NODE_BITS-2:0];
    end

    assign root_valid[side] = node_valid;
    assign root_fields[side] = fields;
  end

  // key delay line
  for (genvar stage = 1; stage < KEY_STAGES; stage++) begin : g_key
    logic         enable;
    logic [103:0] key;

    if (stage == 1) begin : g_first
      assign enable = valid[0];
    end else begin : g_later
      assign enable = live[stage-1];
    end

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(key_clock[stage])
    );

    always_ff @(posedge key_clock[stage]) begin
      key <= key_stage[stage-1];
    end

    assign key_stage[stage] = key;
  end

  // write slot entry and bank
  logic       write_clock;
  logic [7:0] write_entry [1:9];
  logic [2:0] write_bank [1:9];

  pcl_clock_gate u_write_gate (
    .clk(clk),
    .enable(node_write | rule_write_now | (|write_level2) | (|write_level3) | (|write_rule)),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_entry[1] <= command_entry;
    write_bank[1] <= command_target;
    for (int stage = 2; stage <= 9; stage++) begin
      write_entry[stage] <= write_entry[stage-1];
      write_bank[stage] <= write_bank[stage-1];
    end
  end

  // stage 1: root select and level 1 address
  logic [NODE_BITS-1:0] key_root;
  logic                 level1_live;
  logic [7:0]           level1_address;
  logic                 level1_write;
  logic                 level1_enable;
  logic [63:0]          level1_read;

  assign key_root = {root_valid[key_epoch_0], root_fields[key_epoch_0]};
  assign level1_live = valid[0] & key_root[NODE_VALID];

  // The SRAM pin registers have no reset. They reload every cycle from reset flags, so a reset
  // never moves an SRAM pin between clock edges.
  always_ff @(posedge clk) begin
    level1_address <= write_level1_now ? command_entry : child_entry(key_root, key_stage[0]);
    level1_write <= write_level1_now;
    level1_enable <= write_level1_now | level1_live;
  end

  pcl_node_bank u_level1_bank (
    .clk(clk),
    .chip_enable(level1_enable),
    .write_enable(level1_write),
    .address(level1_address),
    .write_data(staging[0]),
    .read_data(level1_read)
  );

  // stage 3: level 1 data
  logic                 level1_clock;
  logic [NODE_BITS-1:0] level1_node;

  pcl_clock_gate u_level1_gate (
    .clk(clk),
    .enable(live[2]),
    .test_enable(scan_en),
    .gated_clk(level1_clock)
  );

  always_ff @(posedge level1_clock) begin
    level1_node <= node_fields(level1_read);
  end

  // stage 4: level 2 address
  logic        level2_live;
  logic [7:0]  level2_address;
  logic        level2_write;
  logic        level2_enable;
  logic [63:0] level2_read;

  assign level2_live = live[3] & level1_node[NODE_VALID];

  always_ff @(posedge clk) begin
    level2_address <= write_level2[3] ? write_entry[3] : child_entry(level1_node, key_stage[3]);
    level2_write <= write_level2[3];
    level2_enable <= write_level2[3] | level2_live;
  end

  pcl_node_bank u_level2_bank (
    .clk(clk),
    .chip_enable(level2_enable),
    .write_enable(level2_write),
    .address(level2_address),
    .write_data(staging[0]),
    .read_data(level2_read)
  );

  // stage 6: level 2 data
  logic                 level2_clock;
  logic [NODE_BITS-1:0] level2_node;

  pcl_clock_gate u_level2_gate (
    .clk(clk),
    .enable(live[5]),
    .test_enable(scan_en),
    .gated_clk(level2_clock)
  );

  always_ff @(posedge level2_clock) begin
    level2_node <= node_fields(level2_read);
  end

  // stage 7: level 3 address
  logic        level3_live;
  logic [7:0]  level3_address;
  logic        level3_write;
  logic        level3_enable;
  logic [63:0] level3_read;

  assign level3_live = live[6] & level2_node[NODE_VALID];

  always_ff @(posedge clk) begin
    level3_address <= write_level3[6] ? write_entry[6] : child_entry(level2_node, key_stage[6]);
    level3_write <= write_level3[6];
    level3_enable <= write_level3[6] | level3_live;
  end

  pcl_node_bank u_level3_bank (
    .clk(clk),
    .chip_enable(level3_enable),
    .write_enable(level3_write),
    .address(level3_address),
    .write_data(staging[0]),
    .read_data(level3_read)
  );

  // stage 9: level 3 data
  logic                 level3_clock;
  logic [NODE_BITS-1:0] level3_node;

  pcl_clock_gate u_level3_gate (
    .clk(clk),
    .enable(live[8]),
    .test_enable(scan_en),
    .gated_clk(level3_clock)
  );

  always_ff @(posedge level3_clock) begin
    level3_node <= node_fields(level3_read);
  end

  // stage 10: bucket address
  logic       bucket_live;
  logic [7:0] bucket_entry;
  logic [5:0] bucket_address;

  assign bucket_live = live[9] & level3_node[NODE_VALID];
  assign bucket_entry = child_entry(level3_node, key_stage[9]);

  always_ff @(posedge clk) begin
    bucket_address <= write_rule[9] ? write_entry[9][5:0] : bucket_entry[5:0];
  end

  // stages 11 to 13: rule banks, rule data and match
  logic                 match_clock;
  wire                  match [RULES_PER_BUCKET];
  wire  [11:0]          rule_priority [RULES_PER_BUCKET];
  wire  [15:0]          rule_action [RULES_PER_BUCKET];

  pcl_clock_gate u_match_gate (
    .clk(clk),
    .enable(live[12]),
    .test_enable(scan_en),
    .gated_clk(match_clock)
  );

  for (genvar bank = 0; bank < RULES_PER_BUCKET; bank++) begin : g_rule
    logic                 write;
    logic                 enable;
    logic [255:0]         read;
    logic                 data_clock;
    logic [RULE_BITS-1:0] rule;
    logic                 rule_match;
    logic [11:0]          priority_value;
    logic [15:0]          action;

    always_ff @(posedge clk) begin
      write <= write_rule[9] & (write_bank[9] == 3'(bank));
      enable <= (write_rule[9] & (write_bank[9] == 3'(bank))) | bucket_live;
    end

    pcl_rule_bank u_bank (
      .clk(clk),
      .chip_enable(enable),
      .write_enable(write),
      .address(bucket_address),
      .write_data({staging[3], staging[2], staging[1], staging[0]}),
      .read_data(read)
    );

    pcl_clock_gate u_data_gate (
      .clk(clk),
      .enable(live[11]),
      .test_enable(scan_en),
      .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock) begin
      rule <= read[RULE_BITS-1:0];
    end

    always_ff @(posedge clk) begin
      rule_match <= live[12] & rule_matches(rule, key_stage[12]);
    end

    always_ff @(posedge match_clock) begin
      priority_value <= rule[160:149];
      action <= rule[176:161];
    end

    assign match[bank] = rule_match;
    assign rule_priority[bank] = priority_value;
    assign rule_action[bank] = action;
  end

  // stage 14: bucket pick
  logic [RULES_PER_BUCKET-1:0] winner;
  logic                        any_match;
  logic [11:0]                 best_priority;
  logic [15:0]                 best_action;

  // Each pair of banks shares one comparator. The lower bank wins a tie.
  always_comb begin
    for (int bank = 0; bank < RULES_PER_BUCKET; bank++) begin
      winner[bank] = match[bank];
    end
    for (int low = 0; low < RULES_PER_BUCKET; low++) begin
      for (int high = low + 1; high < RULES_PER_BUCKET; high++) begin
        if (rule_priority[low] <= rule_priority[high]) begin
          winner[high] = winner[high] & ~match[low];
        end else begin
          winner[low] = winner[low] & ~match[high];
        end
      end
    end
  end

  always_comb begin
    any_match = 1'b0;
    best_priority = 12'd0;
    best_action = 16'd0;
    for (int bank = 0; bank < RULES_PER_BUCKET; bank++) begin
      any_match = any_match | match[bank];
      best_priority = best_priority | ({12{winner[bank]}} & rule_priority[bank]);
      best_action = best_action | ({16{winner[bank]}} & rule_action[bank]);
    end
  end

  always_ff @(posedge clk) begin
    res_hit <= any_match;
    res_priority <= best_priority;
    res_action <= best_action;
  end

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      live <= '0;
      command_valid <= 1'b0;
      write_level2 <= '0;
      write_level3 <= '0;
      write_rule <= '0;
      epoch <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      valid <= {valid[12:0], key_valid};
      live[1] <= level1_live;
      live[3:2] <= live[2:1];
      live[4] <= level2_live;
      live[6:5] <= live[5:4];
      live[7] <= level3_live;
      live[9:8] <= live[8:7];
      live[10] <= bucket_live;
      live[12:11] <= live[11:10];
      command_valid <= upd_valid;
      write_level2 <= {write_level2[2:1], node_write & (command_target == 3'd2)};
      write_level3 <= {write_level3[5:1], node_write & (command_target == 3'd3)};
      write_rule <= {write_rule[8:1], rule_write_now};
      epoch <= epoch ^ commit;
      res_valid <= valid[13];
    end
  end

  assign scan_out = 4'd0;

  no_key_in_write_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(upd_valid & key_valid & ((upd_op == OP_NODE_WRITE) | (upd_op == OP_RULE_WRITE)))
  );

endmodule
