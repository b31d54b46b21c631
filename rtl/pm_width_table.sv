// Field width of every zigzag position of every component, and the widths of the running scan.
module pm_width_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   read_comp,
  input  logic [1:0]   walk_comp,
  input  logic [5:0]   band_start,
  input  logic [5:0]   band_end,
  input  logic [3:0]   band_al,
  input  logic         commit,
  output logic [255:0] width_old,
  output logic [255:0] width_new,
  output logic [255:0] width_walk
);

  // Position 0 never has a field, so its entry is not stored. The table is not cleared at the start
  // of an image, because a width is used only for a nonzero coefficient, and every position that
  // holds one has been covered by a scan of the running image.
  logic [3:0] width [3][1:63];
  logic [3:0] band_width;
  logic [255:0] band_new;

  assign band_width = 4'd10 - band_al;

  always_comb begin
    width_old = '0;
    band_new = '0;
    for (int k = 1; k < 64; k++) begin
      width_old[4*k +: 4] = width[read_comp][k];
      if (6'(k) >= band_start && 6'(k) <= band_end) begin
        band_new[4*k +: 4] = band_width;
      end else begin
        band_new[4*k +: 4] = width[read_comp][k];
      end
    end
  end

  // The scan's widths go to the packer from registers. They follow the scan fields a cycle late,
  // long before the scan's first record reaches the packer.
  always_ff @(posedge clk) begin
    width_new <= band_new;
  end

  // The walked component's widths are registered too, so the walker's length sum starts from flops.
  // They follow walk_comp a cycle late, before the group's first map can be summed.
  always_ff @(posedge clk) begin
    width_walk <= '0;
    for (int k = 1; k < 64; k++) begin
      width_walk[4*k +: 4] <= width[walk_comp][k];
    end
  end

  // COMMITTED WIDTHS
  for (genvar c = 0; c < 3; c++) begin : g_width
    logic width_clock;

    clock_gate u_width_gate (
      .clk(clk),
      .enable(commit && read_comp == 2'(c)),
      .test_en(test_mode),
      .gclk(width_clock)
    );

    always_ff @(posedge width_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 1; k < 64; k++) begin
          width[c][k] <= '0;
        end
      end else if (commit && read_comp == 2'(c)) begin
        for (int k = 1; k < 64; k++) begin
          width[c][k] <= width_new[4*k +: 4];
        end
      end
    end
  end

endmodule
