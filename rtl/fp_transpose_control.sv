// Transpose buffer slots and the column reads, which feed two interleaved column streams.
module fp_transpose_control (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               row_block_issued,
  input  logic               row_block_written,
  output logic               row_block_grant,
  output logic [2:0]         row_slot,
  output logic               read_enable,
  output logic [7:0]         read_address,
  input  logic [31:0]        read_data,
  output logic               even_valid,
  output logic               even_stream,
  output logic [1:0]         even_index,
  output logic signed [15:0] even_value,
  output logic               odd_valid,
  output logic               odd_stream,
  output logic [1:0]         odd_index,
  output logic [2:0]         odd_tag,
  output logic signed [15:0] odd_value
);

  logic [3:0]  issued_block;
  logic [3:0]  written_block;
  logic [3:0]  column_block;
  logic [2:0]  column_row;
  logic [1:0]  column_pair;
  logic        word_valid;
  logic [2:0]  word_row;
  logic [1:0]  word_pair;
  logic        word_tag;
  logic        lag_valid;
  logic [2:0]  lag_row;
  logic [1:0]  lag_pair;
  logic        lag_tag;
  logic [15:0] lag_value;
  logic        even_from_word;
  logic        even_from_lag;
  logic        odd_from_word;
  logic        odd_from_lag;
  logic [3:0]  occupied;

  // SLOT COUNTERS
  // A slot is handed back to the row pass once its last column read has been issued.
  assign occupied = issued_block - column_block;
  assign row_block_grant = !occupied[3];
  assign row_slot = issued_block[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_block <= 4'd0;
      written_block <= 4'd0;
    end else begin
      if (row_block_issued) begin
        issued_block <= issued_block + 4'd1;
      end
      if (row_block_written) begin
        written_block <= written_block + 4'd1;
      end
    end
  end

  // COLUMN READS
  // Word (v, p) holds r[v][p] low and r[v][7-p] high, so pair p is read for v = 0 to 7.
  assign read_enable = advance && written_block != column_block;
  assign read_address = {column_block[2:0], column_row, column_pair};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_block <= 4'd0;
      column_row <= 3'd0;
      column_pair <= 2'd0;
      word_valid <= 1'b0;
      lag_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= read_enable;
      lag_valid <= word_valid;
      if (read_enable) begin
        column_row <= column_row + 3'd1;
        if (column_row == 3'd7) begin
          column_pair <= column_pair + 2'd1;
          if (column_pair == 2'd3) begin
            column_block <= column_block + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      word_row <= column_row;
      word_pair <= column_pair;
      word_tag <= column_block[0];
      lag_row <= word_row;
      lag_pair <= word_pair;
      lag_tag <= word_tag;
      lag_value <= read_data[31:16];
    end
  end

  // STREAM ROUTING
  // Stream A takes column p as read, stream B takes column 7-p one cycle later, so every cycle
  // carries at most one even and one odd input.
  assign even_from_word = word_valid && !word_row[0];
  assign even_from_lag = lag_valid && !lag_row[0];
  assign odd_from_word = word_valid && word_row[0];
  assign odd_from_lag = lag_valid && lag_row[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
    end else if (advance) begin
      even_valid <= even_from_word || even_from_lag;
      odd_valid <= odd_from_word || odd_from_lag;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      even_stream <= !even_from_word;
      even_index <= even_from_word ? word_row[2:1] : lag_row[2:1];
      even_value <= even_from_word ? read_data[15:0] : lag_value;
      odd_stream <= !odd_from_word;
      odd_index <= odd_from_word ? word_row[2:1] : lag_row[2:1];
      odd_tag <= odd_from_word ? {word_pair, word_tag} : {lag_pair, lag_tag};
      odd_value <= odd_from_word ? read_data[15:0] : lag_value;
    end
  end

endmodule
