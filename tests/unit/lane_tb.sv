`timescale 1ns/1ps

module lane_tb;

  parameter int LANES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.4705 clk = ~clk;

  // run settings
  int width = 256;
  int grid_kind = 0;
  int seed = 7;
  int stall_pct = 0;
  int split_pct = 0;
  int pf_pct = 100;
  int frames = 1;
  int dump = 0;
  int errors = 0;
  int checked_c3 = 0;
  int checked_out = 0;
  int reads = 0;
  int split_groups = 0;

  // grid in Q16.16, at most W = 1024
  longint grid_c [0:16][0:32];
  longint grid_r [0:16][0:32];
  int columns;
  int block_rows;
  int lcg;

  function automatic int next_random();
    lcg = lcg * 1103515245 + 12345;
    return (lcg >>> 8) & 32'hffff;
  endfunction

  function automatic void make_grid(input int kind);
    longint wp = longint'(width) <<< 16;
    longint hp = longint'(width / 2) <<< 16;
    for (int gr = 0; gr <= block_rows; gr++) begin
      for (int gc = 0; gc <= columns; gc++) begin
        longint c;
        longint r;
        c = longint'(gc * 32) <<< 16;
        r = longint'(gr * 32) <<< 16;
        if (kind == 1) begin
          // yaw that puts the seam inside a block
          c = c + (longint'(width) * 23170) + 24117;
        end else if (kind == 2) begin
          // roll and noise, with rows reaching both poles
          c = c + longint'(gr) * 9 * 65536 + longint'(next_random() % 262144) - 131072 + longint'(width) * 40000;
          r = r + (longint'(gc) - longint'(columns / 2)) * 7 * 65536 + longint'(next_random() % 131072) - 65536;
          if (gr == 0) r = 0;
          if (gr == block_rows) r = hp;
        end
        c = ((c % wp) + wp) % wp;
        if (r < 0) r = 0;
        if (r > hp) r = hp;
        grid_c[gr][gc] = c;
        grid_r[gr][gc] = r;
        if (dump != 0) $display("GRID %0d %0d %0d %0d", gr, gc, c, r);
      end
    end
  endfunction

  // source picture, upper 10 bits of each sample
  function automatic int picture(input int plane, input int row, input int col);
    return (3 * col + 5 * row + 17 * ((col >> 3) ^ (row >> 3)) + 256 * plane + seed) & 1023;
  endfunction

  function automatic int fetch(input int plane, input int row, input int col);
    int height = plane ? width / 4 : width / 2;
    if (row == -1) return picture(plane, 0, (col + width / 2) % width);
    if (row == height) return picture(plane, height - 1, (col + width / 2) % width);
    if (row < -1 || row > height) return 0;
    return picture(plane, row, col);
  endfunction

  function automatic longint wrapd(input longint v);
    longint wp = longint'(width) <<< 16;
    return (((v + wp / 2) % wp) + wp) % wp - wp / 2;
  endfunction

  function automatic longint blend(input longint a, input longint b, input longint e, input longint s, input longint se);
    longint left = b * s;
    longint right = (64 - b) * e + b * se;
    return (64 - a) * left + a * right;
  endfunction

  // reference lane, written from the formulas of the lane coordinate and filter
  function automatic void reference(input int plane, input int bx, input int by, input int s,
                                    output int c0, output int c1, output int r0, output int out);
    longint cnw = grid_c[by][bx];
    longint rnw = grid_r[by][bx];
    longint dce = wrapd(grid_c[by][bx + 1] - cnw);
    longint dcs = wrapd(grid_c[by + 1][bx] - cnw);
    longint dcse = wrapd(grid_c[by + 1][bx + 1] - cnw);
    longint dre = grid_r[by][bx + 1] - rnw;
    longint drs = grid_r[by + 1][bx] - rnw;
    longint drse = grid_r[by + 1][bx + 1] - rnw;
    longint a;
    longint b;
    longint x;
    longint y;
    longint px;
    longint py;
    longint ix;
    longint iy;
    int fx;
    int fy;
    int comp;
    int span;
    longint h0;
    longint h1;
    longint v;
    if (plane == 0) begin
      a = 2 * (s % 32) + 1;
      b = 2 * (s / 32) + 1;
      comp = 0;
    end else begin
      a = 4 * ((s % 32) / 2) + 1;
      b = 4 * (s / 32) + 2;
      comp = s % 2;
    end
    x = cnw + (blend(a, b, dce, dcs, dcse) >>> 12);
    y = rnw + (blend(a, b, dre, drs, drse) >>> 12);
    if (plane == 0) begin
      px = x - 32768;
      py = y - 32768;
    end else begin
      px = (x >>> 1) - 16384;
      py = (y >>> 1) - 32768;
    end
    ix = px >>> 16;
    iy = py >>> 16;
    fx = int'((px >>> 10) & 63);
    fy = int'((py >>> 10) & 63);
    span = plane ? width / 2 : width;
    c0 = int'(((ix % span) + span) % span);
    c1 = int'((((ix + 1) % span) + span) % span);
    if (plane == 1) begin
      c0 = 2 * c0 + comp;
      c1 = 2 * c1 + comp;
    end
    r0 = int'(iy);
    h0 = fetch(plane, r0, c0) * (64 - fx) + fetch(plane, r0, c1) * fx;
    h1 = fetch(plane, r0 + 1, c0) * (64 - fx) + fetch(plane, r0 + 1, c1) * fx;
    v = h0 * (64 - fy) + h1 * fy;
    out = int'((v + 2048) >>> 12);
    if (dump != 0) begin
      $display("SAMPLE %0d %0d %0d %0d %0d %0d %0d %0d %0d", plane, bx, by, s, c0, c1, r0, fx, out);
    end
  endfunction

  // rotation cache macros
  logic         rc0_ce;
  logic         rc0_we;
  logic [7:0]   rc0_addr;
  logic [127:0] rc0_wd;
  logic [127:0] rc0_rd;
  logic         rc1_ce;
  logic         rc1_we;
  logic [7:0]   rc1_addr;
  logic [127:0] rc1_wd;
  logic [127:0] rc1_rd;
  logic [127:0] rcache0 [256];
  logic [127:0] rcache1 [256];

  always @(posedge clk) begin
    rc0_rd <= rc0_ce ? rcache0[rc0_addr] : 'x;
    rc1_rd <= rc1_ce ? rcache1[rc1_addr] : 'x;
    if (rc0_ce && rc0_we) rcache0[rc0_addr] <= rc0_wd;
    if (rc1_ce && rc1_we) rcache1[rc1_addr] <= rc1_wd;
  end

  // grid mapper stand-in, one word a cycle when the row's slot is free
  logic [1:0]   rc_we;
  logic [7:0]   rc_addr;
  logic [127:0] rc_wdata;
  logic [1:0]   rc_gnt;
  logic [7:0]   rows_written;
  logic [7:0]   block_rows_done;
  int map_row;
  int map_word;
  logic frame_start;

  function automatic logic [127:0] grid_word(input int gr, input int w);
    logic [127:0] word = '0;
    for (int h = 0; h < 2; h++) begin
      int gc = 2 * w + h;
      if (gc <= columns) begin
        word[64 * h +: 32] = grid_c[gr][gc][31:0];
        word[64 * h + 32 +: 32] = grid_r[gr][gc][31:0];
      end
    end
    return word;
  endfunction

  always_comb begin
    rc_we = '0;
    rc_addr = 8'(128 * ((map_row >> 1) & 1) + map_word);
    rc_wdata = grid_word(map_row, map_word);
    if (map_row <= block_rows && (map_row < 4 || int'(block_rows_done) >= map_row - 3)) begin
      rc_we[map_row % 2] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || frame_start) begin
      map_row <= 0;
      map_word <= 0;
      rows_written <= '0;
    end else if ((rc_we & rc_gnt) != 2'b00 && (next_random() % 4 != 0)) begin
      if (map_word == columns / 2) begin
        map_word <= 0;
        map_row <= map_row + 1;
        rows_written <= rows_written + 8'd1;
      end else begin
        map_word <= map_word + 1;
      end
    end
  end

  // sequencer and lanes
  logic                 cmd_start;
  logic                 core_busy;
  logic                 ev_done;
  logic                 en_up;
  logic                 en_dn;
  logic                 g_valid;
  logic                 g_plane;
  logic                 g_first;
  logic [9:0]           g_s0;
  logic [12:0]          g_width;
  logic [1:0][43:0]     c1_rx;
  logic [1:0][37:0]     c1_sx;
  logic [1:0][43:0]     c1_ry;
  logic [1:0][37:0]     c1_sy;
  logic                 c3_valid;
  logic                 c3_plane;
  logic                 c3_first;
  logic                 pf_valid;
  logic                 pf_ready;
  logic                 pf_plane;
  logic [3:0][31:0]     pf_c;
  logic [3:0][31:0]     pf_r;
  logic                 wr_idle;
  logic [LANES-1:0][12:0] c3_c0;
  logic [LANES-1:0][12:0] c3_c1;
  logic [LANES-1:0][12:0] c3_r0;
  logic [639:0]         brr_data;
  logic [LANES-1:0]     brr_mask;
  logic                 brr_last;
  logic                 brr_valid;
  logic [LANES-1:0]     out_valid;
  logic [LANES-1:0][9:0] out_data;

  oleron_seq #(.LANES(LANES)) u_seq (
    .clk(clk), .rst_n(rst_n), .cmd_start(cmd_start), .cfg_width(13'(width)),
    .frame_start(frame_start), .core_busy(core_busy), .ev_done(ev_done),
    .rows_written(rows_written), .block_rows_done(block_rows_done),
    .rc_we(rc_we), .rc_addr(rc_addr), .rc_wdata(rc_wdata), .rc_gnt(rc_gnt),
    .rc0_ce(rc0_ce), .rc0_we(rc0_we), .rc0_addr(rc0_addr), .rc0_wd(rc0_wd), .rc0_rd(rc0_rd),
    .rc1_ce(rc1_ce), .rc1_we(rc1_we), .rc1_addr(rc1_addr), .rc1_wd(rc1_wd), .rc1_rd(rc1_rd),
    .en_up(en_up), .g_valid(g_valid), .g_plane(g_plane), .g_first(g_first), .g_s0(g_s0),
    .g_width(g_width), .c1_rx(c1_rx), .c1_sx(c1_sx), .c1_ry(c1_ry), .c1_sy(c1_sy),
    .c3_valid(c3_valid), .c3_plane(c3_plane), .c3_first(c3_first),
    .pf_valid(pf_valid), .pf_ready(pf_ready), .pf_plane(pf_plane), .pf_c(pf_c), .pf_r(pf_r),
    .wr_idle(wr_idle), .rd_idle(1'b1)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    oleron_lane #(.LANES(LANES), .LANE(l)) u_lane (
      .clk(clk), .rst_n(rst_n), .en_up(en_up), .en_dn(en_dn),
      .g_plane(g_plane), .g_s0(g_s0), .g_width(g_width),
      .c1_rx(c1_rx), .c1_sx(c1_sx), .c1_ry(c1_ry), .c1_sy(c1_sy),
      .c3_c0(c3_c0[l]), .c3_c1(c3_c1[l]), .c3_r0(c3_r0[l]),
      .brr_data(brr_data), .brr_mask(brr_mask), .brr_last(brr_last), .brr_valid(brr_valid),
      .out_valid(out_valid[l]), .out_data(out_data[l])
    );
  end

  // expected groups in frame order
  typedef struct {
    int plane;
    int bx;
    int by;
    int s0;
    int count;
  } group_t;

  group_t expect_c3 [$];
  group_t expect_out [$];
  group_t expect_pf [$];

  task automatic queue_frame();
    for (int by = 0; by < block_rows; by++) begin
      for (int plane = 0; plane < 2; plane++) begin
        for (int bx = 0; bx < columns; bx++) begin
          int size = plane ? 512 : 1024;
          group_t blk = '{plane, bx, by, 0, 0};
          expect_pf.push_back(blk);
          for (int s0 = 0; s0 < size; s0 += LANES) begin
            group_t g = '{plane, bx, by, s0, (size - s0 < LANES) ? size - s0 : LANES};
            expect_c3.push_back(g);
          end
        end
      end
    end
  endtask

  assign wr_idle = expect_c3.size() == 0 && expect_out.size() == 0;

  // tile cache and gather stand-in: c4, c5 with window splits, c6, bank read register
  typedef struct {
    logic valid;
    int   plane;
    int   c0 [LANES];
    int   c1 [LANES];
    int   r0 [LANES];
  } slot_t;

  slot_t c4_slot;
  slot_t c5_slot;
  logic [LANES-1:0] served;
  logic stall;
  int   read_ws;
  int   read_rs;
  logic [LANES-1:0] read_mask;
  logic read_last;
  logic c6_valid;
  int   c6_ws;
  int   c6_rs;
  int   c6_plane;
  logic [LANES-1:0] c6_mask;
  logic c6_last;
  int   force_single;
  int   row_offset;

  function automatic int distance(input int from, input int to);
    return ((to - from) % width + width) % width;
  endfunction

  always_comb begin
    int lead = -1;
    read_mask = '0;
    read_ws = 0;
    read_rs = 0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!served[l]) lead = l;
    end
    if (c5_slot.valid && lead >= 0) begin
      read_ws = c5_slot.c0[lead] & ~7;
      read_rs = c5_slot.r0[lead] - row_offset;
      for (int l = 0; l < LANES; l++) begin
        if (!served[l] && distance(read_ws, c5_slot.c0[l]) <= 15 && distance(read_ws, c5_slot.c1[l]) <= 15
            && c5_slot.r0[l] >= read_rs && c5_slot.r0[l] <= read_rs + 2 && (force_single == 0 || l == lead)) begin
          read_mask[l] = 1'b1;
        end
      end
    end
    read_last = (served | read_mask) == '1;
  end

  assign en_dn = ~stall;
  assign en_up = ~stall & (~c5_slot.valid | read_last);

  function automatic logic [639:0] bank_read(input int plane, input int ws, input int rs);
    logic [639:0] data = '0;
    for (int rr = 0; rr < 4; rr++) begin
      int row = rs + (((rr - rs) % 4) + 4) % 4;
      for (int k = 0; k < 16; k++) begin
        int col = (ws + k) % width;
        int bank = 2 * rr + ((col >> 3) & 1);
        data[(8 * bank + (col & 7)) * 10 +: 10] = 10'(fetch(plane, row, col));
      end
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      c4_slot.valid <= 1'b0;
      c5_slot.valid <= 1'b0;
      c6_valid <= 1'b0;
      brr_valid <= 1'b0;
      served <= '0;
      stall <= 1'b0;
      force_single <= 0;
      row_offset <= 0;
    end else begin
      stall <= (next_random() % 100) < stall_pct;
      force_single <= ((next_random() % 100) < split_pct) ? 1 : 0;
      row_offset <= ((next_random() % 100) < split_pct) ? next_random() % 3 : 0;
      if (en_up) begin
        c4_slot.valid <= c3_valid;
        c4_slot.plane <= int'(c3_plane);
        for (int l = 0; l < LANES; l++) begin
          c4_slot.c0[l] <= int'(c3_c0[l]);
          c4_slot.c1[l] <= int'(c3_c1[l]);
          c4_slot.r0[l] <= int'($signed(c3_r0[l]));
        end
        c5_slot <= c4_slot;
        served <= '0;
      end else if (en_dn) begin
        served <= served | read_mask;
      end
      if (en_dn) begin
        c6_valid <= c5_slot.valid;
        c6_ws <= read_ws;
        c6_rs <= read_rs;
        c6_plane <= c5_slot.plane;
        c6_mask <= read_mask;
        c6_last <= read_last;
        brr_valid <= c6_valid;
        brr_mask <= c6_mask;
        brr_last <= c6_last;
        brr_data <= c6_valid ? bank_read(c6_plane, c6_ws, c6_rs) : 'x;
        if (c5_slot.valid) begin
          reads <= reads + 1;
          if (!read_last || served != '0) split_groups <= split_groups + (served == '0 ? 1 : 0);
        end
      end
    end
  end

  // checks at c3 and at the output
  always @(posedge clk) begin
    if (rst_n && en_up && c3_valid) begin
      group_t g;
      if (expect_c3.size() == 0) begin
        $error("group at c3 beyond the frame");
        errors++;
      end else begin
        g = expect_c3.pop_front();
        if (c3_plane != 1'(g.plane) || c3_first != (g.s0 == 0)) begin
          $error("c3 plane/first wrong at block %0d,%0d s0 %0d", g.bx, g.by, g.s0);
          errors++;
        end
        for (int l = 0; l < LANES; l++) begin
          int c0;
          int c1;
          int r0;
          int out;
          reference(g.plane, g.bx, g.by, (l < g.count) ? g.s0 + l : g.s0, c0, c1, r0, out);
          if (int'(c3_c0[l]) != c0 || int'(c3_c1[l]) != c1 || int'($signed(c3_r0[l])) != r0) begin
            $error("c3 lane %0d plane %0d block %0d,%0d s %0d: got %0d %0d %0d, expected %0d %0d %0d",
                   l, g.plane, g.bx, g.by, g.s0 + l, c3_c0[l], c3_c1[l], $signed(c3_r0[l]), c0, c1, r0);
            errors++;
          end
          checked_c3++;
        end
        expect_out.push_back(g);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && en_dn && out_valid[0]) begin
      group_t g;
      if (out_valid != '1) begin
        $error("lanes disagree on out_valid");
        errors++;
      end
      if (expect_out.size() == 0) begin
        $error("output group not expected");
        errors++;
      end else begin
        g = expect_out.pop_front();
        for (int l = 0; l < g.count; l++) begin
          int c0;
          int c1;
          int r0;
          int out;
          reference(g.plane, g.bx, g.by, g.s0 + l, c0, c1, r0, out);
          if (int'(out_data[l]) != out) begin
            $error("sample lane %0d plane %0d block %0d,%0d s %0d: got %0d, expected %0d",
                   l, g.plane, g.bx, g.by, g.s0 + l, out_data[l], out);
            errors++;
          end
          checked_out++;
        end
      end
    end
  end

  // prefetch descriptors: every block once, in order
  always @(posedge clk) begin
    if (!rst_n) begin
      pf_ready <= 1'b0;
    end else begin
      pf_ready <= (next_random() % 100) < pf_pct;
      if (pf_valid && pf_ready) begin
        group_t b;
        if (expect_pf.size() == 0) begin
          $error("prefetch beyond the frame");
          errors++;
        end else begin
          b = expect_pf.pop_front();
          if (pf_plane != 1'(b.plane)
              || pf_c[0] != grid_c[b.by][b.bx][31:0] || pf_c[1] != grid_c[b.by][b.bx + 1][31:0]
              || pf_c[2] != grid_c[b.by + 1][b.bx][31:0] || pf_c[3] != grid_c[b.by + 1][b.bx + 1][31:0]
              || pf_r[0] != grid_r[b.by][b.bx][31:0] || pf_r[1] != grid_r[b.by][b.bx + 1][31:0]
              || pf_r[2] != grid_r[b.by + 1][b.bx][31:0] || pf_r[3] != grid_r[b.by + 1][b.bx + 1][31:0]) begin
            $error("prefetch descriptor wrong for block %0d,%0d plane %0d", b.bx, b.by, b.plane);
            errors++;
          end
        end
      end
    end
  end

  initial begin
    int cycles;
    int kinds [2];
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("grid=%d", grid_kind));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("split=%d", split_pct));
    void'($value$plusargs("pf=%d", pf_pct));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("dump=%d", dump));
    lcg = seed;
    columns = width / 32;
    block_rows = width / 64;
    kinds[0] = grid_kind;
    kinds[1] = (grid_kind + 1) % 3;
    cmd_start = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int frame = 0; frame < frames; frame++) begin
      make_grid(kinds[frame % 2]);
      queue_frame();
      cmd_start <= 1'b1;
      @(posedge clk);
      cmd_start <= 1'b0;
      cycles = 0;
      while (!ev_done && cycles < 2000000) begin
        @(posedge clk);
        cycles++;
      end
      if (!ev_done) begin
        $error("frame %0d did not finish", frame);
        errors++;
      end
      if (expect_c3.size() != 0 || expect_out.size() != 0 || expect_pf.size() != 0) begin
        $error("frame %0d left %0d groups, %0d outputs, %0d prefetches", frame,
               expect_c3.size(), expect_out.size(), expect_pf.size());
        errors++;
      end
      $display("frame %0d: W %0d grid %0d, %0d cycles, %0d reads, %0d split groups", frame, width,
               kinds[frame % 2], cycles, reads, split_groups);
      @(posedge clk);
      if (core_busy) begin
        $error("core_busy still high after ev_done");
        errors++;
      end
    end
    $display("checked %0d c3 lane values and %0d samples, %0d errors", checked_c3, checked_out, errors);
    if (errors == 0 && checked_out > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
