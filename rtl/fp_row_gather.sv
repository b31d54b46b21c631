// Row gather for the row IDCT: collects a dequantized row, then feeds the multipliers for output pairs 0 to 3.
module fp_row_gather (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid_in,
  input  logic [1:0]         pair_in,
  input  logic [5:0]         tag_in,
  input  logic signed [15:0] even_in,
  input  logic signed [15:0] odd_in,
  output logic               valid_out,
  output logic [1:0]         column_out,
  output logic [5:0]         tag_out,
  output logic signed [16:0] a_value,
  output logic signed [15:0] c2_value,
  output logic signed [15:0] c6_value,
  output logic signed [15:0] c1_value,
  output logic signed [15:0] c3_value,
  output logic signed [15:0] c5_value,
  output logic signed [15:0] c7_value
);

  logic signed [15:0] gathered [6];
  logic signed [16:0] sum04;
  logic signed [16:0] difference04;
  logic signed [15:0] value2;
  logic signed [15:0] value6;
  logic signed [15:0] value1;
  logic signed [15:0] value3;
  logic signed [15:0] value5;
  logic signed [15:0] value7;
  logic [1:0]         column;
  logic               active;
  logic               load;

  // GATHER
  // Pairs 0 to 2 wait here, pair 3 goes straight to the working row with the sums of inputs 0 and 4.
  assign load = valid_in && pair_in == 2'd3;

  always_ff @(posedge clk) begin
    if (valid_in && pair_in != 2'd3) begin
      gathered[{pair_in, 1'b0}] <= even_in;
      gathered[{pair_in, 1'b1}] <= odd_in;
    end
    if (load) begin
      sum04 <= 17'(gathered[0]) + 17'(gathered[4]);
      difference04 <= 17'(gathered[0]) - 17'(gathered[4]);
      value1 <= gathered[1];
      value2 <= gathered[2];
      value3 <= gathered[3];
      value5 <= gathered[5];
      value6 <= even_in;
      value7 <= odd_in;
      tag_out <= tag_in;
    end
  end

  // OUTPUT PAIRS
  // The column counter rests at 0, so a row that follows another at once starts without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      column <= 2'd0;
    end else begin
      if (load) begin
        active <= 1'b1;
      end else if (column == 2'd3) begin
        active <= 1'b0;
      end
      if (active) begin
        column <= column + 2'd1;
      end
    end
  end

  assign valid_out = active;
  assign column_out = column;

  // MULTIPLIER INPUTS
  // A term that enters output pair x negated is fed inverted, and the sums add back its constant.
  always_comb begin
    a_value = (column == 2'd1 || column == 2'd2) ? difference04 : sum04;
    c2_value = (column == 2'd1 || column == 2'd2) ? value6 : value2;
    c6_value = (column == 2'd1 || column == 2'd2) ? value2 : value6;
    case (column)
      2'd0: begin
        c1_value = value1;
        c3_value = value3;
        c5_value = value5;
        c7_value = value7;
      end
      2'd1: begin
        c1_value = ~value5;
        c3_value = value1;
        c5_value = ~value7;
        c7_value = ~value3;
      end
      2'd2: begin
        c1_value = ~value3;
        c3_value = value7;
        c5_value = value1;
        c7_value = value5;
      end
      default: begin
        c1_value = ~value7;
        c3_value = value5;
        c5_value = ~value3;
        c7_value = value1;
      end
    endcase
    if (column[0]) begin
      c2_value = ~c2_value;
    end
    if (column[1]) begin
      c6_value = ~c6_value;
    end
  end

endmodule
