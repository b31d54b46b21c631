// Pixel block buffer and the pixel port, with the block descriptors waiting for their rows.
module fp_pixel_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        descriptor_push,
  input  logic [1:0]  descriptor_comp,
  input  logic        descriptor_last,
  output logic        descriptor_space,
  input  logic        first_valid,
  input  logic [2:0]  first_row,
  input  logic [2:0]  first_column,
  input  logic        first_tag,
  input  logic [7:0]  first_sample,
  input  logic        second_valid,
  input  logic [2:0]  second_row,
  input  logic [2:0]  second_column,
  input  logic        second_tag,
  input  logic        second_last_pair,
  input  logic [7:0]  second_sample,
  output logic        advance,
  output logic        px_valid,
  input  logic        px_ready,
  output logic [63:0] px_data,
  output logic [1:0]  px_comp,
  output logic        px_first,
  output logic        px_last
);

  logic [7:0][7:0] pixel [8];
  logic [2:0]      read_row;
  logic            read_tag;
  logic [3:0]      ready_rows;
  logic            load;
  logic            first_blocked;
  logic            second_blocked;
  logic            row_complete;
  logic [2:0]      queue [16];
  logic [3:0]      queue_write;
  logic [3:0]      queue_read;
  logic [4:0]      queue_count;

  // WRITE ORDER
  // A sample of the next block may only replace a row that the port has already taken. Rows go out
  // in order, so the check is a compare against the read row, from flops only.
  assign first_blocked = first_valid && first_tag != read_tag && first_row >= read_row;
  assign second_blocked = second_valid && second_tag != read_tag && second_row >= read_row;
  assign advance = !first_blocked && !second_blocked;
  assign row_complete = advance && second_valid && second_last_pair;

  always_ff @(posedge clk) begin
    if (advance && first_valid) begin
      pixel[first_row][first_column] <= first_sample;
    end
    if (advance && second_valid) begin
      pixel[second_row][second_column] <= second_sample;
    end
  end

  // PIXEL PORT
  assign load = ready_rows != 4'd0 && (!px_valid || px_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= 3'd0;
      read_tag <= 1'b0;
      ready_rows <= 4'd0;
      px_valid <= 1'b0;
      px_comp <= 2'd0;
      px_first <= 1'b0;
      px_last <= 1'b0;
    end else begin
      ready_rows <= ready_rows + 4'(row_complete) - 4'(load);
      if (load) begin
        px_valid <= 1'b1;
        px_comp <= queue[queue_read][1:0];
        px_first <= read_row == 3'd0;
        px_last <= read_row == 3'd7 && queue[queue_read][2];
        read_row <= read_row + 3'd1;
        if (read_row == 3'd7) begin
          read_tag <= !read_tag;
        end
      end else if (px_ready) begin
        px_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      px_data <= pixel[read_row];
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
      if (load && read_row == 3'd7) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + 5'(descriptor_push) - 5'(load && read_row == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      queue[queue_write] <= {descriptor_last, descriptor_comp};
    end
  end

endmodule
