const
  CORES: 2;
  WAYS: 2;
  LINES: 3;
  QUEUE_DEPTH: 1;
  TABLE_ENTRIES: 2;
  TABLE_SHARE: 2;
  ORDER_DEPTH: 2 * CORES * QUEUE_DEPTH;
  WRITEBACK_LINES: 2;
  DEMAND_INSERT: 2;
  REQUESTS: 4;
  OUTSTANDING: 2;

type
  core_t: scalarset(CORES);
  way_t: 0..WAYS-1;
  line_t: scalarset(LINES);
  rrip_t: 0..3;
  entry_t: 0..QUEUE_DEPTH-1;
  table_t: 0..TABLE_ENTRIES-1;
  class_t: 0..1;
  order_count_t: 0..ORDER_DEPTH;
  stage_t: 2..5;

  kind_t: enum { RD, PF, WR };
  state_t: enum { INVALID, PENDING, CLEAN, DIRTY };
  wait_t: enum { READY, IN_FLIGHT, RETRY_ALLOC, RETRY_PENDING };
  operation_t: enum { LOOKUP, EVICT, INSTALL };
  command_t: enum { FETCH, WRITEBACK };

  way_record: record
    state: state_t;
    tag: line_t;
    fresh: boolean;
    rrip: rrip_t;
    prefetched: boolean;
  end;

  queue_record: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
  end;

  table_record: record
    valid: boolean;
    core: core_t;
    class: class_t;
    kind: kind_t;
    line: line_t;
    wait: wait_t;
    install_seen: boolean;
  end;

  fill_record: record
    busy: boolean;
    reserved: boolean;
    kind: kind_t;
    line: line_t;
    way: way_t;
    victim: boolean;
    victim_line: line_t;
    evict_granted: boolean;
    writeback_sent: boolean;
    writeback_left: boolean;
    fetch_sent: boolean;
    install_granted: boolean;
    installed: boolean;
  end;

  pointer_record: record
    core: core_t;
    entry: entry_t;
  end;

  operation_record: record
    valid: boolean;
    operation: operation_t;
    core: core_t;
    entry: table_t;
    kind: kind_t;
    line: line_t;
    alloc: boolean;
    fill_entry: entry_t;
    way: way_t;
    fresh: boolean;
    hit: boolean;
    retry: boolean;
    victim_dirty: boolean;
    victim_line: line_t;
  end;

  command_record: record
    command: command_t;
    core: core_t;
    entry: entry_t;
    line: line_t;
  end;

  beat_record: record
    core: core_t;
    entry: entry_t;
    line: line_t;
    fresh: boolean;
  end;

  staged_record: record
    valid: boolean;
    core: core_t;
    entry: entry_t;
    line: line_t;
    fresh: boolean;
  end;

  request_record: record
    kind: kind_t;
    line: line_t;
  end;

var
  ways: array [way_t] of way_record;
  queues: array [core_t] of array [class_t] of array [entry_t] of queue_record;
  lookups: array [table_t] of table_record;
  fills: array [core_t] of array [entry_t] of fill_record;
  pipe: array [stage_t] of operation_record;
  order: array [0..ORDER_DEPTH-1] of pointer_record;
  order_count: order_count_t;
  evicts: array [0..ORDER_DEPTH-1] of pointer_record;
  evict_count: order_count_t;
  writebacks: array [0..WRITEBACK_LINES-1] of beat_record;
  writeback_count: 0..WRITEBACK_LINES;
  writeback_reserved: 0..WRITEBACK_LINES;
  staged: staged_record;
  memory_commands: array [0..ORDER_DEPTH-1] of command_record;
  memory_count: order_count_t;
  memory_fresh: array [line_t] of boolean;
  outstanding: array [core_t] of array [0..OUTSTANDING-1] of request_record;
  outstanding_count: array [core_t] of 0..OUTSTANDING;
  requests_left: 0..REQUESTS;
  accepted: boolean;

function class_of(kind: kind_t): class_t;
begin
  if kind = PF then
    return 1;
  end;
  return 0;
end;

function free_fill(c: core_t): boolean;
begin
  for e: entry_t do
    if !fills[c][e].busy then
      return true;
    end;
  end;
  return false;
end;

function first_free_fill(c: core_t): entry_t;
begin
  for e: entry_t do
    if !fills[c][e].busy then
      return e;
    end;
  end;
  error "no free fill-queue entry";
  return 0;
end;

function older_same_line(c: core_t; q: class_t; s: entry_t): boolean;
begin
  for t: entry_t do
    if t < s & queues[c][q][t].valid & queues[c][q][t].line = queues[c][q][s].line then
      return true;
    end;
  end;
  return false;
end;

-- an older lookup of the queue to the same line, in flight or retried
function table_same_line(c: core_t; q: class_t; l: line_t): boolean;
begin
  for t: table_t do
    if lookups[t].valid & lookups[t].core = c & lookups[t].class = q & lookups[t].line = l then
      return true;
    end;
  end;
  return false;
end;

function table_free(): boolean;
begin
  for t: table_t do
    if !lookups[t].valid then
      return true;
    end;
  end;
  return false;
end;

function first_free_table(): table_t;
begin
  for t: table_t do
    if !lookups[t].valid then
      return t;
    end;
  end;
  error "no free table entry";
  return 0;
end;

function table_held(c: core_t; q: class_t): 0..TABLE_ENTRIES;
var n: 0..TABLE_ENTRIES;
begin
  n := 0;
  for t: table_t do
    if lookups[t].valid & lookups[t].core = c & lookups[t].class = q then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A queue entry needs a free table entry within its requester's share.
function lookup_eligible(c: core_t; q: class_t; s: entry_t): boolean;
begin
  if !queues[c][q][s].valid then
    return false;
  end;
  if older_same_line(c, q, s) | table_same_line(c, q, queues[c][q][s].line) then
    return false;
  end;
  return table_free() & table_held(c, q) < TABLE_SHARE;
end;

-- A retried lookup is granted again from its own table entry.
function retry_eligible(t: table_t): boolean;
begin
  if !lookups[t].valid then
    return false;
  end;
  switch lookups[t].wait
  case READY:
    return true;
  case RETRY_ALLOC:
    return free_fill(lookups[t].core);
  else
    return false;
  end;
  return false;
end;

function evict_eligible(): boolean;
begin
  return evict_count > 0 & writeback_count + writeback_reserved < WRITEBACK_LINES;
end;

-- A fill can be installed only after the evict of its dirty victim was granted.
function install_eligible(c: core_t; e: entry_t): boolean;
begin
  if !fills[c][e].busy then
    return false;
  end;
  if fills[c][e].reserved | fills[c][e].install_granted then
    return false;
  end;
  if fills[c][e].victim & !fills[c][e].evict_granted then
    return false;
  end;
  if fills[c][e].kind = WR then
    return true;
  end;
  if staged.valid then
    return staged.core = c & staged.entry = e;
  end;
  return false;
end;

function install_waiting(): boolean;
begin
  for c: core_t do
    for e: entry_t do
      if install_eligible(c, e) then
        return true;
      end;
    end;
  end;
  return false;
end;

function lookup_waiting(): boolean;
begin
  for c: core_t do
    for q: class_t do
      for s: entry_t do
        if lookup_eligible(c, q, s) then
          return true;
        end;
      end;
    end;
  end;
  for t: table_t do
    if retry_eligible(t) then
      return true;
    end;
  end;
  return false;
end;

procedure remove_entry(c: core_t; q: class_t; s: entry_t);
begin
  for t: entry_t do
    if t >= s & t < QUEUE_DEPTH - 1 then
      queues[c][q][t] := queues[c][q][t + 1];
    end;
  end;
  undefine queues[c][q][QUEUE_DEPTH - 1];
  queues[c][q][QUEUE_DEPTH - 1].valid := false;
end;

procedure push_order(c: core_t; e: entry_t);
begin
  assert order_count < ORDER_DEPTH "order FIFO overflow";
  order[order_count].core := c;
  order[order_count].entry := e;
  order_count := order_count + 1;
end;

procedure push_evict(c: core_t; e: entry_t);
begin
  assert evict_count < ORDER_DEPTH "evict FIFO overflow";
  evicts[evict_count].core := c;
  evicts[evict_count].entry := e;
  evict_count := evict_count + 1;
end;

procedure free_entry(c: core_t; e: entry_t);
begin
  undefine fills[c][e];
  fills[c][e].busy := false;
end;

procedure try_release(c: core_t; e: entry_t);
begin
  if fills[c][e].installed & (!fills[c][e].victim | fills[c][e].writeback_left) then
    free_entry(c, e);
  end;
end;

procedure respond(c: core_t; kind: kind_t; line: line_t);
var found: boolean;
var position: 0..OUTSTANDING-1;
begin
  found := false;
  for i: 0..OUTSTANDING-1 do
    if !found & i < outstanding_count[c] then
      if outstanding[c][i].line = line then
        found := true;
        position := i;
      end;
    end;
  end;
  assert found "response without a request";
  assert outstanding[c][position].kind = kind "responses to one line out of acceptance order";
  for i: 0..OUTSTANDING-2 do
    if i >= position then
      outstanding[c][i] := outstanding[c][i + 1];
    end;
  end;
  undefine outstanding[c][OUTSTANDING - 1];
  outstanding_count[c] := outstanding_count[c] - 1;
end;

-- A full-line write makes every other copy of the line stale.
procedure supersede(line: line_t);
begin
  for w: way_t do
    if (ways[w].state = CLEAN | ways[w].state = DIRTY) & ways[w].tag = line then
      ways[w].fresh := false;
    end;
  end;
  -- a pending way with defined data still holds its dirty victim
  for c: core_t do
    for e: entry_t do
      if fills[c][e].busy & !fills[c][e].reserved then
        if fills[c][e].victim & !fills[c][e].installed & fills[c][e].victim_line = line then
          if ways[fills[c][e].way].state = PENDING & !isundefined(ways[fills[c][e].way].fresh) then
            ways[fills[c][e].way].fresh := false;
          end;
        end;
      end;
    end;
  end;
  for i: 0..WRITEBACK_LINES-1 do
    if i < writeback_count then
      if writebacks[i].line = line then
        writebacks[i].fresh := false;
      end;
    end;
  end;
  for k: stage_t do
    if pipe[k].valid then
      if pipe[k].operation = EVICT & pipe[k].victim_line = line & !isundefined(pipe[k].fresh) then
        pipe[k].fresh := false;
      end;
    end;
  end;
  if staged.valid then
    if staged.line = line then
      staged.fresh := false;
    end;
  end;
  memory_fresh[line] := false;
end;

-- bank at E5, tag row and replacement state

procedure bank_lookup(var op: operation_record);
var hit_way: way_t;
var found: boolean;
var victim: way_t;
var highest: rrip_t;
begin
  op.hit := false;
  op.retry := false;
  op.victim_dirty := false;
  for w: way_t do
    if ways[w].state != INVALID then
      if ways[w].tag = op.line then
        assert !op.hit "line held by two ways";
        op.hit := true;
        hit_way := w;
      end;
    end;
  end;

  if op.hit then
    op.way := hit_way;
    if ways[hit_way].state = PENDING then
      op.retry := true;
      return;
    end;
    switch op.kind
    case RD:
      assert ways[hit_way].fresh "read returns stale data";
      ways[hit_way].rrip := 0;
      ways[hit_way].prefetched := false;
    case PF:
    case WR:
      if !op.alloc then
        op.retry := true;
        return;
      end;
      ways[hit_way].state := PENDING;
      undefine ways[hit_way].fresh;
      ways[hit_way].rrip := 0;
      ways[hit_way].prefetched := false;
      supersede(op.line);
    end;
    return;
  end;

  if !op.alloc then
    op.retry := true;
    return;
  end;

  -- victim and ageing over the ways that are not pending
  found := false;
  for w: way_t do
    if !found & ways[w].state = INVALID then
      found := true;
      victim := w;
    end;
  end;
  if !found then
    highest := 0;
    for w: way_t do
      if ways[w].state != PENDING & ways[w].rrip > highest then
        highest := ways[w].rrip;
      end;
    end;
    for w: way_t do
      if ways[w].state != PENDING then
        ways[w].rrip := ways[w].rrip + (3 - highest);
      end;
    end;
    for w: way_t do
      if !found & ways[w].state != PENDING & ways[w].rrip = 3 then
        found := true;
        victim := w;
      end;
    end;
  end;
  if !found then
    op.retry := true;
    return;
  end;
  assert ways[victim].state != PENDING "pending way chosen as victim";

  op.way := victim;
  op.victim_dirty := ways[victim].state = DIRTY;
  if ways[victim].state = DIRTY then
    op.victim_line := ways[victim].tag;
  else
    undefine ways[victim].fresh;
  end;
  if op.kind = WR then
    supersede(op.line);
  end;
  ways[victim].state := PENDING;
  ways[victim].tag := op.line;
  if op.kind = PF then
    ways[victim].rrip := 3;
  else
    ways[victim].rrip := DEMAND_INSERT;
  end;
  ways[victim].prefetched := op.kind = PF;
end;

procedure bank_evict(var op: operation_record);
begin
  assert ways[op.way].state = PENDING "evict of a way that is not pending";
  op.fresh := ways[op.way].fresh;
  undefine ways[op.way].fresh;
end;

procedure bank_install(var op: operation_record);
begin
  assert ways[op.way].state = PENDING & ways[op.way].tag = op.line "install into a way that is not pending";
  assert isundefined(ways[op.way].fresh) "install over a victim not yet evicted";
  if op.kind = WR then
    ways[op.way].state := DIRTY;
  else
    ways[op.way].state := CLEAN;
  end;
  ways[op.way].fresh := op.fresh;
  if op.kind = RD then
    assert op.fresh "read returns stale data";
  end;
end;

-- spine at E6

procedure wake_on_install();
begin
  for t: table_t do
    if lookups[t].valid then
      if lookups[t].wait = RETRY_PENDING then
        lookups[t].wait := READY;
      elsif lookups[t].wait = IN_FLIGHT then
        lookups[t].install_seen := true;
      end;
    end;
  end;
end;

procedure free_table(t: table_t);
begin
  undefine lookups[t];
  lookups[t].valid := false;
end;

procedure lookup_result(op: operation_record);
var c: core_t;
var t: table_t;
var e: entry_t;
begin
  c := op.core;
  t := op.entry;
  assert lookups[t].valid & lookups[t].wait = IN_FLIGHT & lookups[t].core = c "result for an idle table entry";
  if op.alloc then
    e := op.fill_entry;
    assert fills[c][e].busy & fills[c][e].reserved "result for an idle fill-queue entry";
  end;

  if op.retry then
    if !op.alloc then
      lookups[t].wait := RETRY_ALLOC;
    elsif lookups[t].install_seen then
      lookups[t].wait := READY;
    else
      lookups[t].wait := RETRY_PENDING;
    end;
    lookups[t].install_seen := false;
    if op.alloc then
      free_entry(c, e);
    end;
    return;
  end;

  if op.hit & op.kind != WR then
    if op.kind = RD then
      respond(c, RD, op.line);
    end;
    if op.alloc then
      free_entry(c, e);
    end;
    free_table(t);
    return;
  end;

  fills[c][e].reserved := false;
  fills[c][e].kind := op.kind;
  fills[c][e].line := op.line;
  fills[c][e].way := op.way;
  fills[c][e].victim := op.victim_dirty;
  fills[c][e].evict_granted := false;
  fills[c][e].writeback_sent := false;
  fills[c][e].writeback_left := false;
  fills[c][e].fetch_sent := false;
  fills[c][e].install_granted := false;
  fills[c][e].installed := false;
  if op.victim_dirty then
    fills[c][e].victim_line := op.victim_line;
    push_order(c, e);
    push_evict(c, e);
  end;
  if op.kind != WR then
    push_order(c, e);
  end;
  free_table(t);
end;

procedure operation_done(op: operation_record);
begin
  switch op.operation
  case LOOKUP:
    lookup_result(op);
  case EVICT:
    assert writeback_count < WRITEBACK_LINES "writeback FIFO overflow";
    writebacks[writeback_count].core := op.core;
    writebacks[writeback_count].entry := op.fill_entry;
    writebacks[writeback_count].line := op.victim_line;
    writebacks[writeback_count].fresh := op.fresh;
    writeback_count := writeback_count + 1;
    writeback_reserved := writeback_reserved - 1;
  case INSTALL:
    fills[op.core][op.fill_entry].installed := true;
    if op.kind = RD then
      respond(op.core, RD, op.line);
    elsif op.kind = WR then
      respond(op.core, WR, op.line);
    end;
    wake_on_install();
    try_release(op.core, op.fill_entry);
  end;
end;

-- one clock edge: results at E6, the bank at E5, then the grant at E2

procedure advance();
var op: operation_record;
begin
  if pipe[5].valid then
    op := pipe[5];
    operation_done(op);
  end;
  if pipe[4].valid then
    switch pipe[4].operation
    case LOOKUP:
      bank_lookup(pipe[4]);
    case EVICT:
      bank_evict(pipe[4]);
    case INSTALL:
      bank_install(pipe[4]);
    end;
  end;
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  undefine pipe[2];
  pipe[2].valid := false;
  accepted := false;
end;

startstate "reset"
begin
  for w: way_t do
    undefine ways[w];
    ways[w].state := INVALID;
    ways[w].rrip := 3;
    ways[w].prefetched := false;
  end;
  for c: core_t do
    for q: class_t do
      for s: entry_t do
        undefine queues[c][q][s];
        queues[c][q][s].valid := false;
      end;
    end;
    for e: entry_t do
      free_entry(c, e);
    end;
    undefine outstanding[c];
    outstanding_count[c] := 0;
  end;
  for t: table_t do
    free_table(t);
  end;
  for k: stage_t do
    undefine pipe[k];
    pipe[k].valid := false;
  end;
  undefine order;
  order_count := 0;
  undefine evicts;
  evict_count := 0;
  undefine writebacks;
  writeback_count := 0;
  writeback_reserved := 0;
  undefine staged;
  staged.valid := false;
  undefine memory_commands;
  memory_count := 0;
  for l: line_t do
    memory_fresh[l] := true;
  end;
  requests_left := REQUESTS;
  accepted := false;
end;

-- request port, one request a cycle

ruleset c: core_t; k: kind_t; l: line_t do
  rule "accept request"
    !accepted & requests_left > 0
    & (k = PF | outstanding_count[c] < OUTSTANDING)
    & !queues[c][class_of(k)][QUEUE_DEPTH - 1].valid
  ==>
  var q: class_t;
  var s: entry_t;
  begin
    accepted := true;
    requests_left := requests_left - 1;
    q := class_of(k);
    s := 0;
    while queues[c][q][s].valid do
      s := s + 1;
    end;
    queues[c][q][s].valid := true;
    queues[c][q][s].kind := k;
    queues[c][q][s].line := l;
    if k != PF then
      outstanding[c][outstanding_count[c]].kind := k;
      outstanding[c][outstanding_count[c]].line := l;
      outstanding_count[c] := outstanding_count[c] + 1;
    end;
  end;
end;

-- clock edges, one rule for each arbiter decision

rule "clock, no grant"
  pipe[2].valid | (!evict_eligible() & !install_waiting() & !lookup_waiting())
==>
begin
  advance();
end;

rule "clock, grant evict"
  !pipe[2].valid & evict_eligible()
==>
var c: core_t;
var e: entry_t;
var op: operation_record;
begin
  c := evicts[0].core;
  e := evicts[0].entry;
  assert fills[c][e].busy & fills[c][e].victim & !fills[c][e].evict_granted "evict for an entry without a dirty victim";
  fills[c][e].evict_granted := true;
  for i: 0..ORDER_DEPTH-2 do
    evicts[i] := evicts[i + 1];
  end;
  undefine evicts[ORDER_DEPTH - 1];
  evict_count := evict_count - 1;
  writeback_reserved := writeback_reserved + 1;
  undefine op;
  op.valid := true;
  op.operation := EVICT;
  op.core := c;
  op.fill_entry := e;
  op.way := fills[c][e].way;
  op.line := fills[c][e].line;
  op.victim_line := fills[c][e].victim_line;
  advance();
  pipe[2] := op;
end;

ruleset c: core_t; e: entry_t do
  rule "clock, grant install"
    !pipe[2].valid & install_eligible(c, e)
  ==>
  var op: operation_record;
  begin
    fills[c][e].install_granted := true;
    undefine op;
    op.valid := true;
    op.operation := INSTALL;
    op.core := c;
    op.fill_entry := e;
    op.kind := fills[c][e].kind;
    op.way := fills[c][e].way;
    op.line := fills[c][e].line;
    if fills[c][e].kind = WR then
      op.fresh := true;
    else
      op.fresh := staged.fresh;
      undefine staged;
      staged.valid := false;
    end;
    advance();
    pipe[2] := op;
  end;
end;

procedure grant_lookup(t: table_t);
var op: operation_record;
var c: core_t;
begin
  c := lookups[t].core;
  undefine op;
  op.valid := true;
  op.operation := LOOKUP;
  op.core := c;
  op.entry := t;
  op.kind := lookups[t].kind;
  op.line := lookups[t].line;
  op.alloc := free_fill(c);
  if op.alloc then
    op.fill_entry := first_free_fill(c);
    fills[c][op.fill_entry].busy := true;
    fills[c][op.fill_entry].reserved := true;
  end;
  lookups[t].wait := IN_FLIGHT;
  lookups[t].install_seen := false;
  advance();
  pipe[2] := op;
end;

-- A queue entry leaves its queue at the grant and its lookup takes a table entry.
ruleset c: core_t; q: class_t; s: entry_t do
  rule "clock, grant lookup from a queue"
    !pipe[2].valid & !evict_eligible() & !install_waiting() & lookup_eligible(c, q, s)
  ==>
  var t: table_t;
  begin
    t := first_free_table();
    lookups[t].valid := true;
    lookups[t].core := c;
    lookups[t].class := q;
    lookups[t].kind := queues[c][q][s].kind;
    lookups[t].line := queues[c][q][s].line;
    remove_entry(c, q, s);
    grant_lookup(t);
  end;
end;

ruleset t: table_t do
  rule "clock, grant retried lookup"
    !pipe[2].valid & !evict_eligible() & !install_waiting() & retry_eligible(t)
  ==>
  begin
    grant_lookup(t);
  end;
end;

-- miss port and memory side

rule "miss command"
  order_count > 0 & memory_count < ORDER_DEPTH
==>
var c: core_t;
var e: entry_t;
begin
  c := order[0].core;
  e := order[0].entry;
  assert fills[c][e].busy & !fills[c][e].reserved "miss command for a free fill-queue entry";
  memory_commands[memory_count].core := c;
  memory_commands[memory_count].entry := e;
  if fills[c][e].victim & !fills[c][e].writeback_sent then
    memory_commands[memory_count].command := WRITEBACK;
    memory_commands[memory_count].line := fills[c][e].victim_line;
    fills[c][e].writeback_sent := true;
  else
    assert fills[c][e].kind != WR & !fills[c][e].fetch_sent "unexpected FETCH";
    memory_commands[memory_count].command := FETCH;
    memory_commands[memory_count].line := fills[c][e].line;
    fills[c][e].fetch_sent := true;
  end;
  memory_count := memory_count + 1;
  for i: 0..ORDER_DEPTH-2 do
    order[i] := order[i + 1];
  end;
  undefine order[ORDER_DEPTH - 1];
  order_count := order_count - 1;
end;

procedure remove_command(j: 0..ORDER_DEPTH-1);
begin
  for i: 0..ORDER_DEPTH-2 do
    if i >= j then
      memory_commands[i] := memory_commands[i + 1];
    end;
  end;
  undefine memory_commands[ORDER_DEPTH - 1];
  memory_count := memory_count - 1;
end;

function first_writeback(j: 0..ORDER_DEPTH-1): boolean;
begin
  for i: 0..ORDER_DEPTH-1 do
    if i < j & memory_commands[i].command = WRITEBACK then
      return false;
    end;
  end;
  return true;
end;

-- Memory answers commands in order, but it takes writeback data whenever it
-- arrives, for the oldest WRITEBACK still waiting for its data.
ruleset j: 0..ORDER_DEPTH-1 do
  rule "memory takes writeback data"
    j < memory_count & writeback_count > 0
    & memory_commands[j].command = WRITEBACK & first_writeback(j)
  ==>
  var c: core_t;
  var e: entry_t;
  begin
    c := memory_commands[j].core;
    e := memory_commands[j].entry;
    assert writebacks[0].core = c & writebacks[0].entry = e "writeback data out of command order";
    assert writebacks[0].line = memory_commands[j].line "writeback data for another line";
    memory_fresh[writebacks[0].line] := writebacks[0].fresh;
    for i: 0..WRITEBACK_LINES-2 do
      writebacks[i] := writebacks[i + 1];
    end;
    undefine writebacks[WRITEBACK_LINES - 1];
    writeback_count := writeback_count - 1;
    remove_command(j);
    assert fills[c][e].busy & fills[c][e].writeback_sent & !fills[c][e].writeback_left "writeback data for an idle id";
    fills[c][e].writeback_left := true;
    try_release(c, e);
  end;
end;

rule "memory answers fetch"
  memory_count > 0 & !staged.valid & memory_commands[0].command = FETCH
==>
var line: line_t;
begin
  line := memory_commands[0].line;
  staged.valid := true;
  staged.core := memory_commands[0].core;
  staged.entry := memory_commands[0].entry;
  staged.line := line;
  staged.fresh := memory_fresh[line];
  remove_command(0);
  assert fills[staged.core][staged.entry].busy & fills[staged.core][staged.entry].fetch_sent "unexpected fill";
end;

-- properties

invariant "one way per line"
  forall v: way_t do forall w: way_t do
    (v < w & ways[v].state != INVALID & ways[w].state != INVALID) -> ways[v].tag != ways[w].tag
  end end;

-- Between E5 and E6 the new owner of a way is the lookup whose result is in flight.
invariant "every pending way has a fill-queue entry"
  forall w: way_t do
    ways[w].state = PENDING ->
      ((exists c: core_t do exists e: entry_t do
          fills[c][e].busy & !fills[c][e].reserved & !fills[c][e].installed
          & fills[c][e].way = w & fills[c][e].line = ways[w].tag
        end end)
       | (pipe[5].valid & pipe[5].operation = LOOKUP & !pipe[5].retry
          & pipe[5].way = w & pipe[5].line = ways[w].tag))
  end;

invariant "cached copies hold the latest data"
  forall w: way_t do
    (ways[w].state = CLEAN | ways[w].state = DIRTY) -> ways[w].fresh
  end;

invariant "memory consistent when idle"
  (order_count = 0 & evict_count = 0 & writeback_count = 0 & memory_count = 0 & !staged.valid
   & forall k: stage_t do !pipe[k].valid end
   & forall c: core_t do forall e: entry_t do !fills[c][e].busy end end)
  -> forall l: line_t do
       (exists w: way_t do ways[w].state = DIRTY & ways[w].tag = l end) | memory_fresh[l]
     end;

liveness "every request answered"
  forall c: core_t do
    outstanding_count[c] = 0
    & forall q: class_t do !queues[c][q][0].valid end
  end
  & forall t: table_t do !lookups[t].valid end;
