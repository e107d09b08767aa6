module oleron_mul32 (
  input  logic               clk,
  input  logic               load_low,
  input  logic               load_high,
  input  logic               load_product,
  input  logic signed [31:0] multiplicand,
  input  logic signed [31:0] multiplier,
  output logic signed [63:0] product
);

  logic signed [16:0] multiplier_half;
  logic signed [47:0] partial;
  logic signed [47:0] partial_low;

  // one 32x17 array takes the low half of the multiplier, then the high half in the next cycle
  assign multiplier_half = load_high ? {multiplier[31], multiplier[31:16]} : {1'b0, multiplier[15:0]};

  always_ff @(posedge clk) begin
    if (load_low || load_high) begin
      partial <= multiplicand * multiplier_half;
    end
    if (load_high) begin
      partial_low <= partial;
    end
    if (load_product) begin
      product <= {partial, 16'b0} + {{16{partial_low[47]}}, partial_low};
    end
  end

endmodule
