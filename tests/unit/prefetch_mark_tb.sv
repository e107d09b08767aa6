`timescale 1ns/1ps

module prefetch_mark_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.47 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // prefetcher and tag array, joined as in the tile cache's prefetch path
  logic             frame_start = 1'b0;
  logic [12:0]      width = 13'd1024;
  logic             pf_valid = 1'b0;
  logic             pf_ready;
  logic [3:0][31:0] pf_c = '0;
  logic [3:0][31:0] pf_r = '0;
  logic             tile_valid;
  logic             tile_plane;
  logic [8:0]       tile_tc;
  logic [8:0]       tile_tr;
  logic             prefetch_idle;
  logic [15:0]      alloc_select;
  logic             alloc_taken;
  logic             alloc_done;
  logic [5:0]       alloc_slot;
  logic             alloc_done_plane;
  logic [8:0]       alloc_done_tc;
  logic [8:0]       alloc_done_tr;
  logic             done_valid = 1'b0;
  logic [5:0]       done_slot = '0;
  logic             look_hit;
  logic [15:0]      set_miss;
  logic [15:0][1:0] c5_way;
  logic [15:0][1:0] held_way;

  assign alloc_select = 16'd1 << {tile_tr[1:0] ^ tile_tc[3:2], tile_tc[1:0]};

  oleron_prefetch u_prefetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .width       (width),
    .pf_valid    (pf_valid),
    .pf_ready    (pf_ready),
    .pf_plane    (1'b0),
    .pf_c        (pf_c),
    .pf_r        (pf_r),
    .tile_valid  (tile_valid),
    .tile_plane  (tile_plane),
    .tile_tc     (tile_tc),
    .tile_tr     (tile_tr),
    .tile_taken  (alloc_taken),
    .idle        (prefetch_idle)
  );

  oleron_tcache_tags u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .stall            (1'b0),
    .c5_valid         (1'b0),
    .c5_plane         (1'b0),
    .c5_need          (16'd0),
    .c5_col_high      ('0),
    .c5_set_row       ('0),
    .held_valid       (1'b0),
    .held_plane       (1'b0),
    .held_need        (16'd0),
    .held_col_high    ('0),
    .held_set_row     ('0),
    .look_block_start (1'b0),
    .look_hit         (look_hit),
    .set_miss         (set_miss),
    .c5_way           (c5_way),
    .held_way         (held_way),
    .alloc_valid      (tile_valid),
    .alloc_prefetch   (1'b1),
    .alloc_ahead      (1'b0),
    .walk_start       (pf_valid & pf_ready),
    .alloc_plane      (tile_plane),
    .alloc_tc         (tile_tc),
    .alloc_tr         (tile_tr),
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

  // shadow of the tag array by the specification's rules: the tile, valid, pending and age of each way, and
  // the ways that the walks of the last two boxes found or filled
  int        slot_tile [64];
  bit [63:0] slot_valid = '0;
  bit [63:0] slot_pending = '0;
  int        slot_age [64];
  bit [63:0] walk_marks [2];
  int        walk_bank = 0;
  int        errors = 0;
  int        finds = 0;
  int        tests = 0;
  int        checked = 0;
  int        expected_slot = -1;
  int        last_find_cycle = -10;
  int        last_find_set = -1;
  int        last_find_slot = -1;

  function automatic int tile_key(logic [8:0] tc, logic [8:0] tr);
    return int'(tc) * 512 + int'(tr);
  endfunction

  function automatic int set_of(logic [8:0] tc, logic [8:0] tr);
    return int'({tr[1:0] ^ tc[3:2], tc[1:0]});
  endfunction

  function automatic int slot_of(int key);
    for (int slot = 0; slot < 64; slot++) begin
      if (slot_tile[slot] == key && (slot_valid[slot] || slot_pending[slot])) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // a prefetch takes an empty way that is not pending, else the oldest way that is neither pending nor marked;
  // -1 when no way is free
  function automatic int victim_of(int set);
    int best;
    best = -1;
    for (int way = 0; way < 4; way++) begin
      int slot;
      slot = set * 4 + way;
      if (!slot_pending[slot] && !walk_marks[0][slot] && !walk_marks[1][slot] && !slot_valid[slot]) begin
        return slot;
      end
    end
    for (int way = 0; way < 4; way++) begin
      int slot;
      slot = set * 4 + way;
      if (!slot_pending[slot] && !walk_marks[0][slot] && !walk_marks[1][slot]) begin
        if (best < 0 || slot_age[slot] > slot_age[best]) begin
          best = slot;
        end
      end
    end
    return best;
  endfunction

  // a new fill makes its way the youngest of its set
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

  // fills complete four cycles after their tag write, in order
  int fill_queue [$];
  int fill_due [$];

  always @(posedge clk) begin
    done_valid <= 1'b0;
    if (fill_due.size() > 0 && fill_due[0] <= cycle) begin
      done_valid <= 1'b1;
      done_slot <= 6'(fill_queue.pop_front());
      void'(fill_due.pop_front());
    end
  end

  // each edge: the choice that the cycle's allocation must make, from the state before the edge; then the
  // marks of the finds and fills, which belong to the walk that ends if the next one starts in the same cycle;
  // then the start of a walk
  always @(posedge clk) begin
    int key;
    int slot;
    int set;
    if (rst_n) begin
      if (tile_valid) begin
        set = set_of(tile_tc, tile_tr);
        if (last_find_cycle == cycle - 1 && last_find_set == set && slot_of(tile_key(tile_tc, tile_tr)) < 0) begin
          tests++;
          $display("%0d: prefetch of set %0d offered in the cycle after a find of way %0d", cycle, set, last_find_slot % 4);
        end
      end
      if (tile_valid && alloc_taken) begin
        key = tile_key(tile_tc, tile_tr);
        set = set_of(tile_tc, tile_tr);
        slot = slot_of(key);
        if (slot >= 0) begin
          finds++;
          $display("%0d: prefetch of tile (%0d, %0d) finds it in set %0d way %0d", cycle, tile_tc, tile_tr, set, slot % 4);
          walk_marks[walk_bank][slot] = 1'b1;
          last_find_cycle = cycle;
          last_find_set = set;
          last_find_slot = slot;
          expected_slot = -1;
        end else begin
          expected_slot = victim_of(set);
          $display("%0d: prefetch of tile (%0d, %0d) allocates in set %0d, way %0d by the rules", cycle, tile_tc, tile_tr,
                   set, expected_slot % 4);
        end
      end
      if (done_valid) begin
        slot_valid[done_slot] = 1'b1;
        slot_pending[done_slot] = 1'b0;
      end
      if (alloc_done) begin
        key = tile_key(alloc_done_tc, alloc_done_tr);
        checked++;
        $display("%0d: tile (%0d, %0d) takes set %0d way %0d", cycle, alloc_done_tc, alloc_done_tr, alloc_slot[5:2],
                 alloc_slot[1:0]);
        if (walk_marks[0][alloc_slot] || walk_marks[1][alloc_slot]) begin
          errors++;
          $display("FAIL: %0d: tile (%0d, %0d) takes set %0d way %0d, which holds tile (%0d, %0d) that a prefetch of the last two walks found or filled",
                   cycle, alloc_done_tc, alloc_done_tr, alloc_slot[5:2], alloc_slot[1:0],
                   slot_tile[alloc_slot] / 512, slot_tile[alloc_slot] % 512);
        end else if (int'(alloc_slot) != expected_slot) begin
          errors++;
          $display("FAIL: %0d: tile (%0d, %0d) takes set %0d way %0d, where the rules choose way %0d", cycle, alloc_done_tc,
                   alloc_done_tr, alloc_slot[5:2], alloc_slot[1:0], expected_slot % 4);
        end
        slot_tile[alloc_slot] = key;
        slot_valid[alloc_slot] = 1'b0;
        slot_pending[alloc_slot] = 1'b1;
        touch(int'(alloc_slot));
        walk_marks[walk_bank][alloc_slot] = 1'b1;
        fill_queue.push_back(int'(alloc_slot));
        fill_due.push_back(cycle + 4);
      end
      if (pf_valid && pf_ready) begin
        walk_bank = 1 - walk_bank;
        walk_marks[walk_bank] = '0;
        $display("%0d: walk starts", cycle);
      end
    end
  end

  // a box given by its corners in whole luma pixels
  task automatic box(int col_first, int col_last, int row_first, int row_last);
    for (int i = 0; i < 4; i++) begin
      pf_c[i] = ((i % 2 == 0) ? col_first : col_last) << 16;
      pf_r[i] = ((i < 2) ? row_first : row_last) << 16;
    end
  endtask

  task automatic settle();
    while (!prefetch_idle || fill_due.size() > 0) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
  endtask

  // one box, walked to the end
  task automatic walk(int col_first, int col_last, int row_first, int row_last);
    box(col_first, col_last, row_first, row_last);
    @(negedge clk);
    pf_valid = 1'b1;
    @(negedge clk);
    while (!pf_ready) begin
      @(negedge clk);
    end
    pf_valid = 1'b0;
    @(negedge clk);
    settle();
  endtask

  initial begin
    foreach (slot_tile[slot]) begin
      slot_tile[slot] = -1;
      slot_age[slot] = slot % 4;
    end
    walk_marks[0] = '0;
    walk_marks[1] = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // tile columns 4 to 19 and rows 0 to 3 fill every set; set 4 takes tiles (4, 0), (16, 1), (12, 2) and
    // (8, 3) in that order, so (4, 0) holds the oldest way
    walk(65, 318, 1, 62);

    // one tile of set 1, so that the marks of the first box leave with the next start
    walk(17, 30, 1, 14);

    // columns 0 to 4 of rows 0 and 1: the walk finds (4, 0) present at the end of row 0 and asks for (0, 1),
    // absent and of the same set, in the next cycle, when every way of set 4 is free and (4, 0) is the oldest
    walk(1, 78, 1, 30);
    if (slot_of(tile_key(9'd4, 9'd0)) < 0) begin
      errors++;
      $display("FAIL: tile (4, 0), found by the third walk, is no longer held");
    end

    // more boxes over the same columns, where finds are followed by prefetches of other sets, every choice
    // being held to the rules
    walk(33, 110, 1, 30);
    walk(1, 62, 17, 46);
    walk(49, 126, 1, 62);
    walk(1, 78, 1, 30);

    // one tile of set 0, (16, 0), with the next box asked for at once, so that it starts in the cycle in which
    // the tile's way is written, and that way's mark belongs to the first box; the next box, tile columns 4 to
    // 19 and rows 1 to 4, then finds or fills every other way of set 0 before it asks for (16, 4), for which no
    // way of set 0 is free
    box(257, 270, 1, 14);
    @(negedge clk);
    pf_valid = 1'b1;
    @(negedge clk);
    box(65, 318, 17, 78);
    while (!pf_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    pf_valid = 1'b0;
    settle();
    walk(513, 526, 1, 14);

    if (tests == 0) begin
      errors++;
      $display("FAIL: no prefetch of the same set was offered in the cycle after a find");
    end
    $display("%0d finds, %0d same-set prefetches offered in the cycle after a find, %0d allocations held to the rules, %0d errors",
             finds, tests, checked, errors);
    if (errors == 0) begin
      $display("PREFETCH MARK PASS");
    end else begin
      $error("prefetch mark test failed");
    end
    $finish;
  end

  initial begin
    #40000;
    $error("prefetch mark test: time-out");
    $finish;
  end

endmodule
