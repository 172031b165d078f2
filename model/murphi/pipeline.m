const
  ENGINES: 2;
  ENTRIES: 2;
  -- the live table, the one being built, and the old one that keys in flight may still read
  GENERATIONS: 3;
  QUEUE_DEPTH: 2;

  SLOT_SPACING: 9;
  STAGE_HOLD: 11;
  DRAIN_CYCLES: 13;

  -- false gives the variant in which a commit may issue during the drain
  HOLD_COMMITS_IN_DRAIN: true;

  -- edges after the issue edge at which a slot acts
  ROOT_EDGE: 3;
  L1_EDGE: 4;
  L2_EDGE: 7;
  L3_EDGE: 10;
  RULE_EDGE: 13;

  -- longest wait of the queue head, from the edge after a commit to the edge after the copy
  WAIT_LIMIT: DRAIN_CYCLES + 1;

type
  engine_t: scalarset(ENGINES);
  entry_t: 0..ENTRIES-1;
  gen_t: 0..GENERATIONS-1;
  epoch_t: 0..1;
  age_t: 0..RULE_EDGE-1;
  wait_t: 0..WAIT_LIMIT;
  depth_t: 0..QUEUE_DEPTH;
  hold_t: 0..STAGE_HOLD;
  drain_t: 0..DRAIN_CYCLES+1;

  op_t: enum { STAGE, ROOT_WRITE, NODE_WRITE, RULE_WRITE, COMMIT, ROOT_COPY };
  level_t: enum { ROOT_LEVEL, L1_LEVEL, L2_LEVEL, L3_LEVEL, RULE_LEVEL };

  -- build steps of the table manager for one engine, bottom of the tree first
  step_t: enum { IDLE, RULE_STAGED, RULE_WRITTEN, L3_STAGED, L3_WRITTEN, L2_STAGED, L2_WRITTEN,
                 L1_STAGED, L1_WRITTEN, ROOT_STAGED, ROOT_WRITTEN };

  -- a table is either empty or one generation's tree, placed at the same entry on every level
  table_t: record
    valid: boolean;
    gen: gen_t;
    entry: entry_t;
  end;

  tables_t: array [engine_t] of table_t;

  word_t: record
    level: level_t;
    gen: gen_t;
    entry: entry_t;
  end;

  command_t: record
    op: op_t;
    engine: engine_t;
    entry: entry_t;
    data: word_t;
    tables: tables_t;
  end;

  -- one stage register of the spine and the engines, holding the key and the command
  -- loaded at the same edge
  slot_t: record
    key: boolean;
    epoch: epoch_t;
    expected: tables_t;
    found: tables_t;
    op: op_t;
    engine: engine_t;
    entry: entry_t;
    data: word_t;
  end;

var
  -- table manager
  live: tables_t;
  fresh: tables_t;
  step: array [engine_t] of step_t;

  -- sequencer
  queue: array [0..QUEUE_DEPTH-1] of command_t;
  depth: depth_t;
  upd_ready: boolean;
  key_ready: boolean;
  epoch: epoch_t;
  drain: drain_t;
  since_write: array [engine_t] of hold_t;
  waited: wait_t;
  committed: tables_t;

  -- spine and engines, indexed by edges since the issue edge, less one
  slots: array [age_t] of slot_t;
  engine_epoch: array [engine_t] of epoch_t;
  roots: array [engine_t] of array [epoch_t] of table_t;
  staging: array [engine_t] of word_t;
  l1: array [engine_t] of array [entry_t] of gen_t;
  l2: array [engine_t] of array [entry_t] of gen_t;
  l3: array [engine_t] of array [entry_t] of gen_t;
  rules: array [engine_t] of array [entry_t] of gen_t;

function same_table(a: table_t; b: table_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.gen = b.gen & a.entry = b.entry;
end;

function empty_table(): table_t;
var t: table_t;
begin
  undefine t;
  t.valid := false;
  return t;
end;

function next_table(t: table_t): table_t;
var n: table_t;
begin
  n.valid := true;
  if t.valid then
    n.gen := (t.gen + 1) % GENERATIONS;
    n.entry := ENTRIES - 1 - t.entry;
  else
    n.gen := 0;
    n.entry := 0;
  end;
  return n;
end;

function is_write(op: op_t): boolean;
begin
  return op = NODE_WRITE | op = RULE_WRITE;
end;

function spacing_met(): boolean;
begin
  return forall e: engine_t do since_write[e] >= SLOT_SPACING end;
end;

-- table manager

function command_for(e: engine_t; op: op_t; level: level_t): command_t;
var c: command_t;
begin
  undefine c;
  c.op := op;
  c.engine := e;
  c.data.level := level;
  c.data.gen := fresh[e].gen;
  c.data.entry := fresh[e].entry;
  if is_write(op) then
    c.entry := fresh[e].entry;
  end;
  return c;
end;

function next_command(e: engine_t): command_t;
begin
  switch step[e]
  case IDLE:
    return command_for(e, STAGE, RULE_LEVEL);
  case RULE_STAGED:
    return command_for(e, RULE_WRITE, RULE_LEVEL);
  case RULE_WRITTEN:
    return command_for(e, STAGE, L3_LEVEL);
  case L3_STAGED:
    return command_for(e, NODE_WRITE, L3_LEVEL);
  case L3_WRITTEN:
    return command_for(e, STAGE, L2_LEVEL);
  case L2_STAGED:
    return command_for(e, NODE_WRITE, L2_LEVEL);
  case L2_WRITTEN:
    return command_for(e, STAGE, L1_LEVEL);
  case L1_STAGED:
    return command_for(e, NODE_WRITE, L1_LEVEL);
  case L1_WRITTEN:
    return command_for(e, STAGE, ROOT_LEVEL);
  case ROOT_STAGED:
    return command_for(e, ROOT_WRITE, ROOT_LEVEL);
  else
    error "table manager has nothing to send";
  end;
  return command_for(e, STAGE, RULE_LEVEL);
end;

function next_step(s: step_t): step_t;
begin
  switch s
  case IDLE: return RULE_STAGED;
  case RULE_STAGED: return RULE_WRITTEN;
  case RULE_WRITTEN: return L3_STAGED;
  case L3_STAGED: return L3_WRITTEN;
  case L3_WRITTEN: return L2_STAGED;
  case L2_STAGED: return L2_WRITTEN;
  case L2_WRITTEN: return L1_STAGED;
  case L1_STAGED: return L1_WRITTEN;
  case L1_WRITTEN: return ROOT_STAGED;
  case ROOT_STAGED: return ROOT_WRITTEN;
  else
    error "table manager has no step after a root write";
  end;
  return IDLE;
end;

-- engines

-- staging is cleared once read, so a write that finds it empty shows a missing stage
procedure take_staging(e: engine_t; data: word_t);
begin
  assert !isundefined(staging[e].level) "write found the staging register empty";
  assert staging[e] = data "stage beat changed the staging register before a write read it";
  undefine staging[e];
end;

procedure read_bank(e: engine_t; var slot: slot_t; gen: gen_t);
begin
  assert !isundefined(gen) "ownership: key read a word never written";
  assert gen = slot.found[e].gen "ownership: key read a word rewritten for another table";
end;

-- the key of a slot reads the roots before the command in the same slot changes them
procedure root_edge(var slot: slot_t);
var e: engine_t;
var inactive: epoch_t;
begin
  if isundefined(slot.key) then
    return;
  end;

  if slot.key then
    for f: engine_t do
      assert slot.epoch = engine_epoch[f] "epoch: key epoch differs from the engine epoch";
      slot.found[f] := roots[f][slot.epoch];
      assert same_table(slot.found[f], slot.expected[f])
        "epoch: key looked up in a table other than the one committed ahead of it";
    end;
    slot.key := exists f: engine_t do slot.found[f].valid end;
    undefine slot.epoch;
    if !slot.key then
      undefine slot.found;
    end;
  end;

  if !isundefined(slot.op) then
    switch slot.op
    case STAGE:
      staging[slot.engine] := slot.data;
    case ROOT_WRITE:
      e := slot.engine;
      take_staging(e, slot.data);
      inactive := 1 - engine_epoch[e];
      roots[e][inactive].valid := true;
      roots[e][inactive].gen := slot.data.gen;
      roots[e][inactive].entry := slot.data.entry;
    case COMMIT:
      for f: engine_t do
        engine_epoch[f] := 1 - engine_epoch[f];
      end;
    case ROOT_COPY:
      for f: engine_t do
        assert same_table(roots[f][engine_epoch[f]], slot.expected[f])
          "data: live table after the drain is not the one last committed";
        roots[f][1 - engine_epoch[f]] := roots[f][engine_epoch[f]];
      end;
    case NODE_WRITE, RULE_WRITE:
    end;
    if !is_write(slot.op) then
      undefine slot.op;
      undefine slot.engine;
      undefine slot.data;
    end;
  end;
  undefine slot.expected;
end;

procedure bank_edge(var slot: slot_t; level: level_t);
var e: engine_t;
begin
  if isundefined(slot.key) then
    return;
  end;

  if slot.key then
    for f: engine_t do
      if slot.found[f].valid then
        switch level
        case L1_LEVEL:
          read_bank(f, slot, l1[f][slot.found[f].entry]);
        case L2_LEVEL:
          read_bank(f, slot, l2[f][slot.found[f].entry]);
        case L3_LEVEL:
          read_bank(f, slot, l3[f][slot.found[f].entry]);
        case RULE_LEVEL:
          read_bank(f, slot, rules[f][slot.found[f].entry]);
        end;
      end;
    end;
  end;

  if !isundefined(slot.op) then
    if slot.data.level = level then
      e := slot.engine;
      take_staging(e, slot.data);
      switch level
      case L1_LEVEL:
        l1[e][slot.entry] := slot.data.gen;
      case L2_LEVEL:
        l2[e][slot.entry] := slot.data.gen;
      case L3_LEVEL:
        l3[e][slot.entry] := slot.data.gen;
      case RULE_LEVEL:
        rules[e][slot.entry] := slot.data.gen;
      end;
      undefine slot.op;
      undefine slot.engine;
      undefine slot.entry;
      undefine slot.data;
    end;
  end;
end;

-- older slots act first, so that a write reads the staging register before a stage in a
-- younger slot loads it at the same edge
procedure engines_edge();
begin
  bank_edge(slots[RULE_EDGE - 1], RULE_LEVEL);
  bank_edge(slots[L3_EDGE - 1], L3_LEVEL);
  bank_edge(slots[L2_EDGE - 1], L2_LEVEL);
  bank_edge(slots[L1_EDGE - 1], L1_LEVEL);
  root_edge(slots[ROOT_EDGE - 1]);

  for a := RULE_EDGE - 1 to 1 by -1 do
    slots[a] := slots[a - 1];
  end;
  undefine slots[0];
  for a := 0 to RULE_EDGE - 1 do
    if !isundefined(slots[a].key) then
      if !slots[a].key & isundefined(slots[a].op) then
        undefine slots[a];
      end;
    end;
  end;
end;

-- sequencer

procedure pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  depth := depth - 1;
  undefine queue[depth];
end;

function may_issue(c: command_t): boolean;
begin
  switch c.op
  case STAGE:
    return since_write[c.engine] >= STAGE_HOLD & drain != 1;
  case ROOT_WRITE:
    return drain = 0;
  case COMMIT:
    if HOLD_COMMITS_IN_DRAIN then
      return drain = 0;
    end;
    return drain != 1;
  case NODE_WRITE, RULE_WRITE:
    return false;
  else
    error "sequencer: unexpected command in the queue";
  end;
  return false;
end;

procedure sequencer_edge(var slot: slot_t);
var c: command_t;
var taken: boolean;
begin
  undefine slot;
  if key_ready then
    slot.key := true;
    slot.epoch := epoch;
    slot.expected := committed;
  else
    slot.key := false;
  end;

  -- the root copy takes the command stage of its slot, so nothing else issues with it
  taken := false;
  if drain = 1 then
    slot.op := ROOT_COPY;
    slot.expected := committed;
  elsif depth > 0 then
    c := queue[0];
    if !key_ready then
      assert is_write(c.op) & drain = 0 & spacing_met() "sequencer: write slot without its write";
    end;
    if !key_ready | may_issue(c) then
      taken := true;
      pop();
      slot.op := c.op;
      switch c.op
      case COMMIT:
        epoch := 1 - epoch;
        committed := c.tables;
      case NODE_WRITE, RULE_WRITE:
        slot.engine := c.engine;
        slot.entry := c.entry;
        slot.data := c.data;
      case STAGE, ROOT_WRITE:
        slot.engine := c.engine;
        slot.data := c.data;
      end;
    end;
  end;

  if taken | depth = 0 then
    waited := 0;
  else
    assert waited < WAIT_LIMIT "deadlock: queue head waits longer than the drain and the copy";
    waited := waited + 1;
  end;

  if !slot.key & isundefined(slot.op) then
    undefine slot;
  end;
end;

procedure timers_edge(slot: slot_t);
begin
  for e: engine_t do
    if since_write[e] < STAGE_HOLD then
      since_write[e] := since_write[e] + 1;
    end;
  end;
  if drain > 0 then
    drain := drain - 1;
  end;
  if !isundefined(slot.op) then
    if is_write(slot.op) then
      since_write[slot.engine] := 1;
    elsif slot.op = COMMIT then
      drain := DRAIN_CYCLES + 1;
    end;
  end;
end;

-- one rising edge of clk, with the command that the manager offers
procedure clock(offered: boolean; c: command_t);
begin
  engines_edge();
  sequencer_edge(slots[0]);
  timers_edge(slots[0]);

  if offered then
    assert upd_ready "order: command offered while upd_ready is low";
    assert depth < QUEUE_DEPTH "order: command dropped by a full queue";
    queue[depth] := c;
    depth := depth + 1;
  end;

  -- key_ready is registered, so the write slot is reserved one edge ahead from the new head
  upd_ready := depth < QUEUE_DEPTH;
  key_ready := true;
  if depth > 0 then
    if is_write(queue[0].op) & drain = 0 & spacing_met() then
      key_ready := false;
    end;
  end;
end;

rule "clock, manager idle"
  true
==>
  var c: command_t;
  begin
    undefine c;
    clock(false, c);
  end;

ruleset e: engine_t do
  rule "clock, manager sends the next command of a new table"
    upd_ready & step[e] != ROOT_WRITTEN
  ==>
    var c: command_t;
    begin
      if step[e] = IDLE then
        fresh[e] := next_table(live[e]);
      end;
      c := next_command(e);
      clock(true, c);
      step[e] := next_step(step[e]);
    end;
end;

-- a commit may follow without a root write, and engines without a new root keep their table
rule "clock, manager commits"
  upd_ready
==>
  var c: command_t;
  begin
    undefine c;
    c.op := COMMIT;
    for e: engine_t do
      if step[e] = ROOT_WRITTEN then
        live[e] := fresh[e];
        undefine fresh[e];
        step[e] := IDLE;
      end;
    end;
    c.tables := live;
    clock(true, c);
  end;

-- both engines start with table 0 at entry 0 in both roots, as after the first load and its
-- root copy
startstate
begin
  undefine live;
  undefine fresh;
  undefine committed;
  undefine queue;
  undefine slots;
  undefine staging;
  undefine l1;
  undefine l2;
  undefine l3;
  undefine rules;

  for e: engine_t do
    live[e].valid := true;
    live[e].gen := 0;
    live[e].entry := 0;
    committed[e] := live[e];
    step[e] := IDLE;
    since_write[e] := STAGE_HOLD;
    engine_epoch[e] := 0;
    roots[e][0] := live[e];
    roots[e][1] := live[e];
    l1[e][0] := 0;
    l2[e][0] := 0;
    l3[e][0] := 0;
    rules[e][0] := 0;
  end;

  depth := 0;
  upd_ready := true;
  key_ready := true;
  epoch := 0;
  drain := 0;
  waited := 0;
end;

invariant "at least eight keys accepted between two write slots"
  !key_ready -> spacing_met();

invariant "epoch: engines follow the sequencer once the commit has reached them"
  forall e: engine_t do
    engine_epoch[e] = epoch |
    exists a: age_t do a < ROOT_EDGE & !isundefined(slots[a].op) & slots[a].op = COMMIT end
  end;

function holds(a: age_t; op: op_t): boolean;
begin
  if isundefined(slots[a].op) then
    return false;
  end;
  return slots[a].op = op;
end;

function writes(a: age_t; e: engine_t; level: level_t): boolean;
begin
  if isundefined(slots[a].op) then
    return false;
  end;
  return is_write(slots[a].op) & slots[a].engine = e & slots[a].data.level = level;
end;

cover "root write on the edge after the root copy" holds(0, ROOT_WRITE) & holds(1, ROOT_COPY);
cover "commit on the edge after the root copy" holds(0, COMMIT) & holds(1, ROOT_COPY);
cover "commit on the edge after a root write" holds(0, COMMIT) & holds(1, ROOT_WRITE);
cover "commit on the edge after a write slot"
  holds(0, COMMIT) & (holds(1, NODE_WRITE) | holds(1, RULE_WRITE));
cover "write slots at the minimum spacing"
  (holds(0, NODE_WRITE) | holds(0, RULE_WRITE)) &
  (holds(SLOT_SPACING, NODE_WRITE) | holds(SLOT_SPACING, RULE_WRITE));
cover "stage on the first edge after the staging hold"
  exists e: engine_t do
    holds(0, STAGE) & slots[0].engine = e & writes(STAGE_HOLD, e, RULE_LEVEL)
  end;
cover "stage of one engine while a write of the other is in flight"
  exists e: engine_t do
    holds(0, STAGE) & slots[0].engine = e &
    exists a: age_t do
      a > 0 & a < STAGE_HOLD & !isundefined(slots[a].op) & is_write(slots[a].op) &
      slots[a].engine != e
    end
  end;
cover "commit waits at the head of a full queue"
  !upd_ready & queue[0].op = COMMIT & drain > 1;
