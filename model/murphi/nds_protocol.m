const
  PARTS : 2;
  NODES : 3;
  SLOTS : 1;                    -- requests open at one reader port
  ENTRIES : 2;                  -- fill tracker entries
  WAYS : 2;
  MISS_DEPTH : 3;
  HIT_JOBS : 2;                 -- line-cache hits waiting for the fill bus

  -- Design rules. The values below are the design; the counterexample
  -- target builds copies with one of them set false.
  FREEZE_MASK : true;           -- mask freezes when beat 0 is committed
  HIT_HOLDS_SET : true;         -- a queued line-cache hit keeps its set busy
  CLEAR_ON_ALLOC : true;        -- tracker allocation clears the line's valid flag

type
  Part : scalarset(PARTS);
  Node : 0..NODES-1;
  CacheSet : 0..1;
  Slot : scalarset(SLOTS);
  Entry : scalarset(ENTRIES);
  Way : 0..WAYS-1;
  Beat : 0..1;
  MissIndex : 0..MISS_DEPTH-1;
  MissCount : 0..MISS_DEPTH;
  JobIndex : scalarset(HIT_JOBS);

  Block : record
    node : Node;
  end;

  ReaderState : enum { R_FREE, R_REQ, R_PARKED, R_READY };
  Reader : record
    state : ReaderState;
    node : Node;
    failed : boolean;
  end;

  LineState : enum { L_INVALID, L_DECODING, L_VALID };
  Line : record
    state : LineState;
    node : Node;
    data : Block;
  end;

  FillRx : record
    busy : boolean;
    node : Node;
    failed : boolean;
    data : Block;
  end;

  Partition : record
    reader : array [Slot] of Reader;
    line : array [CacheSet] of array [Way] of Line;
    miss : array [MissIndex] of Node;
    misses : MissCount;
    rx : FillRx;
    idle : boolean;
  end;

  TrackerEntry : record
    busy : boolean;
    node : Node;
    mask : array [Part] of boolean;
    beat : array [Beat] of boolean;
    failed : boolean;
    frozen : boolean;
    written : boolean;
    sent : boolean;
  end;

  CompressedLine : record
    valid : boolean;
    tag : Node;
    data : array [Beat] of Block;
  end;

  HitJob : record
    busy : boolean;
    part : Part;
    node : Node;
  end;

  SourceKind : enum { FROM_ENTRY, FROM_HIT };
  FillBus : record
    busy : boolean;
    kind : SourceKind;
    entry : Entry;
    job : JobIndex;
    node : Node;
    failed : boolean;
    data : Block;
    target : array [Part] of boolean;
  end;

var
  part : array [Part] of Partition;
  tracker : array [Entry] of TrackerEntry;
  lines : array [CacheSet] of CompressedLine;
  hits : array [JobIndex] of HitJob;
  bus : FillBus;
  inv_pending : boolean;
  quiet : boolean;              -- no more requests, evictions or invalidates

-- FUNCTIONS

function SetOf(n : Node) : CacheSet;
begin
  if n = 2 then
    return 1;
  end;
  return 0;
end;

function FindLine(p : Part; n : Node; st : LineState) : boolean;
begin
  for w : Way do
    if part[p].line[SetOf(n)][w].state = st & part[p].line[SetOf(n)][w].node = n then
      return true;
    end;
  end;
  return false;
end;

function InFlight(n : Node) : boolean;
begin
  for e : Entry do
    if tracker[e].busy & tracker[e].node = n then
      return true;
    end;
  end;
  return false;
end;

function SetBusy(n : Node) : boolean;
begin
  for e : Entry do
    if tracker[e].busy & SetOf(tracker[e].node) = SetOf(n) then
      return true;
    end;
  end;
  if HIT_HOLDS_SET then
    for j : JobIndex do
      if hits[j].busy & SetOf(hits[j].node) = SetOf(n) then
        return true;
      end;
    end;
  end;
  return false;
end;

function LineHit(n : Node) : boolean;
begin
  return lines[SetOf(n)].valid & lines[SetOf(n)].tag = n;
end;

procedure Respond(p : Part; r : Slot; var data : Block);
begin
  assert data.node = part[p].reader[r].node "reader got another node's block";
  undefine part[p].reader[r];
  part[p].reader[r].state := R_FREE;
end;

procedure RespondError(p : Part; r : Slot);
begin
  undefine part[p].reader[r];
  part[p].reader[r].state := R_FREE;
end;

procedure SendMiss(p : Part; n : Node);
begin
  part[p].miss[part[p].misses] := n;
  part[p].misses := part[p].misses + 1;
end;

procedure PopMiss(p : Part);
begin
  for i : MissIndex do
    if i + 1 < part[p].misses then
      part[p].miss[i] := part[p].miss[i + 1];
    end;
  end;
  part[p].misses := part[p].misses - 1;
  undefine part[p].miss[part[p].misses];
end;

-- Fill beat at a partition. A beat that the fill registers do not expect is
-- an error, and so is a block that matches no decoding line.
procedure FillBeat(p : Part; b : Beat; n : Node; failed : boolean; var data : Block);
begin
  if b = 0 then
    if part[p].rx.busy then
      error "beat 0 while a block is half received";
    end;
    part[p].rx.busy := true;
    part[p].rx.node := n;
    part[p].rx.failed := failed;
    if !failed then
      part[p].rx.data := data;
    end;
    return;
  end;

  if !part[p].rx.busy then
    error "beat 1 without beat 0";
  end;
  if part[p].rx.node != n | part[p].rx.failed != failed then
    error "beat 1 of another block";
  end;
  if !FindLine(p, n, L_DECODING) then
    error "fill for a node with no decoding line";
  end;

  -- unpack, write and wake
  for w : Way do
    alias l : part[p].line[SetOf(n)][w] do
      if l.state = L_DECODING & l.node = n then
        if failed then
          undefine l;
          l.state := L_INVALID;
        else
          l.state := L_VALID;
          l.data := part[p].rx.data;
        end;
      end;
    end;
  end;
  for r : Slot do
    alias rd : part[p].reader[r] do
      if rd.state = R_PARKED & rd.node = n then
        rd.state := R_READY;
        rd.failed := failed;
      end;
    end;
  end;
  undefine part[p].rx;
  part[p].rx.busy := false;
end;

-- READER PORT

ruleset p : Part; r : Slot; n : Node do
  rule "reader request"
    part[p].reader[r].state = R_FREE & !inv_pending & !quiet
  ==>
  begin
    part[p].reader[r].state := R_REQ;
    part[p].reader[r].node := n;
    part[p].reader[r].failed := false;
  end;
end;

ruleset p : Part; r : Slot do
  rule "error replay responds"
    part[p].reader[r].state = R_READY & part[p].reader[r].failed
  ==>
  begin
    RespondError(p, r);
  end;
end;

-- PARTITION LOOKUP

-- A new read or a replay without error is a full lookup of its node. Set 1
-- holds only node 2, so its second way is left unused.
ruleset p : Part; r : Slot; w : Way do
  rule "lookup"
    (part[p].reader[r].state = R_REQ
     | (part[p].reader[r].state = R_READY & !part[p].reader[r].failed))
  ==>
  var n : Node;
  var s : CacheSet;
  begin
    n := part[p].reader[r].node;
    s := SetOf(n);
    if FindLine(p, n, L_DECODING) then
      if w = 0 then
        part[p].reader[r].state := R_PARKED;
      end;
    elsif FindLine(p, n, L_VALID) then
      if w = 0 then
        for v : Way do
          if part[p].line[s][v].state = L_VALID & part[p].line[s][v].node = n then
            Respond(p, r, part[p].line[s][v].data);
          end;
        end;
      end;
    elsif part[p].line[s][w].state != L_DECODING & part[p].misses < MISS_DEPTH
          & (s = 0 | w = 0) then
      undefine part[p].line[s][w];
      part[p].line[s][w].state := L_DECODING;
      part[p].line[s][w].node := n;
      SendMiss(p, n);
      part[p].reader[r].state := R_PARKED;
    end;
  end;
end;

-- Replacement by traffic outside the model.
ruleset p : Part; s : CacheSet; w : Way do
  rule "evict valid line"
    part[p].line[s][w].state = L_VALID & !quiet
  ==>
  begin
    undefine part[p].line[s][w];
    part[p].line[s][w].state := L_INVALID;
  end;
end;

-- TOP MISS ARBITER

function FreeJob() : boolean;
begin
  return exists j : JobIndex do !hits[j].busy end;
end;

function FreeEntry() : boolean;
begin
  return exists e : Entry do !tracker[e].busy end;
end;

function CanMerge(n : Node) : boolean;
begin
  return exists e : Entry do
    tracker[e].busy & tracker[e].node = n & (!FREEZE_MASK | !tracker[e].frozen)
  end;
end;

-- A miss that can take none of these rules waits at the arbiter.
ruleset p : Part do
  rule "miss hits line cache"
    part[p].misses > 0 & LineHit(part[p].miss[0]) & FreeJob()
  ==>
  var placed : boolean;
  begin
    placed := false;
    for j : JobIndex do
      if !placed & !hits[j].busy then
        hits[j].busy := true;
        hits[j].part := p;
        hits[j].node := part[p].miss[0];
        placed := true;
      end;
    end;
    PopMiss(p);
  end;

  rule "miss merges into tracker"
    part[p].misses > 0 & !LineHit(part[p].miss[0]) & CanMerge(part[p].miss[0])
  ==>
  var n : Node;
  begin
    n := part[p].miss[0];
    for e : Entry do
      if tracker[e].busy & tracker[e].node = n then
        tracker[e].mask[p] := true;
      end;
    end;
    PopMiss(p);
  end;

  rule "miss allocates tracker entry"
    part[p].misses > 0 & !LineHit(part[p].miss[0]) & !InFlight(part[p].miss[0])
    & !SetBusy(part[p].miss[0]) & FreeEntry()
  ==>
  var placed : boolean;
  var n : Node;
  begin
    placed := false;
    n := part[p].miss[0];
    for e : Entry do
      if !placed & !tracker[e].busy then
        undefine tracker[e];
        tracker[e].busy := true;
        tracker[e].node := n;
        for q : Part do
          tracker[e].mask[q] := (q = p);
        end;
        for b : Beat do
          tracker[e].beat[b] := false;
        end;
        tracker[e].failed := false;
        tracker[e].frozen := false;
        tracker[e].written := false;
        tracker[e].sent := false;
        if CLEAR_ON_ALLOC then
          undefine lines[SetOf(n)];
          lines[SetOf(n)].valid := false;
        end;
        placed := true;
      end;
    end;
    PopMiss(p);
  end;
end;

-- AXI READ DATA

-- Beats of one ID come in order; beats of different IDs interleave freely.
ruleset e : Entry; b : Beat; fail : boolean do
  rule "axi beat"
    tracker[e].busy & !tracker[e].beat[b] & (b = 0 | tracker[e].beat[0])
  ==>
  begin
    tracker[e].beat[b] := true;
    if fail then
      tracker[e].failed := true;
    end;
    lines[SetOf(tracker[e].node)].data[b].node := tracker[e].node;
  end;
end;

ruleset e : Entry do
  rule "line written valid"
    tracker[e].busy & tracker[e].beat[0] & tracker[e].beat[1] & !tracker[e].failed
    & !tracker[e].written
  ==>
  begin
    lines[SetOf(tracker[e].node)].valid := true;
    lines[SetOf(tracker[e].node)].tag := tracker[e].node;
    tracker[e].written := true;
  end;

  rule "tracker entry closes"
    tracker[e].busy & tracker[e].sent & (tracker[e].written | tracker[e].failed)
  ==>
  begin
    if tracker[e].failed then
      undefine lines[SetOf(tracker[e].node)];
      lines[SetOf(tracker[e].node)].valid := false;
    end;
    undefine tracker[e];
    tracker[e].busy := false;
  end;
end;

-- FILL BUS

-- Beat 0 is committed only when the whole burst and its response are known,
-- so fill_error is the same on both beats.
ruleset e : Entry do
  rule "fill bus beat 0 from tracker"
    !bus.busy & tracker[e].busy & tracker[e].beat[0] & tracker[e].beat[1] & !tracker[e].sent
    & !tracker[e].frozen
  ==>
  begin
    bus.busy := true;
    bus.kind := FROM_ENTRY;
    bus.entry := e;
    bus.node := tracker[e].node;
    bus.failed := tracker[e].failed;
    if !tracker[e].failed then
      assert lines[SetOf(bus.node)].data[0] = lines[SetOf(bus.node)].data[1]
        "burst beats of different blocks";
      bus.data := lines[SetOf(bus.node)].data[0];
    end;
    tracker[e].frozen := true;
    for q : Part do
      bus.target[q] := tracker[e].mask[q];
      if bus.target[q] then
        FillBeat(q, 0, bus.node, bus.failed, bus.data);
      end;
    end;
  end;
end;

ruleset j : JobIndex do
  rule "fill bus beat 0 from line cache"
    !bus.busy & hits[j].busy
  ==>
  begin
    bus.busy := true;
    bus.kind := FROM_HIT;
    bus.job := j;
    bus.node := hits[j].node;
    bus.failed := false;
    assert lines[SetOf(bus.node)].data[0] = lines[SetOf(bus.node)].data[1]
      "line holds beats of different blocks";
    bus.data := lines[SetOf(bus.node)].data[0];
    for q : Part do
      bus.target[q] := (q = hits[j].part);
      if bus.target[q] then
        FillBeat(q, 0, bus.node, bus.failed, bus.data);
      end;
    end;
  end;
end;

-- fill_valid is the mask as it stands at each beat
rule "fill bus beat 1"
  bus.busy
==>
begin
  if bus.kind = FROM_ENTRY then
    for q : Part do
      bus.target[q] := tracker[bus.entry].mask[q];
    end;
    tracker[bus.entry].sent := true;
  else
    undefine hits[bus.job];
    hits[bus.job].busy := false;
  end;
  for q : Part do
    if bus.target[q] then
      FillBeat(q, 1, bus.node, bus.failed, bus.data);
    end;
  end;
  undefine bus;
  bus.busy := false;
end;

-- INVALIDATE

rule "software starts invalidate"
  !inv_pending & !quiet
==>
begin
  inv_pending := true;
end;

ruleset p : Part do
  rule "partition reports idle"
    inv_pending & !part[p].idle
    & (forall r : Slot do part[p].reader[r].state = R_FREE end)
    & (forall s : CacheSet do forall w : Way do part[p].line[s][w].state != L_DECODING end end)
    & part[p].misses = 0 & !part[p].rx.busy
  ==>
  begin
    part[p].idle := true;
  end;
end;

rule "invalidate completes"
  inv_pending & (forall p : Part do part[p].idle end)
  & (forall e : Entry do !tracker[e].busy end)
  & (forall j : JobIndex do !hits[j].busy end)
  & !bus.busy
==>
begin
  for p : Part do
    for r : Slot do
      assert part[p].reader[r].state = R_FREE "invalidate with a reader in flight";
    end;
    for s : CacheSet do
      for w : Way do
        assert part[p].line[s][w].state != L_DECODING "invalidate with a line decoding";
        undefine part[p].line[s][w];
        part[p].line[s][w].state := L_INVALID;
      end;
    end;
    part[p].idle := false;
  end;
  for s : CacheSet do
    undefine lines[s];
    lines[s].valid := false;
  end;
  inv_pending := false;
end;

-- DRAIN

-- Once the readers stop, every state must drain to all readers answered. A
-- state with no rule enabled short of that is reported as a deadlock.
rule "readers stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & (forall p : Part do forall r : Slot do part[p].reader[r].state = R_FREE end end)
==>
begin
end;

-- START

startstate
begin
  for p : Part do
    undefine part[p];
    for r : Slot do
      part[p].reader[r].state := R_FREE;
    end;
    for s : CacheSet do
      for w : Way do
        part[p].line[s][w].state := L_INVALID;
      end;
    end;
    part[p].misses := 0;
    part[p].rx.busy := false;
    part[p].idle := false;
  end;
  for e : Entry do
    undefine tracker[e];
    tracker[e].busy := false;
  end;
  for s : CacheSet do
    undefine lines[s];
    lines[s].valid := false;
  end;
  for j : JobIndex do
    undefine hits[j];
    hits[j].busy := false;
  end;
  undefine bus;
  bus.busy := false;
  inv_pending := false;
  quiet := false;
end;

-- PROPERTIES

invariant "one line per node in a partition"
  forall p : Part do forall s : CacheSet do
    !(part[p].line[s][0].state != L_INVALID & part[p].line[s][1].state != L_INVALID
      & part[p].line[s][0].node = part[p].line[s][1].node)
  end end;

invariant "valid compressed line holds its own block"
  forall s : CacheSet do
    lines[s].valid ->
      (lines[s].data[0].node = lines[s].tag & lines[s].data[1].node = lines[s].tag
)
  end;

invariant "one entry in flight per compressed line"
  forall e : Entry do forall f : Entry do
    (e != f & tracker[e].busy & tracker[f].busy) -> SetOf(tracker[e].node) != SetOf(tracker[f].node)
  end end;

invariant "every partition in a mask waits for the block"
  forall e : Entry do forall p : Part do
    (tracker[e].busy & !tracker[e].sent & tracker[e].mask[p]) -> FindLine(p, tracker[e].node, L_DECODING)
  end end;

invariant "decoding line has its miss outstanding"
  forall p : Part do forall s : CacheSet do forall w : Way do
    part[p].line[s][w].state = L_DECODING ->
      ((exists i : MissIndex do i < part[p].misses & part[p].miss[i] = part[p].line[s][w].node end)
       | (exists e : Entry do tracker[e].busy & !tracker[e].sent & tracker[e].mask[p]
            & tracker[e].node = part[p].line[s][w].node end)
       | (exists j : JobIndex do hits[j].busy & hits[j].part = p & hits[j].node = part[p].line[s][w].node end)
       | (bus.busy & bus.target[p] & bus.node = part[p].line[s][w].node))
  end end end;
