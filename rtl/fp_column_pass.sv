// Column pass: transforms each buffered column and writes pairs of rows into the transpose buffer.
module fp_column_pass (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               block_ready,
  input  logic               block_read,
  output logic               pass_idle,
  output logic [4:0]         even_index,
  output logic [4:0]         odd_index,
  output logic               even_read,
  output logic               odd_read,
  input  logic signed [15:0] even_value,
  input  logic signed [15:0] odd_value,
  input  logic               even_full,
  input  logic               odd_full,
  output logic               write_enable,
  output logic [7:0]         write_address,
  output logic [31:0]        write_data,
  output logic               block_written
);

  logic [1:0]       ready_count;
  logic [1:0]       started_count;
  logic [2:0]       slots_used;
  logic [1:0]       step;
  logic [1:0]       next_step;
  logic [2:0]       next_even_column;
  logic [2:0]       next_odd_column;
  logic             even_valid;
  logic [2:0]       even_column;
  logic [1:0]       even_slot;
  logic             odd_valid;
  logic [2:0]       odd_column;
  logic [1:0]       odd_slot;
  logic             advance;
  logic             transform_clock;
  logic             write_clock;
  logic             boundary;
  logic             start;
  logic [3:0][15:0] even_delay;
  logic [2:0][4:0]  tag;
  logic             done;
  logic [7:0][31:0] sum;
  logic             capture;
  logic [7:0][15:0] result;
  logic [2:0][31:0] hold;
  logic [1:0]       hold_count;
  logic [4:0]       hold_tag;

  // SCHEDULE
  // The even port reads column u+1 while the odd port reads column u, four steps a column.
  assign advance = (!even_valid || even_full) && (!odd_valid || odd_full);
  assign boundary = advance && (step == 2'd3 || (!even_valid && !odd_valid));
  assign start = boundary && !(even_valid && even_column != 3'd7) && ready_count != started_count && slots_used != 3'd4;
  assign pass_idle = !even_valid && !odd_valid;

  assign even_read = advance && even_valid;
  assign odd_read = advance && odd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 2'd0;
      started_count <= 2'd0;
      slots_used <= 3'd0;
      step <= 2'd0;
      even_valid <= 1'b0;
      even_column <= 3'd0;
      even_slot <= 2'd0;
      odd_valid <= 1'b0;
      odd_column <= 3'd0;
      odd_slot <= 2'd0;
      even_index <= 5'b01000;
      odd_index <= 5'b00000;
    end else begin
      ready_count <= ready_count + 2'(block_ready);
      started_count <= started_count + 2'(start);
      slots_used <= slots_used + 3'(start) - 3'(block_read);
      if (boundary) begin
        step <= 2'd0;
        odd_valid <= even_valid;
        odd_column <= even_column;
        odd_slot <= even_slot;
        if (even_valid && even_column != 3'd7) begin
          even_column <= even_column + 3'd1;
        end else begin
          even_valid <= start;
          even_column <= 3'd0;
          if (start) begin
            even_slot <= even_slot + 2'd1;
          end
        end
      end else if (advance) begin
        step <= step + 2'd1;
      end
      if (advance) begin
        even_index <= {next_step[1] ? next_step : {1'b0, !next_step[0]}, next_even_column};
        odd_index <= {next_step[1] ? {1'b1, !next_step[0]} : next_step, next_odd_column};
      end
    end
  end

  // READ INDEX
  // The entry indices are registered for the next step, so the entry multiplexers of the
  // coefficient buffer start from flops. Rows 2, 0, 4, 6 go on the even port and 1, 3, 7, 5 on the
  // odd port.
  always_comb begin
    next_step = step + 2'd1;
    next_even_column = even_column;
    next_odd_column = odd_column;
    if (step == 2'd3 || (!even_valid && !odd_valid)) begin
      next_step = 2'd0;
      next_odd_column = even_column;
      if (even_valid && even_column != 3'd7) begin
        next_even_column = even_column + 3'd1;
      end else begin
        next_even_column = 3'd0;
      end
    end
  end

  // TRANSFORM
  // The transform's clock runs only in cycles that advance, which saves an enable multiplexer on
  // each of its registers.
  clock_gate u_transform_gate (
    .clk(clk),
    .enable(advance),
    .test_en(test_mode),
    .gclk(transform_clock)
  );

  // The even values of a column wait four steps for its odd values.
  always_ff @(posedge transform_clock) begin
    even_delay <= {even_delay[2:0], even_value};
  end

  fp_column_transform #(
    .BIAS(32'd512)
  ) u_transform (
    .clk(transform_clock),
    .rst_n(rst_n),
    .even_value(even_delay[3]),
    .odd_value(odd_value),
    .step(step),
    .valid(odd_valid),
    .done(done),
    .sum(sum)
  );

  always_ff @(posedge transform_clock) begin
    tag[0] <= {odd_slot, odd_column};
    tag[1] <= tag[0];
    tag[2] <= tag[1];
  end

  // ROUNDING
  for (genvar y = 0; y < 8; y++) begin : g_round
    assign result[y] = sum[y][31:25] == {7{sum[y][31]}} ? sum[y][25:10] : {sum[y][31], {15{!sum[y][31]}}};
  end

  // TRANSPOSE WRITES
  // The first row pair is written at once and the other three follow on the next cycles.
  assign capture = advance && done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      write_enable <= 1'b0;
      block_written <= 1'b0;
    end else begin
      write_enable <= capture || hold_count != 2'd0;
      block_written <= capture && tag[2][2:0] == 3'd7;
      if (capture) begin
        hold_count <= 2'd3;
      end else if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(capture || hold_count != 2'd0),
    .test_en(test_mode),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (capture) begin
      write_data <= {result[1], result[0]};
      write_address <= {1'b0, tag[2], 2'd0};
      hold <= {{result[7], result[6]}, {result[5], result[4]}, {result[3], result[2]}};
      hold_tag <= tag[2];
    end else begin
      write_data <= hold[0];
      write_address <= {1'b0, hold_tag, 2'd3 - hold_count + 2'd1};
      hold <= {32'd0, hold[2], hold[1]};
    end
  end

endmodule
