// Applies a scan's decoded events for one block to its coefficient beats.
module refine_merge #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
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

  // BUFFER POINTERS
  logic write_buffer;
  logic read_buffer;
  logic [1:0] committed;
  logic consume;
  logic block_done;
  logic read_buffer_next;
  logic [1:0] committed_next;

  assign ev_space = (committed != 2'd2);
  assign block_done = consume && cf_last;
  assign read_buffer_next = read_buffer ^ block_done;
  assign committed_next = committed + {1'b0, ev_commit} - {1'b0, block_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      committed <= '0;
    end else begin
      if (ev_commit) begin
        write_buffer <= !write_buffer;
      end
      read_buffer <= read_buffer_next;
      committed <= committed_next;
    end
  end

  // EVENT BUFFER
  // Held per beat and lane, so a beat reads with one mux over beats and not one over positions.
  logic [LANES-1:0] set_bits [2][BEATS];
  logic [LANES-1:0] correction [2][BEATS];
  logic [LANES-1:0] sign_bits [2][BEATS];
  logic [9:0] magnitude [2][BEATS][LANES];
  logic [BEAT_INDEX_BITS-1:0] beat;
  logic [BEAT_INDEX_BITS-1:0] beat_next;
  logic [BEAT_INDEX_BITS-1:0] event_beat;
  logic [LANES*12-1:0] lane_value;

  assign event_beat = BEAT_INDEX_BITS'(ev_pos / LANES);
  assign beat_next = !consume ? beat : cf_last ? '0 : beat + 1'b1;

  // Magnitudes are stored already shifted to the scan's bit plane, which keeps the shift off the read path.
  logic [9:0] event_scaled;

  assign event_scaled = ev_mag << scan_al;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= beat_next;
    end
  end

  // A buffer is cleared beat by beat as it is read, so it is empty again when its block leaves.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar j = 0; j < BEATS; j++) begin : g_beat
      logic write_beat;
      logic clear_beat;

      assign write_beat = (write_buffer == 1'(b)) && (event_beat == BEAT_INDEX_BITS'(j));
      assign clear_beat = consume && (read_buffer == 1'(b)) && (beat == BEAT_INDEX_BITS'(j));

      for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic write_lane;

        assign write_lane = ev_set && write_beat && (int'(ev_pos) % LANES == i);

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            set_bits[b][j][i] <= 1'b0;
            correction[b][j][i] <= 1'b0;
          end else if (clear_beat) begin
            set_bits[b][j][i] <= 1'b0;
            correction[b][j][i] <= 1'b0;
          end else begin
            if (write_lane) begin
              set_bits[b][j][i] <= 1'b1;
            end
            if (ev_corr && write_buffer == 1'(b) && ev_corr_mask[j*LANES + i]) begin
              correction[b][j][i] <= 1'b1;
            end
          end
        end

        always_ff @(posedge clk) begin
          if (write_lane) begin
            sign_bits[b][j][i] <= ev_sign;
            magnitude[b][j][i] <= event_scaled;
          end
        end
      end
    end
  end

  // BEAT STAGING
  // The events of the next beat are read a cycle early from the next-state pointers. A buffer becomes
  // readable one cycle after its commit, so that its last events have reached the staged copy.
  logic readable;
  logic [LANES-1:0] staged_set;
  logic [LANES-1:0] staged_sign;
  logic [LANES-1:0] staged_correction;
  logic [9:0] staged_magnitude [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable <= 1'b0;
    end else begin
      readable <= (committed_next != 2'd0) && !(ev_commit && write_buffer == read_buffer_next);
    end
  end

  always_ff @(posedge clk) begin
    staged_set <= set_bits[read_buffer_next][beat_next];
    staged_sign <= sign_bits[read_buffer_next][beat_next];
    staged_correction <= correction[read_buffer_next][beat_next];
    for (int i = 0; i < LANES; i++) begin
      staged_magnitude[i] <= magnitude[read_buffer_next][beat_next][i];
    end
  end

  // MERGE
  logic output_free;
  logic [11:0] plane_bit;

  assign plane_bit = 12'd1 << scan_al;

  assign output_free = !mg_valid || mg_ready;
  assign cf_ready = readable && output_free;
  assign consume = cf_valid && cf_ready;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [5:0] position;
    logic in_band;
    logic set;
    logic sign;
    logic [9:0] event_magnitude;
    logic corrected;
    logic [11:0] old_value;
    logic old_zero;
    logic first_scan;
    logic from_event;
    logic [11:0] low_mask;
    logic low_nonzero;
    logic plane_set;
    logic apply;
    logic negative;
    logic [11:0] step;
    logic [11:0] base;

    assign position = 6'(beat * LANES + i);
    assign in_band = (position >= scan_ss) && (position <= scan_se);
    assign set = staged_set[i];
    assign sign = staged_sign[i];
    assign corrected = staged_correction[i];
    assign event_magnitude = staged_magnitude[i];
    assign old_value = cf_data[12*i +: 12];
    assign old_zero = (old_value == 12'd0);
    assign first_scan = (scan_ah == 4'd0);

    // Bit Al of the history magnitude
    assign low_mask = ~(12'hfff << scan_al);
    assign low_nonzero = ((old_value & low_mask) != 12'd0);
    assign plane_set = old_value[scan_al] ^ (old_value[11] && low_nonzero);

    // New coefficient from an event, or a correction bit on a history coefficient
    assign from_event = first_scan || old_zero;
    assign apply = in_band && (from_event ? set : corrected && !plane_set);
    assign negative = from_event ? sign : old_value[11];
    assign step = !apply ? 12'd0 : first_scan ? 12'(event_magnitude) : plane_bit;
    assign base = (in_band && from_event) ? 12'd0 : old_value;
    assign lane_value[12*i +: 12] = base + (step ^ {12{negative}}) + 12'(negative);
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mg_valid <= 1'b0;
      mg_last <= 1'b0;
    end else begin
      if (output_free) begin
        mg_valid <= consume;
      end
      if (consume) begin
        mg_last <= cf_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      mg_data <= lane_value;
    end
  end

endmodule
