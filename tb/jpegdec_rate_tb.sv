module jpegdec_rate_tb;

  // REGISTER MAP
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CTRL = 12'h004;
  localparam logic [11:0] OFFSET_STATUS = 12'h008;
  localparam logic [11:0] OFFSET_POOL_FIRST = 12'h00C;
  localparam logic [11:0] OFFSET_POOL_COUNT = 12'h010;
  localparam logic [11:0] OFFSET_POOL_USED = 12'h014;
  localparam logic [11:0] OFFSET_SCAN_COUNT = 12'h01C;
  localparam logic [11:0] OFFSET_HOST_STATUS = 12'h040;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ERROR = 2;
  localparam logic [31:0] UNUSED_FIELD = 32'hFFFF_FFFF;

  // LIMITS
  localparam real SYMBOL_LIMIT = 3.0;
  localparam real FINAL_LIMIT = 32.0;
  localparam int  REFINE_FLOOR = 8;        // refinement limit is max(8, 64 / LANES)

  localparam real HOST_PERIOD = 10.0;
  localparam real RESET_LENGTH = 160.0;
  localparam logic [15:0] POOL_BASE = 16'd40;

  // CLOCKS AND RESETS
  real    core_period;
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   hresetn = 1'b0;
  longint core_cycle;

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

  // BENCH STATE
  string       test;
  logic        never_stall;
  int          done_delay;         // cycles from a write's last beat to its write-done
  string       case_name;
  logic [31:0] meta [0:15];
  logic [15:0] pool_first;
  logic [16:0] pool_count;
  logic        stream_allowed;
  logic        mover_idle;
  int          source_taken;
  int          sink_received;
  int          mover_read_commands;
  int          mover_write_commands;
  longint      mover_read_beats;
  longint      mover_write_beats;
  int          mover_late_dones;
  int          blocks_seen;
  longint      block_start;
  longint      widest_gap;          // cycles between two block starts
  int          widest_gap_block;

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

  // The source never leaves a gap, the sink holds px_ready at 1 and the mover never stalls.
  stream_source u_source (
    .clk         (core_clk),
    .cycle       (core_cycle),
    .gap_percent (0),
    .strm_data   (strm_data),
    .strm_valid  (strm_valid),
    .strm_ready  (strm_ready),
    .taken       (source_taken)
  );

  pixel_sink u_sink (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .cycle         (core_cycle),
    .stall_percent (0),
    .pause_cycles  (0),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_comp       (px_comp),
    .px_first      (px_first),
    .px_last       (px_last),
    .received      (sink_received)
  );

  page_mover_model u_mover (
    .clk                (core_clk),
    .core_rst_n         (core_rst_n),
    .cycle              (core_cycle),
    .never_stall        (never_stall),
    .command_wait_max   (0),
    .read_latency_max   (1),
    .read_gap_percent   (0),
    .write_hold_percent (0),
    .done_delay_min     (done_delay),
    .done_delay_max     (done_delay),
    .pool_first         (pool_first),
    .pool_count         (pool_count),
    .late_first         (pool_first),
    .late_pages         (0),
    .late_wait          (0),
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
    .idle               (mover_idle),
    .read_commands      (mover_read_commands),
    .write_commands     (mover_write_commands),
    .read_beats         (mover_read_beats),
    .write_beats        (mover_write_beats),
    .late_dones         (mover_late_dones)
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
    $display("%0.1f ns %s %s: %s", $realtime, test, case_name, message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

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
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // CASE
  task automatic load_case();
    string base;

    base = {"tests/cases/", case_name};
    foreach (meta[i])
      meta[i] = UNUSED_FIELD;
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".in.hex"}) || !file_exists({base, ".px.hex"}))
      fail("case files are missing from tests/cases");
    $readmemh({base, ".meta.hex"}, meta, 0, 12);
    if (meta[12] === UNUSED_FIELD || meta[0] == 0 || meta[1] == 0 || meta[2] != 0)
      fail("meta file is short, empty or names an error case");
    u_source.load({base, ".in.hex"}, int'(meta[0]));
    u_sink.load({base, ".px.hex"}, int'(meta[1]));
  endtask

  // DECODE
  task automatic decode();
    logic [31:0] status;
    longint deadline;

    pool_first = POOL_BASE;
    pool_count = meta[3][16:0];
    register_write(OFFSET_POOL_FIRST, {16'b0, pool_first});
    register_write(OFFSET_POOL_COUNT, {15'b0, pool_count});
    register_write(OFFSET_STATUS, 32'h6);

    u_source.arm();
    stream_allowed = 1'b1;
    register_write(OFFSET_CTRL, 32'h1);

    deadline = core_cycle + 20000 + 60 * longint'(meta[0]) + 60 * longint'(meta[1]);
    status = '0;
    while (!status[STATUS_DONE] && !status[STATUS_ERROR]) begin
      if (core_cycle > deadline)
        fail($sformatf("no end of image (STATUS %h, %0d of %0d words, %0d of %0d beats)", status, source_taken,
                       meta[0], sink_received, meta[1]));
      register_read(OFFSET_STATUS, status);
    end
    while (status[STATUS_BUSY]) begin
      if (core_cycle > deadline)
        fail($sformatf("BUSY still set after DONE (STATUS %h)", status));
      register_read(OFFSET_STATUS, status);
    end
    if (status != 32'h2)
      fail($sformatf("STATUS %h at the end, expected DONE alone", status));

    // Pixel data is compared beat by beat in the sink.
    core_cycles(8);
    if (sink_received != int'(meta[1]))
      fail($sformatf("%0d of %0d pixel beats", sink_received, meta[1]));
    if (u_sink.blocks != int'(meta[10]))
      fail($sformatf("%0d blocks output, expected %0d", u_sink.blocks, meta[10]));
    if (source_taken != int'(meta[0]))
      fail($sformatf("%0d of %0d stream words taken", source_taken, meta[0]));
    if (!mover_idle)
      fail("page commands or write-done still open after DONE");
    expect_register(OFFSET_SCAN_COUNT, meta[11], "SCAN_COUNT");
    expect_register(OFFSET_POOL_USED, meta[3], "POOL_USED");
  endtask

  // FIGURES
  function automatic real window(input int first_field);
    longint first;
    longint last;

    first = u_source.accepted_at(int'(meta[first_field]));
    last = u_source.accepted_at(int'(meta[first_field + 1]));
    return real'(last - first) / real'(meta[first_field + 2]);
  endfunction

  // The symbol cases code every symbol in the same number of bits, so the middle half of the scan
  // shows the loop's own rate apart from the scan's start and the input buffer's lead.
  function automatic real middle_symbol_rate();
    int first;
    int last;
    int quarter;

    first = int'(meta[4]);
    last = int'(meta[5]);
    quarter = (last - first) / 4;
    return real'(u_source.accepted_at(last - quarter) - u_source.accepted_at(first + quarter)) /
           (real'(last - first - 2 * quarter) * real'(meta[6]) / real'(last - first));
  endfunction

  task automatic judge(input string figure, input real value, input real limit);
    $display("rate %s %0.3f limit %0.3f (%s)", figure, value, limit, case_name);
    if (value > limit)
      fail($sformatf("%s %0.3f is over its limit of %0.3f", figure, value, limit));
  endtask

  // CONTINUOUS CHECKS
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge core_clk) begin
    if (core_rst_n && px_valid && px_ready && px_first) begin
      if (blocks_seen > 0 && core_cycle - block_start > widest_gap) begin
        widest_gap = core_cycle - block_start;
        widest_gap_block = blocks_seen;
      end
      block_start = core_cycle;
      blocks_seen++;
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n && strm_valid && strm_ready && !stream_allowed)
      fail("stream word taken before START");
  end

  // MAIN
  initial begin
    logic [31:0] id;
    logic [31:0] host_status;
    int lanes;
    real refine_limit;

    core_cycle = 0;
    blocks_seen = 0;
    block_start = 0;
    widest_gap = 0;
    widest_gap_block = 0;
    pool_first = '0;
    pool_count = '0;
    stream_allowed = 1'b0;
    case_name = "";
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    // A fixed write-done delay takes the mover out of its never-stall mode, which gives write-done in
    // the next cycle. With no command wait, a read latency of one and no gaps it still never stalls.
    never_stall = 1'b1;
    done_delay = 1;
    if ($value$plusargs("done_delay=%d", done_delay))
      never_stall = 1'b0;
    $display("test %s case %s core period %0.3f ns", test, case_name, core_period);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(HOST_PERIOD / 4.0);
        forever #(HOST_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none

    #(RESET_LENGTH);
    load_case();
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    host_status = '0;
    for (int i = 0; i < 40 && !host_status[0]; i++)
      register_read(OFFSET_HOST_STATUS, host_status);
    if (!host_status[0])
      fail("CORE_READY still 0 after 40 reads");
    register_read(OFFSET_ID, id);
    lanes = int'(id[7:0]);
    if (id[31:16] != 16'h4A50 || lanes == 0)
      fail($sformatf("ID reads %h", id));

    decode();

    case (test)
      // The decode alone, whose pixels the sink has compared. An image whose page link stops ends in
      // decode's time-out.
      "decode": ;
      "symbol_cycles": begin
        if (meta[4] == UNUSED_FIELD)
          fail("case has no designated symbol scan");
        $display("middle half of the scan %0.3f cycles a symbol", middle_symbol_rate());
        judge(test, window(4), SYMBOL_LIMIT);
      end
      "refine_block_cycles": begin
        if (meta[7] == UNUSED_FIELD)
          fail("case has no designated refinement scan");
        refine_limit = real'(64 / lanes > REFINE_FLOOR ? 64 / lanes : REFINE_FLOOR);
        judge(test, window(7), refine_limit);
      end
      "final_block_cycles": begin
        if (meta[10] < 2)
          fail("case has fewer than two blocks");
        $display("widest gap between block starts %0d cycles, before block %0d", widest_gap, widest_gap_block);
        judge(test, real'(u_sink.last_block_cycle - u_sink.first_block_cycle) / real'(meta[10] - 1), FINAL_LIMIT);
      end
      default: fail("unknown test");
    endcase

    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    fail("watchdog: the run took more than 2 ms of simulated time");
  end

endmodule
