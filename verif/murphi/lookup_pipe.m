const
  SETS: 2;
  WAYS: 2;
  TILES: 3;
  OUTS: 2;
  BUFS: 2;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  bank_t: 0..SETS-1;
  tile_t: 0..TILES-1;
  otile_t: 0..TILES;
  word_t: 0..TILES;
  outi_t: 0..OUTS-1;
  outn_t: 0..OUTS;
  bufi_t: 0..BUFS-1;
  beatn_t: 0..SETS;
  look_t: enum { NONE, HIT, PEND, MISS };

  group_t: record
    valid: boolean;
    tile: array[set_t] of otile_t;
  end;

  line_t: record
    tag: tile_t;
    valid: boolean;
    pending: boolean;
  end;

  fill_t: record
    set: set_t;
    way: way_t;
    received: beatn_t;
    written: beatn_t;
  end;

  entry_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    bank: bank_t;
  end;

var
  line: array[set_t] of array[way_t] of line_t;
  lru: array[set_t] of way_t;
  ram: array[set_t] of array[way_t] of word_t;
  c5: group_t;
  held: group_t;
  rd_valid: boolean;
  rd_out: array[bank_t] of word_t;
  stall: boolean;
  reread: boolean;
  demand_valid: boolean;
  demand_set: set_t;
  demand_tile: tile_t;
  write_valid: boolean;
  write_set: set_t;
  write_way: way_t;
  write_tile: tile_t;
  fills: array[outi_t] of fill_t;
  fill_count: outn_t;
  buf: array[bufi_t] of entry_t;

-- the word that marks data read from a way that does not hold the wanted tile
const
  STALE: TILES;

procedure clear_group(var g: group_t);
begin
  g.valid := false;
  for s: set_t do
    undefine g.tile[s];
  end;
end;

function lookup(g: group_t; s: set_t; var way: way_t): look_t;
begin
  if !g.valid | g.tile[s] = TILES then
    return NONE;
  end;
  for w: way_t do
    if line[s][w].valid & line[s][w].tag = g.tile[s] then
      way := w;
      return HIT;
    end;
  end;
  for w: way_t do
    if line[s][w].pending & line[s][w].tag = g.tile[s] then
      way := w;
      return PEND;
    end;
  end;
  return MISS;
end;

function present(s: set_t; t: tile_t): boolean;
begin
  for w: way_t do
    if (line[s][w].valid | line[s][w].pending) & line[s][w].tag = t then
      return true;
    end;
  end;
  return false;
end;

-- empty way first, else the least recently used way that is not being filled
function victim(s: set_t; var way: way_t): boolean;
var
  free: array[way_t] of boolean;
begin
  for w: way_t do
    free[w] := !line[s][w].pending & !(s = 1 & w = 1);
  end;
  for w: way_t do
    if free[w] & !line[s][w].valid then
      way := w;
      return true;
    end;
  end;
  if free[lru[s]] then
    way := lru[s];
    return true;
  end;
  for w: way_t do
    if free[w] then
      way := w;
      return true;
    end;
  end;
  return false;
end;

procedure allocate(s: set_t; w: way_t; t: tile_t);
begin
  assert !line[s][w].pending "ownership: a way being filled is evicted";
  assert fill_count < OUTS "fill queue overflow";
  line[s][w].tag := t;
  line[s][w].valid := false;
  line[s][w].pending := true;
  lru[s] := (w + 1) % WAYS;
  undefine ram[s][w];
  fills[fill_count].set := s;
  fills[fill_count].way := w;
  fills[fill_count].received := 0;
  fills[fill_count].written := 0;
  fill_count := fill_count + 1;
end;

startstate
begin
  for s: set_t do
    for w: way_t do
      undefine line[s][w].tag;
      line[s][w].valid := false;
      line[s][w].pending := false;
          undefine ram[s][w];
    end;
    lru[s] := 0;
  end;
  clear_group(c5);
  clear_group(held);
  rd_valid := false;
  for b: bank_t do
    undefine rd_out[b];
  end;
  stall := false;
  reread := false;
  demand_valid := false;
  undefine demand_set;
  undefine demand_tile;
  write_valid := false;
  undefine write_set;
  undefine write_way;
  undefine write_tile;
  for i: outi_t do
    undefine fills[i];
  end;
  fill_count := 0;
  for i: bufi_t do
    buf[i].valid := false;
    undefine buf[i].set;
    undefine buf[i].way;
    undefine buf[i].bank;
  end;
end;

ruleset t0: otile_t; t1: otile_t; writer_full: boolean; beat: boolean; pf_tile: otile_t do
rule "cycle"
  -- a group enters C5 only while the lanes advance, the second set has two tiles in one
  -- way, and inputs that would change nothing (a prefetch of a present tile, a beat with no
  -- room) are left out
  !(stall & (t0 != TILES | t1 != TILES)) &
  t1 != 2 &
  (pf_tile = TILES | (!demand_valid & !write_valid & fill_count < OUTS & !present(0, pf_tile))) &
  (!beat | (exists f: outi_t do f < fill_count & fills[f].received < SETS end &
            exists i: bufi_t do !buf[i].valid end))
==>
var
  look: look_t;
  state: array[set_t] of look_t;
  way: array[set_t] of way_t;
  lk: group_t;
  all_hit: boolean;
  issue: boolean;
  release: boolean;
  read: array[bank_t] of boolean;
  next_out: array[bank_t] of word_t;
  w: way_t;
  demand: boolean;
  found: boolean;
  written: boolean;
  taken: boolean;
  room: boolean;
  incoming: group_t;
  pf_set: set_t;
  fill_room: boolean;
  chosen: boolean;
begin
  pf_set := 0;
  fill_room := fill_count < OUTS;

  -- C7 capture of the read issued in the previous cycle
  if !stall & rd_valid then
    for b: bank_t do
      if held.tile[b] != TILES then
        assert rd_out[b] = held.tile[b] "data: group takes a word of another tile";
      end;
    end;
  end;

  -- C5 lookup, of the held group while stalled
  if stall then
    lk := held;
  else
    lk := c5;
  end;
  all_hit := true;
  for s: set_t do
    undefine way[s];
    state[s] := lookup(lk, s, way[s]);
    if state[s] != NONE & state[s] != HIT then
      all_hit := false;
    end;
  end;
  issue := (!stall & c5.valid) | (stall & reread & held.valid);
  release := stall & reread & (!held.valid | all_hit) & !writer_full;

  -- bank read, an SRAM word is only right for a hit
  for b: bank_t do
    read[b] := issue & lk.tile[b] != TILES;
    if read[b] & state[b] = HIT then
      next_out[b] := ram[b][way[b]];
    elsif read[b] then
      next_out[b] := STALE;
    else
      undefine next_out[b];
    end;
  end;

  -- LRU on a hit
  if issue then
    for s: set_t do
      if state[s] = HIT then
        lru[s] := (way[s] + 1) % WAYS;
      end;
    end;
  end;

  room := false;
  for i: bufi_t do
    if !buf[i].valid then
      room := true;
    end;
  end;

  -- one buffered beat into a bank that is not read in this cycle
  written := false;
  for i: bufi_t do
    if !written & buf[i].valid & !read[buf[i].bank] then
      assert line[buf[i].set][buf[i].way].pending "ownership: beat into a way not being filled";
      if buf[i].bank = buf[i].set then
        ram[buf[i].set][buf[i].way] := line[buf[i].set][buf[i].way].tag;
      end;
      for f: outi_t do
        if f < fill_count & fills[f].set = buf[i].set & fills[f].way = buf[i].way then
          fills[f].written := fills[f].written + 1;
        end;
      end;
      buf[i].valid := false;
      undefine buf[i].set;
      undefine buf[i].way;
      undefine buf[i].bank;
        written := true;
    end;
  end;

  -- fills complete from the head of the queue only
  if fill_count > 0 then
    if fills[0].written = SETS then
      line[fills[0].set][fills[0].way].valid := true;
      line[fills[0].set][fills[0].way].pending := false;
      for f: outi_t do
        if f + 1 < fill_count then
          fills[f] := fills[f + 1];
        end;
      end;
      fill_count := fill_count - 1;
      undefine fills[fill_count];
    end;
  end;

  -- read data returns in request order, one beat a cycle while the buffer has room
  if beat & room then
    taken := false;
    for f: outi_t do
      if !taken & f < fill_count then
        if fills[f].received < SETS then
          for i: bufi_t do
            if !taken & !buf[i].valid then
              buf[i].valid := true;
              buf[i].set := fills[f].set;
              buf[i].way := fills[f].way;
              buf[i].bank := fills[f].received;
              fills[f].received := fills[f].received + 1;
              taken := true;
            end;
          end;
          taken := true;
        end;
      end;
    end;
  end;

  -- the way chosen in the previous cycle is written now, and no way is chosen meanwhile
  chosen := false;
  if write_valid then
    allocate(write_set, write_way, write_tile);
  elsif demand_valid & fill_room then
    if !present(demand_set, demand_tile) then
      undefine w;
      found := victim(demand_set, w);
      if found then
        chosen := true;
        write_set := demand_set;
        write_way := w;
        write_tile := demand_tile;
      end;
    end;
  elsif pf_tile != TILES & fill_room then
    if !present(pf_set, pf_tile) then
      undefine w;
      found := victim(pf_set, w);
      if found then
        chosen := true;
        write_set := pf_set;
        write_way := w;
        write_tile := pf_tile;
      end;
    end;
  end;
  write_valid := chosen;
  if !chosen then
    undefine write_set;
    undefine write_way;
    undefine write_tile;
  end;

  demand := false;
  for s: set_t do
    if !demand & state[s] = MISS then
      demand := true;
      demand_set := s;
      demand_tile := lk.tile[s];
    end;
  end;
  demand_valid := demand;
  if !demand then
    undefine demand_set;
    undefine demand_tile;
  end;

  -- registers
  if !stall then
    if c5.valid then
      held := c5;
    else
      clear_group(held);
    end;
    rd_valid := c5.valid;
    incoming.valid := t0 != TILES | t1 != TILES;
    incoming.tile[0] := t0;
    incoming.tile[1] := t1;
    if incoming.valid then
      c5 := incoming;
    else
      clear_group(c5);
    end;
    stall := (lk.valid & !all_hit) | writer_full;
    reread := false;
  else
    rd_valid := release & held.valid;
    if !rd_valid & release then
      clear_group(held);
    end;
    stall := !release;
    reread := !release & (!held.valid | all_hit) & !writer_full;
  end;

  -- an SRAM word that the next cycle does not capture is of no interest
  if stall then
    for b: bank_t do
      undefine next_out[b];
    end;
  end;
  rd_out := next_out;
end;
end;

invariant "order: queued fills are received in request order"
  forall f: outi_t do
    (f + 1 < fill_count) -> (fills[f + 1].received = 0 | fills[f].received = SETS)
  end;

liveness "deadlock: the pipeline drains"
  !c5.valid & !held.valid & !stall;

ruleset dummy: boolean do
rule "frame start"
  dummy & !c5.valid & !held.valid & !rd_valid & !stall & fill_count = 0 & !demand_valid & !write_valid &
  forall i: bufi_t do !buf[i].valid end
==>
begin
  for s: set_t do
    for w: way_t do
      undefine line[s][w].tag;
      line[s][w].valid := false;
          undefine ram[s][w];
    end;
  end;
end;
end;
