module tb_prefetch_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         arvalid,
  input logic         arready,
  input logic [39:0]  araddr,
  input logic         rvalid,
  input logic         rready,
  input logic         awvalid,
  input logic         awready,
  input logic [39:0]  awaddr,
  input logic         csr_req,
  input logic         csr_we,
  input logic [11:0]  csr_addr,
  input logic [31:0]  csr_wdata
);

  import tb_pkg::*;

  localparam longint TURN = 64'd1 << 28;
  localparam longint HALF_TURN = 64'd1 << 27;
  localparam longint QUARTER_TURN = 64'd1 << 26;
  localparam longint GAIN_INVERSE = 652032874;
  localparam longint GAIN = 1768195363;
  localparam longint ATAN [24] = '{
    33554432, 19808338, 10466182, 5312797, 2666708, 1334654, 667490, 333765,
    166885, 83443, 41722, 20861, 10430, 5215, 2608, 1304,
    652, 326, 163, 81, 41, 20, 10, 5
  };

  function automatic longint wrap_angle(longint value);
    return ((value + HALF_TURN) & (TURN - 1)) - HALF_TURN;
  endfunction

  function automatic void rot(longint theta, output longint x, output longint y);
    longint z;
    bit     negate;
    theta = wrap_angle(theta);
    negate = theta[27] != theta[26];
    z = negate ? wrap_angle(theta + HALF_TURN) : theta;
    x = GAIN_INVERSE;
    y = 0;
    for (int i = 0; i < 24; i++) begin
      longint x_next;
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ATAN[i];
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ATAN[i];
      end
      x = x_next;
    end
    if (negate) begin
      x = -x;
      y = -y;
    end
  endfunction

  function automatic void vec(longint x_in, longint y_in, output longint angle, output longint radius);
    longint x;
    longint y;
    longint z;
    x = x_in;
    y = y_in;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = HALF_TURN;
    end
    for (int i = 0; i < 24; i++) begin
      longint x_next;
      if (y < 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ATAN[i];
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ATAN[i];
      end
      x = x_next;
    end
    angle = wrap_angle(z);
    radius = x;
  endfunction

  // grid points of the frame, from the correction matrix of its case
  int     width = 0;
  int     ncols = 0;
  int     nrows = 0;
  longint grid_col [];
  longint grid_row [];

  function automatic void rotate(longint d [3], output longint e [3]);
    for (int r = 0; r < 3; r++) begin
      e[r] = (longint'(frame_matrix[3 * r]) * d[0] + longint'(frame_matrix[3 * r + 1]) * d[1]
              + longint'(frame_matrix[3 * r + 2]) * d[2]) >>> 16;
    end
  endfunction

  function automatic void build_grid();
    longint step;
    step = (64'd1 << 32) / ncols;
    grid_col = new[(ncols + 1) * (nrows + 1)];
    grid_row = new[(ncols + 1) * (nrows + 1)];
    for (int gr = 0; gr <= nrows; gr++) begin
      longint lat;
      longint lat_in;
      longint cos_lat;
      longint sin_lat;
      lat = (gr == 0) ? QUARTER_TURN : (gr == nrows) ? -QUARTER_TURN : QUARTER_TURN - ((gr * step) >> 4);
      lat_in = (gr == 0) ? QUARTER_TURN - (step >> 10) : (gr == nrows) ? -QUARTER_TURN + (step >> 10) : lat;
      rot(lat, cos_lat, sin_lat);
      for (int gc = 0; gc <= ncols; gc++) begin
        longint lon;
        longint cos_lon;
        longint sin_lon;
        longint d [3];
        longint e [3];
        longint lon_out;
        longint radius;
        longint lat_raw;
        longint unused;
        lon = wrap_angle(((gc * step) >> 4) - HALF_TURN);
        rot(lon, cos_lon, sin_lon);
        d[0] = (cos_lat * cos_lon) >>> 30;
        d[1] = (cos_lat * sin_lon) >>> 30;
        d[2] = sin_lat;
        rotate(d, e);
        vec(e[0], e[1], lon_out, radius);
        vec(radius, (e[2] * GAIN) >>> 30, lat_raw, unused);
        if (lat_raw > QUARTER_TURN) lat_raw = QUARTER_TURN;
        if (lat_raw < -QUARTER_TURN) lat_raw = -QUARTER_TURN;
        if (lat_in != lat) begin
          longint cos_in;
          longint sin_in;
          rot(lat_in, cos_in, sin_in);
          d[0] = (cos_in * cos_lon) >>> 30;
          d[1] = (cos_in * sin_lon) >>> 30;
          d[2] = sin_in;
          rotate(d, e);
          vec(e[0], e[1], lon_out, unused);
        end
        grid_col[gr * (ncols + 1) + gc] = ((((lon_out + HALF_TURN) % TURN + TURN) % TURN) * width) >> 12;
        grid_row[gr * (ncols + 1) + gc] = ((QUARTER_TURN - lat_raw) * width) >> 12;
      end
    end
  endfunction

  // tap box of block q in processing order, before the prefetcher clips it to 16 x 4 tiles, because
  // demand and lookahead fills may lie outside the clipped box
  function automatic bit in_box(int q, int plane, int tc, int tr);
    int by;
    int pass;
    int bx;
    int points [4];
    int col [4];
    int row [4];
    int col_low;
    int col_high;
    int row_low;
    int row_high;
    int first_col;
    int last_col;
    int first_row;
    int last_row;
    int tc_first;
    int count;
    int tr_first;
    int tr_last;
    int plane_tile_rows;

    if (q < 0 || q >= 2 * ncols * nrows) return 0;
    by = q / (2 * ncols);
    pass = (q / ncols) % 2;
    bx = q % ncols;
    if (pass != plane) return 0;
    points = '{by * (ncols + 1) + bx, by * (ncols + 1) + bx + 1, (by + 1) * (ncols + 1) + bx,
               (by + 1) * (ncols + 1) + bx + 1};
    for (int i = 0; i < 4; i++) begin
      col[i] = int'((grid_col[points[i]] >> 16) & 13'h1fff);
      row[i] = int'((grid_row[points[i]] >> 16) & 13'h1fff);
    end
    col_low = 0;
    col_high = 0;
    row_low = row[0];
    row_high = row[0];
    for (int i = 1; i < 4; i++) begin
      int relative;
      relative = col[i] - col[0];
      if (relative >= width / 2) relative -= width;
      else if (relative < -width / 2) relative += width;
      if (relative < col_low) col_low = relative;
      if (relative > col_high) col_high = relative;
      if (row[i] < row_low) row_low = row[i];
      if (row[i] > row_high) row_high = row[i];
    end
    if (plane == 0) begin
      first_col = col[0] + col_low - 1;
      last_col = col[0] + col_high + 1;
      first_row = row_low - 1;
      last_row = row_high + 1;
      plane_tile_rows = width / 32;
    end else begin
      first_col = col[0] + col_low - 2;
      last_col = col[0] + col_high + 3;
      first_row = (row_low >>> 1) - 1;
      last_row = (row_high >>> 1) + 1;
      plane_tile_rows = width / 64;
    end
    tc_first = first_col >>> 4;
    count = (last_col >>> 4) - tc_first + 1;
    if (count > width / 16) count = width / 16;
    tr_first = first_row >>> 4;
    if (tr_first < -1) tr_first = -1;
    tr_last = last_row >>> 4;
    if (tr_last > plane_tile_rows) tr_last = plane_tile_rows;
    return tr >= tr_first && tr <= tr_last && ((tc - tc_first) % (width / 16) + width / 16) % (width / 16) < count;
  endfunction

  // Fetch-once check (Tile cache, Fills and replacement). It is made on a frame whose correction is a
  // pure yaw (a rotation about the polar axis) at W = 256. There a pass (the blocks of one plane in one
  // block row) taps the same rows in every block, the prefetcher's boxes of the pass lie in at most four
  // tile rows, and the 16 tile columns of those rows fall one to a set for each value of tc[3:2], so
  // every set can hold every tile of the pass's boxes at once. A tile that the pass taps and that was
  // fetched after the pass's first output write is touched (filled or hit) after every tile of earlier
  // passes was last touched, so a correct least-recently-used choice, or a free way, always takes a
  // tile of another pass or one of the boxes that no block taps before it takes such a tile, and the
  // pass never fetches it again. A tile fetched before that write, by the prefetch of the pass's first
  // block, may be older than the tiles that the previous pass's last block still hits; the first block
  // touches it if it taps it, and until then the walk marks keep the prefetch of the second block off
  // it, while no demand or lookahead fill is needed for a tile that the first block's prefetch brought.
  // Excused therefore: a second fetch of a tile that was first fetched before that write and that the
  // first block does not tap (it may wait untouched until a later block, the last one across the seam,
  // taps it), and any fetch of a tile that lies in a box but that no block of the pass taps.
  localparam int PASSES_MAX = 16;
  bit     once_frame = 1'b0;
  bit     written_any = 1'b0;
  bit     pass_taps [int];
  bit     first_block_taps [int];
  int     fetch_pass [int];
  bit     fetch_early [int];
  int     once_checked = 0;
  int     once_frames = 0;

  // Replacement check (Tile cache, Fills and replacement), on the same frames. Every allocation of a
  // tile starts a fill at the read address port, in allocation order, so the fills of each set are
  // seen there. The least-recently-used state of a set ranks its four ways: a touched way (hit by a
  // lookup, or allocated) becomes the youngest, and the ways younger than it age by one. A way that
  // is not touched while four other tiles of its set are allocated is therefore the oldest from the
  // third of them on, and the fourth replaces it unless it is pending, used by the current block,
  // marked by one of the last two walks or hit by the held group; a later one replaces it then.
  // The bench sees no lookup, so it bounds them by the output writes: the lanes look up block by
  // block in processing order, and the writer issues a row's address only once the row's first beat
  // is in its write buffer (Output writes), so every lookup of block q is made before the first
  // address of block q + 1, and the write buffer and the lanes hold less than a block, so no lookup
  // runs more than LOOKUP_AHEAD blocks beyond the last block addressed. A lookup touches the tiles
  // of its bank read window, which may reach one tile beyond the block's tap box in column and row,
  // so a tile is taken as possibly touched by every block whose widened box holds it. A walk marks
  // only tiles of its block's box, and its marks are cleared when the prefetcher accepts the block
  // two later; the sequencer reads the corners of a block, and so lets the lanes start it, only
  // once the prefetcher has accepted the block before it. A tile is therefore taken as replaceable
  // only once the block three after the last block that may touch or mark it has been addressed,
  // which also clears the used marks. An allocation is made after the fill unit has accepted the tile before it, which it
  // does only once the tile before that has started its bursts, so it lies between the start of the
  // fill two before it and the start of its own. A tile is no longer pending once eight beats have
  // arrived after its last, since the beat buffer's entry for its bank has then been written.
  // Once the fills show that a tile has been replaced, a block that taps it must fetch it again
  // before the next block is addressed, since its lookup misses and the data must arrive first.
  localparam int LOOKUP_AHEAD = 2;
  bit     block_taps [int];
  int     replace_count [int];
  int     replace_seen [int];
  int     replace_near [int];
  int     replace_fill [int];
  int     replace_low [int];
  bit     replaced [int];
  int     set_tiles [16][$];
  int     fill_block [int];
  int     fill_beats [int];
  int     fills = 0;
  int     replace_found = 0;
  int     replace_fetched = 0;

  function automatic int tile_id(int plane, int tc, int tr);
    return (plane * 64 + (tr + 1)) * 64 + tc;
  endfunction

  function automatic int tile_set(int tc, int tr);
    return (((tr & 3) ^ ((tc >> 2) & 3)) << 2) | (tc & 3);
  endfunction

  // block q may look up the tile, as a tap or as part of a bank read window
  function automatic bit may_touch(int q, int plane, int tc, int tr);
    for (int dr = -1; dr <= 1; dr++) begin
      for (int dc = -1; dc <= 1; dc++) begin
        if (in_box(q, plane, tc + dc, tr + dr)) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the fill of a tile starts at the read address port: count it against the other tiles of its set
  function automatic void check_replace(int plane, int tc, int tr, int tile);
    int id;
    int set;
    int low;
    int high;
    int earliest;
    id = tile_id(plane, tc, tr);
    set = tile_set(tc, tr);
    high = written_block + LOOKUP_AHEAD;
    earliest = fills - 2;
    low = fill_block.exists(earliest) ? fill_block[earliest] : 0;
    foreach (set_tiles[set][i]) begin
      int other;
      int other_plane;
      int other_tc;
      int other_tr;
      bit filled;
      other = set_tiles[set][i];
      if (other == id) continue;
      other_plane = other / 4096;
      other_tr = (other / 64) % 64 - 1;
      other_tc = other % 64;
      for (int q = replace_seen[other] + 1; q <= high; q++) begin
        if (may_touch(q, other_plane, other_tc, other_tr) && q > replace_near[other]) replace_near[other] = q;
      end
      replace_seen[other] = high;
      // a block that may touch the tile has made its last lookup once the next block writes
      if (replace_near[other] >= low) begin
        replace_count[other] = 0;
      end else if (replace_near[other] >= replace_low[other]) begin
        replace_count[other] = 1;
      end else begin
        replace_count[other]++;
      end
      replace_low[other] = low;
      filled = fill_beats.exists(earliest) && fill_beats[earliest] >= 32 * (replace_fill[other] + 1) + 8;
      if (replace_count[other] >= 4 && filled && low >= replace_near[other] + 3 && !replaced[other]) begin
        replaced[other] = 1'b1;
        replace_found++;
      end
    end
    if (!replace_count.exists(id)) set_tiles[set].push_back(id);
    if (replaced.exists(id) && replaced[id]) replace_fetched++;
    replace_count[id] = 0;
    replace_seen[id] = low - 1;
    replace_near[id] = -1;
    replace_low[id] = 1 << 30;
    replace_fill[id] = tile;
    replaced[id] = 1'b0;
  endfunction

  // every lookup of block q has been made: a tile that it taps and that was replaced must have been fetched
  function automatic void check_replaced_taps(int q);
    foreach (replaced[id]) begin
      if (replaced[id] && block_taps.exists(q * 16384 + id)) begin
        fail($sformatf("tile (%0d, %0d) of plane %0d, tapped by block %0d, was not fetched again after four fills of its set had replaced it",
                       id % 64, (id / 64) % 64 - 1, id / 4096, q));
      end
    end
  endfunction

  function automatic longint wrap_difference(longint value);
    longint full;
    full = longint'(width) << 16;
    return ((value + full / 2) % full + full) % full - full / 2;
  endfunction

  function automatic int tile_key(int pass, int plane, int tc, int tr);
    return ((pass * 2 + plane) * 64 + (tr + 1)) * 64 + tc;
  endfunction

  // the taps of every sample of every block, as the lanes compute them (Lane coordinate and filter)
  function automatic void build_taps();
    pass_taps.delete();
    first_block_taps.delete();
    block_taps.delete();
    for (int by = 0; by < nrows; by++) begin
      for (int plane = 0; plane < 2; plane++) begin
        for (int bx = 0; bx < ncols; bx++) begin
          longint cnw;
          longint rnw;
          longint dce;
          longint dcs;
          longint dcse;
          longint dre;
          longint drs;
          longint drse;
          int     nw;
          nw = by * (ncols + 1) + bx;
          cnw = grid_col[nw];
          rnw = grid_row[nw];
          dce = wrap_difference(grid_col[nw + 1] - cnw);
          dcs = wrap_difference(grid_col[nw + ncols + 1] - cnw);
          dcse = wrap_difference(grid_col[nw + ncols + 2] - cnw);
          dre = grid_row[nw + 1] - rnw;
          drs = grid_row[nw + ncols + 1] - rnw;
          drse = grid_row[nw + ncols + 2] - rnw;
          for (int index = 0; index < 1024; index++) begin
            longint a;
            longint b;
            int     component;
            longint x;
            longint y;
            longint px;
            longint py;
            longint ix;
            longint iy;
            int     c [2];
            if (plane == 0) begin
              a = 2 * (index % 32) + 1;
              b = 2 * (index / 32) + 1;
              component = 0;
            end else begin
              a = 4 * ((index % 32) / 2) + 1;
              b = 4 * (index / 32) + 2;
              component = index % 2;
            end
            x = cnw + ((((64 - a) * (b * dcs)) + a * ((64 - b) * dce + b * dcse)) >>> 12);
            y = rnw + ((((64 - a) * (b * drs)) + a * ((64 - b) * dre + b * drse)) >>> 12);
            if (plane == 0) begin
              px = x - (64'sd1 <<< 15);
              py = y - (64'sd1 <<< 15);
            end else begin
              px = (x >>> 1) - (64'sd1 <<< 14);
              py = (y >>> 1) - (64'sd1 <<< 15);
            end
            ix = px >>> 16;
            iy = py >>> 16;
            if (plane == 0) begin
              c[0] = int'(((ix % width) + width) % width);
              c[1] = int'((((ix + 1) % width) + width) % width);
            end else begin
              c[0] = 2 * int'(((ix % (width / 2)) + width / 2) % (width / 2)) + component;
              c[1] = 2 * int'((((ix + 1) % (width / 2)) + width / 2) % (width / 2)) + component;
            end
            for (int r = 0; r < 2; r++) begin
              for (int k = 0; k < 2; k++) begin
                int key;
                key = tile_key(by * 2 + plane, plane, c[k] >>> 4, int'((iy + r) >>> 4));
                pass_taps[key] = 1'b1;
                if (bx == 0) first_block_taps[key] = 1'b1;
                key = tile_id(plane, c[k] >>> 4, int'((iy + r) >>> 4));
                if (!block_taps.exists(((by * 2 + plane) * ncols + bx) * 16384 + key)) begin
                  block_taps[((by * 2 + plane) * ncols + bx) * 16384 + key] = 1'b1;
                end
              end
            end
          end
        end
      end
    end
  endfunction

  // the rows of the prefetcher's boxes of each pass, before and after the clip, must fit the argument above
  function automatic bit boxes_fit();
    for (int by = 0; by < nrows; by++) begin
      for (int plane = 0; plane < 2; plane++) begin
        int low;
        int high;
        low = 1000;
        high = -1000;
        for (int tr = -1; tr <= (plane == 0 ? width / 32 : width / 64); tr++) begin
          for (int bx = 0; bx < ncols; bx++) begin
            for (int tc = 0; tc < width / 16; tc++) begin
              if (in_box((by * 2 + plane) * ncols + bx, plane, tc, tr)) begin
                if (tr < low) low = tr;
                if (tr > high) high = tr;
              end
            end
          end
        end
        if (high - low > 3) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit pure_yaw();
    return frame_matrix[2] == 0 && frame_matrix[5] == 0 && frame_matrix[6] == 0 && frame_matrix[7] == 0
           && frame_matrix[8] == 65536;
  endfunction

  // configuration as written, taken at each START
  logic [39:0] written [4] = '{default: '0};
  logic [23:0] written_src_stride = '0;
  logic [23:0] written_dst_stride = '0;
  logic [12:0] written_width = '0;
  logic [39:0] base [4];
  longint      src_stride = 0;
  longint      dst_stride = 0;

  always @(posedge clk) begin
    if (csr_req === 1'b1 && csr_we === 1'b1) begin
      case (csr_addr)
        REG_SRC_Y_LO: written[0][31:0] <= {csr_wdata[31:6], 6'd0};
        REG_SRC_Y_HI: written[0][39:32] <= csr_wdata[7:0];
        REG_SRC_C_LO: written[1][31:0] <= {csr_wdata[31:6], 6'd0};
        REG_SRC_C_HI: written[1][39:32] <= csr_wdata[7:0];
        REG_DST_Y_LO: written[2][31:0] <= {csr_wdata[31:6], 6'd0};
        REG_DST_Y_HI: written[2][39:32] <= csr_wdata[7:0];
        REG_DST_C_LO: written[3][31:0] <= {csr_wdata[31:6], 6'd0};
        REG_DST_C_HI: written[3][39:32] <= csr_wdata[7:0];
        REG_SRC_STRIDE: written_src_stride <= {csr_wdata[23:6], 6'd0};
        REG_DST_STRIDE: written_dst_stride <= {csr_wdata[23:6], 6'd0};
        REG_WIDTH: written_width <= csr_wdata[12:0];
        default: ;
      endcase
    end
  end

  function automatic bit locate(logic [39:0] address, int first, longint stride, int rows [2],
                                output int plane, output int row, output int col);
    for (int p = 0; p < 2; p++) begin
      longint offset;
      offset = longint'(address) - longint'(base[first + p]);
      if (offset >= 0 && offset < longint'(rows[p]) * stride) begin
        plane = p;
        row = int'(offset / stride);
        col = int'(offset % stride);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a tile is fetched for the pass of its plane that the output has reached, or for the next one
  function automatic void check_once(int plane, int tc, int tr);
    int written_pass;
    int pass;
    int key;
    bit early;
    written_pass = written_block / ncols;
    pass = (written_pass % 2 == plane) ? written_pass : written_pass + 1;
    early = !written_any || written_block < pass * ncols;
    key = tile_key(pass, plane, tc, tr);
    if (pass_taps.exists(key)) begin
      once_checked++;
      if (fetch_pass.exists(key) && (!fetch_early[key] || first_block_taps.exists(key))) begin
        fail($sformatf("tile (%0d, %0d) of plane %0d fetched again in the pass of block row %0d, which taps it", tc, tr,
                       plane, pass / 2));
      end
    end
    fetch_pass[key] = pass;
    fetch_early[key] = early;
  endfunction

  longint cycle = 0;
  longint quiet_until = 0;
  longint last_activity = 0;
  bit     start_before = 1'b0;
  bit     frame_known = 1'b0;
  bit     burst_waiting = 1'b0;
  int     bursts = 0;
  int     beats = 0;
  int     written_block = 0;
  int     first_row = 0;
  int     first_col = 0;
  int     first_plane = 0;
  int     tiles_checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n !== 1'b1) begin
      quiet_until <= cycle + 4;
    end
    if (rst_n !== 1'b1 || cycle <= quiet_until) begin
      bursts <= 0;
      beats <= 0;
      burst_waiting <= 1'b0;
      frame_known = 1'b0;
    end else begin

      // a START that finds the read port idle begins a frame, and one refused during a frame finds it busy
      if (csr_req === 1'b1 && csr_we === 1'b1 && csr_addr == REG_CTRL && csr_wdata[0] === 1'b1 && !start_before
          && !burst_waiting && beats == 2 * bursts && cycle > last_activity + 32) begin
        for (int i = 0; i < 4; i++) base[i] = written[i];
        src_stride = longint'(written_src_stride);
        dst_stride = longint'(written_dst_stride);
        width = int'(written_width);
        frame_known = width >= 128 && width <= 7680 && width % 64 == 0;
        once_frame = 1'b0;
        if (frame_known) begin
          ncols = width / 32;
          nrows = width / 64;
          build_grid();
          // nested, so that the box rows are only computed for a frame of 256 columns
          if (width == 256 && pure_yaw()) begin
            if (boxes_fit()) begin
              once_frame = 1'b1;
              once_frames++;
              build_taps();
              fetch_pass.delete();
              fetch_early.delete();
              replace_count.delete();
              replace_seen.delete();
              replace_near.delete();
              replace_fill.delete();
              replace_low.delete();
              replaced.delete();
              for (int i = 0; i < 16; i++) set_tiles[i].delete();
            end
          end
        end
        written_block = 0;
        written_any = 1'b0;
        fills = 0;
        fill_block.delete();
        fill_beats.delete();
      end
      start_before <= csr_req === 1'b1 && csr_we === 1'b1 && csr_addr == REG_CTRL && csr_wdata[0] === 1'b1;

      if (frame_known && awvalid === 1'b1 && awready === 1'b1) begin
        int plane;
        int row;
        int col;
        if (locate(awaddr, 2, dst_stride, '{width / 2, width / 4}, plane, row, col)) begin
          int block;
          block = (plane == 0 ? row / 32 : row / 16) * 2 * ncols + plane * ncols + col / 64;
          if (once_frame) begin
            for (int q = written_block; q < block; q++) check_replaced_taps(q);
          end
          if (block > written_block) written_block = block;
          written_any = 1'b1;
        end
      end

      if (arvalid === 1'b1 && arready === 1'b1) begin
        int plane;
        int row;
        int col;
        last_activity <= cycle;
        if (frame_known && locate(araddr, 0, src_stride, '{width / 2, width / 4}, plane, row, col)) begin
          if (bursts % 16 == 0) begin
            first_plane = plane;
            first_row = row;
            first_col = col / 2;
            fill_block[fills] = written_block;
            fill_beats[fills] = beats;
          end else if (bursts % 16 == 1) begin
            int tc;
            int tr;
            bit found;
            if (row == first_row + 1) begin
              tc = first_col / 16;
              tr = first_row / 16;
            end else begin
              tc = ((first_col + width / 2) % width) / 16;
              tr = (first_row == 15) ? -1 : (first_plane == 0 ? width / 2 : width / 4) / 16;
            end
            // the window around the last block written covers the fill queue and the write buffer
            found = 0;
            for (int q = written_block - 3; q <= written_block + 4; q++) begin
              if (in_box(q, first_plane, tc, tr)) found = 1;
            end
            if (!found) begin
              fail($sformatf("tile (%0d, %0d) of plane %0d fetched outside the boxes of blocks %0d to %0d",
                             tc, tr, first_plane, written_block - 3, written_block + 4));
            end
            tiles_checked++;
            if (once_frame) begin
              check_once(first_plane, tc, tr);
              check_replace(first_plane, tc, tr, bursts / 16);
            end
            fills++;
          end
        end
        bursts <= bursts + 1;
      end
      burst_waiting <= arvalid === 1'b1 && arready !== 1'b1;
      if (rvalid === 1'b1 && rready === 1'b1) begin
        last_activity <= cycle;
        beats <= beats + 1;
      end
    end
  end

  final begin
    figure("prefetch_tiles_checked", $sformatf("%0d", tiles_checked));
    if (once_frames > 0) note($sformatf("fetch-once check: %0d frames, %0d fetches of tapped tiles", once_frames, once_checked));
    if (once_frames > 0) note($sformatf("replacement check: %0d tiles found replaced, %0d of them fetched again", replace_found,
                                         replace_fetched));
  end

endmodule
