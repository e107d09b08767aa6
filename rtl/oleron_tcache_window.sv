module oleron_tcache_window #(
  parameter int LANES = 8
) (
  input  logic [12:0]             width,
  input  logic                    plane,
  input  logic [LANES-1:0]        unserved,
  input  logic [12:0]             ref_col,
  input  logic [12:0]             ref_row,
  input  logic [LANES-1:0][12:0]  c0,
  input  logic [LANES-1:0][12:0]  r0,
  output logic [LANES-1:0]        fit,
  output logic [3:0][6:0]         col_high,
  output logic [3:0][6:0]         row_high,
  output logic [15:0][6:0]        set_row,
  output logic [7:0][3:0]         bank_set,
  output logic [7:0][1:0]         bank_row,
  output logic [7:0]              bank_en
);

  // the reference block and its neighbours modulo W, where a lane counts as near
  logic [9:0] ref_block;
  logic [9:0] left_block;
  logic [9:0] right_block;
  logic [9:0] last_block;

  assign last_block = width[12:3] - 10'd1;
  assign ref_block = ref_col[12:3];
  assign left_block = (ref_block == 10'd0) ? last_block : (ref_block - 10'd1);
  assign right_block = (ref_block == last_block) ? 10'd0 : (ref_block + 10'd1);

  // rows are compared in bands of eight, so no lane needs a full subtraction
  logic [9:0] ref_band;
  logic [9:0] ref_band_next;
  logic [9:0] ref_band_prior;

  assign ref_band = ref_row[12:3];
  assign ref_band_next = ref_band + 10'd1;
  assign ref_band_prior = ref_band - 10'd1;

  // lane columns as offsets from the left block (0 .. 23), rows relative to the reference row
  logic [2:0]             step;
  logic [LANES-1:0]       near;
  logic [LANES-1:0][4:0]  offset;
  logic [LANES-1:0]       row_near;
  logic [LANES-1:0][2:0]  row_offset;

  assign step = plane ? 3'd2 : 3'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] block_class;
      logic       same_band;
      logic       next_band;
      logic       prior_band;
      logic [4:0] low_delta;
      logic [4:0] row_delta;

      block_class = 2'd3;
      if (c0[l][12:3] == left_block) begin
        block_class = 2'd0;
      end
      if (c0[l][12:3] == ref_block) begin
        block_class = 2'd1;
      end
      if (c0[l][12:3] == right_block) begin
        block_class = 2'd2;
      end
      near[l] = (block_class != 2'd3);
      offset[l] = {block_class, c0[l][2:0]};

      same_band = (r0[l][12:3] == ref_band);
      next_band = (r0[l][12:3] == ref_band_next);
      prior_band = (r0[l][12:3] == ref_band_prior);
      low_delta = {2'b00, r0[l][2:0]} - {2'b00, ref_row[2:0]} + 5'd2;
      if (same_band) begin
        row_delta = low_delta;
      end else if (next_band) begin
        row_delta = low_delta + 5'd8;
      end else if (prior_band) begin
        row_delta = low_delta - 5'd8;
      end else begin
        row_delta = 5'b11111;
      end
      row_near[l] = (row_delta <= 5'd4);
      row_offset[l] = row_delta[2:0];
    end
  end

  // first window row: the lowest row within two above the reference lane
  logic [LANES-1:0] row_zero;
  logic [LANES-1:0] row_one;
  logic [1:0]       row_base;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      row_zero[l] = unserved[l] & row_near[l] & (row_offset[l] == 3'd0);
      row_one[l] = unserved[l] & row_near[l] & (row_offset[l] == 3'd1);
    end
  end

  assign row_base = (|row_zero) ? 2'd0 : ((|row_one) ? 2'd1 : 2'd2);

  logic [LANES-1:0] row_fit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      row_fit[l] = row_near[l] & (row_offset[l] >= {1'b0, row_base}) & (row_offset[l] <= {1'b0, row_base} + 3'd2);
    end
  end

  // the window starts at the left block when a lane lies there and the reference still fits
  logic             left_room;
  logic [LANES-1:0] left_lane;
  logic             use_left;
  logic [LANES-1:0] col_fit;

  assign left_room = ({1'b0, ref_col[2:0]} + {1'b0, step}) <= 4'd7;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      left_lane[l] = unserved[l] & near[l] & (offset[l][4:3] == 2'd0);
    end
  end

  assign use_left = left_room & (|left_lane);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] right_tap;
      right_tap = {1'b0, offset[l]} + {3'b000, step};
      if (use_left) begin
        col_fit[l] = near[l] & (right_tap <= 6'd15);
      end else begin
        col_fit[l] = near[l] & (offset[l] >= 5'd8) & (right_tap <= 6'd23);
      end
    end
  end

  assign fit = unserved & row_fit & col_fit;

  // window blocks, and rows as a step of at most one tile row from the reference lane's
  logic [9:0]        first_block;
  logic [9:0]        next_block;
  logic [8:0]        ref_tile_row;
  logic [2:0][8:0]   tile_row;
  logic signed [5:0] first_low;
  logic signed [5:0] last_low;
  logic [8:0]        first_tile_row;
  logic [8:0]        last_tile_row;

  assign first_block = use_left ? left_block : ref_block;
  assign next_block = use_left ? ref_block : right_block;

  assign ref_tile_row = ref_row[12:4];
  assign tile_row[0] = ref_tile_row - 9'd1;
  assign tile_row[1] = ref_tile_row;
  assign tile_row[2] = ref_tile_row + 9'd1;
  assign first_low = $signed({2'b00, ref_row[3:0]}) - 6'sd2 + $signed({4'b0000, row_base});
  assign last_low = first_low + 6'sd3;
  assign first_tile_row = first_low[5] ? tile_row[0] : (first_low[4] ? tile_row[2] : tile_row[1]);
  assign last_tile_row = last_low[4] ? tile_row[2] : tile_row[1];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      col_high[x] = (first_block[2:1] == x[1:0]) ? first_block[9:3] : next_block[9:3];
      row_high[x] = (first_tile_row[1:0] == x[1:0]) ? first_tile_row[8:2] : last_tile_row[8:2];
    end
  end

  // set of a tile: its row bits are turned by bits 3:2 of its column, so that one tile row spreads over
  // all sets; the tile row that each set holds is worked out here, ahead of the compare
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [1:0] turn;
      turn = col_high[s % 4][1:0];
      set_row[s] = ((first_tile_row[1:0] ^ turn) == 2'(s / 4)) ? first_tile_row[8:2] : last_tile_row[8:2];
    end
  end

  // bank 2*(row mod 4) + half reads the window row and block of that row and half, in the set of
  // their tile
  logic [LANES-1:0][3:0] lane_rows;
  logic [LANES-1:0][1:0] lane_halves;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] right_col;
      right_col = c0[l][3:0] + {1'b0, step};
      lane_rows[l] = (4'b0001 << r0[l][1:0]) | (4'b0001 << (r0[l][1:0] + 2'd1));
      lane_halves[l] = (2'b01 << c0[l][3]) | (2'b01 << right_col[3]);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [1:0]        row_slot;
      logic signed [5:0] row_low;
      logic [8:0]        row_tile;
      logic [9:0]        block;

      row_slot = b[2:1];
      row_low = first_low + $signed({4'b0000, row_slot - first_low[1:0]});
      row_tile = row_low[5] ? tile_row[0] : (row_low[4] ? tile_row[2] : tile_row[1]);
      block = (first_block[0] == b[0]) ? first_block : next_block;
      bank_set[b] = {row_tile[1:0] ^ block[4:3], block[2:1]};
      bank_row[b] = row_low[3:2];
      bank_en[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        bank_en[b] = bank_en[b] | (fit[l] & lane_rows[l][row_slot] & lane_halves[l][b[0]]);
      end
    end
  end

endmodule
