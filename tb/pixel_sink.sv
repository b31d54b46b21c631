module pixel_sink (
  input  logic        clk,
  input  logic        core_rst_n,
  input  longint      cycle,
  input  int          stall_percent,
  input  int          pause_cycles,          // once per image, after its first block
  input  logic        px_valid,
  output logic        px_ready,
  input  logic [63:0] px_data,
  input  logic [1:0]  px_comp,
  input  logic        px_first,
  input  logic        px_last,
  output int          received
);

  localparam int BEAT_LIMIT = 1 << 16;

  logic [67:0] expected [0:BEAT_LIMIT-1];
  int          length;
  logic        armed;
  longint      first_block_cycle;
  longint      last_block_cycle;
  int          blocks;
  logic        last_seen;
  int          stall_run;
  logic        paused;

  task automatic fail(input string message);
    $display("%0.1f ns pixel sink: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic load(input string path, input int count);
    if (count < 0 || count > BEAT_LIMIT)
      fail($sformatf("%s: %0d beats is outside the sink's range", path, count));
    if (count > 0)
      $readmemh(path, expected, 0, count - 1);
    length = count;
    received = 0;
    blocks = 0;
    last_seen = 1'b0;
    first_block_cycle = -1;
    last_block_cycle = -1;
    paused = 1'b0;
    armed = 1'b1;
  endtask

  // After a core reset the old image's beats are abandoned, and any further beat is a mismatch.
  task automatic disarm();
    length = 0;
    received = 0;
    armed = 1'b1;
  endtask

  function automatic logic [67:0] beat(input logic last, input logic first, input logic [1:0] comp, input logic [63:0] data);
    return {last, first, comp, data};
  endfunction

  initial begin
    px_ready = 1'b0;
    stall_run = 0;
    length = 0;
    received = 0;
    armed = 1'b0;
    blocks = 0;
    last_seen = 1'b0;
    first_block_cycle = -1;
    last_block_cycle = -1;
    paused = 1'b0;

    forever begin
      @(negedge clk);

      // Now and then a long stall, so that the output pipeline fills up.
      if (!paused && pause_cycles > 0 && received == 8) begin
        stall_run = pause_cycles;
        paused = 1'b1;
      end
      if (stall_run > 0) begin
        px_ready = 1'b0;
        stall_run--;
      end else if (stall_percent > 0 && int'($urandom_range(999, 0)) < stall_percent) begin
        px_ready = 1'b0;
        stall_run = int'($urandom_range(80, 8));
      end else begin
        px_ready = stall_percent <= 0 || int'($urandom_range(99, 0)) >= stall_percent;
      end

      if (!core_rst_n) begin
        if (px_valid)
          fail("px_valid high during core reset");
      end else if (px_valid && px_ready) begin
        logic [67:0] seen;

        seen = beat(px_last, px_first, px_comp, px_data);
        if (!armed || received >= length)
          fail($sformatf("pixel beat %0d beyond the %0d expected: %h", received, length, seen));
        if (seen !== expected[received])
          fail($sformatf("pixel beat %0d (block %0d row %0d): expected %h, got %h", received, received / 8,
                         received % 8, expected[received], seen));
        if (px_first) begin
          if (first_block_cycle < 0)
            first_block_cycle = cycle + 1;
          last_block_cycle = cycle + 1;
          blocks++;
        end
        if (px_last)
          last_seen = 1'b1;
        received++;
      end
    end
  end

endmodule
