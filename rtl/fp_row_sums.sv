// Row IDCT sums: the even and odd halves of output pair x from the seven products.
module fp_row_sums (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid_in,
  input  logic [7:0]         tag_in,
  input  logic signed [29:0] product_a,
  input  logic signed [28:0] product_c2,
  input  logic signed [28:0] product_c6,
  input  logic signed [28:0] product_c1,
  input  logic signed [28:0] product_c3,
  input  logic signed [28:0] product_c5,
  input  logic signed [28:0] product_c7,
  output logic               valid_out,
  output logic [7:0]         tag_out,
  output logic signed [30:0] even,
  output logic signed [30:0] odd
);

  logic [1:0]         column;
  logic signed [30:0] even_constant;
  logic signed [30:0] odd_constant;

  // CORRECTIONS
  // Each inverted input left its product short by the constant, since c * ~F = -c * F - c. The even
  // constant also carries the rounding bias of 512.
  assign column = tag_in[7:6];

  always_comb begin
    case (column)
      2'd0: begin
        even_constant = 31'sd512;
        odd_constant = 31'sd0;
      end
      2'd1: begin
        even_constant = 31'sd8080;
        odd_constant = 31'sd14184;
      end
      2'd2: begin
        even_constant = 31'sd3647;
        odd_constant = 31'sd8035;
      end
      default: begin
        even_constant = 31'sd11215;
        odd_constant = 31'sd12586;
      end
    endcase
  end

  // SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    even <= 31'(product_a) + 31'(product_c2) + 31'(product_c6) + even_constant;
    odd <= 31'(product_c1) + 31'(product_c3) + 31'(product_c5) + 31'(product_c7) + odd_constant;
    tag_out <= tag_in;
  end

endmodule
