// Constant products of the row IDCT inputs, written as canonical signed digits.
module fp_products #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 valid_in,
  input  logic signed [16:0]   a_value,
  input  logic signed [15:0]   c2_value,
  input  logic signed [15:0]   c6_value,
  input  logic signed [15:0]   c1_value,
  input  logic signed [15:0]   c3_value,
  input  logic signed [15:0]   c5_value,
  input  logic signed [15:0]   c7_value,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 valid_out,
  output logic signed [29:0]   product_a,
  output logic signed [28:0]   product_c2,
  output logic signed [28:0]   product_c6,
  output logic signed [28:0]   product_c1,
  output logic signed [28:0]   product_c3,
  output logic signed [28:0]   product_c5,
  output logic signed [28:0]   product_c7,
  output logic [TAG_WIDTH-1:0] tag_out
);

  logic signed [29:0] a;
  logic signed [28:0] c2;
  logic signed [28:0] c6;
  logic signed [28:0] c1;
  logic signed [28:0] c3;
  logic signed [28:0] c5;
  logic signed [28:0] c7;

  assign a = 30'(a_value);
  assign c2 = 29'(c2_value);
  assign c6 = 29'(c6_value);
  assign c1 = 29'(c1_value);
  assign c3 = 29'(c3_value);
  assign c5 = 29'(c5_value);
  assign c7 = 29'(c7_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else if (advance) begin
      valid_out <= valid_in;
    end
  end

  // 5793 7568 3135 for the even inputs, 8035 6811 4551 1598 for the odd ones
  always_ff @(posedge clk) begin
    if (advance) begin
      product_a <= (a <<< 13) - (a <<< 11) - (a <<< 9) + (a <<< 7) + (a <<< 5) + a;
      product_c2 <= (c2 <<< 13) - (c2 <<< 9) - (c2 <<< 7) + (c2 <<< 4);
      product_c6 <= (c6 <<< 12) - (c6 <<< 10) + (c6 <<< 6) - c6;
      product_c1 <= (c1 <<< 13) - (c1 <<< 7) - (c1 <<< 5) + (c1 <<< 2) - c1;
      product_c3 <= (c3 <<< 13) - (c3 <<< 11) + (c3 <<< 9) + (c3 <<< 7) + (c3 <<< 5) - (c3 <<< 2) - c3;
      product_c5 <= (c5 <<< 12) + (c5 <<< 9) - (c5 <<< 6) + (c5 <<< 3) - c5;
      product_c7 <= (c7 <<< 11) - (c7 <<< 9) + (c7 <<< 6) - (c7 <<< 1);
      tag_out <= tag_in;
    end
  end

endmodule
