// Image and scan sequencing, group page-ins, buffer ownership and the page pool.
module pm_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [15:0] pool_first,

  // decoder
  input  logic        frame_valid,
  input  logic [1:0]  frm_ncomp,
  input  logic        scan_valid,
  output logic        scan_ready,
  input  logic [1:0]  scan_ncomp,
  input  logic [2:0]  scan_comp_mask,
  input  logic [1:0]  scan_comp,
  input  logic [5:0]  scan_ss,
  input  logic [5:0]  scan_se,
  input  logic [3:0]  scan_ah,
  input  logic [3:0]  scan_al,
  input  logic        eoi_valid,
  output logic        eoi_ready,
  input  logic        decoder_err_valid,

  // geometry
  output logic        geometry_compute,
  input  logic        geometry_ready,
  input  logic        geometry_exhausted,
  input  logic [26:0] block_count [3],
  input  logic [15:0] home_base [3],
  input  logic [20:0] group_count [3],
  input  logic [17:0] layout_end,
  input  logic [17:0] pool_end,

  // width table
  output logic [1:0]  width_comp,
  output logic [5:0]  band_start,
  output logic [5:0]  band_end,
  output logic [3:0]  band_al,
  output logic        width_commit,

  // record reader
  output logic        unit_clear,
  output logic        refine,
  output logic        group_valid,
  input  logic        group_ready,
  output logic [1:0]  group_home,
  output logic [1:0]  group_overflow,
  output logic [5:0]  group_blocks,
  output logic        group_records,
  output logic [1:0]  group_comp,
  input  logic        group_done,
  input  logic        reader_empty,

  // record writer
  output logic        plan_valid,
  input  logic        plan_ready,
  output logic [15:0] plan_page,
  output logic        plan_linked,
  output logic [15:0] plan_overflow_page,
  output logic [5:0]  plan_blocks,
  output logic [1:0]  out_free,
  input  logic        claim,
  input  logic [1:0]  claim_buffer,
  input  logic        page_request,
  output logic        page_grant,
  output logic [15:0] page_number,
  input  logic        group_written,
  input  logic        writer_idle,

  // DC store
  output logic        dc_start_scan,
  output logic        dc_start_final,
  output logic        dc_interleaved,
  output logic [2:0]  dc_comp_mask,
  output logic [1:0]  dc_single_comp,
  output logic        dc_flush,
  input  logic        dc_walk_done,
  input  logic        dc_flushed,
  input  logic        fp_taken,
  input  logic [1:0]  fp_taken_comp,

  // page link
  output logic        read_request,
  input  logic        read_accept,
  output logic [15:0] read_page,
  output logic [7:0]  read_word,
  output logic [8:0]  read_count,
  output logic [1:0]  read_kind,
  output logic [1:0]  read_buffer,
  input  logic        header_valid,
  input  logic [63:0] header_data,
  input  logic        release_valid,
  input  logic [1:0]  release_buffer,
  output logic        halt,
  input  logic        link_idle,

  // record path
  input  logic        path_clear,
  output logic        stopping,
  output logic        discard,

  // status
  output logic        route_final,
  output logic        abort,
  output logic        busy,
  output logic        done,
  output logic        err_valid,
  output logic [3:0]  err_code,
  output logic [16:0] pool_used,
  output logic [15:0] scan_count
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_HOME = 2'd1;
  localparam logic [1:0] KIND_OVERFLOW = 2'd2;
  localparam logic [3:0] POOL_EXHAUSTED = 4'd5;

  typedef enum logic [3:0] {
    SEQ_IDLE, SEQ_FRAME, SEQ_LAYOUT, SEQ_READY, SEQ_DC, SEQ_DC_FLUSH, SEQ_AC, SEQ_FINAL,
    SEQ_END, SEQ_DRAIN, SEQ_STOP
  } seq_state_t;
  seq_state_t state;

  logic [2:0]  has_records;
  logic [17:0] next_free;
  logic        all_free;
  logic [3:0]  buffer_busy;
  logic        scan_take;
  logic        eoi_take;
  logic        pass_start;

  // PASS FIELDS
  logic [1:0]  pass_comp;          // component of the AC scan, or the one being paged in
  logic        pass_records;
  logic [20:0] writes_left;
  logic [1:0]  last_comp;

  // An AC scan starts once the inbound buffers are free. The last page-outs of the previous scan
  // may still be draining from the outbound pair, which the writer claims only when each is free.
  // DC scans and the final pass use outbound buffers for DC pages, so they wait for all four.
  assign all_free = buffer_busy == 4'b0000;
  assign scan_ready = state == SEQ_READY && (all_free || (scan_ss != 6'd0 && buffer_busy[1:0] == 2'b00));
  assign scan_take = scan_valid && scan_ready;
  assign eoi_ready = state == SEQ_READY && all_free && !scan_valid;
  assign eoi_take = eoi_valid && eoi_ready;
  assign last_comp = frm_ncomp - 2'd1;

  // READ ISSUE
  // The header of group g+1 is read before the body of group g, so a body command never waits a
  // round trip for its used-word count.
  logic [1:0]  body_comp;
  logic [20:0] bodies_left;
  logic [20:0] headers_left;
  logic [15:0] body_page;
  logic [15:0] header_page;
  logic [1:0]  header_lead;       // headers issued ahead of the bodies
  logic [1:0]  start_comp;
  logic        issue_overflow;
  logic [2:0]  header_inflight;
  // Packed, because an unpacked array whose entries have their own clock gates is read as a memory
  // with write ports on different clocks, which synthesis does not map to flip-flops.
  logic [3:0][9:0] header_used;
  logic [3:0]  header_linked;
  logic [3:0][15:0] header_overflow;
  logic [1:0]  header_tail;
  logic [1:0]  body_pointer;
  logic [1:0]  plan_pointer;
  logic [2:0]  header_count;      // arrived and not yet freed
  logic [2:0]  header_unbodied;   // arrived and not yet used by a body command
  logic [4:0]  bodies_ahead;      // bodies issued ahead of the writer's plans
  logic        reading;
  logic        comp_records;
  logic        body_more;
  logic        header_more;
  logic        header_free;
  logic        header_ahead;
  logic        header_issue;
  logic        body_issue;
  logic        overflow_issue;
  logic        blank_issue;
  logic        next_comp;
  logic [1:0]  free_in;
  logic        free_in_any;
  logic [1:0]  home_pick;
  logic [9:0]  body_used;
  logic        descriptor_room;
  logic [2:0]  groups_open;       // walked and not yet finished by the reader
  logic        overflow_fold;
  logic        body_fold;
  logic        header_release;
  logic        plan_take;

  assign reading = state == SEQ_AC || state == SEQ_FINAL;
  assign comp_records = has_records[body_comp];
  assign body_more = reading && bodies_left != 21'd0;
  assign header_more = body_more && comp_records && headers_left != 21'd0;
  assign header_free = ({1'b0, header_inflight} + {1'b0, header_count}) < 4'd4;
  assign header_ahead = header_lead == 2'd2 || headers_left == 21'd0;
  assign body_used = header_used[body_pointer];
  assign free_in = ~buffer_busy[1:0];
  assign free_in_any = |free_in;
  assign home_pick = free_in[0] ? 2'd0 : 2'd1;
  assign descriptor_room = (!group_valid || group_ready) && groups_open != 3'd4;
  assign next_comp = state == SEQ_FINAL && !body_more && !issue_overflow && body_comp != last_comp;

  // An overflow of one word (257 words in use) is paged into word 0 of the group's home buffer,
  // which a page-in never fills because the header comes by its own command. A group of 32 records
  // of 8 words then keeps one inbound buffer, and the next group's page-in overlaps its reading.
  assign overflow_fold = header_used[body_pointer - 2'd1] == 10'd257;
  assign body_fold = body_used == 10'd257;

  // The next command is chosen from the pass state and held in the request registers until the
  // link takes it, so the choice and the link's write-done check fall in different cycles.
  logic        command_valid;
  logic [1:0]  command_kind;
  logic [1:0]  command_pick;
  logic        choose;
  logic [1:0]  choose_kind;
  logic [15:0] choose_page;
  logic [7:0]  choose_word;
  logic [8:0]  choose_count;
  logic        command_taken;

  always_comb begin
    choose = 1'b0;
    blank_issue = 1'b0;
    choose_page = header_page;
    choose_word = 8'd0;
    choose_count = 9'd1;
    choose_kind = KIND_HEADER;
    if (issue_overflow) begin
      choose = free_in_any || overflow_fold;
      choose_page = header_overflow[body_pointer - 2'd1];
      choose_count = 9'(header_used[body_pointer - 2'd1] - 10'd256);
      choose_kind = KIND_OVERFLOW;
    end else if (header_more && header_lead != 2'd2 && header_free) begin
      choose = 1'b1;
    end else if (body_more && comp_records) begin
      if (header_unbodied != 3'd0 && header_ahead && free_in_any && descriptor_room) begin
        choose = 1'b1;
        choose_page = body_page;
        choose_word = 8'd1;
        choose_count = 9'((body_used[9:8] != 2'd0 ? 10'd256 : body_used) - 10'd1);
        choose_kind = KIND_HOME;
      end
    end else if (body_more && descriptor_room) begin
      blank_issue = 1'b1;
    end
    if (command_valid) begin
      choose = 1'b0;
      blank_issue = 1'b0;
    end
  end

  assign command_taken = command_valid && read_accept;
  assign read_request = command_valid;
  assign read_kind = command_kind;
  assign read_buffer = command_pick;
  assign header_issue = command_taken && command_kind == KIND_HEADER;
  assign body_issue = command_taken && command_kind == KIND_HOME;
  assign overflow_issue = command_taken && command_kind == KIND_OVERFLOW;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (pass_start || halt || (stopping && command_kind != KIND_OVERFLOW)) begin
      command_valid <= 1'b0;
    end else if (choose) begin
      command_valid <= 1'b1;
    end else if (command_taken) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      command_kind <= choose_kind;
      if (!(issue_overflow && overflow_fold)) begin
        command_pick <= home_pick;
      end
      read_page <= choose_page;
      read_word <= choose_word;
      read_count <= choose_count;
    end
  end

  // HEADERS
  // An entry is freed by the writer's plan in an AC scan and by the body command in the final
  // pass. The overflow command reads it first, because no header is issued while it waits.
  assign plan_take = plan_valid && plan_ready;
  assign header_release = (state == SEQ_FINAL) ? body_issue : (plan_take && pass_records);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_inflight <= '0;
      header_tail <= '0;
      body_pointer <= '0;
      plan_pointer <= '0;
      header_count <= '0;
      header_unbodied <= '0;
    end else if (pass_start) begin
      header_inflight <= '0;
      header_tail <= '0;
      body_pointer <= '0;
      plan_pointer <= '0;
      header_count <= '0;
      header_unbodied <= '0;
    end else begin
      header_inflight <= header_inflight + 3'(header_issue) - 3'(header_valid);
      if (header_valid) begin
        header_tail <= header_tail + 2'd1;
      end
      if (body_issue) begin
        body_pointer <= body_pointer + 2'd1;
      end
      if (plan_take && pass_records) begin
        plan_pointer <= plan_pointer + 2'd1;
      end
      header_count <= header_count + 3'(header_valid) - 3'(header_release);
      header_unbodied <= header_unbodied + 3'(header_valid) - 3'(body_issue);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_header
    logic header_clock;

    clock_gate u_header_gate (
      .clk(clk),
      .enable(header_valid && header_tail == 2'(e)),
      .test_en(test_mode),
      .gclk(header_clock)
    );

    always_ff @(posedge header_clock) begin
      if (header_valid && header_tail == 2'(e)) begin
        header_used[e] <= header_data[9:0];
        header_linked[e] <= header_data[10];
        header_overflow[e] <= header_data[31:16];
      end
    end
  end

  // GROUP COUNTERS
  // Groups are counted down and their pages counted up, so no wide compare or add sits in front of
  // the command choice.
  logic body_advance;

  assign body_advance = body_issue || (blank_issue && descriptor_room);
  assign start_comp = eoi_take ? 2'd0 : scan_comp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_comp <= '0;
      issue_overflow <= 1'b0;
      header_lead <= '0;
      bodies_ahead <= '0;
    end else if (pass_start) begin
      body_comp <= start_comp;
      issue_overflow <= 1'b0;
      header_lead <= '0;
      bodies_ahead <= '0;
    end else begin
      header_lead <= header_lead + 2'(header_issue) - 2'(body_issue);
      bodies_ahead <= bodies_ahead + 5'(body_advance) - 5'(plan_take);
      if (body_issue && body_used > 10'd256) begin
        issue_overflow <= 1'b1;
      end else if (overflow_issue) begin
        issue_overflow <= 1'b0;
      end
      if (next_comp) begin
        body_comp <= body_comp + 2'd1;
        header_lead <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      bodies_left <= group_count[start_comp];
      headers_left <= group_count[start_comp];
      body_page <= home_base[start_comp];
      header_page <= home_base[start_comp];
    end else if (next_comp) begin
      bodies_left <= group_count[body_comp + 2'd1];
      headers_left <= group_count[body_comp + 2'd1];
      body_page <= home_base[body_comp + 2'd1];
      header_page <= home_base[body_comp + 2'd1];
    end else begin
      if (header_issue) begin
        headers_left <= headers_left - 21'd1;
        header_page <= header_page + 16'd1;
      end
      if (body_advance) begin
        bodies_left <= bodies_left - 21'd1;
        body_page <= body_page + 16'd1;
      end
    end
  end

  // WALKER GROUPS
  // Each group's buffers are remembered in walk order and freed when the reader finishes it. A group
  // without records takes no buffer, so the walk is also held at four open groups, the depth of
  // these entries and of the reader's group numbers.
  logic [5:0] body_blocks;
  logic [1:0] owned_home [4];
  logic [1:0] owned_overflow [4];
  logic       owned_has_home [4];
  logic       owned_has_overflow [4];
  logic [1:0] owned_tail;
  logic [1:0] owned_head;

  assign body_blocks = (bodies_left == 21'd1 && block_count[body_comp][4:0] != 5'd0)
                       ? {1'b0, block_count[body_comp][4:0]} : 6'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      owned_tail <= '0;
      owned_head <= '0;
      groups_open <= '0;
    end else if (pass_start) begin
      group_valid <= 1'b0;
      owned_tail <= '0;
      owned_head <= '0;
      groups_open <= '0;
    end else begin
      groups_open <= groups_open + 3'(body_advance) - 3'(group_done);
      if (group_valid && group_ready) begin
        group_valid <= 1'b0;
      end
      if (body_advance) begin
        group_valid <= 1'b1;
        owned_tail <= owned_tail + 2'd1;
      end
      if (group_done) begin
        owned_head <= owned_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (body_advance) begin
      group_home <= command_pick;
      group_overflow <= body_fold ? command_pick : ~command_pick & 2'd1;
      group_blocks <= body_blocks;
      group_records <= body_issue;
      group_comp <= body_comp;
      owned_home[owned_tail] <= command_pick;
      owned_overflow[owned_tail] <= ~command_pick & 2'd1;
      owned_has_home[owned_tail] <= body_issue;
      owned_has_overflow[owned_tail] <= body_issue && body_used > 10'd257;
    end
  end

  // BUFFER OWNERSHIP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else if (unit_clear) begin
      buffer_busy <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (release_valid && release_buffer == 2'(b)) begin
          buffer_busy[b] <= 1'b0;
        end
        if (group_done && ((owned_has_home[owned_head] && owned_home[owned_head] == 2'(b))
                           || (owned_has_overflow[owned_head] && owned_overflow[owned_head] == 2'(b)))) begin
          buffer_busy[b] <= 1'b0;
        end
        if ((body_issue || overflow_issue) && command_pick == 2'(b)) begin
          buffer_busy[b] <= 1'b1;
        end
        if (claim && claim_buffer == 2'(b)) begin
          buffer_busy[b] <= 1'b1;
        end
      end
    end
  end

  assign out_free = ~buffer_busy[3:2];

  // WRITER PLANS
  logic [20:0] plans_left;

  assign plan_valid = state == SEQ_AC && plans_left != 21'd0
                      && (!pass_records || bodies_ahead != 5'd0)
                      && (!issue_overflow || bodies_ahead > 5'd1);
  assign plan_linked = pass_records && header_linked[plan_pointer];
  assign plan_overflow_page = header_overflow[plan_pointer];
  assign plan_blocks = (plans_left == 21'd1 && block_count[pass_comp][4:0] != 5'd0)
                       ? {1'b0, block_count[pass_comp][4:0]} : 6'd32;

  logic plan_clock;

  clock_gate u_plan_gate (
    .clk(clk),
    .enable(scan_take || plan_take),
    .test_en(test_mode),
    .gclk(plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    if (scan_take) begin
      plans_left <= group_count[scan_comp];
      plan_page <= home_base[scan_comp];
    end else if (plan_take) begin
      plans_left <= plans_left - 21'd1;
      plan_page <= plan_page + 16'd1;
    end
  end

  // PAGE POOL
  logic exhausted;
  assign page_grant = page_request && next_free < pool_end;
  assign page_number = next_free[15:0];
  assign exhausted = page_request && next_free >= pool_end;

  // The count follows only while an image runs, because software may write POOL_FIRST while idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_used <= '0;
    end else if (state != SEQ_IDLE) begin
      pool_used <= 17'(next_free - 18'(pool_first));
    end
  end

  // SEQUENCE
  logic error_seen;
  logic scan_end;
  logic pass_fields_clock;
  logic scan_count_clock;

  assign pass_start = scan_take || eoi_take;
  // The units are cleared one edge after the drain ends, so the link stays halted in that cycle too.
  // Otherwise a page-in that the DC store requested during the drain goes out as the block turns idle.
  assign halt = state == SEQ_DRAIN || unit_clear;
  assign stopping = state == SEQ_STOP;
  assign discard = state != SEQ_AC;
  assign geometry_compute = state == SEQ_FRAME && frame_valid;
  assign dc_flush = state == SEQ_DC_FLUSH;
  assign error_seen = decoder_err_valid || exhausted || (state == SEQ_LAYOUT && geometry_ready && geometry_exhausted);
  assign scan_end = (state == SEQ_DC_FLUSH && dc_flushed) || (state == SEQ_AC && writes_left == 21'd0 && writer_idle);

  clock_gate u_pass_fields_gate (
    .clk(clk),
    .enable(scan_take),
    .test_en(test_mode),
    .gclk(pass_fields_clock)
  );

  always_ff @(posedge pass_fields_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass_comp <= '0;
      band_start <= '0;
      band_end <= '0;
      band_al <= '0;
      dc_comp_mask <= '0;
      dc_single_comp <= '0;
    end else if (scan_take) begin
      pass_comp <= scan_comp;
      band_start <= scan_ss;
      band_end <= scan_se;
      band_al <= scan_al;
      dc_comp_mask <= scan_comp_mask;
      dc_single_comp <= scan_comp;
    end
  end

  clock_gate u_scan_count_gate (
    .clk(clk),
    .enable((state == SEQ_IDLE && start) || scan_end),
    .test_en(test_mode),
    .gclk(scan_count_clock)
  );

  always_ff @(posedge scan_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_count <= '0;
    end else if (state == SEQ_IDLE && start) begin
      scan_count <= '0;
    end else if (scan_end) begin
      scan_count <= scan_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      has_records <= '0;
      next_free <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      err_valid <= 1'b0;
      err_code <= '0;
      abort <= 1'b0;
      unit_clear <= 1'b0;
      width_commit <= 1'b0;
      pass_records <= 1'b0;
      writes_left <= '0;
      refine <= 1'b0;
      width_comp <= '0;
      dc_interleaved <= 1'b0;
      route_final <= 1'b0;
      dc_start_scan <= 1'b0;
      dc_start_final <= 1'b0;
    end else begin
      // the DC store starts a cycle after the pass fields are registered
      dc_start_scan <= scan_take && scan_ss == 6'd0;
      dc_start_final <= eoi_take;
      done <= 1'b0;
      err_valid <= 1'b0;
      abort <= 1'b0;
      unit_clear <= 1'b0;
      width_commit <= 1'b0;

      if (page_grant) begin
        next_free <= next_free + 18'd1;
      end
      if (group_written) begin
        writes_left <= writes_left - 21'd1;
      end

      case (state)
        SEQ_IDLE: begin
          if (start) begin
            state <= SEQ_FRAME;
            busy <= 1'b1;
            has_records <= '0;
            next_free <= 18'(pool_first);
            unit_clear <= 1'b1;
            route_final <= 1'b0;
          end
        end
        SEQ_FRAME: begin
          if (frame_valid) begin
            state <= SEQ_LAYOUT;
          end
        end
        SEQ_LAYOUT: begin
          if (geometry_ready && !geometry_exhausted) begin
            state <= SEQ_READY;
            next_free <= layout_end;
          end
        end
        SEQ_READY: begin
          if (scan_take) begin
            pass_records <= has_records[scan_comp];
            writes_left <= group_count[scan_comp];
            width_comp <= scan_comp;
            refine <= scan_ah != 4'd0 && scan_ss != 6'd0;
            dc_interleaved <= scan_ncomp != 2'd1;
            state <= seq_state_t'((scan_ss == 6'd0) ? SEQ_DC : SEQ_AC);
          end else if (eoi_take) begin
            route_final <= 1'b1;
            width_comp <= '0;
            refine <= 1'b0;
            state <= SEQ_FINAL;
          end
        end
        SEQ_DC: begin
          if (dc_walk_done) begin
            state <= SEQ_DC_FLUSH;
          end
        end
        SEQ_DC_FLUSH: begin
          if (dc_flushed) begin
            state <= SEQ_READY;
          end
        end
        SEQ_AC: begin
          if (writes_left == 21'd0 && writer_idle) begin
            has_records[pass_comp] <= 1'b1;
            width_commit <= 1'b1;
            state <= SEQ_READY;
          end
        end
        SEQ_FINAL: begin
          if (fp_taken && fp_taken_comp != width_comp) begin
            width_comp <= fp_taken_comp;
          end
          if (dc_walk_done && reader_empty && !body_more && !group_valid && !command_valid
              && body_comp == last_comp) begin
            state <= SEQ_END;
          end
        end
        SEQ_END: begin
          if (link_idle) begin
            done <= 1'b1;
            busy <= 1'b0;
            unit_clear <= 1'b1;
            state <= SEQ_IDLE;
          end
        end
        // An overflow with no page stops the scan after the blocks the decoder has started, so the
        // record path holds no record and no event of this image when the decoder is aborted.
        SEQ_STOP: begin
          if (path_clear || decoder_err_valid) begin
            state <= SEQ_DRAIN;
            err_valid <= 1'b1;
            err_code <= POOL_EXHAUSTED;
            abort <= 1'b1;
          end
        end
        default: begin
          if (link_idle) begin
            busy <= 1'b0;
            unit_clear <= 1'b1;
            state <= SEQ_IDLE;
          end
        end
      endcase

      if (error_seen && state != SEQ_IDLE && state != SEQ_DRAIN && state != SEQ_STOP) begin
        state <= SEQ_DRAIN;
        if (state == SEQ_AC && !decoder_err_valid) begin
          state <= SEQ_STOP;
        end else if (!decoder_err_valid) begin
          err_valid <= 1'b1;
          err_code <= POOL_EXHAUSTED;
          abort <= 1'b1;
        end
      end
    end
  end

endmodule
