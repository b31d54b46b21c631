// Row pass output: rounds and saturates two results per cycle into one transpose word.
module fp_row_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             done,
  input  logic [5:0]       done_tag,
  input  logic [3:0][29:0] hold_even,
  input  logic [3:0][29:0] hold_odd,
  output logic             write_enable,
  output logic [7:0]       write_address,
  output logic [31:0]      write_data,
  output logic             block_written
);

  logic               active;
  logic [1:0]         column;
  logic [1:0]         current;
  logic signed [30:0] even;
  logic signed [30:0] odd;
  logic signed [30:0] sum;
  logic signed [30:0] difference;

  function automatic logic [15:0] saturate(input logic signed [30:0] value);
    if (!value[30] && value[29:25] != 5'b00000) begin
      return 16'h7fff;
    end else if (value[30] && value[29:25] != 5'b11111) begin
      return 16'h8000;
    end
    return value[25:10];
  endfunction

  // SEQUENCE
  // The hold and its tag stay put for the four cycles of a row, from the cycle in which done is high.
  assign current = done ? 2'd0 : column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      column <= 2'd0;
    end else if (done) begin
      active <= 1'b1;
      column <= 2'd1;
    end else if (active) begin
      active <= column != 2'd3;
      column <= column + 2'd1;
    end
  end

  // BUTTERFLY
  assign even = 31'(signed'(hold_even[current]));
  assign odd = 31'(signed'(hold_odd[current]));
  assign sum = even + odd;
  assign difference = even - odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      block_written <= 1'b0;
    end else begin
      write_enable <= done || active;
      block_written <= active && column == 2'd3 && done_tag[5:3] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {done_tag[2:0], done_tag[5:3], current};
    write_data <= {saturate(difference), saturate(sum)};
  end

endmodule
