// Column IDCT engine: even and odd accumulators over four input pairs, with output hold registers.
module fp_idct_accumulate #(
  parameter int BIAS = 131072,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 valid,
  input  logic [1:0]           index,
  input  logic [TAG_WIDTH-1:0] tag,
  input  logic [3:0][30:0]     even_term,
  input  logic [3:0][30:0]     odd_term,
  input  logic [3:0]           even_carry,
  input  logic [3:0]           odd_carry,
  output logic                 done,
  output logic [TAG_WIDTH-1:0] hold_tag,
  output logic [3:0][30:0]     hold_even,
  output logic [3:0][30:0]     hold_odd
);

  logic [3:0][30:0] even_sum;
  logic [3:0][30:0] odd_sum;
  logic [3:0][30:0] even_next;
  logic [3:0][30:0] odd_next;
  logic             last;

  // ACCUMULATE
  // The first input pair of a column loads the rounding bias instead of the old sum.
  always_comb begin
    for (int y = 0; y < 4; y++) begin
      even_next[y] = ((index == 2'd0) ? 31'(BIAS) : even_sum[y]) + even_term[y] + 31'(even_carry[y]);
      odd_next[y] = ((index == 2'd0) ? 31'd0 : odd_sum[y]) + odd_term[y] + 31'(odd_carry[y]);
    end
  end

  assign last = valid && index == 2'd3;

  always_ff @(posedge clk) begin
    if (advance && valid) begin
      even_sum <= even_next;
      odd_sum <= odd_next;
    end
  end

  // HOLD
  always_ff @(posedge clk) begin
    if (advance && last) begin
      hold_even <= even_next;
      hold_odd <= odd_next;
      hold_tag <= tag;
    end
  end

  // done pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (advance) begin
      done <= last;
    end
  end

endmodule
