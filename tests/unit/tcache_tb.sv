`timescale 1ns/1ps

module tcache_tb;

  localparam int LANES = 8;

  // test selection
  string test;
  int    seed;
  int    width;
  int    latency_min;
  int    latency_max;
  int    full_percent;
  int    prefetch_on;
  int    error_burst;
  int    frames;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.47 clk = ~clk;

  // design under test
  logic                   frame_start = 1'b0;
  logic [12:0]            cfg_width = '0;
  logic [39:6]            cfg_src_y = '0;
  logic [39:6]            cfg_src_c = '0;
  logic [23:6]            cfg_src_stride = '0;
  logic                   en_up;
  logic                   en_dn;
  logic                   stall;
  logic                   reread;
  logic                   split;
  logic                   c3_valid = 1'b0;
  logic                   c3_plane = 1'b0;
  logic                   c3_first = 1'b0;
  logic [LANES-1:0][12:0] c3_c0 = '0;
  logic [LANES-1:0][12:0] c3_r0 = '0;
  logic                   pf_valid = 1'b0;
  logic                   pf_ready;
  logic                   pf_plane = 1'b0;
  logic [3:0][31:0]       pf_c = '0;
  logic [3:0][31:0]       pf_r = '0;
  logic                   lk_valid;
  logic                   lk_hit;
  logic [LANES-1:0]       c5_mask;
  logic                   c5_last;
  logic [7:0]             c5_bank_en;
  logic [7:0]             bank_ce;
  logic [7:0]             bank_we;
  logic [7:0][7:0]        bank_addr;
  logic [7:0][127:0]      bank_wd;
  logic [7:0][127:0]      bank_rd;
  logic                   arvalid;
  logic                   arready = 1'b0;
  logic [39:0]            araddr;
  logic                   rvalid = 1'b0;
  logic                   rready;
  logic [127:0]           rdata = '0;
  logic [1:0]             rresp = '0;
  logic                   rlast = 1'b0;
  logic                   ev_rd_err;
  logic                   rd_idle;
  logic                   wr_full = 1'b0;
  logic [639:0]           brr_data;
  logic [LANES-1:0]       brr_mask;
  logic                   brr_last;
  logic                   brr_valid;

  oleron_tcache #(
    .LANES (LANES)
  ) u_tcache (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .cfg_width       (cfg_width),
    .cfg_src_y       (cfg_src_y),
    .cfg_src_c       (cfg_src_c),
    .cfg_src_stride  (cfg_src_stride),
    .en_up           (en_up),
    .stall           (stall),
    .reread          (reread),
    .c3_valid        (c3_valid),
    .c3_plane        (c3_plane),
    .c3_first        (c3_first),
    .c3_c0           (c3_c0),
    .c3_r0           (c3_r0),
    .pf_valid        (pf_valid),
    .pf_ready        (pf_ready),
    .pf_plane        (pf_plane),
    .pf_c            (pf_c),
    .pf_r            (pf_r),
    .split           (split),
    .lk_valid        (lk_valid),
    .lk_hit          (lk_hit),
    .c5_mask         (c5_mask),
    .c5_last         (c5_last),
    .c5_bank_en      (c5_bank_en),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wd         (bank_wd),
    .src_axi_arvalid (arvalid),
    .src_axi_arready (arready),
    .src_axi_araddr  (araddr),
    .src_axi_rvalid  (rvalid),
    .src_axi_rready  (rready),
    .src_axi_rdata   (rdata),
    .src_axi_rresp   (rresp),
    .src_axi_rlast   (rlast),
    .ev_rd_err       (ev_rd_err),
    .rd_idle         (rd_idle)
  );

  oleron_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk        (clk),
    .rst_n      (rst_n),
    .lk_valid   (lk_valid),
    .lk_hit     (lk_hit),
    .split      (split),
    .wr_full    (wr_full),
    .c5_mask    (c5_mask),
    .c5_last    (c5_last),
    .c5_bank_en (c5_bank_en),
    .bank_rd    (bank_rd),
    .stall      (stall),
    .reread     (reread),
    .en_up      (en_up),
    .en_dn      (en_dn),
    .brr_data   (brr_data),
    .brr_mask   (brr_mask),
    .brr_last   (brr_last),
    .brr_valid  (brr_valid)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    oleron_sram u_bank (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wd   (bank_wd[b]),
      .rd   (bank_rd[b])
    );
  end

  // source picture
  localparam longint BASE_Y = 64'h10_0000_0000;
  localparam longint BASE_C = 64'h11_0004_0000;
  int stride;
  int picture_seed;

  function automatic int picture(int plane, int row, int col);
    return (3 * col + 5 * row + 17 * ((col >> 3) ^ (row >> 3)) + 256 * plane + picture_seed) & 1023;
  endfunction

  // sample of plane row r (signed, -1 .. Hp) and column c, with the pole fold
  function automatic int source(int plane, int row, int col);
    int plane_rows;
    plane_rows = plane ? width / 4 : width / 2;
    if (row < 0) begin
      return picture(plane, -row - 1, (col + width / 2) % width);
    end
    if (row >= plane_rows) begin
      return picture(plane, 2 * plane_rows - 1 - row, (col + width / 2) % width);
    end
    return picture(plane, row, col);
  endfunction

  // AXI read slave: bursts answered in order after a random latency
  typedef struct {
    longint addr;
    longint due;
  } burst_t;

  burst_t bursts[$];
  longint cycle = 0;
  int     outstanding_peak = 0;
  int     burst_count = 0;
  int     beat_index = 0;
  int     errors = 0;
  int     rd_err_events = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (arvalid && arready) begin
      burst_t entry;
      longint last_due;
      entry.addr = longint'(araddr);
      last_due = (bursts.size() > 0) ? bursts[$].due : 0;
      entry.due = cycle + latency_min + ($urandom % (latency_max - latency_min + 1));
      if (entry.due < last_due) begin
        entry.due = last_due;
      end
      bursts.push_back(entry);
      burst_count++;
      if (araddr[4:0] != 5'd0) begin
        $error("AR address %h is not 32-byte aligned", araddr);
        errors++;
      end
    end
    if (bursts.size() > outstanding_peak) begin
      outstanding_peak = bursts.size();
    end
    arready <= ($urandom % 4) != 0;
  end

  function automatic logic [127:0] beat_data(longint addr, int half);
    longint base;
    longint offset;
    int plane;
    int row;
    int col;
    logic [127:0] data;
    plane = (addr >= BASE_C) ? 1 : 0;
    base = plane ? BASE_C : BASE_Y;
    offset = addr - base;
    row = int'(offset / stride);
    col = int'((offset % stride) / 2) + 8 * half;
    if (row < 0 || row >= (plane ? width / 4 : width / 2) || col + 7 >= width) begin
      $error("read outside the plane: plane %0d row %0d column %0d", plane, row, col);
      errors++;
    end
    for (int s = 0; s < 8; s++) begin
      data[16 * s +: 16] = 16'(picture(plane, row, col + s) << 6) | 16'(s + 1);
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (rvalid && rready) begin
      if (rlast) begin
        void'(bursts.pop_front());
        beat_index = 0;
      end else begin
        beat_index = 1;
      end
    end
    if (bursts.size() > 0 && bursts[0].due <= cycle && ($urandom % 8) != 0) begin
      rvalid <= 1'b1;
      rdata <= beat_data(bursts[0].addr, beat_index);
      rlast <= (beat_index == 1);
      rresp <= (error_burst == burst_count - bursts.size()) ? 2'b10 : 2'b00;
    end else begin
      rvalid <= 1'b0;
    end
    if (ev_rd_err) begin
      rd_err_events++;
    end
  end

  // lane coordinates by the rules of the lane pipeline, for one block of a mapping
  typedef struct {
    int plane;
    int first;
    int c0[LANES];
    int c1[LANES];
    int r0[LANES];
  } group_t;

  group_t issue_queue[$];
  group_t check_queue[$];
  longint corner_col[4];
  longint corner_row[4];

  function automatic longint wrap_delta(longint v);
    longint wp;
    wp = longint'(width) << 16;
    v = v % wp;
    if (v < 0) begin
      v += wp;
    end
    if (v >= wp / 2) begin
      v -= wp;
    end
    return v;
  endfunction

  // grid point mappings (Q16.16 luma pixels)
  function automatic void grid_point(int gc, int gr, output longint col, output longint row);
    longint x;
    longint y;
    longint wp;
    longint hp;
    wp = longint'(width) << 16;
    hp = longint'(width / 2) << 16;
    x = longint'(32 * gc) << 16;
    y = longint'(32 * gr) << 16;
    case (test)
      "seam": begin
        col = x + (longint'(width - 19) << 16) + 16'h5555;
        row = y + 16'h4000;
      end
      "roll", "writer_full": begin
        // about 30 degrees of roll around the frame centre, plus a small offset
        longint cx;
        longint cy;
        cx = wp / 2;
        cy = hp / 2;
        col = cx + (((x - cx) * 56756 - (y - cy) * 32768) >>> 16) + 16'h2000;
        row = cy + (((x - cx) * 32768 + (y - cy) * 56756) >>> 16);
      end
      "pole": begin
        // rows squeezed towards the north pole, columns spread three times
        col = 3 * x + (longint'(5) << 16);
        row = (y >>> 3) + (gc % 2 ? 16'h3000 : 16'h0);
      end
      "south": begin
        col = x + (longint'(7) << 16);
        row = hp - ((hp - y) >>> 4) - 16'h0100;
      end
      "crowd": begin
        // every block needs about four tiles of each set
        col = 4 * x + (longint'(9) << 16);
        row = 2 * y + (longint'(5) << 16);
      end
      "evict": begin
        col = 2 * x + (longint'(3) << 16);
        row = 2 * y + 16'h8000;
      end
      default: begin
        col = x + 16'h8000;
        row = y + 16'h8000;
      end
    endcase
    col = col % wp;
    if (col < 0) begin
      col += wp;
    end
    if (row < 0) begin
      row = 0;
    end
    if (row > hp) begin
      row = hp;
    end
  endfunction

  function automatic void make_block(int bx, int by, int plane);
    longint d_e;
    longint d_s;
    longint d_se;
    longint r_e;
    longint r_s;
    longint r_se;
    int samples;
    grid_point(bx, by, corner_col[0], corner_row[0]);
    grid_point(bx + 1, by, corner_col[1], corner_row[1]);
    grid_point(bx, by + 1, corner_col[2], corner_row[2]);
    grid_point(bx + 1, by + 1, corner_col[3], corner_row[3]);
    d_e = wrap_delta(corner_col[1] - corner_col[0]);
    d_s = wrap_delta(corner_col[2] - corner_col[0]);
    d_se = wrap_delta(corner_col[3] - corner_col[0]);
    r_e = corner_row[1] - corner_row[0];
    r_s = corner_row[2] - corner_row[0];
    r_se = corner_row[3] - corner_row[0];
    samples = plane ? 512 : 1024;
    for (int s0 = 0; s0 < samples; s0 += LANES) begin
      group_t g;
      g.plane = plane;
      g.first = (s0 == 0);
      for (int l = 0; l < LANES; l++) begin
        int s;
        longint a;
        longint b;
        longint sum_col;
        longint sum_row;
        longint x;
        longint y;
        longint px;
        longint py;
        longint ix;
        longint iy;
        int plane_width;
        s = s0 + l;
        if (plane) begin
          a = 4 * ((s % 32) / 2) + 1;
          b = 4 * (s / 32) + 2;
        end else begin
          a = 2 * (s % 32) + 1;
          b = 2 * (s / 32) + 1;
        end
        sum_col = (64 - a) * (b * d_s) + a * ((64 - b) * d_e + b * d_se);
        sum_row = (64 - a) * (b * r_s) + a * ((64 - b) * r_e + b * r_se);
        x = corner_col[0] + (sum_col >>> 12);
        y = corner_row[0] + (sum_row >>> 12);
        if (plane) begin
          px = (x >>> 1) - (1 << 14);
          py = (y >>> 1) - (1 << 15);
          plane_width = width / 2;
        end else begin
          px = x - (1 << 15);
          py = y - (1 << 15);
          plane_width = width;
        end
        ix = px >>> 16;
        iy = py >>> 16;
        ix = ix % plane_width;
        if (ix < 0) begin
          ix += plane_width;
        end
        if (plane) begin
          g.c0[l] = 2 * int'(ix) + (s % 2);
          g.c1[l] = 2 * int'((ix + 1) % plane_width) + (s % 2);
        end else begin
          g.c0[l] = int'(ix);
          g.c1[l] = int'((ix + 1) % plane_width);
        end
        g.r0[l] = int'(iy);
      end
      issue_queue.push_back(g);
    end
  endfunction

  // C3 register model: takes the next group when en_up is high
  int bubble_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else if (en_up) begin
      if (issue_queue.size() > 0 && ($urandom % 100) >= bubble_percent) begin
        group_t g;
        g = issue_queue.pop_front();
        c3_valid <= 1'b1;
        c3_plane <= g.plane[0];
        c3_first <= g.first[0];
        for (int l = 0; l < LANES; l++) begin
          c3_c0[l] <= 13'(g.c0[l]);
          c3_r0[l] <= 13'(g.r0[l]);
        end
        check_queue.push_back(g);
      end else begin
        c3_valid <= 1'b0;
      end
    end
  end

  // checker: every lane takes its four taps from exactly one read of its group
  int             groups_done = 0;
  int             reads = 0;
  logic [LANES-1:0] served = '0;

  function automatic int brr_sample(int row, int col);
    int bank;
    bank = 2 * (row & 3) + ((col >> 3) & 1);
    return int'(brr_data[(8 * bank + (col & 7)) * 10 +: 10]);
  endfunction

  always @(posedge clk) begin
    if (rst_n && en_dn && brr_valid) begin
      group_t g;
      reads++;
      if (check_queue.size() == 0) begin
        $error("bank read with no group waiting");
        errors++;
      end else begin
        g = check_queue[0];
        for (int l = 0; l < LANES; l++) begin
          if (brr_mask[l]) begin
            int want[4];
            int got[4];
            if (served[l]) begin
              $error("lane %0d served twice", l);
              errors++;
            end
            want[0] = source(g.plane, g.r0[l], g.c0[l]);
            want[1] = source(g.plane, g.r0[l], g.c1[l]);
            want[2] = source(g.plane, g.r0[l] + 1, g.c0[l]);
            want[3] = source(g.plane, g.r0[l] + 1, g.c1[l]);
            got[0] = brr_sample(g.r0[l], g.c0[l]);
            got[1] = brr_sample(g.r0[l], g.c1[l]);
            got[2] = brr_sample(g.r0[l] + 1, g.c0[l]);
            got[3] = brr_sample(g.r0[l] + 1, g.c1[l]);
            for (int t = 0; t < 4; t++) begin
              if (got[t] !== want[t]) begin
                if (errors < 10) begin
                  $error("group %0d lane %0d tap %0d: row %0d col %0d/%0d plane %0d got %0d want %0d",
                         groups_done, l, t, g.r0[l], g.c0[l], g.c1[l], g.plane, got[t], want[t]);
                end
                errors++;
              end
            end
          end
        end
        served = served | brr_mask;
        if (brr_last) begin
          if (served != {LANES{1'b1}}) begin
            $error("group %0d ends with lanes %b unserved", groups_done, ~served);
            errors++;
          end
          served = '0;
          void'(check_queue.pop_front());
          groups_done++;
        end
      end
    end
  end

  // writer full
  always @(posedge clk) begin
    wr_full <= rst_n && (($urandom % 100) < full_percent);
  end

  // stall statistics and protocol checks
  int stall_cycles = 0;
  int split_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (stall) begin
        stall_cycles++;
      end
      if (split) begin
        split_cycles++;
      end
      if ((bank_we & ~bank_ce) != 8'd0) begin
        $error("bank write without chip enable");
        errors++;
      end
      if ((bank_we & u_tcache.bank_read) != 8'd0) begin
        $error("fill write into a bank that is read");
        errors++;
      end
    end
  end

  // demand fills that land in another way than the address of the first read (way 0)
  int other_way_fills = 0;

  always @(posedge clk) begin
    if (rst_n && u_tcache.alloc_done && !u_tcache.alloc_prefetch && u_tcache.alloc_slot[1:0] != 2'd0 &&
        u_tcache.u_tags.valid[u_tcache.alloc_slot[5:2]][0]) begin
      other_way_fills++;
    end
  end

  // coverage of the special cases
  int pole_groups = 0;
  int south_groups = 0;
  int seam_groups = 0;
  int prefetch_drops = 0;

  always @(posedge clk) begin
    if (rst_n && en_up && c3_valid) begin
      logic north;
      logic south;
      logic seam;
      north = 1'b0;
      south = 1'b0;
      seam = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        north = north | ($signed(c3_r0[l]) == -13'sd1);
        south = south | (int'(c3_r0[l]) + 1 == (c3_plane ? width / 4 : width / 2));
        seam = seam | (int'(c3_c0[l]) >= width - 2);
      end
      pole_groups += int'(north);
      south_groups += int'(south);
      seam_groups += int'(seam);
    end
    if (rst_n && u_tcache.prefetch_taken && !u_tcache.u_tags.present && !u_tcache.u_tags.found) begin
      prefetch_drops++;
    end
  end

  // prefetch descriptors, one block ahead
  typedef struct {
    int plane;
    longint col[4];
    longint row[4];
  } prefetch_t;

  prefetch_t prefetch_queue[$];

  // the descriptor of block n + 1 is offered when block n's first group is issued, the first
  // block's own descriptor before it starts
  int prefetch_credit = 1;
  int prefetch_tiles = 0;
  int prefetch_hold = 0;

  always @(posedge clk) begin
    if (rst_n && en_up && c3_valid && c3_first && test != "drop") begin
      prefetch_credit++;
    end
    if (rst_n && en_up && c3_valid && test == "drop") begin
      prefetch_hold++;
      if (prefetch_hold == 40) begin
        prefetch_credit++;
      end
    end
    if (rst_n && u_tcache.prefetch_taken) begin
      prefetch_tiles++;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
    end else if (pf_valid && !pf_ready) begin
      pf_valid <= 1'b1;
    end else if (prefetch_queue.size() > 0 && prefetch_on != 0 && prefetch_credit > 0) begin
      prefetch_t p;
      p = prefetch_queue.pop_front();
      prefetch_credit--;
      pf_valid <= 1'b1;
      pf_plane <= p.plane[0];
      for (int i = 0; i < 4; i++) begin
        pf_c[i] <= 32'(p.col[i]);
        pf_r[i] <= 32'(p.row[i]);
      end
    end else begin
      pf_valid <= 1'b0;
    end
  end

  task automatic run_frame(int first_row, int rows, int first_col, int cols, int planes);
    for (int by = first_row; by < first_row + rows; by++) begin
      for (int plane = 0; plane < planes; plane++) begin
        for (int bx = first_col; bx < first_col + cols; bx++) begin
          prefetch_t p;
          make_block(bx, by, plane);
          p.plane = plane;
          for (int i = 0; i < 4; i++) begin
            p.col[i] = corner_col[i];
            p.row[i] = corner_row[i];
          end
          prefetch_queue.push_back(p);
        end
      end
    end
  endtask

  // block A reads the four tiles of set 0, (0, 0), (4, 1), (8, 2) and (12, 3), then the prefetch for
  // block B asks for tile (0, 4), also in set 0, which must be dropped; block B then needs it on demand

  task automatic run_drop();
    prefetch_t p;
    for (int n = 0; n < 48; n++) begin
      group_t g;
      g.plane = 0;
      g.first = (n == 0);
      for (int l = 0; l < LANES; l++) begin
        g.c0[l] = 64 * (n % 4) + 3 + l;
        g.c1[l] = g.c0[l] + 1;
        g.r0[l] = 16 * (n % 4) + 1 + (n / 4) % 8;
      end
      issue_queue.push_back(g);
    end
    for (int n = 0; n < 8; n++) begin
      group_t g;
      g.plane = 0;
      g.first = (n == 0);
      for (int l = 0; l < LANES; l++) begin
        g.c0[l] = 5 + l;
        g.c1[l] = g.c0[l] + 1;
        g.r0[l] = 66 + n;
      end
      issue_queue.push_back(g);
    end
    p.plane = 0;
    p.col[0] = longint'(2) << 16;
    p.col[1] = longint'(10) << 16;
    p.col[2] = longint'(2) << 16;
    p.col[3] = longint'(10) << 16;
    p.row[0] = longint'(68) << 16;
    p.row[1] = longint'(68) << 16;
    p.row[2] = longint'(74) << 16;
    p.row[3] = longint'(74) << 16;
    prefetch_queue.push_back(p);
  endtask

  task automatic start_frame();
    @(posedge clk);
    frame_start <= 1'b1;
    cfg_width <= 13'(width);
    cfg_src_y <= 34'(BASE_Y >> 6);
    cfg_src_c <= 34'(BASE_C >> 6);
    cfg_src_stride <= 18'(stride >> 6);
    @(posedge clk);
    frame_start <= 1'b0;
  endtask

  task automatic wait_done(int limit);
    int waited;
    waited = 0;
    while ((issue_queue.size() > 0 || check_queue.size() > 0 || !rd_idle || pf_valid ||
            (prefetch_on != 0 && prefetch_queue.size() > 0)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $error("time-out: %0d groups to issue, %0d to check", issue_queue.size(), check_queue.size());
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "unit";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    width = 256;
    latency_min = 20;
    latency_max = 60;
    full_percent = 0;
    bubble_percent = 10;
    prefetch_on = 1;
    error_burst = -1;
    frames = 1;
    picture_seed = 11;
    case (test)
      "wide": width = 7680;
      "writer_full": full_percent = 20;
      "stale_way": begin
        prefetch_on = 0;
        latency_min = 80;
        latency_max = 150;
        bubble_percent = 0;
      end
      "errors": error_burst = 5;
      "frames": frames = 2;
      "evict": prefetch_on = 0;
      default: begin
      end
    endcase
    stride = ((2 * width + 63) / 64) * 64 + 128;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int frame = 0; frame < frames && test != "reset"; frame++) begin
      picture_seed = 11 + 100 * frame;
      prefetch_credit = (test == "drop") ? 0 : 1;
      start_frame();
      case (test)
        "seam": run_frame(0, 1, width / 32 - 2, 3, 2);
        "pole": run_frame(0, 1, 0, 3, 2);
        "south": run_frame(width / 64 - 1, 1, 2, 2, 2);
        "wide": run_frame(0, 1, width / 32 - 2, 2, 1);
        "roll": run_frame(1, 1, 2, 2, 2);
        "writer_full": run_frame(1, 1, 2, 2, 2);
        "evict": run_frame(1, 1, 0, 3, 2);
        "crowd": run_frame(0, 1, 0, 3, 2);
        "drop": run_drop();
        default: run_frame(0, 1, 0, 3, 2);
      endcase
      wait_done(200000);
    end

    // core reset in mid-traffic: the source interface is reset with the core, and a new frame
    // starts in the first cycle after the reset
    if (test == "reset") begin
      picture_seed = 77;
      start_frame();
      run_frame(0, 1, 0, 3, 2);
      while (groups_done < 150) begin
        @(posedge clk);
      end
      rst_n <= 1'b0;
      repeat (4) begin
        @(posedge clk);
        if (arvalid !== 1'b0 || rready !== 1'b0) begin
          $error("a read handshake is offered in reset");
          errors++;
        end
      end
      issue_queue.delete();
      check_queue.delete();
      prefetch_queue.delete();
      bursts.delete();
      beat_index = 0;
      served = '0;
      rst_n <= 1'b1;
      picture_seed = 78;
      frame_start <= 1'b1;
      prefetch_credit = 1;
      run_frame(1, 1, 0, 3, 2);
      @(posedge clk);
      frame_start <= 1'b0;
      wait_done(200000);
    end

    if (test == "errors" && rd_err_events != 2) begin
      $error("%0d read error events, expected 2", rd_err_events);
      errors++;
    end
    if (test == "stale_way" && other_way_fills == 0) begin
      $error("no demand fill landed in another way than the first read");
      errors++;
    end
    $display("FIGURE north_groups %0d south_groups %0d seam_groups %0d prefetch_tiles %0d prefetch_drops %0d",
             pole_groups, south_groups, seam_groups, prefetch_tiles, prefetch_drops);
    $display("FIGURE other_way_fills %0d read_errors %0d", other_way_fills, rd_err_events);
    $display("FIGURE groups %0d reads %0d stall_cycles %0d split_cycles %0d bursts %0d peak_outstanding %0d cycles %0d",
             groups_done, reads, stall_cycles, split_cycles, burst_count, outstanding_peak, cycle);
    if ((test == "pole" && pole_groups == 0) || (test == "south" && south_groups == 0) ||
        (test == "seam" && seam_groups == 0) || ((test == "pole" || test == "roll") && split_cycles == 0) ||
        (test == "drop" && prefetch_drops == 0)) begin
      $error("the case was not reached");
      errors++;
    end
    // at unit scale, across the seam and at the poles every group fits one bank read
    if ((test == "unit" || test == "seam" || test == "south" || test == "wide" || test == "stale_way") && reads != groups_done) begin
      $error("%0d reads for %0d groups", reads, groups_done);
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS %s", test);
    end else begin
      $display("TEST FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $display("TEST FAIL %s: watchdog", test);
    $finish;
  end

endmodule
