// Two-word stream buffer that hands the decoder up to two bytes per cycle.
module ed_stream_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic [31:0] strm_data,
  input  logic        strm_valid,
  output logic        strm_ready,
  input  logic        byte_pop,
  input  logic        second_pop,
  input  logic        drop_word,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        second_valid,
  output logic [7:0]  second_data
);

  logic [31:0] word_first;
  logic [31:0] word_second;
  logic [1:0]  word_count;
  logic [1:0]  byte_index;

  logic        accept;
  logic        pop_one;
  logic        pop_two;
  logic        retire;
  logic [1:0]  count_after_retire;
  logic [1:0]  count_next;
  logic        last_ff;          // the last byte popped was FF
  logic        end_seen;

  // BYTE PAIR
  logic [1:0] second_index;

  assign second_index = byte_index + 2'd1;

  assign byte_valid = (word_count != 2'd0);
  assign byte_data = word_first[8*byte_index +: 8];
  assign second_valid = byte_valid & ((byte_index != 2'd3) | (word_count == 2'd2));
  assign second_data = (byte_index == 2'd3) ? word_second[7:0] : word_first[8*second_index +: 8];

  assign accept = strm_valid & strm_ready;
  assign pop_one = byte_pop & byte_valid;
  assign pop_two = pop_one & second_pop & second_valid;
  assign retire = byte_valid & ((drop_word & (byte_index != 2'd0)) | (pop_one & (byte_index == 2'd3)) | (pop_two & (byte_index == 2'd2)));
  assign count_after_retire = word_count - {1'b0, retire};
  assign count_next = count_after_retire + {1'b0, accept};

  // WORD SLOTS
  logic        first_load;
  logic        second_load;
  logic        word_first_clock;
  logic        word_second_clock;

  assign first_load = accept & (count_after_retire == 2'd0);
  assign second_load = accept & (count_after_retire == 2'd1);

  clock_gate u_word_first_gate (
    .clk(clk),
    .enable(retire | first_load),
    .test_en(test_mode),
    .gclk(word_first_clock)
  );

  always_ff @(posedge word_first_clock) begin
    if (first_load) begin
      word_first <= strm_data;
    end else if (retire) begin
      word_first <= word_second;
    end
  end

  clock_gate u_word_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_en(test_mode),
    .gclk(word_second_clock)
  );

  always_ff @(posedge word_second_clock) begin
    if (second_load) begin
      word_second <= strm_data;
    end
  end

  // END MARKER WATCH
  // An FF D8 or FF D9 among the held bytes can be the SOI that ends a drain or the EOI that ends an
  // image, and the words behind it belong to the next image. No further word is taken until every such
  // pair has been popped, and the parser stops the stream once the image or the drain has ended.
  logic [7:0][7:0] held_byte;
  logic [7:0]      held;
  logic [7:0]      end_code;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      held_byte[p] = word_first[8*p +: 8];
      held_byte[p + 4] = word_second[8*p +: 8];
      held[p] = byte_valid & (2'(p) >= byte_index);
      held[p + 4] = (word_count == 2'd2);
    end

    for (int p = 0; p < 8; p++) begin
      end_code[p] = held[p] & ((held_byte[p] == 8'hD8) | (held_byte[p] == 8'hD9));
    end

    end_seen = end_code[0] & last_ff;

    for (int p = 1; p < 8; p++) begin
      if (p < 4) begin
        end_seen = end_seen | (end_code[p] & ((2'(p) == byte_index) ? last_ff : (held_byte[p - 1] == 8'hFF)));
      end else begin
        end_seen = end_seen | (end_code[p] & (held_byte[p - 1] == 8'hFF));
      end
    end
  end

  // COUNTS AND READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 2'd0;
      byte_index <= 2'd0;
      last_ff <= 1'b0;
      strm_ready <= 1'b0;
    end else begin
      word_count <= count_next;

      // A pair that starts in the last byte ends in the next word, which moves up with the retire.
      if (drop_word & byte_valid & (byte_index != 2'd0)) begin
        byte_index <= 2'd0;
      end else if (pop_two) begin
        byte_index <= byte_index + 2'd2;
      end else if (pop_one) begin
        byte_index <= byte_index + 2'd1;
      end

      if (pop_two) begin
        last_ff <= (second_data == 8'hFF);
      end else if (pop_one) begin
        last_ff <= (byte_data == 8'hFF);
      end

      // A word taken in this cycle is not yet watched, so the next one waits a cycle for it.
      strm_ready <= enable & ~end_seen & ((count_next == 2'd0) | ((count_next == 2'd1) & ~accept));
    end
  end

endmodule
