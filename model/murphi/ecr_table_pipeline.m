-- Bin table pipeline, cycle by cycle

-- VARIANT selects the design: 0 as planned, 1 slot check ahead of L (R1),
-- 2 hold that drops the merged entry (R2), 3 empty take frees its tail (R3),
-- 4 holds per bank with one shared allocator.
const
  VARIANT : 0;
  PLAN : 0;
  LATE_CHECK : 1;
  LOST_BYPASS : 2;
  EMPTY_FREE : 3;
  BANK_HOLD : 4;

  BINS : 2;
  SLOTS : 4;
  BANKS : 2;
  STORE_BANKS : 2;
  SEQS : 4;
  CHECK_DRAIN : 0;
  TAKE_QUEUE : 2;

type
  bin_t : 0..BINS-1;
  bank_t : 0..BANKS-1;
  slot_t : 0..SLOTS-1;
  count_t : 0..SLOTS;
  seq_t : 0..SEQS-1;
  op_t : enum { APPEND, TAKE };

  entry_t : record
    head : slot_t;
    tail : slot_t;
    count : count_t;
  end;

  -- Hold one pipeline stage (op undefined when empty)
  stage_t : record
    op : op_t;
    bin : bin_t;
    seq : seq_t;
    entry : entry_t;
    slot : slot_t;
    next : slot_t;
  end;

  write_t : record
    bin : bin_t;
    entry : entry_t;
  end;

  record_t : record
    bin : bin_t;
    seq : seq_t;
    next : slot_t;
  end;

  list_t : record
    bin : bin_t;
    entry : entry_t;
  end;

  walk_t : record
    bin : bin_t;
    slot : slot_t;
    left : count_t;
    tail : slot_t;
  end;

  offer_t : record
    bin : bin_t;
    seq : seq_t;
  end;

var
  table : array [bin_t] of entry_t;
  store : array [slot_t] of record_t;
  free_map : array [slot_t] of boolean;
  ready : array [0..1] of slot_t;
  stage_l : array [bank_t] of stage_t;
  stage_m : array [bank_t] of stage_t;
  stage_w : array [bank_t] of stage_t;
  landed : array [bank_t] of write_t;
  writer : offer_t;
  command : bin_t;
  take_queue : array [0..TAKE_QUEUE-1] of list_t;
  take_count : 0..TAKE_QUEUE;
  walk : walk_t;
  next_seq : array [bin_t] of seq_t;
  expect_seq : array [bin_t] of seq_t;

function busy(s : stage_t) : boolean;
begin
  return !isundefined(s.op);
end;

function bank_of(b : bin_t) : bank_t;
begin
  return b % BANKS;
end;

function store_bank(s : slot_t) : 0..STORE_BANKS-1;
begin
  return s % STORE_BANKS;
end;

function free_count() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if free_map[s] then n := n + 1; end;
  end;
  for i : 0..1 do
    if !isundefined(ready[i]) then n := n + 1; end;
  end;
  return n;
end;

function reserved() : 0..4 * BANKS;
var n : 0..4 * BANKS;
begin
  n := 0;
  for k : bank_t do
    if busy(stage_l[k]) then
      if stage_l[k].op = APPEND then n := n + 2; end;
    end;
    if busy(stage_m[k]) then
      if stage_m[k].op = APPEND then n := n + 2; end;
    end;
  end;
  return n;
end;

function takes_in_flight() : 0..2 * BANKS;
var n : 0..2 * BANKS;
begin
  n := 0;
  for k : bank_t do
    if busy(stage_l[k]) then
      if stage_l[k].op = TAKE then n := n + 1; end;
    end;
    if busy(stage_m[k]) then
      if stage_m[k].op = TAKE then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Follow the next pointer of slot p, through a pending record write
function next_of(p : slot_t) : slot_t;
begin
  for k : bank_t do
    if busy(stage_w[k]) then
      if stage_w[k].op = APPEND & stage_w[k].slot = p then
        return stage_w[k].next;
      end;
    end;
  end;
  return store[p].next;
end;

function has_next(p : slot_t) : boolean;
begin
  for k : bank_t do
    if busy(stage_w[k]) then
      if stage_w[k].op = APPEND & stage_w[k].slot = p then
        return true;
      end;
    end;
  end;
  return !isundefined(store[p].next);
end;

-- Count the slots of list e into n (false when a pointer is missing)
function add_list(e : entry_t; var n : array [slot_t] of 0..8) : boolean;
var p : slot_t;
begin
  if e.count > 0 then
    p := e.head;
    for i : 1..SLOTS do
      if i <= e.count then
        if n[p] < 8 then n[p] := n[p] + 1; end;
        if i < e.count then
          if !has_next(p) then return false; end;
          p := next_of(p);
        end;
      end;
    end;
    if n[e.tail] < 8 then n[e.tail] := n[e.tail] + 1; end;
  end;
  return true;
end;

-- Check that each slot is free, ready or in exactly one list
function owned_once() : boolean;
var
  n : array [slot_t] of 0..8;
  e : entry_t;
begin
  for s : slot_t do
    if free_map[s] then n[s] := 1; else n[s] := 0; end;
  end;
  for i : 0..1 do
    if !isundefined(ready[i]) then n[ready[i]] := n[ready[i]] + 1; end;
  end;

  -- Count bin lists, newest entry first
  for b : bin_t do
    e := table[b];
    if busy(stage_w[bank_of(b)]) then
      if stage_w[bank_of(b)].bin = b then e := stage_w[bank_of(b)].entry; end;
    end;
    if !add_list(e, n) then return false; end;
  end;

  -- Count taken lists
  for i : 0..TAKE_QUEUE-1 do
    if i < take_count then
      if !add_list(take_queue[i].entry, n) then return false; end;
    end;
  end;

  -- Count the rest of the walk
  if !isundefined(walk.bin) then
    e.head := walk.slot;
    e.tail := walk.tail;
    e.count := walk.left;
    if !add_list(e, n) then return false; end;
  end;

  return forall s : slot_t do n[s] = 1 end;
end;

procedure free_slot(s : slot_t; var freed : array [slot_t] of boolean);
begin
  if freed[s] then error "slot freed twice in one cycle"; end;
  freed[s] := true;
end;

-- Find the store bank that the walk reads (STORE_BANKS when none)
function read_bank() : 0..STORE_BANKS;
begin
  if isundefined(walk.bin) then return STORE_BANKS; end;
  return store_bank(walk.slot);
end;

function conflict(k : bank_t) : boolean;
begin
  if busy(stage_w[k]) then
    if stage_w[k].op = APPEND & store_bank(stage_w[k].slot) = read_bank() then
      return true;
    end;
  end;
  return false;
end;

-- Hold every bank on a conflict, or only its own bank in the per-bank variant
function hold(k : bank_t) : boolean;
begin
  if VARIANT = BANK_HOLD then return conflict(k); end;
  return exists j : bank_t do conflict(j) end;
end;

function command_enters() : boolean;
begin
  if isundefined(command) then return false; end;
  return !hold(bank_of(command)) & take_count + takes_in_flight() < TAKE_QUEUE;
end;

function append_enters() : boolean;
begin
  if isundefined(writer.bin) then return false; end;
  if hold(bank_of(writer.bin)) then return false; end;
  if command_enters() then
    if bank_of(command) = bank_of(writer.bin) then return false; end;
  end;
  if VARIANT = LATE_CHECK then return free_count() >= 2; end;
  return free_count() >= reserved() + 2;
end;

ruleset new_append : 0..BINS; new_command : 0..BINS do
rule "cycle"
  (new_append = BINS | isundefined(writer.bin) | append_enters()) &
  (new_command = BINS | isundefined(command) | command_enters())
==>
var
  hold_now : array [bank_t] of boolean;
  enter_command : boolean;
  enter_append : boolean;
  merged : entry_t;
  next_l : array [bank_t] of stage_t;
  next_m : array [bank_t] of stage_t;
  next_w : array [bank_t] of stage_t;
  next_landed : array [bank_t] of write_t;
  used : array [0..1] of boolean;
  written_bank : array [0..STORE_BANKS-1] of boolean;
  freed : array [slot_t] of boolean;
  pushed : list_t;
  push : boolean;
  r : record_t;
  head : list_t;
  fill : 0..2;
  new_ready : array [0..1] of slot_t;
begin
  for s : slot_t do freed[s] := false; end;
  for i : 0..STORE_BANKS-1 do written_bank[i] := false; end;
  used[0] := false;
  used[1] := false;
  push := false;
  undefine pushed;

  -- Hold on a store bank conflict
  for k : bank_t do
    hold_now[k] := hold(k);
  end;
  enter_command := command_enters();
  enter_append := append_enters();

  -- Advance stage M
  for k : bank_t do
    next_m[k] := stage_m[k];
    undefine next_w[k];
    if busy(stage_m[k]) then
      merged := stage_m[k].entry;
      if !isundefined(landed[k].bin) then
        if landed[k].bin = stage_m[k].bin then merged := landed[k].entry; end;
      end;
      if busy(stage_w[k]) then
        if stage_w[k].bin = stage_m[k].bin then merged := stage_w[k].entry; end;
      end;

      if hold_now[k] then
        if VARIANT != LOST_BYPASS then
          next_m[k].entry := merged;
        end;
      else
        next_w[k] := stage_m[k];
        if stage_m[k].op = TAKE then
          if push then error "two take results in one cycle"; end;
          pushed.bin := stage_m[k].bin;
          pushed.entry := merged;
          push := true;
          next_w[k].entry.head := 0;
          next_w[k].entry.tail := 0;
          next_w[k].entry.count := 0;
        else
          if isundefined(ready[0]) then
            error "append reached M with no ready slot";
          end;
          if used[0] then error "two appends take the same ready slots"; end;
          used[0] := true;
          if merged.count = 0 then
            if isundefined(ready[1]) then
              error "append to an empty bin reached M with one ready slot";
            end;
            used[1] := true;
            next_w[k].slot := ready[0];
            next_w[k].next := ready[1];
            next_w[k].entry.head := ready[0];
            next_w[k].entry.tail := ready[1];
            next_w[k].entry.count := 1;
          else
            next_w[k].slot := merged.tail;
            next_w[k].next := ready[0];
            next_w[k].entry.head := merged.head;
            next_w[k].entry.tail := ready[0];
            next_w[k].entry.count := merged.count + 1;
          end;
        end;
        undefine next_m[k];
      end;
    end;
  end;

  -- Write from stage W
  for k : bank_t do
    undefine next_landed[k];
    if hold_now[k] then
      next_w[k] := stage_w[k];
    elsif busy(stage_w[k]) then
      next_landed[k].bin := stage_w[k].bin;
      next_landed[k].entry := stage_w[k].entry;
      if stage_w[k].op = APPEND then
        if written_bank[store_bank(stage_w[k].slot)] then
          error "two record writes on one store bank";
        end;
        written_bank[store_bank(stage_w[k].slot)] := true;
      end;
    end;
  end;

  -- Enter stages M and L
  for k : bank_t do
    next_l[k] := stage_l[k];
    if !hold_now[k] then
      if busy(stage_l[k]) then
        next_m[k] := stage_l[k];
        next_m[k].entry := table[stage_l[k].bin];
      end;
      undefine next_l[k];
    end;
  end;
  if enter_command then
    next_l[bank_of(command)].op := TAKE;
    next_l[bank_of(command)].bin := command;
  end;
  if enter_append then
    next_l[bank_of(writer.bin)].op := APPEND;
    next_l[bank_of(writer.bin)].bin := writer.bin;
    next_l[bank_of(writer.bin)].seq := writer.seq;
  end;

  -- Read and free one record of the walk
  if !isundefined(walk.bin) then
    r := store[walk.slot];
    if isundefined(r.bin) then
      error "walk reads a slot with no record";
    end;
    if r.bin != walk.bin | r.seq != expect_seq[walk.bin] then
      error "replayed record is not the next one appended to its bin";
    end;
    expect_seq[walk.bin] := (expect_seq[walk.bin] + 1) % SEQS;
    undefine store[walk.slot];
    free_slot(walk.slot, freed);
    walk.left := walk.left - 1;
    walk.slot := r.next;
    if walk.left = 0 then
      free_slot(walk.tail, freed);
      undefine walk;
    end;
  end;

  -- Land the table and record writes
  for k : bank_t do
    if !hold_now[k] & busy(stage_w[k]) then
      table[stage_w[k].bin] := stage_w[k].entry;
      if stage_w[k].op = APPEND then
        store[stage_w[k].slot].bin := stage_w[k].bin;
        store[stage_w[k].slot].seq := stage_w[k].seq;
        store[stage_w[k].slot].next := stage_w[k].next;
      end;
    end;
  end;

  -- Start the next taken list
  if isundefined(walk.bin) & take_count > 0 then
    head := take_queue[0];
    if take_count = 2 then
      take_queue[0] := take_queue[1];
    end;
    undefine take_queue[take_count - 1];
    take_count := take_count - 1;
    if head.entry.count > 0 then
      walk.bin := head.bin;
      walk.slot := head.entry.head;
      walk.left := head.entry.count;
      walk.tail := head.entry.tail;
    elsif VARIANT = EMPTY_FREE then
      free_slot(head.entry.tail, freed);
    end;
  end;

  -- Queue the take result
  if push then
    if take_count = TAKE_QUEUE then error "take queue overflow"; end;
    take_queue[take_count] := pushed;
    take_count := take_count + 1;
  end;

  -- Refill the ready slots
  fill := 0;
  undefine new_ready;
  for i : 0..1 do
    if !isundefined(ready[i]) & !used[i] then
      new_ready[fill] := ready[i];
      fill := fill + 1;
    end;
  end;
  for s : slot_t do
    if fill < 2 & free_map[s] then
      new_ready[fill] := s;
      free_map[s] := false;
      fill := fill + 1;
    end;
  end;
  ready := new_ready;

  -- Return freed slots to the map
  for s : slot_t do
    if freed[s] then
      if free_map[s] then error "free of a slot that is free"; end;
      for i : 0..1 do
        if !isundefined(ready[i]) then
          if ready[i] = s then error "free of a slot that is ready"; end;
        end;
      end;
      free_map[s] := true;
    end;
  end;

  stage_l := next_l;
  stage_m := next_m;
  stage_w := next_w;
  landed := next_landed;

  -- Take new inputs
  if enter_append then undefine writer; end;
  if enter_command then undefine command; end;
  if isundefined(writer.bin) & new_append < BINS then
    writer.bin := new_append;
    writer.seq := next_seq[new_append];
    next_seq[new_append] := (next_seq[new_append] + 1) % SEQS;
  end;
  if isundefined(command) & new_command < BINS then
    command := new_command;
  end;
end;
endruleset;

startstate "reset"
begin
  for b : bin_t do
    table[b].head := 0;
    table[b].tail := 0;
    table[b].count := 0;
    next_seq[b] := 0;
    expect_seq[b] := 0;
  end;
  for s : slot_t do
    undefine store[s];
    free_map[s] := true;
  end;
  undefine ready;
  undefine stage_l;
  undefine stage_m;
  undefine stage_w;
  undefine landed;
  undefine writer;
  undefine command;
  undefine take_queue;
  take_count := 0;
  undefine walk;
end;

invariant "every slot free, ready or in exactly one list"
  owned_once();

liveness "store drains under replay"
  CHECK_DRAIN = 0 | (free_count() = SLOTS & isundefined(walk.bin) & take_count = 0);
