-- the update protocol of one bank, one message step per cycle: the buffer
-- manager's descriptors, two slices (one reporting at the near offset, one at
-- the far offset), the count merge, increment credits, the cache, the counter,
-- the free queue and the free link, and the queue managers, which may answer a
-- copy in the cycle after they receive it; two handles share one counter SRAM

const
  HANDLES: 2;
  SLICES: 2;
  NEAR_MAX: 2;          -- copies of the near slice
  FAR_MAX: 1;           -- copies of the far slice
  CREDITS: 1;
  NEAR_REPORT: 5;       -- edges after the west port register
  FAR_REPORT: 6;
  INC_ENTRY: 8;
  FIRST_COPY: 9;
  AGE_MAX: 9;
  FREE_STAGES: 3;       -- bank output register, station, west port register
  QUEUE_DEPTH: 2;

type
  handle_t: 0..HANDLES-1;
  slice_t: 0..SLICES-1;
  age_t: 0..AGE_MAX;
  copies_t: 0..NEAR_MAX+FAR_MAX;
  count_t: 0..3;
  delta_t: -3..3;
  credit_t: 0..CREDITS;
  queue_slot_t: 0..QUEUE_DEPTH-1;
  free_stage_t: 0..FREE_STAGES-1;
  life_t: enum { FREE, LIVE };

  slot_t: record                  -- the handle's waiting cache entry
    valid: boolean;
    delta: delta_t;
    has_inc: boolean;
  end;

  freed_t: record
    valid: boolean;
    handle: handle_t;
  end;

var
  -- buffer manager and ingress
  life: array [handle_t] of life_t;
  age: array [handle_t] of age_t;
  credits: credit_t;
  credit_pulse: boolean;

  -- slices and count merge
  planned: array [handle_t] of array [slice_t] of copies_t;
  near_sum: array [handle_t] of copies_t;
  merged: array [handle_t] of boolean;       -- the far report has joined
  to_send: array [handle_t] of array [slice_t] of copies_t;

  -- queue managers and the transmit-done path
  at_manager: array [handle_t] of array [slice_t] of copies_t;   -- may answer next cycle
  fresh: array [handle_t] of array [slice_t] of copies_t;        -- arrived this cycle
  port: array [slice_t] of freed_t;          -- east port register
  skid: array [slice_t] of freed_t;          -- skid register

  -- bank
  slot: array [handle_t] of slot_t;
  reading: array [handle_t] of boolean;      -- read this cycle, written next
  read_delta: array [handle_t] of delta_t;
  read_inc: array [handle_t] of boolean;
  counter: array [handle_t] of count_t;
  inc_entered: array [handle_t] of boolean;
  queue: array [queue_slot_t] of handle_t;
  queue_count: 0..QUEUE_DEPTH;
  free_line: array [free_stage_t] of freed_t;
  draining: boolean;

function outstanding(h: handle_t): copies_t;
var n: copies_t;
begin
  n := 0;
  for k: slice_t do
    n := n + to_send[h][k] + at_manager[h][k] + fresh[h][k];
  end;
  return n;
end;

-- decrements of h between the east port and the cache
function in_transit(h: handle_t): 0..2*SLICES;
var n: 0..2*SLICES;
begin
  n := 0;
  for k: slice_t do
    if port[k].valid then
      if port[k].handle = h then n := n + 1; end;
    end;
    if skid[k].valid then
      if skid[k].handle = h then n := n + 1; end;
    end;
  end;
  return n;
end;

function on_free_path(h: handle_t): boolean;
begin
  for q: queue_slot_t do
    if q < queue_count then
      if queue[q] = h then return true; end;
    end;
  end;
  for s: free_stage_t do
    if free_line[s].valid then
      if free_line[s].handle = h then return true; end;
    end;
  end;
  return false;
end;

function bank_busy(h: handle_t): boolean;
begin
  return slot[h].valid | reading[h];
end;

function quiet(): boolean;
begin
  if queue_count != 0 | credit_pulse then return false; end;
  for s: free_stage_t do
    if free_line[s].valid then return false; end;
  end;
  for h: handle_t do
    if life[h] = LIVE | bank_busy(h) then return false; end;
  end;
  return true;
end;

-- choices of one cycle: a descriptor (0 none, else handle and the copies of
-- both slices), which slices send a copy, which managers answer
procedure step(take: 0..HANDLES*(NEAR_MAX+1)*(FAR_MAX+1); send: 0..3; answer: 0..3; stall: boolean);
var
  h: handle_t;
  sum: -8..8;
  zero: boolean;
  issue: array [handle_t] of boolean;
  next_port: array [slice_t] of freed_t;
  granted: boolean;
begin
  -- free link: the handle reaches the buffer manager
  if free_line[FREE_STAGES-1].valid then
    h := free_line[FREE_STAGES-1].handle;
    if life[h] != LIVE then error "freed twice"; end;
    if outstanding(h) != 0 | in_transit(h) != 0 then error "freed before the transmit-done of its last copy"; end;
    life[h] := FREE;
    undefine age[h];
  end;
  for s := FREE_STAGES-1 to 1 by -1 do
    free_line[s] := free_line[s-1];
  end;
  if queue_count > 0 then
    free_line[0].valid := true;
    free_line[0].handle := queue[0];
    if queue_count > 1 then queue[0] := queue[1]; end;
    undefine queue[queue_count-1];
    queue_count := queue_count - 1;
  else
    free_line[0].valid := false;
    undefine free_line[0].handle;
  end;

  -- write stage
  for x: handle_t do
    if reading[x] then
      sum := counter[x] + read_delta[x];
      zero := sum <= 0;
      if sum > 3 then error "count above the counter's range"; end;
      if sum < 0 then error "decrement of a zero counter"; end;
      if zero & (counter[x] > 0 | read_inc[x]) then
        if queue_count = QUEUE_DEPTH then error "free queue overflow"; end;
        queue[queue_count] := x;
        queue_count := queue_count + 1;
      end;
      if zero then counter[x] := 0; else counter[x] := sum; end;
      reading[x] := false;
      undefine read_delta[x];
      undefine read_inc[x];
    end;
  end;

  -- increments and decrements reaching the cache this cycle stall the issue
  -- of their handle's entry
  for x: handle_t do
    issue[x] := slot[x].valid & !reading[x];
    if life[x] = LIVE & age[x] = INC_ENTRY - 1 then issue[x] := false; end;
    for k: slice_t do
      if skid[k].valid & !stall then
        if skid[k].handle = x then issue[x] := false; end;
      end;
    end;
  end;
  -- one RMW a cycle in the shared SRAM, oldest first (handle order stands in)
  if issue[0] & issue[1] then
    issue[1] := false;
  end;
  for x: handle_t do
    if issue[x] & queue_count + 1 > QUEUE_DEPTH then issue[x] := false; end;
    if issue[x] then
      reading[x] := true;
      read_delta[x] := slot[x].delta;
      read_inc[x] := slot[x].has_inc;
      slot[x].valid := false;
      undefine slot[x].delta;
      undefine slot[x].has_inc;
    end;
  end;

  -- decrements from the skid registers, checked before this cycle's
  -- increment: one arriving with its increment breaks the ordering rule.
  -- While the bank has no decrement credit, the transmit-done path stands still
  if !stall then
    for k: slice_t do
      if skid[k].valid then
        h := skid[k].handle;
        if !inc_entered[h] then error "decrement before its increment"; end;
        if slot[h].valid then
          slot[h].delta := slot[h].delta - 1;
        else
          slot[h].valid := true;
          slot[h].delta := -1;
          slot[h].has_inc := false;
        end;
      end;
      skid[k] := port[k];
    end;
  end;

  -- increment from the count merge
  granted := false;
  for x: handle_t do
    if life[x] = LIVE & age[x] = INC_ENTRY - 1 then
      if !merged[x] then error "increment without both count reports"; end;
      if on_free_path(x) then error "increment meets the previous life's free"; end;
      if slot[x].valid then
        slot[x].delta := slot[x].delta + near_sum[x];
        slot[x].has_inc := true;
      else
        slot[x].valid := true;
        slot[x].delta := near_sum[x];
        slot[x].has_inc := true;
      end;
      inc_entered[x] := true;
      merged[x] := false;
      undefine near_sum[x];
      granted := true;
    end;
  end;

  -- queue managers answer copies of earlier cycles, one per link
  if !stall then
    for k: slice_t do
      next_port[k].valid := false;
      undefine next_port[k].handle;
      if (answer / (k + 1)) % 2 = 1 then
        for x: handle_t do
          if !next_port[k].valid & at_manager[x][k] > 0 then
            at_manager[x][k] := at_manager[x][k] - 1;
            next_port[k].valid := true;
            next_port[k].handle := x;
          end;
        end;
      end;
    end;
    port := next_port;
  end;
  for x: handle_t do
    for k: slice_t do
      at_manager[x][k] := at_manager[x][k] + fresh[x][k];
      fresh[x][k] := 0;
    end;
  end;

  -- slices send copies, one per link and cycle, from the first copy's edge
  for k: slice_t do
    if (send / (k + 1)) % 2 = 1 then
      for x: handle_t do
        if life[x] = LIVE & age[x] >= FIRST_COPY - 1 & to_send[x][k] > 0 then
          if fresh[0][k] + fresh[1][k] = 0 then
            to_send[x][k] := to_send[x][k] - 1;
            fresh[x][k] := 1;
          end;
        end;
      end;
    end;
  end;

  -- count reports reach the merge
  for x: handle_t do
    if life[x] = LIVE & age[x] = NEAR_REPORT - 1 then
      if !isundefined(near_sum[x]) then error "near report meets another descriptor's"; end;
      near_sum[x] := planned[x][0];
    end;
    if life[x] = LIVE & age[x] = FAR_REPORT - 1 then
      if isundefined(near_sum[x]) then error "far report without the near one"; end;
      near_sum[x] := near_sum[x] + planned[x][1];
      merged[x] := true;
    end;
  end;

  -- credits: granted when the increment enters, counted at the next edge
  if credit_pulse then credits := credits + 1; end;
  credit_pulse := granted;

  -- ages
  for x: handle_t do
    if life[x] = LIVE then
      if age[x] < AGE_MAX then age[x] := age[x] + 1; end;
    end;
  end;

  -- a new descriptor at the west port register
  if take != 0 then
    h := (take - 1) / ((NEAR_MAX + 1) * (FAR_MAX + 1));
    life[h] := LIVE;
    age[h] := 0;
    planned[h][0] := ((take - 1) / (FAR_MAX + 1)) % (NEAR_MAX + 1);
    planned[h][1] := (take - 1) % (FAR_MAX + 1);
    to_send[h][0] := planned[h][0];
    to_send[h][1] := planned[h][1];
    inc_entered[h] := false;
    credits := credits - 1;
  end;
end;

function legal(take: 0..HANDLES*(NEAR_MAX+1)*(FAR_MAX+1)): boolean;
var h: handle_t;
begin
  if take = 0 then return true; end;
  h := (take - 1) / ((NEAR_MAX + 1) * (FAR_MAX + 1));
  return !draining & credits > 0 & life[h] = FREE & !on_free_path(h);
end;

startstate
begin
  for h: handle_t do
    life[h] := FREE;
    undefine age[h];
    for k: slice_t do
      undefine planned[h][k];
      to_send[h][k] := 0;
      at_manager[h][k] := 0;
      fresh[h][k] := 0;
    end;
    undefine near_sum[h];
    merged[h] := false;
    slot[h].valid := false;
    undefine slot[h].delta;
    undefine slot[h].has_inc;
    reading[h] := false;
    undefine read_delta[h];
    undefine read_inc[h];
    counter[h] := 0;
    inc_entered[h] := false;
  end;
  for k: slice_t do
    port[k].valid := false;
    undefine port[k].handle;
    skid[k].valid := false;
    undefine skid[k].handle;
  end;
  for q: queue_slot_t do undefine queue[q]; end;
  queue_count := 0;
  for s: free_stage_t do
    free_line[s].valid := false;
    undefine free_line[s].handle;
  end;
  credits := CREDITS;
  credit_pulse := false;
  draining := false;
end;

ruleset take: 0..HANDLES*(NEAR_MAX+1)*(FAR_MAX+1); send: 0..3; answer: 0..3; stall: boolean do
  rule "cycle"
    legal(take)
  ==>
  begin
    step(take, send, answer, stall);
  end;
end;

rule "drain"
  !draining
==>
begin
  draining := true;
end;

invariant "each counter equals its sum"
  forall h: handle_t do
    (!bank_busy(h) & in_transit(h) = 0 & life[h] = LIVE & inc_entered[h] & !on_free_path(h))
      -> counter[h] = outstanding(h)
  end;

invariant "a free handle has a zero counter and nothing pending"
  forall h: handle_t do
    life[h] = FREE -> (counter[h] = 0 & !bank_busy(h) & outstanding(h) = 0 & in_transit(h) = 0)
  end;

invariant "credits add up"
  credits + (credit_pulse ? 1 : 0)
    + (exists h: handle_t do life[h] = LIVE & !inc_entered[h] end ? 1 : 0) = CREDITS;

liveness "every handle comes back once the buffer manager stops"
  quiet();
