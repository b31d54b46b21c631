// Places packed record words into the outbound pages and sends every finished group out.
module pm_record_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,

  // groups in write order
  input  logic        plan_valid,
  output logic        plan_ready,
  input  logic [15:0] plan_page,
  input  logic        plan_linked,
  input  logic [15:0] plan_overflow_page,
  input  logic [5:0]  plan_blocks,

  // packer
  input  logic        pk_valid,
  output logic        pk_ready,
  input  logic [63:0] pk_data,
  input  logic        pk_map,

  // outbound page buffers
  input  logic [1:0]  out_free,
  output logic        claim,
  output logic [1:0]  claim_buffer,
  output logic        write_enable,
  output logic [1:0]  write_buffer,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,
  output logic        header_enable,
  output logic [1:0]  header_buffer,
  output logic [63:0] header_data,
  input  logic        header_grant,

  // overflow page allocation
  output logic        page_request,
  input  logic        page_grant,
  input  logic [15:0] page_number,

  // page-out
  output logic        out_request,
  input  logic        out_accept,
  output logic [15:0] out_page,
  output logic [7:0]  out_word,
  output logic [8:0]  out_count,
  output logic [1:0]  out_buffer,

  output logic        group_written,
  output logic        idle
);

  typedef enum logic [1:0] {WR_PLAN, WR_RUN, WR_SPILL} wr_state_t;
  wr_state_t state;

  logic [15:0] home_page;
  logic        linked;
  logic [15:0] overflow_page;
  logic [5:0]  blocks_left;
  logic [9:0]  cursor;            // first word of the record being written
  logic [3:0]  field_index;
  logic        home_held;
  logic        overflow_held;
  logic        home_select;       // outbound buffer 2 or 3
  logic        overflow_select;
  logic [1:0]  home_buffer;
  logic [1:0]  overflow_buffer;
  logic        overflow_paged;

  // WORD ADDRESS
  // Field words come first and go after the map's place, the map comes last and goes at the
  // record's first word.
  logic [9:0] word_address;
  logic       word_high;
  logic       free_any;
  logic [1:0] free_pick;
  logic       take;
  logic       group_end;
  logic       finisher_free;
  logic       hand_over;

  assign word_address = pk_map ? cursor : cursor + 10'd1 + 10'(field_index);
  assign word_high = word_address[8];
  assign free_any = |out_free;
  assign free_pick = out_free[0] ? 2'd2 : 2'd3;
  assign home_buffer = {1'b1, home_select};
  assign overflow_buffer = {1'b1, overflow_select};

  always_comb begin
    write_enable = 1'b0;
    write_buffer = home_buffer;
    write_address = word_address[7:0];
    write_data = pk_data;
    claim = 1'b0;
    claim_buffer = free_pick;
    if (state == WR_RUN && pk_valid) begin
      if (word_high) begin
        write_enable = overflow_held;
        write_buffer = overflow_buffer;
      end else if (home_held) begin
        write_enable = 1'b1;
      end else begin
        write_enable = free_any;
        write_buffer = free_pick;
        claim = free_any && write_grant;
      end
    end else if (state == WR_SPILL) begin
      claim = !overflow_held && free_any;
    end
  end

  // The last map word of a group hands the group to the finisher and takes the next plan in the
  // same cycle, so groups follow each other without a gap.
  assign group_end = pk_map && blocks_left == 6'd1;
  assign take = state == WR_RUN && pk_valid && write_enable && write_grant && (!group_end || finisher_free);
  assign pk_ready = take;
  assign hand_over = take && group_end;
  // The next group's plan waits in a register, so the packer handshake never reaches the sequencer.
  logic        next_valid;
  logic [15:0] next_page;
  logic        next_linked;
  logic [15:0] next_overflow_page;
  logic [5:0]  next_blocks;
  logic        load;

  assign plan_ready = !next_valid;
  assign load = next_valid && (state == WR_PLAN || hand_over);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (clear) begin
      next_valid <= 1'b0;
    end else if (plan_valid && plan_ready) begin
      next_valid <= 1'b1;
    end else if (load) begin
      next_valid <= 1'b0;
    end
  end

  logic next_plan_clock;

  clock_gate u_next_plan_gate (
    .clk(clk),
    .enable(plan_valid && plan_ready),
    .test_en(test_mode),
    .gclk(next_plan_clock)
  );

  always_ff @(posedge next_plan_clock) begin
    if (plan_valid && plan_ready) begin
      next_page <= plan_page;
      next_linked <= plan_linked;
      next_overflow_page <= plan_overflow_page;
      next_blocks <= plan_blocks;
    end
  end

  assign page_request = state == WR_SPILL && !linked && !overflow_paged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WR_PLAN;
      home_held <= 1'b0;
      overflow_held <= 1'b0;
      overflow_paged <= 1'b0;
    end else if (clear) begin
      state <= WR_PLAN;
      home_held <= 1'b0;
      overflow_held <= 1'b0;
      overflow_paged <= 1'b0;
    end else begin
      case (state)
        WR_PLAN: begin
          if (next_valid) begin
            state <= WR_RUN;
          end
        end
        WR_RUN: begin
          if (pk_valid && word_high && !overflow_held) begin
            state <= WR_SPILL;
          end
          if (claim) begin
            home_held <= 1'b1;
          end
          if (take && group_end) begin
            state <= wr_state_t'(next_valid ? WR_RUN : WR_PLAN);
          end
        end
        WR_SPILL: begin
          if (claim) begin
            overflow_held <= 1'b1;
          end
          if (page_request && page_grant) begin
            overflow_paged <= 1'b1;
          end
          if ((overflow_held || claim) && (linked || overflow_paged || page_grant)) begin
            state <= WR_RUN;
          end
        end
        default: begin
        end
      endcase
      if (load) begin
        home_held <= 1'b0;
        overflow_held <= 1'b0;
        overflow_paged <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      home_page <= next_page;
      linked <= next_linked;
      overflow_page <= next_overflow_page;
      blocks_left <= next_blocks;
      cursor <= 10'd1;
      field_index <= '0;
    end else if (take) begin
      if (pk_map) begin
        cursor <= cursor + 10'd1 + 10'(field_index);
        field_index <= '0;
        blocks_left <= blocks_left - 6'd1;
      end else begin
        field_index <= field_index + 4'd1;
      end
    end
    if (state == WR_RUN && claim) begin
      home_select <= free_pick[0];
    end
    if (state == WR_SPILL && claim) begin
      overflow_select <= free_pick[0];
    end
    if (page_request && page_grant) begin
      overflow_page <= page_number;
    end
  end

  // FINISHER
  // Writes the group's header into word 0 of its home page and requests the page-outs. A spilled
  // group sends its overflow page first. Its buffer is then free after the overflow's few beats, and
  // the next group claims it while the home page still drains.
  typedef enum logic [1:0] {FIN_IDLE, FIN_HEADER, FIN_HOME, FIN_OVERFLOW} fin_state_t;
  fin_state_t  fin_state;
  logic [15:0] fin_page;
  logic [15:0] fin_overflow_page;
  logic        fin_linked;
  logic        fin_spilled;
  logic [9:0]  fin_used;
  logic        fin_home_select;
  logic        fin_overflow_select;
  logic [1:0]  fin_home;
  logic [1:0]  fin_overflow;

  assign fin_home = {1'b1, fin_home_select};
  assign fin_overflow = {1'b1, fin_overflow_select};
  assign finisher_free = fin_state == FIN_IDLE;
  assign header_enable = fin_state == FIN_HEADER;
  assign header_buffer = fin_home;
  assign header_data = {32'd0, fin_overflow_page, 5'd0, fin_linked, fin_used};

  always_comb begin
    out_request = fin_state == FIN_HOME || fin_state == FIN_OVERFLOW;
    out_page = fin_page;
    out_word = 8'd0;
    out_count = (fin_used[9:8] != 2'd0) ? 9'd256 : 9'(fin_used);
    out_buffer = fin_home;
    if (fin_state == FIN_OVERFLOW) begin
      out_page = fin_overflow_page;
      out_count = 9'(fin_used - 10'd256);
      out_buffer = fin_overflow;
    end
  end

  // The group just ended counts the map word taken in this cycle.
  logic [9:0] end_used;
  assign end_used = cursor + 10'd1 + 10'(field_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fin_state <= FIN_IDLE;
      group_written <= 1'b0;
    end else if (clear) begin
      fin_state <= FIN_IDLE;
      group_written <= 1'b0;
    end else begin
      group_written <= 1'b0;
      case (fin_state)
        FIN_IDLE: begin
          if (take && group_end) begin
            fin_state <= FIN_HEADER;
          end
        end
        FIN_HEADER: begin
          if (header_grant) begin
            fin_state <= fin_state_t'(fin_spilled ? FIN_OVERFLOW : FIN_HOME);
          end
        end
        FIN_OVERFLOW: begin
          if (out_accept) begin
            fin_state <= FIN_HOME;
          end
        end
        default: begin
          if (out_accept) begin
            fin_state <= FIN_IDLE;
            group_written <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take && group_end) begin
      fin_page <= home_page;
      fin_overflow_page <= overflow_page;
      fin_linked <= linked || overflow_paged;
      fin_spilled <= overflow_held;
      fin_used <= end_used;
      fin_home_select <= claim ? free_pick[0] : home_select;
      fin_overflow_select <= overflow_select;
    end
  end

  assign idle = state == WR_PLAN && fin_state == FIN_IDLE && !next_valid;

endmodule
