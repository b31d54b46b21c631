module stream_source (
  input  logic        clk,
  input  longint      cycle,
  input  int          gap_percent,
  output logic [31:0] strm_data,
  output logic        strm_valid,
  input  logic        strm_ready,
  output int          taken          // words accepted so far
);

  localparam int WORD_LIMIT = 1 << 16;

  logic [31:0] words [0:WORD_LIMIT-1];
  longint      take_cycle [0:WORD_LIMIT-1];
  int          length;
  logic        armed;
  logic        holding;
  int          gap_run;

  task automatic fail(input string message);
    $display("%0.1f ns stream source: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic load(input string path, input int count);
    if (count <= 0 || count > WORD_LIMIT)
      fail($sformatf("%s: %0d words is outside the source's range", path, count));
    $readmemh(path, words, 0, count - 1);
    length = count;
    taken = 0;
    holding = 1'b0;
    armed = 1'b0;
  endtask

  // Following image
  task automatic append(input string path, input int count);
    if (count <= 0 || length + count > WORD_LIMIT)
      fail($sformatf("%s: %0d more words is outside the source's range", path, count));
    $readmemh(path, words, length, length + count - 1);
    length += count;
  endtask

  task automatic patch(input int index, input logic [7:0] value);
    words[index / 4][8 * (index % 4) +: 8] = value;
  endtask

  task automatic arm();
    armed = 1'b1;
  endtask

  // Remaining words are dropped, as a DMA would on an abort.
  task automatic stop();
    armed = 1'b0;
  endtask

  function automatic longint accepted_at(input int index);
    return take_cycle[index];
  endfunction

  function automatic logic [31:0] word(input int index);
    return words[index];
  endfunction

  initial begin
    strm_data = '0;
    strm_valid = 1'b0;
    taken = 0;
    length = 0;
    armed = 1'b0;
    holding = 1'b0;
    gap_run = 0;

    forever begin
      @(negedge clk);

      if (!holding) begin
        strm_valid = 1'b0;
        if (gap_run > 0)
          gap_run--;
        else if (gap_percent > 0 && int'($urandom_range(999, 0)) < gap_percent)
          gap_run = int'($urandom_range(60, 8));
        if (armed && taken < length && gap_run == 0 && (gap_percent <= 0 || int'($urandom_range(99, 0)) >= gap_percent)) begin
          strm_valid = 1'b1;
          strm_data = words[taken];
        end
      end
      if (!armed)
        strm_valid = 1'b0;

      holding = 1'b0;
      if (strm_valid) begin
        if (strm_ready) begin
          take_cycle[taken] = cycle + 1;
          taken++;
        end else begin
          holding = 1'b1;
        end
      end
    end
  end

endmodule
