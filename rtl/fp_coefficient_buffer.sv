// Coefficient buffer: dequantizes beats in zigzag order into one block of entries read by column.
module fp_coefficient_buffer #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                cf_valid,
  output logic                cf_ready,
  input  logic [LANES*12-1:0] cf_data,
  input  logic                fp_valid,
  output logic                fp_ready,
  input  logic [1:0]          fp_comp,
  input  logic [15:0]         fp_dc,
  input  logic                fp_last,
  output logic                table_read,
  output logic [5:0]          table_address,
  input  logic                table_grant,
  input  logic [63:0]         table_data,
  output logic                tag_push,
  output logic [2:0]          tag_data,
  input  logic                tag_space,
  output logic                block_ready,
  input  logic                pass_idle,
  input  logic [4:0]          even_index,
  input  logic [4:0]          odd_index,
  input  logic                even_read,
  input  logic                odd_read,
  output logic signed [15:0]  even_value,
  output logic signed [15:0]  odd_value,
  output logic                even_full,
  output logic                odd_full
);

  localparam int BEATS = 64 / LANES;
  localparam int PARTS = LANES / 2;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int PART_BITS = $clog2(PARTS);

  // natural index of every zigzag position
  localparam logic [383:0] ZIGZAG_ORDER = 384'hffedefdbdf35ba77e6b74efacec95e5cf59d92bcb9e31aa371538718d51b8a9c2885a4cc1442d2660611283089408040;

  function automatic logic odd_row(int position);
    return ZIGZAG_ORDER[position*6 + 3];
  endfunction

  function automatic logic [4:0] slot_of(int position);
    logic [5:0] natural;
    natural = ZIGZAG_ORDER[position*6 +: 6];
    return {natural[5:4], natural[2:0]};
  endfunction

  logic                 awake;
  logic                 descriptor_valid;
  logic [1:0]           descriptor_comp;
  logic [15:0]          descriptor_dc;
  logic                 descriptor_last;
  logic                 descriptor_clock;
  logic [1:0]           block_comp;
  logic                 raw_block;
  logic                 raw_pending;
  logic                 raw_written;
  logic                 fixing;
  logic [4:0]           fix_pair;
  logic                 fix_second;
  logic                 fix_split;
  logic                 fix_low_odd;
  logic                 fix_high_odd;
  logic                 fix_low_read;
  logic                 fix_high_read;
  logic                 fix_last;
  logic [4:0]           fix_following_pair;
  logic                 fix_following_second;
  logic                 beat_valid;
  logic [LANES*12-1:0]  beat_data;
  logic                 spare_valid;
  logic [LANES*12-1:0]  spare_data;
  logic                 beat_done;
  logic                 beat_free;
  logic                 accept;
  logic [BEAT_BITS-1:0] beat_number;
  logic [PART_BITS-1:0] part;
  logic [4:0]           pair;
  logic [31:0]          pair_free;
  logic                 first_pair;
  logic                 cooked_start;
  logic                 raw_start;
  logic                 beat_issue;
  logic                 fix_start;
  logic                 fix_issue;
  logic                 consume;
  logic [11:0]          lane_low;
  logic [11:0]          lane_high;
  logic [15:0]          fix_low_value;
  logic [15:0]          fix_high_value;
  logic [4:0]           fix_even_slot;
  logic [4:0]           fix_odd_slot;
  logic                 fix_low_from_odd;
  logic                 fix_high_from_odd;
  logic                 fix_clock;

  logic                 stage1_valid;
  logic [4:0]           stage1_pair;
  logic [1:0]           stage1_enable;
  logic                 stage1_raw;
  logic signed [15:0]   stage1_low;
  logic signed [11:0]   stage1_high;
  logic                 stage2_valid;
  logic [4:0]           stage2_pair;
  logic [1:0]           stage2_enable;
  logic signed [15:0]   stage2_low;
  logic signed [11:0]   stage2_high;
  logic                 stage2_raw;
  logic [63:0]          stage2_table;
  logic                 stage3_valid;
  logic [4:0]           stage3_pair;
  logic [1:0]           stage3_enable;
  logic signed [15:0]   stage3_low;
  logic signed [11:0]   stage3_high;
  logic [7:0]           stage3_low_quantizer;
  logic [7:0]           stage3_high_quantizer;
  logic signed [24:0]   low_product;
  logic signed [20:0]   high_product;
  logic                 stage4_valid;
  logic [4:0]           stage4_pair;
  logic [1:0]           stage4_enable;
  logic signed [24:0]   stage4_low;
  logic signed [20:0]   stage4_high;
  logic signed [15:0]   low_result;
  logic signed [15:0]   high_result;

  logic [31:0][15:0]    even_entry;
  logic [31:0][15:0]    odd_entry;
  logic [31:0]          even_flag;
  logic [63:0]          entry_write;
  logic [63:0]          entry_clock;
  logic                 beat_clock;
  logic                 spare_clock;
  logic [31:0]          odd_flag;

  // DESCRIPTOR
  assign fp_ready = awake && !descriptor_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
      descriptor_valid <= 1'b0;
    end else begin
      awake <= 1'b1;
      if (fp_valid && fp_ready) begin
        descriptor_valid <= 1'b1;
      end else if (consume) begin
        descriptor_valid <= 1'b0;
      end
    end
  end

  clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(fp_valid && fp_ready),
    .test_en(test_mode),
    .gclk(descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    if (fp_valid && fp_ready) begin
      descriptor_comp <= fp_comp;
      descriptor_dc <= fp_dc;
      descriptor_last <= fp_last;
    end
  end

  assign tag_push = consume;
  assign tag_data = {descriptor_comp, descriptor_last};

  // PAIR ISSUE
  // A block whose descriptor is missing at its first pair is written raw and dequantized in place
  // once the descriptor arrives and the column pass is idle, so that beats never wait for descriptors.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      pair_free[p] = !(odd_row(2 * p) ? odd_flag[slot_of(2 * p)] : even_flag[slot_of(2 * p)])
                  && !(odd_row(2 * p + 1) ? odd_flag[slot_of(2 * p + 1)] : even_flag[slot_of(2 * p + 1)]);
    end
  end

  assign pair = 5'({beat_number, part});
  assign first_pair = pair == 5'd0;
  assign cooked_start = first_pair && descriptor_valid && tag_space;
  assign raw_start = first_pair && !descriptor_valid;

  always_comb begin
    beat_issue = 1'b0;
    table_read = 1'b0;
    if (beat_valid && !fixing && pair_free[pair]) begin
      if (raw_start || (!first_pair && raw_block)) begin
        beat_issue = 1'b1;
      end else if (cooked_start || !first_pair) begin
        table_read = 1'b1;
        beat_issue = table_grant;
      end
    end
    if (fixing) begin
      table_read = 1'b1;
    end
  end

  assign fix_start = raw_pending && raw_written && descriptor_valid && tag_space && pass_idle && !fixing;
  assign fix_issue = fixing && table_grant;
  assign consume = (beat_issue && cooked_start) || (fix_issue && fix_pair == 5'd0 && !fix_second);
  assign block_ready = (beat_issue && cooked_start) || (fix_issue && fix_last);
  assign table_address = fixing ? {1'b1, block_comp, fix_pair[4:2]}
                                : {1'b1, first_pair ? descriptor_comp : block_comp, pair[4:2]};

  // BEATS
  // A spare register takes the next beat while the current one is still being issued, so that
  // cf_ready comes from flops and not from the issue logic.
  assign cf_ready = awake && !spare_valid;
  assign accept = cf_valid && cf_ready;
  assign beat_done = beat_issue && part == PART_BITS'(PARTS - 1);
  assign beat_free = !beat_valid || beat_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
      beat_number <= '0;
      part <= '0;
      raw_block <= 1'b0;
      raw_pending <= 1'b0;
      raw_written <= 1'b0;
      fixing <= 1'b0;
      fix_pair <= 5'd0;
      fix_second <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= spare_valid || accept;
        spare_valid <= 1'b0;
      end else if (accept) begin
        spare_valid <= 1'b1;
      end
      if (beat_issue) begin
        part <= part + 1'b1;
        if (part == PART_BITS'(PARTS - 1)) begin
          beat_number <= beat_number + 1'b1;
        end
        if (first_pair) begin
          raw_block <= raw_start;
          raw_pending <= raw_start;
          raw_written <= 1'b0;
        end
        if (pair == 5'd31 && raw_block) begin
          raw_written <= 1'b1;
        end
      end
      if (fix_start) begin
        fixing <= 1'b1;
      end else if (fix_issue && fix_last) begin
        fixing <= 1'b0;
        raw_pending <= 1'b0;
      end
      if (fix_start) begin
        fix_pair <= 5'd0;
        fix_second <= 1'b0;
      end else if (fix_issue) begin
        fix_pair <= fix_following_pair;
        fix_second <= fix_following_second;
      end
    end
  end

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_free && (spare_valid || accept)),
    .test_en(test_mode),
    .gclk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= spare_valid ? spare_data : cf_data;
  end

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(accept && !beat_free),
    .test_en(test_mode),
    .gclk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= cf_data;
  end

  always_ff @(posedge clk) begin
    if ((beat_issue && cooked_start) || fix_start) begin
      block_comp <= descriptor_comp;
    end
  end

  // STAGE 1
  always_comb begin
    lane_low = '0;
    lane_high = '0;
    for (int i = 0; i < PARTS; i++) begin
      if (part == PART_BITS'(i)) begin
        lane_low = beat_data[24*i +: 12];
        lane_high = beat_data[24*i + 12 +: 12];
      end
    end
  end

  // FIX-UP READS
  // Both entries of a pair are read at once when they lie in rows of different parity, and one
  // after the other otherwise (pairs 0, 7, 24 and 31).
  assign fix_low_odd = odd_row(2 * int'(fix_pair));
  assign fix_high_odd = odd_row(2 * int'(fix_pair) + 1);
  assign fix_split = fix_low_odd == fix_high_odd;
  assign fix_low_read = !fix_split || !fix_second;
  assign fix_high_read = !fix_split || fix_second;
  assign fix_last = fix_pair == 5'd31 && fix_high_read;
  assign fix_following_pair = fix_pair + 5'(!fix_split || fix_second);
  assign fix_following_second = fix_split && !fix_second;

  // The read slots of the following fix-up step are looked up from the step registers alone and
  // registered, so that neither the slot lookup nor the late table grant reaches the entry
  // multiplexers.
  function automatic logic [11:0] fix_read(logic [4:0] fix_pair_of, logic fix_second_of);
    logic low_odd;
    logic high_odd;
    logic low_read;
    logic [4:0] even_slot;
    logic [4:0] odd_slot;
    low_odd = odd_row(2 * int'(fix_pair_of));
    high_odd = odd_row(2 * int'(fix_pair_of) + 1);
    low_read = low_odd != high_odd || !fix_second_of;
    even_slot = low_read && !low_odd ? slot_of(2 * int'(fix_pair_of)) : slot_of(2 * int'(fix_pair_of) + 1);
    odd_slot = low_read && low_odd ? slot_of(2 * int'(fix_pair_of)) : slot_of(2 * int'(fix_pair_of) + 1);
    return {even_slot, odd_slot, low_odd, high_odd};
  endfunction

  clock_gate u_fix_gate (
    .clk(clk),
    .enable(fix_start || fix_issue),
    .test_en(test_mode),
    .gclk(fix_clock)
  );

  always_ff @(posedge fix_clock) begin
    if (fix_start) begin
      {fix_even_slot, fix_odd_slot, fix_low_from_odd, fix_high_from_odd} <= fix_read(5'd0, 1'b0);
    end else if (fix_issue) begin
      {fix_even_slot, fix_odd_slot, fix_low_from_odd, fix_high_from_odd} <= fix_read(fix_following_pair, fix_following_second);
    end
  end

  assign fix_low_value = fix_low_from_odd ? odd_value : even_value;
  assign fix_high_value = fix_high_from_odd ? odd_value : even_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_issue || fix_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fixing) begin
      stage1_pair <= fix_pair;
      stage1_enable <= {fix_high_read, fix_low_read};
      stage1_raw <= 1'b0;
      stage1_low <= fix_pair == 5'd0 ? descriptor_dc : fix_low_value;
      stage1_high <= fix_high_value[11:0];
    end else begin
      stage1_pair <= pair;
      stage1_enable <= 2'b11;
      stage1_raw <= raw_start || (!first_pair && raw_block);
      stage1_low <= first_pair ? (raw_start ? 16'd0 : descriptor_dc) : 16'(signed'(lane_low));
      stage1_high <= lane_high;
    end
  end

  // STAGE 2
  // The table word is registered whole, since its read data arrives late in the cycle.
  always_ff @(posedge clk) begin
    stage2_pair <= stage1_pair;
    stage2_enable <= stage1_enable;
    stage2_raw <= stage1_raw;
    stage2_low <= stage1_low;
    stage2_high <= stage1_high;
    stage2_table <= table_data;
  end

  // STAGE 3
  always_ff @(posedge clk) begin
    stage3_pair <= stage2_pair;
    stage3_enable <= stage2_enable;
    stage3_low <= stage2_low;
    stage3_high <= stage2_high;
    stage3_low_quantizer <= stage2_raw ? 8'd1 : stage2_table[16*stage2_pair[1:0] +: 8];
    stage3_high_quantizer <= stage2_raw ? 8'd1 : stage2_table[16*stage2_pair[1:0] + 8 +: 8];
  end

  // DEQUANTIZATION
  // The products are registered before saturation, which goes with the fan-out to the entries.
  assign low_product = stage3_low * $signed({1'b0, stage3_low_quantizer});
  assign high_product = stage3_high * $signed({1'b0, stage3_high_quantizer});

  always_ff @(posedge clk) begin
    stage4_pair <= stage3_pair;
    stage4_enable <= stage3_enable;
    stage4_low <= low_product;
    stage4_high <= high_product;
  end

  assign low_result = saturate(stage4_low);
  assign high_result = saturate(25'(stage4_high));

  function automatic logic [15:0] saturate(logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7fff;
    end else if (value < -25'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ENTRIES
  // Every entry has its own clock gate, opened in the cycle that writes it.
  for (genvar k = 0; k < 64; k++) begin : g_entry
    assign entry_write[k] = stage4_valid && stage4_pair == 5'(k / 2) && stage4_enable[k % 2];

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[k]),
      .test_en(test_mode),
      .gclk(entry_clock[k])
    );

    if (odd_row(k)) begin : g_odd
      always_ff @(posedge entry_clock[k]) begin
        odd_entry[slot_of(k)] <= (k % 2 == 0) ? low_result : high_result;
      end
    end else begin : g_even
      always_ff @(posedge entry_clock[k]) begin
        even_entry[slot_of(k)] <= (k % 2 == 0) ? low_result : high_result;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_flag <= '0;
      odd_flag <= '0;
    end else begin
      for (int k = 0; k < 64; k++) begin
        if (entry_write[k]) begin
          if (odd_row(k)) begin
            odd_flag[slot_of(k)] <= 1'b1;
          end else begin
            even_flag[slot_of(k)] <= 1'b1;
          end
        end
      end
      if (even_read) begin
        even_flag[even_index] <= 1'b0;
      end
      if (odd_read) begin
        odd_flag[odd_index] <= 1'b0;
      end
    end
  end

  // READ PORTS
  assign even_value = even_entry[fixing ? fix_even_slot : even_index];
  assign odd_value = odd_entry[fixing ? fix_odd_slot : odd_index];
  assign even_full = even_flag[even_index];
  assign odd_full = odd_flag[odd_index];

endmodule
