// One-dimensional IDCT engine: even and odd accumulators with output hold registers.
module fp_idct_accumulate #(
  parameter int BIAS = 512,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 even_valid,
  input  logic [1:0]           even_index,
  input  logic signed [28:0]   product_a,
  input  logic signed [28:0]   product_c2,
  input  logic signed [28:0]   product_c6,
  input  logic                 odd_valid,
  input  logic [1:0]           odd_index,
  input  logic signed [28:0]   product_c1,
  input  logic signed [28:0]   product_c3,
  input  logic signed [28:0]   product_c5,
  input  logic signed [28:0]   product_c7,
  input  logic [TAG_WIDTH-1:0] odd_tag,
  output logic                 done,
  output logic [TAG_WIDTH-1:0] hold_tag,
  output logic [3:0][30:0]     hold_even,
  output logic [3:0][30:0]     hold_odd
);

  logic [3:0][30:0] even_sum;
  logic [3:0][30:0] odd_sum;
  logic [3:0][30:0] even_next;
  logic [3:0][30:0] odd_next;
  logic [3:0][30:0] even_base;
  logic [3:0][30:0] odd_base;
  logic [3:0][28:0] even_term;
  logic [3:0][28:0] odd_term;
  logic [3:0]       even_subtract;
  logic [3:0]       odd_subtract;
  logic             last;

  // EVEN TERMS
  // Row x of the even part takes C[x][2k] times input 2k.
  always_comb begin
    even_term[0] = product_a;
    even_term[1] = product_a;
    even_term[2] = product_a;
    even_term[3] = product_a;
    even_subtract = 4'b0000;
    case (even_index)
      2'd1: begin
        even_term[0] = product_c2;
        even_term[1] = product_c6;
        even_term[2] = product_c6;
        even_term[3] = product_c2;
        even_subtract = 4'b1100;
      end
      2'd2: begin
        even_subtract = 4'b0110;
      end
      2'd3: begin
        even_term[0] = product_c6;
        even_term[1] = product_c2;
        even_term[2] = product_c2;
        even_term[3] = product_c6;
        even_subtract = 4'b1010;
      end
      default: begin
      end
    endcase
  end

  // ODD TERMS
  always_comb begin
    odd_term[0] = product_c1;
    odd_term[1] = product_c3;
    odd_term[2] = product_c5;
    odd_term[3] = product_c7;
    odd_subtract = 4'b0000;
    case (odd_index)
      2'd1: begin
        odd_term[0] = product_c3;
        odd_term[1] = product_c7;
        odd_term[2] = product_c1;
        odd_term[3] = product_c5;
        odd_subtract = 4'b1110;
      end
      2'd2: begin
        odd_term[0] = product_c5;
        odd_term[1] = product_c1;
        odd_term[2] = product_c7;
        odd_term[3] = product_c3;
        odd_subtract = 4'b0010;
      end
      2'd3: begin
        odd_term[0] = product_c7;
        odd_term[1] = product_c5;
        odd_term[2] = product_c3;
        odd_term[3] = product_c1;
        odd_subtract = 4'b1010;
      end
      default: begin
      end
    endcase
  end

  // ACCUMULATE
  // The first input of a transform loads the rounding bias instead of the old sum.
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      even_base[x] = (even_index == 2'd0) ? 31'(BIAS) : even_sum[x];
      odd_base[x] = (odd_index == 2'd0) ? 31'd0 : odd_sum[x];
      even_next[x] = even_base[x] + ({{2{even_term[x][28]}}, even_term[x]} ^ {31{even_subtract[x]}}) + 31'(even_subtract[x]);
      odd_next[x] = odd_base[x] + ({{2{odd_term[x][28]}}, odd_term[x]} ^ {31{odd_subtract[x]}}) + 31'(odd_subtract[x]);
    end
  end

  assign last = odd_valid && odd_index == 2'd3;

  always_ff @(posedge clk) begin
    if (advance && even_valid) begin
      even_sum <= even_next;
    end
    if (advance && odd_valid) begin
      odd_sum <= odd_next;
    end
  end

  // HOLD
  // The even half is taken with the last odd input, so a row pass that ends both halves in one cycle
  // and a column stream that ends them a cycle apart load the same values.
  always_ff @(posedge clk) begin
    if (advance && last) begin
      hold_even <= even_valid ? even_next : even_sum;
      hold_odd <= odd_next;
      hold_tag <= odd_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (advance) begin
      done <= last;
    end
  end

endmodule
