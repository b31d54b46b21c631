// Page-link command and data engines with write-done tracking and the flush handshake.
module pm_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        halt,

  // page link
  output logic        pg_rcmd_valid,
  input  logic        pg_rcmd_ready,
  output logic [15:0] pg_rcmd_page,
  output logic [7:0]  pg_rcmd_word,
  output logic [8:0]  pg_rcmd_count,
  input  logic        pg_rdata_valid,
  output logic        pg_rdata_ready,
  input  logic [63:0] pg_rdata,
  output logic        pg_wcmd_valid,
  input  logic        pg_wcmd_ready,
  output logic [15:0] pg_wcmd_page,
  output logic [7:0]  pg_wcmd_word,
  output logic [8:0]  pg_wcmd_count,
  output logic        pg_wdata_valid,
  input  logic        pg_wdata_ready,
  output logic [63:0] pg_wdata,
  input  logic        pg_wdone,
  output logic        pg_flush_req,
  input  logic        pg_flush_ack,

  // page-in requests, port 0 first
  input  logic [1:0]  read_request,
  output logic [1:0]  read_accept,
  input  logic [15:0] read_page [2],
  input  logic [7:0]  read_word [2],
  input  logic [8:0]  read_count [2],
  input  logic [1:0]  read_kind [2],
  input  logic [1:0]  read_buffer [2],

  // read beats in command order
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_kind,
  output logic [1:0]  beat_buffer,
  output logic [7:0]  beat_word,
  output logic        beat_first,
  output logic        beat_last,
  input  logic        beat_take,

  // page-out requests, port 0 first
  input  logic [1:0]  write_request,
  output logic [1:0]  write_accept,
  input  logic [15:0] write_page [2],
  input  logic [7:0]  write_word [2],
  input  logic [8:0]  write_count [2],
  input  logic [1:0]  write_buffer [2],

  // page buffer reads for page-out beats
  output logic        drain_enable,
  output logic [1:0]  drain_buffer,
  output logic [7:0]  drain_address,
  input  logic        drain_grant,
  input  logic [63:0] drain_data,
  output logic        release_valid,
  output logic [1:0]  release_buffer,

  output logic        idle
);

  // FLUSH HANDSHAKE
  // A new request waits for the acknowledge of an earlier flush to fall, or a reset that comes
  // before the mover drops it would skip the flush.
  typedef enum logic [1:0] {FLUSH_WAIT_LOW, FLUSH_REQUEST, FLUSH_DONE} flush_state_t;
  flush_state_t flush_state;
  logic ack_sync;
  logic running;

  // The acknowledge register resets to 1, so a request is raised only after the acknowledge has
  // been seen low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_sync <= 1'b1;
      flush_state <= FLUSH_WAIT_LOW;
      pg_flush_req <= 1'b0;
    end else begin
      ack_sync <= pg_flush_ack;
      case (flush_state)
        FLUSH_WAIT_LOW: begin
          if (!ack_sync) begin
            pg_flush_req <= 1'b1;
            flush_state <= FLUSH_REQUEST;
          end
        end
        FLUSH_REQUEST: begin
          if (ack_sync) begin
            pg_flush_req <= 1'b0;
            flush_state <= FLUSH_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign running = flush_state == FLUSH_DONE;

  // WRITE-DONE TRACKING
  // Pages of accepted page-outs stay here until their write-done, and a page-in of any of them waits.
  // Packed, because an unpacked array whose entries have their own clock gates is read as a memory
  // with write ports on different clocks, which synthesis does not map to flip-flops.
  logic [3:0][15:0] done_page;
  logic [3:0] done_pending;
  logic [2:0] done_count;
  logic wdone_seen;
  logic wdone_accept;
  logic write_push;
  logic [15:0] write_push_page;
  logic [1:0] done_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdone_seen <= 1'b0;
    end else begin
      wdone_seen <= pg_wdone && running;
    end
  end

  assign wdone_accept = wdone_seen && done_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= '0;
      done_count <= '0;
    end else begin
      if (wdone_accept) begin
        done_pending <= {1'b0, done_pending[3:1]};
      end
      if (write_push) begin
        done_pending[done_count[1:0] - {1'b0, wdone_accept}] <= 1'b1;
      end
      done_count <= done_count + {2'b00, write_push} - {2'b00, wdone_accept};
    end
  end

  // Entries move down at a write-done, and a new page goes into the first free one.
  assign done_slot = done_count[1:0] - {1'b0, wdone_accept};

  for (genvar e = 0; e < 3; e++) begin : g_done_page
    logic done_page_clock;

    clock_gate u_done_page_gate (
      .clk(clk),
      .enable(wdone_accept || (write_push && done_slot == 2'(e))),
      .test_en(test_mode),
      .gclk(done_page_clock)
    );

    always_ff @(posedge done_page_clock) begin
      if (write_push && done_slot == 2'(e)) begin
        done_page[e] <= write_push_page;
      end else if (wdone_accept) begin
        done_page[e] <= done_page[e + 1];
      end
    end
  end

  logic done_page_top_clock;

  clock_gate u_done_page_top_gate (
    .clk(clk),
    .enable(write_push && done_slot == 2'd3),
    .test_en(test_mode),
    .gclk(done_page_top_clock)
  );

  always_ff @(posedge done_page_top_clock) begin
    if (write_push && done_slot == 2'd3) begin
      done_page[3] <= write_push_page;
    end
  end

  function automatic logic page_busy(input logic [15:0] page);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      found = found | (done_pending[i] && done_page[i] == page);
    end
    return found;
  endfunction

  // READ COMMANDS
  logic [2:0] read_outstanding;
  logic read_issue;
  logic read_port;
  logic rcmd_free;
  logic beat_retire;
  logic input_pop;

  // A command is loaded only into an empty port register, so the mover's ready reaches one flop.
  assign rcmd_free = !pg_rcmd_valid;

  always_comb begin
    read_accept = 2'b00;
    if (running && !halt && rcmd_free && read_outstanding != 3'd4) begin
      if (read_request[0] && !page_busy(read_page[0])) begin
        read_accept = 2'b01;
      end else if (read_request[1] && !page_busy(read_page[1])) begin
        read_accept = 2'b10;
      end
    end
  end

  assign read_issue = |read_accept;
  assign read_port = read_accept[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pg_rcmd_valid <= 1'b0;
      read_outstanding <= '0;
    end else begin
      if (read_issue) begin
        pg_rcmd_valid <= 1'b1;
      end else if (pg_rcmd_ready) begin
        pg_rcmd_valid <= 1'b0;
      end
      read_outstanding <= read_outstanding + {2'b00, read_issue} - {2'b00, beat_retire};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pg_rcmd_page <= read_page[read_port];
      pg_rcmd_word <= read_word[read_port];
      pg_rcmd_count <= read_count[read_port];
    end
  end

  // Command tags in issue order, the head one describes the beats now arriving.
  logic [1:0] tag_kind [4];
  logic [1:0] tag_buffer [4];
  logic [7:0] tag_word [4];
  logic [8:0] tag_final [4];       // beats less one
  logic [1:0] tag_head;
  logic [1:0] tag_tail;
  logic [1:0] head_next;
  logic [8:0] beat_index;
  logic [7:0] head_word;
  logic [8:0] beats_left;
  logic [1:0] head_kind;
  logic [1:0] head_buffer;

  // The head command's kind, buffer, word address and remaining beats are kept in registers, loaded
  // from the next tag when a command retires, so the walker's beat decision starts from flops.
  assign head_next = tag_head + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_head <= '0;
      tag_tail <= '0;
      beat_index <= '0;
      head_word <= '0;
      beats_left <= '0;
      head_kind <= '0;
      head_buffer <= '0;
    end else begin
      if (read_issue) begin
        tag_tail <= tag_tail + 2'd1;
      end
      if (beat_retire) begin
        tag_head <= head_next;
        beat_index <= '0;
        head_word <= tag_word[head_next];
        beats_left <= tag_final[head_next];
        head_kind <= tag_kind[head_next];
        head_buffer <= tag_buffer[head_next];
      end else if (input_pop) begin
        beat_index <= beat_index + 9'd1;
        head_word <= head_word + 8'd1;
        beats_left <= beats_left - 9'd1;
      end
      if (read_issue && tag_tail == (beat_retire ? head_next : tag_head)) begin
        head_word <= read_word[read_port];
        beats_left <= read_count[read_port] - 9'd1;
        head_kind <= read_kind[read_port];
        head_buffer <= read_buffer[read_port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      tag_kind[tag_tail] <= read_kind[read_port];
      tag_buffer[tag_tail] <= read_buffer[read_port];
      tag_word[tag_tail] <= read_word[read_port];
      tag_final[tag_tail] <= read_count[read_port] - 9'd1;
    end
  end

  // READ BEATS
  // The beat queue is written and read by its own pointers, so the walker's decision to take a
  // beat does not reach the data registers.
  logic [63:0] input_data [2];
  logic input_write;
  logic input_read;
  logic [1:0] input_count;
  logic input_push;
  logic [1:0] input_count_next;

  assign input_push = pg_rdata_valid && pg_rdata_ready;
  // During an error drain the beats of issued commands are taken and dropped.
  assign input_pop = beat_valid && (beat_take || halt);
  assign input_count_next = input_count + {1'b0, input_push} - {1'b0, input_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      input_write <= 1'b0;
      input_read <= 1'b0;
      pg_rdata_ready <= 1'b0;
    end else begin
      input_count <= input_count_next;
      input_write <= input_write ^ input_push;
      input_read <= input_read ^ input_pop;
      pg_rdata_ready <= running && input_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (input_push) begin
      input_data[input_write] <= pg_rdata;
    end
  end

  assign beat_valid = input_count != 2'd0;
  assign beat_data = input_data[input_read];
  assign beat_kind = head_kind;
  assign beat_buffer = head_buffer;
  assign beat_word = head_word;
  assign beat_first = beat_index == 9'd0;
  assign beat_last = beats_left == 9'd0;
  assign beat_retire = input_pop && beat_last;

  // WRITE COMMANDS
  logic wcmd_free;
  logic write_port;
  logic write_issue;
  logic [1:0] wcmd_buffer;

  assign wcmd_free = !pg_wcmd_valid;

  always_comb begin
    write_accept = 2'b00;
    if (running && !halt && wcmd_free && done_count != 3'd4) begin
      if (write_request[0]) begin
        write_accept = 2'b01;
      end else if (write_request[1]) begin
        write_accept = 2'b10;
      end
    end
  end

  assign write_issue = |write_accept;
  assign write_port = write_accept[1];
  assign write_push = write_issue;
  assign write_push_page = write_page[write_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pg_wcmd_valid <= 1'b0;
    end else if (write_issue) begin
      pg_wcmd_valid <= 1'b1;
    end else if (pg_wcmd_ready) begin
      pg_wcmd_valid <= 1'b0;
    end
  end

  logic write_command_clock;

  clock_gate u_write_command_gate (
    .clk(clk),
    .enable(write_issue),
    .test_en(test_mode),
    .gclk(write_command_clock)
  );

  always_ff @(posedge write_command_clock) begin
    if (write_issue) begin
      pg_wcmd_page <= write_page[write_port];
      pg_wcmd_word <= write_word[write_port];
      pg_wcmd_count <= write_count[write_port];
      wcmd_buffer <= write_buffer[write_port];
    end
  end

  // Page-out beats are sent only for commands the mover has taken.
  logic [1:0] drain_tag_buffer [4];
  logic [7:0] drain_tag_word [4];
  logic [8:0] drain_tag_count [4];
  logic [1:0] drain_head;
  logic [1:0] drain_tail;
  logic wcmd_taken;
  logic [8:0] drain_index;
  logic drain_read;
  logic drain_read_last;

  assign wcmd_taken = pg_wcmd_valid && pg_wcmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_head <= '0;
      drain_tail <= '0;
      drain_index <= '0;
    end else begin
      if (wcmd_taken) begin
        drain_tail <= drain_tail + 2'd1;
      end
      if (drain_read && drain_read_last) begin
        drain_head <= drain_head + 2'd1;
        drain_index <= '0;
      end else if (drain_read) begin
        drain_index <= drain_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wcmd_taken) begin
      drain_tag_buffer[drain_tail] <= wcmd_buffer;
      drain_tag_word[drain_tail] <= pg_wcmd_word;
      drain_tag_count[drain_tail] <= pg_wcmd_count;
    end
  end

  // WRITE BEATS
  // Beats wait in the port register and a three-entry ring behind it. Page buffer data is registered
  // at the macro, so a beat arrives two cycles after its read. A read is issued only when there is
  // room for its data whatever the mover does in this cycle. A landing beat is written into the ring
  // slot at its write pointer in any case, and goes straight to the port register when the ring is
  // empty, so the mover's ready reaches only the port register and the ring's pointers.
  logic [2:0][63:0] out_data;     // packed: each entry has its own clock gate
  logic [1:0] out_write;
  logic [1:0] out_read;
  logic [1:0] out_held;            // words in the ring
  logic [2:0] out_count;
  logic read_pending;
  logic read_landed;
  logic out_push;
  logic out_pop;
  logic port_load;
  logic ring_take;
  logic ring_put;
  logic [2:0] drain_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_taken <= '0;
    end else begin
      drain_taken <= drain_taken + {2'b00, wcmd_taken} - {2'b00, drain_read && drain_read_last};
    end
  end

  assign out_count = {2'b00, pg_wdata_valid} + {1'b0, out_held};
  assign drain_enable = drain_taken != 3'd0
                        && ({1'b0, out_count} + {3'b000, read_pending} + {3'b000, read_landed}) < 4'd4;
  assign drain_buffer = drain_tag_buffer[drain_head];
  assign drain_address = drain_tag_word[drain_head] + drain_index[7:0];
  assign drain_read = drain_enable && drain_grant;
  assign drain_read_last = drain_index == drain_tag_count[drain_head] - 9'd1;

  // Port register and ring moves
  assign out_push = read_landed;
  assign out_pop = pg_wdata_valid && pg_wdata_ready;
  assign port_load = out_pop || !pg_wdata_valid;
  assign ring_take = port_load && out_held != 2'd0;
  assign ring_put = out_push && !(port_load && out_held == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_landed <= 1'b0;
      out_write <= '0;
      out_read <= '0;
      out_held <= '0;
      pg_wdata_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      read_pending <= drain_read;
      read_landed <= read_pending;
      if (ring_put) begin
        out_write <= (out_write == 2'd2) ? 2'd0 : out_write + 2'd1;
      end
      if (ring_take) begin
        out_read <= (out_read == 2'd2) ? 2'd0 : out_read + 2'd1;
      end
      out_held <= out_held + 2'(ring_put) - 2'(ring_take);
      if (port_load) begin
        pg_wdata_valid <= out_held != 2'd0 || out_push;
      end
      release_valid <= drain_read && drain_read_last;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_out_data
    logic out_data_clock;

    clock_gate u_out_data_gate (
      .clk(clk),
      .enable(out_push && out_write == 2'(e)),
      .test_en(test_mode),
      .gclk(out_data_clock)
    );

    always_ff @(posedge out_data_clock) begin
      if (out_push && out_write == 2'(e)) begin
        out_data[e] <= drain_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      release_buffer <= drain_buffer;
    end
    if (port_load) begin
      pg_wdata <= (out_held != 2'd0) ? out_data[out_read] : drain_data;
    end
  end

  assign idle = running && read_outstanding == 3'd0 && !pg_rcmd_valid && !pg_wcmd_valid
                && done_count == 3'd0 && drain_taken == 3'd0 && out_count == 3'd0 && !read_pending
                && !read_landed;

endmodule
