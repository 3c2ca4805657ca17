-- SIZES
const
  STT_ENTRIES: 2;
  ROB_FLITS: 3;                 -- reorder buffer, counted in flits here
  MAX_FLITS: 2;                 -- flits in one read response
  REGION_DEPTH: 1;              -- request regions of a CPU input buffer
  RSP_IN_DEPTH: 1;              -- response region of the CPU home's input buffer
  REQ_OUT_DEPTH: 2;
  ALLOT_RSP: 2;                 -- link allotments, VC 0 to 2
  ALLOT_FAST: 1;
  ALLOT_SLOW: 1;
  MAX_ALLOT: 2;
  QUEUE_DEPTH: 2;
  SEQUENCES: 2;                 -- reads a checker can hold

-- TYPES
type
  Cpu: 0..1;                    -- CPU1 is also the CPU home
  Entry: 0..STT_ENTRIES-1;
  EntryCount: 0..STT_ENTRIES;
  Vc: 0..2;
  RequestVc: 1..2;
  Length: 1..MAX_FLITS;
  FlitCount: 0..MAX_FLITS;
  FlitIndex: 0..MAX_FLITS-1;
  RobCount: 0..ROB_FLITS;
  Sequence: 0..SEQUENCES-1;
  Credit: 0..MAX_ALLOT;
  QueueCount: 0..QUEUE_DEPTH;
  Target: enum { CpuHome, LinkHome, Miss };

  Request: record
    source: Cpu;
    entry: Entry;
    sequence: Sequence;
    length: Length;
    target: Target;
  end;

  Flit: record
    dest: Cpu;
    entry: Entry;
    sequence: Sequence;
    index: FlitIndex;
    err: boolean;
  end;

  Datum: record
    zero: boolean;              -- miss data
    sequence: Sequence;
    index: FlitIndex;
  end;

  RequestQueue: record
    count: QueueCount;
    item: array[0..QUEUE_DEPTH-1] of Request;
  end;

  FlitQueue: record
    count: QueueCount;
    item: array[0..QUEUE_DEPTH-1] of Flit;
  end;

  SttEntry: record
    busy: boolean;
    target: Target;
    length: Length;
    received: FlitCount;
    drained: FlitCount;
    err: boolean;
    data: array[FlitIndex] of Datum;
  end;

  Expected: record              -- checker copy of an issued read
    length: Length;
    miss: boolean;
    err: boolean;
  end;

  Requester: record
    stt: array[Entry] of SttEntry;
    order: array[Entry] of Entry;
    orderCount: EntryCount;
    robUsed: RobCount;
    region: array[RequestVc] of RequestQueue;
    outstanding: 0..SEQUENCES;
    expectIndex: FlitIndex;
    expected: array[Sequence] of Expected;
  end;

-- STATE
var
  cpu: array[Cpu] of Requester;

  reqOut: RequestQueue;         -- CPU home's req_out egress queue
  reqOutCredit: 0..REQ_OUT_DEPTH;
  homeBusy: boolean;
  homeRequest: Request;
  homeNext: FlitIndex;
  rspInRegion: FlitQueue;

  linkRegion: FlitQueue;        -- VC 0 region of the link input buffer
  partnerRegion: array[RequestVc] of RequestQueue;
  partnerBusy: boolean;
  partnerRequest: Request;
  partnerNext: FlitIndex;

  counter: array[Vc] of Credit; -- VC 0 counted by the partner, VC 1 and 2 by the crossbar
  owed: array[Vc] of Credit;    -- credits a receiver has still to return

  coreReset: boolean;
  partnerReset: boolean;
  partnerEntered: boolean;
  draining: boolean;

-- FUNCTIONS
function Allot(v: Vc): Credit;
begin
  if v = 0 then
    return ALLOT_RSP;
  elsif v = 1 then
    return ALLOT_FAST;
  else
    return ALLOT_SLOW;
  endif;
end;

function SenderInReset(v: Vc): boolean;
begin
  if v = 0 then
    return partnerReset;
  else
    return coreReset;
  endif;
end;

function ReceiverInReset(v: Vc): boolean;
begin
  if v = 0 then
    return coreReset;
  else
    return partnerReset;
  endif;
end;

function Held(v: Vc): QueueCount;
begin
  if v = 0 then
    return linkRegion.count;
  else
    return partnerRegion[v].count;
  endif;
end;

-- A freed credit is counted by the sender in the same step, because a later count only slows the
-- sender down. While the allotment is still being returned, or the sender is in reset, it is owed.
procedure FreeCredit(v: Vc);
begin
  if owed[v] = 0 & !SenderInReset(v) then
    assert counter[v] < Allot(v) "credit beyond the allotment";
    counter[v] := counter[v] + 1;
  else
    owed[v] := owed[v] + 1;
  endif;
end;

procedure PushRequest(var q: RequestQueue; r: Request);
begin
  q.item[q.count] := r;
  q.count := q.count + 1;
end;

procedure PopRequest(var q: RequestQueue);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    endif;
  end;
  undefine q.item[q.count - 1];
  q.count := q.count - 1;
end;

procedure ClearRequests(var q: RequestQueue);
begin
  undefine q;
  q.count := 0;
end;

procedure PushFlit(var q: FlitQueue; f: Flit);
begin
  q.item[q.count] := f;
  q.count := q.count + 1;
end;

procedure PopFlit(var q: FlitQueue);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    endif;
  end;
  undefine q.item[q.count - 1];
  q.count := q.count - 1;
end;

procedure ClearFlits(var q: FlitQueue);
begin
  undefine q;
  q.count := 0;
end;

-- Windows: CPU0 reaches the CPU home on both VCs and the partner on VC 2, CPU1 reaches the partner
-- on both VCs, and both have unmapped addresses. The CPU home answers one-flit reads only, to keep
-- the run short.
function Offered(r: Cpu; target: Target; v: RequestVc; length: Length): boolean;
begin
  switch target
    case CpuHome:
      return r = 0 & length = 1;
    case LinkHome:
      return r = 1 | v = 2;
    case Miss:
      return v = 1;
  endswitch;
end;

function FreeEntry(r: Cpu): Entry;
begin
  for e: Entry do
    if !cpu[r].stt[e].busy then
      return e;
    endif;
  end;
  error "no free entry";
end;

function HeadHasFlit(r: Cpu): boolean;
begin
  if cpu[r].orderCount = 0 then
    return false;
  endif;
  alias head: cpu[r].stt[cpu[r].order[0]] do
    return head.drained < head.received;
  end;
end;

function Reserved(r: Cpu): 0..STT_ENTRIES*MAX_FLITS;
var total: 0..STT_ENTRIES*MAX_FLITS;
begin
  total := 0;
  for i: Entry do
    if i < cpu[r].orderCount then
      alias entry: cpu[r].stt[cpu[r].order[i]] do
        total := total + entry.length - entry.drained;
      end;
    endif;
  end;
  return total;
end;

function Quiet(): boolean;
begin
  return forall r: Cpu do cpu[r].orderCount = 0 end;
end;

-- RESPONSE INTO THE REORDER BUFFER
procedure Deliver(f: Flit);
begin
  alias entry: cpu[f.dest].stt[f.entry] do
    assert entry.busy & entry.target != Miss & entry.received < entry.length
      "response flit for no outstanding read";
    entry.data[entry.received].zero := false;
    entry.data[entry.received].sequence := f.sequence;
    entry.data[entry.received].index := f.index;
    entry.err := entry.err | f.err;
    entry.received := entry.received + 1;
  end;
end;

procedure NoteErr(r: Cpu; s: Sequence; err: boolean);
begin
  alias expected: cpu[r].expected[s] do
    assert !isundefined(expected.length) "home answers a read that the checker does not hold";
    expected.err := expected.err | err;
  end;
end;

-- SEQUENCE NUMBERS
-- A read is numbered by its place in its CPU's order, so the checker always expects number 0. All
-- numbers of that CPU move down by one when a read completes, which keeps states that differ only
-- in an offset from being counted twice.
procedure Lower(var s: Sequence);
begin
  assert s > 0 "flit of a completed read still in flight";
  s := s - 1;
end;

procedure LowerQueue(var q: RequestQueue; r: Cpu);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < q.count then
      if q.item[i].source = r then
        Lower(q.item[i].sequence);
      endif;
    endif;
  end;
end;

procedure LowerFlits(var q: FlitQueue; r: Cpu);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < q.count then
      if q.item[i].dest = r then
        Lower(q.item[i].sequence);
      endif;
    endif;
  end;
end;

procedure Renumber(r: Cpu);
begin
  alias c: cpu[r] do
    for s: 0..SEQUENCES-2 do
      c.expected[s] := c.expected[s + 1];
    end;
    undefine c.expected[SEQUENCES - 1];
    c.outstanding := c.outstanding - 1;

    for e: Entry do
      if c.stt[e].busy then
        for i: FlitIndex do
          if i < c.stt[e].received & i >= c.stt[e].drained then
            if !c.stt[e].data[i].zero then
              Lower(c.stt[e].data[i].sequence);
            endif;
          endif;
        end;
      endif;
    end;
    for v: RequestVc do
      LowerQueue(c.region[v], r);
    end;
  end;

  LowerQueue(reqOut, r);
  LowerFlits(rspInRegion, r);
  LowerFlits(linkRegion, r);
  for v: RequestVc do
    LowerQueue(partnerRegion[v], r);
  end;
  if homeBusy then
    if homeRequest.source = r then
      Lower(homeRequest.sequence);
    endif;
  endif;
  if partnerBusy then
    if partnerRequest.source = r then
      Lower(partnerRequest.sequence);
    endif;
  endif;
end;

-- RESET
procedure ClearCore();
begin
  undefine cpu;
  for r: Cpu do
    for e: Entry do
      cpu[r].stt[e].busy := false;
    end;
    cpu[r].orderCount := 0;
    cpu[r].robUsed := 0;
    for v: RequestVc do
      cpu[r].region[v].count := 0;
    end;
    cpu[r].outstanding := 0;
    cpu[r].expectIndex := 0;
  end;

  ClearRequests(reqOut);
  reqOutCredit := REQ_OUT_DEPTH;
  homeBusy := false;
  undefine homeRequest;
  undefine homeNext;
  ClearFlits(rspInRegion);
  ClearFlits(linkRegion);

  counter[1] := 0;
  counter[2] := 0;
  owed[0] := ALLOT_RSP;
end;

procedure ClearPartner();
begin
  for v: RequestVc do
    ClearRequests(partnerRegion[v]);
  end;
  partnerBusy := false;
  undefine partnerRequest;
  undefine partnerNext;

  counter[0] := 0;
  owed[1] := ALLOT_FAST;
  owed[2] := ALLOT_SLOW;
end;

startstate "both sides in reset"
begin
  ClearCore();
  ClearPartner();
  coreReset := true;
  partnerReset := true;
  partnerEntered := true;
  draining := false;
end;

rule "core reset asserted"
  !draining & !coreReset & !partnerReset
==>
begin
  ClearCore();
  coreReset := true;
  partnerEntered := false;
end;

-- The partner may keep running for a while after the core enters reset, but it is in reset before
-- the core leaves it. A reset also outlasts the flight time of the link, so nothing sent before it
-- arrives after it.
rule "partner enters reset"
  coreReset & !partnerEntered
==>
begin
  ClearPartner();
  partnerReset := true;
  partnerEntered := true;
end;

rule "core leaves reset"
  coreReset & partnerEntered
==>
begin
  coreReset := false;
end;

rule "partner leaves reset"
  partnerReset
==>
begin
  partnerReset := false;
end;

-- CREDITS
-- A receiver returns its credits only while it is out of reset and sees the sender's live level.
ruleset v: Vc do

  rule "receiver returns a credit pulse"
    owed[v] > 0 & !ReceiverInReset(v) & !SenderInReset(v)
  ==>
  begin
    owed[v] := owed[v] - 1;
    assert counter[v] < Allot(v) "credit beyond the allotment";
    counter[v] := counter[v] + 1;
  end;

end;

-- DRAIN
-- The requesters stop issuing and every output is ready when it can be. From then on every rule
-- moves a flit or a credit forward, so a state with reads outstanding and no rule enabled is a
-- deadlock.
rule "requesters stop issuing"
  !draining & !coreReset & !partnerReset
==>
begin
  draining := true;
end;

rule "all reads complete"
  draining & Quiet()
==>
begin
  draining := false;
end;

-- REQUESTERS
ruleset r: Cpu; target: Target; v: RequestVc; length: Length do

  rule "read accepted at req_in"
    !draining & !coreReset
    & Offered(r, target, v, length)
    & cpu[r].orderCount < STT_ENTRIES
    & cpu[r].robUsed + length <= ROB_FLITS
    & (target = Miss | cpu[r].region[v].count < REGION_DEPTH)
  ==>
  var e: Entry;
      s: Sequence;
      request: Request;
  begin
    alias c: cpu[r] do
      e := FreeEntry(r);
      assert c.outstanding < SEQUENCES "checker holds too many reads";
      s := c.outstanding;

      c.stt[e].busy := true;
      c.stt[e].target := target;
      c.stt[e].length := length;
      c.stt[e].received := 0;
      c.stt[e].drained := 0;
      c.stt[e].err := false;
      c.order[c.orderCount] := e;
      c.orderCount := c.orderCount + 1;
      c.robUsed := c.robUsed + length;

      c.expected[s].length := length;
      c.expected[s].miss := target = Miss;
      c.expected[s].err := target = Miss;
      c.outstanding := s + 1;

      if target = Miss then
        for i: FlitIndex do
          if i < length then
            c.stt[e].data[i].zero := true;
          endif;
        end;
        c.stt[e].received := length;
        c.stt[e].err := true;
      else
        request.source := r;
        request.entry := e;
        request.sequence := s;
        request.length := length;
        request.target := target;
        PushRequest(c.region[v], request);
      endif;
    end;
  end;

end;

ruleset r: Cpu; v: RequestVc do

  rule "request granted to the link output"
    !coreReset & cpu[r].region[v].count > 0
    & cpu[r].region[v].item[0].target = LinkHome
    & counter[v] > 0
  ==>
  begin
    counter[v] := counter[v] - 1;
    if !partnerReset then
      assert partnerRegion[v].count < Allot(v) "request flit sent without credit";
      PushRequest(partnerRegion[v], cpu[r].region[v].item[0]);
    endif;
    PopRequest(cpu[r].region[v]);
  end;

  rule "request granted to req_out"
    !coreReset & cpu[r].region[v].count > 0
    & cpu[r].region[v].item[0].target = CpuHome
    & reqOutCredit > 0
  ==>
  begin
    reqOutCredit := reqOutCredit - 1;
    PushRequest(reqOut, cpu[r].region[v].item[0]);
    PopRequest(cpu[r].region[v]);
  end;

end;

-- The CPU side of rsp_out is ready at once here. Holding it off only delays the drain of that
-- port's own reorder buffer, whose space was reserved at issue.
ruleset r: Cpu do

  rule "reorder buffer sends a flit on rsp_out"
    !coreReset & HeadHasFlit(r)
  ==>
  var e: Entry;
      datum: Datum;
      last: boolean;
      err: boolean;
  begin
    alias c: cpu[r] do
      e := c.order[0];
      alias entry: c.stt[e] do
        datum := entry.data[entry.drained];
        last := entry.drained + 1 = entry.length;
        err := last & entry.err;
        undefine entry.data[entry.drained];
        entry.drained := entry.drained + 1;
        c.robUsed := c.robUsed - 1;

        if last then
          undefine entry;
          entry.busy := false;
          for i: 0..STT_ENTRIES-2 do
            if i + 1 < c.orderCount then
              c.order[i] := c.order[i + 1];
            endif;
          end;
          undefine c.order[c.orderCount - 1];
          c.orderCount := c.orderCount - 1;
        endif;
      end;

      -- checker at the CPU
      alias expected: c.expected[0] do
        assert c.outstanding > 0 "rsp_out flit with no read outstanding";
        if expected.miss then
          assert datum.zero "miss answered with data";
        else
          assert !datum.zero & datum.sequence = 0 & datum.index = c.expectIndex
            "rsp_out flit out of order or from another read";
        endif;
        assert last = (c.expectIndex + 1 = expected.length) "last flit misplaced";

        if last then
          assert err = expected.err "wrong err status on the last flit";
          c.expectIndex := 0;
        else
          c.expectIndex := c.expectIndex + 1;
        endif;
      end;
      if last then
        Renumber(r);
      endif;
    end;
  end;

end;

-- CPU HOME
rule "CPU home takes a request from req_out"
  !coreReset & reqOut.count > 0 & !homeBusy
==>
begin
  homeBusy := true;
  homeRequest := reqOut.item[0];
  homeNext := 0;
  PopRequest(reqOut);
  assert reqOutCredit < REQ_OUT_DEPTH "req_out credit beyond its depth";
  reqOutCredit := reqOutCredit + 1;
end;

ruleset err: boolean do

  rule "CPU home sends a flit on rsp_in"
    !coreReset & homeBusy & rspInRegion.count < RSP_IN_DEPTH & (!err | homeNext = 0)
  ==>
  var f: Flit;
  begin
    f.dest := homeRequest.source;
    f.entry := homeRequest.entry;
    f.sequence := homeRequest.sequence;
    f.index := homeNext;
    f.err := err;
    PushFlit(rspInRegion, f);
    NoteErr(f.dest, f.sequence, err);

    if homeNext + 1 = homeRequest.length then
      homeBusy := false;
      undefine homeRequest;
      undefine homeNext;
    else
      homeNext := homeNext + 1;
    endif;
  end;

end;

rule "rsp_in flit switched to the reorder buffer"
  !coreReset & rspInRegion.count > 0
==>
begin
  Deliver(rspInRegion.item[0]);
  PopFlit(rspInRegion);
end;

-- LINK PARTNER
ruleset v: RequestVc do

  rule "partner takes a request"
    !partnerReset & !partnerBusy & partnerRegion[v].count > 0
  ==>
  begin
    partnerBusy := true;
    partnerRequest := partnerRegion[v].item[0];
    partnerNext := 0;
    PopRequest(partnerRegion[v]);
    FreeCredit(v);
  end;

end;

ruleset err: boolean do

  rule "partner sends a response flit"
    !partnerReset & partnerBusy & counter[0] > 0 & (!err | partnerNext = 0)
  ==>
  var f: Flit;
  begin
    f.dest := partnerRequest.source;
    f.entry := partnerRequest.entry;
    f.sequence := partnerRequest.sequence;
    f.index := partnerNext;
    f.err := err;
    counter[0] := counter[0] - 1;

    -- A flit that meets the core in reset is dropped, and its read is already forgotten.
    if !coreReset then
      assert linkRegion.count < ALLOT_RSP "response flit sent without credit";
      PushFlit(linkRegion, f);
      NoteErr(f.dest, f.sequence, err);
    endif;

    if partnerNext + 1 = partnerRequest.length then
      partnerBusy := false;
      undefine partnerRequest;
      undefine partnerNext;
    else
      partnerNext := partnerNext + 1;
    endif;
  end;

end;

rule "link response switched to the reorder buffer"
  !coreReset & linkRegion.count > 0
==>
begin
  Deliver(linkRegion.item[0]);
  PopFlit(linkRegion);
  FreeCredit(0);
end;

-- PROPERTIES
invariant "link credits conserved"
  coreReset
  | forall v: Vc do
      counter[v] + Held(v) + owed[v] = Allot(v)
    end;

invariant "req_out credits conserved"
  coreReset | reqOutCredit + reqOut.count = REQ_OUT_DEPTH;

invariant "reorder buffer reservation matches its reads"
  forall r: Cpu do
    cpu[r].robUsed = Reserved(r)
  end;
