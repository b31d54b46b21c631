// Huffman symbol decoding, EOB runs, correction bits and block events of one scan.
module ed_scan_decoder #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_go,
  input  logic                    abort,
  input  logic [1:0]              scan_ncomp,
  input  logic [2:0]              slot_quad,
  input  logic [13:0]             grid_width,
  input  logic [13:0]             grid_height,
  input  logic [15:0]             restart_interval,
  input  logic [5:0]              scan_ss,
  input  logic [5:0]              scan_se,
  input  logic [3:0]              scan_ah,
  input  logic [3:0]              scan_al,
  input  logic [15:0][16:0]       limit,
  input  logic [15:0][9:0]        delta,
  output logic                    table_rotate,
  output logic                    ram_en,
  output logic [7:0]              ram_addr,
  input  logic [31:0]             ram_rdata,
  input  logic [31:0]             window,
  input  logic [15:0]             window_low,
  input  logic [6:0]              fill,
  input  logic [7:0][31:0]        cache_words,
  input  logic [7:0]              cache_ready,
  input  logic [7:0]              cache_base,
  input  logic                    bits_16,
  input  logic                    bits_32,
  input  logic                    real_low,
  input  logic                    marker_hit,
  input  logic [7:0]              marker_code,
  input  logic                    overrun,
  output logic [5:0]              consume_rest,
  output logic                    code_take,
  output logic [15:0]             code_first,
  output logic                    seek,
  output logic                    flush,
  output logic                    resume,
  output logic                    scan_done,
  output logic                    error,
  output logic [3:0]              error_code,
  output logic                    dc_valid,
  input  logic                    dc_ready,
  output logic [15:0]             dc_value,
  output logic                    dc_refine,
  input  logic                    map_valid,
  output logic                    map_ready,
  input  logic [63:0]             map,
  output logic                    ev_set,
  output logic [5:0]              ev_pos,
  output logic                    ev_sign,
  output logic [9:0]              ev_mag,
  output logic                    ev_corr,
  output logic [63:0]             ev_corr_mask,
  output logic                    ev_commit,
  input  logic                    ev_space
);

  localparam bit WIDE = (LANES > 4);
  localparam logic [3:0] BAD_HUFFMAN = 4'd2;
  localparam logic [3:0] TRUNCATED = 4'd4;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DECODE,
    S_LOOKUP,
    S_EXTRA,
    S_CORRECT,
    S_EMPTY,
    S_MAP,
    S_DC_BIT,
    S_FLUSH,
    S_SEEK
  } state_t;

  typedef enum logic [1:0] {
    AFTER_SET,
    AFTER_SKIP,
    AFTER_END
  } after_t;

  // SCAN KIND
  logic dc_scan;
  logic refine;
  logic dc_first;
  logic dc_refine_scan;
  logic ac_first;
  logic ac_refine;
  logic [3:0] size_limit;     // largest AC first size, 10 - Al

  // The scan fields change only while the decoder is idle and at least a cycle before scan_go,
  // so the kind is registered here and its fanout starts at local flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_scan <= 1'b0;
      refine <= 1'b0;
      size_limit <= 4'd10;
    end else begin
      dc_scan <= (scan_ss == 6'd0);
      refine <= (scan_ah != 4'd0);
      size_limit <= 4'd10 - scan_al;
    end
  end

  assign dc_first = dc_scan & ~refine;
  assign dc_refine_scan = dc_scan & refine;
  assign ac_first = ~dc_scan & ~refine;
  assign ac_refine = ~dc_scan & refine;

  // STATE
  state_t       state;
  state_t       state_next;
  logic         in_extra;        // state is S_EXTRA, kept apart for the walk multiplexers
  logic [6:0]   position;
  logic [14:0]  eob_run;         // run blocks left, counting the current one
  logic [7:0]   symbol_held;
  logic         ending;
  logic [2:0]   restart_number;
  logic [63:0]  history;
  logic [63:0]  band_high;       // positions up to Se, set at the start of a scan
  logic [63:1]  band_above_dc;
  logic         sign_bit;

  // correction walk
  logic         walk_done;
  logic         walk_target;
  after_t       walk_after;
  logic [3:0]   zeros_left;
  logic         walk_found;
  logic [5:0]   walk_hit;
  logic         scatter_valid;
  logic [15:0]  scatter_mask;
  logic [1:0]   scatter_slice;
  logic [15:0]  second_mask;     // second slice of an EOB walk step
  logic         scatter_wide;    // second_mask is not empty
  logic [1:0]   second_slice;
  logic [4:0]   scatter_first;   // ones of the step's first slice
  logic [4:0]   scatter_second;  // ones of the second slice of an EOB walk step
  logic [3:0]   scatter_skip;    // first band position plus the zeros to skip
  logic         scatter_found;   // the step picked a zero
  logic [63:0]  correction;

  logic         more_run;
  logic         run_pending;

  // pending events
  logic         set_pending;
  logic [5:0]   set_position;
  logic [3:0]   set_size;
  logic [9:0]   set_bits;
  logic         commit_pending;
  logic         dc_pending;
  logic [1:0]   dc_slot;
  logic [15:0]  dc_step;
  logic         dc_carry;
  logic [2:0][15:0] dc_predictor;

  assign run_pending = (eob_run[14:1] != 14'd0);

  // BLOCK COUNTER
  logic         block_init;
  logic         block_advance;
  logic [1:0]   slot;
  logic         slot_changes;
  logic         last_in_scan;
  logic         last_in_interval;

  ed_block_counter u_block_counter (
    .clk              (clk),
    .rst_n            (rst_n),
    .init             (block_init),
    .advance          (block_advance),
    .slot_count       (scan_ncomp),
    .slot_quad        (slot_quad),
    .grid_width       (grid_width),
    .grid_height      (grid_height),
    .restart_interval (restart_interval),
    .slot             (slot),
    .slot_changes     (slot_changes),
    .last_in_scan     (last_in_scan),
    .last_in_interval (last_in_interval)
  );

  // CODE LENGTH
  logic [15:0]       top_bits;
  logic [15:0]       length_hit;
  logic [15:0][9:0]  index_candidate;
  logic [15:0]       length_first;
  logic              code_valid;
  logic [9:0]        symbol_index;

  assign top_bits = window[31:16];

  // CODE WINDOW
  // With more than 4 lanes a code is compared behind the other bits consumed in its cycle, which
  // lets a correction walk's exit decode the next code.
  logic [47:0] window_wide;
  logic [47:0] window_skipped;
  logic [15:0] code_bits;

  assign window_wide = {window, window_low};
  assign window_skipped = window_wide << consume_rest;
  assign code_bits = WIDE ? window_skipped[47:32] : top_bits;

  // Every code length gets its own index adder beside the compare, so the RAM
  // address leaves the pointer loop cycle and the symbol can be registered in the next.
  for (genvar l = 0; l < 16; l++) begin : g_length
    assign length_hit[l] = ({1'b0, code_bits[15:15-l]} < limit[l][l+1:0]);
    assign index_candidate[l] = 10'(code_bits >> (15 - l)) + delta[l];
  end

  // The hits form a thermometer code, so the first hit needs only its neighbour.
  assign length_first = length_hit & ~{length_hit[14:0], 1'b0};
  assign code_valid = length_hit[15];

  always_comb begin
    symbol_index = 10'd0;

    for (int l = 0; l < 16; l++) begin
      symbol_index = symbol_index | (index_candidate[l] & {10{length_first[l]}});
    end
  end

  assign ram_en = (state == S_DECODE) | (state == S_EXTRA) | (state == S_MAP) | (state == S_CORRECT);
  assign ram_addr = symbol_index[9:2];

  // BYTE PICK
  // The code's bits and length hits are registered on every cycle, both from the code window, and
  // the byte select is worked out again in S_LOOKUP from them. This keeps the wide index select off the path to
  // the byte pick beside the table RAM. Only a decode cycle leads to S_LOOKUP, and the tables
  // only rotate at the end of S_LOOKUP, so the registered terms and delta still hold for the code.
  logic [15:0] code_top;
  logic [15:0] code_hits;
  logic [15:0] code_length;
  logic [1:0]  byte_select;
  logic        lookup;
  logic [3:0]  byte_pick;
  logic [7:0]  symbol_next;

  assign code_length = code_hits & ~{code_hits[14:0], 1'b0};

  logic [15:0] code_shifted;
  logic [9:0]  delta_entry;

  always_comb begin
    byte_select = 2'd0;
    code_shifted = 16'd0;
    delta_entry = 10'd0;

    for (int l = 0; l < 16; l++) begin
      code_shifted = code_top >> (15 - l);
      delta_entry = delta[l];
      byte_select = byte_select | ((code_shifted[1:0] + delta_entry[1:0]) & {2{code_length[l]}});
    end
  end

  // The hold term is folded into the pick, so the late RAM data sees no enable multiplexer.
  assign lookup = (state == S_LOOKUP);

  // SYMBOL CACHE
  // In a refinement scan with more than 4 lanes, a code whose symbol is held in the cache takes it in
  // its own cycle and goes straight to S_EXTRA.
  logic [7:0]  cache_offset;
  logic [31:0] cache_word;
  logic [7:0]  cache_symbol;
  logic        cache_take;
  logic        skip_decode;

  assign cache_offset = symbol_index[9:2] - cache_base;
  assign cache_word = cache_words[cache_offset[2:0]];
  assign cache_symbol = cache_word[8*symbol_index[1:0] +: 8];
  assign cache_take = WIDE & ac_refine & code_take & (cache_offset[7:3] == 5'd0) & cache_ready[cache_offset[2:0]];

  always_comb begin
    symbol_next = (symbol_held & {8{~lookup & ~cache_take}}) | (cache_symbol & {8{cache_take}});

    for (int b = 0; b < 4; b++) begin
      byte_pick[b] = lookup & (byte_select == b[1:0]);
      symbol_next = symbol_next | (ram_rdata[8*b +: 8] & {8{byte_pick[b]}});
    end
  end

  // SYMBOL AND EXTRA BITS
  logic [7:0]  symbol;
  logic [3:0]  symbol_run;
  logic [3:0]  symbol_size;
  logic [4:0]  extra_count;
  logic [15:0] extra_bits;
  logic [6:0]  set_target;
  logic        eob_symbol;
  logic        zrl_symbol;
  logic        run_follows;
  logic [14:0] run_length;

  assign symbol = symbol_held;
  assign symbol_run = symbol[7:4];
  assign symbol_size = symbol[3:0];
  assign eob_symbol = ~dc_scan & (symbol_size == 4'd0) & (symbol_run != 4'd15);
  assign zrl_symbol = ~dc_scan & (symbol_size == 4'd0) & (symbol_run == 4'd15);

  always_comb begin
    if (dc_scan | (symbol_size != 4'd0)) begin
      extra_count = {1'b0, symbol_size};
    end else if (eob_symbol) begin
      extra_count = {1'b0, symbol_run};
    end else begin
      extra_count = 5'd0;
    end
  end

  // The cycle after a cached code sees the window before that code, so its extra bits are taken
  // behind the registered code length.
  logic        code_late;
  logic [15:0] late_top;
  logic [15:0] extra_top;

  always_comb begin
    late_top = 16'h0000;

    for (int l = 0; l < 16; l++) begin
      late_top = late_top | (16'(window_wide >> (31 - l)) & {16{code_length[l]}});
    end
  end

  assign extra_top = (WIDE & code_late) ? late_top : top_bits;
  assign extra_bits = extra_top >> (5'd16 - extra_count);
  assign set_target = position + {3'b000, symbol_run};
  assign run_follows = (symbol_run != 4'd0);

  logic [15:0] dc_step_next;
  logic [15:0] size_mask;

  assign size_mask = ~(16'hFFFF << symbol_size);
  assign dc_step_next = (top_bits[15] | (symbol_size == 4'd0)) ? extra_bits : (extra_bits | ~size_mask);
  assign run_length = (15'd1 << symbol_run) | extra_bits[14:0];

  // INCLUSIVE PREFIX COUNT
  // Four doubling steps keep the count tree at log depth. Each step's sums are only as
  // wide as the count of bits that they cover.
  function automatic logic [15:0][4:0] prefix_count(input logic [15:0] bits);
    logic [15:0][1:0] pairs;
    logic [15:0][2:0] quads;
    logic [15:0][3:0] octets;
    logic [15:0][4:0] count;

    pairs[0] = {1'b0, bits[0]};

    for (int i = 1; i < 16; i++) begin
      pairs[i] = {1'b0, bits[i]} + {1'b0, bits[i - 1]};
    end

    for (int i = 0; i < 2; i++) begin
      quads[i] = {1'b0, pairs[i]};
    end

    for (int i = 2; i < 16; i++) begin
      quads[i] = {1'b0, pairs[i]} + {1'b0, pairs[i - 2]};
    end

    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[i]};
    end

    for (int i = 4; i < 16; i++) begin
      octets[i] = {1'b0, quads[i]} + {1'b0, quads[i - 4]};
    end

    for (int i = 0; i < 8; i++) begin
      count[i] = {1'b0, octets[i]};
    end

    for (int i = 8; i < 16; i++) begin
      count[i] = {1'b0, octets[i]} + {1'b0, octets[i - 8]};
    end

    return count;
  endfunction

  // CORRECTION SLICE
  // The first slice is walked in the symbol's own extra-bit cycle, straight from
  // the registered symbol, and later slices from the walk registers.
  logic        walk_target_now;
  logic [3:0]  zeros_now;

  always_comb begin
    if (in_extra) begin
      walk_target_now = ~eob_symbol;
      zeros_now = zrl_symbol ? 4'd15 : symbol_run;
    end else begin
      walk_target_now = walk_target;
      zeros_now = zeros_left;
    end
  end

  logic [1:0]  slice;
  logic [6:0]  slice_base;
  logic [15:0] slice_history;
  logic [15:0] slice_low;
  logic [15:0] slice_high;
  logic [15:0] slice_band;
  logic [15:0] slice_ones;
  logic [15:0] slice_zeros;
  logic [15:0] pick;
  logic [15:0] before_pick;
  logic [4:0]  zero_count;
  logic        pick_found;
  logic [3:0]  pick_index;
  logic [15:0] slice_correction;
  logic        slice_beyond;

  assign slice = position[5:4];
  assign slice_base = {1'b0, slice, 4'b0000};
  assign slice_history = history[16*slice +: 16];
  assign slice_low = 16'hFFFF << position[3:0];

  assign band_high = {band_above_dc, 1'b1};
  assign slice_high = band_high[16*slice +: 16];

  assign slice_band = slice_low & slice_high;
  assign slice_ones = slice_history & slice_band;
  assign slice_zeros = ~slice_history & slice_band;

  logic [15:0][4:0] zeros_through;

  assign zeros_through = prefix_count(slice_zeros);
  assign zero_count = zeros_through[15];

  // The counts only grow along the slice, so the picked zero is where the
  // running count first passes the zeros to skip.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      before_pick[i] = (zeros_through[i] <= {1'b0, zeros_now});
    end
  end

  assign pick = ~before_pick & {before_pick[14:0], 1'b1};

  always_comb begin
    pick_index = 4'd0;

    for (int i = 0; i < 16; i++) begin
      if (pick[i]) begin
        pick_index = pick_index | i[3:0];
      end
    end
  end

  assign pick_found = walk_target_now & ~before_pick[15];
  // Without a picked zero every count stays within the zeros to skip, so the mask needs no
  // select on the found flag.
  assign slice_correction = slice_ones & (before_pick | {16{~walk_target_now}});

  // EOB WALK STEP
  // An EOB walk counts no zeros, so one step takes the current slice and the next
  // one holding history bits up to Se, and jumps over empty slices.
  logic [3:0]  slice_filled;
  logic [3:0]  later_slices;
  logic        second_found;
  logic [1:0]  second_index;
  logic        third_found;
  logic [1:0]  third_index;
  logic [15:0] second_ones;

  logic [3:0][15:0] filled_ones;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      filled_ones[s] = history[16*s +: 16] & band_high[16*s +: 16];
      slice_filled[s] = |filled_ones[s];
      later_slices[s] = (s[1:0] > slice) & slice_filled[s];
    end

    second_found = 1'b0;
    second_index = 2'd0;
    third_found = 1'b0;
    third_index = 2'd0;

    for (int s = 3; s >= 0; s--) begin
      if (later_slices[s]) begin
        third_found = second_found;
        third_index = second_index;
        second_found = 1'b1;
        second_index = s[1:0];
      end
    end
  end

  assign second_ones = second_found ? filled_ones[second_index] : 16'h0000;

  assign slice_beyond = (slice_base + 7'd16 > {1'b0, scan_se});

  // PAIR STEP
  // With more than 4 lanes a counting step that finds no zero in its own slice goes on into the next
  // one, whose zeros are counted against those still to skip.
  logic             pair_step;
  logic [1:0]       pair_slice;
  logic [15:0]      pair_ones;
  logic [15:0]      pair_zeros;
  logic [15:0][4:0] pair_through;
  logic [3:0]       pair_zeros_now;
  logic [15:0]      pair_before;
  logic [15:0]      pair_pick;
  logic [3:0]       pair_index;
  logic             pair_found;
  logic             pair_beyond;
  logic [15:0]      pair_correction;

  assign pair_step = WIDE & walk_target_now & ~pick_found & ~slice_beyond;
  assign pair_slice = slice + 2'd1;
  assign pair_ones = filled_ones[pair_slice];
  assign pair_zeros = ~history[16*pair_slice +: 16] & band_high[16*pair_slice +: 16];
  assign pair_through = prefix_count(pair_zeros);
  assign pair_zeros_now = zeros_now - zero_count[3:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_before[i] = (pair_through[i] <= {1'b0, pair_zeros_now});
    end
  end

  assign pair_pick = ~pair_before & {pair_before[14:0], 1'b1};

  always_comb begin
    pair_index = 4'd0;

    for (int i = 0; i < 16; i++) begin
      if (pair_pick[i]) begin
        pair_index = pair_index | i[3:0];
      end
    end
  end

  assign pair_found = pair_step & ~pair_before[15];
  assign pair_beyond = (slice_base + 7'd32 > {1'b0, scan_se});
  assign pair_correction = pair_ones & pair_before;

  // WALK COUNTS
  // The scatter's bit count comes from terms registered with the masks. A step without a picked
  // zero takes every one in its slices. A step with one takes the band positions below the picked
  // zero that are not among the zeros skipped.
  function automatic logic [4:0] ones_count(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;

    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i + 1]};
    end

    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i + 1]};
    end

    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i + 1]};
    end

    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic [4:0] slice_ones_count;
  logic [4:0] second_ones_count;
  logic       slice_has_ones;
  logic [3:0] first_one;
  logic       ones_before_pick;

  assign slice_ones_count = ones_count(slice_ones);
  // Each slice is counted from the registers, so the position only selects a count.
  logic [3:0][4:0] filled_ones_count;

  for (genvar s = 0; s < 4; s++) begin : g_filled_count
    assign filled_ones_count[s] = ones_count(filled_ones[s]);
  end

  assign second_ones_count = second_found ? filled_ones_count[second_index] : 5'd0;
  assign slice_has_ones = (slice_ones != 16'h0000);

  always_comb begin
    first_one = 4'd0;

    for (int i = 15; i >= 0; i--) begin
      if (slice_ones[i]) begin
        first_one = i[3:0];
      end
    end
  end

  // Every band position below the first one is a zero, so a one lies before the picked zero
  // exactly when that one has no more zeros below it than the walk skips. This keeps the zero
  // count off the scatter flag.
  assign ones_before_pick = slice_has_ones & ((first_one - position[3:0]) <= zeros_now);

  logic [3:0] scatter_hit_count;

  assign scatter_hit_count = walk_hit[3:0] - scatter_skip;

  // A pair step's hit can lie in the slice after the first, so the count spans both.
  logic [6:0] skip_total;         // walk's first position plus the zeros to skip
  logic [5:0] hit_count;

  assign hit_count = WIDE ? 6'({1'b0, walk_hit} - skip_total) : {2'b00, scatter_hit_count};

  // CORRECTION SCATTER
  logic [15:0] scatter_bits;

  logic [15:0][4:0] scatter_through;

  assign scatter_through = prefix_count(scatter_mask);

  assign scatter_bits[0] = scatter_mask[0] & top_bits[15];

  for (genvar i = 1; i < 16; i++) begin : g_scatter
    logic [3:0] taken;

    assign taken = scatter_through[i - 1][3:0];
    assign scatter_bits[i] = scatter_mask[i] & top_bits[4'd15 - taken];
  end

  // The second slice takes its bits right after those of the first.
  logic [31:0]      second_window;
  logic [15:0][4:0] second_through;
  logic [15:0]      second_bits;

  assign second_window = window << scatter_first;
  assign second_through = prefix_count(second_mask);
  assign second_bits[0] = second_mask[0] & second_window[31];

  for (genvar i = 1; i < 16; i++) begin : g_second
    logic [3:0] taken;

    assign taken = second_through[i - 1][3:0];
    assign second_bits[i] = second_mask[i] & second_window[5'd31 - {1'b0, taken}];
  end

  // EVENT EMISSION
  logic event_allowed;
  logic set_emit;
  logic correction_emit;
  logic commit_emit;
  logic correction_nonzero;
  logic dc_emit;

  // A commit visible on the port blocks the next event for one cycle, so ev_space
  // can follow the buffer that the commit has just filled.
  assign event_allowed = ev_space & ~ev_commit;
  assign correction_nonzero = |correction;
  assign set_emit = set_pending & event_allowed;
  assign correction_emit = ~set_pending & commit_pending & correction_nonzero & ~ev_corr & event_allowed;
  assign commit_emit = ~set_pending & commit_pending & (~correction_nonzero | ev_corr) & event_allowed;
  assign dc_emit = dc_pending & (~dc_valid | dc_ready);

  // CONTROL
  logic decode_go;
  logic merge_decode;
  logic extra_go;
  logic scatter_go;
  logic walk_go;
  logic walk_exit;
  logic dc_bit_go;
  logic empty_go;
  logic block_end;
  logic fail;
  logic symbol_fail;
  logic [3:0] fail_code;
  logic [6:0] exit_position;
  logic       exit_end;
  logic       set_free;
  state_t     block_start_state;

  assign set_free = ~set_pending & ~commit_pending;
  assign decode_go = (state == S_DECODE) & bits_32;

  always_comb begin
    extra_go = 1'b0;

    if (state == S_EXTRA) begin
      if (dc_first) begin
        extra_go = ~dc_pending | dc_emit;
      end else if (ac_first) begin
        extra_go = set_free;
      end else begin
        extra_go = 1'b1;
      end
    end
  end

  // A step that leaves the window where it is and goes on with a decode looks up
  // the next code in the same cycle: an AC symbol without extra bits (an EOB of one
  // block or a ZRL, so no run of empty blocks follows), the map of a block that is
  // not in a run, and a correction walk that ends without correction bits.
  logic zero_extra_end;
  logic extra_merge;
  logic map_merge;
  logic exit_merge;

  assign zero_extra_end = eob_symbol | (position + 7'd15 >= {1'b0, scan_se});
  assign extra_merge = (state == S_EXTRA) & ac_first & extra_go & (extra_count == 5'd0) & ~(zero_extra_end & (last_in_scan | last_in_interval));
  assign map_merge = (state == S_MAP) & map_valid & ~run_pending;
  assign exit_merge = walk_exit & ~scatter_valid & ~exit_end;
  assign merge_decode = (extra_merge | map_merge | exit_merge) & bits_32;

  // With more than 4 lanes an exit that ends a block in a refinement scan takes the next block's map
  // when it is there, and then starts that block's EOB walk or decodes its first code.
  logic exit_map_ready;
  logic exit_map;

  assign exit_map_ready = WIDE & ac_refine & walk_exit & exit_end & ~symbol_fail & ~last_in_scan & ~last_in_interval;
  assign exit_map = exit_map_ready & map_valid;

  // With more than 4 lanes an exit that scatters correction bits decodes the next code behind them
  // when the window still holds 32 bits after them. A code that is not valid there is left to the
  // decode cycle, which reports the error.
  logic exit_skip;

  assign exit_skip = WIDE & walk_exit & ((scatter_valid & ~exit_end) | (exit_map & ~run_pending)) &
                     ({1'b0, fill} >= ({2'b00, consume_rest} + 8'd32));
  assign skip_decode = exit_skip & code_valid;

  // With more than 4 lanes the first scatter of a block can share the cycle in which the previous
  // block's corrections are on the port, since its commit then always follows in that cycle.
  assign scatter_go = scatter_valid & (scatter_wide ? bits_32 : bits_16) & (~commit_pending | (WIDE & ev_corr));
  logic walk_next;
  logic walk_first;

  assign walk_next = (state == S_CORRECT) & ~walk_done & (~scatter_valid | scatter_go);
  assign walk_first = (state == S_EXTRA) & ac_refine & extra_go;
  assign walk_go = walk_next | walk_first;
  // With more than 4 lanes an exit need not wait for a set event or a commit that leaves in its cycle.
  logic exit_free;

  assign exit_free = WIDE ? ((~set_pending | set_emit) & (~commit_pending | ev_corr)) : set_free;
  assign walk_exit = (state == S_CORRECT) & walk_done & (~scatter_valid | scatter_go) & exit_free;
  assign dc_bit_go = (state == S_DC_BIT) & bits_16 & (~dc_pending | dc_emit);
  assign empty_go = (state == S_EMPTY) & ~commit_pending;

  always_comb begin
    if (walk_after == AFTER_SET) begin
      exit_position = {1'b0, walk_hit} + 7'd1;
      exit_end = (walk_hit >= scan_se);
    end else if ((walk_after == AFTER_SKIP) & walk_found) begin
      exit_position = {1'b0, walk_hit} + 7'd1;
      exit_end = (walk_hit >= scan_se);
    end else begin
      exit_position = {1'b0, scan_se} + 7'd1;
      exit_end = 1'b1;
    end
  end

  always_comb begin
    if (dc_refine_scan) begin
      block_start_state = S_DC_BIT;
    end else if (ac_refine) begin
      block_start_state = S_MAP;
    end else begin
      block_start_state = S_DECODE;
    end
  end

  always_comb begin
    block_end = 1'b0;
    fail = 1'b0;
    symbol_fail = 1'b0;
    fail_code = BAD_HUFFMAN;
    consume_rest = 6'd0;

    case (state)
      S_DECODE: begin
        if (decode_go & ~code_valid) begin
          fail = 1'b1;
          fail_code = real_low ? TRUNCATED : BAD_HUFFMAN;
        end
      end

      S_EXTRA: begin
        if (extra_go) begin
          consume_rest = {1'b0, extra_count};

          if (dc_first) begin
            block_end = 1'b1;
          end else if (ac_first) begin
            if (symbol_size != 4'd0) begin
              symbol_fail = (symbol_size > size_limit) | (set_target > {1'b0, scan_se});
              block_end = (set_target >= {1'b0, scan_se});
            end else if (zrl_symbol) begin
              symbol_fail = (position + 7'd15 > {1'b0, scan_se});
              block_end = (position + 7'd15 >= {1'b0, scan_se});
            end else begin
              block_end = 1'b1;
            end
          end else begin
            symbol_fail = (symbol_size > 4'd1);
          end
        end
      end

      S_CORRECT: begin
        if (scatter_go) begin
          consume_rest = scatter_found ? hit_count : ({1'b0, scatter_first} + {1'b0, scatter_second});
        end

        if (walk_exit) begin
          symbol_fail = (walk_after != AFTER_END) & ~walk_found;
          block_end = exit_end;
        end
      end

      S_DC_BIT: begin
        if (dc_bit_go) begin
          consume_rest = 6'd1;
          block_end = 1'b1;
        end
      end

      S_EMPTY: begin
        block_end = empty_go;
      end

      default: begin
      end
    endcase

    if (merge_decode & ~code_valid) begin
      fail = 1'b1;
      fail_code = real_low ? TRUNCATED : BAD_HUFFMAN;
    end

    if (overrun & (state != S_IDLE)) begin
      fail = 1'b1;
      fail_code = TRUNCATED;
    end

    fail = fail | symbol_fail;
  end

  // At 4 lanes a code never shares its cycle with other consumed bits, so the window adds the code length
  // on its own path, straight from the one-hot length.
  assign code_take = (decode_go | merge_decode | skip_decode) & code_valid;
  assign code_first = length_first;

  assign block_advance = block_end & ~symbol_fail;
  assign block_init = scan_go;

  // A DC first block that ends its slot turns the table ring in its lookup cycle, from flops
  // alone, because the ring's enable reaches some 900 flops. Neither that cycle nor the extra-bit
  // cycle after it compares a code, and the next block's decode finds its own table.
  assign table_rotate = (state == S_LOOKUP) & dc_first & slot_changes;

  // NEXT STATE

  always_comb begin
    if ((state == S_EXTRA) & eob_symbol) begin
      more_run = run_follows;
    end else if (state == S_EMPTY) begin
      more_run = (eob_run != 15'd2);
    end else begin
      more_run = 1'b0;
    end
  end

  always_comb begin
    state_next = state;

    case (state)
      S_DECODE: begin
        if (decode_go) begin
          state_next = S_LOOKUP;
        end
      end

      S_LOOKUP: begin
        state_next = S_EXTRA;
      end

      S_EXTRA: begin
        if (extra_go & ac_refine) begin
          state_next = S_CORRECT;
        end else if (extra_go) begin
          state_next = S_DECODE;
        end
      end

      S_CORRECT: begin
        if (walk_exit) begin
          state_next = S_DECODE;
        end
      end

      S_MAP: begin
        if (map_valid) begin
          if (run_pending) begin
            state_next = S_CORRECT;
          end else begin
            state_next = S_DECODE;
          end
        end
      end

      S_FLUSH: begin
        state_next = S_SEEK;
      end

      S_SEEK: begin
        if (marker_hit & ending & ~dc_pending & ~set_pending & ~commit_pending) begin
          state_next = S_IDLE;
        end else if (marker_hit & ~ending & ~dc_pending) begin
          state_next = block_start_state;
        end
      end

      default: begin
      end
    endcase

    if (block_end) begin
      if (last_in_scan | last_in_interval) begin
        state_next = S_FLUSH;
      end else if (ac_first & more_run) begin
        state_next = S_EMPTY;
      end else begin
        state_next = block_start_state;
      end
    end

    if (exit_map & run_pending) begin
      state_next = S_CORRECT;
    end else if (exit_map) begin
      state_next = S_DECODE;
    end

    if (merge_decode | skip_decode) begin
      state_next = S_LOOKUP;
    end

    if (cache_take) begin
      state_next = S_EXTRA;
    end

    if (fail | abort) begin
      state_next = S_IDLE;
    end

    if (scan_go) begin
      state_next = block_start_state;
    end
  end

  assign map_ready = (state == S_MAP) | exit_map_ready;
  assign flush = (state == S_FLUSH);
  assign seek = (state == S_SEEK);
  assign resume = (state == S_SEEK) & marker_hit & ~ending & ~dc_pending & (marker_code == {5'b11010, restart_number});

  // SEQUENCE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      in_extra <= 1'b0;
      code_late <= 1'b0;
      position <= 7'd0;
      ending <= 1'b0;
      restart_number <= 3'd0;
      walk_done <= 1'b0;
      walk_target <= 1'b0;
      walk_after <= AFTER_END;
      zeros_left <= 4'd0;
      walk_found <= 1'b0;
      scatter_valid <= 1'b0;
      set_pending <= 1'b0;
      commit_pending <= 1'b0;
      dc_pending <= 1'b0;
      scan_done <= 1'b0;
      error <= 1'b0;
      error_code <= 4'd0;
    end else begin
      state <= state_next;
      in_extra <= (state_next == S_EXTRA);
      code_late <= cache_take;
      scan_done <= 1'b0;
      error <= 1'b0;

      if (set_emit) begin
        set_pending <= 1'b0;
      end

      if (commit_emit) begin
        commit_pending <= 1'b0;
      end

      if (dc_emit) begin
        dc_pending <= 1'b0;
      end

      case (state)
        S_EXTRA: begin
          if (extra_go & dc_first) begin
            dc_pending <= 1'b1;
          end

          if (extra_go & ac_first) begin
            if (symbol_size != 4'd0) begin
              set_pending <= 1'b1;
              position <= set_target + 7'd1;
            end else if (zrl_symbol) begin
              position <= position + 7'd16;
            end
          end

          if (extra_go & ac_refine) begin
            walk_done <= 1'b0;
            walk_found <= 1'b0;
            scatter_valid <= 1'b0;

            if (symbol_size != 4'd0) begin
              walk_target <= 1'b1;
              walk_after <= AFTER_SET;
              zeros_left <= symbol_run;
            end else if (zrl_symbol) begin
              walk_target <= 1'b1;
              walk_after <= AFTER_SKIP;
              zeros_left <= 4'd15;
            end else begin
              walk_target <= 1'b0;
              walk_after <= AFTER_END;
            end
          end
        end

        S_MAP: begin
          if (map_valid & run_pending) begin
            walk_done <= 1'b0;
            walk_found <= 1'b0;
            walk_target <= 1'b0;
            walk_after <= AFTER_END;
            scatter_valid <= 1'b0;
          end
        end

        S_CORRECT: begin
          if (scatter_go) begin
            scatter_valid <= 1'b0;
          end

          if (exit_map & run_pending) begin
            walk_done <= 1'b0;
            walk_found <= 1'b0;
            walk_target <= 1'b0;
            walk_after <= AFTER_END;
          end

          if (walk_exit) begin
            position <= exit_position;

            if (walk_after == AFTER_SET) begin
              set_pending <= 1'b1;
            end
          end
        end

        S_DC_BIT: begin
          if (dc_bit_go) begin
            dc_pending <= 1'b1;
          end
        end

        S_SEEK: begin
          if (resume) begin
            restart_number <= restart_number + 3'd1;
            position <= {1'b0, scan_ss};
          end
        end

        default: begin
        end
      endcase

      // CORRECTION WALK
      if (walk_go) begin
        scatter_valid <= walk_target_now ? (ones_before_pick | pair_step) : (slice_has_ones | second_found);

        // A step that finds its zero ends the walk, and the next walk loads its own zero count,
        // so the count is written by every counting step to keep the found flag off its enable.
        if (walk_target_now) begin
          zeros_left <= pair_step ? (pair_zeros_now - pair_through[15][3:0]) : (zeros_now - zero_count[3:0]);
        end

        if (!walk_target_now) begin
          if (third_found) begin
            position <= {1'b0, third_index, 4'b0000};
          end else begin
            walk_done <= 1'b1;
          end
        end else if (pick_found) begin
          walk_done <= 1'b1;
          walk_found <= 1'b1;
        end else if (slice_beyond) begin
          walk_done <= 1'b1;
          walk_found <= 1'b0;
        end else if (pair_found) begin
          walk_done <= 1'b1;
          walk_found <= 1'b1;
        end else if (pair_step & pair_beyond) begin
          walk_done <= 1'b1;
          walk_found <= 1'b0;
        end else begin
          position <= slice_base + (pair_step ? 7'd32 : 7'd16);
        end
      end

      if (block_end & ~dc_scan & ~symbol_fail) begin
        commit_pending <= 1'b1;
      end

      if (block_end) begin
        position <= {1'b0, scan_ss};
        ending <= last_in_scan;
      end

      if ((state == S_SEEK) & (state_next == S_IDLE)) begin
        scan_done <= 1'b1;
      end

      if ((state == S_SEEK) & marker_hit & ~ending & ~dc_pending & ~resume) begin
        error <= 1'b1;
        error_code <= TRUNCATED;
        state <= S_IDLE;
          in_extra <= 1'b0;
      end

      if (fail & ~abort) begin
        error <= 1'b1;
        error_code <= fail_code;
      end

      if (scan_go | abort) begin
        position <= {1'b0, scan_ss};
        restart_number <= 3'd0;
        set_pending <= 1'b0;
        commit_pending <= 1'b0;
        dc_pending <= 1'b0;
        scatter_valid <= 1'b0;
      end
    end
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    code_top <= code_bits;
    code_hits <= length_hit;
    symbol_held <= symbol_next;

    if ((state == S_EXTRA) & extra_go) begin
      sign_bit <= extra_bits[0];
    end

    if ((state == S_EXTRA) & extra_go & dc_first) begin
      dc_slot <= slot;
      dc_carry <= ~top_bits[15] & (symbol_size != 4'd0);
    end
  end

  // EOB RUN
  logic eob_run_load;
  logic eob_run_clock;

  assign eob_run_load = ((state == S_EXTRA) & extra_go & eob_symbol) | ((state == S_MAP) & map_valid & run_pending) |
                        (exit_map & run_pending) | empty_go | resume | scan_go | abort;

  clock_gate u_eob_run_gate (
    .clk(clk),
    .enable(eob_run_load),
    .test_en(test_mode),
    .gclk(eob_run_clock)
  );

  always_ff @(posedge eob_run_clock or negedge rst_n) begin
    if (!rst_n) begin
      eob_run <= 15'd0;
    end else if (scan_go | abort | resume) begin
      eob_run <= 15'd0;
    end else if ((state == S_EXTRA) & extra_go & eob_symbol) begin
      eob_run <= run_length;
    end else if (((state == S_MAP) & map_valid & run_pending) | (exit_map & run_pending) | empty_go) begin
      eob_run <= eob_run - 15'd1;
    end
  end

  // WALK STEP
  logic walk_step_clock;

  clock_gate u_walk_step_gate (
    .clk(clk),
    .enable(walk_go),
    .test_en(test_mode),
    .gclk(walk_step_clock)
  );

  always_ff @(posedge walk_step_clock or negedge rst_n) begin
    if (!rst_n) begin
      walk_hit <= 6'd0;
      scatter_wide <= 1'b0;
    end else if (walk_go) begin
      // The hit is only read after a step that found its zero, so it is written by every step
      // and the late found flag stays off its enable.
      walk_hit <= pair_found ? {pair_slice, pair_index} : {slice, pick_index};
      scatter_wide <= (~walk_target_now & second_found) | pair_step;
    end
  end

  always_ff @(posedge walk_step_clock) begin
    if (walk_go) begin
      scatter_slice <= slice;
      scatter_mask <= slice_correction;
      second_slice <= pair_step ? pair_slice : second_index;
      second_mask <= pair_step ? pair_correction : (walk_target_now ? 16'h0000 : second_ones);
      scatter_first <= slice_ones_count;
      scatter_second <= pair_step ? filled_ones_count[pair_slice] : (walk_target_now ? 5'd0 : second_ones_count);
      scatter_skip <= position[3:0] + zeros_now;
      skip_total <= position + 7'(zeros_now);
      scatter_found <= pick_found | pair_found;
    end
  end

  // DC STEP
  logic dc_step_clock;

  clock_gate u_dc_step_gate (
    .clk(clk),
    .enable(((state == S_EXTRA) & extra_go & dc_first) | dc_bit_go),
    .test_en(test_mode),
    .gclk(dc_step_clock)
  );

  always_ff @(posedge dc_step_clock) begin
    if (dc_bit_go) begin
      dc_step <= {15'd0, window[31]};
    end else if ((state == S_EXTRA) & extra_go & dc_first) begin
      dc_step <= dc_step_next;
    end
  end

  // PENDING SET
  logic set_clock;

  clock_gate u_set_gate (
    .clk(clk),
    .enable(((state == S_EXTRA) & extra_go & ac_first) | walk_exit),
    .test_en(test_mode),
    .gclk(set_clock)
  );

  always_ff @(posedge set_clock) begin
    if ((state == S_CORRECT) & walk_exit) begin
      set_position <= walk_hit;
      set_size <= 4'd1;
      set_bits <= {9'd0, sign_bit};
    end else if ((state == S_EXTRA) & extra_go & ac_first) begin
      set_position <= set_target[5:0];
      set_size <= symbol_size;
      set_bits <= extra_bits[9:0];
    end
  end

  // HISTORY AND BAND
  logic history_clock;
  logic band_clock;

  clock_gate u_history_gate (
    .clk(clk),
    .enable(((state == S_MAP) & map_valid) | exit_map),
    .test_en(test_mode),
    .gclk(history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (((state == S_MAP) & map_valid) | exit_map) begin
      history <= map;
    end
  end

  clock_gate u_band_gate (
    .clk(clk),
    .enable(scan_go),
    .test_en(test_mode),
    .gclk(band_clock)
  );

  always_ff @(posedge band_clock) begin
    if (scan_go) begin
      band_above_dc <= ~(63'h7FFFFFFFFFFFFFFF << scan_se);
    end
  end

  // CORRECTION VECTOR
  logic correction_clock;

  clock_gate u_correction_gate (
    .clk(clk),
    .enable(scan_go | abort | ev_corr | scatter_go),
    .test_en(test_mode),
    .gclk(correction_clock)
  );

  always_ff @(posedge correction_clock or negedge rst_n) begin
    if (!rst_n) begin
      correction <= 64'd0;
    end else if (scan_go | abort | (ev_corr & ~(WIDE & scatter_go))) begin
      correction <= 64'd0;
    end else if (scatter_go) begin
      correction <= (correction & {64{~(WIDE & ev_corr)}}) | ({48'd0, scatter_bits} << {scatter_slice, 4'b0000}) | ({48'd0, second_bits} << {second_slice, 4'b0000});
    end
  end

  // AC EVENTS
  // The correction vector itself drives the mask port and is cleared once the
  // ev_corr pulse has been seen.
  assign ev_corr_mask = correction;

  logic       set_positive;
  logic [9:0] set_mask;

  assign set_positive = set_bits[set_size - 4'd1];
  assign set_mask = ~(10'h3FF << set_size);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_set <= 1'b0;
      ev_corr <= 1'b0;
      ev_commit <= 1'b0;
    end else begin
      ev_set <= set_emit & ~abort;
      ev_corr <= correction_emit & ~abort;
      ev_commit <= commit_emit & ~abort;
    end
  end

  logic event_clock;

  clock_gate u_event_gate (
    .clk(clk),
    .enable(set_emit),
    .test_en(test_mode),
    .gclk(event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (set_emit) begin
      ev_pos <= set_position;
      ev_sign <= ~set_positive;
      ev_mag <= set_positive ? set_bits : (~set_bits & set_mask);
    end
  end

  // DC EVENTS
  // A negative difference is stored as its one's complement with the carry kept
  // apart, so the emission needs a single adder.
  logic [15:0] dc_sum;

  assign dc_sum = dc_predictor[dc_slot] + dc_step + {15'd0, dc_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_valid <= 1'b0;
    end else begin
      if (dc_emit) begin
        dc_valid <= 1'b1;
      end else if (dc_ready) begin
        dc_valid <= 1'b0;
      end

      if (abort) begin
        dc_valid <= 1'b0;
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_dc_predictor
    logic dc_predictor_clock;

    clock_gate u_dc_predictor_gate (
      .clk(clk),
      .enable((dc_emit & dc_first & (dc_slot == 2'(j))) | scan_go | resume),
      .test_en(test_mode),
      .gclk(dc_predictor_clock)
    );

    always_ff @(posedge dc_predictor_clock or negedge rst_n) begin
      if (!rst_n) begin
        dc_predictor[j] <= 16'd0;
      end else if (scan_go | resume) begin
        dc_predictor[j] <= 16'd0;
      end else if (dc_emit & dc_first & (dc_slot == 2'(j))) begin
        dc_predictor[j] <= dc_sum;
      end
    end
  end

  logic dc_event_clock;

  clock_gate u_dc_event_gate (
    .clk(clk),
    .enable(dc_emit),
    .test_en(test_mode),
    .gclk(dc_event_clock)
  );

  always_ff @(posedge dc_event_clock) begin
    if (dc_emit) begin
      dc_refine <= refine;
      dc_value <= (dc_first ? dc_sum : dc_step) << scan_al;
    end
  end

endmodule
