// Constant products of one even and one odd IDCT input, written as canonical signed digits.
module fp_products #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 even_valid_in,
  input  logic                 odd_valid_in,
  input  logic signed [15:0]   even_value,
  input  logic signed [15:0]   odd_value,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 even_valid_out,
  output logic                 odd_valid_out,
  output logic signed [27:0]   product_a,
  output logic signed [27:0]   product_c2,
  output logic signed [27:0]   product_c6,
  output logic signed [27:0]   product_c1,
  output logic signed [27:0]   product_c3,
  output logic signed [27:0]   product_c5,
  output logic signed [27:0]   product_c7,
  output logic [TAG_WIDTH-1:0] tag_out
);

  logic signed [27:0] even;
  logic signed [27:0] odd;

  assign even = 28'(even_value);
  assign odd = 28'(odd_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid_out <= 1'b0;
      odd_valid_out <= 1'b0;
    end else if (advance) begin
      even_valid_out <= even_valid_in;
      odd_valid_out <= odd_valid_in;
    end
  end

  // 2896 3784 1567 for the even inputs, 4017 3406 2276 799 for the odd ones
  always_ff @(posedge clk) begin
    if (advance) begin
      product_a <= (even <<< 12) - (even <<< 10) - (even <<< 8) + (even <<< 6) + (even <<< 4);
      product_c2 <= (even <<< 12) - (even <<< 8) - (even <<< 6) + (even <<< 3);
      product_c6 <= (even <<< 11) - (even <<< 9) + (even <<< 5) - even;
      product_c1 <= (odd <<< 12) - (odd <<< 6) - (odd <<< 4) + odd;
      product_c3 <= (odd <<< 12) - (odd <<< 10) + (odd <<< 8) + (odd <<< 6) + (odd <<< 4) - (odd <<< 1);
      product_c5 <= (odd <<< 11) + (odd <<< 8) - (odd <<< 5) + (odd <<< 2);
      product_c7 <= (odd <<< 10) - (odd <<< 8) + (odd <<< 5) - odd;
      tag_out <= tag_in;
    end
  end

endmodule
