module oleron_cordic #(
  parameter bit ROTATION = 1'b1,
  parameter bit FOLD_INPUT = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               vectoring,
  input  logic signed [35:0] x_in,
  input  logic signed [35:0] y_in,
  input  logic        [27:0] angle_in,
  output logic               busy,
  output logic               negate,
  output logic signed [35:0] x_out,
  output logic signed [35:0] y_out,
  output logic        [27:0] angle_out
);

  localparam logic signed [35:0] GAIN_INVERSE = 36'sd652032874;

  logic               mode;
  logic        [4:0]  count;
  logic signed [35:0] x;
  logic signed [35:0] y;
  logic        [27:0] z;
  logic        [27:0] table_angle;
  logic               fold;
  logic               x_negative;
  logic               toward;
  logic signed [35:0] x_shifted;
  logic signed [35:0] y_shifted;

  // arctangent table, 2^28 to a turn
  always_comb begin
    case (count)
      5'd0:    table_angle = 28'd33554432;
      5'd1:    table_angle = 28'd19808338;
      5'd2:    table_angle = 28'd10466182;
      5'd3:    table_angle = 28'd5312797;
      5'd4:    table_angle = 28'd2666708;
      5'd5:    table_angle = 28'd1334654;
      5'd6:    table_angle = 28'd667490;
      5'd7:    table_angle = 28'd333765;
      5'd8:    table_angle = 28'd166885;
      5'd9:    table_angle = 28'd83443;
      5'd10:   table_angle = 28'd41722;
      5'd11:   table_angle = 28'd20861;
      5'd12:   table_angle = 28'd10430;
      5'd13:   table_angle = 28'd5215;
      5'd14:   table_angle = 28'd2608;
      5'd15:   table_angle = 28'd1304;
      5'd16:   table_angle = 28'd652;
      5'd17:   table_angle = 28'd326;
      5'd18:   table_angle = 28'd163;
      5'd19:   table_angle = 28'd81;
      5'd20:   table_angle = 28'd41;
      5'd21:   table_angle = 28'd20;
      5'd22:   table_angle = 28'd10;
      default: table_angle = 28'd5;
    endcase
  end

  // rotation folds the two outer quarter turns in by a half turn and leaves x and y
  // unnegated, with negate set for the caller
  assign fold = angle_in[27] ^ angle_in[26];
  assign x_negative = FOLD_INPUT & x_in[35];

  assign toward = mode ? y[35] : !z[27];
  assign x_shifted = x >>> count;
  assign y_shifted = y >>> count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'd0;
    end else if (busy) begin
      busy <= (count != 5'd23);
      count <= count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (vectoring || !ROTATION) begin
        mode <= 1'b1;
        negate <= 1'b0;
        z <= {x_negative, 27'd0};
        if (x_negative) begin
          x <= -x_in;
          y <= -y_in;
        end else begin
          x <= x_in;
          y <= y_in;
        end
      end else begin
        mode <= 1'b0;
        negate <= fold;
        x <= GAIN_INVERSE;
        y <= 36'sd0;
        z <= {angle_in[27] ^ fold, angle_in[26:0]};
      end
    end else if (busy) begin
      if (toward) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - table_angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + table_angle;
      end
    end
  end

  assign x_out = x;
  assign y_out = y;
  assign angle_out = z;

endmodule
