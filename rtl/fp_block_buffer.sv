// Coefficient block buffer, filled in zigzag order and read in natural order, two inputs per cycle.
module fp_block_buffer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cf_valid,
  output logic                   cf_ready,
  input  logic [LANES*12-1:0]    cf_data,
  input  logic                   fp_valid,
  output logic                   fp_ready,
  input  logic [1:0]             fp_comp,
  input  logic [15:0]            fp_dc,
  input  logic                   descriptor_space,
  output logic                   table_read,
  output logic [5:0]             table_address,
  input  logic                   table_grant,
  input  logic                   table_written,
  input  logic [63:0]            table_data,
  input  logic                   block_grant,
  input  logic [2:0]             block_slot,
  output logic                   block_issued,
  output logic                   read_valid,
  output logic [2:0]             read_row,
  output logic [1:0]             read_pair,
  output logic [2:0]             read_slot,
  output logic signed [15:0]     read_even_coefficient,
  output logic [7:0]             read_even_quantizer,
  output logic signed [11:0]     read_odd_coefficient,
  output logic [7:0]             read_odd_quantizer
);

  localparam int BEATS = 64 / LANES;
  localparam int BEAT_BITS = $clog2(BEATS + 1);

  // natural index of every zigzag position, and the zigzag position of every natural index
  localparam logic [383:0] ZIGZAG_ORDER = 384'hffedefdbdf35ba77e6b74efacec95e5cf59d92bcb9e31aa371538718d51b8a9c2885a4cc1442d2660611283089408040;
  localparam logic [383:0] ZIGZAG_POSITION = 384'hffeeb9c70923f7be32be5895f37cee9a1594db4b678174cad6ca1f6122c9ae979944c203a9d69034710271b3ce185040;

  function automatic int position_of(int natural);
    return int'(ZIGZAG_POSITION[natural*6 +: 6]);
  endfunction

  function automatic int row_of(int position);
    return int'(ZIGZAG_ORDER[position*6 +: 6]) / 8;
  endfunction

  function automatic int last_row(int first, int count);
    int result;
    result = 0;
    for (int k = first; k < first + count; k++) begin
      if (row_of(k) > result) begin
        result = row_of(k);
      end
    end
    return result;
  endfunction

  function automatic int last_position(int row);
    int result;
    result = 0;
    for (int u = 0; u < 8; u++) begin
      if (position_of(row * 8 + u) > result) begin
        result = position_of(row * 8 + u);
      end
    end
    return result;
  endfunction

  logic [11:0]          coefficient [64];
  logic [7:0]           quantizer [64];
  logic [15:0]          dc_value;
  logic                 awake;
  logic                 held;
  logic [1:0]           component;
  logic                 ahead;
  logic [BEAT_BITS-1:0] beat_count;
  logic [3:0]           word_request;
  logic [3:0]           word_count;
  logic                 table_pending;
  logic [2:0]           table_pending_word;
  logic [2:0]           row;
  logic [1:0]           pair;

  logic                 complete;
  logic                 present;
  logic                 issue;
  logic                 finish;
  logic                 restart;
  logic                 beat_free;
  logic                 word_free;
  logic                 beat_accept;
  logic                 descriptor_accept;
  logic                 refetch;
  logic [2:0]           beat_last_row;
  logic [2:0]           word_last_row;
  logic [BEAT_BITS-1:0] row_beats;
  logic [3:0]           row_words;
  logic [15:0]          even_candidate [32];
  logic [7:0]           even_quantizer_candidate [32];
  logic [11:0]          odd_candidate [32];
  logic [7:0]           odd_quantizer_candidate [32];

  // FILL ADMISSION
  // While the fill runs a block ahead of the row reads, a slot is rewritten only after the row reads
  // have passed every row that its zigzag range touches.
  always_comb begin
    beat_last_row = 3'd7;
    for (int j = 0; j < BEATS; j++) begin
      if (beat_count == BEAT_BITS'(j)) begin
        beat_last_row = 3'(last_row(j * LANES, LANES));
      end
    end
    word_last_row = 3'd7;
    for (int w = 0; w < 8; w++) begin
      if (word_request == 4'(w)) begin
        word_last_row = 3'(last_row(w * 8, 8));
      end
    end
  end

  // slot checks
  assign beat_free = !ahead || beat_last_row < row;
  assign word_free = !ahead || word_last_row < row;
  assign complete = held && beat_count == BEAT_BITS'(BEATS) && word_count == 4'd8;

  // Both ports stay closed until the first cycle after reset. Beats may run ahead of their descriptor.
  assign fp_ready = awake && !held && descriptor_space && (!ahead || row != 3'd0);
  assign descriptor_accept = fp_valid && fp_ready;

  // The table words are fetched for the component of the block before, and fetched again when the
  // descriptor names another one or the decoder writes the table, so a descriptor that trails its
  // beats costs no cycles.
  assign refetch = (descriptor_accept && fp_comp != component) || table_written;
  assign cf_ready = awake && beat_count != BEAT_BITS'(BEATS) && beat_free;
  assign beat_accept = cf_valid && cf_ready;
  assign table_read = awake && word_request != 4'd8 && word_free;
  assign table_address = {1'b1, component, word_request[2:0]};

  // ROW PRESENCE
  always_comb begin
    row_beats = BEAT_BITS'(BEATS);
    row_words = 4'd8;
    for (int v = 0; v < 8; v++) begin
      if (row == 3'(v)) begin
        row_beats = BEAT_BITS'(last_position(v) / LANES + 1);
        row_words = 4'(last_position(v) / 8 + 1);
      end
    end
  end

  // issue
  assign present = held && beat_count >= row_beats && word_count >= row_words;
  assign issue = (ahead || present) && (row != 3'd0 || pair != 2'd0 || block_grant);
  assign finish = issue && row == 3'd7 && pair == 2'd3;
  assign block_issued = finish;

  // The fill moves to the next block when it completes the block being read, or when the reads finish
  // and the block ahead is already complete.
  assign restart = finish ? (!ahead || complete) : (!ahead && complete);

  // FILL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
      held <= 1'b0;
      component <= 2'd0;
      ahead <= 1'b0;
      beat_count <= '0;
      word_request <= 4'd0;
      word_count <= 4'd0;
      table_pending <= 1'b0;
      table_pending_word <= 3'd0;
    end else begin
      awake <= 1'b1;
      ahead <= finish ? (ahead && complete) : (ahead || complete);
      table_pending <= table_read && table_grant && !refetch;
      table_pending_word <= word_request[2:0];

      if (restart) begin
        held <= 1'b0;
        beat_count <= '0;
        word_request <= 4'd0;
        word_count <= 4'd0;
      end else begin
        if (descriptor_accept) begin
          held <= 1'b1;
          component <= fp_comp;
        end
        if (beat_accept) begin
          beat_count <= beat_count + 1'b1;
        end
        if (refetch) begin
          word_request <= 4'd0;
          word_count <= 4'd0;
        end else begin
          if (table_read && table_grant) begin
            word_request <= word_request + 4'd1;
          end
          if (table_pending) begin
            word_count <= word_count + 4'd1;
          end
        end
      end
    end
  end

  // SLOT WRITES
  always_ff @(posedge clk) begin
    if (descriptor_accept) begin
      dc_value <= fp_dc;
    end
    for (int s = 1; s < 64; s++) begin
      if (beat_accept && beat_count == BEAT_BITS'(s / LANES)) begin
        coefficient[s] <= cf_data[(s % LANES) * 12 +: 12];
      end
    end
    for (int s = 0; s < 64; s++) begin
      if (table_pending && table_pending_word == 3'(s / 8)) begin
        quantizer[s] <= table_data[(s % 8) * 8 +: 8];
      end
    end
  end

  // ROW READ
  always_comb begin
    for (int n = 0; n < 32; n++) begin
      even_candidate[n] = (position_of(2 * n) == 0) ? dc_value : {{4{coefficient[position_of(2 * n)][11]}}, coefficient[position_of(2 * n)]};
      even_quantizer_candidate[n] = quantizer[position_of(2 * n)];
      odd_candidate[n] = coefficient[position_of(2 * n + 1)];
      odd_quantizer_candidate[n] = quantizer[position_of(2 * n + 1)];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 3'd0;
      pair <= 2'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        pair <= pair + 2'd1;
        if (pair == 2'd3) begin
          row <= row + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_row <= row;
    read_pair <= pair;
    read_slot <= block_slot;
    read_even_coefficient <= even_candidate[{row, pair}];
    read_even_quantizer <= even_quantizer_candidate[{row, pair}];
    read_odd_coefficient <= odd_candidate[{row, pair}];
    read_odd_quantizer <= odd_quantizer_candidate[{row, pair}];
  end

endmodule
