// Marker and header parser that sequences frames, tables, scans and errors.
module ed_header_parser (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              start,
  input  logic              abort,
  output logic              busy,
  output logic              stream_enable,

  // byte stream
  input  logic              byte_valid,
  input  logic [7:0]        byte_data,
  output logic              byte_pop,
  output logic              drop_word,

  // entropy-coded data
  output logic              entropy_active,
  output logic              scan_go,
  output logic              decoder_abort,
  input  logic              scan_done,
  input  logic              marker_hit,
  input  logic [7:0]        marker_code,
  input  logic              decoder_error,
  input  logic [3:0]        decoder_error_code,

  // Huffman table writes
  output logic              ram_en,
  output logic              ram_we,
  output logic [7:0]        ram_addr,
  output logic [31:0]       ram_wdata,

  // limit build
  output logic              build_start,
  output logic [1:0]        build_count,
  output logic [2:0][2:0]   build_select,
  input  logic              build_done,
  input  logic              build_bad,

  // frame
  output logic              frame_valid,
  output logic [15:0]       frm_width,
  output logic [15:0]       frm_height,
  output logic [1:0]        frm_ncomp,
  output logic              frm_420,

  // scan
  output logic              scan_valid,
  input  logic              scan_ready,
  output logic [1:0]        scan_ncomp,
  output logic [2:0]        scan_comp_mask,
  output logic [1:0]        scan_comp,
  output logic [5:0]        scan_ss,
  output logic [5:0]        scan_se,
  output logic [3:0]        scan_ah,
  output logic [3:0]        scan_al,
  output logic [2:0]        slot_quad,
  output logic [13:0]       grid_width,
  output logic [13:0]       grid_height,
  output logic [15:0]       restart_interval,

  output logic              eoi_valid,
  input  logic              eoi_ready,

  // quantization tables
  output logic              qt_req,
  output logic              qt_we,
  output logic [5:0]        qt_addr,
  output logic [63:0]       qt_wdata,
  input  logic [63:0]       qt_rdata,

  output logic              err_valid,
  output logic [3:0]        err_code
);

  localparam logic [3:0] BAD_MARKER = 4'd1;
  localparam logic [3:0] UNSUPPORTED = 4'd3;
  localparam logic [3:0] BAD_TABLE = 4'd6;

  typedef enum logic [4:0] {
    P_IDLE,
    P_SOI_FF,
    P_SOI_CODE,
    P_MARKER_FF,
    P_MARKER_CODE,
    P_LENGTH_HIGH,
    P_LENGTH_LOW,
    P_SKIP,
    P_SOF,
    P_SOF_CHECK,
    P_DHT_CLASS,
    P_DHT_COUNT,
    P_DHT_SYMBOL,
    P_DQT_SELECT,
    P_DQT_ENTRY,
    P_DRI,
    P_DRI_CHECK,
    P_SOS,
    P_SOS_CHECK,
    P_COPY,
    P_OFFER,
    P_ENTROPY,
    P_EOI,
    P_DRAIN,
    P_DRAIN_FF
  } state_t;

  typedef enum logic [2:0] {
    K_SKIP,
    K_SOF,
    K_DHT,
    K_DQT,
    K_DRI,
    K_SOS
  } kind_t;

  state_t       state;
  kind_t        kind;
  logic         soi_taken;
  logic         frame_seen;
  logic [15:0]  remaining;
  logic [7:0]   body_count;
  logic [1:0]   field;
  logic [1:0]   item;

  // frame fields
  logic [7:0]        precision;
  logic [1:0]        frame_components;
  logic [7:0]        frame_count_raw;
  logic [2:0][7:0]   component_id;
  logic [2:0][7:0]   component_sampling;
  logic [2:0][3:0]   component_table;

  // scan fields
  logic [2:0][1:0]   slot_component;
  logic [2:0][3:0]   slot_dc_table;
  logic [3:0]        ac_table;
  logic [7:0]        scan_count_raw;
  logic [7:0]        ss_raw;
  logic [7:0]        se_raw;
  logic [3:0]        ah_raw;
  logic [3:0]        al_raw;
  logic              component_unknown;
  logic              component_order;
  logic [2:0]        copied;

  // table state
  logic [3:0]   dc_defined;
  logic [3:0]   ac_defined;
  logic [3:0]   quantization_defined;
  logic [2:0]   huffman_table;
  logic [7:0]   symbol_total;
  logic [7:0]   symbol_number;
  logic [5:0]   entry_number;
  logic [1:0]   quantization_table;

  // copy and offer
  logic [1:0]   copy_slot;
  logic [2:0]   copy_word;
  logic [1:0]   copy_phase;
  logic         scan_taken;
  logic         limits_built;
  logic         limits_bad;

  logic         byte_in;
  logic         last_byte;

  // BYTE CONSUMPTION
  always_comb begin
    case (state)
      P_SOI_FF, P_SOI_CODE, P_MARKER_FF, P_MARKER_CODE, P_LENGTH_HIGH, P_LENGTH_LOW, P_SKIP, P_SOF,
      P_DHT_CLASS, P_DHT_COUNT, P_DHT_SYMBOL, P_DQT_SELECT, P_DQT_ENTRY, P_DRI, P_SOS,
      P_DRAIN, P_DRAIN_FF: begin
        byte_pop = byte_valid;
      end

      default: begin
        byte_pop = 1'b0;
      end
    endcase
  end

  assign byte_in = byte_pop;
  assign last_byte = (remaining == 16'd1);

  assign busy = (state != P_IDLE);
  // The bit window holds an EOI that it has caught until the scan is done, and the stream
  // stops from the catch on, because the next word belongs to the next image.
  assign stream_enable = (state != P_IDLE) & (state != P_EOI) & ~((state == P_ENTROPY) & marker_hit & (marker_code == 8'hD9));
  assign eoi_valid = (state == P_EOI);
  assign drop_word = (state == P_EOI) & eoi_ready;

  // MARKER DISPATCH
  logic        dispatch_error;
  logic [3:0]  dispatch_code;
  logic        dispatch_segment;
  kind_t       dispatch_kind;
  logic        dispatch_eoi;
  logic [7:0]  dispatch_marker;

  assign dispatch_marker = (state == P_ENTROPY) ? marker_code : byte_data;

  always_comb begin
    dispatch_error = 1'b0;
    dispatch_code = BAD_MARKER;
    dispatch_segment = 1'b0;
    dispatch_kind = K_SKIP;
    dispatch_eoi = 1'b0;

    case (dispatch_marker)
      8'hC2: begin
        dispatch_segment = ~frame_seen;
        dispatch_error = frame_seen;
        dispatch_kind = K_SOF;
      end

      8'hC4: begin
        dispatch_segment = 1'b1;
        dispatch_kind = K_DHT;
      end

      8'hDB: begin
        dispatch_segment = 1'b1;
        dispatch_kind = K_DQT;
      end

      8'hDD: begin
        dispatch_segment = 1'b1;
        dispatch_kind = K_DRI;
      end

      8'hDA: begin
        dispatch_segment = frame_seen;
        dispatch_error = ~frame_seen;
        dispatch_kind = K_SOS;
      end

      8'hD9: begin
        dispatch_eoi = frame_seen;
        dispatch_error = ~frame_seen;
      end

      8'hC0, 8'hC1, 8'hC3, 8'hC5, 8'hC6, 8'hC7, 8'hC8, 8'hC9, 8'hCA, 8'hCB, 8'hCC, 8'hCD, 8'hCE,
      8'hCF, 8'hDC, 8'hDE, 8'hDF: begin
        dispatch_error = 1'b1;
        dispatch_code = UNSUPPORTED;
      end

      default: begin
        if ((dispatch_marker[7:4] == 4'hE) | (dispatch_marker == 8'hFE)) begin
          dispatch_segment = 1'b1;
          dispatch_kind = K_SKIP;
        end else begin
          dispatch_error = 1'b1;
        end
      end
    endcase
  end

  // GATHERED WORDS
  logic [1:0]  word_lane;
  logic [7:0]  symbol_base;

  assign word_lane = (state == P_DHT_COUNT) ? body_count[1:0] : symbol_number[1:0];

  assign symbol_base = huffman_table[2] ? (8'd44 + 8'd41 * {6'd0, huffman_table[1:0]}) : (8'd32 + 8'd3 * {6'd0, huffman_table[1:0]});

  // SCAN COMPONENT LOOKUP
  logic        lookup_found;
  logic [1:0]  lookup_index;

  always_comb begin
    lookup_found = 1'b0;
    lookup_index = 2'd0;

    for (int c = 2; c >= 0; c--) begin
      if ((c < frame_components) & (component_id[c] == byte_data)) begin
        lookup_found = 1'b1;
        lookup_index = c[1:0];
      end
    end
  end

  // FRAME CHECK
  logic       sampling_444;
  logic       sampling_420;
  logic       sampling_single;
  logic       frame_ok;
  logic       tables_in_range;

  logic       chroma_single;
  logic       luma_horizontal_ok;
  logic       luma_vertical_ok;
  logic       size_ok;

  assign chroma_single = (component_sampling[1] == 8'h11) & (component_sampling[2] == 8'h11);
  assign sampling_444 = (component_sampling[0] == 8'h11) & chroma_single;
  assign sampling_420 = (component_sampling[0] == 8'h22) & chroma_single;
  assign luma_horizontal_ok = (component_sampling[0][7:4] != 4'd0) & (component_sampling[0][7:4] <= 4'd4);
  assign luma_vertical_ok = (component_sampling[0][3:0] != 4'd0) & (component_sampling[0][3:0] <= 4'd4);
  assign sampling_single = luma_horizontal_ok & luma_vertical_ok;
  assign tables_in_range = (component_table[0] <= 4'd3) & ((frame_components == 2'd1) | ((component_table[1] <= 4'd3) & (component_table[2] <= 4'd3)));
  assign size_ok = (precision == 8'd8) & (frm_width != 16'd0) & (frm_height != 16'd0);
  assign frame_ok = size_ok & tables_in_range & ((frame_components == 2'd1) ? sampling_single : (sampling_444 | sampling_420));

  // TABLE NUMBERS
  logic [2:0][1:0] slot_dc_id;
  logic [2:0][1:0] component_quantization;

  for (genvar j = 0; j < 3; j++) begin : g_table_number
    assign slot_dc_id[j] = slot_dc_table[j][1:0];
    assign component_quantization[j] = component_table[j][1:0];
  end

  // SCAN CHECK
  logic       scan_values_ok;
  logic       scan_tables_ok;
  logic       dc_first_scan;
  logic       ac_scan;
  logic [2:0] scan_slot_valid;
  logic [1:0] scan_slots;

  assign scan_slots = scan_count_raw[1:0];
  assign dc_first_scan = (ss_raw == 8'd0) & (ah_raw == 4'd0);
  assign ac_scan = (ss_raw != 8'd0);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      scan_slot_valid[j] = (j < scan_slots);
    end
  end

  always_comb begin
    scan_values_ok = ~component_unknown & ~component_order & (al_raw <= 4'd9);

    if (ss_raw == 8'd0) begin
      scan_values_ok = scan_values_ok & (se_raw == 8'd0);
    end else begin
      scan_values_ok = scan_values_ok & (se_raw >= ss_raw) & (se_raw <= 8'd63) & (scan_slots == 2'd1);
    end

    if (ah_raw != 4'd0) begin
      scan_values_ok = scan_values_ok & (ah_raw == al_raw + 4'd1);
    end

    scan_tables_ok = 1'b1;

    for (int j = 0; j < 3; j++) begin
      if (scan_slot_valid[j]) begin
        if (dc_first_scan & ((slot_dc_table[j] > 4'd3) | ~dc_defined[slot_dc_id[j]])) begin
          scan_tables_ok = 1'b0;
        end

        if (~copied[slot_component[j]] & ~quantization_defined[component_quantization[slot_component[j]]]) begin
          scan_tables_ok = 1'b0;
        end
      end
    end

    if (ac_scan & ((ac_table > 4'd3) | ~ac_defined[ac_table[1:0]])) begin
      scan_tables_ok = 1'b0;
    end
  end

  // SCAN COMPONENT MASK
  logic [2:0] slot_mask;

  always_comb begin
    slot_mask = 3'b000;

    for (int j = 0; j < 3; j++) begin
      if (scan_slot_valid[j]) begin
        slot_mask[slot_component[j]] = 1'b1;
      end
    end
  end

  // GEOMETRY
  logic [13:0] luma_width;
  logic [13:0] luma_height;
  logic [13:0] chroma_width;
  logic [13:0] chroma_height;
  logic        half_grid;

  assign luma_width = 14'(({1'b0, frm_width} + 17'd7) >> 3);
  assign luma_height = 14'(({1'b0, frm_height} + 17'd7) >> 3);
  assign chroma_width = 14'(({1'b0, frm_width} + 17'd15) >> 4);
  assign chroma_height = 14'(({1'b0, frm_height} + 17'd15) >> 4);
  assign half_grid = frm_420 & ((scan_slots != 2'd1) | (slot_component[0] != 2'd0));

  // FIELD LOADS
  logic sof_byte;
  logic component_field;
  logic table_byte;
  logic entry_byte;
  logic copy_write;
  logic dri_byte;
  logic sos_byte;
  logic scan_field_byte;
  logic scan_offer;

  assign sof_byte = (state == P_SOF) & byte_in;
  assign component_field = (body_count > 8'd5);
  assign table_byte = ((state == P_DHT_COUNT) | (state == P_DHT_SYMBOL)) & byte_in;
  assign entry_byte = (state == P_DQT_ENTRY) & byte_in;
  assign copy_write = (state == P_COPY) & (copy_slot < scan_slots) & ~copied[slot_component[copy_slot]] & (copy_phase == 2'd2);
  assign dri_byte = (state == P_DRI) & byte_in;
  assign sos_byte = (state == P_SOS) & byte_in;
  assign scan_field_byte = sos_byte & (body_count != 8'd0) & (item >= scan_slots);
  assign scan_offer = (state == P_OFFER) & ~scan_valid & ~scan_taken & scan_ready;

  // The bit window starts in the cycle that commits the scan, a cycle ahead of the scan decoder, so
  // that the first code finds its 32 bits as the decoder starts.
  logic scan_start;

  assign scan_start = (state == P_OFFER) & ~limits_bad & ~build_bad & (scan_taken | (scan_valid & scan_ready)) & (limits_built | build_done);
  assign entropy_active = (state == P_ENTROPY) | scan_start;

  // An AC scan names its one table before Ss, so its build starts at a nonzero Ss byte and runs while
  // the rest of the header is read and checked. Only a defined table is built this early, because an
  // undefined one reads counts that were never written.
  logic ac_build_early;

  assign ac_build_early = scan_field_byte & (field == 2'd0) & (body_count == {5'd0, scan_slots, 1'b1}) & (byte_data != 8'd0) & (ac_table <= 4'd3) & ac_defined[ac_table[1:0]];

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= P_IDLE;
      kind <= K_SKIP;
      soi_taken <= 1'b0;
      frame_seen <= 1'b0;
      remaining <= 16'd0;
      field <= 2'd0;
      item <= 2'd0;
      copied <= 3'd0;
      dc_defined <= 4'd0;
      ac_defined <= 4'd0;
      quantization_defined <= 4'd0;
      frame_valid <= 1'b0;
      scan_valid <= 1'b0;
      scan_go <= 1'b0;
      build_start <= 1'b0;
      scan_taken <= 1'b0;
      limits_built <= 1'b0;
      limits_bad <= 1'b0;
      decoder_abort <= 1'b0;
      err_valid <= 1'b0;
      err_code <= 4'd0;
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      qt_req <= 1'b0;
      qt_we <= 1'b0;
      copy_slot <= 2'd0;
      copy_word <= 3'd0;
      copy_phase <= 2'd0;
      frm_ncomp <= 2'd0;
      frm_420 <= 1'b0;
    end else begin : parse
      logic       fault;
      logic [3:0] fault_code;

      fault = 1'b0;
      fault_code = BAD_MARKER;
      frame_valid <= 1'b0;
      scan_go <= 1'b0;
      build_start <= 1'b0;
      decoder_abort <= 1'b0;
      err_valid <= 1'b0;
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      qt_req <= 1'b0;
      qt_we <= 1'b0;

      if (build_done) begin
        limits_built <= 1'b1;
      end

      if (build_bad) begin
        limits_bad <= 1'b1;
      end

      if (byte_in & ~last_byte) begin
        remaining <= remaining - 16'd1;
      end else if (byte_in) begin
        remaining <= 16'd0;
      end

      case (state)
        P_IDLE: begin
          // START counts only here, as in the page manager, so the two units
          // always begin the same image.
          if (start) begin
            frame_seen <= 1'b0;
            copied <= 3'd0;
            dc_defined <= 4'd0;
            ac_defined <= 4'd0;
            quantization_defined <= 4'd0;
            soi_taken <= 1'b0;

            if (soi_taken) begin
              state <= P_MARKER_FF;
            end else begin
              state <= P_SOI_FF;
            end
          end
        end

        P_SOI_FF: begin
          if (byte_in) begin
            fault = (byte_data != 8'hFF);
            state <= P_SOI_CODE;
          end
        end

        P_SOI_CODE: begin
          if (byte_in) begin
            fault = (byte_data != 8'hD8);
            state <= P_MARKER_FF;
          end
        end

        P_MARKER_FF: begin
          if (byte_in) begin
            fault = (byte_data != 8'hFF);
            state <= P_MARKER_CODE;
          end
        end

        P_MARKER_CODE, P_ENTROPY: begin
          if (((state == P_MARKER_CODE) & byte_in & (byte_data != 8'hFF)) | ((state == P_ENTROPY) & scan_done)) begin
            fault = dispatch_error;
            fault_code = dispatch_code;
            kind <= dispatch_kind;

            if (dispatch_segment) begin
              state <= P_LENGTH_HIGH;
            end else if (dispatch_eoi) begin
              state <= P_EOI;
            end
          end

          if ((state == P_ENTROPY) & decoder_error) begin
            fault = 1'b1;
            fault_code = decoder_error_code;
          end
        end

        P_LENGTH_HIGH: begin
          if (byte_in) begin
            remaining[15:8] <= byte_data;
            state <= P_LENGTH_LOW;
          end
        end

        P_LENGTH_LOW: begin
          if (byte_in) begin : length_low
            logic [15:0] length;

            length = {remaining[15:8], byte_data};
            remaining <= length - 16'd2;
            field <= 2'd0;
            item <= 2'd0;
            component_unknown <= 1'b0;
            component_order <= 1'b0;

            if (length < 16'd2) begin
              fault = 1'b1;
            end else if (length == 16'd2) begin
              fault = (kind != K_SKIP);
              state <= P_MARKER_FF;
            end else begin
              case (kind)
                K_SOF: state <= P_SOF;
                K_DHT: state <= P_DHT_CLASS;
                K_DQT: state <= P_DQT_SELECT;
                K_DRI: state <= P_DRI;
                K_SOS: state <= P_SOS;
                default: state <= P_SKIP;
              endcase
            end
          end
        end

        P_SKIP: begin
          if (byte_in & last_byte) begin
            state <= P_MARKER_FF;
          end
        end

        // FRAME HEADER
        P_SOF: begin
          if (byte_in) begin
            if ((body_count == 8'd5) & (byte_data != 8'd1) & (byte_data != 8'd3)) begin
              fault = 1'b1;
              fault_code = UNSUPPORTED;
            end

            if (component_field) begin
              if ((item < frame_components) & (field >= 2'd2)) begin
                component_table[item] <= byte_data[3:0] | {byte_data[7:4] != 4'd0, 3'b000};
              end

              if (field == 2'd2) begin
                field <= 2'd0;
                item <= item + 2'd1;
              end else begin
                field <= field + 2'd1;
              end
            end

            if (last_byte) begin
              state <= P_SOF_CHECK;
            end
          end
        end

        P_SOF_CHECK: begin
          if (body_count != 8'd6 + 8'd3 * frame_count_raw) begin
            fault = 1'b1;
          end else if (!frame_ok) begin
            fault = 1'b1;
            fault_code = UNSUPPORTED;
          end else begin
            frame_seen <= 1'b1;
            frame_valid <= 1'b1;
            frm_ncomp <= frame_components;
            frm_420 <= (frame_components == 2'd3) & sampling_420;
            state <= P_MARKER_FF;
          end
        end

        // HUFFMAN TABLES
        P_DHT_CLASS: begin
          if (byte_in) begin
            huffman_table <= {byte_data[4], byte_data[1:0]};
            state <= P_DHT_COUNT;

            if ((byte_data[7:4] > 4'd1) | (byte_data[3:0] > 4'd3) | last_byte) begin
              fault = 1'b1;
              fault_code = BAD_TABLE;
            end
          end
        end

        P_DHT_COUNT: begin
          if (byte_in) begin : count_byte
            logic [8:0] total;

            total = {1'b0, symbol_total} + {1'b0, byte_data};

            if (body_count[1:0] == 2'd3) begin
              ram_en <= 1'b1;
              ram_we <= 1'b1;
              ram_addr <= {3'b000, huffman_table, body_count[3:2]};
            end

            if (body_count == 8'd15) begin
              if (total > (huffman_table[2] ? 9'd162 : 9'd12)) begin
                fault = 1'b1;
                fault_code = BAD_TABLE;
              end else if (total == 9'd0) begin
                if (huffman_table[2]) begin
                  ac_defined[huffman_table[1:0]] <= 1'b1;
                end else begin
                  dc_defined[huffman_table[1:0]] <= 1'b1;
                end

                if (last_byte) begin
                  state <= P_MARKER_FF;
                end else begin
                  state <= P_DHT_CLASS;
                end
              end else if (last_byte) begin
                fault = 1'b1;
                fault_code = BAD_TABLE;
              end else begin
                state <= P_DHT_SYMBOL;
              end
            end else if (last_byte) begin
              fault = 1'b1;
              fault_code = BAD_TABLE;
            end
          end
        end

        P_DHT_SYMBOL: begin
          if (byte_in) begin : symbol_byte
            logic final_symbol;

            final_symbol = (symbol_number + 8'd1 == symbol_total);

            if ((symbol_number[1:0] == 2'd3) | final_symbol) begin
              ram_en <= 1'b1;
              ram_we <= 1'b1;
              ram_addr <= symbol_base + {2'b00, symbol_number[7:2]};
            end

            if (~huffman_table[2] & (byte_data > 8'd11)) begin
              fault = 1'b1;
              fault_code = BAD_TABLE;
            end else if (final_symbol) begin
              if (huffman_table[2]) begin
                ac_defined[huffman_table[1:0]] <= 1'b1;
              end else begin
                dc_defined[huffman_table[1:0]] <= 1'b1;
              end


              if (last_byte) begin
                state <= P_MARKER_FF;
              end else begin
                state <= P_DHT_CLASS;
              end
            end else if (last_byte) begin
              fault = 1'b1;
              fault_code = BAD_TABLE;
            end
          end
        end

        // QUANTIZATION TABLES
        P_DQT_SELECT: begin
          if (byte_in) begin
            quantization_table <= byte_data[1:0];
            entry_number <= 6'd0;
            state <= P_DQT_ENTRY;

            if ((byte_data[7:4] != 4'd0) | (byte_data[3:0] > 4'd3) | last_byte) begin
              fault = 1'b1;
              fault_code = BAD_TABLE;
            end
          end
        end

        P_DQT_ENTRY: begin
          if (byte_in) begin
            entry_number <= entry_number + 6'd1;

            if (entry_number[2:0] == 3'd7) begin
              qt_req <= 1'b1;
              qt_we <= 1'b1;
              qt_addr <= {1'b0, quantization_table, entry_number[5:3]};
            end

            if (entry_number == 6'd63) begin
              quantization_defined[quantization_table] <= 1'b1;

              if (last_byte) begin
                state <= P_MARKER_FF;
              end else begin
                state <= P_DQT_SELECT;
              end
            end else if (last_byte) begin
              fault = 1'b1;
              fault_code = BAD_TABLE;
            end
          end
        end

        // RESTART INTERVAL
        P_DRI: begin
          if (byte_in) begin
            if (last_byte) begin
              state <= P_DRI_CHECK;
            end
          end
        end

        P_DRI_CHECK: begin
          fault = (body_count != 8'd2);
          state <= P_MARKER_FF;
        end

        // SCAN HEADER
        P_SOS: begin
          if (byte_in) begin
            if (body_count == 8'd0) begin
              if ((byte_data == 8'd0) | (byte_data > {6'd0, frame_components})) begin
                fault = 1'b1;
                fault_code = UNSUPPORTED;
              end
            end else if (item < scan_slots) begin
              if (field == 2'd0) begin
                slot_component[item] <= lookup_index;
                component_unknown <= component_unknown | ~lookup_found;

                if ((item != 2'd0) & (lookup_index <= slot_component[item - 2'd1])) begin
                  component_order <= 1'b1;
                end

                field <= 2'd1;
              end else begin
                slot_dc_table[item] <= byte_data[7:4];

                if (item == 2'd0) begin
                  ac_table <= byte_data[3:0];
                end

                field <= 2'd0;
                item <= item + 2'd1;
              end
            end else begin
              field <= field + 2'd1;
            end

            if (ac_build_early) begin
              build_select <= {3{1'b1, ac_table[1:0]}};
              build_count <= 2'd1;
              build_start <= 1'b1;
              limits_built <= 1'b0;
              limits_bad <= 1'b0;
            end

            if (last_byte) begin
              state <= P_SOS_CHECK;
            end
          end
        end

        P_SOS_CHECK: begin
          if (body_count != 8'd4 + {5'd0, scan_slots, 1'b0}) begin
            fault = 1'b1;
          end else if (!scan_values_ok) begin
            fault = 1'b1;
            fault_code = UNSUPPORTED;
          end else if (!scan_tables_ok) begin
            fault = 1'b1;
            fault_code = BAD_TABLE;
          end else begin
            grid_width <= half_grid ? chroma_width : luma_width;
            grid_height <= half_grid ? chroma_height : luma_height;

            for (int j = 0; j < 3; j++) begin
              slot_quad[j] <= frm_420 & (scan_slots != 2'd1) & scan_slot_valid[j] & (slot_component[j] == 2'd0);
            end

            // A checked AC scan has had its build started at its Ss byte.
            if (!ac_scan) begin
              for (int j = 0; j < 3; j++) begin
                build_select[j] <= {1'b0, slot_dc_id[j]};
              end

              build_count <= dc_first_scan ? scan_slots : 2'd0;
              build_start <= 1'b1;
              limits_built <= 1'b0;
              limits_bad <= 1'b0;
            end

            scan_taken <= 1'b0;
            copy_slot <= 2'd0;
            copy_word <= 3'd0;
            copy_phase <= 2'd0;
            state <= P_COPY;
          end
        end

        // Each component takes its quantization table copy at its first scan, so a later
        // DQT that redefines the table cannot reach the final pass.
        P_COPY: begin
          if (copy_slot >= scan_slots) begin
            state <= P_OFFER;
          end else if (copied[slot_component[copy_slot]]) begin
            copy_slot <= copy_slot + 2'd1;
          end else begin
            copy_phase <= copy_phase + 2'd1;

            if (copy_phase == 2'd0) begin
              qt_req <= 1'b1;
              qt_addr <= {1'b0, component_quantization[slot_component[copy_slot]], copy_word};
            end

            if (copy_phase == 2'd2) begin
              qt_req <= 1'b1;
              qt_we <= 1'b1;
              qt_addr <= {1'b1, slot_component[copy_slot], copy_word};
            end

            if (copy_phase == 2'd3) begin
              copy_word <= copy_word + 3'd1;

              if (copy_word == 3'd7) begin
                copied[slot_component[copy_slot]] <= 1'b1;
                copy_slot <= copy_slot + 2'd1;
              end
            end
          end
        end

        // The scan fields change and scan_valid rises only while scan_ready is high, so
        // the merge keeps the previous scan's band until the page manager has finished it.
        P_OFFER: begin
          if (scan_offer) begin
            scan_valid <= 1'b1;
          end

          if (scan_valid & scan_ready) begin
            scan_valid <= 1'b0;
            scan_taken <= 1'b1;
          end

          if (limits_bad | build_bad) begin
            fault = 1'b1;
            fault_code = BAD_TABLE;
          end else if (scan_start) begin
            scan_go <= 1'b1;
            state <= P_ENTROPY;
          end
        end

        P_EOI: begin
          if (eoi_ready) begin
            state <= P_IDLE;
          end
        end

        // ERROR DRAIN
        P_DRAIN: begin
          if (byte_in & (byte_data == 8'hFF)) begin
            state <= P_DRAIN_FF;
          end
        end

        P_DRAIN_FF: begin
          if (byte_in) begin
            if (byte_data == 8'hD8) begin
              soi_taken <= 1'b1;
              state <= P_IDLE;
            end else if (byte_data != 8'hFF) begin
              state <= P_DRAIN;
            end
          end
        end

        default: begin
          state <= P_IDLE;
        end
      endcase

      if (fault) begin
        err_valid <= 1'b1;
        err_code <= fault_code;
      end

      if ((fault | abort) & (state != P_IDLE) & (state != P_DRAIN) & (state != P_DRAIN_FF)) begin
        decoder_abort <= 1'b1;
        scan_valid <= 1'b0;
        state <= P_DRAIN;
      end
    end
  end

  // BODY COUNT
  logic body_count_clock;

  clock_gate u_body_count_gate (
    .clk(clk),
    .enable(byte_in & ((state == P_LENGTH_LOW) | (state == P_SOF) | (state == P_DHT_CLASS) | (state == P_DHT_COUNT) | (state == P_DRI) | (state == P_SOS))),
    .test_en(test_mode),
    .gclk(body_count_clock)
  );

  always_ff @(posedge body_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      body_count <= 8'd0;
    end else if (byte_in & ((state == P_LENGTH_LOW) | (state == P_DHT_CLASS))) begin
      body_count <= 8'd0;
    end else if (byte_in & ((state == P_SOF) | (state == P_DHT_COUNT) | (state == P_DRI) | (state == P_SOS))) begin
      body_count <= body_count + 8'd1;
    end
  end

  // FRAME FIELDS
  logic precision_clock;
  logic frm_height_high_clock;
  logic frm_height_low_clock;
  logic frm_width_high_clock;
  logic frm_width_low_clock;
  logic frame_count_clock;

  clock_gate u_precision_gate (
    .clk(clk),
    .enable(sof_byte & (body_count == 8'd0)),
    .test_en(test_mode),
    .gclk(precision_clock)
  );

  always_ff @(posedge precision_clock) begin
    if (sof_byte & (body_count == 8'd0)) begin
      precision <= byte_data;
    end
  end

  clock_gate u_frm_height_high_gate (
    .clk(clk),
    .enable(sof_byte & (body_count == 8'd1)),
    .test_en(test_mode),
    .gclk(frm_height_high_clock)
  );

  always_ff @(posedge frm_height_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      frm_height[15:8] <= 8'd0;
    end else if (sof_byte & (body_count == 8'd1)) begin
      frm_height[15:8] <= byte_data;
    end
  end

  clock_gate u_frm_height_low_gate (
    .clk(clk),
    .enable(sof_byte & (body_count == 8'd2)),
    .test_en(test_mode),
    .gclk(frm_height_low_clock)
  );

  always_ff @(posedge frm_height_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      frm_height[7:0] <= 8'd0;
    end else if (sof_byte & (body_count == 8'd2)) begin
      frm_height[7:0] <= byte_data;
    end
  end

  clock_gate u_frm_width_high_gate (
    .clk(clk),
    .enable(sof_byte & (body_count == 8'd3)),
    .test_en(test_mode),
    .gclk(frm_width_high_clock)
  );

  always_ff @(posedge frm_width_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      frm_width[15:8] <= 8'd0;
    end else if (sof_byte & (body_count == 8'd3)) begin
      frm_width[15:8] <= byte_data;
    end
  end

  clock_gate u_frm_width_low_gate (
    .clk(clk),
    .enable(sof_byte & (body_count == 8'd4)),
    .test_en(test_mode),
    .gclk(frm_width_low_clock)
  );

  always_ff @(posedge frm_width_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      frm_width[7:0] <= 8'd0;
    end else if (sof_byte & (body_count == 8'd4)) begin
      frm_width[7:0] <= byte_data;
    end
  end

  clock_gate u_frame_count_gate (
    .clk(clk),
    .enable(sof_byte & (body_count == 8'd5)),
    .test_en(test_mode),
    .gclk(frame_count_clock)
  );

  always_ff @(posedge frame_count_clock) begin
    if (sof_byte & (body_count == 8'd5)) begin
      frame_count_raw <= byte_data;
      frame_components <= byte_data[1:0];
    end
  end

  // one entry per component
  for (genvar j = 0; j < 3; j++) begin : g_component
    logic component_entry;
    logic component_id_clock;
    logic component_sampling_clock;

    assign component_entry = sof_byte & component_field & (item == 2'(j)) & (item < frame_components);

    clock_gate u_component_id_gate (
      .clk(clk),
      .enable(component_entry & (field == 2'd0)),
      .test_en(test_mode),
      .gclk(component_id_clock)
    );

    always_ff @(posedge component_id_clock) begin
      if (component_entry & (field == 2'd0)) begin
        component_id[j] <= byte_data;
      end
    end

    clock_gate u_component_sampling_gate (
      .clk(clk),
      .enable((sof_byte & (body_count == 8'd5)) | (component_entry & (field == 2'd1))),
      .test_en(test_mode),
      .gclk(component_sampling_clock)
    );

    always_ff @(posedge component_sampling_clock) begin
      if (sof_byte & (body_count == 8'd5)) begin
        component_sampling[j] <= 8'h11;
      end else if (component_entry & (field == 2'd1)) begin
        component_sampling[j] <= byte_data;
      end
    end
  end

  // HUFFMAN TABLE WORDS
  logic symbol_total_clock;
  logic symbol_number_clock;

  clock_gate u_symbol_total_gate (
    .clk(clk),
    .enable(((state == P_DHT_CLASS) | (state == P_DHT_COUNT)) & byte_in),
    .test_en(test_mode),
    .gclk(symbol_total_clock)
  );

  always_ff @(posedge symbol_total_clock) begin
    if ((state == P_DHT_CLASS) & byte_in) begin
      symbol_total <= 8'd0;
    end else if ((state == P_DHT_COUNT) & byte_in) begin
      symbol_total <= symbol_total + byte_data;
    end
  end

  clock_gate u_symbol_number_gate (
    .clk(clk),
    .enable(((state == P_DHT_COUNT) & byte_in & (body_count == 8'd15)) | ((state == P_DHT_SYMBOL) & byte_in)),
    .test_en(test_mode),
    .gclk(symbol_number_clock)
  );

  always_ff @(posedge symbol_number_clock) begin
    if ((state == P_DHT_COUNT) & byte_in & (body_count == 8'd15)) begin
      symbol_number <= 8'd0;
    end else if ((state == P_DHT_SYMBOL) & byte_in) begin
      symbol_number <= symbol_number + 8'd1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_ram_wdata
    logic ram_wdata_clock;

    clock_gate u_ram_wdata_gate (
      .clk(clk),
      .enable(table_byte & (word_lane == 2'(lane))),
      .test_en(test_mode),
      .gclk(ram_wdata_clock)
    );

    always_ff @(posedge ram_wdata_clock) begin
      if (table_byte & (word_lane == 2'(lane))) begin
        ram_wdata[8*lane +: 8] <= byte_data;
      end
    end
  end

  // QUANTIZATION TABLE WORDS
  for (genvar lane = 0; lane < 8; lane++) begin : g_qt_wdata
    logic qt_wdata_clock;

    clock_gate u_qt_wdata_gate (
      .clk(clk),
      .enable((entry_byte & (entry_number[2:0] == 3'(lane))) | copy_write),
      .test_en(test_mode),
      .gclk(qt_wdata_clock)
    );

    always_ff @(posedge qt_wdata_clock) begin
      if (copy_write) begin
        qt_wdata[8*lane +: 8] <= qt_rdata[8*lane +: 8];
      end else if (entry_byte & (entry_number[2:0] == 3'(lane))) begin
        qt_wdata[8*lane +: 8] <= byte_data;
      end
    end
  end

  // RESTART INTERVAL
  logic restart_interval_high_clock;
  logic restart_interval_low_clock;

  clock_gate u_restart_interval_high_gate (
    .clk(clk),
    .enable(((state == P_IDLE) & start) | (dri_byte & (body_count == 8'd0))),
    .test_en(test_mode),
    .gclk(restart_interval_high_clock)
  );

  always_ff @(posedge restart_interval_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      restart_interval[15:8] <= 8'd0;
    end else if ((state == P_IDLE) & start) begin
      restart_interval[15:8] <= 8'd0;
    end else if (dri_byte & (body_count == 8'd0)) begin
      restart_interval[15:8] <= byte_data;
    end
  end

  clock_gate u_restart_interval_low_gate (
    .clk(clk),
    .enable(((state == P_IDLE) & start) | (dri_byte & (body_count == 8'd1))),
    .test_en(test_mode),
    .gclk(restart_interval_low_clock)
  );

  always_ff @(posedge restart_interval_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      restart_interval[7:0] <= 8'd0;
    end else if ((state == P_IDLE) & start) begin
      restart_interval[7:0] <= 8'd0;
    end else if (dri_byte & (body_count == 8'd1)) begin
      restart_interval[7:0] <= byte_data;
    end
  end

  // SCAN FIELDS
  logic scan_count_clock;
  logic ss_raw_clock;
  logic se_raw_clock;
  logic approximation_clock;
  logic scan_fields_clock;

  clock_gate u_scan_count_gate (
    .clk(clk),
    .enable(sos_byte & (body_count == 8'd0)),
    .test_en(test_mode),
    .gclk(scan_count_clock)
  );

  always_ff @(posedge scan_count_clock) begin
    if (sos_byte & (body_count == 8'd0)) begin
      scan_count_raw <= byte_data;
    end
  end

  clock_gate u_ss_raw_gate (
    .clk(clk),
    .enable(scan_field_byte & (field == 2'd0)),
    .test_en(test_mode),
    .gclk(ss_raw_clock)
  );

  always_ff @(posedge ss_raw_clock) begin
    if (scan_field_byte & (field == 2'd0)) begin
      ss_raw <= byte_data;
    end
  end

  clock_gate u_se_raw_gate (
    .clk(clk),
    .enable(scan_field_byte & (field == 2'd1)),
    .test_en(test_mode),
    .gclk(se_raw_clock)
  );

  always_ff @(posedge se_raw_clock) begin
    if (scan_field_byte & (field == 2'd1)) begin
      se_raw <= byte_data;
    end
  end

  clock_gate u_approximation_gate (
    .clk(clk),
    .enable(scan_field_byte & (field >= 2'd2)),
    .test_en(test_mode),
    .gclk(approximation_clock)
  );

  always_ff @(posedge approximation_clock) begin
    if (scan_field_byte & (field >= 2'd2)) begin
      ah_raw <= byte_data[7:4];
      al_raw <= byte_data[3:0];
    end
  end

  clock_gate u_scan_fields_gate (
    .clk(clk),
    .enable(scan_offer),
    .test_en(test_mode),
    .gclk(scan_fields_clock)
  );

  always_ff @(posedge scan_fields_clock) begin
    if (scan_offer) begin
      scan_ncomp <= scan_slots;
      scan_comp <= slot_component[0];
      scan_ss <= ss_raw[5:0];
      scan_se <= se_raw[5:0];
      scan_ah <= ah_raw;
      scan_al <= al_raw;
      scan_comp_mask <= slot_mask;
    end
  end

endmodule
