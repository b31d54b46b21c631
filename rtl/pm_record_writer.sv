// Places packed record words into the outbound pages and sends every finished group out.
module pm_record_writer (
  input  logic        clk,
  input  logic        rst_n,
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

  typedef enum logic [2:0] {WR_PLAN, WR_RUN, WR_SPILL, WR_HEADER, WR_OUT_HOME, WR_OUT_OVERFLOW} wr_state_t;
  wr_state_t state;

  logic [15:0] home_page;
  logic        linked;
  logic [15:0] overflow_page;
  logic [5:0]  blocks_left;
  logic [9:0]  cursor;            // first word of the record being written
  logic [3:0]  field_index;
  logic        home_held;
  logic        overflow_held;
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

  assign word_address = pk_map ? cursor : cursor + 10'd1 + 10'(field_index);
  assign word_high = word_address[8];
  assign free_any = |out_free;
  assign free_pick = out_free[0] ? 2'd2 : 2'd3;

  always_comb begin
    write_enable = 1'b0;
    write_buffer = home_buffer;
    write_address = word_address[7:0];
    write_data = pk_data;
    claim = 1'b0;
    claim_buffer = free_pick;
    case (state)
      WR_RUN: begin
        if (pk_valid) begin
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
        end
      end
      WR_SPILL: begin
        claim = !overflow_held && free_any;
      end
      WR_HEADER: begin
        write_enable = 1'b1;
        write_address = 8'd0;
        write_data = {32'd0, overflow_page, 5'd0, linked || overflow_paged, cursor};
      end
      default: begin
      end
    endcase
  end

  assign take = state == WR_RUN && pk_valid && write_enable && write_grant;
  assign pk_ready = take;
  assign plan_ready = state == WR_PLAN;
  assign page_request = state == WR_SPILL && !linked && !overflow_paged;

  // PAGE-OUT
  always_comb begin
    out_request = 1'b0;
    out_page = home_page;
    out_word = 8'd0;
    out_count = cursor[8] | cursor[9] ? 9'd256 : 9'(cursor);
    out_buffer = home_buffer;
    if (state == WR_OUT_HOME) begin
      out_request = 1'b1;
    end else if (state == WR_OUT_OVERFLOW) begin
      out_request = 1'b1;
      out_page = overflow_page;
      out_count = 9'(cursor - 10'd256);
      out_buffer = overflow_buffer;
    end
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WR_PLAN;
      home_held <= 1'b0;
      overflow_held <= 1'b0;
      overflow_paged <= 1'b0;
      group_written <= 1'b0;
    end else if (clear) begin
      state <= WR_PLAN;
      home_held <= 1'b0;
      overflow_held <= 1'b0;
      overflow_paged <= 1'b0;
      group_written <= 1'b0;
    end else begin
      group_written <= 1'b0;
      case (state)
        WR_PLAN: begin
          if (plan_valid) begin
            state <= WR_RUN;
            home_held <= 1'b0;
            overflow_held <= 1'b0;
            overflow_paged <= 1'b0;
          end
        end
        WR_RUN: begin
          if (pk_valid && word_high && !overflow_held) begin
            state <= WR_SPILL;
          end
          if (claim) begin
            home_held <= 1'b1;
          end
          if (take && pk_map && blocks_left == 6'd1) begin
            state <= WR_HEADER;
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
        WR_HEADER: begin
          if (write_grant) begin
            state <= WR_OUT_HOME;
          end
        end
        WR_OUT_HOME: begin
          if (out_accept) begin
            state <= overflow_held ? WR_OUT_OVERFLOW : WR_PLAN;
            group_written <= !overflow_held;
          end
        end
        default: begin
          if (out_accept) begin
            state <= WR_PLAN;
            group_written <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WR_PLAN && plan_valid) begin
      home_page <= plan_page;
      linked <= plan_linked;
      overflow_page <= plan_overflow_page;
      blocks_left <= plan_blocks;
      cursor <= 10'd1;
      field_index <= '0;
    end
    if (state == WR_RUN && claim) begin
      home_buffer <= free_pick;
    end
    if (state == WR_SPILL && claim) begin
      overflow_buffer <= free_pick;
    end
    if (page_request && page_grant) begin
      overflow_page <= page_number;
    end
    if (take) begin
      if (pk_map) begin
        cursor <= cursor + 10'd1 + 10'(field_index);
        field_index <= '0;
        blocks_left <= blocks_left - 6'd1;
      end else begin
        field_index <= field_index + 4'd1;
      end
    end
  end

  assign idle = state == WR_PLAN;

endmodule
