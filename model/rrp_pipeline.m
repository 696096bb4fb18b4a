const
  FAULT : 0;            -- 0 for the design as specified
  -- 1 retire leaves its column in the vector being written
  -- 2 no stage 5 bypass
  -- 3 write-back queue drains in read cycles too
  -- 4 update merges into the place that drains in its cycle
  -- 5 selection in a retire cycle ignores the retiring column
  -- 6 header done compared with the generation before this cycle's rewrite
  -- 7 as many generations as ACK queue places
  BANKS : 2;
  ROWS : 2;             -- QPs per bank
  DEPTH : 1;            -- write-back places per bank
  RECENT : 4;
  ENTRIES : 3;
  ACK_PLACES : 3;
  GENERATIONS : (FAULT = 7) ? ACK_PLACES : ACK_PLACES + 1;
  REQUESTS : 5;

type
  Bank : scalarset(BANKS);
  Row : scalarset(ROWS);
  Qp : record
    bank : Bank;
    row : Row;
  end;
  Count : 0..REQUESTS;
  StageNumber : 1..6;
  Place : 0..DEPTH-1;
  Fill : 0..DEPTH;
  Slot : 0..RECENT-1;
  Entry : 0..ENTRIES-1;
  EntryOrNone : 0..ENTRIES;
  Age : 0..ENTRIES-1;
  AckPlace : 0..ACK_PLACES-1;
  AckFill : 0..ACK_PLACES;
  Rewrite : 0..GENERATIONS-1;
  Kind : enum { ACK, DATA };

  Request : record
    valid : boolean;
    qp : Qp;
    kind : Kind;
    word : Count;       -- ePSN carried down the pipeline
  end;

  Queued : record
    row : Row;
    word : Count;
  end;

  Update : record
    valid : boolean;
    qp : Qp;
    word : Count;
  end;

  OrderEntry : record
    valid : boolean;
    qp : Qp;
    kind : Kind;
    ready : boolean;
    generation : Rewrite;
    predecessor : array [Entry] of boolean;
    age : Age;
    seq : Count;        -- insert order within the QP
    version : Count;    -- rewrites of the fields
    beat : Count;       -- version held by the written header beat
  end;

  AckRecord : record
    entry : Entry;
    generation : Rewrite;
  end;

  Header : record
    valid : boolean;
    entry : Entry;
    generation : Rewrite;
    version : Count;
  end;

  Selection : record
    valid : boolean;
    entry : Entry;
  end;

var
  stage : array [StageNumber] of Request;
  memory : array [Bank] of array [Row] of Count;
  queue : array [Bank] of array [Place] of Queued;
  fill : array [Bank] of Fill;
  recent : array [Slot] of Update;
  table : array [Entry] of OrderEntry;
  ackQueue : array [AckPlace] of AckRecord;
  ackFill : AckFill;
  ackHeader : Header;
  sel : Selection;
  offered : Count;
  updated : array [Bank] of array [Row] of Count;
  inserted : array [Bank] of array [Row] of Count;
  retired : array [Bank] of array [Row] of Count;

-- HELPERS

procedure ClearRequest(var r : Request);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearEntry(var e : OrderEntry);
begin
  undefine e;
  e.valid := false;
end;

function QueueFind(b : Bank; r : Row) : Fill;
begin
  for p : Place do
    if p < fill[b] then
      if queue[b][p].row = r then
        return p;
      end;
    end;
  end;
  return DEPTH;
end;

function RecentFind(q : Qp) : 0..RECENT;
begin
  for i : Slot do
    if recent[i].valid then
      if recent[i].qp = q then
        return i;
      end;
    end;
  end;
  return RECENT;
end;

function InFlight(b : Bank) : 0..3;
var n : 0..3;
begin
  n := 0;
  for s := 3 to 5 do
    if stage[s].valid then
      if stage[s].qp.bank = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function PipeHit(q : Qp) : boolean;
begin
  for s := 3 to 5 do
    if stage[s].valid then
      if stage[s].qp = q then
        return true;
      end;
    end;
  end;
  return false;
end;

function MustRead() : boolean;
var q : Qp;
begin
  if !stage[2].valid then
    return false;
  end;
  q := stage[2].qp;
  return !PipeHit(q) & RecentFind(q) = RECENT
         & QueueFind(q.bank, q.row) = DEPTH;
end;

-- The hold counts only the updates in stages 3 to 5. The reading request's
-- own update is counted by any later request that reads the bank, and a
-- cycle without a read drains a place.
function Hold() : boolean;
var b : Bank;
begin
  if !MustRead() then
    return false;
  end;
  b := stage[2].qp.bank;
  return DEPTH - fill[b] < InFlight(b);
end;

function Occupancy() : 0..6;
var n : 0..6;
begin
  n := 0;
  for s : StageNumber do
    if stage[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function FreeEntries() : EntryOrNone;
var n : EntryOrNone;
begin
  n := 0;
  for e : Entry do
    if !table[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function CanAccept() : boolean;
begin
  return offered < REQUESTS & !Hold()
         & FreeEntries() > Occupancy()
         & ACK_PLACES - ackFill > Occupancy();
end;

function VectorClear(e : Entry; masked : EntryOrNone) : boolean;
begin
  for p : Entry do
    if table[e].predecessor[p] & p != masked then
      return false;
    end;
  end;
  return true;
end;

-- oldest eligible entry other than the retiring one
function Select(retiring : EntryOrNone) : EntryOrNone;
var best : EntryOrNone;
    masked : EntryOrNone;
begin
  best := ENTRIES;
  masked := ENTRIES;
  if FAULT = 5 then
    masked := retiring;
  end;
  for e : Entry do
    if table[e].valid & e != retiring & table[e].ready
       & VectorClear(e, masked) then
      if best = ENTRIES then
        best := e;
      elsif table[e].age < table[best].age then
        best := e;
      end;
    end;
  end;
  return best;
end;

-- Newest entry of a QP, or ENTRIES when it has none.
function Newest(q : Qp) : EntryOrNone;
var best : EntryOrNone;
begin
  best := ENTRIES;
  for e : Entry do
    if table[e].valid & table[e].qp = q then
      if best = ENTRIES then
        best := e;
      elsif table[e].age > table[best].age then
        best := e;
      end;
    end;
  end;
  return best;
end;

function HasDataPredecessor(e : Entry) : boolean;
begin
  return exists p : Entry do
           table[e].predecessor[p] & table[p].valid & table[p].kind = DATA
         end;
end;

procedure ClearHeader();
begin
  undefine ackHeader;
  ackHeader.valid := false;
end;

procedure AckPush(e : Entry; g : Rewrite);
begin
  assert ackFill < ACK_PLACES "ACK header queue overflow";
  ackQueue[ackFill].entry := e;
  ackQueue[ackFill].generation := g;
  ackFill := ackFill + 1;
end;

procedure AckPop();
begin
  for i : AckPlace do
    if i + 1 < ackFill then
      ackQueue[i] := ackQueue[i + 1];
    end;
  end;
  ackFill := ackFill - 1;
  undefine ackQueue[ackFill];
end;

-- ONE CYCLE

procedure Cycle(readyEntry : EntryOrNone; grant : boolean; take : boolean);
var
  hold : boolean;
  readBank : array [Bank] of boolean;
  captured : Request;
  chosen : Request;
  q : Qp;
  b : Bank;
  r : Row;
  i : 0..RECENT;
  p : Fill;
  newWord : Count;
  hasUpdate : boolean;
  update : Update;
  drained : array [Bank] of boolean;
  drainedRow : array [Bank] of Row;
  retiring : EntryOrNone;
  retiringQp : Qp;
  nextSelection : EntryOrNone;
  target : EntryOrNone;
  slot : EntryOrNone;
  doneEntry : EntryOrNone;
  doneGeneration : Rewrite;
  doneMatchedAtStart : boolean;
  loadHeader : boolean;
  head : AckRecord;
  headVersion : Count;
  age : 0..ENTRIES;
begin
  -- STAGE 2
  hold := Hold();
  for k : Bank do
    readBank[k] := false;
  end;
  ClearRequest(captured);
  if stage[2].valid & !hold then
    captured := stage[2];
    undefine captured.word;
    q := stage[2].qp;
    b := q.bank;
    r := q.row;
    if MustRead() then
      readBank[b] := true;
      captured.word := memory[b][r];
    else
      i := RecentFind(q);
      p := QueueFind(b, r);
      if i < RECENT then
        captured.word := recent[i].word;
      elsif p < DEPTH then
        captured.word := queue[b][p].word;
      end;
    end;
  end;

  -- STAGE 4 NEWEST WORD
  ClearRequest(chosen);
  if stage[4].valid then
    chosen := stage[4];
    i := RecentFind(stage[4].qp);
    if i < RECENT then
      chosen.word := recent[i].word;
    end;
  end;

  -- STAGE 5 BYPASS AND UPDATE
  hasUpdate := false;
  undefine update;
  update.valid := false;
  if stage[5].valid then
    q := stage[5].qp;
    if FAULT != 2 & recent[0].valid then
      if recent[0].qp = q then
        stage[5].word := recent[0].word;
      end;
    end;
    assert !isundefined(stage[5].word) "stage 5 has no word for its QP";
    assert stage[5].word = updated[q.bank][q.row]
           "request missed an earlier update of its QP";
    newWord := stage[5].word + 1;
    hasUpdate := true;
    update.valid := true;
    update.qp := q;
    update.word := newWord;
    updated[q.bank][q.row] := updated[q.bank][q.row] + 1;
  end;

  -- WRITE-BACK DRAIN
  for k : Bank do
    drained[k] := false;
    undefine drainedRow[k];
    if fill[k] > 0 & (!readBank[k] | FAULT = 3) then
      assert !readBank[k] "bank read and written in one cycle";
      drained[k] := true;
      drainedRow[k] := queue[k][0].row;
      memory[k][queue[k][0].row] := queue[k][0].word;
      for j : Place do
        if j + 1 < fill[k] then
          queue[k][j] := queue[k][j + 1];
        end;
      end;
      fill[k] := fill[k] - 1;
      undefine queue[k][fill[k]];
    end;
  end;

  -- WRITE-BACK MERGE OR APPEND
  if hasUpdate then
    b := update.qp.bank;
    r := update.qp.row;
    if FAULT = 4 & drained[b] & drainedRow[b] = r then
      -- merged into the place that left in this cycle
    else
      p := QueueFind(b, r);
      if p < DEPTH then
        queue[b][p].word := update.word;
      else
        assert fill[b] < DEPTH "write-back queue overflow";
        queue[b][fill[b]].row := r;
        queue[b][fill[b]].word := update.word;
        fill[b] := fill[b] + 1;
      end;
    end;
    for j := RECENT - 1 to 1 by -1 do
      recent[j] := recent[j - 1];
    end;
    recent[0] := update;
  end;

  -- TABLE DECISIONS FROM THE CYCLE START
  retiring := ENTRIES;
  undefine retiringQp;
  if take then
    retiring := sel.entry;
    retiringQp := table[retiring].qp;
  end;
  nextSelection := Select(retiring);

  target := ENTRIES;
  slot := ENTRIES;
  if stage[6].valid then
    q := stage[6].qp;
    if stage[6].kind = ACK then
      target := Newest(q);
      if target < ENTRIES then
        if table[target].kind != ACK | target = retiring then
          target := ENTRIES;
        elsif !HasDataPredecessor(target) then
          target := ENTRIES;
        end;
      end;
    end;
    if target = ENTRIES then
      for e : Entry do
        if slot = ENTRIES & !table[e].valid then
          slot := e;
        end;
      end;
      assert slot < ENTRIES "ordering table overflow";
    end;
  end;

  doneEntry := ENTRIES;
  undefine doneGeneration;
  doneMatchedAtStart := false;
  if ackHeader.valid & grant then
    doneEntry := ackHeader.entry;
    doneGeneration := ackHeader.generation;
    assert table[doneEntry].valid "header written for a free entry";
    doneMatchedAtStart := doneGeneration = table[doneEntry].generation;
    table[doneEntry].beat := ackHeader.version;
    ClearHeader();
  end;

  loadHeader := false;
  undefine head;
  if !ackHeader.valid & ackFill > 0 then
    head := ackQueue[0];
    AckPop();
    assert table[head.entry].valid "ACK record for a free entry";
    if head.generation = table[head.entry].generation then
      loadHeader := true;
      headVersion := table[head.entry].version;
    end;
  end;

  -- RETIRE
  if retiring < ENTRIES then
    assert table[retiring].valid "selection names a free entry";
    q := table[retiring].qp;
    assert table[retiring].seq = retired[q.bank][q.row]
           "entries of one QP left out of insert order";
    if table[retiring].kind = ACK then
      assert !isundefined(table[retiring].beat)
             & table[retiring].beat = table[retiring].version
             "ACK left with the header of an older generation";
    end;
    retired[q.bank][q.row] := retired[q.bank][q.row] + 1;
    for e : Entry do
      if table[e].valid then
        table[e].predecessor[retiring] := false;
        if table[e].age > table[retiring].age then
          table[e].age := table[e].age - 1;
        end;
      end;
    end;
    ClearEntry(table[retiring]);
  end;

  -- REPLACE OR INSERT
  if target < ENTRIES then
    table[target].generation := (table[target].generation + 1) % GENERATIONS;
    table[target].version := table[target].version + 1;
    table[target].ready := false;
    AckPush(target, table[target].generation);
  elsif slot < ENTRIES then
    q := stage[6].qp;
    age := 0;
    for e : Entry do
      if table[e].valid then
        age := age + 1;
      end;
    end;
    table[slot].valid := true;
    table[slot].qp := q;
    table[slot].kind := stage[6].kind;
    table[slot].ready := false;
    table[slot].generation := 0;
    table[slot].age := age;
    table[slot].seq := inserted[q.bank][q.row];
    table[slot].version := 0;
    undefine table[slot].beat;
    inserted[q.bank][q.row] := inserted[q.bank][q.row] + 1;
    for e : Entry do
      table[slot].predecessor[e] := false;
      if e != slot & table[e].valid & table[e].qp = q then
        table[slot].predecessor[e] := true;
      end;
    end;
    if FAULT = 1 & retiring < ENTRIES then
      if stage[6].qp = retiringQp then
        table[slot].predecessor[retiring] := true;
      end;
    end;
    if stage[6].kind = ACK then
      AckPush(slot, 0);
    end;
  end;

  -- HEADER DONE AND READY
  if doneEntry < ENTRIES then
    if FAULT = 6 & doneMatchedAtStart then
      table[doneEntry].ready := true;
    elsif doneGeneration = table[doneEntry].generation then
      table[doneEntry].ready := true;
    end;
  end;
  if loadHeader then
    ackHeader.valid := true;
    ackHeader.entry := head.entry;
    ackHeader.generation := head.generation;
    ackHeader.version := headVersion;
  end;
  if readyEntry < ENTRIES then
    table[readyEntry].ready := true;
  end;

  -- SELECTION REGISTER
  undefine sel;
  sel.valid := nextSelection < ENTRIES;
  if sel.valid then
    sel.entry := nextSelection;
  end;

  -- ADVANCE
  stage[6] := stage[5];
  undefine stage[6].word;
  if !stage[6].valid then
    ClearRequest(stage[6]);
  end;
  stage[5] := chosen;
  stage[4] := stage[3];
  if hold then
    ClearRequest(stage[3]);
  else
    stage[3] := captured;
    stage[2] := stage[1];
    ClearRequest(stage[1]);
  end;
end;

-- START

startstate
begin
  for s : StageNumber do
    ClearRequest(stage[s]);
  end;
  for k : Bank do
    for r : Row do
      memory[k][r] := 0;
    end;
    undefine queue[k];
    fill[k] := 0;
  end;
  for j : Slot do
    undefine recent[j];
    recent[j].valid := false;
  end;
  for e : Entry do
    ClearEntry(table[e]);
  end;
  undefine ackQueue;
  ackFill := 0;
  ClearHeader();
  undefine sel;
  sel.valid := false;
  offered := 0;
  for k : Bank do
    for r : Row do
      updated[k][r] := 0;
      inserted[k][r] := 0;
      retired[k][r] := 0;
    end;
  end;
end;

-- CLOCK

ruleset readyEntry : EntryOrNone; grant : boolean; take : boolean do
  rule "cycle"
    (!grant | ackHeader.valid)
    & (!take | sel.valid)
    & (readyEntry = ENTRIES
       | (table[readyEntry].valid & table[readyEntry].kind = DATA
          & !table[readyEntry].ready))
  ==>
  begin
    Cycle(readyEntry, grant, take);
  end;

  ruleset b : Bank; r : Row; kind : Kind do
    rule "cycle with request"
      (!grant | ackHeader.valid)
      & (!take | sel.valid)
      & (readyEntry = ENTRIES
         | (table[readyEntry].valid & table[readyEntry].kind = DATA
            & !table[readyEntry].ready))
      & CanAccept()
    ==>
    begin
      Cycle(readyEntry, grant, take);
      stage[1].valid := true;
      stage[1].qp.bank := b;
      stage[1].qp.row := r;
      stage[1].kind := kind;
      offered := offered + 1;
    end;
  end;
end;

-- CHECKS

invariant "memory and queue hold the newest word"
  forall b : Bank do forall r : Row do
    QueueFind(b, r) < DEPTH
      ? queue[b][QueueFind(b, r)].word = updated[b][r]
      : memory[b][r] = updated[b][r]
  end end;

cover "stage 2 holds for queue room"
  Hold();

cover "a retire can meet an insert of its QP"
  stage[6].valid & sel.valid & table[sel.entry].qp = stage[6].qp;

cover "stage 5 needs the previous update"
  stage[5].valid & recent[0].valid & recent[0].qp = stage[5].qp
  & (isundefined(stage[5].word) | stage[5].word != recent[0].word);

cover "a header waits while its entry is rewritten"
  ackHeader.valid & stage[6].valid & stage[6].kind = ACK
  & stage[6].qp = table[ackHeader.entry].qp
  & Newest(stage[6].qp) = ackHeader.entry
  & HasDataPredecessor(ackHeader.entry);

cover "the table is full"
  FreeEntries() = 0;

-- The requests are finite, so reaching a selection from every state means
-- every request retires.
liveness "an entry is selected or everything has left"
  sel.valid
  | (offered = REQUESTS & Occupancy() = 0
     & forall e : Entry do !table[e].valid end);
