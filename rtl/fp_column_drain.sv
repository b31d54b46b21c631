// Column stream output: one sample per cycle, rows 0 to 7, level shifted and clipped.
module fp_column_drain #(
  parameter bit MIRROR = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             done,
  input  logic [2:0]       done_tag,
  input  logic [3:0][29:0] hold_even,
  input  logic [3:0][29:0] hold_odd,
  output logic             write_valid,
  output logic [2:0]       write_row,
  output logic [2:0]       write_column,
  output logic             write_tag,
  output logic             write_last_pair,
  output logic [7:0]       write_sample
);

  logic               active;
  logic [2:0]         row;
  logic [1:0]         index;
  logic signed [30:0] even;
  logic signed [30:0] odd;
  logic signed [30:0] total;
  logic signed [14:0] level;

  // SEQUENCE
  assign write_valid = done || active;
  assign write_row = done ? 3'd0 : row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 3'd0;
    end else if (advance) begin
      if (done) begin
        active <= 1'b1;
        row <= 3'd1;
      end else if (active) begin
        active <= row != 3'd7;
        row <= row + 3'd1;
      end
    end
  end

  assign write_column = MIRROR ? 3'd7 - {1'b0, done_tag[2:1]} : {1'b0, done_tag[2:1]};
  assign write_tag = done_tag[0];
  assign write_last_pair = done_tag[2:1] == 2'd3;

  // BUTTERFLY
  // Rows 0 to 3 take e + o, rows 4 to 7 take e - o of the mirrored index.
  assign index = write_row[2] ? ~write_row[1:0] : write_row[1:0];
  assign even = 31'(signed'(hold_even[index]));
  assign odd = 31'(signed'(hold_odd[index]));
  assign total = write_row[2] ? even - odd : even + odd;

  // LEVEL SHIFT AND CLIP
  assign level = total[30:16];

  always_comb begin
    if (level[14:7] == 8'h00 || level[14:7] == 8'hff) begin
      write_sample = {~level[7], level[6:0]};
    end else if (level[14]) begin
      write_sample = 8'h00;
    end else begin
      write_sample = 8'hff;
    end
  end

endmodule
