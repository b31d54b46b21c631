// Pixel row buffer and the pixel port, with the block descriptors waiting for their rows.
module fp_pixel_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        descriptor_push,
  input  logic [1:0]  descriptor_comp,
  input  logic        descriptor_last,
  output logic        descriptor_space,
  input  logic        write_valid,
  input  logic [1:0]  write_pair,
  input  logic [2:0]  write_column,
  input  logic        write_last,
  input  logic [7:0]  upper_sample,
  input  logic [7:0]  lower_sample,
  output logic        advance,
  output logic        px_valid,
  input  logic        px_ready,
  output logic [63:0] px_data,
  output logic [1:0]  px_comp,
  output logic        px_first,
  output logic        px_last
);

  // Ten row slots in five pairs: the first column of a block writes a pair of rows per cycle while
  // the port still takes one row per cycle of the block before, so each block starts four pairs
  // after the last.
  localparam int PAIRS = 5;
  localparam int SLOTS = 2 * PAIRS;

  logic [7:0][7:0]  pixel [SLOTS];
  logic [SLOTS-1:0] full;
  logic [2:0]       base;
  logic [2:0]       next_base;
  logic [2:0]       slot_pair;
  logic [3:0]       read_slot;
  logic [2:0]       read_row;
  logic             load;
  logic             write;
  logic [2:0]       queue [16];
  logic [3:0]       queue_write;
  logic [3:0]       queue_read;
  logic [4:0]       queue_count;
  logic             block_read;

  // ROW SLOTS
  // The slot pair of the next write is kept in flops, because the full check below gates every
  // register of the column pass.
  assign next_base = write_last ? ((base == 3'd0) ? 3'(PAIRS - 1) : base - 3'd1) : base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 3'd0;
      slot_pair <= 3'd0;
    end else if (write) begin
      if (write_pair == 2'd3) begin
        base <= next_base;
        slot_pair <= next_base;
      end else begin
        slot_pair <= (slot_pair == 3'(PAIRS - 1)) ? 3'd0 : slot_pair + 3'd1;
      end
    end
  end

  // A row that is complete and not yet sent is never written, so the column pass waits on it.
  assign advance = !(write_valid && (full[{slot_pair, 1'b0}] || full[{slot_pair, 1'b1}]));
  assign write = advance && write_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      if (write && slot_pair == 3'(k)) begin
        pixel[2 * k][write_column] <= upper_sample;
        pixel[2 * k + 1][write_column] <= lower_sample;
      end
    end
  end

  // PIXEL PORT
  assign load = full[read_slot] && (!px_valid || px_ready);
  assign block_read = load && read_row == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      read_slot <= 4'd0;
      read_row <= 3'd0;
      px_valid <= 1'b0;
      px_comp <= 2'd0;
      px_first <= 1'b0;
      px_last <= 1'b0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (write && write_last && slot_pair == 3'(k / 2)) begin
          full[k] <= 1'b1;
        end else if (load && read_slot == 4'(k)) begin
          full[k] <= 1'b0;
        end
      end
      if (load) begin
        px_valid <= 1'b1;
        px_comp <= queue[queue_read][1:0];
        px_first <= read_row == 3'd0;
        px_last <= read_row == 3'd7 && queue[queue_read][2];
        read_slot <= (read_slot == 4'(SLOTS - 1)) ? 4'd0 : read_slot + 4'd1;
        read_row <= read_row + 3'd1;
      end else if (px_ready) begin
        px_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      px_data <= pixel[read_slot];
    end
  end

  // DESCRIPTOR QUEUE
  assign descriptor_space = !queue_count[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (descriptor_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (block_read) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + 5'(descriptor_push) - 5'(block_read);
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      queue[queue_write] <= {descriptor_last, descriptor_comp};
    end
  end

endmodule
