`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam int LONGEST = 4096;
  localparam real PERIOD_NS = 40.0;

  // SHIFT MODE
  // The tester drives both clock ports in phase from one source, holds the resets released and
  // the functional inputs low.
  logic       clock = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  jpegdec dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .hclk(clock),
    .hresetn(1'b1),
    .strm_data(32'd0),
    .strm_valid(1'b0),
    .strm_ready(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_irq(),
    .pg_rcmd_valid(),
    .pg_rcmd_ready(1'b0),
    .pg_rcmd_page(),
    .pg_rcmd_word(),
    .pg_rcmd_count(),
    .pg_rdata_valid(1'b0),
    .pg_rdata_ready(),
    .pg_rdata(64'd0),
    .pg_wcmd_valid(),
    .pg_wcmd_ready(1'b0),
    .pg_wcmd_page(),
    .pg_wcmd_word(),
    .pg_wcmd_count(),
    .pg_wdata_valid(),
    .pg_wdata_ready(1'b0),
    .pg_wdata(),
    .pg_wdone(1'b0),
    .pg_flush_req(),
    .pg_flush_ack(1'b0),
    .px_valid(),
    .px_ready(1'b0),
    .px_data(),
    .px_comp(),
    .px_first(),
    .px_last(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int cycles;

  // PATTERNS
  // Each chain gets its own random bit stream. Bit n is applied after falling edge n, and the
  // chain's output at falling edge n must show bit n - length.
  bit stream_in [CHAINS][LONGEST + PATTERN];
  bit stream_out [CHAINS][LONGEST + PATTERN];

  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int n = delay; n < delay + PATTERN; n++) begin
      if (stream_out[chain][n] != stream_in[chain][n - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int seed;
    int errors;
    int found;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL chain %0d: no +length%0d given", chain, chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $display("FAIL chain %0d: length %0d outside 1 to %0d", chain, length[chain], LONGEST);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      for (int n = 0; n < LONGEST + PATTERN; n++) begin
        stream_in[chain][n] = 1'($urandom);
      end
    end
    cycles = longest + PATTERN;

    // SHIFT
    for (int n = 0; n < cycles; n++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][n] = scan_out[chain];
        scan_in[chain] = stream_in[chain][n];
      end
    end

    // RESULTS
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches(chain, length[chain]) == 0) begin
        $display("PASS chain %0d: %0d bits emerged after exactly %0d shifts", chain, PATTERN, length[chain]);
        continue;
      end
      errors++;
      found = -1;
      for (int delay = 0; delay + PATTERN <= cycles; delay++) begin
        if (found < 0 && mismatches(chain, delay) == 0) begin
          found = delay;
        end
      end
      if (found >= 0) begin
        $display("FAIL chain %0d: pattern emerged after %0d shifts, expected %0d", chain, found, length[chain]);
      end else begin
        $display("FAIL chain %0d: pattern never emerged (%0d of %0d bits differ at %0d shifts)",
                 chain, mismatches(chain, length[chain]), PATTERN, length[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d cycles of %0.1f ns, %0d failed", CHAINS, cycles, PERIOD_NS, errors);
    $finish;
  end

endmodule
