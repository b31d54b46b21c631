// Two-stage dequantizer for the even and odd row inputs, saturating to 16 bits.
module fp_dequantize #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid_in,
  input  logic signed [15:0]   even_coefficient,
  input  logic [7:0]           even_quantizer,
  input  logic signed [11:0]   odd_coefficient,
  input  logic [7:0]           odd_quantizer,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 valid_out,
  output logic signed [15:0]   even_value,
  output logic signed [15:0]   odd_value,
  output logic [TAG_WIDTH-1:0] tag_out
);

  logic signed [19:0] even_low;
  logic signed [19:0] even_high;
  logic signed [15:0] odd_low;
  logic signed [15:0] odd_high;
  logic                 valid_partial;
  logic [TAG_WIDTH-1:0] tag_partial;
  logic signed [23:0] even_product;
  logic signed [19:0] odd_product;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    even_low <= even_coefficient * $signed({1'b0, even_quantizer[3:0]});
    even_high <= even_coefficient * $signed({1'b0, even_quantizer[7:4]});
    odd_low <= odd_coefficient * $signed({1'b0, odd_quantizer[3:0]});
    odd_high <= odd_coefficient * $signed({1'b0, odd_quantizer[7:4]});
    tag_partial <= tag_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      valid_partial <= valid_in;
      valid_out <= valid_partial;
    end
  end

  // SUM AND SATURATE
  assign even_product = 24'(even_low) + (24'(even_high) <<< 4);
  assign odd_product = 20'(odd_low) + (20'(odd_high) <<< 4);

  always_ff @(posedge clk) begin
    if (even_product > 24'sd32767) begin
      even_value <= 16'sh7fff;
    end else if (even_product < -24'sd32768) begin
      even_value <= 16'sh8000;
    end else begin
      even_value <= even_product[15:0];
    end
    if (odd_product > 20'sd32767) begin
      odd_value <= 16'sh7fff;
    end else if (odd_product < -20'sd32768) begin
      odd_value <= 16'sh8000;
    end else begin
      odd_value <= odd_product[15:0];
    end
    tag_out <= tag_partial;
  end

endmodule
