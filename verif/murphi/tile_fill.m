const
  WAYS: 2;
  TILES: 3;
  OUTS: 2;
  BURSTS: 2;
  BEATS: 2;
  BUFS: 2;
  ARS: 4;

type
  way_t: 0..WAYS-1;
  tile_t: 0..TILES-1;
  outi_t: 0..OUTS-1;
  outn_t: 0..OUTS;
  burst_t: 0..BURSTS-1;
  beat_t: 0..BEATS-1;
  beatn_t: 0..BURSTS*BEATS;
  bufi_t: 0..BUFS-1;
  ari_t: 0..ARS-1;
  arn_t: 0..ARS;

  lookup_state_t: enum { IDLE, LOOKUP, WAIT, REREAD };
  lanes_state_t: enum { RUN, STALLED };
  issue_state_t: enum { FREE, SENDING };

  line_t: record
    tag: tile_t;
    valid: boolean;
    pending: boolean;
    used: boolean;
  end;

  word_t: record
    tile: tile_t;
    beats: beatn_t;
  end;

  request_t: record
    valid: boolean;
    tile: tile_t;
  end;

  fill_t: record
    way: way_t;
    received: beatn_t;
    written: beatn_t;
  end;

  ar_t: record
    tile: tile_t;
    burst: burst_t;
  end;

  beat_msg_t: record
    valid: boolean;
    tile: tile_t;
    burst: burst_t;
    beat: beat_t;
    last: boolean;
  end;

  entry_t: record
    valid: boolean;
    way: way_t;
    tile: tile_t;
  end;

var
  line: array[way_t] of line_t;
  lru: way_t;
  ram: array[way_t] of word_t;

  lookup_state: lookup_state_t;
  group_tile: tile_t;
  group_way: way_t;
  lanes: lanes_state_t;

  demand: request_t;
  ahead: request_t;
  prefetch: request_t;

  issue_state: issue_state_t;
  issue_tile: tile_t;
  issue_burst: burst_t;
  fills: array[outi_t] of fill_t;
  fill_count: outn_t;

  ar: array[ari_t] of ar_t;
  ar_count: arn_t;
  memory_beat: beat_t;
  r: beat_msg_t;
  buf: array[bufi_t] of entry_t;

procedure error_unexpected(what: boolean);
begin
  assert !what "unexpected message";
end;

function present(t: tile_t): boolean;
begin
  for w: way_t do
    if (line[w].valid | line[w].pending) & line[w].tag = t then
      return true;
    end;
  end;
  return false;
end;

-- the way that the waiting group reads or will read
function locked(w: way_t): boolean;
begin
  return (lookup_state = WAIT | lookup_state = REREAD) & (line[w].valid | line[w].pending) &
         line[w].tag = group_tile;
end;

function victim(prefetching: boolean; var way: way_t): boolean;
var
  free: array[way_t] of boolean;
begin
  for w: way_t do
    free[w] := !locked(w) & !line[w].pending & !(prefetching & line[w].used);
  end;
  for w: way_t do
    if free[w] & !line[w].valid then
      way := w;
      return true;
    end;
  end;
  if free[lru] then
    way := lru;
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

procedure clear_request(var q: request_t);
begin
  q.valid := false;
  undefine q.tile;
end;

startstate
begin
  for w: way_t do
    undefine line[w].tag;
    line[w].valid := false;
    line[w].pending := false;
    line[w].used := false;
    undefine ram[w];
  end;
  lru := 0;
  lookup_state := IDLE;
  undefine group_tile;
  undefine group_way;
  lanes := RUN;
  clear_request(demand);
  clear_request(ahead);
  clear_request(prefetch);
  issue_state := FREE;
  undefine issue_tile;
  undefine issue_burst;
  undefine fills;
  fill_count := 0;
  undefine ar;
  ar_count := 0;
  memory_beat := 0;
  r.valid := false;
  undefine r.tile;
  undefine r.burst;
  undefine r.beat;
  undefine r.last;
  for i: bufi_t do
    buf[i].valid := false;
    undefine buf[i].way;
    undefine buf[i].tile;
  end;
end;

-- lanes and lookup

ruleset t: tile_t; block_start: boolean do
rule "group enters C5"
  lookup_state = IDLE
==>
begin
  if block_start then
    for w: way_t do
      line[w].used := false;
    end;
  end;
  group_tile := t;
  lookup_state := LOOKUP;
end;
end;

rule "C5 lookup"
  lookup_state = LOOKUP
==>
var
  hit: boolean;
begin
  hit := false;
  for w: way_t do
    if line[w].valid & line[w].tag = group_tile then
      hit := true;
      group_way := w;
    end;
  end;
  if hit then
    assert ram[group_way].tile = group_tile & ram[group_way].beats = BURSTS*BEATS "data: hit on a word of another tile";
    line[group_way].used := true;
    lru := (group_way + 1) % WAYS;
    lookup_state := IDLE;
    undefine group_tile;
    undefine group_way;
  else
    if !present(group_tile) then
      demand.valid := true;
      demand.tile := group_tile;
    end;
    error_unexpected(lanes != RUN);
    lanes := STALLED;
    lookup_state := WAIT;
  end;
end;

rule "held group hits, release"
  lookup_state = WAIT &
  exists w: way_t do line[w].valid & line[w].tag = group_tile end
==>
begin
  for w: way_t do
    if line[w].valid & line[w].tag = group_tile then
      group_way := w;
    end;
  end;
  lookup_state := REREAD;
end;

rule "held group still misses, demand again"
  lookup_state = WAIT & !demand.valid & !present(group_tile)
==>
begin
  demand.valid := true;
  demand.tile := group_tile;
end;

rule "re-read in the last stall cycle"
  lookup_state = REREAD
==>
begin
  error_unexpected(lanes != STALLED);
  assert !line[group_way].pending & line[group_way].valid "ownership: re-read of a way being filled";
  assert ram[group_way].tile = group_tile & ram[group_way].beats = BURSTS*BEATS "data: re-read returns a word of another tile";
  line[group_way].used := true;
  lru := (group_way + 1) % WAYS;
  lanes := RUN;
  lookup_state := IDLE;
  undefine group_tile;
  undefine group_way;
end;

-- prefetcher

ruleset t: tile_t do
rule "prefetch request"
  !prefetch.valid
==>
begin
  prefetch.valid := true;
  prefetch.tile := t;
end;
end;

-- lookahead: while the lanes stall, a tile of a later group may be asked for

ruleset t: tile_t do
rule "lookahead request"
  lanes = STALLED & !ahead.valid
==>
begin
  ahead.valid := true;
  ahead.tile := t;
end;
end;

-- fill unit: demand fills pass a waiting lookahead, and both pass a waiting prefetch

rule "fill issue"
  issue_state = FREE & fill_count < OUTS & (demand.valid | ahead.valid | prefetch.valid)
==>
var
  w: way_t;
  found: boolean;
  t: tile_t;
  is_demand: boolean;
  is_ahead: boolean;
begin
  is_demand := demand.valid;
  is_ahead := !demand.valid & ahead.valid;
  if is_demand then
    t := demand.tile;
  elsif is_ahead then
    t := ahead.tile;
  else
    t := prefetch.tile;
  end;
  undefine w;
  if present(t) then
    found := false;
  else
    found := victim(!is_demand & !is_ahead, w);
  end;
  if found then
    assert !line[w].pending "ownership: a way being filled is evicted";
    line[w].tag := t;
    line[w].valid := false;
    line[w].pending := true;
    line[w].used := false;
    lru := (w + 1) % WAYS;
    undefine ram[w];
    fills[fill_count].way := w;
    fills[fill_count].received := 0;
    fills[fill_count].written := 0;
    fill_count := fill_count + 1;
    issue_state := SENDING;
    issue_tile := t;
    issue_burst := 0;
  end;
  -- a demand that finds no way waits, a lookahead or prefetch that finds none is dropped
  if is_demand then
    if found | present(t) then
      clear_request(demand);
    end;
  elsif is_ahead then
    clear_request(ahead);
  else
    clear_request(prefetch);
  end;
end;

rule "AR burst"
  issue_state = SENDING & ar_count < ARS
==>
begin
  ar[ar_count].tile := issue_tile;
  ar[ar_count].burst := issue_burst;
  ar_count := ar_count + 1;
  if issue_burst = BURSTS - 1 then
    issue_state := FREE;
    undefine issue_tile;
    undefine issue_burst;
  else
    issue_burst := issue_burst + 1;
  end;
end;

-- memory answers bursts in request order (one AXI ID)

rule "R beat"
  ar_count > 0 & !r.valid
==>
begin
  r.valid := true;
  r.tile := ar[0].tile;
  r.burst := ar[0].burst;
  r.beat := memory_beat;
  r.last := memory_beat = BEATS - 1;
  if memory_beat = BEATS - 1 then
    for i: ari_t do
      if i + 1 < ar_count then
        ar[i] := ar[i + 1];
      end;
    end;
    ar_count := ar_count - 1;
    undefine ar[ar_count];
    memory_beat := 0;
  else
    memory_beat := memory_beat + 1;
  end;
end;

-- a full buffer holds RREADY low

rule "R accepted into the fill buffer"
  r.valid & exists i: bufi_t do !buf[i].valid end
==>
var
  f: outn_t;
  expected: beatn_t;
  placed: boolean;
begin
  f := OUTS;
  for i: outi_t do
    if f = OUTS & i < fill_count then
      if fills[i].received < BURSTS*BEATS then
        f := i;
      end;
    end;
  end;
  error_unexpected(f = OUTS);
  expected := fills[f].received;
  error_unexpected(r.burst * BEATS + r.beat != expected);
  error_unexpected(r.last != (r.beat = BEATS - 1));
  assert line[fills[f].way].pending & line[fills[f].way].tag = r.tile "order: beat of another tile";
  placed := false;
  for i: bufi_t do
    if !placed & !buf[i].valid then
      buf[i].valid := true;
      buf[i].way := fills[f].way;
      buf[i].tile := r.tile;
      placed := true;
    end;
  end;
  fills[f].received := fills[f].received + 1;
  r.valid := false;
  undefine r.tile;
  undefine r.burst;
  undefine r.beat;
  undefine r.last;
end;

-- buffered beats are written in any order, into banks that no read uses

ruleset i: bufi_t do
rule "beat written into a bank"
  buf[i].valid
==>
begin
  assert line[buf[i].way].pending "ownership: beat into a way not being filled";
  if isundefined(ram[buf[i].way].beats) then
    ram[buf[i].way].tile := buf[i].tile;
    ram[buf[i].way].beats := 1;
  else
    assert ram[buf[i].way].tile = buf[i].tile "data: beats of two tiles in one way";
    ram[buf[i].way].beats := ram[buf[i].way].beats + 1;
  end;
  for f: outi_t do
    if f < fill_count then
      if fills[f].way = buf[i].way then
        fills[f].written := fills[f].written + 1;
      end;
    end;
  end;
  buf[i].valid := false;
  undefine buf[i].way;
  undefine buf[i].tile;
end;
end;

-- fills complete in request order

rule "fill complete"
  fill_count > 0 & fills[0].written = BURSTS*BEATS
==>
begin
  line[fills[0].way].valid := true;
  line[fills[0].way].pending := false;
  for i: outi_t do
    if i + 1 < fill_count then
      fills[i] := fills[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fills[fill_count];
end;

-- frame start, only after every fill of the frame has ended

rule "frame start"
  lookup_state = IDLE & fill_count = 0 & issue_state = FREE & !demand.valid & !ahead.valid & !prefetch.valid
==>
begin
  for w: way_t do
    undefine line[w].tag;
    line[w].valid := false;
    line[w].used := false;
    undefine ram[w];
  end;
end;

invariant "ownership: no tile is held twice"
  forall v: way_t do forall w: way_t do
    (v != w & (line[v].valid | line[v].pending) & (line[w].valid | line[w].pending)) -> line[v].tag != line[w].tag
  end end;

invariant "ownership: a pending way is owned by exactly one fill"
  forall w: way_t do
    line[w].pending -> exists f: outi_t do f < fill_count & fills[f].way = w end
  end;

liveness "deadlock: the stalled group completes"
  lookup_state = IDLE;
