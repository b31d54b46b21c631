// Byte unstuffing, marker capture and the 64-bit window of entropy-coded bits.
module ed_bit_window #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        active,
  input  logic        seek,
  input  logic        flush,
  input  logic        resume,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        second_valid,
  input  logic [7:0]  second_data,
  output logic        byte_pop,
  output logic        second_pop,
  input  logic [5:0]  consume_rest,
  input  logic        code_take,
  input  logic [15:0] code_first,
  output logic [31:0] window,
  output logic [15:0] window_low,       // 16 bits below the window, more than 4 lanes only
  output logic [6:0]  fill,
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
  logic signed [7:0] real_bits;
  logic        after_ff;
  logic        room;             // one more byte fits
  logic        room_pair;        // two more bytes fit

  // UNSTUFFING
  // Up to two bytes are taken per cycle. The second is classified as if the first had been taken, and
  // a marker in the first leaves the second in the stream input for the parser.
  logic        first_ff;
  logic        second_ff;
  logic        take_first;
  logic        take_second;
  logic        first_marker;
  logic        second_marker;
  logic        first_real;
  logic        second_real;
  logic        marker_byte;
  logic [7:0]  marker_value;

  assign first_ff = (byte_data == 8'hFF);
  assign second_ff = (second_data == 8'hFF);

  assign take_first = active & ~flush & ~marker_hit & byte_valid & (seek | room);
  assign first_marker = after_ff & (byte_data != 8'h00) & ~first_ff;
  assign take_second = take_first & ~first_marker & second_valid & (seek | room_pair);
  assign second_marker = first_ff & (second_data != 8'h00) & ~second_ff;
  assign byte_pop = take_first;
  assign second_pop = take_second;

  // A stuffed FF 00 gives one FF data byte.
  assign first_real = take_first & (after_ff ? (byte_data == 8'h00) : ~first_ff);
  assign second_real = take_second & (first_ff ? (second_data == 8'h00) : ~second_ff);

  assign marker_byte = (take_first & first_marker) | (take_second & second_marker);
  assign marker_value = first_marker ? byte_data : second_data;

  // PUSHES
  // Once a marker is caught the window is padded with ones, so a scan whose
  // last code ends on the final data bit can still look 16 bits ahead.
  logic        push_first;
  logic        push_second;
  logic        push_fill;
  logic [7:0]  low_data;
  logic [1:0]  push_count;
  logic [1:0]  real_count;

  assign push_first = ~seek & first_real;
  assign push_second = ~seek & second_real;
  assign push_fill = active & ~flush & ~seek & marker_hit & room;

  // The free slots are written whenever there is room, whether or not a byte is pushed, so the buffer
  // write does not wait for the unstuffing compares. A slot that takes no byte lies past the fill and is
  // written again before the pointer reaches it. A pushed low byte is FF when it follows an FF or pads
  // after a marker, and the stream byte otherwise. A pushed high byte is always the second stream byte.
  assign low_data = (after_ff | marker_hit) ? 8'hFF : byte_data;

  assign real_count = {1'b0, push_first} + {1'b0, push_second};
  assign push_count = real_count | {1'b0, push_fill};

  // POINTER ADVANCE
  // Every code length has its own pointer sum beside the window compare, so a code closes the pointer
  // loop through a one-hot select instead of an adder.
  logic [15:0][5:0] pointer_after_code;
  logic [5:0]       pointer_code;
  logic [5:0]       pointer_next;
  logic [4:0]       code_length;
  logic [5:0]       consume;

  // With more than 4 lanes a code can follow the other consumed bits in the same cycle.
  logic [5:0] pointer_rest;
  logic [5:0] code_base;

  assign code_base = (LANES > 4) ? pointer_rest : read_pointer;

  always_comb begin
    pointer_code = 6'd0;
    code_length = 5'd0;

    for (int l = 0; l < 16; l++) begin
      pointer_after_code[l] = code_base + 6'(l + 1);
      pointer_code = pointer_code | (pointer_after_code[l] & {6{code_first[l]}});
      code_length = code_length | (5'(l + 1) & {5{code_first[l]}});
    end
  end

  assign consume = code_take ? ({1'b0, code_length} + ((LANES > 4) ? consume_rest : 6'd0)) : consume_rest;

  // WINDOW ALIGN
  // The window is aligned a cycle ahead, at the pointer that the other consumed bits give, and includes
  // the byte being written. A code moves the pointer too late for this, so the window is stale in the
  // cycle after a code. That cycle is always a symbol lookup, which does not read the window.
  // An idle or flush cycle aligns the same way, although the pointer then moves to the write slot,
  // because the fill is zero after it and the window holds no bits to read. This keeps the late
  // scan start and flush off the rotate amount.
  logic [63:0] buffer_next;
  logic [94:0] doubled;
  logic [94:0] rotated;

  logic [2:0]  high_slot;

  assign high_slot = write_slot + 3'd1;

  always_comb begin
    buffer_next = buffer;

    for (int lane = 0; lane < 8; lane++) begin
      if (room & (write_slot == 3'(lane))) begin
        buffer_next[63 - 8*lane -: 8] = low_data;
      end

      if (room_pair & (high_slot == 3'(lane))) begin
        buffer_next[63 - 8*lane -: 8] = second_data;
      end
    end
  end

  assign pointer_rest = read_pointer + consume_rest;
  assign pointer_next = code_take ? pointer_code : pointer_rest;
  assign doubled = {buffer_next, buffer_next[63:33]};
  assign rotated = doubled << pointer_rest;

  always_ff @(posedge clk) begin
    window <= rotated[94:63];
  end

  // WIDE WINDOW
  // A code compared behind up to 32 other bits needs 16 more window bits.
  if (LANES > 4) begin : g_window_low
    logic [110:0] doubled_wide;
    logic [110:0] rotated_wide;

    assign doubled_wide = {buffer_next, buffer_next[63:17]};
    assign rotated_wide = doubled_wide << pointer_rest;

    always_ff @(posedge clk) begin
      window_low <= rotated_wide[78:63];
    end
  end else begin : g_no_window_low
    assign window_low = 16'h0000;
  end

  // BIT COUNTS
  // The counts keep last cycle's consume apart and subtract it at the start of the
  // next cycle, so the code length closes only the pointer loop.
  assign fill = fill_base - {1'b0, consume_held};

  // The level flags are registered from the fill without the code length. They can read high only
  // in the cycle after a code, which is a symbol lookup that reads neither, and room can then read
  // low, which only delays a byte.
  // The sums and compares are formed for every push count, and the late push count only selects
  // among them.
  logic [7:0]      fill_left;
  logic [3:0][7:0] fill_rest;
  logic [3:0][6:0] fill_pushed;
  logic [3:0]      room_after;
  logic [3:0]      room_pair_after;
  logic [3:0]      bits_16_after;
  logic [3:0]      bits_32_after;

  assign fill_left = {1'b0, fill} - {2'b00, consume_rest};

  always_comb begin
    for (int count = 0; count < 4; count++) begin
      fill_rest[count] = fill_left + 8'(8 * count);
      fill_pushed[count] = fill + 7'(8 * count);
      room_after[count] = (fill_rest[count] <= 8'd56);
      room_pair_after[count] = (fill_rest[count] <= 8'd48);
      bits_16_after[count] = (fill_rest[count] >= 8'd16);
      bits_32_after[count] = (fill_rest[count] >= 8'd32);
    end
  end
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
      room_pair <= 1'b1;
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
      room_pair <= 1'b1;
      bits_16 <= 1'b0;
      bits_32 <= 1'b0;

      if (!active) begin
        after_ff <= 1'b0;
        marker_hit <= 1'b0;
      end
    end else begin
      write_slot <= write_slot + {1'b0, push_count};
      read_pointer <= pointer_next;
      consume_held <= consume;
      fill_base <= fill_pushed[push_count];
      real_base <= real_bits + $signed({3'b000, real_count, 3'b000});
      room <= room_after[push_count];
      room_pair <= room_pair_after[push_count];
      bits_16 <= bits_16_after[push_count];
      bits_32 <= bits_32_after[push_count];

      if (take_second) begin
        after_ff <= second_ff;
      end else if (take_first) begin
        after_ff <= first_ff;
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
      marker_code <= marker_value;
    end
  end

endmodule
