module oleron_orient (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gyro_valid,
  output logic              gyro_ready,
  input  logic [63:0]       gyro_data,
  input  logic [31:0]       cfg_filter_k,
  input  logic [31:0]       cfg_clamp_sin,
  input  logic [31:0]       cfg_clamp_cos,
  input  logic              cmd_orient_reset,
  output logic [8:0][17:0]  matrix
);

  localparam logic [31:0] ONE = 32'h4000_0000;
  localparam logic [17:0] UNIT = 18'd65536;

  // micro-operation kinds
  localparam logic [2:0] K_MAC = 3'd0;
  localparam logic [2:0] K_SQRT = 3'd1;
  localparam logic [2:0] K_DIV = 3'd2;
  localparam logic [2:0] K_SKIP = 3'd3;
  localparam logic [2:0] K_END = 3'd4;

  // first operand sources
  localparam logic [4:0] A_Q0 = 5'd0;
  localparam logic [4:0] A_Q1 = 5'd1;
  localparam logic [4:0] A_Q2 = 5'd2;
  localparam logic [4:0] A_Q3 = 5'd3;
  localparam logic [4:0] A_P0 = 5'd4;
  localparam logic [4:0] A_P1 = 5'd5;
  localparam logic [4:0] A_P2 = 5'd6;
  localparam logic [4:0] A_P3 = 5'd7;
  localparam logic [4:0] A_T0 = 5'd8;
  localparam logic [4:0] A_T1 = 5'd9;
  localparam logic [4:0] A_T2 = 5'd10;
  localparam logic [4:0] A_T3 = 5'd11;
  localparam logic [4:0] A_D0 = 5'd12;
  localparam logic [4:0] A_D1 = 5'd13;
  localparam logic [4:0] A_D2 = 5'd14;
  localparam logic [4:0] A_D3 = 5'd15;
  localparam logic [4:0] A_RX = 5'd16;
  localparam logic [4:0] A_RY = 5'd17;
  localparam logic [4:0] A_RZ = 5'd18;
  localparam logic [4:0] A_SIN = 5'd19;
  localparam logic [4:0] A_COS = 5'd20;

  // second operand sources
  localparam logic [4:0] B_P0 = 5'd0;
  localparam logic [4:0] B_P1 = 5'd1;
  localparam logic [4:0] B_P2 = 5'd2;
  localparam logic [4:0] B_P3 = 5'd3;
  localparam logic [4:0] B_T0 = 5'd4;
  localparam logic [4:0] B_T1 = 5'd5;
  localparam logic [4:0] B_T2 = 5'd6;
  localparam logic [4:0] B_T3 = 5'd7;
  localparam logic [4:0] B_D0 = 5'd8;
  localparam logic [4:0] B_D1 = 5'd9;
  localparam logic [4:0] B_D2 = 5'd10;
  localparam logic [4:0] B_D3 = 5'd11;
  localparam logic [4:0] B_S = 5'd12;
  localparam logic [4:0] B_F = 5'd13;
  localparam logic [4:0] B_K = 5'd14;
  localparam logic [4:0] B_SIN = 5'd15;
  localparam logic [4:0] B_ONE = 5'd16;
  localparam logic [4:0] B_DT = 5'd17;

  // destination registers
  localparam logic [3:0] R_Q0 = 4'd0;
  localparam logic [3:0] R_Q1 = 4'd1;
  localparam logic [3:0] R_Q2 = 4'd2;
  localparam logic [3:0] R_Q3 = 4'd3;
  localparam logic [3:0] R_P0 = 4'd4;
  localparam logic [3:0] R_P1 = 4'd5;
  localparam logic [3:0] R_P2 = 4'd6;
  localparam logic [3:0] R_P3 = 4'd7;
  localparam logic [3:0] R_T0 = 4'd8;
  localparam logic [3:0] R_T1 = 4'd9;
  localparam logic [3:0] R_T2 = 4'd10;
  localparam logic [3:0] R_T3 = 4'd11;
  localparam logic [3:0] R_D0 = 4'd12;
  localparam logic [3:0] R_D1 = 4'd13;
  localparam logic [3:0] R_D2 = 4'd14;
  localparam logic [3:0] R_D3 = 4'd15;

  // write-back modes
  localparam logic [2:0] W_REG = 3'd0;
  localparam logic [2:0] W_SCALE = 3'd1;
  localparam logic [2:0] W_SIGN = 3'd2;
  localparam logic [2:0] W_ERR = 3'd3;
  localparam logic [2:0] W_MAT = 3'd4;
  localparam logic [2:0] W_COMMIT = 3'd5;

  // product flags: negate, use qt for a q operand, first and last of a sum
  localparam logic [3:0] F_NEG = 4'b1000;
  localparam logic [3:0] F_QT = 4'b0100;
  localparam logic [3:0] F_FIRST = 4'b0010;
  localparam logic [3:0] F_LAST = 4'b0001;
  localparam logic [3:0] F_ONLY = 4'b0011;

  localparam logic [7:0] MATRIX_PC = 8'd118;

  typedef struct packed {
    logic [2:0] kind;
    logic       sync;
    logic [4:0] asel;
    logic [4:0] bsel;
    logic       negate;
    logic       use_qt;
    logic       first;
    logic       last;
    logic [2:0] wmode;
    logic [3:0] dest;
    logic       diag;
  } micro_t;

  typedef struct packed {
    logic       negate;
    logic       first;
    logic       last;
    logic [2:0] wmode;
    logic [3:0] dest;
    logic       diag;
  } stage_t;

  function automatic micro_t mac(input logic sync, input logic [4:0] asel, input logic [4:0] bsel,
                                 input logic [3:0] flags, input logic [2:0] wmode, input logic [3:0] dest);
    mac = '{K_MAC, sync, asel, bsel, flags[3], flags[2], flags[1], flags[0], wmode, dest, 1'b0};
  endfunction

  function automatic micro_t mat(input logic sync, input logic [4:0] asel, input logic [4:0] bsel,
                                 input logic [3:0] flags, input logic commit, input logic diag);
    mat = '{K_MAC, sync, asel, bsel, flags[3], flags[2], flags[1], flags[0], commit ? W_COMMIT : W_MAT, 4'd0, diag};
  endfunction

  function automatic micro_t control(input logic [2:0] kind, input logic sync);
    control = '{kind, sync, 5'd0, 5'd0, 1'b0, 1'b0, 1'b0, 1'b0, W_REG, 4'd0, 1'b0};
  endfunction

  function automatic logic [17:0] saturate(input logic [65:0] sum);
    logic [51:0] shifted;
    shifted = sum[65:14];
    if (shifted[51] == 1'b0 && shifted[50:17] != 34'd0) begin
      saturate = 18'h1ffff;
    end else if (shifted[51] == 1'b1 && shifted[50:17] != {34{1'b1}}) begin
      saturate = 18'h20000;
    end else begin
      saturate = shifted[17:0];
    end
  endfunction

  micro_t micro;
  logic [7:0] pc;
  logic running;
  logic reset_pending;
  logic apply_reset;
  logic accept;
  logic issue;
  logic pipe_busy;

  logic [31:0] filter_k;
  logic [31:0] clamp_sin;
  logic [31:0] clamp_cos;

  logic [3:0][31:0] q_reg;
  logic [3:0][31:0] p_reg;
  logic [3:0][31:0] t_reg;
  logic [3:0][31:0] d_reg;
  logic [31:0] scale;
  logic flip;
  logic clamp;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [63:0] product;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic wb_valid;
  stage_t s1_ctl;
  stage_t s2_ctl;
  stage_t s3_ctl;
  stage_t s4_ctl;
  stage_t wb_ctl;

  logic floor_mode;
  logic [65:0] acc;
  logic [65:0] acc_base;
  logic [65:0] acc_term;
  logic [31:0] result;
  logic [36:0] scale_wide;
  logic error_exceeds;
  logic [17:0] entry;
  logic [7:0][17:0] entries;

  logic iter_active;
  logic iter_sqrt;
  logic [4:0] iter_count;
  logic [33:0] remainder;
  logic [30:0] root;
  logic [31:0] iter_x;
  logic [34:0] iter_shifted;
  logic [34:0] iter_trial;
  logic [35:0] iter_diff;
  logic iter_take;

  // microprogram
  always_comb begin
    case (pc)
      // half-angle increments
      8'd0: micro = mac(1'b0, A_RX, B_DT, F_ONLY, W_REG, R_D1);
      8'd1: micro = mac(1'b0, A_RY, B_DT, F_ONLY, W_REG, R_D2);
      8'd2: micro = mac(1'b0, A_RZ, B_DT, F_ONLY, W_REG, R_D3);

      // integration, t = q + q (x) h
      8'd3: micro = mac(1'b1, A_Q0, B_ONE, F_FIRST, W_REG, R_T0);
      8'd4: micro = mac(1'b0, A_Q1, B_D1, F_NEG, W_REG, R_T0);
      8'd5: micro = mac(1'b0, A_Q2, B_D2, F_NEG, W_REG, R_T0);
      8'd6: micro = mac(1'b0, A_Q3, B_D3, F_NEG | F_LAST, W_REG, R_T0);
      8'd7: micro = mac(1'b0, A_Q1, B_ONE, F_FIRST, W_REG, R_T1);
      8'd8: micro = mac(1'b0, A_Q0, B_D1, 4'b0, W_REG, R_T1);
      8'd9: micro = mac(1'b0, A_Q2, B_D3, 4'b0, W_REG, R_T1);
      8'd10: micro = mac(1'b0, A_Q3, B_D2, F_NEG | F_LAST, W_REG, R_T1);
      8'd11: micro = mac(1'b0, A_Q2, B_ONE, F_FIRST, W_REG, R_T2);
      8'd12: micro = mac(1'b0, A_Q0, B_D2, 4'b0, W_REG, R_T2);
      8'd13: micro = mac(1'b0, A_Q1, B_D3, F_NEG, W_REG, R_T2);
      8'd14: micro = mac(1'b0, A_Q3, B_D1, F_LAST, W_REG, R_T2);
      8'd15: micro = mac(1'b0, A_Q3, B_ONE, F_FIRST, W_REG, R_T3);
      8'd16: micro = mac(1'b0, A_Q0, B_D3, 4'b0, W_REG, R_T3);
      8'd17: micro = mac(1'b0, A_Q1, B_D2, 4'b0, W_REG, R_T3);
      8'd18: micro = mac(1'b0, A_Q2, B_D1, F_NEG | F_LAST, W_REG, R_T3);

      // normalise into q
      8'd19: micro = mac(1'b1, A_T0, B_T0, F_FIRST, W_SCALE, R_T0);
      8'd20: micro = mac(1'b0, A_T1, B_T1, 4'b0, W_SCALE, R_T0);
      8'd21: micro = mac(1'b0, A_T2, B_T2, 4'b0, W_SCALE, R_T0);
      8'd22: micro = mac(1'b0, A_T3, B_T3, F_LAST, W_SCALE, R_T0);
      8'd23: micro = mac(1'b1, A_T0, B_S, F_ONLY, W_REG, R_Q0);
      8'd24: micro = mac(1'b0, A_T1, B_S, F_ONLY, W_REG, R_Q1);
      8'd25: micro = mac(1'b0, A_T2, B_S, F_ONLY, W_REG, R_Q2);
      8'd26: micro = mac(1'b0, A_T3, B_S, F_ONLY, W_REG, R_Q3);

      // hemisphere of q against p
      8'd27: micro = mac(1'b1, A_Q0, B_P0, F_FIRST, W_SIGN, R_T0);
      8'd28: micro = mac(1'b0, A_Q1, B_P1, 4'b0, W_SIGN, R_T0);
      8'd29: micro = mac(1'b0, A_Q2, B_P2, 4'b0, W_SIGN, R_T0);
      8'd30: micro = mac(1'b0, A_Q3, B_P3, F_LAST, W_SIGN, R_T0);

      // path filter, p + (qt - p) * k
      8'd31: micro = mac(1'b1, A_P0, B_ONE, F_FIRST, W_REG, R_T0);
      8'd32: micro = mac(1'b0, A_Q0, B_K, F_QT, W_REG, R_T0);
      8'd33: micro = mac(1'b0, A_P0, B_K, F_NEG | F_LAST, W_REG, R_T0);
      8'd34: micro = mac(1'b0, A_P1, B_ONE, F_FIRST, W_REG, R_T1);
      8'd35: micro = mac(1'b0, A_Q1, B_K, F_QT, W_REG, R_T1);
      8'd36: micro = mac(1'b0, A_P1, B_K, F_NEG | F_LAST, W_REG, R_T1);
      8'd37: micro = mac(1'b0, A_P2, B_ONE, F_FIRST, W_REG, R_T2);
      8'd38: micro = mac(1'b0, A_Q2, B_K, F_QT, W_REG, R_T2);
      8'd39: micro = mac(1'b0, A_P2, B_K, F_NEG | F_LAST, W_REG, R_T2);
      8'd40: micro = mac(1'b0, A_P3, B_ONE, F_FIRST, W_REG, R_T3);
      8'd41: micro = mac(1'b0, A_Q3, B_K, F_QT, W_REG, R_T3);
      8'd42: micro = mac(1'b0, A_P3, B_K, F_NEG | F_LAST, W_REG, R_T3);

      // normalise into p
      8'd43: micro = mac(1'b1, A_T0, B_T0, F_FIRST, W_SCALE, R_T0);
      8'd44: micro = mac(1'b0, A_T1, B_T1, 4'b0, W_SCALE, R_T0);
      8'd45: micro = mac(1'b0, A_T2, B_T2, 4'b0, W_SCALE, R_T0);
      8'd46: micro = mac(1'b0, A_T3, B_T3, F_LAST, W_SCALE, R_T0);
      8'd47: micro = mac(1'b1, A_T0, B_S, F_ONLY, W_REG, R_P0);
      8'd48: micro = mac(1'b0, A_T1, B_S, F_ONLY, W_REG, R_P1);
      8'd49: micro = mac(1'b0, A_T2, B_S, F_ONLY, W_REG, R_P2);
      8'd50: micro = mac(1'b0, A_T3, B_S, F_ONLY, W_REG, R_P3);

      // deviation, d = conj(qt) (x) p
      8'd51: micro = mac(1'b1, A_Q0, B_P0, F_QT | F_FIRST, W_REG, R_D0);
      8'd52: micro = mac(1'b0, A_Q1, B_P1, F_QT, W_REG, R_D0);
      8'd53: micro = mac(1'b0, A_Q2, B_P2, F_QT, W_REG, R_D0);
      8'd54: micro = mac(1'b0, A_Q3, B_P3, F_QT | F_LAST, W_REG, R_D0);
      8'd55: micro = mac(1'b0, A_Q0, B_P1, F_QT | F_FIRST, W_REG, R_D1);
      8'd56: micro = mac(1'b0, A_Q1, B_P0, F_QT | F_NEG, W_REG, R_D1);
      8'd57: micro = mac(1'b0, A_Q2, B_P3, F_QT | F_NEG, W_REG, R_D1);
      8'd58: micro = mac(1'b0, A_Q3, B_P2, F_QT | F_LAST, W_REG, R_D1);
      8'd59: micro = mac(1'b0, A_Q0, B_P2, F_QT | F_FIRST, W_REG, R_D2);
      8'd60: micro = mac(1'b0, A_Q1, B_P3, F_QT, W_REG, R_D2);
      8'd61: micro = mac(1'b0, A_Q2, B_P0, F_QT | F_NEG, W_REG, R_D2);
      8'd62: micro = mac(1'b0, A_Q3, B_P1, F_QT | F_NEG | F_LAST, W_REG, R_D2);
      8'd63: micro = mac(1'b0, A_Q0, B_P3, F_QT | F_FIRST, W_REG, R_D3);
      8'd64: micro = mac(1'b0, A_Q1, B_P2, F_QT | F_NEG, W_REG, R_D3);
      8'd65: micro = mac(1'b0, A_Q2, B_P1, F_QT, W_REG, R_D3);
      8'd66: micro = mac(1'b0, A_Q3, B_P0, F_QT | F_NEG | F_LAST, W_REG, R_D3);

      // clamp test, limit into t0 and error into the root unit
      8'd67: micro = mac(1'b0, A_SIN, B_SIN, F_ONLY, W_REG, R_T0);
      8'd68: micro = mac(1'b1, A_D1, B_D1, F_FIRST, W_ERR, R_T0);
      8'd69: micro = mac(1'b0, A_D2, B_D2, 4'b0, W_ERR, R_T0);
      8'd70: micro = mac(1'b0, A_D3, B_D3, F_LAST, W_ERR, R_T0);
      8'd71: micro = control(K_SKIP, 1'b1);

      // limited deviation
      8'd72: micro = control(K_SQRT, 1'b0);
      8'd73: micro = control(K_DIV, 1'b0);
      8'd74: micro = mac(1'b0, A_D1, B_F, F_ONLY, W_REG, R_D1);
      8'd75: micro = mac(1'b0, A_D2, B_F, F_ONLY, W_REG, R_D2);
      8'd76: micro = mac(1'b0, A_D3, B_F, F_ONLY, W_REG, R_D3);
      8'd77: micro = mac(1'b0, A_COS, B_ONE, F_ONLY, W_REG, R_D0);

      // limited path, t = qt (x) d
      8'd78: micro = mac(1'b1, A_Q0, B_D0, F_QT | F_FIRST, W_REG, R_T0);
      8'd79: micro = mac(1'b0, A_Q1, B_D1, F_QT | F_NEG, W_REG, R_T0);
      8'd80: micro = mac(1'b0, A_Q2, B_D2, F_QT | F_NEG, W_REG, R_T0);
      8'd81: micro = mac(1'b0, A_Q3, B_D3, F_QT | F_NEG | F_LAST, W_REG, R_T0);
      8'd82: micro = mac(1'b0, A_Q0, B_D1, F_QT | F_FIRST, W_REG, R_T1);
      8'd83: micro = mac(1'b0, A_Q1, B_D0, F_QT, W_REG, R_T1);
      8'd84: micro = mac(1'b0, A_Q2, B_D3, F_QT, W_REG, R_T1);
      8'd85: micro = mac(1'b0, A_Q3, B_D2, F_QT | F_NEG | F_LAST, W_REG, R_T1);
      8'd86: micro = mac(1'b0, A_Q0, B_D2, F_QT | F_FIRST, W_REG, R_T2);
      8'd87: micro = mac(1'b0, A_Q1, B_D3, F_QT | F_NEG, W_REG, R_T2);
      8'd88: micro = mac(1'b0, A_Q2, B_D0, F_QT, W_REG, R_T2);
      8'd89: micro = mac(1'b0, A_Q3, B_D1, F_QT | F_LAST, W_REG, R_T2);
      8'd90: micro = mac(1'b0, A_Q0, B_D3, F_QT | F_FIRST, W_REG, R_T3);
      8'd91: micro = mac(1'b0, A_Q1, B_D2, F_QT, W_REG, R_T3);
      8'd92: micro = mac(1'b0, A_Q2, B_D1, F_QT | F_NEG, W_REG, R_T3);
      8'd93: micro = mac(1'b0, A_Q3, B_D0, F_QT | F_LAST, W_REG, R_T3);

      // normalise into p
      8'd94: micro = mac(1'b1, A_T0, B_T0, F_FIRST, W_SCALE, R_T0);
      8'd95: micro = mac(1'b0, A_T1, B_T1, 4'b0, W_SCALE, R_T0);
      8'd96: micro = mac(1'b0, A_T2, B_T2, 4'b0, W_SCALE, R_T0);
      8'd97: micro = mac(1'b0, A_T3, B_T3, F_LAST, W_SCALE, R_T0);
      8'd98: micro = mac(1'b1, A_T0, B_S, F_ONLY, W_REG, R_P0);
      8'd99: micro = mac(1'b0, A_T1, B_S, F_ONLY, W_REG, R_P1);
      8'd100: micro = mac(1'b0, A_T2, B_S, F_ONLY, W_REG, R_P2);
      8'd101: micro = mac(1'b0, A_T3, B_S, F_ONLY, W_REG, R_P3);

      // deviation from the limited path
      8'd102: micro = mac(1'b1, A_Q0, B_P0, F_QT | F_FIRST, W_REG, R_D0);
      8'd103: micro = mac(1'b0, A_Q1, B_P1, F_QT, W_REG, R_D0);
      8'd104: micro = mac(1'b0, A_Q2, B_P2, F_QT, W_REG, R_D0);
      8'd105: micro = mac(1'b0, A_Q3, B_P3, F_QT | F_LAST, W_REG, R_D0);
      8'd106: micro = mac(1'b0, A_Q0, B_P1, F_QT | F_FIRST, W_REG, R_D1);
      8'd107: micro = mac(1'b0, A_Q1, B_P0, F_QT | F_NEG, W_REG, R_D1);
      8'd108: micro = mac(1'b0, A_Q2, B_P3, F_QT | F_NEG, W_REG, R_D1);
      8'd109: micro = mac(1'b0, A_Q3, B_P2, F_QT | F_LAST, W_REG, R_D1);
      8'd110: micro = mac(1'b0, A_Q0, B_P2, F_QT | F_FIRST, W_REG, R_D2);
      8'd111: micro = mac(1'b0, A_Q1, B_P3, F_QT, W_REG, R_D2);
      8'd112: micro = mac(1'b0, A_Q2, B_P0, F_QT | F_NEG, W_REG, R_D2);
      8'd113: micro = mac(1'b0, A_Q3, B_P1, F_QT | F_NEG | F_LAST, W_REG, R_D2);
      8'd114: micro = mac(1'b0, A_Q0, B_P3, F_QT | F_FIRST, W_REG, R_D3);
      8'd115: micro = mac(1'b0, A_Q1, B_P2, F_QT | F_NEG, W_REG, R_D3);
      8'd116: micro = mac(1'b0, A_Q2, B_P1, F_QT, W_REG, R_D3);
      8'd117: micro = mac(1'b0, A_Q3, B_P0, F_QT | F_NEG | F_LAST, W_REG, R_D3);

      // correction matrix, rows in order
      8'd118: micro = mat(1'b1, A_D2, B_D2, F_NEG | F_FIRST, 1'b0, 1'b1);
      8'd119: micro = mat(1'b0, A_D3, B_D3, F_NEG | F_LAST, 1'b0, 1'b1);
      8'd120: micro = mat(1'b0, A_D1, B_D2, F_FIRST, 1'b0, 1'b0);
      8'd121: micro = mat(1'b0, A_D0, B_D3, F_NEG | F_LAST, 1'b0, 1'b0);
      8'd122: micro = mat(1'b0, A_D1, B_D3, F_FIRST, 1'b0, 1'b0);
      8'd123: micro = mat(1'b0, A_D0, B_D2, F_LAST, 1'b0, 1'b0);
      8'd124: micro = mat(1'b0, A_D1, B_D2, F_FIRST, 1'b0, 1'b0);
      8'd125: micro = mat(1'b0, A_D0, B_D3, F_LAST, 1'b0, 1'b0);
      8'd126: micro = mat(1'b0, A_D1, B_D1, F_NEG | F_FIRST, 1'b0, 1'b1);
      8'd127: micro = mat(1'b0, A_D3, B_D3, F_NEG | F_LAST, 1'b0, 1'b1);
      8'd128: micro = mat(1'b0, A_D2, B_D3, F_FIRST, 1'b0, 1'b0);
      8'd129: micro = mat(1'b0, A_D0, B_D1, F_NEG | F_LAST, 1'b0, 1'b0);
      8'd130: micro = mat(1'b0, A_D1, B_D3, F_FIRST, 1'b0, 1'b0);
      8'd131: micro = mat(1'b0, A_D0, B_D2, F_NEG | F_LAST, 1'b0, 1'b0);
      8'd132: micro = mat(1'b0, A_D2, B_D3, F_FIRST, 1'b0, 1'b0);
      8'd133: micro = mat(1'b0, A_D0, B_D1, F_LAST, 1'b0, 1'b0);
      8'd134: micro = mat(1'b0, A_D1, B_D1, F_NEG | F_FIRST, 1'b1, 1'b1);
      8'd135: micro = mat(1'b0, A_D2, B_D2, F_NEG | F_LAST, 1'b1, 1'b1);
      default: micro = control(K_END, 1'b1);
    endcase
  end

  // sequencer
  // the multiplier takes two cycles a product, so nothing issues behind a product in its first cycle
  assign pipe_busy = s1_valid | s2_valid | s3_valid | s4_valid | wb_valid;
  assign issue = running & ~(micro.sync & pipe_busy) & ~s1_valid & ~iter_active;
  assign gyro_ready = ~running & ~reset_pending & rst_n;
  assign accept = gyro_valid & gyro_ready;
  assign apply_reset = reset_pending & ~running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= 8'd0;
    end else if (accept) begin
      running <= 1'b1;
      pc <= 8'd0;
    end else if (issue) begin
      if (micro.kind == K_END) begin
        running <= 1'b0;
      end
      if (micro.kind == K_SKIP && !clamp) begin
        pc <= MATRIX_PC;
      end else begin
        pc <= pc + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pending <= 1'b0;
    end else begin
      reset_pending <= cmd_orient_reset | (reset_pending & running);
    end
  end

  // configuration of the update in progress
  always_ff @(posedge clk) begin
    if (accept) begin
      filter_k <= cfg_filter_k;
      clamp_sin <= cfg_clamp_sin;
      clamp_cos <= cfg_clamp_cos;
    end
  end

  // operand selection
  always_comb begin
    case (micro.asel)
      A_Q0: operand_a = q_reg[0];
      A_Q1: operand_a = q_reg[1];
      A_Q2: operand_a = q_reg[2];
      A_Q3: operand_a = q_reg[3];
      A_P0: operand_a = p_reg[0];
      A_P1: operand_a = p_reg[1];
      A_P2: operand_a = p_reg[2];
      A_P3: operand_a = p_reg[3];
      A_T0: operand_a = t_reg[0];
      A_T1: operand_a = t_reg[1];
      A_T2: operand_a = t_reg[2];
      A_T3: operand_a = t_reg[3];
      A_D0: operand_a = d_reg[0];
      A_D1: operand_a = d_reg[1];
      A_D2: operand_a = d_reg[2];
      A_D3: operand_a = d_reg[3];
      A_RX: operand_a = {{2{t_reg[0][15]}}, t_reg[0][15:0], 14'd0};
      A_RY: operand_a = {{2{t_reg[0][31]}}, t_reg[0][31:16], 14'd0};
      A_RZ: operand_a = {{2{t_reg[1][15]}}, t_reg[1][15:0], 14'd0};
      A_SIN: operand_a = clamp_sin;
      default: operand_a = clamp_cos;
    endcase
  end

  always_comb begin
    case (micro.bsel)
      B_P0: operand_b = p_reg[0];
      B_P1: operand_b = p_reg[1];
      B_P2: operand_b = p_reg[2];
      B_P3: operand_b = p_reg[3];
      B_T0: operand_b = t_reg[0];
      B_T1: operand_b = t_reg[1];
      B_T2: operand_b = t_reg[2];
      B_T3: operand_b = t_reg[3];
      B_D0: operand_b = d_reg[0];
      B_D1: operand_b = d_reg[1];
      B_D2: operand_b = d_reg[2];
      B_D3: operand_b = d_reg[3];
      B_S: operand_b = scale;
      B_F: operand_b = iter_x;
      B_K: operand_b = filter_k;
      B_SIN: operand_b = clamp_sin;
      B_ONE: operand_b = ONE;
      default: operand_b = {5'd0, t_reg[1][31:16], 11'd0};
    endcase
  end

  // product pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      s1_valid <= issue & (micro.kind == K_MAC);
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      wb_valid <= s4_valid & s4_ctl.last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mul_a <= operand_a;
      mul_b <= operand_b;
      s1_ctl <= '{micro.negate ^ (micro.use_qt & flip), micro.first, micro.last, micro.wmode, micro.dest, micro.diag};
    end
    if (s1_valid) begin
      s2_ctl <= s1_ctl;
    end
    if (s2_valid) begin
      s3_ctl <= s2_ctl;
    end
    if (s3_valid) begin
      s4_ctl <= s3_ctl;
    end
    if (s4_valid && s4_ctl.last) begin
      wb_ctl <= s4_ctl;
    end
  end

  oleron_mul32 u_mul (
    .clk          (clk),
    .load_low     (s1_valid),
    .load_high    (s2_valid),
    .load_product (s3_valid),
    .multiplicand (mul_a),
    .multiplier   (mul_b),
    .product      (product)
  );

  // accumulator, exact sums or for the matrix twice the floored products
  assign floor_mode = s4_ctl.wmode[2];
  assign acc_term = floor_mode ? {{31{product[63]}}, product[63:30], 1'b0} : {{2{product[63]}}, product};

  always_comb begin
    if (!s4_ctl.first) begin
      acc_base = acc;
    end else if (floor_mode && s4_ctl.diag) begin
      acc_base = 66'h4000_2000;
    end else if (floor_mode) begin
      acc_base = 66'h2000;
    end else begin
      acc_base = 66'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      acc <= acc_base + (acc_term ^ {66{s4_ctl.negate}}) + {65'd0, s4_ctl.negate};
    end
  end

  // write-back
  assign result = acc[61:30];
  assign scale_wide = 37'h0_c000_0000 - {acc[65], acc[65:30]};
  assign error_exceeds = $signed(acc[65:30]) > $signed({4'd0, t_reg[0]});
  assign entry = saturate(acc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_reg <= {32'd0, 32'd0, 32'd0, ONE};
      p_reg <= {32'd0, 32'd0, 32'd0, ONE};
    end else if (apply_reset) begin
      q_reg <= {32'd0, 32'd0, 32'd0, ONE};
      p_reg <= {32'd0, 32'd0, 32'd0, ONE};
    end else if (wb_valid && wb_ctl.wmode == W_REG) begin
      if (wb_ctl.dest[3:2] == 2'd0) begin
        q_reg[wb_ctl.dest[1:0]] <= result;
      end
      if (wb_ctl.dest[3:2] == 2'd1) begin
        p_reg[wb_ctl.dest[1:0]] <= result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      t_reg[0] <= gyro_data[31:0];
      t_reg[1] <= gyro_data[63:32];
    end else if (wb_valid && wb_ctl.wmode == W_REG) begin
      if (wb_ctl.dest[3:2] == 2'd2) begin
        t_reg[wb_ctl.dest[1:0]] <= result;
      end
      if (wb_ctl.dest[3:2] == 2'd3) begin
        d_reg[wb_ctl.dest[1:0]] <= result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid && wb_ctl.wmode == W_SCALE) begin
      scale <= scale_wide[32:1];
    end
    if (wb_valid && wb_ctl.wmode == W_SIGN) begin
      flip <= acc[65];
    end
    if (wb_valid && wb_ctl.wmode == W_ERR) begin
      clamp <= error_exceeds;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid && wb_ctl.wmode == W_MAT) begin
      entries <= {entry, entries[7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix <= {UNIT, 18'd0, 18'd0, 18'd0, UNIT, 18'd0, 18'd0, 18'd0, UNIT};
    end else if (apply_reset) begin
      matrix <= {UNIT, 18'd0, 18'd0, 18'd0, UNIT, 18'd0, 18'd0, 18'd0, UNIT};
    end else if (wb_valid && wb_ctl.wmode == W_COMMIT) begin
      matrix <= {entry, entries};
    end
  end

  // square root of the error and division of the clamp sine by it
  assign iter_shifted = iter_sqrt ? {remainder[32:0], iter_x[31:30]} : {remainder, iter_x[31]};
  assign iter_trial = iter_sqrt ? {2'd0, root, 2'b01} : {4'd0, root};
  assign iter_diff = {1'b0, iter_shifted} - {1'b0, iter_trial};
  assign iter_take = ~iter_diff[35];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_active <= 1'b0;
    end else if (issue && (micro.kind == K_SQRT || micro.kind == K_DIV)) begin
      iter_active <= 1'b1;
    end else if (iter_active && iter_count == 5'd0) begin
      iter_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && micro.kind == K_SQRT) begin
      iter_sqrt <= 1'b1;
      iter_count <= 5'd30;
      remainder <= 34'd0;
      root <= 31'd0;
    end else if (issue && micro.kind == K_DIV) begin
      iter_sqrt <= 1'b0;
      iter_count <= 5'd30;
      remainder <= {3'd0, clamp_sin[31:1]};
      iter_x <= {clamp_sin[0], 31'd0};
    end else if (iter_active) begin
      iter_count <= iter_count - 5'd1;
      remainder <= iter_take ? iter_diff[33:0] : iter_shifted[33:0];
      if (iter_sqrt) begin
        root <= {root[29:0], iter_take};
        iter_x <= {iter_x[29:0], 2'b00};
      end else begin
        iter_x <= {iter_x[30:0], iter_take};
      end
    end else if (wb_valid && wb_ctl.wmode == W_ERR) begin
      iter_x <= result;
    end
  end

endmodule
