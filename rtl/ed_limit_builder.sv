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
  logic [31:0] count_word;
  logic [16:0] code;
  logic [9:0]  offset;

  logic [2:0]  table_index;
  logic [7:0]  symbol_base;
  logic        last_word;
  logic        code_overflow;

  assign table_index = table_select[table_number];
  assign symbol_base = table_index[2] ? (8'd44 + 8'd41 * {6'd0, table_index[1:0]}) : (8'd32 + 8'd3 * {6'd0, table_index[1:0]});
  assign last_word = (word_number == 2'd3);

  // FOUR LENGTHS A CYCLE
  // Each count word gives the limits of four code lengths at once. The end of length k of the word is
  // taken as one sum of the shifted code and the counts before it, so the four ends do not chain
  // adders. The sums equal the step-by-step ones modulo 2^17.
  logic [3:0][7:0]  count;
  logic [3:0][11:0] count_sum;      // count j of the word weighted by 2^(k-j), for j up to k
  logic [3:0][16:0] code_end;
  logic [3:0][16:0] code_start;
  logic [3:0][9:0]  offset_start;
  logic [3:0][9:0]  length_delta;
  logic [3:0]       length_overflow;

  for (genvar k = 0; k < 4; k++) begin : g_count
    assign count[k] = count_word[8*k +: 8];
  end

  assign count_sum[0] = {4'd0, count[0]};
  assign count_sum[1] = {3'd0, count[0], 1'b0} + {4'd0, count[1]};
  assign count_sum[2] = {2'd0, count[0], 2'b00} + {3'd0, count[1], 1'b0} + {4'd0, count[2]};
  assign count_sum[3] = {1'b0, count[0], 3'b000} + {2'd0, count[1], 2'b00} + {3'd0, count[2], 1'b0} + {4'd0, count[3]};

  assign offset_start[0] = offset;
  assign offset_start[1] = offset + {2'b00, count[0]};
  assign offset_start[2] = offset + {2'b00, count[0]} + {2'b00, count[1]};
  assign offset_start[3] = offset + {2'b00, count[0]} + {2'b00, count[1]} + {2'b00, count[2]};

  for (genvar k = 0; k < 4; k++) begin : g_length_end
    logic [17:0] code_space;

    assign code_end[k] = (code << k) + {5'd0, count_sum[k]};
    assign code_space = 18'd1 << ({1'b0, word_number, 2'(k)} + 5'd1);
    assign length_overflow[k] = ({1'b0, code_end[k]} > code_space);
    assign length_delta[k] = offset_start[k] - code_start[k][9:0];

    if (k == 0) begin : g_first
      assign code_start[k] = code;
    end else begin : g_next
      assign code_start[k] = {code_end[k - 1][15:0], 1'b0};
    end
  end

  assign code_overflow = |length_overflow;

  // The first count word is read in the start cycle, and the next in each cycle after it but the last
  // two of a table, so each word reaches its register as the one before it is built. The builder goes
  // back to table 0 whenever it turns idle, so the start cycle's address needs no select of its own.
  logic       first_read;
  logic       fetch_ahead;
  logic [1:0] fetch_word;

  assign first_read = (state == IDLE) & start & (table_count != 2'd0);
  assign fetch_ahead = (state == LENGTH) & (word_number[1] == 1'b0);
  assign fetch_word = (state == LENGTH) ? (word_number + 2'd2) : {1'b0, state == WAIT};
  assign ram_en = first_read | (state == READ) | (state == WAIT) | fetch_ahead;
  assign ram_addr = {3'b000, table_index, fetch_word};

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
            word_number <= 2'd0;

            if (table_count == 2'd0) begin
              done <= 1'b1;
            end else begin
              state <= WAIT;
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
            table_number <= 2'd0;
            state <= IDLE;
          end else if (last_word) begin
            built <= 1'b1;
            word_number <= 2'd0;

            if (table_number + 2'd1 == table_count) begin
              done <= 1'b1;
              table_number <= 2'd0;
              state <= IDLE;
            end else begin
              table_number <= table_number + 2'd1;
              state <= READ;
            end
          end else begin
            word_number <= word_number + 2'd1;
          end
        end

        default: begin
          table_number <= 2'd0;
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
      code <= 17'd0;
    end else if (((state == IDLE) & start) | ((state == LENGTH) & ~code_overflow & last_word)) begin
      code <= 17'd0;
    end else if (state == LENGTH) begin
      code <= {code_end[3][15:0], 1'b0};
    end
  end

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(first_read | (state == READ) | (state == LENGTH)),
    .test_en(test_mode),
    .gclk(offset_clock)
  );

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 10'd0;
    end else if (first_read | (state == READ)) begin
      offset <= {symbol_base, 2'b00};
    end else if (state == LENGTH) begin
      offset <= offset_start[3] + {2'b00, count[3]};
    end
  end

  // COUNT WORD
  logic count_word_load;
  logic count_word_clock;

  assign count_word_load = (state == WAIT) | ((state == LENGTH) & ~last_word);

  clock_gate u_count_word_gate (
    .clk(clk),
    .enable(count_word_load),
    .test_en(test_mode),
    .gclk(count_word_clock)
  );

  always_ff @(posedge count_word_clock) begin
    if (count_word_load) begin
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

  // The four lengths of a count word are written together, so they share a gate.
  logic [3:0] word_write;
  logic [3:0] word_clock;

  for (genvar w = 0; w < 4; w++) begin : g_word
    assign word_write[w] = (state == LENGTH) & (word_number == 2'(w));

    clock_gate u_word_gate (
      .clk(clk),
      .enable(word_write[w] | ring_step),
      .test_en(test_mode),
      .gclk(word_clock[w])
    );
  end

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
        always_ff @(posedge word_clock[l / 4]) begin
          if (word_write[l / 4]) begin
            limit_stored <= code_end[l % 4][l+1:0];
            delta_stored <= length_delta[l % 4];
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
