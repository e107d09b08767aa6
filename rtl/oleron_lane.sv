module oleron_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   en_up,
  input  logic                   en_dn,
  input  logic                   g_plane,
  input  logic [9:0]             g_s0,
  input  logic [12:0]            g_width,
  input  logic [1:0][43:0]       c1_rx,
  input  logic [1:0][37:0]       c1_sx,
  input  logic [1:0][43:0]       c1_ry,
  input  logic [1:0][37:0]       c1_sy,
  output logic [12:0]            c3_c0,
  output logic [12:0]            c3_c1,
  output logic [12:0]            c3_r0,
  input  logic [639:0]           brr_data,
  input  logic [LANES-1:0]       brr_mask,
  input  logic                   brr_last,
  input  logic                   brr_valid,
  output logic                   out_valid,
  output logic [9:0]             out_data
);

  // carry-save step of the vertical sum
  function automatic void compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c,
                                   output logic [21:0] sum, output logic [21:0] carry);
    sum = a ^ b ^ c;
    carry = {(a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]), 1'b0};
  endfunction

  // c1: sample index, weight and row
  logic [9:0] sample;
  logic       next_row;

  generate
    if (32 % LANES == 0) begin : g_aligned
      // groups start on a multiple of LANES and never leave their row
      assign sample = g_s0 | 10'(LANE);
      assign next_row = 1'b0;
    end else begin : g_straddle
      logic [10:0] index;
      logic [10:0] block_size;
      logic        active;
      assign index = {1'b0, g_s0} + 11'(LANE);
      assign block_size = g_plane ? 11'd512 : 11'd1024;
      assign active = index < block_size;
      // a lane past the end of the block repeats lane 0, so it never widens the window
      assign sample = active ? index[9:0] : g_s0;
      assign next_row = active & (index[10:5] != {1'b0, g_s0[9:5]});
    end
  endgenerate

  // radix-4 digits of (a - 1) / 2, so that c2 adds three partial products instead of five
  logic [4:0] half_weight;
  logic [2:0] digit_one;
  logic [2:0] digit_two;
  logic [1:0] digit_negative;
  assign half_weight = {sample[4:1], sample[0] & ~g_plane};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic high;
      logic middle;
      logic low;
      high = (j < 2) ? half_weight[2 * j + 1] : 1'b0;
      middle = half_weight[2 * j];
      low = (j > 0) ? half_weight[2 * j - 1] : 1'b0;
      digit_one[j] = middle ^ low;
      digit_two[j] = (high & ~middle & ~low) | (~high & middle & low);
      if (j < 2) begin
        digit_negative[j] = high & ~(middle & low);
      end
    end
  end

  // one copy of the digits for each axis halves the load on their bits
  logic [2:0] c1_one_x;
  logic [2:0] c1_two_x;
  logic [1:0] c1_negative_x;
  logic [2:0] c1_one_y;
  logic [2:0] c1_two_y;
  logic [1:0] c1_negative_y;
  logic       c1_row;
  logic       c1_plane;
  logic       c1_component;

  always_ff @(posedge clk) begin
    if (en_up) begin
      c1_one_x <= digit_one;
      c1_two_x <= digit_two;
      c1_negative_x <= digit_negative;
      c1_one_y <= digit_one;
      c1_two_y <= digit_two;
      c1_negative_y <= digit_negative;
      c1_row <= next_row;
      c1_plane <= g_plane;
      c1_component <= sample[0];
    end
  end

  // c2: coordinate, row start plus weight times step
  logic signed [43:0] start_x;
  logic signed [43:0] start_y;
  logic signed [43:0] step_x;
  logic signed [43:0] step_y;

  generate
    if (32 % LANES == 0) begin : g_one_row
      assign start_x = c1_rx[0];
      assign start_y = c1_ry[0];
      assign step_x = {{6{c1_sx[0][37]}}, c1_sx[0]};
      assign step_y = {{6{c1_sy[0][37]}}, c1_sy[0]};
    end else begin : g_two_rows
      assign start_x = c1_rx[c1_row];
      assign start_y = c1_ry[c1_row];
      assign step_x = {{6{c1_sx[c1_row][37]}}, c1_sx[c1_row]};
      assign step_y = {{6{c1_sy[c1_row][37]}}, c1_sy[c1_row]};
    end
  endgenerate

  // the row start already holds one step, as the weight is odd; a negative digit adds the
  // complement of its product and the one that completes it
  logic [2:0][43:0] terms_x;
  logic [2:0][43:0] terms_y;
  logic [43:0]      ones_x;
  logic [43:0]      ones_y;
  logic [43:0]      sum_x;
  logic [43:0]      sum_y;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [43:0] pick_x;
      logic [43:0] pick_y;
      pick_x = ({44{c1_one_x[j]}} & step_x) | ({44{c1_two_x[j]}} & (step_x << 1));
      pick_y = ({44{c1_one_y[j]}} & step_y) | ({44{c1_two_y[j]}} & (step_y << 1));
      if (j < 2) begin
        pick_x = pick_x ^ {44{c1_negative_x[j]}};
        pick_y = pick_y ^ {44{c1_negative_y[j]}};
      end
      terms_x[j] = pick_x << (2 * j + 1);
      terms_y[j] = pick_y << (2 * j + 1);
    end
    ones_x = {40'd0, c1_negative_x[1], 1'b0, c1_negative_x[0], 1'b0};
    ones_y = {40'd0, c1_negative_y[1], 1'b0, c1_negative_y[0], 1'b0};
  end

  assign sum_x = start_x + terms_x[0] + terms_x[1] + terms_x[2] + ones_x;
  assign sum_y = start_y + terms_y[0] + terms_y[1] + terms_y[2] + ones_y;

  logic signed [31:0] c2_x;
  logic signed [31:0] c2_y;
  logic               c2_plane;
  logic               c2_component;

  always_ff @(posedge clk) begin
    if (en_up) begin
      c2_x <= sum_x[43:12];
      c2_y <= sum_y[43:12];
      c2_plane <= c1_plane;
      c2_component <= c1_component;
    end
  end

  // c3: position in the plane, fractions, tap columns
  logic signed [31:0] pos_x;
  logic signed [31:0] pos_y;
  assign pos_x = c2_plane ? (c2_x >>> 1) - 32'sh4000 : c2_x - 32'sh8000;
  assign pos_y = c2_plane ? (c2_y >>> 1) - 32'sh8000 : c2_y - 32'sh8000;

  logic signed [15:0] int_x;
  logic signed [15:0] int_x1;
  logic signed [15:0] span;
  assign int_x = pos_x[31:16];
  assign int_x1 = int_x + 16'sd1;
  assign span = c2_plane ? {4'd0, g_width[12:1]} : {3'd0, g_width};

  // the column lies within half a plane of the frame, so one correction reduces it
  logic signed [15:0] low_x;
  logic signed [15:0] high_x;
  logic signed [15:0] low_x1;
  logic signed [15:0] high_x1;
  logic signed [15:0] wrap_x;
  logic signed [15:0] wrap_x1;
  assign low_x = int_x + span;
  assign high_x = int_x - span;
  assign low_x1 = int_x1 + span;
  assign high_x1 = int_x1 - span;
  assign wrap_x = int_x[15] ? low_x : (high_x[15] ? int_x : high_x);
  assign wrap_x1 = int_x1[15] ? low_x1 : (high_x1[15] ? int_x1 : high_x1);

  logic [12:0] col0;
  logic [12:0] col1;
  assign col0 = c2_plane ? {wrap_x[11:0], c2_component} : wrap_x[12:0];
  assign col1 = c2_plane ? {wrap_x1[11:0], c2_component} : wrap_x1[12:0];

  logic [5:0] c3_fx;
  logic [5:0] c3_fy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_c0 <= '0;
      c3_c1 <= '0;
      c3_r0 <= '0;
      c3_fx <= '0;
      c3_fy <= '0;
    end else if (en_up) begin
      c3_c0 <= col0;
      c3_c1 <= col1;
      c3_r0 <= pos_y[28:16];
      c3_fx <= pos_x[15:10];
      c3_fy <= pos_y[15:10];
    end
  end

  // c4 to c7: tap positions in the window and fractions
  typedef struct packed {
    logic [3:0] col0;
    logic [3:0] col1;
    logic [1:0] row;
    logic [5:0] fx;
    logic [5:0] fy;
  } tap_t;

  tap_t c3_tap;
  tap_t c4_tap;
  tap_t c5_tap;
  tap_t c6_tap;
  tap_t c7_tap;
  assign c3_tap = '{col0: c3_c0[3:0], col1: c3_c1[3:0], row: c3_r0[1:0], fx: c3_fx, fy: c3_fy};

  always_ff @(posedge clk) begin
    if (en_up) begin
      c4_tap <= c3_tap;
      c5_tap <= c4_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (en_dn) begin
      c6_tap <= c5_tap;
      c7_tap <= c6_tap;
    end
  end

  // c8: column gather from every row of the window
  logic [3:0][9:0] gather0;
  logic [3:0][9:0] gather1;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      gather0[row] = brr_data[(16 * row + 32'(c7_tap.col0)) * 10 +: 10];
      gather1[row] = brr_data[(16 * row + 32'(c7_tap.col1)) * 10 +: 10];
    end
  end

  logic            take;
  logic            last;
  assign take = brr_valid & brr_mask[LANE];
  assign last = brr_valid & brr_last;

  logic [3:0][9:0] c8_col0;
  logic [3:0][9:0] c8_col1;
  logic [1:0]      c8_row;
  logic [5:0]      c8_fx;
  logic [5:0]      c8_fy;
  logic            c8_take;
  logic            c8_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c8_take <= 1'b0;
      c8_last <= 1'b0;
    end else if (en_dn) begin
      c8_take <= take;
      c8_last <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (en_dn && take) begin
      c8_col0 <= gather0;
      c8_col1 <= gather1;
      c8_row <= c7_tap.row;
      c8_fx <= c7_tap.fx;
      c8_fy <= c7_tap.fy;
    end
  end

  // c9: row gather, held from the read that served this lane
  logic [1:0] row_next;
  assign row_next = c8_row + 2'd1;

  logic [9:0] c9_p00;
  logic [9:0] c9_p01;
  logic [9:0] c9_p10;
  logic [9:0] c9_p11;
  logic [5:0] c9_fx;
  logic [5:0] c9_fy;
  logic       c9_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c9_valid <= 1'b0;
    end else if (en_dn) begin
      c9_valid <= c8_last;
    end
  end

  always_ff @(posedge clk) begin
    if (en_dn && c8_take) begin
      c9_p00 <= c8_col0[c8_row];
      c9_p01 <= c8_col1[c8_row];
      c9_p10 <= c8_col0[row_next];
      c9_p11 <= c8_col1[row_next];
      c9_fx <= c8_fx;
      c9_fy <= c8_fy;
    end
  end

  // c10: horizontal interpolation, p00 + sum over k of (fx[k] ? p01 : p00) << k
  logic [6:0][43:0] terms_top;
  logic [6:0][43:0] terms_bottom;
  logic [43:0]      blend_top;
  logic [43:0]      blend_bottom;

  always_comb begin
    terms_top[0] = 44'(c9_p00);
    terms_bottom[0] = 44'(c9_p10);
    for (int k = 0; k < 6; k++) begin
      terms_top[k + 1] = 44'(c9_fx[k] ? c9_p01 : c9_p00) << k;
      terms_bottom[k + 1] = 44'(c9_fx[k] ? c9_p11 : c9_p10) << k;
    end
  end

  assign blend_top = terms_top[0] + terms_top[1] + terms_top[2] + terms_top[3] + terms_top[4] + terms_top[5] + terms_top[6];
  assign blend_bottom = terms_bottom[0] + terms_bottom[1] + terms_bottom[2] + terms_bottom[3] + terms_bottom[4] + terms_bottom[5] + terms_bottom[6];

  logic [15:0] c10_h0;
  logic [15:0] c10_h1;
  logic [5:0]  c10_fy;
  logic        c10_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c10_valid <= 1'b0;
    end else if (en_dn) begin
      c10_valid <= c9_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en_dn) begin
      c10_h0 <= blend_top[15:0];
      c10_h1 <= blend_bottom[15:0];
      c10_fy <= c9_fy;
    end
  end

  // c11: vertical interpolation, h0 + sum over k of (fy[k] ? h1 : h0) << k, left in carry-save form
  logic [6:0][21:0] terms_vertical;
  logic [21:0]      level_sum [5];
  logic [21:0]      level_carry [5];

  always_comb begin
    terms_vertical[0] = 22'(c10_h0);
    for (int k = 0; k < 6; k++) begin
      terms_vertical[k + 1] = 22'(c10_fy[k] ? c10_h1 : c10_h0) << k;
    end
    compress(terms_vertical[0], terms_vertical[1], terms_vertical[2], level_sum[0], level_carry[0]);
    compress(terms_vertical[3], terms_vertical[4], terms_vertical[5], level_sum[1], level_carry[1]);
    compress(level_sum[0], level_carry[0], level_sum[1], level_sum[2], level_carry[2]);
    compress(level_carry[1], terms_vertical[6], level_sum[2], level_sum[3], level_carry[3]);
    compress(level_sum[3], level_carry[3], level_carry[2], level_sum[4], level_carry[4]);
  end

  logic [21:0] c11_sum;
  logic [21:0] c11_carry;
  logic        c11_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c11_valid <= 1'b0;
    end else if (en_dn) begin
      c11_valid <= c10_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en_dn) begin
      c11_sum <= level_sum[4];
      c11_carry <= level_carry[4];
    end
  end

  // c12: round half up to 10 bits
  logic [21:0] rounded;
  assign rounded = c11_sum + c11_carry + 22'd2048;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (en_dn) begin
      out_valid <= c11_valid;
      out_data <= rounded[21:12];
    end
  end

endmodule
