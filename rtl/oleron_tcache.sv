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
      held_bank_set <= c5_bank_set;
      held_bank_row <= c5_bank_row;
      held_bank_en <= c5_bank_en;
    end
  end

  logic             look_plane;
  logic [15:0]      look_need;
  logic [3:0][6:0]  look_col_high;
  logic [3:0][6:0]  look_row_high;
  logic [7:0][3:0]  look_bank_set;
  logic [7:0][1:0]  look_bank_row;
  logic [7:0]       look_bank_en;
  logic             look_block_start;

  assign lk_valid = stall ? held_valid : c5_valid;
  assign look_plane = stall ? held_plane : c5_plane;

  // sets that the enabled banks read
  always_comb begin
    look_need = '0;
    for (int b = 0; b < 8; b++) begin
      look_need[look_bank_set[b]] = look_need[look_bank_set[b]] | look_bank_en[b];
    end
  end
  assign look_col_high = stall ? held_col_high : c5_col_high;
  assign look_row_high = stall ? held_row_high : c5_row_high;
  assign look_bank_set = stall ? held_bank_set : c5_bank_set;
  assign look_bank_row = stall ? held_bank_row : c5_bank_row;
  assign look_bank_en = stall ? held_bank_en : c5_bank_en;
  assign look_block_start = ~stall & c5_valid & c5_first;

  // tags
  logic [15:0]      set_hit;
  logic [15:0]      set_miss;
  logic [15:0][1:0] set_way;
  logic             alloc_valid;
  logic             alloc_prefetch;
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
    .look_valid       (lk_valid),
    .look_plane       (look_plane),
    .look_need        (look_need),
    .look_col_high    (look_col_high),
    .look_row_high    (look_row_high),
    .look_block_start (look_block_start),
    .set_hit          (set_hit),
    .set_miss         (set_miss),
    .set_way          (set_way),
    .alloc_valid      (alloc_valid),
    .alloc_prefetch   (alloc_prefetch),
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

  assign lk_hit = &(set_hit | ~look_need);

  // bank reads of the C5 group, or of the held group in the last stall cycle
  logic       issue;
  logic [7:0] bank_read;

  assign issue = stall ? (reread & held_valid) : c5_valid;
  assign bank_read = {8{issue}} & look_bank_en;

  // demand request for the first missing tile, registered
  logic        demand_valid;
  logic        demand_plane;
  logic [8:0]  demand_tc;
  logic [8:0]  demand_tr;
  logic [15:0] demand_select;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      demand_valid <= 1'b0;
    end else begin
      demand_valid <= |set_miss;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 15; s >= 0; s--) begin
      if (set_miss[s]) begin
        demand_plane <= look_plane;
        demand_tc <= {look_col_high[s % 4], 2'(s % 4)};
        demand_tr <= {look_row_high[s / 4], 2'(s / 4)};
        demand_select <= 16'd1 << s;
      end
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
  assign alloc_valid = req_free & (demand_valid | prefetch_valid);
  assign alloc_prefetch = ~demand_valid;
  assign alloc_plane = demand_valid ? demand_plane : prefetch_plane;
  assign alloc_tc = demand_valid ? demand_tc : prefetch_tc;
  assign alloc_tr = demand_valid ? demand_tr : prefetch_tr;
  assign alloc_select = demand_valid ? demand_select : (16'd1 << {prefetch_tr[1:0], prefetch_tc[1:0]});
  assign prefetch_taken = alloc_taken & ~demand_valid;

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

  assign rd_idle = fill_idle & ~req_valid & ~alloc_done & ~demand_valid & prefetch_idle;

  // bank ports, the fill unit writes only banks that are not read
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] set;
      set = look_bank_set[b];
      bank_we[b] = fill_we[b];
      bank_ce[b] = fill_we[b] | bank_read[b];
      if (fill_we[b]) begin
        bank_addr[b] = fill_addr[b];
      end else begin
        bank_addr[b] = {set, set_way[set], look_bank_row[b]};
      end
    end
  end

endmodule
