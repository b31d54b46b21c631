// Row pass output: rounds and saturates output pair (x, 7-x) into one transpose word.
module fp_row_drain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic [7:0]         tag,
  input  logic signed [30:0] even,
  input  logic signed [30:0] odd,
  output logic               write_enable,
  output logic [7:0]         write_address,
  output logic [31:0]        write_data,
  output logic               block_written
);

  logic signed [31:0] sum;
  logic signed [31:0] difference;

  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    if (!value[31] && value[30:25] != 6'b000000) begin
      return 16'h7fff;
    end else if (value[31] && value[30:25] != 6'b111111) begin
      return 16'h8000;
    end
    return value[25:10];
  endfunction

  // BUTTERFLY
  assign sum = 32'(even) + 32'(odd);
  assign difference = 32'(even) - 32'(odd);

  // WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      block_written <= 1'b0;
    end else begin
      write_enable <= valid;
      block_written <= valid && tag[7:6] == 2'd3 && tag[5:3] == 3'd7;
    end
  end

  // slot, row and output pair
  always_ff @(posedge clk) begin
    write_address <= {tag[2:0], tag[5:3], tag[7:6]};
    write_data <= {saturate(difference), saturate(sum)};
  end

endmodule
