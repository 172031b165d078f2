module pcl_update_sequencer #(
  parameter int RULES_PER_BUCKET = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_enable,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [3:0]  upd_ctrl,
  input  logic [15:0] upd_addr,
  input  logic [63:0] upd_data,

  output logic        key_ready,
  output logic        epoch,

  output logic        command_valid,
  output logic [3:0]  command_engines,
  output logic [2:0]  command_op,
  output logic [2:0]  command_target,
  output logic [7:0]  command_entry,
  output logic [63:0] command_data,

  output logic        drain_active,
  output logic        write_issued,
  output logic        commit_issued,
  output logic        bad_command
);

  localparam logic [2:0] OP_STAGE = 3'd0;
  localparam logic [2:0] OP_ROOT_WRITE = 3'd1;
  localparam logic [2:0] OP_NODE_WRITE = 3'd2;
  localparam logic [2:0] OP_RULE_WRITE = 3'd3;
  localparam logic [2:0] OP_COMMIT = 3'd4;
  localparam logic [2:0] OP_ROOT_COPY = 3'd5;

  localparam logic [3:0] SLOT_SPACING = 4'd9;
  localparam logic [3:0] STAGE_HOLD = 4'd11;
  localparam logic [3:0] DRAIN_CYCLES = 4'd13;

  function automatic logic is_write(input logic [2:0] op);
    return (op == OP_NODE_WRITE) | (op == OP_RULE_WRITE);
  endfunction

  // command decode
  logic       accepted;
  logic       incoming_bad;
  logic       incoming;
  logic [2:0] incoming_target;
  logic [7:0] incoming_entry;

  assign accepted = upd_valid & upd_ready;

  assign incoming_bad = (upd_ctrl > 4'(OP_COMMIT))
                      | ((upd_ctrl == 4'(OP_NODE_WRITE)) & (upd_addr[9:8] == 2'd0))
                      | ((upd_ctrl == 4'(OP_RULE_WRITE)) & (32'(upd_addr[10:8]) >= RULES_PER_BUCKET));

  assign incoming = accepted & !incoming_bad;

  always_comb begin
    case (upd_ctrl[2:0])
      OP_STAGE: incoming_target = {1'b0, upd_addr[1:0]};
      OP_NODE_WRITE: incoming_target = {1'b0, upd_addr[9:8]};
      default: incoming_target = upd_addr[10:8];
    endcase
  end

  assign incoming_entry = (upd_ctrl[2:0] == OP_RULE_WRITE) ? {2'b00, upd_addr[5:0]} : upd_addr[7:0];

  // two-entry queue, head in place 0
  logic [1:0]       queue_valid;
  logic [1:0][2:0]  queue_op;
  logic [1:0][1:0]  queue_engine;
  logic [1:0][2:0]  queue_target;
  logic [1:0][7:0]  queue_entry;
  logic [1:0][63:0] queue_data;

  // hold timers
  logic [3:0]      drain;
  logic [3:0][3:0] since_write;

  // head decode
  logic head_stage;
  logic head_root_write;
  logic head_write;
  logic head_commit;
  logic root_copy;
  logic drain_clear;
  logic stage_clear;

  assign head_stage = queue_valid[0] & (queue_op[0] == OP_STAGE);
  assign head_root_write = queue_valid[0] & (queue_op[0] == OP_ROOT_WRITE);
  assign head_write = queue_valid[0] & is_write(queue_op[0]);
  assign head_commit = queue_valid[0] & (queue_op[0] == OP_COMMIT);
  assign root_copy = drain == 4'd1;
  assign drain_clear = drain == 4'd0;
  assign stage_clear = since_write[queue_engine[0]] >= STAGE_HOLD;

  // issue
  // a write goes only into the slot that key_ready has kept free, and key_ready falls only for
  // a write head with the drain over and the spacing met, so the write needs no other check
  logic issue_stage;
  logic issue_root_write;
  logic issue_write;
  logic issue_commit;
  logic issue;

  assign issue_stage = head_stage & stage_clear & !root_copy;
  assign issue_root_write = head_root_write & drain_clear;
  assign issue_write = head_write & !key_ready;
  assign issue_commit = head_commit & drain_clear;
  assign issue = issue_stage | issue_root_write | issue_write | issue_commit;

  // queue next state
  logic [1:0] queue_kept;
  logic       shift;
  logic       load_head;
  logic       load_tail;
  logic [1:0] queue_valid_next;
  logic       head_write_next;

  assign queue_kept = issue ? {1'b0, queue_valid[1]} : queue_valid;
  assign shift = issue & queue_valid[1];
  assign load_head = shift | (incoming & !queue_kept[0]);
  assign load_tail = incoming & queue_kept[0];
  assign queue_valid_next = {queue_kept[1] | load_tail, queue_kept[0] | incoming};

  always_comb begin
    if (!queue_kept[0])
      head_write_next = incoming & is_write(upd_ctrl[2:0]);
    else if (shift)
      head_write_next = is_write(queue_op[1]);
    else
      head_write_next = head_write;
  end

  // timers next state
  logic [3:0]      drain_next;
  logic [3:0][3:0] since_write_next;
  logic            spacing_next;

  always_comb begin
    if (issue_commit)
      drain_next = DRAIN_CYCLES + 4'd1;
    else if (!drain_clear)
      drain_next = drain - 4'd1;
    else
      drain_next = 4'd0;
  end

  always_comb begin
    spacing_next = 1'b1;
    for (int e = 0; e < 4; e++) begin
      if (issue_write & (queue_engine[0] == 2'(e)))
        since_write_next[e] = 4'd1;
      else if (since_write[e] < STAGE_HOLD)
        since_write_next[e] = since_write[e] + 4'd1;
      else
        since_write_next[e] = since_write[e];
      spacing_next = spacing_next & (since_write_next[e] >= SLOT_SPACING);
    end
  end

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      upd_ready <= 1'b0;
      key_ready <= 1'b0;
      epoch <= 1'b0;
      drain <= 4'd0;
      since_write <= {4{STAGE_HOLD}};
      drain_active <= 1'b0;
      command_valid <= 1'b0;
      write_issued <= 1'b0;
      commit_issued <= 1'b0;
      bad_command <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      upd_ready <= update_enable & !queue_valid_next[1];
      key_ready <= !(head_write_next & (drain_next == 4'd0) & spacing_next);
      epoch <= epoch ^ issue_commit;
      drain <= drain_next;
      since_write <= since_write_next;
      drain_active <= drain_next != 4'd0;
      command_valid <= issue | root_copy;
      write_issued <= issue_write;
      commit_issued <= issue_commit;
      bad_command <= accepted & incoming_bad;
    end
  end

  // queue contents
  always_ff @(posedge clk) begin
    if (load_head) begin
      if (shift) begin
        queue_op[0] <= queue_op[1];
        queue_engine[0] <= queue_engine[1];
        queue_target[0] <= queue_target[1];
        queue_entry[0] <= queue_entry[1];
        queue_data[0] <= queue_data[1];
      end else begin
        queue_op[0] <= upd_ctrl[2:0];
        queue_engine[0] <= upd_addr[15:14];
        queue_target[0] <= incoming_target;
        queue_entry[0] <= incoming_entry;
        queue_data[0] <= upd_data;
      end
    end
    if (load_tail) begin
      queue_op[1] <= upd_ctrl[2:0];
      queue_engine[1] <= upd_addr[15:14];
      queue_target[1] <= incoming_target;
      queue_entry[1] <= incoming_entry;
      queue_data[1] <= upd_data;
    end
  end

  // command stage of the key input register
  // the root copy takes the command stage at the last drain edge, and nothing else issues there
  always_ff @(posedge clk) begin
    if (root_copy) begin
      command_op <= OP_ROOT_COPY;
      command_engines <= 4'b1111;
    end else if (issue) begin
      command_op <= queue_op[0];
      command_engines <= head_commit ? 4'b1111 : 4'b0001 << queue_engine[0];
      command_target <= queue_target[0];
      command_entry <= queue_entry[0];
    end
    if (issue_stage)
      command_data <= queue_data[0];
  end

  // ordering checks
  write_in_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    $fell(key_ready) |-> issue_write
  );

  one_cycle_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    issue_write |=> key_ready
  );

  drain_hold: assert property (
    @(posedge clk) disable iff (!rst_n)
    issue_root_write | issue_write | issue_commit |-> !drain_active
  );

  copy_alone: assert property (
    @(posedge clk) disable iff (!rst_n)
    root_copy |-> drain_active & !issue
  );

  copy_ends_drain: assert property (
    @(posedge clk) disable iff (!rst_n)
    $fell(drain_active) |-> $past(root_copy)
  );

  queue_not_overrun: assert property (
    @(posedge clk) disable iff (!rst_n)
    upd_ready |-> !queue_valid[1]
  );

  for (genvar age = 1; age < SLOT_SPACING; age++) begin : g_spacing_check
    slot_spacing: assert property (
      @(posedge clk) disable iff (!rst_n)
      issue_write |-> !$past(issue_write, age)
    );
  end

  for (genvar e = 0; e < 4; e++) begin : g_stage_check
    for (genvar age = 1; age < STAGE_HOLD; age++) begin : g_age
      stage_hold: assert property (
        @(posedge clk) disable iff (!rst_n)
        issue_stage & (queue_engine[0] == 2'(e)) |->
          !$past(issue_write & (queue_engine[0] == 2'(e)), age)
      );
    end
  end

endmodule
