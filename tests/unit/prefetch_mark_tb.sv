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

  // shadow of the tag array: the tile in each slot, by tile column and row
  int slot_tile [64];
  int errors = 0;
  int finds = 0;
  int tests = 0;
  int last_find_cycle = -10;
  int last_find_set = -1;
  int last_find_slot = -1;

  function automatic int tile_key(logic [8:0] tc, logic [8:0] tr);
    return int'(tc) * 512 + int'(tr);
  endfunction

  function automatic int slot_of(int key);
    for (int slot = 0; slot < 64; slot++) begin
      if (slot_tile[slot] == key) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // ways that the walks of the last two boxes found or filled, which the specification keeps from prefetches
  bit [63:0] walk_marks [2];
  int        walk_bank = 0;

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

  always @(posedge clk) begin
    int key;
    int slot;
    if (rst_n) begin
      if (pf_valid && pf_ready) begin
        walk_bank = 1 - walk_bank;
        walk_marks[walk_bank] = '0;
        $display("%0d: walk starts", cycle);
      end
      if (tile_valid && alloc_taken) begin
        key = tile_key(tile_tc, tile_tr);
        slot = slot_of(key);
        if (slot >= 0) begin
          finds++;
          $display("%0d: prefetch of tile (%0d, %0d) finds it in set %0d way %0d", cycle, tile_tc, tile_tr, slot / 4,
                   slot % 4);
          walk_marks[walk_bank][slot] = 1'b1;
          last_find_cycle = cycle;
          last_find_set = slot / 4;
          last_find_slot = slot;
        end else begin
          $display("%0d: prefetch of tile (%0d, %0d) allocates in set %0d", cycle, tile_tc, tile_tr,
                   {tile_tr[1:0] ^ tile_tc[3:2], tile_tc[1:0]});
          if (last_find_cycle == cycle - 1 && last_find_set == int'({tile_tr[1:0] ^ tile_tc[3:2], tile_tc[1:0]})) begin
            tests++;
            $display("%0d: same-set prefetch in the cycle after a find of way %0d", cycle, last_find_slot % 4);
          end
        end
      end
      if (alloc_done) begin
        key = tile_key(alloc_done_tc, alloc_done_tr);
        $display("%0d: tile (%0d, %0d) takes set %0d way %0d", cycle, alloc_done_tc, alloc_done_tr, alloc_slot[5:2],
                 alloc_slot[1:0]);
        if (walk_marks[0][alloc_slot] || walk_marks[1][alloc_slot]) begin
          errors++;
          $display("FAIL: %0d: tile (%0d, %0d) takes set %0d way %0d, which holds tile (%0d, %0d) that a prefetch of the last two walks found or filled",
                   cycle, alloc_done_tc, alloc_done_tr, alloc_slot[5:2], alloc_slot[1:0],
                   slot_tile[alloc_slot] / 512, slot_tile[alloc_slot] % 512);
        end
        slot_tile[alloc_slot] = key;
        walk_marks[walk_bank][alloc_slot] = 1'b1;
        fill_queue.push_back(int'(alloc_slot));
        fill_due.push_back(cycle + 4);
      end
    end
  end

  // a box given by its corners in whole luma pixels, walked to the end
  task automatic walk(int col_first, int col_last, int row_first, int row_last);
    for (int i = 0; i < 4; i++) begin
      pf_c[i] = ((i % 2 == 0) ? col_first : col_last) << 16;
      pf_r[i] = ((i < 2) ? row_first : row_last) << 16;
    end
    @(negedge clk);
    pf_valid = 1'b1;
    @(negedge clk);
    while (!pf_ready) begin
      @(negedge clk);
    end
    pf_valid = 1'b0;
    @(negedge clk);
    while (!prefetch_idle || fill_due.size() > 0) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
  endtask

  initial begin
    foreach (slot_tile[slot]) begin
      slot_tile[slot] = -1;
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

    if (tests == 0) begin
      errors++;
      $display("FAIL: no same-set prefetch came in the cycle after a find");
    end
    if (slot_of(tile_key(9'd4, 9'd0)) < 0) begin
      errors++;
      $display("FAIL: tile (4, 0), found by the last walk, is no longer held");
    end
    $display("%0d finds, %0d same-set prefetches in the cycle after a find, %0d errors", finds, tests, errors);
    if (errors == 0) begin
      $display("PREFETCH MARK PASS");
    end else begin
      $error("prefetch mark test failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("prefetch mark test: time-out");
    $finish;
  end

endmodule
