// DC slots in the DC pages: read-modify-write in DC scans, reads for the final pass.
module pm_dc_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,

  // frame
  input  logic        frame_420,
  input  logic [1:0]  frame_ncomp,
  input  logic [13:0] block_width [3],
  input  logic [13:0] block_height [3],
  input  logic [26:0] dc_slots [3],
  input  logic [12:0] mcu_width,
  input  logic [15:0] dc_base [3],

  // pass
  input  logic        start_scan,
  input  logic        start_final,
  input  logic        interleaved,
  input  logic [2:0]  comp_mask,
  input  logic [1:0]  single_comp,
  input  logic        flush,
  output logic        walk_done,
  output logic        flushed,

  // DC events
  input  logic        dc_valid,
  output logic        dc_ready,
  input  logic [15:0] dc_value,
  input  logic        dc_refine,

  // final pass blocks
  output logic        fp_valid,
  input  logic        fp_ready,
  output logic [1:0]  fp_comp,
  output logic [15:0] fp_dc,
  output logic        fp_last,

  // page link
  output logic        read_request,
  input  logic        read_accept,
  output logic [15:0] read_page,
  output logic [8:0]  read_count,
  output logic [1:0]  read_buffer,
  output logic        write_request,
  input  logic        write_accept,
  output logic [15:0] write_page,
  output logic [7:0]  write_word,
  output logic [8:0]  write_count,
  output logic [1:0]  write_buffer,
  input  logic        landed_valid,
  input  logic [1:0]  landed_buffer,
  input  logic        release_valid,
  input  logic [1:0]  release_buffer,

  // page buffer port
  output logic        port_enable,
  output logic        port_write,
  output logic [1:0]  port_buffer,
  output logic [7:0]  port_address,
  output logic [63:0] port_wdata,
  input  logic        port_grant,
  input  logic [63:0] buffer_rdata [4]
);

  // SLOT WALKER
  // Blocks in scan order. Interleaved scans go MCU by MCU, each component's slots in turn, so
  // every component's slot only counts up. Non-interleaved scans and the final pass go in raster
  // order of the component's grid, where the luma slots of a 4:2:0 frame step by 1 and 3 along a
  // row and jump back to the MCU row at the start of an odd block row.
  logic        walking;
  logic        final_pass;
  logic [1:0]  comp;
  logic [13:0] column;
  logic [13:0] row;
  logic [26:0] slot;
  logic [26:0] row_base;
  // Packed, because an unpacked array whose entries have their own clock gates is read as a memory
  // with write ports on different clocks, which synthesis does not map to flip-flops.
  logic [2:0][26:0] comp_slot;
  logic [2:0]  mcu_block;
  logic        luma_grid;
  logic        last_block;
  logic        advance;
  logic [1:0]  next_comp;
  logic [26:0] luma_row_step;
  logic [28:0] events_left;        // blocks left in an interleaved scan
  logic [13:0] column_end;
  logic [13:0] row_end;
  logic        column_last;
  logic        row_last;
  logic [1:0]  grid_comp;
  logic        walk_start;
  logic        raster_step;        // a step of a raster-order walk

  // The grid of the walked component is kept in registers, so the compares start from flops.
  assign column_last = column == column_end;
  assign row_last = row == row_end;
  assign walk_start = start_scan || start_final;
  assign grid_comp = walk_start ? (start_final ? 2'd0 : single_comp) : comp + 2'd1;

  logic grid_end_clock;

  clock_gate u_grid_end_gate (
    .clk(clk),
    .enable(walk_start || (advance && column_last && row_last)),
    .test_en(test_mode),
    .gclk(grid_end_clock)
  );

  always_ff @(posedge grid_end_clock) begin
    if (walk_start || (advance && column_last && row_last)) begin
      column_end <= block_width[grid_comp] - 14'd1;
      row_end <= block_height[grid_comp] - 14'd1;
    end
  end

  assign luma_grid = frame_420 && frame_ncomp == 2'd3 && comp == 2'd0;
  assign luma_row_step = row[0] ? (27'(mcu_width) << 2) - 27'd2 : 27'd2;

  // next component of an interleaved MCU
  always_comb begin
    next_comp = comp;
    for (int c = 2; c >= 0; c--) begin
      if (comp_mask[c] && 2'(c) > comp) begin
        next_comp = 2'(c);
      end
    end
    if (next_comp == comp) begin
      for (int c = 2; c >= 0; c--) begin
        if (comp_mask[c]) begin
          next_comp = 2'(c);
        end
      end
    end
  end

  always_comb begin
    if (!interleaved || final_pass) begin
      last_block = column_last && row_last;
      if (final_pass) begin
        last_block = last_block && 32'(comp) == 32'(frame_ncomp) - 1;
      end
    end else begin
      last_block = events_left == 29'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      final_pass <= 1'b0;
      walk_done <= 1'b0;
    end else if (clear) begin
      walking <= 1'b0;
      final_pass <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      if (walk_start) begin
        walking <= 1'b1;
        final_pass <= start_final;
        walk_done <= 1'b0;
      end else if (advance && last_block) begin
        walking <= 1'b0;
        walk_done <= 1'b1;
      end
    end
  end

  // WALKER REGISTERS
  logic events_left_clock;
  logic raster_clock;
  logic row_clock;
  logic row_base_clock;

  assign raster_step = advance && !(interleaved && !final_pass);

  clock_gate u_events_left_gate (
    .clk(clk),
    .enable(start_scan || advance),
    .test_en(test_mode),
    .gclk(events_left_clock)
  );

  always_ff @(posedge events_left_clock) begin
    if (start_scan) begin
      events_left <= (comp_mask[0] ? 29'(dc_slots[0]) : 29'd0) + (comp_mask[1] ? 29'(dc_slots[1]) : 29'd0)
                     + (comp_mask[2] ? 29'(dc_slots[2]) : 29'd0);
    end else if (advance) begin
      events_left <= events_left - 29'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      comp <= start_final ? 2'd0 : (interleaved ? next_first(comp_mask) : single_comp);
      mcu_block <= '0;
    end else if (advance) begin
      if (interleaved && !final_pass) begin
        if (luma_grid && mcu_block != 3'd3) begin
          mcu_block <= mcu_block + 3'd1;
        end else begin
          mcu_block <= '0;
          comp <= next_comp;
        end
      end else if (column_last && row_last) begin
        comp <= comp + 2'd1;
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_comp_slot
    logic comp_slot_clock;

    clock_gate u_comp_slot_gate (
      .clk(clk),
      .enable(walk_start || (advance && interleaved && !final_pass && comp == 2'(c))),
      .test_en(test_mode),
      .gclk(comp_slot_clock)
    );

    always_ff @(posedge comp_slot_clock) begin
      if (walk_start) begin
        comp_slot[c] <= '0;
      end else if (advance && interleaved && !final_pass && comp == 2'(c)) begin
        comp_slot[c] <= comp_slot[c] + 27'd1;
      end
    end
  end

  clock_gate u_raster_gate (
    .clk(clk),
    .enable(walk_start || raster_step),
    .test_en(test_mode),
    .gclk(raster_clock)
  );

  always_ff @(posedge raster_clock) begin
    if (walk_start) begin
      column <= '0;
      slot <= '0;
    end else if (raster_step) begin
      if (column_last) begin
        column <= '0;
        if (row_last) begin
          slot <= '0;
        end else if (luma_grid) begin
          slot <= row_base + luma_row_step;
        end else begin
          slot <= slot + 27'd1;
        end
      end else begin
        column <= column + 14'd1;
        if (luma_grid && column[0]) begin
          slot <= slot + 27'd3;
        end else begin
          slot <= slot + 27'd1;
        end
      end
    end
  end

  clock_gate u_row_gate (
    .clk(clk),
    .enable(walk_start || (raster_step && column_last)),
    .test_en(test_mode),
    .gclk(row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (walk_start) begin
      row <= '0;
    end else if (raster_step && column_last) begin
      if (row_last) begin
        row <= '0;
      end else begin
        row <= row + 14'd1;
      end
    end
  end

  clock_gate u_row_base_gate (
    .clk(clk),
    .enable(walk_start || (raster_step && column_last && (row_last || luma_grid))),
    .test_en(test_mode),
    .gclk(row_base_clock)
  );

  always_ff @(posedge row_base_clock) begin
    if (walk_start) begin
      row_base <= '0;
    end else if (raster_step && column_last) begin
      if (row_last) begin
        row_base <= '0;
      end else if (luma_grid) begin
        row_base <= row_base + luma_row_step;
      end
    end
  end

  function automatic logic [1:0] next_first(input logic [2:0] mask);
    logic [1:0] first;
    first = 2'd0;
    for (int c = 2; c >= 0; c--) begin
      if (mask[c]) begin
        first = 2'(c);
      end
    end
    return first;
  endfunction

  logic [26:0] access_slot;
  assign access_slot = (interleaved && !final_pass) ? comp_slot[comp] : slot;

  // WINDOW
  // Each way is one page buffer holding one DC page. Interleaved scans give component c the
  // buffer c, a single-component scan the two inbound buffers, the final pass the two outbound.
  typedef enum logic [2:0] {WAY_EMPTY, WAY_FILL, WAY_VALID, WAY_DRAIN} way_state_t;
  way_state_t  way_state [4];
  logic [1:0]  way_comp [4];
  logic [16:0] way_page [4];
  logic [15:0] way_dc_page [4];
  logic        way_dirty [4];
  logic [7:0]  way_low [4];
  logic [7:0]  way_high [4];
  logic [3:0]  candidates;
  logic [1:0]  recent_pair [2];

  // A small page that follows the walk's page is read into the words of the walk's own way that the
  // walk has passed, so the other way is free for the page after it. The small page is the next one
  // of the component, or the next component's first page (cross).
  typedef enum logic [1:0] {UNDER_NONE, UNDER_FILL, UNDER_VALID} under_state_t;
  under_state_t under_state;
  logic        under_way;          // way 2 or 3
  logic        under_cross;
  logic [1:0]  under_host;
  logic        under_match;

  always_comb begin
    if (final_pass) begin
      candidates = 4'b1100;
    end else if (interleaved) begin
      candidates = 4'b0001 << comp;
    end else begin
      candidates = 4'b0011;
    end
  end

  logic [16:0] access_page;
  logic [3:0]  hit_ways;
  logic        hit;
  logic [1:0]  hit_way;
  logic [3:0]  fill_ways;
  logic        filling;
  logic [1:0]  fill_way;
  logic [1:0]  victim;

  assign access_page = access_slot[26:10];

  assign under_host = {1'b1, under_way};
  assign under_match = final_pass && under_state != UNDER_NONE && way_state[under_host] == WAY_VALID
                       && (under_cross ? comp == way_comp[under_host] + 2'd1 && access_page == '0
                                       : comp == way_comp[under_host] && access_page == way_page[under_host] + 17'd1);

  always_comb begin
    hit_ways = '0;
    for (int w = 0; w < 4; w++) begin
      hit_ways[w] = (candidates[w] && way_state[w] == WAY_VALID && way_comp[w] == comp
                     && way_page[w] == access_page)
                    || (under_match && under_state == UNDER_VALID && under_host == 2'(w));
    end
    hit = |hit_ways;
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_ways[w]) begin
        hit_way = 2'(w);
      end
    end
    // ways that a read-ahead is filling
    fill_ways = '0;
    for (int w = 0; w < 4; w++) begin
      fill_ways[w] = (candidates[w] && way_state[w] == WAY_FILL && way_comp[w] == comp
                      && way_page[w] == access_page)
                     || (under_match && under_state == UNDER_FILL && under_host == 2'(w));
    end
    filling = |fill_ways;
    fill_way = fill_ways[3] ? 2'd3 : 2'd2;
    if (final_pass) begin
      victim = (recent_pair[1] == 2'd2) ? 2'd3 : 2'd2;
    end else if (interleaved) begin
      victim = comp;
    end else begin
      victim = (recent_pair[0] == 2'd0) ? 2'd1 : 2'd0;
    end
  end

  // ACCESS
  typedef enum logic [3:0] {
    ACC_IDLE, ACC_LOOKUP, ACC_EVICT, ACC_DRAIN, ACC_FETCH, ACC_FILL, ACC_READ, ACC_MODIFY,
    ACC_WRITE, ACC_TAKE, ACC_OFFER, ACC_FLUSH, ACC_FLUSH_WAIT, ACC_ARRIVE
  } acc_state_t;
  acc_state_t  state;
  logic        fetching;           // state is ACC_FETCH
  logic [1:0]  way;
  logic [63:0] word;
  logic [1:0]  flush_way;
  logic [16:0] page_words;
  logic [26:0] page_slots_left;
  logic        request;

  assign request = walking && (final_pass || dc_valid);
  assign page_slots_left = dc_slots[comp] - {access_page[16:0], 10'd0};
  assign page_words = (page_slots_left >= 27'd1024) ? 17'd256 : 17'((page_slots_left + 27'd3) >> 2);

  // The page-in commands of the walk and of the read-ahead are held in registers. The request and the
  // page, which feeds the link's write-done check and grant, are steered by the fetching flop instead
  // of a state decode. Count and buffer keep the decode, which keeps the flop's load small.
  logic [15:0] fetch_page;
  logic [8:0]  fetch_count;
  logic        page_last;          // the access is on its component's last DC page
  logic [8:0]  next_count;         // words of the page after it

  logic fetch_clock;

  clock_gate u_fetch_gate (
    .clk(clk),
    .enable(state == ACC_LOOKUP),
    .test_en(test_mode),
    .gclk(fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    if (state == ACC_LOOKUP) begin
      fetch_page <= dc_base[comp] + 16'(access_page);
      fetch_count <= 9'(page_words);
      page_last <= page_slots_left <= 27'd1024;
      next_count <= (page_slots_left >= 27'd2048) ? 9'd256 : 9'((11'(page_slots_left[9:0]) + 11'd3) >> 2);
    end
  end

  // FINAL PASS READ-AHEAD
  // Once the walk is on the newest DC page and will not come back to an older one, the next page in
  // walk order is read into the other outbound buffer, so it does not queue behind the record page-ins.
  // The odd row of an MCU row in the 4:2:0 luma grid returns to the previous page, so there the
  // read-ahead waits for an odd or the last row.
  // A next page of at most half the words of the walk's page is read under it instead, once the walk
  // has passed as many words, and the page after it goes to the other buffer. Otherwise a component
  // whose last page holds a few blocks would leave the next component's first page a few blocks to
  // arrive in.
  typedef enum logic [0:0] {AHEAD_IDLE, AHEAD_READ} ahead_state_t;
  ahead_state_t ahead_state;
  logic [1:0]  ahead_comp;         // newest page, read by the walk or ahead of it
  logic [16:0] ahead_index;
  logic        ahead_under;        // the newest page is read under the walk's page
  logic        ahead_select;       // way 2 or 3
  logic [1:0]  ahead_way;
  logic [15:0] ahead_page;
  logic [8:0]  ahead_count;
  logic [1:0]  ahead_base;         // component of the newest page
  logic [26:0] ahead_slots;
  logic [8:0]  first_count;        // words of the next component's first page
  logic        ahead_behind;       // the walk is on the page that the newest is read under
  logic        ahead_newest;
  logic        ahead_next;         // a page follows the newest in walk order
  logic [8:0]  next_words;
  logic [26:0] passed_slot;        // the walk does not come back below it
  logic [7:0]  passed_word;
  logic        under_chosen;
  logic        under_start;
  logic        ahead_start;
  logic        ahead_keep;
  logic        ahead_request;
  logic        ahead_issue;
  logic        ahead_clock;

  assign ahead_base = ahead_under ? ahead_comp : comp;
  assign ahead_slots = dc_slots[ahead_base + 2'd1];
  assign first_count = (ahead_slots >= 27'd1024) ? 9'd256 : 9'((ahead_slots + 27'd3) >> 2);
  assign ahead_behind = ahead_under && under_state != UNDER_NONE && comp == way_comp[under_host]
                        && access_page == way_page[under_host];
  assign ahead_newest = (comp == ahead_comp && access_page == ahead_index) || ahead_behind;
  assign ahead_next = !(page_last || ahead_under) || 32'(ahead_base) < 32'(frame_ncomp) - 1;
  assign next_words = page_last ? first_count : next_count;

  // An even row of the luma grid comes back to the start of its MCU row.
  assign passed_slot = (luma_grid && !row[0]) ? row_base : access_slot;
  assign passed_word = (passed_slot[26:10] == access_page) ? passed_slot[9:2] : 8'd0;

  assign under_chosen = !ahead_under && ahead_next && {next_words, 1'b0} <= {1'b0, fetch_count};
  assign under_start = final_pass && state == ACC_OFFER && ahead_state == AHEAD_IDLE && ahead_newest
                       && under_chosen && next_words <= 9'(passed_word);
  assign ahead_start = final_pass && state == ACC_OFFER && ahead_state == AHEAD_IDLE && ahead_newest
                       && ahead_next && !under_chosen && (!luma_grid || row[0] || row_last);
  assign ahead_way = {1'b1, ahead_select};

  // The walk's own lookup and fetch go first, so a read-ahead never leaves in the cycle in which the
  // walk looks for its page.
  assign ahead_request = ahead_state == AHEAD_READ && state != ACC_LOOKUP && !fetching;
  assign ahead_issue = ahead_request && read_accept;

  clock_gate u_ahead_gate (
    .clk(clk),
    .enable(walk_start || ahead_start || under_start),
    .test_en(test_mode),
    .gclk(ahead_clock)
  );

  always_ff @(posedge ahead_clock) begin
    if (walk_start) begin
      ahead_comp <= '0;
      ahead_index <= '0;
      ahead_under <= 1'b0;
    end else if (ahead_start || under_start) begin
      ahead_under <= under_start;
      ahead_select <= under_start ? way[0] : ~way[0];
      if (under_start) begin
        under_cross <= page_last;
      end
      if (page_last || ahead_under) begin
        ahead_comp <= ahead_base + 2'd1;
        ahead_index <= '0;
        ahead_page <= dc_base[ahead_base + 2'd1];
        ahead_count <= first_count;
      end else begin
        ahead_index <= access_page + 17'd1;
        ahead_page <= fetch_page + 16'd1;
        ahead_count <= next_count;
      end
    end
  end

  // A lookup that the current page does not serve takes the read-ahead over, since the walk then
  // fetches what it needs itself. A read under the walk's page is kept while the walk reads that page.
  assign ahead_keep = (hit && (hit_way != ahead_way || ahead_under)) || (filling && fill_way != ahead_way);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_state <= AHEAD_IDLE;
    end else if (clear || walk_start) begin
      ahead_state <= AHEAD_IDLE;
    end else if (ahead_start || under_start) begin
      ahead_state <= AHEAD_READ;
    end else if (ahead_issue || (state == ACC_LOOKUP && !ahead_keep)) begin
      ahead_state <= AHEAD_IDLE;
    end
  end

  always_comb begin
    read_request = fetching || ahead_request;
    read_page = fetching ? fetch_page : ahead_page;
    read_count = (state == ACC_FETCH) ? fetch_count : ahead_count;
    read_buffer = (state == ACC_FETCH) ? way : ahead_way;
    write_request = state == ACC_EVICT || (state == ACC_FLUSH && way_dirty[flush_way]
                                           && way_state[flush_way] == WAY_VALID);
    write_buffer = (state == ACC_EVICT) ? way : flush_way;
    write_page = way_dc_page[write_buffer];
    write_word = way_low[write_buffer];
    write_count = 9'(way_high[write_buffer]) - 9'(way_low[write_buffer]) + 9'd1;
    port_enable = state == ACC_READ || state == ACC_WRITE;
    port_write = state == ACC_WRITE;
    port_buffer = way;
    port_address = access_slot[9:2];
    port_wdata = word;
  end

  // lane update
  logic [63:0] merged;
  always_comb begin
    merged = buffer_rdata[way];
    for (int lane = 0; lane < 4; lane++) begin
      if (access_slot[1:0] == 2'(lane)) begin
        if (dc_refine) begin
          merged[16*lane +: 16] = merged[16*lane +: 16] | dc_value;
        end else begin
          merged[16*lane +: 16] = dc_value;
        end
      end
    end
  end

  // The event is taken in the cycle after its write, so the walker's counters do not hang off the
  // buffer port arbitration.
  assign dc_ready = state == ACC_TAKE;
  assign advance = dc_ready || (fp_valid && fp_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACC_IDLE;
      fetching <= 1'b0;
      fp_valid <= 1'b0;
      flushed <= 1'b0;
      for (int w = 0; w < 4; w++) begin
        way_state[w] <= WAY_EMPTY;
        way_dirty[w] <= 1'b0;
      end
      recent_pair[0] <= 2'd0;
      recent_pair[1] <= 2'd2;
      under_state <= UNDER_NONE;
    end else if (clear || walk_start) begin
      state <= ACC_IDLE;
      fetching <= 1'b0;
      fp_valid <= 1'b0;
      flushed <= 1'b0;
      for (int w = 0; w < 4; w++) begin
        way_state[w] <= WAY_EMPTY;
        way_dirty[w] <= 1'b0;
      end
      under_state <= UNDER_NONE;
    end else begin
      case (state)
        ACC_IDLE: begin
          if (request) begin
            state <= ACC_LOOKUP;
          end else if (flush && !walking && !flushed) begin
            state <= ACC_FLUSH;
            flush_way <= 2'd0;
          end
        end
        ACC_LOOKUP: begin
          if (hit) begin
            way <= hit_way;
            state <= ACC_READ;
          end else if (filling) begin
            way <= fill_way;
            state <= ACC_FILL;
          end else begin
            way <= victim;
            state <= acc_state_t'((way_state[victim] == WAY_VALID && way_dirty[victim]) ? ACC_EVICT : ACC_FETCH);
            fetching <= !(way_state[victim] == WAY_VALID && way_dirty[victim]);
          end
        end
        ACC_EVICT: begin
          if (write_accept) begin
            way_state[way] <= WAY_DRAIN;
            way_dirty[way] <= 1'b0;
            state <= ACC_DRAIN;
          end
        end
        ACC_DRAIN: begin
          if (way_state[way] == WAY_EMPTY) begin
            state <= ACC_FETCH;
            fetching <= 1'b1;
          end
        end
        ACC_FETCH: begin
          if (read_accept) begin
            fetching <= 1'b0;
            way_state[way] <= WAY_FILL;
            way_comp[way] <= comp;
            way_page[way] <= access_page;
            way_dc_page[way] <= fetch_page;
            way_low[way] <= access_slot[9:2];
            way_high[way] <= access_slot[9:2];
            state <= ACC_FILL;
          end
        end
        ACC_FILL: begin
          if (way_state[way] == WAY_VALID && !(under_state == UNDER_FILL && under_host == way)) begin
            state <= ACC_READ;
          end
        end
        // Page buffer data is registered at the macro and arrives a cycle after the read.
        ACC_READ: begin
          if (port_grant) begin
            state <= ACC_ARRIVE;
          end
        end
        ACC_ARRIVE: begin
          state <= ACC_MODIFY;
        end
        ACC_MODIFY: begin
          if (final_pass) begin
            fp_valid <= 1'b1;
            state <= ACC_OFFER;
          end else begin
            state <= ACC_WRITE;
          end
        end
        ACC_WRITE: begin
          if (port_grant) begin
            way_dirty[way] <= 1'b1;
            if (access_slot[9:2] < way_low[way]) begin
              way_low[way] <= access_slot[9:2];
            end
            if (access_slot[9:2] > way_high[way]) begin
              way_high[way] <= access_slot[9:2];
            end
            state <= ACC_TAKE;
          end
        end
        ACC_TAKE: begin
          state <= ACC_IDLE;
        end
        ACC_OFFER: begin
          if (fp_ready) begin
            fp_valid <= 1'b0;
            state <= ACC_IDLE;
          end
        end
        ACC_FLUSH: begin
          if (write_request) begin
            if (write_accept) begin
              way_state[flush_way] <= WAY_DRAIN;
              way_dirty[flush_way] <= 1'b0;
              flush_way <= flush_way + 2'd1;
              if (flush_way == 2'd3) begin
                state <= ACC_FLUSH_WAIT;
              end
            end
          end else begin
            flush_way <= flush_way + 2'd1;
            if (flush_way == 2'd3) begin
              state <= ACC_FLUSH_WAIT;
            end
          end
        end
        ACC_FLUSH_WAIT: begin
          if (way_state[0] != WAY_DRAIN && way_state[1] != WAY_DRAIN && way_state[2] != WAY_DRAIN
              && way_state[3] != WAY_DRAIN) begin
            flushed <= 1'b1;
            state <= ACC_IDLE;
          end
        end
        default: begin
          state <= ACC_IDLE;
          fetching <= 1'b0;
        end
      endcase

      if (ahead_issue && !ahead_under) begin
        way_state[ahead_way] <= WAY_FILL;
        way_comp[ahead_way] <= ahead_comp;
        way_page[ahead_way] <= ahead_index;
        way_dc_page[ahead_way] <= ahead_page;
      end

      // page read under the walk's page
      if (under_start) begin
        under_state <= UNDER_NONE;
      end else if (ahead_issue && ahead_under) begin
        under_state <= UNDER_FILL;
        under_way <= ahead_select;
      end else if ((ahead_issue && ahead_way == under_host) || (state == ACC_FETCH && read_accept && way == under_host)) begin
        under_state <= UNDER_NONE;
      end else if (landed_valid && landed_buffer == under_host && under_state == UNDER_FILL) begin
        under_state <= UNDER_VALID;
      end

      // link events
      for (int w = 0; w < 4; w++) begin
        if (landed_valid && landed_buffer == 2'(w) && way_state[w] == WAY_FILL) begin
          way_state[w] <= WAY_VALID;
        end
        if (release_valid && release_buffer == 2'(w) && way_state[w] == WAY_DRAIN) begin
          way_state[w] <= WAY_EMPTY;
        end
      end

      if (state == ACC_READ && port_grant) begin
        if (final_pass) begin
          recent_pair[1] <= way;
        end else begin
          recent_pair[0] <= way;
        end
      end
    end
  end

  // MODIFIED WORD AND FINAL PASS BLOCK
  logic modify_clock;

  clock_gate u_modify_gate (
    .clk(clk),
    .enable(state == ACC_MODIFY),
    .test_en(test_mode),
    .gclk(modify_clock)
  );

  always_ff @(posedge modify_clock) begin
    if (state == ACC_MODIFY) begin
      word <= merged;
      fp_dc <= buffer_rdata[way][16*access_slot[1:0] +: 16];
      fp_comp <= comp;
      fp_last <= last_block;
    end
  end

endmodule
