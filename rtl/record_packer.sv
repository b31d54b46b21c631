// Packs merged coefficient beats into record words, field words first and the map word last.
module record_packer #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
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
  localparam int HOLD_WORDS = 3;                        // a beat is taken while fewer words are held
  localparam int SLOTS = (HOLD_WORDS * 64 - 1 + BEAT_BITS + 63) / 64 + 1;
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

  assign group_free = !group_valid || group_take;
  assign prefix_free = !prefix_valid || group_free;
  assign field_free = !field_valid || prefix_free;
  assign mg_ready = field_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_beat <= '0;
    end else if (mg_valid && mg_ready) begin
      input_beat <= mg_last ? '0 : input_beat + 1'b1;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [11:0] value;
    logic [9:0] absolute;
    logic [3:0] width;
    logic [3:0] shift;
    logic [9:0] magnitude;

    assign value = mg_data[12*i +: 12];
    assign absolute = value[11] ? 10'(-value) : value[9:0];
    assign width = width_new[(input_beat * LANES + i) * 4 +: 4];
    assign shift = 4'd10 - width;
    assign magnitude = absolute >> shift;

    always_ff @(posedge clk) begin
      if (field_free && mg_valid) begin
        field[i] <= {magnitude, value[11]};
        field_present[i] <= (value != 12'd0);
        field_length[i] <= (value != 12'd0) ? width + 1'b1 : 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (field_free && mg_valid) begin
      field_last <= mg_last;
    end
  end

  // FIELD OFFSETS
  logic [OFFSET_BITS-1:0] field_offset [LANES+1];
  logic [10:0] prefix_field [LANES];
  logic [OFFSET_BITS-1:0] prefix_offset [LANES];
  logic [OFFSET_BITS-1:0] prefix_total;
  logic [LANES-1:0] prefix_present;
  logic prefix_last;

  always_comb begin
    field_offset[0] = '0;
    for (int i = 0; i < LANES; i++) begin
      field_offset[i+1] = field_offset[i] + OFFSET_BITS'(field_length[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (prefix_free && field_valid) begin
      prefix_last <= field_last;
      prefix_present <= field_present;
      prefix_total <= field_offset[LANES];
      for (int i = 0; i < LANES; i++) begin
        prefix_field[i] <= field_present[i] ? field[i] : 11'd0;
        prefix_offset[i] <= field_offset[i];
      end
    end
  end

  // BEAT GROUP
  logic [BEAT_BITS-1:0] group_bits;
  logic [BEAT_BITS-1:0] beat_group;
  logic [OFFSET_BITS-1:0] group_total;
  logic [LANES-1:0] group_present;
  logic group_last;

  always_comb begin
    group_bits = '0;
    for (int i = 0; i < LANES; i++) begin
      group_bits = group_bits | (BEAT_BITS'(prefix_field[i]) << prefix_offset[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (group_free && prefix_valid) begin
      beat_group <= group_bits;
      group_total <= prefix_total;
      group_present <= prefix_present;
      group_last <= prefix_last;
    end
  end

  // MAP COLLECT
  // Beats enter at the top and shift down, so after the last beat the map is in position order.
  logic [63:LANES] map_collect;
  logic [63:0] map_word;

  assign map_word = {group_present, map_collect[63:LANES]};

  always_ff @(posedge clk) begin
    if (group_take) begin
      map_collect <= map_word[63:LANES];
    end
  end

  // WORD ACCUMULATOR
  // The word for the output is taken first, then the beat is placed behind what is left, so the
  // placing shift only spans HOLD_WORDS words.
  logic [SLOTS*64-1:0] accumulator;
  logic [SLOTS-1:0] map_slot;
  logic [FILL_BITS-1:0] fill;
  logic [1:0] output_count;
  logic pop;
  logic [SLOTS*64-1:0] remaining;
  logic [SLOTS-1:0] map_slot_remaining;
  logic [FILL_BITS-1:0] fill_remaining;
  logic [FILL_BITS-1:0] fill_end;
  logic [FILL_BITS-1:0] map_place;
  logic [SLOTS*64-1:0] merged;
  logic [SLOTS-1:0] map_slot_merged;
  logic [FILL_BITS-1:0] fill_merged;

  assign pop = (fill >= FILL_BITS'(64)) && (output_count != 2'd2);
  assign remaining = pop ? accumulator >> 64 : accumulator;
  assign map_slot_remaining = pop ? map_slot >> 1 : map_slot;
  assign fill_remaining = pop ? fill - FILL_BITS'(64) : fill;
  assign group_take = group_valid && (fill_remaining < FILL_BITS'(HOLD_WORDS * 64));
  assign fill_end = fill_remaining + FILL_BITS'(group_total);
  assign map_place = (fill_end + FILL_BITS'(63)) & ~FILL_BITS'(63);

  // The accumulator is reset to zero and only ever shifts zeros in, so fields are ORed into place.
  always_comb begin
    merged = remaining;
    map_slot_merged = map_slot_remaining;
    fill_merged = fill_remaining;
    if (group_take) begin
      merged = merged | ((SLOTS*64)'(beat_group) << fill_remaining[PLACE_BITS-1:0]);
      fill_merged = fill_end;
      if (group_last) begin
        for (int n = 0; n < SLOTS; n++) begin
          if (map_place[FILL_BITS-1:6] == (FILL_BITS-6)'(n)) begin
            merged[n*64 +: 64] = merged[n*64 +: 64] | map_word;
            map_slot_merged[n] = 1'b1;
          end
        end
        fill_merged = map_place + FILL_BITS'(64);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      map_slot <= '0;
      fill <= '0;
    end else begin
      accumulator <= merged;
      map_slot <= map_slot_merged;
      fill <= fill_merged;
    end
  end

  // OUTPUT QUEUE
  // Two entries, so a word can leave the accumulator without looking at pk_ready.
  logic [64:0] spare;
  logic output_pop;

  assign output_pop = pk_valid && pk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      pk_valid <= 1'b0;
    end else begin
      output_count <= output_count + 2'(pop) - 2'(output_pop);
      pk_valid <= (output_count + 2'(pop) - 2'(output_pop)) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && output_count == 2'd1 && !output_pop) begin
      spare <= {map_slot[0], accumulator[63:0]};
    end
    if (output_pop && output_count == 2'd2) begin
      {pk_map, pk_data} <= spare;
      pk_last <= spare[64];
    end
    if (pop && (output_count == 2'd0 || (output_count == 2'd1 && output_pop))) begin
      {pk_map, pk_data} <= {map_slot[0], accumulator[63:0]};
      pk_last <= map_slot[0];
    end
  end

endmodule
