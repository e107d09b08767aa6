module oleron_tcache_tags (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frame_start,

  // tiles wanted by the looked-up group, one a set
  input  logic              look_valid,
  input  logic              look_plane,
  input  logic [15:0]       look_need,
  input  logic [3:0][6:0]   look_col_high,
  input  logic [3:0][6:0]   look_row_high,
  input  logic              look_block_start,
  output logic [15:0]       set_hit,
  output logic [15:0]       set_miss,
  output logic [15:0][1:0]  set_way,

  // allocation in two steps: choice of the way, then the tag write
  input  logic              alloc_valid,
  input  logic              alloc_prefetch,
  input  logic              alloc_plane,
  input  logic [8:0]        alloc_tc,
  input  logic [8:0]        alloc_tr,
  input  logic [15:0]       alloc_select,
  output logic              alloc_taken,
  output logic              alloc_done,
  output logic [5:0]        alloc_slot,
  output logic              alloc_done_plane,
  output logic [8:0]        alloc_done_tc,
  output logic [8:0]        alloc_done_tr,

  // fill completion
  input  logic              done_valid,
  input  logic [5:0]        done_slot
);

  logic [15:0][3:0][14:0] tag;
  logic [15:0][3:0]       valid;
  logic [15:0][3:0]       pending;
  logic [15:0][3:0]       used;
  logic [15:0][3:0][1:0]  age;

  // lookup, four ways of all sets in parallel
  logic [15:0][3:0] match;
  logic [15:0][3:0] hit_way;
  logic [15:0][3:0] pending_way;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [14:0] wanted;
      wanted = {look_plane, look_col_high[s % 4], look_row_high[s / 4]};
      for (int w = 0; w < 4; w++) begin
        match[s][w] = (tag[s][w] == wanted);
        hit_way[s][w] = look_valid & look_need[s] & valid[s][w] & match[s][w];
        pending_way[s][w] = look_valid & look_need[s] & pending[s][w] & match[s][w];
      end
      set_hit[s] = |hit_way[s];
      set_miss[s] = look_valid & look_need[s] & ~(|hit_way[s]) & ~(|pending_way[s]);
      set_way[s][0] = hit_way[s][1] | hit_way[s][3];
      set_way[s][1] = hit_way[s][2] | hit_way[s][3];
    end
  end

  // presence of the tile and the victim way
  logic [3:0]       alloc_set;
  logic [14:0]      alloc_tag;
  logic [3:0][14:0] sel_tag;
  logic [3:0]       sel_valid;
  logic [3:0]       sel_pending;
  logic [3:0]       sel_used;
  logic [3:0][1:0]  sel_age;
  logic             present;
  logic [3:0]       free;
  logic [3:0]       empty;
  logic [3:0]       oldest;
  logic [1:0]       victim;
  logic             found;

  assign alloc_set = {alloc_tr[1:0], alloc_tc[1:0]};
  assign alloc_tag = {alloc_plane, alloc_tc[8:2], alloc_tr[8:2]};
  // the set is chosen by a one-hot select that comes from registers
  always_comb begin
    sel_tag = '0;
    sel_valid = '0;
    sel_pending = '0;
    sel_used = '0;
    sel_age = '0;
    for (int s = 0; s < 16; s++) begin
      sel_tag = sel_tag | ({60{alloc_select[s]}} & tag[s]);
      sel_valid = sel_valid | ({4{alloc_select[s]}} & valid[s]);
      sel_pending = sel_pending | ({4{alloc_select[s]}} & pending[s]);
      sel_used = sel_used | ({4{alloc_select[s]}} & used[s]);
      sel_age = sel_age | ({8{alloc_select[s]}} & age[s]);
    end
  end

  always_comb begin
    present = 1'b0;
    for (int w = 0; w < 4; w++) begin
      present = present | ((sel_valid[w] | sel_pending[w]) & (sel_tag[w] == alloc_tag));
      free[w] = ~sel_pending[w] & ~(alloc_prefetch & sel_used[w]);
      empty[w] = free[w] & ~sel_valid[w];
    end
    for (int w = 0; w < 4; w++) begin
      oldest[w] = free[w];
      for (int v = 0; v < 4; v++) begin
        if (v != w) begin
          oldest[w] = oldest[w] & ~(free[v] & (sel_age[v] > sel_age[w]));
        end
      end
    end
    if (|empty) begin
      victim = empty[0] ? 2'd0 : (empty[1] ? 2'd1 : (empty[2] ? 2'd2 : 2'd3));
    end else begin
      victim = oldest[0] ? 2'd0 : (oldest[1] ? 2'd1 : (oldest[2] ? 2'd2 : 2'd3));
    end
    found = |free;
  end

  // a choice waits while the previous one is being written, so a tile is never taken twice
  logic       write_valid;
  logic [3:0] write_set;
  logic [1:0] write_way;
  logic [14:0] write_tag;

  assign alloc_taken = alloc_valid & ~write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= alloc_taken & ~present & found;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_taken) begin
      write_set <= alloc_set;
      write_way <= victim;
      write_tag <= alloc_tag;
      alloc_done_plane <= alloc_plane;
      alloc_done_tc <= alloc_tc;
      alloc_done_tr <= alloc_tr;
    end
  end

  assign alloc_done = write_valid;
  assign alloc_slot = {write_set, write_way};

  // way touched in each set, a new fill before a hit
  logic [15:0]      touch;
  logic [15:0][1:0] touch_way;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      if (write_valid && write_set == s[3:0]) begin
        touch[s] = 1'b1;
        touch_way[s] = write_way;
      end else begin
        touch[s] = set_hit[s];
        touch_way[s] = set_way[s];
      end
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 4; w++) begin
          valid[s][w] <= 1'b0;
          used[s][w] <= 1'b0;
          age[s][w] <= w[1:0];
        end
      end
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (touch[s]) begin
          for (int w = 0; w < 4; w++) begin
            if (w[1:0] == touch_way[s]) begin
              age[s][w] <= 2'd0;
            end else if (age[s][w] < age[s][touch_way[s]]) begin
              age[s][w] <= age[s][w] + 2'd1;
            end
          end
        end
        for (int w = 0; w < 4; w++) begin
          if (write_valid && write_set == s[3:0] && write_way == w[1:0]) begin
            valid[s][w] <= 1'b0;
            used[s][w] <= 1'b0;
          end else if (done_valid && done_slot == {s[3:0], w[1:0]}) begin
            valid[s][w] <= 1'b1;
          end
          if (hit_way[s][w]) begin
            used[s][w] <= 1'b1;
          end else if (look_block_start) begin
            used[s][w] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (write_valid && write_set == s[3:0] && write_way == w[1:0]) begin
            pending[s][w] <= 1'b1;
          end else if (done_valid && done_slot == {s[3:0], w[1:0]}) begin
            pending[s][w] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      tag[write_set][write_way] <= write_tag;
    end
  end

endmodule
