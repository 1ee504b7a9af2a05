const
  CORES: 2;
  LINES: 2;
  ITEMS: 3;               -- requests and notices in the slice at once
  TABLE_DEPTH: 2;
  REPLAY_DEPTH: 1;
  BUFFER_DEPTH: 1;        -- request buffer and notice buffer
  QUEUE_DEPTH: 1;         -- bank input queue
  RESULT_DEPTH: 2;        -- bank result queue
  WRITE_DEPTH: 2;
  BUSY_MAX: 3;
  WINDOW: 3;              -- edges after a replacement whose arrivals are checked: its own and two more

type
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  Item: scalarset(ITEMS);
  Entry: scalarset(TABLE_DEPTH);
  BusyCount: 0..BUSY_MAX;
  SharerCount: 0..CORES;

  Kind: enum {GetS, GetX, PutS, PutX, Done};   -- Done: DownDone or BackInvAck
  Place: enum {InBuffer, InReplay, InBank};
  Input: enum {SendGetS, SendGetX, SendPutS, SendDone};
  Outcome: enum {Grant, Retry, Acknowledge};
  Snoop: enum {NoSnoop, Inv, BackInv, Recall, FwdGetS, FwdGetX};

  Word: record
    valid: boolean;
    line: Line;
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
  end;

  Result: record
    outcome: Outcome;
    snoop: Snoop;
    busyLine: Line;
    busyCount: BusyCount;
    victim: boolean;
    word: Word;
  end;

  Stage: record
    valid: boolean;
    item: Item;
    entry: Entry;
    view: Word;
    marked: boolean;        -- checked against the victim tag
    waiting: boolean;       -- waits at E5 for the overflow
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
  end;

var
  items: array[Item] of ItemState;

  -- top
  requestBuffer: array[0..BUFFER_DEPTH-1] of Item;
  requestCount: 0..BUFFER_DEPTH;
  noticeBuffer: array[0..BUFFER_DEPTH-1] of Item;
  noticeCount: 0..BUFFER_DEPTH;
  replay: array[0..REPLAY_DEPTH-1] of Item;
  replayCount: 0..REPLAY_DEPTH;
  table: array[Entry] of TableEntry;
  dispatch: Stage;
  results: array[0..RESULT_DEPTH-1] of Pending;
  resultCount: 0..RESULT_DEPTH;
  reserved: 0..RESULT_DEPTH;
  topRetry: boolean;               -- one place in the top response queue
  requestProbed: boolean;          -- the request buffer head was compared with the table in the cycle before
  replayProbed: boolean;           -- the same for the replay queue head, with its line out of the pipeline

  -- bank
  queue: array[0..QUEUE_DEPTH-1] of Stage;
  queueCount: 0..QUEUE_DEPTH;
  e2: Stage;
  e3: Stage;
  e4: Stage;
  e5: Stage;
  e6: Stage;
  e6Result: Result;
  writes: array[0..WRITE_DEPTH-1] of Word;
  writeCount: 0..WRITE_DEPTH;
  sram: Word;
  protect: Pending;                -- victim line; count: capture edges left

  -- reference
  reference: Word;
  referenceBusy: array[Line] of BusyCount;
  owed: array[Line] of BusyCount;  -- DownDone and BackInvAck the cores still owe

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
  undefine w.line;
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
  return kind = GetS & w.valid & w.line = line & !w.exclusive & !w.vector & !w.sharers[c] & Count(w) = 1;
end;

-- Vector read, victim vector read or grow.
function NeedsOverflow(w: Word; kind: Kind; c: Core; line: Line): boolean;
begin
  return (w.valid & w.vector) | Grows(w, kind, c, line);
end;

-- One lookup on the one-way set. A second reader of an S line needs a vector, which the overflow gives unless full.
procedure Act(w: Word; kind: Kind; c: Core; line: Line; full: boolean; var r: Result);
var hit: boolean;
begin
  r.word := w;
  r.outcome := Grant;
  r.snoop := NoSnoop;
  r.busyCount := 0;
  undefine r.busyLine;
  r.victim := false;
  hit := w.valid & w.line = line;

  if kind = PutS | kind = PutX then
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
      r.busyLine := w.line;
      r.busyCount := Count(w);
      if w.exclusive then
        r.snoop := Recall;
      else
        r.snoop := BackInv;
      end;
    end;
    r.word.valid := true;
    r.word.line := line;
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

-- Checked as an item enters the bank, which serves in that order. A later item may pass a request that waits in the
-- replay queue, and a later notice may pass a request that waits in the request buffer for a table entry or a result
-- queue place.
procedure Dispatched(i: Item);
begin
  for j: Item do
    if Earlier(i, j) then
      if items[j].kind = Done then
        assert !(IsRequest(items[i].kind) & items[i].line = items[j].line) "request ahead of an earlier notice for its line";
      else
        assert items[j].place = InBank
               | items[j].place = InReplay
               | (items[j].place = InBuffer & !IsRequest(items[i].kind))
               "served ahead of an item accepted earlier";
      end;
    end;
  end;
end;

-- A DownDone or BackInvAck applied at the top. An earlier request for the line that is already in the bank must
-- still see the line busy.
procedure Applied(i: Item);
begin
  for j: Item do
    if Earlier(i, j) & IsRequest(items[j].kind) & items[j].line = items[i].line then
      if items[j].place = InBank then
        if referenceBusy[items[i].line] = 0 then
          items[j].busyHeld := true;
        end;
      else
        assert items[j].place = InReplay | items[j].place = InBuffer "notice applied ahead of an earlier request";
      end;
    end;
  end;
end;

function ReferenceBusy(i: Item): boolean;
begin
  return referenceBusy[items[i].line] > 0 | items[i].busyHeld;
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

procedure ClearStage(var s: Stage);
begin
  s.valid := false;
  undefine s.item;
  undefine s.entry;
  undefine s.view;
  undefine s.marked;
  undefine s.waiting;
end;

procedure Send(i: Item; e: Entry);
begin
  Dispatched(i);
  dispatch.valid := true;
  dispatch.item := i;
  dispatch.entry := e;
  items[i].place := InBank;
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
      Send(i, e);
    end;
  end;
  reserved := reserved + 1;
end;

procedure RetryAtTop(i: Item);
begin
  for j: Item do
    if Earlier(i, j) then
      assert !(items[j].kind = Done & items[j].line = items[i].line) "request ahead of an earlier notice for its line";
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

function Ready(i: Item): boolean;
begin
  return !BusyEntry(items[i].line) & !InPipeline(items[i].line)
       & CanDispatch() & FreeEntry() & resultCount + reserved < RESULT_DEPTH;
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
  assert referenceBusy[line] > 0 "reference line not busy";
  referenceBusy[line] := referenceBusy[line] - 1;
  Applied(i);
  Retire(i);
end;

-- E1, on the table as it was before this edge. Of the replay queue head, the request buffer head and the notice
-- buffer head, the oldest that can go is dispatched. A request is decided only in the cycle after the one in which
-- it was compared with the table (E0), so a request from the port goes at the second edge after its acceptance at
-- the earliest, and a replay queue head at the second edge after its line left the pipeline.
procedure TopDispatch();
var
  replayHead: boolean;
  requestHead: boolean;
  noticeHead: boolean;
  replayOut: boolean;
  replayPopped: boolean;
  i: Item;
begin
  replayOut := replayCount > 0 & !InPipeline(items[replay[0]].line);
  replayPopped := false;
  replayHead := replayCount > 0 & replayProbed & Ready(replay[0]);
  requestHead := requestCount > 0 & requestProbed & !InReplayQueue(items[requestBuffer[0]].line)
               & Ready(requestBuffer[0]);
  noticeHead := noticeCount > 0 & items[noticeBuffer[0]].kind != Done & CanDispatch();

  if replayHead then
    requestHead := false;
    if noticeHead then
      if items[replay[0]].after[noticeBuffer[0]] then
        replayHead := false;
      else
        noticeHead := false;
      end;
    end;
  elsif requestHead & noticeHead then
    if items[requestBuffer[0]].after[noticeBuffer[0]] then
      requestHead := false;
    else
      noticeHead := false;
    end;
  end;

  -- replay queue head
  if replayCount > 0 & replayProbed then
    i := replay[0];
    if replayHead then
      PopReplay();
      replayPopped := true;
      DispatchRequest(i);
    elsif !InPipeline(items[i].line) & BusyEntry(items[i].line) & !topRetry then
      PopReplay();
      replayPopped := true;
      RetryAtTop(i);
    end;
  end;

  -- request buffer head
  if requestCount > 0 & requestProbed then
    i := requestBuffer[0];
    if requestHead then
      PopRequest();
      DispatchRequest(i);
    elsif BusyEntry(items[i].line) then
      if !topRetry then
        PopRequest();
        RetryAtTop(i);
      end;
    elsif InPipeline(items[i].line) | InReplayQueue(items[i].line) then
      if replayCount < REPLAY_DEPTH then
        PopRequest();
        replay[replayCount] := i;
        replayCount := replayCount + 1;
        items[i].place := InReplay;
      end;
    end;
  end;

  -- notice buffer head
  if noticeCount > 0 then
    i := noticeBuffer[0];
    if items[i].kind = Done then
      PopNotice();
      ApplyDone(i);
    elsif noticeHead then
      PopNotice();
      Dispatched(i);
      dispatch.valid := true;
      dispatch.item := i;
      undefine dispatch.entry;
      items[i].place := InBank;
    end;
  end;

  -- compared with the table in this cycle, for the next
  requestProbed := requestCount > 0;
  replayProbed := replayOut & !replayPopped;
end;

-- E7: result into the table and the result queue.
procedure TopResult(s: Stage; r: Result);
var
  merged: boolean;
begin
  if !s.valid then
    return;
  end;
  if r.outcome = Acknowledge then
    return;
  end;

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
  resultCount := resultCount + 1;
end;

-- BANK

procedure Merge(var w: Word);
begin
  if writeCount > 0 then
    w := writes[writeCount - 1];
  end;
end;

-- E5 to E6: tag compare, protocol action, write queue, result register.
procedure Serve(s: Stage; full: boolean);
var
  i: Item;
  r: Result;
  expected: Result;
  line: Line;
  kind: Kind;
begin
  i := s.item;
  line := items[i].line;
  kind := items[i].kind;

  assert s.view = reference "lookup acts on an old word of its set";

  if IsRequest(kind) & s.marked & protect.valid & protect.line = line then
    r.outcome := Retry;
    r.snoop := NoSnoop;
    r.busyCount := 0;
    r.victim := false;
    r.word := s.view;
  else
    Act(s.view, kind, items[i].core, line, full, r);
  end;

  if IsRequest(kind) & ReferenceBusy(i) then
    expected.outcome := Retry;
    expected.snoop := NoSnoop;
    expected.busyCount := 0;
    expected.victim := false;
    expected.word := reference;
  else
    Act(reference, kind, items[i].core, line, full, expected);
  end;

  assert r.outcome = expected.outcome "result differs from the directory served in order";
  assert !(r.outcome = Grant & ReferenceBusy(i)) "request granted for a busy line";
  assert r.word = expected.word & r.busyCount = expected.busyCount "new entry differs from the directory served in order";

  reference := expected.word;
  if expected.busyCount > 0 then
    assert referenceBusy[expected.busyLine] + expected.busyCount <= BUSY_MAX "busy count beyond the model's bound";
    referenceBusy[expected.busyLine] := referenceBusy[expected.busyLine] + expected.busyCount;
  end;

  if r.word != s.view then
    assert writeCount < WRITE_DEPTH "write queue full";
    writes[writeCount] := r.word;
    writeCount := writeCount + 1;
  end;

  if r.victim then
    assert !protect.valid "second victim while the first is still kept";
    protect.valid := true;
    protect.line := r.busyLine;
    protect.count := WINDOW;
  end;

  e6 := s;
  undefine e6.view;
  e6Result := r;
  Retire(i);
end;

-- One core_clk edge.
procedure Edge(drain: boolean; answer: boolean; full: boolean);
var
  top: Stage;
  topResult: Result;
  move5: boolean;
  move4: boolean;
  move3: boolean;
  move2: boolean;
  read: boolean;
begin
  -- E7 input, applied after E1
  top := e6;
  topResult := e6Result;
  ClearStage(e6);
  undefine e6Result;

  -- bank stages, back to front
  move5 := e5.valid & (!e5.waiting | answer);
  move4 := e4.valid & (!e5.valid | move5);
  move3 := e3.valid & (!e4.valid | move4);
  move2 := e2.valid & !e3.valid & !e4.valid & (!e5.valid | move5);
  read := move2;

  if move5 then
    Serve(e5, full);
    ClearStage(e5);
  end;
  if move4 then
    e5 := e4;
    e5.waiting := NeedsOverflow(e5.view, items[e5.item].kind, items[e5.item].core, items[e5.item].line)
                  & !(e5.marked & protect.valid & protect.line = items[e5.item].line & IsRequest(items[e5.item].kind));
    ClearStage(e4);
  end;
  if move3 then
    e4 := e3;
    Merge(e4.view);
    ClearStage(e3);
  end;
  if move2 then
    e3 := e2;
    e3.view := sram;
    ClearStage(e2);
  end;

  -- write queue drains in a cycle without a read
  if !read & writeCount > 0 then
    sram := writes[0];
    for k: 0..WRITE_DEPTH-1 do
      if k + 1 < writeCount then
        writes[k] := writes[k + 1];
      end;
    end;
    writeCount := writeCount - 1;
    undefine writes[writeCount];
  end;

  -- every lookup between the input queue and tag compare is checked against a new victim
  if protect.valid & protect.count = WINDOW then
    for k: 0..QUEUE_DEPTH-1 do
      if k < queueCount then
        queue[k].marked := true;
      end;
    end;
    if e3.valid then e3.marked := true; end;
    if e4.valid then e4.marked := true; end;
    if e5.valid then e5.marked := true; end;
  end;

  -- Lookups are marked as they reach the bank, not as the input register captures them, because one dispatched
  -- before the top marked the victim busy can wait in the input queue for longer than the window.
  if dispatch.valid then
    dispatch.marked := protect.valid & protect.count > 0;
  end;

  -- input register captures from the input queue, or from the dispatch register when the queue is empty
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

  if protect.valid & protect.count > 0 then
    protect.count := protect.count - 1;
  end;
  if protect.valid & protect.count = 0
     & !(exists k: 0..QUEUE_DEPTH-1 do k < queueCount & queue[k].marked end)
     & !(e2.valid & e2.marked) & !(e3.valid & e3.marked) & !(e4.valid & e4.marked) & !(e5.valid & e5.marked) then
    protect.valid := false;
    undefine protect.line;
    undefine protect.count;
  end;

  -- top
  TopDispatch();
  TopResult(top, topResult);

  -- output channels
  if drain then
    if resultCount > 0 then
      if results[0].count > 0 then
        owed[results[0].line] := owed[results[0].line] + results[0].count;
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
  owed[l] := owed[l] - 1;
  noticeBuffer[noticeCount] := i;
  noticeCount := noticeCount + 1;
end;

procedure Accept(input: Input; c: Core; l: Line);
var i: Item;
begin
  i := FreeItem();
  Enter(i, l);
  items[i].core := c;
  items[i].busyHeld := false;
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

function Room(input: Input; l: Line): boolean;
begin
  if !exists j: Item do !items[j].valid end then
    return false;
  end;
  if input = SendGetS | input = SendGetX then
    return requestCount < BUFFER_DEPTH;
  end;
  if input = SendDone & owed[l] = 0 then
    return false;
  end;
  return noticeCount < BUFFER_DEPTH;
end;

-- Notices that a line still waits for and the cores have not yet been asked for or have not yet sent.
function Owing(l: Line): BusyCount;
var n: 0..BUSY_MAX * 4;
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
  if e6.valid & e6Result.busyCount > 0 & e6Result.busyLine = l then
    n := n + e6Result.busyCount;
  end;
  return n;
end;

-- RULES

function Legal(drain: boolean; answer: boolean; full: boolean): boolean;
begin
  return (answer -> e5.valid & e5.waiting)
       & (full -> answer & Grows(e5.view, items[e5.item].kind, items[e5.item].core, items[e5.item].line))
       & (drain -> resultCount > 0 | topRetry);
end;

ruleset drain: boolean; answer: boolean; full: boolean do
  rule "edge"
    Legal(drain, answer, full)
  ==>
  var
    cooperative: boolean;
    before: array[Item] of boolean;
    counts: array[0..8] of 0..31;
  begin
    -- An edge that drains the outputs and takes the overflow's answer must move something while the slice holds a
    -- request or notice, otherwise nothing ever will.
    cooperative := !full & (drain = (resultCount > 0 | topRetry)) & (answer = (e5.valid & e5.waiting));
    for i: Item do
      before[i] := items[i].valid;
    end;
    counts[0] := requestCount;
    counts[1] := noticeCount;
    counts[2] := replayCount;
    counts[3] := queueCount;
    counts[4] := resultCount;
    counts[5] := writeCount;
    counts[6] := (e2.valid ? 1 : 0) + (e3.valid ? 2 : 0) + (e4.valid ? 4 : 0) + (e5.valid ? 8 : 0);
    counts[7] := (dispatch.valid ? 1 : 0) + (e6.valid ? 2 : 0) + (protect.valid ? 4 * protect.count : 0) + (topRetry ? 16 : 0);
    counts[8] := (requestProbed ? 1 : 0) + (replayProbed ? 2 : 0);

    Edge(drain, answer, full);

    if cooperative & exists i: Item do before[i] end then
      assert (exists i: Item do before[i] != items[i].valid end)
             | counts[0] != requestCount | counts[1] != noticeCount | counts[2] != replayCount
             | counts[3] != queueCount | counts[4] != resultCount | counts[5] != writeCount
             | counts[6] != (e2.valid ? 1 : 0) + (e3.valid ? 2 : 0) + (e4.valid ? 4 : 0) + (e5.valid ? 8 : 0)
             | counts[7] != (dispatch.valid ? 1 : 0) + (e6.valid ? 2 : 0) + (protect.valid ? 4 * protect.count : 0) + (topRetry ? 16 : 0)
             | counts[8] != (requestProbed ? 1 : 0) + (replayProbed ? 2 : 0)
             "a request or notice stays in the slice with nothing left to move it";
    end;
  end;
end;

ruleset l: Line; drain: boolean; answer: boolean; full: boolean do
  rule "edge, DownDone or BackInvAck at the port"
    Legal(drain, answer, full) & Room(SendDone, l)
  ==>
  begin
    Edge(drain, answer, full);
    AcceptDone(l);
  end;
end;

ruleset input: Input; c: Core; l: Line; drain: boolean; answer: boolean; full: boolean do
  rule "edge, request or PutS at the port"
    (input = SendGetS | input = SendGetX | input = SendPutS) & Legal(drain, answer, full) & Room(input, l)
  ==>
  begin
    Edge(drain, answer, full);
    Accept(input, c, l);
  end;
end;

-- START

startstate
begin
  for i: Item do
    items[i].valid := false;
    undefine items[i].kind;
    undefine items[i].core;
    undefine items[i].line;
    undefine items[i].place;
    undefine items[i].after;
    undefine items[i].busyHeld;
  end;
  undefine requestBuffer;
  requestCount := 0;
  undefine noticeBuffer;
  noticeCount := 0;
  undefine replay;
  replayCount := 0;
  for e: Entry do
    table[e].valid := false;
    undefine table[e].line;
    undefine table[e].busy;
    undefine table[e].count;
  end;
  ClearStage(dispatch);
  for k: 0..RESULT_DEPTH-1 do
    results[k].valid := false;
    undefine results[k].line;
    undefine results[k].count;
  end;
  resultCount := 0;
  reserved := 0;
  topRetry := false;
  requestProbed := false;
  replayProbed := false;
  for k: 0..QUEUE_DEPTH-1 do
    ClearStage(queue[k]);
  end;
  queueCount := 0;
  ClearStage(e2);
  ClearStage(e3);
  ClearStage(e4);
  ClearStage(e5);
  ClearStage(e6);
  undefine e6Result;
  undefine writes;
  writeCount := 0;
  ClearWord(sram);
  protect.valid := false;
  undefine protect.line;
  undefine protect.count;
  ClearWord(reference);
  for l: Line do
    referenceBusy[l] := 0;
    owed[l] := 0;
  end;
end;

-- PROPERTIES

invariant "the bank's busy state matches the directory's"
  forall l: Line do
    referenceBusy[l] = 0 | BusyEntry(l) | exists e: Entry do table[e].valid & !table[e].busy end
  end;

invariant "every busy line is owed its DownDone and BackInvAck notices"
  forall l: Line do
    referenceBusy[l] = owed[l] + Owing(l)
  end;
