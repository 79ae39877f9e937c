-- Mollendo-ZROP miss traffic between the slices, one metadata bank and L2

const
  SliceCount: 2;
  TileCount: 2;      -- both tile pairs map to the one cache line modelled
  ValueCount: 2;
  WriteDepth: 2;     -- arbiter write queue
  ReadDepth: 3;      -- one metadata read and one fill per slice at most

type
  Slice: 0..SliceCount-1;
  Tile: 0..TileCount-1;
  Value: 0..ValueCount-1;
  WriteIndex: 0..WriteDepth-1;
  ReadIndex: 0..ReadDepth-1;
  WriteCount: 0..WriteDepth;
  ReadCount: 0..ReadDepth;

  -- A metadata word carries the form and the plane value, and a row word
  -- carries its depth in value with raw false.
  Word: record
    raw: boolean;
    value: Value;
  end;

  Region: enum { Metadata, Rows };
  Address: record
    region: Region;
    tile: Tile;
  end;

  Phase: enum { Idle, EvictWait, WriteWait, LookupWait, FillWait };
  Operation: enum { Lookup, Write, Fill };

  Request: record
    valid: boolean;
    operation: Operation;
    tile: Tile;
    entry: Word;
  end;

  SliceState: record
    phase: Phase;
    held: boolean;
    tile: Tile;
    depth: Value;
    dirty: boolean;
    evicting: boolean;       -- eviction register
    victim: Tile;
    victimEntry: Word;
    refill: boolean;
    target: Tile;
  end;

  BankState: record
    busy: boolean;           -- waiting for an L2 read
    requester: Slice;
    tile: Tile;
    valid: boolean;
    dirty: boolean;
    tag: Tile;
    entry: Word;
  end;

  PendingWrite: record
    address: Address;
    data: Word;
    lastEvictWord: boolean;
    owner: Slice;
  end;

  Reader: enum { Bank, Filler };
  PendingRead: record
    address: Address;
    reader: Reader;
    owner: Slice;
    data: Word;
  end;

var
  owner: array [Tile] of Slice;
  slice: array [Slice] of SliceState;

  request: array [Slice] of Request;
  response: array [Slice] of Request;
  fillRows: array [Slice] of Request;
  evictPacket: array [Slice] of Request;
  evictDone: array [Slice] of boolean;

  bank: BankState;

  writeQueue: array [WriteIndex] of PendingWrite;
  writeCount: WriteCount;
  readQueue: array [ReadIndex] of PendingRead;
  readCount: ReadCount;
  l2Reads: array [ReadIndex] of PendingRead;
  l2ReadCount: ReadCount;
  l2Metadata: array [Tile] of Word;
  l2Rows: array [Tile] of Word;

  -- reference values, what a one-at-a-time machine would hold
  latestDepth: array [Tile] of Value;
  latestEntry: array [Tile] of Word;
  latestRows: array [Tile] of Value;
  lastMetadataWrite: array [Tile] of Word;
  lastRowsWrite: array [Tile] of Word;

-- helpers

function WriteWaiting(region: Region; t: Tile): boolean;
begin
  for i: WriteIndex do
    if i < writeCount & writeQueue[i].address.region = region
       & writeQueue[i].address.tile = t then
      return true;
    end;
  end;
  return false;
end;

function ReadOutstanding(region: Region; t: Tile): boolean;
begin
  for i: ReadIndex do
    if i < l2ReadCount & l2Reads[i].address.region = region
       & l2Reads[i].address.tile = t then
      return true;
    end;
  end;
  return false;
end;

procedure PushWrite(region: Region; t: Tile; data: Word; last: boolean; s: Slice);
begin
  assert writeCount < WriteDepth "write queue overflow";
  writeQueue[writeCount].address.region := region;
  writeQueue[writeCount].address.tile := t;
  writeQueue[writeCount].data := data;
  writeQueue[writeCount].lastEvictWord := last;
  if last then
    writeQueue[writeCount].owner := s;
  else
    undefine writeQueue[writeCount].owner;
  end;
  writeCount := writeCount + 1;
  if region = Metadata then
    lastMetadataWrite[t] := data;
  else
    lastRowsWrite[t] := data;
  end;
end;

procedure PushRead(region: Region; t: Tile; reader: Reader; s: Slice);
begin
  assert readCount < ReadDepth "read FIFO overflow";
  readQueue[readCount].address.region := region;
  readQueue[readCount].address.tile := t;
  readQueue[readCount].reader := reader;
  readQueue[readCount].owner := s;
  readCount := readCount + 1;
end;

procedure SendRequest(s: Slice; operation: Operation; t: Tile; entry: Word);
begin
  assert !request[s].valid "second request outstanding";
  request[s].valid := true;
  request[s].operation := operation;
  request[s].tile := t;
  if operation = Write then
    request[s].entry := entry;
  else
    undefine request[s].entry;
  end;
end;

procedure Reply(s: Slice; entry: Word);
begin
  assert !response[s].valid "response place taken";
  response[s].valid := true;
  response[s].entry := entry;
end;

procedure SendLookup(s: Slice);
var unused: Word;
begin
  undefine unused;
  SendRequest(s, Lookup, slice[s].target, unused);
  slice[s].phase := LookupWait;
end;

procedure SendMetadataWrite(s: Slice);
begin
  latestEntry[slice[s].victim] := slice[s].victimEntry;
  SendRequest(s, Write, slice[s].victim, slice[s].victimEntry);
  slice[s].phase := WriteWait;
end;

-- Drop the slot, or start its write-back when it is dirty.
procedure StartEviction(s: Slice; raw: boolean);
var entry: Word;
begin
  if slice[s].held & slice[s].dirty then
    slice[s].evicting := true;
    slice[s].victim := slice[s].tile;
    if raw then
      entry.raw := true;
      entry.value := 0;
    else
      entry.raw := false;
      entry.value := slice[s].depth;
    end;
    slice[s].victimEntry := entry;
    if raw then
      latestRows[slice[s].tile] := slice[s].depth;
      evictPacket[s].valid := true;
      evictPacket[s].tile := slice[s].tile;
      evictPacket[s].entry.raw := false;
      evictPacket[s].entry.value := slice[s].depth;
      slice[s].phase := EvictWait;
    else
      SendMetadataWrite(s);
    end;
  end;

  slice[s].held := false;
  undefine slice[s].tile;
  undefine slice[s].depth;
  undefine slice[s].dirty;

  if !slice[s].evicting then
    if slice[s].refill then
      SendLookup(s);
    else
      slice[s].phase := Idle;
    end;
  end;
end;

procedure Install(s: Slice; depth: Value);
begin
  slice[s].held := true;
  slice[s].tile := slice[s].target;
  slice[s].depth := depth;
  slice[s].dirty := false;
  slice[s].refill := false;
  undefine slice[s].target;
  slice[s].phase := Idle;
end;

procedure ClearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.operation;
  undefine r.tile;
  undefine r.entry;
end;

-- start states

procedure Reset();
begin
  for s: Slice do
    slice[s].phase := Idle;
    slice[s].held := false;
    undefine slice[s].tile;
    undefine slice[s].depth;
    undefine slice[s].dirty;
    slice[s].evicting := false;
    undefine slice[s].victim;
    undefine slice[s].victimEntry;
    slice[s].refill := false;
    undefine slice[s].target;
    ClearRequest(request[s]);
    ClearRequest(response[s]);
    ClearRequest(fillRows[s]);
    ClearRequest(evictPacket[s]);
    evictDone[s] := false;
  end;

  bank.busy := false;
  undefine bank.requester;
  undefine bank.tile;
  bank.valid := false;
  bank.dirty := false;
  undefine bank.tag;
  undefine bank.entry;

  undefine writeQueue;
  writeCount := 0;
  undefine readQueue;
  readCount := 0;
  undefine l2Reads;
  l2ReadCount := 0;

  for t: Tile do
    l2Metadata[t].raw := false;
    l2Metadata[t].value := 0;
    undefine l2Rows[t];
    latestDepth[t] := 0;
    latestEntry[t] := l2Metadata[t];
    latestRows[t] := 0;
    lastMetadataWrite[t] := l2Metadata[t];
    undefine lastRowsWrite[t];
  end;
end;

startstate "both tile pairs in slice 0"
begin
  Reset();
  for t: Tile do
    owner[t] := 0;
  end;
end;

startstate "one tile pair per slice"
begin
  Reset();
  for t: Tile do
    owner[t] := t;
  end;
end;

-- slices

ruleset s: Slice; v: Value do
  rule "quad-pair writes a held tile pair"
    slice[s].phase = Idle & slice[s].held
  ==>
  begin
    slice[s].depth := v;
    slice[s].dirty := true;
    latestDepth[slice[s].tile] := v;
  end;
end;

-- The compressor outcome depends on the depth values, which are not
-- modelled, so both outcomes are explored for every dirty victim.
ruleset s: Slice; t: Tile; raw: boolean do
  rule "quad-pair misses"
    slice[s].phase = Idle & owner[t] = s
    & !(slice[s].held & slice[s].tile = t)
    & (raw -> (slice[s].held & slice[s].dirty))
  ==>
  begin
    slice[s].refill := true;
    slice[s].target := t;
    StartEviction(s, raw);
  end;
end;

ruleset s: Slice; raw: boolean do
  rule "flush drops the slot"
    slice[s].phase = Idle & slice[s].held & (raw -> slice[s].dirty)
  ==>
  begin
    StartEviction(s, raw);
  end;
end;

ruleset s: Slice do
  rule "slice takes evict_done"
    evictDone[s]
  ==>
  begin
    evictDone[s] := false;
    if slice[s].phase != EvictWait then
      error "evict_done not expected";
    end;
    SendMetadataWrite(s);
  end;

  rule "slice takes md_rsp"
    response[s].valid
  ==>
  var entry: Word;
  begin
    entry := response[s].entry;
    ClearRequest(response[s]);
    switch slice[s].phase
    case WriteWait:
      assert entry = slice[s].victimEntry "WRITE answered with another entry";
      slice[s].evicting := false;
      undefine slice[s].victim;
      undefine slice[s].victimEntry;
      if slice[s].refill then
        SendLookup(s);
      else
        slice[s].phase := Idle;
      end;
    case LookupWait:
      assert entry = latestEntry[slice[s].target] "LOOKUP returned stale metadata";
      if entry.raw then
        SendRequest(s, Fill, slice[s].target, entry);
        slice[s].phase := FillWait;
      else
        Install(s, entry.value);
      end;
    else
      error "md_rsp not expected";
    endswitch;
  end;

  rule "slice takes fill rows"
    fillRows[s].valid
  ==>
  var rows: Value;
  begin
    rows := fillRows[s].entry.value;
    ClearRequest(fillRows[s]);
    if slice[s].phase != FillWait then
      error "fill rows not expected";
    end;
    assert rows = latestRows[slice[s].target] "FILL returned stale rows";
    Install(s, rows);
  end;
end;

-- metadata bank, crossbar and L2 arbiter

ruleset s: Slice do
  rule "bank takes LOOKUP"
    !bank.busy & request[s].valid & request[s].operation = Lookup
    & (bank.valid & bank.tag = request[s].tile
       | readCount < ReadDepth & (bank.valid & bank.dirty -> writeCount < WriteDepth))
  ==>
  var t: Tile;
  begin
    t := request[s].tile;
    ClearRequest(request[s]);
    if bank.valid & bank.tag = t then
      Reply(s, bank.entry);
    else
      if bank.valid & bank.dirty then
        PushWrite(Metadata, bank.tag, bank.entry, false, s);
      end;
      bank.valid := false;
      bank.dirty := false;
      undefine bank.tag;
      undefine bank.entry;
      PushRead(Metadata, t, Bank, s);
      bank.busy := true;
      bank.requester := s;
      bank.tile := t;
    end;
  end;

  rule "bank takes WRITE"
    !bank.busy & request[s].valid & request[s].operation = Write
    & (bank.valid & bank.dirty & bank.tag != request[s].tile -> writeCount < WriteDepth)
  ==>
  var t: Tile;
      entry: Word;
  begin
    t := request[s].tile;
    entry := request[s].entry;
    ClearRequest(request[s]);
    if bank.valid & bank.dirty & bank.tag != t then
      PushWrite(Metadata, bank.tag, bank.entry, false, s);
    end;
    bank.valid := true;
    bank.dirty := true;
    bank.tag := t;
    bank.entry := entry;
    Reply(s, entry);
  end;

  rule "arbiter takes FILL"
    request[s].valid & request[s].operation = Fill & readCount < ReadDepth
  ==>
  var t: Tile;
  begin
    t := request[s].tile;
    ClearRequest(request[s]);
    PushRead(Rows, t, Filler, s);
  end;

  rule "evict packer takes a packet"
    evictPacket[s].valid & writeCount < WriteDepth
  ==>
  begin
    PushWrite(Rows, evictPacket[s].tile, evictPacket[s].entry, true, s);
    ClearRequest(evictPacket[s]);
  end;
end;

-- A flush ends with the top writing back its dirty line once every slice
-- has dropped its tile pairs.
rule "top flush writes back the line"
  bank.valid & !bank.busy & writeCount < WriteDepth
  & forall s: Slice do
      slice[s].phase = Idle & !slice[s].held & !request[s].valid
    end
==>
begin
  if bank.dirty then
    PushWrite(Metadata, bank.tag, bank.entry, false, 0);
  end;
  bank.valid := false;
  bank.dirty := false;
  undefine bank.tag;
  undefine bank.entry;
end;

-- Reads leave in order, so a held head read holds every read behind it.
rule "arbiter sends a read to L2"
  readCount > 0 & !WriteWaiting(readQueue[0].address.region, readQueue[0].address.tile)
==>
begin
  assert l2ReadCount < ReadDepth "more reads outstanding than modelled";
  l2Reads[l2ReadCount] := readQueue[0];
  if readQueue[0].address.region = Metadata then
    l2Reads[l2ReadCount].data := l2Metadata[readQueue[0].address.tile];
  else
    l2Reads[l2ReadCount].data := l2Rows[readQueue[0].address.tile];
  end;
  l2ReadCount := l2ReadCount + 1;

  for i: ReadIndex do
    if i + 1 < readCount then
      readQueue[i] := readQueue[i + 1];
    end;
  end;
  readCount := readCount - 1;
  undefine readQueue[readCount];
end;

-- L2 can hold write-ready low for any time, which is this rule not firing.
rule "L2 takes a write"
  writeCount > 0
==>
var head: PendingWrite;
begin
  head := writeQueue[0];
  assert !ReadOutstanding(head.address.region, head.address.tile) "write meets an outstanding read to its address";
  if head.address.region = Metadata then
    l2Metadata[head.address.tile] := head.data;
  else
    l2Rows[head.address.tile] := head.data;
  end;
  if head.lastEvictWord then
    assert !evictDone[head.owner] "evict_done still pending";
    evictDone[head.owner] := true;
  end;

  for i: WriteIndex do
    if i + 1 < writeCount then
      writeQueue[i] := writeQueue[i + 1];
    end;
  end;
  writeCount := writeCount - 1;
  undefine writeQueue[writeCount];
end;

rule "L2 answers the oldest read"
  l2ReadCount > 0
==>
var head: PendingRead;
begin
  head := l2Reads[0];
  for i: ReadIndex do
    if i + 1 < l2ReadCount then
      l2Reads[i] := l2Reads[i + 1];
    end;
  end;
  l2ReadCount := l2ReadCount - 1;
  undefine l2Reads[l2ReadCount];

  if head.reader = Bank then
    assert bank.busy & bank.tile = head.address.tile "metadata read not expected";
    bank.busy := false;
    bank.valid := true;
    bank.dirty := false;
    bank.tag := head.address.tile;
    bank.entry := head.data;
    Reply(bank.requester, head.data);
    undefine bank.requester;
    undefine bank.tile;
  else
    assert !fillRows[head.owner].valid "fill place taken";
    fillRows[head.owner].valid := true;
    fillRows[head.owner].entry := head.data;
  end;
end;

-- properties

invariant "tile pair held by at most one slot"
  forall t: Tile do
    (exists s: Slice do slice[s].held & slice[s].tile = t end
     -> !exists s: Slice do slice[s].evicting & slice[s].victim = t end)
    & forall s: Slice do
        (slice[s].held & slice[s].tile = t | slice[s].evicting & slice[s].victim = t)
        -> owner[t] = s
      end
  end;

invariant "held tile pair has its latest depth"
  forall s: Slice do
    slice[s].held -> slice[s].depth = latestDepth[slice[s].tile]
  end;

invariant "L2 ends with the last write to each address"
  forall t: Tile do
    (!WriteWaiting(Metadata, t) -> l2Metadata[t] = lastMetadataWrite[t])
    & (!WriteWaiting(Rows, t) & !isundefined(lastRowsWrite[t].value)
       -> l2Rows[t] = lastRowsWrite[t])
  end;

invariant "refill never meets its own raw rows in flight"
  forall s: Slice do
    request[s].valid & request[s].operation = Fill
    -> !WriteWaiting(Rows, request[s].tile)
       & forall r: Slice do !(evictPacket[r].valid & evictPacket[r].tile = request[s].tile) end
  end
  & forall i: ReadIndex do
      i < readCount & readQueue[i].address.region = Rows
      -> forall r: Slice do
           !(evictPacket[r].valid & evictPacket[r].tile = readQueue[i].address.tile)
         end
    end;

liveness "unit drains"
  writeCount = 0 & readCount = 0 & l2ReadCount = 0 & !bank.busy
  & forall s: Slice do
      slice[s].phase = Idle & !request[s].valid & !response[s].valid
      & !fillRows[s].valid & !evictPacket[s].valid & !evictDone[s]
    end;

-- witnesses that the two overlapping misses are reached

cover "read held behind a write to its address"
  readCount > 0 & WriteWaiting(readQueue[0].address.region, readQueue[0].address.tile);

cover "LOOKUP of a tile pair whose metadata write waits for L2"
  exists s: Slice do
    request[s].valid & request[s].operation = Lookup
    & WriteWaiting(Metadata, request[s].tile)
  end;

cover "FILL requested while raw rows of another eviction wait for L2"
  exists s: Slice do
    request[s].valid & request[s].operation = Fill
    & exists t: Tile do WriteWaiting(Rows, t) end
  end;

cover "write queue full"
  writeCount = WriteDepth;
