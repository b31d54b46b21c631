// Column IDCT terms: the products of one even and one odd input, routed and signed for each accumulator.
module fp_column_terms #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 valid_in,
  input  logic [1:0]           index_in,
  input  logic [TAG_WIDTH-1:0] tag_in,
  input  logic signed [15:0]   even_value,
  input  logic signed [15:0]   odd_value,
  output logic                 valid_out,
  output logic [1:0]           index_out,
  output logic [TAG_WIDTH-1:0] tag_out,
  output logic [3:0][30:0]     even_term,
  output logic [3:0][30:0]     odd_term,
  output logic [3:0]           even_carry,
  output logic [3:0]           odd_carry
);

  logic signed [28:0] even;
  logic signed [28:0] odd;
  logic signed [28:0] product_a;
  logic signed [28:0] product_c2;
  logic signed [28:0] product_c6;
  logic signed [28:0] product_c1;
  logic signed [28:0] product_c3;
  logic signed [28:0] product_c5;
  logic signed [28:0] product_c7;
  logic [3:0][28:0]   even_select;
  logic [3:0][28:0]   odd_select;
  logic [3:0]         even_subtract;
  logic [3:0]         odd_subtract;
  logic [3:0][30:0]   even_signed;
  logic [3:0][30:0]   odd_signed;

  // PRODUCTS
  // 5793 7568 3135 for the even input, 8035 6811 4551 1598 for the odd one
  assign even = 29'(even_value);
  assign odd = 29'(odd_value);
  assign product_a = (even <<< 13) - (even <<< 11) - (even <<< 9) + (even <<< 7) + (even <<< 5) + even;
  assign product_c2 = (even <<< 13) - (even <<< 9) - (even <<< 7) + (even <<< 4);
  assign product_c6 = (even <<< 12) - (even <<< 10) + (even <<< 6) - even;
  assign product_c1 = (odd <<< 13) - (odd <<< 7) - (odd <<< 5) + (odd <<< 2) - odd;
  assign product_c3 = (odd <<< 13) - (odd <<< 11) + (odd <<< 9) + (odd <<< 7) + (odd <<< 5) - (odd <<< 2) - odd;
  assign product_c5 = (odd <<< 12) + (odd <<< 9) - (odd <<< 6) + (odd <<< 3) - odd;
  assign product_c7 = (odd <<< 11) - (odd <<< 9) + (odd <<< 6) - (odd <<< 1);

  // EVEN ROUTING
  always_comb begin
    even_select[0] = product_a;
    even_select[1] = product_a;
    even_select[2] = product_a;
    even_select[3] = product_a;
    even_subtract = 4'b0000;
    case (index_in)
      2'd1: begin
        even_select[0] = product_c2;
        even_select[1] = product_c6;
        even_select[2] = product_c6;
        even_select[3] = product_c2;
        even_subtract = 4'b1100;
      end
      2'd2: begin
        even_subtract = 4'b0110;
      end
      2'd3: begin
        even_select[0] = product_c6;
        even_select[1] = product_c2;
        even_select[2] = product_c2;
        even_select[3] = product_c6;
        even_subtract = 4'b1010;
      end
      default: begin
      end
    endcase
  end

  // ODD ROUTING
  always_comb begin
    odd_select[0] = product_c1;
    odd_select[1] = product_c3;
    odd_select[2] = product_c5;
    odd_select[3] = product_c7;
    odd_subtract = 4'b0000;
    case (index_in)
      2'd1: begin
        odd_select[0] = product_c3;
        odd_select[1] = product_c7;
        odd_select[2] = product_c1;
        odd_select[3] = product_c5;
        odd_subtract = 4'b1110;
      end
      2'd2: begin
        odd_select[0] = product_c5;
        odd_select[1] = product_c1;
        odd_select[2] = product_c7;
        odd_select[3] = product_c3;
        odd_subtract = 4'b0010;
      end
      2'd3: begin
        odd_select[0] = product_c7;
        odd_select[1] = product_c5;
        odd_select[2] = product_c3;
        odd_select[3] = product_c1;
        odd_subtract = 4'b1010;
      end
      default: begin
      end
    endcase
  end

  // TERMS
  // A subtracted term is stored inverted with a carry of one, so the accumulators only add.
  for (genvar y = 0; y < 4; y++) begin : g_sign
    assign even_signed[y] = 31'(signed'(even_select[y])) ^ {31{even_subtract[y]}};
    assign odd_signed[y] = 31'(signed'(odd_select[y])) ^ {31{odd_subtract[y]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else if (advance) begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      index_out <= index_in;
      tag_out <= tag_in;
      even_carry <= even_subtract;
      odd_carry <= odd_subtract;
      even_term <= even_signed;
      odd_term <= odd_signed;
    end
  end

endmodule
