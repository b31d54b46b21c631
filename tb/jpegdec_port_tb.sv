module jpegdec_port_tb;

  // REGISTER MAP
  localparam logic [11:0] OFFSET_CTRL = 12'h004;
  localparam logic [11:0] OFFSET_STATUS = 12'h008;
  localparam logic [11:0] OFFSET_POOL_FIRST = 12'h00C;
  localparam logic [11:0] OFFSET_POOL_COUNT = 12'h010;
  localparam logic [11:0] OFFSET_POOL_USED = 12'h014;
  localparam logic [11:0] OFFSET_IMAGE_SIZE = 12'h018;
  localparam logic [11:0] OFFSET_SCAN_COUNT = 12'h01C;
  localparam logic [11:0] OFFSET_HOST_STATUS = 12'h040;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERROR = 2;
  localparam int BAD_MARKER = 1;
  localparam int BAD_HUFFMAN = 2;
  localparam int TRUNCATED = 4;
  localparam int POOL_EXHAUSTED = 5;
  localparam logic [31:0] UNUSED_FIELD = 32'hFFFF_FFFF;

  localparam real HOST_PERIOD = 10.0;
  localparam real RESET_LENGTH = 160.0;
  localparam longint HANG_CYCLES = 6000;

  // CLOCKS AND RESETS
  real    core_period;
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   hresetn = 1'b0;
  longint core_cycle = 0;

  // PORTS
  logic [31:0] strm_data;
  logic        strm_valid;
  logic        strm_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        pg_rcmd_valid;
  logic        pg_rcmd_ready;
  logic [15:0] pg_rcmd_page;
  logic [7:0]  pg_rcmd_word;
  logic [8:0]  pg_rcmd_count;
  logic        pg_rdata_valid;
  logic        pg_rdata_ready;
  logic [63:0] pg_rdata;
  logic        pg_wcmd_valid;
  logic        pg_wcmd_ready;
  logic [15:0] pg_wcmd_page;
  logic [7:0]  pg_wcmd_word;
  logic [8:0]  pg_wcmd_count;
  logic        pg_wdata_valid;
  logic        pg_wdata_ready;
  logic [63:0] pg_wdata;
  logic        pg_wdone;
  logic        pg_flush_req;
  logic        pg_flush_ack;
  logic        px_valid;
  logic        px_ready;
  logic [63:0] px_data;
  logic [1:0]  px_comp;
  logic        px_first;
  logic        px_last;
  logic [7:0]  scan_out;

  // BENCH SETTINGS
  string       test;
  int          seed;
  int          stream_gap;
  int          pixel_stall;
  int          read_latency;
  int          read_percent;
  int          write_percent;
  int          done_delay;
  logic [15:0] pool_first;
  logic [16:0] pool_count;

  // BENCH STATE
  logic [31:0] meta [0:15];
  string       case_name;
  int          stream_base;          // first word of the current image in the source
  int          source_taken;
  int          sink_received;
  int          reads_open;
  int          writes_open;
  longint      link_transfers;
  logic        stream_allowed;
  logic        link_closed;          // BUSY has fallen, so no page command may follow
  logic        dut_busy_expected;    // between START and the end of the image
  logic        pixels_forbidden;     // the image must end with an error before its final pass
  int          images;

  jpegdec dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .strm_data      (strm_data),
    .strm_valid     (strm_valid),
    .strm_ready     (strm_ready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .pg_rcmd_valid  (pg_rcmd_valid),
    .pg_rcmd_ready  (pg_rcmd_ready),
    .pg_rcmd_page   (pg_rcmd_page),
    .pg_rcmd_word   (pg_rcmd_word),
    .pg_rcmd_count  (pg_rcmd_count),
    .pg_rdata_valid (pg_rdata_valid),
    .pg_rdata_ready (pg_rdata_ready),
    .pg_rdata       (pg_rdata),
    .pg_wcmd_valid  (pg_wcmd_valid),
    .pg_wcmd_ready  (pg_wcmd_ready),
    .pg_wcmd_page   (pg_wcmd_page),
    .pg_wcmd_word   (pg_wcmd_word),
    .pg_wcmd_count  (pg_wcmd_count),
    .pg_wdata_valid (pg_wdata_valid),
    .pg_wdata_ready (pg_wdata_ready),
    .pg_wdata       (pg_wdata),
    .pg_wdone       (pg_wdone),
    .pg_flush_req   (pg_flush_req),
    .pg_flush_ack   (pg_flush_ack),
    .px_valid       (px_valid),
    .px_ready       (px_ready),
    .px_data        (px_data),
    .px_comp        (px_comp),
    .px_first       (px_first),
    .px_last        (px_last),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  stream_source u_source (
    .clk         (core_clk),
    .cycle       (core_cycle),
    .gap_percent (stream_gap),
    .strm_data   (strm_data),
    .strm_valid  (strm_valid),
    .strm_ready  (strm_ready),
    .taken       (source_taken)
  );

  pixel_sink u_sink (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .cycle         (core_cycle),
    .stall_percent (pixel_stall),
    .pause_cycles  (0),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_comp       (px_comp),
    .px_first      (px_first),
    .px_last       (px_last),
    .received      (sink_received)
  );

  port_page_mover u_mover (
    .clk                (core_clk),
    .core_rst_n         (core_rst_n),
    .cycle              (core_cycle),
    .read_latency       (read_latency),
    .read_percent       (read_percent),
    .write_percent      (write_percent),
    .done_delay         (done_delay),
    .pool_first         (pool_first),
    .pool_count         (pool_count),
    .pg_rcmd_valid      (pg_rcmd_valid),
    .pg_rcmd_ready      (pg_rcmd_ready),
    .pg_rcmd_page       (pg_rcmd_page),
    .pg_rcmd_word       (pg_rcmd_word),
    .pg_rcmd_count      (pg_rcmd_count),
    .pg_rdata_valid     (pg_rdata_valid),
    .pg_rdata_ready     (pg_rdata_ready),
    .pg_rdata           (pg_rdata),
    .pg_wcmd_valid      (pg_wcmd_valid),
    .pg_wcmd_ready      (pg_wcmd_ready),
    .pg_wcmd_page       (pg_wcmd_page),
    .pg_wcmd_word       (pg_wcmd_word),
    .pg_wcmd_count      (pg_wcmd_count),
    .pg_wdata_valid     (pg_wdata_valid),
    .pg_wdata_ready     (pg_wdata_ready),
    .pg_wdata           (pg_wdata),
    .pg_wdone           (pg_wdone),
    .pg_flush_req       (pg_flush_req),
    .pg_flush_ack       (pg_flush_ack),
    .reads_open         (reads_open),
    .writes_open        (writes_open),
    .transfers          (link_transfers)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .irq       (ahb_irq)
  );

  // COMMON
  task automatic fail(input string message);
    $display("%0.1f ns %s: %s", $realtime, test, message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic core_cycles(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic mover_free();
    read_latency = 1;
    read_percent = 100;
    write_percent = 100;
    done_delay = 1;
  endtask

  // REGISTERS
  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    u_ahb.read_okay(address, value);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    u_ahb.write_okay(address, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic set_pool(input logic [15:0] first, input logic [16:0] count);
    register_write(OFFSET_POOL_FIRST, {16'h0, first});
    register_write(OFFSET_POOL_COUNT, {15'h0, count});
    pool_first = first;
    pool_count = count;
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      register_read(OFFSET_HOST_STATUS, value);
      if (value[0])
        return;
    end
    fail("CORE_READY still 0 after 40 reads");
  endtask

  task automatic core_reset();
    stream_allowed = 1'b0;
    u_source.stop();
    core_rst_n = 1'b0;
    link_closed = 1'b0;
    dut_busy_expected = 1'b0;
    #(RESET_LENGTH);
    @(negedge hclk);
    core_rst_n = 1'b1;
    u_sink.disarm();
    wait_core_ready();
  endtask

  // CASES
  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case(input string name);
    string base;

    base = {"tests/cases/", name};
    case_name = name;
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".in.hex"}) || !file_exists({base, ".px.hex"}))
      fail($sformatf("case %s is missing from tests/cases", name));
    foreach (meta[i])
      meta[i] = UNUSED_FIELD;
    $readmemh({base, ".meta.hex"}, meta, 0, 13);
    if (meta[13] === UNUSED_FIELD || meta[0] == 0)
      fail($sformatf("case %s: meta file is short", name));
    u_sink.load({base, ".px.hex"}, int'(meta[13]));
  endtask

  // An appended image follows the words that the source holds already.
  task automatic load_case(input string name, input logic append);
    read_case(name);
    if (append) begin
      stream_base = u_source.length;
      u_source.append({"tests/cases/", name, ".in.hex"}, int'(meta[0]));
    end else begin
      stream_base = 0;
      u_source.load({"tests/cases/", name, ".in.hex"}, int'(meta[0]));
    end
  endtask

  // Words of the next image behind the current one, with the current image's expectations kept
  task automatic append_stream(input string name);
    logic [31:0] following [0:15];

    if (!file_exists({"tests/cases/", name, ".meta.hex"}) || !file_exists({"tests/cases/", name, ".in.hex"}))
      fail($sformatf("case %s is missing from tests/cases", name));
    $readmemh({"tests/cases/", name, ".meta.hex"}, following, 0, 13);
    u_source.append({"tests/cases/", name, ".in.hex"}, int'(following[0]));
  endtask

  // The image behind the current one in the source becomes the current one.
  task automatic follow_case(input string name);
    int base;

    base = stream_base + int'(meta[0]);
    read_case(name);
    stream_base = base;
    if (base + int'(meta[0]) != u_source.length)
      fail($sformatf("case %s is not the image behind the current one", name));
  endtask

  function automatic logic [31:0] frame_size();
    for (int i = 0; i + 9 < 4 * int'(meta[0]); i++) begin
      logic [31:0] word;
      logic [7:0] bytes [10];
      for (int j = 0; j < 10; j++) begin
        word = u_source.word(stream_base + (i + j) / 4);
        bytes[j] = word[8 * ((i + j) % 4) +: 8];
      end
      if (bytes[0] == 8'hFF && bytes[1] == 8'hC2)
        return {bytes[5], bytes[6], bytes[7], bytes[8]};
    end
    return UNUSED_FIELD;
  endfunction

  // DECODE
  task automatic start_image(input logic [15:0] first, input logic [16:0] count);
    register_write(OFFSET_STATUS, 32'h6);
    expect_register(OFFSET_STATUS, 32'h0, "STATUS before START");
    set_pool(first, count);
    u_source.arm();
    stream_allowed = 1'b1;
    link_closed = 1'b0;
    register_write(OFFSET_CTRL, 32'h1);
    dut_busy_expected = 1'b1;
    images++;
  endtask

  function automatic longint decode_limit();
    return 20000 + 60 * longint'(meta[0]) + 60 * longint'(meta[1]) + 200 * longint'(read_latency);
  endfunction

  // STATUS is polled back to back. BUSY falls one core cycle before DONE is set, so one read in that
  // cycle may return neither, but only once every pixel beat has been sent.
  task automatic wait_end(output logic [31:0] status);
    longint deadline;
    logic [31:0] value;

    deadline = core_cycle + decode_limit();
    status = '0;
    forever begin
      register_read(OFFSET_STATUS, value);
      if (!value[BUSY] && !value[DONE] && !value[ERROR] && sink_received < int'(meta[1]))
        fail($sformatf("case %s: STATUS reads %h with %0d of %0d pixel beats sent", case_name, value, sink_received,
                       meta[1]));
      if (value[DONE] || value[ERROR]) begin
        status = value;
        break;
      end
      if (core_cycle > deadline)
        fail($sformatf("case %s: no end of image within %0d cycles (STATUS %h, %0d of %0d words, %0d of %0d beats)",
                       case_name, decode_limit(), value, source_taken - stream_base, meta[0], sink_received, meta[1]));
    end
  endtask

  // After BUSY falls every page command is complete, and none follows until the next START.
  task automatic wait_idle(inout logic [31:0] status, input string name);
    longint deadline;

    deadline = core_cycle + decode_limit();
    while (status[BUSY]) begin
      if (core_cycle > deadline)
        fail($sformatf("case %s: BUSY still set long after the end of image (STATUS %h)", name, status));
      register_read(OFFSET_STATUS, status);
    end
    if (reads_open != 0 || writes_open != 0)
      fail($sformatf("case %s: STATUS reads %h with %0d read and %0d write commands outstanding", name, status,
                     reads_open, writes_open));
    link_closed = 1'b1;
    dut_busy_expected = 1'b0;
  endtask

  task automatic check_image(input logic [31:0] status);
    logic [31:0] size;

    if (status != 32'h2)
      fail($sformatf("case %s: STATUS %h at the end, expected DONE alone", case_name, status));
    if (sink_received != int'(meta[1]))
      fail($sformatf("case %s: DONE after %0d of %0d pixel beats", case_name, sink_received, meta[1]));
    if (!u_sink.last_seen)
      fail($sformatf("case %s: no px_last", case_name));
    expect_register(OFFSET_SCAN_COUNT, meta[11], {"SCAN_COUNT of ", case_name});
    expect_register(OFFSET_POOL_USED, meta[3], {"POOL_USED of ", case_name});
    size = frame_size();
    expect_register(OFFSET_IMAGE_SIZE, size, {"IMAGE_SIZE of ", case_name});
    check_stream_end();
  endtask

  // The decoder takes words up to the one holding EOI and no further.
  task automatic check_stream_end();
    core_cycles(200);
    if (source_taken != stream_base + int'(meta[0]))
      fail($sformatf("case %s: %0d stream words taken after its end, the image has %0d", case_name,
                     source_taken - stream_base, meta[0]));
    if (strm_ready)
      fail($sformatf("case %s: strm_ready high after the end of image", case_name));
  endtask

  task automatic decode_good(input string name, input logic append, input logic [15:0] first, input int slack);
    logic [31:0] status;

    load_case(name, append);
    if (meta[2] != 0)
      fail($sformatf("case %s expects error %0d", name, meta[2]));
    start_image(first, meta[3] + slack);
    wait_end(status);
    wait_idle(status, case_name);
    check_image(status);
    $display("%0.1f ns case %s: %0d beats as the model gives", $realtime, name, sink_received);
  endtask

  // An image that ends with an error, then the next one, which the drain must reach at its SOI.
  task automatic decode_error(input string name, input logic [15:0] first, input int count, input int code,
                              input string next, input logic [15:0] next_first, input logic exact_drain = 1'b0);
    logic [31:0] status;
    int next_word;

    load_case(name, 1'b0);
    u_sink.load("", 0);
    pixel_stall = 100;
    pixels_forbidden = 1'b1;
    start_image(first, count);
    wait_end(status);
    if (status[DONE] || !status[ERROR] || int'(status[7:4]) != code)
      fail($sformatf("case %s: STATUS %h, expected ERROR with code %0d", name, status, code));

    load_case(next, 1'b1);
    next_word = stream_base;
    wait_idle(status, name);
    pixels_forbidden = 1'b0;
    pixel_stall = 0;
    stream_allowed = 1'b0;
    if (status != {24'h0, 4'(code), 4'b0100})
      fail($sformatf("case %s: STATUS %h after the drain", name, status));
    core_cycles(200);
    if (exact_drain && source_taken != next_word + 1)
      fail($sformatf("case %s: drain took %0d words, the next SOI is in word %0d", name, source_taken, next_word));
    $display("%0.1f ns case %s: error %0d, BUSY fell after the drain", $realtime, name, code);

    start_image(next_first, meta[3]);
    wait_end(status);
    wait_idle(status, case_name);
    check_image(status);
    $display("%0.1f ns case %s after %s: %0d beats as the model gives", $realtime, next, name, sink_received);
  endtask

  // PAGE LINK
  always @(negedge core_clk) begin
    if (core_rst_n && link_closed && ((pg_rcmd_valid && pg_rcmd_ready) || (pg_wcmd_valid && pg_wcmd_ready)))
      fail($sformatf("case %s: page command (%s of page %h) after BUSY fell", case_name,
                     pg_rcmd_valid ? "read" : "write", pg_rcmd_valid ? pg_rcmd_page : pg_wcmd_page));
  end

  always @(negedge core_clk) begin
    if (core_rst_n && px_valid && pixels_forbidden)
      fail($sformatf("case %s: pixel beat offered, the image should have ended with an error before its final pass",
                     case_name));
  end

  always @(negedge core_clk) begin
    if (core_rst_n && strm_valid && strm_ready && !stream_allowed)
      fail($sformatf("case %s: stream word %0d taken without START", case_name, source_taken));
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // A decode that stops moving words, beats or pages has hung.
  longint progress_cycle = 0;
  longint progress_mark = 0;
  always @(negedge core_clk) begin
    longint mark;
    mark = longint'(source_taken) + longint'(sink_received) + link_transfers;
    if (mark != progress_mark || !dut_busy_expected) begin
      progress_mark = mark;
      progress_cycle = core_cycle;
    end else if (core_cycle - progress_cycle > HANG_CYCLES) begin
      fail($sformatf("case %s: no word, beat or page transfer for %0d cycles (%0d of %0d words, %0d of %0d beats)",
                     case_name, HANG_CYCLES, source_taken - stream_base, meta[0], sink_received, meta[1]));
    end
  end

  // TESTS
  task automatic run_widths();
    decode_good("al_split", 1'b0, 16'h0100, 0);
    decode_good("al_high", 1'b0, 16'h0200, 0);
    decode_good("al_mixed_444", 1'b0, 16'h0300, 0);
    decode_good("al_mixed_420", 1'b0, 16'h0400, 0);
  endtask

  task automatic run_slow_page_in();
    read_percent = 5;
    decode_good("late_page_in", 1'b0, 16'h1000, 0);
    decode_good("late_page_in_wide", 1'b0, 16'h1100, 0);
    read_latency = 40;
    read_percent = 20;
    decode_good("late_page_in_wide", 1'b0, 16'h1200, 0);
  endtask

  task automatic run_empty_maps();
    decode_good("chroma_gap_444", 1'b0, 16'h2000, 0);
    decode_good("chroma_gap_420", 1'b0, 16'h3000, 0);
  endtask

  // IMAGE A AND B IN ONE STREAM
  task automatic decode_followed(input string name, input string next, input logic reset_between);
    logic [31:0] status;

    load_case(name, 1'b0);
    append_stream(next);
    start_image(16'h0000, meta[3]);
    wait_end(status);
    wait_idle(status, case_name);
    check_image(status);
    $display("%0.1f ns case %s: %0d beats, %0d words taken with %s behind it", $realtime, name, sink_received,
             source_taken, next);

    if (reset_between)
      core_reset();
    follow_case(next);
    start_image(16'h0040, meta[3]);
    wait_end(status);
    wait_idle(status, case_name);
    check_image(status);
    $display("%0.1f ns case %s%s: %0d beats as the model gives", $realtime, next,
             reset_between ? " after a core reset" : "", sink_received);
  endtask

  task automatic run_stream_end();
    decode_followed("stream_first", "stream_second", 1'b0);
    decode_followed("stream_first", "stream_second", 1'b1);
    decode_followed("stream_second", "stream_first", 1'b1);
    decode_error("soi_eoi", 16'h0000, 4, BAD_MARKER, "small_gray", 16'h0010, 1'b1);
  endtask

  // LARGE FRAMES
  // Only the first blocks of each image are checked before a core reset ends it, because the whole
  // final pass takes 8192 blocks at 32 cycles. The DC pages that the DC scan wrote are compared word
  // by word instead, and they cover every block.
  task automatic decode_large(input string name);
    logic [31:0] status;
    logic [63:0] expected [0:2047];
    logic [31:0] size;
    int listed;

    load_case(name, 1'b0);
    listed = int'(meta[13]);
    if (!file_exists({"tests/cases/", name, ".dc.hex"}))
      fail($sformatf("case %s has no .dc.hex", name));
    $readmemh({"tests/cases/", name, ".dc.hex"}, expected);
    start_image(16'h0100, meta[3]);

    while (sink_received < listed - 8) begin
      register_read(OFFSET_STATUS, status);
      if (status[ERROR])
        fail($sformatf("case %s: ERROR with code %0d (STATUS %h)", name, status[7:4], status));
      if (status[DONE])
        fail($sformatf("case %s: DONE after %0d beats", name, sink_received));
      if (!status[BUSY])
        fail($sformatf("case %s: STATUS reads %h during the decode", name, status));
    end
    pixel_stall = 100;
    core_cycles(100);
    if (sink_received > listed)
      fail($sformatf("case %s: %0d beats after the stall", name, sink_received));

    size = frame_size();
    expect_register(OFFSET_IMAGE_SIZE, size, {"IMAGE_SIZE of ", name});
    expect_register(OFFSET_SCAN_COUNT, meta[11], {"SCAN_COUNT of ", name});
    expect_register(OFFSET_POOL_USED, meta[3], {"POOL_USED of ", name});
    foreach (expected[i]) begin
      logic [63:0] seen;
      seen = u_mover.peek(pool_first + 16'(i / 256), i % 256);
      if (seen !== expected[i])
        fail($sformatf("case %s: DC page %0d word %0d is %h, expected %h", name, i / 256, i % 256, seen, expected[i]));
    end
    $display("%0.1f ns case %s: %0d beats and 8192 DC slots as the model gives", $realtime, name, sink_received);

    core_reset();
    pixel_stall = 0;
  endtask

  task automatic run_frame_limits();
    decode_large("wide_row");
    decode_large("tall_column");
    decode_good("small_gray", 1'b0, 16'h0000, 0);
  endtask

  // Page numbers stop at 0xFFFF, so a pool from 0xFFFB holds five pages whatever POOL_COUNT says.
  task automatic run_pool_top();
    decode_error("pool_edge", 16'hFFFB, 479, POOL_EXHAUSTED, "pool_edge", 16'hFFFA);
  endtask

  task automatic run_error_drain();
    read_latency = 400;
    decode_error("restart_early", 16'h0000, 16, TRUNCATED, "small_gray", 16'h0020);
    read_latency = 100;
    done_delay = 300;
    decode_error("truncated_ac", 16'h0000, 16, TRUNCATED, "four_blocks", 16'h0020);
  endtask

  // BUSY is 1 from START until the end of the image. A STATUS read samples one core cycle in about
  // ten, so each image is decoded ten times with the reads shifted by one hclk cycle each time.
  task automatic run_busy_level();
    logic [31:0] status;

    for (int i = 0; i < 20; i++) begin
      load_case(i < 10 ? "four_blocks" : "small_gray", 1'b0);
      start_image(16'(i), meta[3]);
      host_cycles(i % 10);
      wait_end(status);
      wait_idle(status, case_name);
      if (status != 32'h2 || sink_received != int'(meta[1]))
        fail($sformatf("case %s: STATUS %h after %0d of %0d pixel beats", case_name, status, sink_received, meta[1]));
    end
  endtask

  task automatic run_pool_used();
    logic [31:0] status;
    int pages;

    expect_register(OFFSET_POOL_USED, 32'h0, "POOL_USED after power-on reset");
    register_write(OFFSET_POOL_FIRST, 32'h1234);
    expect_register(OFFSET_POOL_USED, 32'h0, "POOL_USED after a POOL_FIRST write with no image");
    register_write(OFFSET_POOL_COUNT, 32'h40);
    expect_register(OFFSET_POOL_USED, 32'h0, "POOL_USED after a POOL_COUNT write with no image");

    decode_good("small_gray", 1'b0, 16'h0100, 3);
    pages = int'(meta[3]);
    register_write(OFFSET_POOL_FIRST, 32'h2345);
    expect_register(OFFSET_POOL_USED, pages, "POOL_USED after the next image's POOL_FIRST");
    register_write(OFFSET_POOL_COUNT, 32'h99);
    expect_register(OFFSET_POOL_USED, pages, "POOL_USED after the next image's POOL_COUNT");

    decode_good("al_split", 1'b0, 16'h0200, 0);
    register_write(OFFSET_POOL_FIRST, 32'h0);
    expect_register(OFFSET_POOL_USED, meta[3], "POOL_USED after a POOL_FIRST write of 0");

    core_reset();
    expect_register(OFFSET_POOL_USED, 32'h0, "POOL_USED after core reset");
    register_write(OFFSET_POOL_FIRST, 32'h1234);
    expect_register(OFFSET_POOL_USED, 32'h0, "POOL_USED after core reset and a POOL_FIRST write");
    decode_good("small_gray", 1'b0, 16'h1234, 0);
  endtask

  task automatic run_symbol_limits();
    for (int al = 0; al < 10; al++)
      decode_error($sformatf("ac_size_al%0d", al), 16'h0000, 8, BAD_HUFFMAN, "zrl_band_end", 16'h0010);
    decode_error("zrl_past_band", 16'h0000, 8, BAD_HUFFMAN, "four_blocks", 16'h0010);
    decode_error("refine_run_past_band", 16'h0000, 8, BAD_HUFFMAN, "four_blocks", 16'h0010);
    decode_error("refine_zrl_past_band", 16'h0000, 8, BAD_HUFFMAN, "four_blocks", 16'h0010);
  endtask

  // MAIN
  initial begin
    real core_phase;
    real host_phase;

    stream_gap = 0;
    pixel_stall = 0;
    pool_first = '0;
    pool_count = '0;
    stream_allowed = 1'b0;
    link_closed = 1'b0;
    dut_busy_expected = 1'b0;
    pixels_forbidden = 1'b0;
    stream_base = 0;
    images = 0;
    mover_free();

    if (!$value$plusargs("test=%s", test))
      test = "widths";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    void'($urandom(seed));
    core_phase = $urandom_range(7499, 0) / 1000.0;
    host_phase = $urandom_range(9999, 0) / 1000.0;
    $display("test %s seed %0d core period %0.3f ns", test, seed, core_period);

    // CLOCKS
    fork
      begin
        #(core_phase);
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(host_phase);
        forever #(HOST_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none

    // POWER-ON RESET
    #(RESET_LENGTH);
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    host_cycles(3);
    wait_core_ready();

    case (test)
      "widths":         run_widths();
      "slow_page_in":   run_slow_page_in();
      "empty_maps":     run_empty_maps();
      "stream_end":     run_stream_end();
      "frame_limits":   run_frame_limits();
      "pool_top":       run_pool_top();
      "error_drain":    run_error_drain();
      "busy_level":     run_busy_level();
      "pool_used":      run_pool_used();
      "symbol_limits":  run_symbol_limits();
      default:          fail($sformatf("unknown test %s", test));
    endcase

    core_cycles(20);
    $display("%0d images, %0d core cycles", images, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(4_000_000.0);
    fail("watchdog: the run took more than 4 ms of simulated time");
  end

endmodule
