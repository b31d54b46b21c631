// Control and status registers of the host interface, core side of the register crossing.
module hr_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CROSSING
  input  logic        request_sync,
  input  logic [2:0]  held_index,
  input  logic        held_write,
  input  logic [16:0] held_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        interrupt,

  // CORE
  output logic        start,
  output logic [15:0] pool_first,
  output logic [16:0] pool_count,
  input  logic        busy,
  input  logic        done,
  input  logic        err_valid,
  input  logic [3:0]  err_code,
  input  logic [16:0] pool_used,
  input  logic [15:0] img_width,
  input  logic [15:0] img_height,
  input  logic [15:0] scan_count
);

  localparam logic [2:0] CTRL = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] POOL_FIRST = 3'd3;
  localparam logic [2:0] POOL_COUNT = 3'd4;
  localparam logic [2:0] POOL_USED = 3'd5;
  localparam logic [2:0] IMAGE_SIZE = 3'd6;
  localparam logic [2:0] SCAN_COUNT = 3'd7;

  logic        strobe;
  logic        write_ctrl;
  logic        write_status;
  logic        irq_done_enable;
  logic        irq_error_enable;
  logic        done_flag;
  logic        error_flag;
  logic [3:0]  error_code;
  logic [31:0] register_value;
  logic        write_pool_first;
  logic        write_pool_count;
  logic        pool_first_clock;
  logic        pool_count_clock;
  logic        read_clock;

  // ACCESS STROBE
  // Held data are stable while the request is high, so they are used without a further flop.
  assign strobe = request_sync & !acknowledge;
  assign write_ctrl = strobe & held_write & (held_index == CTRL);
  assign write_status = strobe & held_write & (held_index == STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      irq_done_enable <= 1'b0;
      irq_error_enable <= 1'b0;
    end else begin
      start <= write_ctrl & held_data[0];
      if (write_ctrl) begin
        irq_done_enable <= held_data[1];
        irq_error_enable <= held_data[2];
      end
    end
  end

  // STATUS
  // A new event wins over a clear in the same cycle, so no DONE or ERROR is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag <= 1'b0;
      error_flag <= 1'b0;
      error_code <= 4'd0;
    end else begin
      if (done) begin
        done_flag <= 1'b1;
      end else if (write_status & held_data[1]) begin
        done_flag <= 1'b0;
      end
      if (err_valid) begin
        error_flag <= 1'b1;
        error_code <= err_code;
      end else if (write_status & held_data[2]) begin
        error_flag <= 1'b0;
        error_code <= 4'd0;
      end
    end
  end

  // POOL
  assign write_pool_first = strobe & held_write & (held_index == POOL_FIRST);
  assign write_pool_count = strobe & held_write & (held_index == POOL_COUNT);

  clock_gate u_pool_first_gate (
    .clk(clk),
    .enable(write_pool_first),
    .test_en(test_mode),
    .gclk(pool_first_clock)
  );

  always_ff @(posedge pool_first_clock or negedge rst_n) begin
    if (!rst_n) begin
      pool_first <= 16'd0;
    end else if (write_pool_first) begin
      pool_first <= held_data[15:0];
    end
  end

  clock_gate u_pool_count_gate (
    .clk(clk),
    .enable(write_pool_count),
    .test_en(test_mode),
    .gclk(pool_count_clock)
  );

  always_ff @(posedge pool_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      pool_count <= 17'd0;
    end else if (write_pool_count) begin
      pool_count <= held_data[16:0];
    end
  end

  // INTERRUPT LEVEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= (done_flag & irq_done_enable) | (error_flag & irq_error_enable);
    end
  end

  // READ DATA
  always_comb begin
    register_value = 32'd0;
    case (held_index)
      CTRL: register_value = {29'd0, irq_error_enable, irq_done_enable, 1'b0};
      STATUS: register_value = {24'd0, error_code, 1'b0, error_flag, done_flag, busy};
      POOL_FIRST: register_value = {16'd0, pool_first};
      POOL_COUNT: register_value = {15'd0, pool_count};
      POOL_USED: register_value = {15'd0, pool_used};
      IMAGE_SIZE: register_value = {img_height, img_width};
      SCAN_COUNT: register_value = {16'd0, scan_count};
      default: register_value = 32'd0;
    endcase
  end

  // Read data have no reset. They change only at a strobe and are sampled on the hclk side only
  // after the acknowledge has crossed.
  clock_gate u_read_gate (
    .clk(clk),
    .enable(strobe),
    .test_en(test_mode),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (strobe) begin
      read_data <= register_value;
    end
  end

endmodule
