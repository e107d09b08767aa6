module oleron_tcache #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    frame_start,
  input  logic [12:0]             cfg_width,
  input  logic [39:6]             cfg_src_y,
  input  logic [39:6]             cfg_src_c,
  input  logic [23:6]             cfg_src_stride,

  input  logic                    en_up,
  input  logic                    stall,
  input  logic                    reread,

  input  logic                    c3_valid,
  input  logic                    c3_plane,
  input  logic                    c3_first,
  input  logic [LANES-1:0][12:0]  c3_c0,
  input  logic [LANES-1:0][12:0]  c3_r0,

  input  logic                    pf_valid,
  output logic                    pf_ready,
  input  logic                    pf_plane,
  input  logic [3:0][31:0]        pf_c,
  input  logic [3:0][31:0]        pf_r,

  output logic                    split,
  output logic                    lk_valid,
  output logic                    lk_hit,
  output logic [LANES-1:0]        c5_mask,
  output logic                    c5_last,
  output logic [7:0]              c5_bank_en,

  output logic [7:0]              bank_ce,
  output logic [7:0]              bank_we,
  output logic [7:0][7:0]         bank_addr,
  output logic [7:0][127:0]       bank_wd,

  output logic                    src_axi_arvalid,
  input  logic                    src_axi_arready,
  output logic [39:0]             src_axi_araddr,
  input  logic                    src_axi_rvalid,
  output logic                    src_axi_rready,
  input  logic [127:0]            src_axi_rdata,
  input  logic [1:0]              src_axi_rresp,
  input  logic                    src_axi_rlast,
  output logic                    ev_rd_err,
  output logic                    rd_idle
);

  logic [12:0] width;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      width <= cfg_width;
    end
  end

  // C4 register
  logic                   c4_valid;
  logic                   c4_plane;
  logic                   c4_first;
  logic [LANES-1:0][12:0] c4_c0;
  logic [LANES-1:0][12:0] c4_r0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else if (en_up) begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en_up) begin
      c4_plane <= c3_plane;
      c4_first <= c3_first;
      c4_c0 <= c3_c0;
      c4_r0 <= c3_r0;
    end
  end

  // copy of the group in C5, for further reads of a split group
  logic                   c5_plane_copy;
  logic [LANES-1:0][12:0] c5_c0;
  logic [LANES-1:0][12:0] c5_r0;
  logic [LANES-1:0]       remaining;

  always_ff @(posedge clk) begin
    if (en_up) begin
      c5_plane_copy <= c4_plane;
      c5_c0 <= c4_c0;
      c5_r0 <= c4_r0;
    end
  end

  // C4 window over the lanes not served yet; copies of split drive the lane multiplexers,
  // which keeps their fan-out off the window path
  logic [LANES-1:0]       split_copy;
  logic                   window_valid;
  logic                   window_plane;
  logic                   window_first;
  logic [LANES-1:0]       window_unserved;
  logic [LANES-1:0][12:0] window_c0;
  logic [LANES-1:0][12:0] window_r0;
  logic [LANES-1:0]       window_fit;
  logic [3:0][6:0]        window_col_high;
  logic [3:0][6:0]        window_row_high;
  logic [15:0][6:0]       window_set_row;
  logic [7:0][3:0]        window_bank_set;
  logic [7:0][1:0]        window_bank_row;
  logic [7:0]             window_bank_en;
  logic [LANES-1:0]       window_rest;

  assign window_valid = split | c4_valid;
  assign window_plane = split ? c5_plane_copy : c4_plane;
  assign window_first = ~split & c4_first;
  assign window_unserved = split ? remaining : {LANES{1'b1}};
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      window_c0[l] = split_copy[l] ? c5_c0[l] : c4_c0[l];
      window_r0[l] = split_copy[l] ? c5_r0[l] : c4_r0[l];
    end
  end
  assign window_rest = window_unserved & ~window_fit;

  // reference lane: lane 0 in the first read of a group, else the lowest lane not served yet,
  // both taken straight from registers
  logic [LANES-1:0] ref_onehot;
  logic [12:0]      split_ref_col;
  logic [12:0]      split_ref_row;
  logic [12:0]      window_ref_col;
  logic [12:0]      window_ref_row;

  assign ref_onehot = remaining & ~(remaining - 1'b1);

  always_comb begin
    split_ref_col = '0;
    split_ref_row = '0;
    for (int l = 0; l < LANES; l++) begin
      split_ref_col = split_ref_col | ({13{ref_onehot[l]}} & c5_c0[l]);
      split_ref_row = split_ref_row | ({13{ref_onehot[l]}} & c5_r0[l]);
    end
  end

  assign window_ref_col = split ? split_ref_col : c4_c0[0];
  assign window_ref_row = split ? split_ref_row : c4_r0[0];

  oleron_tcache_window #(
    .LANES (LANES)
  ) u_window (
    .width    (width),
    .plane    (window_plane),
    .unserved (window_unserved),
    .ref_col  (window_ref_col),
    .ref_row  (window_ref_row),
    .c0       (window_c0),
    .r0       (window_r0),
    .fit      (window_fit),
    .col_high (window_col_high),
    .row_high (window_row_high),
    .set_row  (window_set_row),
    .bank_set (window_bank_set),
    .bank_row (window_bank_row),
    .bank_en  (window_bank_en)
  );

  // C5 register, loaded in every cycle without stall
  logic             c5_valid;
  logic             c5_plane;
  logic             c5_first;
  logic [3:0][6:0]  c5_col_high;
  logic [3:0][6:0]  c5_row_high;
  logic [15:0][6:0] c5_set_row;
  logic [7:0][3:0]  c5_bank_set;
  logic [7:0][1:0]  c5_bank_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_valid <= 1'b0;
      split <= 1'b0;
      split_copy <= '0;
    end else if (!stall) begin
      c5_valid <= window_valid;
      split <= window_valid & (|window_rest);
      split_copy <= {LANES{window_valid & (|window_rest)}};
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      c5_plane <= window_plane;
      c5_first <= window_first;
      c5_last <= ~(|window_rest);
      c5_mask <= window_fit;
      remaining <= window_rest;
      c5_col_high <= window_col_high;
      c5_row_high <= window_row_high;
      c5_set_row <= window_set_row;
      c5_bank_set <= window_bank_set;
      c5_bank_row <= window_bank_row;
      c5_bank_en <= window_bank_en;
    end
  end

  // the group whose read was issued last, looked up again while the lanes stall
  logic             held_valid;
  logic             held_plane;
  logic [3:0][6:0]  held_col_high;
  logic [3:0][6:0]  held_row_high;
  logic [15:0][6:0] held_set_row;
  logic [7:0][3:0]  held_bank_set;
  logic [7:0][1:0]  held_bank_row;
  logic [7:0]       held_bank_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (!stall) begin
      held_valid <= c5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      held_plane <= c5_plane;
      held_col_high <= c5_col_high;
      held_row_high <= c5_row_high;
      held_set_row <= c5_set_row;
      held_bank_set <= c5_bank_set;
      held_bank_row <= c5_bank_row;
      held_bank_en <= c5_bank_en;
    end
  end

  logic             look_plane;
  logic [3:0][6:0]  look_col_high;
  logic [3:0][6:0]  look_row_high;
  logic             look_block_start;
  logic [15:0]      c5_need;
  logic [15:0]      held_need;

  assign lk_valid = stall ? held_valid : c5_valid;
  assign look_plane = stall ? held_plane : c5_plane;
  assign look_col_high = stall ? held_col_high : c5_col_high;
  assign look_row_high = stall ? held_row_high : c5_row_high;
  assign look_block_start = ~stall & c5_valid & c5_first;

  // sets that the enabled banks read, from a copy of the bank sets that drives nothing else
  logic [7:0][3:0] need_bank_set;
  logic [7:0]      need_bank_en;

  always_ff @(posedge clk) begin
    if (!stall) begin
      need_bank_set <= window_bank_set;
      need_bank_en <= window_bank_en;
      held_need <= c5_need;
    end
  end

  always_comb begin
    c5_need = '0;
    for (int b = 0; b < 8; b++) begin
      c5_need[need_bank_set[b]] = c5_need[need_bank_set[b]] | need_bank_en[b];
    end
  end

  // tags
  logic [15:0]      set_miss;
  logic [15:0][1:0] c5_way;
  logic [15:0][1:0] held_way;
  logic             alloc_valid;
  logic             alloc_prefetch;
  logic             alloc_ahead;
  logic             alloc_plane;
  logic [8:0]       alloc_tc;
  logic [8:0]       alloc_tr;
  logic [15:0]      alloc_select;
  logic             alloc_taken;
  logic             alloc_done;
  logic [5:0]       alloc_slot;
  logic             alloc_done_plane;
  logic [8:0]       alloc_done_tc;
  logic [8:0]       alloc_done_tr;
  logic             done_valid;
  logic [5:0]       done_slot;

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
    .look_hit         (lk_hit),
    .set_miss         (set_miss),
    .c5_way           (c5_way),
    .held_way         (held_way),
    .alloc_valid      (alloc_valid),
    .alloc_prefetch   (alloc_prefetch),
    .alloc_ahead      (alloc_ahead),
    .walk_start       (pf_valid & pf_ready),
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

  // bank reads of the C5 group, or of the held group in the last stall cycle
  logic [7:0] c5_read;
  logic [7:0] held_read;
  logic [7:0] bank_read;

  assign c5_read = {8{c5_valid}} & c5_bank_en;
  assign held_read = {8{reread & held_valid}} & held_bank_en;
  assign bank_read = stall ? held_read : c5_read;

  // missing tiles of the looked-up group, registered
  logic [15:0]     miss_set;
  logic            miss_plane;
  logic [3:0][6:0] miss_col_high;
  logic [3:0][6:0] miss_row_high;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      miss_set <= '0;
    end else begin
      miss_set <= set_miss;
    end
  end

  always_ff @(posedge clk) begin
    miss_plane <= look_plane;
    miss_col_high <= look_col_high;
    miss_row_high <= look_row_high;
  end

  // demand requests: every missing tile of a group is listed at once and handed out one at a time,
  // lowest set first
  logic            demand_valid;
  logic            demand_plane;
  logic [8:0]      demand_tc;
  logic [8:0]      demand_tr;
  logic [15:0]     demand_select;
  logic            demand_taken;
  logic [15:0]     list_set;
  logic            list_plane;
  logic [3:0][6:0] list_col_high;
  logic [3:0][6:0] list_row_high;
  logic            list_load;
  logic [15:0]     pick_from;
  logic [15:0]     pick;
  logic [3:0]      pick_set;
  logic            pick_plane;
  logic [3:0][6:0] pick_col_high;
  logic [3:0][6:0] pick_row_high;
  logic [1:0]      pick_low_row;

  assign demand_taken = alloc_taken & demand_valid;
  assign list_load = ~(|list_set);
  assign pick_from = list_load ? miss_set : list_set;
  assign pick = pick_from & ~(pick_from - 16'd1);
  assign pick_plane = list_load ? miss_plane : list_plane;
  assign pick_col_high = list_load ? miss_col_high : list_col_high;
  assign pick_row_high = list_load ? miss_row_high : list_row_high;

  assign pick_low_row = pick_set[3:2] ^ pick_col_high[pick_set[1:0]][1:0];

  always_comb begin
    pick_set = '0;
    for (int s = 0; s < 16; s++) begin
      pick_set = pick_set | ({4{pick[s]}} & 4'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      demand_valid <= 1'b0;
      list_set <= '0;
    end else if (!demand_valid || demand_taken) begin
      demand_valid <= |pick_from;
      list_set <= pick_from & ~pick;
    end
  end

  always_ff @(posedge clk) begin
    if ((!demand_valid || demand_taken) && list_load) begin
      list_plane <= miss_plane;
      list_col_high <= miss_col_high;
      list_row_high <= miss_row_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!demand_valid || demand_taken) begin
      demand_plane <= pick_plane;
      demand_tc <= {pick_col_high[pick_set[1:0]], pick_set[1:0]};
      demand_tr <= {pick_row_high[pick_low_row], pick_low_row};
      demand_select <= pick;
    end
  end

  // lookahead over the lanes of the frozen groups: while the lanes stall, the tiles that the groups in C5,
  // C4 and C3 will need are requested behind the demand fills, so that their misses share one wait
  logic                   c5_copy_valid;
  logic                   stall_before;
  logic                   scan_active;
  logic [4:0]             scan_lane;
  logic [1:0]             scan_corner;
  logic                   scan_valid;
  logic                   scan_plane;
  logic [12:0]            scan_c0;
  logic [12:0]            scan_r0;
  logic [13:0]            scan_right;
  logic [12:0]            scan_c1;
  logic [12:0]            scan_r1;
  logic [8:0]             scan_tc;
  logic [8:0]             scan_tr;
  logic                   scan_new;
  logic                   scan_step;
  logic                   ahead_valid;
  logic                   ahead_plane;
  logic [8:0]             ahead_tc;
  logic [8:0]             ahead_tr;
  logic [15:0]            ahead_select;
  logic                   ahead_taken;
  logic                   prior_plane;
  logic [8:0]             prior_tc;
  logic [8:0]             prior_tr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_copy_valid <= 1'b0;
      stall_before <= 1'b0;
    end else begin
      stall_before <= stall;
      if (en_up) begin
        c5_copy_valid <= c4_valid;
      end
    end
  end

  always_comb begin
    if (scan_lane < 5'(LANES)) begin
      scan_valid = c5_copy_valid;
      scan_plane = c5_plane_copy;
      scan_c0 = c5_c0[scan_lane[$clog2(LANES)-1:0]];
      scan_r0 = c5_r0[scan_lane[$clog2(LANES)-1:0]];
    end else if (scan_lane < 5'(2 * LANES)) begin
      scan_valid = c4_valid;
      scan_plane = c4_plane;
      scan_c0 = c4_c0[3'(scan_lane - 5'(LANES))];
      scan_r0 = c4_r0[3'(scan_lane - 5'(LANES))];
    end else begin
      scan_valid = c3_valid;
      scan_plane = c3_plane;
      scan_c0 = c3_c0[3'(scan_lane - 5'(2 * LANES))];
      scan_r0 = c3_r0[3'(scan_lane - 5'(2 * LANES))];
    end
  end

  assign scan_right = {1'b0, scan_c0} + (scan_plane ? 14'd2 : 14'd1);
  assign scan_c1 = (scan_right >= {1'b0, width}) ? 13'(scan_right - {1'b0, width}) : scan_right[12:0];
  assign scan_r1 = scan_r0 + 13'd1;
  assign scan_tc = scan_corner[0] ? scan_c1[12:4] : scan_c0[12:4];
  assign scan_tr = scan_corner[1] ? scan_r1[12:4] : scan_r0[12:4];
  assign scan_new = scan_valid
                  & (~scan_corner[0] | (scan_c1[12:4] != scan_c0[12:4]))
                  & (~scan_corner[1] | (scan_r1[12:4] != scan_r0[12:4]))
                  & ({scan_plane, scan_tc, scan_tr} != {ahead_plane, ahead_tc, ahead_tr})
                  & ({scan_plane, scan_tc, scan_tr} != {prior_plane, prior_tc, prior_tr});
  assign scan_step = scan_active & (~ahead_valid | ahead_taken);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      scan_active <= 1'b0;
      ahead_valid <= 1'b0;
    end else begin
      if (stall && !stall_before) begin
        scan_active <= 1'b1;
      end else if (!stall || (scan_step && scan_lane == 5'(3 * LANES - 1) && scan_corner == 2'd3)) begin
        scan_active <= 1'b0;
      end
      if (scan_step) begin
        ahead_valid <= scan_new;
      end else if (ahead_taken) begin
        ahead_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stall && !stall_before) begin
      scan_lane <= '0;
      scan_corner <= '0;
    end else if (scan_step) begin
      scan_corner <= scan_corner + 2'd1;
      if (scan_corner == 2'd3) begin
        scan_lane <= scan_lane + 5'd1;
      end
    end
  end

  // the last two tiles are kept from reset, because both take part in every comparison
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_plane <= 1'b0;
      ahead_tc <= '0;
      ahead_tr <= '0;
      ahead_select <= 16'd1;
      prior_plane <= 1'b0;
      prior_tc <= '0;
      prior_tr <= '0;
    end else if (scan_step && scan_new) begin
      ahead_plane <= scan_plane;
      ahead_tc <= scan_tc;
      ahead_tr <= scan_tr;
      ahead_select <= 16'd1 << {scan_tr[1:0] ^ scan_tc[3:2], scan_tc[1:0]};
      prior_plane <= ahead_plane;
      prior_tc <= ahead_tc;
      prior_tr <= ahead_tr;
    end
  end

  // prefetcher
  logic       prefetch_valid;
  logic       prefetch_plane;
  logic [8:0] prefetch_tc;
  logic [8:0] prefetch_tr;
  logic       prefetch_taken;
  logic       prefetch_idle;

  oleron_prefetch u_prefetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .width       (width),
    .pf_valid    (pf_valid),
    .pf_ready    (pf_ready),
    .pf_plane    (pf_plane),
    .pf_c        (pf_c),
    .pf_r        (pf_r),
    .tile_valid  (prefetch_valid),
    .tile_plane  (prefetch_plane),
    .tile_tc     (prefetch_tc),
    .tile_tr     (prefetch_tr),
    .tile_taken  (prefetch_taken),
    .idle        (prefetch_idle)
  );

  // allocation while the request register is free, demand first
  logic       req_valid;
  logic       req_ready;
  logic       req_plane;
  logic [8:0] req_tc;
  logic [8:0] req_tr;
  logic [5:0] req_slot;
  logic       req_free;

  assign req_free = ~req_valid | req_ready;
  assign alloc_valid = req_free & (demand_valid | ahead_valid | prefetch_valid);
  assign alloc_ahead = ~demand_valid & ahead_valid;
  assign alloc_prefetch = ~demand_valid & ~ahead_valid;
  always_comb begin
    if (demand_valid) begin
      alloc_plane = demand_plane;
      alloc_tc = demand_tc;
      alloc_tr = demand_tr;
      alloc_select = demand_select;
    end else if (ahead_valid) begin
      alloc_plane = ahead_plane;
      alloc_tc = ahead_tc;
      alloc_tr = ahead_tr;
      alloc_select = ahead_select;
    end else begin
      alloc_plane = prefetch_plane;
      alloc_tc = prefetch_tc;
      alloc_tr = prefetch_tr;
      alloc_select = 16'd1 << {prefetch_tr[1:0] ^ prefetch_tc[3:2], prefetch_tc[1:0]};
    end
  end
  assign ahead_taken = alloc_taken & alloc_ahead;
  assign prefetch_taken = alloc_taken & alloc_prefetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (alloc_done) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_done) begin
      req_plane <= alloc_done_plane;
      req_tc <= alloc_done_tc;
      req_tr <= alloc_done_tr;
      req_slot <= alloc_slot;
    end
  end

  // fill unit
  logic       fill_idle;
  logic [7:0] fill_we;
  logic [7:0][7:0] fill_addr;

  oleron_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .cfg_width       (cfg_width),
    .cfg_src_y       (cfg_src_y),
    .cfg_src_c       (cfg_src_c),
    .cfg_src_stride  (cfg_src_stride),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_plane       (req_plane),
    .req_tc          (req_tc),
    .req_tr          (req_tr),
    .req_slot        (req_slot),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .bank_read       (bank_read),
    .bank_we         (fill_we),
    .bank_waddr      (fill_addr),
    .bank_wdata      (bank_wd),
    .src_axi_arvalid (src_axi_arvalid),
    .src_axi_arready (src_axi_arready),
    .src_axi_araddr  (src_axi_araddr),
    .src_axi_rvalid  (src_axi_rvalid),
    .src_axi_rready  (src_axi_rready),
    .src_axi_rdata   (src_axi_rdata),
    .src_axi_rresp   (src_axi_rresp),
    .src_axi_rlast   (src_axi_rlast),
    .ev_rd_err       (ev_rd_err),
    .rd_idle         (fill_idle)
  );

  assign rd_idle = fill_idle & ~req_valid & ~alloc_done & ~demand_valid & ~(|miss_set) & ~ahead_valid & ~scan_active
                & prefetch_idle;

  // bank ports, the fill unit writes only banks that are not read
  // the held group's addresses are registered from its lookup in every stall cycle: its re-read
  // follows a cycle in which it hit, and when it still hits the ways are the same, while a miss
  // prolongs the stall and the data is not taken, so stall drives only the last multiplexer
  logic [7:0][15:0] c5_select;
  logic [7:0][15:0] held_select;
  logic [7:0][1:0]  c5_bank_way;
  logic [7:0][1:0]  held_bank_way;
  logic [7:0][7:0]  c5_addr;
  logic [7:0][7:0]  held_addr;
  logic [7:0][7:0]  reread_addr;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      c5_select[b] = 16'd1 << c5_bank_set[b];
      held_select[b] = 16'd1 << held_bank_set[b];
      c5_bank_way[b] = '0;
      held_bank_way[b] = '0;
      for (int s = 0; s < 16; s++) begin
        c5_bank_way[b] = c5_bank_way[b] | ({2{c5_select[b][s]}} & c5_way[s]);
        held_bank_way[b] = held_bank_way[b] | ({2{held_select[b][s]}} & held_way[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      reread_addr[b] <= {held_bank_set[b], held_bank_way[b], held_bank_row[b]};
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      c5_addr[b] = c5_read[b] ? {c5_bank_set[b], c5_bank_way[b], c5_bank_row[b]} : fill_addr[b];
      held_addr[b] = held_read[b] ? reread_addr[b] : fill_addr[b];
      bank_addr[b] = stall ? held_addr[b] : c5_addr[b];
      bank_we[b] = fill_we[b];
      bank_ce[b] = fill_we[b] | bank_read[b];
    end
  end

endmodule
