// Applies a scan's decoded events for one block to its coefficient beats.
module refine_merge #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 clear,
  input  logic                 cf_valid,
  output logic                 cf_ready,
  input  logic [LANES*12-1:0]  cf_data,
  input  logic                 cf_last,
  input  logic                 ev_set,
  input  logic [5:0]           ev_pos,
  input  logic                 ev_sign,
  input  logic [9:0]           ev_mag,
  input  logic                 ev_corr,
  input  logic [63:0]          ev_corr_mask,
  input  logic                 ev_commit,
  output logic                 ev_space,
  input  logic [5:0]           scan_ss,
  input  logic [5:0]           scan_se,
  input  logic [3:0]           scan_ah,
  input  logic [3:0]           scan_al,
  output logic                 mg_valid,
  input  logic                 mg_ready,
  output logic [LANES*12-1:0]  mg_data,
  output logic                 mg_last
);

  localparam int BEATS = 64 / LANES;
  localparam int BEAT_INDEX_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam bit WIDE = (LANES > 4);

  // BUFFER STATE
  // A committed block is copied whole from the fill buffer into the read buffer once the current block's
  // last beat is staged. The copy is decided from flops only, because it loads every read flop.
  logic filled;                                         // fill buffer holds a committed block
  logic loaded;                                         // staged beat belongs to a block being merged
  logic queued;                                         // read buffer already holds the next block
  logic held;                                           // middle buffer holds a committed block
  logic consume;
  logic block_done;
  logic staging_free;
  logic copy;
  logic copy_middle;                                    // copy takes the middle buffer
  logic advance;                                        // fill buffer moves into the middle buffer
  logic fill_free;
  logic [BEAT_INDEX_BITS-1:0] beat;
  logic [BEAT_INDEX_BITS-1:0] beat_next;
  logic [BEAT_INDEX_BITS-1:0] beat_ahead;               // beat + 1, kept in flops

  // Buffer flags
  assign ev_space = !filled;
  assign block_done = consume && cf_last;
  assign staging_free = !loaded || block_done;
  assign copy = (filled || held) && (!loaded || (beat == BEAT_INDEX_BITS'(BEATS - 1) && !queued));
  assign copy_middle = held && copy;
  assign fill_free = (filled && copy && !held) || advance;
  assign beat_next = !consume ? beat : cf_last ? '0 : beat + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 1'b0;
      loaded <= 1'b0;
      queued <= 1'b0;
      beat <= '0;
      beat_ahead <= BEAT_INDEX_BITS'(1);
    end else if (clear) begin
      filled <= 1'b0;
      loaded <= 1'b0;
      queued <= 1'b0;
      beat <= '0;
      beat_ahead <= BEAT_INDEX_BITS'(1);
    end else begin
      filled <= (filled && !fill_free) || ev_commit;
      if (staging_free) begin
        loaded <= copy || queued;
        queued <= 1'b0;
      end else if (copy) begin
        queued <= 1'b1;
      end
      beat <= beat_next;
      beat_ahead <= beat_next + 1'b1;
    end
  end

  // FILL BUFFER
  // One flag per position marks a new coefficient or a correction bit. The decoder sets new
  // coefficients only where the history is zero and correction bits only where it is not, and the
  // merge tells the two apart by the old value.
  // Sign and magnitude are packed arrays, since synthesis would keep an unpacked array whose entries
  // load on different clocks as a memory rather than as flip-flops.
  logic [LANES-1:0] fill_flag [BEATS];
  logic [BEATS-1:0][LANES-1:0] fill_sign;
  logic [BEATS-1:0][LANES-1:0][9:0] fill_magnitude;
  logic [BEAT_INDEX_BITS-1:0] event_beat;
  logic [9:0] event_scaled;

  assign event_beat = BEAT_INDEX_BITS'(ev_pos / LANES);

  // Magnitudes are stored already shifted to the scan's bit plane, which keeps the shift off the read path.
  assign event_scaled = ev_mag << scan_al;

  // Write and clear per position
  for (genvar j = 0; j < BEATS; j++) begin : g_fill_beat
    for (genvar i = 0; i < LANES; i++) begin : g_fill_lane
      logic write_lane;
      logic fill_clock;

      assign write_lane = ev_set && (event_beat == BEAT_INDEX_BITS'(j)) && (int'(ev_pos) % LANES == i);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fill_flag[j][i] <= 1'b0;
        end else if (clear || fill_free) begin
          fill_flag[j][i] <= 1'b0;
        end else if (write_lane || (ev_corr && ev_corr_mask[j*LANES + i])) begin
          fill_flag[j][i] <= 1'b1;
        end
      end

      clock_gate u_fill_gate (
        .clk(clk),
        .enable(write_lane),
        .test_en(test_mode),
        .gclk(fill_clock)
      );

      always_ff @(posedge fill_clock) begin
        if (write_lane) begin
          fill_sign[j][i] <= ev_sign;
          fill_magnitude[j][i] <= event_scaled;
        end
      end
    end
  end

  // MIDDLE BUFFER
  // With more than 4 lanes a third buffer lets the decoder commit one block further ahead of the
  // merge. It holds flags and signs only and is used only in refinement scans, where the magnitude
  // is never read.
  logic [LANES-1:0] middle_flag [BEATS];
  logic [LANES-1:0] middle_sign [BEATS];

  if (WIDE) begin : g_middle
    logic refining;
    logic middle_clock;

    assign refining = (scan_ah != 4'd0);
    assign advance = filled && refining && (held ? copy : !copy);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 1'b0;
      end else if (clear) begin
        held <= 1'b0;
      end else begin
        held <= advance || (held && !copy);
      end
    end

    clock_gate u_middle_gate (
      .clk(clk),
      .enable(advance),
      .test_en(test_mode),
      .gclk(middle_clock)
    );

    always_ff @(posedge middle_clock) begin
      if (advance) begin
        for (int j = 0; j < BEATS; j++) begin
          middle_flag[j] <= fill_flag[j];
          middle_sign[j] <= fill_sign[j];
        end
      end
    end
  end else begin : g_no_middle
    assign held = 1'b0;
    assign advance = 1'b0;

    for (genvar j = 0; j < BEATS; j++) begin : g_tie
      assign middle_flag[j] = '0;
      assign middle_sign[j] = '0;
    end
  end

  // READ BUFFER
  logic [LANES-1:0] read_flag [BEATS];
  logic [LANES-1:0] read_sign [BEATS];
  logic [LANES-1:0][9:0] read_magnitude [BEATS];
  logic read_buffer_clock;

  // Whole-block copy
  // Magnitudes always come from the fill buffer, because a block in the middle buffer belongs to a
  // refinement scan and its magnitudes are never used.
  clock_gate u_read_buffer_gate (
    .clk(clk),
    .enable(copy),
    .test_en(test_mode),
    .gclk(read_buffer_clock)
  );

  always_ff @(posedge read_buffer_clock) begin
    if (copy) begin
      for (int j = 0; j < BEATS; j++) begin
        read_flag[j] <= copy_middle ? middle_flag[j] : fill_flag[j];
        read_sign[j] <= copy_middle ? middle_sign[j] : fill_sign[j];
        read_magnitude[j] <= fill_magnitude[j];
      end
    end
  end

  // BEAT STAGING
  // A beat's events are read a cycle ahead, from the fill buffer when the copy and the staging coincide.
  // Within a block the next beat is read at beat_ahead, so the consume decision only picks between that
  // read and the first beat of the next block.
  logic [LANES-1:0] staged_flag;
  logic [LANES-1:0] staged_sign;
  logic [9:0] staged_magnitude [LANES];
  logic [LANES*12-1:0] lane_value;

  // Next beat's events
  always_ff @(posedge clk) begin
    if (consume && !cf_last) begin
      staged_flag <= read_flag[beat_ahead];
      staged_sign <= read_sign[beat_ahead];
      for (int i = 0; i < LANES; i++) begin
        staged_magnitude[i] <= read_magnitude[beat_ahead][i];
      end
    end else if (staging_free && copy) begin
      staged_flag <= copy_middle ? middle_flag[0] : fill_flag[0];
      staged_sign <= copy_middle ? middle_sign[0] : fill_sign[0];
      for (int i = 0; i < LANES; i++) begin
        staged_magnitude[i] <= fill_magnitude[0][i];
      end
    end else if (staging_free) begin
      staged_flag <= read_flag[0];
      staged_sign <= read_sign[0];
      for (int i = 0; i < LANES; i++) begin
        staged_magnitude[i] <= read_magnitude[0][i];
      end
    end
  end

  // MERGE
  logic output_free;
  logic [11:0] plane_bit;

  assign plane_bit = 12'd1 << scan_al;

  assign cf_ready = loaded && output_free;
  assign consume = cf_valid && cf_ready;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [5:0] position;
    logic in_band;
    logic flag;
    logic sign;
    logic [9:0] event_magnitude;
    logic [11:0] old_value;
    logic old_zero;
    logic first_scan;
    logic [11:0] low_mask;
    logic low_nonzero;
    logic plane_set;
    logic [11:0] event_step;
    logic [11:0] event_value;
    logic [11:0] refined;

    // Band and history
    assign position = 6'(beat * LANES + i);
    assign in_band = (position >= scan_ss) && (position <= scan_se);
    assign flag = staged_flag[i];
    assign sign = staged_sign[i];
    assign event_magnitude = staged_magnitude[i];
    assign old_value = cf_data[12*i +: 12];
    assign old_zero = (old_value == 12'd0);
    assign first_scan = (scan_ah == 4'd0);

    // Bit Al of the history magnitude
    assign low_mask = ~(12'hfff << scan_al);
    assign low_nonzero = ((old_value & low_mask) != 12'd0);
    assign plane_set = old_value[scan_al] ^ (old_value[11] && low_nonzero);

    // New coefficient from an event, from the staged events only
    assign event_step = first_scan ? 12'(event_magnitude) : plane_bit;
    assign event_value = !flag ? 12'd0 : sign ? -event_step : event_step;

    // Correction bit on a history coefficient, away from zero
    assign refined = old_value[11] ? old_value - plane_bit : old_value + plane_bit;

    // Both candidates are formed beside the history tests, which only select at the end.
    always_comb begin
      if (!in_band) begin
        lane_value[12*i +: 12] = old_value;
      end else if (first_scan || old_zero) begin
        lane_value[12*i +: 12] = event_value;
      end else if (flag && !plane_set) begin
        lane_value[12*i +: 12] = refined;
      end else begin
        lane_value[12*i +: 12] = old_value;
      end
    end
  end

  // OUTPUT
  // A second output register takes the beat that the packer refuses, so cf_ready and the staging reads
  // come from flops and mg_ready only steers the output multiplexer.
  logic skid_valid;
  logic skid_last;
  logic [LANES*12-1:0] skid_data;
  logic output_move;
  logic output_load;
  logic skid_clock;
  logic output_clock;

  assign output_free = !skid_valid;
  assign output_move = !mg_valid || mg_ready;
  assign output_load = output_move && (skid_valid || consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mg_valid <= 1'b0;
      mg_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (clear) begin
      mg_valid <= 1'b0;
      mg_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || consume) && !output_move;
      if (output_move) begin
        mg_valid <= skid_valid || consume;
      end
      if (output_load) begin
        mg_last <= skid_valid ? skid_last : cf_last;
      end
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(consume),
    .test_en(test_mode),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (consume) begin
      skid_data <= lane_value;
      skid_last <= cf_last;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_en(test_mode),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (output_load) begin
      mg_data <= skid_valid ? skid_data : lane_value;
    end
  end

endmodule
