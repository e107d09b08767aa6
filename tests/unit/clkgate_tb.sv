`timescale 1ps/1ps

module clkgate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int errors = 0;
  int pulses = 0;

  always #470 clk = ~clk;

  oleron_clkgate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) pulses++;

  // a glitch would show as the gated clock high while the clock is low
  always @(gated_clk) begin
    if (gated_clk === 1'b1 && clk !== 1'b1) begin
      errors++;
      $display("FAIL gated clock high while the clock is low at %0t", $time);
    end
  end

  task automatic count(input logic en, input logic te, input int expected, input string what);
    @(posedge clk);
    #100;
    enable = en;
    test_enable = te;
    pulses = 0;
    repeat (10) @(posedge clk);
    #100;
    if (pulses != expected) begin
      errors++;
      $display("FAIL %s: %0d pulses, expected %0d", what, pulses, expected);
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    count(1'b0, 1'b0, 0, "disabled");
    count(1'b1, 1'b0, 10, "enabled");
    count(1'b0, 1'b1, 10, "test enable");
    count(1'b0, 1'b0, 0, "disabled again");

    // enable changing while the clock is high takes effect at the next rising edge
    @(posedge clk);
    #200;
    enable = 1'b1;
    pulses = 0;
    @(negedge clk);
    #100;
    if (gated_clk !== 1'b0) begin
      errors++;
      $display("FAIL gated clock not low after the falling edge");
    end
    @(posedge clk);
    #100;
    if (pulses != 1) begin
      errors++;
      $display("FAIL enable raised in the high phase");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
