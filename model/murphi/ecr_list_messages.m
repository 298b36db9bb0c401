-- Bin list messages

-- VARIANT selects the design: 0 as planned, 3 empty take frees its tail (R3).
const
  VARIANT : 0;
  PLAN : 0;
  EMPTY_FREE : 3;

  BINS : 2;
  SLOTS : 4;
  SEQS : 4;
  TAKE_QUEUE : 2;
  FREE_DEPTH : 2;
  GRANT_DEPTH : 2;

type
  bin_t : 0..BINS-1;
  slot_t : 0..SLOTS-1;
  count_t : 0..SLOTS;
  seq_t : 0..SEQS-1;

  -- Track what every slot may receive next
  owner_t : enum { FREE, GRANTED, LIST_TAIL, LIST_RECORD, TAKEN_RECORD, TAKEN_TAIL, READ };

  entry_t : record
    head : slot_t;
    tail : slot_t;
    count : count_t;
  end;

  record_t : record
    bin : bin_t;
    seq : seq_t;
    next : slot_t;
  end;

  append_t : record
    bin : bin_t;
    seq : seq_t;
  end;

  result_t : record
    bin : bin_t;
    entry : entry_t;
  end;

  walk_t : record
    bin : bin_t;
    slot : slot_t;
    left : count_t;
    tail : slot_t;
    waiting : boolean;
  end;

var
  -- Messages in flight (undefined when a channel is empty)
  append_msg : append_t;
  take_msg : bin_t;
  result_msg : result_t;
  read_msg : slot_t;
  data_msg : record_t;
  free_msgs : array [0..FREE_DEPTH-1] of slot_t;
  free_count : 0..FREE_DEPTH;
  grant_msgs : array [0..GRANT_DEPTH-1] of slot_t;
  grant_count : 0..GRANT_DEPTH;

  -- Bin table and record store
  table : array [bin_t] of entry_t;
  store : array [slot_t] of record_t;
  pool : array [0..1] of slot_t;
  pool_count : 0..2;

  -- Free map
  free_map : array [slot_t] of boolean;

  -- Dispatcher
  command : bin_t;
  takes_out : 0..TAKE_QUEUE;
  taken : array [0..TAKE_QUEUE-1] of result_t;
  taken_count : 0..TAKE_QUEUE;
  walk : walk_t;

  -- Checker state
  owner : array [slot_t] of owner_t;
  next_seq : array [bin_t] of seq_t;
  expect_seq : array [bin_t] of seq_t;

procedure send_free(s : slot_t);
begin
  if free_count = FREE_DEPTH then error "free channel overflow"; end;
  free_msgs[free_count] := s;
  free_count := free_count + 1;
end;

-- Writer

ruleset b : bin_t do
rule "writer sends append"
  isundefined(append_msg.bin)
==>
begin
  append_msg.bin := b;
  append_msg.seq := next_seq[b];
  next_seq[b] := (next_seq[b] + 1) % SEQS;
end;
endruleset;

-- Bin table

rule "table takes append"
  !isundefined(append_msg.bin) & pool_count = 2
==>
var
  b : bin_t;
  e : entry_t;
begin
  b := append_msg.bin;
  e := table[b];
  if e.count = 0 then
    if owner[pool[0]] != GRANTED | owner[pool[1]] != GRANTED then
      error "append to an empty bin uses a slot that is not granted";
    end;
    store[pool[0]].bin := b;
    store[pool[0]].seq := append_msg.seq;
    store[pool[0]].next := pool[1];
    owner[pool[0]] := LIST_RECORD;
    owner[pool[1]] := LIST_TAIL;
    table[b].head := pool[0];
    table[b].tail := pool[1];
    table[b].count := 1;
    undefine pool;
    pool_count := 0;
  else
    if owner[e.tail] != LIST_TAIL then
      error "append writes a tail that is not reserved";
    end;
    if owner[pool[0]] != GRANTED then
      error "append uses a slot that is not granted";
    end;
    store[e.tail].bin := b;
    store[e.tail].seq := append_msg.seq;
    store[e.tail].next := pool[0];
    owner[e.tail] := LIST_RECORD;
    owner[pool[0]] := LIST_TAIL;
    table[b].tail := pool[0];
    table[b].count := e.count + 1;
    pool[0] := pool[1];
    undefine pool[1];
    pool_count := 1;
  end;
  undefine append_msg;
end;

rule "table takes take"
  !isundefined(take_msg) & isundefined(result_msg.bin)
==>
var
  e : entry_t;
  p : slot_t;
begin
  e := table[take_msg];
  if e.count > 0 then
    p := e.head;
    for i : 1..SLOTS do
      if i <= e.count then
        if owner[p] != LIST_RECORD then
          error "take finds a list slot that is not a record of the list";
        end;
        owner[p] := TAKEN_RECORD;
        if i < e.count then p := store[p].next; end;
      end;
    end;
    if owner[e.tail] != LIST_TAIL then
      error "take finds a tail that is not reserved";
    end;
    owner[e.tail] := TAKEN_TAIL;
  end;
  result_msg.bin := take_msg;
  result_msg.entry := e;
  table[take_msg].head := 0;
  table[take_msg].tail := 0;
  table[take_msg].count := 0;
  undefine take_msg;
end;

rule "table takes grant"
  grant_count > 0
==>
begin
  if pool_count = 2 then error "grant arrives at a full pool"; end;
  if owner[grant_msgs[0]] != GRANTED then
    error "grant of a slot that the free map does not hold";
  end;
  pool[pool_count] := grant_msgs[0];
  pool_count := pool_count + 1;
  if grant_count = 2 then grant_msgs[0] := grant_msgs[1]; else undefine grant_msgs[0]; end;
  undefine grant_msgs[1];
  grant_count := grant_count - 1;
end;

rule "store takes record read"
  !isundefined(read_msg) & isundefined(data_msg.bin)
==>
begin
  if owner[read_msg] != TAKEN_RECORD then
    error "record read of a slot that is not a taken record";
  end;
  if isundefined(store[read_msg].bin) then
    error "record read of a slot with no record";
  end;
  data_msg := store[read_msg];
  owner[read_msg] := READ;
  undefine store[read_msg];
  undefine read_msg;
end;

-- Free map

rule "free map grants a slot"
  pool_count + grant_count < 2 & exists s : slot_t do free_map[s] end
==>
var
  found : boolean;
begin
  found := false;
  for s : slot_t do
    if free_map[s] & !found then
      if owner[s] != FREE then error "free map grants a slot that is owned"; end;
      free_map[s] := false;
      owner[s] := GRANTED;
      grant_msgs[grant_count] := s;
      grant_count := grant_count + 1;
      found := true;
    end;
  end;
end;

rule "free map takes free"
  free_count > 0
==>
var
  s : slot_t;
begin
  s := free_msgs[0];
  if owner[s] != READ & owner[s] != TAKEN_TAIL then
    error "free of a slot that is not a read record or a taken tail";
  end;
  owner[s] := FREE;
  free_map[s] := true;
  if free_count = 2 then free_msgs[0] := free_msgs[1]; else undefine free_msgs[0]; end;
  undefine free_msgs[1];
  free_count := free_count - 1;
end;

-- Dispatcher

ruleset b : bin_t do
rule "replay command"
  isundefined(command)
==>
begin
  command := b;
end;
endruleset;

rule "dispatcher sends take"
  !isundefined(command) & isundefined(take_msg) & takes_out + taken_count < TAKE_QUEUE
==>
begin
  take_msg := command;
  takes_out := takes_out + 1;
  undefine command;
end;

rule "dispatcher takes take result"
  !isundefined(result_msg.bin)
==>
begin
  if takes_out = 0 then error "take result with no take outstanding"; end;
  takes_out := takes_out - 1;
  taken[taken_count] := result_msg;
  taken_count := taken_count + 1;
  undefine result_msg;
end;

rule "dispatcher starts a walk"
  isundefined(walk.bin) & taken_count > 0
==>
var
  head : result_t;
begin
  head := taken[0];
  if taken_count = 2 then taken[0] := taken[1]; else undefine taken[0]; end;
  undefine taken[1];
  taken_count := taken_count - 1;
  if head.entry.count > 0 then
    walk.bin := head.bin;
    walk.slot := head.entry.head;
    walk.left := head.entry.count;
    walk.tail := head.entry.tail;
    walk.waiting := false;
  elsif VARIANT = EMPTY_FREE then
    send_free(head.entry.tail);
  end;
end;

rule "dispatcher sends record read"
  !isundefined(walk.bin) & isundefined(read_msg) & isundefined(data_msg.bin) & !walk.waiting
==>
begin
  read_msg := walk.slot;
  walk.waiting := true;
end;

rule "dispatcher takes record data"
  !isundefined(data_msg.bin) & free_count = 0
==>
begin
  if isundefined(walk.bin) then error "record data with no walk"; end;
  if !walk.waiting then error "record data with no read outstanding"; end;
  if data_msg.bin != walk.bin | data_msg.seq != expect_seq[walk.bin] then
    error "replayed record is not the next one appended to its bin";
  end;
  expect_seq[walk.bin] := (expect_seq[walk.bin] + 1) % SEQS;
  send_free(walk.slot);
  walk.left := walk.left - 1;
  walk.slot := data_msg.next;
  walk.waiting := false;
  if walk.left = 0 then
    send_free(walk.tail);
    undefine walk;
  end;
  undefine data_msg;
end;

startstate "reset"
begin
  undefine append_msg;
  undefine take_msg;
  undefine result_msg;
  undefine read_msg;
  undefine data_msg;
  undefine free_msgs;
  free_count := 0;
  undefine grant_msgs;
  grant_count := 0;
  for b : bin_t do
    table[b].head := 0;
    table[b].tail := 0;
    table[b].count := 0;
    next_seq[b] := 0;
    expect_seq[b] := 0;
  end;
  undefine store;
  undefine pool;
  pool_count := 0;
  for s : slot_t do
    free_map[s] := true;
    owner[s] := FREE;
  end;
  undefine command;
  takes_out := 0;
  undefine taken;
  taken_count := 0;
  undefine walk;
end;

invariant "a slot is in the free map exactly when it is free"
  forall s : slot_t do free_map[s] = (owner[s] = FREE) end;

invariant "every record slot of a bin list holds a record"
  forall s : slot_t do
    (owner[s] = LIST_RECORD | owner[s] = TAKEN_RECORD) -> !isundefined(store[s].bin)
  end;

liveness "store drains under replay"
  forall s : slot_t do owner[s] = FREE end;
