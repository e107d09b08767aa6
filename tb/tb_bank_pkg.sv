package tb_bank_pkg;

  import tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    int           bank;
    logic         write;
    logic [7:0]   address;
    logic [127:0] data;
  } bank_event_t;

  typedef struct {
    bit           core_reset;
    bit           ar_valid;
    bit           ar_ready;
    logic [39:0]  ar_address;
    bit           r_take;
    logic [127:0] r_data;
    bit           start_write;
  } port_sample_t;

  typedef struct {
    int           tile;
    int           beat;
    logic [127:0] data;
  } beat_t;

  // one tile of fills, numbered in request order, which is also the order of allocation
  typedef struct {
    logic [39:0] address;
    int          epoch;
    longint      first_burst;
    longint      last_burst;
    longint      earliest_choice;
    int          slot;
    int          beats_written;
    longint      done;
  } tile_t;

  typedef struct {
    longint cycle;
    longint previous_read;
    bit     sure;
  } read_t;

  // a replacement decision waits until the reads around its choice are known
  typedef struct {
    int tile;
    int holder [4];
    int allocations [$];
  } decision_t;

  int           bank_monitors = 0;
  bank_event_t  bank_events [$];
  port_sample_t port_sample;

  longint       cycle = 0;
  longint       quiet_until = 0;
  int           epoch = 0;
  longint       epoch_cycle = 0;
  bit           start_before = 0;

  tile_t        tiles [int];
  int           burst_count = 0;
  int           beats_taken = 0;
  int           tiles_done = 0;
  bit           ar_pending = 0;
  bit           ar_handshake_before = 0;
  beat_t        bank_queue [8][$];

  int           holder [64];
  int           holder_epoch = 0;
  int           set_allocations [16][$];
  read_t        slot_reads [64][$];
  longint       last_read = -1;
  longint       last_activity = 0;
  int           read_slots [$];
  int           read_ways_zero [$];
  decision_t    decisions [$];

  int           writes_checked = 0;
  int           choices_checked = 0;
  int           lru_checked = 0;

  function automatic void clear_model();
    if (bank_events.size() > 0) last_activity = cycle;
    bank_events.delete();
    tiles.delete();
    burst_count = 0;
    beats_taken = 0;
    tiles_done = 0;
    ar_pending = 0;
    ar_handshake_before = 0;
    for (int b = 0; b < 8; b++) bank_queue[b].delete();
    for (int s = 0; s < 64; s++) begin
      holder[s] = -1;
      slot_reads[s].delete();
    end
    for (int s = 0; s < 16; s++) set_allocations[s].delete();
    last_read = -1;
    read_slots.delete();
    read_ways_zero.delete();
    decisions.delete();
  endfunction

  function automatic string tile_name(int tile);
    return $sformatf("tile %0d at 0x%010h", tile, tiles[tile].address);
  endfunction

  // touches of a slot that may have reached its age before cycle limit: every read, and every cycle of
  // a stall that ended with a read of the slot, because the held group is looked up in each of them
  function automatic longint latest_touch(int slot, longint limit);
    longint latest;
    latest = -1;
    foreach (slot_reads[slot][i]) begin
      if (slot_reads[slot][i].previous_read < limit) begin
        latest = (slot_reads[slot][i].cycle < limit ? slot_reads[slot][i].cycle : limit) + 1;
      end
    end
    return latest;
  endfunction

  // a read that surely moved the ages: a read of way 1 to 3 is always a hit, a read of way 0 only when
  // the lanes went on in the next cycle, and a fill's own touch of the set may have taken its place
  function automatic longint surest_touch(int slot, longint limit, int allocations [$]);
    longint latest;
    latest = -1;
    foreach (slot_reads[slot][i]) begin
      read_t read;
      bit    shadowed;
      read = slot_reads[slot][i];
      if (read.sure && read.cycle + 2 <= limit) begin
        shadowed = 0;
        foreach (allocations[j]) begin
          if (read.cycle + 1 >= tiles[allocations[j]].earliest_choice + 2
              && read.cycle + 1 <= tiles[allocations[j]].first_burst + 2) begin
            shadowed = 1;
          end
        end
        if (!shadowed) latest = read.cycle + 1;
      end
    end
    return latest;
  endfunction

  // the allocation of one tile, taken in request order when its first beat is written
  function automatic void allocate(int tile);
    int set;
    int way;
    int empty_way;
    decision_t decision;

    if (tiles[tile].epoch != holder_epoch) begin
      for (int s = 0; s < 64; s++) holder[s] = -1;
      for (int s = 0; s < 16; s++) set_allocations[s].delete();
      decisions.delete();
      holder_epoch = tiles[tile].epoch;
    end

    set = tiles[tile].slot / 4;
    way = tiles[tile].slot % 4;

    for (int s = 0; s < 64; s++) begin
      if (holder[s] >= 0 && tiles[holder[s]].address == tiles[tile].address) begin
        fail($sformatf("%s fetched again into slot %0d while slot %0d holds it", tile_name(tile),
                       tiles[tile].slot, s));
      end
    end

    empty_way = -1;
    for (int w = 3; w >= 0; w--) begin
      if (holder[4 * set + w] < 0) empty_way = w;
    end
    choices_checked++;
    if (empty_way >= 0 && way != empty_way) begin
      fail($sformatf("%s took way %0d of set %0d, but way %0d is empty", tile_name(tile), way, set, empty_way));
    end

    if (empty_way < 0) begin
      decision.tile = tile;
      for (int w = 0; w < 4; w++) decision.holder[w] = holder[4 * set + w];
      decision.allocations = set_allocations[set];
      decisions.push_back(decision);
    end

    holder[tiles[tile].slot] = tile;
    set_allocations[set].push_back(tile);
  endfunction

  // least recently used: a way that surely was touched after another valid way was last touched
  // cannot be the victim
  function automatic void judge(decision_t decision);
    int     tile;
    int     set;
    int     way;
    longint earliest;
    longint latest;
    longint victim_touch;

    tile = decision.tile;
    set = tiles[tile].slot / 4;
    way = tiles[tile].slot % 4;
    earliest = tiles[tile].earliest_choice;
    latest = tiles[tile].first_burst;

    victim_touch = surest_touch(4 * set + way, earliest, decision.allocations);
    if (tiles[decision.holder[way]].earliest_choice + 2 > victim_touch) begin
      victim_touch = tiles[decision.holder[way]].earliest_choice + 2;
    end

    lru_checked++;
    for (int w = 0; w < 4; w++) begin
      if (w != way) begin
        int     other;
        longint other_touch;
        other = decision.holder[w];
        if (tiles[other].done >= 0 && tiles[other].done + 3 <= earliest) begin
          other_touch = latest_touch(4 * set + w, latest);
          if (tiles[other].first_burst + 1 > other_touch) other_touch = tiles[other].first_burst + 1;
          if (other_touch < victim_touch) begin
            fail($sformatf("%s replaced way %0d of set %0d, touched at cycle %0d, while way %0d was last touched by cycle %0d",
                           tile_name(tile), way, set, victim_touch, w, other_touch));
          end
        end
      end
    end
  endfunction

  function automatic bit fills_done();
    return tiles_done * 16 == burst_count;
  endfunction

  function automatic void bank_cycle();
    port_sample_t sample;
    int           reads_now [$];
    longint       previous_read;

    cycle++;
    sample = port_sample;

    // nothing is judged in reset or in the cycles that the synchronizer adds after it
    if (sample.core_reset) begin
      quiet_until = cycle + 4;
    end
    if (cycle <= quiet_until) begin
      clear_model();
      epoch++;
      epoch_cycle = cycle;
      return;
    end

    if (cycle == quiet_until + 2 && bank_monitors != 8) begin
      fail($sformatf("%0d bank monitors attached, 8 expected", bank_monitors));
    end

    // a new frame clears the valid bits; a START refused while a frame runs finds the fills or the lanes busy
    if (sample.start_write && !start_before && !ar_pending
        && beats_taken == 2 * burst_count && fills_done() && cycle > last_activity + 32) begin
      epoch++;
      epoch_cycle = cycle;
    end
    start_before = sample.start_write;

    // bank reads and writes of the cycle
    foreach (bank_events[i]) begin
      bank_event_t event_now;
      event_now = bank_events[i];
      if (event_now.write) begin
        beat_t beat;
        int    slot;
        if (bank_queue[event_now.bank].size() == 0) begin
          fail($sformatf("bank %0d written at 0x%02h with no beat waiting", event_now.bank, event_now.address));
        end
        beat = bank_queue[event_now.bank].pop_front();
        writes_checked++;
        if (event_now.data !== beat.data) begin
          fail($sformatf("bank %0d write at 0x%02h of %s beat %0d has %032h, the read port gave %032h",
                         event_now.bank, event_now.address, tile_name(beat.tile), beat.beat, event_now.data,
                         beat.data));
        end
        if (event_now.address[1:0] != 2'(beat.beat / 8)) begin
          fail($sformatf("bank %0d write of %s beat %0d at address 0x%02h", event_now.bank, tile_name(beat.tile),
                         beat.beat, event_now.address));
        end
        slot = event_now.address[7:2];
        if (tiles[beat.tile].slot < 0) begin
          tiles[beat.tile].slot = slot;
          allocate(beat.tile);
        end else if (tiles[beat.tile].slot != slot) begin
          fail($sformatf("%s beat %0d written to slot %0d, its first beat went to slot %0d", tile_name(beat.tile),
                         beat.beat, slot, tiles[beat.tile].slot));
        end
        tiles[beat.tile].beats_written++;
        if (tiles[beat.tile].beats_written == 32) begin
          tiles[beat.tile].done = cycle;
          tiles_done++;
        end
      end else begin
        int slot;
        bit seen;
        slot = event_now.address[7:2];
        seen = 0;
        foreach (reads_now[j]) if (reads_now[j] == slot) seen = 1;
        if (!seen) reads_now.push_back(slot);
      end
    end
    if (bank_events.size() > 0) last_activity = cycle;
    bank_events.delete();

    // a read of way 0 becomes sure once the next cycle reads again
    if (last_read == cycle - 1 && reads_now.size() > 0) begin
      foreach (read_ways_zero[i]) begin
        slot_reads[read_ways_zero[i]][$].sure = 1;
      end
    end
    read_ways_zero.delete();
    previous_read = last_read;
    if (reads_now.size() > 0) begin
      foreach (reads_now[i]) begin
        read_t read;
        read.cycle = cycle;
        read.previous_read = last_read;
        read.sure = (reads_now[i] % 4) != 0;
        slot_reads[reads_now[i]].push_back(read);
        if (slot_reads[reads_now[i]].size() > 2048) void'(slot_reads[reads_now[i]].pop_front());
        if (reads_now[i] % 4 == 0) read_ways_zero.push_back(reads_now[i]);
      end
      last_read = cycle;
    end

    // only a choice made while the lanes stalled and whose tile the first read after its fill takes is
    // surely a demand fill, which no mark of the prefetcher or the lookahead can restrict
    if (reads_now.size() > 0) begin
      decision_t waiting [$];
      foreach (decisions[i]) begin
        tile_t record;
        record = tiles[decisions[i].tile];
        if (record.done < 0 || record.done >= cycle) begin
          waiting.push_back(decisions[i]);
        end else if (previous_read < record.earliest_choice && previous_read < record.done) begin
          bit taken;
          taken = 0;
          foreach (reads_now[j]) if (reads_now[j] == record.slot) taken = 1;
          if (taken) judge(decisions[i]);
        end
      end
      decisions = waiting;
    end

    // read port: bursts in order, 16 to a tile
    if (sample.ar_valid && !ar_pending) begin
      int tile;
      tile = burst_count / 16;
      if (burst_count % 16 == 0) begin
        tile_t record;
        record.address = sample.ar_address;
        record.epoch = epoch;
        record.first_burst = cycle;
        record.last_burst = -1;
        record.earliest_choice = epoch_cycle;
        if (tiles.exists(tile - 3) && tiles[tile - 3].last_burst > record.earliest_choice) begin
          record.earliest_choice = tiles[tile - 3].last_burst;
        end
        record.slot = -1;
        record.beats_written = 0;
        record.done = -1;
        tiles[tile] = record;
      end
      if (burst_count % 16 == 15) tiles[tile].last_burst = cycle;
      ar_pending = 1;
    end
    if (sample.ar_valid && sample.ar_ready) begin
      burst_count++;
      ar_pending = 0;
    end
    if (sample.r_take) begin
      int tile;
      int beat;
      tile = beats_taken / 32;
      beat = beats_taken % 32;
      bank_queue[beat % 8].push_back('{tile: tile, beat: beat, data: sample.r_data});
      beats_taken++;
    end
  endfunction

  function automatic void bank_summary();
    figure("bank_writes_checked", $sformatf("%0d", writes_checked));
    figure("tile_choices_checked", $sformatf("%0d", choices_checked));
    figure("replacements_checked", $sformatf("%0d", lru_checked));
  endfunction

endpackage
