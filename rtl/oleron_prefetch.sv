module oleron_prefetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic [12:0]      width,
  input  logic             pf_valid,
  output logic             pf_ready,
  input  logic             pf_plane,
  input  logic [3:0][31:0] pf_c,
  input  logic [3:0][31:0] pf_r,
  output logic             tile_valid,
  output logic             tile_plane,
  output logic [8:0]       tile_tc,
  output logic [8:0]       tile_tr,
  input  logic             tile_taken,
  output logic             idle
);

  typedef enum logic [2:0] {
    IDLE,
    SPAN,
    MARGIN,
    BOUNDS,
    RANGE,
    COUNT,
    TILES
  } state_t;

  state_t state;

  // corners in whole luma pixels
  logic             plane;
  logic [3:0][12:0] corner_col;
  logic [3:0][12:0] corner_row;
  logic [1:0]       corner;

  // span of the columns relative to the north-west corner, modulo W
  logic signed [13:0] col_low;
  logic signed [13:0] col_high;
  logic [12:0]        row_low;
  logic [12:0]        row_high;
  logic signed [13:0] difference;
  logic signed [13:0] relative;
  logic signed [13:0] half_width;

  assign half_width = {2'b00, width[12:1]};
  assign difference = $signed({1'b0, corner_col[corner]}) - $signed({1'b0, corner_col[0]});

  always_comb begin
    if (difference >= half_width) begin
      relative = difference - $signed({1'b0, width});
    end else if (difference < -half_width) begin
      relative = difference + $signed({1'b0, width});
    end else begin
      relative = difference;
    end
  end

  // tile box, at most sixteen tiles across and four down from its north-west tile
  logic signed [14:0] bound_first_col;
  logic signed [14:0] bound_last_col;
  logic signed [13:0] bound_first_row;
  logic signed [13:0] bound_last_row;
  logic signed [14:0] first_col;
  logic signed [14:0] last_col;
  logic signed [13:0] first_row;
  logic signed [13:0] last_row;
  logic [3:0]         col_count;
  logic [1:0]         row_count;
  logic [8:0]         tile_cols;
  logic [8:0]         plane_tile_rows;

  assign tile_cols = width[12:4];
  assign plane_tile_rows = plane ? {2'b00, width[12:6]} : {1'b0, width[12:5]};

  // corner bounds in whole luma pixels
  logic signed [14:0] col_a;
  logic signed [14:0] col_b;
  logic signed [13:0] row_a;
  logic signed [13:0] row_b;

  always_ff @(posedge clk) begin
    if (state == MARGIN) begin
      col_a <= $signed({2'b00, corner_col[0]}) + col_low;
      col_b <= $signed({2'b00, corner_col[0]}) + col_high;
      row_a <= $signed({1'b0, row_low});
      row_b <= $signed({1'b0, row_high});
    end
  end

  // tap bounds: a luma tap lies at most one pixel outside the corner bounds, and chroma taps reach two
  // sample columns left and three right of them, and one chroma row beyond half the luma rows
  always_comb begin
    if (plane) begin
      bound_first_col = col_a - 15'sd2;
      bound_last_col = col_b + 15'sd3;
      bound_first_row = (row_a >>> 1) - 14'sd1;
      bound_last_row = (row_b >>> 1) + 14'sd1;
    end else begin
      bound_first_col = col_a - 15'sd1;
      bound_last_col = col_b + 15'sd1;
      bound_first_row = row_a - 14'sd1;
      bound_last_row = row_b + 14'sd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BOUNDS) begin
      first_col <= bound_first_col;
      last_col <= bound_last_col;
      first_row <= bound_first_row;
      last_row <= bound_last_row;
    end
  end

  // walk of the box
  logic [8:0]        walk_tc;
  logic signed [9:0] walk_tr;
  logic [3:0]        walk_col;
  logic [1:0]        walk_row;
  logic [8:0]        start_tc;

  assign pf_ready = (state == IDLE);
  assign idle = (state == IDLE);
  assign tile_valid = (state == TILES);
  assign tile_plane = plane;
  assign tile_tc = walk_tc;
  assign tile_tr = walk_tr[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pf_valid) begin
            state <= SPAN;
          end
        end
        SPAN: begin
          if (corner == 2'd3) begin
            state <= MARGIN;
          end
        end
        MARGIN: begin
          state <= BOUNDS;
        end
        BOUNDS: begin
          state <= RANGE;
        end
        RANGE: begin
          state <= COUNT;
        end
        COUNT: begin
          state <= TILES;
        end
        TILES: begin
          if (tile_taken && walk_col == col_count && walk_row == row_count) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && pf_valid) begin
      plane <= pf_plane;
      for (int i = 0; i < 4; i++) begin
        corner_col[i] <= pf_c[i][28:16];
        corner_row[i] <= pf_r[i][28:16];
      end
      corner <= 2'd0;
    end else if (state == SPAN) begin
      corner <= corner + 2'd1;
      if (corner == 2'd0) begin
        col_low <= '0;
        col_high <= '0;
        row_low <= corner_row[0];
        row_high <= corner_row[0];
      end else begin
        if (relative < col_low) begin
          col_low <= relative;
        end
        if (relative > col_high) begin
          col_high <= relative;
        end
        if (corner_row[corner] < row_low) begin
          row_low <= corner_row[corner];
        end
        if (corner_row[corner] > row_high) begin
          row_high <= corner_row[corner];
        end
      end
    end
  end

  // the box is clipped to sixteen tiles across and at most the frame, four down, and to tile rows
  // -1 .. Hp/16
  logic signed [10:0] tc_first;
  logic signed [10:0] tc_last;
  logic signed [9:0]  tr_first;
  logic signed [9:0]  tr_last;

  always_ff @(posedge clk) begin
    if (state == RANGE) begin
      tc_first <= 11'(first_col >>> 4);
      tc_last <= 11'(last_col >>> 4);
      if ((first_row >>> 4) < -14'sd1) begin
        tr_first <= -10'sd1;
      end else begin
        tr_first <= 10'(first_row >>> 4);
      end
      if ((last_row >>> 4) > $signed({5'b00000, plane_tile_rows})) begin
        tr_last <= $signed({1'b0, plane_tile_rows});
      end else begin
        tr_last <= 10'(last_row >>> 4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == COUNT) begin
      logic signed [10:0] tc_span;
      logic signed [9:0]  tr_span;
      logic [8:0]         tc_wrapped;
      logic [3:0]         col_limit;

      tc_span = tc_last - tc_first;
      tr_span = tr_last - tr_first;
      col_limit = (tile_cols > 9'd16) ? 4'd15 : 4'(tile_cols - 9'd1);
      col_count <= (tc_span > $signed({7'd0, col_limit})) ? col_limit : tc_span[3:0];
      row_count <= (tr_span > 10'sd3) ? 2'd3 : tr_span[1:0];
      if (tc_first < 11'sd0) begin
        tc_wrapped = 9'(tc_first + $signed({2'b00, tile_cols}));
      end else if (tc_first >= $signed({2'b00, tile_cols})) begin
        tc_wrapped = 9'(tc_first - $signed({2'b00, tile_cols}));
      end else begin
        tc_wrapped = tc_first[8:0];
      end
      start_tc <= tc_wrapped;
      walk_tc <= tc_wrapped;
      walk_tr <= tr_first;
      walk_col <= 4'd0;
      walk_row <= 2'd0;
    end else if (state == TILES && tile_taken) begin
      if (walk_col == col_count) begin
        walk_col <= 4'd0;
        walk_row <= walk_row + 2'd1;
        walk_tr <= walk_tr + 10'sd1;
        walk_tc <= start_tc;
      end else begin
        walk_col <= walk_col + 4'd1;
        walk_tc <= (walk_tc == tile_cols - 9'd1) ? 9'd0 : (walk_tc + 9'd1);
      end
    end
  end

endmodule
