// Transpose buffer slots and the column reads, staged so that one column enters the IDCT per four cycles.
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
  output logic               column_valid,
  output logic [1:0]         column_index,
  output logic [2:0]         column_number,
  output logic               column_last,
  output logic signed [15:0] even_value,
  output logic signed [15:0] odd_value
);

  logic [3:0]  issued_block;
  logic [3:0]  written_block;
  logic [3:0]  column_block;
  logic [3:0]  occupied;
  logic        available;
  logic [2:0]  phase;
  logic [1:0]  pair;
  logic        window_reads;
  logic        window_back;
  logic        back_pending;
  logic        start;
  logic        reads;
  logic        back;
  logic        running;
  logic        window_done;
  logic        stage_reads;
  logic        stage_back;
  logic [2:0]  stage_phase;
  logic [1:0]  stage_pair;
  logic [2:0]  back_column;
  logic        back_last;
  logic [15:0] front_word [7];
  logic [15:0] back_word [8];
  logic [1:0]  index;
  logic [15:0] front_odd;
  logic        front_valid;
  logic        back_valid;

  // SLOT COUNTERS
  // A slot is handed back to the row pass once its last column read has been issued.
  assign occupied = issued_block - column_block;
  assign row_block_grant = !occupied[3];
  assign row_slot = issued_block[2:0];
  assign available = written_block != column_block;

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

  // READ WINDOWS
  // Word (v, p) holds r[v][p] low and r[v][7-p] high. A window of eight cycles reads pair p for
  // v = 0 to 7 and runs column p through the IDCT in its second half. Column 7-p waits for the
  // first half of the next window, which is four cycles long when it has no pair to read.
  assign start = phase == 3'd0;
  assign reads = start ? available : window_reads;
  assign back = start ? back_pending : window_back;
  assign running = reads || back;
  assign window_done = reads ? phase == 3'd7 : phase == 3'd3;
  assign read_enable = advance && reads;
  assign read_address = {column_block[2:0], phase, pair};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_block <= 4'd0;
      phase <= 3'd0;
      pair <= 2'd0;
      window_reads <= 1'b0;
      window_back <= 1'b0;
      back_pending <= 1'b0;
    end else if (advance && running) begin
      phase <= window_done ? 3'd0 : phase + 3'd1;
      if (start) begin
        window_reads <= available;
        window_back <= back_pending;
        back_pending <= 1'b0;
      end
      if (reads && phase == 3'd7) begin
        back_pending <= 1'b1;
        pair <= pair + 2'd1;
        if (pair == 2'd3) begin
          column_block <= column_block + 4'd1;
        end
      end
    end
  end

  // STAGING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_reads <= 1'b0;
      stage_back <= 1'b0;
    end else if (advance) begin
      stage_reads <= reads;
      stage_back <= back;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_phase <= phase;
      stage_pair <= pair;
      if (stage_reads) begin
        back_word[stage_phase] <= read_data[31:16];
        if (stage_phase != 3'd7) begin
          front_word[stage_phase] <= read_data[15:0];
        end
      end
      if (stage_reads && stage_phase == 3'd7) begin
        back_column <= 3'd7 - {1'b0, stage_pair};
        back_last <= stage_pair == 2'd3;
      end
    end
  end

  // IDCT INPUTS
  assign index = stage_phase[1:0];
  assign front_valid = stage_reads && stage_phase[2];
  assign back_valid = stage_back && !stage_phase[2];

  // The last odd input of a front column is taken straight from the RAM.
  always_comb begin
    case (index)
      2'd0: front_odd = front_word[1];
      2'd1: front_odd = front_word[3];
      2'd2: front_odd = front_word[5];
      default: front_odd = read_data[15:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else if (advance) begin
      column_valid <= front_valid || back_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      column_index <= index;
      if (front_valid) begin
        column_number <= {1'b0, stage_pair};
        column_last <= 1'b0;
        even_value <= front_word[{index, 1'b0}];
        odd_value <= front_odd;
      end else begin
        column_number <= back_column;
        column_last <= back_last;
        even_value <= back_word[{index, 1'b0}];
        odd_value <= back_word[{index, 1'b1}];
      end
    end
  end

endmodule
