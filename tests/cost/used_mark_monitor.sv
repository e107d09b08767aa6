module used_mark_monitor (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   frame_start,
  input logic                   stall,
  input logic                   c5_valid,
  input logic [15:0]            c5_need,
  input logic                   held_valid,
  input logic                   held_plane,
  input logic [15:0]            held_need,
  input logic [3:0][6:0]        held_col_high,
  input logic [15:0][6:0]       held_set_row,
  input logic [15:0][3:0]       c5_match,
  input logic [15:0][3:0]       held_match,
  input logic [15:0][3:0]       valid,
  input logic [15:0][3:0]       hit_last,
  input logic                   look_block_start,
  input logic                   alloc_taken,
  input logic                   alloc_prefetch,
  input logic                   alloc_ahead,
  input logic [3:0]             alloc_set,
  input logic [14:0]            alloc_tag,
  input logic [3:0][14:0]       sel_tag,
  input logic [3:0]             sel_valid,
  input logic [3:0]             sel_used,
  input logic [1:0]             victim,
  input logic                   present,
  input logic                   found,
  input logic                   done_valid,
  input logic [5:0]             done_slot
);

  localparam int ENTRIES = 256;

  // run totals
  longint cycles = 0;
  longint stall_cycles = 0;
  longint stall_taken_cycles = 0;
  longint demand_allocations = 0;
  longint ahead_allocations = 0;
  longint prefetch_allocations = 0;
  longint prefetch_dropped = 0;
  longint fills = 0;
  longint blocks = 0;
  longint takings_previous = 0;
  longint takings_same = 0;
  longint takings = 0;
  longint refetch_previous = 0;
  longint refetch_same = 0;
  longint refetches = 0;
  longint prefetched_again = 0;
  longint lost = 0;

  // ways taken from the current block, kept until the block ends or the refetch of the tile completes
  typedef struct {
    bit          active;
    bit          previous;
    bit          same;
    bit          block_over;
    bit          refetched;
    bit          again;
    logic [3:0]  set;
    logic [14:0] tag;
    logic [5:0]  slot;
  } taking_t;

  taking_t table_entry [ENTRIES];

  initial begin
    for (int i = 0; i < ENTRIES; i++) begin
      table_entry[i].active = 1'b0;
    end
  end

  logic [15:0][3:0] hit_now;
  logic             allocated;
  logic [5:0]       allocated_slot;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int w = 0; w < 4; w++) begin
        if (stall) begin
          hit_now[s][w] = held_valid & held_need[s] & valid[s][w] & held_match[s][w];
        end else begin
          hit_now[s][w] = c5_valid & c5_need[s] & valid[s][w] & c5_match[s][w];
        end
      end
    end
  end

  assign allocated = alloc_taken & ~present & found;
  assign allocated_slot = {alloc_set, victim};

  // tiles of the held group that are still missing
  function automatic bit held_lacks(logic [3:0] set, logic [14:0] tile_tag);
    logic [14:0] wanted;
    wanted = {held_plane, held_col_high[set % 4], held_set_row[set]};
    return held_valid && held_need[set] && wanted == tile_tag && !(|(valid[set] & held_match[set]));
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      bit waits_on_taken;
      cycles++;

      // stall cycles, and those in which the held group lacks a taken tile
      waits_on_taken = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (table_entry[i].active && held_lacks(table_entry[i].set, table_entry[i].tag)) begin
          waits_on_taken = 1'b1;
        end
      end
      if (stall) begin
        stall_cycles++;
        if (waits_on_taken) begin
          stall_taken_cycles++;
        end
      end

      // fills
      if (done_valid) begin
        fills++;
        for (int i = 0; i < ENTRIES; i++) begin
          if (table_entry[i].active && (table_entry[i].refetched || table_entry[i].again)
              && table_entry[i].slot == done_slot) begin
            table_entry[i].refetched = 1'b0;
            table_entry[i].again = 1'b0;
            if (table_entry[i].block_over) begin
              table_entry[i].active = 1'b0;
            end
          end
        end
      end

      // allocations by kind, and refetches of taken tiles
      if (allocated) begin
        if (alloc_prefetch) begin
          prefetch_allocations++;
        end else if (alloc_ahead) begin
          ahead_allocations++;
        end else begin
          demand_allocations++;
        end
        for (int i = 0; i < ENTRIES; i++) begin
          if (table_entry[i].active && !table_entry[i].block_over && table_entry[i].set == alloc_set
              && table_entry[i].tag == alloc_tag) begin
            table_entry[i].slot = allocated_slot;
            if (alloc_prefetch) begin
              prefetched_again++;
              table_entry[i].again = 1'b1;
            end else begin
              refetches++;
              if (table_entry[i].previous) begin
                refetch_previous++;
              end
              if (table_entry[i].same) begin
                refetch_same++;
              end
              table_entry[i].refetched = 1'b1;
            end
          end
        end
      end
      if (alloc_taken && alloc_prefetch && !present && !found) begin
        prefetch_dropped++;
      end

      // block end, when the first group of the next block is looked up or the frame restarts
      if (look_block_start || frame_start) begin
        blocks++;
        for (int i = 0; i < ENTRIES; i++) begin
          table_entry[i].block_over = 1'b1;
          if (frame_start || !(table_entry[i].refetched || table_entry[i].again)) begin
            table_entry[i].active = 1'b0;
          end
        end
      end

      // a prefetch that takes a way hit by the last lookup or by the lookup in this cycle
      if (allocated && alloc_prefetch && sel_valid[victim] && !sel_used[victim]
          && (hit_last[alloc_set][victim] || hit_now[alloc_set][victim])) begin
        int free_entry;
        takings++;
        if (hit_last[alloc_set][victim]) begin
          takings_previous++;
        end
        if (hit_now[alloc_set][victim]) begin
          takings_same++;
        end
        free_entry = -1;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
          if (!table_entry[i].active) begin
            free_entry = i;
          end
        end
        if (free_entry < 0) begin
          lost++;
        end else begin
          // a way hit only by the last group of the block that ends now is not followed into the next block
          table_entry[free_entry].active = hit_now[alloc_set][victim] || !(look_block_start || frame_start);
          table_entry[free_entry].previous = hit_last[alloc_set][victim];
          table_entry[free_entry].same = hit_now[alloc_set][victim];
          table_entry[free_entry].block_over = 1'b0;
          table_entry[free_entry].refetched = 1'b0;
          table_entry[free_entry].again = 1'b0;
          table_entry[free_entry].set = alloc_set;
          table_entry[free_entry].tag = sel_tag[victim];
          table_entry[free_entry].slot = '0;
        end
      end
    end
  end

  final begin
    $display("used mark cost: takings_previous=%0d takings_same=%0d takings=%0d refetch_previous=%0d refetch_same=%0d refetches=%0d prefetched_again=%0d stall_taken=%0d stall=%0d demand=%0d ahead=%0d prefetch=%0d prefetch_dropped=%0d fills=%0d blocks=%0d cycles=%0d lost=%0d",
             takings_previous, takings_same, takings, refetch_previous, refetch_same, refetches, prefetched_again,
             stall_taken_cycles, stall_cycles, demand_allocations, ahead_allocations, prefetch_allocations,
             prefetch_dropped, fills, blocks, cycles, lost);
  end

endmodule

bind oleron_tcache_tags used_mark_monitor u_used_mark_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .frame_start      (frame_start),
  .stall            (stall),
  .c5_valid         (c5_valid),
  .c5_need          (c5_need),
  .held_valid       (held_valid),
  .held_plane       (held_plane),
  .held_need        (held_need),
  .held_col_high    (held_col_high),
  .held_set_row     (held_set_row),
  .c5_match         (c5_match),
  .held_match       (held_match),
  .valid            (valid),
  .hit_last         (hit_last),
  .look_block_start (look_block_start),
  .alloc_taken      (alloc_taken),
  .alloc_prefetch   (alloc_prefetch),
  .alloc_ahead      (alloc_ahead),
  .alloc_set        (alloc_set),
  .alloc_tag        (alloc_tag),
  .sel_tag          (sel_tag),
  .sel_valid        (sel_valid),
  .sel_used         (sel_used),
  .victim           (victim),
  .present          (present),
  .found            (found),
  .done_valid       (done_valid),
  .done_slot        (done_slot)
);
