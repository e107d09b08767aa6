`timescale 1ns/1ps

module used_mark_tb;

  localparam int SEED = 2114;
  localparam int RANDOM_CYCLES = 200000;

  localparam int DEMAND = 0;
  localparam int AHEAD = 1;
  localparam int PREFETCH = 2;

  localparam int USED_NO = 0;
  localparam int USED_YES = 1;
  localparam int USED_EITHER = 2;

  localparam bit [4:0] NO_WRITE = 5'b10000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.47 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tag array, driven at the falling edge
  logic             frame_start = 1'b0;
  logic             stall = 1'b0;
  logic             c5_valid = 1'b0;
  logic             c5_plane = 1'b0;
  logic [15:0]      c5_need = '0;
  logic [3:0][6:0]  c5_col_high = '0;
  logic [15:0][6:0] c5_set_row = '0;
  logic             held_valid = 1'b0;
  logic             held_plane = 1'b0;
  logic [15:0]      held_need = '0;
  logic [3:0][6:0]  held_col_high = '0;
  logic [15:0][6:0] held_set_row = '0;
  logic             look_block_start = 1'b0;
  logic             look_hit;
  logic [15:0]      set_miss;
  logic [15:0][1:0] c5_way;
  logic [15:0][1:0] held_way;
  logic             alloc_valid = 1'b0;
  logic             alloc_prefetch = 1'b0;
  logic             alloc_ahead = 1'b0;
  logic             walk_start = 1'b0;
  logic             alloc_plane = 1'b0;
  logic [8:0]       alloc_tc = '0;
  logic [8:0]       alloc_tr = '0;
  logic [15:0]      alloc_select;
  logic             alloc_taken;
  logic             alloc_done;
  logic [5:0]       alloc_slot;
  logic             alloc_done_plane;
  logic [8:0]       alloc_done_tc;
  logic [8:0]       alloc_done_tr;
  logic             done_valid = 1'b0;
  logic [5:0]       done_slot = '0;

  assign alloc_select = 16'd1 << {alloc_tr[1:0] ^ alloc_tc[3:2], alloc_tc[1:0]};

  oleron_tcache_tags u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .stall            (stall),
    .c5_valid         (c5_valid),
    .c5_plane         (c5_plane),
    .c5_need          (c5_need),
    .c5_col_high      (c5_col_high),
    .c5_set_row       (c5_set_row),
    .held_valid       (held_valid),
    .held_plane       (held_plane),
    .held_need        (held_need),
    .held_col_high    (held_col_high),
    .held_set_row     (held_set_row),
    .look_block_start (look_block_start),
    .look_hit         (look_hit),
    .set_miss         (set_miss),
    .c5_way           (c5_way),
    .held_way         (held_way),
    .alloc_valid      (alloc_valid),
    .alloc_prefetch   (alloc_prefetch),
    .alloc_ahead      (alloc_ahead),
    .walk_start       (walk_start),
    .alloc_plane      (alloc_plane),
    .alloc_tc         (alloc_tc),
    .alloc_tr         (alloc_tr),
    .alloc_select     (alloc_select),
    .alloc_taken      (alloc_taken),
    .alloc_done       (alloc_done),
    .alloc_slot       (alloc_slot),
    .alloc_done_plane (alloc_done_plane),
    .alloc_done_tc    (alloc_done_tc),
    .alloc_done_tr    (alloc_done_tr),
    .done_valid       (done_valid),
    .done_slot        (done_slot)
  );

  // a looked-up group: one tile a set, the sets of one tile column sharing its upper column bits
  typedef struct {
    bit              valid;
    bit              plane;
    bit              first;
    bit [15:0]       need;
    bit [3:0][6:0]   col_high;
    bit [15:0][6:0]  set_row;
  } group_t;

  function automatic int set_of(int tc, int tr);
    return ((((tr & 3) ^ ((tc >> 2) & 3)) << 2) | (tc & 3));
  endfunction

  function automatic int tag_of(int plane, int tc, int tr);
    return (plane << 14) | ((tc >> 2) << 7) | (tr >> 2);
  endfunction

  function automatic string tile_name(int tag, int set);
    int tc;
    int tr;
    tc = (((tag >> 7) & 127) << 2) | (set & 3);
    tr = ((tag & 127) << 2) | (((set >> 2) & 3) ^ ((tag >> 7) & 3));
    if (tag >> 14) begin
      return $sformatf("(%0d, %0d) of the chroma plane", tc, tr);
    end
    return $sformatf("(%0d, %0d)", tc, tr);
  endfunction

  function automatic group_t group_none();
    group_t group;
    group.valid = 1'b0;
    group.plane = 1'b0;
    group.first = 1'b0;
    group.need = '0;
    group.col_high = '0;
    group.set_row = '0;
    return group;
  endfunction

  // adds a tile unless its set is taken or its column disagrees with a tile already in the group
  function automatic bit group_add(inout group_t group, input int tc, input int tr);
    int set;
    set = set_of(tc, tr);
    if (group.need[set]) begin
      return 1'b0;
    end
    for (int other = 0; other < 16; other++) begin
      if (group.need[other] && other % 4 == tc % 4 && int'(group.col_high[tc % 4]) != tc >> 2) begin
        return 1'b0;
      end
    end
    group.valid = 1'b1;
    group.need[set] = 1'b1;
    group.col_high[tc % 4] = 7'(tc >> 2);
    group.set_row[set] = 7'(tr >> 2);
    return 1'b1;
  endfunction

  function automatic group_t group_of(int plane, int tc, int tr);
    group_t group;
    group = group_none();
    group.plane = plane[0];
    void'(group_add(group, tc, tr));
    return group;
  endfunction

  function automatic int group_tag(group_t group, int set);
    return (int'(group.plane) << 14) | (int'(group.col_high[set % 4]) << 7) | int'(group.set_row[set]);
  endfunction

  // shadow of the tag array by the replacement rules
  int        slot_tag [64];
  bit        slot_valid [64];
  bit        slot_pending [64];
  int        slot_age [64];
  int        used [64];
  int        used_before [64];
  int        hit_cycle [64];
  bit [63:0] hit_now = '0;
  bit [63:0] hit_last = '0;
  bit        stall_last = 1'b0;
  bit        start_last = 1'b0;
  bit        lookup_missed = 1'b0;
  bit [63:0] walk_marks [2];
  int        walk_bank = 0;
  int        found_slot = -1;
  int        touch_slot = -1;

  // the choice made in the last cycle, checked against the tag write of this one
  bit        expect_write = 1'b0;
  bit [4:0]  expect_accept;
  int        expect_kind;
  int        expect_set;
  int        expect_tag;
  int        expect_cycle;
  string     expect_reason;

  int        checked = 0;
  int        checked_kind [3] = '{0, 0, 0};
  int        open_choices = 0;
  int        window_cases = 0;
  int        same_cycle_cases = 0;
  int        ahead_cases = 0;
  int        ahead_held_cases = 0;
  int        lookups = 0;
  int        dropped = 0;
  bit        verbose = 1'b1;
  bit        taken_last = 1'b0;
  string     history [$];

  // fills complete in order, each one after its own latency
  int        fill_queue [$];
  int        fill_due [$];
  int        fill_latency = 4;
  bit        fill_hold = 1'b0;

  // misses of the lookups, for the demand requests
  int        miss_tc [$];
  int        miss_tr [$];
  int        miss_plane [$];

  function automatic string kind_name(int kind);
    case (kind)
      DEMAND: return "demand";
      AHEAD: return "lookahead";
      default: return "prefetch";
    endcase
  endfunction

  function automatic void note(string text);
    history.push_back(text);
    if (history.size() > 16) begin
      void'(history.pop_front());
    end
    if (verbose) begin
      $display("%s", text);
    end
  endfunction

  function automatic void fail(string text);
    $display("trace before the failure:");
    foreach (history[i]) begin
      $display("  %s", history[i]);
    end
    $error("%s", text);
    $finish;
  endfunction

  function automatic int present_slot(int set, int tag);
    for (int way = 0; way < 4; way++) begin
      if ((slot_valid[set * 4 + way] || slot_pending[set * 4 + way]) && slot_tag[set * 4 + way] == tag) begin
        return set * 4 + way;
      end
    end
    return -1;
  endfunction

  // an empty way that is not blocked, lowest first, else the least recently used way that is not blocked
  function automatic int choose(int set, bit [3:0] blocked);
    int best;
    best = -1;
    for (int way = 0; way < 4; way++) begin
      if (!blocked[way] && !slot_valid[set * 4 + way]) begin
        return way;
      end
    end
    for (int way = 0; way < 4; way++) begin
      if (!blocked[way] && (best < 0 || slot_age[set * 4 + way] > slot_age[set * 4 + best])) begin
        best = way;
      end
    end
    return best;
  endfunction

  // every choice that the rules allow, the open ways being counted as blocked or not in turn; only a prefetch
  // has open ways, where the last block's marks may still stand in the cycle after a block's first lookup, and
  // where a hit on a way's old tile in the cycle of its choice or tag write may leave the new tile marked
  function automatic bit [4:0] accepted(int set, bit [3:0] blocked, bit [3:0] open);
    bit [4:0] result;
    int way;
    result = '0;
    for (int subset = 0; subset < 16; subset++) begin
      if ((4'(subset) & ~open) == 4'd0) begin
        way = choose(set, blocked | 4'(subset));
        result = result | ((way < 0) ? NO_WRITE : (5'd1 << way));
      end
    end
    return result;
  endfunction

  function automatic string choice_name(bit [4:0] accept);
    string text;
    text = "";
    for (int way = 0; way < 4; way++) begin
      if (accept[way]) begin
        text = (text == "") ? $sformatf("way %0d", way) : $sformatf("%s or way %0d", text, way);
      end
    end
    if (accept[4]) begin
      text = (text == "") ? "no way" : {text, " or no way"};
    end
    return text;
  endfunction

  // the state of each way as the rules of the allocation see it
  function automatic string ways_text(int set, int kind);
    string text;
    string item;
    int slot;
    text = "";
    for (int way = 0; way < 4; way++) begin
      slot = set * 4 + way;
      if (slot_pending[slot]) begin
        item = "pending";
      end else if (!slot_valid[slot]) begin
        item = "empty";
      end else begin
        item = $sformatf("age %0d", slot_age[slot]);
      end
      if (kind == PREFETCH && used[slot] == USED_YES) begin
        item = $sformatf("%s, used by the current block since the hit in cycle %0d", item, hit_cycle[slot]);
      end else if (kind == PREFETCH && used[slot] == USED_EITHER) begin
        item = $sformatf("%s, hit in cycle %0d, may count as used", item, hit_cycle[slot]);
      end
      if (kind == PREFETCH && (walk_marks[0][slot] || walk_marks[1][slot] || found_slot == slot)) begin
        item = {item, ", marked by a walk"};
      end
      if (kind == AHEAD && hit_last[slot]) begin
        item = $sformatf("%s, hit %sin the last cycle", item, stall_last ? "by the held group " : "by the C5 group ");
      end
      text = $sformatf("%s%sway %0d %s", text, (way == 0) ? "" : "; ", way, item);
    end
    return text;
  endfunction

  task automatic reset_shadow();
    for (int slot = 0; slot < 64; slot++) begin
      slot_valid[slot] = 1'b0;
      slot_age[slot] = slot % 4;
      used[slot] = USED_NO;
      used_before[slot] = USED_NO;
    end
    hit_last = '0;
    walk_marks[0] = '0;
    walk_marks[1] = '0;
    lookup_missed = 1'b0;
    stall_last = 1'b0;
    start_last = 1'b0;
    walk_bank = 0;
    found_slot = -1;
    touch_slot = -1;
  endtask

  // a new fill or a hit makes its way the youngest of its set
  function automatic void touch(int slot);
    int set;
    int old_age;
    set = slot / 4;
    old_age = slot_age[slot];
    for (int way = 0; way < 4; way++) begin
      if (slot_age[set * 4 + way] < old_age) begin
        slot_age[set * 4 + way]++;
      end
    end
    slot_age[slot] = 0;
  endfunction

  // each edge: the lookup's hits and misses, the choice of this cycle from the state before the edge, the
  // tag write of the last choice, fill completion, then the marks and ages that the edge moves
  always @(posedge clk) begin
    bit look_stall;
    bit look_valid;
    bit [15:0] look_need;
    int look_tag;
    bit [15:0] shadow_miss;
    bit shadow_hit;
    int tc;
    int tr;
    bit queued;
    int kind;
    int set;
    int tag;
    int slot;
    int way;
    int without;
    bit [3:0] blocked;
    bit [3:0] blocked_before;
    bit [3:0] open;
    bit [4:0] accept;
    int write_slot;
    int found_next;

    if (rst_n) begin
      if (frame_start) begin
        note($sformatf("%0d: frame start", cycle));
        reset_shadow();
        expect_write = 1'b0;
        taken_last = 1'b0;
      end else begin

        // lookup
        if (look_block_start) begin
          note($sformatf("%0d: lookup of the first group of a block", cycle));
        end
        look_stall = stall;
        look_valid = stall ? held_valid : c5_valid;
        look_need = stall ? held_need : c5_need;
        shadow_miss = '0;
        shadow_hit = 1'b1;
        for (int s = 0; s < 16; s++) begin
          if (stall) begin
            look_tag = (int'(held_plane) << 14) | (int'(held_col_high[s % 4]) << 7) | int'(held_set_row[s]);
          end else begin
            look_tag = (int'(c5_plane) << 14) | (int'(c5_col_high[s % 4]) << 7) | int'(c5_set_row[s]);
          end
          for (int w = 0; w < 4; w++) begin
            hit_now[s * 4 + w] = look_valid && look_need[s] && slot_valid[s * 4 + w] && slot_tag[s * 4 + w] == look_tag;
            if (hit_now[s * 4 + w]) begin
              note($sformatf("%0d: %s lookup hits set %0d way %0d, tile %s", cycle, stall ? "held" : "C5", s, w,
                             tile_name(look_tag, s)));
            end
          end
          if (look_need[s] && hit_now[s * 4 +: 4] == 4'd0) begin
            shadow_hit = 1'b0;
          end

          // misses become demand requests, each tile once
          if (look_valid && look_need[s] && present_slot(s, look_tag) < 0) begin
            shadow_miss[s] = 1'b1;
            tc = (((look_tag >> 7) & 127) << 2) | (s & 3);
            tr = ((look_tag & 127) << 2) | (((s >> 2) & 3) ^ ((look_tag >> 7) & 3));
            queued = 1'b0;
            foreach (miss_tc[i]) begin
              if (miss_tc[i] == tc && miss_tr[i] == tr && miss_plane[i] == (look_tag >> 14)) begin
                queued = 1'b1;
              end
            end
            if (!queued) begin
              miss_plane.push_back(look_tag >> 14);
              miss_tc.push_back(tc);
              miss_tr.push_back(tr);
            end
          end
        end
        if (look_valid && look_need != 16'd0) begin
          lookups++;
        end
        lookup_missed = look_valid && look_need != 16'd0 && !shadow_hit;
        if (set_miss !== shadow_miss || (look_valid && look_hit !== shadow_hit)) begin
          fail($sformatf("cycle %0d: the lookup gives hit %b and misses sets %b, where the shadow gives %b and %b",
                         cycle, look_hit, set_miss, shadow_hit, shadow_miss));
        end

        // choice of this cycle
        taken_last = alloc_taken;
        found_next = -1;
        if (alloc_taken) begin
          kind = alloc_prefetch ? PREFETCH : (alloc_ahead ? AHEAD : DEMAND);
          set = set_of(int'(alloc_tc), int'(alloc_tr));
          tag = tag_of(int'(alloc_plane), int'(alloc_tc), int'(alloc_tr));
          slot = present_slot(set, tag);
          expect_write = 1'b1;
          expect_kind = kind;
          expect_set = set;
          expect_tag = tag;
          expect_cycle = cycle;
          if (slot >= 0) begin
            accept = NO_WRITE;
            expect_reason = $sformatf("the tile is present in way %0d", slot % 4);
            if (kind == PREFETCH) begin
              found_next = slot;
            end
          end else begin
            blocked = '0;
            blocked_before = '0;
            open = '0;
            for (int w = 0; w < 4; w++) begin
              slot = set * 4 + w;
              blocked[w] = slot_pending[slot];
              blocked_before[w] = slot_pending[slot];
              if (kind == PREFETCH) begin
                if (walk_marks[0][slot] || walk_marks[1][slot] || found_slot == slot) begin
                  blocked[w] = 1'b1;
                  blocked_before[w] = 1'b1;
                end
                if (used[slot] == USED_YES) begin
                  blocked[w] = 1'b1;
                end else if (used[slot] == USED_EITHER) begin
                  open[w] = 1'b1;
                end
                if (used_before[slot] == USED_YES) begin
                  blocked_before[w] = 1'b1;
                end
              end
              if (kind == AHEAD && hit_last[slot]) begin
                blocked[w] = 1'b1;
              end
            end
            accept = accepted(set, blocked, open);
            expect_reason = ways_text(set, kind);

            // the way that age alone would give was hit in the last cycle
            if (kind == AHEAD) begin
              without = choose(set, blocked_before);
              if (without >= 0 && hit_last[set * 4 + without] && !accept[without]) begin
                if (stall_last) begin
                  ahead_held_cases++;
                end else begin
                  ahead_cases++;
                end
                note($sformatf("%0d: lookahead of set %0d in the cycle after the %s group hit way %0d, its oldest way",
                               cycle, set, stall_last ? "held" : "C5", without));
              end
            end
            if (kind == PREFETCH) begin
              without = choose(set, blocked_before);
              if (without >= 0 && hit_last[set * 4 + without] && !accept[without]) begin
                window_cases++;
                note($sformatf("%0d: prefetch of set %0d in the cycle after the first hit of way %0d, its oldest way",
                               cycle, set, without));
              end
              way = choose(set, blocked);
              if (open == 4'd0 && way >= 0 && hit_now[set * 4 + way]) begin
                same_cycle_cases++;
                note($sformatf("%0d: prefetch of set %0d in the cycle of the first hit of way %0d", cycle, set, way));
              end
            end
          end
          expect_accept = accept;
          if ($countones(accept) > 1) begin
            open_choices++;
          end
          note($sformatf("%0d: %s of tile %s, set %0d, may take %s (%s)", cycle, kind_name(kind),
                         tile_name(tag, set), set, choice_name(accept), expect_reason));
        end

        // tag write of the last choice
        write_slot = -1;
        if (expect_write && expect_cycle == cycle - 1) begin
          expect_write = 1'b0;
          checked++;
          checked_kind[expect_kind]++;
          if (alloc_done) begin
            note($sformatf("%0d: tile %s takes set %0d way %0d", cycle, tile_name(expect_tag, expect_set),
                           alloc_slot[5:2], alloc_slot[1:0]));
            if (int'(alloc_slot[5:2]) != expect_set || !expect_accept[alloc_slot[1:0]]
                || tag_of(int'(alloc_done_plane), int'(alloc_done_tc), int'(alloc_done_tr)) != expect_tag) begin
              fail($sformatf("cycle %0d: %s of tile %s, set %0d, took set %0d way %0d, where the rules choose %s (%s)",
                             expect_cycle, kind_name(expect_kind), tile_name(expect_tag, expect_set), expect_set,
                             alloc_slot[5:2], alloc_slot[1:0], choice_name(expect_accept), expect_reason));
            end
            write_slot = int'(alloc_slot);
          end else begin
            dropped++;
            if (!expect_accept[4]) begin
              fail($sformatf("cycle %0d: %s of tile %s, set %0d, took no way, where the rules choose %s (%s)",
                             expect_cycle, kind_name(expect_kind), tile_name(expect_tag, expect_set), expect_set,
                             choice_name(expect_accept), expect_reason));
            end
          end
        end else if (alloc_done) begin
          fail($sformatf("cycle %0d: set %0d way %0d written without a choice in the last cycle", cycle,
                         alloc_slot[5:2], alloc_slot[1:0]));
        end
        if (write_slot >= 0) begin
          slot_tag[write_slot] = expect_tag;
          slot_valid[write_slot] = 1'b0;
          slot_pending[write_slot] = 1'b1;
          if (expect_kind == PREFETCH) begin
            walk_marks[walk_bank][write_slot] = 1'b1;
          end
          fill_queue.push_back(write_slot);
          fill_due.push_back((fill_due.size() > 0 && fill_due[$] >= cycle + fill_latency) ? fill_due[$] + 1
                                                                                          : cycle + fill_latency);
        end

        // fill completion
        if (done_valid) begin
          if (!slot_pending[done_slot]) begin
            fail($sformatf("cycle %0d: fill of set %0d way %0d completes, which is not pending", cycle,
                           done_slot[5:2], done_slot[1:0]));
          end
          slot_valid[done_slot] = 1'b1;
          slot_pending[done_slot] = 1'b0;
          note($sformatf("%0d: fill of set %0d way %0d completes", cycle, done_slot[5:2], done_slot[1:0]));
        end

        // a find is marked in the cycle after it, in the bank of that cycle
        if (found_slot >= 0) begin
          walk_marks[walk_bank][found_slot] = 1'b1;
        end
        found_slot = found_next;

        // used marks: those of the last block leave one cycle after its first lookup, and a hit marks its way
        // from the next cycle on; a tag write clears the mark of its way, except that a hit on the old tile in
        // the cycle of the choice or of the write leaves it open
        if (start_last) begin
          for (int s = 0; s < 64; s++) begin
            if (!hit_last[s] && !hit_now[s]) begin
              used[s] = USED_NO;
            end
          end
        end
        if (look_block_start) begin
          for (int s = 0; s < 64; s++) begin
            if (used[s] != USED_NO && !hit_now[s]) begin
              used[s] = USED_EITHER;
            end
          end
        end
        used_before = used;
        for (int s = 0; s < 64; s++) begin
          if (hit_now[s]) begin
            used[s] = USED_YES;
            hit_cycle[s] = cycle;
          end
        end
        if (write_slot >= 0) begin
          used[write_slot] = (hit_last[write_slot] || hit_now[write_slot]) ? USED_EITHER : USED_NO;
          used_before[write_slot] = used[write_slot];
        end

        // ages, one cycle after the hit or the tag write; a tag write in the set takes the place of a hit
        for (int s = 0; s < 16; s++) begin
          if (touch_slot >= 0 && touch_slot / 4 == s) begin
            touch(touch_slot);
          end else begin
            for (int w = 0; w < 4; w++) begin
              if (hit_last[s * 4 + w]) begin
                touch(s * 4 + w);
              end
            end
          end
        end
        touch_slot = write_slot;
        hit_last = hit_now;
        stall_last = look_stall;
        start_last = look_block_start;

        if (walk_start) begin
          note($sformatf("%0d: walk starts", cycle));
          walk_bank = 1 - walk_bank;
          for (int s = 0; s < 64; s++) begin
            walk_marks[walk_bank][s] = 1'b0;
          end
        end
      end
    end
  end

  // driver: the groups move from C5 to the held register in every cycle without stall, as in the tile cache
  group_t    c5_group;
  group_t    held_group;
  group_t    next_group;
  bit        stall_next = 1'b0;
  bit        request_valid = 1'b0;
  int        request_kind;
  int        request_plane;
  int        request_tc;
  int        request_tr;
  bit        walk_next = 1'b0;
  bit        frame_next = 1'b0;

  task automatic drive();
    if (!stall) begin
      held_group = c5_group;
      c5_group = next_group;
    end
    stall = stall_next;
    c5_valid = c5_group.valid;
    c5_plane = c5_group.plane;
    c5_need = c5_group.need;
    c5_col_high = c5_group.col_high;
    c5_set_row = c5_group.set_row;
    held_valid = held_group.valid;
    held_plane = held_group.plane;
    held_need = held_group.need;
    held_col_high = held_group.col_high;
    held_set_row = held_group.set_row;
    look_block_start = ~stall & c5_group.valid & c5_group.first;
    alloc_valid = request_valid;
    alloc_prefetch = request_valid && request_kind == PREFETCH;
    alloc_ahead = request_valid && request_kind == AHEAD;
    alloc_plane = request_plane[0];
    alloc_tc = 9'(request_tc);
    alloc_tr = 9'(request_tr);
    walk_start = walk_next;
    frame_start = frame_next;
    done_valid = 1'b0;
    if (!fill_hold && fill_due.size() > 0 && fill_due[0] <= cycle) begin
      done_valid = 1'b1;
      done_slot = 6'(fill_queue.pop_front());
      void'(fill_due.pop_front());
    end
  endtask

  // one cycle of a directed box, whose request must be taken in it
  task automatic step();
    drive();
    if (request_valid && alloc_done) begin
      fail($sformatf("cycle %0d: the box asks for an allocation in the cycle of a tag write", cycle));
    end
    @(negedge clk);
    next_group = group_none();
    request_valid = 1'b0;
    walk_next = 1'b0;
    frame_next = 1'b0;
  endtask

  task automatic request(int kind, int plane, int tc, int tr);
    request_valid = 1'b1;
    request_kind = kind;
    request_plane = plane;
    request_tc = tc;
    request_tr = tr;
  endtask

  task automatic allocate(int kind, int tc, int tr);
    request(kind, 0, tc, tr);
    step();
    step();
  endtask

  task automatic settle();
    fill_hold = 1'b0;
    while (fill_queue.size() > 0) begin
      step();
    end
    repeat (3) step();
  endtask

  task automatic new_frame();
    stall_next = 1'b0;
    settle();
    frame_next = 1'b1;
    step();
    step();
    miss_tc.delete();
    miss_tr.delete();
    miss_plane.delete();
  endtask

  task automatic look(int tc, int tr, bit first);
    next_group = group_of(0, tc, tr);
    next_group.first = first;
  endtask

  task automatic expect_count(int old_count, int new_count, string what);
    if (new_count != old_count + 1) begin
      fail($sformatf("the box did not make %s (%0d before, %0d after)", what, old_count, new_count));
    end
  endtask

  // tiles of set 5: (1, 1), (5, 0), (9, 3), (13, 2), (1, 5), (17, 1), (21, 0), (25, 3), (29, 2)
  task automatic fill_set_five();
    new_frame();
    allocate(DEMAND, 1, 1);
    allocate(DEMAND, 5, 0);
    allocate(DEMAND, 9, 3);
    allocate(DEMAND, 13, 2);
    settle();

    // a new block, whose first group looks only at set 0
    look(0, 0, 1'b1);
    step();
    repeat (3) step();
  endtask

  // random phase
  int        stall_run = 0;
  int        extra_left = 0;
  int        block_left = 0;
  int        ahead_left = 0;
  bit        demand_valid = 1'b0;
  int        demand_plane;
  int        demand_tc;
  int        demand_tr;
  bit        ahead_valid = 1'b0;
  int        ahead_plane;
  int        ahead_tc;
  int        ahead_tr;
  bit        prefetch_valid = 1'b0;
  int        prefetch_plane;
  int        prefetch_tc;
  int        prefetch_tr;

  function automatic int chance(int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  // a tile of the given set among the first 16 columns and 8 rows, eight tiles a set for its four ways
  task automatic tile_in_set(int set, output int tc, output int tr);
    int column_high;
    column_high = $urandom_range(3);
    tc = (column_high << 2) | (set & 3);
    tr = ($urandom_range(1) << 2) | (((set >> 2) & 3) ^ (column_high & 3));
  endtask

  function automatic group_t random_group();
    group_t group;
    int tc0;
    int tr0;
    int wanted;
    group = group_none();
    group.plane = (chance(5) != 0);
    tc0 = $urandom_range(12);
    tr0 = $urandom_range(4);
    wanted = $urandom_range(1, 4);
    for (int i = 0; i < wanted; i++) begin
      void'(group_add(group, tc0 + $urandom_range(3), tr0 + $urandom_range(3)));
    end
    return group;
  endfunction

  // the prefetcher's tile, often one absent from a set that the last lookup hit or that this cycle's lookup
  // will hit
  task automatic new_prefetch();
    int sets [$];
    int set;
    int tc;
    int tr;
    group_t looked;
    if (chance(60) != 0) begin
      for (int s = 0; s < 16; s++) begin
        if (hit_last[s * 4 +: 4] != 4'd0) begin
          sets.push_back(s);
        end
      end
    end else if (chance(50) != 0) begin
      if (stall_next) begin
        looked = stall ? held_group : c5_group;
      end else begin
        looked = stall ? c5_group : next_group;
      end
      for (int s = 0; s < 16; s++) begin
        if (looked.valid && looked.need[s] && present_slot(s, group_tag(looked, s)) >= 0) begin
          sets.push_back(s);
        end
      end
    end
    set = (sets.size() > 0) ? sets[$urandom_range(sets.size() - 1)] : $urandom_range(15);
    prefetch_plane = chance(5);
    for (int attempt = 0; attempt < 4; attempt++) begin
      tile_in_set(set, tc, tr);
      if (present_slot(set, tag_of(prefetch_plane, tc, tr)) < 0) begin
        break;
      end
    end
    prefetch_valid = 1'b1;
    prefetch_tc = tc;
    prefetch_tr = tr;
  endtask

  // a lookahead tile, after a stall often one absent from a set that the last lookup hit
  task automatic new_lookahead();
    int sets [$];
    int set;
    ahead_valid = 1'b1;
    ahead_plane = chance(5);
    if (!stall_next && chance(80) != 0) begin
      for (int s = 0; s < 16; s++) begin
        if (hit_last[s * 4 +: 4] != 4'd0) begin
          sets.push_back(s);
        end
      end
    end
    if (sets.size() == 0) begin
      tile_in_set($urandom_range(15), ahead_tc, ahead_tr);
      return;
    end
    set = sets[$urandom_range(sets.size() - 1)];
    for (int attempt = 0; attempt < 4; attempt++) begin
      tile_in_set(set, ahead_tc, ahead_tr);
      if (present_slot(set, tag_of(ahead_plane, ahead_tc, ahead_tr)) < 0) begin
        break;
      end
    end
  endtask

  // one cycle of traffic; a quiet cycle only finishes the demand requests
  task automatic random_cycle(bit quiet);
    // the request of the last cycle leaves its source once taken
    if (taken_last) begin
      if (demand_valid) begin
        demand_valid = 1'b0;
      end else if (ahead_valid) begin
        ahead_valid = 1'b0;
      end else begin
        prefetch_valid = 1'b0;
      end
    end

    // lanes: a stall after each missing group until its tiles are present, and short stalls of their own
    if (extra_left > 0) begin
      extra_left--;
    end else if (!quiet && chance(3) != 0) begin
      extra_left = $urandom_range(2, 6);
    end
    stall_next = !quiet && ((lookup_missed && stall_run < 40) || extra_left > 0);
    stall_run = stall_next ? stall_run + 1 : 0;
    if (stall_next) begin
      ahead_left = 3;
    end else if (ahead_left > 0) begin
      ahead_left--;
    end

    // the next group for C5, a new block every 10 to 40 groups
    next_group = (!quiet && chance(80) != 0) ? random_group() : group_none();
    if (!stall && next_group.valid) begin
      if (block_left == 0) begin
        next_group.first = 1'b1;
        block_left = $urandom_range(10, 40);
      end else begin
        block_left--;
      end
    end

    // requests: demand from the misses, lookahead while the lanes stall and shortly after, prefetch at any time
    if (!demand_valid && miss_tc.size() > 0) begin
      demand_valid = 1'b1;
      demand_plane = miss_plane.pop_front();
      demand_tc = miss_tc.pop_front();
      demand_tr = miss_tr.pop_front();
    end
    if (quiet) begin
      ahead_valid = 1'b0;
      prefetch_valid = 1'b0;
    end else begin
      if (!ahead_valid && ahead_left > 0 && chance(40) != 0) begin
        new_lookahead();
      end
      if ((!prefetch_valid || chance(30) != 0) && chance(70) != 0) begin
        new_prefetch();
      end
    end
    if (demand_valid) begin
      request(DEMAND, demand_plane, demand_tc, demand_tr);
    end else if (ahead_valid) begin
      request(AHEAD, ahead_plane, ahead_tc, ahead_tr);
    end else if (prefetch_valid) begin
      request(PREFETCH, prefetch_plane, prefetch_tc, prefetch_tr);
    end else begin
      request_valid = 1'b0;
    end
    walk_next = !quiet && (chance(2) != 0);
    fill_latency = $urandom_range(3, 20);

    drive();
    @(negedge clk);
    request_valid = 1'b0;
  endtask

  initial begin
    int count_before;

    void'($urandom(SEED));
    c5_group = group_none();
    held_group = group_none();
    next_group = group_none();
    for (int slot = 0; slot < 64; slot++) begin
      slot_tag[slot] = -1;
      slot_pending[slot] = 1'b0;
      hit_cycle[slot] = -1;
      hit_now[slot] = 1'b0;
    end
    reset_shadow();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // (a) set 5 holds (1, 1), (5, 0), (9, 3) and (13, 2) in ways 0 to 3, way 0 the oldest; a lookup hits way 0
    // for the first time in the block, and a prefetch of (1, 5) in the next cycle must take way 1
    $display("box a: prefetch in the cycle after the first hit of the oldest way");
    fill_set_five();
    look(1, 1, 1'b0);
    step();
    count_before = window_cases;
    request(PREFETCH, 0, 1, 5);
    step();
    step();
    expect_count(count_before, window_cases, "the prefetch of box a");

    // (b) the same, with the prefetch in the cycle of the lookup, which does not see that lookup's hit and
    // takes way 0
    $display("box b: prefetch in the cycle of the first hit of the oldest way");
    fill_set_five();
    count_before = same_cycle_cases;
    look(1, 1, 1'b0);
    request(PREFETCH, 0, 1, 5);
    step();
    step();
    expect_count(count_before, same_cycle_cases, "the same-cycle prefetch of box b");
    if (!slot_pending[20]) begin
      fail("box b: the prefetch of (1, 5) did not take way 0");
    end

    // (c) the hit from the held group under stall: (1, 5) replaces the oldest way 0 and its fill is held back,
    // hits on ways 1 to 3 make way 0 the oldest again, and a new block clears their marks; a group that needs
    // (1, 5) misses while it is pending, stalls, and hits way 0 in the cycle after the fill completes, so that
    // a prefetch of (17, 1) in the next cycle must leave way 0; a lookahead of (21, 0) then leaves it too
    $display("box c: prefetch in the cycle after the held group's first hit");
    fill_set_five();
    fill_hold = 1'b1;
    allocate(DEMAND, 1, 5);
    look(5, 0, 1'b0);
    step();
    look(9, 3, 1'b0);
    step();
    look(13, 2, 1'b0);
    step();
    step();
    look(0, 0, 1'b1);
    step();
    repeat (3) step();
    look(1, 5, 1'b0);
    step();
    stall_next = 1'b1;
    repeat (3) step();
    fill_hold = 1'b0;
    while (!hit_last[20]) begin
      step();
      if (fill_queue.size() == 0 && !slot_valid[20] && !slot_pending[20]) begin
        fail("box c: (1, 5) is not held in set 5 way 0");
      end
    end
    count_before = window_cases;
    request(PREFETCH, 0, 17, 1);
    step();
    step();
    expect_count(count_before, window_cases, "the prefetch of box c");
    request(AHEAD, 0, 21, 0);
    step();
    step();
    stall_next = 1'b0;
    step();

    // (d) the first lookup of a block hits way 0 while the marks of ways 2 and 3, hit in the last block, leave;
    // prefetches in the next cycles take way 1, then ways 2 and 3 once their marks have left, and none is
    // left for a fourth prefetch, since way 0 keeps the mark of the block's first lookup
    $display("box d: first lookup of a block, hitting the oldest way");
    fill_set_five();
    look(9, 3, 1'b0);
    step();
    look(13, 2, 1'b0);
    step();
    step();
    fill_hold = 1'b1;
    look(1, 1, 1'b1);
    step();
    count_before = window_cases;
    request(PREFETCH, 0, 1, 5);
    step();
    step();
    expect_count(count_before, window_cases, "the prefetch of box d");
    request(PREFETCH, 0, 17, 1);
    step();
    step();
    request(PREFETCH, 0, 21, 0);
    step();
    step();
    count_before = dropped;
    request(PREFETCH, 0, 25, 3);
    step();
    step();
    expect_count(count_before, dropped, "the dropped prefetch of box d");
    if (!slot_pending[21] || !slot_pending[22] || !slot_pending[23]) begin
      fail("box d: ways 1 to 3 of set 5 are not all taken by the prefetches");
    end
    fill_hold = 1'b0;

    // (e) the prefetch two cycles after the hit, when the used mark has been written: ways 1 to 3 are used,
    // and way 0, hit two cycles before and by then the youngest, is the only other way, so (1, 5) is dropped
    $display("box e: prefetch two cycles after the first hit of the last free way");
    fill_set_five();
    look(5, 0, 1'b0);
    step();
    look(9, 3, 1'b0);
    step();
    look(13, 2, 1'b0);
    step();
    step();
    look(1, 1, 1'b0);
    step();
    step();
    count_before = dropped;
    request(PREFETCH, 0, 1, 5);
    step();
    step();
    expect_count(count_before, dropped, "the dropped prefetch of box e");

    // (f) box a with a lookahead: the C5 group hits the oldest way 0 with no stall before it, and a lookahead
    // of (1, 5) in the next cycle must take way 1
    $display("box f: lookahead in the cycle after the C5 group's first hit of the oldest way");
    fill_set_five();
    look(1, 1, 1'b0);
    step();
    count_before = ahead_cases;
    request(AHEAD, 0, 1, 5);
    step();
    step();
    expect_count(count_before, ahead_cases, "the lookahead of box f");
    if (!slot_pending[21] || slot_pending[20]) begin
      fail("box f: the lookahead of (1, 5) did not take way 1");
    end

    // random phase, with a frame start half way
    $display("random phase: %0d cycles, seed %0d", RANDOM_CYCLES, SEED);
    new_frame();
    verbose = 1'b0;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      if (i == RANDOM_CYCLES / 2) begin
        extra_left = 0;
        ahead_left = 0;
        while (demand_valid || miss_tc.size() > 0 || fill_queue.size() > 0 || alloc_done) begin
          random_cycle(1'b1);
        end
        repeat (2) random_cycle(1'b1);
        request_valid = 1'b0;
        next_group = group_none();
        new_frame();
        block_left = 0;
      end
      random_cycle(1'b0);
    end

    $display("%0d allocations checked (%0d demand, %0d lookahead, %0d prefetch), %0d without a write, %0d with an open choice; %0d lookups",
             checked, checked_kind[DEMAND], checked_kind[AHEAD], checked_kind[PREFETCH], dropped, open_choices, lookups);
    $display("%0d prefetches in the cycle after the first hit of the way that age would give, %0d in the cycle of that hit",
             window_cases, same_cycle_cases);
    $display("%0d lookaheads in the cycle after a C5 hit on the way that age would give, %0d after a held hit",
             ahead_cases, ahead_held_cases);
    if (window_cases < 100 || same_cycle_cases < 10) begin
      fail("too few prefetches after or in the cycle of a first hit");
    end
    if (ahead_cases < 30 || ahead_held_cases < 30) begin
      fail("too few lookaheads in the cycle after a hit on their oldest way");
    end
    $display("USED MARK PASS");
    $finish;
  end

  initial begin
    #400000;
    $error("used mark test: time-out");
    $finish;
  end

endmodule
