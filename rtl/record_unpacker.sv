// Expands packed block records into beats of LANES full-scale coefficients.
module record_unpacker #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 clear,
  input  logic                 rec_valid,
  output logic                 rec_ready,
  input  logic [63:0]          rec_data,
  input  logic                 rec_last,
  input  logic [1:0]           rec_comp,
  output logic [1:0]           head_comp,
  input  logic [255:0]         width_old,
  output logic                 cf_valid,
  input  logic                 cf_ready,
  output logic [LANES*12-1:0]  cf_data,
  output logic                 cf_last
);

  localparam int BEATS = 64 / LANES;
  localparam int BEAT_BITS = LANES * 11;                // widest beat of fields
  localparam int SPAN = (63 + BEAT_BITS + 63) / 64;     // words one beat can touch
  // With more than 4 lanes a block of 8-word records leaves the input no spare cycle, so the ring
  // also holds the words that arrive between a beat's select and its extract.
  localparam int LEAD = (LANES > 4) ? 3 : 0;
  localparam int RING = 1 << $clog2(SPAN + 1 + LEAD);   // word ring, a power of two so bit indices wrap
  localparam int RING_BITS = RING * 64;
  localparam int POSITION_BITS = $clog2(RING_BITS);
  localparam int SLOT_BITS = $clog2(RING);
  localparam int OFFSET_BITS = $clog2(BEAT_BITS + 1);
  localparam int END_BITS = $clog2(64 + BEAT_BITS);
  localparam int BEAT_INDEX_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam int COUNT_BITS = $clog2(RING + 1);
  localparam int ALIGNED_BITS = BEAT_BITS + 10;         // a beat and the ten bits below it
  localparam int MAPS = 2;                              // records whose map is held
  localparam int MAP_COUNT_BITS = 2;

  // INPUT ROUTING
  logic expect_map;
  logic rec_fire;
  logic map_push;
  logic word_push;
  logic [MAP_COUNT_BITS-1:0] map_count;
  logic [COUNT_BITS-1:0] ring_count;
  logic held;

  assign rec_ready = expect_map ? (map_count != MAP_COUNT_BITS'(MAPS)) : !held;
  assign rec_fire = rec_valid && rec_ready;
  assign map_push = rec_fire && expect_map;
  assign word_push = rec_fire && !expect_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_map <= 1'b1;
    end else if (clear) begin
      expect_map <= 1'b1;
    end else if (rec_fire) begin
      expect_map <= rec_last;
    end
  end

  // MAP QUEUE
  // Arrays whose entries have a clock gate each are packed. Synthesis keeps an unpacked array whose
  // entries load on different clocks as a memory, and does not map it to flip-flops.
  logic [MAPS-1:0][63:0] map_queue;
  logic [MAPS-1:0][1:0] map_comp;
  logic map_pop;
  logic map_write_slot;
  logic map_read_slot;
  logic [63:0] map_head;
  logic [MAPS-1:0] map_clock;

  assign map_head = map_queue[map_read_slot];
  assign head_comp = map_comp[map_read_slot];

  // Separate read and write slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count <= '0;
      map_write_slot <= 1'b0;
      map_read_slot <= 1'b0;
    end else if (clear) begin
      map_count <= '0;
      map_write_slot <= 1'b0;
      map_read_slot <= 1'b0;
    end else begin
      map_count <= map_count + MAP_COUNT_BITS'(map_push) - MAP_COUNT_BITS'(map_pop);
      if (map_push) begin
        map_write_slot <= !map_write_slot;
      end
      if (map_pop) begin
        map_read_slot <= !map_read_slot;
      end
    end
  end

  // Bit 0 is dropped on entry so that position 0 always unpacks as zero. Each map keeps its
  // component, because in the final pass the page manager moves to the next component while the
  // last record of a component may still be waiting here. The width table then follows head_comp.
  for (genvar n = 0; n < MAPS; n++) begin : g_map_entry
    clock_gate u_map_gate (
      .clk(clk),
      .enable(map_push && map_write_slot == 1'(n)),
      .test_en(test_mode),
      .gclk(map_clock[n])
    );

    always_ff @(posedge map_clock[n]) begin
      if (map_push && map_write_slot == 1'(n)) begin
        map_queue[n] <= {rec_data[63:1], 1'b0};
        map_comp[n] <= rec_comp;
      end
    end
  end

  // PIPELINE CONTROL
  logic select_valid;
  logic prefix_valid;
  logic address_valid;
  logic align_valid;
  logic [COUNT_BITS-1:0] address_need;
  logic output_free;
  logic align_free;
  logic extract_fire;
  logic address_free;
  logic prefix_free;
  logic select_free;
  logic select_take;

  // Stage handshakes
  assign align_free = !align_valid || output_free;
  assign extract_fire = address_valid && (ring_count >= address_need) && align_free;
  assign address_free = !address_valid || extract_fire;
  assign prefix_free = !prefix_valid || address_free;
  assign select_free = !select_valid || prefix_free;
  assign select_take = (map_count != '0) && select_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      prefix_valid <= 1'b0;
      address_valid <= 1'b0;
      align_valid <= 1'b0;
    end else if (clear) begin
      select_valid <= 1'b0;
      prefix_valid <= 1'b0;
      address_valid <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      if (align_free) begin
        align_valid <= extract_fire;
      end
      if (select_free) begin
        select_valid <= select_take;
      end
      if (prefix_free) begin
        prefix_valid <= select_valid;
      end
      if (address_free) begin
        address_valid <= prefix_valid;
      end
    end
  end

  // BEAT SELECT
  logic [BEAT_INDEX_BITS-1:0] select_beat;
  logic select_beat_last;
  logic [LANES-1:0] select_present;
  logic [3:0] select_width [LANES];
  logic select_last;
  logic select_clock;

  assign select_beat_last = (select_beat == BEAT_INDEX_BITS'(BEATS - 1));
  assign map_pop = select_take && select_beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_beat <= '0;
    end else if (clear) begin
      select_beat <= '0;
    end else if (select_take) begin
      select_beat <= select_beat_last ? '0 : select_beat + 1'b1;
    end
  end

  // Map bits and widths of the beat
  clock_gate u_select_gate (
    .clk(clk),
    .enable(select_take),
    .test_en(test_mode),
    .gclk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (select_take) begin
      select_last <= select_beat_last;
      for (int i = 0; i < LANES; i++) begin
        select_present[i] <= map_head[select_beat * LANES + i];
        select_width[i] <= width_old[(select_beat * LANES + i) * 4 +: 4];
      end
    end
  end

  // FIELD OFFSETS
  localparam int LEVELS = $clog2(LANES);

  logic [OFFSET_BITS-1:0] prefix_end [LANES];
  logic [OFFSET_BITS-1:0] prefix_total;
  logic [3:0] prefix_width [LANES];
  logic [LANES-1:0] prefix_present;
  logic prefix_last;
  logic prefix_clock;

  // Running length sums
  for (genvar k = 0; k <= LEVELS; k++) begin : g_sum
    logic [OFFSET_BITS-1:0] sum [LANES];

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      if (k == 0) begin : g_length
        assign sum[i] = select_present[i] ? OFFSET_BITS'(select_width[i]) + 1'b1 : '0;
      end else if (((i >> (k - 1)) & 1) == 1) begin : g_add
        assign sum[i] = g_sum[k-1].sum[i] + g_sum[k-1].sum[((i >> k) << k) + (1 << (k - 1)) - 1];
      end else begin : g_keep
        assign sum[i] = g_sum[k-1].sum[i];
      end
    end
  end

  // A field ends one bit below its running sum.
  clock_gate u_prefix_gate (
    .clk(clk),
    .enable(prefix_free && select_valid),
    .test_en(test_mode),
    .gclk(prefix_clock)
  );

  always_ff @(posedge prefix_clock) begin
    if (prefix_free && select_valid) begin
      prefix_last <= select_last;
      prefix_present <= select_present;
      prefix_total <= g_sum[LEVELS].sum[LANES-1];
      for (int i = 0; i < LANES; i++) begin
        prefix_end[i] <= g_sum[LEVELS].sum[i] - 1'b1;
        prefix_width[i] <= select_width[i];
      end
    end
  end

  // BIT ADDRESSES
  logic [POSITION_BITS-1:0] position;
  logic [END_BITS-1:0] beat_end;
  logic [COUNT_BITS-1:0] beat_need;
  logic [POSITION_BITS-1:0] rotate_index;
  logic [OFFSET_BITS-1:0] address_end [LANES];
  logic [3:0] address_width [LANES];
  logic [LANES-1:0] address_present;
  logic [COUNT_BITS-1:0] address_drop;
  logic address_last;
  logic address_take;
  logic position_clock;
  logic address_clock;

  // Words the beat needs
  assign beat_end = END_BITS'(position[5:0]) + END_BITS'(prefix_total);
  assign beat_need = COUNT_BITS'(({1'b0, beat_end} + (END_BITS+1)'(63)) >> 6);

  assign address_take = address_free && prefix_valid;

  // The last beat of a record skips the rest of its word, so the next record starts word aligned.
  clock_gate u_position_gate (
    .clk(clk),
    .enable(clear || address_take),
    .test_en(test_mode),
    .gclk(position_clock)
  );

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (clear) begin
      position <= '0;
    end else if (address_take) begin
      if (prefix_last) begin
        position <= {position[POSITION_BITS-1:6] + SLOT_BITS'(beat_need), 6'd0};
      end else begin
        position <= position + POSITION_BITS'(prefix_total);
      end
    end
  end

  // Words to drop and rotation
  clock_gate u_address_gate (
    .clk(clk),
    .enable(address_take),
    .test_en(test_mode),
    .gclk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (address_take) begin
      address_last <= prefix_last;
      address_present <= prefix_present;
      address_need <= beat_need;
      address_drop <= prefix_last ? beat_need : COUNT_BITS'(beat_end >> 6);
      rotate_index <= position - POSITION_BITS'(10);
      for (int i = 0; i < LANES; i++) begin
        address_end[i] <= prefix_end[i];
        address_width[i] <= prefix_width[i];
      end
    end
  end

  // WORD HOLD
  // A field word waits here while the ring is full, which keeps rec_ready a function of flops only.
  logic [63:0] hold;
  logic [COUNT_BITS-1:0] drop;
  logic ring_space;
  logic hold_pop;
  logic hold_push;
  logic ring_push;
  logic [63:0] ring_word;
  logic hold_clock;

  // Hold or ring
  assign drop = extract_fire ? address_drop : '0;
  assign ring_space = (ring_count != COUNT_BITS'(RING));
  assign hold_pop = held && ring_space;
  assign hold_push = word_push && !ring_space;
  assign ring_push = ring_space && (held || word_push);
  assign ring_word = held ? hold : rec_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (clear) begin
      held <= 1'b0;
    end else begin
      held <= (held && !hold_pop) || hold_push;
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_push),
    .test_en(test_mode),
    .gclk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (hold_push) begin
      hold <= rec_data;
    end
  end

  // WORD RING
  logic [RING-1:0][63:0] ring;
  logic [SLOT_BITS-1:0] write_slot;
  logic [RING-1:0] ring_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
      write_slot <= '0;
    end else if (clear) begin
      ring_count <= '0;
      write_slot <= '0;
    end else begin
      ring_count <= ring_count - drop + COUNT_BITS'(ring_push);
      if (ring_push) begin
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  for (genvar n = 0; n < RING; n++) begin : g_ring_entry
    clock_gate u_ring_gate (
      .clk(clk),
      .enable(ring_push && write_slot == SLOT_BITS'(n)),
      .test_en(test_mode),
      .gclk(ring_clock[n])
    );

    always_ff @(posedge ring_clock[n]) begin
      if (ring_push && write_slot == SLOT_BITS'(n)) begin
        ring[n] <= ring_word;
      end
    end
  end

  // BEAT ALIGN
  logic [RING_BITS-1:0] ring_bits;
  logic [RING_BITS-1:0] rotated;
  logic [ALIGNED_BITS-1:0] aligned;
  logic [OFFSET_BITS-1:0] align_end [LANES];
  logic [3:0] align_width [LANES];
  logic [LANES-1:0] align_present;
  logic align_last;
  logic align_clock;

  // Ring as one vector
  always_comb begin
    for (int n = 0; n < RING; n++) begin
      ring_bits[n*64 +: 64] = ring[n];
    end
  end

  // Rotate with the largest step first, so each later step keeps fewer bits.
  always_comb begin
    rotated = ring_bits;
    for (int s = POSITION_BITS - 1; s >= 0; s--) begin
      if (rotate_index[s]) begin
        rotated = (rotated >> (1 << s)) | (rotated << (RING_BITS - (1 << s)));
      end
    end
  end

  clock_gate u_align_gate (
    .clk(clk),
    .enable(extract_fire),
    .test_en(test_mode),
    .gclk(align_clock)
  );

  always_ff @(posedge align_clock) begin
    if (extract_fire) begin
      aligned <= rotated[ALIGNED_BITS-1:0];
      align_present <= address_present;
      align_last <= address_last;
      for (int i = 0; i < LANES; i++) begin
        align_end[i] <= address_end[i];
        align_width[i] <= address_width[i];
      end
    end
  end

  // FIELD EXTRACT
  logic [LANES*12-1:0] lane_value;

  // A lane window ends at the top bit of its field, so it holds the magnitude at full scale with the
  // sign just below it.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int REACH = 11 * (i + 1) + 10;           // aligned bits this lane can touch
    localparam int LANE_SHIFT_BITS = $clog2(11 * (i + 1));

    logic [REACH-1:0] shifted;
    logic [10:0] window;
    logic sign;
    logic [9:0] magnitude_mask;
    logic [9:0] magnitude;
    logic [11:0] value;

    // Lane window
    always_comb begin
      shifted = aligned[REACH-1:0];
      for (int s = LANE_SHIFT_BITS - 1; s >= 0; s--) begin
        if (align_end[i][s]) begin
          shifted = shifted >> (1 << s);
        end
      end
    end

    // Sign and magnitude
    assign window = shifted[10:0];
    assign sign = window[4'd10 - align_width[i]];

    always_comb begin
      for (int b = 0; b < 10; b++) begin
        magnitude_mask[b] = (b + int'(align_width[i]) >= 10);
      end
    end

    // Two's complement
    assign magnitude = window[10:1] & magnitude_mask;
    assign value = sign ? -{2'b00, magnitude} : {2'b00, magnitude};

    assign lane_value[12*i +: 12] = align_present[i] ? value : 12'd0;
  end

  // OUTPUT
  // Beats leave through a two-entry queue whose read pointer alone follows cf_ready, so the stage
  // handshakes start from flops and cf_ready reaches only the pointer and the count.
  logic [1:0][LANES*12-1:0] output_data;
  logic [1:0] output_last;
  logic [1:0] output_count;
  logic output_write;
  logic output_read;
  logic output_take;
  logic output_pop;
  logic [1:0] output_clock;

  assign output_free = output_count != 2'd2;
  assign output_take = align_valid && output_free;
  assign output_pop = cf_valid && cf_ready;
  assign cf_valid = output_count != 2'd0;
  assign cf_data = output_data[output_read];
  assign cf_last = output_last[output_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      output_write <= 1'b0;
      output_read <= 1'b0;
    end else if (clear) begin
      output_count <= '0;
      output_write <= 1'b0;
      output_read <= 1'b0;
    end else begin
      output_count <= output_count + 2'(output_take) - 2'(output_pop);
      output_write <= output_write ^ output_take;
      output_read <= output_read ^ output_pop;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_output_entry
    clock_gate u_output_gate (
      .clk(clk),
      .enable(output_take && output_write == 1'(n)),
      .test_en(test_mode),
      .gclk(output_clock[n])
    );

    always_ff @(posedge output_clock[n]) begin
      if (output_take && output_write == 1'(n)) begin
        output_data[n] <= lane_value;
        output_last[n] <= align_last;
      end
    end
  end

endmodule
