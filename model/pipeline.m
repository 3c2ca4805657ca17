-- SIZES
const
  STT_ENTRIES: 2;
  SLOTS: 3;                     -- reorder buffer line slots
  SLOT_FLITS: 2;                -- flits in a line slot here, 4 in the design
  MAX_FLITS: 3;                 -- longest read, two slots
  MAX_SLOTS: 2;
  OUT_DEPTH: 3;                 -- rsp_out register and the queue behind it
  SEQUENCES: 8;                 -- input register, three slots, four flits on the way out

-- TYPES
type
  Entry: 0..STT_ENTRIES-1;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  SlotFlit: 0..SLOT_FLITS-1;
  SlotFill: 0..SLOT_FLITS;
  Length: 1..MAX_FLITS;
  FlitCount: 0..MAX_FLITS;
  FlitIndex: 0..MAX_FLITS-1;
  Sequence: 0..SEQUENCES-1;
  OutCount: 0..OUT_DEPTH;

  Datum: record
    zero: boolean;              -- miss data
    sequence: Sequence;
    index: FlitIndex;
  end;

  OutFlit: record
    datum: Datum;
    last: boolean;
    err: boolean;
  end;

  Header: record
    length: Length;
    miss: boolean;
    sequence: Sequence;
  end;

  SttEntry: record
    busy: boolean;
    length: Length;
    base: Slot;
    received: FlitCount;
    err: boolean;
    sequence: Sequence;         -- checker only
  end;

  SlotState: record
    need: SlotFill;             -- flits of its read in this slot, 0 when free
    fill: SlotFill;
    zero: boolean;              -- filled by a miss
    last: boolean;              -- holds the last flit of its read
    err: boolean;               -- err status, written with the last flit
  end;

  ReadStage: record             -- macro read issued in the cycle before
    valid: boolean;
    datum: Datum;
    last: boolean;
    err: boolean;
  end;

  HomeState: record             -- the home that answers the read of an entry
    active: boolean;
    sequence: Sequence;
    length: Length;
    sent: FlitCount;
  end;

  Expected: record
    length: Length;
    miss: boolean;
    err: boolean;
  end;

-- STATE
var
  reqReady: boolean;
  inputValid: boolean;
  inputHeader: Header;
  routeValid: boolean;
  routeEntry: Entry;
  routeMiss: boolean;

  stt: array[Entry] of SttEntry;
  slot: array[Slot] of SlotState;
  reserveSlot: Slot;
  reserved: SlotCount;
  drainSlot: Slot;
  drainFlit: SlotFlit;
  sram: array[Slot] of array[SlotFlit] of Datum;
  readStage: ReadStage;
  outCount: OutCount;
  outQueue: array[0..OUT_DEPTH-1] of OutFlit;

  home: array[Entry] of HomeState;
  outstanding: 0..SEQUENCES;
  expectIndex: FlitIndex;
  expected: array[Sequence] of Expected;

-- FUNCTIONS
function SlotsOf(length: Length): SlotCount;
begin
  return (length + SLOT_FLITS - 1) / SLOT_FLITS;
end;

function FreeEntries(): 0..STT_ENTRIES;
var count: 0..STT_ENTRIES;
begin
  count := 0;
  for e: Entry do
    if !stt[e].busy then
      count := count + 1;
    endif;
  end;
  return count;
end;

function FreeEntry(): Entry;
begin
  for e: Entry do
    if !stt[e].busy then
      return e;
    endif;
  end;
  error "no free STT entry at reservation";
end;

function ArrivalPossible(e: Entry): boolean;
begin
  return home[e].active;
end;

function FreeSlots(): SlotCount;
var count: SlotCount;
begin
  count := 0;
  for s: Slot do
    if slot[s].need = 0 then
      count := count + 1;
    endif;
  end;
  return count;
end;

function Quiet(): boolean;
begin
  return outstanding = 0;
end;

procedure PushOut(datum: Datum; last: boolean; err: boolean);
begin
  assert outCount < OUT_DEPTH "rsp_out queue overflow";
  outQueue[outCount].datum := datum;
  outQueue[outCount].last := last;
  if last then
    outQueue[outCount].err := err;
  else
    outQueue[outCount].err := false;
  endif;
  outCount := outCount + 1;
end;

procedure PopOut();
begin
  for i: 0..OUT_DEPTH-1 do
    if i + 1 < outCount then
      outQueue[i] := outQueue[i + 1];
    endif;
  end;
  undefine outQueue[outCount - 1];
  outCount := outCount - 1;
end;

procedure AdvanceDrain();
begin
  if drainFlit + 1 = slot[drainSlot].need then
    undefine slot[drainSlot];
    slot[drainSlot].need := 0;
    reserved := reserved - 1;
    drainSlot := (drainSlot + 1) % SLOTS;
    drainFlit := 0;
  else
    drainFlit := drainFlit + 1;
  endif;
end;

-- SEQUENCE NUMBERS
-- A read is numbered by its place in the CPU's order, so the checker always expects number 0, and
-- every number moves down by one when a read completes.
procedure Lower(var s: Sequence);
begin
  assert s > 0 "flit of a completed read still held";
  s := s - 1;
end;

procedure Renumber();
begin
  for s: 0..SEQUENCES-2 do
    expected[s] := expected[s + 1];
  end;
  undefine expected[SEQUENCES - 1];
  outstanding := outstanding - 1;

  if inputValid then
    Lower(inputHeader.sequence);
  endif;
  for e: Entry do
    if stt[e].busy then
      Lower(stt[e].sequence);
    endif;
    if home[e].active then
      Lower(home[e].sequence);
    endif;
  end;
  for s: Slot do
    for f: SlotFlit do
      if !isundefined(sram[s][f].zero) then
        Lower(sram[s][f].sequence);
      endif;
    end;
  end;
  if readStage.valid then
    if !readStage.datum.zero then
      Lower(readStage.datum.sequence);
    endif;
  endif;
  for i: 0..OUT_DEPTH-1 do
    if i < outCount then
      if !outQueue[i].datum.zero then
        Lower(outQueue[i].datum.sequence);
      endif;
    endif;
  end;
end;

-- CYCLE
-- One rule is one core cycle. Its parameters are the inputs of that cycle: a read header offered on
-- req_in, a response flit from the crossbar for an entry (STT_ENTRIES for none) and rsp_out ready.
ruleset offer: 0..MAX_FLITS; miss: boolean; arrive: 0..STT_ENTRIES; err: boolean; ready: boolean do
  rule "core cycle"
    (offer > 0 | !miss)
    & (offer = 0 | reqReady)
    & (arrive < STT_ENTRIES | !err)
    & (arrive = STT_ENTRIES | ArrivalPossible(arrive))
  ==>
  var accepted: boolean;
      inflight: boolean;
      heldBefore: OutCount;
      drainSlotBefore: Slot;
      drainFlitBefore: SlotFlit;
      position: FlitCount;
      target: Slot;
      flit: SlotFlit;
      datum: Datum;
      last: boolean;
      status: boolean;
      entry: Entry;
      slots: SlotCount;
      s: Slot;
      free: 0..STT_ENTRIES;
  begin
    heldBefore := outCount;
    inflight := readStage.valid;
    drainSlotBefore := drainSlot;
    drainFlitBefore := drainFlit;

    -- rsp_out
    if outCount > 0 & ready then
      alias head: outQueue[0] do
        assert outstanding > 0 "rsp_out flit with no read outstanding";
        alias want: expected[0] do
          if want.miss then
            assert head.datum.zero "miss answered with data";
          else
            assert !head.datum.zero & head.datum.sequence = 0 & head.datum.index = expectIndex
              "rsp_out flit out of order or from another read";
          endif;
          assert head.last = (expectIndex + 1 = want.length) "last flit misplaced";
          if head.last then
            assert head.err = want.err "wrong err status on the last flit";
            expectIndex := 0;
          else
            expectIndex := expectIndex + 1;
          endif;
          last := head.last;
        end;
      end;
      PopOut();
      if last then
        Renumber();
      endif;
    endif;

    -- read data from the macro
    if readStage.valid then
      PushOut(readStage.datum, readStage.last, readStage.err);
      undefine readStage;
      readStage.valid := false;
    endif;

    -- drain
    -- The decision uses the fill counts from the start of the cycle. The macro returns the old word
    -- on a read of the address written in the same cycle.
    if heldBefore + (inflight ? 1 : 0) < OUT_DEPTH then
      alias head: slot[drainSlot] do
        if head.need > 0 & head.fill > drainFlit then
          readStage.valid := true;
          if head.zero then
            readStage.datum.zero := true;
          else
            readStage.datum := sram[drainSlot][drainFlit];
            undefine sram[drainSlot][drainFlit];
          endif;
          readStage.last := head.last & drainFlit + 1 = head.need;
          readStage.err := readStage.last & head.err;
          AdvanceDrain();
        endif;
      end;
    endif;

    -- response flit from the crossbar
    if arrive < STT_ENTRIES then
      alias e: stt[arrive] do
        alias source: home[arrive] do
          datum.zero := false;
          datum.sequence := source.sequence;
          datum.index := source.sent;
          expected[source.sequence].err := expected[source.sequence].err | err;
          source.sent := source.sent + 1;
          if source.sent = source.length then
            undefine source;
            source.active := false;
          endif;
        end;

        assert e.busy & e.received < e.length "response flit for no outstanding read";
        position := e.received;
        target := (e.base + position / SLOT_FLITS) % SLOTS;
        flit := position % SLOT_FLITS;
        last := position + 1 = e.length;
        status := e.err | err;
        assert slot[target].need > flit "response flit outside its reserved slots";

        slot[target].fill := slot[target].fill + 1;

        -- A flit that is next due goes straight to rsp_out, but only with no macro read in flight,
        -- because that read holds an older flit.
        if target = drainSlotBefore & flit = drainFlitBefore & !inflight & heldBefore < OUT_DEPTH then
          PushOut(datum, last, status);
          AdvanceDrain();
        else
          assert isundefined(sram[target][flit].zero) "write over an undrained flit";
          sram[target][flit] := datum;

          -- The status of the read goes into the slot table with its last flit, because the STT
          -- entry is freed now and may be reused before this flit is drained.
          if last then
            slot[target].err := status;
          endif;
        endif;

        e.received := e.received + 1;
        e.err := status;
        if last then
          undefine e;
          e.busy := false;
        endif;
      end;
    endif;

    -- route stage
    if routeValid then
      alias e: stt[routeEntry] do
        if routeMiss then
          -- A miss writes no flit into the macro, because the write port belongs to the crossbar.
          -- Its slots are marked full and zero, and the drain returns zero data with err set.
          slots := SlotsOf(e.length);
          for i: 0..MAX_SLOTS-1 do
            if i < slots then
              s := (e.base + i) % SLOTS;
              slot[s].fill := slot[s].need;
              slot[s].zero := true;
              slot[s].err := true;
            endif;
          end;
          undefine e;
          e.busy := false;
        else
          home[routeEntry].active := true;
          home[routeEntry].sequence := e.sequence;
          home[routeEntry].length := e.length;
          home[routeEntry].sent := 0;
        endif;
      end;
      routeValid := false;
      undefine routeEntry;
      undefine routeMiss;
    endif;

    -- reservation
    if inputValid then
      alias header: inputHeader do
        slots := SlotsOf(header.length);
        assert reserved + slots <= SLOTS "reservation exceeds the slots";
        entry := FreeEntry();
        stt[entry].busy := true;
        stt[entry].length := header.length;
        stt[entry].base := reserveSlot;
        stt[entry].received := 0;
        stt[entry].err := false;
        stt[entry].sequence := header.sequence;
        for i: 0..MAX_SLOTS-1 do
          if i < slots then
            s := (reserveSlot + i) % SLOTS;
            slot[s].fill := 0;
            slot[s].zero := false;
            slot[s].err := false;
            if i + 1 < slots then
              slot[s].need := SLOT_FLITS;
              slot[s].last := false;
            else
              slot[s].need := header.length - i * SLOT_FLITS;
              slot[s].last := true;
            endif;
          endif;
        end;
        reserveSlot := (reserveSlot + slots) % SLOTS;
        reserved := reserved + slots;
        routeValid := true;
        routeEntry := entry;
        routeMiss := header.miss;
      end;
      inputValid := false;
      undefine inputHeader;
    endif;

    -- req_in
    accepted := offer > 0;
    if accepted then
      assert outstanding < SEQUENCES "checker holds too many reads";
      inputValid := true;
      inputHeader.length := offer;
      inputHeader.miss := miss;
      inputHeader.sequence := outstanding;
      expected[outstanding].length := offer;
      expected[outstanding].miss := miss;
      expected[outstanding].err := miss;
      outstanding := outstanding + 1;
    endif;

    -- The ready register looks at the state after this cycle. A header taken in this cycle is
    -- counted at the largest size, because its length is decoded only in the next one.
    free := FreeEntries();
    if accepted then
      reqReady := free >= 2 & SLOTS - reserved >= 2 * MAX_SLOTS;
    else
      reqReady := free >= 1 & SLOTS - reserved >= MAX_SLOTS;
    endif;
  end;
end;

-- START
startstate "after reset"
begin
  undefine inputHeader;
  undefine routeEntry;
  undefine routeMiss;
  undefine stt;
  undefine slot;
  undefine sram;
  undefine readStage;
  undefine outQueue;
  undefine home;
  undefine expected;

  reqReady := false;
  inputValid := false;
  routeValid := false;
  for e: Entry do
    stt[e].busy := false;
    home[e].active := false;
  end;
  for s: Slot do
    slot[s].need := 0;
  end;
  reserveSlot := 0;
  reserved := 0;
  drainSlot := 0;
  drainFlit := 0;
  readStage.valid := false;
  outCount := 0;
  outstanding := 0;
  expectIndex := 0;
end;

-- PROPERTIES
invariant "reserved slots match the slot table"
  reserved = SLOTS - FreeSlots();

invariant "drain pointer stays in reserved slots"
  reserved = 0 | slot[drainSlot].need > 0;

liveness "every read completes"
  Quiet();
