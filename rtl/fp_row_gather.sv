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
  logic signed [16:0] a_next;
  logic signed [15:0] c2_next;
  logic signed [15:0] c6_next;
  logic signed [15:0] c1_next;
  logic signed [15:0] c3_next;
  logic signed [15:0] c5_next;
  logic signed [15:0] c7_next;
  logic [5:0]         row_tag;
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
      row_tag <= tag_in;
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

  // MULTIPLIER INPUTS
  // A term that enters output pair x negated is fed inverted, and the sums add back its constant.
  always_comb begin
    a_next = (column == 2'd1 || column == 2'd2) ? difference04 : sum04;
    c2_next = (column == 2'd1 || column == 2'd2) ? value6 : value2;
    c6_next = (column == 2'd1 || column == 2'd2) ? value2 : value6;
    case (column)
      2'd0: begin
        c1_next = value1;
        c3_next = value3;
        c5_next = value5;
        c7_next = value7;
      end
      2'd1: begin
        c1_next = ~value5;
        c3_next = value1;
        c5_next = ~value7;
        c7_next = ~value3;
      end
      2'd2: begin
        c1_next = ~value3;
        c3_next = value7;
        c5_next = value1;
        c7_next = value5;
      end
      default: begin
        c1_next = ~value7;
        c3_next = value5;
        c5_next = ~value3;
        c7_next = value1;
      end
    endcase
    if (column[0]) begin
      c2_next = ~c2_next;
    end
    if (column[1]) begin
      c6_next = ~c6_next;
    end
  end

  // The multiplier inputs are registered, so the products start from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= active;
    end
  end

  always_ff @(posedge clk) begin
    column_out <= column;
    tag_out <= row_tag;
    a_value <= a_next;
    c2_value <= c2_next;
    c6_value <= c6_next;
    c1_value <= c1_next;
    c3_value <= c3_next;
    c5_value <= c5_next;
    c7_value <= c7_next;
  end

endmodule
