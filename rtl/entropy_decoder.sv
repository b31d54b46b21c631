// Entropy decoder: markers, headers, Huffman symbols and coefficient events.
module entropy_decoder #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // STREAM
  input  logic [31:0] strm_data,
  input  logic        strm_valid,
  output logic        strm_ready,
  input  logic        start,
  output logic        busy,
  input  logic        abort,

  // FRAME
  output logic        frame_valid,
  output logic [15:0] frm_width,
  output logic [15:0] frm_height,
  output logic [1:0]  frm_ncomp,
  output logic        frm_420,

  // SCAN
  output logic        scan_valid,
  input  logic        scan_ready,
  output logic [1:0]  scan_ncomp,
  output logic [2:0]  scan_comp_mask,
  output logic [1:0]  scan_comp,
  output logic [5:0]  scan_ss,
  output logic [5:0]  scan_se,
  output logic [3:0]  scan_ah,
  output logic [3:0]  scan_al,
  output logic        eoi_valid,
  input  logic        eoi_ready,

  // DC EVENTS
  output logic        dc_valid,
  input  logic        dc_ready,
  output logic [15:0] dc_value,
  output logic        dc_refine,

  // MAPS
  input  logic        map_valid,
  output logic        map_ready,
  input  logic [63:0] map,

  // AC EVENTS
  output logic        ev_set,
  output logic [5:0]  ev_pos,
  output logic        ev_sign,
  output logic [9:0]  ev_mag,
  output logic        ev_corr,
  output logic [63:0] ev_corr_mask,
  output logic        ev_commit,
  input  logic        ev_space,

  // QUANTIZATION TABLES
  output logic        qt_req,
  output logic        qt_we,
  output logic [5:0]  qt_addr,
  output logic [63:0] qt_wdata,
  input  logic [63:0] qt_rdata,

  // ERRORS
  output logic        err_valid,
  output logic [3:0]  err_code
);

  // STREAM INPUT
  logic        stream_enable;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        second_valid;
  logic [7:0]  second_data;
  logic        parser_pop;
  logic        window_pop;
  logic        window_second_pop;
  logic        drop_word;

  ed_stream_input u_stream_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (stream_enable),
    .strm_data    (strm_data),
    .strm_valid   (strm_valid),
    .strm_ready   (strm_ready),
    .byte_pop     (parser_pop | window_pop),
    .second_pop   (window_second_pop),
    .drop_word    (drop_word),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .second_valid (second_valid),
    .second_data  (second_data)
  );

  // HEADER PARSER
  logic              entropy_active;
  logic              scan_go;
  logic              decoder_abort;
  logic              scan_done;
  logic              decoder_error;
  logic [3:0]        decoder_error_code;
  logic              parser_ram_en;
  logic              parser_ram_we;
  logic [7:0]        parser_ram_addr;
  logic [31:0]       parser_ram_wdata;
  logic              build_start;
  logic [1:0]        build_count;
  logic [2:0][2:0]   build_select;
  logic              build_done;
  logic              build_bad;
  logic [2:0]        slot_quad;
  logic [13:0]       grid_width;
  logic [13:0]       grid_height;
  logic [15:0]       restart_interval;
  logic              marker_hit;
  logic [7:0]        marker_code;

  ed_header_parser u_header_parser (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .start              (start),
    .abort              (abort),
    .busy               (busy),
    .stream_enable      (stream_enable),
    .byte_valid         (byte_valid),
    .byte_data          (byte_data),
    .byte_pop           (parser_pop),
    .drop_word          (drop_word),
    .entropy_active     (entropy_active),
    .scan_go            (scan_go),
    .decoder_abort      (decoder_abort),
    .scan_done          (scan_done),
    .marker_hit         (marker_hit),
    .marker_code        (marker_code),
    .decoder_error      (decoder_error),
    .decoder_error_code (decoder_error_code),
    .ram_en             (parser_ram_en),
    .ram_we             (parser_ram_we),
    .ram_addr           (parser_ram_addr),
    .ram_wdata          (parser_ram_wdata),
    .build_start        (build_start),
    .build_count        (build_count),
    .build_select       (build_select),
    .build_done         (build_done),
    .build_bad          (build_bad),
    .frame_valid        (frame_valid),
    .frm_width          (frm_width),
    .frm_height         (frm_height),
    .frm_ncomp          (frm_ncomp),
    .frm_420            (frm_420),
    .scan_valid         (scan_valid),
    .scan_ready         (scan_ready),
    .scan_ncomp         (scan_ncomp),
    .scan_comp_mask     (scan_comp_mask),
    .scan_comp          (scan_comp),
    .scan_ss            (scan_ss),
    .scan_se            (scan_se),
    .scan_ah            (scan_ah),
    .scan_al            (scan_al),
    .slot_quad          (slot_quad),
    .grid_width         (grid_width),
    .grid_height        (grid_height),
    .restart_interval   (restart_interval),
    .eoi_valid          (eoi_valid),
    .eoi_ready          (eoi_ready),
    .qt_req             (qt_req),
    .qt_we              (qt_we),
    .qt_addr            (qt_addr),
    .qt_wdata           (qt_wdata),
    .qt_rdata           (qt_rdata),
    .err_valid          (err_valid),
    .err_code           (err_code)
  );

  // LIMIT BUILDER
  logic                   builder_ram_en;
  logic [7:0]             builder_ram_addr;
  logic [31:0]            huffman_rdata;
  logic                   table_rotate;
  logic [15:0][16:0]      limit;
  logic [15:0][9:0]       delta;

  ed_limit_builder u_limit_builder (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (build_start),
    .table_count  (build_count),
    .table_select (build_select),
    .done         (build_done),
    .bad_table    (build_bad),
    .ram_en       (builder_ram_en),
    .ram_addr     (builder_ram_addr),
    .ram_rdata    (huffman_rdata),
    .rotate       (table_rotate),
    .limit        (limit),
    .delta        (delta)
  );

  // BIT WINDOW
  logic        window_active;
  logic        seek;
  logic        flush;
  logic        resume;
  logic [5:0]  consume_rest;
  logic        code_take;
  logic [15:0] code_first;
  logic [31:0] window;
  logic [15:0] window_low;
  logic [6:0]  fill;
  logic        bits_16;
  logic        bits_32;
  logic        real_low;
  logic        overrun;

  assign window_active = entropy_active & ~decoder_abort & ~abort;

  ed_bit_window #(
    .LANES(LANES)
  ) u_bit_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .active       (window_active),
    .seek         (seek),
    .flush        (flush),
    .resume       (resume),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .second_valid (second_valid),
    .second_data  (second_data),
    .byte_pop     (window_pop),
    .second_pop   (window_second_pop),
    .consume_rest (consume_rest),
    .code_take    (code_take),
    .code_first   (code_first),
    .window       (window),
    .window_low   (window_low),
    .fill         (fill),
    .bits_16      (bits_16),
    .bits_32      (bits_32),
    .real_low     (real_low),
    .marker_hit   (marker_hit),
    .marker_code  (marker_code),
    .overrun      (overrun)
  );

  // REFINEMENT SYMBOL CACHE
  // With more than 4 lanes, the first 32 symbol values of the AC table written last are mirrored in
  // flops as the parser writes them. A table's words are written from its first, so a write of a
  // first word retags the cache.
  logic [7:0][31:0] cache_words;
  logic [7:0]       cache_ready;       // word mirrors the scan's AC table
  logic [7:0]       cache_base;        // table's first symbol word in the lookup

  if (LANES > 4) begin : g_symbol_cache
    logic [1:0] cache_table;
    logic [1:0] scan_table;
    logic [7:0] cache_valid;
    logic [3:0] table_hit;
    logic [3:0][2:0] table_word;

    always_comb begin
      for (int id = 0; id < 4; id++) begin
        table_hit[id] = (parser_ram_addr >= 8'(44 + 41 * id)) & (parser_ram_addr < 8'(52 + 41 * id));
        table_word[id] = 3'(parser_ram_addr - 8'(44 + 41 * id));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cache_table <= 2'd0;
        cache_valid <= 8'd0;
        scan_table <= 2'd0;
      end else begin
        if (build_start & build_select[0][2]) begin
          scan_table <= build_select[0][1:0];
        end

        if (parser_ram_en & parser_ram_we) begin
          for (int id = 0; id < 4; id++) begin
            if (table_hit[id] & (table_word[id] == 3'd0)) begin
              cache_table <= 2'(id);
              cache_valid <= 8'b0000_0001;
            end else if (table_hit[id] & (cache_table == 2'(id))) begin
              cache_valid[table_word[id]] <= 1'b1;
            end
          end
        end
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_cache_word
      logic write;
      logic word_clock;

      always_comb begin
        write = 1'b0;

        for (int id = 0; id < 4; id++) begin
          write = write | (parser_ram_en & parser_ram_we & table_hit[id] & (table_word[id] == 3'(k)) &
                           ((k == 0) | (cache_table == 2'(id))));
        end
      end

      clock_gate u_word_gate (
        .clk(clk),
        .enable(write),
        .test_en(test_mode),
        .gclk(word_clock)
      );

      always_ff @(posedge word_clock) begin
        if (write) begin
          cache_words[k] <= parser_ram_wdata;
        end
      end
    end

    assign cache_ready = cache_valid & {8{cache_table == scan_table}};
    assign cache_base = 8'd44 + 8'd41 * {6'd0, cache_table};
  end else begin : g_no_symbol_cache
    assign cache_words = '0;
    assign cache_ready = 8'd0;
    assign cache_base = 8'd0;
  end

  // SCAN DECODER
  logic        decoder_ram_en;
  logic [7:0]  decoder_ram_addr;

  ed_scan_decoder #(
    .LANES(LANES)
  ) u_scan_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_go          (scan_go),
    .abort            (decoder_abort | abort),
    .scan_ncomp       (scan_ncomp),
    .slot_quad        (slot_quad),
    .grid_width       (grid_width),
    .grid_height      (grid_height),
    .restart_interval (restart_interval),
    .scan_ss          (scan_ss),
    .scan_se          (scan_se),
    .scan_ah          (scan_ah),
    .scan_al          (scan_al),
    .limit            (limit),
    .delta            (delta),
    .table_rotate     (table_rotate),
    .ram_en           (decoder_ram_en),
    .ram_addr         (decoder_ram_addr),
    .ram_rdata        (huffman_rdata),
    .window           (window),
    .window_low       (window_low),
    .fill             (fill),
    .cache_words      (cache_words),
    .cache_ready      (cache_ready),
    .cache_base       (cache_base),
    .bits_16          (bits_16),
    .bits_32          (bits_32),
    .real_low         (real_low),
    .marker_hit       (marker_hit),
    .marker_code      (marker_code),
    .overrun          (overrun),
    .consume_rest     (consume_rest),
    .code_take        (code_take),
    .code_first       (code_first),
    .seek             (seek),
    .flush            (flush),
    .resume           (resume),
    .scan_done        (scan_done),
    .error            (decoder_error),
    .error_code       (decoder_error_code),
    .dc_valid         (dc_valid),
    .dc_ready         (dc_ready),
    .dc_value         (dc_value),
    .dc_refine        (dc_refine),
    .map_valid        (map_valid),
    .map_ready        (map_ready),
    .map              (map),
    .ev_set           (ev_set),
    .ev_pos           (ev_pos),
    .ev_sign          (ev_sign),
    .ev_mag           (ev_mag),
    .ev_corr          (ev_corr),
    .ev_corr_mask     (ev_corr_mask),
    .ev_commit        (ev_commit),
    .ev_space         (ev_space)
  );

  // HUFFMAN LOOKUP
  // The parser, the limit builder and the scan decoder use the RAM in separate
  // phases of a decode, so their ports are merged without arbitration. The
  // decoder's address is late, so it passes a single multiplexer.
  logic        huffman_en;
  logic        huffman_we;
  logic [7:0]  huffman_addr;

  always_comb begin
    huffman_en = parser_ram_en | builder_ram_en | decoder_ram_en;
    huffman_we = parser_ram_en & parser_ram_we;

    if (decoder_ram_en) begin
      huffman_addr = decoder_ram_addr;
    end else if (parser_ram_en) begin
      huffman_addr = parser_ram_addr;
    end else begin
      huffman_addr = builder_ram_addr;
    end
  end

  sram_1p_256x32 u_huffman (
    .clk   (clk),
    .en    (huffman_en),
    .we    (huffman_we),
    .addr  (huffman_addr),
    .wdata (parser_ram_wdata),
    .rdata (huffman_rdata)
  );

endmodule
