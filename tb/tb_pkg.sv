package tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  string run_name = "";
  int unsigned failures = 0;

  // correction matrix of the case last loaded, M00 to M22
  int frame_matrix [9];

  // the first failure ends the run, so its message is the one to read
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s at %0.3f ns: %s", run_name, $realtime, message);
    $finish;
  endfunction

  function automatic void note(string message);
    if (failures == 0) $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void figure(string name, string value);
    if (failures == 0) $display("FIGURE %s %s", name, value);
  endfunction

  // test picture
  function automatic logic [15:0] picture(int plane, int row, int col, int seed);
    int value;
    value = 3 * col + 5 * row + 17 * ((col >> 3) ^ (row >> 3)) + 256 * plane + seed;
    return 16'((value & 1023) << 6);
  endfunction

  // crc-32, reflected, polynomial 0xedb88320
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 32'hedb88320) : (value >> 1);
    end
    return value;
  endfunction

  // xorshift32
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_state(int seed, int stream);
    logic [31:0] value;
    value = 32'h9e37_79b9 * (seed + 1) + 32'h85eb_ca6b * (stream + 1);
    for (int i = 0; i < 4; i++) value = next_random(value);
    return value;
  endfunction

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00c;
  localparam logic [11:0] REG_WIDTH = 12'h010;
  localparam logic [11:0] REG_SRC_Y_LO = 12'h014;
  localparam logic [11:0] REG_SRC_Y_HI = 12'h018;
  localparam logic [11:0] REG_SRC_C_LO = 12'h01c;
  localparam logic [11:0] REG_SRC_C_HI = 12'h020;
  localparam logic [11:0] REG_DST_Y_LO = 12'h024;
  localparam logic [11:0] REG_DST_Y_HI = 12'h028;
  localparam logic [11:0] REG_DST_C_LO = 12'h02c;
  localparam logic [11:0] REG_DST_C_HI = 12'h030;
  localparam logic [11:0] REG_SRC_STRIDE = 12'h034;
  localparam logic [11:0] REG_DST_STRIDE = 12'h038;
  localparam logic [11:0] REG_FILTER_K = 12'h03c;
  localparam logic [11:0] REG_CLAMP_SIN = 12'h040;
  localparam logic [11:0] REG_CLAMP_COS = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h4f4c_0001;

  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_RD_ERR = 2;
  localparam int ST_WR_ERR = 3;
  localparam int ST_ABORTED = 4;
  localparam int ST_BAD_WIDTH = 5;
  localparam int ST_OVERRUN = 6;
  localparam logic [31:0] ST_EVENTS = 32'h0000_007e;

endpackage
