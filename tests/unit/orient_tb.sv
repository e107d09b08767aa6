`timescale 1ps/1ps

module orient_tb;

  localparam int FIELDS = 31;
  localparam int MATRIX_FIELD = 22;
  localparam int MAX_SAMPLES = 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gyro_valid = 1'b0;
  logic gyro_ready;
  logic [63:0] gyro_data = 64'd0;
  logic [31:0] cfg_filter_k = 32'd0;
  logic [31:0] cfg_clamp_sin = 32'h4000_0000;
  logic [31:0] cfg_clamp_cos = 32'd0;
  logic cmd_orient_reset = 1'b0;
  logic [8:0][17:0] matrix;

  logic [63:0] in_words [0:MAX_SAMPLES+3];
  logic [63:0] exp_words [0:MAX_SAMPLES*FIELDS-1];
  string folder;
  int errors = 0;
  int updates = 0;
  int longest = 0;
  int shortest = 1000;
  int cycle = 0;

  always #470 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  oleron_orient dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .gyro_valid       (gyro_valid),
    .gyro_ready       (gyro_ready),
    .gyro_data        (gyro_data),
    .cfg_filter_k     (cfg_filter_k),
    .cfg_clamp_sin    (cfg_clamp_sin),
    .cfg_clamp_cos    (cfg_clamp_cos),
    .cmd_orient_reset (cmd_orient_reset),
    .matrix           (matrix)
  );

  task automatic load(input string name, output int count);
    $readmemh({folder, "/", name, ".in.hex"}, in_words);
    $readmemh({folder, "/", name, ".exp.hex"}, exp_words);
    cfg_filter_k = in_words[0][31:0];
    cfg_clamp_sin = in_words[1][31:0];
    cfg_clamp_cos = in_words[2][31:0];
    count = int'(in_words[3]);
  endtask

  task automatic check_matrix(input string name, input int index);
    for (int e = 0; e < 9; e++) begin
      logic [17:0] expected;
      expected = exp_words[index * FIELDS + MATRIX_FIELD + e][17:0];
      if (matrix[e] !== expected) begin
        errors++;
        if (errors < 20) begin
          $display("FAIL %s sample %0d: m%0d%0d = %0d, expected %0d", name, index, e / 3, e % 3,
                   $signed(matrix[e]), $signed(expected));
        end
      end
    end
  endtask

  task automatic check_identity(input string what);
    for (int e = 0; e < 9; e++) begin
      logic [17:0] expected;
      expected = (e % 4 == 0) ? 18'd65536 : 18'd0;
      if (matrix[e] !== expected) begin
        errors++;
        $display("FAIL %s: m%0d%0d = %0d, expected identity", what, e / 3, e % 3, $signed(matrix[e]));
      end
    end
  endtask

  // offer one sample, then wait for the update to end
  task automatic send(input logic [63:0] sample, input int gap);
    int start;
    repeat (gap) @(posedge clk);
    #100;
    gyro_valid = 1'b1;
    gyro_data = sample;
    @(posedge clk);
    while (!gyro_ready) @(posedge clk);
    start = cycle;
    #100;
    gyro_valid = 1'b0;
    gyro_data = {$urandom, $urandom};
    @(posedge clk);
    while (!gyro_ready) begin
      if (cycle - start > 1000) begin
        errors++;
        $display("FAIL update takes over 1000 cycles");
        break;
      end
      @(posedge clk);
    end
    updates++;
    if (cycle - start > longest) longest = cycle - start;
    if (cycle - start < shortest) shortest = cycle - start;
  endtask

  task automatic run_sequence(input string name);
    int count;
    load(name, count);
    orient_reset();
    for (int n = 0; n < count; n++) begin
      send(in_words[4 + n], $urandom_range(0, 3));
      check_matrix(name, n);
    end
    $display("%s: %0d samples", name, count);
  endtask

  task automatic orient_reset();
    @(posedge clk);
    #100;
    cmd_orient_reset = 1'b1;
    @(posedge clk);
    #100;
    cmd_orient_reset = 1'b0;
    while (!gyro_ready) @(posedge clk);
  endtask

  // matrix and ready around an update
  task automatic test_ready_and_atomic();
    logic [8:0][17:0] previous;
    int count;
    load("orient_filter", count);
    orient_reset();
    send(in_words[4], 0);
    previous = matrix;
    @(posedge clk);
    #100;
    gyro_valid = 1'b1;
    gyro_data = in_words[5];
    @(posedge clk);
    #100;
    gyro_valid = 1'b1;
    gyro_data = 64'hdead_beef_dead_beef;
    cfg_filter_k = 32'h7fff_ffff;
    cfg_clamp_sin = 32'd5;
    cfg_clamp_cos = 32'h1234_5678;
    // the matrix changes in one edge and ready stays low meanwhile
    while (matrix === previous) begin
      if (gyro_ready) begin
        errors++;
        $display("FAIL gyro_ready high during an update");
      end
      @(posedge clk);
      #100;
    end
    check_matrix("atomic", 1);
    @(posedge clk);
    #100;
    if (!gyro_ready) begin
      errors++;
      $display("FAIL gyro_ready low after the update");
    end
    gyro_valid = 1'b0;
    @(posedge clk);
    load("orient_filter", count);
  endtask

  // an orientation reset during an update waits for its end
  task automatic test_orient_reset_in_update();
    int count;
    load("orient_free", count);
    orient_reset();
    send(in_words[4], 0);
    send(in_words[5], 0);
    @(posedge clk);
    #100;
    gyro_valid = 1'b1;
    gyro_data = in_words[6];
    @(posedge clk);
    #100;
    gyro_valid = 1'b0;
    repeat (20) @(posedge clk);
    #100;
    cmd_orient_reset = 1'b1;
    @(posedge clk);
    #100;
    cmd_orient_reset = 1'b0;
    gyro_valid = 1'b1;
    gyro_data = in_words[4];
    while (!gyro_ready) @(posedge clk);
    check_identity("orient reset after update");
    @(posedge clk);
    #100;
    gyro_valid = 1'b0;
    @(posedge clk);
    while (!gyro_ready) @(posedge clk);
    check_matrix("orient_free after orient reset", 0);
  endtask

  // a reset in mid-update returns to identity, and the first sample after it is taken once
  task automatic test_reset_in_update();
    int count;
    int accepted;
    load("orient_free", count);
    send(in_words[4], 0);
    @(posedge clk);
    #100;
    gyro_valid = 1'b1;
    gyro_data = in_words[5];
    @(posedge clk);
    repeat (30) @(posedge clk);
    #100;
    rst_n = 1'b0;
    gyro_data = in_words[4];
    repeat (4) begin
      @(posedge clk);
      #100;
      if (gyro_ready) begin
        errors++;
        $display("FAIL gyro_ready high in reset");
      end
    end
    rst_n = 1'b1;
    check_identity("reset");
    accepted = 0;
    while (accepted == 0) begin
      @(posedge clk);
      if (gyro_ready && gyro_valid) accepted = 1;
    end
    #100;
    gyro_valid = 1'b0;
    @(posedge clk);
    while (!gyro_ready) @(posedge clk);
    check_matrix("orient_free after reset", 0);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/orient/vectors";
    repeat (4) @(posedge clk);
    #100;
    if (gyro_ready) begin
      errors++;
      $display("FAIL gyro_ready high in reset");
    end
    rst_n = 1'b1;
    @(posedge clk);
    #100;
    check_identity("after reset");
    run_sequence("orient_filter");
    run_sequence("orient_free");
    test_ready_and_atomic();
    test_orient_reset_in_update();
    test_reset_in_update();
    $display("updates %0d, shortest %0d cycles, longest %0d cycles", updates, shortest, longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
