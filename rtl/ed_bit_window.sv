// Byte unstuffing, marker capture and the 64-bit window of entropy-coded bits.
module ed_bit_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        active,
  input  logic        seek,
  input  logic        flush,
  input  logic        resume,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_pop,
  input  logic [5:0]  consume_rest,
  input  logic        code_take,
  input  logic [15:0] code_first,
  output logic [31:0] window,
  output logic        bits_16,
  output logic        bits_32,
  output logic        real_low,
  output logic        marker_hit,
  output logic [7:0]  marker_code,
  output logic        overrun
);

  logic [63:0] buffer;
  logic [2:0]  write_slot;
  logic [5:0]  read_pointer;
  logic [6:0]  fill_base;
  logic signed [7:0] real_base;
  logic [5:0]  consume_held;
  logic [6:0]  fill;
  logic signed [7:0] real_bits;
  logic        after_ff;
  logic        room;

  logic        take_byte;
  logic        data_byte;
  logic        stuffed_byte;
  logic        marker_byte;
  logic        push_real;
  logic        push_fill;
  logic        push;
  logic [7:0]  push_data;
  // UNSTUFFING
  assign take_byte = active & ~flush & ~marker_hit & byte_valid & (seek | room);
  assign byte_pop = take_byte;

  assign data_byte = take_byte & ~after_ff & (byte_data != 8'hFF);
  assign stuffed_byte = take_byte & after_ff & (byte_data == 8'h00);
  assign marker_byte = take_byte & after_ff & (byte_data != 8'h00) & (byte_data != 8'hFF);

  // Once a marker is caught the window is padded with ones, so a scan whose
  // last code ends on the final data bit can still look 16 bits ahead.
  assign push_real = ~seek & (data_byte | stuffed_byte);
  assign push_fill = active & ~flush & ~seek & marker_hit & room;
  assign push = push_real | push_fill;
  assign push_data = data_byte ? byte_data : 8'hFF;

  // POINTER ADVANCE
  // Every code length has its own pointer sum beside the window compare, so a code closes the pointer
  // loop through a one-hot select instead of an adder.
  logic [15:0][5:0] pointer_after_code;
  logic [5:0]       pointer_code;
  logic [5:0]       pointer_next;
  logic [4:0]       code_length;
  logic [5:0]       consume;

  always_comb begin
    pointer_code = 6'd0;
    code_length = 5'd0;

    for (int l = 0; l < 16; l++) begin
      pointer_after_code[l] = read_pointer + 6'(l + 1);
      pointer_code = pointer_code | (pointer_after_code[l] & {6{code_first[l]}});
      code_length = code_length | (5'(l + 1) & {5{code_first[l]}});
    end
  end

  assign consume = code_take ? {1'b0, code_length} : consume_rest;

  // WINDOW ALIGN
  // The window is aligned a cycle ahead, at the pointer that the other consumed bits give, and includes
  // the byte being written. A code moves the pointer too late for this, so the window is stale in the
  // cycle after a code. That cycle is always a symbol lookup, which does not read the window.
  logic [63:0] buffer_next;
  logic [5:0]  pointer_rest;
  logic [94:0] doubled;
  logic [94:0] rotated;

  always_comb begin
    buffer_next = buffer;

    for (int lane = 0; lane < 8; lane++) begin
      if (push & (write_slot == 3'(lane))) begin
        buffer_next[63 - 8*lane -: 8] = push_data;
      end
    end
  end

  assign pointer_rest = (!active | flush) ? {write_slot, 3'b000} : read_pointer + consume_rest;
  assign pointer_next = code_take ? pointer_code : pointer_rest;
  assign doubled = {buffer_next, buffer_next[63:33]};
  assign rotated = doubled << pointer_rest;

  always_ff @(posedge clk) begin
    window <= rotated[94:63];
  end

  // BIT COUNTS
  // The counts keep last cycle's consume apart and subtract it at the start of the
  // next cycle, so the code length closes only the pointer loop.
  assign fill = fill_base - {1'b0, consume_held};

  // The level flags are registered from the fill without the code length. They can read high only
  // in the cycle after a code, which is a symbol lookup that reads neither, and room can then read
  // low, which only delays a byte.
  logic [7:0] fill_rest;

  assign fill_rest = {1'b0, fill} + (push ? 8'd8 : 8'd0) - {2'b00, consume_rest};
  assign real_bits = real_base - $signed({2'b00, consume_held});

  // Real bits only run out after the marker, so a negative count stays negative
  // until the next flush and marks the overrun.
  assign overrun = real_bits[7];
  assign real_low = (real_bits < 8'sd16);

  // BUFFER
  always_ff @(posedge clk) begin
    buffer <= buffer_next;
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      read_pointer <= 6'd0;
      fill_base <= 7'd0;
      real_base <= 8'sd0;
      consume_held <= 6'd0;
      room <= 1'b1;
      bits_16 <= 1'b0;
      bits_32 <= 1'b0;
      after_ff <= 1'b0;
      marker_hit <= 1'b0;
    end else if (!active | flush) begin
      read_pointer <= {write_slot, 3'b000};
      fill_base <= 7'd0;
      real_base <= 8'sd0;
      consume_held <= 6'd0;
      room <= 1'b1;
      bits_16 <= 1'b0;
      bits_32 <= 1'b0;

      if (!active) begin
        after_ff <= 1'b0;
        marker_hit <= 1'b0;
      end
    end else begin
      if (push) begin
        write_slot <= write_slot + 3'd1;
      end

      read_pointer <= pointer_next;
      consume_held <= consume;
      fill_base <= fill + (push ? 7'd8 : 7'd0);
      real_base <= real_bits + (push_real ? 8'sd8 : 8'sd0);
      room <= (fill_rest <= 8'd56);
      bits_16 <= (fill_rest >= 8'd16);
      bits_32 <= (fill_rest >= 8'd32);

      if (take_byte) begin
        after_ff <= (byte_data == 8'hFF);
      end

      if (marker_byte) begin
        marker_hit <= 1'b1;
      end else if (resume) begin
        marker_hit <= 1'b0;
      end
    end
  end

  // MARKER CODE
  logic marker_code_clock;

  clock_gate u_marker_code_gate (
    .clk(clk),
    .enable(marker_byte),
    .test_en(test_mode),
    .gclk(marker_code_clock)
  );

  always_ff @(posedge marker_code_clock or negedge rst_n) begin
    if (!rst_n) begin
      marker_code <= 8'h00;
    end else if (marker_byte) begin
      marker_code <= byte_data;
    end
  end

endmodule
