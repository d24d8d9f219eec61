-- one counter bank, cycle by cycle, at a reduced size: two decrement lanes
-- instead of four, two register files instead of four, three handles (two
-- sharing a file), one copy per descriptor, two increment credits of which
-- one is counted, counters saturating at 3

const
  LANES: 2;
  SRAMS: 2;
  HANDLES: 3;        -- four run past five minutes
  DEPTH: 6;          -- DEC_CREDITS + COUNTED_CREDITS + the three inputs of the match register
  CREDITS: 2;
  COUNTED_CREDITS: 1;
  DEC_CREDITS: 2;
  QUEUE_DEPTH: 4;     -- 2 * SRAMS, as 8 is to four files
  COUNT_MAX: 3;
  DELTA_MAX: 8;       -- 2 * COUNT_MAX + 2, as 512 is to 255
  COPIES_MAX: 1;      -- two copies took an earlier form past five minutes
  SURPLUS: 1;         -- surplus decrements in one run
  FORWARD: true;      -- lanes match the groups allocating in the same cycle
  ISSUED_MASK: true;  -- hits on entries that issued at the edge between are dropped
  COUNT_OUTSTANDING: true;  -- the bound counts decrement credits not yet at the lane registers
  COUNT_SKID: true;   -- the count keeps a credit until the lane register, not the skid output register
  RETURN_AT_LANE: true;  -- the credit cap frees a credit at the lane register, not the match register
  INC_FIRST: true;    -- the decrement grant leaves room for the increment grant of the same cycle
  GROUP_RETURN: true; -- the bank returns one credit per distinct handle of its lane registers, as the port spends them
  COUNT_FIRST: true;  -- the count takes the first COUNTED_CREDITS credits held, not all of them
  GRANT_UNCOUNTED: true;  -- a credit that will not be counted is granted whatever the room
  COUNTED_FIRST: true;  -- the decrement grant leaves room only for a counted increment grant
  SIGNED_ROOM: true;  -- the room is signed, not a 7-bit difference that wraps
  KEEP_PLACE: true;   -- an empty free queue keeps one place back from the issue limit

type
  handle_t: 0..HANDLES-1;
  sram_t: 0..SRAMS-1;
  lane_t: 0..LANES-1;
  input_t: 0..LANES;  -- input LANES carries the increment
  slot_t: 0..DEPTH-1;
  used_t: 0..DEPTH;
  queue_slot_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  delta_t: -DELTA_MAX..DELTA_MAX;
  count_t: 0..COUNT_MAX;
  copies_t: 0..COPIES_MAX;
  credit_t: 0..CREDITS;
  dec_credit_t: 0..DEC_CREDITS;
  grant_t: 0..LANES;
  lane_choice_t: 0..2*HANDLES;
  take_t: 0..HANDLES*(COPIES_MAX+1);

  entry_t: record
    handle: handle_t;
    delta: delta_t;
    has_inc: boolean;
    has_copy: boolean;      -- holds a decrement of a copy
    surplus: 0..SURPLUS;    -- surplus decrements merged here
  end;

  rmw_t: record
    valid: boolean;
    entry: entry_t;
    old: count_t;           -- word read at issue
  end;

  dec_t: record
    valid: boolean;
    handle: handle_t;
    surplus: boolean;
  end;

  inc_t: record
    valid: boolean;
    handle: handle_t;
    count: copies_t;
  end;

  -- one input of the match register
  match_t: record
    valid: boolean;
    handle: handle_t;
    surplus: boolean;       -- decrement lanes
    count: copies_t;        -- increment
    hit: boolean;           -- against the entries
    forward: boolean;       -- against the groups of the match register
  end;

  life_t: enum { FREE, LIVE };

var
  -- bank
  match: array [input_t] of match_t;
  lane: array [lane_t] of dec_t;          -- lane registers beside the bank
  entries: array [slot_t] of entry_t;     -- oldest first
  used: used_t;
  rmw: array [sram_t] of rmw_t;           -- entries that issued at the last edge
  queue: array [queue_slot_t] of handle_t;
  queue_count: queue_count_t;
  counter: array [handle_t] of count_t;
  held: credit_t;
  dec_owed: dec_credit_t;                 -- granted, not yet past the lane registers
  dec_credit: grant_t;                    -- bank output register
  credit_pulse: boolean;
  first_sram: sram_t;

  -- environment: ingress credits, increment register, east margin
  ingress_credits: credit_t;
  inc: inc_t;
  skid: array [lane_t] of dec_t;          -- skid output registers
  landing: grant_t;                       -- landing register beside the skid buffers
  port_credits: dec_credit_t;             -- credit counter of the east margin
  draining: boolean;
  surplus_left: 0..SURPLUS;

  -- reference: each handle's life as the buffer manager and queue manager see it
  life: array [handle_t] of life_t;
  owed: array [handle_t] of copies_t;      -- decrements of copies not yet sent

function sram_of(h: handle_t): sram_t;
begin
  return h % SRAMS;
end;

function saturate(x: -64..64): delta_t;
begin
  if x > DELTA_MAX then return DELTA_MAX; end;
  if x < -DELTA_MAX then return -DELTA_MAX; end;
  return x;
end;

function in_queue(h: handle_t): boolean;
begin
  for q: queue_slot_t do
    if q < queue_count then
      if queue[q] = h then return true; end;
    end;
  end;
  return false;
end;

function dec_on(d: dec_t; h: handle_t; surplus: boolean): boolean;
begin
  if d.valid then
    if d.handle = h & d.surplus = surplus then return true; end;
  end;
  return false;
end;

-- decrements of h on the way: skid output, lane and match registers
function decs_on_way(h: handle_t; surplus: boolean): boolean;
begin
  for l: lane_t do
    if dec_on(skid[l], h, surplus) | dec_on(lane[l], h, surplus) then return true; end;
    if match[l].valid then
      if match[l].handle = h & match[l].surplus = surplus then return true; end;
    end;
  end;
  return false;
end;

-- copy decrements of h on the way or waiting in the cache
function copies_waiting(h: handle_t): boolean;
begin
  if decs_on_way(h, false) then return true; end;
  for k: slot_t do
    if k < used then
      if entries[k].handle = h & entries[k].has_copy then return true; end;
    end;
  end;
  return false;
end;

function copies_pending(h: handle_t): boolean;
begin
  if copies_waiting(h) then return true; end;
  for s: sram_t do
    if rmw[s].valid then
      if rmw[s].entry.handle = h & rmw[s].entry.has_copy then return true; end;
    end;
  end;
  return false;
end;

function surplus_pending(h: handle_t): boolean;
begin
  if decs_on_way(h, true) then return true; end;
  for k: slot_t do
    if k < used then
      if entries[k].handle = h & entries[k].surplus > 0 then return true; end;
    end;
  end;
  for s: sram_t do
    if rmw[s].valid then
      if rmw[s].entry.handle = h & rmw[s].entry.surplus > 0 then return true; end;
    end;
  end;
  return false;
end;

function inc_pending(h: handle_t): boolean;
begin
  if inc.valid then
    if inc.handle = h then return true; end;
  end;
  if match[LANES].valid then
    if match[LANES].handle = h then return true; end;
  end;
  for k: slot_t do
    if k < used then
      if entries[k].handle = h & entries[k].has_inc then return true; end;
    end;
  end;
  for s: sram_t do
    if rmw[s].valid then
      if rmw[s].entry.handle = h & rmw[s].entry.has_inc then return true; end;
    end;
  end;
  return false;
end;

function inc_entered(h: handle_t): boolean;
begin
  if inc.valid then
    if inc.handle = h then return false; end;
  end;
  return life[h] = LIVE;
end;

-- counter of a handle with nothing pending: the copies still owed
function expected_counter(h: handle_t): count_t;
begin
  if life[h] = LIVE & !in_queue(h) then return owed[h]; end;
  return 0;
end;

-- environment choices: a lane carries nothing (0), a decrement of a copy
-- (1..HANDLES) or a surplus decrement (HANDLES+1..2*HANDLES)
function lane_handle(choice: lane_choice_t): handle_t;
begin
  if choice > HANDLES then return choice - HANDLES - 1; end;
  return choice - 1;
end;

-- equal handles sent in one cycle form one group and cost one credit
function groups_sent(c0: lane_choice_t; c1: lane_choice_t): 0..LANES;
begin
  if c0 = 0 & c1 = 0 then return 0; end;
  if c0 = 0 | c1 = 0 then return 1; end;
  if lane_handle(c0) = lane_handle(c1) then return 1; end;
  return 2;
end;

function legal_choice(c0: lane_choice_t; c1: lane_choice_t; take: take_t): boolean;
var
  h: handle_t;
  copy_wanted: array [handle_t] of 0..LANES;
  surplus_wanted: array [handle_t] of 0..LANES;
  surplus_total: 0..LANES;
  c: lane_choice_t;
begin
  -- the send decision spends one credit per handle from the counter and the landing register
  if groups_sent(c0, c1) > port_credits + landing then return false; end;

  for x: handle_t do
    copy_wanted[x] := 0;
    surplus_wanted[x] := 0;
  end;
  surplus_total := 0;
  for l: lane_t do
    if l = 0 then c := c0; else c := c1; end;
    if c != 0 then
      h := lane_handle(c);
      if c > HANDLES then
        surplus_wanted[h] := surplus_wanted[h] + 1;
        surplus_total := surplus_total + 1;
      else
        copy_wanted[h] := copy_wanted[h] + 1;
      end;
    end;
  end;
  if surplus_total > surplus_left then return false; end;

  for x: handle_t do
    -- a copy's decrement follows its increment into the bank
    if copy_wanted[x] > 0 & (!inc_entered(x) | copy_wanted[x] > owed[x]) then
      return false;
    end;
    -- a surplus decrement comes with or after the last copy's, or to a free handle
    if surplus_wanted[x] > 0 & life[x] = LIVE & (!inc_entered(x) | owed[x] != copy_wanted[x]) then
      return false;
    end;
  end;

  if take != 0 then
    h := (take - 1) / (COPIES_MAX + 1);
    if draining | ingress_credits = 0 | life[h] != FREE | surplus_pending(h) then
      return false;
    end;
    if copy_wanted[h] != 0 | surplus_wanted[h] != 0 then return false; end;
  end;
  return true;
end;

-- nothing queued, in flight, owed or live
function drained(): boolean;
begin
  if used != 0 | queue_count != 0 | inc.valid | credit_pulse then return false; end;
  for s: sram_t do
    if rmw[s].valid then return false; end;
  end;
  for i: input_t do
    if match[i].valid then return false; end;
  end;
  for l: lane_t do
    if skid[l].valid | lane[l].valid then return false; end;
  end;
  for h: handle_t do
    if life[h] = LIVE then return false; end;
  end;
  return true;
end;

function issued_last(h: handle_t): boolean;
begin
  for s: sram_t do
    if rmw[s].valid then
      if rmw[s].entry.handle = h then return true; end;
    end;
  end;
  return false;
end;

-- the match register's input i merges into a waiting entry
function merges(i: input_t): boolean;
begin
  if !match[i].valid then return false; end;
  if match[i].forward then return true; end;
  if match[i].hit then
    if ISSUED_MASK then return !issued_last(match[i].handle); end;
    return true;
  end;
  return false;
end;

-- an entry that takes a merge in this cycle does not issue
function entry_merging(k: slot_t): boolean;
begin
  for i: input_t do
    if merges(i) then
      if match[i].handle = entries[k].handle then return true; end;
    end;
  end;
  return false;
end;

-- oldest eligible entry of a register file, DEPTH for none
function candidate_of(s: sram_t): 0..DEPTH;
begin
  for k: slot_t do
    if k < used then
      if !entry_merging(k) & sram_of(entries[k].handle) = s then return k; end;
    end;
  end;
  return DEPTH;
end;

function rmws_in_flight(): 0..SRAMS;
var n: 0..SRAMS;
begin
  n := 0;
  for s: sram_t do
    if rmw[s].valid then n := n + 1; end;
  end;
  return n;
end;

-- places the free queue rule leaves for RMWs issuing now
function issue_limit(keep: boolean): -QUEUE_DEPTH-SRAMS-1..QUEUE_DEPTH;
begin
  if keep & queue_count = 0 then return QUEUE_DEPTH - rmws_in_flight() - 1; end;
  return QUEUE_DEPTH - queue_count - rmws_in_flight();
end;

-- free queue rule: room for every RMW in flight and every one issuing now,
-- the files taking turns
function issues(s: sram_t): boolean;
var
  room: -QUEUE_DEPTH-SRAMS-1..QUEUE_DEPTH;
  ahead: 0..SRAMS;
  t: sram_t;
begin
  if candidate_of(s) = DEPTH then return false; end;
  room := issue_limit(KEEP_PLACE);
  ahead := 0;
  for j: sram_t do
    t := (first_sram + j) % SRAMS;
    if t = s then return ahead < room; end;
    if candidate_of(t) != DEPTH then ahead := ahead + 1; end;
  end;
  return false;
end;

function skid_count(): 0..LANES;
var n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if skid[l].valid then n := n + 1; end;
  end;
  return n;
end;

function lane_count(): 0..LANES;
var n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if lane[l].valid then n := n + 1; end;
  end;
  return n;
end;

-- distinct handles among the valid skid output or lane registers
function skid_groups(): 0..LANES;
var n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if skid[l].valid then
      n := n + 1;
      for m: lane_t do
        if m < l & skid[m].valid then
          if skid[m].handle = skid[l].handle then n := n - 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

function lane_groups(): 0..LANES;
var n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if lane[l].valid then
      n := n + 1;
      for m: lane_t do
        if m < l & lane[m].valid then
          if lane[m].handle = lane[l].handle then n := n - 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

-- credits that the bank takes back from its lane registers
function lane_return(): 0..LANES;
begin
  if GROUP_RETURN then return lane_groups(); end;
  return lane_count();
end;

-- increment credits held that the count takes
function held_counted(): credit_t;
begin
  if COUNT_FIRST & held > COUNTED_CREDITS then return COUNTED_CREDITS; end;
  return held;
end;

-- the grant's count: entries in use, increment credits held and counted,
-- decrement credits granted and not yet past the lane registers, and every
-- group of the match register as a new entry
function committed(): 0..DEPTH+2*LANES+1+CREDITS+DEC_CREDITS;
var
  n: 0..DEPTH+2*LANES+1+CREDITS+DEC_CREDITS;
  leader: boolean;
begin
  n := used + held_counted() + dec_owed;
  for i: input_t do
    if match[i].valid then
      leader := true;
      for m: input_t do
        if m < i & match[m].valid then
          if match[m].handle = match[i].handle then leader := false; end;
        end;
      end;
      if leader then n := n + 1; end;
    end;
  end;
  return n;
end;

-- groups of the match register that take a new entry at the next edge
function allocating(): 0..LANES+1;
var
  n: 0..LANES+1;
  leader: boolean;
begin
  n := 0;
  for i: input_t do
    if match[i].valid & !merges(i) then
      leader := true;
      for m: input_t do
        if m < i & match[m].valid then
          if match[m].handle = match[i].handle then leader := false; end;
        end;
      end;
      if leader then n := n + 1; end;
    end;
  end;
  return n;
end;

-- the bank's own count, which the alternatives shorten
function counted(): -DEC_CREDITS..DEPTH+2*LANES+1+CREDITS+DEC_CREDITS;
begin
  if !COUNT_OUTSTANDING then return committed() - dec_owed + lane_groups(); end;
  if !COUNT_SKID then return committed() - skid_groups(); end;
  return committed();
end;

procedure clock(c0: lane_choice_t; c1: lane_choice_t; take: take_t);
var
  next_entries: array [slot_t] of entry_t;
  next_used: used_t;
  next_rmw: array [sram_t] of rmw_t;
  next_match: array [input_t] of match_t;
  next_queue: array [queue_slot_t] of handle_t;
  next_queue_count: queue_count_t;
  next_counter: array [handle_t] of count_t;
  issue: array [slot_t] of boolean;
  s: sram_t;
  h: handle_t;
  e: entry_t;
  sum: -16..16;
  result: count_t;
  frees: boolean;
  leader: boolean;
  lost: boolean;
  kept: used_t;
  target: 0..DEPTH;
  group: entry_t;
  room: -16..160;
  grant: boolean;
  counted_grant: boolean;
  dec_grant: 0..LANES;
  dec_in_flight: -LANES..DEC_CREDITS;
  sent: 0..LANES;
  inc_in: 0..1;
  c: lane_choice_t;
begin
  for x: handle_t do
    next_counter[x] := counter[x];
  end;

  -- the free link takes the head of the queue
  next_queue_count := 0;
  for q: queue_slot_t do
    undefine next_queue[q];
  end;
  if queue_count > 0 then
    h := queue[0];
    assert life[h] = LIVE "free link carries a handle that is not live";
    life[h] := FREE;
    for q: queue_slot_t do
      if q + 1 < queue_count then
        next_queue[q] := queue[q + 1];
      end;
    end;
    next_queue_count := queue_count - 1;
  end;

  -- write stage: the RMWs read at the last edge complete
  for s2: sram_t do
    if rmw[s2].valid then
      e := rmw[s2].entry;
      h := e.handle;
      assert counter[h] = rmw[s2].old "counter changed between read and write";
      sum := rmw[s2].old + e.delta;
      frees := false;
      if sum > COUNT_MAX then
        result := COUNT_MAX;
        error "overflow without a surplus increment";
      elsif sum >= 1 then
        result := sum;
        assert e.surplus = 0 "surplus decrement not counted";
      else
        result := 0;
        frees := rmw[s2].old > 0 | e.has_inc;
        assert -sum = e.surplus "underflow differs from the surplus decrements";
      end;
      next_counter[h] := result;
      if frees then
        assert (life[h] = LIVE | queue_count > 0 & queue[0] = h) & !in_queue(h) "freed twice";
        assert owed[h] = 0 & !copies_waiting(h) "freed before its last decrement";
        assert next_queue_count < QUEUE_DEPTH "free queue overflow";
        next_queue[next_queue_count] := h;
        next_queue_count := next_queue_count + 1;
      end;
    end;
  end;

  -- issue: the oldest eligible entry of each file, under the free queue rule
  for k: slot_t do
    issue[k] := false;
  end;
  for s2: sram_t do
    if issues(s2) then issue[candidate_of(s2)] := true; end;
  end;

  -- read stage
  for s2: sram_t do
    next_rmw[s2].valid := false;
    undefine next_rmw[s2].entry;
    undefine next_rmw[s2].old;
  end;
  for k: slot_t do
    if issue[k] then
      e := entries[k];
      s := sram_of(e.handle);
      for s3: sram_t do
        if rmw[s3].valid then
          assert rmw[s3].entry.handle != e.handle "read meets the write of its own handle";
        end;
      end;
      next_rmw[s].valid := true;
      next_rmw[s].entry := e;
      next_rmw[s].old := counter[e.handle];
    end;
  end;

  -- cache stage: keep the waiting entries, then merge or allocate from the
  -- registered hits of the match register
  next_used := 0;
  for k: slot_t do
    undefine next_entries[k];
  end;
  for k: slot_t do
    if k < used then
      if !issue[k] then
        next_entries[next_used] := entries[k];
        next_used := next_used + 1;
      end;
    end;
  end;
  kept := next_used;
  for i: input_t do
    if match[i].valid then
      leader := true;
      for m: input_t do
        if m < i & match[m].valid then
          if match[m].handle = match[i].handle then leader := false; end;
        end;
      end;
      if leader then
        group.handle := match[i].handle;
        group.delta := 0;
        group.has_inc := false;
        group.has_copy := false;
        group.surplus := 0;
        for m: input_t do
          if match[m].valid then
            if match[m].handle = match[i].handle then
              if m = LANES then
                group.delta := saturate(group.delta + match[m].count);
                group.has_inc := true;
              elsif match[m].surplus then
                group.delta := saturate(group.delta - 1);
                group.surplus := group.surplus + 1;
              else
                group.delta := saturate(group.delta - 1);
                group.has_copy := true;
              end;
            end;
          end;
        end;
        target := DEPTH;
        for k: slot_t do
          if k < next_used then
            if next_entries[k].handle = group.handle then target := k; end;
          end;
        end;
        -- a hit on an entry that has just left writes a free entry: the update is lost
        lost := merges(i) & target = DEPTH;
        if lost then
          assert !ISSUED_MASK "hit on an entry that is not waiting";
        elsif merges(i) then
          next_entries[target].delta := saturate(next_entries[target].delta + group.delta);
          next_entries[target].has_inc := next_entries[target].has_inc | group.has_inc;
          next_entries[target].has_copy := next_entries[target].has_copy | group.has_copy;
          next_entries[target].surplus := next_entries[target].surplus + group.surplus;
        else
          assert used + next_used - kept < DEPTH "no free cache entry";
          next_entries[next_used] := group;
          next_used := next_used + 1;
        end;
      end;
    end;
  end;

  -- match stage: the lane registers and the increment register against the
  -- entries and against the groups of the match register
  for i: input_t do
    if i = LANES then
      next_match[i].valid := inc.valid;
      if inc.valid then
        next_match[i].handle := inc.handle;
        next_match[i].count := inc.count;
      end;
      undefine next_match[i].surplus;
    else
      next_match[i].valid := lane[i].valid;
      if lane[i].valid then
        next_match[i].handle := lane[i].handle;
        next_match[i].surplus := lane[i].surplus;
      end;
      undefine next_match[i].count;
    end;
    if next_match[i].valid then
      h := next_match[i].handle;
      next_match[i].hit := false;
      for k: slot_t do
        if k < used then
          if entries[k].handle = h then next_match[i].hit := true; end;
        end;
      end;
      next_match[i].forward := false;
      if FORWARD then
        for m: input_t do
          if match[m].valid then
            if match[m].handle = h then next_match[i].forward := true; end;
          end;
        end;
      end;
    else
      undefine next_match[i];
      next_match[i].valid := false;
    end;
  end;

  -- increment and decrement credits from the registered count
  room := DEPTH - counted();
  if !SIGNED_ROOM & room < 0 then room := room + 128; end;
  if inc.valid then inc_in := 1; else inc_in := 0; end;
  counted_grant := !COUNT_FIRST | held - inc_in < COUNTED_CREDITS;
  if GRANT_UNCOUNTED then
    grant := held - inc_in < CREDITS & (!counted_grant | room >= 1);
  else
    grant := held - inc_in < CREDITS & room >= 1;
  end;
  if grant & INC_FIRST & (counted_grant | !COUNTED_FIRST) then room := room - 1; end;
  dec_in_flight := dec_owed;
  if RETURN_AT_LANE then dec_in_flight := dec_owed - lane_return(); end;
  dec_grant := 0;
  for g: grant_t do
    if g <= room & dec_in_flight + g <= DEC_CREDITS then dec_grant := g; end;
  end;
  held := held - inc_in;
  if grant then held := held + 1; end;
  dec_owed := dec_owed + dec_grant - lane_return();

  -- east margin: the counter takes the landing register, less the sends
  sent := groups_sent(c0, c1);
  port_credits := port_credits + landing - sent;
  landing := dec_credit;
  dec_credit := dec_grant;

  -- ingress: a credit pulse counts at the next edge
  if credit_pulse then ingress_credits := ingress_credits + 1; end;
  credit_pulse := grant;

  -- increment register
  if take != 0 then
    h := (take - 1) / (COPIES_MAX + 1);
    inc.valid := true;
    inc.handle := h;
    inc.count := (take - 1) % (COPIES_MAX + 1);
    ingress_credits := ingress_credits - 1;
    life[h] := LIVE;
    owed[h] := inc.count;
  else
    inc.valid := false;
    undefine inc.handle;
    undefine inc.count;
  end;

  -- lane registers take the skid outputs, which take the next group
  lane := skid;
  for l: lane_t do
    if l = 0 then c := c0; else c := c1; end;
    if c != 0 then
      h := lane_handle(c);
      skid[l].valid := true;
      skid[l].handle := h;
      skid[l].surplus := c > HANDLES;
      if c > HANDLES then
        surplus_left := surplus_left - 1;
      else
        owed[h] := owed[h] - 1;
      end;
    else
      skid[l].valid := false;
      undefine skid[l].handle;
      undefine skid[l].surplus;
    end;
  end;

  entries := next_entries;
  used := next_used;
  rmw := next_rmw;
  match := next_match;
  queue := next_queue;
  queue_count := next_queue_count;
  counter := next_counter;
  first_sram := (first_sram + 1) % SRAMS;
end;

startstate
begin
  for i: input_t do
    undefine match[i];
    match[i].valid := false;
  end;
  for k: slot_t do undefine entries[k]; end;
  used := 0;
  for s: sram_t do
    rmw[s].valid := false;
    undefine rmw[s].entry;
    undefine rmw[s].old;
  end;
  for q: queue_slot_t do undefine queue[q]; end;
  queue_count := 0;
  held := 0;
  dec_owed := 0;
  dec_credit := 0;
  landing := 0;
  port_credits := 0;
  credit_pulse := false;
  first_sram := 0;
  ingress_credits := 0;
  inc.valid := false;
  undefine inc.handle;
  undefine inc.count;
  for l: lane_t do
    skid[l].valid := false;
    undefine skid[l].handle;
    undefine skid[l].surplus;
    lane[l].valid := false;
    undefine lane[l].handle;
    undefine lane[l].surplus;
  end;
  draining := false;
  surplus_left := SURPLUS;
  for h: handle_t do
    counter[h] := 0;
    life[h] := FREE;
    owed[h] := 0;
  end;
end;

ruleset c0: lane_choice_t; c1: 0..HANDLES; take: take_t do
  rule "clock"
    legal_choice(c0, c1, take)
  ==>
  begin
    clock(c0, c1, take);
  end;
end;

-- the buffer manager stops sending descriptors for good
rule "drain"
  !draining
==>
begin
  draining := true;
end;

-- groups take entries that were free at the start of the cycle, so an
-- entry issuing at the same edge does not count as free
invariant "every group finds a free entry"
  used + allocating() <= DEPTH;

invariant "the count exceeds the depth by one at most"
  committed() <= DEPTH + 1;

invariant "the free queue leaves a place in every cycle"
  issue_limit(KEEP_PLACE) >= 1;

invariant "decrement credits add up"
  dec_owed = dec_credit + landing + port_credits + skid_groups() + lane_groups();

-- places the free queue has promised: queued handles and RMWs in flight
invariant "commitments fit the free queue"
  queue_count + rmws_in_flight() <= QUEUE_DEPTH;

invariant "credits add up"
  held = ingress_credits + (credit_pulse ? 1 : 0) + (inc.valid ? 1 : 0);

invariant "one waiting entry per handle, none while its RMW is in flight"
  forall k: slot_t do
    k < used ->
      (forall m: slot_t do (m < used & m != k) -> entries[m].handle != entries[k].handle end)
      & (forall s: sram_t do rmw[s].valid -> rmw[s].entry.handle != entries[k].handle end)
  end;

invariant "each counter equals its sum"
  forall h: handle_t do
    (!copies_pending(h) & !surplus_pending(h) & !inc_pending(h)) -> counter[h] = expected_counter(h)
  end;

invariant "a free handle has no copies owed"
  forall h: handle_t do
    life[h] = FREE -> (owed[h] = 0 & !copies_pending(h) & !inc_pending(h))
  end;

liveness "the bank drains once the buffer manager stops"
  drained();
