// Eight-point inverse DCT engine that takes one even and one odd input of the same column per cycle.
module fp_column_transform #(
  parameter logic [31:0] BIAS = 32'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] even_value,
  input  logic signed [15:0] odd_value,
  input  logic [1:0]         step,
  input  logic               valid,
  output logic               done,
  output logic [7:0][31:0]   sum
);

  // The even inputs come in the order 2, 0, 4, 6 and the odd inputs in the order 1, 3, 7, 5. Each
  // output pair y and 7-y keeps one accumulator pair, which moves through the slots a, b, d, c of
  // the odd products. In the steps of inputs 2 and 6 the pairs in slots a and d need 7568 and the
  // pairs in slots b and c need 3135, so each slot adds a fixed even product.
  localparam logic [15:0] EVEN_NEGATE = 16'b0011_0110_0000_1100;
  localparam logic [15:0] ODD_NEGATE = 16'b0001_0101_1101_0000;

  logic signed [15:0] even_input;
  logic signed [15:0] odd_input;
  logic [1:0]         input_step;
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
  logic [3:0][31:0]   even_term;
  logic [3:0][31:0]   odd_term;
  logic [3:0]         even_negate;
  logic [3:0]         odd_negate;
  logic [31:0]        upper_base [4];
  logic [31:0]        lower_base [4];
  logic [31:0]        upper_next [4];
  logic [31:0]        lower_next [4];
  logic [31:0]        upper_sum [4];
  logic [31:0]        lower_sum [4];

  // INPUT STAGE
  always_ff @(posedge clk) begin
    even_input <= even_value;
    odd_input <= odd_value;
    input_step <= step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_last <= 1'b0;
      product_last <= 1'b0;
      done <= 1'b0;
    end else begin
      input_last <= valid && step == 2'd3;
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
    even_negate <= EVEN_NEGATE[4*input_step +: 4];
    odd_negate <= ODD_NEGATE[4*input_step +: 4];
  end

  // SLOT TERMS
  for (genvar s = 0; s < 4; s++) begin : g_term
    assign even_term[s] = 32'(s == 0 || s == 3 ? product_high : product_low) ^ {32{even_negate[s]}};
  end
  assign odd_term = {32'(product_d), 32'(product_c), 32'(product_b), 32'(product_a)};

  // ACCUMULATORS
  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign upper_base[s] = first ? BIAS : upper_sum[s];
    assign lower_base[s] = first ? BIAS : lower_sum[s];
    assign upper_next[s] = upper_base[s] + even_term[s] + (odd_term[s] ^ {32{odd_negate[s]}})
                         + 32'(even_negate[s]) + 32'(odd_negate[s]);
    assign lower_next[s] = lower_base[s] + even_term[s] + (odd_term[s] ^ {32{!odd_negate[s]}})
                         + 32'(even_negate[s]) + 32'(!odd_negate[s]);
  end

  // Slots rotate from a to b to d to c after every step.
  always_ff @(posedge clk) begin
    upper_sum[0] <= upper_next[2];
    upper_sum[1] <= upper_next[0];
    upper_sum[2] <= upper_next[3];
    upper_sum[3] <= upper_next[1];
    lower_sum[0] <= lower_next[2];
    lower_sum[1] <= lower_next[0];
    lower_sum[2] <= lower_next[3];
    lower_sum[3] <= lower_next[1];
  end

  assign sum = {lower_sum[0], lower_sum[1], lower_sum[2], lower_sum[3],
                upper_sum[3], upper_sum[2], upper_sum[1], upper_sum[0]};

endmodule
