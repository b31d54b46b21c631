// Eight-point inverse DCT engine taking one even-index and one odd-index input per cycle, staggered by four cycles.
module fp_transform #(
  parameter logic [31:0] BIAS = 32'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic signed [15:0] even_value,
  input  logic signed [15:0] odd_value,
  input  logic [1:0]         step,
  input  logic               odd_valid,
  output logic               done,
  output logic [7:0][31:0]   sum
);

  logic signed [15:0] even_input;
  logic signed [15:0] odd_input;
  logic [1:0]         input_step;
  logic               input_last;
  logic signed [28:0] even_wide;
  logic signed [28:0] odd_wide;
  logic signed [28:0] product_e;
  logic signed [28:0] product_f;
  logic signed [28:0] product_g;
  logic signed [28:0] product_a;
  logic signed [28:0] product_b;
  logic signed [28:0] product_c;
  logic signed [28:0] product_d;
  logic [1:0]         product_step;
  logic               product_last;
  logic [3:0][31:0]   even_sum;
  logic [3:0][31:0]   even_term;
  logic [3:0]         even_negate;
  logic [3:0][31:0]   odd_term;
  logic [3:0]         odd_negate;
  logic [3:0][31:0]   even_base;
  logic [7:0][31:0]   odd_base;
  logic               first;
  logic [32:0]        even_next [4];
  logic [32:0]        odd_next [8];

  // INPUT STAGE
  always_ff @(posedge clk) begin
    if (advance) begin
      even_input <= even_value;
      odd_input <= odd_value;
      input_step <= step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_last <= 1'b0;
      product_last <= 1'b0;
      done <= 1'b0;
    end else if (advance) begin
      input_last <= odd_valid && step == 2'd3;
      product_last <= input_last;
      done <= product_last;
    end
  end

  // PRODUCTS
  // Canonical signed digit forms of 5793, 7568, 3135 and 8035, 6811, 4551, 1598.
  assign even_wide = 29'(even_input);
  assign odd_wide = 29'(odd_input);

  always_ff @(posedge clk) begin
    if (advance) begin
      product_e <= (even_wide <<< 13) - (even_wide <<< 11) - (even_wide <<< 9) + (even_wide <<< 7) + (even_wide <<< 5) + even_wide;
      product_f <= (even_wide <<< 13) - (even_wide <<< 9) - (even_wide <<< 7) + (even_wide <<< 4);
      product_g <= (even_wide <<< 12) - (even_wide <<< 10) + (even_wide <<< 6) - even_wide;
      product_a <= (odd_wide <<< 13) - (odd_wide <<< 7) - (odd_wide <<< 5) + (odd_wide <<< 2) - odd_wide;
      product_b <= (odd_wide <<< 13) - (odd_wide <<< 11) + (odd_wide <<< 9) + (odd_wide <<< 7) + (odd_wide <<< 5) - (odd_wide <<< 2) - odd_wide;
      product_c <= (odd_wide <<< 12) + (odd_wide <<< 9) - (odd_wide <<< 6) + (odd_wide <<< 3) - odd_wide;
      product_d <= (odd_wide <<< 11) - (odd_wide <<< 9) + (odd_wide <<< 6) - (odd_wide <<< 1);
      product_step <= input_step;
    end
  end

  // TERM SELECTION
  always_comb begin
    case (product_step)
      2'd0: begin
        even_term = {4{32'(product_e)}};
        even_negate = 4'b0000;
        odd_term = {32'(product_d), 32'(product_c), 32'(product_b), 32'(product_a)};
        odd_negate = 4'b0000;
      end
      2'd1: begin
        even_term = {32'(product_f), 32'(product_g), 32'(product_g), 32'(product_f)};
        even_negate = 4'b1100;
        odd_term = {32'(product_c), 32'(product_a), 32'(product_d), 32'(product_b)};
        odd_negate = 4'b1110;
      end
      2'd2: begin
        even_term = {4{32'(product_e)}};
        even_negate = 4'b0110;
        odd_term = {32'(product_b), 32'(product_d), 32'(product_a), 32'(product_c)};
        odd_negate = 4'b0010;
      end
      default: begin
        even_term = {32'(product_g), 32'(product_f), 32'(product_f), 32'(product_g)};
        even_negate = 4'b1010;
        odd_term = {32'(product_a), 32'(product_b), 32'(product_c), 32'(product_d)};
        odd_negate = 4'b1010;
      end
    endcase
  end

  // ACCUMULATORS
  // The odd half of output x and 7-x starts from the finished even sum, which the even bank
  // overwrites in the same cycle with the first term of the next transform.
  assign first = product_step == 2'd0;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      even_base[x] = first ? BIAS : even_sum[x];
      odd_base[x] = first ? even_sum[x] : sum[x];
      odd_base[7 - x] = first ? even_sum[x] : sum[7 - x];
      even_next[x] = {even_base[x], 1'b1} + {even_term[x] ^ {32{even_negate[x]}}, even_negate[x]};
      odd_next[x] = {odd_base[x], 1'b1} + {odd_term[x] ^ {32{odd_negate[x]}}, odd_negate[x]};
      odd_next[7 - x] = {odd_base[7 - x], 1'b1} + {odd_term[x] ^ {32{!odd_negate[x]}}, !odd_negate[x]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int x = 0; x < 4; x++) begin
        even_sum[x] <= even_next[x][32:1];
      end
      for (int x = 0; x < 8; x++) begin
        sum[x] <= odd_next[x][32:1];
      end
    end
  end

endmodule
