-- one mirror bank and its lookup stages, one rule per clock edge

const
  ROWS: 2;
  REMAINDERS: 2;
  PORTS: 2;
  QUEUE_DEPTH: 2;
  KEYS: ROWS * REMAINDERS;
  DRAIN_BOUND: 2;

  -- fault switches, the defaults are the design
  -- REUSE_NEEDS_READ false: a lookup after a clear miss reuses stage 6
  -- WRITE_THROUGH false: a write in a reuse cycle is not returned to stage 6
  -- RETIRE_AT_WRITE false: an update leaves the queue when its write is issued
  REUSE_NEEDS_READ: true;
  WRITE_THROUGH: true;
  RETIRE_AT_WRITE: true;

type
  row_t: 0..ROWS-1;
  remainder_t: 0..REMAINDERS-1;
  port_t: 0..PORTS-1;
  half_t: 0..1;
  key_t: 0..KEYS;
  look_t: 0..ROWS;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  clear_t: 0..ROWS;
  drain_t: 0..DRAIN_BOUND;

  entry_t: record
    valid: boolean;
    remainder: remainder_t;
    port: port_t;
  end;

  bucket_t: array [half_t] of entry_t;

  operation_t: enum {LEARN, MOVE, AGE};

  update_t: record
    row: row_t;
    remainder: remainder_t;
    port: port_t;
    operation: operation_t;
  end;

  mode_t: enum {READ, REUSE, CLEAR_MISS};

  lookup_t: record
    valid: boolean;
    row: row_t;
    mode: mode_t;
  end;

  access_t: enum {NO_ACCESS, LOOKUP_READ, UPDATE_READ, UPDATE_WRITE, CLEAR_WRITE};

  phase_t: enum {IDLE, READ_ISSUED, READ_DATA, BUFFERED, WRITE_FROM_READ, WRITE_FROM_BUFFER};

  half_write_t: record
    valid: boolean;
    row: row_t;
    half: half_t;
    entry: entry_t;
  end;

  result_t: record
    hit: boolean;
    port: port_t;
  end;

var
  -- macros, both halves of every row
  memory: array [row_t] of bucket_t;

  -- write queue, oldest in slot 0
  queue: array [slot_t] of update_t;
  queue_count: count_t;

  -- read-modify-write engine
  phase: phase_t;
  active: update_t;
  write_buffer: half_write_t;

  -- bank address register and macro outputs
  access: access_t;
  access_row: row_t;
  read_data: bucket_t;
  written: half_write_t;

  -- lookup stages 4 to 6
  stage4: lookup_t;
  stage5: lookup_t;
  stage6_bucket: bucket_t;

  clear_row: clear_t;

  -- reference: the table with every enqueued update applied
  table: array [row_t] of bucket_t;
  free_cycles: drain_t;

function key_row(key: key_t): row_t;
begin
  return key / REMAINDERS;
end;

function key_remainder(key: key_t): remainder_t;
begin
  return key % REMAINDERS;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.remainder;
  undefine entry.port;
end;

function find_way(bucket: bucket_t; remainder: remainder_t): 0..2;
begin
  for half: half_t do
    if bucket[half].valid then
      if bucket[half].remainder = remainder then
        return half;
      endif;
    endif;
  endfor;
  return 2;
end;

function find_free(bucket: bucket_t): 0..2;
begin
  for half: half_t do
    if !bucket[half].valid then
      return half;
    endif;
  endfor;
  return 2;
end;

-- way that an update changes, 2 when it finds none
function update_way(bucket: bucket_t; update: update_t): 0..2;
var
  way: 0..2;
begin
  way := find_way(bucket, update.remainder);
  if way = 2 & update.operation = LEARN then
    way := find_free(bucket);
  endif;
  return way;
end;

function merge(bucket: bucket_t; update: update_t): half_write_t;
var
  way: 0..2;
  result: half_write_t;
begin
  way := update_way(bucket, update);
  assert way != 2 "mirror update finds no way";
  result.valid := true;
  result.half := way;
  result.entry := bucket[way];
  switch update.operation
  case LEARN:
    result.entry.valid := true;
    result.entry.remainder := update.remainder;
    result.entry.port := update.port;
  case MOVE:
    result.entry.port := update.port;
  case AGE:
    clear_entry(result.entry);
  endswitch;
  return result;
end;

procedure apply(var bucket: bucket_t; update: update_t);
var
  change: half_write_t;
begin
  change := merge(bucket, update);
  bucket[change.half] := change.entry;
end;

function bucket_result(bucket: bucket_t; remainder: remainder_t): result_t;
var
  way: 0..2;
  result: result_t;
begin
  way := find_way(bucket, remainder);
  if way = 2 then
    result.hit := false;
    undefine result.port;
  else
    result.hit := true;
    result.port := bucket[way].port;
  endif;
  return result;
end;

function same_result(a: result_t; b: result_t): boolean;
begin
  if a.hit != b.hit then
    return false;
  endif;
  if a.hit then
    return a.port = b.port;
  endif;
  return true;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if a.valid then
    return a.remainder = b.remainder & a.port = b.port;
  endif;
  return true;
end;

-- owner's rules for the next change of a key
function owner_allows(key: key_t; operation: operation_t; port: port_t): boolean;
var
  way: 0..2;
  bucket: bucket_t;
begin
  bucket := table[key_row(key)];
  way := find_way(bucket, key_remainder(key));
  if way = 2 then
    return operation = LEARN & find_free(bucket) != 2;
  endif;
  switch operation
  case LEARN:
    return false;
  case MOVE:
    return bucket[way].port != port;
  case AGE:
    return true;
  endswitch;
  return false;
end;

function needs_port(operation: operation_t): boolean;
begin
  return operation != AGE;
end;

procedure retire_head();
begin
  for slot: slot_t do
    if slot < QUEUE_DEPTH - 1 then
      queue[slot] := queue[slot + 1];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure issue_next_read();
begin
  if queue_count > 0 then
    access := UPDATE_READ;
    access_row := queue[0].row;
    active := queue[0];
    phase := READ_ISSUED;
  else
    access := NO_ACCESS;
    undefine access_row;
    undefine active;
    phase := IDLE;
  endif;
end;

procedure clock(look: key_t; offered: key_t; operation: operation_t; port: port_t);
var
  bucket: bucket_t;
  result: result_t;
  expected: result_t;
  merged: half_write_t;
  change: half_write_t;
  update: update_t;
  mode: mode_t;
  reads: boolean;
  slot_free: boolean;
  retired: boolean;
  waiting: boolean;
begin
  retired := false;
  waiting := queue_count > 0;

  -- stage 5 to 6: bucket and queue match, checked for every remainder of the row
  if stage5.valid then
    if stage5.mode = REUSE then
      bucket := stage6_bucket;
      if WRITE_THROUGH & written.valid then
        if written.row = stage5.row then
          bucket[written.half] := written.entry;
        endif;
      endif;
    else
      bucket := read_data;
    endif;

    for remainder: remainder_t do
      -- a lookup during the clear takes an empty bucket, and the queue match still applies
      if stage5.mode = CLEAR_MISS then
        result.hit := false;
        undefine result.port;
      else
        result := bucket_result(bucket, remainder);
      endif;

      -- youngest match wins
      for slot: slot_t do
        if slot < queue_count then
          if queue[slot].row = stage5.row & queue[slot].remainder = remainder then
            result.hit := needs_port(queue[slot].operation);
            if result.hit then
              result.port := queue[slot].port;
            else
              undefine result.port;
            endif;
          endif;
        endif;
      endfor;

      expected := bucket_result(table[stage5.row], remainder);
      assert same_result(result, expected) "lookup result differs from the table at its match point";
    endfor;
  endif;

  if stage4.valid & stage4.mode = REUSE then
    stage6_bucket := bucket;
  else
    undefine stage6_bucket;
  endif;

  -- merged half from the read data of the last edge
  if phase = READ_DATA | phase = WRITE_FROM_READ then
    merged := merge(read_data, active);
  else
    undefine merged;
  endif;

  -- macro access taken from the bank address register
  undefine change;
  change.valid := false;
  switch access
  case LOOKUP_READ, UPDATE_READ:
    read_data := memory[access_row];
  case UPDATE_WRITE:
    if phase = WRITE_FROM_READ then
      change := merged;
    else
      change := write_buffer;
    endif;
    change.row := access_row;
    memory[access_row][change.half] := change.entry;
    undefine read_data;
    if RETIRE_AT_WRITE then
      retire_head();
      retired := true;
    endif;
  case CLEAR_WRITE:
    read_data := memory[access_row];
    clear_entry(memory[access_row][0]);
    clear_entry(memory[access_row][1]);
  case NO_ACCESS:
    undefine read_data;
  endswitch;

  -- the written half goes back only to a reuse lookup
  if stage4.valid & stage4.mode = REUSE then
    written := change;
  else
    undefine written;
    written.valid := false;
  endif;

  if phase = READ_DATA then
    write_buffer := merged;
  endif;

  -- lookup from stage 3
  reads := false;
  if look = ROWS then
    undefine mode;
  elsif clear_row < ROWS then
    mode := CLEAR_MISS;
  elsif stage4.valid & stage4.row = look & (!REUSE_NEEDS_READ | stage4.mode != CLEAR_MISS) then
    mode := REUSE;
  else
    mode := READ;
    reads := true;
  endif;

  -- bank address register: clear, then lookup, then write, then read
  slot_free := false;
  if clear_row < ROWS then
    access := CLEAR_WRITE;
    access_row := clear_row;
    clear_row := clear_row + 1;
  elsif reads then
    access := LOOKUP_READ;
    access_row := look;
    switch phase
    case READ_ISSUED:
      phase := READ_DATA;
    case READ_DATA:
      phase := BUFFERED;
    case WRITE_FROM_READ, WRITE_FROM_BUFFER:
      phase := IDLE;
      undefine active;
    else
    endswitch;
  else
    slot_free := true;
    switch phase
    case READ_ISSUED:
      access := UPDATE_WRITE;
      access_row := active.row;
      phase := WRITE_FROM_READ;
    case READ_DATA, BUFFERED:
      access := UPDATE_WRITE;
      access_row := active.row;
      phase := WRITE_FROM_BUFFER;
    case IDLE, WRITE_FROM_READ, WRITE_FROM_BUFFER:
      issue_next_read();
    endswitch;
    if !RETIRE_AT_WRITE & access = UPDATE_WRITE then
      retire_head();
      retired := true;
    endif;
  endif;

  if phase != BUFFERED & phase != WRITE_FROM_BUFFER then
    undefine write_buffer;
  endif;
  if phase = IDLE then
    undefine active;
  endif;

  -- update from the merge lane, visible from this edge
  if offered != KEYS then
    update.row := key_row(offered);
    update.remainder := key_remainder(offered);
    update.operation := operation;
    if needs_port(operation) then
      update.port := port;
    else
      undefine update.port;
    endif;
    queue[queue_count] := update;
    queue_count := queue_count + 1;
    apply(table[update.row], update);
  endif;

  -- free cycles that a waiting update has spent without leaving
  if !waiting | retired then
    free_cycles := 0;
  elsif slot_free then
    assert free_cycles < DRAIN_BOUND "write queue does not drain in free cycles";
    free_cycles := free_cycles + 1;
  endif;

  -- stages advance
  stage5 := stage4;
  if look = ROWS then
    undefine stage4;
    stage4.valid := false;
  else
    stage4.valid := true;
    stage4.row := look;
    stage4.mode := mode;
  endif;

  -- read data is kept only for stage 5 and the merge
  if !(stage5.valid & stage5.mode != REUSE) & phase != READ_DATA & phase != WRITE_FROM_READ then
    undefine read_data;
  endif;
end;

ruleset look: look_t; offered: key_t; operation: operation_t; port: port_t do
  rule "clock edge"
    (offered = KEYS & operation = LEARN & port = 0) |
    (offered != KEYS & clear_row = ROWS & queue_count < QUEUE_DEPTH &
     (needs_port(operation) | port = 0) & owner_allows(offered, operation, port))
  ==>
  begin
    clock(look, offered, operation, port);
  endrule;
endruleset;

-- core reset leaves stale entries in every way; stale port 0 or 1
ruleset stale_port: port_t do
  startstate "core reset"
  begin
    for row: row_t do
      for half: half_t do
        memory[row][half].valid := true;
        memory[row][half].remainder := half;
        memory[row][half].port := stale_port;
        clear_entry(table[row][half]);
      endfor;
    endfor;

    undefine queue;
    queue_count := 0;
    phase := IDLE;
    undefine active;
    undefine write_buffer;
    access := NO_ACCESS;
    undefine access_row;
    undefine read_data;
    undefine written;
    written.valid := false;
    undefine stage4;
    stage4.valid := false;
    undefine stage5;
    stage5.valid := false;
    undefine stage6_bucket;
    clear_row := 0;
    free_cycles := 0;
  endstartstate;
endruleset;

-- the macros with the queue applied in order are the table
function queue_over_memory(row: row_t): boolean;
var
  bucket: bucket_t;
begin
  bucket := memory[row];
  for slot: slot_t do
    if slot < queue_count then
      if queue[slot].row = row then
        if update_way(bucket, queue[slot]) = 2 then
          return false;
        endif;
        apply(bucket, queue[slot]);
      endif;
    endif;
  endfor;
  return same_entry(bucket[0], table[row][0]) & same_entry(bucket[1], table[row][1]);
end;

invariant "queue over macros equals table"
  clear_row < ROWS | access = CLEAR_WRITE |
  forall row: row_t do queue_over_memory(row) endforall;

liveness "queue drains"
  queue_count = 0;
