const
  ENGINES: 2;
  ENTRIES: 2;
  -- the live table, the one being built, and the old one that keys in flight may still read
  GENERATIONS: 3;
  QUEUE_DEPTH: 2;
  POSITIONS: 3;
  SEQUENCES: 4;

  -- false gives the variant in which a commit may issue during the drain
  HOLD_COMMITS_IN_DRAIN: true;

type
  engine_t: scalarset(ENGINES);
  entry_t: 0..ENTRIES-1;
  gen_t: 0..GENERATIONS-1;
  epoch_t: 0..1;
  position_t: 0..POSITIONS-1;
  sequence_t: 0..SEQUENCES-1;
  depth_t: 0..QUEUE_DEPTH;
  in_flight_t: 0..POSITIONS;

  op_t: enum { KEY, STAGE, ROOT_WRITE, NODE_WRITE, RULE_WRITE, COMMIT, ROOT_COPY };
  level_t: enum { ROOT_LEVEL, NODE_LEVEL, RULE_LEVEL };
  sequencer_t: enum { READY, DRAIN, COPY };

  -- build steps of the table manager for one engine
  step_t: enum { IDLE, RULE_STAGED, RULE_WRITTEN, NODE_STAGED, NODE_WRITTEN, ROOT_STAGED,
                 ROOT_WRITTEN };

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
    sequence: sequence_t;
    tables: tables_t;
  end;

  -- one slot of the pipeline, seen by every engine
  item_t: record
    op: op_t;
    engine: engine_t;
    entry: entry_t;
    data: word_t;
    epoch: epoch_t;
    expected: tables_t;
    found: tables_t;
  end;

var
  -- table manager
  live: tables_t;
  fresh: tables_t;
  step: array [engine_t] of step_t;
  sent: sequence_t;

  -- update port
  queue: array [0..QUEUE_DEPTH-1] of command_t;
  depth: depth_t;

  -- sequencer
  sequencer: sequencer_t;
  epoch: epoch_t;
  issued: sequence_t;
  committed: tables_t;
  commits_out: in_flight_t;
  writes_out: array [engine_t] of in_flight_t;

  -- engines
  pipe: array [position_t] of item_t;
  engine_epoch: array [engine_t] of epoch_t;
  roots: array [engine_t] of array [epoch_t] of table_t;
  staging: array [engine_t] of word_t;
  nodes: array [engine_t] of array [entry_t] of gen_t;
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

function slot_free(p: position_t): boolean;
begin
  return isundefined(pipe[p].op);
end;

function may_move(p: position_t): boolean;
begin
  if p = POSITIONS - 1 then
    return true;
  end;
  return slot_free(p + 1);
end;

function upd_ready(): boolean;
begin
  return depth < QUEUE_DEPTH;
end;

function pipe_empty(): boolean;
begin
  return forall p: position_t do slot_free(p) end;
end;

-- table manager

procedure send(var c: command_t);
begin
  assert upd_ready() "order: command offered to a full port";
  c.sequence := sent;
  sent := (sent + 1) % SEQUENCES;
  queue[depth] := c;
  depth := depth + 1;
end;

procedure send_for(e: engine_t; op: op_t; level: level_t);
var c: command_t;
begin
  undefine c;
  c.op := op;
  c.engine := e;
  c.data.level := level;
  c.data.gen := fresh[e].gen;
  c.data.entry := fresh[e].entry;
  if op = NODE_WRITE | op = RULE_WRITE then
    c.entry := fresh[e].entry;
  end;
  send(c);
end;

ruleset e: engine_t do

  rule "manager starts a new table"
    upd_ready() & step[e] = IDLE
  ==>
    fresh[e] := next_table(live[e]);
    send_for(e, STAGE, RULE_LEVEL);
    step[e] := RULE_STAGED;
  end;

  rule "manager continues a new table"
    upd_ready() & step[e] != IDLE & step[e] != ROOT_WRITTEN
  ==>
    switch step[e]
    case RULE_STAGED:
      send_for(e, RULE_WRITE, RULE_LEVEL);
      step[e] := RULE_WRITTEN;
    case RULE_WRITTEN:
      send_for(e, STAGE, NODE_LEVEL);
      step[e] := NODE_STAGED;
    case NODE_STAGED:
      send_for(e, NODE_WRITE, NODE_LEVEL);
      step[e] := NODE_WRITTEN;
    case NODE_WRITTEN:
      send_for(e, STAGE, ROOT_LEVEL);
      step[e] := ROOT_STAGED;
    case ROOT_STAGED:
      send_for(e, ROOT_WRITE, ROOT_LEVEL);
      step[e] := ROOT_WRITTEN;
    else
      error "table manager in an unexpected step";
    end;
  end;

end;

-- a commit may follow without a root write, and engines without a new root keep their table
rule "manager commits"
  upd_ready()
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
    send(c);
  end;

-- sequencer

function held(c: command_t): boolean;
begin
  switch sequencer
  case READY:
    switch c.op
    case STAGE:
      return writes_out[c.engine] > 0;
    case ROOT_WRITE, NODE_WRITE, RULE_WRITE, COMMIT:
      return false;
    else
      error "sequencer: unexpected command while ready";
    end;
  case DRAIN:
    switch c.op
    case STAGE:
      return writes_out[c.engine] > 0;
    case ROOT_WRITE, NODE_WRITE, RULE_WRITE:
      return true;
    case COMMIT:
      return HOLD_COMMITS_IN_DRAIN;
    else
      error "sequencer: unexpected command in the drain";
    end;
  case COPY:
    switch c.op
    case STAGE, ROOT_WRITE, NODE_WRITE, RULE_WRITE, COMMIT:
      return true;
    else
      error "sequencer: unexpected command before the root copy";
    end;
  end;
  return true;
end;

procedure pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  depth := depth - 1;
  undefine queue[depth];
end;

rule "key accepted"
  slot_free(0)
==>
  undefine pipe[0];
  pipe[0].op := KEY;
  pipe[0].epoch := epoch;
  pipe[0].expected := committed;
end;

rule "sequencer issues a command"
  depth > 0 & slot_free(0) & !held(queue[0])
==>
  var c: command_t;
  begin
    c := queue[0];
    assert c.sequence = issued "order: command issued out of turn";
    issued := (issued + 1) % SEQUENCES;
    pop();

    undefine pipe[0];
    pipe[0].op := c.op;
    switch c.op
    case COMMIT:
      epoch := 1 - epoch;
      committed := c.tables;
      commits_out := commits_out + 1;
      sequencer := DRAIN;
    case NODE_WRITE, RULE_WRITE:
      pipe[0].engine := c.engine;
      pipe[0].entry := c.entry;
      pipe[0].data := c.data;
      writes_out[c.engine] := writes_out[c.engine] + 1;
    case STAGE, ROOT_WRITE:
      pipe[0].engine := c.engine;
      pipe[0].data := c.data;
    else
      error "sequencer: unexpected command at issue";
    end;
  end;

rule "sequencer issues the root copy"
  sequencer = COPY & slot_free(0)
==>
  undefine pipe[0];
  pipe[0].op := ROOT_COPY;
  pipe[0].expected := committed;
  sequencer := READY;
end;

-- the drain ends when the commit has passed the rule bank, in place of the drain timer
procedure drain_end();
begin
  switch sequencer
  case DRAIN:
    commits_out := commits_out - 1;
    if commits_out = 0 then
      sequencer := COPY;
    end;
  else
    error "sequencer: drain end outside the drain";
  end;
end;

-- a write reports when it has read the staging register, in place of the staging hold timer
procedure staging_read(e: engine_t);
begin
  if writes_out[e] = 0 then
    error "sequencer: staging read with no write out";
  end;
  writes_out[e] := writes_out[e] - 1;
end;

-- engines

-- staging is cleared once read, so a write that finds it empty shows a missing stage
procedure take_staging(e: engine_t; data: word_t);
begin
  assert !isundefined(staging[e].level) "write found the staging register empty";
  assert staging[e] = data "stage beat changed the staging register before a write read it";
  undefine staging[e];
end;

procedure root_select(var item: item_t; var alive: boolean);
begin
  alive := false;
  switch item.op
  case KEY:
    for e: engine_t do
      assert item.epoch = engine_epoch[e] "epoch: key epoch differs from the engine epoch";
      item.found[e] := roots[e][item.epoch];
      assert same_table(item.found[e], item.expected[e])
        "epoch: key looked up in a table other than the one committed ahead of it";
      if item.found[e].valid then
        alive := true;
      end;
    end;
    undefine item.epoch;
    undefine item.expected;
  case STAGE:
    staging[item.engine] := item.data;
  case ROOT_WRITE:
    take_staging(item.engine, item.data);
    roots[item.engine][1 - engine_epoch[item.engine]].valid := true;
    roots[item.engine][1 - engine_epoch[item.engine]].gen := item.data.gen;
    roots[item.engine][1 - engine_epoch[item.engine]].entry := item.data.entry;
  case COMMIT:
    for e: engine_t do
      engine_epoch[e] := 1 - engine_epoch[e];
    end;
    alive := true;
  case ROOT_COPY:
    for e: engine_t do
      roots[e][1 - engine_epoch[e]] := roots[e][engine_epoch[e]];
      assert same_table(roots[e][engine_epoch[e]], item.expected[e])
        "data: live table after the drain is not the one last committed";
    end;
  case NODE_WRITE, RULE_WRITE:
    alive := true;
  else
    error "engine: unexpected item at the root";
  end;
end;

procedure node_bank(var item: item_t; var alive: boolean);
var word: gen_t;
begin
  alive := true;
  switch item.op
  case KEY:
    for e: engine_t do
      if item.found[e].valid then
        word := nodes[e][item.found[e].entry];
        assert !isundefined(word) "ownership: key read a node never written";
        assert word = item.found[e].gen "ownership: key read a node rewritten for another table";
      end;
    end;
  case NODE_WRITE:
    take_staging(item.engine, item.data);
    nodes[item.engine][item.entry] := item.data.gen;
    staging_read(item.engine);
    alive := false;
  case COMMIT, RULE_WRITE:
  else
    error "engine: unexpected item at the node bank";
  end;
end;

procedure rule_bank(var item: item_t);
var word: gen_t;
begin
  switch item.op
  case KEY:
    for e: engine_t do
      if item.found[e].valid then
        word := rules[e][item.found[e].entry];
        assert !isundefined(word) "ownership: key read a bucket never written";
        assert word = item.found[e].gen "ownership: key read a bucket rewritten for another table";
      end;
    end;
  case RULE_WRITE:
    take_staging(item.engine, item.data);
    rules[item.engine][item.entry] := item.data.gen;
    staging_read(item.engine);
  case COMMIT:
    drain_end();
  else
    error "engine: unexpected item at the rule bank";
  end;
end;

ruleset p: position_t do
  rule "pipeline moves"
    !slot_free(p) & may_move(p)
  ==>
    var item: item_t;
    var alive: boolean;
    begin
      item := pipe[p];
      undefine pipe[p];
      switch p
      case 0:
        root_select(item, alive);
      case 1:
        node_bank(item, alive);
      case 2:
        rule_bank(item);
        alive := false;
      end;
      if alive then
        pipe[p + 1] := item;
      end;
    end;
end;

startstate
begin
  undefine live;
  undefine fresh;
  undefine committed;
  for e: engine_t do
    live[e] := empty_table();
    committed[e] := empty_table();
    step[e] := IDLE;
  end;
  sent := 0;

  undefine queue;
  depth := 0;

  sequencer := READY;
  epoch := 0;
  issued := 0;
  commits_out := 0;

  undefine pipe;
  undefine roots;
  undefine staging;
  undefine nodes;
  undefine rules;
  for e: engine_t do
    writes_out[e] := 0;
    engine_epoch[e] := 0;
    roots[e][0] := empty_table();
    roots[e][1] := empty_table();
  end;
end;

invariant "epoch: engines follow the sequencer once every commit has drained"
  commits_out = 0 ->
    forall e: engine_t do engine_epoch[e] = epoch end;

invariant "data: the active roots hold the last committed table once the copy has landed"
  (sequencer = READY & commits_out = 0 &
   forall p: position_t do slot_free(p) | pipe[p].op != ROOT_COPY end) ->
  forall e: engine_t do
    same_table(roots[e][engine_epoch[e]], committed[e])
  end;

liveness "upd_ready is raised again" depth < QUEUE_DEPTH;

liveness "every accepted command takes effect"
  depth = 0 & sequencer = READY & pipe_empty();

cover "commit waits at the head during the drain"
  depth > 0 & queue[0].op = COMMIT & sequencer = DRAIN;
cover "two commits queued back to back"
  depth = 2 & queue[0].op = COMMIT & queue[1].op = COMMIT;
cover "root write waits for the root copy"
  depth > 0 & queue[0].op = ROOT_WRITE & sequencer != READY;
cover "stage waits for a write to read the staging register"
  depth > 0 & queue[0].op = STAGE & writes_out[queue[0].engine] > 0;
cover "keys of both epochs in flight around a commit"
  !slot_free(0) & !slot_free(1) & !slot_free(2) &
  pipe[0].op = KEY & pipe[1].op = COMMIT & pipe[2].op = KEY;
