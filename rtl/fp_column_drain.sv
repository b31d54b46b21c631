// Column pass output: two rows of one column per cycle, level shifted and clipped.
module fp_column_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             done,
  input  logic [3:0]       done_tag,
  input  logic [3:0][30:0] hold_even,
  input  logic [3:0][30:0] hold_odd,
  output logic             write_valid,
  output logic [1:0]       write_pair,
  output logic [2:0]       write_column,
  output logic             write_last,
  output logic [7:0]       upper_sample,
  output logic [7:0]       lower_sample
);

  logic       drain;
  logic [1:0] count;
  logic [1:0] upper_index;
  logic [1:0] lower_index;
  logic       subtract;
  logic [31:0] upper_total;
  logic [31:0] lower_total;

  function automatic logic [7:0] clip(input logic signed [31:0] total);
    logic signed [13:0] level;
    level = total[31:18];
    if (level[13:7] == 7'h00 || level[13:7] == 7'h7f) begin
      return {~level[7], level[6:0]};
    end else if (level[13]) begin
      return 8'h00;
    end
    return 8'hff;
  endfunction

  // SEQUENCE
  // The count rests at 0, so the first pair of a column needs nothing but done.
  assign drain = done || count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (advance && drain) begin
      count <= count + 2'd1;
    end
  end

  // BUTTERFLY
  // Cycle c writes rows 2c and 2c+1, as e + o for rows 0 to 3 and e - o for rows 4 to 7.
  always_comb begin
    case (count)
      2'd0: begin
        upper_index = 2'd0;
        lower_index = 2'd1;
      end
      2'd1: begin
        upper_index = 2'd2;
        lower_index = 2'd3;
      end
      2'd2: begin
        upper_index = 2'd3;
        lower_index = 2'd2;
      end
      default: begin
        upper_index = 2'd1;
        lower_index = 2'd0;
      end
    endcase
  end

  // sums, level shift and clip
  assign subtract = count[1];
  assign upper_total = 32'(signed'(hold_even[upper_index])) + (32'(signed'(hold_odd[upper_index])) ^ {32{subtract}}) + 32'(subtract);
  assign lower_total = 32'(signed'(hold_even[lower_index])) + (32'(signed'(hold_odd[lower_index])) ^ {32{subtract}}) + 32'(subtract);

  // WRITE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (advance) begin
      write_valid <= drain;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_pair <= count;
      write_column <= done_tag[3:1];
      write_last <= done_tag[0];
      upper_sample <= clip(upper_total);
      lower_sample <= clip(lower_total);
    end
  end

endmodule
