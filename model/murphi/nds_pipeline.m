const
  NODES : 3;                    -- all in one set of the node cache
  WAYS : 2;
  PEND : 3;                     -- pending table entries
  DECODE : 2;                   -- decoding table entries
  MISS_DEPTH : 2;               -- miss buffer
  QUEUE_DEPTH : 2;              -- response queue
  TAGS : 3;                     -- reader tags open at once
  REPLAY_LIMIT : 1;             -- new-read grants before a waiting replay wins
  CHECK_REPLAY_WAIT : false;    -- hold every replay to the revised rule's bound

  -- Design rules. The values below are the design; the counterexample
  -- target builds copies with one of them changed.
  REVISED_ARBITER : false;      -- base rule: write, new read, replay
  REPLAY_OWN_ENTRY : true;      -- a replay reserves no new pending entry
  ERROR_FREES_ENTRY : true;     -- an error fill frees its decoding-table entry
  WAKE_PARKING : true;          -- a write wakes a reader parking in the same cycle
  HOLD_WOKEN_LINES : true;      -- a line with woken or granted readers is not allocated
  RELEASE_WAKES : true;         -- a replay that responds wakes readers with no line

  -- The top answers any time and with either response. With FIXED_TOP it
  -- takes every miss at once, never fails a fill and sends it TOP_LATENCY
  -- cycles later, and the reader takes every response at once.
  FIXED_TOP : false;
  TOP_LATENCY : 2;

type
  Node : 0..NODES-1;
  Way : 0..WAYS-1;
  PendIndex : scalarset(PEND);
  DecodeIndex : scalarset(DECODE);
  Tag : scalarset(TAGS);
  MissIndex : 0..MISS_DEPTH-1;
  MissCount : 0..MISS_DEPTH;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  GrantCount : 0..REPLAY_LIMIT+1;
  Latency : 0..TOP_LATENCY;

  Access : enum { NONE, WRITE, READ, REPLAY };

  Request : record
    valid : boolean;
    node : Node;
    tag : Tag;
  end;

  Block : record
    valid : boolean;
    node : Node;
    failed : boolean;
  end;

  Stage : record
    kind : Access;
    node : Node;
    tag : Tag;
    entry : PendIndex;          -- replay: its own pending entry
    failed : boolean;           -- write: error fill; replay: error wake
    tag_read : array [Way] of Node;
    data_read : array [Way] of Node;
  end;

  EntryState : enum { E_FREE, E_PARKED, E_READY, E_GRANTED };
  PendEntry : record
    state : EntryState;
    node : Node;
    tag : Tag;
    has_line : boolean;
    line : Way;
    failed : boolean;
  end;

  DecodeEntry : record
    valid : boolean;
    node : Node;
    way : Way;
  end;

  Response : record
    tag : Tag;
    node : Node;
    failed : boolean;
  end;

var
  req : Request;
  unpacked : Block;
  stage_b : Stage;
  stage_c : Stage;

  line_valid : array [Way] of boolean;
  line_decoding : array [Way] of boolean;
  lru : Way;
  tag_macro : array [Way] of Node;
  data_macro : array [Way] of Node;

  decode : array [DecodeIndex] of DecodeEntry;
  pend : array [PendIndex] of PendEntry;
  older : array [PendIndex] of array [PendIndex] of boolean;

  miss : array [MissIndex] of Node;
  misses : MissCount;
  queue : array [QueueIndex] of Response;
  queued : QueueCount;

  at_top : array [Node] of boolean;       -- miss taken by the top, fill not yet sent
  top_wait : array [Node] of Latency;     -- FIXED_TOP: cycles until the fill is sent
  open_tag : array [Tag] of boolean;
  tag_node : array [Tag] of Node;
  grants : GrantCount;
  quiet : boolean;                        -- the reader has stopped sending

-- FUNCTIONS

function IsAccess(s : Stage) : boolean;
begin
  return s.kind = READ | s.kind = REPLAY;
end;

function OldestReady(i : PendIndex) : boolean;
begin
  if pend[i].state != E_READY then
    return false;
  end;
  for k : PendIndex do
    if k != i & pend[k].state = E_READY & older[k][i] then
      return false;
    end;
  end;
  return true;
end;

function ReplayWaiting() : boolean;
begin
  return exists i : PendIndex do pend[i].state = E_READY end;
end;

function PendUsed() : 0..PEND;
var count : 0..PEND;
begin
  count := 0;
  for i : PendIndex do
    if pend[i].state != E_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function InFlight(kind : Access) : 0..2;
var count : 0..2;
begin
  count := 0;
  if stage_b.kind = kind then
    count := count + 1;
  end;
  if stage_c.kind = kind then
    count := count + 1;
  end;
  return count;
end;

-- Lines with a reader woken on them, or granted and not yet through C.
function Held(w : Way) : boolean;
begin
  return HOLD_WOKEN_LINES
    & exists i : PendIndex do
        (pend[i].state = E_READY | pend[i].state = E_GRANTED)
        & pend[i].has_line & pend[i].line = w
      end;
end;

-- A replay that responds may have released the last hold in its set.
procedure WakeLineless();
begin
  if HOLD_WOKEN_LINES & RELEASE_WAKES then
    for i : PendIndex do
      if pend[i].state = E_PARKED & !pend[i].has_line then
        pend[i].state := E_READY;
        pend[i].failed := false;
      end;
    end;
  end;
end;

function FillDue() : boolean;
begin
  return FIXED_TOP & !unpacked.valid
    & exists n : Node do at_top[n] & top_wait[n] = 0 end;
end;

procedure ClearStage(var s : Stage);
begin
  undefine s;
  s.kind := NONE;
end;

procedure Push(r : Tag; n : Node; failed : boolean);
begin
  assert queued < QUEUE_DEPTH "response queue overflow";
  queue[queued].tag := r;
  queue[queued].node := n;
  queue[queued].failed := failed;
  if failed then
    undefine queue[queued].node;
  end;
  queued := queued + 1;
end;

procedure Park(var s : Stage; has_line : boolean; line : Way; var parked : PendIndex);
var placed : boolean;
begin
  if s.kind = REPLAY then
    parked := s.entry;
    alias e : pend[s.entry] do
      e.state := E_PARKED;
      e.has_line := has_line;
      e.line := line;
      if !has_line then
        undefine e.line;
      end;
    end;
    return;
  end;

  placed := false;
  for i : PendIndex do
    if !placed & pend[i].state = E_FREE then
      parked := i;
      pend[i].state := E_PARKED;
      pend[i].node := s.node;
      pend[i].tag := s.tag;
      pend[i].has_line := has_line;
      pend[i].line := line;
      if !has_line then
        undefine pend[i].line;
      end;
      pend[i].failed := false;
      for k : PendIndex do
        if k != i then
          older[i][k] := false;
          older[k][i] := pend[k].state != E_FREE;
        end;
      end;
      placed := true;
    end;
  end;
  assert placed "read parked with no pending entry";
end;

procedure FreeEntry(i : PendIndex);
begin
  undefine pend[i];
  pend[i].state := E_FREE;
  for k : PendIndex do
    if k != i then
      older[i][k] := false;
      older[k][i] := false;
    end;
  end;
end;

-- ONE CYCLE

procedure Cycle(miss_ready : boolean; rsp_ready : boolean);
var grant : Access;
var replay : PendIndex;
var room : boolean;
var want_replay : boolean;
var next_b : Stage;
var hit : boolean;
var hit_way : Way;
var dec_match : boolean;
var dec_way : Way;
var victim : Way;
var write_way : Way;
var write_on : boolean;
var write_failed : boolean;
var parked_c : boolean;
var parked_entry : PendIndex;
var usable : array [Way] of boolean;
begin
  ClearStage(next_b);
  undefine replay;
  undefine parked_entry;

  -- TOP COUNTDOWN
  if FIXED_TOP then
    for n : Node do
      if at_top[n] & top_wait[n] > 0 then
        top_wait[n] := top_wait[n] - 1;
      end;
    end;
  end;

  -- A: arbitrate against slots free at the start of the cycle
  grant := NONE;
  for i : PendIndex do
    if OldestReady(i) then
      replay := i;
    end;
  end;
  room := misses + InFlight(READ) + InFlight(REPLAY) < MISS_DEPTH
          & queued + InFlight(READ) + InFlight(REPLAY) < QUEUE_DEPTH;
  want_replay := ReplayWaiting() & room;
  if !REPLAY_OWN_ENTRY then
    want_replay := want_replay
      & PendUsed() + InFlight(READ) + InFlight(REPLAY) < PEND;
  end;

  if unpacked.valid then
    grant := WRITE;
  elsif REVISED_ARBITER & want_replay & grants = REPLAY_LIMIT then
    grant := REPLAY;
  elsif req.valid & room & PendUsed() + InFlight(READ) + (REPLAY_OWN_ENTRY ? 0 : InFlight(REPLAY)) < PEND then
    grant := READ;
  elsif want_replay then
    grant := REPLAY;
  end;

  if grant = READ & ReplayWaiting() then
    if grants <= REPLAY_LIMIT then
      grants := grants + 1;
    end;
  end;
  if grant = REPLAY then
    grants := 0;
  end;

  switch grant
  case WRITE:
    next_b.kind := WRITE;
    next_b.node := unpacked.node;
    next_b.failed := unpacked.failed;
    undefine unpacked;
    unpacked.valid := false;
  case READ:
    next_b.kind := READ;
    next_b.node := req.node;
    next_b.tag := req.tag;
    undefine req;
    req.valid := false;
  case REPLAY:
    next_b.kind := REPLAY;
    next_b.node := pend[replay].node;
    next_b.tag := pend[replay].tag;
    next_b.entry := replay;
    next_b.failed := pend[replay].failed;
    pend[replay].state := E_GRANTED;
  end;

  -- B: find the fill's line before C changes the tables
  write_on := false;
  if stage_b.kind = WRITE then
    for d : DecodeIndex do
      if decode[d].valid & decode[d].node = stage_b.node then
        write_on := true;
        write_way := decode[d].way;
      end;
    end;
    if !write_on then
      error "fill for a node with no decoding line";
    end;
    write_failed := stage_b.failed;
  end;

  -- C: decoding table, then hit with the flags of this cycle, then allocate
  parked_c := false;
  for w : Way do
    usable[w] := !line_decoding[w] & !Held(w);
  end;
  if stage_c.kind = REPLAY & stage_c.failed then
    Push(stage_c.tag, stage_c.node, true);
    FreeEntry(stage_c.entry);
    WakeLineless();
  elsif IsAccess(stage_c) then
    dec_match := false;
    for d : DecodeIndex do
      if decode[d].valid & decode[d].node = stage_c.node then
        dec_match := true;
        dec_way := decode[d].way;
      end;
    end;
    hit := false;
    for w : Way do
      if line_valid[w] & !line_decoding[w] & stage_c.tag_read[w] = stage_c.node then
        hit := true;
        hit_way := w;
      end;
    end;

    if dec_match then
      Park(stage_c, true, dec_way, parked_entry);
      parked_c := true;
    elsif hit then
      Push(stage_c.tag, stage_c.data_read[hit_way], false);
      lru := 1 - hit_way;
      if stage_c.kind = REPLAY then
        FreeEntry(stage_c.entry);
        WakeLineless();
      end;
    elsif !usable[0] & !usable[1] then
      Park(stage_c, false, 0, parked_entry);
      parked_c := true;
    else
      victim := lru;
      if !usable[victim] then
        victim := 1 - victim;
      end;
      line_valid[victim] := false;
      line_decoding[victim] := true;
      lru := 1 - victim;
      room := false;
      for d : DecodeIndex do
        if !room & !decode[d].valid then
          decode[d].valid := true;
          decode[d].node := stage_c.node;
          decode[d].way := victim;
          room := true;
        end;
      end;
      assert room "decoding table full";
      assert misses < MISS_DEPTH "miss buffer overflow";
      miss[misses] := stage_c.node;
      misses := misses + 1;
      Park(stage_c, true, victim, parked_entry);
      parked_c := true;
    end;
  end;

  -- B: write, clear flags and wake, parking entries of this cycle included
  if write_on then
    if write_failed then
      line_decoding[write_way] := false;
    else
      tag_macro[write_way] := stage_b.node;
      data_macro[write_way] := stage_b.node;
      line_valid[write_way] := true;
      line_decoding[write_way] := false;
    end;
    if !write_failed | ERROR_FREES_ENTRY then
      for d : DecodeIndex do
        if decode[d].valid & decode[d].node = stage_b.node & decode[d].way = write_way then
          undefine decode[d];
          decode[d].valid := false;
        end;
      end;
    end;
    for i : PendIndex do
      if pend[i].state = E_PARKED
         & (WAKE_PARKING | !parked_c | i != parked_entry) then
        if pend[i].has_line & pend[i].line = write_way then
          pend[i].state := E_READY;
          pend[i].failed := write_failed;
        elsif !pend[i].has_line then
          pend[i].state := E_READY;
        end;
      end;
    end;
  end;

  if IsAccess(stage_b) then
    for w : Way do
      next_b.tag_read[w] := tag_macro[w];
      next_b.data_read[w] := data_macro[w];
    end;
  end;

  -- RESPONSE PORT
  if rsp_ready & queued > 0 then
    assert open_tag[queue[0].tag] "response for a tag with no request";
    if !queue[0].failed then
      assert queue[0].node = tag_node[queue[0].tag] "response with another node";
    end;
    open_tag[queue[0].tag] := false;
    undefine tag_node[queue[0].tag];
    for q : QueueIndex do
      if q + 1 < queued then
        queue[q] := queue[q + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
  end;

  -- MISS BUFFER TO THE TOP
  if miss_ready & misses > 0 then
    assert !at_top[miss[0]] "second miss for a node in flight";
    at_top[miss[0]] := true;
    if FIXED_TOP then
      top_wait[miss[0]] := TOP_LATENCY;
    end;
    for m : MissIndex do
      if m + 1 < misses then
        miss[m] := miss[m + 1];
      end;
    end;
    misses := misses - 1;
    undefine miss[misses];
  end;

  -- ADVANCE
  if IsAccess(stage_b) then
    stage_c := stage_b;
    undefine stage_c.tag_read;
    undefine stage_c.data_read;
    for w : Way do
      stage_c.tag_read[w] := next_b.tag_read[w];
      stage_c.data_read[w] := next_b.data_read[w];
    end;
  else
    ClearStage(stage_c);
  end;
  undefine next_b.tag_read;
  undefine next_b.data_read;
  stage_b := next_b;
end;

-- CLOCK

-- A request is accepted at the end of a cycle when the request register is
-- free or was granted in it. A fill is offered to A in the cycle after it
-- arrives, so a partition gets at most one block every two cycles.
procedure Accept(n : Node; r : Tag);
begin
  if !req.valid then
    req.valid := true;
    req.node := n;
    req.tag := r;
    open_tag[r] := true;
    tag_node[r] := n;
  end;
end;

procedure Fill(n : Node; failed : boolean);
begin
  at_top[n] := false;
  if FIXED_TOP then
    top_wait[n] := 0;
  end;
  unpacked.valid := true;
  unpacked.node := n;
  unpacked.failed := failed;
end;

function Steady(m : boolean; ready : boolean) : boolean;
begin
  return !FIXED_TOP | m & ready;
end;

function CanFill(n : Node; failed : boolean) : boolean;
begin
  if FIXED_TOP then
    return !unpacked.valid & at_top[n] & top_wait[n] = 0 & !failed;
  end;
  return !unpacked.valid & at_top[n];
end;

ruleset m : boolean; ready : boolean do
  rule "cycle"
    Steady(m, ready) & !FillDue()
  ==>
  begin
    Cycle(m, ready);
  end;

  ruleset n : Node; r : Tag do
    rule "cycle with request"
      Steady(m, ready) & !FillDue() & !open_tag[r] & !quiet
    ==>
    begin
      Cycle(m, ready);
      Accept(n, r);
    end;
  end;

  ruleset fn : Node; ff : boolean do
    rule "cycle with fill"
      Steady(m, ready) & CanFill(fn, ff)
    ==>
    begin
      Cycle(m, ready);
      Fill(fn, ff);
    end;

    ruleset n : Node; r : Tag do
      rule "cycle with request and fill"
        Steady(m, ready) & CanFill(fn, ff) & !open_tag[r] & !quiet
      ==>
      begin
        Cycle(m, ready);
        Fill(fn, ff);
        Accept(n, r);
      end;
    end;
  end;
end;

rule "reader stops"
  !quiet
==>
begin
  quiet := true;
end;

-- START

startstate
begin
  undefine req;
  req.valid := false;
  undefine unpacked;
  unpacked.valid := false;
  ClearStage(stage_b);
  ClearStage(stage_c);
  for w : Way do
    line_valid[w] := false;
    line_decoding[w] := false;
    tag_macro[w] := 0;
    data_macro[w] := 0;
  end;
  lru := 0;
  for d : DecodeIndex do
    undefine decode[d];
    decode[d].valid := false;
  end;
  for i : PendIndex do
    undefine pend[i];
    pend[i].state := E_FREE;
    for k : PendIndex do
      older[i][k] := false;
    end;
  end;
  undefine miss;
  misses := 0;
  undefine queue;
  queued := 0;
  for n : Node do
    at_top[n] := false;
    top_wait[n] := 0;
  end;
  for r : Tag do
    open_tag[r] := false;
  end;
  undefine tag_node;
  grants := 0;
  quiet := false;
end;

-- PROPERTIES

function Owns(w : Way; n : Node) : boolean;
begin
  if line_decoding[w] then
    return exists d : DecodeIndex do decode[d].valid & decode[d].way = w & decode[d].node = n end;
  end;
  return line_valid[w] & tag_macro[w] = n;
end;

invariant "one line per node"
  forall n : Node do !(Owns(0, n) & Owns(1, n)) end;

invariant "decoding flag matches the decoding table"
  ERROR_FREES_ENTRY -> forall w : Way do
    line_decoding[w] = (exists d : DecodeIndex do decode[d].valid & decode[d].way = w end)
  end;

invariant "replay passed over at most the limit"
  CHECK_REPLAY_WAIT -> grants <= REPLAY_LIMIT;

-- Once the reader stops, every open request must still be answered.
liveness "every request is answered"
  !quiet | forall r : Tag do !open_tag[r] end;
