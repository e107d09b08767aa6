module oleron_mac #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                issue,
  input  logic                first,
  input  logic                high,
  input  logic                subtract,
  input  logic [TAG_BITS-1:0] tag_in,
  input  logic signed [17:0]  a,
  input  logic signed [31:0]  b,
  output logic                result_valid,
  output logic [TAG_BITS-1:0] tag_out,
  output logic signed [51:0]  result
);

  logic                issue_q;
  logic                first_q;
  logic                high_q;
  logic                subtract_q;
  logic [TAG_BITS-1:0] tag_q;
  logic signed [17:0]  a_q;
  logic signed [31:0]  b_q;

  logic                first_p;
  logic                high_p;
  logic                subtract_p;
  logic signed [26:0]  product_low;
  logic signed [26:0]  product_middle_low;
  logic signed [26:0]  product_middle_high;
  logic signed [25:0]  product_high;

  logic signed [49:0]  product;
  logic signed [51:0]  base;
  logic signed [51:0]  acc;

  // operand register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      issue_q <= issue;
      result_valid <= issue_q;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= first;
    high_q <= high;
    subtract_q <= subtract;
    tag_q <= tag_in;
    a_q <= a;
    b_q <= b;
  end

  // four quarter products, b split every eight bits
  always_ff @(posedge clk) begin
    first_p <= first_q;
    high_p <= high_q;
    subtract_p <= subtract_q;
    tag_out <= tag_q;
    product_low <= a_q * $signed({1'b0, b_q[7:0]});
    product_middle_low <= a_q * $signed({1'b0, b_q[15:8]});
    product_middle_high <= a_q * $signed({1'b0, b_q[23:16]});
    product_high <= a_q * $signed(b_q[31:24]);
  end

  // a high pass weighs its product by 2^17 against the pass before it, so the sum is
  // floored to units of 2^17 first; the dropped bits cannot carry into a multiple of
  // 2^17, and every later floor shift of the sum stays exact
  assign product = (50'(product_high) <<< 24) + (50'(product_middle_high) <<< 16) + (50'(product_middle_low) <<< 8) + 50'(product_low);

  always_comb begin
    if (first_p) begin
      base = 52'sd0;
    end else if (high_p) begin
      base = acc >>> 17;
    end else begin
      base = acc;
    end
  end

  assign result = subtract_p ? base - 52'(product) : base + 52'(product);

  always_ff @(posedge clk) begin
    if (result_valid) begin
      acc <= result;
    end
  end

endmodule
