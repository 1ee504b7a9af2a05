const
  CORES: 2;
  ITEMS: 3;               -- requests and notices in the slice at once
  TABLE_DEPTH: 2;
  REPLAY_DEPTH: 1;
  BUFFER_DEPTH: 1;        -- request buffer and notice buffer
  QUEUE_DEPTH: 1;         -- bank input queue behind its head
  RESULT_DEPTH: 2;        -- bank result queue at the top
  WRITE_DEPTH: 2;         -- one queued word for each set
  PLACES: 2;              -- waiting places
  ORDER_DEPTH: 4;         -- result order
  FETCHES: 3;             -- vector reads and allocations without their answer
  VECTORS: 1;
  BUSY_MAX: 3;
  WINDOW: 3;              -- edges after a victim's result is loaded whose arrivals are checked: that one and two more

type
  Core: scalarset(CORES);
  Set: 0..1;
  Tag: scalarset(2);
  Line: record
    set: Set;
    tag: Tag;
  end;
  Item: scalarset(ITEMS);
  Entry: scalarset(TABLE_DEPTH);
  BusyCount: 0..BUSY_MAX;
  SharerCount: 0..CORES;

  Kind: enum {GetS, GetX, PutS, Done};   -- Done: DownDone or BackInvAck
  Place: enum {InBuffer, InReplay, InBank};
  Input: enum {SendGetS, SendGetX, SendPutS};
  Outcome: enum {Grant, Retry, Acknowledge};
  Snoop: enum {NoSnoop, Inv, BackInv, Recall, FwdGetS, FwdGetX};
  Candidate: enum {NoCandidate, ReplayCandidate, HeadCandidate};
  Configuration: enum {OneSet, TwoSets};

  Word: record
    valid: boolean;
    tag: Tag;
    exclusive: boolean;
    sharers: array[Core] of boolean;
    vector: boolean;
  end;

  ItemState: record
    valid: boolean;
    kind: Kind;
    core: Core;
    line: Line;
    place: Place;
    after: array[Item] of boolean;   -- accepted after that item
    busyHeld: boolean;               -- a later notice ended the line's busy state first
    rank: 0..ITEMS-1;                -- in the bank: lookups of the bank ahead of it
  end;

  Result: record
    outcome: Outcome;
    snoop: Snoop;
    busyLine: Line;
    busyCount: BusyCount;
    victim: boolean;
    word: Word;
  end;

  Report: record                     -- what the top takes from a bank result
    outcome: Outcome;
    busyLine: Line;
    busyCount: BusyCount;
    victim: boolean;
    freed: boolean;                  -- the lookup freed a vector
    set: Set;                        -- kept with a freed vector
  end;

  Stage: record
    valid: boolean;
    item: Item;
    entry: Entry;
    view: Word;
    fresh: boolean;         -- E3: the data of its SRAM read is there
    marked: boolean;        -- up to E5: checked against the victim tag
    race: boolean;          -- from E6: a request for the victim line
    retry: boolean;         -- from E6: the directory served in order holds its line busy
    storeFull: boolean;     -- from E6: the directory served in order has no free vector
    waiting: boolean;       -- from E6: its vector answer is still to come
    unsent: boolean;        -- from E6: its allocation is not yet sent
    undecided: boolean;     -- from E6: its grow may be served ahead of an older free of another set
    full: boolean;          -- from E6: the answer to its allocation was full
    reloaded: boolean;      -- E6: back from a waiting place
  end;

  OrderEntry: record
    valid: boolean;
    filled: boolean;
    item: Item;
    entry: Entry;
    report: Report;
  end;

  ResultRegister: record
    valid: boolean;
    entry: Entry;
    report: Report;
  end;

  WriteEntry: record
    set: Set;
    word: Word;
  end;

  Fetch: record
    item: Item;
    allocate: boolean;
    full: boolean;
  end;

  TableEntry: record
    valid: boolean;
    line: Line;
    busy: boolean;
    count: BusyCount;
  end;

  Pending: record
    valid: boolean;
    line: Line;
    count: BusyCount;
    freed: boolean;
    set: Set;
  end;

  Table: array[Entry] of TableEntry;
  Frees: array[Set] of 0..ITEMS + RESULT_DEPTH;

  Protect: record
    valid: boolean;
    line: Line;
    count: 0..WINDOW;       -- edges of arrivals left
    held: boolean;          -- its result waits in the result order
  end;

var
  configuration: Configuration;
  items: array[Item] of ItemState;

  -- top
  requestBuffer: array[0..BUFFER_DEPTH-1] of Item;
  requestCount: 0..BUFFER_DEPTH;
  noticeBuffer: array[0..BUFFER_DEPTH-1] of Item;
  noticeCount: 0..BUFFER_DEPTH;
  noticeStored: boolean;           -- the notice buffer head has been there since before the last edge
  replay: array[0..REPLAY_DEPTH-1] of Item;
  replayCount: 0..REPLAY_DEPTH;
  table: Table;
  candidate: Candidate;            -- compared with the table at the last edge, decided at the next
  probeVoid: boolean;
  dispatch: Stage;
  results: array[0..RESULT_DEPTH-1] of Pending;
  resultCount: 0..RESULT_DEPTH;
  reserved: 0..RESULT_DEPTH;
  topRetry: boolean;               -- one place in the top response queue

  -- bank
  queue: array[0..QUEUE_DEPTH-1] of Stage;
  queueCount: 0..QUEUE_DEPTH;
  e2: Stage;                       -- input queue head
  e3: Stage;
  e4: Stage;
  e5: Stage;                       -- tag compare done, protocol action at the E6 edge
  places: array[0..PLACES-1] of Stage;
  placeCount: 0..PLACES;
  order: array[0..ORDER_DEPTH-1] of OrderEntry;
  orderCount: 0..ORDER_DEPTH;
  e6: ResultRegister;
  writes: array[0..WRITE_DEPTH-1] of WriteEntry;
  writeCount: 0..WRITE_DEPTH;
  sram: array[Set] of Word;
  protect: Protect;

  -- vector port and overflow
  fetches: array[0..FETCHES-1] of Fetch;
  fetchCount: 0..FETCHES;
  readsOut: 0..FETCHES;            -- reads sent whose credit has not come back
  announced: boolean;              -- a read answer comes at the next edge
  storeUsed: 0..VECTORS;

  -- reference
  reference: array[Set] of Word;
  referenceBusy: array[Set] of array[Tag] of BusyCount;
  owed: array[Set] of array[Tag] of BusyCount;  -- DownDone and BackInvAck the cores still owe
  freeing: Frees;                  -- vectors freed by lookups whose response is still to be sent

-- DIRECTORY

function Count(w: Word): SharerCount;
var n: SharerCount;
begin
  n := 0;
  for c: Core do
    if w.sharers[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure ClearWord(var w: Word);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.exclusive;
  undefine w.sharers;
  undefine w.vector;
end;

procedure Only(var w: Word; c: Core);
begin
  for d: Core do
    w.sharers[d] := false;
  end;
  w.sharers[c] := true;
end;

function IsRequest(kind: Kind): boolean;
begin
  return kind = GetS | kind = GetX;
end;

function Grows(w: Word; kind: Kind; c: Core; line: Line): boolean;
begin
  return kind = GetS & w.valid & w.tag = line.tag & !w.exclusive & !w.vector & !w.sharers[c] & Count(w) = 1;
end;

-- Vector read, victim vector read or grow.
function NeedsOverflow(w: Word; kind: Kind; c: Core; line: Line): boolean;
begin
  return (w.valid & w.vector) | Grows(w, kind, c, line);
end;

function VectorsInUse(): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: Set do
    if reference[s].valid & reference[s].vector then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure Retried(w: Word; var r: Result);
begin
  r.outcome := Retry;
  r.snoop := NoSnoop;
  r.busyCount := 0;
  undefine r.busyLine;
  r.victim := false;
  r.word := w;
end;

-- One lookup on a one-way set. A second reader of an S line needs a vector, which the overflow gives unless full.
procedure Act(w: Word; kind: Kind; c: Core; line: Line; full: boolean; var r: Result);
var hit: boolean;
begin
  r.word := w;
  r.outcome := Grant;
  r.snoop := NoSnoop;
  r.busyCount := 0;
  undefine r.busyLine;
  r.victim := false;
  hit := w.valid & w.tag = line.tag;

  if kind = PutS then
    r.outcome := Acknowledge;
    if hit & w.sharers[c] then
      r.word.sharers[c] := false;
      if Count(r.word) = 0 then
        ClearWord(r.word);
      elsif r.word.vector & Count(r.word) = 1 then
        r.word.vector := false;
      end;
    end;
    return;
  end;

  if hit & w.sharers[c] then
    r.outcome := Retry;
    return;
  end;

  if !hit then
    if w.valid then
      r.victim := true;
      r.busyLine.set := line.set;
      r.busyLine.tag := w.tag;
      r.busyCount := Count(w);
      if w.exclusive then
        r.snoop := Recall;
      else
        r.snoop := BackInv;
      end;
    end;
    r.word.valid := true;
    r.word.tag := line.tag;
    r.word.exclusive := kind = GetX;
    Only(r.word, c);
    r.word.vector := false;
    return;
  end;

  if kind = GetS & w.exclusive then
    r.snoop := FwdGetS;
    r.busyLine := line;
    r.busyCount := 1;
    r.word.exclusive := false;
    r.word.sharers[c] := true;
  elsif kind = GetS then
    if !full then
      r.word.vector := true;
      r.word.sharers[c] := true;
    else
      r.snoop := BackInv;
      r.busyLine := line;
      r.busyCount := Count(w);
      Only(r.word, c);
    end;
  elsif w.exclusive then
    r.snoop := FwdGetX;
    Only(r.word, c);
  else
    r.snoop := Inv;
    r.word.exclusive := true;
    Only(r.word, c);
    r.word.vector := false;
  end;
end;

-- ORDER

procedure Retire(i: Item);
begin
  items[i].valid := false;
  undefine items[i].kind;
  undefine items[i].core;
  undefine items[i].line;
  undefine items[i].place;
  undefine items[i].after;
  undefine items[i].busyHeld;
  undefine items[i].rank;
  for j: Item do
    if items[j].valid then
      items[j].after[i] := false;
    end;
  end;
end;

function Earlier(i: Item; j: Item): boolean;
begin
  return j != i & items[j].valid & items[i].after[j];
end;

function SameSet(i: Item; j: Item): boolean;
begin
  return items[i].line.set = items[j].line.set;
end;

-- Checked as an item enters the bank, which keeps the order of each set. A later request for another line may pass
-- a request that waits in the replay queue, and a notice may pass any earlier request.
procedure Dispatched(i: Item);
begin
  for j: Item do
    if Earlier(i, j) & SameSet(i, j) then
      if !IsRequest(items[j].kind) then
        assert items[j].place != InBuffer "served ahead of an earlier notice for its set";
      elsif IsRequest(items[i].kind) then
        assert items[j].place != InBuffer "request ahead of an earlier request for its set";
        assert !(items[j].place = InReplay & items[j].line = items[i].line)
               "request ahead of an earlier request for its line";
      end;
    end;
  end;
end;

-- A DownDone or BackInvAck applied at the top. An earlier request for the line that is already in the bank must
-- still see the line busy.
procedure Applied(i: Item);
begin
  for j: Item do
    if Earlier(i, j) & IsRequest(items[j].kind) & items[j].line = items[i].line & items[j].place = InBank then
      if referenceBusy[items[i].line.set][items[i].line.tag] = 0 then
        items[j].busyHeld := true;
      end;
    end;
  end;
end;

function ReferenceBusy(i: Item): boolean;
begin
  return referenceBusy[items[i].line.set][items[i].line.tag] > 0 | items[i].busyHeld;
end;

-- TOP

function BusyEntry(line: Line): boolean;
begin
  return exists e: Entry do table[e].valid & table[e].busy & table[e].line = line end;
end;

function InPipeline(line: Line): boolean;
begin
  return exists e: Entry do table[e].valid & !table[e].busy & table[e].line = line end;
end;

function InReplayQueue(line: Line): boolean;
begin
  return exists k: 0..REPLAY_DEPTH-1 do k < replayCount & items[replay[k]].line = line end;
end;

function FreeEntry(): boolean;
begin
  return exists e: Entry do !table[e].valid end;
end;

function CanDispatch(): boolean;
begin
  return !dispatch.valid & queueCount < QUEUE_DEPTH;
end;

function Resources(): boolean;
begin
  return CanDispatch() & FreeEntry() & resultCount + reserved < RESULT_DEPTH;
end;

-- A request waits while a stored notice is for its set. A notice that arrived at the last edge is not stored yet.
function Blocked(i: Item): boolean;
begin
  return noticeCount > 0 & noticeStored & items[noticeBuffer[0]].line.set = items[i].line.set;
end;

procedure ClearStage(var s: Stage);
begin
  s.valid := false;
  undefine s.item;
  undefine s.entry;
  undefine s.view;
  undefine s.fresh;
  undefine s.marked;
  undefine s.race;
  undefine s.retry;
  undefine s.storeFull;
  undefine s.waiting;
  undefine s.unsent;
  undefine s.undecided;
  undefine s.full;
  undefine s.reloaded;
end;

procedure EnterBank(i: Item);
var n: 0..ITEMS-1;
begin
  n := 0;
  for j: Item do
    if j != i & items[j].valid & items[j].place = InBank then
      n := n + 1;
    end;
  end;
  Dispatched(i);
  items[i].place := InBank;
  items[i].rank := n;
  dispatch.valid := true;
  dispatch.item := i;
end;

procedure DispatchRequest(i: Item);
var chosen: boolean;
begin
  chosen := false;
  for e: Entry do
    if !chosen & !table[e].valid then
      chosen := true;
      table[e].valid := true;
      table[e].line := items[i].line;
      table[e].busy := false;
      table[e].count := 0;
      EnterBank(i);
      dispatch.entry := e;
    end;
  end;
  reserved := reserved + 1;
end;

procedure RetryAtTop(i: Item);
begin
  for j: Item do
    if Earlier(i, j) & SameSet(i, j) then
      if !IsRequest(items[j].kind) then
        assert items[j].place != InBuffer "Retry ahead of an earlier notice for its set";
      else
        assert items[j].line != items[i].line "Retry ahead of an earlier request for its line";
      end;
    end;
  end;
  assert ReferenceBusy(i) "Retry from the top for a line that is not busy";
  Retire(i);
  topRetry := true;
end;

procedure PopRequest();
begin
  for k: 0..BUFFER_DEPTH-1 do
    if k + 1 < requestCount then
      requestBuffer[k] := requestBuffer[k + 1];
    end;
  end;
  requestCount := requestCount - 1;
  undefine requestBuffer[requestCount];
end;

procedure PopNotice();
begin
  for k: 0..BUFFER_DEPTH-1 do
    if k + 1 < noticeCount then
      noticeBuffer[k] := noticeBuffer[k + 1];
    end;
  end;
  noticeCount := noticeCount - 1;
  undefine noticeBuffer[noticeCount];
end;

procedure PopReplay();
begin
  for k: 0..REPLAY_DEPTH-1 do
    if k + 1 < replayCount then
      replay[k] := replay[k + 1];
    end;
  end;
  replayCount := replayCount - 1;
  undefine replay[replayCount];
end;

procedure ApplyDone(i: Item);
var
  line: Line;
  found: boolean;
begin
  line := items[i].line;
  found := false;
  for e: Entry do
    if !found & table[e].valid & table[e].busy & table[e].line = line then
      found := true;
      table[e].count := table[e].count - 1;
      if table[e].count = 0 then
        table[e].valid := false;
        undefine table[e].line;
        undefine table[e].busy;
        undefine table[e].count;
      end;
    end;
  end;
  assert found "DownDone or BackInvAck with no busy entry";
  assert referenceBusy[line.set][line.tag] > 0 "reference line not busy";
  referenceBusy[line.set][line.tag] := referenceBusy[line.set][line.tag] - 1;
  Applied(i);
  Retire(i);
end;

-- E1, on the table and the compare as the last edge left them. One request is decided a cycle: the candidate that
-- was compared at the last edge. A request that has an earlier request for its line in the pipeline or the replay
-- queue joins the replay queue behind it, busy line or not. Only a request with no earlier one for its line open is
-- answered Retry for a busy line. A PutS gives way to a request sent to the bank in the same cycle.
procedure TopDispatch(var sent: boolean; var applied: boolean; var appliedLine: Line);
var
  i: Item;
  wait: boolean;
  busy: boolean;
begin
  sent := false;
  applied := false;
  undefine appliedLine;

  -- request decision
  if !probeVoid & candidate = ReplayCandidate then
    i := replay[0];
    wait := InPipeline(items[i].line);
    busy := BusyEntry(items[i].line);
    if !wait & busy then
      if !topRetry then
        PopReplay();
        RetryAtTop(i);
      end;
    elsif !wait & Resources() then
      PopReplay();
      DispatchRequest(i);
      sent := true;
    end;
  elsif !probeVoid & candidate = HeadCandidate & !Blocked(requestBuffer[0]) then
    i := requestBuffer[0];
    wait := InPipeline(items[i].line) | InReplayQueue(items[i].line);
    busy := BusyEntry(items[i].line);
    if wait then
      if replayCount < REPLAY_DEPTH then
        PopRequest();
        replay[replayCount] := i;
        replayCount := replayCount + 1;
        items[i].place := InReplay;
      end;
    elsif busy then
      if !topRetry then
        PopRequest();
        RetryAtTop(i);
      end;
    elsif Resources() then
      PopRequest();
      DispatchRequest(i);
      sent := true;
    end;
  end;

  -- notice buffer head
  if noticeCount > 0 then
    i := noticeBuffer[0];
    if items[i].kind = Done then
      PopNotice();
      applied := true;
      appliedLine := items[i].line;
      ApplyDone(i);
    elsif !sent & CanDispatch() then
      PopNotice();
      EnterBank(i);
      undefine dispatch.entry;
    end;
  end;
  noticeStored := noticeCount > 0;
end;

-- E7: result into the table and the result queue.
procedure TopResult(s: ResultRegister);
var
  merged: boolean;
  r: Report;
begin
  r := s.report;
  merged := false;
  if r.busyCount > 0 then
    for e: Entry do
      if !merged & e != s.entry & table[e].valid & table[e].busy & table[e].line = r.busyLine then
        merged := true;
        assert table[e].count + r.busyCount <= BUSY_MAX "busy count beyond the model's bound";
        table[e].count := table[e].count + r.busyCount;
      end;
    end;
  end;
  if r.busyCount > 0 & !merged then
    table[s.entry].line := r.busyLine;
    table[s.entry].busy := true;
    table[s.entry].count := r.busyCount;
  else
    table[s.entry].valid := false;
    undefine table[s.entry].line;
    undefine table[s.entry].busy;
    undefine table[s.entry].count;
  end;

  reserved := reserved - 1;
  results[resultCount].valid := true;
  if r.busyCount > 0 then
    results[resultCount].line := r.busyLine;
  end;
  results[resultCount].count := r.busyCount;
  results[resultCount].freed := r.freed;
  if r.freed then
    results[resultCount].set := r.set;
  end;
  resultCount := resultCount + 1;
end;

-- The compare registered at this edge for the next candidate sees the keys as they were before the edge, with the
-- pipeline and busy states of this edge's result but not this edge's notice. It must match the table wherever it is
-- not void: void for the request's line and the victim line of a result that makes its victim busy, and for any
-- line of the set of a notice applied at this edge.
procedure Probe(line: Line; before: Table; result: ResultRegister;
                allocated: boolean; allocatedLine: Line; applied: boolean; appliedLine: Line);
var
  wait: boolean;
  busy: boolean;
  renamed: boolean;
begin
  renamed := result.valid & result.report.victim & result.report.busyCount > 0;
  probeVoid := (applied & appliedLine.set = line.set)
             | (renamed & (before[result.entry].line = line | result.report.busyLine = line));

  wait := allocated & allocatedLine = line;
  busy := false;
  for e: Entry do
    if before[e].valid & before[e].line = line then
      if result.valid & e = result.entry then
        busy := busy | result.report.busyCount > 0;
      else
        wait := wait | !before[e].busy;
        busy := busy | before[e].busy;
      end;
    end;
  end;

  if !probeVoid then
    assert wait = InPipeline(line) & busy = BusyEntry(line) "registered compare differs from the in-flight table";
  end;
end;

-- BANK

procedure LeaveBank(i: Item);
begin
  assert items[i].rank = 0 "result leaves the bank ahead of an older lookup";
  for j: Item do
    if j != i & items[j].valid & items[j].place = InBank then
      items[j].rank := items[j].rank - 1;
    end;
  end;
  Retire(i);
end;

procedure Insert(set: Set; w: Word);
var found: boolean;
begin
  found := false;
  for k: 0..WRITE_DEPTH-1 do
    if k < writeCount & !found & writes[k].set = set then
      found := true;
      writes[k].word := w;
    end;
  end;
  if !found then
    assert writeCount < WRITE_DEPTH "write queue full";
    writes[writeCount].set := set;
    writes[writeCount].word := w;
    writeCount := writeCount + 1;
  end;
end;

procedure Merge(set: Set; var w: Word);
begin
  for k: 0..WRITE_DEPTH-1 do
    if k < writeCount & writes[k].set = set then
      w := writes[k].word;
    end;
  end;
end;

procedure Expected(s: Stage; var r: Result);
var i: Item;
begin
  i := s.item;
  if s.retry then
    Retried(s.view, r);
  else
    Act(s.view, items[i].kind, items[i].core, items[i].line, s.storeFull, r);
  end;
end;

procedure SendFetch(i: Item; allocate: boolean);
begin
  assert fetchCount < FETCHES "more vector fetches open than lookups";
  fetches[fetchCount].item := i;
  fetches[fetchCount].allocate := allocate;
  if allocate then
    fetches[fetchCount].full := storeUsed = VECTORS;
    if storeUsed < VECTORS then
      storeUsed := storeUsed + 1;
    end;
  else
    undefine fetches[fetchCount].full;
    readsOut := readsOut + 1;
  end;
  fetchCount := fetchCount + 1;
end;

function Allocation(s: Stage): boolean;
var i: Item;
begin
  i := s.item;
  return s.waiting & Grows(s.view, items[i].kind, items[i].core, items[i].line);
end;

-- An allocation's answer waits for every older read and allocation of its port, so only one read, at the head of the
-- overflow queue, may be ahead of it. Anything more and the grow round trip has no fixed bound.
procedure Allocate(var s: Stage);
var
  i: Item;
  reads: 0..FETCHES;
  before: Result;
  after: Result;
begin
  i := s.item;
  reads := 0;
  for k: 0..FETCHES-1 do
    if k < fetchCount then
      assert !fetches[k].allocate "allocation sent behind an unanswered allocation";
      reads := reads + 1;   -- every other fetch is a read
    end;
  end;
  assert reads <= 1 "allocation sent behind more than one open read";

  SendFetch(i, true);

  -- The directory served in order takes the outcome that the overflow gave a grow that it may serve either way.
  if s.undecided & fetches[fetchCount - 1].full != s.storeFull then
    Expected(s, before);
    if before.busyCount > 0 then
      referenceBusy[before.busyLine.set][before.busyLine.tag] := referenceBusy[before.busyLine.set][before.busyLine.tag] - before.busyCount;
    end;
    s.storeFull := fetches[fetchCount - 1].full;
    Expected(s, after);
    reference[items[i].line.set] := after.word;
    if after.busyCount > 0 then
      assert referenceBusy[after.busyLine.set][after.busyLine.tag] + after.busyCount <= BUSY_MAX "busy count beyond the model's bound";
      referenceBusy[after.busyLine.set][after.busyLine.tag] := referenceBusy[after.busyLine.set][after.busyLine.tag] + after.busyCount;
    end;
  end;
  s.undecided := false;
end;

-- Vectors that older lookups of other sets have freed in the directory served in order and whose response is still to
-- be sent. The interface leaves a later grow free to be served ahead of them.
function OtherFrees(set: Set; pending: Frees): 0..(ITEMS + RESULT_DEPTH) * 2;
var n: 0..(ITEMS + RESULT_DEPTH) * 2;
begin
  n := 0;
  for t: Set do
    if t != set then
      n := n + pending[t];
    end;
  end;
  return n;
end;

-- E5: tag compare. The directory served in order takes the lookup here, where the bank keeps lookup order. An
-- allocation goes to the overflow only when the port is clear, and otherwise the grow moves to E6 unsent.
procedure Compare(var s: Stage; portClear: boolean; pending: Frees);
var
  i: Item;
  line: Line;
  kind: Kind;
  expected: Result;
  grows: boolean;
begin
  i := s.item;
  line := items[i].line;
  kind := items[i].kind;

  assert s.view = reference[line.set] "lookup acts on an old word of its set";
  s.race := IsRequest(kind) & s.marked & protect.valid & protect.line = line;
  s.retry := IsRequest(kind) & ReferenceBusy(i);
  s.storeFull := VectorsInUse() >= VECTORS;
  grows := Grows(s.view, kind, items[i].core, line);
  s.undecided := !s.retry & grows & !s.storeFull & VectorsInUse() + OtherFrees(line.set, pending) >= VECTORS;
  undefine s.marked;
  undefine s.fresh;

  Expected(s, expected);
  reference[line.set] := expected.word;
  if expected.busyCount > 0 then
    assert referenceBusy[expected.busyLine.set][expected.busyLine.tag] + expected.busyCount <= BUSY_MAX "busy count beyond the model's bound";
    referenceBusy[expected.busyLine.set][expected.busyLine.tag] := referenceBusy[expected.busyLine.set][expected.busyLine.tag] + expected.busyCount;
  end;
  if s.view.valid & s.view.vector & !(expected.word.valid & expected.word.vector) then
    freeing[line.set] := freeing[line.set] + 1;
  end;

  s.waiting := NeedsOverflow(s.view, kind, items[i].core, line) & !(IsRequest(kind) & s.race);
  s.unsent := false;
  s.full := false;
  s.reloaded := false;
  if s.waiting & grows then
    if portClear then
      Allocate(s);
    else
      s.unsent := true;
    end;
  else
    s.undecided := false;
    if s.waiting then
      SendFetch(i, false);
    end;
  end;
end;

-- The response or PutS report of a lookup that freed a vector has left, so the free counts as made.
procedure Sent(set: Set);
begin
  assert freeing[set] > 0 "vector free sent twice";
  freeing[set] := freeing[set] - 1;
end;

-- E6: protocol action, write queue, vector update, result into the result register or the result order. A FREE is
-- returned in freed, because it leaves behind a fetch made at the same edge.
procedure Complete(s: Stage; full: boolean; direct: boolean; var freed: boolean);
var
  i: Item;
  r: Result;
  expected: Result;
  report: Report;
  filled: boolean;
begin
  i := s.item;

  if IsRequest(items[i].kind) & s.race then
    Retried(s.view, r);
  else
    Act(s.view, items[i].kind, items[i].core, items[i].line, full, r);
  end;
  Expected(s, expected);
  assert r.outcome = expected.outcome "result differs from the directory served in order";
  assert !(r.outcome = Grant & s.retry) "request granted for a busy line";
  assert r.word = expected.word & r.busyCount = expected.busyCount "new entry differs from the directory served in order";

  freed := s.view.valid & s.view.vector & !(r.word.valid & r.word.vector);

  if r.word != s.view then
    Insert(items[i].line.set, r.word);
  end;

  report.outcome := r.outcome;
  undefine report.busyLine;
  if r.busyCount > 0 then
    report.busyLine := r.busyLine;
  end;
  report.busyCount := r.busyCount;
  report.victim := r.victim;
  report.freed := freed;
  undefine report.set;
  if freed then
    report.set := items[i].line.set;
  end;

  if r.victim then
    assert !protect.valid "second victim while the first is still kept";
    protect.valid := true;
    protect.line := r.busyLine;
    protect.count := WINDOW;
    protect.held := !direct;
  end;

  if direct then
    if s.reloaded then
      assert order[0].item = i "result order entry of another lookup";
      for k: 0..ORDER_DEPTH-1 do
        if k + 1 < orderCount then
          order[k] := order[k + 1];
        end;
      end;
      orderCount := orderCount - 1;
      order[orderCount].valid := false;
      undefine order[orderCount].filled;
      undefine order[orderCount].item;
      undefine order[orderCount].entry;
      undefine order[orderCount].report;
    end;
    e6.valid := IsRequest(items[i].kind);
    if e6.valid then
      e6.entry := s.entry;
      e6.report := report;
    elsif freed then
      Sent(report.set);
    end;
    LeaveBank(i);
  elsif s.reloaded then
    filled := false;
    for k: 0..ORDER_DEPTH-1 do
      if !filled & k < orderCount & !order[k].filled then
        filled := true;
        assert order[k].item = i "result order entry of another lookup";
        order[k].filled := true;
        if IsRequest(items[i].kind) then
          order[k].entry := s.entry;
        end;
        order[k].report := report;
      end;
    end;
    assert filled "no result order entry for a parked lookup";
  else
    assert orderCount < ORDER_DEPTH "result order overflow";
    order[orderCount].valid := true;
    order[orderCount].filled := true;
    order[orderCount].item := i;
    if IsRequest(items[i].kind) then
      order[orderCount].entry := s.entry;
    end;
    order[orderCount].report := report;
    orderCount := orderCount + 1;
  end;
end;

-- One core_clk edge. answer: an overflow answer is in the answer register in this cycle. readNext: the credit of a
-- read shows that its answer comes in the next cycle.
procedure Edge(drain: boolean; answer: boolean; readNext: boolean);
var
  top: ResultRegister;
  before: Table;
  placeWaiting: boolean;
  first: boolean;
  answerNow: boolean;
  answerFull: boolean;
  placeReady: boolean;
  placeOpen: boolean;
  reloadEarly: boolean;
  go: boolean;
  park: boolean;
  free5: boolean;
  reload: boolean;
  admit: boolean;
  move4: boolean;
  accept4: boolean;
  move3: boolean;
  replayRead: boolean;
  move2: boolean;
  read: boolean;
  release: boolean;
  direct: boolean;
  portClear: boolean;
  freed: boolean;
  pending: Frees;
  replayReady: boolean;
  blocking: boolean;
  target: boolean;
  parked: Stage;
  back: Stage;
  sent: boolean;
  applied: boolean;
  appliedLine: Line;
  allocated: boolean;
  allocatedLine: Line;
  next: Candidate;
  i: Item;
begin
  -- A PutS report that leaves the bank at this edge still counts for a grow compared at this edge, because its
  -- PutAck can only follow later.
  pending := freeing;

  -- E7 input, applied after E1
  top := e6;
  e6.valid := false;
  undefine e6.entry;
  undefine e6.report;

  -- VECTOR ANSWER
  -- Answers come in the order of the fetches. A parked lookup is older than one that came to E6 from E5, so an
  -- answer goes to the oldest open place unless E6 holds a lookup back from a place.
  placeWaiting := exists k: 0..PLACES-1 do k < placeCount & places[k].waiting end;
  first := e5.valid & e5.waiting & (e5.reloaded | !placeWaiting);
  answerNow := first & answer;
  placeReady := placeCount > 0 & !places[0].waiting;
  placeOpen := placeCount > 0 & places[0].waiting;

  -- The vector port is clear when at most one read is out, which is then the oldest request out, and no allocation of
  -- the bank waits for its answer. FREEs and writes hold no overflow place here, since the overflow takes them at once.
  portClear := readsOut <= 1
         & !(exists k: 0..PLACES-1 do k < placeCount & Allocation(places[k]) end)
         & !(e5.valid & !e5.unsent & Allocation(e5));

  -- PIPELINE CONTROL
  reloadEarly := placeOpen & readNext & (first ? (e5.reloaded & answerNow) : !answer);
  go := e5.valid & (!e5.waiting | answerNow) & (e5.reloaded | orderCount < ORDER_DEPTH);
  park := e5.valid & e5.waiting & !e5.reloaded & !e5.unsent & !answerNow
        & (e4.valid | placeReady | reloadEarly) & (placeCount < PLACES | placeReady | reloadEarly);
  free5 := !e5.valid | go | park;
  reload := (placeReady | reloadEarly) & free5;
  admit := orderCount < ORDER_DEPTH - 1 | (orderCount = ORDER_DEPTH - 1 & (!e5.valid | e5.reloaded));
  move4 := e4.valid & free5 & !reload & admit;
  accept4 := !e4.valid | move4;
  move3 := e3.valid & e3.fresh & accept4;
  replayRead := e3.valid & !e3.fresh & accept4;
  blocking := false;
  if e2.valid then
    blocking := (e3.valid & items[e3.item].line.set = items[e2.item].line.set)
              | (e4.valid & items[e4.item].line.set = items[e2.item].line.set)
              | (e5.valid & !go & items[e5.item].line.set = items[e2.item].line.set)
              | (exists k: 0..PLACES-1 do
                   k < placeCount & items[places[k].item].line.set = items[e2.item].line.set
                 end);
  end;
  move2 := e2.valid & (!e3.valid | move3) & !blocking;
  read := move2 | replayRead;
  release := orderCount > 0 & order[0].filled;
  if e5.valid & e5.reloaded then
    direct := orderCount > 0 & !order[0].filled;
  else
    direct := orderCount = 0;
  end;

  -- answer
  undefine answerFull;
  if answer then
    i := fetches[0].item;
    answerFull := fetches[0].allocate & fetches[0].full;
    for k: 0..FETCHES-1 do
      if k + 1 < fetchCount then
        fetches[k] := fetches[k + 1];
      end;
    end;
    fetchCount := fetchCount - 1;
    undefine fetches[fetchCount];
    if first then
      assert !e5.unsent "vector answer for an allocation not yet sent";
      assert e5.item = i "vector answer taken by another lookup";
    else
      target := false;
      for k: 0..PLACES-1 do
        if !target & k < placeCount & places[k].waiting then
          target := true;
          assert places[k].item = i "vector answer taken by another lookup";
          places[k].waiting := false;
          places[k].full := answerFull;
        end;
      end;
      assert target "vector answer without a waiting lookup";
    end;
  end;
  announced := readNext;
  if readNext then
    readsOut := readsOut - 1;
  end;

  -- result order to the result register, one a cycle
  if release then
    i := order[0].item;
    e6.valid := IsRequest(items[i].kind);
    if e6.valid then
      e6.entry := order[0].entry;
      e6.report := order[0].report;
      if order[0].report.victim then
        protect.held := false;
      end;
    elsif order[0].report.freed then
      Sent(order[0].report.set);
    end;
    LeaveBank(i);
    for k: 0..ORDER_DEPTH-1 do
      if k + 1 < orderCount then
        order[k] := order[k + 1];
      end;
    end;
    orderCount := orderCount - 1;
    order[orderCount].valid := false;
    undefine order[orderCount].filled;
    undefine order[orderCount].item;
    undefine order[orderCount].entry;
    undefine order[orderCount].report;
  end;

  -- E6
  freed := false;
  if go then
    Complete(e5, answerNow ? answerFull : e5.full, direct, freed);
    ClearStage(e5);
  elsif answerNow then
    e5.waiting := false;
    e5.full := answerFull;
  elsif e5.valid & e5.unsent & portClear then
    Allocate(e5);
    e5.unsent := false;
  end;

  ClearStage(parked);
  if park then
    parked := e5;
    ClearStage(e5);
    assert orderCount < ORDER_DEPTH "result order overflow";
    order[orderCount].valid := true;
    order[orderCount].filled := false;
    order[orderCount].item := parked.item;
    orderCount := orderCount + 1;
  end;
  if reload then
    back := places[0];
    back.reloaded := true;
    for k: 0..PLACES-1 do
      if k + 1 < placeCount then
        places[k] := places[k + 1];
      end;
    end;
    placeCount := placeCount - 1;
    ClearStage(places[placeCount]);
    e5 := back;
  end;
  if park then
    places[placeCount] := parked;
    placeCount := placeCount + 1;
  end;

  if move4 then
    e5 := e4;
    Compare(e5, portClear, pending);
    ClearStage(e4);
  end;

  -- FREE behind the fetch
  if freed then
    assert storeUsed > 0 "vector freed twice";
    storeUsed := storeUsed - 1;
  end;
  if move3 then
    e4 := e3;
    Merge(items[e4.item].line.set, e4.view);
    ClearStage(e3);
  end;
  if move2 then
    e3 := e2;
    e3.view := sram[items[e3.item].line.set];
    e3.fresh := true;
    ClearStage(e2);
  elsif replayRead then
    e3.view := sram[items[e3.item].line.set];
    e3.fresh := true;
  elsif e3.valid then
    e3.fresh := false;
  end;

  -- write queue drains in a cycle without a read
  if !read & writeCount > 0 then
    sram[writes[0].set] := writes[0].word;
    for k: 0..WRITE_DEPTH-1 do
      if k + 1 < writeCount then
        writes[k] := writes[k + 1];
      end;
    end;
    writeCount := writeCount - 1;
    undefine writes[writeCount];
  end;

  -- every lookup between the input queue and tag compare is checked against a new or held victim
  if protect.valid & protect.count = WINDOW then
    for k: 0..QUEUE_DEPTH-1 do
      if k < queueCount then
        queue[k].marked := true;
      end;
    end;
    if e3.valid then e3.marked := true; end;
    if e4.valid then e4.marked := true; end;
  end;

  -- Lookups are marked as they reach the bank, not as the queue head, because one dispatched before the top marked
  -- the victim busy can wait in the input queue for longer than the window.
  if dispatch.valid then
    dispatch.marked := protect.valid & protect.count > 0;
  end;

  -- queue head from the queue, or from the dispatch register when the queue is empty
  if !e2.valid then
    if queueCount > 0 then
      e2 := queue[0];
      for k: 0..QUEUE_DEPTH-1 do
        if k + 1 < queueCount then
          queue[k] := queue[k + 1];
        end;
      end;
      queueCount := queueCount - 1;
      ClearStage(queue[queueCount]);
    elsif dispatch.valid then
      e2 := dispatch;
      ClearStage(dispatch);
    end;
  elsif protect.valid & protect.count = WINDOW then
    e2.marked := true;
  end;
  if dispatch.valid then
    queue[queueCount] := dispatch;
    queueCount := queueCount + 1;
    ClearStage(dispatch);
  end;

  if protect.valid & !protect.held & protect.count > 0 then
    protect.count := protect.count - 1;
  end;
  if protect.valid & protect.count = 0
     & !(exists k: 0..QUEUE_DEPTH-1 do k < queueCount & queue[k].marked end)
     & !(e2.valid & e2.marked) & !(e3.valid & e3.marked) & !(e4.valid & e4.marked) then
    protect.valid := false;
    undefine protect.line;
    undefine protect.count;
    undefine protect.held;
  end;

  -- TOP
  before := table;
  replayReady := replayCount > 0 & !InPipeline(items[replay[0]].line);
  TopDispatch(sent, applied, appliedLine);
  allocated := sent;
  undefine allocatedLine;
  if sent then
    allocatedLine := items[dispatch.item].line;
  end;
  if top.valid then
    TopResult(top);
  end;

  -- Next candidate, picked as if this one leaves. A ready replay head goes first, but not in two cycles in a row,
  -- and a void compare is made again.
  if probeVoid & candidate != NoCandidate then
    next := candidate;
  elsif replayReady & candidate != ReplayCandidate then
    next := ReplayCandidate;
  elsif candidate != HeadCandidate & requestCount > 0 then
    next := HeadCandidate;
  else
    next := NoCandidate;
  end;
  candidate := next;
  if next = ReplayCandidate then
    Probe(items[replay[0]].line, before, top, allocated, allocatedLine, applied, appliedLine);
  elsif next = HeadCandidate then
    Probe(items[requestBuffer[0]].line, before, top, allocated, allocatedLine, applied, appliedLine);
  else
    probeVoid := false;
  end;

  -- output channels
  if drain then
    if resultCount > 0 then
      if results[0].count > 0 then
        owed[results[0].line.set][results[0].line.tag] := owed[results[0].line.set][results[0].line.tag] + results[0].count;
      end;
      if results[0].freed then
        Sent(results[0].set);
      end;
      for k: 0..RESULT_DEPTH-1 do
        if k + 1 < resultCount then
          results[k] := results[k + 1];
        end;
      end;
      resultCount := resultCount - 1;
      results[resultCount].valid := false;
      undefine results[resultCount].line;
      undefine results[resultCount].count;
      undefine results[resultCount].freed;
      undefine results[resultCount].set;
    end;
    topRetry := false;
  end;
end;

-- E-1: the port
function FreeItem(): Item;
begin
  for j: Item do
    if !items[j].valid then
      return j;
    end;
  end;
  error "no free item";
end;

procedure Enter(i: Item; l: Line);
begin
  items[i].valid := true;
  items[i].line := l;
  items[i].place := InBuffer;
  items[i].busyHeld := false;
  undefine items[i].rank;
  for j: Item do
    items[i].after[j] := j != i & items[j].valid;
  end;
end;

procedure AcceptDone(l: Line);
var i: Item;
begin
  i := FreeItem();
  Enter(i, l);
  items[i].kind := Done;
  undefine items[i].core;
  owed[l.set][l.tag] := owed[l.set][l.tag] - 1;
  noticeBuffer[noticeCount] := i;
  noticeCount := noticeCount + 1;
end;

procedure Accept(input: Input; c: Core; l: Line);
var i: Item;
begin
  i := FreeItem();
  Enter(i, l);
  items[i].core := c;
  if input = SendGetS then
    items[i].kind := GetS;
  elsif input = SendGetX then
    items[i].kind := GetX;
  else
    items[i].kind := PutS;
  end;
  if IsRequest(items[i].kind) then
    requestBuffer[requestCount] := i;
    requestCount := requestCount + 1;
  else
    noticeBuffer[noticeCount] := i;
    noticeCount := noticeCount + 1;
  end;
end;

function FreeItems(): boolean;
begin
  return exists j: Item do !items[j].valid end;
end;

-- Notices that a line still waits for and the cores have not yet been asked for or have not yet sent. The directory
-- served in order counts a busy state from tag compare on.
function ExpectedBusy(s: Stage; l: Line): BusyCount;
var r: Result;
begin
  if !s.valid then
    return 0;
  end;
  Expected(s, r);
  if r.busyCount > 0 & r.busyLine = l then
    return r.busyCount;
  end;
  return 0;
end;

function Owing(l: Line): 0..BUSY_MAX * 8;
var n: 0..BUSY_MAX * 8;
begin
  n := 0;
  for i: Item do
    if items[i].valid & items[i].kind = Done & items[i].line = l then
      n := n + 1;
    end;
  end;
  for k: 0..RESULT_DEPTH-1 do
    if k < resultCount & results[k].count > 0 & results[k].line = l then
      n := n + results[k].count;
    end;
  end;
  if e6.valid & e6.report.busyCount > 0 & e6.report.busyLine = l then
    n := n + e6.report.busyCount;
  end;
  for k: 0..ORDER_DEPTH-1 do
    if k < orderCount & order[k].filled then
      if order[k].report.busyCount > 0 & order[k].report.busyLine = l then
        n := n + order[k].report.busyCount;
      end;
    end;
  end;
  n := n + ExpectedBusy(e5, l);
  for k: 0..PLACES-1 do
    if k < placeCount then
      n := n + ExpectedBusy(places[k], l);
    end;
  end;
  return n;
end;

-- RULES

-- A read answer is announced by its credit one cycle ahead, and an announced answer comes.
function Legal(drain: boolean; answer: boolean; readNext: boolean): boolean;
var next: 0..FETCHES;
begin
  next := answer ? 1 : 0;
  return (answer -> fetchCount > 0 & (fetches[0].allocate | announced))
       & (announced -> answer)
       & (readNext -> fetchCount > next & !fetches[next].allocate)
       & (drain -> resultCount > 0 | topRetry);
end;

function AnswerDue(): boolean;
begin
  return fetchCount > 0 & (fetches[0].allocate | announced);
end;

function ReadDue(answer: boolean): boolean;
var next: 0..FETCHES;
begin
  next := answer ? 1 : 0;
  return fetchCount > next & !fetches[next].allocate;
end;

ruleset drain: boolean; answer: boolean; readNext: boolean do
  rule "edge"
    Legal(drain, answer, readNext)
  ==>
  var
    cooperative: boolean;
    check: boolean;
    beforeItems: array[Item] of ItemState;
    beforeStages: array[0..5] of Stage;
    beforePlaces: array[0..PLACES-1] of Stage;
    beforeOrder: array[0..ORDER_DEPTH-1] of OrderEntry;
    beforeFetches: array[0..FETCHES-1] of Fetch;
    beforeProtect: Protect;
    beforeCounts: array[0..8] of 0..15;
    beforeFlags: array[0..4] of boolean;
    beforeCandidate: Candidate;
  begin
    -- An edge that drains the outputs and takes every overflow answer that can come must change something while the
    -- slice holds a request or notice, otherwise nothing ever will.
    cooperative := (drain = (resultCount > 0 | topRetry)) & (answer = AnswerDue()) & (readNext = ReadDue(answer));
    check := cooperative & exists i: Item do items[i].valid end;
    if check then
      beforeItems := items;
      beforeStages[0] := dispatch;
      beforeStages[1] := e2;
      beforeStages[2] := e3;
      beforeStages[3] := e4;
      beforeStages[4] := e5;
      beforeStages[5] := queue[0];
      beforePlaces := places;
      beforeOrder := order;
      beforeFetches := fetches;
      beforeProtect := protect;
      beforeCounts[0] := requestCount;
      beforeCounts[1] := noticeCount;
      beforeCounts[2] := replayCount;
      beforeCounts[3] := queueCount;
      beforeCounts[4] := resultCount;
      beforeCounts[5] := writeCount;
      beforeCounts[6] := placeCount;
      beforeCounts[7] := orderCount;
      beforeCounts[8] := fetchCount;
      beforeFlags[0] := e6.valid;
      beforeFlags[1] := topRetry;
      beforeFlags[2] := announced;
      beforeFlags[3] := probeVoid;
      beforeFlags[4] := noticeStored;
      beforeCandidate := candidate;
    end;

    Edge(drain, answer, readNext);

    if check then
      assert beforeItems != items | beforeStages[0] != dispatch | beforeStages[1] != e2 | beforeStages[2] != e3
             | beforeStages[3] != e4 | beforeStages[4] != e5 | beforeStages[5] != queue[0]
             | beforePlaces != places | beforeOrder != order | beforeFetches != fetches | beforeProtect != protect
             | beforeCounts[0] != requestCount | beforeCounts[1] != noticeCount | beforeCounts[2] != replayCount
             | beforeCounts[3] != queueCount | beforeCounts[4] != resultCount | beforeCounts[5] != writeCount
             | beforeCounts[6] != placeCount | beforeCounts[7] != orderCount | beforeCounts[8] != fetchCount
             | beforeFlags[0] != e6.valid | beforeFlags[1] != topRetry | beforeFlags[2] != announced
             | beforeFlags[3] != probeVoid | beforeFlags[4] != noticeStored
             | beforeCandidate != candidate
             "a request or notice stays in the slice with nothing left to move it";
    end;
  end;
end;

ruleset s: Set; t: Tag; drain: boolean; answer: boolean; readNext: boolean do
  rule "edge, DownDone or BackInvAck at the port"
    Legal(drain, answer, readNext) & FreeItems() & noticeCount < BUFFER_DEPTH & owed[s][t] > 0
  ==>
  var l: Line;
  begin
    l.set := s;
    l.tag := t;
    Edge(drain, answer, readNext);
    AcceptDone(l);
  end;
end;

-- A core has at most one request or PutS for a line in the slice. With one set, both lines are in set 0. With two
-- sets, every request is a GetS, and set 1 holds one line with one request at a time.
function Offered(input: Input; c: Core; s: Set; t: Tag): boolean;
begin
  if exists j: Item do
       items[j].valid & items[j].kind != Done & items[j].core = c & items[j].line.set = s & items[j].line.tag = t
     end then
    return false;
  end;
  if configuration = OneSet then
    return s = 0;
  end;
  if input != SendGetS then
    return false;
  end;
  return s = 0 | !(exists j: Item do items[j].valid & items[j].line.set = 1 end) & (!reference[1].valid | reference[1].tag = t);
end;

ruleset input: Input; c: Core; s: Set; t: Tag; drain: boolean; answer: boolean; readNext: boolean do
  rule "edge, request or PutS at the port"
    Legal(drain, answer, readNext) & FreeItems() & Offered(input, c, s, t)
    & (input = SendPutS ? noticeCount < BUFFER_DEPTH : requestCount < BUFFER_DEPTH)
  ==>
  var l: Line;
  begin
    l.set := s;
    l.tag := t;
    Edge(drain, answer, readNext);
    Accept(input, c, l);
  end;
end;

-- START

procedure Reset();
begin
  for i: Item do
    items[i].valid := false;
    undefine items[i].kind;
    undefine items[i].core;
    undefine items[i].line;
    undefine items[i].place;
    undefine items[i].after;
    undefine items[i].busyHeld;
    undefine items[i].rank;
  end;
  undefine requestBuffer;
  requestCount := 0;
  undefine noticeBuffer;
  noticeCount := 0;
  noticeStored := false;
  undefine replay;
  replayCount := 0;
  for e: Entry do
    table[e].valid := false;
    undefine table[e].line;
    undefine table[e].busy;
    undefine table[e].count;
  end;
  candidate := NoCandidate;
  probeVoid := false;
  ClearStage(dispatch);
  for k: 0..RESULT_DEPTH-1 do
    results[k].valid := false;
    undefine results[k].line;
    undefine results[k].count;
    undefine results[k].freed;
    undefine results[k].set;
  end;
  resultCount := 0;
  reserved := 0;
  topRetry := false;

  for k: 0..QUEUE_DEPTH-1 do
    ClearStage(queue[k]);
  end;
  queueCount := 0;
  ClearStage(e2);
  ClearStage(e3);
  ClearStage(e4);
  ClearStage(e5);
  for k: 0..PLACES-1 do
    ClearStage(places[k]);
  end;
  placeCount := 0;
  for k: 0..ORDER_DEPTH-1 do
    order[k].valid := false;
    undefine order[k].filled;
    undefine order[k].item;
    undefine order[k].entry;
    undefine order[k].report;
  end;
  orderCount := 0;
  e6.valid := false;
  undefine e6.entry;
  undefine e6.report;
  undefine writes;
  writeCount := 0;
  for s: Set do
    ClearWord(sram[s]);
    ClearWord(reference[s]);
  end;
  protect.valid := false;
  undefine protect.line;
  undefine protect.count;
  undefine protect.held;

  undefine fetches;
  fetchCount := 0;
  readsOut := 0;
  announced := false;
  storeUsed := 0;

  for s: Set do
    for t: Tag do
      referenceBusy[s][t] := 0;
      owed[s][t] := 0;
    end;
    freeing[s] := 0;
  end;
end;

startstate "one set"
begin
  Reset();
  configuration := OneSet;
end;

startstate "two sets"
begin
  Reset();
  configuration := TwoSets;
end;

-- PROPERTIES

function BusyTag(s: Set; t: Tag): boolean;
var l: Line;
begin
  l.set := s;
  l.tag := t;
  return BusyEntry(l);
end;

function OwingTag(s: Set; t: Tag): 0..BUSY_MAX * 8;
var l: Line;
begin
  l.set := s;
  l.tag := t;
  return Owing(l);
end;

invariant "the bank's busy state matches the directory's"
  forall s: Set do forall t: Tag do
    referenceBusy[s][t] = 0 | BusyTag(s, t) | exists e: Entry do table[e].valid & !table[e].busy end
  end end;

invariant "every busy line is owed its DownDone and BackInvAck notices"
  forall s: Set do forall t: Tag do
    referenceBusy[s][t] = owed[s][t] + OwingTag(s, t)
  end end;
