const
  CORES: 2;
  WAYS: 2;
  LINES: 3;
  DEMAND_DEPTH: 2;
  PREFETCH_DEPTH: 1;
  FILL_DEPTH: 1;
  OUTSTANDING: 2;
  ORDER_DEPTH: 2 * CORES * FILL_DEPTH;
  WRITEBACK_LINES: 2;
  FAULTS: 1;
  REQUESTS: 2;

type
  core_t: scalarset(CORES);
  way_t: 0..WAYS-1;
  line_t: scalarset(LINES);
  slot_t: 0..DEMAND_DEPTH-1;
  entry_t: 0..FILL_DEPTH-1;
  class_t: 0..1;
  order_count_t: 0..ORDER_DEPTH;
  outstanding_count_t: 0..OUTSTANDING;
  writeback_count_t: 0..WRITEBACK_LINES;

  kind_t: enum { RD, PF, WR };
  state_t: enum { INVALID, PENDING, CLEAN, DIRTY };
  status_t: enum { OK, CORRECTED, UNCORRECTABLE };
  wait_t: enum { READY, RETRY_ALLOC, RETRY_PENDING };
  command_t: enum { FETCH, WRITEBACK };

  way_record: record
    state: state_t;
    tag: line_t;
    fresh: boolean;
    status: status_t;
  end;

  queue_record: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    wait: wait_t;
  end;

  fill_record: record
    busy: boolean;
    kind: kind_t;
    line: line_t;
    way: way_t;
    victim: boolean;
    victim_line: line_t;
    evicted: boolean;
    writeback_sent: boolean;
    writeback_left: boolean;
    fetch_sent: boolean;
    installed: boolean;
  end;

  pointer_record: record
    core: core_t;
    entry: entry_t;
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
    status: status_t;
  end;

  staged_record: record
    valid: boolean;
    core: core_t;
    entry: entry_t;
    line: line_t;
    fresh: boolean;
    status: status_t;
  end;

  request_record: record
    kind: kind_t;
    line: line_t;
  end;

var
  ways: array [way_t] of way_record;
  queues: array [core_t] of array [class_t] of array [slot_t] of queue_record;
  fills: array [core_t] of array [entry_t] of fill_record;
  order: array [0..ORDER_DEPTH-1] of pointer_record;
  order_count: order_count_t;
  evicts: array [0..ORDER_DEPTH-1] of pointer_record;
  evict_count: order_count_t;
  writebacks: array [0..WRITEBACK_LINES-1] of beat_record;
  writeback_count: writeback_count_t;
  staged: staged_record;
  memory_commands: array [0..ORDER_DEPTH-1] of command_record;
  memory_count: order_count_t;
  memory_fresh: array [line_t] of boolean;
  memory_status: array [line_t] of status_t;
  outstanding: array [core_t] of array [0..OUTSTANDING-1] of request_record;
  outstanding_count: array [core_t] of outstanding_count_t;
  requests_left: array [core_t] of 0..REQUESTS;
  damaged: array [line_t] of boolean;
  faults_left: 0..FAULTS;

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

function depth(q: class_t): slot_t;
begin
  if q = 1 then
    return PREFETCH_DEPTH - 1;
  end;
  return DEMAND_DEPTH - 1;
end;

function older_same_line(c: core_t; q: class_t; s: slot_t): boolean;
begin
  for t: slot_t do
    if t < s & queues[c][q][t].valid & queues[c][q][t].line = queues[c][q][s].line then
      return true;
    end;
  end;
  return false;
end;

function eligible(c: core_t; q: class_t; s: slot_t): boolean;
begin
  if !queues[c][q][s].valid then
    return false;
  end;
  if older_same_line(c, q, s) then
    return false;
  end;
  switch queues[c][q][s].wait
  case READY:
    return true;
  case RETRY_ALLOC:
    return free_fill(c);
  case RETRY_PENDING:
    return false;
  end;
  return false;
end;

procedure remove_entry(c: core_t; q: class_t; s: slot_t);
begin
  for t: slot_t do
    if t >= s & t < DEMAND_DEPTH - 1 then
      queues[c][q][t] := queues[c][q][t + 1];
    end;
  end;
  undefine queues[c][q][DEMAND_DEPTH - 1];
  queues[c][q][DEMAND_DEPTH - 1].valid := false;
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

procedure check_read(line: line_t; fresh: boolean; status: status_t);
begin
  assert status = UNCORRECTABLE | fresh "read returns stale data";
  assert !damaged[line] | status = UNCORRECTABLE "poisoned line read without uncorrectable status";
end;

-- A full-line write makes every other copy of the line stale: the ways,
-- a dirty victim not yet evicted, the writeback FIFO, a staged fill and memory.
procedure supersede(line: line_t);
begin
  for w: way_t do
    if (ways[w].state = CLEAN | ways[w].state = DIRTY) & ways[w].tag = line then
      ways[w].fresh := false;
    end;
  end;
  for c: core_t do
    for e: entry_t do
      if fills[c][e].busy then
        if fills[c][e].victim & !fills[c][e].evicted & fills[c][e].victim_line = line then
          ways[fills[c][e].way].fresh := false;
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
  if staged.valid then
    if staged.line = line then
      staged.fresh := false;
    end;
  end;
  memory_fresh[line] := false;
  damaged[line] := false;
end;

procedure wake_pending();
begin
  for c: core_t do
    for q: class_t do
      for s: slot_t do
        if queues[c][q][s].valid then
          if queues[c][q][s].wait = RETRY_PENDING then
            queues[c][q][s].wait := READY;
          end;
        end;
      end;
    end;
  end;
end;

procedure try_release(c: core_t; e: entry_t);
begin
  if fills[c][e].installed & (!fills[c][e].victim | fills[c][e].writeback_left) then
    undefine fills[c][e];
    fills[c][e].busy := false;
  end;
end;

startstate "reset"
begin
  for w: way_t do
    undefine ways[w];
    ways[w].state := INVALID;
  end;
  for c: core_t do
    for q: class_t do
      for s: slot_t do
        undefine queues[c][q][s];
        queues[c][q][s].valid := false;
      end;
    end;
    for e: entry_t do
      undefine fills[c][e];
      fills[c][e].busy := false;
    end;
    undefine outstanding[c];
    outstanding_count[c] := 0;
    requests_left[c] := REQUESTS;
  end;
  undefine order;
  order_count := 0;
  undefine evicts;
  evict_count := 0;
  undefine writebacks;
  writeback_count := 0;
  undefine staged;
  staged.valid := false;
  undefine memory_commands;
  memory_count := 0;
  for l: line_t do
    memory_fresh[l] := true;
    memory_status[l] := OK;
    damaged[l] := false;
  end;
  faults_left := FAULTS;
end;

-- requests from the cores

ruleset c: core_t; k: kind_t; l: line_t do
  rule "accept request"
    requests_left[c] > 0
    & outstanding_count[c] < OUTSTANDING
    & !queues[c][class_of(k)][depth(class_of(k))].valid
  ==>
  var q: class_t;
  var s: slot_t;
  begin
    requests_left[c] := requests_left[c] - 1;
    q := class_of(k);
    s := 0;
    while queues[c][q][s].valid do
      s := s + 1;
    end;
    queues[c][q][s].valid := true;
    queues[c][q][s].kind := k;
    queues[c][q][s].line := l;
    queues[c][q][s].wait := READY;
    if k != PF then
      outstanding[c][outstanding_count[c]].kind := k;
      outstanding[c][outstanding_count[c]].line := l;
      outstanding_count[c] := outstanding_count[c] + 1;
    end;
  end;
end;

-- lookup of one queue entry, done at its result

ruleset c: core_t; q: class_t; s: slot_t; choice: way_t do
  rule "lookup"
    eligible(c, q, s)
  ==>
  var kind: kind_t;
  var line: line_t;
  var alloc: boolean;
  var hit: boolean;
  var hit_way: way_t;
  var found: boolean;
  var victim: way_t;
  var e: entry_t;
  begin
    kind := queues[c][q][s].kind;
    line := queues[c][q][s].line;
    alloc := free_fill(c);
    hit := false;
    for w: way_t do
      if ways[w].state != INVALID then
        if ways[w].tag = line then
          assert !hit "line held by two ways";
          hit := true;
          hit_way := w;
        end;
      end;
    end;

    if hit then
      if ways[hit_way].state = PENDING then
        queues[c][q][s].wait := RETRY_PENDING;
        return;
      end;
      switch kind
      case RD:
        check_read(line, ways[hit_way].fresh, ways[hit_way].status);
        respond(c, RD, line);
      case PF:
      case WR:
        if !alloc then
          queues[c][q][s].wait := RETRY_ALLOC;
          return;
        end;
        e := first_free_fill(c);
        fills[c][e].busy := true;
        fills[c][e].kind := WR;
        fills[c][e].line := line;
        fills[c][e].way := hit_way;
        fills[c][e].victim := false;
        fills[c][e].evicted := false;
        fills[c][e].writeback_sent := false;
        fills[c][e].writeback_left := false;
        fills[c][e].fetch_sent := false;
        fills[c][e].installed := false;
        ways[hit_way].state := PENDING;
        undefine ways[hit_way].fresh;
        undefine ways[hit_way].status;
        supersede(line);
      end;
      remove_entry(c, q, s);
      return;
    end;

    if !alloc then
      queues[c][q][s].wait := RETRY_ALLOC;
      return;
    end;

    -- any way that is not pending may be the victim here, the replacement order is checked in the pipeline model
    if ways[choice].state = PENDING then
      found := false;
      for w: way_t do
        if ways[w].state != PENDING then
          found := true;
        end;
      end;
      if found then
        return;
      end;
      queues[c][q][s].wait := RETRY_PENDING;
      return;
    end;
    victim := choice;
    assert ways[victim].state != PENDING "pending way chosen as victim";

    e := first_free_fill(c);
    fills[c][e].busy := true;
    fills[c][e].kind := kind;
    fills[c][e].line := line;
    fills[c][e].way := victim;
    fills[c][e].evicted := false;
    fills[c][e].writeback_sent := false;
    fills[c][e].writeback_left := false;
    fills[c][e].fetch_sent := false;
    fills[c][e].installed := false;
    fills[c][e].victim := ways[victim].state = DIRTY;
    if ways[victim].state = DIRTY then
      fills[c][e].victim_line := ways[victim].tag;
      push_order(c, e);
      push_evict(c, e);
    else
      undefine ways[victim].fresh;
      undefine ways[victim].status;
    end;
    if kind = WR then
      supersede(line);
    else
      push_order(c, e);
    end;

    ways[victim].state := PENDING;
    ways[victim].tag := line;
    remove_entry(c, q, s);
  end;
end;

-- evict of a dirty victim, in lookup-result order

rule "evict"
  evict_count > 0 & writeback_count < WRITEBACK_LINES
==>
var c: core_t;
var e: entry_t;
var w: way_t;
begin
  c := evicts[0].core;
  e := evicts[0].entry;
  assert fills[c][e].busy & fills[c][e].victim & !fills[c][e].evicted "evict for an entry without a dirty victim";
  w := fills[c][e].way;
  assert ways[w].state = PENDING "evict of a way that is not pending";
  writebacks[writeback_count].core := c;
  writebacks[writeback_count].entry := e;
  writebacks[writeback_count].line := fills[c][e].victim_line;
  writebacks[writeback_count].fresh := ways[w].fresh;
  writebacks[writeback_count].status := ways[w].status;
  writeback_count := writeback_count + 1;
  undefine ways[w].fresh;
  undefine ways[w].status;
  fills[c][e].evicted := true;
  for i: 0..ORDER_DEPTH-2 do
    evicts[i] := evicts[i + 1];
  end;
  undefine evicts[ORDER_DEPTH - 1];
  evict_count := evict_count - 1;
end;

-- miss commands, in lookup-result order

rule "miss command"
  order_count > 0 & memory_count < ORDER_DEPTH
==>
var c: core_t;
var e: entry_t;
begin
  c := order[0].core;
  e := order[0].entry;
  assert fills[c][e].busy "miss command for a free fill-queue entry";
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

-- memory side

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

function writeback_before(j: 0..ORDER_DEPTH-1): boolean;
begin
  for i: 0..ORDER_DEPTH-1 do
    if i < j then
      if memory_commands[i].command = WRITEBACK & memory_commands[i].line = memory_commands[j].line then
        return true;
      end;
    end;
  end;
  return false;
end;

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
    memory_status[writebacks[0].line] := writebacks[0].status;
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

  ruleset status: status_t do
    rule "memory answers fetch"
      j < memory_count & !staged.valid
      & memory_commands[j].command = FETCH & !writeback_before(j)
      & (status = OK | faults_left > 0)
    ==>
    var line: line_t;
    begin
      line := memory_commands[j].line;
      staged.valid := true;
      staged.core := memory_commands[j].core;
      staged.entry := memory_commands[j].entry;
      staged.line := line;
      staged.fresh := memory_fresh[line];
      if status != OK then
        faults_left := faults_left - 1;
        staged.status := status;
      else
        staged.status := memory_status[line];
      end;
      remove_command(j);
    end;
  end;
end;

-- installs

rule "install fill"
  staged.valid
  & (!fills[staged.core][staged.entry].busy
     | !fills[staged.core][staged.entry].victim
     | fills[staged.core][staged.entry].evicted)
==>
var c: core_t;
var e: entry_t;
var w: way_t;
begin
  c := staged.core;
  e := staged.entry;
  assert fills[c][e].busy & fills[c][e].fetch_sent & !fills[c][e].installed "unexpected fill";
  assert fills[c][e].line = staged.line "fill for another line";
  w := fills[c][e].way;
  assert ways[w].state = PENDING & ways[w].tag = staged.line "install into a way that is not pending";
  ways[w].state := CLEAN;
  ways[w].fresh := staged.fresh;
  if staged.status = UNCORRECTABLE then
    ways[w].status := UNCORRECTABLE;
  else
    ways[w].status := OK;
  end;
  if fills[c][e].kind = RD then
    check_read(staged.line, staged.fresh, staged.status);
    respond(c, RD, staged.line);
  end;
  undefine staged;
  staged.valid := false;
  fills[c][e].installed := true;
  wake_pending();
  try_release(c, e);
end;

ruleset c: core_t; e: entry_t do
  rule "install write"
    fills[c][e].busy
    & fills[c][e].kind = WR & !fills[c][e].installed
    & (!fills[c][e].victim | fills[c][e].evicted)
  ==>
  var w: way_t;
  begin
    w := fills[c][e].way;
    assert ways[w].state = PENDING & ways[w].tag = fills[c][e].line "install into a way that is not pending";
    ways[w].state := DIRTY;
    ways[w].fresh := true;
    ways[w].status := OK;
    respond(c, WR, fills[c][e].line);
    fills[c][e].installed := true;
    wake_pending();
    try_release(c, e);
  end;
end;

-- array errors

ruleset w: way_t; status: status_t do
  rule "array error"
    faults_left > 0 & status != OK
    & (ways[w].state = CLEAN | ways[w].state = DIRTY)
    & ways[w].status = OK
  ==>
  begin
    ways[w].status := status;
    faults_left := faults_left - 1;
    if status = UNCORRECTABLE & ways[w].state = DIRTY then
      damaged[ways[w].tag] := true;
    end;
  end;
end;

-- properties

invariant "one way per line"
  forall v: way_t do forall w: way_t do
    (v < w & ways[v].state != INVALID & ways[w].state != INVALID) -> ways[v].tag != ways[w].tag
  end end;

invariant "every pending way has exactly one fill-queue entry"
  forall w: way_t do
    ways[w].state = PENDING ->
      exists c: core_t do exists e: entry_t do
        fills[c][e].busy & !fills[c][e].installed & fills[c][e].way = w & fills[c][e].line = ways[w].tag
      end end
  end;

invariant "every uninstalled entry owns a pending way"
  forall c: core_t do forall e: entry_t do
    (fills[c][e].busy & !fills[c][e].installed) ->
      (ways[fills[c][e].way].state = PENDING & ways[fills[c][e].way].tag = fills[c][e].line)
  end end;

invariant "cached copies hold the latest data"
  forall w: way_t do
    ((ways[w].state = CLEAN | ways[w].state = DIRTY) & ways[w].status != UNCORRECTABLE)
      -> ways[w].fresh
  end;

invariant "memory consistent when idle"
  (order_count = 0 & evict_count = 0 & writeback_count = 0 & memory_count = 0 & !staged.valid
   & forall c: core_t do forall e: entry_t do !fills[c][e].busy end end)
  -> forall l: line_t do
       (exists w: way_t do ways[w].state = DIRTY & ways[w].tag = l end)
       | (memory_fresh[l] & ((memory_status[l] = UNCORRECTABLE) = damaged[l]))
     end;

liveness "every request answered"
  forall c: core_t do
    outstanding_count[c] = 0
    & forall q: class_t do !queues[c][q][0].valid end
  end;
