const
  CORES: 3;
  LINES: 2;
  WAYS: 2;
  SNOOP_DEPTH: 4;
  AGE_MAX: 1;             -- 0 latest, 1 older
  BUSY_MAX: 6;

type
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  WaySlot: 0..WAYS;       -- WAYS: no way
  Age: 0..AGE_MAX;
  AckCount: 0..CORES;
  BusyCount: 0..BUSY_MAX;
  SnoopIndex: 0..SNOOP_DEPTH-1;
  SnoopCount: 0..SNOOP_DEPTH;

  CacheState: enum {CacheI, CacheS, CacheM};
  EntryState: enum {EntryS, EntryX};
  RequestKind: enum {GetS, GetX, Upgrade};
  ResponseKind: enum {GrantS, GrantX, UpgradeAck, Retry};
  SnoopKind: enum {Inv, BackInv, Recall, FwdGetS, FwdGetX, PutAck};
  PutKind: enum {PutS, PutX};

  Entry: record
    valid: boolean;
    line: Line;
    state: EntryState;
    sharers: array[Core] of boolean;
    vector: boolean;
    used: boolean;
  end;

  Snoop: record
    kind: SnoopKind;
    line: Line;
    requester: Core;
  end;

  Copy: record
    state: CacheState;
    age: Age;
  end;

  Request: record
    line: Line;
    kind: RequestKind;
    served: boolean;        -- granted by the slice
    sinceGrant: Age;        -- writes to the line since the grant
    answered: boolean;
    response: ResponseKind;
    hasData: boolean;
    dataAge: Age;
    acksNeeded: AckCount;
    acksTaken: AckCount;
    invalidated: boolean;   -- Inv or BackInv taken while open
  end;

  Response: record
    valid: boolean;
    kind: ResponseKind;
    acks: AckCount;
    fromOwner: boolean;
  end;

  Data: record
    valid: boolean;
    fromMemory: boolean;    -- the owner no longer held the line
    age: Age;
  end;

  CoreState: record
    copy: array[Line] of Copy;
    open: boolean;
    request: Request;
    putPending: boolean;    -- Put sent, PutAck not yet taken
    putQueued: boolean;     -- Put still in the notice channel
    putKind: PutKind;
    putLine: Line;
    snoops: array[SnoopIndex] of Snoop;
    snoopCount: SnoopCount;
    response: Response;
    data: Data;
    acks: AckCount;         -- acknowledgements in flight to this core
  end;

var
  cores: array[Core] of CoreState;
  ways: array[Way] of Entry;
  busy: array[Line] of BusyCount;
  downDone: array[Line] of BusyCount;     -- in the notice channel
  backInvAck: array[Line] of BusyCount;   -- in the notice channel
  memory: array[Line] of Age;
  vectorError: boolean;                   -- double-bit error that a Put found
  vectorEnable: boolean;
  waysInUse: 1..WAYS;
  pointers: 1..2;                         -- sharers of an S entry without a vector
  lineInUse: array[Line] of boolean;
  doubleBitErrors: boolean;

-- FUNCTIONS

function Older(age: Age): Age;
begin
  if age = AGE_MAX then
    return AGE_MAX;
  end;
  return age + 1;
end;

function Lookup(line: Line): WaySlot;
begin
  for w: Way do
    if ways[w].valid & ways[w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function SharerCount(w: Way): AckCount;
var count: AckCount;
begin
  count := 0;
  for c: Core do
    if ways[w].sharers[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

function VectorFree(): boolean;
begin
  return forall w: Way do !(ways[w].valid & ways[w].vector) end;
end;

function Listed(c: Core; line: Line): boolean;
var w: WaySlot;
begin
  w := Lookup(line);
  return w != WAYS & ways[w].sharers[c];
end;

function BackInvQueued(c: Core; line: Line): boolean;
begin
  return exists i: SnoopIndex do
           i < cores[c].snoopCount & cores[c].snoops[i].kind = BackInv & cores[c].snoops[i].line = line
         end;
end;

function Deferred(c: Core; i: SnoopIndex): boolean;
begin
  return (cores[c].snoops[i].kind = Recall
          | cores[c].snoops[i].kind = FwdGetS
          | cores[c].snoops[i].kind = FwdGetX)
       & cores[c].open
       & cores[c].request.line = cores[c].snoops[i].line;
end;

-- A core takes the first snoop that it need not defer. A snoop behind a deferred one for the same line waits too,
-- so that a BackInv cannot overtake the FwdGetS that an owner holds back.
function NextSnoop(c: Core): SnoopCount;
var held: array[Line] of boolean;
begin
  for l: Line do
    held[l] := false;
  end;
  for i: SnoopIndex do
    if i < cores[c].snoopCount then
      if Deferred(c, i) | held[cores[c].snoops[i].line] then
        held[cores[c].snoops[i].line] := true;
      else
        return i;
      end;
    end;
  end;
  return SNOOP_DEPTH;
end;

-- No message left that anyone can take.
function Quiet(): boolean;
begin
  return (forall c: Core do
            !(cores[c].open & !cores[c].request.served)
            & !cores[c].putQueued
            & !cores[c].response.valid
            & !cores[c].data.valid
            & cores[c].acks = 0
            & NextSnoop(c) = SNOOP_DEPTH
          end)
       & (forall l: Line do downDone[l] = 0 & backInvAck[l] = 0 end);
end;

-- SLICE

procedure ClearWay(w: Way);
begin
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].state;
  undefine ways[w].sharers;
  undefine ways[w].vector;
  undefine ways[w].used;
end;

procedure SendSnoop(c: Core; kind: SnoopKind; line: Line);
var n: SnoopCount;
begin
  n := cores[c].snoopCount;
  assert n < SNOOP_DEPTH "snoop queue deeper than the model allows";
  cores[c].snoops[n].kind := kind;
  cores[c].snoops[n].line := line;
  cores[c].snoopCount := n + 1;
end;

procedure SendForward(c: Core; kind: SnoopKind; line: Line; requester: Core);
begin
  SendSnoop(c, kind, line);
  cores[c].snoops[cores[c].snoopCount - 1].requester := requester;
end;

procedure AddBusy(line: Line);
begin
  assert busy[line] < BUSY_MAX "busy count beyond the model's bound";
  busy[line] := busy[line] + 1;
end;

-- A Retry is taken at once, since a core whose request is retried holds no deferred snoop for its line.
procedure Respond(c: Core; kind: ResponseKind; acks: AckCount; fromOwner: boolean);
begin
  if kind = Retry then
    assert forall i: SnoopIndex do i < cores[c].snoopCount -> !Deferred(c, i) end
      "Retry to a core with a deferred snoop";
    cores[c].open := false;
    undefine cores[c].request;
    return;
  end;
  assert !cores[c].response.valid "second response in flight";
  cores[c].response.valid := true;
  cores[c].response.kind := kind;
  cores[c].response.acks := acks;
  cores[c].response.fromOwner := fromOwner;
  cores[c].request.served := true;
  cores[c].request.sinceGrant := 0;
end;

-- The vector no longer says who holds the line, so every core gets BackInv.
procedure DropBadVector(w: Way);
begin
  for c: Core do
    SendSnoop(c, BackInv, ways[w].line);
    AddBusy(ways[w].line);
  end;
  vectorError := false;
  ClearWay(w);
end;

-- Lowest invalid way, else the victim.
function ChooseWay(): Way;
begin
  for w: Way do
    if w < waysInUse & !ways[w].valid then
      return w;
    end;
  end;
  for w: Way do
    if w < waysInUse & ways[w].state = EntryS & !ways[w].used then
      return w;
    end;
  end;
  for w: Way do
    if w < waysInUse & ways[w].state = EntryS then
      return w;
    end;
  end;
  for w: Way do
    if w < waysInUse & ways[w].state = EntryX & !ways[w].used then
      return w;
    end;
  end;
  return 0;
end;

-- A request that passes the busy check reads the vector of its line's entry. A victim never holds one, because the
-- configuration with errors has one line.
function ReadsVector(line: Line): boolean;
begin
  return doubleBitErrors & busy[line] = 0 & !vectorError & Lookup(line) != WAYS & ways[Lookup(line)].vector;
end;

procedure Replace(w: Way);
var victim: Line;
begin
  victim := ways[w].line;
  for c: Core do
    if ways[w].sharers[c] then
      if ways[w].state = EntryX then
        SendSnoop(c, Recall, victim);
      else
        SendSnoop(c, BackInv, victim);
      end;
      AddBusy(victim);
    end;
  end;
  ClearWay(w);
end;

-- An invalid way's used bit counts as clear.
procedure Touch(w: Way);
begin
  ways[w].used := true;
  if forall v: Way do v < waysInUse -> ways[v].valid & ways[v].used end then
    for v: Way do
      if v != w & v < waysInUse then
        ways[v].used := false;
      end;
    end;
  end;
end;

procedure Allocate(w: Way; line: Line; state: EntryState; c: Core);
begin
  ways[w].valid := true;
  ways[w].line := line;
  ways[w].state := state;
  for d: Core do
    ways[w].sharers[d] := false;
  end;
  ways[w].sharers[c] := true;
  ways[w].vector := false;
  ways[w].used := false;
end;

procedure MakeOwner(w: Way; c: Core);
begin
  ways[w].state := EntryX;
  for d: Core do
    ways[w].sharers[d] := false;
  end;
  ways[w].sharers[c] := true;
  ways[w].vector := false;
end;

procedure ServeRequest(c: Core; badVector: boolean);
var
  line: Line;
  kind: RequestKind;
  w: WaySlot;
  count: AckCount;
begin
  line := cores[c].request.line;
  kind := cores[c].request.kind;
  w := Lookup(line);

  if busy[line] > 0 then
    Respond(c, Retry, 0, false);
    return;
  end;

  if w != WAYS then

    -- double-bit vector error
    if ways[w].vector & (badVector | vectorError) then
      DropBadVector(w);
      Respond(c, Retry, 0, false);
      return;
    end;

    if ways[w].sharers[c] & !(kind = Upgrade & ways[w].state = EntryS) then
      Respond(c, Retry, 0, false);
      return;
    end;
  end;

  -- miss
  if w = WAYS then
    w := ChooseWay();
    if ways[w].valid then
      Replace(w);
    end;
    if kind = GetS then
      Allocate(w, line, EntryS, c);
      Respond(c, GrantS, 0, false);
    else
      Allocate(w, line, EntryX, c);
      Respond(c, GrantX, 0, false);
    end;
    Touch(w);
    return;
  end;

  count := SharerCount(w);

  -- read
  if kind = GetS then
    if ways[w].state = EntryX then
      for d: Core do
        if ways[w].sharers[d] then
          SendForward(d, FwdGetS, line, c);
        end;
      end;
      -- Owner and reader fit without a vector, as in the three-pointer entry.
      ways[w].state := EntryS;
      ways[w].sharers[c] := true;
      AddBusy(line);
      Respond(c, GrantS, 0, true);
    elsif count < pointers | ways[w].vector then
      ways[w].sharers[c] := true;
      Respond(c, GrantS, 0, false);
    elsif vectorEnable & VectorFree() then
      ways[w].vector := true;
      ways[w].sharers[c] := true;
      Respond(c, GrantS, 0, false);
    else
      for d: Core do
        if ways[w].sharers[d] then
          SendSnoop(d, BackInv, line);
          AddBusy(line);
        end;
      end;
      MakeOwner(w, c);
      ways[w].state := EntryS;
      Respond(c, GrantS, 0, false);
    end;

  -- upgrade of a listed sharer
  elsif kind = Upgrade & ways[w].sharers[c] then
    for d: Core do
      if ways[w].sharers[d] & d != c then
        SendForward(d, Inv, line, c);
      end;
    end;
    MakeOwner(w, c);
    Respond(c, UpgradeAck, count - 1, false);

  -- write
  elsif ways[w].state = EntryX then
    for d: Core do
      if ways[w].sharers[d] then
        SendForward(d, FwdGetX, line, c);
      end;
    end;
    MakeOwner(w, c);
    Respond(c, GrantX, 0, true);
  else
    for d: Core do
      if ways[w].sharers[d] then
        SendForward(d, Inv, line, c);
      end;
    end;
    MakeOwner(w, c);
    Respond(c, GrantX, count, false);
  end;

  Touch(w);
end;

procedure ServePut(c: Core; badVector: boolean);
var
  line: Line;
  w: WaySlot;
begin
  line := cores[c].putLine;
  w := Lookup(line);
  if badVector then
    vectorError := true;
  end;
  if w != WAYS & !(ways[w].vector & vectorError) then
    if ways[w].sharers[c] then
      ways[w].sharers[c] := false;
      if SharerCount(w) = 0 then
        ClearWay(w);
      elsif ways[w].vector & SharerCount(w) <= pointers then
        ways[w].vector := false;
      end;
    end;
  end;
  SendSnoop(c, PutAck, line);
  cores[c].putQueued := false;
  undefine cores[c].putKind;
end;

-- CORES

procedure Close(c: Core);
begin
  cores[c].open := false;
  undefine cores[c].request;
end;

procedure Write(c: Core; line: Line);
begin
  memory[line] := Older(memory[line]);
  for d: Core do
    if d != c then
      if cores[d].copy[line].state != CacheI then
        cores[d].copy[line].age := Older(cores[d].copy[line].age);
      end;
      if cores[d].open & cores[d].request.line = line then
        if cores[d].request.served then
          cores[d].request.sinceGrant := Older(cores[d].request.sinceGrant);
        end;
        if cores[d].request.hasData then
          cores[d].request.dataAge := Older(cores[d].request.dataAge);
        end;
        if cores[d].data.valid & !cores[d].data.fromMemory then
          cores[d].data.age := Older(cores[d].data.age);
        end;
      end;
    end;
  end;
end;

procedure TryComplete(c: Core);
var line: Line;
begin
  alias r: cores[c].request do
    line := r.line;
    if !r.answered then
      return;
    end;
    assert r.acksTaken <= r.acksNeeded "more acknowledgements than the response asked for";
    if !r.hasData | r.acksTaken < r.acksNeeded then
      return;
    end;
    if r.response = GrantS then
      -- The slice may have listed the core after its BackInv, so the core removes itself with PutS.
      if r.invalidated then
        assert r.dataAge <= r.sinceGrant | r.sinceGrant = AGE_MAX "read older than the version at its grant";
        cores[c].putPending := true;
        cores[c].putQueued := true;
        cores[c].putKind := PutS;
        cores[c].putLine := line;
      else
        cores[c].copy[line].state := CacheS;
        cores[c].copy[line].age := r.dataAge;
      end;
    else
      -- Every X grant writes once as it completes, so any other copy that survives it is seen as old.
      assert r.dataAge = 0 "write on an old version";
      cores[c].copy[line].state := CacheM;
      cores[c].copy[line].age := 0;
      Write(c, line);
    end;
    Close(c);
  end;
end;

procedure SendData(c: Core; line: Line; fromMemory: boolean; age: Age);
begin
  assert cores[c].open & cores[c].request.line = line & !cores[c].data.valid "data for no open request";
  cores[c].data.valid := true;
  cores[c].data.fromMemory := fromMemory;
  if !fromMemory then
    cores[c].data.age := age;
  end;
end;

procedure SendAck(c: Core; line: Line);
begin
  assert cores[c].open & cores[c].request.line = line & cores[c].request.served "acknowledgement for no open request";
  cores[c].acks := cores[c].acks + 1;
end;

procedure Drop(c: Core; line: Line);
begin
  cores[c].copy[line].state := CacheI;
  undefine cores[c].copy[line].age;
end;

procedure TakeSnoop(c: Core; i: SnoopIndex);
var
  kind: SnoopKind;
  line: Line;
  requester: Core;
  state: CacheState;
  requestOpen: boolean;
begin
  kind := cores[c].snoops[i].kind;
  line := cores[c].snoops[i].line;
  if kind = Inv | kind = FwdGetS | kind = FwdGetX then
    requester := cores[c].snoops[i].requester;
  end;
  state := cores[c].copy[line].state;
  requestOpen := cores[c].open & cores[c].request.line = line;

  for j: SnoopIndex do
    if j >= i & j + 1 < cores[c].snoopCount then
      cores[c].snoops[j] := cores[c].snoops[j + 1];
    end;
  end;
  cores[c].snoopCount := cores[c].snoopCount - 1;
  undefine cores[c].snoops[cores[c].snoopCount];

  switch kind
  case Inv:
    assert state != CacheM "Inv to the owner";
    Drop(c, line);
    if requestOpen then
      cores[c].request.invalidated := true;
    end;
    SendAck(requester, line);

  case BackInv:
    assert state != CacheM "BackInv to the owner";
    Drop(c, line);
    if requestOpen then
      cores[c].request.invalidated := true;
    end;
    backInvAck[line] := backInvAck[line] + 1;

  case Recall:
    assert state != CacheS "Recall to a sharer";
    if state = CacheM then
      memory[line] := cores[c].copy[line].age;
    end;
    Drop(c, line);
    backInvAck[line] := backInvAck[line] + 1;

  case FwdGetS:
    assert state != CacheS "FwdGetS to a sharer";
    if state = CacheM then
      memory[line] := cores[c].copy[line].age;
      SendData(requester, line, false, cores[c].copy[line].age);
      cores[c].copy[line].state := CacheS;
    else
      SendData(requester, line, true, 0);
    end;
    downDone[line] := downDone[line] + 1;

  case FwdGetX:
    assert state != CacheS "FwdGetX to a sharer";
    if state = CacheM then
      SendData(requester, line, false, cores[c].copy[line].age);
      Drop(c, line);
    else
      SendData(requester, line, true, 0);
    end;

  case PutAck:
    assert cores[c].putPending & !cores[c].putQueued & cores[c].putLine = line "PutAck without a Put";
    assert forall j: SnoopIndex do j < i -> cores[c].snoops[j].line != line end "PutAck ahead of a snoop for its line";
    cores[c].putPending := false;
    undefine cores[c].putLine;
  end;
end;

procedure SendRequest(c: Core; l: Line; kind: RequestKind);
begin
  cores[c].open := true;
  cores[c].request.line := l;
  cores[c].request.kind := kind;
  cores[c].request.served := false;
  cores[c].request.answered := false;
  cores[c].request.hasData := false;
  cores[c].request.acksTaken := 0;
  cores[c].request.invalidated := false;
end;

-- RULES

-- A core has one request or one Put outstanding, not both, so that the model finishes within five minutes.

-- A request is served as it is sent, except a GetS while a BackInv for its line is queued at its core. A core that
-- sends GetS neither holds the line nor is listed, so the only snoop for the line that can reach it before the slice
-- takes the GetS is a BackInv to every core, and that is the one case in which the wait changes the outcome. A
-- double-bit vector error is chosen when a lookup reads the vector, since until then it changes nothing.
ruleset c: Core; l: Line; badVector: boolean do

  rule "core sends GetS, slice takes it"
    lineInUse[l] & !cores[c].open & cores[c].copy[l].state = CacheI & !cores[c].putPending & !BackInvQueued(c, l)
    & (badVector -> ReadsVector(l))
  ==>
  begin
    SendRequest(c, l, GetS);
    ServeRequest(c, badVector);
  end;

  rule "core sends GetX, slice takes it"
    lineInUse[l] & !cores[c].open & cores[c].copy[l].state = CacheI & !cores[c].putPending
    & (badVector -> ReadsVector(l))
  ==>
  begin
    SendRequest(c, l, GetX);
    ServeRequest(c, badVector);
  end;

  rule "core sends Upgrade, slice takes it"
    !cores[c].open & cores[c].copy[l].state = CacheS & !cores[c].putPending & (badVector -> ReadsVector(l))
  ==>
  begin
    SendRequest(c, l, Upgrade);
    ServeRequest(c, badVector);
  end;

end;

ruleset c: Core; l: Line do

  rule "core sends GetS behind a BackInv"
    lineInUse[l] & !cores[c].open & cores[c].copy[l].state = CacheI & !cores[c].putPending & BackInvQueued(c, l)
  ==>
  begin
    SendRequest(c, l, GetS);
  end;

  rule "core sends PutS"
    cores[c].copy[l].state = CacheS & !cores[c].putPending & !cores[c].open
  ==>
  begin
    Drop(c, l);
    cores[c].putPending := true;
    cores[c].putQueued := true;
    cores[c].putKind := PutS;
    cores[c].putLine := l;
  end;

  rule "core writes back and sends PutX"
    cores[c].copy[l].state = CacheM & !cores[c].putPending & !cores[c].open
  ==>
  begin
    memory[l] := cores[c].copy[l].age;
    Drop(c, l);
    cores[c].putPending := true;
    cores[c].putQueued := true;
    cores[c].putKind := PutX;
    cores[c].putLine := l;
  end;

end;

ruleset c: Core; badVector: boolean do

  rule "slice takes GetS"
    cores[c].open & !cores[c].request.served & (badVector -> ReadsVector(cores[c].request.line))
  ==>
  begin
    ServeRequest(c, badVector);
  end;

  rule "slice takes Put"
    cores[c].putQueued
    & (badVector -> doubleBitErrors & !vectorError & Lookup(cores[c].putLine) != WAYS
                    & ways[Lookup(cores[c].putLine)].vector)
  ==>
  begin
    ServePut(c, badVector);
  end;

end;

ruleset c: Core do

  rule "core takes response"
    cores[c].response.valid
  ==>
  var line: Line;
  begin
    assert cores[c].open & !cores[c].request.answered "response without a request";
    alias r: cores[c].request; m: cores[c].response do
      line := r.line;
      switch m.kind
      case GrantS:
        assert r.kind = GetS "GrantS for a write";
      case GrantX:
        assert r.kind != GetS "GrantX for a read";
      case UpgradeAck:
        assert r.kind = Upgrade "UpgradeAck for a GetS or GetX";
        assert cores[c].copy[line].state = CacheS "UpgradeAck without a shared copy";
      end;
      r.answered := true;
      r.response := m.kind;
      r.acksNeeded := m.acks;
      if m.kind = UpgradeAck then
        r.hasData := true;
        r.dataAge := cores[c].copy[line].age;
        Drop(c, line);
      elsif (m.kind = GrantS | m.kind = GrantX) & !m.fromOwner then
        assert !r.hasData "data message for a grant from memory";
        r.hasData := true;
        r.dataAge := memory[line];
      end;
      m.valid := false;
      undefine m.kind;
      undefine m.acks;
      undefine m.fromOwner;
    end;
    TryComplete(c);
  end;

  rule "core takes data"
    cores[c].data.valid
  ==>
  begin
    alias r: cores[c].request; m: cores[c].data do
      assert !r.hasData "second data message";
      r.hasData := true;
      if m.fromMemory then
        r.dataAge := memory[r.line];
      else
        r.dataAge := m.age;
      end;
      m.valid := false;
      undefine m.fromMemory;
      undefine m.age;
    end;
    TryComplete(c);
  end;

  rule "core takes acknowledgement"
    cores[c].acks > 0
  ==>
  begin
    cores[c].acks := cores[c].acks - 1;
    cores[c].request.acksTaken := cores[c].request.acksTaken + 1;
    TryComplete(c);
  end;

  rule "core takes snoop"
    NextSnoop(c) < cores[c].snoopCount
  ==>
  begin
    TakeSnoop(c, NextSnoop(c));
  end;

end;

ruleset l: Line do

  rule "slice takes DownDone"
    downDone[l] > 0
  ==>
  begin
    assert busy[l] > 0 "DownDone for a line that is not busy";
    downDone[l] := downDone[l] - 1;
    busy[l] := busy[l] - 1;
  end;

  rule "slice takes BackInvAck"
    backInvAck[l] > 0
  ==>
  begin
    assert busy[l] > 0 "BackInvAck for a line that is not busy";
    backInvAck[l] := backInvAck[l] - 1;
    busy[l] := busy[l] - 1;
  end;

end;

-- START

-- One way with vector_enable 0 replaces on every miss and fails every grow. Two ways with vector_enable 1 let the
-- lines compete for the one vector. Double-bit vector errors are checked on one line, with one pointer so that the
-- vector can leave a core unlisted.
ruleset config: 1..3 do
  startstate
  var first: boolean;
  begin
    waysInUse := 1;
    vectorEnable := true;
    pointers := 2;
    doubleBitErrors := false;
    switch config
    case 1:
      vectorEnable := false;
    case 2:
      waysInUse := 2;
    case 3:
      pointers := 1;
      doubleBitErrors := true;
    end;
    first := true;
    for l: Line do
      lineInUse[l] := config != 3 | first;
      first := false;
    end;
    for w: Way do
      ClearWay(w);
    end;
    for l: Line do
      busy[l] := 0;
      downDone[l] := 0;
      backInvAck[l] := 0;
      memory[l] := 0;
    end;
    vectorError := false;
    for c: Core do
      for l: Line do
        cores[c].copy[l].state := CacheI;
        undefine cores[c].copy[l].age;
      end;
      cores[c].open := false;
      undefine cores[c].request;
      cores[c].putPending := false;
      cores[c].putQueued := false;
      undefine cores[c].putKind;
      undefine cores[c].putLine;
      undefine cores[c].snoops;
      cores[c].snoopCount := 0;
      cores[c].response.valid := false;
      undefine cores[c].response.kind;
      undefine cores[c].response.acks;
      undefine cores[c].response.fromOwner;
      cores[c].data.valid := false;
      undefine cores[c].data.fromMemory;
      undefine cores[c].data.age;
      cores[c].acks := 0;
    end;
  end;
end;

-- PROPERTIES

invariant "one writer or many readers"
  forall l: Line do
    forall c: Core do
      cores[c].copy[l].state = CacheM
      -> forall d: Core do d != c -> cores[d].copy[l].state = CacheI end
    end
  end;

invariant "every copy holds the latest version"
  forall l: Line do
    forall c: Core do
      cores[c].copy[l].state != CacheI -> cores[c].copy[l].age = 0
    end
  end;

invariant "memory is current while the line is neither owned nor busy"
  forall l: Line do
    busy[l] = 0 & !(Lookup(l) != WAYS & ways[Lookup(l)].state = EntryX) -> memory[l] = 0
  end;

invariant "every copy is recorded or has its removal on the way"
  forall l: Line do
    forall c: Core do
      cores[c].copy[l].state != CacheI
      -> Listed(c, l)
         | exists i: SnoopIndex do
             i < cores[c].snoopCount
             & cores[c].snoops[i].line = l
             & (cores[c].snoops[i].kind = Inv
                | cores[c].snoops[i].kind = BackInv
                | cores[c].snoops[i].kind = Recall
                | cores[c].snoops[i].kind = FwdGetX)
           end
    end
  end;

-- A listed core that holds nothing has every GetS answered Retry. A bad vector is exempt, because the next request
-- for its line finds the error and frees the entry.
invariant "every listed core holds the line or has a request or Put for it"
  forall l: Line do
    forall c: Core do
      Listed(c, l) & !(ways[Lookup(l)].vector & vectorError)
      -> cores[c].copy[l].state != CacheI
         | (cores[c].open & cores[c].request.line = l)
         | (cores[c].putPending & cores[c].putLine = l)
    end
  end;

invariant "a bad vector belongs to a valid entry"
  vectorError -> exists w: Way do ways[w].valid & ways[w].vector end;

-- Every rule but a new request or Put takes a message, so a run of them always ends in a quiet state. Nothing may be
-- left waiting there.
invariant "a quiet system has nothing open, busy or deferred"
  Quiet()
  -> (forall c: Core do !cores[c].open & !cores[c].putPending & cores[c].snoopCount = 0 end)
     & (forall l: Line do busy[l] = 0 end);
