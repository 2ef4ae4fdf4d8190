-- Coalescer stages 2 and 3, request-queue mirror, arbiter and fill path, one rule per clock cycle

const
  SLOTS: 3;       -- per bank, at least TABLE + WINDOW or a window element can pin the release pointer
  TABLE: 1;       -- one entry, so that every allocation evicts and hits in flight lose their entry
  WINDOW: 2;      -- elements per coalescer batch (stage 2) and window (stage 3)
  QUEUE: 2;       -- request-queue entries per bank
  L2QUEUE: 2;     -- L2 request queue; groups need room for two lines
  BUFFER: 1;      -- return buffer ahead of the port register
  CREDITS: 2;     -- BUFFER + 1
  DAQ: 2;
  ELEMENTS: 3;    -- active elements per gather
  LIVE: 3;        -- active elements of the two gathers held together

  -- rules under test, each set to false in one of the fault runs
  BYPASS_GID: true;          -- the stage 3 bypass compares the gid as well as the line
  LEAVE_ON_EMPTY: true;      -- table entries go when the window that held the last element empties
  INVALIDATE_WRITTEN: true;  -- that invalidation also covers entries written in the same cycle
  HIT_SEES_FILL: true;       -- a hit entry also takes the fill that completes its slot in that cycle
  PIN_STAGE2: true;          -- stage 2 hits pin their slot
  PIN_STAGE3: true;          -- stage 3 hits pin their slot
  FILL_EXCLUSION: true;      -- no grant that reads the SRAM pair written by the beat in P1
  START_GATE: true;          -- the arbiter waits for gather_start of the oldest gather

type
  Bank: scalarset(2);
  Local: scalarset(1);       -- lines per bank
  Lane: scalarset(2);
  Pair: scalarset(2);        -- SRAM pair, also the fill beat that writes it
  Gid: scalarset(2);
  SlotIndex: 0..SLOTS-1;
  ElementCount: 0..ELEMENTS;

  Line: record
    bank: Bank;
    local: Local;
  end;

  Element: record
    gid: Gid;
    line: Line;
    lane: Lane;
    pair: Pair;                    -- SRAM pair that holds the element's word
    last: boolean;
  end;

  Held: record
    valid: boolean;
    e: Element;
    hit: boolean;
    slot: SlotIndex;
  end;

  Allocation: record
    valid: boolean;
    line: Line;
    gid: Gid;
    slot: SlotIndex;
  end;

  Slot: record
    allocated: boolean;
    line: Line;                    -- line and gather it was allocated for
    gid: Gid;
    received: array[Pair] of boolean;
    written: array[Pair] of boolean;   -- SRAM contents belong to this allocation
    owed: array[Pair] of boolean;      -- L2 has taken the request and owes the beat
  end;

  Entry: record
    gid: Gid;
    line: Line;
    slot: SlotIndex;
    lanes: array[Lane] of boolean;
    ram: array[Pair] of boolean;
    filled: boolean;
  end;

  Grant: record
    valid: boolean;
    line: Line;
    gid: Gid;
    slot: SlotIndex;
    ram: array[Pair] of boolean;
  end;

  Id: record
    bank: Bank;
    slot: SlotIndex;
  end;

  Beat: record
    valid: boolean;
    bank: Bank;
    slot: SlotIndex;
    half: Pair;
  end;

  Members: array[0..WINDOW-1] of boolean;

  -- stage 3 decisions of one cycle: refreshed hits and groups A and B
  Choice: record
    hit: array[0..WINDOW-1] of boolean;
    slot: array[0..WINDOW-1] of SlotIndex;
    first: array[0..1] of 0..WINDOW;
    member: array[0..1] of Members;
    formed: array[0..1] of boolean;
  end;

  -- gather_start comes two edges after acceptance
  Phase: enum { Free, Accepted, Counting, Started };

  Gather: record
    phase: Phase;
    count: ElementCount;
    pushed: ElementCount;
    remaining: ElementCount;
  end;

var
  gather: array[Gid] of Gather;
  nextGid: Gid;

  daq: array[0..DAQ-1] of Element;
  daqCount: 0..DAQ;

  stage2: array[0..WINDOW-1] of Element;
  stage2Count: 0..WINDOW;

  window: array[0..WINDOW-1] of Held;
  windowLast: boolean;
  stage2Loads: boolean;      -- stage 2 takes a batch at the next edge (a function of the state)

  bypass: array[0..1] of Allocation;
  table: array[0..TABLE-1] of Allocation;
  tableNext: 0..TABLE-1;

  -- Slots are numbered from the release pointer: slot 0 is the oldest in use and the next
  -- allocation takes slot used[b]. A release renumbers the bank, so that states which differ only
  -- in the pointer position are one state.
  slot: array[Bank] of array[SlotIndex] of Slot;
  used: array[Bank] of 0..SLOTS;

  mirror: array[Bank] of array[0..QUEUE-1] of Entry;
  mirrorCount: array[Bank] of 0..QUEUE;

  l2queue: array[0..L2QUEUE-1] of Id;
  l2queueCount: 0..L2QUEUE;
  l2portValid: boolean;
  l2port: Id;

  p1: Beat;
  p2: Beat;

  lanePriority: array[Lane] of Bank;
  credits: 0..CREDITS;
  grant: array[Bank] of Grant;
  return5: boolean;
  return6: boolean;
  return7: boolean;
  bufferCount: 0..BUFFER;
  rfValid: boolean;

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

function otherBank(b: Bank): Bank;
begin
  for c: Bank do
    if c != b then
      return c;
    end;
  end;
  error "no second bank";
end;

function active(g: Gid): boolean;
begin
  return gather[g].phase != Free;
end;

function oldest(): Gid;
begin
  if active(nextGid) then
    return nextGid;
  end;
  return otherGid(nextGid);
end;

function filled(b: Bank; s: SlotIndex): boolean;
begin
  return forall k: Pair do slot[b][s].received[k] end;
end;

function tableHit(e: Element; var s: SlotIndex): boolean;
var hit: boolean;
begin
  hit := false;
  for i: 0..TABLE-1 do
    if table[i].valid & table[i].gid = e.gid & table[i].line = e.line then
      hit := true;
      s := table[i].slot;
    end;
  end;
  return hit;
end;

function bypassHit(e: Element; var s: SlotIndex): boolean;
var hit: boolean;
begin
  hit := false;
  for i: 0..1 do
    if bypass[i].valid & bypass[i].line = e.line & (bypass[i].gid = e.gid | !BYPASS_GID) then
      hit := true;
      s := bypass[i].slot;
    end;
  end;
  return hit;
end;

function tableNames(b: Bank; s: SlotIndex): boolean;
begin
  return exists i: 0..TABLE-1 do
    table[i].valid & table[i].line.bank = b & table[i].slot = s
  end;
end;

function stage2Names(b: Bank; s: SlotIndex): boolean;
var t: SlotIndex;
begin
  for i: 0..WINDOW-1 do
    if i < stage2Count & stage2[i].line.bank = b then
      if tableHit(stage2[i], t) then
        if t = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function windowNames(b: Bank; s: SlotIndex): boolean;
begin
  return exists i: 0..WINDOW-1 do
    window[i].valid & window[i].hit & window[i].e.line.bank = b & window[i].slot = s
  end;
end;

function mirrorNames(b: Bank; s: SlotIndex): boolean;
begin
  return exists i: 0..QUEUE-1 do
    i < mirrorCount[b] & mirror[b][i].slot = s
  end;
end;

function gidHeld(g: Gid): boolean;
begin
  return (exists i: 0..DAQ-1 do i < daqCount & daq[i].gid = g end)
    | (exists i: 0..WINDOW-1 do i < stage2Count & stage2[i].gid = g end)
    | (exists i: 0..WINDOW-1 do window[i].valid & window[i].e.gid = g end)
    | (exists i: 0..1 do bypass[i].valid & bypass[i].gid = g end)
    | (exists i: 0..TABLE-1 do table[i].valid & table[i].gid = g end)
    | (exists b: Bank do exists i: 0..QUEUE-1 do i < mirrorCount[b] & mirror[b][i].gid = g end end);
end;

-- stage 3: hit refresh against the previous cycle's allocations, then up to two groups
procedure ChooseGroups(var choice: Choice);
var
  taken: array[Lane] of boolean;
  t: SlotIndex;
  b: Bank;
begin
  for i: 0..WINDOW-1 do
    choice.hit[i] := false;
    if window[i].valid then
      if window[i].hit then
        choice.hit[i] := true;
        choice.slot[i] := window[i].slot;
      elsif bypassHit(window[i].e, t) then
        choice.hit[i] := true;
        choice.slot[i] := t;
      end;
    end;
  end;

  -- group A: the first element's line; group B: the first element of another bank
  choice.first[0] := WINDOW;
  choice.first[1] := WINDOW;
  for i: 0..WINDOW-1 do
    if window[i].valid then
      if choice.first[0] = WINDOW then
        choice.first[0] := i;
      elsif choice.first[1] = WINDOW & window[i].e.line.bank != window[choice.first[0]].e.line.bank then
        choice.first[1] := i;
      end;
    end;
  end;

  -- members: elements of the group's line, first element per lane
  for g: 0..1 do
    choice.formed[g] := false;
    for i: 0..WINDOW-1 do
      choice.member[g][i] := false;
    end;
    if choice.first[g] < WINDOW then
      for k: Lane do
        taken[k] := false;
      end;
      for i: 0..WINDOW-1 do
        if window[i].valid & window[i].e.line = window[choice.first[g]].e.line & !taken[window[i].e.lane] then
          choice.member[g][i] := true;
          taken[window[i].e.lane] := true;
          if choice.hit[i] != choice.hit[choice.first[g]] then
            error "elements of one line disagree on the hit";
          end;
        end;
      end;
      b := window[choice.first[g]].e.line.bank;
      choice.formed[g] := mirrorCount[b] < QUEUE
        & (choice.hit[choice.first[g]] | used[b] < SLOTS)
        & L2QUEUE - l2queueCount >= 2;
    end;
  end;
end;

function windowEmpties(): boolean;
var choice: Choice;
begin
  ChooseGroups(choice);
  return forall i: 0..WINDOW-1 do
    !window[i].valid | (choice.formed[0] & choice.member[0][i]) | (choice.formed[1] & choice.member[1][i])
  end;
end;

-- release of slot 0: the bank is renumbered and every reference moves down by one
procedure Shift(var s: SlotIndex);
begin
  if s = 0 then
    error "slot released while referenced";
  end;
  s := s - 1;
end;

procedure Renumber(b: Bank);
begin
  if exists k: Pair do slot[b][0].owed[k] end then
    error "slot released before both beats of its fill";
  end;
  for s: SlotIndex do
    if s + 1 < SLOTS then
      slot[b][s] := slot[b][s + 1];
    end;
  end;
  undefine slot[b][SLOTS - 1];
  slot[b][SLOTS - 1].allocated := false;
  for k: Pair do
    slot[b][SLOTS - 1].owed[k] := false;
  end;
  used[b] := used[b] - 1;

  for i: 0..TABLE-1 do
    if table[i].valid & table[i].line.bank = b then
      Shift(table[i].slot);
    end;
  end;
  for i: 0..1 do
    if bypass[i].valid & bypass[i].line.bank = b then
      Shift(bypass[i].slot);
    end;
  end;
  for i: 0..WINDOW-1 do
    if window[i].valid & window[i].hit & window[i].e.line.bank = b then
      Shift(window[i].slot);
    end;
  end;
  for i: 0..QUEUE-1 do
    if i < mirrorCount[b] then
      Shift(mirror[b][i].slot);
    end;
  end;
  if grant[b].valid then
    Shift(grant[b].slot);
  end;
  for i: 0..L2QUEUE-1 do
    if i < l2queueCount & l2queue[i].bank = b then
      Shift(l2queue[i].slot);
    end;
  end;
  if l2portValid & l2port.bank = b then
    Shift(l2port.slot);
  end;
  if p1.valid & p1.bank = b then
    Shift(p1.slot);
  end;
  if p2.valid & p2.bank = b then
    Shift(p2.slot);
  end;
end;

-- one clock cycle

procedure Clock(beat: Beat; rfReady: boolean);
var
  nSlot: array[Bank] of array[SlotIndex] of Slot;
  released: array[Bank] of boolean;
  nUsed: array[Bank] of 0..SLOTS;
  work: array[Bank] of array[0..QUEUE-1] of Entry;
  keep: array[Bank] of array[0..QUEUE-1] of boolean;
  nMirror: array[Bank] of array[0..QUEUE-1] of Entry;
  nMirrorCount: array[Bank] of 0..QUEUE;
  nTable: array[0..TABLE-1] of Allocation;
  nTableNext: 0..TABLE-1;
  nBypass: array[0..1] of Allocation;
  nWindow: array[0..WINDOW-1] of Held;
  nWindowLast: boolean;
  nL2queue: array[0..L2QUEUE-1] of Id;
  nL2queueCount: 0..L2QUEUE;
  nGrant: array[Bank] of Grant;
  nGather: array[Gid] of Gather;

  completes: boolean;
  oldestGid: Gid;
  granting: boolean;
  anyLane: boolean;
  candidate: array[Bank] of boolean;
  pick: array[Bank] of 0..QUEUE-1;
  won: array[Bank] of array[Lane] of boolean;
  requests: array[Bank] of boolean;
  winner: Bank;
  lanes: 0..2;
  accepted: boolean;
  total: 0..BUFFER + 2;

  choice: Choice;
  written: array[0..TABLE-1] of boolean;
  b: Bank;
  s: SlotIndex;
  q: 0..QUEUE;
  allocations: 0..2;
  leaving: boolean;
  leavingGid: Gid;
  windowEmpty: boolean;
  t: SlotIndex;
  take: 0..WINDOW;
  stage2Free: boolean;
begin
  nSlot := slot;
  nUsed := used;
  nTable := table;
  nTableNext := tableNext;
  nGather := gather;
  for c: Bank do
    nGrant[c].valid := false;
    undefine nGrant[c].line;
    undefine nGrant[c].gid;
    undefine nGrant[c].slot;
    undefine nGrant[c].ram;
  end;

  -- partition: SRAM read for the grant register, SRAM write from the fill register
  for c: Bank do
    if grant[c].valid then
      if !slot[c][grant[c].slot].allocated
         | slot[c][grant[c].slot].line != grant[c].line
         | slot[c][grant[c].slot].gid != grant[c].gid then
        error "grant reads a slot allocated to another line or gather";
      end;
      for k: Pair do
        if grant[c].ram[k] then
          if !slot[c][grant[c].slot].written[k] then
            error "grant reads an SRAM pair before the fill wrote it";
          end;
          if p2.valid & p2.bank = c & p2.half = k then
            error "fill write and read hit one SRAM pair in the same cycle";
          end;
        end;
      end;
    end;
  end;
  if p2.valid then
    if !slot[p2.bank][p2.slot].allocated then
      error "fill write into a free slot";
    end;
    nSlot[p2.bank][p2.slot].written[p2.half] := true;
  end;

  -- fill path P1: decode, beat bit, mirror filled
  completes := false;
  work := mirror;
  if p1.valid then
    if !slot[p1.bank][p1.slot].allocated | slot[p1.bank][p1.slot].received[p1.half] then
      error "beat of an outstanding request is dropped";
    end;
    nSlot[p1.bank][p1.slot].received[p1.half] := true;
    completes := forall k: Pair do k = p1.half | slot[p1.bank][p1.slot].received[k] end;
    if completes then
      for i: 0..QUEUE-1 do
        if i < mirrorCount[p1.bank] & mirror[p1.bank][i].slot = p1.slot then
          work[p1.bank][i].filled := true;
        end;
      end;
    end;
  end;

  -- arbiter (cycle 4)
  oldestGid := oldest();
  granting := false;
  for c: Bank do
    candidate[c] := false;
    for k: Lane do
      won[c][k] := false;
    end;
    for i: 0..QUEUE-1 do
      keep[c][i] := i < mirrorCount[c];
    end;
  end;
  if active(oldestGid) & (gather[oldestGid].phase = Started | !START_GATE) & credits > 0 then
    if gather[oldestGid].remaining = 0 then
      granting := true;
      nGather[oldestGid].phase := Free;
    else
      for c: Bank do
        for i: 0..QUEUE-1 do
          if !candidate[c] & i < mirrorCount[c] then
            if mirror[c][i].gid = oldestGid & mirror[c][i].filled
               & !(FILL_EXCLUSION & p1.valid & p1.bank = c & mirror[c][i].ram[p1.half]) then
              candidate[c] := true;
              pick[c] := i;
            end;
          end;
        end;
      end;

      lanes := 0;
      for k: Lane do
        for c: Bank do
          requests[c] := candidate[c] & mirror[c][pick[c]].lanes[k];
        end;
        if exists c: Bank do requests[c] end then
          if requests[lanePriority[k]] then
            winner := lanePriority[k];
          else
            winner := otherBank(lanePriority[k]);
          end;
          won[winner][k] := true;
          lanePriority[k] := otherBank(winner);
          lanes := lanes + 1;
        end;
      end;

      if lanes > 0 then
        granting := true;
        for c: Bank do
          anyLane := exists k: Lane do won[c][k] end;
          if anyLane then
            nGrant[c].valid := true;
            nGrant[c].line := mirror[c][pick[c]].line;
            nGrant[c].gid := mirror[c][pick[c]].gid;
            nGrant[c].slot := mirror[c][pick[c]].slot;
            nGrant[c].ram := mirror[c][pick[c]].ram;
            for k: Lane do
              if won[c][k] then
                work[c][pick[c]].lanes[k] := false;
              end;
            end;
            keep[c][pick[c]] := exists k: Lane do work[c][pick[c]].lanes[k] end;
          end;
        end;
        if lanes > gather[oldestGid].remaining then
          error "element granted twice";
        end;
        nGather[oldestGid].remaining := gather[oldestGid].remaining - lanes;
        if nGather[oldestGid].remaining = 0 then
          nGather[oldestGid].phase := Free;
        end;
      end;
    end;
  end;

  -- return path and credits
  accepted := rfValid & rfReady;
  total := bufferCount + (rfValid ? 1 : 0) - (accepted ? 1 : 0) + (return7 ? 1 : 0);
  if total > BUFFER + 1 then
    error "return buffer overflows";
  end;
  credits := credits - (granting ? 1 : 0) + (accepted ? 1 : 0);

  -- release, one slot per bank in circular order
  for c: Bank do
    released[c] := used[c] > 0
      & filled(c, 0)
      & !tableNames(c, 0)
      & !(PIN_STAGE2 & stage2Names(c, 0))
      & !(PIN_STAGE3 & windowNames(c, 0))
      & !mirrorNames(c, 0);
  end;

  -- stage 3
  ChooseGroups(choice);
  nWindow := window;
  for i: 0..WINDOW-1 do
    if window[i].valid then
      nWindow[i].hit := choice.hit[i];
      if choice.hit[i] then
        nWindow[i].slot := choice.slot[i];
      end;
    end;
  end;
  for j: 0..1 do
    nBypass[j].valid := false;
    undefine nBypass[j].line;
    undefine nBypass[j].gid;
    undefine nBypass[j].slot;
  end;
  allocations := 0;
  leaving := false;
  for i: 0..TABLE-1 do
    written[i] := false;
  end;

  -- L2 takes every request at once, so the queue head moves to the port register each cycle
  nL2queue := l2queue;
  nL2queueCount := l2queueCount;
  if l2queueCount > 0 then
    for i: 0..L2QUEUE-2 do
      if i + 1 < l2queueCount then
        nL2queue[i] := l2queue[i + 1];
      end;
    end;
    nL2queueCount := l2queueCount - 1;
    undefine nL2queue[nL2queueCount];
  end;

  for c: Bank do
    nMirrorCount[c] := 0;
    undefine nMirror[c];
    for i: 0..QUEUE-1 do
      if keep[c][i] then
        nMirror[c][nMirrorCount[c]] := work[c][i];
        nMirrorCount[c] := nMirrorCount[c] + 1;
      end;
    end;
  end;

  for g: 0..1 do
    if choice.formed[g] then
      b := window[choice.first[g]].e.line.bank;
      if choice.hit[choice.first[g]] then
        s := choice.slot[choice.first[g]];
      else
        s := used[b];
        if slot[b][s].allocated then
          error "slot allocated to two lines at once";
        end;
        if (exists k: Pair do slot[b][s].owed[k] end)
           | (p1.valid & p1.bank = b & p1.slot = s) | (p2.valid & p2.bank = b & p2.slot = s)
           | (exists i: 0..L2QUEUE-1 do i < l2queueCount & l2queue[i].bank = b & l2queue[i].slot = s end) then
          error "identifier reused before both beats of its previous fill";
        end;
        nSlot[b][s].allocated := true;
        nSlot[b][s].line := window[choice.first[g]].e.line;
        nSlot[b][s].gid := window[choice.first[g]].e.gid;
        for k: Pair do
          nSlot[b][s].received[k] := false;
          nSlot[b][s].written[k] := false;
        end;
        nUsed[b] := nUsed[b] + 1;

        nL2queue[nL2queueCount].bank := b;
        nL2queue[nL2queueCount].slot := s;
        nL2queueCount := nL2queueCount + 1;

        written[nTableNext] := true;
        nTable[nTableNext].valid := true;
        nTable[nTableNext].line := window[choice.first[g]].e.line;
        nTable[nTableNext].gid := window[choice.first[g]].e.gid;
        nTable[nTableNext].slot := s;
        nTableNext := (nTableNext + 1) % TABLE;

        nBypass[allocations] := nTable[(nTableNext + TABLE - 1) % TABLE];
        allocations := allocations + 1;
      end;

      q := nMirrorCount[b];
      nMirror[b][q].gid := window[choice.first[g]].e.gid;
      nMirror[b][q].line := window[choice.first[g]].e.line;
      nMirror[b][q].slot := s;
      for k: Lane do
        nMirror[b][q].lanes[k] := false;
      end;
      for k: Pair do
        nMirror[b][q].ram[k] := false;
      end;
      for i: 0..WINDOW-1 do
        if choice.member[g][i] then
          nMirror[b][q].lanes[window[i].e.lane] := true;
          nMirror[b][q].ram[window[i].e.pair] := true;
          nWindow[i].valid := false;
          undefine nWindow[i].e;
          undefine nWindow[i].hit;
          undefine nWindow[i].slot;
          if window[i].e.last then
            leaving := true;
          end;
        end;
      end;
      if choice.hit[choice.first[g]] then
        nMirror[b][q].filled := filled(b, s)
          | (HIT_SEES_FILL & completes & p1.bank = b & p1.slot = s);
      else
        nMirror[b][q].filled := false;
      end;
      nMirrorCount[b] := q + 1;
    end;
  end;

  -- the gather leaves the coalescer: its table entries can no longer be hit
  windowEmpty := forall i: 0..WINDOW-1 do !nWindow[i].valid end;
  if LEAVE_ON_EMPTY then
    leaving := windowEmpty & windowLast & exists i: 0..WINDOW-1 do window[i].valid end;
  end;
  if leaving then
    for i: 0..WINDOW-1 do
      if window[i].valid then
        leavingGid := window[i].e.gid;
      end;
    end;
    for i: 0..TABLE-1 do
      if nTable[i].valid & nTable[i].gid = leavingGid & (INVALIDATE_WRITTEN | !written[i]) then
        nTable[i].valid := false;
        undefine nTable[i].line;
        undefine nTable[i].gid;
        undefine nTable[i].slot;
      end;
    end;
  end;

  -- stage 2 to stage 3 when the window empties, DAQ to stage 2
  nWindowLast := windowLast & !windowEmpty;
  stage2Free := stage2Count = 0;
  if windowEmpty & stage2Count > 0 then
    for i: 0..WINDOW-1 do
      if i < stage2Count then
        nWindow[i].valid := true;
        nWindow[i].e := stage2[i];
        nWindow[i].hit := tableHit(stage2[i], t);
        if nWindow[i].hit then
          nWindow[i].slot := t;
        end;
        if stage2[i].last then
          nWindowLast := true;
        end;
      end;
    end;
    stage2Free := true;
  end;
  if stage2Free then
    take := 0;
    for i: 0..DAQ-1 do
      if i < daqCount & take = i & i < WINDOW then
        if daq[i].gid = daq[0].gid & (i = 0 | !daq[i - 1].last) then
          take := i + 1;
        end;
      end;
    end;
    undefine stage2;
    for i: 0..WINDOW-1 do
      if i < take then
        stage2[i] := daq[i];
      end;
    end;
    stage2Count := take;
    for i: 0..DAQ-1 do
      if i + take < daqCount then
        daq[i] := daq[i + take];
      end;
    end;
    daqCount := daqCount - take;
    for i: 0..DAQ-1 do
      if i >= daqCount then
        undefine daq[i];
      end;
    end;
  end;

  -- L2 request port, fill port into P1
  if l2portValid then
    for k: Pair do
      nSlot[l2port.bank][l2port.slot].owed[k] := true;
    end;
  end;
  l2portValid := l2queueCount > 0;
  if l2portValid then
    l2port := l2queue[0];
  else
    undefine l2port;
  end;
  p2 := p1;
  p1 := beat;
  if beat.valid then
    nSlot[beat.bank][beat.slot].owed[beat.half] := false;
  end;

  -- return pipeline
  rfValid := total > 0;
  bufferCount := (total > 0) ? total - 1 : 0;
  return7 := return6;
  return6 := return5;
  return5 := granting;

  -- gather contexts: completion, and gather_start loading the arbiter's element count
  for g: Gid do
    if nGather[g].phase = Free & gather[g].phase != Free then
      if g != oldestGid then
        error "gathers complete out of order";
      end;
      if gather[g].pushed != gather[g].count then
        error "gather completes before all its elements arrived";
      end;
      undefine nGather[g].count;
      undefine nGather[g].pushed;
      undefine nGather[g].remaining;
    elsif gather[g].phase = Accepted then
      nGather[g].phase := Counting;
    elsif gather[g].phase = Counting then
      nGather[g].phase := Started;
      nGather[g].remaining := gather[g].count;
    end;
  end;

  slot := nSlot;
  used := nUsed;
  mirror := nMirror;
  mirrorCount := nMirrorCount;
  table := nTable;
  tableNext := nTableNext;
  bypass := nBypass;
  window := nWindow;
  windowLast := nWindowLast;
  l2queue := nL2queue;
  l2queueCount := nL2queueCount;
  grant := nGrant;
  gather := nGather;

  for c: Bank do
    if released[c] then
      Renumber(c);
    end;
  end;

  stage2Loads := stage2Count = 0 | windowEmpties();
end;

startstate
begin
  for g: Gid do
    gather[g].phase := Free;
    undefine gather[g].count;
    undefine gather[g].pushed;
    undefine gather[g].remaining;
  end;
  undefine nextGid;
  for g: Gid do
    nextGid := g;
  end;

  undefine daq;
  daqCount := 0;
  undefine stage2;
  stage2Count := 0;
  undefine window;
  for i: 0..WINDOW-1 do
    window[i].valid := false;
  end;
  windowLast := false;
  stage2Loads := true;

  undefine bypass;
  for i: 0..1 do
    bypass[i].valid := false;
  end;
  undefine table;
  for i: 0..TABLE-1 do
    table[i].valid := false;
  end;
  tableNext := 0;

  undefine slot;
  for b: Bank do
    for s: SlotIndex do
      slot[b][s].allocated := false;
      for k: Pair do
        slot[b][s].owed[k] := false;
      end;
    end;
    used[b] := 0;
  end;

  undefine mirror;
  for b: Bank do
    mirrorCount[b] := 0;
  end;

  undefine l2queue;
  l2queueCount := 0;
  undefine l2port;
  l2portValid := false;
  undefine p1;
  p1.valid := false;
  undefine p2;
  p2.valid := false;

  for k: Lane do
    undefine lanePriority[k];
    for b: Bank do
      lanePriority[k] := b;
    end;
  end;
  credits := CREDITS;
  undefine grant;
  for b: Bank do
    grant[b].valid := false;
  end;
  return5 := false;
  return6 := false;
  return7 := false;
  bufferCount := 0;
  rfValid := false;
end;

-- issue port: a gather is always offered, so a free context is taken before the next edge

ruleset n: ElementCount do
  rule "accept gather"
    gather[nextGid].phase = Free
    & (gather[otherGid(nextGid)].phase = Free | gather[otherGid(nextGid)].count + n <= LIVE)
  ==>
  begin
    if gidHeld(nextGid) then
      error "gid reused while its previous gather is still referenced";
    end;
    gather[nextGid].phase := Accepted;
    gather[nextGid].count := n;
    gather[nextGid].pushed := 0;
    gather[nextGid].remaining := 0;
    nextGid := otherGid(nextGid);
  end;
end;

-- dense address queue: the next element of the oldest gather that still has elements to come,
-- offered only in a cycle at whose end stage 2 takes a batch because a waiting DAQ entry changes
-- nothing else

ruleset bank: Bank; local: Local; lane: Lane; pair: Pair do
  rule "element"
    daqCount < DAQ & stage2Loads
    & ((active(oldest()) & gather[oldest()].pushed < gather[oldest()].count)
       | (active(otherGid(oldest())) & gather[otherGid(oldest())].pushed < gather[otherGid(oldest())].count))
  ==>
  var g: Gid;
  begin
    if active(oldest()) & gather[oldest()].pushed < gather[oldest()].count then
      g := oldest();
    else
      g := otherGid(oldest());
    end;
    daq[daqCount].gid := g;
    daq[daqCount].line.bank := bank;
    daq[daqCount].line.local := local;
    daq[daqCount].lane := lane;
    daq[daqCount].pair := pair;
    gather[g].pushed := gather[g].pushed + 1;
    daq[daqCount].last := gather[g].pushed = gather[g].count;
    daqCount := daqCount + 1;
  end;
end;

-- clock edge, with or without a fill beat at the port

ruleset rfReady: boolean do
  rule "clock"
    (rfReady | rfValid) & gather[nextGid].phase != Free
  ==>
  var beat: Beat;
  begin
    undefine beat;
    beat.valid := false;
    Clock(beat, rfReady);
  end;

  ruleset b: Bank; s: SlotIndex; k: Pair do
    rule "clock with fill beat"
      (rfReady | rfValid) & gather[nextGid].phase != Free & slot[b][s].owed[k]
    ==>
    var beat: Beat;
    begin
      beat.valid := true;
      beat.bank := b;
      beat.slot := s;
      beat.half := k;
      Clock(beat, rfReady);
    end;
  end;
end;

-- properties

invariant "slots in use lie between the release and allocation pointers"
  forall b: Bank do
    forall s: SlotIndex do
      slot[b][s].allocated = (s < used[b])
    end
  end;

invariant "mirror entries name a slot allocated to their line and gather, filled as the slot"
  forall b: Bank do
    forall i: 0..QUEUE-1 do
      i < mirrorCount[b] ->
        (slot[b][mirror[b][i].slot].allocated
         & slot[b][mirror[b][i].slot].line = mirror[b][i].line
         & slot[b][mirror[b][i].slot].gid = mirror[b][i].gid
         & mirror[b][i].filled = filled(b, mirror[b][i].slot))
    end
  end;

invariant "table entries name a slot allocated to their line in a live gather"
  forall i: 0..TABLE-1 do
    table[i].valid ->
      (active(table[i].gid)
       & slot[table[i].line.bank][table[i].slot].allocated
       & slot[table[i].line.bank][table[i].slot].line = table[i].line
       & slot[table[i].line.bank][table[i].slot].gid = table[i].gid)
  end;

invariant "window hits name a slot allocated to their line and gather"
  forall i: 0..WINDOW-1 do
    (window[i].valid & window[i].hit) ->
      (slot[window[i].e.line.bank][window[i].slot].allocated
       & slot[window[i].e.line.bank][window[i].slot].line = window[i].e.line
       & slot[window[i].e.line.bank][window[i].slot].gid = window[i].e.gid)
  end;

invariant "credits count every write between grant and port"
  credits + (return5 ? 1 : 0) + (return6 ? 1 : 0) + (return7 ? 1 : 0) + bufferCount + (rfValid ? 1 : 0) = CREDITS;
