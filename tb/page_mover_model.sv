module page_mover_model (
  input  logic        clk,
  input  logic        core_rst_n,
  input  longint      cycle,
  input  logic        never_stall,
  input  int          command_wait_max,      // cycles before a command is taken
  input  int          read_latency_max,
  input  int          read_gap_percent,
  input  int          write_hold_percent,
  input  int          done_delay_min,
  input  int          done_delay_max,
  input  logic [15:0] pool_first,
  input  logic [16:0] pool_count,
  input  logic [15:0] late_first,            // pages whose write-done is held
  input  int          late_pages,
  input  int          late_wait,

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

  output logic        idle,
  output int          read_commands,
  output int          write_commands,
  output longint      read_beats,
  output longint      write_beats,
  output int          late_dones
);

  localparam int OUTSTANDING_LIMIT = 4;

  typedef struct {
    logic [15:0] page;
    int          next;
    logic [63:0] data[$];
    longint      ready_cycle;
  } read_command_t;

  typedef struct {
    logic [15:0] page;
    logic [7:0]  word;
    int          count;
  } write_command_t;

  typedef struct {
    logic [15:0] page;
    logic [7:0]  word;
    logic [63:0] data[$];
    longint      due_cycle;
  } write_done_t;

  logic [63:0]    memory [longint];
  read_command_t  reads [$];
  write_command_t writes [$];
  write_done_t    completions [$];
  logic [63:0]    beats [$];

  int     read_wait;
  int     write_wait;
  int     flush_wait;
  logic   flush_needed;
  longint release_cycle;
  longint last_due;
  logic   read_holding;
  int     read_pause;       // a DRAM refresh or a busy bank
  logic   reset_seen;

  task automatic fail(input string message);
    $display("%0.1f ns page mover: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic in_pool(input logic [15:0] page);
    logic [17:0] first;
    logic [17:0] last;
    first = {2'b00, pool_first};
    last = first + {1'b0, pool_count};
    return ({2'b00, page} >= first) && ({2'b00, page} < last);
  endfunction

  function automatic int draw(input int low, input int high);
    if (high <= low) return low;
    return int'($urandom_range(high, low));
  endfunction

  function automatic logic chance(input int percent);
    if (percent <= 0) return 1'b0;
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic logic write_pending(input logic [15:0] page);
    foreach (writes[i])
      if (writes[i].page == page) return 1'b1;
    foreach (completions[i])
      if (completions[i].page == page) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_command(input string kind, input logic [15:0] page, input logic [7:0] word, input logic [8:0] count);
    if (count == 0 || count > 256)
      fail($sformatf("%s command count %0d outside 1..256", kind, count));
    if (int'(word) + int'(count) > 256)
      fail($sformatf("%s command word %0d + count %0d past the page end", kind, word, count));
    if (!in_pool(page))
      fail($sformatf("%s command page %0d outside pool %0d + %0d", kind, page, pool_first, pool_count));
  endtask

  task automatic drop_everything();
    reads.delete();
    writes.delete();
    completions.delete();
    beats.delete();
    read_holding = 1'b0;
    last_due = 0;
  endtask

  // COMMANDS
  task automatic take_read_command();
    read_command_t command;

    check_command("read", pg_rcmd_page, pg_rcmd_word, pg_rcmd_count);
    if (reads.size() >= OUTSTANDING_LIMIT)
      fail($sformatf("fifth read command outstanding (page %0d)", pg_rcmd_page));
    if (write_pending(pg_rcmd_page))
      fail($sformatf("read command of page %0d before its write-done", pg_rcmd_page));

    // Data is taken when the command is accepted, so a later write cannot overtake it.
    command.page = pg_rcmd_page;
    command.next = 0;
    for (int i = 0; i < int'(pg_rcmd_count); i++) begin
      longint key;
      key = longint'(pg_rcmd_page) * 256 + longint'(pg_rcmd_word) + i;
      command.data.push_back(memory.exists(key) ? memory[key] : random_word());
    end
    command.ready_cycle = cycle + (never_stall ? 1 : draw(1, read_latency_max));
    reads.push_back(command);
    read_commands++;
  endtask

  task automatic take_write_command();
    write_command_t command;

    check_command("write", pg_wcmd_page, pg_wcmd_word, pg_wcmd_count);
    if (writes.size() + completions.size() >= OUTSTANDING_LIMIT)
      fail($sformatf("fifth write command outstanding (page %0d)", pg_wcmd_page));

    command.page = pg_wcmd_page;
    command.word = pg_wcmd_word;
    command.count = int'(pg_wcmd_count);
    writes.push_back(command);
    write_commands++;
  endtask

  // WRITE COMPLETION
  task automatic complete_writes();
    while (writes.size() > 0 && beats.size() >= writes[0].count) begin
      write_done_t done;
      longint due;

      done.page = writes[0].page;
      done.word = writes[0].word;
      for (int i = 0; i < writes[0].count; i++)
        done.data.push_back(beats.pop_front());
      due = cycle + (never_stall ? 1 : draw(done_delay_min, done_delay_max));
      if (int'(done.page) >= int'(late_first) && int'(done.page) < int'(late_first) + late_pages) begin
        due = cycle + late_wait;
        late_dones++;
      end
      if (due <= last_due)
        due = last_due + 1;
      done.due_cycle = due;
      last_due = due;
      completions.push_back(done);
      void'(writes.pop_front());
    end
  endtask

  task automatic commit_write();
    write_done_t done;

    done = completions.pop_front();
    foreach (done.data[i])
      memory[longint'(done.page) * 256 + longint'(done.word) + i] = done.data[i];
  endtask

  // Inputs are read and outputs driven on the falling edge, so every transfer below is the one
  // that the next rising edge makes.
  initial begin
    pg_rcmd_ready = 1'b0;
    pg_rdata_valid = 1'b0;
    pg_rdata = '0;
    pg_wcmd_ready = 1'b0;
    pg_wdata_ready = 1'b0;
    pg_wdone = 1'b0;
    pg_flush_ack = 1'b0;
    idle = 1'b1;
    read_commands = 0;
    write_commands = 0;
    read_beats = 0;
    write_beats = 0;
    read_wait = 0;
    write_wait = 0;
    flush_wait = 0;
    flush_needed = 1'b1;
    release_cycle = -1;
    last_due = 0;
    read_holding = 1'b0;
    read_pause = 0;
    reset_seen = 1'b0;
    late_dones = 0;

    forever begin
      @(negedge clk);
      step();
    end
  end

  task automatic step();
    // CORE RESET
    if (!core_rst_n) begin
      if (pg_rcmd_valid || pg_wcmd_valid || pg_wdata_valid || pg_rdata_ready || pg_flush_req)
        fail("page link valid, ready or flush request high during core reset");
      flush_needed = 1'b1;
      reset_seen = 1'b1;
      release_cycle = -1;
    end else if (reset_seen && release_cycle < 0) begin
      release_cycle = cycle;
    end

    if (core_rst_n && flush_needed && !pg_flush_req && !pg_flush_ack && release_cycle >= 0 && cycle - release_cycle > 64)
      fail("no pg_flush_req within 64 cycles of core reset release");

    // The handshake is over once the request falls after the acknowledge.
    if (core_rst_n && pg_flush_ack && !pg_flush_req) begin
      flush_needed = 1'b0;
      reset_seen = 1'b0;
    end

    if ((pg_rcmd_valid || pg_wcmd_valid) && core_rst_n && (pg_flush_req || flush_needed))
      fail("page command while the flush handshake is open");
    if (core_rst_n && pg_flush_req && (pg_rdata_ready || pg_wdata_valid))
      fail("read beat ready or write beat offered while pg_flush_req is high");

    // FLUSH
    if (pg_flush_req && !pg_flush_ack) begin
      drop_everything();
      if (flush_wait > 0)
        flush_wait--;
      else
        pg_flush_ack = 1'b1;
    end else if (!pg_flush_req) begin
      pg_flush_ack = 1'b0;
      flush_wait = never_stall ? 0 : draw(0, 6);
    end

    // READ COMMAND
    pg_rcmd_ready = 1'b0;
    if (never_stall) begin
      pg_rcmd_ready = 1'b1;
    end else if (pg_rcmd_valid) begin
      if (read_wait == 0)
        pg_rcmd_ready = 1'b1;
      else
        read_wait--;
    end
    if (pg_flush_req)
      pg_rcmd_ready = 1'b0;
    if (pg_rcmd_ready && pg_rcmd_valid) begin
      take_read_command();
      read_wait = draw(0, command_wait_max);
    end

    // WRITE BEATS
    pg_wdata_ready = never_stall ? 1'b1 : !chance(write_hold_percent);
    if (pg_flush_req)
      pg_wdata_ready = 1'b0;
    if (pg_wdata_ready && pg_wdata_valid) begin
      beats.push_back(pg_wdata);
      write_beats++;
    end
    complete_writes();
    if (beats.size() > 0 && writes.size() == 0)
      fail("write beat offered before its command was taken");

    // WRITE COMMAND
    pg_wcmd_ready = 1'b0;
    if (never_stall) begin
      pg_wcmd_ready = 1'b1;
    end else if (pg_wcmd_valid) begin
      if (write_wait == 0)
        pg_wcmd_ready = 1'b1;
      else
        write_wait--;
    end
    if (pg_flush_req)
      pg_wcmd_ready = 1'b0;
    if (pg_wcmd_ready && pg_wcmd_valid) begin
      take_write_command();
      write_wait = draw(0, command_wait_max);
    end

    // READ BEATS
    if (!read_holding) begin
      pg_rdata_valid = 1'b0;
      if (read_pause > 0)
        read_pause--;
      else if (!never_stall && int'($urandom_range(999, 0)) < read_gap_percent)
        read_pause = draw(8, 80);
      if (reads.size() > 0 && !pg_flush_req && cycle >= reads[0].ready_cycle && read_pause == 0 &&
          (never_stall || !chance(read_gap_percent))) begin
        pg_rdata_valid = 1'b1;
        pg_rdata = reads[0].data[reads[0].next];
      end
    end
    read_holding = 1'b0;
    if (pg_rdata_valid) begin
      if (pg_rdata_ready) begin
        read_beats++;
        reads[0].next++;
        if (reads[0].next == reads[0].data.size())
          void'(reads.pop_front());
      end else begin
        read_holding = 1'b1;
      end
    end

    // WRITE DONE
    pg_wdone = 1'b0;
    if (completions.size() > 0 && !pg_flush_req && completions[0].due_cycle <= cycle) begin
      commit_write();
      pg_wdone = 1'b1;
    end

    idle = reads.size() == 0 && writes.size() == 0 && completions.size() == 0 && beats.size() == 0;
  endtask

endmodule
