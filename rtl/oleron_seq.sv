module oleron_seq #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cmd_start,
  input  logic [12:0]            cfg_width,
  output logic                   frame_start,
  output logic                   core_busy,
  output logic                   ev_done,
  input  logic [7:0]             rows_written,
  output logic [7:0]             block_rows_done,
  input  logic [1:0]             rc_we,
  input  logic [7:0]             rc_addr,
  input  logic [127:0]           rc_wdata,
  output logic [1:0]             rc_gnt,
  output logic                   rc0_ce,
  output logic                   rc0_we,
  output logic [7:0]             rc0_addr,
  output logic [127:0]           rc0_wd,
  input  logic [127:0]           rc0_rd,
  output logic                   rc1_ce,
  output logic                   rc1_we,
  output logic [7:0]             rc1_addr,
  output logic [127:0]           rc1_wd,
  input  logic [127:0]           rc1_rd,
  input  logic                   en_up,
  output logic                   g_valid,
  output logic                   g_plane,
  output logic                   g_first,
  output logic [9:0]             g_s0,
  output logic [12:0]            g_width,
  output logic [1:0][43:0]       c1_rx,
  output logic [1:0][37:0]       c1_sx,
  output logic [1:0][43:0]       c1_ry,
  output logic [1:0][37:0]       c1_sy,
  output logic                   c3_valid,
  output logic                   c3_plane,
  output logic                   c3_first,
  output logic                   pf_valid,
  input  logic                   pf_ready,
  output logic                   pf_plane,
  output logic [3:0][31:0]       pf_c,
  output logic [3:0][31:0]       pf_r,
  input  logic                   wr_idle,
  input  logic                   rd_idle
);

  localparam int NW = 0;
  localparam int NE = 1;
  localparam int SW = 2;
  localparam int SE = 3;

  // frame control
  logic       issue_done;
  logic       finish;
  logic [1:0] settle;
  logic [7:0] columns;
  logic [6:0] block_rows;
  assign columns = g_width[12:5];
  assign block_rows = g_width[12:6];
  // the previous frame's flags are cleared at the frame_start edge, so that cycle never finishes
  assign finish = core_busy & ~frame_start & issue_done & wr_idle & rd_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      frame_start <= 1'b0;
      ev_done <= 1'b0;
      g_width <= '0;
    end else begin
      frame_start <= cmd_start & ~core_busy;
      ev_done <= finish;
      if (cmd_start && !core_busy) begin
        core_busy <= 1'b1;
        g_width <= cfg_width;
      end else if (finish) begin
        core_busy <= 1'b0;
      end
    end
  end

  // the mapper clears rows_written at frame_start, so it is not read before that is seen
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // lookahead steps
  typedef enum logic [3:0] {
    LA_IDLE,
    LA_WAIT,
    LA_READ,
    LA_DATA,
    LA_EAST_X,
    LA_SOUTH_X,
    LA_DIAGONAL_X,
    LA_EAST_Y,
    LA_SOUTH_Y,
    LA_DIAGONAL_Y,
    LA_TWIST_X,
    LA_FINISH_X,
    LA_TWIST_Y,
    LA_FINISH_Y,
    LA_MERGE
  } la_state_t;

  la_state_t  la_state;
  logic [7:0] la_bx;
  logic [6:0] la_by;
  logic       la_plane;
  logic       la_last_column;
  logic       la_last_block;
  logic       rows_ready;
  logic       next_full;
  logic       next_taken;
  logic       next_consumed;
  assign la_last_column = la_bx == columns - 8'd1;
  assign la_last_block = la_last_column & la_plane & (la_by == block_rows - 7'd1);
  assign rows_ready = rows_written >= {1'b0, la_by} + 8'd2;
  assign next_consumed = en_up & g_valid & g_first;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      la_state <= frame_start ? LA_WAIT : LA_IDLE;
      la_bx <= '0;
      la_by <= '0;
      la_plane <= 1'b0;
    end else begin
      case (la_state)
        LA_WAIT: begin
          if (settle == 2'd3 && rows_ready && !next_full && !pf_valid) begin
            la_state <= LA_READ;
          end
        end
        LA_READ: la_state <= LA_DATA;
        LA_DATA: la_state <= LA_EAST_X;
        LA_EAST_X: la_state <= LA_SOUTH_X;
        LA_SOUTH_X: la_state <= LA_DIAGONAL_X;
        LA_DIAGONAL_X: la_state <= LA_EAST_Y;
        LA_EAST_Y: la_state <= LA_SOUTH_Y;
        LA_SOUTH_Y: la_state <= LA_DIAGONAL_Y;
        LA_DIAGONAL_Y: la_state <= LA_TWIST_X;
        LA_TWIST_X: la_state <= LA_FINISH_X;
        LA_FINISH_X: la_state <= LA_TWIST_Y;
        LA_TWIST_Y: la_state <= LA_FINISH_Y;
        LA_FINISH_Y: la_state <= LA_MERGE;
        LA_MERGE: begin
          la_state <= la_last_block ? LA_IDLE : LA_WAIT;
          la_bx <= la_last_column ? 8'd0 : la_bx + 8'd1;
          if (la_last_column) begin
            la_plane <= ~la_plane;
            if (la_plane) begin
              la_by <= la_by + 7'd1;
            end
          end
        end
        default: la_state <= LA_IDLE;
      endcase
    end
  end

  // rotation cache ports, reads before mapper writes
  logic       la_read;
  logic       north_macro;
  logic [6:0] word;
  logic [6:0] south_row;
  logic [7:0] north_addr;
  logic [7:0] south_addr;
  assign la_read = la_state == LA_READ;
  assign north_macro = la_by[0];
  assign word = 7'((la_bx + 8'd1) >> 1);
  assign south_row = la_by + 7'd1;
  assign north_addr = {la_by[1], word};
  assign south_addr = {south_row[1], word};

  assign rc_gnt = rc_we & {2{~la_read}};
  assign rc0_ce = la_read | rc_we[0];
  assign rc1_ce = la_read | rc_we[1];
  assign rc0_we = ~la_read & rc_we[0];
  assign rc1_we = ~la_read & rc_we[1];
  assign rc0_addr = la_read ? (north_macro ? south_addr : north_addr) : rc_addr;
  assign rc1_addr = la_read ? (north_macro ? north_addr : south_addr) : rc_addr;
  assign rc0_wd = rc_wdata;
  assign rc1_wd = rc_wdata;

  // corners; the east corners of one block are the west corners of the next
  logic [127:0] north_word;
  logic [127:0] south_word;
  logic         east_half;
  assign north_word = north_macro ? rc1_rd : rc0_rd;
  assign south_word = north_macro ? rc0_rd : rc1_rd;
  assign east_half = ~la_bx[0];

  always_ff @(posedge clk) begin
    if (la_state == LA_DATA) begin
      pf_c[NE] <= north_word[64 * east_half +: 32];
      pf_r[NE] <= north_word[64 * east_half + 32 +: 32];
      pf_c[SE] <= south_word[64 * east_half +: 32];
      pf_r[SE] <= south_word[64 * east_half + 32 +: 32];
      if (la_bx == 8'd0) begin
        pf_c[NW] <= north_word[31:0];
        pf_r[NW] <= north_word[63:32];
        pf_c[SW] <= south_word[31:0];
        pf_r[SW] <= south_word[63:32];
      end else begin
        pf_c[NW] <= pf_c[NE];
        pf_r[NW] <= pf_r[NE];
        pf_c[SW] <= pf_c[SE];
        pf_r[SW] <= pf_r[SE];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      pf_valid <= 1'b0;
      pf_plane <= 1'b0;
      block_rows_done <= '0;
    end else begin
      if (la_state == LA_DATA) begin
        pf_valid <= 1'b1;
        pf_plane <= la_plane;
        if (la_last_column && la_plane) begin
          block_rows_done <= {1'b0, la_by} + 8'd1;
        end
      end else if (pf_ready) begin
        pf_valid <= 1'b0;
      end
    end
  end

  // corner differences, one a cycle over two stages: the difference is registered, and
  // columns are wrapped into half a frame either way in the cycle after
  logic               diff_column;
  logic signed [31:0] diff_from;
  logic signed [31:0] diff_base;
  logic signed [31:0] diff_q;
  logic               diff_column_q;
  logic signed [31:0] frame_span;
  logic signed [31:0] half_span;
  logic signed [31:0] wrap_minus;
  logic signed [31:0] wrap_plus;
  logic signed [31:0] wrap_high;
  logic signed [31:0] wrap_low;
  logic signed [31:0] wrapped;
  assign frame_span = {3'd0, g_width, 16'd0};
  assign half_span = {4'd0, g_width, 15'd0};

  always_comb begin
    diff_column = 1'b1;
    diff_from = pf_c[NE];
    diff_base = pf_c[NW];
    case (la_state)
      LA_SOUTH_X: diff_from = pf_c[SW];
      LA_DIAGONAL_X: diff_from = pf_c[SE];
      LA_EAST_Y: begin
        diff_column = 1'b0;
        diff_from = pf_r[NE];
        diff_base = pf_r[NW];
      end
      LA_SOUTH_Y: begin
        diff_column = 1'b0;
        diff_from = pf_r[SW];
        diff_base = pf_r[NW];
      end
      LA_DIAGONAL_Y: begin
        diff_column = 1'b0;
        diff_from = pf_r[SE];
        diff_base = pf_r[NW];
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    diff_q <= diff_from - diff_base;
    diff_column_q <= diff_column;
  end

  assign wrap_minus = diff_q - frame_span;
  assign wrap_plus = diff_q + frame_span;
  assign wrap_high = diff_q - half_span;
  assign wrap_low = diff_q + half_span;
  assign wrapped = !diff_column_q ? diff_q
                 : !wrap_high[31] ? wrap_minus
                 : wrap_low[31] ? wrap_plus
                 : diff_q;

  // the diagonal difference becomes the twist in place; south and twist stay until the
  // block's first group takes them, as the next lookahead waits for that
  logic               finish_y;
  logic signed [31:0] east_c;
  logic signed [31:0] south_c;
  logic signed [31:0] twist_c;
  logic signed [31:0] east_r;
  logic signed [31:0] south_r;
  logic signed [31:0] twist_r;
  logic signed [31:0] fin_corner;
  logic signed [31:0] fin_east;
  logic signed [31:0] fin_south;
  logic signed [31:0] fin_twist;
  logic signed [31:0] twist;

  // the axis of the twist and finish steps is decoded a cycle ahead
  always_ff @(posedge clk) begin
    finish_y <= la_state == LA_FINISH_X || la_state == LA_TWIST_Y;
  end

  assign fin_corner = finish_y ? pf_r[NW] : pf_c[NW];
  assign fin_east = finish_y ? east_r : east_c;
  assign fin_south = finish_y ? south_r : south_c;
  assign fin_twist = finish_y ? twist_r : twist_c;
  assign twist = fin_twist - fin_east - fin_south;

  always_ff @(posedge clk) begin
    case (la_state)
      LA_SOUTH_X: east_c <= wrapped;
      LA_DIAGONAL_X: south_c <= wrapped;
      LA_EAST_Y: twist_c <= wrapped;
      LA_SOUTH_Y: east_r <= wrapped;
      LA_DIAGONAL_Y: south_r <= wrapped;
      LA_TWIST_X: begin
        twist_r <= wrapped;
        twist_c <= twist;
      end
      LA_TWIST_Y: twist_r <= twist;
      default: ;
    endcase
  end

  // first row start and step of the block, one axis a cycle; luma weight b starts at 1, chroma at 2
  logic signed [43:0] first_start;
  logic signed [37:0] first_step;

  always_comb begin
    if (la_plane) begin
      first_start = {fin_corner, 12'd0} + (44'(fin_south) <<< 7);
      first_step = (38'(fin_east) <<< 6) + (38'(fin_twist) <<< 1);
    end else begin
      first_start = {fin_corner, 12'd0} + (44'(fin_south) <<< 6);
      first_step = (38'(fin_east) <<< 6) + 38'(fin_twist);
    end
  end

  logic signed [43:0] next_rx;
  logic signed [37:0] next_sx;
  logic signed [43:0] next_ry;
  logic signed [37:0] next_sy;
  logic               next_plane;
  logic               next_last;

  always_ff @(posedge clk) begin
    if (la_state == LA_FINISH_X) begin
      next_rx <= first_start;
      next_sx <= first_step;
    end
    if (la_state == LA_FINISH_Y) begin
      next_ry <= first_start;
      next_sy <= first_step;
      next_plane <= la_plane;
      next_last <= la_last_block;
    end
    // the lanes' weight is odd, so their row start carries one step already
    if (la_state == LA_MERGE) begin
      next_rx <= next_rx + 44'(next_sx);
      next_ry <= next_ry + 44'(next_sy);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      next_full <= 1'b0;
    end else if (la_state == LA_MERGE) begin
      next_full <= 1'b1;
    end else if (next_consumed) begin
      next_full <= 1'b0;
    end
  end

  // group issue, the c1 input register
  logic [9:0]  issue_s0;
  logic        issue_active;
  logic        issue_plane;
  logic        issue_last;
  logic        start_block;
  logic        issue;
  logic [9:0]  this_s0;
  logic [10:0] after_s0;
  logic        block_end;
  logic        this_plane;
  logic        this_last;
  assign start_block = ~issue_active & next_full & ~next_taken;
  assign issue = issue_active | start_block;
  assign this_s0 = start_block ? 10'd0 : issue_s0;
  assign this_plane = start_block ? next_plane : issue_plane;
  assign this_last = start_block ? next_last : issue_last;
  assign after_s0 = {1'b0, this_s0} + 11'(LANES);
  assign block_end = after_s0 >= (this_plane ? 11'd512 : 11'd1024);

  logic signed [40:0] cur_inc_rx;
  logic signed [33:0] cur_inc_sx;
  logic signed [40:0] cur_inc_ry;
  logic signed [33:0] cur_inc_sy;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      g_valid <= 1'b0;
      g_first <= 1'b0;
      g_plane <= 1'b0;
      g_s0 <= '0;
      issue_active <= 1'b0;
      issue_done <= 1'b0;
      next_taken <= 1'b0;
    end else begin
      if (next_consumed) begin
        next_taken <= 1'b0;
      end
      if (en_up) begin
        g_valid <= issue;
        if (issue) begin
          g_s0 <= this_s0;
          g_first <= start_block;
          g_plane <= this_plane;
          issue_s0 <= after_s0[9:0];
          issue_active <= ~block_end;
          if (block_end && this_last) begin
            issue_done <= 1'b1;
          end
        end
        if (start_block) begin
          next_taken <= 1'b1;
          issue_plane <= next_plane;
          issue_last <= next_last;
        end
      end
    end
  end

  // c1: row start and step, accumulated as lane 0 moves down the block; the increments of a
  // block are formed once, when its first group is issued
  always_ff @(posedge clk) begin
    if (en_up && start_block) begin
      if (next_plane) begin
        cur_inc_rx <= (41'(south_c) <<< 8) + (41'(twist_c) <<< 2);
        cur_inc_sx <= 34'(twist_c) <<< 2;
        cur_inc_ry <= (41'(south_r) <<< 8) + (41'(twist_r) <<< 2);
        cur_inc_sy <= 34'(twist_r) <<< 2;
      end else begin
        cur_inc_rx <= (41'(south_c) <<< 7) + (41'(twist_c) <<< 1);
        cur_inc_sx <= 34'(twist_c) <<< 1;
        cur_inc_ry <= (41'(south_r) <<< 7) + (41'(twist_r) <<< 1);
        cur_inc_sy <= 34'(twist_r) <<< 1;
      end
    end
  end

  logic signed [43:0] inc_rx;
  logic signed [37:0] inc_sx;
  logic signed [43:0] inc_ry;
  logic signed [37:0] inc_sy;
  logic               advance;
  assign inc_rx = 44'(cur_inc_rx);
  assign inc_sx = 38'(cur_inc_sx);
  assign inc_ry = 44'(cur_inc_ry);
  assign inc_sy = 38'(cur_inc_sy);
  assign advance = g_s0[4:0] < 5'(LANES);

  logic signed [43:0] row_rx;
  logic signed [37:0] row_sx;
  logic signed [43:0] row_ry;
  logic signed [37:0] row_sy;
  logic signed [43:0] below_rx;
  logic signed [37:0] below_sx;
  logic signed [43:0] below_ry;
  logic signed [37:0] below_sy;

  generate
    if (32 % LANES == 0) begin : g_one_row
      always_ff @(posedge clk) begin
        if (en_up && g_valid) begin
          if (g_first) begin
            row_rx <= next_rx;
            row_sx <= next_sx;
            row_ry <= next_ry;
            row_sy <= next_sy;
          end else if (advance) begin
            row_rx <= row_rx + inc_rx;
            row_sx <= row_sx + inc_sx;
            row_ry <= row_ry + inc_ry;
            row_sy <= row_sy + inc_sy;
          end
        end
      end
      assign below_rx = row_rx;
      assign below_sx = row_sx;
      assign below_ry = row_ry;
      assign below_sy = row_sy;
    end else begin : g_two_rows
      // a group can reach into the next row, which is kept one step ahead
      logic signed [43:0] base_rx;
      logic signed [37:0] base_sx;
      logic signed [43:0] base_ry;
      logic signed [37:0] base_sy;
      assign base_rx = g_first ? next_rx : below_rx;
      assign base_sx = g_first ? next_sx : below_sx;
      assign base_ry = g_first ? next_ry : below_ry;
      assign base_sy = g_first ? next_sy : below_sy;
      always_ff @(posedge clk) begin
        if (en_up && g_valid && (g_first || advance)) begin
          row_rx <= base_rx;
          row_sx <= base_sx;
          row_ry <= base_ry;
          row_sy <= base_sy;
          below_rx <= base_rx + inc_rx;
          below_sx <= base_sx + inc_sx;
          below_ry <= base_ry + inc_ry;
          below_sy <= base_sy + inc_sy;
        end
      end
    end
  endgenerate

  assign c1_rx = {below_rx, row_rx};
  assign c1_sx = {below_sx, row_sx};
  assign c1_ry = {below_ry, row_ry};
  assign c1_sy = {below_sy, row_sy};

  // group copies for c1 to c3
  logic c1_valid;
  logic c1_plane;
  logic c1_first;
  logic c2_valid;
  logic c2_plane;
  logic c2_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c1_plane <= 1'b0;
      c2_plane <= 1'b0;
      c3_plane <= 1'b0;
      c1_first <= 1'b0;
      c2_first <= 1'b0;
      c3_first <= 1'b0;
    end else if (en_up) begin
      c1_valid <= g_valid;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      c1_plane <= g_plane;
      c2_plane <= c1_plane;
      c3_plane <= c2_plane;
      c1_first <= g_valid & g_first;
      c2_first <= c1_first;
      c3_first <= c2_first;
    end
  end

endmodule
