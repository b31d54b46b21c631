module port_page_mover (
  input  logic        clk,
  input  logic        core_rst_n,
  input  longint      cycle,
  input  int          read_latency,          // cycles from a read command to its first beat
  input  int          read_percent,          // cycles in which a due read beat is offered
  input  int          write_percent,         // cycles in which a write beat is taken
  input  int          done_delay,
  input  logic [15:0] pool_first,
  input  logic [16:0] pool_count,

  input  logic        pg_rcmd_valid,
  output logic        pg_rcmd_ready,
  input  logic [15:0] pg_rcmd_page,
  input  logic [7:0]  pg_rcmd_word,
  input  logic [8:0]  pg_rcmd_count,
  output logic        pg_rdata_valid,
  input  logic        pg_rdata_ready,
  output logic [63:0] pg_rdata,
  input  logic        pg_wcmd_valid,
  output logic        pg_wcmd_ready,
  input  logic [15:0] pg_wcmd_page,
  input  logic [7:0]  pg_wcmd_word,
  input  logic [8:0]  pg_wcmd_count,
  input  logic        pg_wdata_valid,
  output logic        pg_wdata_ready,
  input  logic [63:0] pg_wdata,
  output logic        pg_wdone,
  input  logic        pg_flush_req,
  output logic        pg_flush_ack,

  output int          reads_open,
  output int          writes_open,
  output longint      transfers              // commands and beats of both channels
);

  localparam int OUTSTANDING_LIMIT = 4;

  typedef struct {
    logic [15:0] page;
    logic [7:0]  word;
    int          count;
    int          next;
    longint      due;
    logic [63:0] data[$];
  } transfer_t;

  logic [63:0] memory [longint];
  transfer_t   reads [$];
  transfer_t   writes [$];               // commands still owed beats
  transfer_t   landing [$];              // all beats in, write-done pending
  logic        read_holding;
  logic        flushed;

  task automatic fail(input string message);
    $display("%0.1f ns page mover: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  function automatic logic chance(input int percent);
    return percent >= 100 || int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic longint address(input logic [15:0] page, input int word);
    return longint'(page) * 256 + longint'(word);
  endfunction

  function automatic logic [63:0] stored(input logic [15:0] page, input int word);
    if (memory.exists(address(page, word)))
      return memory[address(page, word)];
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic write_open(input logic [15:0] page);
    foreach (writes[i])
      if (writes[i].page == page) return 1'b1;
    foreach (landing[i])
      if (landing[i].page == page) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_command(input string kind, input logic [15:0] page, input logic [7:0] word,
                               input logic [8:0] count);
    int last;

    last = int'(pool_first) + int'(pool_count) - 1;
    if (last > 16'hFFFF)
      last = 16'hFFFF;
    if (count == 0 || count > 256)
      fail($sformatf("%s command count %0d outside 1 to 256", kind, count));
    if (int'(word) + int'(count) > 256)
      fail($sformatf("%s command of page %h, word %0d and count %0d, passes the page end", kind, page, word, count));
    if (int'(page) < int'(pool_first) || int'(page) > last)
      fail($sformatf("%s command of page %h outside the pool %h to %h", kind, page, pool_first, last));
  endtask

  // A page-in takes its data when the command is accepted, so a later page-out cannot change it.
  task automatic take_read();
    transfer_t command;

    check_command("read", pg_rcmd_page, pg_rcmd_word, pg_rcmd_count);
    if (reads.size() >= OUTSTANDING_LIMIT)
      fail($sformatf("fifth read command outstanding (page %h)", pg_rcmd_page));
    if (write_open(pg_rcmd_page))
      fail($sformatf("read command of page %h before the write-done of its page-out", pg_rcmd_page));
    command.page = pg_rcmd_page;
    command.word = pg_rcmd_word;
    command.count = int'(pg_rcmd_count);
    command.next = 0;
    command.due = cycle + read_latency;
    for (int i = 0; i < command.count; i++)
      command.data.push_back(stored(command.page, int'(command.word) + i));
    reads.push_back(command);
  endtask

  task automatic take_write();
    transfer_t command;

    check_command("write", pg_wcmd_page, pg_wcmd_word, pg_wcmd_count);
    if (writes.size() + landing.size() >= OUTSTANDING_LIMIT)
      fail($sformatf("fifth write command outstanding (page %h)", pg_wcmd_page));
    command.page = pg_wcmd_page;
    command.word = pg_wcmd_word;
    command.count = int'(pg_wcmd_count);
    command.next = 0;
    command.due = 0;
    writes.push_back(command);
  endtask

  task automatic take_write_beat();
    if (writes.size() == 0)
      fail("write beat offered before its command was taken");
    writes[0].data.push_back(pg_wdata);
    if (writes[0].data.size() == writes[0].count) begin
      writes[0].due = cycle + done_delay;
      landing.push_back(writes[0]);
      void'(writes.pop_front());
    end
  endtask

  // Inputs are sampled and outputs driven on the falling edge, for the transfer of the next rising edge.
  initial begin
    pg_rcmd_ready = 1'b0;
    pg_rdata_valid = 1'b0;
    pg_rdata = '0;
    pg_wcmd_ready = 1'b0;
    pg_wdata_ready = 1'b0;
    pg_wdone = 1'b0;
    pg_flush_ack = 1'b0;
    reads_open = 0;
    writes_open = 0;
    transfers = 0;
    read_holding = 1'b0;
    flushed = 1'b0;

    forever begin
      @(negedge clk);

      // RESET AND FLUSH
      if (!core_rst_n) begin
        if (pg_rcmd_valid || pg_wcmd_valid || pg_wdata_valid || pg_rdata_ready || pg_flush_req)
          fail("page link valid, ready or flush request high during core reset");
        flushed = 1'b0;
      end
      if (pg_flush_req && !pg_flush_ack) begin
        reads.delete();
        writes.delete();
        landing.delete();
        read_holding = 1'b0;
        pg_flush_ack = 1'b1;
      end else if (!pg_flush_req && pg_flush_ack) begin
        pg_flush_ack = 1'b0;
        flushed = 1'b1;
      end
      if (core_rst_n && (pg_rcmd_valid || pg_wcmd_valid) && (pg_flush_req || !flushed))
        fail("page command before the flush handshake has ended");

      // COMMANDS
      pg_rcmd_ready = core_rst_n && !pg_flush_req;
      pg_wcmd_ready = core_rst_n && !pg_flush_req;
      if (pg_rcmd_valid && pg_rcmd_ready) begin
        take_read();
        transfers++;
      end
      if (pg_wcmd_valid && pg_wcmd_ready) begin
        take_write();
        transfers++;
      end

      // WRITE BEATS
      pg_wdata_ready = core_rst_n && !pg_flush_req && chance(write_percent);
      if (pg_wdata_valid && pg_wdata_ready) begin
        take_write_beat();
        transfers++;
      end

      // READ BEATS
      if (!read_holding) begin
        pg_rdata_valid = 1'b0;
        if (reads.size() > 0 && !pg_flush_req && cycle >= reads[0].due && chance(read_percent)) begin
          pg_rdata_valid = 1'b1;
          pg_rdata = reads[0].data[reads[0].next];
        end
      end
      read_holding = 1'b0;
      if (pg_rdata_valid) begin
        if (pg_rdata_ready) begin
          transfers++;
          reads[0].next++;
          if (reads[0].next == reads[0].count)
            void'(reads.pop_front());
        end else begin
          read_holding = 1'b1;
        end
      end

      // WRITE DONE
      pg_wdone = 1'b0;
      if (landing.size() > 0 && !pg_flush_req && cycle >= landing[0].due) begin
        foreach (landing[0].data[i])
          memory[address(landing[0].page, int'(landing[0].word) + i)] = landing[0].data[i];
        void'(landing.pop_front());
        pg_wdone = 1'b1;
      end

      reads_open = reads.size();
      writes_open = writes.size() + landing.size();
    end
  end

  function automatic logic [63:0] peek(input logic [15:0] page, input int word);
    return stored(page, word);
  endfunction

endmodule
