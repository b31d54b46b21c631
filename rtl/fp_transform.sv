// Staggered eight-point inverse DCT engine with one even and one odd input per cycle.
module fp_transform #(
  parameter logic [31:0] BIAS = 32'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] even_value,
  input  logic signed [15:0] odd_value,
  input  logic [1:0]         step,
  input  logic               odd_valid,
  output logic               done,
  output logic [7:0][31:0]   sum
);

  // The even inputs come in the order 2, 0, 4, 6 and the odd inputs in the order 1, 3, 7, 5. The
  // accumulators then move between fixed slots, each slot adding one product with a sign that
  // depends only on the step, so no product is steered to an accumulator.
  localparam logic [15:0] EVEN_NEGATE = 16'b1001_1010_0000_1100;
  localparam logic [15:0] ODD_NEGATE = 16'b0001_0101_1101_0000;

  logic signed [15:0] even_input;
  logic signed [15:0] odd_input;
  logic [1:0]         input_step;
  logic               input_odd_valid;
  logic               input_last;
  logic               outer;
  logic signed [28:0] even_wide;
  logic signed [28:0] odd_wide;
  logic signed [28:0] even_three;
  logic signed [28:0] even_thirty_three;
  logic signed [28:0] odd_three;
  logic signed [28:0] odd_five;
  logic signed [28:0] product_high;
  logic signed [28:0] product_low;
  logic signed [28:0] product_a;
  logic signed [28:0] product_b;
  logic signed [28:0] product_c;
  logic signed [28:0] product_d;
  logic               product_last;
  logic               first;
  logic               odd_first;
  logic [3:0][31:0]   even_sum;
  logic [3:0][31:0]   even_term;
  logic [3:0][31:0]   odd_term;
  logic [3:0]         even_negate;
  logic [3:0]         odd_negate;
  logic [31:0]        even_base [4];
  logic [31:0]        upper_base [4];
  logic [31:0]        lower_base [4];
  logic [32:0]        even_next [4];
  logic [32:0]        upper_next [4];
  logic [32:0]        lower_next [4];
  logic [31:0]        upper_sum [4];
  logic [31:0]        lower_sum [4];

  // INPUT STAGE
  always_ff @(posedge clk) begin
    even_input <= even_value;
    odd_input <= odd_value;
    input_step <= step;
    input_odd_valid <= odd_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_last <= 1'b0;
      product_last <= 1'b0;
      done <= 1'b0;
    end else begin
      input_last <= odd_valid && step == 2'd3;
      product_last <= input_last;
      done <= product_last;
    end
  end

  // PRODUCTS
  // 5793 = 3*2048 - 3*128 + 33, 7568 = 8192 - 3*32 - 33*16, 3135 = 3*1024 + 64 - 1,
  // 8035 = 8192 - 5*32 + 3, 6811 = 3*2048 + 5*128 + 3*8 + 3, 4551 = 4096 + 512 - 64 + 8 - 1, 1598 = 3*512 + 64 - 2.
  assign even_wide = 29'(even_input);
  assign odd_wide = 29'(odd_input);
  assign even_three = (even_wide <<< 1) + even_wide;
  assign even_thirty_three = (even_wide <<< 5) + even_wide;
  assign odd_three = (odd_wide <<< 1) + odd_wide;
  assign odd_five = (odd_wide <<< 2) + odd_wide;

  // Steps 0 and 3 take 7568 in the high slots and 3135 in the low slots, steps 1 and 2 take 5793 in all.
  assign outer = input_step == 2'd0 || input_step == 2'd3;

  always_ff @(posedge clk) begin
    product_high <= (outer ? even_wide <<< 13 : even_three <<< 11)
                  - (outer ? even_three <<< 5 : even_three <<< 7)
                  + (outer ? -(even_thirty_three <<< 4) : even_thirty_three);
    product_low <= (outer ? even_three <<< 10 : even_three <<< 11)
                 + (outer ? even_wide <<< 6 : -(even_three <<< 7))
                 + (outer ? -even_wide : even_thirty_three);
    product_a <= (odd_wide <<< 13) - (odd_five <<< 5) + odd_three;
    product_b <= (odd_three <<< 11) + (odd_five <<< 7) + (odd_three <<< 3) + odd_three;
    product_c <= (odd_wide <<< 12) + (odd_wide <<< 9) - (odd_wide <<< 6) + (odd_wide <<< 3) - odd_wide;
    product_d <= (odd_three <<< 9) + (odd_wide <<< 6) - (odd_wide <<< 1);
    first <= input_step == 2'd0;
    odd_first <= input_step == 2'd0 && input_odd_valid;
    even_negate <= EVEN_NEGATE[4*input_step +: 4];
    odd_negate <= ODD_NEGATE[4*input_step +: 4];
  end

  // SLOT TERMS
  assign even_term = {32'(product_low), 32'(product_high), 32'(product_low), 32'(product_high)};
  assign odd_term = {32'(product_d), 32'(product_c), 32'(product_b), 32'(product_a)};

  // ACCUMULATORS
  // The odd slots start from the finished even sums, which the even slots overwrite in the same
  // cycle with the first term of the next transform. The odd slots restart only for a valid odd
  // half, so that the two restart selects are separate registers with half the fan-out each.
  assign even_base[0] = first ? BIAS : even_sum[0];
  assign even_base[1] = first ? BIAS : even_sum[1];
  assign even_base[2] = first ? BIAS : even_sum[2];
  assign even_base[3] = first ? BIAS : even_sum[3];
  assign upper_base[0] = odd_first ? even_sum[0] : upper_sum[0];
  assign upper_base[1] = odd_first ? even_sum[1] : upper_sum[1];
  assign upper_base[2] = odd_first ? even_sum[3] : upper_sum[2];
  assign upper_base[3] = odd_first ? even_sum[2] : upper_sum[3];
  assign lower_base[0] = odd_first ? even_sum[0] : lower_sum[0];
  assign lower_base[1] = odd_first ? even_sum[1] : lower_sum[1];
  assign lower_base[2] = odd_first ? even_sum[3] : lower_sum[2];
  assign lower_base[3] = odd_first ? even_sum[2] : lower_sum[3];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign even_next[s] = {even_base[s], 1'b1} + {even_term[s] ^ {32{even_negate[s]}}, even_negate[s]};
    assign upper_next[s] = {upper_base[s], 1'b1} + {odd_term[s] ^ {32{odd_negate[s]}}, odd_negate[s]};
    assign lower_next[s] = {lower_base[s], 1'b1} + {odd_term[s] ^ {32{!odd_negate[s]}}, !odd_negate[s]};
  end

  // Even slots swap in pairs after every step, and odd slots rotate from a to b to d to c.
  always_ff @(posedge clk) begin
    even_sum[0] <= even_next[1][32:1];
    even_sum[1] <= even_next[0][32:1];
    even_sum[2] <= even_next[3][32:1];
    even_sum[3] <= even_next[2][32:1];
    upper_sum[0] <= upper_next[2][32:1];
    upper_sum[1] <= upper_next[0][32:1];
    upper_sum[2] <= upper_next[3][32:1];
    upper_sum[3] <= upper_next[1][32:1];
    lower_sum[0] <= lower_next[2][32:1];
    lower_sum[1] <= lower_next[0][32:1];
    lower_sum[2] <= lower_next[3][32:1];
    lower_sum[3] <= lower_next[1][32:1];
  end

  assign sum = {lower_sum[0], lower_sum[1], lower_sum[2], lower_sum[3],
                upper_sum[3], upper_sum[2], upper_sum[1], upper_sum[0]};

endmodule
