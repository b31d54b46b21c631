// Block grids of the frame and the page pool layout, computed once per frame.
module pm_geometry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        compute,
  input  logic [15:0] frm_width,
  input  logic [15:0] frm_height,
  input  logic [1:0]  frm_ncomp,
  input  logic        frm_420,
  input  logic [15:0] pool_first,
  input  logic [16:0] pool_count,
  output logic        ready,
  output logic        exhausted,
  output logic [13:0] block_width [3],
  output logic [13:0] block_height [3],
  output logic [26:0] block_count [3],
  output logic [26:0] dc_slots [3],
  output logic [12:0] mcu_width,
  output logic [15:0] dc_base [3],
  output logic [15:0] home_base [3],
  output logic [20:0] group_count [3],
  output logic [17:0] layout_end,
  output logic [17:0] pool_end
);

  typedef enum logic [1:0] {GEO_IDLE, GEO_MULTIPLY, GEO_LAYOUT, GEO_DONE} geo_state_t;
  geo_state_t state;

  // GRIDS
  logic [13:0] luma_width;
  logic [13:0] luma_height;
  logic [13:0] chroma_width;
  logic [13:0] chroma_height;
  logic [12:0] mcu_height;

  assign luma_width = 14'((17'(frm_width) + 17'd7) >> 3);
  assign luma_height = 14'((17'(frm_height) + 17'd7) >> 3);
  assign chroma_width = frm_420 ? 14'((17'(frm_width) + 17'd15) >> 4) : luma_width;
  assign chroma_height = frm_420 ? 14'((17'(frm_height) + 17'd15) >> 4) : luma_height;

  // Both chroma components share one grid, so their sizes are held once.
  logic [13:0] luma_block_width;
  logic [13:0] luma_block_height;
  logic [26:0] luma_count;
  logic [26:0] luma_slots;
  logic [13:0] chroma_block_width;
  logic [13:0] chroma_block_height;
  logic [26:0] chroma_count;

  always_comb begin
    block_width[0] = luma_block_width;
    block_height[0] = luma_block_height;
    block_count[0] = luma_count;
    dc_slots[0] = luma_slots;
    for (int c = 1; c < 3; c++) begin
      block_width[c] = chroma_block_width;
      block_height[c] = chroma_block_height;
      block_count[c] = chroma_count;
      dc_slots[c] = chroma_count;
    end
  end

  // SHIFT-ADD MULTIPLIER
  // Three products one after the other: the luma and chroma block counts, then the MCU count. Step 0
  // loads the operands, steps 1 to 14 add the shifted multiplicand for each multiplier bit.
  logic [1:0] product_index;
  logic [3:0] bit_index;
  logic [13:0] multiplicand;
  logic [13:0] multiplier;
  logic [26:0] shifted;
  logic [13:0] remaining;
  logic [26:0] product;
  logic [26:0] product_final;

  always_comb begin
    case (product_index)
      2'd0: begin
        multiplicand = luma_block_width;
        multiplier = luma_block_height;
      end
      2'd1: begin
        multiplicand = chroma_block_width;
        multiplier = chroma_block_height;
      end
      default: begin
        multiplicand = 14'(mcu_width);
        multiplier = 14'(mcu_height);
      end
    endcase
  end

  assign product_final = product + (remaining[0] ? shifted : '0);

  // LAYOUT
  logic [2:0] layout_step;
  logic [23:0] page_total;
  logic [21:0] region_pages;
  logic [21:0] region_pages_q;
  logic [2:0]  region_step;
  logic [2:0]  home_step;

  assign home_step = layout_step - 3'd4;
  logic [26:0] region_units;

  always_comb begin
    region_step = layout_step - 3'd3;
    if (layout_step < 3'd3) begin
      region_units = dc_slots[layout_step[1:0]];
      region_pages = 22'((28'(region_units) + 28'd1023) >> 10);
    end else begin
      region_units = (region_step < 3'd3) ? block_count[region_step[1:0]] : '0;
      region_pages = 22'((28'(region_units) + 28'd31) >> 5);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= GEO_IDLE;
      ready <= 1'b0;
      exhausted <= 1'b0;
      product_index <= '0;
      bit_index <= '0;
      layout_step <= '0;
    end else if (clear && !compute) begin
      state <= GEO_IDLE;
      ready <= 1'b0;
      exhausted <= 1'b0;
    end else begin
      case (state)
        GEO_IDLE: begin
          if (compute) begin
            state <= GEO_MULTIPLY;
            product_index <= '0;
            bit_index <= '0;
          end
        end
        GEO_MULTIPLY: begin
          bit_index <= bit_index + 4'd1;
          if (bit_index == 4'd14) begin
            bit_index <= '0;
            product_index <= (product_index == 2'd1) ? 2'd3 : product_index + 2'd1;
            if (product_index == 2'd3) begin
              state <= GEO_LAYOUT;
              layout_step <= '0;
            end
          end
        end
        GEO_LAYOUT: begin
          layout_step <= layout_step + 3'd1;
          if (layout_step == 3'd6) begin
            state <= GEO_DONE;
          end
        end
        default: begin
          ready <= 1'b1;
          exhausted <= page_total > 24'(pool_end);
        end
      endcase
    end
  end

  // GRID REGISTERS
  // Page numbers are 16 bits, so the pool ends at page 0xFFFF even where POOL_COUNT reaches past it.
  localparam logic [17:0] PAGE_LIMIT = 18'h10000;

  logic [17:0] pool_sum;
  logic dimension_clock;

  assign pool_sum = 18'(pool_first) + 18'(pool_count);

  clock_gate u_dimension_gate (
    .clk(clk),
    .enable(state == GEO_IDLE && compute),
    .test_en(test_mode),
    .gclk(dimension_clock)
  );

  always_ff @(posedge dimension_clock) begin
    if (state == GEO_IDLE && compute) begin
      luma_block_width <= luma_width;
      luma_block_height <= luma_height;
      chroma_block_width <= (frm_ncomp == 2'd3) ? chroma_width : '0;
      chroma_block_height <= (frm_ncomp == 2'd3) ? chroma_height : '0;
      mcu_width <= frm_420 ? 13'(chroma_width) : 13'(luma_width);
      mcu_height <= frm_420 ? 13'(chroma_height) : 13'(luma_height);
      pool_end <= (pool_sum > PAGE_LIMIT) ? PAGE_LIMIT : pool_sum;
    end
  end

  // MULTIPLIER REGISTERS
  logic multiply_clock;
  logic product_done;

  clock_gate u_multiply_gate (
    .clk(clk),
    .enable(state == GEO_MULTIPLY),
    .test_en(test_mode),
    .gclk(multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    if (state == GEO_MULTIPLY) begin
      if (bit_index == 4'd0) begin
        shifted <= 27'(multiplicand);
        remaining <= multiplier;
        product <= '0;
      end else begin
        shifted <= shifted << 1;
        remaining <= remaining >> 1;
        product <= product_final;
      end
    end
  end

  // PRODUCTS
  assign product_done = state == GEO_MULTIPLY && bit_index == 4'd14;

  logic luma_count_clock;
  logic chroma_count_clock;
  logic luma_slots_clock;

  clock_gate u_luma_count_gate (
    .clk(clk),
    .enable(product_done && product_index == 2'd0),
    .test_en(test_mode),
    .gclk(luma_count_clock)
  );

  always_ff @(posedge luma_count_clock) begin
    if (product_done && product_index == 2'd0) begin
      luma_count <= product_final;
    end
  end

  clock_gate u_chroma_count_gate (
    .clk(clk),
    .enable(product_done && product_index == 2'd1),
    .test_en(test_mode),
    .gclk(chroma_count_clock)
  );

  always_ff @(posedge chroma_count_clock) begin
    if (product_done && product_index == 2'd1) begin
      chroma_count <= product_final;
    end
  end

  clock_gate u_luma_slots_gate (
    .clk(clk),
    .enable(product_done && product_index == 2'd3),
    .test_en(test_mode),
    .gclk(luma_slots_clock)
  );

  always_ff @(posedge luma_slots_clock) begin
    if (product_done && product_index == 2'd3) begin
      luma_slots <= (frm_420 && frm_ncomp == 2'd3) ? (product_final << 2) : luma_count;
    end
  end

  // LAYOUT REGISTERS
  // Region sizes are registered a step ahead of the running sum, to keep one add per cycle.
  logic region_clock;
  logic page_total_clock;
  logic layout_write;

  assign layout_write = state == GEO_LAYOUT && layout_step != 3'd0;

  clock_gate u_region_gate (
    .clk(clk),
    .enable(state == GEO_LAYOUT),
    .test_en(test_mode),
    .gclk(region_clock)
  );

  always_ff @(posedge region_clock) begin
    if (state == GEO_LAYOUT) begin
      region_pages_q <= region_pages;
    end
  end

  // The running sum starts at the pool's first page when the last product is done.
  clock_gate u_page_total_gate (
    .clk(clk),
    .enable((product_done && product_index == 2'd3) || layout_write),
    .test_en(test_mode),
    .gclk(page_total_clock)
  );

  always_ff @(posedge page_total_clock) begin
    if (product_done && product_index == 2'd3) begin
      page_total <= 24'(pool_first);
    end else if (layout_write) begin
      page_total <= page_total + 24'(region_pages_q);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_region_base
    logic dc_base_clock;
    logic home_base_clock;

    clock_gate u_dc_base_gate (
      .clk(clk),
      .enable(layout_write && layout_step < 3'd4 && layout_step[1:0] - 2'd1 == 2'(c)),
      .test_en(test_mode),
      .gclk(dc_base_clock)
    );

    always_ff @(posedge dc_base_clock) begin
      if (layout_write && layout_step < 3'd4 && layout_step[1:0] - 2'd1 == 2'(c)) begin
        dc_base[c] <= page_total[15:0];
      end
    end

    clock_gate u_home_base_gate (
      .clk(clk),
      .enable(layout_write && layout_step >= 3'd4 && home_step[1:0] == 2'(c)),
      .test_en(test_mode),
      .gclk(home_base_clock)
    );

    always_ff @(posedge home_base_clock) begin
      if (layout_write && layout_step >= 3'd4 && home_step[1:0] == 2'(c)) begin
        home_base[c] <= page_total[15:0];
        group_count[c] <= 21'(region_pages_q);
      end
    end
  end

  assign layout_end = page_total[17:0];

endmodule
