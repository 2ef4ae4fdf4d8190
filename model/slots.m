-- Line-buffer slot protocol at the message level

const
  SLOTS: 3;       -- per bank, at least TABLE + WINDOW - 1 or the table can hold the release pointer
  TABLE: 2;
  WINDOW: 2;      -- elements between table lookup and request-queue write
  QUEUE: 2;       -- request-queue entries per bank
  ELEMENTS: 3;    -- active elements per gather

  -- rules under test, each set to false in one of the fault runs
  PIN_WINDOW: true;       -- elements past the lookup pin the slot they hit
  LEAVE_ON_EMPTY: true;   -- table entries go when no element of the gather is left in the coalescer

type
  Bank: scalarset(2);
  Local: scalarset(3);       -- lines per bank, one more than the table holds
  Gid: scalarset(2);
  Beat: scalarset(2);
  SlotIndex: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  ElementCount: 0..ELEMENTS;

  Line: record
    bank: Bank;
    local: Local;
  end;

  -- a line buffer copy: the line, fetched for one gather
  Tag: record
    line: Line;
    gid: Gid;
  end;

  SlotState: enum { Free, Waiting, Filled };

  Slot: record
    state: SlotState;
    tag: Tag;
    received: array[Beat] of boolean;
    data: array[Beat] of Tag;
  end;

  Request: record
    owed: array[Beat] of boolean;
    tag: Tag;
  end;

  Lookup: record
    gid: Gid;
    line: Line;
    hit: boolean;
    slot: SlotIndex;
    last: boolean;
  end;

  TableEntry: record
    valid: boolean;
    line: Line;
    gid: Gid;
    slot: SlotIndex;
  end;

  QueueEntry: record
    gid: Gid;
    line: Line;
    slot: SlotIndex;
    filled: boolean;
  end;

  Gather: record
    active: boolean;
    count: ElementCount;
    entered: ElementCount;
    remaining: ElementCount;
  end;

var
  gather: array[Gid] of Gather;
  nextGid: Gid;

  window: array[0..WINDOW-1] of Lookup;
  windowCount: 0..WINDOW;

  table: array[0..TABLE-1] of TableEntry;
  tableNext: 0..TABLE-1;

  -- Slots are numbered from the release pointer: slot 0 is the oldest in use and the next
  -- allocation takes slot used[b]. A release renumbers the bank, so that states which differ only
  -- in the pointer position are one state.
  slot: array[Bank] of array[SlotIndex] of Slot;
  used: array[Bank] of SlotCount;

  l2: array[Bank] of array[SlotIndex] of Request;

  queue: array[Bank] of array[0..QUEUE-1] of QueueEntry;
  queueCount: array[Bank] of 0..QUEUE;

-- helpers

function otherGid(g: Gid): Gid;
begin
  for h: Gid do
    if h != g then
      return h;
    end;
  end;
  error "no second gid";
end;

-- with two contexts and alternating ids, the next id is the older one whenever it is in use
function oldest(): Gid;
begin
  if gather[nextGid].active then
    return nextGid;
  end;
  return otherGid(nextGid);
end;

function feeding(g: Gid): boolean;
begin
  return gather[g].active & gather[g].entered < gather[g].count;
end;

function canFeed(): boolean;
begin
  return feeding(oldest()) | feeding(otherGid(oldest()));
end;

function feedGid(): Gid;
begin
  if feeding(oldest()) then
    return oldest();
  end;
  return otherGid(oldest());
end;

procedure SetTag(var t: Tag; g: Gid; l: Line);
begin
  t.line := l;
  t.gid := g;
end;

function isTag(t: Tag; g: Gid; l: Line): boolean;
begin
  return t.line = l & t.gid = g;
end;

function tableNames(b: Bank; s: SlotIndex): boolean;
begin
  return exists i: 0..TABLE-1 do
    table[i].valid & table[i].line.bank = b & table[i].slot = s
  end;
end;

function windowNames(b: Bank; s: SlotIndex): boolean;
begin
  return exists i: 0..WINDOW-1 do
    i < windowCount & window[i].hit & window[i].line.bank = b & window[i].slot = s
  end;
end;

function queueNames(b: Bank; s: SlotIndex): boolean;
begin
  return exists i: 0..QUEUE-1 do
    i < queueCount[b] & queue[b][i].slot = s
  end;
end;

function gatherInWindow(g: Gid): boolean;
begin
  return exists i: 0..WINDOW-1 do
    i < windowCount & window[i].gid = g
  end;
end;

-- group A is the first element, group B the first element of another bank
function eligible(i: 0..WINDOW-1): boolean;
begin
  if i >= windowCount then
    return false;
  end;
  if i = 0 then
    return true;
  end;
  if window[i].line.bank = window[0].line.bank then
    return false;
  end;
  return forall j: 1..WINDOW-1 do
    j >= i | window[j].line.bank = window[0].line.bank
  end;
end;

-- slot messages

procedure Allocate(b: Bank; s: SlotIndex; g: Gid; l: Line);
begin
  switch slot[b][s].state
  case Free:
    if exists k: Beat do l2[b][s].owed[k] end then
      error "identifier reused before both beats of its previous fill";
    end;
    slot[b][s].state := Waiting;
    SetTag(slot[b][s].tag, g, l);
    for k: Beat do
      slot[b][s].received[k] := false;
      l2[b][s].owed[k] := true;
    end;
    l2[b][s].tag := slot[b][s].tag;
  else
    error "slot allocated to two lines at once";
  end;
end;

procedure FillBeat(b: Bank; s: SlotIndex; k: Beat; fromRequest: boolean);
begin
  switch slot[b][s].state
  case Waiting:
    if slot[b][s].received[k] then
      if fromRequest then
        error "beat of an outstanding request arrives for a beat already written";
      end;
    else
      if !fromRequest then
        error "stale beat accepted";
      end;
      slot[b][s].received[k] := true;
      slot[b][s].data[k] := l2[b][s].tag;
      if forall j: Beat do slot[b][s].received[j] end then
        slot[b][s].state := Filled;
        for i: 0..QUEUE-1 do
          if i < queueCount[b] & queue[b][i].slot = s then
            queue[b][i].filled := true;
          end;
        end;
      end;
    end;
  case Free, Filled:
    if fromRequest then
      error "beat of an outstanding request arrives for a slot that is not waiting";
    end;
  end;
end;

procedure Read(b: Bank; s: SlotIndex; g: Gid; l: Line);
begin
  switch slot[b][s].state
  case Filled:
    if !isTag(slot[b][s].tag, g, l) then
      error "element reads a slot allocated to another line or gather";
    end;
    for k: Beat do
      if !isTag(slot[b][s].data[k], g, l) then
        error "element reads data of another line or gather";
      end;
    end;
  else
    error "element reads a slot that is not filled";
  end;
end;

procedure Release(b: Bank);
begin
  switch slot[b][0].state
  case Filled:
    if tableNames(b, 0) | windowNames(b, 0) | queueNames(b, 0) then
      error "slot released while referenced";
    end;
    if exists k: Beat do l2[b][0].owed[k] end then
      error "slot released before both beats of its fill";
    end;
  else
    error "release of a slot that is not filled";
  end;

  for s: SlotIndex do
    if s + 1 < SLOTS then
      slot[b][s] := slot[b][s + 1];
      l2[b][s] := l2[b][s + 1];
    end;
  end;
  undefine slot[b][SLOTS - 1];
  slot[b][SLOTS - 1].state := Free;
  undefine l2[b][SLOTS - 1];
  for k: Beat do
    l2[b][SLOTS - 1].owed[k] := false;
  end;

  for i: 0..TABLE-1 do
    if table[i].valid & table[i].line.bank = b then
      table[i].slot := table[i].slot - 1;
    end;
  end;
  for i: 0..WINDOW-1 do
    if i < windowCount & window[i].hit & window[i].line.bank = b then
      window[i].slot := window[i].slot - 1;
    end;
  end;
  for i: 0..QUEUE-1 do
    if i < queueCount[b] then
      queue[b][i].slot := queue[b][i].slot - 1;
    end;
  end;
end;

-- coalescer bookkeeping

procedure RemoveLookup(i: 0..WINDOW-1);
begin
  for j: 0..WINDOW-2 do
    if j >= i & j + 1 < windowCount then
      window[j] := window[j + 1];
    end;
  end;
  windowCount := windowCount - 1;
  undefine window[windowCount];
end;

procedure InvalidateGather(g: Gid);
begin
  for i: 0..TABLE-1 do
    if table[i].valid & table[i].gid = g then
      table[i].valid := false;
      undefine table[i].line;
      undefine table[i].gid;
      undefine table[i].slot;
    end;
  end;
end;

procedure Complete(g: Gid);
begin
  if g != oldest() then
    error "gathers complete out of order";
  end;
  if gather[g].entered != gather[g].count | gatherInWindow(g) then
    error "gather completes with elements still in the coalescer";
  end;
  gather[g].active := false;
  undefine gather[g].count;
  undefine gather[g].entered;
  undefine gather[g].remaining;
end;

-- release in circular order

-- A slot that meets the release rule keeps meeting it, because nothing can name it again, so
-- releasing it at once covers every later release.
function releasable(b: Bank): boolean;
begin
  return used[b] > 0
    & slot[b][0].state = Filled
    & !tableNames(b, 0)
    & !(PIN_WINDOW & windowNames(b, 0))
    & !queueNames(b, 0);
end;

procedure Settle();
begin
  for b: Bank do
    while releasable(b) do
      Release(b);
      used[b] := used[b] - 1;
    end;
  end;
end;

startstate
begin
  for g: Gid do
    gather[g].active := false;
    undefine gather[g].count;
    undefine gather[g].entered;
    undefine gather[g].remaining;
  end;
  undefine nextGid;
  for g: Gid do
    nextGid := g;
  end;

  undefine window;
  windowCount := 0;

  undefine table;
  for i: 0..TABLE-1 do
    table[i].valid := false;
  end;
  tableNext := 0;

  undefine slot;
  undefine l2;
  for b: Bank do
    for s: SlotIndex do
      slot[b][s].state := Free;
      for k: Beat do
        l2[b][s].owed[k] := false;
      end;
    end;
    used[b] := 0;
  end;

  undefine queue;
  for b: Bank do
    queueCount[b] := 0;
  end;
end;

-- gather accepted

ruleset n: ElementCount do
  rule "accept gather"
    !gather[nextGid].active
  ==>
  begin
    -- a gid is reused only after every reference of its previous gather is gone
    if exists i: 0..TABLE-1 do table[i].valid & table[i].gid = nextGid end then
      error "table holds lines of an earlier gather with this gid";
    end;
    if gatherInWindow(nextGid)
       | exists b: Bank do exists i: 0..QUEUE-1 do i < queueCount[b] & queue[b][i].gid = nextGid end end then
      error "elements of an earlier gather with this gid are still held";
    end;
    gather[nextGid].active := true;
    gather[nextGid].count := n;
    gather[nextGid].entered := 0;
    gather[nextGid].remaining := n;
    nextGid := otherGid(nextGid);
  end;
end;

-- table lookup (stage 2)

ruleset bank: Bank; local: Local do
  rule "lookup"
    windowCount < WINDOW & canFeed()
  ==>
  var g: Gid;
      l: Line;
  begin
    g := feedGid();
    l.bank := bank;
    l.local := local;
    window[windowCount].gid := g;
    window[windowCount].line := l;
    window[windowCount].hit := false;
    for i: 0..TABLE-1 do
      if table[i].valid & table[i].gid = g & table[i].line = l then
        window[windowCount].hit := true;
        window[windowCount].slot := table[i].slot;
      end;
    end;
    gather[g].entered := gather[g].entered + 1;
    window[windowCount].last := gather[g].entered = gather[g].count;
    windowCount := windowCount + 1;
  end;
end;

-- group formed, request-queue entry written (stage 3)

ruleset i: 0..WINDOW-1 do
  rule "group"
    eligible(i)
    & queueCount[window[i].line.bank] < QUEUE
    & (window[i].hit | used[window[i].line.bank] < SLOTS)
  ==>
  var e: Lookup;
      b: Bank;
      s: SlotIndex;
      q: 0..QUEUE;
  begin
    e := window[i];
    b := e.line.bank;

    if e.hit then
      s := e.slot;
    else
      s := used[b];
      Allocate(b, s, e.gid, e.line);
      used[b] := used[b] + 1;

      table[tableNext].valid := true;
      table[tableNext].line := e.line;
      table[tableNext].gid := e.gid;
      table[tableNext].slot := s;
      tableNext := (tableNext + 1) % TABLE;

      for j: 0..WINDOW-1 do
        if j < windowCount & j != i & !window[j].hit & window[j].gid = e.gid & window[j].line = e.line then
          window[j].hit := true;
          window[j].slot := s;
        end;
      end;
    end;

    q := queueCount[b];
    queue[b][q].gid := e.gid;
    queue[b][q].line := e.line;
    queue[b][q].slot := s;
    queue[b][q].filled := slot[b][s].state = Filled;
    queueCount[b] := q + 1;

    RemoveLookup(i);

    if LEAVE_ON_EMPTY then
      if gather[e.gid].entered = gather[e.gid].count & !gatherInWindow(e.gid) then
        InvalidateGather(e.gid);
      end;
    else
      if e.last then
        InvalidateGather(e.gid);
      end;
    end;

    Settle();
  end;
end;

-- L2 fill beats, in any order

ruleset b: Bank; s: SlotIndex; k: Beat do
  rule "fill beat"
    l2[b][s].owed[k]
  ==>
  begin
    l2[b][s].owed[k] := false;
    FillBeat(b, s, k, true);
    Settle();
  end;
end;

-- A stale or repeated beat changes nothing, so one identifier per bank stands for all: the oldest
-- slot in use, which is free, waiting or filled at some time.
ruleset b: Bank; k: Beat do
  rule "stale beat"
    !(slot[b][0].state = Waiting & !slot[b][0].received[k])
  ==>
  begin
    FillBeat(b, 0, k, false);
  end;
end;

-- grant of one queue entry

ruleset b: Bank; i: 0..QUEUE-1 do
  rule "read"
    i < queueCount[b]
    & queue[b][i].filled
    & gather[oldest()].active
    & queue[b][i].gid = oldest()
  ==>
  var g: Gid;
  begin
    g := queue[b][i].gid;
    Read(b, queue[b][i].slot, g, queue[b][i].line);

    for j: 0..QUEUE-2 do
      if j >= i & j + 1 < queueCount[b] then
        queue[b][j] := queue[b][j + 1];
      end;
    end;
    queueCount[b] := queueCount[b] - 1;
    undefine queue[b][queueCount[b]];

    gather[g].remaining := gather[g].remaining - 1;
    if gather[g].remaining = 0 then
      Complete(g);
    end;
    Settle();
  end;
end;

rule "null write"
  gather[oldest()].active & gather[oldest()].count = 0
==>
begin
  Complete(oldest());
end;

-- properties

invariant "slots in use run from the release pointer to the allocation pointer"
  forall b: Bank do
    forall s: SlotIndex do
      (slot[b][s].state = Free) = (s >= used[b])
    end
  end;

invariant "queue entries name a slot allocated to their own line and gather"
  forall b: Bank do
    forall i: 0..QUEUE-1 do
      i < queueCount[b] ->
        (slot[b][queue[b][i].slot].state != Free
         & isTag(slot[b][queue[b][i].slot].tag, queue[b][i].gid, queue[b][i].line)
         & queue[b][i].filled = (slot[b][queue[b][i].slot].state = Filled))
    end
  end;

invariant "table entries name a slot allocated to their line in a live gather"
  forall i: 0..TABLE-1 do
    table[i].valid ->
      (gather[table[i].gid].active
       & slot[table[i].line.bank][table[i].slot].state != Free
       & isTag(slot[table[i].line.bank][table[i].slot].tag, table[i].gid, table[i].line))
  end;

invariant "elements past the lookup hold a slot allocated to their line and gather"
  forall i: 0..WINDOW-1 do
    (i < windowCount & window[i].hit) ->
      (slot[window[i].line.bank][window[i].slot].state != Free
       & isTag(slot[window[i].line.bank][window[i].slot].tag, window[i].gid, window[i].line))
  end;

liveness "every gather completes"
  forall g: Gid do
    !gather[g].active
  end;
