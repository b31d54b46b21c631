// Packs merged coefficient beats into record words, field words first and the map word last.
module record_packer #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 clear,
  input  logic                 mg_valid,
  output logic                 mg_ready,
  input  logic [LANES*12-1:0]  mg_data,
  input  logic                 mg_last,
  input  logic [255:0]         width_new,
  output logic                 pk_valid,
  input  logic                 pk_ready,
  output logic [63:0]          pk_data,
  output logic                 pk_map,
  output logic                 pk_last
);

  localparam int BEATS = 64 / LANES;
  localparam int BEAT_BITS = LANES * 11;                // widest beat of fields
  localparam int OFFSET_BITS = $clog2(BEAT_BITS + 1);
  localparam int BEAT_INDEX_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;
  // A beat is taken while fewer than HOLD_WORDS words are held. With more than 4 lanes a block of
  // 8-word records leaves the packer no spare cycle, so a third word covers the cycle of the map.
  localparam int HOLD_WORDS = (LANES > 4) ? 4 : 2;
  localparam int SLOTS = (HOLD_WORDS * 64 - 1 + BEAT_BITS + 63) / 64;
  localparam int FILL_BITS = $clog2(SLOTS * 64 + 1);
  localparam int PLACE_BITS = $clog2(HOLD_WORDS * 64);

  // PIPELINE CONTROL
  logic field_valid;
  logic prefix_valid;
  logic group_valid;
  logic group_take;
  logic group_free;
  logic prefix_free;
  logic field_free;

  // Stage handshakes
  assign group_free = !group_valid || group_take;
  assign prefix_free = !prefix_valid || group_free;
  assign field_free = !field_valid || prefix_free;
  assign mg_ready = field_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      prefix_valid <= 1'b0;
      group_valid <= 1'b0;
    end else if (clear) begin
      field_valid <= 1'b0;
      prefix_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      if (field_free) begin
        field_valid <= mg_valid;
      end
      if (prefix_free) begin
        prefix_valid <= field_valid;
      end
      if (group_free) begin
        group_valid <= prefix_valid;
      end
    end
  end

  // FIELD FORMAT
  logic [BEAT_INDEX_BITS-1:0] input_beat;
  logic [10:0] field [LANES];
  logic [3:0] field_length [LANES];
  logic [LANES-1:0] field_present;
  logic field_last;
  logic field_clock;

  // Beat index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_beat <= '0;
    end else if (clear) begin
      input_beat <= '0;
    end else if (mg_valid && mg_ready) begin
      input_beat <= mg_last ? '0 : input_beat + 1'b1;
    end
  end

  // Fields of the beat
  clock_gate u_field_gate (
    .clk(clk),
    .enable(field_free && mg_valid),
    .test_en(test_mode),
    .gclk(field_clock)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [11:0] value;
    logic [9:0] absolute;
    logic [3:0] width;
    logic [3:0] shift;
    logic [9:0] magnitude;

    // Sign, magnitude and length
    assign value = mg_data[12*i +: 12];
    assign absolute = value[11] ? 10'(-value) : value[9:0];
    assign width = width_new[(input_beat * LANES + i) * 4 +: 4];
    assign shift = 4'd10 - width;
    assign magnitude = absolute >> shift;

    always_ff @(posedge field_clock) begin
      if (field_free && mg_valid) begin
        field[i] <= {magnitude, value[11]};
        field_present[i] <= (value != 12'd0);
        field_length[i] <= (value != 12'd0) ? width + 1'b1 : 4'd0;
      end
    end
  end

  always_ff @(posedge field_clock) begin
    if (field_free && mg_valid) begin
      field_last <= mg_last;
    end
  end

  // PAIR MERGE
  // Fields are joined pairwise, each right half placed behind its left half, so a beat takes log2(LANES)
  // short shifts instead of one long shift per lane.
  localparam int LEVELS = $clog2(LANES);
  localparam int SPLIT = (LEVELS + 1) / 2;
  localparam int SPLIT_SEGMENTS = LANES >> SPLIT;
  localparam int SPLIT_BITS = 11 << SPLIT;

  logic [SPLIT_BITS-1:0] prefix_segment [SPLIT_SEGMENTS];
  logic [OFFSET_BITS-1:0] prefix_length [SPLIT_SEGMENTS];
  logic [LANES-1:0] prefix_present;
  logic prefix_last;
  logic prefix_clock;

  // Lower levels
  for (genvar l = 0; l <= SPLIT; l++) begin : g_low
    logic [(11 << l)-1:0] segment [LANES >> l];
    logic [OFFSET_BITS-1:0] length [LANES >> l];

    for (genvar q = 0; q < (LANES >> l); q++) begin : g_segment
      if (l == 0) begin : g_field
        assign segment[q] = field[q];
        assign length[q] = OFFSET_BITS'(field_length[q]);
      end else begin : g_join
        assign segment[q] = {(11 << (l - 1))'(0), g_low[l-1].segment[2*q]} | ((11 << l)'(g_low[l-1].segment[2*q+1]) << g_low[l-1].length[2*q]);
        assign length[q] = g_low[l-1].length[2*q] + g_low[l-1].length[2*q+1];
      end
    end
  end

  clock_gate u_prefix_gate (
    .clk(clk),
    .enable(prefix_free && field_valid),
    .test_en(test_mode),
    .gclk(prefix_clock)
  );

  always_ff @(posedge prefix_clock) begin
    if (prefix_free && field_valid) begin
      prefix_last <= field_last;
      prefix_present <= field_present;
      for (int q = 0; q < SPLIT_SEGMENTS; q++) begin
        prefix_segment[q] <= g_low[SPLIT].segment[q];
        prefix_length[q] <= g_low[SPLIT].length[q];
      end
    end
  end

  // BEAT GROUP
  logic [BEAT_BITS-1:0] beat_group;
  logic [OFFSET_BITS-1:0] group_total;
  logic [LANES-1:0] group_present;
  logic group_last;
  logic group_clock;

  // Upper levels
  for (genvar l = SPLIT; l <= LEVELS; l++) begin : g_high
    logic [(11 << l)-1:0] segment [LANES >> l];
    logic [OFFSET_BITS-1:0] length [LANES >> l];

    for (genvar q = 0; q < (LANES >> l); q++) begin : g_segment
      if (l == SPLIT) begin : g_stored
        assign segment[q] = prefix_segment[q];
        assign length[q] = prefix_length[q];
      end else begin : g_join
        assign segment[q] = {(11 << (l - 1))'(0), g_high[l-1].segment[2*q]} | ((11 << l)'(g_high[l-1].segment[2*q+1]) << g_high[l-1].length[2*q]);
        assign length[q] = g_high[l-1].length[2*q] + g_high[l-1].length[2*q+1];
      end
    end
  end

  clock_gate u_group_gate (
    .clk(clk),
    .enable(group_free && prefix_valid),
    .test_en(test_mode),
    .gclk(group_clock)
  );

  always_ff @(posedge group_clock) begin
    if (group_free && prefix_valid) begin
      beat_group <= g_high[LEVELS].segment[0];
      group_total <= g_high[LEVELS].length[0];
      group_present <= prefix_present;
      group_last <= prefix_last;
    end
  end

  // MAP COLLECT
  // Beats enter at the top and shift down, so after the last beat the map is in position order.
  logic [63:LANES] map_collect;
  logic [63:0] map_word;
  logic map_collect_clock;

  assign map_word = {group_present, map_collect[63:LANES]};

  clock_gate u_map_collect_gate (
    .clk(clk),
    .enable(group_take),
    .test_en(test_mode),
    .gclk(map_collect_clock)
  );

  always_ff @(posedge map_collect_clock) begin
    if (group_take) begin
      map_collect <= map_word[63:LANES];
    end
  end

  // WORD ACCUMULATOR
  // Whether a word leaves and where the next beat goes are decided a cycle ahead and held in flops,
  // so the wide shift starts at a flop. A beat is taken while fewer than HOLD_WORDS words are held.
  // The map takes no room here. A record's map is kept aside with the count of words that go out
  // ahead of it, and the next record starts at the following word boundary. Fill, map count and
  // accumulator all describe the state after the pop already decided.
  logic [SLOTS*64-1:0] accumulator;
  logic [FILL_BITS-1:0] place;
  logic map_pending;
  logic [2:0] map_words;
  logic pop;
  logic pop_map;
  logic [1:0] output_count;
  logic [1:0] output_count_next;
  logic output_pop;
  logic [SLOTS*64-1:0] remaining;
  logic [FILL_BITS-1:0] fill_end;
  logic [FILL_BITS-1:0] map_place;
  logic [SLOTS*64-1:0] merged;
  logic [FILL_BITS-1:0] fill_merged;
  logic pending_merged;
  logic [2:0] words_merged;
  logic map_next;
  logic room_next;
  logic pop_next;
  logic data_next;
  logic [FILL_BITS-1:0] place_next;

  // Pop, then place
  assign remaining = (pop && !pop_map) ? accumulator >> 64 : accumulator;
  assign group_take = group_valid && (place < FILL_BITS'(HOLD_WORDS * 64)) && !(group_last && map_pending);
  assign fill_end = place + FILL_BITS'(group_total);
  assign map_place = (fill_end + FILL_BITS'(63)) & ~FILL_BITS'(63);

  // The accumulator starts at zero and only ever shifts zeros in, so fields are ORed into place.
  always_comb begin
    merged = remaining;
    fill_merged = place;
    pending_merged = map_pending;
    words_merged = map_words;
    if (group_take) begin
      merged = merged | ((SLOTS*64)'(beat_group) << place[PLACE_BITS-1:0]);
      fill_merged = fill_end;
      if (group_last) begin
        fill_merged = map_place;
        pending_merged = 1'b1;
        words_merged = 3'(map_place >> 6);
      end
    end
  end

  // Next pop and place
  assign map_next = pending_merged && words_merged == 3'd0;
  assign data_next = room_next && !map_next && (fill_merged >= FILL_BITS'(64));
  assign pop_next = (room_next && map_next) || data_next;
  assign place_next = data_next ? fill_merged - FILL_BITS'(64) : fill_merged;

  // The accumulator has no reset of its own. It is cleared with the record path at the start of
  // every image, before any beat arrives, which keeps the reset tree off its 192 flops.
  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= merged;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= '0;
      map_pending <= 1'b0;
      map_words <= '0;
      pop <= 1'b0;
      pop_map <= 1'b0;
    end else if (clear) begin
      place <= '0;
      map_pending <= 1'b0;
      map_words <= '0;
      pop <= 1'b0;
      pop_map <= 1'b0;
    end else begin
      place <= place_next;
      map_pending <= pending_merged && !(room_next && map_next);
      map_words <= (data_next && pending_merged) ? words_merged - 3'd1 : words_merged;
      pop <= pop_next;
      pop_map <= room_next && map_next;
    end
  end

  // MAP HOLD
  // A record's last beat waits while the previous map is still held, so short records behind a slow
  // pk_ready can stall the input.
  logic [63:0] map_hold;
  logic [63:0] pop_word;
  logic map_hold_clock;

  assign pop_word = pop_map ? map_hold : accumulator[63:0];

  clock_gate u_map_hold_gate (
    .clk(clk),
    .enable(group_take && group_last),
    .test_en(test_mode),
    .gclk(map_hold_clock)
  );

  always_ff @(posedge map_hold_clock) begin
    if (group_take && group_last) begin
      map_hold <= map_word;
    end
  end

  // BACKLOG
  // With more than 4 lanes a group of 8-word records takes as many cycles to write as to page out,
  // and the writer waits a few cycles at each group change for the outbound buffer to drain. Popped
  // words then wait in a backlog, which the 7-word records drain later, so the merge does not stop.
  // A word goes past an empty backlog straight to the output queue.
  logic feed;
  logic feed_map;
  logic [63:0] feed_word;

  if (LANES > 4) begin : g_backlog
    localparam int BACKLOG = 8;
    localparam int POINTER_BITS = $clog2(BACKLOG);
    localparam int COUNT_BITS = $clog2(BACKLOG + 1);

    logic [BACKLOG-1:0][64:0] backlog;
    logic [POINTER_BITS-1:0] backlog_write;
    logic [POINTER_BITS-1:0] backlog_read;
    logic [COUNT_BITS-1:0] backlog_count;
    logic [COUNT_BITS-1:0] backlog_count_next;
    logic output_room;
    logic backlog_push;
    logic backlog_pop;
    logic [BACKLOG-1:0] backlog_clock;

    assign output_room = output_count != 2'd2;
    assign feed = output_room && (backlog_count != '0 || pop);
    assign feed_map = (backlog_count != '0) ? backlog[backlog_read][64] : pop_map;
    assign feed_word = (backlog_count != '0) ? backlog[backlog_read][63:0] : pop_word;
    assign backlog_pop = feed && backlog_count != '0;
    assign backlog_push = pop && !(feed && backlog_count == '0);
    assign backlog_count_next = backlog_count + COUNT_BITS'(backlog_push) - COUNT_BITS'(backlog_pop);
    assign room_next = (COUNT_BITS+1)'(output_count_next) + (COUNT_BITS+1)'(backlog_count_next) != (COUNT_BITS+1)'(BACKLOG + 2);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        backlog_count <= '0;
        backlog_write <= '0;
        backlog_read <= '0;
      end else if (clear) begin
        backlog_count <= '0;
        backlog_write <= '0;
        backlog_read <= '0;
      end else begin
        backlog_count <= backlog_count_next;
        if (backlog_push) begin
          backlog_write <= backlog_write + 1'b1;
        end
        if (backlog_pop) begin
          backlog_read <= backlog_read + 1'b1;
        end
      end
    end

    for (genvar n = 0; n < BACKLOG; n++) begin : g_entry
      clock_gate u_backlog_gate (
        .clk(clk),
        .enable(backlog_push && backlog_write == POINTER_BITS'(n)),
        .test_en(test_mode),
        .gclk(backlog_clock[n])
      );

      always_ff @(posedge backlog_clock[n]) begin
        if (backlog_push && backlog_write == POINTER_BITS'(n)) begin
          backlog[n] <= {pop_map, pop_word};
        end
      end
    end
  end else begin : g_no_backlog
    assign feed = pop;
    assign feed_map = pop_map;
    assign feed_word = pop_word;
    assign room_next = output_count_next != 2'd2;
  end

  // OUTPUT QUEUE
  // Two entries, so a word can leave the accumulator without looking at pk_ready.
  logic [64:0] spare;
  logic spare_push;
  logic head_from_spare;
  logic head_from_pop;
  logic spare_clock;
  logic head_clock;

  assign output_pop = pk_valid && pk_ready;
  assign output_count_next = output_count + 2'(feed) - 2'(output_pop);
  assign spare_push = feed && output_count == 2'd1 && !output_pop;
  assign head_from_spare = output_pop && output_count == 2'd2;
  assign head_from_pop = feed && (output_count == 2'd0 || (output_count == 2'd1 && output_pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      pk_valid <= 1'b0;
      pk_map <= 1'b0;
      pk_last <= 1'b0;
    end else if (clear) begin
      output_count <= '0;
      pk_valid <= 1'b0;
      pk_map <= 1'b0;
      pk_last <= 1'b0;
    end else begin
      output_count <= output_count_next;
      pk_valid <= (output_count_next != 2'd0);
      if (head_from_spare) begin
        pk_map <= spare[64];
        pk_last <= spare[64];
      end
      if (head_from_pop) begin
        pk_map <= feed_map;
        pk_last <= feed_map;
      end
    end
  end

  // Head and spare
  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_push),
    .test_en(test_mode),
    .gclk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    if (spare_push) begin
      spare <= {feed_map, feed_word};
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_from_spare || head_from_pop),
    .test_en(test_mode),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_from_pop) begin
      pk_data <= feed_word;
    end else if (head_from_spare) begin
      pk_data <= spare[63:0];
    end
  end

endmodule
