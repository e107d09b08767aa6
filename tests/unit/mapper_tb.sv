`timescale 1ps/1ps

module mapper_tb;

  localparam int MAX_FIELDS = 40;
  localparam int MAX_POINTS = 121 * 241;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic frame_start = 1'b0;
  logic [12:0] cfg_width = 13'd0;
  logic [8:0][17:0] matrix = '0;
  logic [7:0] block_rows_done = 8'd0;
  logic [7:0] rows_written;
  logic [1:0] rc_we;
  logic [7:0] rc_addr;
  logic [127:0] rc_wdata;
  logic [1:0] rc_gnt;

  logic [63:0] in_words [0:9];
  logic [63:0] exp_words [0:MAX_POINTS*MAX_FIELDS-1];
  string folder;
  int fields = 0;
  int word_field = -1;
  int width;
  int columns;
  int rows;
  int errors = 0;
  int cycle = 0;
  int seed = 1;

  // grant and block row models
  int deny_percent = 0;
  int deny_burst = 0;
  int lag = 0;
  int deny_left = 0;
  logic read_now;
  int lag_count = 0;

  // write tracking
  int words_in_row = 0;
  int writes = 0;
  int holds = 0;
  int row_start_cycle = 0;
  int frame_cycle = 0;
  int worst_row_cycles = 0;
  real worst_per_point = 0.0;

  always #470 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  oleron_mapper dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .cfg_width       (cfg_width),
    .matrix          (matrix),
    .block_rows_done (block_rows_done),
    .rows_written    (rows_written),
    .rc_we           (rc_we),
    .rc_addr         (rc_addr),
    .rc_wdata        (rc_wdata),
    .rc_gnt          (rc_gnt)
  );

  // reads of the sequencer take the macro first, sometimes for a long burst
  always @(posedge clk) begin
    if (deny_left > 0) begin
      deny_left <= deny_left - 1;
    end else if (deny_burst > 0 && $urandom_range(999) < 2) begin
      deny_left <= deny_burst;
    end
    read_now <= (deny_left > 0) || ($urandom_range(99) < deny_percent);
  end

  assign rc_gnt = read_now ? 2'b00 : rc_we;

  // block row b ends some cycles after grid rows b and b+1 are written
  always @(posedge clk) begin
    if (frame_start) begin
      block_rows_done <= 8'd0;
      lag_count <= 0;
    end else if (int'(block_rows_done) < rows && int'(rows_written) >= int'(block_rows_done) + 2) begin
      if (lag_count >= lag) begin
        block_rows_done <= block_rows_done + 8'd1;
        lag_count <= 0;
      end else begin
        lag_count <= lag_count + 1;
      end
    end
  end

  function automatic logic [63:0] expected_point(input int gc, input int gr);
    return exp_words[(gr * (columns + 1) + gc) * fields + word_field];
  endfunction

  // every granted write against the model
  always @(posedge clk) begin
    if (rst_n && |(rc_we & rc_gnt)) begin
      int gr;
      int index;
      logic [63:0] low;
      logic [63:0] high;
      gr = int'(rows_written);
      index = int'(rc_addr[6:0]);
      low = expected_point(2 * index, gr);
      high = (2 * index + 1 <= columns) ? expected_point(2 * index + 1, gr) : low;
      writes++;
      if (rc_we !== (gr % 2 == 0 ? 2'b01 : 2'b10) || rc_addr[7] !== 1'((gr / 2) % 2)) begin
        errors++;
        $display("FAIL row %0d: write to macro %b address %0d", gr, rc_we, rc_addr);
      end
      if (index != words_in_row) begin
        errors++;
        $display("FAIL row %0d: word %0d written, expected word %0d", gr, index, words_in_row);
      end
      if (gr >= 4 && int'(block_rows_done) < gr - 3) begin
        errors++;
        $display("FAIL row %0d written with %0d block rows done", gr, block_rows_done);
      end
      if (rc_wdata !== {high, low}) begin
        errors++;
        if (errors < 20) begin
          $display("FAIL row %0d word %0d: %h, expected %h", gr, index, rc_wdata, {high, low});
        end
      end
      words_in_row <= words_in_row + 1;
    end
  end

  // a row counts as written only after all its words
  always @(posedge clk) begin
    if (rst_n && rows_written != $past(rows_written) && !$past(frame_start)) begin
      int row_cycles;
      real per_point;
      if (words_in_row != columns / 2 + 1) begin
        errors++;
        $display("FAIL row %0d counted after %0d words", int'(rows_written) - 1, words_in_row);
      end
      words_in_row <= 0;
      row_cycles = cycle - row_start_cycle;
      per_point = real'(row_cycles) / real'(columns + 1);
      if (row_cycles > worst_row_cycles) begin
        worst_row_cycles = row_cycles;
        worst_per_point = per_point;
      end
      row_start_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (dut.hold) begin
      holds++;
    end
  end

  task automatic start_frame();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    words_in_row = 0;
    row_start_cycle = cycle;
    frame_cycle = cycle;
    worst_row_cycles = 0;
  endtask

  task automatic wait_rows(input int count, input int limit);
    int waited;
    waited = 0;
    while (int'(rows_written) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (int'(rows_written) < count) begin
      errors++;
      $display("FAIL timeout: %0d of %0d rows after %0d cycles", rows_written, count, waited);
    end
  endtask

  initial begin
    int restart_at;
    int reset_at;
    int frame_cycles;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL: no +vectors=FOLDER");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("deny_percent=%d", deny_percent));
    void'($value$plusargs("deny_burst=%d", deny_burst));
    void'($value$plusargs("lag=%d", lag));
    restart_at = 0;
    reset_at = 0;
    void'($value$plusargs("restart_at=%d", restart_at));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($urandom(seed));

    // record layout from the model's field list
    begin
      int file;
      string line;
      file = $fopen({folder, "/mapper.exp.fields"}, "r");
      if (file == 0) begin
        $display("BENCH FAIL: no %s/mapper.exp.fields", folder);
        $finish;
      end
      while ($fgets(line, file) > 0) begin
        if (line == "word\n" || line == "word") begin
          word_field = fields;
        end
        fields++;
      end
      $fclose(file);
      if (word_field < 0 || fields > MAX_FIELDS) begin
        $display("BENCH FAIL: %0d fields without a usable 'word'", fields);
        $finish;
      end
    end

    in_words[0] = 64'hx;
    $readmemh({folder, "/mapper.in.hex"}, in_words);
    $readmemh({folder, "/mapper.exp.hex"}, exp_words);
    if ($isunknown(in_words[0])) begin
      $display("BENCH FAIL: no vectors in %s", folder);
      $finish;
    end
    width = int'(in_words[0]);
    columns = width / 32;
    rows = width / 64;
    if ($isunknown(exp_words[((rows + 1) * (columns + 1) - 1) * fields + word_field])) begin
      $display("BENCH FAIL: %s holds fewer points than W = %0d needs", folder, width);
      $finish;
    end
    cfg_width = 13'(width);
    for (int e = 0; e < 9; e++) begin
      matrix[e] = in_words[1 + e][17:0];
    end
    $display("mapper W = %0d, %0d x %0d points, matrix %0d %0d %0d / %0d %0d %0d / %0d %0d %0d",
             width, columns + 1, rows + 1,
             $signed(matrix[0]), $signed(matrix[1]), $signed(matrix[2]),
             $signed(matrix[3]), $signed(matrix[4]), $signed(matrix[5]),
             $signed(matrix[6]), $signed(matrix[7]), $signed(matrix[8]));

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // an aborted frame first, by a new frame start or by reset
    if (restart_at > 0) begin
      start_frame();
      repeat (restart_at) @(posedge clk);
      $display("frame start again after %0d cycles, %0d rows written", restart_at, rows_written);
    end
    if (reset_at > 0) begin
      start_frame();
      repeat (reset_at) @(posedge clk);
      $display("reset after %0d cycles, %0d rows written", reset_at, rows_written);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      if (rc_we !== 2'b00 || rows_written !== 8'd0) begin
        errors++;
        $display("FAIL in reset: rc_we %b rows_written %0d", rc_we, rows_written);
      end
      rst_n = 1'b1;
      repeat (20) @(posedge clk);
      if (rc_we !== 2'b00 || rows_written !== 8'd0) begin
        errors++;
        $display("FAIL idle after reset: rc_we %b rows_written %0d", rc_we, rows_written);
      end
    end

    start_frame();
    wait_rows(rows + 1, 200 * (rows + 1) * (columns + 1) + 100000);
    frame_cycles = cycle - frame_cycle;
    repeat (200) @(posedge clk);
    if (rc_we !== 2'b00 || int'(rows_written) != rows + 1) begin
      errors++;
      $display("FAIL after the frame: rc_we %b rows_written %0d", rc_we, rows_written);
    end

    $display("writes %0d, hold cycles %0d", writes, holds);
    $display("FIGURE mapper_frame_cycles %0d", frame_cycles);
    $display("FIGURE mapper_cycles_per_point %0.1f", real'(frame_cycles) / real'((rows + 1) * (columns + 1)));
    $display("FIGURE mapper_worst_row_cycles_per_point %0.1f", worst_per_point);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
