module oleron_mapper (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   frame_start,
  input  logic [12:0]            cfg_width,
  input  logic [8:0][17:0]       matrix,
  input  logic [7:0]             block_rows_done,
  output logic [7:0]             rows_written,
  output logic [1:0]             rc_we,
  output logic [7:0]             rc_addr,
  output logic [127:0]           rc_wdata,
  input  logic [1:0]             rc_gnt
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DIVIDE = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] LATITUDE = 3'd3;
  localparam logic [2:0] POINTS = 3'd4;

  localparam logic [5:0] LAST_PHASE = 6'd49;

  localparam logic [3:0] TAG_NONE = 4'd0;
  localparam logic [3:0] TAG_R1_DIRECTION = 4'd1;
  localparam logic [3:0] TAG_R2_DIRECTION = 4'd2;
  localparam logic [3:0] TAG_R3_DIRECTION = 4'd3;
  localparam logic [3:0] TAG_R4_DIRECTION = 4'd4;
  localparam logic [3:0] TAG_R2_ROTATED = 4'd5;
  localparam logic [3:0] TAG_R4_ROTATED = 4'd6;
  localparam logic [3:0] TAG_R5_ROTATED = 4'd7;
  localparam logic [3:0] TAG_R6_ROTATED = 4'd8;
  localparam logic [3:0] TAG_R3_SCALED = 4'd9;
  localparam logic [3:0] TAG_ROW = 4'd10;
  localparam logic [3:0] TAG_COL = 4'd11;

  localparam logic [27:0] QUARTER_TURN = 28'h4000000;
  localparam logic signed [31:0] GAIN = 32'sd1768195363;
  localparam logic signed [31:0] POLE_COS = 32'sd79;
  localparam logic signed [31:0] POLE_SIN = 32'sd1073741826;

  logic [2:0]              state;
  logic [12:0]             width;
  logic [8:0][17:0]        rotation;
  logic [7:0]              columns;
  logic [7:0]              last_row;

  logic [31:0]             step;
  logic [7:0]              remainder;
  logic [8:0]              trial;
  logic [4:0]              divide_count;

  logic [7:0]              grid_row;
  logic [7:0]              rows_done;
  logic [31:0]             row_angle;
  logic [31:0]             column_angle;
  logic                    polar;
  logic                    north;
  logic                    slot_free;
  logic [27:0]             latitude;
  logic [27:0]             longitude;

  logic [5:0]              phase;
  logic                    valid0;
  logic                    valid1;
  logic                    valid2;
  logic                    hold;
  logic                    advance;
  logic [7:0]              issue_column;
  logic [7:0]              done_column;
  logic                    row_flush;

  logic signed [31:0]      cos_lat;
  logic signed [31:0]      sin_lat;
  logic signed [31:0]      cos_a;
  logic signed [31:0]      sin_a;
  logic                    fold;

  logic signed [35:0]      r1;
  logic signed [33:0]      r2;
  logic signed [35:0]      r3;
  logic signed [33:0]      r4;
  logic signed [33:0]      r5;
  logic signed [33:0]      r6;
  logic [31:0]             point_row;
  logic [31:0]             point_col;
  logic [63:0]             pack;
  logic                    pending;
  logic [7:0]              write_address;

  logic                    e0_start;
  logic                    e0_vectoring;
  logic signed [35:0]      e0_x_in;
  logic signed [35:0]      e0_y_in;
  logic [27:0]             e0_angle_in;
  logic                    e0_busy;
  logic                    e0_negate;
  logic signed [35:0]      e0_x;
  logic signed [35:0]      e0_y;
  logic [27:0]             e0_angle;

  logic                    e1_start;
  logic signed [35:0]      e1_x_in;
  logic signed [35:0]      e1_y_in;
  logic                    e1_busy;
  logic                    e1_negate;
  logic signed [35:0]      e1_x;
  logic signed [35:0]      e1_y;
  logic [27:0]             e1_angle;

  logic                    pass_here;
  logic                    pass_late;
  logic                    pass_first;
  logic                    pass_high;
  logic                    pass_subtract;
  logic [3:0]              pass_tag;
  logic signed [17:0]      pass_a;
  logic signed [31:0]      pass_b;
  logic                    mac_issue;
  logic                    mac_valid;
  logic [3:0]              mac_tag;
  logic signed [51:0]      mac_result;

  logic signed [17:0]      cos_a_high;
  logic signed [17:0]      cos_lat_high;
  logic signed [35:0]      direction_result;
  logic signed [27:0]      lat_out;
  logic [27:0]             row_distance;
  logic [27:0]             column_distance;
  logic                    completing;
  logic                    granted;

  // frame geometry
  assign columns = width[12:5];
  assign last_row = {1'b0, width[12:6]};
  assign polar = (grid_row == 8'd0) || (grid_row == last_row);
  assign north = (grid_row == 8'd0);
  assign slot_free = (grid_row < 8'd4) || ({1'b0, grid_row} <= {1'b0, rows_done} + 9'd3);
  assign trial = {remainder, 1'b0};

  // polar rows take the longitude half a sample inside the pole
  always_comb begin
    if (north) begin
      latitude = QUARTER_TURN - {6'd0, step[31:10]};
    end else if (polar) begin
      latitude = {6'd0, step[31:10]} - QUARTER_TURN;
    end else begin
      latitude = QUARTER_TURN - row_angle[31:4];
    end
  end

  assign longitude = {~column_angle[31], column_angle[30:4]};

  // direction A gives the latitude, B the longitude; on a polar row A is the pole itself
  always_comb begin
    if (north) begin
      cos_a = POLE_COS;
      sin_a = POLE_SIN;
    end else if (polar) begin
      cos_a = -POLE_COS;
      sin_a = -POLE_SIN;
    end else begin
      cos_a = cos_lat;
      sin_a = sin_lat;
    end
  end

  // the sequencer's count is taken a cycle late, so a slot is only ever freed late
  always_ff @(posedge clk) begin
    rows_done <= block_rows_done;
  end

  // frame and row control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rows_written <= 8'd0;
      grid_row <= 8'd0;
      row_flush <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else if (frame_start) begin
      state <= DIVIDE;
      rows_written <= 8'd0;
      grid_row <= 8'd0;
      row_flush <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      case (state)
        DIVIDE: begin
          if (divide_count == 5'd31) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (slot_free) begin
            state <= LATITUDE;
          end
        end
        LATITUDE: begin
          if (!e0_busy) begin
            state <= POINTS;
            valid0 <= 1'b1;
            valid1 <= 1'b0;
            valid2 <= 1'b0;
          end
        end
        POINTS: begin
          if (advance && phase == LAST_PHASE) begin
            valid0 <= valid0 && (issue_column <= columns);
            valid1 <= valid0;
            valid2 <= valid1;
          end
          if (completing && done_column == columns) begin
            row_flush <= 1'b1;
          end
          if (row_flush && !pending) begin
            row_flush <= 1'b0;
            rows_written <= rows_written + 8'd1;
            grid_row <= grid_row + 8'd1;
            if (grid_row == last_row) begin
              state <= IDLE;
            end else begin
              state <= WAIT;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // frame settings and step = floor(2^32 / columns), one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (frame_start) begin
      width <= cfg_width;
      rotation <= matrix;
      remainder <= 8'd1;
      divide_count <= 5'd0;
      row_angle <= 32'd0;
    end else if (state == DIVIDE) begin
      divide_count <= divide_count + 5'd1;
      if (trial >= {1'b0, columns}) begin
        remainder <= 8'(trial - {1'b0, columns});
        step <= {step[30:0], 1'b1};
      end else begin
        remainder <= trial[7:0];
        step <= {step[30:0], 1'b0};
      end
    end else if (state == POINTS && row_flush && !pending) begin
      row_angle <= row_angle + step;
    end
  end

  // point schedule: a point is issued every 50 cycles and completes 104 cycles later
  // a late grant stops the schedule at phase 0, before the next point's row and column
  // overwrite the word still waiting; the engines and the multiplier finish early and hold
  assign hold = (state == POINTS) && (phase == 6'd0) && valid2 && pending;
  assign advance = !hold;

  always_ff @(posedge clk) begin
    if (state == LATITUDE) begin
      phase <= 6'd0;
      issue_column <= 8'd0;
      done_column <= 8'd0;
      column_angle <= 32'd0;
    end else if (state == POINTS) begin
      if (advance) begin
        if (phase == LAST_PHASE) begin
          phase <= 6'd0;
        end else begin
          phase <= phase + 6'd1;
        end
      end
      if (advance && phase == 6'd0 && valid0) begin
        issue_column <= issue_column + 8'd1;
        column_angle <= column_angle + step;
      end
      if (completing) begin
        done_column <= done_column + 8'd1;
      end
    end
  end

  // engine 0: row latitude, point longitude, then the latitude of a rotated point
  assign e0_start = (state == WAIT && slot_free)
                 || (state == POINTS && advance && phase == 6'd0 && valid0)
                 || (state == POINTS && phase == 6'd25 && valid1);
  assign e0_vectoring = (state == POINTS) && (phase == 6'd25);
  assign e0_x_in = r1;
  assign e0_y_in = r3;
  assign e0_angle_in = (state == WAIT) ? latitude : longitude;

  oleron_cordic #(
    .ROTATION   (1'b1),
    .FOLD_INPUT (1'b0)
  ) u_engine0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (e0_start),
    .vectoring (e0_vectoring),
    .x_in      (e0_x_in),
    .y_in      (e0_y_in),
    .angle_in  (e0_angle_in),
    .busy      (e0_busy),
    .negate    (e0_negate),
    .x_out     (e0_x),
    .y_out     (e0_y),
    .angle_out (e0_angle)
  );

  // engine 1: longitude and radius of the rotated directions
  assign e1_start = (state == POINTS) && ((phase == 6'd41 && valid0) || (phase == 6'd16 && valid1));
  assign e1_x_in = (phase == 6'd41) ? 36'(r5) : 36'(r4);
  assign e1_y_in = (phase == 6'd41) ? 36'(r6) : 36'(r2);

  oleron_cordic #(
    .ROTATION   (1'b0),
    .FOLD_INPUT (1'b1)
  ) u_engine1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (e1_start),
    .vectoring (1'b1),
    .x_in      (e1_x_in),
    .y_in      (e1_y_in),
    .angle_in  (28'd0),
    .busy      (e1_busy),
    .negate    (e1_negate),
    .x_out     (e1_x),
    .y_out     (e1_y),
    .angle_out (e1_angle)
  );

  // source row and column from the rotated point
  always_comb begin
    if ($signed(e0_angle) > $signed(QUARTER_TURN)) begin
      lat_out = $signed(QUARTER_TURN);
    end else if ($signed(e0_angle) < -$signed(QUARTER_TURN)) begin
      lat_out = -$signed(QUARTER_TURN);
    end else begin
      lat_out = $signed(e0_angle);
    end
  end

  assign row_distance = QUARTER_TURN - lat_out;
  assign column_distance = {~r6[27], r6[26:0]};

  assign cos_a_high = {{3{cos_a[31]}}, cos_a[31:17]};
  assign cos_lat_high = {{3{cos_lat[31]}}, cos_lat[31:17]};
  assign direction_result = {{4{mac_result[44]}}, mac_result[44:13]};

  // multiplier passes by phase: directions, rotation, gain, then row and column
  // a folded longitude negates cos and sin, so its direction passes subtract instead
  always_comb begin
    pass_here = 1'b1;
    pass_late = 1'b0;
    pass_first = 1'b0;
    pass_high = 1'b0;
    pass_subtract = fold;
    pass_tag = TAG_NONE;
    pass_a = 18'sd0;
    pass_b = 32'sd0;
    case (phase)
      6'd25: begin
        pass_a = {1'b0, cos_a[16:0]};
        pass_b = e0_x[31:0];
        pass_first = 1'b1;
        pass_subtract = e0_negate;
      end
      6'd26: begin
        pass_a = cos_a_high;
        pass_b = r1[31:0];
        pass_high = 1'b1;
        pass_tag = TAG_R3_DIRECTION;
      end
      6'd27: begin
        pass_a = {1'b0, cos_a[16:0]};
        pass_b = r2[31:0];
        pass_first = 1'b1;
      end
      6'd28: begin
        pass_a = cos_a_high;
        pass_b = r2[31:0];
        pass_high = 1'b1;
        pass_tag = TAG_R4_DIRECTION;
      end
      6'd29: begin
        pass_a = {1'b0, cos_lat[16:0]};
        pass_b = r1[31:0];
        pass_first = 1'b1;
      end
      6'd30: begin
        pass_a = cos_lat_high;
        pass_b = r1[31:0];
        pass_high = 1'b1;
        pass_tag = TAG_R1_DIRECTION;
      end
      6'd31: begin
        pass_a = {1'b0, cos_lat[16:0]};
        pass_b = r2[31:0];
        pass_first = 1'b1;
      end
      6'd32: begin
        pass_a = cos_lat_high;
        pass_b = r2[31:0];
        pass_high = 1'b1;
        pass_tag = TAG_R2_DIRECTION;
      end
      6'd33: begin
        pass_a = rotation[2];
        pass_b = sin_a;
        pass_first = 1'b1;
        pass_subtract = 1'b0;
      end
      6'd34: begin
        pass_a = rotation[0];
        pass_b = r3[31:0];
        pass_subtract = 1'b0;
      end
      6'd35: begin
        pass_a = rotation[1];
        pass_b = r4[31:0];
        pass_subtract = 1'b0;
        pass_tag = TAG_R5_ROTATED;
      end
      6'd36: begin
        pass_a = rotation[5];
        pass_b = sin_a;
        pass_first = 1'b1;
        pass_subtract = 1'b0;
      end
      6'd37: begin
        pass_a = rotation[3];
        pass_b = r3[31:0];
        pass_subtract = 1'b0;
      end
      6'd38: begin
        pass_a = rotation[4];
        pass_b = r4[31:0];
        pass_subtract = 1'b0;
        pass_tag = TAG_R6_ROTATED;
      end
      6'd39: begin
        pass_a = rotation[8];
        pass_b = sin_a;
        pass_first = 1'b1;
        pass_subtract = 1'b0;
      end
      6'd40: begin
        pass_a = rotation[6];
        pass_b = r3[31:0];
        pass_subtract = 1'b0;
      end
      6'd41: begin
        pass_a = rotation[7];
        pass_b = r4[31:0];
        pass_subtract = 1'b0;
        pass_tag = TAG_R5_ROTATED;
      end
      6'd42: begin
        pass_a = rotation[2];
        pass_b = sin_lat;
        pass_first = 1'b1;
        pass_subtract = 1'b0;
      end
      6'd43: begin
        pass_a = rotation[0];
        pass_b = r1[31:0];
        pass_subtract = 1'b0;
      end
      6'd44: begin
        pass_a = rotation[1];
        pass_b = r2[31:0];
        pass_subtract = 1'b0;
        pass_tag = TAG_R4_ROTATED;
      end
      6'd45: begin
        pass_a = rotation[5];
        pass_b = sin_lat;
        pass_first = 1'b1;
        pass_subtract = 1'b0;
      end
      6'd46: begin
        pass_a = rotation[3];
        pass_b = r1[31:0];
        pass_subtract = 1'b0;
      end
      6'd47: begin
        pass_a = rotation[4];
        pass_b = r2[31:0];
        pass_subtract = 1'b0;
        pass_tag = TAG_R2_ROTATED;
      end
      6'd48: begin
        pass_a = {1'b0, r5[16:0]};
        pass_b = GAIN;
        pass_first = 1'b1;
        pass_subtract = 1'b0;
      end
      6'd49: begin
        pass_a = {r5[33], r5[33:17]};
        pass_b = GAIN;
        pass_high = 1'b1;
        pass_subtract = 1'b0;
        pass_tag = TAG_R3_SCALED;
      end
      6'd0: begin
        pass_a = {5'd0, width};
        pass_b = {4'd0, row_distance};
        pass_first = 1'b1;
        pass_subtract = 1'b0;
        pass_late = 1'b1;
        pass_tag = TAG_ROW;
      end
      6'd1: begin
        pass_a = {5'd0, width};
        pass_b = {4'd0, column_distance};
        pass_first = 1'b1;
        pass_subtract = 1'b0;
        pass_late = 1'b1;
        pass_tag = TAG_COL;
      end
      default: begin
        pass_here = 1'b0;
        pass_subtract = 1'b0;
      end
    endcase
  end

  assign mac_issue = (state == POINTS) && pass_here && (pass_late ? (valid2 && advance) : valid0);

  oleron_mac #(
    .TAG_BITS (4)
  ) u_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (mac_issue),
    .first        (pass_first),
    .high         (pass_high),
    .subtract     (pass_subtract),
    .tag_in       (pass_tag),
    .a            (pass_a),
    .b            (pass_b),
    .result_valid (mac_valid),
    .tag_out      (mac_tag),
    .result       (mac_result)
  );

  // working registers, each shared by values whose lives do not overlap
  always_ff @(posedge clk) begin
    if (state == LATITUDE && !e0_busy) begin
      cos_lat <= e0_x[31:0];
      sin_lat <= e0_y[31:0];
    end
    if (state == POINTS && phase == 6'd25 && valid0) begin
      fold <= e0_negate;
    end
  end

  always_ff @(posedge clk) begin
    if (state == POINTS && phase == 6'd25 && valid0) begin
      r1 <= e0_x;
    end else if (state == POINTS && phase == 6'd16 && valid1) begin
      r1 <= e1_x;
    end else if (mac_valid && mac_tag == TAG_R1_DIRECTION) begin
      r1 <= direction_result;
    end
  end

  always_ff @(posedge clk) begin
    if (state == POINTS && phase == 6'd25 && valid0) begin
      r2 <= e0_y[33:0];
    end else if (mac_valid && mac_tag == TAG_R2_DIRECTION) begin
      r2 <= direction_result[33:0];
    end else if (mac_valid && mac_tag == TAG_R2_ROTATED) begin
      r2 <= mac_result[49:16];
    end
  end

  always_ff @(posedge clk) begin
    if (mac_valid && mac_tag == TAG_R3_DIRECTION) begin
      r3 <= direction_result;
    end else if (mac_valid && mac_tag == TAG_R3_SCALED) begin
      r3 <= mac_result[48:13];
    end
  end

  always_ff @(posedge clk) begin
    if (mac_valid && mac_tag == TAG_R4_DIRECTION) begin
      r4 <= direction_result[33:0];
    end else if (mac_valid && mac_tag == TAG_R4_ROTATED) begin
      r4 <= mac_result[49:16];
    end
  end

  always_ff @(posedge clk) begin
    if (mac_valid && mac_tag == TAG_R5_ROTATED) begin
      r5 <= mac_result[49:16];
    end
  end

  always_ff @(posedge clk) begin
    if (state == POINTS && phase == 6'd41 && valid1) begin
      r6 <= {6'd0, e1_angle};
    end else if (mac_valid && mac_tag == TAG_R6_ROTATED) begin
      r6 <= mac_result[49:16];
    end
  end

  always_ff @(posedge clk) begin
    if (mac_valid && mac_tag == TAG_ROW) begin
      point_row <= mac_result[43:12];
    end
    if (mac_valid && mac_tag == TAG_COL) begin
      point_col <= mac_result[43:12];
    end
  end

  // two points a word; the last word of a row repeats its last point in the upper half
  assign completing = (state == POINTS) && (phase == 6'd4) && valid2;
  assign granted = |(rc_we & rc_gnt);

  always_ff @(posedge clk) begin
    if (completing && (!done_column[0] || done_column == columns)) begin
      pack <= {point_row, point_col};
    end
    if (completing) begin
      write_address <= {grid_row[1], done_column[7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      pending <= 1'b0;
    end else if (completing && (done_column[0] || done_column == columns)) begin
      pending <= 1'b1;
    end else if (granted) begin
      pending <= 1'b0;
    end
  end

  assign rc_we = pending ? {grid_row[0], !grid_row[0]} : 2'b00;
  assign rc_addr = write_address;
  assign rc_wdata = {point_row, point_col, pack};

endmodule
