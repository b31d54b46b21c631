// Row pass: reads row pairs back from the transpose buffer and sends one row of samples per beat.
module fp_row_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        block_written,
  output logic        block_read,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic [1:0]  tag_comp,
  input  logic        tag_last,
  output logic        tag_pop,
  output logic        px_valid,
  input  logic        px_ready,
  output logic [63:0] px_data,
  output logic [1:0]  px_comp,
  output logic        px_first,
  output logic        px_last
);

  logic [2:0]         written_count;
  logic [2:0]         started_count;
  logic               advance;
  logic               stage_clock;
  logic               pixel_clock;
  logic [4:0]         count;
  logic [2:0]         column;
  logic               active;
  logic [1:0]         slot;
  logic               issue_valid;
  logic               issue_odd;
  logic [1:0]         issue_step;
  logic               fetch_valid;
  logic               fetch_odd;
  logic [1:0]         fetch_step;
  logic [31:0]        fetch_data;
  logic [3:0][15:0]   delay;
  logic [3:0]         delay_valid;
  logic signed [15:0] even_value;
  logic signed [15:0] odd_value;
  logic               odd_valid;
  logic               done;
  logic [7:0][31:0]   sum;
  logic               capture;
  logic [2:0]         row;
  logic [63:0]        samples;

  // READ ORDER
  // Slot 2m reads the even columns of row pair m and slot 2m+1 its odd columns, so the lower row of
  // each word feeds its port at once and the upper row feeds the other port four cycles later.
  assign advance = !px_valid || px_ready;
  assign read_enable = advance && active;

  // Columns 2, 0, 4, 6 in even slots and 1, 3, 7, 5 in odd slots.
  always_comb begin
    case ({count[2], count[1:0]})
      3'b000: column = 3'd2;
      3'b001: column = 3'd0;
      3'b010: column = 3'd4;
      3'b011: column = 3'd6;
      3'b100: column = 3'd1;
      3'b101: column = 3'd3;
      3'b110: column = 3'd7;
      default: column = 3'd5;
    endcase
  end
  assign read_address = {1'b0, slot, column, count[4:3]};
  assign block_read = read_enable && count == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= 3'd0;
      started_count <= 3'd0;
      count <= 5'd0;
      active <= 1'b0;
      slot <= 2'd0;
    end else begin
      written_count <= written_count + 3'(block_written);
      if (advance) begin
        count <= count + 5'd1;
        if (count == 5'd31) begin
          active <= written_count != started_count;
          if (written_count != started_count) begin
            started_count <= started_count + 3'd1;
            slot <= slot + 2'd1;
          end
        end
      end
    end
  end

  // FETCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_odd <= 1'b0;
      issue_step <= 2'd0;
      fetch_valid <= 1'b0;
      fetch_odd <= 1'b0;
      fetch_step <= 2'd0;
      delay_valid <= 4'd0;
    end else if (advance) begin
      issue_valid <= read_enable;
      issue_odd <= count[2];
      issue_step <= count[1:0];
      fetch_valid <= issue_valid;
      fetch_odd <= issue_odd;
      fetch_step <= issue_step;
      delay_valid <= {delay_valid[2:0], fetch_valid};
    end
  end

  // The fetch registers and the transform run on a clock that is gated by advance, and the pixel
  // register on one gated by capture, in place of an enable multiplexer on every register.
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance),
    .test_en(test_mode),
    .gclk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    fetch_data <= read_data;
    delay <= {delay[2:0], fetch_data[31:16]};
  end

  assign even_value = fetch_odd ? delay[3] : fetch_data[15:0];
  assign odd_value = fetch_odd ? fetch_data[15:0] : delay[3];
  assign odd_valid = fetch_odd ? fetch_valid : delay_valid[3];

  // TRANSFORM
  // The bias holds the final rounding constant and the level shift of 128.
  fp_transform #(
    .BIAS(32'h0202_0000)
  ) u_transform (
    .clk(stage_clock),
    .rst_n(rst_n),
    .even_value(even_value),
    .odd_value(odd_value),
    .step(fetch_step),
    .odd_valid(odd_valid),
    .done(done),
    .sum(sum)
  );

  // CLAMP
  for (genvar x = 0; x < 8; x++) begin : g_clamp
    assign samples[8*x +: 8] = sum[x][31] ? 8'd0 : (sum[x][30:26] != 5'd0 ? 8'd255 : sum[x][25:18]);
  end

  // PIXEL OUTPUT
  assign capture = advance && done;
  assign tag_pop = capture && row == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_first <= 1'b0;
      px_last <= 1'b0;
      row <= 3'd0;
    end else begin
      if (capture) begin
        px_valid <= 1'b1;
        px_first <= row == 3'd0;
        px_last <= row == 3'd7 && tag_last;
        row <= row + 3'd1;
      end else if (px_ready) begin
        px_valid <= 1'b0;
      end
    end
  end

  clock_gate u_pixel_gate (
    .clk(clk),
    .enable(capture),
    .test_en(test_mode),
    .gclk(pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    px_data <= samples;
    px_comp <= tag_comp;
  end

endmodule
