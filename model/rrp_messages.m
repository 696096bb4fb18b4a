const
  FAULT : 0;            -- 1 replaces any unsent ACK entry and keeps it ready
  ENTRIES : 3;
  ACK_PLACES : 2;
  GENERATIONS : ACK_PLACES + 1;
  RESULT_PLACES : 1;
  LOOKUPS : 2;
  JOBS : 2;
  PIPE : 2;             -- requests accepted and not yet judged
  PAYLOAD : 2;          -- payload beats
  HEADER_BEATS : ENTRIES;
  PSN_MOD : 16;
  COALESCE_LIMIT : 2;
  REWINDS : 2;
  DMA_READS : REWINDS + 1;
  SCRIPT : 4;           -- requests per QP
  ITEMS : SCRIPT * (REWINDS + 1);

type
  Qp : 0..1;
  Op : enum { WRITE, WRITE_ACKREQ, READ, ATOMIC, BAD_WRITE };
  Kind : enum { ACK, NAK, RDATA, ATOMIC_ACK };
  Omit : enum { KEPT, FOLDED, REPLACED };
  Psn : 0..PSN_MOD-1;
  Offset : 0..PSN_MOD-1;
  Index : 0..SCRIPT-1;
  IndexOrEnd : 0..SCRIPT;
  Seq : 0..ITEMS-1;
  SeqCount : 0..ITEMS;
  Entry : scalarset(ENTRIES);
  Age : 0..ENTRIES-1;
  Rewrite : 0..GENERATIONS-1;
  Packet : 0..1;
  PacketCount : 0..2;
  Beats : 0..2;
  Value : 0..2;
  PipePlace : 0..PIPE-1;
  AckPlace : 0..ACK_PLACES-1;
  JobPlace : 0..JOBS-1;

  Request : record
    qp : Qp;
    index : Index;
  end;

  OrderEntry : record
    valid : boolean;
    qp : Qp;
    kind : Kind;
    psn : Psn;
    seq : Seq;          -- response item the entry answers
    generation : Rewrite;
    ready : boolean;
    predecessor : array [Entry] of boolean;
    age : Age;
    unclaimed : PacketCount;
    nextPsn : Psn;
    buffered : PacketCount;
    sent : PacketCount;
    hasBeat : boolean;  -- header beat written
    beatKind : Kind;
    beatPsn : Psn;
    beatSeq : Seq;
    beatValue : Value;
  end;

  AckRecord : record
    entry : Entry;
    generation : Rewrite;
  end;

  Job : record
    entry : Entry;
    tag : Qp;
  end;

  Lookup : record
    entry : Entry;
    qp : Qp;
    psn : Psn;
  end;

  Result : record
    entry : Entry;
    value : Value;
  end;

  LogSlot : record
    valid : boolean;
    psn : Psn;
    pending : boolean;
    value : Value;
  end;

  Stream : record
    valid : boolean;
    qp : Qp;
    psn : Psn;
    packet : Packet;
    beats : Beats;
    claimed : boolean;
    entry : Entry;
  end;

  Item : record
    kind : Kind;
    psn : Psn;
    omit : Omit;
  end;

var
  -- requester
  nextIndex : array [Qp] of IndexOrEnd;
  rewinds : 0..REWINDS;

  -- responder
  pipe : array [PipePlace] of Request;
  pipeFill : 0..PIPE;
  epsn : array [Qp] of Psn;
  coalesce : array [Qp] of 0..COALESCE_LIMIT-1;
  table : array [Entry] of OrderEntry;
  ackQueue : array [AckPlace] of AckRecord;
  ackFill : 0..ACK_PLACES;
  headerUsed : 0..HEADER_BEATS;
  payloadUsed : 0..PAYLOAD;
  sel : record valid : boolean; entry : Entry; end;
  replay : array [Qp] of LogSlot;
  jobs : array [JobPlace] of Job;
  jobFill : 0..JOBS;
  lookups : array [0..LOOKUPS-1] of Lookup;
  lookupFill : 0..LOOKUPS;
  results : array [0..RESULT_PLACES-1] of Result;
  resultFill : 0..RESULT_PLACES;

  -- atomic engine and DMA side
  engine : array [JobPlace] of Qp;
  engineFill : 0..JOBS;
  memory : Value;
  dma : array [Qp] of array [0..DMA_READS-1] of Psn;
  dmaFill : array [Qp] of 0..DMA_READS;
  dmaPacket : array [Qp] of Packet;
  rresp : Stream;

  -- checker
  items : array [Qp] of array [Seq] of Item;
  judged : array [Qp] of SeqCount;
  nextSeq : array [Qp] of SeqCount;
  nextPacket : array [Qp] of Packet;
  executed : array [Qp] of Value;
  acked : array [Qp] of record valid : boolean; offset : Offset; end;
  nakSeen : array [Qp] of boolean;

-- REQUEST SCRIPTS

function OpOf(q : Qp; i : Index) : Op;
begin
  if q = 0 then
    switch i
      case 0: return WRITE;
      case 1: return READ;
      case 2: return WRITE_ACKREQ;
      else return ATOMIC;
    end;
  else
    switch i
      case 0: return ATOMIC;
      case 1: return READ;
      case 2: return WRITE;
      else return BAD_WRITE;
    end;
  end;
end;

-- QP 0 starts two below the wrap so that its read crosses it.
function Start(q : Qp) : Psn;
begin
  return (q = 0) ? PSN_MOD - 2 : 0;
end;

function Packets(q : Qp; i : Index) : PacketCount;
begin
  return (OpOf(q, i) = READ) ? 2 : 1;
end;

function OffsetOf(q : Qp; i : Index) : Offset;
var o : Offset;
begin
  o := 0;
  for j : Index do
    if j < i then
      o := o + Packets(q, j);
    end;
  end;
  return o;
end;

function PsnOf(q : Qp; i : Index) : Psn;
begin
  return (Start(q) + OffsetOf(q, i)) % PSN_MOD;
end;

function BeatsOf(p : Packet) : Beats;
begin
  return (p = 0) ? 2 : 1;
end;

-- TABLE HELPERS

function FreeEntries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if !table[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function ValidEntries() : 0..ENTRIES;
begin
  return ENTRIES - FreeEntries();
end;

function HasPredecessor(e : Entry) : boolean;
begin
  return exists p : Entry do table[e].predecessor[p] end;
end;

function Eligible(e : Entry) : boolean;
begin
  if !table[e].valid | HasPredecessor(e) then
    return false;
  end;
  if table[e].kind = RDATA then
    return table[e].buffered > 0;
  end;
  return table[e].ready;
end;

function IsOldestEligible(e : Entry) : boolean;
begin
  return Eligible(e)
         & forall o : Entry do
             !Eligible(o) | o = e | table[o].age > table[e].age
           end;
end;

function IsNewest(e : Entry; q : Qp) : boolean;
begin
  return table[e].valid & table[e].qp = q
         & forall o : Entry do
             !table[o].valid | table[o].qp != q | o = e
             | table[o].age < table[e].age
           end;
end;

function IsOldestAwaiting(e : Entry; q : Qp) : boolean;
begin
  return table[e].valid & table[e].qp = q & table[e].kind = RDATA
         & table[e].unclaimed > 0
         & forall o : Entry do
             !table[o].valid | table[o].qp != q | table[o].kind != RDATA
             | table[o].unclaimed = 0 | o = e | table[o].age > table[e].age
           end;
end;

function Replaceable(e : Entry; q : Qp) : boolean;
begin
  if !IsNewest(e, q) | table[e].kind != ACK then
    return false;
  end;
  if FAULT = 1 then
    return true;
  end;
  return exists p : Entry do
           table[e].predecessor[p]
           & (table[p].kind = RDATA | table[p].kind = ATOMIC_ACK)
         end;
end;

function NeedsEntry(fold : boolean) : boolean;
var q : Qp;
    op : Op;
begin
  q := pipe[0].qp;
  op := OpOf(q, pipe[0].index);
  if fold then
    return false;
  end;
  if op = BAD_WRITE | op = WRITE | op = WRITE_ACKREQ then
    return !exists e : Entry do Replaceable(e, q) end;
  end;
  return true;
end;

function CanFold() : boolean;
var q : Qp;
    i : Index;
begin
  q := pipe[0].qp;
  i := pipe[0].index;
  return OpOf(q, i) = WRITE & PsnOf(q, i) = epsn[q]
         & coalesce[q] + 1 < COALESCE_LIMIT
         & exists k : PipePlace do k > 0 & k < pipeFill & pipe[k].qp = q end;
end;

function NewItem(q : Qp; k : Kind; psn : Psn; o : Omit) : Seq;
var s : Seq;
begin
  assert judged[q] < ITEMS "checker item space exhausted";
  s := judged[q];
  items[q][s].kind := k;
  items[q][s].psn := psn;
  items[q][s].omit := o;
  judged[q] := judged[q] + 1;
  return s;
end;

procedure Insert(e : Entry; q : Qp; k : Kind; psn : Psn; s : Seq);
begin
  assert !table[e].valid "insert into a valid entry";
  undefine table[e];
  table[e].valid := true;
  table[e].qp := q;
  table[e].kind := k;
  table[e].psn := psn;
  table[e].seq := s;
  table[e].generation := 0;
  table[e].ready := false;
  table[e].age := ValidEntries() - 1;
  table[e].hasBeat := false;
  for p : Entry do
    table[e].predecessor[p] := p != e & table[p].valid & table[p].qp = q;
  end;
end;

procedure AckPush(e : Entry; g : Rewrite);
begin
  assert ackFill < ACK_PLACES "ACK header queue overflow";
  ackQueue[ackFill].entry := e;
  ackQueue[ackFill].generation := g;
  ackFill := ackFill + 1;
end;

procedure ResultPush(e : Entry; v : Value);
begin
  assert resultFill < RESULT_PLACES "atomic result queue overflow";
  results[resultFill].entry := e;
  results[resultFill].value := v;
  resultFill := resultFill + 1;
end;

-- ACK OR NAK RECORD

procedure Respond(q : Qp; k : Kind; psn : Psn; e : Entry);
var s : Seq;
    done : boolean;
begin
  s := NewItem(q, k, psn, KEPT);
  coalesce[q] := 0;
  done := false;
  for n : Entry do
    if !done & Replaceable(n, q) then
      items[q][table[n].seq].omit := REPLACED;
      table[n].kind := k;
      table[n].psn := psn;
      table[n].seq := s;
      if FAULT != 1 then
        table[n].generation := (table[n].generation + 1) % GENERATIONS;
        table[n].ready := false;
      end;
      AckPush(n, table[n].generation);
      done := true;
    end;
  end;
  if !done then
    Insert(e, q, k, psn, s);
    AckPush(e, 0);
  end;
end;

-- JUDGE ONE REQUEST

procedure Judge(fold : boolean; e : Entry);
var q : Qp;
    i : Index;
    op : Op;
    psn : Psn;
    d : Offset;
    s : Seq;
begin
  q := pipe[0].qp;
  i := pipe[0].index;
  for k : PipePlace do
    if k + 1 < pipeFill then
      pipe[k] := pipe[k + 1];
    end;
  end;
  pipeFill := pipeFill - 1;
  undefine pipe[pipeFill];

  op := OpOf(q, i);
  psn := PsnOf(q, i);
  d := (psn + PSN_MOD - epsn[q]) % PSN_MOD;
  assert d = 0 | d >= PSN_MOD / 2 "request ahead of the expected PSN";

  if op = BAD_WRITE then
    Respond(q, NAK, psn, e);

  elsif op = READ then
    if d = 0 then
      epsn[q] := (epsn[q] + 2) % PSN_MOD;
    end;
    s := NewItem(q, RDATA, psn, KEPT);
    coalesce[q] := 0;
    Insert(e, q, RDATA, psn, s);
    table[e].unclaimed := 2;
    table[e].nextPsn := psn;
    table[e].buffered := 0;
    table[e].sent := 0;
    dma[q][dmaFill[q]] := psn;
    dmaFill[q] := dmaFill[q] + 1;

  elsif op = ATOMIC then
    s := NewItem(q, ATOMIC_ACK, psn, KEPT);
    coalesce[q] := 0;
    Insert(e, q, ATOMIC_ACK, psn, s);
    if d = 0 then
      epsn[q] := (epsn[q] + 1) % PSN_MOD;
      replay[q].valid := true;
      replay[q].psn := psn;
      replay[q].pending := true;
      assert jobFill < JOBS "completion job queue overflow";
      jobs[jobFill].entry := e;
      jobs[jobFill].tag := q;
      jobFill := jobFill + 1;
      engine[engineFill] := q;
      engineFill := engineFill + 1;
    else
      assert lookupFill < LOOKUPS "lookup job queue overflow";
      lookups[lookupFill].entry := e;
      lookups[lookupFill].qp := q;
      lookups[lookupFill].psn := psn;
      lookupFill := lookupFill + 1;
    end;

  elsif d = 0 then
    epsn[q] := (epsn[q] + 1) % PSN_MOD;
    if fold then
      s := NewItem(q, ACK, psn, FOLDED);
      coalesce[q] := coalesce[q] + 1;
    else
      Respond(q, ACK, psn, e);
    end;

  else
    Respond(q, ACK, (epsn[q] + PSN_MOD - 1) % PSN_MOD, e);
  end;
end;

-- TRANSMIT CHECK

procedure Observe(q : Qp; k : Kind; psn : Psn; s : Seq; p : Packet; v : Value);
var o : Offset;
    last : boolean;
begin
  assert s >= nextSeq[q] "response sent twice or out of request order";
  while nextSeq[q] < s do
    assert items[q][nextSeq[q]].omit != KEPT "response lost";
    undefine items[q][nextSeq[q]];
    nextSeq[q] := nextSeq[q] + 1;
  end;
  assert items[q][s].omit = KEPT "a folded or replaced ACK was sent";
  assert items[q][s].kind = k "response of the wrong kind";

  last := true;
  if k = RDATA then
    assert p = nextPacket[q] "read response packets out of order";
    assert psn = (items[q][s].psn + p) % PSN_MOD "read response packet PSN";
    last := p = 1;
  else
    assert psn = items[q][s].psn "response PSN";
  end;
  if k = ATOMIC_ACK then
    assert !isundefined(executed[q]) & v = executed[q]
           "atomic acknowledgment value differs from the original's";
  end;

  -- requester's view of what is acknowledged
  o := (psn + PSN_MOD - Start(q)) % PSN_MOD;
  if k = NAK then
    nakSeen[q] := true;
    if o > 0 then
      o := o - 1;
    end;
  end;
  if !acked[q].valid then
    acked[q].valid := true;
    acked[q].offset := o;
  elsif acked[q].offset < o then
    acked[q].offset := o;
  end;

  if last then
    undefine items[q][s];
    nextSeq[q] := s + 1;
    nextPacket[q] := 0;
  else
    nextPacket[q] := p + 1;
  end;
end;

procedure Retire(e : Entry);
begin
  for o : Entry do
    if table[o].valid then
      table[o].predecessor[e] := false;
      if table[o].age > table[e].age then
        table[o].age := table[o].age - 1;
      end;
    end;
  end;
  undefine table[e];
  table[e].valid := false;
end;

function HeaderBeatsHeld() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if table[e].valid then
      if table[e].hasBeat then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function Done() : boolean;
begin
  return (forall q : Qp do nextIndex[q] = SCRIPT & dmaFill[q] = 0 end)
         & pipeFill = 0 & FreeEntries() = ENTRIES & ackFill = 0
         & resultFill = 0 & lookupFill = 0 & jobFill = 0 & engineFill = 0
         & !rresp.valid;
end;

-- START

startstate
begin
  for q : Qp do
    nextIndex[q] := 0;
    epsn[q] := Start(q);
    coalesce[q] := 0;
    undefine replay[q];
    replay[q].valid := false;
    undefine dma[q];
    dmaFill[q] := 0;
    dmaPacket[q] := 0;
    undefine items[q];
    judged[q] := 0;
    nextSeq[q] := 0;
    nextPacket[q] := 0;
    undefine executed[q];
    undefine acked[q];
    acked[q].valid := false;
    nakSeen[q] := false;
  end;
  rewinds := REWINDS;
  undefine pipe;
  pipeFill := 0;
  for e : Entry do
    undefine table[e];
    table[e].valid := false;
  end;
  undefine ackQueue;
  ackFill := 0;
  headerUsed := 0;
  payloadUsed := 0;
  undefine sel;
  sel.valid := false;
  undefine jobs;
  jobFill := 0;
  undefine lookups;
  lookupFill := 0;
  undefine results;
  resultFill := 0;
  undefine engine;
  engineFill := 0;
  memory := 0;
  undefine rresp;
  rresp.valid := false;
end;

-- REQUESTER

ruleset q : Qp do
  rule "send request"
    nextIndex[q] < SCRIPT & pipeFill < PIPE
    & FreeEntries() > pipeFill
    & ACK_PLACES - ackFill > pipeFill
    & LOOKUPS - lookupFill > pipeFill
  ==>
  begin
    pipe[pipeFill].qp := q;
    pipe[pipeFill].index := nextIndex[q];
    pipeFill := pipeFill + 1;
    nextIndex[q] := nextIndex[q] + 1;
  end;

  -- a lost response or an early time-out, answered by go-back-N
  ruleset i : Index do
    rule "resend from an earlier request"
      rewinds > 0 & i < nextIndex[q]
    ==>
    begin
      nextIndex[q] := i;
      rewinds := rewinds - 1;
    end;
  end;
end;

-- RESPONDER

ruleset fold : boolean; e : Entry do
  rule "judge request"
    pipeFill > 0
    & (!fold | CanFold())
    & (!table[e].valid | !NeedsEntry(fold))
  ==>
  begin
    Judge(fold, e);
  end;
end;

rule "write ACK header"
  ackFill > 0
==>
var h : AckRecord;
begin
  h := ackQueue[0];
  for k : AckPlace do
    if k + 1 < ackFill then
      ackQueue[k] := ackQueue[k + 1];
    end;
  end;
  ackFill := ackFill - 1;
  undefine ackQueue[ackFill];

  assert table[h.entry].valid "ACK record for a free entry";
  if FAULT = 1 | h.generation = table[h.entry].generation then
    if table[h.entry].hasBeat then
      headerUsed := headerUsed - 1;
    end;
    assert headerUsed < HEADER_BEATS "no header beat free";
    headerUsed := headerUsed + 1;
    table[h.entry].hasBeat := true;
    table[h.entry].beatKind := table[h.entry].kind;
    table[h.entry].beatPsn := table[h.entry].psn;
    table[h.entry].beatSeq := table[h.entry].seq;
    table[h.entry].ready := true;
  end;
end;

rule "atomic completion"
  engineFill > 0 & resultFill < RESULT_PLACES
==>
var tag : Qp;
    j : Job;
begin
  tag := engine[0];
  if engineFill > 1 then
    engine[0] := engine[1];
  end;
  engineFill := engineFill - 1;
  undefine engine[engineFill];
  executed[tag] := memory;

  j := jobs[0];
  if jobFill > 1 then
    jobs[0] := jobs[1];
  end;
  jobFill := jobFill - 1;
  undefine jobs[jobFill];
  assert j.tag = tag "atomic completion tag differs from the job's";
  replay[tag].value := memory;
  replay[tag].pending := false;
  ResultPush(j.entry, memory);
  memory := memory + 1;
end;

rule "replay lookup"
  lookupFill > 0 & resultFill < RESULT_PLACES
  & !(replay[lookups[0].qp].valid & replay[lookups[0].qp].pending
      & replay[lookups[0].qp].psn = lookups[0].psn)
==>
begin
  assert replay[lookups[0].qp].valid
         & replay[lookups[0].qp].psn = lookups[0].psn
         "duplicate atomic not found in the replay log";
  ResultPush(lookups[0].entry, replay[lookups[0].qp].value);
  for k : 0..LOOKUPS-1 do
    if k + 1 < lookupFill then
      lookups[k] := lookups[k + 1];
    end;
  end;
  lookupFill := lookupFill - 1;
  undefine lookups[lookupFill];
end;

rule "write atomic header"
  resultFill > 0
==>
var r : Result;
begin
  r := results[0];
  for k : 0..RESULT_PLACES-1 do
    if k + 1 < resultFill then
      results[k] := results[k + 1];
    end;
  end;
  resultFill := resultFill - 1;
  undefine results[resultFill];
  assert table[r.entry].valid & table[r.entry].kind = ATOMIC_ACK
         "atomic result for an entry that awaits none";
  assert headerUsed < HEADER_BEATS "no header beat free";
  headerUsed := headerUsed + 1;
  table[r.entry].hasBeat := true;
  table[r.entry].beatKind := ATOMIC_ACK;
  table[r.entry].beatPsn := table[r.entry].psn;
  table[r.entry].beatSeq := table[r.entry].seq;
  table[r.entry].beatValue := r.value;
  table[r.entry].ready := true;
end;

-- DMA SIDE

ruleset q : Qp do
  rule "start read response packet"
    !rresp.valid & dmaFill[q] > 0
  ==>
  begin
    rresp.valid := true;
    rresp.qp := q;
    rresp.psn := (dma[q][0] + dmaPacket[q]) % PSN_MOD;
    rresp.packet := dmaPacket[q];
    rresp.beats := BeatsOf(dmaPacket[q]);
    rresp.claimed := false;
    if dmaPacket[q] = 1 then
      for k : 0..DMA_READS-1 do
        if k + 1 < dmaFill[q] then
          dma[q][k] := dma[q][k + 1];
        end;
      end;
      dmaFill[q] := dmaFill[q] - 1;
      undefine dma[q][dmaFill[q]];
      dmaPacket[q] := 0;
    else
      dmaPacket[q] := 1;
    end;
  end;
end;

rule "read response beat"
  rresp.valid & payloadUsed < PAYLOAD
==>
var found : boolean;
begin
  payloadUsed := payloadUsed + 1;
  if !rresp.claimed then
    found := false;
    for e : Entry do
      if !found & IsOldestAwaiting(e, rresp.qp) then
        assert table[e].nextPsn = rresp.psn "read response packet out of order";
        table[e].unclaimed := table[e].unclaimed - 1;
        table[e].nextPsn := (table[e].nextPsn + 1) % PSN_MOD;
        rresp.entry := e;
        found := true;
      end;
    end;
    assert found "read response packet for no awaiting read";
    rresp.claimed := true;
  end;
  rresp.beats := rresp.beats - 1;
  if rresp.beats = 0 then
    table[rresp.entry].buffered := table[rresp.entry].buffered + 1;
    undefine rresp;
    rresp.valid := false;
  end;
end;

-- MERGE AND TRANSMIT

ruleset e : Entry do
  rule "select oldest eligible"
    !sel.valid & IsOldestEligible(e)
  ==>
  begin
    sel.valid := true;
    sel.entry := e;
  end;
end;

rule "transmit"
  sel.valid
==>
var e : Entry;
    q : Qp;
    p : Packet;
    v : Value;
begin
  e := sel.entry;
  undefine sel;
  sel.valid := false;
  q := table[e].qp;
  assert FAULT = 1 | Eligible(e) "selected entry is no longer eligible";
  if table[e].kind = RDATA then
    p := table[e].sent;
    Observe(q, RDATA, (table[e].psn + p) % PSN_MOD, table[e].seq, p, 0);
    payloadUsed := payloadUsed - BeatsOf(p);
    table[e].buffered := table[e].buffered - 1;
    table[e].sent := table[e].sent + 1;
    if table[e].sent = 2 then
      Retire(e);
    end;
  else
    assert table[e].hasBeat "entry sent without a header beat";
    v := 0;
    if table[e].beatKind = ATOMIC_ACK then
      v := table[e].beatValue;
    end;
    Observe(q, table[e].beatKind, table[e].beatPsn, table[e].beatSeq, 0, v);
    headerUsed := headerUsed - 1;
    Retire(e);
  end;
end;

-- CHECKS

invariant "header beats match the entries holding them"
  headerUsed = HeaderBeatsHeld();

invariant "at rest every response has left and every request is answered"
  Done() ->
    headerUsed = 0 & payloadUsed = 0
    & forall q : Qp do
        nextSeq[q] = judged[q]
        & acked[q].valid
        & forall i : Index do
            OpOf(q, i) = BAD_WRITE ? nakSeen[q]
            : OffsetOf(q, i) + Packets(q, i) - 1 <= acked[q].offset
          end
      end;

function Folded() : boolean;
begin
  return exists q : Qp do
           exists s : Seq do
             s >= nextSeq[q] & s < judged[q] & items[q][s].omit = FOLDED
           end
         end;
end;

function Rewritten(k : Kind) : boolean;
begin
  return exists e : Entry do
           table[e].valid & table[e].kind = k & table[e].generation != 0
         end;
end;

cover "an ACK is folded"
  Folded();

cover "an ACK entry is rewritten by a later ACK"
  Rewritten(ACK);

cover "an ACK entry is rewritten by a NAK"
  Rewritten(NAK);

cover "a duplicate atomic waits for its pending original"
  lookupFill > 0 & replay[lookups[0].qp].pending
  & replay[lookups[0].qp].psn = lookups[0].psn;

cover "two reads of one QP await packets"
  exists e : Entry do exists o : Entry do
    e != o & IsOldestAwaiting(e, table[e].qp) & table[o].valid
    & table[o].qp = table[e].qp & table[o].kind = RDATA & table[o].unclaimed > 0
  end end;

cover "payload full with a packet on the stream"
  payloadUsed = PAYLOAD & rresp.valid;

cover "every header beat in use"
  headerUsed = HEADER_BEATS;

cover "table full"
  FreeEntries() = 0;

-- The responses are finite, so reaching a selection from every state means
-- every request is answered.
liveness "an entry is selected or everything is at rest"
  sel.valid | Done();
