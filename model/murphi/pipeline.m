-- Mollendo-ZROP slice depth-test pipeline, one rule per core_clk edge

const
  UseHistory: true;   -- false gives the forwarding without the two-entry history
  TileCount: 3;
  SlotCount: 2;       -- one SRAM row per slot
  DepthCount: 2;
  FarDepth: 1;        -- depth every tile pair starts with in L2

type
  Tile: scalarset(TileCount);
  Slot: 0..SlotCount-1;
  Depth: 0..DepthCount-1;
  HistoryIndex: 0..1;

  Stage: record
    valid: boolean;
    row: Slot;
    depth: Depth;        -- depth of the new quad-pair
    sampled: Depth;      -- SRAM read data, undefined when the read was dropped
    merged: Depth;       -- row to write, in W only
  end;

  Written: record
    valid: boolean;
    row: Slot;
    data: Depth;
  end;

  Intake: record
    valid: boolean;
    tile: Tile;
    depth: Depth;
  end;

  MissPhase: enum { NoMiss, Drain, Fill };

var
  i1: Intake;
  p1: Stage;
  p2: Stage;
  t: Stage;
  w: Stage;
  history: array [HistoryIndex] of Written;   -- index 0 is the youngest edge

  sram: array [Slot] of Depth;
  tagValid: array [Slot] of boolean;
  tag: array [Slot] of Tile;
  nextVictim: Slot;

  miss: MissPhase;
  victim: Slot;
  l2: array [Tile] of Depth;

  -- stored depth of each tile pair after the quad-pairs that have left T,
  -- applied one at a time in the order I1 took them
  reference: array [Tile] of Depth;

-- helpers

procedure ClearStage(var s: Stage);
begin
  s.valid := false;
  undefine s.row;
  undefine s.depth;
  undefine s.sampled;
  undefine s.merged;
end;

procedure ClearIntake();
begin
  i1.valid := false;
  undefine i1.tile;
  undefine i1.depth;
end;

function Empty(): boolean;
begin
  return !p1.valid & !p2.valid & !t.valid & !w.valid;
end;

function Hit(tile: Tile): boolean;
begin
  return exists s: Slot do tagValid[s] & tag[s] = tile end;
end;

function HitSlot(tile: Tile): Slot;
begin
  for s: Slot do
    if tagValid[s] & tag[s] = tile then
      return s;
    end;
  end;
  error "no slot holds the tile pair";
end;

-- compare function "less or equal" with depth write
function Passes(incoming: Depth; stored: Depth): boolean;
begin
  return incoming <= stored;
end;

-- The stored depth that T sees. The youngest match wins: W first, then the
-- rows written on the last two edges, then the SRAM read.
function Forwarded(): Depth;
begin
  if w.valid & w.row = t.row then
    return w.merged;
  end;
  if UseHistory then
    for h: HistoryIndex do
      if history[h].valid & history[h].row = t.row then
        return history[h].data;
      end;
    end;
  end;
  assert !isundefined(t.sampled) "T uses an SRAM read that was dropped";
  return t.sampled;
end;

function Ready(): boolean;
begin
  return !i1.valid | miss = NoMiss & Hit(i1.tile);
end;

-- one clock edge

procedure Clock();
var nextP1: Stage;
    nextP2: Stage;
    nextT: Stage;
    nextW: Stage;
    stored: Depth;
    writing: boolean;
    reading: boolean;
    leaving: boolean;
begin
  ClearStage(nextP1);
  ClearStage(nextP2);
  ClearStage(nextT);
  ClearStage(nextW);

  -- W writes its row on this edge
  writing := w.valid;

  -- P1 read, dropped when W writes the same row on this edge
  reading := p1.valid & !(writing & w.row = p1.row);
  assert !(reading & writing & p1.row = w.row) "SRAM read and write of one row on one edge";
  if p1.valid then
    nextP2 := p1;
    if reading then
      nextP2.sampled := sram[p1.row];
    else
      undefine nextP2.sampled;
    end;
  end;

  -- T compares with forwarding
  if t.valid then
    stored := Forwarded();
    assert tagValid[t.row] "row lost its tile pair in flight";
    assert stored = reference[tag[t.row]] "stored depth differs from the one-at-a-time result";
    nextW.valid := true;
    nextW.row := t.row;
    if Passes(t.depth, stored) then
      nextW.merged := t.depth;
    else
      nextW.merged := stored;
    end;
    reference[tag[t.row]] := nextW.merged;
  end;

  if p2.valid then
    nextT := p2;
  end;

  -- I1 tag compare
  leaving := i1.valid & miss = NoMiss & Hit(i1.tile);
  if leaving then
    nextP1.valid := true;
    nextP1.row := HitSlot(i1.tile);
    nextP1.depth := i1.depth;
  end;

  -- miss service, one step per edge once the pipeline has drained
  switch miss
  case NoMiss:
    if i1.valid & !leaving then
      miss := Drain;
      victim := nextVictim;
      if tagValid[nextVictim] then
        for s: Slot do
          if !tagValid[s] then
            victim := s;
          end;
        end;
      end;
    end;
  case Drain:
    if Empty() then
      if tagValid[victim] then
        assert sram[victim] = reference[tag[victim]] "write lost before the write-back";
        l2[tag[victim]] := sram[victim];
      end;
      tagValid[victim] := false;
      undefine tag[victim];
      miss := Fill;
    end;
  case Fill:
    assert !writing "fill meets a pipeline write";
    assert l2[i1.tile] = reference[i1.tile] "fill brings a stale row";
    sram[victim] := l2[i1.tile];
    tagValid[victim] := true;
    tag[victim] := i1.tile;
    if victim = SlotCount - 1 then
      nextVictim := 0;
    else
      nextVictim := victim + 1;
    end;
    undefine victim;
    miss := NoMiss;
  endswitch;

  -- SRAM write and history shift
  history[1] := history[0];
  if writing then
    sram[w.row] := w.merged;
    history[0].valid := true;
    history[0].row := w.row;
    history[0].data := w.merged;
  else
    history[0].valid := false;
    undefine history[0].row;
    undefine history[0].data;
  end;

  p1 := nextP1;
  p2 := nextP2;
  t := nextT;
  w := nextW;

  if leaving then
    ClearIntake();
  end;
end;

-- start state

startstate "after reset"
begin
  ClearIntake();
  ClearStage(p1);
  ClearStage(p2);
  ClearStage(t);
  ClearStage(w);
  for h: HistoryIndex do
    history[h].valid := false;
    undefine history[h].row;
    undefine history[h].data;
  end;
  undefine sram;
  for s: Slot do
    tagValid[s] := false;
  end;
  undefine tag;
  nextVictim := 0;
  miss := NoMiss;
  undefine victim;
  for x: Tile do
    l2[x] := FarDepth;
    reference[x] := FarDepth;
  end;
end;

-- clock edges

-- qp_ready is low while I1 holds a quad-pair that misses
ruleset tile: Tile; depth: Depth do
  rule "edge, quad-pair taken"
    Ready()
  ==>
  begin
    Clock();
    i1.valid := true;
    i1.tile := tile;
    i1.depth := depth;
  end;
end;

rule "edge, no quad-pair taken"
begin
  Clock();
end;

-- properties

invariant "tile pair held by at most one slot"
  forall a: Slot do
    forall b: Slot do
      a != b & tagValid[a] & tagValid[b] -> tag[a] != tag[b]
    end
  end;

liveness "pipeline empties"
  miss = NoMiss & !i1.valid & Empty();

cover "read dropped for a same-row write"
  p1.valid & w.valid & p1.row = w.row;

cover "T forwards from the older history entry"
  t.valid & history[1].valid & history[1].row = t.row
  & !(w.valid & w.row = t.row) & !(history[0].valid & history[0].row = t.row);

cover "miss waits for writes to its victim row"
  miss = Drain & tagValid[victim]
  & (p1.valid & p1.row = victim | p2.valid & p2.row = victim
     | t.valid & t.row = victim | w.valid & w.row = victim);
