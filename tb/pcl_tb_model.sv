package pcl_tb_model_pkg;
  import pcl_tb_pkg::*;

  class pcl_tb_model;

    string test_name;
    real period;
    bit trace = 1'b0;
    bit trace_ports = 1'b0;
    int error_limit = 12;

    function new(string name, int seed, real clock_period);
      test_name = name;
      period = clock_period;
      random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
      for (int i = 0; i < 8; i++)
        void'(random64());
      for (int i = 0; i < 8; i++) begin
        history_valid[i] = 1'b0;
        history_data[i] = '0;
        history_frame[i] = -1;
        history_position[i] = 0;
        tap_valid[i] = 1'b0;
        tap_data[i] = '0;
      end
      for (int i = 0; i < 128; i++)
        command_history[i] = 0;
      for (int i = 0; i < 4096; i++) begin
        lookup_history[i] = 0;
        hit_history[i] = 0;
        slot_history[i] = 0;
        commit_history[i] = 0;
      end
      for (int e = 0; e < 4; e++) begin
        live_version[e] = 0;
        pending_version[e] = 0;
        dormant_version[e] = 0;
        for (int l = 0; l < 3; l++)
          for (int i = 0; i < 256; i++)
            node_owner[e][l][i] = 0;
        for (int i = 0; i < 64; i++)
          bucket_owner[e][i] = 0;
        for (int b = 0; b < 4; b++)
          software_stage_known[e][b] = 1'b0;
      end
      shadow_clear();
      snapshot_first.push_back(0);
      snapshot_count.push_back(0);
      snapshot_exact.push_back(1'b1);
    endfunction

    // random numbers

    longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

    function longint unsigned random64();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(random64() % longint'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [31:0] random32();
      return random64() >> 17;
    endfunction

    function key_t random_key();
      logic [127:0] wide;
      wide = {random64(), random64()};
      return wide[103:0];
    endfunction

    // errors and figures

    int error_count = 0;
    int register_reads = 0;

    function void fail(string message);
      error_count++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (error_count >= error_limit) begin
        $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
        $fatal(1, "too many errors");
      end
    endfunction

    function string key_text(key_t key);
      return $sformatf("%08h %08h %04h %04h %02h", key[103:72], key[71:40], key[39:24], key[23:8],
                       key[7:0]);
    endfunction

    // register truths as the ring should report them

    bit control_truth = 1'b1;
    real control_settle = 0.0;
    int control_writes_sent = 0;
    bit control_unresolved = 1'b0;
    int clear_writes_sent = 0;
    bit bad_command_truth = 1'b0;
    real bad_command_clear_time = -1.0e9;
    bit ring_busy_flag = 1'b0;
    bit reset_access_flag = 1'b0;
    bit reset_access_maybe = 1'b0;
    bit bad_register_flag = 1'b0;
    bit bad_register_maybe = 1'b0;
    int status_drain_seen = 0;
    real ring_reset_assert_time = -1.0e9;
    real ring_reset_release_time = -1.0e9;

    // hold_copies, one entry a change
    // A write takes effect at the edge that decides its frame, 30 or 40 ns after its first byte.
    // A set also keeps the truths of the refresh that it holds, as a read over copy_from to
    // copy_to would have seen them.
    typedef struct {
      real edge_time;
      bit value;
      bit ring_reset;
      real copy_from;
      real copy_to;
      bit settled;
      int bad_writes;
      bit control_known;
      bit control;
      bit status_known;
      bit epoch;
      bit bad_known;
      bit bad;
    } hold_change_t;

    hold_change_t hold_changes[$];
    int held_reads = 0;
    int held_pairs = 0;

    bit keep_tables_on_reset = 1'b0;

    // core domain bookkeeping

    int cycle = 0;
    real core_reset_assert_time = -1.0e9;
    real core_reset_release_time = -1.0e9;
    real earlier_release_time = -1.0e9;
    bit core_running = 1'b0;
    bit test_mode = 1'b0;
    bit key_ready_up = 1'b0;
    bit upd_ready_up = 1'b0;
    int first_ready_cycle = -1;
    int first_key_cycle = -1;
    int first_command_cycle = -1;

    function int cycle_at(real when);
      return int'($floor((when - period / 2.0) / period)) + 1;
    endfunction

    // key driver state

    int key_rate = 0;
    int key_hit_percent = 70;
    int key_near_percent = 15;
    bit drive_key_valid = 1'b0;
    bit seen_key_ready = 1'b0;
    key_t drive_key = '0;
    logic [15:0] drive_tag = '0;
    key_t last_key = '0;
    key_t forced_keys[$];

    // expected results

    key_t expect_key[$];
    logic [15:0] expect_tag[$];
    int expect_cycle[$];
    int expect_low[$];
    int expect_high[$];
    int latency_min = 1000;
    int latency_max = 0;
    longint results_checked = 0;
    longint results_hit = 0;
    longint table_switches = 0;

    // command driver state

    logic [3:0] soft_ctrl[$];
    logic [15:0] soft_addr[$];
    logic [63:0] soft_data[$];
    int soft_ruleset[$];
    int upd_gap_percent = 0;
    int background_stage_percent = 0;
    bit upd_strict = 1'b0;
    bit drive_upd_valid = 1'b0;
    bit seen_upd_ready = 1'b0;
    logic [3:0] drive_ctrl = '0;
    logic [15:0] drive_addr = '0;
    logic [63:0] drive_data = '0;
    int drive_ruleset = 0;
    int upd_ready_toggles = 0;
    bit last_upd_ready = 1'b0;

    // accepted commands

    logic [3:0] command_ctrl[$];
    logic [15:0] command_addr[$];
    logic [63:0] command_data[$];
    int command_cycle[$];
    int command_ruleset[$];
    int command_history[128];
    int prefix_floor = 0;
    int floor_ruleset = 0;

    // counts since the last core reset

    int lookups_since_reset = 0;
    int hits_since_reset = 0;
    int slots_since_reset = 0;
    int commits_since_reset = 0;
    int writes_since_reset = 0;
    int bad_writes_since_reset = 0;
    int lookup_history[4096];
    int hit_history[4096];
    int slot_history[4096];
    int commit_history[4096];
    int last_slot_cycle = -100;
    int slot_cycles[$];
    bit record_slots = 1'b0;
    int segment_slots = 0;
    int segment_writes = 0;
    int segment_bad_writes = 0;
    bit segment_broken = 1'b0;
    longint total_lookups = 0;
    real last_commit_time = -1.0e9;
    logic previous_upd_ready = 1'b1;
    real last_bad_command_time = -1.0e9;

    // throughput window

    bit measure = 1'b0;
    int measure_first_cycle = -1;
    int measure_last_cycle = -1;
    longint measure_first_lookups = 0;
    longint measure_last_lookups = 0;

    // shadow of the table as the update port has written it

    node_t shadow_root[4][2];
    bit shadow_root_known[4][2];
    bit shadow_epoch = 1'b0;
    logic [63:0] shadow_stage[4][4];
    bit shadow_stage_known[4][4];
    node_t shadow_node[4][3][256];
    bit shadow_node_known[4][3][256];
    rule_t shadow_rule[4][4][64];
    bit shadow_rule_known[4][4][64];
    int shadow_applied = 0;

    function void shadow_clear();
      for (int e = 0; e < 4; e++) begin
        for (int r = 0; r < 2; r++) begin
          shadow_root[e][r] = '0;
          shadow_root_known[e][r] = 1'b1;
        end
        for (int b = 0; b < 4; b++)
          shadow_stage_known[e][b] = 1'b0;
        for (int l = 0; l < 3; l++)
          for (int i = 0; i < 256; i++)
            shadow_node_known[e][l][i] = 1'b0;
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 64; i++)
            shadow_rule_known[e][b][i] = 1'b0;
      end
      shadow_epoch = 1'b0;
    endfunction

    function void shadow_apply(int index, bit certain);
      logic [3:0] ctrl;
      logic [15:0] addr;
      logic [63:0] data;
      int engine;
      int level;
      int bank;
      ctrl = command_ctrl[index];
      addr = command_addr[index];
      data = command_data[index];
      engine = int'(addr[15:14]);
      case (ctrl)
        OP_STAGE: begin
          shadow_stage[engine][addr[1:0]] = data;
          shadow_stage_known[engine][addr[1:0]] = certain;
        end
        OP_ROOT: begin
          shadow_root[engine][!shadow_epoch] = shadow_stage[engine][0];
          shadow_root_known[engine][!shadow_epoch] = shadow_stage_known[engine][0] && certain;
        end
        OP_NODE: begin
          level = int'(addr[9:8]);
          if (level != 0) begin
            shadow_node[engine][level-1][addr[7:0]] = shadow_stage[engine][0];
            shadow_node_known[engine][level-1][addr[7:0]] = shadow_stage_known[engine][0] && certain;
          end
        end
        OP_RULE: begin
          bank = int'(addr[10:8]);
          if (bank < BANKS) begin
            shadow_rule[engine][bank][addr[5:0]] = {shadow_stage[engine][3], shadow_stage[engine][2],
                                                    shadow_stage[engine][1], shadow_stage[engine][0]};
            shadow_rule_known[engine][bank][addr[5:0]] = certain && shadow_stage_known[engine][0] &&
                shadow_stage_known[engine][1] && shadow_stage_known[engine][2] &&
                shadow_stage_known[engine][3];
          end
        end
        OP_COMMIT: begin
          shadow_epoch = !shadow_epoch;
          for (int e = 0; e < 4; e++) begin
            shadow_root[e][!shadow_epoch] = shadow_root[e][shadow_epoch];
            shadow_root_known[e][!shadow_epoch] = shadow_root_known[e][shadow_epoch];
          end
        end
        default: ;
      endcase
    endfunction

    function void shadow_lookup(key_t key, output logic hit, output logic [11:0] prio,
                                          output logic [15:0] action, output bit unknown);
      node_t node;
      int entry;
      int best;
      logic [15:0] best_action;
      int engine_best;
      logic [15:0] engine_action;
      rule_t rule;
      bit dead;
      best = 4096;
      best_action = '0;
      unknown = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (!shadow_root_known[e][shadow_epoch]) begin
          unknown = 1'b1;
          continue;
        end
        node = shadow_root[e][shadow_epoch];
        if (!node[63])
          continue;
        entry = node_child(node, key) & 255;
        dead = 1'b0;
        for (int level = 0; level < 3 && !dead; level++) begin
          if (!shadow_node_known[e][level][entry]) begin
            unknown = 1'b1;
            dead = 1'b1;
          end else begin
            node = shadow_node[e][level][entry];
            if (!node[63])
              dead = 1'b1;
            else
              entry = node_child(node, key) & 255;
          end
        end
        if (dead)
          continue;
        entry = entry & 63;
        engine_best = 4096;
        engine_action = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (!shadow_rule_known[e][b][entry]) begin
            unknown = 1'b1;
            continue;
          end
          rule = shadow_rule[e][b][entry];
          if (rule_match(rule, key) && int'(rule_priority(rule)) < engine_best) begin
            engine_best = int'(rule_priority(rule));
            engine_action = rule_action(rule);
          end
        end
        if (engine_best < best) begin
          best = engine_best;
          best_action = engine_action;
        end
      end
      hit = best < 4096;
      prio = hit ? best[11:0] : '0;
      action = hit ? best_action : '0;
    endfunction

    // declared rule sets, flattened and sorted for a first-match search

    int unsigned pool_src[$];
    int unsigned pool_src_mask[$];
    int unsigned pool_dst[$];
    int unsigned pool_dst_mask[$];
    int pool_sport_lo[$];
    int pool_sport_hi[$];
    int pool_dport_lo[$];
    int pool_dport_hi[$];
    int pool_protocol[$];
    bit pool_any[$];
    int pool_priority[$];
    int pool_action[$];
    int pool_engine[$];
    int snapshot_first[$];
    int snapshot_count[$];
    bit snapshot_exact[$];
    int current_snapshot = 0;
    int previous_snapshot = 0;

    function void pool_add(rule_t rule, int engine);
      pool_src.push_back(rule[31:0]);
      pool_src_mask.push_back(prefix_mask(prefix_length(rule[142:137])));
      pool_dst.push_back(rule[63:32]);
      pool_dst_mask.push_back(prefix_mask(prefix_length(rule[148:143])));
      pool_sport_lo.push_back(int'(rule[79:64]));
      pool_sport_hi.push_back(int'(rule[95:80]));
      pool_dport_lo.push_back(int'(rule[111:96]));
      pool_dport_hi.push_back(int'(rule[127:112]));
      pool_protocol.push_back(int'(rule[135:128]));
      pool_any.push_back(rule[136]);
      pool_priority.push_back(int'(rule[160:149]));
      pool_action.push_back(int'(rule[176:161]));
      pool_engine.push_back(engine);
    endfunction

    // where the rule set gives no rule banks, a tie inside one engine may go to any of the tied rules
    function void linear_search(int snapshot, key_t key, logic [15:0] wanted_action, output logic hit,
                                          output logic [11:0] prio, output logic [15:0] action,
                                          output int engine);
      int first;
      int last;
      int unsigned src;
      int unsigned dst;
      int sport;
      int dport;
      int protocol;
      first = snapshot_first[snapshot];
      last = first + snapshot_count[snapshot];
      src = key[103:72];
      dst = key[71:40];
      sport = int'(key[39:24]);
      dport = int'(key[23:8]);
      protocol = int'(key[7:0]);
      hit = 1'b0;
      prio = '0;
      action = '0;
      engine = -1;
      for (int i = first; i < last; i++) begin
        if (((src ^ pool_src[i]) & pool_src_mask[i]) != 0)
          continue;
        if (((dst ^ pool_dst[i]) & pool_dst_mask[i]) != 0)
          continue;
        if (sport < pool_sport_lo[i] || sport > pool_sport_hi[i])
          continue;
        if (dport < pool_dport_lo[i] || dport > pool_dport_hi[i])
          continue;
        if (!pool_any[i] && protocol != pool_protocol[i])
          continue;
        if (hit) begin
          if (pool_priority[i] != int'(prio) || pool_engine[i] != engine)
            return;
          if (pool_action[i] == int'(wanted_action))
            action = wanted_action;
          continue;
        end
        hit = 1'b1;
        prio = pool_priority[i][11:0];
        action = pool_action[i][15:0];
        engine = pool_engine[i];
        if (snapshot_exact[snapshot])
          return;
      end
    endfunction

    function int prefix_ruleset(int prefix);
      if (prefix <= prefix_floor)
        return floor_ruleset;
      return command_ruleset[prefix-1];
    endfunction

    // result check with the visibility window

    function void check_lookup(key_t key, int low, int high, logic hit, logic [11:0] prio,
                                         logic [15:0] action, int accepted);
      logic expect_hit;
      logic [11:0] expect_prio;
      logic [15:0] expect_action;
      logic first_hit;
      logic [11:0] first_prio;
      logic [15:0] first_action;
      logic linear_hit;
      logic [11:0] linear_prio;
      logic [15:0] linear_action;
      bit unknown;
      int first;
      int ruleset;
      int linear_engine;
      while (shadow_applied < low && shadow_applied < command_ctrl.size()) begin
        shadow_apply(shadow_applied, 1'b1);
        shadow_applied++;
      end
      first = shadow_applied;
      first_hit = 1'b0;
      first_prio = '0;
      first_action = '0;
      forever begin
        shadow_lookup(key, expect_hit, expect_prio, expect_action, unknown);
        if (shadow_applied == first) begin
          first_hit = expect_hit;
          first_prio = expect_prio;
          first_action = expect_action;
        end
        if (unknown) begin
          fail($sformatf("key %s accepted at edge %0d reaches table words never written", key_text(key),
                         accepted));
          return;
        end
        if (expect_hit == hit && expect_prio == prio && expect_action == action)
          break;
        if (shadow_applied >= high || shadow_applied >= command_ctrl.size()) begin
          fail($sformatf("key %s accepted at edge %0d: hit %0d priority %0d action %04h, expected hit %0d priority %0d action %04h, or after commands %0d to %0d hit %0d priority %0d action %04h",
                         key_text(key), accepted, hit, prio, action, first_hit, first_prio,
                         first_action, first, high, expect_hit, expect_prio, expect_action));
          return;
        end
        shadow_apply(shadow_applied, 1'b1);
        shadow_applied++;
      end
      if (shadow_applied > first)
        table_switches++;
      ruleset = prefix_ruleset(shadow_applied);
      if (ruleset >= 0) begin
        linear_search(ruleset, key, action, linear_hit, linear_prio, linear_action, linear_engine);
        if (linear_hit != hit || linear_prio != prio || linear_action != action)
          fail($sformatf("key %s accepted at edge %0d: the table gives hit %0d priority %0d action %04h, a linear search of rule set %0d gives hit %0d priority %0d action %04h",
                         key_text(key), accepted, hit, prio, action, ruleset, linear_hit,
                         linear_prio, linear_action));
      end
    endfunction

    // software view: versions, records and allocation

    int node_owner[4][3][256];
    int bucket_owner[4][64];
    int live_version[4];
    int pending_version[4];
    int dormant_version[4];
    int version_total = 0;
    node_t version_root[int];
    int version_engine[int];
    int version_records[int][$];

    rule_t record_word[$];
    int record_engine[$];
    int record_bank[$];
    int record_bucket[$];
    int record_version[$];
    key_t record_mask[$];
    key_t record_value[$];

    logic [63:0] software_stage[4][4];
    bit software_stage_known[4][4];

    int item_kind[4][$];
    int item_target[4][$];
    int item_entry[4][$];
    rule_t item_word[4][$];

    int next_priority_tie = 0;

    function int new_version(int engine);
      version_total++;
      version_engine[version_total] = engine;
      version_root[version_total] = '0;
      version_records[version_total] = {};
      return version_total;
    endfunction

    function void free_version(int engine, int version);
      if (version == 0)
        return;
      for (int l = 0; l < 3; l++)
        for (int i = 0; i < 256; i++)
          if (node_owner[engine][l][i] == version)
            node_owner[engine][l][i] = 0;
      for (int i = 0; i < 64; i++)
        if (bucket_owner[engine][i] == version)
          bucket_owner[engine][i] = 0;
    endfunction

    function int free_buckets(int engine);
      int count = 0;
      for (int i = 0; i < 64; i++)
        if (bucket_owner[engine][i] == 0)
          count++;
      return count;
    endfunction

    // level 1 to 3 are node banks, level 4 the buckets
    function int allocate(int engine, int level, int size, int version, bit packed_fit);
      int limit;
      int start;
      int candidate;
      bit fits;
      limit = level == 4 ? 64 : 256;
      start = packed_fit ? 0 : random_below(limit);
      for (int s = 0; s < limit; s++) begin
        candidate = (start + s) % limit;
        fits = 1'b1;
        for (int i = 0; i < size && fits; i++) begin
          if (level == 4)
            fits = bucket_owner[engine][(candidate + i) % limit] == 0;
          else
            fits = node_owner[engine][level-1][(candidate + i) % limit] == 0;
        end
        if (fits) begin
          for (int i = 0; i < size; i++) begin
            if (level == 4)
              bucket_owner[engine][(candidate + i) % limit] = version;
            else
              node_owner[engine][level-1][(candidate + i) % limit] = version;
          end
          return candidate;
        end
      end
      return -1;
    endfunction

    function int make_snapshot();
      int order[$];
      int ids[$];
      int id;
      int index;
      int first;
      int version;
      first = pool_src.size();
      for (int e = 0; e < 4; e++) begin
        version = live_version[e];
        if (version == 0)
          continue;
        for (int i = 0; i < version_records[version].size(); i++) begin
          id = version_records[version][i];
          if (rule_valid(record_word[id])) begin
            order.push_back((int'(rule_priority(record_word[id])) << 16) | (e << 14) |
                            (record_bank[id] << 12) | ids.size());
            ids.push_back(id);
          end
        end
      end
      order.sort();
      foreach (order[i]) begin
        index = order[i] % 4096;
        id = ids[index];
        pool_add(record_word[id], record_engine[id]);
      end
      snapshot_first.push_back(first);
      snapshot_count.push_back(order.size());
      snapshot_exact.push_back(1'b1);
      previous_snapshot = current_snapshot;
      current_snapshot = snapshot_first.size() - 1;
      return current_snapshot;
    endfunction

    // command emission

    function void push_command(logic [3:0] ctrl, logic [15:0] addr, logic [63:0] data);
      push_tagged(ctrl, addr, data, current_snapshot);
    endfunction

    // 1 sets every reserved upd_addr bit (13:11) of the commands that follow, 2 a random nonzero
    // pattern, 0 leaves them as the caller made them
    int reserved_fill = 0;

    function void push_tagged(logic [3:0] ctrl, logic [15:0] addr, logic [63:0] data, int ruleset);
      if (reserved_fill == 1)
        addr[13:11] = 3'b111;
      else if (reserved_fill == 2)
        addr[13:11] = 3'(1 + random_below(7));
      soft_ctrl.push_back(ctrl);
      soft_addr.push_back(addr);
      soft_data.push_back(data);
      soft_ruleset.push_back(ruleset);
    endfunction

    // a command stream and its rule set from tests/cases; commits unless the stream rewrites in place
    function void load_case(string name, bit in_place);
      int fd;
      int count;
      int code;
      logic [83:0] command;
      logic [263:0] entry;
      rule_t words[$];
      int engines[$];
      int order[$];
      int index;
      int first;
      int snapshot;
      fd = $fopen({"tests/cases/", name, ".rules.hex"}, "r");
      if (fd == 0)
        $fatal(1, "bench: cannot read tests/cases/%s.rules.hex", name);
      code = $fscanf(fd, "%h", count);
      for (int i = 0; i < count; i++) begin
        code = $fscanf(fd, "%h", entry);
        if (code != 1)
          $fatal(1, "bench: tests/cases/%s.rules.hex ends at rule %0d", name, i);
        if (rule_valid(entry[255:0])) begin
          order.push_back((int'(rule_priority(entry[255:0])) << 16) | (int'(entry[257:256]) << 14) |
                          words.size());
          words.push_back(entry[255:0]);
          engines.push_back(int'(entry[257:256]));
        end
      end
      $fclose(fd);
      order.sort();
      first = pool_src.size();
      foreach (order[i]) begin
        index = order[i] % 16384;
        pool_add(words[index], engines[index]);
      end
      snapshot_first.push_back(first);
      snapshot_count.push_back(order.size());
      snapshot_exact.push_back(1'b0);
      snapshot = snapshot_first.size() - 1;
      fd = $fopen({"tests/cases/", name, ".cmd.hex"}, "r");
      if (fd == 0)
        $fatal(1, "bench: cannot read tests/cases/%s.cmd.hex", name);
      code = $fscanf(fd, "%h", count);
      for (int i = 0; i < count; i++) begin
        code = $fscanf(fd, "%h", command);
        if (code != 1)
          $fatal(1, "bench: tests/cases/%s.cmd.hex ends at command %0d", name, i);
        if (in_place)
          push_tagged(command[83:80], command[79:64], command[63:0], i == count - 1 ? snapshot : -1);
        else
          push_tagged(command[83:80], command[79:64], command[63:0], current_snapshot);
      end
      $fclose(fd);
      if (!in_place)
        push_tagged(OP_COMMIT, 16'(random_below(65536)), random64(), snapshot);
      previous_snapshot = current_snapshot;
      current_snapshot = snapshot;
      for (int e = 0; e < 4; e++)
        for (int b = 0; b < 4; b++)
          software_stage_known[e][b] = 1'b0;
    endfunction

    function void emit_stage(int engine, int beat, logic [63:0] data);
      logic [15:0] addr;
      addr = random32();
      addr[15:14] = engine[1:0];
      addr[1:0] = beat[1:0];
      push_command(OP_STAGE, addr, data);
      software_stage[engine][beat] = data;
      software_stage_known[engine][beat] = 1'b1;
    endfunction

    function void emit_node_write(int engine, int level, int entry, node_t word);
      logic [15:0] addr;
      if (!software_stage_known[engine][0] || software_stage[engine][0] != word || chance(30))
        emit_stage(engine, 0, word);
      addr = random32();
      addr[15:14] = engine[1:0];
      addr[9:8] = level[1:0];
      addr[7:0] = entry[7:0];
      push_command(OP_NODE, addr, random64());
    endfunction

    function void stage_rule(int engine, rule_t word);
      int order[4];
      int swap;
      int other;
      for (int b = 0; b < 4; b++)
        order[b] = b;
      for (int b = 3; b > 0; b--) begin
        other = random_below(b + 1);
        swap = order[b];
        order[b] = order[other];
        order[other] = swap;
      end
      for (int i = 0; i < 4; i++) begin
        if (!software_stage_known[engine][order[i]] ||
            software_stage[engine][order[i]] != word[64*order[i] +: 64] || chance(25))
          emit_stage(engine, order[i], word[64*order[i] +: 64]);
      end
    endfunction

    function logic [15:0] rule_address(int engine, int bank, int bucket);
      logic [15:0] addr;
      addr = random32();
      addr[15:14] = engine[1:0];
      addr[10:8] = bank[2:0];
      addr[5:0] = bucket[5:0];
      return addr;
    endfunction

    function void emit_rule_write(int engine, int bank, int bucket, rule_t word);
      stage_rule(engine, word);
      push_command(OP_RULE, rule_address(engine, bank, bucket), random64());
    endfunction

    function void emit_root_write(int engine, int version);
      logic [15:0] addr;
      if (pending_version[engine] != 0 && pending_version[engine] != version &&
          pending_version[engine] != live_version[engine])
        free_version(engine, pending_version[engine]);
      pending_version[engine] = version;
      if (!software_stage_known[engine][0] || software_stage[engine][0] != version_root[version] ||
          chance(50))
        emit_stage(engine, 0, version_root[version]);
      addr = random32();
      addr[15:14] = engine[1:0];
      push_command(OP_ROOT, addr, random64());
    endfunction

    function void emit_commit();
      bit changed = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (pending_version[e] != 0) begin
          if (pending_version[e] != live_version[e])
            free_version(e, live_version[e]);
          changed = changed || pending_version[e] != live_version[e];
          live_version[e] = pending_version[e];
          pending_version[e] = 0;
        end
      end
      if (changed)
        void'(make_snapshot());
      push_command(OP_COMMIT, random32(), random64());
    endfunction

    function void emit_bad_command();
      logic [15:0] addr;
      int kind;
      addr = random32();
      kind = random_below(3);
      if (kind == 0) begin
        push_command(4'(5 + random_below(11)), addr, random64());
      end else if (kind == 1) begin
        addr[9:8] = 2'd0;
        push_command(OP_NODE, addr, random64());
      end else begin
        addr[10:8] = 3'(4 + random_below(4));
        push_command(OP_RULE, addr, random64());
      end
    endfunction

    function void queue_node(int engine, int level, int entry, node_t word);
      item_kind[engine].push_back(0);
      item_target[engine].push_back(level);
      item_entry[engine].push_back(entry);
      item_word[engine].push_back({192'b0, word});
    endfunction

    function void queue_rule(int engine, int bank, int bucket, int record);
      item_kind[engine].push_back(1);
      item_target[engine].push_back(bank);
      item_entry[engine].push_back(bucket);
      item_word[engine].push_back(record_word[record]);
    endfunction

    // round robin over engines, so that writes go at the full slot rate
    function void flush_items();
      bit any;
      int start;
      int e;
      start = random_below(4);
      do begin
        any = 1'b0;
        for (int i = 0; i < 4; i++) begin
          e = (start + i) % 4;
          if (item_kind[e].size() == 0)
            continue;
          any = 1'b1;
          if (item_kind[e][0] == 0)
            emit_node_write(e, item_target[e][0], item_entry[e][0], item_word[e][0][63:0]);
          else
            emit_rule_write(e, item_target[e][0], item_entry[e][0], item_word[e][0]);
          void'(item_kind[e].pop_front());
          void'(item_target[e].pop_front());
          void'(item_entry[e].pop_front());
          void'(item_word[e].pop_front());
        end
      end while (any);
    endfunction

    // rules that match only keys of their own leaf

    function logic [11:0] choose_priority(int engine);
      int r;
      r = random_below(100);
      if (r < 12)
        return next_priority_tie[11:0];
      if (r < 25)
        next_priority_tie = random_below(4096);
      else if (r < 30)
        next_priority_tie = chance(50) ? 0 : 4095;
      else
        next_priority_tie = engine * 1024 + random_below(1024);
      return next_priority_tie[11:0];
    endfunction

    // a broad range is the widest that keeps the leaf's fixed bits
    function void port_range(logic [15:0] fixed, logic [15:0] base, bit broad, output logic [15:0] lo,
                             output logic [15:0] hi);
      int low_bit;
      int block;
      int r;
      if (fixed != 0) begin
        low_bit = 0;
        while (!fixed[low_bit])
          low_bit++;
        block = broad ? low_bit : random_below(low_bit + 1);
        lo = base & ~((16'h1 << block) - 16'h1);
        hi = lo | ((16'h1 << block) - 16'h1);
        return;
      end
      r = broad ? 0 : random_below(100);
      if (r < 30) begin
        lo = 16'h0000;
        hi = 16'hffff;
      end else if (r < 70) begin
        lo = base - 16'(random_below(int'(base) + 1));
        hi = base + 16'(random_below(65536 - int'(base)));
      end else if (r < 85) begin
        lo = base;
        hi = base;
      end else if (r < 92) begin
        lo = 16'(random_below(65536));
        hi = 16'(random_below(65536));
      end else begin
        lo = 16'(1 + random_below(65535));
        hi = lo - 16'(1 + random_below(int'(lo)));
      end
    endfunction

    function rule_t make_rule(key_t mask, key_t value, int engine, bit valid);
      key_t base;
      int src_need;
      int dst_need;
      int src_length;
      int dst_length;
      logic [31:0] src;
      logic [31:0] dst;
      logic [15:0] sport_lo;
      logic [15:0] sport_hi;
      logic [15:0] dport_lo;
      logic [15:0] dport_hi;
      logic [7:0] protocol;
      logic protocol_any;
      bit broad;
      base = (random_key() & ~mask) | (value & mask);
      broad = chance(30);
      src_need = 0;
      dst_need = 0;
      for (int p = 72; p < 104; p++)
        if (mask[p] && 104 - p > src_need)
          src_need = 104 - p;
      for (int p = 40; p < 72; p++)
        if (mask[p] && 72 - p > dst_need)
          dst_need = 72 - p;
      src_length = src_need + random_below(33 - src_need);
      if (chance(20))
        src_length = src_need + random_below(3);
      dst_length = dst_need + random_below(33 - dst_need);
      if (chance(20))
        dst_length = dst_need + random_below(3);
      if (src_length > 32)
        src_length = 32;
      if (dst_length > 32)
        dst_length = 32;
      if (broad) begin
        src_length = src_need;
        dst_length = dst_need;
      end
      src = (key_src(base) & prefix_mask(src_length)) | (random32() & ~prefix_mask(src_length));
      dst = (key_dst(base) & prefix_mask(dst_length)) | (random32() & ~prefix_mask(dst_length));
      if (src_length == 32 && chance(40))
        src_length = 33 + random_below(31);
      if (dst_length == 32 && chance(40))
        dst_length = 33 + random_below(31);
      port_range(mask[39:24], key_sport(base), broad, sport_lo, sport_hi);
      port_range(mask[23:8], key_dport(base), broad, dport_lo, dport_hi);
      if (mask[7:0] != 0) begin
        protocol_any = 1'b0;
        protocol = key_protocol(base);
      end else begin
        protocol_any = broad || chance(50);
        protocol = protocol_any ? 8'(random_below(256)) : key_protocol(base);
      end
      return rule_word(src, dst, 6'(src_length), 6'(dst_length), sport_lo, sport_hi, dport_lo, dport_hi,
                       protocol, protocol_any, choose_priority(engine), 16'(random_below(65536)), valid);
    endfunction

    function rule_t junk_rule(bit valid);
      rule_t rule;
      rule = {random64(), random64(), random64(), random64()};
      rule[255:178] = '0;
      rule[177] = valid;
      return rule;
    endfunction

    function int add_record(int version, int engine, int bank, int bucket, key_t mask,
                                      key_t value, rule_t word);
      record_word.push_back(word);
      record_engine.push_back(engine);
      record_bank.push_back(bank);
      record_bucket.push_back(bucket);
      record_version.push_back(version);
      record_mask.push_back(mask);
      record_value.push_back(value);
      version_records[version].push_back(record_word.size() - 1);
      return record_word.size() - 1;
    endfunction

    // fills the four slots of a leaf bucket and queues their writes
    function void fill_bucket(int version, int engine, int bucket, key_t mask, key_t value,
                                        int rules);
      int slots[4];
      int swap;
      int other;
      int record;
      rule_t word;
      for (int b = 0; b < 4; b++)
        slots[b] = b;
      for (int b = 3; b > 0; b--) begin
        other = random_below(b + 1);
        swap = slots[b];
        slots[b] = slots[other];
        slots[other] = swap;
      end
      for (int i = 0; i < 4; i++) begin
        if (i < rules)
          word = make_rule(mask, value, engine, 1'b1);
        else if (chance(50))
          word = make_rule(mask, value, engine, 1'b0);
        else
          word = junk_rule(1'b0);
        record = add_record(version, engine, slots[i], bucket, mask, value, word);
        queue_rule(engine, slots[i], bucket, record);
      end
    endfunction

    function int choose_position(key_t mask, bit distinct);
      int position;
      int r;
      r = random_below(100);
      if (!distinct && r < 8)
        return 104 + random_below(24);
      if (!distinct && r < 14 && mask != 0) begin
        for (int tries = 0; tries < 30; tries++) begin
          position = random_below(104);
          if (mask[position])
            return position;
        end
      end
      for (int tries = 0; tries < 60; tries++) begin
        position = random_below(104);
        if (!mask[position])
          return position;
      end
      return random_below(104);
    endfunction

    // Builds a tree in free entries and queues its writes. The cut bits of each level are capped so
    // that a version has at most 2^bits leaves, and full gives every node its level's cap. A focus
    // level from 0 to 3 takes every cut bit, at full count.
    function int build_tree(int engine, int bits, int rules_min, int rules_max, bit full,
                            int focus = -1);
      int version;
      int caps[4];
      int spare;
      int level_pick;
      key_t mask_now[$];
      key_t value_now[$];
      int entry_now[$];
      key_t mask_next[$];
      key_t value_next[$];
      int entry_next[$];
      key_t mask;
      key_t value;
      int count;
      int cut_count;
      int base;
      logic [7:0] base_field;
      logic [41:0] cuts;
      int positions[6];
      logic [2:0] count_field;
      node_t word;
      bit conflict;
      bit bit_value;
      int rules;
      version = new_version(engine);
      for (int l = 0; l < 4; l++)
        caps[l] = 0;
      spare = bits;
      if (focus >= 0 || chance(30)) begin
        caps[focus >= 0 ? focus : random_below(4)] = bits > 6 ? 6 : bits;
        spare = bits > 6 ? bits - 6 : 0;
      end
      while (spare > 0) begin
        level_pick = random_below(4);
        if (caps[level_pick] < 6) begin
          caps[level_pick]++;
          spare--;
        end
      end
      if (!full && chance(3)) begin
        version_root[version] = node_word(1'b0, 3'(random_below(8)), 8'(random_below(256)),
                                          42'(random64()));
        return version;
      end
      mask_now = {};
      value_now = {};
      entry_now = {};
      mask_now.push_back('0);
      value_now.push_back('0);
      entry_now.push_back(0);
      for (int level = 0; level < 4; level++) begin
        mask_next = {};
        value_next = {};
        entry_next = {};
        for (int n = 0; n < mask_now.size(); n++) begin
          if (level > 0 && !full && chance(4)) begin
            word = node_word(1'b0, 3'(random_below(8)), 8'(random_below(256)), 42'(random64()));
            queue_node(engine, level, entry_now[n], word);
            continue;
          end
          cut_count = full || level == focus ? caps[level] : random_below(caps[level] + 1);
          base = -1;
          while (base < 0) begin
            base = allocate(engine, level + 1, 1 << cut_count, version, full);
            if (base < 0) begin
              if (cut_count == 0)
                $fatal(1, "bench: no free entries for engine %0d level %0d", engine, level + 1);
              cut_count--;
            end
          end
          base_field = level == 3 ? {2'(random_below(4)), 6'(base)} : 8'(base);
          cuts = 42'(random64());
          mask = mask_now[n];
          for (int i = 0; i < cut_count; i++) begin
            positions[i] = choose_position(mask, full);
            if (positions[i] < 104)
              mask[positions[i]] = 1'b1;
            cuts[7*i +: 7] = 7'(positions[i]);
          end
          count_field = (cut_count == 6 && chance(50)) ? 3'd7 : 3'(cut_count);
          word = node_word(1'b1, count_field, base_field, cuts);
          if (level == 0)
            version_root[version] = word;
          else
            queue_node(engine, level, entry_now[n], word);
          for (int index = 0; index < (1 << cut_count); index++) begin
            mask = mask_now[n];
            value = value_now[n];
            conflict = 1'b0;
            for (int i = 0; i < cut_count; i++) begin
              bit_value = index[i];
              if (positions[i] >= 104) begin
                if (bit_value)
                  conflict = 1'b1;
              end else if (mask[positions[i]] && value[positions[i]] != bit_value) begin
                conflict = 1'b1;
              end else begin
                mask[positions[i]] = 1'b1;
                value[positions[i]] = bit_value;
              end
            end
            if (conflict)
              continue;
            mask_next.push_back(mask);
            value_next.push_back(value);
            entry_next.push_back(level == 3 ? (base + index) % 64 : (base + index) % 256);
          end
        end
        mask_now = mask_next;
        value_now = value_next;
        entry_now = entry_next;
      end
      for (int n = 0; n < entry_now.size(); n++) begin
        rules = rules_min + random_below(rules_max - rules_min + 1);
        fill_bucket(version, engine, entry_now[n], mask_now[n], value_now[n], rules);
      end
      return version;
    endfunction

    // rewrites one live rule in place with another rule of the same leaf
    function void rewrite_in_place(int engine);
      int version;
      int record;
      int count;
      rule_t word;
      version = live_version[engine];
      if (version == 0)
        return;
      count = version_records[version].size();
      if (count == 0)
        return;
      record = version_records[version][random_below(count)];
      stage_rule_for_record(record);
    endfunction

    function void stage_rule_for_record(int record);
      rule_t word;
      int engine;
      int r;
      engine = record_engine[record];
      r = random_below(100);
      if (r < 70)
        word = make_rule(record_mask[record], record_value[record], engine, 1'b1);
      else if (r < 85)
        word = make_rule(record_mask[record], record_value[record], engine, 1'b0);
      else begin
        word = record_word[record];
        word[160:149] = choose_priority(engine);
      end
      stage_rule(engine, word);
      record_word[record] = word;
      if (live_version[engine] == record_version[record])
        void'(make_snapshot());
      push_command(OP_RULE, rule_address(engine, record_bank[record], record_bucket[record]),
                   random64());
    endfunction

    // A tree whose root and L1, L2 and L3 nodes are all one word N and whose four buckets each
    // hold one valid rule R, with R[63:0] = N, in a different rule bank; the same two cut bits
    // give entry base + i at every level. Every target word is first written invalid at the
    // normal rate. The staging register then stays unchanged while the 16 writes that make the
    // tree valid go at the minimum slot spacing of 9 cycles in this one engine, mixing levels,
    // rule banks and entries, each followed in the next cycle by a root write of N to the same
    // engine. A write that lands at another entry leaves one of its targets invalid, and the keys
    // of that leaf miss. R matches every key with priority 0. The caller commits.
    function int burst_tree(int engine, output int burst_writes);
      int version;
      int base;
      int start;
      int candidate;
      int p0;
      int p1;
      int bucket;
      int record;
      bit fits;
      node_t word;
      node_t dead;
      rule_t rule;
      rule_t junk;
      key_t mask[4];
      key_t value[4];
      logic [15:0] addr;
      version = new_version(engine);
      base = -1;
      start = random_below(256);
      for (int s = 0; s < 256 && base < 0; s++) begin
        candidate = (start + s) % 256;
        fits = 1'b1;
        for (int i = 0; i < 4; i++)
          for (int l = 0; l < 3; l++)
            fits = fits && node_owner[engine][l][(candidate + i) % 256] == 0 &&
                   bucket_owner[engine][(candidate + i) % 64] == 0;
        if (fits)
          base = candidate;
      end
      if (base < 0)
        $fatal(1, "bench: no free entries for a burst tree in engine %0d", engine);
      for (int i = 0; i < 4; i++) begin
        for (int l = 0; l < 3; l++)
          node_owner[engine][l][(base + i) % 256] = version;
        bucket_owner[engine][(base + i) % 64] = version;
      end
      p0 = random_below(104);
      do
        p1 = random_below(104);
      while (p1 == p0);
      word = node_word(1'b1, 3'd2, 8'(base), {28'(random64()), 7'(p1), 7'(p0)});
      rule = rule_word(word[31:0], word[63:32], 6'd0, 6'd0, 16'h0000, 16'hffff, 16'h0000, 16'hffff,
                       8'(random_below(256)), 1'b1, 12'd0, 16'(random_below(65536)), 1'b1);
      dead = node_word(1'b0, 3'(random_below(8)), 8'(random_below(256)), 42'(random64()));
      for (int i = 0; i < 4; i++) begin
        mask[i] = '0;
        value[i] = '0;
        mask[i][p0] = 1'b1;
        mask[i][p1] = 1'b1;
        value[i][p0] = i[0];
        value[i][p1] = i[1];
      end
      // every target invalid first
      for (int i = 0; i < 4; i++)
        for (int level = 1; level <= 3; level++)
          emit_node_write(engine, level, (base + i) % 256, dead);
      for (int i = 0; i < 4; i++) begin
        bucket = (base + i) % 64;
        for (int b = 0; b < 4; b++) begin
          junk = chance(50) ? junk_rule(1'b0) : make_rule(mask[i], value[i], engine, 1'b0);
          if (b != i)
            record = add_record(version, engine, b, bucket, mask[i], value[i], junk);
          emit_rule_write(engine, b, bucket, junk);
        end
      end
      // the burst, with nothing staged between its writes
      if (pending_version[engine] != 0 && pending_version[engine] != version &&
          pending_version[engine] != live_version[engine])
        free_version(engine, pending_version[engine]);
      pending_version[engine] = version;
      version_root[version] = word;
      stage_rule(engine, rule);
      burst_writes = 0;
      for (int i = 0; i < 4; i++) begin
        for (int level = 1; level <= 4; level++) begin
          if (level < 4) begin
            addr = random32();
            addr[15:14] = engine[1:0];
            addr[9:8] = 2'(level);
            addr[7:0] = 8'((base + i) % 256);
            push_command(OP_NODE, addr, random64());
          end else begin
            bucket = (base + i) % 64;
            record = add_record(version, engine, i, bucket, mask[i], value[i], rule);
            push_command(OP_RULE, rule_address(engine, i, bucket), random64());
          end
          burst_writes++;
          addr = random32();
          addr[15:14] = engine[1:0];
          push_command(OP_ROOT, addr, random64());
        end
      end
      return version;
    endfunction

    // update rounds

    function void update_round(int engines_mask, int bits, int rules_max);
      int version[4];
      for (int e = 0; e < 4; e++)
        version[e] = 0;
      for (int e = 0; e < 4; e++)
        if (engines_mask[e])
          version[e] = build_tree(e, bits, 0, rules_max, 1'b0);
      flush_items();
      for (int e = 0; e < 4; e++)
        if (engines_mask[e])
          emit_root_write(e, version[e]);
      emit_commit();
    endfunction

    function void software_core_reset(bit keep);
      for (int e = 0; e < 4; e++) begin
        if (pending_version[e] != 0 && pending_version[e] != live_version[e])
          free_version(e, pending_version[e]);
        pending_version[e] = 0;
        if (keep) begin
          dormant_version[e] = live_version[e];
        end else begin
          free_version(e, live_version[e]);
          dormant_version[e] = 0;
        end
        live_version[e] = 0;
        for (int b = 0; b < 4; b++)
          software_stage_known[e][b] = 1'b0;
        item_kind[e] = {};
        item_target[e] = {};
        item_entry[e] = {};
        item_word[e] = {};
      end
      soft_ctrl = {};
      soft_addr = {};
      soft_data = {};
      soft_ruleset = {};
      previous_snapshot = 0;
      current_snapshot = 0;
    endfunction

    function void repoint_dormant();
      for (int e = 0; e < 4; e++)
        if (dormant_version[e] != 0)
          emit_root_write(e, dormant_version[e]);
      emit_commit();
    endfunction

    // keys

    function key_t key_from_pool(int index, bit near);
      logic [31:0] src;
      logic [31:0] dst;
      logic [15:0] sport;
      logic [15:0] dport;
      logic [7:0] protocol;
      int lo;
      int hi;
      int field;
      int length;
      src = (pool_src[index] & pool_src_mask[index]) | (random32() & ~pool_src_mask[index]);
      dst = (pool_dst[index] & pool_dst_mask[index]) | (random32() & ~pool_dst_mask[index]);
      lo = pool_sport_lo[index];
      hi = pool_sport_hi[index];
      if (lo > hi)
        sport = 16'(random_below(65536));
      else if (chance(20))
        sport = chance(50) ? 16'(lo) : 16'(hi);
      else
        sport = 16'(lo + random_below(hi - lo + 1));
      lo = pool_dport_lo[index];
      hi = pool_dport_hi[index];
      if (lo > hi)
        dport = 16'(random_below(65536));
      else if (chance(20))
        dport = chance(50) ? 16'(lo) : 16'(hi);
      else
        dport = 16'(lo + random_below(hi - lo + 1));
      protocol = pool_any[index] ? 8'(random_below(256)) : 8'(pool_protocol[index]);
      if (near) begin
        field = random_below(5);
        case (field)
          0: begin
            length = $countones(pool_src_mask[index]);
            if (length > 0)
              src = src ^ (32'h8000_0000 >> random_below(length));
          end
          1: begin
            length = $countones(pool_dst_mask[index]);
            if (length > 0)
              dst = dst ^ (32'h8000_0000 >> random_below(length));
          end
          2: sport = pool_sport_hi[index] < 65535 ? 16'(pool_sport_hi[index] + 1)
                                                  : 16'(pool_sport_lo[index] - 1);
          3: dport = pool_dport_hi[index] < 65535 ? 16'(pool_dport_hi[index] + 1)
                                                  : 16'(pool_dport_lo[index] - 1);
          default: protocol = protocol + 8'd1;
        endcase
      end
      return {src, dst, sport, dport, protocol};
    endfunction

    function key_t next_key();
      int snapshot;
      int count;
      int r;
      key_t key;
      if (forced_keys.size() > 0)
        return forced_keys.pop_front();
      snapshot = chance(75) ? current_snapshot : previous_snapshot;
      count = snapshot_count[snapshot];
      r = random_below(100);
      if (r < 3)
        key = last_key;
      else if (count > 0 && r < 3 + key_hit_percent)
        key = key_from_pool(snapshot_first[snapshot] + random_below(count), 1'b0);
      else if (count > 0 && r < 3 + key_hit_percent + key_near_percent)
        key = key_from_pool(snapshot_first[snapshot] + random_below(count), 1'b1);
      else
        key = random_key();
      last_key = key;
      return key;
    endfunction

    // core clock cycle

    function void accept_command(int edge_number);
      logic [3:0] ctrl;
      logic [15:0] addr;
      ctrl = drive_ctrl;
      addr = drive_addr;
      command_ctrl.push_back(ctrl);
      command_addr.push_back(addr);
      command_data.push_back(drive_data);
      command_cycle.push_back(edge_number);
      command_ruleset.push_back(drive_ruleset);
      void'(soft_ctrl.pop_front());
      void'(soft_addr.pop_front());
      void'(soft_data.pop_front());
      void'(soft_ruleset.pop_front());
      if (first_command_cycle < 0)
        first_command_cycle = edge_number;
      if ((ctrl == OP_NODE && addr[9:8] != 0) || (ctrl == OP_RULE && addr[10:8] < BANKS)) begin
        writes_since_reset++;
        segment_writes++;
      end else if (ctrl == OP_NODE || ctrl == OP_RULE) begin
        bad_writes_since_reset++;
        segment_bad_writes++;
        last_bad_command_time = $realtime;
        bad_command_truth = 1'b1;
      end else if (ctrl > OP_COMMIT) begin
        last_bad_command_time = $realtime;
        bad_command_truth = 1'b1;
      end else if (ctrl == OP_COMMIT) begin
        commits_since_reset++;
        last_commit_time = $realtime;
      end
    endfunction

    function void accept_key(int edge_number);
      expect_key.push_back(drive_key);
      expect_tag.push_back(drive_tag);
      expect_cycle.push_back(edge_number);
      expect_low.push_back(edge_number > WINDOW ? command_history[(edge_number - WINDOW - 1) % 128] : 0);
      expect_high.push_back(command_ctrl.size());
      lookups_since_reset++;
      total_lookups++;
      if (first_key_cycle < 0)
        first_key_cycle = edge_number;
    endfunction

    function void check_results(int edge_number, logic rst_n, logic res_valid, logic res_hit,
                                logic [11:0] res_priority, logic [15:0] res_action,
                                logic [15:0] res_tag);
      int latency;
      if (!rst_n) begin
        if (res_valid !== 1'b0)
          fail("res_valid not low during core reset");
      end
      if (res_valid === 1'b1) begin
        if (expect_key.size() == 0) begin
          fail($sformatf("result with tag %04h but no key outstanding", res_tag));
          return;
        end
        latency = edge_number + 1 - expect_cycle[0];
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY)
          fail($sformatf("latency %0d cycles for key accepted at edge %0d", latency, expect_cycle[0]));
        if (res_tag !== expect_tag[0])
          fail($sformatf("tag %04h, expected %04h", res_tag, expect_tag[0]));
        if (!res_hit && (res_priority !== 0 || res_action !== 0))
          fail("priority or action not zero on a miss");
        check_lookup(expect_key[0], expect_low[0], expect_high[0], res_hit, res_priority, res_action,
                     expect_cycle[0]);
        results_checked++;
        if (res_hit) begin
          results_hit++;
          hits_since_reset++;
        end
        void'(expect_key.pop_front());
        void'(expect_tag.pop_front());
        void'(expect_cycle.pop_front());
        void'(expect_low.pop_front());
        void'(expect_high.pop_front());
      end else begin
        if (res_valid !== 1'b0)
          fail("res_valid unknown");
        if (res_hit !== 1'b0 || res_priority !== '0 || res_action !== '0 || res_tag !== '0)
          fail("result outputs not zero while res_valid is low");
      end
      if (expect_cycle.size() > 0 && edge_number + 1 - expect_cycle[0] > LATENCY) begin
        fail($sformatf("no result for key accepted at edge %0d", expect_cycle[0]));
        void'(expect_key.pop_front());
        void'(expect_tag.pop_front());
        void'(expect_cycle.pop_front());
        void'(expect_low.pop_front());
        void'(expect_high.pop_front());
      end
    endfunction

    function void check_ready(int edge_number, logic rst_n, int release_edges, logic key_ready,
                              logic upd_ready);
      real now;
      now = $realtime;
      if (!rst_n) begin
        if (key_ready !== 1'b0 || upd_ready !== 1'b0)
          fail("key_ready or upd_ready not low during core reset");
        core_running = 1'b0;
        key_ready_up = 1'b0;
        upd_ready_up = 1'b0;
        return;
      end
      if (!key_ready_up) begin
        if (key_ready === 1'b1) begin
          if (release_edges < (test_mode ? 1 : 3) || release_edges > 4)
            fail($sformatf("key_ready rose at edge %0d after reset release", release_edges));
          key_ready_up = 1'b1;
          first_ready_cycle = edge_number;
        end else if (release_edges >= 4) begin
          fail("key_ready not high by the fourth edge after reset release");
          key_ready_up = 1'b1;
        end
      end
      if (!upd_ready_up) begin
        if (upd_ready === 1'b1) begin
          if (release_edges < (test_mode ? 1 : 3) || release_edges > 4)
            fail($sformatf("upd_ready rose at edge %0d after reset release", release_edges));
          upd_ready_up = 1'b1;
        end else if (release_edges >= 4) begin
          fail("upd_ready not high by the fourth edge after reset release");
          upd_ready_up = 1'b1;
        end
      end
      if (key_ready_up && upd_ready_up && !core_running) begin
        core_running = 1'b1;
        last_upd_ready = upd_ready;
        return;
      end
      if (!core_running)
        return;
      if (key_ready !== 1'b1) begin
        if (key_ready !== 1'b0)
          fail("key_ready unknown");
        if (last_slot_cycle == edge_number - 1)
          fail("key_ready low for two cycles in a row");
        else if (edge_number - last_slot_cycle < 9)
          fail($sformatf("write slots %0d cycles apart", edge_number - last_slot_cycle));
        last_slot_cycle = edge_number;
        if (record_slots)
          slot_cycles.push_back(edge_number);
        slots_since_reset++;
        segment_slots++;
        if (measure) begin
          if (measure_first_cycle < 0) begin
            measure_first_cycle = edge_number;
            measure_first_lookups = total_lookups;
          end
          measure_last_cycle = edge_number;
          measure_last_lookups = total_lookups;
        end
      end
      previous_upd_ready = last_upd_ready;
      if (upd_ready !== last_upd_ready)
        upd_ready_toggles++;
      last_upd_ready = upd_ready;
      if (control_known(now) && upd_ready === 1'b1 && !control_truth)
        fail("upd_ready high while CONTROL.update_enable is 0");
      // A stage beat waits one cycle where the root copy takes the command stage, 14 cycles after
      // a commit issues, so one low cycle is allowed in the window after each commit.
      if (upd_strict && control_known(now) && control_truth && upd_ready !== 1'b1) begin
        if (!(now - last_commit_time < 48.0 * period && previous_upd_ready === 1'b1))
          fail("upd_ready low while no command waits");
      end
    endfunction

    function void drive_inputs(logic key_ready, logic upd_ready);
      if (key_rate > 0 && random_below(100) < key_rate) begin
        drive_key_valid = 1'b1;
        drive_key = next_key();
        drive_tag = 16'(random_below(65536));
      end else begin
        drive_key_valid = 1'b0;
        drive_key = chance(50) ? random_key() : drive_key;
        drive_tag = 16'(random_below(65536));
      end
      if (measure && !drive_key_valid)
        fail("bench: key_valid low during the throughput window");
      seen_key_ready = key_ready === 1'b1;

      if (soft_ctrl.size() == 0 && background_stage_percent > 0 && chance(background_stage_percent)) begin
        emit_stage(random_below(4), random_below(4), random64());
      end
      if (soft_ctrl.size() > 0 && !(upd_gap_percent > 0 && chance(upd_gap_percent))) begin
        drive_upd_valid = 1'b1;
        drive_ctrl = soft_ctrl[0];
        drive_addr = soft_addr[0];
        drive_data = soft_data[0];
        drive_ruleset = soft_ruleset[0];
      end else begin
        drive_upd_valid = 1'b0;
        drive_ctrl = 4'(random_below(16));
        drive_addr = 16'(random_below(65536));
        drive_data = random64();
      end
      seen_upd_ready = upd_ready === 1'b1;
    endfunction

    // ring driver and monitor

    bit transmit_valid[$];
    logic [7:0] transmit_data[$];
    int transmit_frame[$];
    int transmit_position[$];
    int ring_tick = 0;
    real ring_tick_time = 0.0;
    int ring_earliest_tick = 0;
    int last_frame_tick = -100;
    int last_frame_end_tick = -100;
    bit ring_idle_junk = 1'b0;

    // node addresses, changed by the bench only while ring_rst_n is asserted
    logic [7:0] node_address = NODE_ADDRESS;
    logic [7:0] second_address = SECOND_ADDRESS;
    int second_answers = 0;

    // ring input for the last eight ring cycles, and what dut sent on to the second node
    bit history_valid[8];
    logic [7:0] history_data[8];
    int history_frame[8];
    int history_position[8];
    logic tap_valid[8];
    logic [7:0] tap_data[8];

    logic [63:0] frame_bytes[$];
    int frame_length[$];
    int frame_tick[$];
    real frame_planned[$];
    real frame_start[$];
    real frame_end[$];
    logic [7:0] frame_data[$];
    logic [7:0] frame_status[$];
    bit frame_done[$];
    int frame_release_edges[$];
    bit frame_aborted[$];

    function void abort_ring();
      for (int i = 0; i < 8; i++) begin
        if (history_frame[i] >= 0 && !frame_done[history_frame[i]]) begin
          frame_done[history_frame[i]] = 1'b1;
          frame_aborted[history_frame[i]] = 1'b1;
        end
        history_valid[i] = 1'b0;
        history_data[i] = '0;
        history_frame[i] = -1;
        history_position[i] = 0;
      end
      foreach (transmit_frame[i]) begin
        if (transmit_frame[i] >= 0 && !frame_done[transmit_frame[i]]) begin
          frame_done[transmit_frame[i]] = 1'b1;
          frame_aborted[transmit_frame[i]] = 1'b1;
        end
      end
      transmit_valid = {};
      transmit_data = {};
      transmit_frame = {};
      transmit_position = {};
      last_frame_tick = ring_tick - 100;
      last_frame_end_tick = ring_tick - 100;
    endfunction

    // dut's output, two ring cycles after the input
    function void ring_observe(int tick, logic ring_rst_n, logic ring_out_valid,
                               logic [7:0] ring_out_data);
      int slot;
      int frame;
      int position;
      slot = (tick + 6) % 8;
      tap_valid[tick % 8] = ring_out_valid;
      tap_data[tick % 8] = ring_out_data;
      if (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
          fail("ring outputs not idle during ring reset");
        return;
      end
      frame = history_frame[slot];
      position = history_position[slot];
      if (ring_out_valid !== history_valid[slot]) begin
        fail($sformatf("ring_out_valid %b, expected %b two ring cycles after the input", ring_out_valid,
                       history_valid[slot]));
        return;
      end
      if (!history_valid[slot]) begin
        if (ring_out_data !== 8'h00 && ring_out_data !== history_data[slot])
          fail($sformatf("ring_out_data %02h while ring_out_valid is low", ring_out_data));
        return;
      end
      if (frame >= 0 && frame_bytes[frame][7:0] == node_address && (position == 2 || position == 3)) begin
        if (position == 2)
          frame_data[frame] = ring_out_data;
        else
          frame_status[frame] = ring_out_data;
      end else if (ring_out_data !== history_data[slot]) begin
        fail($sformatf("ring byte %0d of frame %0d left as %02h, expected %02h", position, frame,
                       ring_out_data, history_data[slot]));
      end
      // A frame that the second node does not answer counts as returned here, as it did before
      // the second node was placed, so that the runs of release 1.0 keep their stimulus. Its
      // bytes are still checked at the receiver two ring cycles later.
      if (frame >= 0 && position == frame_length[frame] - 1) begin
        frame_end[frame] = $realtime;
        if (frame_bytes[frame][7:0] != second_address)
          frame_done[frame] = 1'b1;
      end
    endfunction

    // The receiver sits behind the second node, two ring cycles after dut. The second node
    // repeats what dut sent, valid and idle data included, and answers its own frames.
    function void ring_receive(int tick, logic ring_rst_n, logic ring_out_valid,
                               logic [7:0] ring_out_data);
      int slot;
      int tap;
      int frame;
      int position;
      logic [7:0] data;
      logic [7:0] status;
      logic [7:0] expected;
      slot = (tick + 4) % 8;
      tap = (tick + 6) % 8;
      if (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
          fail("second node's outputs not idle during ring reset");
        return;
      end
      frame = history_frame[slot];
      position = history_position[slot];
      if (frame >= 0 && frame_bytes[frame][7:0] == second_address && (position == 2 || position == 3)) begin
        second_answer(frame_bytes[frame][15:8], frame_bytes[frame][23:16], data, status);
        expected = position == 2 ? data : status;
        if (position == 2)
          frame_data[frame] = ring_out_data;
        else
          frame_status[frame] = ring_out_data;
        if (ring_out_valid !== 1'b1 || ring_out_data !== expected)
          fail($sformatf("second node sent byte %0d of frame %0d as %b %02h, expected 1 %02h", position,
                         frame, ring_out_valid, ring_out_data, expected));
        if (position == 3)
          second_answers++;
      end else if (ring_out_valid !== tap_valid[tap] || ring_out_data !== tap_data[tap]) begin
        fail($sformatf("second node sent %b %02h for byte %0d of frame %0d, dut had sent %b %02h",
                       ring_out_valid, ring_out_data, position, frame, tap_valid[tap], tap_data[tap]));
      end
      if (frame >= 0 && position == frame_length[frame] - 1 &&
          frame_bytes[frame][7:0] == second_address)
        frame_done[frame] = 1'b1;
    endfunction

    // queues a frame whose first byte follows the previous frame's first byte by at least spacing
    function int ring_send(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3,
                                     int extra, int spacing);
      int id;
      int start;
      logic [63:0] bytes;
      id = frame_length.size();
      bytes = random64();
      bytes[31:0] = {b3, b2, b1, b0};
      frame_bytes.push_back(bytes);
      frame_length.push_back(4 + extra);
      frame_tick.push_back(-1);
      frame_start.push_back(0.0);
      frame_end.push_back(0.0);
      frame_data.push_back(8'h00);
      frame_status.push_back(8'h00);
      frame_done.push_back(1'b0);
      frame_aborted.push_back(1'b0);
      frame_release_edges.push_back(-1);
      start = ring_tick + 1 + transmit_valid.size();
      if (start < ring_earliest_tick)
        start = ring_earliest_tick;
      if (start < last_frame_end_tick + 2)
        start = last_frame_end_tick + 2;
      if (start < last_frame_tick + spacing)
        start = last_frame_tick + spacing;
      if (transmit_valid.size() > 0 && transmit_valid[transmit_valid.size() - 1]) begin
        transmit_valid.push_back(1'b0);
        transmit_data.push_back(8'h00);
        transmit_frame.push_back(-1);
        transmit_position.push_back(0);
      end
      while (ring_tick + 1 + transmit_valid.size() < start) begin
        transmit_valid.push_back(1'b0);
        transmit_data.push_back(8'h00);
        transmit_frame.push_back(-1);
        transmit_position.push_back(0);
      end
      for (int i = 0; i < 4 + extra; i++) begin
        transmit_valid.push_back(1'b1);
        transmit_data.push_back(bytes[8*i +: 8]);
        transmit_frame.push_back(id);
        transmit_position.push_back(i);
      end
      last_frame_tick = start;
      last_frame_end_tick = start + 3 + extra;
      frame_planned.push_back(ring_tick_time + 10.0 * (start - ring_tick) + 5.0);
      return id;
    endfunction

    // windows for values served from ring-domain copies

    function bit core_reset_near(real from, real to);
      return core_reset_assert_time <= to && core_reset_release_time + 250.0 >= from;
    endfunction

    function bit byte_in_range(longint low, longint high, logic [7:0] value, bit upper);
      if (high < low)
        return 1'b0;
      if (!upper) begin
        if (high - low >= 255)
          return 1'b1;
        for (longint n = low; n <= high; n++)
          if (n[7:0] == value)
            return 1'b1;
        return 1'b0;
      end
      for (longint n = low >> 8; n <= high >> 8; n++)
        if (n[7:0] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    // the range of a count over a read's window, or 0 where the window has left the history
    function bit count_range(logic [5:0] register, real from, real to, int bad_writes,
                             output longint low, output longint high);
      int low_cycle;
      int high_cycle;
      int margin;
      low_cycle = cycle_at(from - 115.0);
      high_cycle = cycle_at(to + 3.0);
      if (cycle - low_cycle >= 4000 || high_cycle > cycle)
        return 1'b0;
      case (register & 6'h3e)
        REG_LOOKUPS: begin
          low = lookup_history[(low_cycle - 3) % 4096];
          high = lookup_history[high_cycle % 4096];
        end
        REG_HITS: begin
          low = hit_history[(low_cycle - 3) % 4096];
          high = hit_history[(high_cycle + 4) % 4096];
        end
        REG_WRITES: begin
          low = slot_history[(low_cycle - 3) % 4096] - bad_writes;
          high = slot_history[(high_cycle + 3) % 4096] + bad_writes;
        end
        default: begin
          margin = 64;
          low = commit_history[(low_cycle - margin) % 4096];
          high = commit_history[high_cycle % 4096];
        end
      endcase
      return 1'b1;
    endfunction

    function bit check_count(logic [5:0] register, logic [7:0] value, real from, real to,
                             int bad_writes);
      longint low;
      longint high;
      if (!count_range(register, from, to, bad_writes, low, high))
        return 1'b0;
      if (!byte_in_range(low, high, value, register[0]))
        fail($sformatf("register %02h read %02h, count between %0d and %0d", register, value, low,
                       high));
      return 1'b1;
    endfunction

    // both bytes of a count read while held must come from the held refresh
    function void check_held_pair(logic [5:0] register, logic [15:0] value);
      hold_change_t snapshot;
      longint low;
      longint high;
      bit found;
      if (!hold_now()) begin
        fail("bench: count pair checked with no hold set");
        return;
      end
      snapshot = hold_changes[hold_changes.size() - 1];
      if (!snapshot.settled ||
          !count_range(register, snapshot.copy_from, snapshot.copy_to, snapshot.bad_writes, low, high))
        return;
      found = 1'b0;
      for (longint n = low; n <= high && !found; n++)
        found = n[15:0] == value;
      if (trace)
        $display("%0.3f ns: register %02h pair %04h held, count between %0d and %0d", $realtime, register,
                 value, low, high);
      if (!found)
        fail($sformatf("register %02h and %02h read %04h while held, count between %0d and %0d",
                       register, register + 6'd1, value, low, high));
      held_pairs++;
    endfunction

    // which refresh the copies can show to a read over from to to
    typedef enum {VIEW_LIVE, VIEW_HELD, VIEW_RELEASED, VIEW_CLEARED, VIEW_OPEN} copy_view_t;

    function bit hold_now();
      return hold_changes.size() > 0 && hold_changes[hold_changes.size() - 1].value;
    endfunction

    // A clear lets the next refresh in within 100 ns, so until then a read may show the held
    // refresh or a new one. A ring reset clears the copies, which read zero until a refresh.
    function copy_view_t copy_view(real from, real to, output int held, output bit hold);
      int last;
      last = -1;
      held = -1;
      hold = 1'b0;
      for (int i = 0; i < hold_changes.size(); i++) begin
        if (hold_changes[i].edge_time > from && hold_changes[i].edge_time <= to)
          return VIEW_OPEN;
        if (hold_changes[i].edge_time <= from)
          last = i;
      end
      if (last < 0)
        return VIEW_LIVE;
      hold = hold_changes[last].value;
      if (hold) begin
        held = last;
        return VIEW_HELD;
      end
      if (hold_changes[last].ring_reset)
        return from < ring_reset_release_time + 130.0 ? VIEW_CLEARED : VIEW_LIVE;
      if (from < hold_changes[last].edge_time + 100.0) begin
        held = last - 1;
        return VIEW_RELEASED;
      end
      return VIEW_LIVE;
    endfunction

    function void check_copy(string name, logic value, copy_view_t view, bit live_known, bit live,
                             bit held_known, bit held);
      bit good;
      case (view)
        VIEW_LIVE: good = !live_known || value === live;
        VIEW_HELD: good = !held_known || value === held;
        VIEW_RELEASED: good = !live_known || !held_known || value === live || value === held;
        VIEW_CLEARED: good = !live_known || value === live || value === 1'b0;
        default: good = 1'b1;
      endcase
      if (!good)
        fail($sformatf("%s read %b, %s", name, value,
                       view == VIEW_HELD ? $sformatf("held refresh has %b", held) :
                       view == VIEW_RELEASED ? $sformatf("held refresh has %b, core %b", held, live) :
                       $sformatf("core has %b", live)));
    endfunction

    function void check_register(logic [5:0] register, logic [7:0] value, real from, real to);
      bit settled;
      copy_view_t view;
      int held;
      bit hold;
      hold_change_t snapshot;
      bit status_live;
      settled = !core_reset_near(from - 150.0, to + 20.0);
      view = copy_view(from, to, held, hold);
      snapshot = '{default: 0};
      if (held >= 0)
        snapshot = hold_changes[held];
      register_reads++;
      status_live = from - 115.0 - 80.0 * period >= last_commit_time;
      case (register)
        REG_ID:
          if (value !== ID_VALUE)
            fail($sformatf("ID read %02h", value));
        REG_CONTROL: begin
          if (value[7:2] !== 6'b0)
            fail($sformatf("CONTROL read %02h, reserved bits set", value));
          if (view != VIEW_OPEN && value[1] !== hold)
            fail($sformatf("CONTROL read %02h, hold_copies is %b", value, hold));
          check_copy("CONTROL update_enable", value[0], view, settled && control_known(from - 115.0),
                     control_truth, snapshot.control_known, snapshot.control);
        end
        REG_STATUS: begin
          if (value[7:4] !== 4'b0)
            fail($sformatf("STATUS read %02h, bits 7:4 set", value));
          if (core_reset_assert_time <= from - 40.0 && core_reset_release_time >= to) begin
            if (!value[3])
              fail("STATUS core in reset bit clear during a core reset");
          end
          if (settled && value[3])
            fail("STATUS core in reset bit set with the core running");
          check_copy("STATUS update_enable", value[2], view, settled && control_known(from - 115.0),
                     control_truth, snapshot.control_known, snapshot.control);
          check_copy("STATUS drain", value[1], view, settled && status_live, 1'b0,
                     snapshot.status_known, 1'b0);
          check_copy("STATUS epoch", value[0], view, settled && status_live, commits_since_reset[0],
                     snapshot.status_known, snapshot.epoch);
          if (value[1])
            status_drain_seen++;
        end
        REG_ERRORS: begin
          if (value[7:4] !== 4'b0)
            fail($sformatf("ERRORS read %02h, bits 7:4 set", value));
          if (value[0] !== ring_busy_flag)
            fail($sformatf("ERRORS ring_busy %b, expected %b", value[0], ring_busy_flag));
          if (!reset_access_maybe && value[1] !== reset_access_flag)
            fail($sformatf("ERRORS core_reset_access %b, expected %b", value[1], reset_access_flag));
          if (!bad_register_maybe && value[3] !== bad_register_flag)
            fail($sformatf("ERRORS bad_register %b, expected %b", value[3], bad_register_flag));
          check_copy("ERRORS bad_command", value[2], view,
                     settled && bad_command_known(from - 115.0), bad_command_truth,
                     snapshot.bad_known, snapshot.bad);
        end
        default:
          case (view)
            VIEW_LIVE:
              if (settled)
                void'(check_count(register, value, from, to, bad_writes_since_reset));
            VIEW_HELD:
              if (snapshot.settled &&
                  check_count(register, value, snapshot.copy_from, snapshot.copy_to, snapshot.bad_writes))
                held_reads++;
            VIEW_RELEASED:
              if (snapshot.settled && !core_reset_near(snapshot.copy_from - 150.0, to + 20.0))
                void'(check_count(register, value, snapshot.copy_from, to, bad_writes_since_reset));
            VIEW_CLEARED:
              if (settled && value !== 8'h00)
                void'(check_count(register, value, from, to, bad_writes_since_reset));
            default: ;
          endcase
      endcase
    endfunction

    // An answered CONTROL write loads hold_copies. A ring reset after the edge that decided the
    // frame has already cleared whatever it set.
    function void hold_write(int id, logic [7:0] value);
      hold_change_t change;
      int last;
      bit mixed;
      bit reset_since;
      change = '{default: 0};
      change.value = value[3:2] == 2'b00 && value[1];
      if (ring_reset_assert_time >= frame_start[id] + 30.0 || change.value == hold_now())
        return;
      change.edge_time = frame_start[id] + 40.0;
      if (change.value) begin
        change.copy_from = frame_start[id] + 30.0;
        change.copy_to = frame_start[id] + 40.0;

        // set again before the released copies have surely refreshed
        last = hold_changes.size() - 1;
        mixed = last >= 1 && !hold_changes[last].ring_reset &&
                change.copy_from < hold_changes[last].edge_time + 115.0;
        if (mixed)
          change.copy_from = hold_changes[last - 1].copy_from;

        // A core reset after the edge cannot touch the held refresh, but it has reset the
        // truths that this function reads.
        reset_since = core_reset_assert_time > change.copy_from;
        change.settled = !core_reset_near(change.copy_from - 150.0,
                                          mixed ? change.copy_to : change.copy_from) &&
                         earlier_release_time + 250.0 < change.copy_from - 150.0 &&
                         change.copy_from >= ring_reset_release_time + 130.0;
        change.bad_writes = bad_writes_since_reset;
        change.control_known = change.settled && !mixed && !reset_since &&
                               control_known(change.copy_from - 115.0);
        change.control = control_truth;
        change.status_known = change.settled && !mixed && !reset_since &&
                              change.copy_from - 115.0 - 80.0 * period >= last_commit_time;
        change.epoch = commits_since_reset[0];
        change.bad_known = change.settled && !mixed && !reset_since &&
                           bad_command_known(change.copy_from - 115.0);
        change.bad = bad_command_truth;
      end
      if (trace)
        $display("%0.3f ns: hold_copies %b from the write of %02h at %0.3f ns", $realtime, change.value,
                 value, frame_start[id]);
      hold_changes.push_back(change);
    endfunction

    // the last write that the node took, for the spacing rule

    int last_write_tick = -1000;
    real last_write_start = -1.0e9;

    // until its answer is judged, a write frame leaves what it writes unknown
    function int ring_write_send(logic [5:0] register, logic [7:0] value, int spacing);
      if (register == REG_CONTROL)
        control_writes_sent++;
      if (register == REG_ERRORS && value[2])
        clear_writes_sent++;
      return ring_send(node_address, ring_op(1, register), value, 8'h00, 0, spacing);
    endfunction

    function bit control_known(real when);
      return when >= control_settle && control_writes_sent == 0;
    endfunction

    function bit bad_command_known(real when);
      return when >= bad_command_clear_time && when - 60.0 * period >= last_bad_command_time &&
             clear_writes_sent == 0;
    endfunction

    node_t saved_root[4];
    bit saved_root_known[4];
    int saved_ruleset = 0;

    // points the roots back at the table that was live before the last core reset
    function void repoint_saved();
      for (int e = 0; e < 4; e++) begin
        if (!saved_root_known[e])
          $fatal(1, "bench: root of engine %0d unknown at the reset", e);
        emit_stage(e, 0, saved_root[e]);
        push_command(OP_ROOT, {2'(e), 14'(random_below(16384))}, random64());
      end
      current_snapshot = saved_ruleset;
      push_command(OP_COMMIT, 16'(random_below(65536)), random64());
    endfunction

    // Set by a directed test that has let every earlier command act and then asserts rst_n after
    // the node or rule write at this index has issued but before it reaches its bank: a reset clears
    // every pipeline valid bit, so that write and any later one must never land.
    int reset_drop_from = -1;

    function void shadow_core_reset();
      int certain;
      int edge_number;
      edge_number = cycle;
      certain = edge_number > 100 ? command_history[(edge_number - 100) % 128] : 0;
      if (reset_drop_from >= 0)
        certain = command_ctrl.size();
      while (shadow_applied < certain) begin
        if (reset_drop_from >= 0 && shadow_applied >= reset_drop_from &&
            (command_ctrl[shadow_applied] == OP_NODE || command_ctrl[shadow_applied] == OP_RULE)) begin
          shadow_applied++;
          continue;
        end
        shadow_apply(shadow_applied, 1'b1);
        shadow_applied++;
      end
      while (shadow_applied < command_ctrl.size()) begin
        shadow_apply(shadow_applied, 1'b0);
        shadow_applied++;
      end
      for (int e = 0; e < 4; e++) begin
        saved_root[e] = shadow_root[e][shadow_epoch];
        saved_root_known[e] = shadow_root_known[e][shadow_epoch];
        for (int r = 0; r < 2; r++) begin
          shadow_root[e][r] = '0;
          shadow_root_known[e][r] = 1'b1;
        end
        for (int b = 0; b < 4; b++)
          shadow_stage_known[e][b] = 1'b0;
      end
      saved_ruleset = prefix_ruleset(shadow_applied);
      shadow_epoch = 1'b0;
      prefix_floor = command_ctrl.size();
      floor_ruleset = 0;
    endfunction

    // helpers for directed tables

    function key_t key_for_rule(rule_t rule);
      logic [31:0] src_mask;
      logic [31:0] dst_mask;
      logic [15:0] sport;
      logic [15:0] dport;
      logic [7:0] protocol;
      src_mask = prefix_mask(prefix_length(rule[142:137]));
      dst_mask = prefix_mask(prefix_length(rule[148:143]));
      sport = rule[79:64] <= rule[95:80] ?
              16'(int'(rule[79:64]) + random_below(int'(rule[95:80]) - int'(rule[79:64]) + 1)) :
              16'(random_below(65536));
      dport = rule[111:96] <= rule[127:112] ?
              16'(int'(rule[111:96]) + random_below(int'(rule[127:112]) - int'(rule[111:96]) + 1)) :
              16'(random_below(65536));
      protocol = rule[136] ? 8'(random_below(256)) : rule[135:128];
      return {(rule[31:0] & src_mask) | (random32() & ~src_mask),
              (rule[63:32] & dst_mask) | (random32() & ~dst_mask), sport, dport, protocol};
    endfunction

    function void force_keys(rule_t rule, int count);
      for (int i = 0; i < count; i++)
        forced_keys.push_back(key_for_rule(rule));
    endfunction

    // a chain of single-child nodes from the root to one bucket
    function int build_chain(int engine, int bucket, int version);
      int entry[4];
      for (int level = 1; level <= 3; level++) begin
        entry[level] = allocate(engine, level, 1, version, 1'b0);
        if (entry[level] < 0)
          $fatal(1, "bench: no free node for a chain");
      end
      if (bucket_owner[engine][bucket] != 0)
        $fatal(1, "bench: bucket %0d of engine %0d is in use", bucket, engine);
      bucket_owner[engine][bucket] = version;
      version_root[version] = node_word(1'b1, 3'd0, 8'(entry[1]), 42'(random64()));
      queue_node(engine, 1, entry[1], node_word(1'b1, 3'd0, 8'(entry[2]), 42'(random64())));
      queue_node(engine, 2, entry[2], node_word(1'b1, 3'd0, 8'(entry[3]), 42'(random64())));
      queue_node(engine, 3, entry[3], node_word(1'b1, 3'd0, {2'(random_below(4)), 6'(bucket)},
                                                 42'(random64())));
      return version;
    endfunction

    // A chain to one bucket whose rule bank win_bank holds rule A, exact on the source address,
    // and whose bank rewrite_bank holds B, the same match with a higher priority value; the other
    // two banks hold invalid words. The banks are written from 3 down to 0. record_win and
    // record_rewrite are the records of A and B.
    function int bank_pair_tree(int engine, int win_bank, int rewrite_bank, output int record_win,
                                output int record_rewrite);
      int version;
      int bucket;
      int record;
      rule_t a;
      rule_t b;
      rule_t word;
      version = new_version(engine);
      bucket = free_bucket(engine);
      if (bucket < 0)
        $fatal(1, "bench: no free bucket in engine %0d", engine);
      void'(build_chain(engine, bucket, version));
      a = make_rule('0, '0, engine, 1'b1);
      a[142:137] = 6'd32;
      a[160:149] = 12'(random_below(200));
      b = a;
      b[160:149] = a[160:149] + 12'(1 + random_below(1500));
      b[176:161] = a[176:161] ^ 16'(1 + random_below(65535));
      for (int bank = 3; bank >= 0; bank--) begin
        word = bank == win_bank ? a : bank == rewrite_bank ? b :
               chance(50) ? junk_rule(1'b0) : make_rule('0, '0, engine, 1'b0);
        record = add_record(version, engine, bank, bucket, '0, '0, word);
        queue_rule(engine, bank, bucket, record);
        if (bank == win_bank)
          record_win = record;
        if (bank == rewrite_bank)
          record_rewrite = record;
      end
      return version;
    endfunction

    // rewrites one rule in place with the given word
    function void rewrite_record(int record, rule_t word);
      int engine;
      engine = record_engine[record];
      stage_rule(engine, word);
      record_word[record] = word;
      if (live_version[engine] == record_version[record])
        void'(make_snapshot());
      push_command(OP_RULE, rule_address(engine, record_bank[record], record_bucket[record]),
                   random64());
    endfunction

    // A tree in which only the node at one level (0 the root, 3 an L3 node) cuts on a key bit, in
    // its cut field slot (0 to 5); the fields below slot cut past the key and read 0, and every
    // other node has no cut bits. The node's two children, base and base + 2^slot, lead through
    // separate chains to two buckets, one for each value of the bit, each with 1 to 4 rules of
    // its leaf.
    function int split_tree(int engine, int level, int position, int slot);
      int version;
      int entry[5][2];
      int limit;
      int children;
      int base;
      int start;
      int step;
      logic [7:0] base_field;
      logic [41:0] cuts;
      logic [2:0] count_field;
      node_t word;
      key_t mask;
      key_t value;
      version = new_version(engine);
      step = 1 << slot;
      for (int l = 1; l <= 4; l++) begin
        limit = l == 4 ? 64 : 256;
        if (l <= level) begin
          entry[l][0] = allocate(engine, l, 1, version, 1'b0);
          entry[l][1] = entry[l][0];
        end else if (l == level + 1) begin
          entry[l][0] = -1;
          entry[l][1] = -1;
          start = random_below(limit);
          for (int s = 0; s < limit && entry[l][0] < 0; s++) begin
            base = (start + s) % limit;
            if (l == 4 ? bucket_owner[engine][base] == 0 && bucket_owner[engine][(base + step) % limit] == 0
                       : node_owner[engine][l-1][base] == 0 && node_owner[engine][l-1][(base + step) % limit] == 0) begin
              entry[l][0] = base;
              entry[l][1] = (base + step) % limit;
            end
          end
          for (int c = 0; c < 2; c++)
            if (entry[l][c] >= 0) begin
              if (l == 4)
                bucket_owner[engine][entry[l][c]] = version;
              else
                node_owner[engine][l-1][entry[l][c]] = version;
            end
        end else begin
          entry[l][0] = allocate(engine, l, 1, version, 1'b0);
          entry[l][1] = allocate(engine, l, 1, version, 1'b0);
        end
        if (entry[l][0] < 0 || entry[l][1] < 0)
          $fatal(1, "bench: no free entries for a split tree in engine %0d", engine);
      end
      for (int l = 0; l < 4; l++) begin
        children = l > level ? 2 : 1;
        for (int c = 0; c < children; c++) begin
          base = entry[l+1][c];
          base_field = l == 3 ? {2'(random_below(4)), 6'(base)} : 8'(base);
          cuts = 42'(random64());
          count_field = 3'd0;
          if (l == level) begin
            for (int i = 0; i < slot; i++)
              cuts[7*i +: 7] = 7'(104 + random_below(24));
            cuts[7*slot +: 7] = 7'(position);
            count_field = slot == 5 && chance(50) ? 3'd7 : 3'(slot + 1);
          end
          word = node_word(1'b1, count_field, base_field, cuts);
          if (l == 0)
            version_root[version] = word;
          else
            queue_node(engine, l, entry[l][c], word);
        end
      end
      for (int c = 0; c < 2; c++) begin
        mask = '0;
        value = '0;
        mask[position] = 1'b1;
        value[position] = c[0];
        fill_bucket(version, engine, entry[4][c], mask, value, 1 + random_below(4));
      end
      return version;
    endfunction

    function int free_bucket(int engine);
      int start;
      start = random_below(64);
      for (int i = 0; i < 64; i++)
        if (bucket_owner[engine][(start + i) % 64] == 0)
          return (start + i) % 64;
      return -1;
    endfunction

    function void set_slot(int version, int engine, int bucket, int bank, rule_t word);
      int record;
      record = add_record(version, engine, bank, bucket, '0, '0, word);
      queue_rule(engine, bank, bucket, record);
    endfunction

    function int random_engines(int minimum);
      int mask;
      do
        mask = random_below(16);
      while ($countones(mask) < minimum);
      return mask;
    endfunction

    function int random_bits();
      int r;
      r = random_below(100);
      if (r < 15)
        return 0;
      if (r < 45)
        return 1 + random_below(2);
      if (r < 85)
        return 3;
      return 4 + random_below(2);
    endfunction


    // one core clock cycle: handshakes at the edge, output checks, then the next inputs
    function void core_edge(int edge_number, logic reset_at_edge, logic rst_n, int release_edges,
                            logic key_ready, logic upd_ready, logic res_valid, logic res_hit,
                            logic [11:0] res_priority, logic [15:0] res_action, logic [15:0] res_tag);
      cycle = edge_number;
      if (trace_ports)
        $display("%0d: rst %b key %b/%b upd %b/%b %h %h %h res %b %b %0d %h %h", edge_number, rst_n,
                 drive_key_valid, key_ready, drive_upd_valid, upd_ready, drive_ctrl, drive_addr,
                 drive_data, res_valid, res_hit, res_priority, res_action, res_tag);
      // a reset that falls after the edge kills what the edge took
      if (drive_upd_valid && seen_upd_ready && reset_at_edge && rst_n)
        accept_command(edge_number);
      command_history[edge_number % 128] = command_ctrl.size();
      if (drive_key_valid && seen_key_ready && reset_at_edge && rst_n)
        accept_key(edge_number);
      check_results(edge_number, rst_n, res_valid, res_hit, res_priority, res_action, res_tag);
      check_ready(edge_number, rst_n, release_edges, key_ready, upd_ready);
      lookup_history[edge_number % 4096] = lookups_since_reset;
      hit_history[edge_number % 4096] = hits_since_reset;
      slot_history[edge_number % 4096] = slots_since_reset;
      commit_history[edge_number % 4096] = commits_since_reset;
      drive_inputs(key_ready, upd_ready);
    endfunction

    logic ring_drive_valid = 1'b0;
    logic [7:0] ring_drive_data = '0;

    // one ring clock cycle
    function void ring_edge(logic ring_rst_n, int release_edges, logic dut_out_valid,
                            logic [7:0] dut_out_data, logic ring_out_valid, logic [7:0] ring_out_data);
      int slot;
      ring_tick = ring_tick + 1;
      ring_tick_time = $realtime;
      ring_observe(ring_tick, ring_rst_n, dut_out_valid, dut_out_data);
      ring_receive(ring_tick, ring_rst_n, ring_out_valid, ring_out_data);
      slot = ring_tick % 8;
      if (!ring_rst_n || release_edges < 2 || transmit_valid.size() == 0) begin
        history_valid[slot] = 1'b0;
        history_data[slot] = (ring_rst_n && ring_idle_junk) ? 8'(random_below(256)) : 8'h00;
        history_frame[slot] = -1;
        history_position[slot] = 0;
      end else begin
        history_valid[slot] = transmit_valid.pop_front();
        history_data[slot] = transmit_data.pop_front();
        history_frame[slot] = transmit_frame.pop_front();
        history_position[slot] = transmit_position.pop_front();
        if (history_frame[slot] >= 0 && history_position[slot] == 0) begin
          frame_release_edges[history_frame[slot]] = release_edges;
          frame_tick[history_frame[slot]] = ring_tick;
          frame_start[history_frame[slot]] = $realtime + 5.0;
          if (trace)
            $display("%0.3f ns: frame %0d starts, %02h %02h %02h %02h", $realtime + 5.0, history_frame[slot],
                     frame_bytes[history_frame[slot]][7:0], frame_bytes[history_frame[slot]][15:8],
                     frame_bytes[history_frame[slot]][23:16], frame_bytes[history_frame[slot]][31:24]);
        end
        if (!history_valid[slot] && ring_idle_junk)
          history_data[slot] = 8'(random_below(256));
      end
      ring_drive_valid = history_valid[slot];
      ring_drive_data = history_data[slot];
    endfunction

    // ring answers

    function void judge_read(int id);
      logic [5:0] register;
      logic [7:0] filler;
      register = frame_bytes[id][13:8];
      filler = frame_bytes[id][23:16];
      if (trace)
        $display("%0.3f ns: read of %02h from %0.3f ns answered %02h %02h", $realtime, register,
                 frame_start[id], frame_data[id], frame_status[id]);
      if (register_exists(register)) begin
        if (frame_status[id] !== ANSWERED)
          fail($sformatf("read of register %02h answered with status %02h", register,
                         frame_status[id]));
        check_register(register, frame_data[id], frame_start[id], frame_end[id]);
      end else begin
        if (frame_status[id] !== ERROR)
          fail($sformatf("read of missing register %02h answered with status %02h", register,
                         frame_status[id]));
        if (frame_data[id] !== filler)
          fail($sformatf("read of missing register %02h changed byte 2", register));
        bad_register_flag = 1'b1;
      end
    endfunction

    // judges the answer of a write frame and records what it changes
    function logic [7:0] judge_write(int id);
      logic [5:0] register;
      logic [7:0] value;
      logic [7:0] status;
      bit in_flight;
      bit reset_certain;
      bit running_certain;
      real decision;
      status = frame_status[id];
      register = frame_bytes[id][13:8];
      value = frame_bytes[id][23:16];
      if (trace)
        $display("%0.3f ns: write %02h to %02h from %0.3f ns answered %02h%s", $realtime, value, register,
                 frame_start[id], status, frame_aborted[id] ? " (cut by a ring reset)" : "");
      if (register == REG_CONTROL)
        control_writes_sent--;
      if (register == REG_ERRORS && value[2])
        clear_writes_sent--;
      if (frame_aborted[id])
        return status;
      if (frame_data[id] !== value)
        fail($sformatf("write frame to %02h changed byte 2 to %02h", register, frame_data[id]));
      if (!register_exists(register)) begin
        if (status !== ERROR)
          fail($sformatf("write of missing register %02h answered %02h", register, status));
        bad_register_flag = 1'b1;
        return status;
      end
      if (!register_writable(register)) begin
        if (status !== ERROR)
          fail($sformatf("write of read-only register %02h answered %02h", register, status));
        bad_register_maybe = 1'b1;
        return status;
      end
      in_flight = frame_tick[id] - last_write_tick < 10 ||
                  frame_start[id] - ring_reset_release_time < 150.0;
      reset_certain = core_reset_assert_time <= frame_start[id] - 40.0 &&
                      core_reset_release_time >= frame_end[id];
      running_certain = core_reset_release_time <= frame_start[id] - 60.0 ||
                        core_reset_assert_time >= frame_end[id];
      if (status === ERROR) begin
        if (running_certain)
          fail($sformatf("write to %02h answered with the error status, core running", register));
        reset_access_flag = 1'b1;
        return status;
      end
      if (reset_certain)
        fail($sformatf("write to %02h answered %02h during a core reset", register, status));
      if (status === BUSY) begin
        if (!in_flight)
          fail($sformatf("write to %02h answered busy %0d ring cycles after the previous write",
                         register, frame_tick[id] - last_write_tick));
        ring_busy_flag = 1'b1;
        return status;
      end
      if (status !== ANSWERED) begin
        fail($sformatf("write to %02h answered %02h", register, status));
        return status;
      end
      last_write_tick = frame_tick[id];
      last_write_start = frame_start[id];
      if (register == REG_CONTROL)
        hold_write(id, value);
      if (register == REG_ERRORS) begin
        if (value[0])
          ring_busy_flag = 1'b0;
        if (value[1]) begin
          reset_access_flag = 1'b0;
          reset_access_maybe = 1'b0;
        end
        if (value[3]) begin
          bad_register_flag = 1'b0;
          bad_register_maybe = 1'b0;
        end
      end
      // A core reset after the answer clears what the write did. One that ends around the answer
      // leaves it open whether the write lands once the core is out of reset.
      decision = frame_start[id] + 30.0;
      if (core_reset_assert_time >= decision - 1.0) begin
        if (core_reset_assert_time <= frame_start[id] + 110.0)
          reset_access_maybe = 1'b1;
        return status;
      end
      if (core_reset_release_time > decision - 60.0) begin
        reset_access_maybe = 1'b1;
        if (register == REG_CONTROL) begin
          control_truth = value[0];
          control_unresolved = 1'b1;
          control_settle = 1.0e12;
        end
        return status;
      end
      if (register == REG_CONTROL) begin
        control_truth = value[0];
        control_settle = frame_start[id] + 100.0;
      end else if (value[2]) begin
        bad_command_truth = 1'b0;
        bad_command_clear_time = frame_start[id] + 100.0;
      end
      return status;
    endfunction

    // reset bookkeeping

    function void core_reset_asserted();
      if (trace)
        $display("%0.3f ns: rst_n falls", $realtime);
      core_reset_assert_time = $realtime;
      earlier_release_time = core_reset_release_time;
      core_reset_release_time = 1.0e12;
      shadow_core_reset();
      software_core_reset(keep_tables_on_reset);
      expect_key = {};
      expect_tag = {};
      expect_cycle = {};
      expect_low = {};
      expect_high = {};
      lookups_since_reset = 0;
      hits_since_reset = 0;
      slots_since_reset = 0;
      commits_since_reset = 0;
      writes_since_reset = 0;
      bad_writes_since_reset = 0;
      segment_broken = 1'b1;
      control_truth = 1'b1;
      control_settle = 1.0e12;
      bad_command_truth = 1'b0;
      bad_command_clear_time = 1.0e12;
      last_commit_time = -1.0e9;
      last_bad_command_time = -1.0e9;
      if ($realtime - last_write_start < 110.0)
        reset_access_maybe = 1'b1;
    endfunction

    function void core_reset_released();
      if (trace)
        $display("%0.3f ns: rst_n rises", $realtime);
      core_reset_release_time = $realtime;
      control_settle = $realtime;
      bad_command_clear_time = $realtime;
      first_ready_cycle = -1;
      first_key_cycle = -1;
      first_command_cycle = -1;
    endfunction

    function void ring_reset_asserted();
      hold_change_t ring_clear;
      if (trace)
        $display("%0.3f ns: ring_rst_n falls", $realtime);
      ring_reset_assert_time = $realtime;
      ring_reset_release_time = 1.0e12;
      ring_clear = '{default: 0};
      ring_clear.edge_time = $realtime;
      ring_clear.ring_reset = 1'b1;
      hold_changes.push_back(ring_clear);
      abort_ring();
      ring_busy_flag = 1'b0;
      reset_access_flag = 1'b0;
      reset_access_maybe = 1'b0;
      bad_register_flag = 1'b0;
      bad_register_maybe = 1'b0;
    endfunction

    function void ring_reset_released();
      if (trace)
        $display("%0.3f ns: ring_rst_n rises", $realtime);
      ring_reset_release_time = $realtime;
    endfunction

    // write slots against the node and rule writes taken since the last check
    function void check_slots();
      if (!segment_broken) begin
        if (segment_slots < segment_writes || segment_slots > segment_writes + segment_bad_writes)
          fail($sformatf("%0d write slots for %0d node and rule writes (%0d malformed)", segment_slots,
                         segment_writes, segment_bad_writes));
      end
      segment_slots = 0;
      segment_writes = 0;
      segment_bad_writes = 0;
      segment_broken = 1'b0;
    endfunction

  endclass

endpackage
