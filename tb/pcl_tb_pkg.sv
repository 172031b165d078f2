package pcl_tb_pkg;

  localparam int ENGINES = 4;
  localparam int BANKS = 4;
  localparam int BUCKETS = 64;
  localparam int ENTRIES = 256;
  localparam int LATENCY = 20;
  localparam int WINDOW = 48;

  localparam logic [3:0] OP_STAGE = 4'd0;
  localparam logic [3:0] OP_ROOT = 4'd1;
  localparam logic [3:0] OP_NODE = 4'd2;
  localparam logic [3:0] OP_RULE = 4'd3;
  localparam logic [3:0] OP_COMMIT = 4'd4;

  localparam logic [7:0] NODE_ADDRESS = 8'h01;
  localparam logic [7:0] SECOND_ADDRESS = 8'h02;
  localparam logic [7:0] ID_VALUE = 8'hC6;
  localparam logic [7:0] SECOND_ID_VALUE = 8'h3A;

  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_ERRORS = 6'h03;
  localparam logic [5:0] REG_LOOKUPS = 6'h04;
  localparam logic [5:0] REG_HITS = 6'h06;
  localparam logic [5:0] REG_WRITES = 6'h08;
  localparam logic [5:0] REG_COMMITS = 6'h0A;

  localparam logic [7:0] ANSWERED = 8'h01;
  localparam logic [7:0] BUSY = 8'h03;
  localparam logic [7:0] ERROR = 8'h05;

  typedef logic [63:0] node_t;
  typedef logic [255:0] rule_t;
  typedef logic [103:0] key_t;

  // key fields
  function automatic logic [31:0] key_src(key_t key);
    return key[103:72];
  endfunction

  function automatic logic [31:0] key_dst(key_t key);
    return key[71:40];
  endfunction

  function automatic logic [15:0] key_sport(key_t key);
    return key[39:24];
  endfunction

  function automatic logic [15:0] key_dport(key_t key);
    return key[23:8];
  endfunction

  function automatic logic [7:0] key_protocol(key_t key);
    return key[7:0];
  endfunction

  // node words
  function automatic node_t node_word(logic valid, logic [2:0] cut_count, logic [7:0] child_base,
                                      logic [41:0] cuts);
    return {valid, 4'b0, cut_count, child_base, 6'b0, cuts};
  endfunction

  function automatic int node_child(node_t node, key_t key);
    int count;
    int position;
    logic [7:0] index;
    count = node[58:56] == 3'd7 ? 6 : int'(node[58:56]);
    index = 0;
    for (int i = 0; i < 6; i++) begin
      position = int'(node[7*i +: 7]);
      if (i < count && position < 104)
        index[i] = key[position];
    end
    return int'(node[55:48] + index);
  endfunction

  // rule words
  function automatic int prefix_length(logic [5:0] length);
    return length > 6'd32 ? 32 : int'(length);
  endfunction

  function automatic logic [31:0] prefix_mask(int length);
    return length == 0 ? 32'h0 : 32'hffff_ffff << (32 - length);
  endfunction

  function automatic rule_t rule_word(logic [31:0] src, logic [31:0] dst, logic [5:0] src_length,
                                      logic [5:0] dst_length, logic [15:0] sport_lo,
                                      logic [15:0] sport_hi, logic [15:0] dport_lo,
                                      logic [15:0] dport_hi, logic [7:0] protocol,
                                      logic protocol_any, logic [11:0] prio, logic [15:0] action,
                                      logic valid);
    rule_t rule;
    rule = '0;
    rule[31:0] = src;
    rule[63:32] = dst;
    rule[79:64] = sport_lo;
    rule[95:80] = sport_hi;
    rule[111:96] = dport_lo;
    rule[127:112] = dport_hi;
    rule[135:128] = protocol;
    rule[136] = protocol_any;
    rule[142:137] = src_length;
    rule[148:143] = dst_length;
    rule[160:149] = prio;
    rule[176:161] = action;
    rule[177] = valid;
    return rule;
  endfunction

  function automatic logic [11:0] rule_priority(rule_t rule);
    return rule[160:149];
  endfunction

  function automatic logic [15:0] rule_action(rule_t rule);
    return rule[176:161];
  endfunction

  function automatic logic rule_valid(rule_t rule);
    return rule[177];
  endfunction

  function automatic logic rule_match(rule_t rule, key_t key);
    logic [31:0] src_mask;
    logic [31:0] dst_mask;
    if (!rule[177])
      return 1'b0;
    src_mask = prefix_mask(prefix_length(rule[142:137]));
    dst_mask = prefix_mask(prefix_length(rule[148:143]));
    if (((key[103:72] ^ rule[31:0]) & src_mask) != 0)
      return 1'b0;
    if (((key[71:40] ^ rule[63:32]) & dst_mask) != 0)
      return 1'b0;
    if (key[39:24] < rule[79:64] || key[39:24] > rule[95:80])
      return 1'b0;
    if (key[23:8] < rule[111:96] || key[23:8] > rule[127:112])
      return 1'b0;
    if (!rule[136] && key[7:0] != rule[135:128])
      return 1'b0;
    return 1'b1;
  endfunction

  // ring frames
  function automatic logic [7:0] ring_op(int operation, logic [5:0] register);
    return {operation[1:0], register};
  endfunction

  function automatic logic register_exists(logic [5:0] register);
    return register <= 6'h0B;
  endfunction

  function automatic logic register_writable(logic [5:0] register);
    return register == REG_CONTROL || register == REG_ERRORS;
  endfunction

  // The second node on the ring has fixed answers: reads of ID give SECOND_ID_VALUE and other
  // registers their address with bit 7 set, writes to CONTROL and ERRORS are answered and change
  // nothing, and every other frame gets the error status with byte 2 unchanged.
  function automatic void second_answer(logic [7:0] operation_byte, logic [7:0] data_in,
                                        output logic [7:0] data_out, output logic [7:0] status);
    logic [5:0] register;
    register = operation_byte[5:0];
    data_out = data_in;
    status = ERROR;
    if (operation_byte[7:6] == 2'd0 && register_exists(register)) begin
      data_out = register == REG_ID ? SECOND_ID_VALUE : {2'b10, register};
      status = ANSWERED;
    end else if (operation_byte[7:6] == 2'd1 && register_writable(register)) begin
      status = ANSWERED;
    end
  endfunction

endpackage
