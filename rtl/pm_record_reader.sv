// Finds the records in the inbound pages, reads their maps ahead and streams the records out.
module pm_record_reader #(
  parameter bit READ_THROUGH = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         clear,
  input  logic         refine,
  input  logic         stop,
  input  logic [255:0] width_walk,
  input  logic [1:0]   width_comp,
  output logic [1:0]   walk_comp,

  // groups in walk order
  input  logic         group_valid,
  output logic         group_ready,
  input  logic [1:0]   group_home,
  input  logic [1:0]   group_overflow,
  input  logic [5:0]   group_blocks,
  input  logic         group_records,
  input  logic [1:0]   group_comp,

  // record beats of the page link
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [7:0]   beat_word,
  input  logic         beat_overflow,
  input  logic         beat_first,
  output logic         beat_take,

  // directory
  output logic         dir_enable,
  output logic         dir_write,
  output logic [7:0]   dir_address,
  output logic [47:0]  dir_wdata,
  input  logic [47:0]  dir_rdata,

  // page buffer reads
  output logic         ahead_enable,
  output logic [1:0]   ahead_buffer,
  output logic [7:0]   ahead_address,
  input  logic         ahead_grant,
  output logic         reader_enable,
  output logic [1:0]   reader_buffer,
  output logic [7:0]   reader_address,
  input  logic         reader_grant,
  input  logic [63:0]  fill_data,       // page-in word written in this cycle
  output logic         queue_full,
  input  logic [63:0]  buffer_rdata [4],

  // maps to the decoder
  output logic         map_valid,
  input  logic         map_ready,
  output logic [63:0]  map,

  // records to the unpacker
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic         rec_last,
  output logic [1:0]   rec_comp,

  output logic         group_done,
  output logic         empty,
  output logic         record_busy
);

  typedef struct packed {
    logic       blank;        // no record stored: map 0, one word
    logic       group_end;    // last block of its group
    logic [1:0] number;       // group number, modulo 4
    logic [1:0] comp;
    logic [1:0] overflow;
    logic [1:0] home;
    logic [3:0] length;
    logic [8:0] start;        // logical word: 256 and up is the overflow page
  } entry_t;

  // WALKER GROUP
  logic        loaded;
  logic        entered;
  logic        walk_records;
  logic [1:0]  walk_home;
  logic [1:0]  walk_overflow;
  logic [1:0]  walk_number;
  logic [1:0]  tail_number;
  logic [5:0]  blocks_left;
  logic [8:0]  next_map;

  // CAPTURE
  typedef enum logic [2:0] {CAP_IDLE, CAP_GROUP, CAP_SUM, CAP_LENGTH, CAP_HOLD} cap_state_t;
  cap_state_t cap_state;
  logic [63:0] cap_map;
  entry_t      cap_entry;
  logic [8:0]  cap_lower;
  logic [8:0]  record_end;
  logic        deliver;
  logic        snoop;
  logic        capture_beat;
  logic        capture_blank;
  logic [8:0]  beat_logical;
  logic [8:0]  sum_limit;

  assign beat_logical = {beat_overflow, beat_word};

  // BEAT ACCEPTANCE
  // While a map's length is being worked out, only beats that cannot be the next map pass.
  always_comb begin
    beat_take = 1'b0;
    capture_beat = 1'b0;
    if (beat_valid) begin
      if (beat_first && !beat_overflow) begin
        capture_beat = cap_state == CAP_IDLE && loaded && walk_records && !entered;
        beat_take = capture_beat;
      end else if (!entered) begin
        beat_take = 1'b1;
      end else begin
        case (cap_state)
          CAP_IDLE: begin
            beat_take = 1'b1;
            capture_beat = beat_logical == next_map;
          end
          CAP_HOLD: beat_take = beat_logical < next_map;
          CAP_LENGTH: beat_take = beat_logical < record_end;
          CAP_SUM: beat_take = beat_logical < sum_limit;
          default: beat_take = beat_logical < cap_lower;
        endcase
      end
    end
  end

  assign capture_blank = cap_state == CAP_IDLE && loaded && !walk_records;
  assign group_ready = !loaded;

  // RECORD LENGTH
  // The field widths of the map's positions are summed over two cycles from the captured map. The
  // group stage adds them in four groups of sixteen, and the sum stage adds the groups and registers
  // the record's length and end, so the beat acceptance of the length stage compares against a
  // register. The widths are those of the walked group's component, which in the final pass can
  // differ from the widths the unpacker uses at the same time. The table changes only between scans.
  logic [1:0]   walked_comp;
  logic [7:0]   group_sum [4];
  logic [7:0]   width_group [4];
  logic [9:0]   field_bits;
  logic [8:0]   start_next;
  logic [8:0]   length_end;
  logic [3:0]   length_sum;
  logic [8:0]   lower_one;
  logic [8:0]   lower_two;

  assign walk_comp = walked_comp;

  // Field lengths, then a balanced adder tree per group
  logic [7:0] field_length [64];

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      field_length[k] = (k != 0 && cap_map[k]) ? 8'(width_walk[4 * k +: 4]) + 8'd1 : 8'd0;
    end
    for (int g = 0; g < 4; g++) begin
      logic [7:0] level [16];
      for (int i = 0; i < 16; i++) begin
        level[i] = field_length[16 * g + i];
      end
      for (int step = 1; step < 16; step = step * 2) begin
        for (int i = 0; i < 16; i = i + 2 * step) begin
          level[i] = level[i] + level[i + step];
        end
      end
      group_sum[g] = level[0];
    end
  end

  logic width_group_clock;

  clock_gate u_width_group_gate (
    .clk(clk),
    .enable(cap_state == CAP_GROUP),
    .test_en(test_mode),
    .gclk(width_group_clock)
  );

  always_ff @(posedge width_group_clock) begin
    if (cap_state == CAP_GROUP) begin
      for (int g = 0; g < 4; g++) begin
        width_group[g] <= group_sum[g];
      end
    end
  end

  assign field_bits = (10'(width_group[0]) + 10'(width_group[1])) + (10'(width_group[2]) + 10'(width_group[3]));

  // The sum stays below 1024, so the word count rounds up from its top four bits. The map word is
  // counted by starting one word above the map.
  assign start_next = cap_entry.start + 9'd1;
  assign length_sum = 4'd1 + field_bits[9:6] + 4'(field_bits[5:0] != 6'd0);
  assign length_end = start_next + 9'(field_bits[9:6]) + 9'(field_bits[5:0] != 6'd0);

  // Words known to belong to the record while its length is summed
  assign lower_one = next_map + 9'd1;
  assign lower_two = next_map + 9'd2;

  // Where the page-in must keep pace with more lanes, the sum stage already passes the beats up to
  // the record's end, which saves a cycle a record.
  assign sum_limit = READ_THROUGH ? length_end : cap_lower;

  // WALKER STATE
  logic [8:0] dir_count;
  logic       ahead_idle;
  logic [2:0] store_count;

  assign deliver = (cap_state == CAP_LENGTH || cap_state == CAP_HOLD)
                   && (snoop || dir_count != 9'd256);
  // A map goes straight to the store while nothing waits in the directory, so order is kept.
  assign snoop = dir_count == 9'd0 && ahead_idle && store_count != 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      entered <= 1'b0;
      cap_state <= CAP_IDLE;
      walk_number <= '0;
      tail_number <= '0;
    end else if (clear) begin
      loaded <= 1'b0;
      entered <= 1'b0;
      cap_state <= CAP_IDLE;
      walk_number <= '0;
      tail_number <= '0;
    end else begin
      if (group_valid && group_ready) begin
        loaded <= 1'b1;
        entered <= 1'b0;
        walk_number <= walk_number + 2'd1;
      end

      case (cap_state)
        CAP_IDLE: begin
          if (capture_beat || capture_blank) begin
            cap_state <= CAP_GROUP;
          end
        end
        CAP_GROUP: cap_state <= CAP_SUM;
        CAP_SUM: cap_state <= CAP_LENGTH;
        CAP_LENGTH: cap_state <= cap_state_t'(deliver ? CAP_IDLE : CAP_HOLD);
        default: begin
          if (deliver) begin
            cap_state <= CAP_IDLE;
          end
        end
      endcase

      // Beats that arrive between groups are the tail of the last group with records, so a group
      // without records, which has no beats, leaves the tail's number alone.
      if (capture_beat || capture_blank) begin
        if (blocks_left == 6'd1) begin
          loaded <= 1'b0;
          entered <= 1'b0;
          if (walk_records) begin
            tail_number <= walk_number;
          end
        end else begin
          entered <= walk_records;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && group_ready) begin
      walk_records <= group_records;
      walk_home <= group_home;
      walk_overflow <= group_overflow;
      walked_comp <= group_comp;
      blocks_left <= group_blocks;
    end
    if (capture_beat || capture_blank) begin
      blocks_left <= blocks_left - 6'd1;
    end
  end

  logic next_map_clock;
  logic capture_clock;
  logic length_clock;

  clock_gate u_next_map_gate (
    .clk(clk),
    .enable((group_valid && group_ready) || (cap_state == CAP_SUM && !cap_entry.group_end)),
    .test_en(test_mode),
    .gclk(next_map_clock)
  );

  always_ff @(posedge next_map_clock) begin
    if (cap_state == CAP_SUM && !cap_entry.group_end) begin
      next_map <= length_end;
    end else if (group_valid && group_ready) begin
      next_map <= 9'd1;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_beat || capture_blank),
    .test_en(test_mode),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (capture_beat || capture_blank) begin
      cap_map <= capture_beat ? beat_data : '0;
      cap_entry.blank <= capture_blank;
      cap_entry.group_end <= blocks_left == 6'd1;
      cap_entry.number <= walk_number;
      cap_entry.comp <= walked_comp;
      cap_entry.overflow <= walk_overflow;
      cap_entry.home <= walk_home;
      cap_entry.start <= next_map;
      cap_lower <= (beat_data != '0) ? lower_two : lower_one;
    end
  end

  clock_gate u_length_gate (
    .clk(clk),
    .enable(cap_state == CAP_SUM),
    .test_en(test_mode),
    .gclk(length_clock)
  );

  always_ff @(posedge length_clock) begin
    if (cap_state == CAP_SUM) begin
      cap_entry.length <= length_sum;
      record_end <= length_end;
    end
  end

  entry_t delivered;
  assign delivered = cap_entry;

  // FILL FRONT
  // A taken beat reaches its page buffer one cycle later, and so does the front.
  logic [1:0] fill_number;
  logic [9:0] fill_front;
  logic       front_pending;
  logic [1:0] pending_number;
  logic [9:0] pending_front;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_pending <= 1'b0;
    end else if (clear) begin
      front_pending <= 1'b0;
    end else begin
      front_pending <= beat_valid && beat_take;
    end
  end

  logic fill_front_clock;

  clock_gate u_fill_front_gate (
    .clk(clk),
    .enable(clear || front_pending),
    .test_en(test_mode),
    .gclk(fill_front_clock)
  );

  always_ff @(posedge fill_front_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill_number <= '0;
      fill_front <= '0;
    end else if (clear) begin
      fill_number <= '0;
      fill_front <= '0;
    end else if (front_pending) begin
      fill_number <= pending_number;
      fill_front <= pending_front;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_take) begin
      pending_number <= (entered || capture_beat) ? walk_number : tail_number;
      pending_front <= 10'(beat_logical) + 10'd1;
    end
  end

  // DIRECTORY QUEUE
  logic [7:0] dir_head;
  logic [7:0] dir_tail;
  logic       dir_push;
  logic       dir_pop;
  logic       store_pop;

  // READ-AHEAD
  // Two stages: a directory entry waits in the first, its map word is read in the second and
  // arrives from the page buffer two cycles later. The map read is granted only in cycles the reader
  // leaves free, which are at least the one in which the reader starts a record from the store, so
  // the read-ahead never delays the reader.
  logic       dir_pending;
  logic       ahead_valid;
  entry_t     ahead_entry;
  logic       ahead_move;
  logic       map_pending;
  entry_t     map_entry;
  logic [1:0] map_buffer;
  logic       map_arrived;
  entry_t     arrived_entry;
  logic [1:0] arrived_buffer;
  logic       store_room;
  logic       blank_push;
  entry_t     dir_entry;

  assign dir_entry = entry_t'(dir_rdata[22:0]);
  assign ahead_idle = !dir_pending && !ahead_valid && !map_pending && !map_arrived;
  assign store_room = ({1'b0, store_count} + 4'(map_pending) + 4'(map_arrived)) < 4'd4;
  assign ahead_enable = ahead_valid && !ahead_entry.blank && store_room;
  assign ahead_buffer = ahead_entry.start[8] ? ahead_entry.overflow : ahead_entry.home;
  assign ahead_address = ahead_entry.start[7:0];
  assign blank_push = ahead_valid && ahead_entry.blank && !map_pending && !map_arrived && store_room;
  assign ahead_move = (ahead_enable && ahead_grant) || blank_push;

  assign dir_push = deliver && !snoop;
  assign dir_pop = dir_count != 9'd0 && !dir_push && !dir_pending && !ahead_valid;
  assign dir_enable = dir_push || dir_pop;
  assign dir_write = dir_push;
  assign dir_address = dir_push ? dir_tail : dir_head;
  assign dir_wdata = 48'(delivered);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_count <= '0;
      dir_pending <= 1'b0;
      ahead_valid <= 1'b0;
      map_pending <= 1'b0;
      map_arrived <= 1'b0;
    end else if (clear) begin
      dir_count <= '0;
      dir_pending <= 1'b0;
      ahead_valid <= 1'b0;
      map_pending <= 1'b0;
      map_arrived <= 1'b0;
    end else begin
      dir_count <= dir_count + 9'(dir_push) - 9'(dir_pop);
      dir_pending <= dir_pop;
      if (dir_pending) begin
        ahead_valid <= 1'b1;
      end else if (ahead_move) begin
        ahead_valid <= 1'b0;
      end
      map_pending <= ahead_enable && ahead_grant;
      map_arrived <= map_pending;
    end
  end

  logic dir_tail_clock;
  logic dir_head_clock;
  logic ahead_entry_clock;

  clock_gate u_dir_tail_gate (
    .clk(clk),
    .enable(clear || dir_push),
    .test_en(test_mode),
    .gclk(dir_tail_clock)
  );

  always_ff @(posedge dir_tail_clock or negedge rst_n) begin
    if (!rst_n) begin
      dir_tail <= '0;
    end else if (clear) begin
      dir_tail <= '0;
    end else if (dir_push) begin
      dir_tail <= dir_tail + 8'd1;
    end
  end

  clock_gate u_dir_head_gate (
    .clk(clk),
    .enable(clear || dir_pop),
    .test_en(test_mode),
    .gclk(dir_head_clock)
  );

  always_ff @(posedge dir_head_clock or negedge rst_n) begin
    if (!rst_n) begin
      dir_head <= '0;
    end else if (clear) begin
      dir_head <= '0;
    end else if (dir_pop) begin
      dir_head <= dir_head + 8'd1;
    end
  end

  clock_gate u_ahead_entry_gate (
    .clk(clk),
    .enable(dir_pending),
    .test_en(test_mode),
    .gclk(ahead_entry_clock)
  );

  always_ff @(posedge ahead_entry_clock) begin
    if (dir_pending) begin
      ahead_entry <= dir_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_enable && ahead_grant) begin
      map_entry <= ahead_entry;
      map_buffer <= ahead_buffer;
    end
    arrived_entry <= map_entry;
    arrived_buffer <= map_buffer;
  end

  // MAP STORE
  // Records lie in the inbound pair only, so page buffer data is selected by the low buffer bit.
  // The decoder and the reader each take every entry in order. An entry is freed by the reader,
  // which in a refinement scan never passes the decoder.
  // A packed array, so that synthesis keeps the decoder's map register as a register rather than
  // folding it into a read address register of an inferred memory.
  logic [3:0][63:0] store_map;
  // Packed, because an unpacked array whose entries have their own clock gates is read as a memory
  // with write ports on different clocks, which synthesis does not map to flip-flops.
  entry_t [3:0] store_entry;
  logic [1:0]  store_tail;
  logic [1:0]  store_head;
  logic [2:0]  decoder_taken;
  logic        store_push;
  logic [63:0] push_map;
  entry_t      push_entry;
  logic        decoder_take;

  always_comb begin
    store_push = 1'b0;
    push_map = '0;
    push_entry = delivered;
    if (deliver && snoop) begin
      store_push = 1'b1;
      push_map = cap_map;
      push_entry = delivered;
    end else if (map_arrived) begin
      store_push = 1'b1;
      push_map = buffer_rdata[arrived_buffer[0]];
      push_entry = arrived_entry;
    end else if (blank_push) begin
      store_push = 1'b1;
      push_map = '0;
      push_entry = ahead_entry;
    end
  end

  // Once the scan stops the decoder gets no further map, and the reader sends the records of the
  // maps it already holds.
  // Whether the decoder has a map waiting is registered from the next counts, so map_valid leaves the
  // unit one gate after a flop. The pass flag changes only with the store empty.
  logic       map_available;
  logic [2:0] count_next;

  assign map_valid = map_available && !stop;
  // The decoder's entry is kept as its own pointer, and its map in a register that follows it, so
  // the map leaves the unit from flops.
  logic [2:0] taken_next;
  logic [1:0] pointer_next;

  assign taken_next = refine ? decoder_taken + 3'(decoder_take) - 3'(store_pop) : decoder_taken;
  // A pop moves the head and lowers the taken count together, so the decoder's pointer is the head
  // plus the taken count plus this cycle's take, and the reader's record start stays off the map path.
  // Outside a refinement scan the map is not offered and its value does not matter.
  assign pointer_next = 2'(store_head + decoder_taken[1:0]) + 2'(decoder_take);
  assign count_next = store_count + 3'(store_push) - 3'(store_pop);

  always_ff @(posedge clk) begin
    if (store_push && store_tail == pointer_next) begin
      map <= push_map;
    end else begin
      map <= store_map[pointer_next];
    end
  end
  assign decoder_take = map_valid && map_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_tail <= '0;
      store_head <= '0;
      store_count <= '0;
      decoder_taken <= '0;
      map_available <= 1'b0;
    end else if (clear) begin
      store_tail <= '0;
      store_head <= '0;
      store_count <= '0;
      decoder_taken <= '0;
      map_available <= 1'b0;
    end else begin
      if (store_push) begin
        store_tail <= store_tail + 2'd1;
      end
      if (store_pop) begin
        store_head <= store_head + 2'd1;
      end
      store_count <= count_next;
      decoder_taken <= taken_next;
      map_available <= refine && taken_next != count_next;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_store
    logic store_clock;

    clock_gate u_store_gate (
      .clk(clk),
      .enable(store_push && store_tail == 2'(e)),
      .test_en(test_mode),
      .gclk(store_clock)
    );

    always_ff @(posedge store_clock) begin
      if (store_push && store_tail == 2'(e)) begin
        store_map[e] <= push_map;
        store_entry[e] <= push_entry;
      end
    end
  end

  // READER
  // A record's map word is sent from the map store, which already holds it, and only the field
  // words are read from the page buffer. A record of L words then takes L cycles of the reader and
  // L - 1 reads of the port, which leaves the read-ahead a cycle per block beside a reader that
  // runs at one word a cycle.
  typedef enum logic [0:0] {READ_IDLE, READ_WORDS} read_state_t;
  read_state_t read_state;
  entry_t      head_entry;
  logic [8:0]  read_address;
  logic [3:0]  read_left;
  logic [1:0]  read_home;
  logic [1:0]  read_overflow;
  logic [1:0]  read_number;
  logic [1:0]  read_comp;
  logic        read_group_end;
  logic        landed;
  logic        out_room;
  logic        start_record;
  logic        queue_hit;          // the reader's next word is at the head of the word queue
  logic        queue_take;
  logic [63:0] queue_word;
  logic        arrived_queue;
  logic [63:0] arrived_word;
  logic        word_read;
  logic        pending;
  logic        pending_map;
  logic        pending_last;
  logic [1:0]  pending_buffer;
  logic        end_pending;
  logic        arrived;
  logic        arrived_map;
  logic        arrived_last;
  logic [1:0]  arrived_comp;
  logic [1:0]  arrived_word_buffer;
  logic [63:0] map_hold;           // map word on its way to the output queue
  logic [63:0] arrival_data;

  logic [3:0][63:0] out_data;     // packed: each entry has its own clock gate
  logic [3:0]  out_last;
  logic [3:0][1:0] out_comp;      // component of the word's record
  logic [2:0]  out_count;
  logic [1:0]  out_head;
  logic [1:0]  out_tail;
  logic        out_pop;

  assign head_entry = store_entry[store_head];
  assign out_pop = rec_valid && rec_ready;
  // The room check leaves out the word that leaves in this cycle, so rec_ready does not reach the
  // page buffer port arbitration. A word's room returns four cycles after its read, so four entries
  // keep one word a cycle going.
  assign out_room = ({1'b0, out_count} + 4'(pending) + 4'(arrived)) < 4'd4;

  // A record's words are read only once the page-in has brought them in.
  assign landed = read_number != fill_number || 10'(read_address) < fill_front;

  // In a refinement scan the reader waits for the decoder to hold the map. In the final pass a
  // record starts only once the sequencer has reached its component. The map register holds one
  // map until it arrives, so a record does not start right behind a one-word record.
  assign start_record = read_state == READ_IDLE && store_count != 3'd0
                        && (refine ? decoder_taken != 3'd0 : !stop) && head_entry.comp == width_comp
                        && out_room && !(pending && pending_map);
  assign reader_enable = read_state == READ_WORDS && landed && out_room && !queue_hit;
  assign reader_buffer = read_address[8] ? read_overflow : read_home;
  assign reader_address = read_address[7:0];
  assign queue_take = read_state == READ_WORDS && out_room && queue_hit;
  assign word_read = (reader_enable && reader_grant) || queue_take;
  assign store_pop = start_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      pending <= 1'b0;
      arrived <= 1'b0;
      end_pending <= 1'b0;
    end else if (clear) begin
      read_state <= READ_IDLE;
      pending <= 1'b0;
      arrived <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      pending <= start_record || word_read;
      arrived <= pending;
      end_pending <= 1'b0;
      if (read_state == READ_IDLE) begin
        if (start_record && head_entry.length != 4'd1) begin
          read_state <= READ_WORDS;
        end
        if (start_record && head_entry.length == 4'd1) begin
          end_pending <= head_entry.group_end;
        end
      end else if (word_read && read_left == 4'd1) begin
        read_state <= READ_IDLE;
        end_pending <= read_group_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_record) begin
      read_address <= head_entry.start + 9'd1;
      read_left <= head_entry.length - 4'd1;
      read_home <= head_entry.home;
      read_overflow <= head_entry.overflow;
      read_number <= head_entry.number;
      read_comp <= head_entry.comp;
      read_group_end <= head_entry.group_end;
      pending_map <= 1'b1;
      pending_last <= head_entry.length == 4'd1;
    end else if (word_read) begin
      read_address <= read_address + 9'd1;
      read_left <= read_left - 4'd1;
      pending_map <= 1'b0;
      pending_last <= read_left == 4'd1;
      pending_buffer <= reader_buffer;
    end
  end

  logic map_hold_clock;

  clock_gate u_map_hold_gate (
    .clk(clk),
    .enable(start_record),
    .test_en(test_mode),
    .gclk(map_hold_clock)
  );

  always_ff @(posedge map_hold_clock) begin
    if (start_record) begin
      map_hold <= store_map[store_head];
    end
  end

  always_ff @(posedge clk) begin
    arrived_map <= pending_map;
    arrived_last <= pending_last;
    arrived_comp <= read_comp;
    arrived_word_buffer <= pending_buffer;
  end

  assign group_done = end_pending;
  assign arrival_data = arrived_map ? map_hold : arrived_queue ? arrived_word : buffer_rdata[arrived_word_buffer[0]];

  // WORD QUEUE
  // The record words of the group being read, and of the group after it, are kept as the page-in
  // writes them, so that a reader close behind the fill front needs no port access. A word taken from
  // the queue reaches the output two cycles later, as a word read from the port does. Once the reader
  // has read a group's last word, the rest of that group's words are dropped, so that the unread
  // words after its last record cannot hold the page-in back. The page-in is never more than one group
  // ahead of the reader, because the group after that needs the reader's buffer.
  if (READ_THROUGH) begin : g_word_queue
    localparam int DEPTH = 16;

    logic [DEPTH-1:0][63:0] queue_data;
    logic [DEPTH-1:0][8:0]  queue_address;
    logic [DEPTH-1:0][1:0]  queue_group;
    logic [3:0]  queue_head;
    logic [3:0]  queue_tail;
    logic [4:0]  queue_count;
    logic        queue_active;       // the reader has started a group since the scan began
    logic        group_closed;       // the reader has read the last word of its group
    logic [1:0]  queue_number;       // the reader's group
    logic [1:0]  next_number;
    logic        written_map;        // the word written in this cycle is a map
    logic [8:0]  written_address;
    logic        head_current;
    logic        head_next;
    logic        queue_push;
    logic        queue_drop;
    logic        queue_flush;
    logic        new_group;
    logic        pending_queue;
    logic [63:0] pending_word;

    always_ff @(posedge clk) begin
      if (beat_valid && beat_take) begin
        written_map <= capture_beat;
        written_address <= beat_logical;
      end
    end

    assign next_number = queue_number + 2'd1;
    assign new_group = start_record && (group_closed || head_entry.number != queue_number);
    // A group that does not follow the queued one leaves nothing in the queue that it can use.
    assign queue_flush = clear || (new_group && head_entry.number != next_number);
    assign head_current = queue_group[queue_head] == queue_number && !group_closed;
    assign head_next = queue_group[queue_head] == next_number;

    assign queue_push = front_pending && !written_map && queue_active && !queue_flush
                        && ((pending_number == queue_number && !group_closed) || pending_number == next_number)
                        && queue_count != 5'(DEPTH);
    assign queue_hit = queue_count != 5'd0 && head_current && queue_address[queue_head] == read_address;
    // Words before the reader's address were read from the port or follow the last record.
    assign queue_drop = queue_count != 5'd0 && !head_next
                        && (!head_current || queue_address[queue_head] < read_address);
    assign queue_word = queue_data[queue_head];
    // Only a refinement scan pauses the page-in for a full queue. In the final pass the reader can
    // wait for a DC page that is read behind the paused beats, whether it is idle or in a record,
    // so there a word that finds the queue full is read from the port instead.
    assign queue_full = queue_count >= 5'(DEPTH - 2) && refine;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_head <= '0;
        queue_tail <= '0;
        queue_count <= '0;
        queue_active <= 1'b0;
        group_closed <= 1'b0;
        queue_number <= '0;
        pending_queue <= 1'b0;
        arrived_queue <= 1'b0;
      end else begin
        pending_queue <= queue_take && !clear;
        arrived_queue <= pending_queue && !clear;
        if (queue_flush) begin
          queue_head <= '0;
          queue_tail <= '0;
          queue_count <= '0;
        end else begin
          if (queue_push) begin
            queue_tail <= queue_tail + 4'd1;
          end
          if (queue_take || queue_drop) begin
            queue_head <= queue_head + 4'd1;
          end
          queue_count <= queue_count + 5'(queue_push) - 5'(queue_take || queue_drop);
        end
        if (clear) begin
          queue_active <= 1'b0;
          group_closed <= 1'b0;
        end else if (new_group) begin
          queue_active <= 1'b1;
          group_closed <= 1'b0;
          queue_number <= head_entry.number;
        end else if (end_pending) begin
          group_closed <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push) begin
        queue_data[queue_tail] <= fill_data;
        queue_address[queue_tail] <= written_address;
        queue_group[queue_tail] <= pending_number;
      end
      if (queue_take) begin
        pending_word <= queue_word;
      end
      if (pending_queue) begin
        arrived_word <= pending_word;
      end
    end
  end else begin : g_no_queue
    assign queue_hit = 1'b0;
    assign queue_word = '0;
    assign queue_full = 1'b0;
    assign arrived_queue = 1'b0;
    assign arrived_word = '0;
  end

  // OUTPUT QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      out_head <= '0;
      out_tail <= '0;
    end else if (clear) begin
      out_count <= '0;
      out_head <= '0;
      out_tail <= '0;
    end else begin
      out_count <= out_count + 3'(arrived) - 3'(out_pop);
      if (arrived) begin
        out_tail <= out_tail + 2'd1;
      end
      if (out_pop) begin
        out_head <= out_head + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_out
    logic out_clock;

    clock_gate u_out_gate (
      .clk(clk),
      .enable(arrived && out_tail == 2'(e)),
      .test_en(test_mode),
      .gclk(out_clock)
    );

    always_ff @(posedge out_clock) begin
      if (arrived && out_tail == 2'(e)) begin
        out_data[e] <= arrival_data;
        out_last[e] <= arrived_last;
        out_comp[e] <= arrived_comp;
      end
    end
  end

  assign rec_valid = out_count != 3'd0;
  assign rec_data = out_data[out_head];
  assign rec_last = out_last[out_head];
  assign rec_comp = out_comp[out_head];

  assign empty = !loaded && cap_state == CAP_IDLE && dir_count == 9'd0 && ahead_idle
                 && store_count == 3'd0 && read_state == READ_IDLE && !pending && !arrived && out_count == 3'd0;

  assign record_busy = read_state != READ_IDLE || pending || arrived || out_count != 3'd0
                       || decoder_taken != 3'd0;

endmodule
