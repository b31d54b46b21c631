// Builds the code-length limits of the scan's Huffman tables from the stored counts.
module ed_limit_builder (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    start,
  input  logic [1:0]              table_count,
  input  logic [2:0][2:0]         table_select,
  output logic                    done,
  output logic                    bad_table,
  output logic                    ram_en,
  output logic [7:0]              ram_addr,
  input  logic [31:0]             ram_rdata,
  input  logic                    rotate,
  output logic [15:0][16:0]       limit,
  output logic [15:0][9:0]        delta
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
    LENGTH
  } state_t;

  state_t      state;
  logic [1:0]  table_number;
  logic [1:0]  word_number;
  logic [1:0]  byte_number;
  logic [31:0] count_word;
  logic [16:0] code;
  logic [9:0]  offset;

  logic [2:0]  table_index;
  logic [7:0]  symbol_base;
  logic [3:0]  length_index;
  logic [7:0]  count;
  logic [16:0] code_end;
  logic [17:0] code_space;
  logic        last_length;
  logic        code_overflow;

  assign table_index = table_select[table_number];
  assign symbol_base = table_index[2] ? (8'd44 + 8'd41 * {6'd0, table_index[1:0]}) : (8'd32 + 8'd3 * {6'd0, table_index[1:0]});
  assign length_index = {word_number, byte_number};
  assign count = count_word[8*byte_number +: 8];
  assign code_end = code + {9'd0, count};
  assign code_space = 18'd1 << ({1'b0, length_index} + 5'd1);
  assign last_length = (length_index == 4'd15);
  assign code_overflow = ({1'b0, code_end} > code_space);

  // The next count word is read while the third length of the current one is
  // built, so a table takes 18 cycles.
  logic fetch_ahead;

  assign fetch_ahead = (state == LENGTH) & (byte_number == 2'd2) & (word_number != 2'd3);
  assign ram_en = (state == READ) | fetch_ahead;
  assign ram_addr = {3'b000, table_index, word_number + {1'b0, fetch_ahead}};

  // SEQUENCE
  logic built;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      built <= 1'b0;
      state <= IDLE;
      table_number <= 2'd0;
      word_number <= 2'd0;
      done <= 1'b0;
      bad_table <= 1'b0;
    end else begin
      done <= 1'b0;
      bad_table <= 1'b0;
      built <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            table_number <= 2'd0;
            word_number <= 2'd0;

            if (table_count == 2'd0) begin
              done <= 1'b1;
            end else begin
              state <= READ;
            end
          end
        end

        READ: begin
          state <= WAIT;
        end

        WAIT: begin
          state <= LENGTH;
        end

        LENGTH: begin
          if (code_overflow) begin
            bad_table <= 1'b1;
            state <= IDLE;
          end else if (last_length) begin
            built <= 1'b1;
            word_number <= 2'd0;

            if (table_number + 2'd1 == table_count) begin
              done <= 1'b1;
              state <= IDLE;
            end else begin
              table_number <= table_number + 2'd1;
              state <= READ;
            end
          end else if (byte_number == 2'd3) begin
            word_number <= word_number + 2'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CODE AND OFFSET
  logic code_clock;
  logic offset_clock;

  clock_gate u_code_gate (
    .clk(clk),
    .enable(((state == IDLE) & start) | (state == LENGTH)),
    .test_en(test_mode),
    .gclk(code_clock)
  );

  always_ff @(posedge code_clock or negedge rst_n) begin
    if (!rst_n) begin
      byte_number <= 2'd0;
      code <= 17'd0;
    end else if (((state == IDLE) & start) | ((state == LENGTH) & ~code_overflow & last_length)) begin
      byte_number <= 2'd0;
      code <= 17'd0;
    end else if (state == LENGTH) begin
      byte_number <= byte_number + 2'd1;
      code <= {code_end[15:0], 1'b0};
    end
  end

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(((state == READ) & (word_number == 2'd0)) | (state == LENGTH)),
    .test_en(test_mode),
    .gclk(offset_clock)
  );

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 10'd0;
    end else if ((state == READ) & (word_number == 2'd0)) begin
      offset <= {symbol_base, 2'b00};
    end else if (state == LENGTH) begin
      offset <= offset + {2'b00, count};
    end
  end

  // COUNT WORD
  logic count_word_clock;

  clock_gate u_count_word_gate (
    .clk(clk),
    .enable((state == WAIT) | ((state == LENGTH) & (byte_number == 2'd3))),
    .test_en(test_mode),
    .gclk(count_word_clock)
  );

  always_ff @(posedge count_word_clock) begin
    if ((state == WAIT) | ((state == LENGTH) & (byte_number == 2'd3))) begin
      count_word <= ram_rdata;
    end
  end

  // LIMIT REGISTERS
  // The tables form a ring of as many entries as the scan has tables, and table 0 always holds the
  // current slot's table. Each table is built into entry 0 and the ring moves on once it is complete,
  // so the first table is back in entry 0 after the last. A DC scan of two or three components moves
  // the ring again whenever its block counter moves to the next slot, so the decoder compares one table.
  logic                   ring_step;
  logic [2:0][15:0][16:0] table_limit;
  logic [2:0][15:0][9:0]  table_delta;

  logic                   ring_clock;

  assign ring_step = (rotate | built) & (table_count >= 2'd2);

  clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_step),
    .test_en(test_mode),
    .gclk(ring_clock)
  );

  for (genvar t = 0; t < 3; t++) begin : g_table
    for (genvar l = 0; l < 16; l++) begin : g_length
      logic [l+1:0] limit_stored;
      logic [9:0]   delta_stored;
      logic [l+1:0] limit_next;
      logic [9:0]   delta_next;

      if (t == 1) begin : g_middle
        assign limit_next = (table_count == 2'd3) ? table_limit[2][l][l+1:0] : table_limit[0][l][l+1:0];
        assign delta_next = (table_count == 2'd3) ? table_delta[2][l] : table_delta[0][l];
      end else begin : g_end
        assign limit_next = table_limit[(t + 1) % 3][l][l+1:0];
        assign delta_next = table_delta[(t + 1) % 3][l];
      end

      if (t == 0) begin : g_write
        logic length_write;
        logic stored_clock;

        assign length_write = (state == LENGTH) & (length_index == l);

        clock_gate u_stored_gate (
          .clk(clk),
          .enable(length_write | ring_step),
          .test_en(test_mode),
          .gclk(stored_clock)
        );

        always_ff @(posedge stored_clock) begin
          if (length_write) begin
            limit_stored <= code_end[l+1:0];
            delta_stored <= offset - code[9:0];
          end else if (ring_step) begin
            limit_stored <= limit_next;
            delta_stored <= delta_next;
          end
        end
      end else begin : g_hold
        always_ff @(posedge ring_clock) begin
          if (ring_step) begin
            limit_stored <= limit_next;
            delta_stored <= delta_next;
          end
        end
      end

      assign table_limit[t][l] = {{(15-l){1'b0}}, limit_stored};
      assign table_delta[t][l] = delta_stored;
    end
  end

  assign limit = table_limit[0];
  assign delta = table_delta[0];

endmodule
