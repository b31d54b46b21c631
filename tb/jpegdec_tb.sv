module jpegdec_tb;

  // REGISTER MAP
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CTRL = 12'h004;
  localparam logic [11:0] OFFSET_STATUS = 12'h008;
  localparam logic [11:0] OFFSET_POOL_FIRST = 12'h00C;
  localparam logic [11:0] OFFSET_POOL_COUNT = 12'h010;
  localparam logic [11:0] OFFSET_POOL_USED = 12'h014;
  localparam logic [11:0] OFFSET_IMAGE_SIZE = 12'h018;
  localparam logic [11:0] OFFSET_SCAN_COUNT = 12'h01C;
  localparam logic [11:0] OFFSET_HOST_STATUS = 12'h040;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ERROR = 2;
  localparam int BAD_MARKER = 1;
  localparam int TRUNCATED = 4;
  localparam int UNSUPPORTED = 3;
  localparam int POOL_EXHAUSTED = 5;
  localparam int BAD_TABLE = 6;
  localparam int UNUSED_FIELD = 32'hFFFF_FFFF;

  localparam real HOST_PERIOD = 10.0;
  localparam real RESET_MINIMUM = 80.0;    // 8 periods of the slower clock

  // CLOCKS AND RESETS
  real    core_period;
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   hresetn = 1'b0;
  logic   test_mode = 1'b0;
  real    host_phase;
  real    last_host_fall;
  real    core_phase;
  longint core_cycle;
  longint host_cycle;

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
  int          pixel_pause;
  int          pool_place;
  logic        mover_never_stall;
  int          mover_command_wait;
  int          mover_read_latency;
  int          mover_read_gap;
  int          mover_write_hold;
  int          mover_done_min;
  int          mover_done_max;
  logic        late_dc;
  int          late_dc_wait;

  // BENCH STATE
  logic [15:0] pool_first;
  logic [16:0] pool_count;
  logic [31:0] ctrl_value;
  logic        stream_allowed;
  logic        irq_allowed;
  longint      irq_grace_until;
  logic [31:0] meta [0:15];
  string       case_name;
  logic        mover_idle;
  int          source_taken;
  int          sink_received;
  int          mover_read_commands;
  int          mover_write_commands;
  longint      mover_read_beats;
  longint      mover_write_beats;
  int          mover_late_dones;
  int          decodes;
  int          mismatches;
  longint      decode_start_cycle;
  longint      decode_end_cycle;
  longint      last_decode_cycles;
  logic        background_stop;
  logic        background_running;
  int          stream_base;          // first word of the current image in the source
  real         release_edge;         // falling hclk edge right after the last reset release
  real         reset_start;
  logic        image_pending;
  string       image_name;
  string       image_next;
  int          image_slack;
  int          image_defect;
  logic        image_irq;
  logic        image_appended;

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
    .test_mode      (test_mode),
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
    .pause_cycles  (pixel_pause),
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
    .never_stall        (mover_never_stall),
    .command_wait_max   (mover_command_wait),
    .read_latency_max   (mover_read_latency),
    .read_gap_percent   (mover_read_gap),
    .write_hold_percent (mover_write_hold),
    .done_delay_min     (mover_done_min),
    .done_delay_max     (mover_done_max),
    .pool_first         (pool_first),
    .pool_count         (pool_count),
    .late_first         (pool_first),
    .late_pages         (late_dc ? dc_pages : 0),
    .late_wait          (late_dc_wait),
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
    $display("%0.1f ns %s: %s", $realtime, test, message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  // A mismatch that leaves the block usable is counted, and the run goes on to check the rest.
  task automatic mismatch(input string message);
    $display("%0.1f ns %s: MISMATCH %s", $realtime, test, message);
    mismatches++;
  endtask

  function automatic int draw(input int low, input int high);
    if (high <= low) return low;
    return int'($urandom_range(high, low));
  endfunction

  task automatic core_cycles(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // REGISTER ACCESS
  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    u_ahb.read_okay(address, value);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    u_ahb.write_okay(address, value);
    case (address)
      OFFSET_POOL_FIRST: pool_first = value[15:0];
      OFFSET_POOL_COUNT: pool_count = value[16:0];
      OFFSET_CTRL: begin
        ctrl_value = value & 32'h6;
        if (value[1] || value[2])
          irq_allowed = 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      register_read(OFFSET_HOST_STATUS, value);
      if (value[0])
        return;
    end
    fail($sformatf("%s: CORE_READY still 0 after 40 reads", what));
  endtask

  task automatic check_core_reset_values(input string what);
    logic [11:0] addresses [7];
    logic [31:0] value;
    addresses = '{OFFSET_CTRL, OFFSET_STATUS, OFFSET_POOL_FIRST, OFFSET_POOL_COUNT, OFFSET_POOL_USED,
                  OFFSET_IMAGE_SIZE, OFFSET_SCAN_COUNT};
    foreach (addresses[i]) begin
      register_read(addresses[i], value);
      if (value != 32'h0)
        mismatch($sformatf("%s: register %h reads %h, expected its reset value 0", what, addresses[i], value));
    end
  endtask

  task automatic check_irq(input logic expected, input string what);
    for (int i = 0; i < 8; i++) begin
      @(negedge hclk);
      if (ahb_irq === expected)
        return;
    end
    fail($sformatf("%s: ahb_irq is %b, expected %b", what, ahb_irq, expected));
  endtask

  // CASE FILES
  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // An appended stream follows the words that the source holds already, as the next image after
  // an error does.
  task automatic load_case(input string name, input logic append);
    string base;

    base = {"tests/cases/", name};
    case_name = name;
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".in.hex"}))
      fail($sformatf("case %s is missing from tests/cases (no .meta.hex or .in.hex)", name));
    foreach (meta[i])
      meta[i] = UNUSED_FIELD;
    $readmemh({base, ".meta.hex"}, meta, 0, 12);
    if (meta[12] === UNUSED_FIELD || meta[0] === UNUSED_FIELD || meta[0] == 0)
      fail($sformatf("case %s: meta file is short or empty", name));
    if (meta[1] != 0 && !file_exists({base, ".px.hex"}))
      fail($sformatf("case %s is missing its .px.hex", name));

    if (append) begin
      stream_base = u_source.length;
      u_source.append({base, ".in.hex"}, int'(meta[0]));
    end else begin
      stream_base = 0;
      u_source.load({base, ".in.hex"}, int'(meta[0]));
    end
    u_sink.load({base, ".px.hex"}, int'(meta[1]));
  endtask

  function automatic logic [7:0] stream_byte(input int index);
    logic [31:0] word;
    word = u_source.word(stream_base + index / 4);
    return word[8 * (index % 4) +: 8];
  endfunction

  // Byte offset of a marker with this code (the first, or the one after as many others), walking the
  // segments from SOI. Entropy data is searched byte by byte, since only stuffed bytes and RSTn follow
  // 0xFF there.
  function automatic int find_marker(input logic [7:0] wanted, input int skip = 0);
    int position;
    int total;
    logic in_scan;

    total = int'(meta[0]) * 4;
    position = 2;
    in_scan = 1'b0;
    while (position + 4 < total) begin
      logic [7:0] code;
      if (in_scan) begin
        if (stream_byte(position) == 8'hFF && stream_byte(position + 1) != 8'h00) begin
          code = stream_byte(position + 1);
          if (code < 8'hD0 || code > 8'hD7) begin
            in_scan = 1'b0;
          end else begin
            if (code == wanted && skip == 0)
              return position;
            if (code == wanted)
              skip--;
            position += 2;
          end
        end else begin
          position++;
        end
      end else begin
        if (stream_byte(position) != 8'hFF)
          return -1;
        code = stream_byte(position + 1);
        if (code == 8'hFF) begin
          position++;
          continue;
        end
        if (code == wanted && skip == 0)
          return position;
        if (code == wanted)
          skip--;
        if (code == 8'hD9)
          return -1;
        position += 2 + int'({stream_byte(position + 2), stream_byte(position + 3)});
        in_scan = code == 8'hDA;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] frame_size();
    int position;
    position = find_marker(8'hC2);
    if (position < 0)
      return UNUSED_FIELD;
    return {stream_byte(position + 5), stream_byte(position + 6), stream_byte(position + 7), stream_byte(position + 8)};
  endfunction

  // DC PAGE CHANGES
  // The DC regions open the pool, one per component in frame order. A DC scan that walks past the end
  // of a component's DC page writes that page out and reads the next one, so a read of page k + 1
  // of a region right after a write of page k is counted as one page change.
  int dc_region_first [3];
  int dc_region_pages [3];
  int dc_components;
  int dc_changes;
  int dc_changes_expected;         // -1 where the walk order does not give the number
  int dc_pages;
  longint final_record_cycle;
  longint final_dc_cycle;
  logic dc_write_seen;
  int dc_write_component;
  int dc_write_page;

  function automatic int dc_region_of(input logic [15:0] page);
    for (int c = 0; c < dc_components; c++)
      if (int'(page) >= dc_region_first[c] && int'(page) < dc_region_first[c] + dc_region_pages[c])
        return c;
    return -1;
  endfunction

  task automatic plan_dc_pages();
    int position;
    int width;
    int height;
    int identifiers [3];
    int horizontal [3];
    int vertical [3];
    int horizontal_max;
    int vertical_max;
    int mcu_columns;
    int mcu_rows;
    int first;

    dc_components = 0;
    dc_changes = 0;
    dc_changes_expected = 0;
    dc_pages = 0;
    final_record_cycle = -1;
    final_dc_cycle = -1;
    dc_write_seen = 1'b0;
    position = find_marker(8'hC2);
    if (position < 0 || int'(stream_byte(position + 9)) > 3) begin
      dc_changes_expected = -1;
      return;
    end

    // FRAME GEOMETRY
    height = int'({stream_byte(position + 5), stream_byte(position + 6)});
    width = int'({stream_byte(position + 7), stream_byte(position + 8)});
    dc_components = int'(stream_byte(position + 9));
    horizontal_max = 1;
    vertical_max = 1;
    for (int c = 0; c < dc_components; c++) begin
      logic [7:0] sampling;
      identifiers[c] = int'(stream_byte(position + 10 + 3 * c));
      sampling = stream_byte(position + 11 + 3 * c);
      horizontal[c] = int'(sampling[7:4]);
      vertical[c] = int'(sampling[3:0]);
      horizontal_max = horizontal[c] > horizontal_max ? horizontal[c] : horizontal_max;
      vertical_max = vertical[c] > vertical_max ? vertical[c] : vertical_max;
    end
    mcu_columns = (width + 8 * horizontal_max - 1) / (8 * horizontal_max);
    mcu_rows = (height + 8 * vertical_max - 1) / (8 * vertical_max);
    first = int'(pool_first);
    for (int c = 0; c < dc_components; c++) begin
      dc_region_first[c] = first;
      dc_region_pages[c] = (mcu_columns * mcu_rows * horizontal[c] * vertical[c] + 1023) / 1024;
      first += dc_region_pages[c];
      dc_pages += dc_region_pages[c];
    end

    // DC SCANS
    // An interleaved scan, or any scan of a one-component frame, walks each component's slots in
    // order, so it changes page once at every page boundary.
    for (int index = 0; index < 64; index++) begin
      int count;
      position = find_marker(8'hDA, index);
      if (position < 0)
        break;
      count = int'(stream_byte(position + 4));
      if (stream_byte(position + 5 + 2 * count) != 8'd0)
        continue;
      for (int i = 0; i < count; i++) begin
        for (int c = 0; c < dc_components; c++) begin
          if (identifiers[c] != int'(stream_byte(position + 5 + 2 * i)) || dc_region_pages[c] < 2)
            continue;
          if (count == 1 && dc_components > 1)
            dc_changes_expected = -1;
          else if (dc_changes_expected >= 0)
            dc_changes_expected += dc_region_pages[c] - 1;
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n && dc_components > 0) begin
      if (pg_rcmd_valid && pg_rcmd_ready) begin
        int component;
        component = dc_region_of(pg_rcmd_page);
        if (component >= 0 && dc_write_seen && component == dc_write_component
            && int'(pg_rcmd_page) == dc_write_page + 1)
          dc_changes++;
        if (component >= 0)
          dc_write_seen = 1'b0;

        // The final pass writes nothing, so the first reads after the image's last write are its own.
        if (component >= 0 && final_dc_cycle < 0)
          final_dc_cycle = core_cycle;
        if (component < 0 && final_record_cycle < 0)
          final_record_cycle = core_cycle;
      end
      if (pg_wcmd_valid && pg_wcmd_ready) begin
        final_record_cycle = -1;
        final_dc_cycle = -1;
      end
      if (pg_wcmd_valid && pg_wcmd_ready && dc_region_of(pg_wcmd_page) >= 0) begin
        dc_write_seen = 1'b1;
        dc_write_component = dc_region_of(pg_wcmd_page);
        dc_write_page = int'(pg_wcmd_page);
      end
    end
  end

  // STREAM DEFECTS
  localparam int DEFECT_NONE = 0;
  localparam int DEFECT_POOL = 1;          // one page short of the need
  localparam int DEFECT_SOF0 = 2;
  localparam int DEFECT_DQT_16BIT = 3;
  localparam int DEFECT_UNDEFINED_TABLE = 4;
  localparam int DEFECT_RESTART_NUMBER = 5;
  localparam int DEFECT_TWO_COMPONENTS = 6;
  localparam int DEFECT_PRECISION = 7;
  localparam int DEFECT_AL = 8;
  localparam int DEFECT_DHT_OVERFULL = 9;
  localparam int DEFECT_SECOND_SOI = 10;  // the COM segment's marker

  task automatic make_defect(input int defect, output int code);
    int position;
    logic [7:0] value;

    case (defect)
      DEFECT_SOF0: begin
        position = find_marker(8'hC2);
        if (position < 0)
          fail($sformatf("case %s has no SOF2 to change", case_name));
        u_source.patch(stream_base * 4 + position + 1, 8'hC0);
        code = UNSUPPORTED;
      end
      DEFECT_DQT_16BIT: begin
        position = find_marker(8'hDB);
        if (position < 0)
          fail($sformatf("case %s has no DQT to change", case_name));
        value = stream_byte(position + 4);
        u_source.patch(stream_base * 4 + position + 4, {4'h1, value[3:0]});
        code = BAD_TABLE;
      end
      DEFECT_UNDEFINED_TABLE: begin
        position = find_marker(8'hDA);
        if (position < 0)
          fail($sformatf("case %s has no SOS to change", case_name));
        value = stream_byte(position + 6);
        u_source.patch(stream_base * 4 + position + 6, {4'h3, value[3:0]});
        code = BAD_TABLE;
      end
      DEFECT_RESTART_NUMBER: begin
        position = find_marker(8'hD0);
        if (position < 0)
          fail($sformatf("case %s has no RST0 to change", case_name));
        u_source.patch(stream_base * 4 + position + 1, 8'hD1);
        code = TRUNCATED;
      end
      DEFECT_TWO_COMPONENTS: begin
        position = find_marker(8'hC2);
        if (position < 0)
          fail($sformatf("case %s has no SOF2 to change", case_name));
        u_source.patch(stream_base * 4 + position + 9, 8'd2);
        code = UNSUPPORTED;
      end
      DEFECT_PRECISION: begin
        position = find_marker(8'hC2);
        if (position < 0)
          fail($sformatf("case %s has no SOF2 to change", case_name));
        u_source.patch(stream_base * 4 + position + 4, 8'd12);
        code = UNSUPPORTED;
      end
      DEFECT_AL: begin
        position = find_marker(8'hDA);
        if (position < 0)
          fail($sformatf("case %s has no SOS to change", case_name));
        position += 7 + 2 * int'(stream_byte(position + 4));
        value = stream_byte(position);
        u_source.patch(stream_base * 4 + position, {value[7:4], 4'd10});
        code = UNSUPPORTED;
      end
      DEFECT_DHT_OVERFULL: begin
        position = find_marker(8'hC4);
        if (position < 0)
          fail($sformatf("case %s has no DHT to change", case_name));
        u_source.patch(stream_base * 4 + position + 5, 8'hFF);
        code = BAD_TABLE;
      end
      DEFECT_SECOND_SOI: begin
        position = find_marker(8'hFE);
        if (position < 0)
          fail($sformatf("case %s has no COM to change", case_name));
        u_source.patch(stream_base * 4 + position + 1, 8'hD8);
        code = BAD_MARKER;
      end
      DEFECT_POOL: code = POOL_EXHAUSTED;
      default: code = int'(meta[2]);
    endcase
    if (defect != DEFECT_NONE)
      u_sink.load("", 0);
  endtask

  // DECODE
  localparam int POOL_RANDOM = 0;
  localparam int POOL_BOTTOM = 1;
  localparam int POOL_TOP = 2;

  task automatic set_pool(input int count);
    int first;
    int highest;
    if (count < 0)
      count = 0;
    highest = count >= 65536 ? 0 : 65536 - count;
    if (highest > 65535)
      highest = 65535;
    case (pool_place)
      POOL_BOTTOM: first = draw(0, 7);
      POOL_TOP:    first = highest;
      default:     first = draw(0, 3) == 0 ? highest : draw(0, highest);
    endcase
    register_write(OFFSET_POOL_FIRST, first);
    register_write(OFFSET_POOL_COUNT, count);
    expect_register(OFFSET_POOL_FIRST, 32'hFFFF_FFFF, first, "POOL_FIRST read back");
    expect_register(OFFSET_POOL_COUNT, 32'hFFFF_FFFF, count, "POOL_COUNT read back");
  endtask

  task automatic start_decode(input logic done_enable, input logic error_enable, input logic keep_status = 1'b0);
    if (!keep_status) begin
      register_write(OFFSET_STATUS, 32'h6);
      expect_register(OFFSET_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS before START");
      check_irq(1'b0, "interrupt before START");
    end

    // Words are offered before START, and none may be taken until it is written. The core can
    // take words before the write's response comes back.
    stream_allowed = 1'b0;
    u_source.arm();
    core_cycles(draw(0, 3) == 0 ? draw(20, 400) : draw(4, 20));

    plan_dc_pages();
    stream_allowed = 1'b1;
    register_write(OFFSET_CTRL, {29'b0, error_enable, done_enable, 1'b1});
    decode_start_cycle = core_cycle;
    expect_register(OFFSET_CTRL, 32'hFFFF_FFFF, {29'b0, error_enable, done_enable, 1'b0}, "CTRL after START");
  endtask

  function automatic longint decode_limit();
    return 20000 + 60 * longint'(meta[0]) + 60 * longint'(meta[1]);
  endfunction

  // End of image
  task automatic wait_end(input logic use_irq, output logic [31:0] status);
    longint deadline;

    deadline = core_cycle + decode_limit();
    status = '0;
    while (!status[STATUS_DONE] && !status[STATUS_ERROR]) begin
      if (core_cycle > deadline)
        fail($sformatf("case %s: no end of image within %0d cycles (STATUS %h, %0d of %0d words, %0d of %0d beats)",
                       case_name, decode_limit(), status, source_taken - stream_base, meta[0], sink_received,
                       meta[1]));
      if (use_irq) begin
        @(negedge hclk);
        if (ahb_irq)
          register_read(OFFSET_STATUS, status);
      end else begin
        register_read(OFFSET_STATUS, status);
        host_cycles(draw(0, 3));
      end
    end
    decode_end_cycle = core_cycle;
  endtask

  task automatic wait_idle(inout logic [31:0] status);
    longint deadline;

    deadline = core_cycle + decode_limit();
    while (status[STATUS_BUSY]) begin
      if (core_cycle > deadline)
        fail($sformatf("case %s: BUSY still set long after the end of image (STATUS %h, %0d words taken)",
                       case_name, status, source_taken));
      register_read(OFFSET_STATUS, status);
    end
  endtask

  task automatic clear_status(input string what);
    register_write(OFFSET_STATUS, 32'h6);
    expect_register(OFFSET_STATUS, 32'hFFFF_FFFF, 32'h0, {"STATUS cleared after ", what});
    check_irq(1'b0, {"interrupt cleared after ", what});
  endtask

  task automatic check_good_image(input logic [31:0] status, input logic done_enable);
    logic [31:0] size;

    if (status[STATUS_ERROR])
      fail($sformatf("case %s: ERROR with code %0d", case_name, status[7:4]));
    if (status != 32'h2)
      fail($sformatf("case %s: STATUS %h at the end, expected DONE alone", case_name, status));
    if (sink_received != int'(meta[1])) begin
      int early;
      longint seen_cycle;
      early = sink_received;
      seen_cycle = core_cycle;
      for (int i = 0; i < 5000 && sink_received < int'(meta[1]); i++)
        core_cycles(1);
      mismatch($sformatf("case %s: DONE read after %0d of %0d pixel beats (all %0d beats %0d cycles later)", case_name,
                         early, meta[1], sink_received, core_cycle - seen_cycle));
      if (sink_received != int'(meta[1]))
        fail($sformatf("case %s: %0d of %0d pixel beats", case_name, sink_received, meta[1]));
    end
    if (u_sink.blocks != int'(meta[10]))
      fail($sformatf("case %s: %0d blocks output, expected %0d", case_name, u_sink.blocks, meta[10]));
    if (source_taken != stream_base + int'(meta[0]))
      fail($sformatf("case %s: %0d of %0d stream words taken", case_name, source_taken - stream_base, meta[0]));
    expect_register(OFFSET_SCAN_COUNT, 32'hFFFF_FFFF, meta[11], {"SCAN_COUNT of ", case_name});
    expect_register(OFFSET_POOL_USED, 32'hFFFF_FFFF, meta[3], {"POOL_USED of ", case_name});
    size = frame_size();
    if (size === UNUSED_FIELD)
      fail($sformatf("case %s: no SOF2 found in the stream", case_name));
    expect_register(OFFSET_IMAGE_SIZE, 32'hFFFF_FFFF, size, {"IMAGE_SIZE of ", case_name});
    if (dc_changes_expected >= 0 && dc_changes != dc_changes_expected)
      mismatch($sformatf("case %s: %0d DC page changes inside DC scans, expected %0d", case_name, dc_changes,
                         dc_changes_expected));
    if (dc_changes > 0)
      $display("%0.1f ns case %s: %0d DC page changes inside DC scans (page written out, next page read)",
               $realtime, case_name, dc_changes);

    core_cycles(4);
    if (!mover_idle)
      fail($sformatf("case %s: page commands or write-done still open after DONE", case_name));
    check_irq(done_enable, {"interrupt after ", case_name});
    clear_status(case_name);
  endtask

  // Good image
  task automatic decode_good(input string name, input int pool_slack, input logic use_irq, input logic appended);
    logic [31:0] status;
    logic done_enable;
    logic error_enable;

    if (!appended)
      load_case(name, 1'b0);
    if (int'(meta[2]) != 0)
      fail($sformatf("case %s expects error %0d, it cannot serve as a good image", name, meta[2]));
    set_pool(int'(meta[3]) + pool_slack);
    done_enable = use_irq ? 1'b1 : 1'(draw(0, 1));
    error_enable = 1'(draw(0, 1));
    start_decode(done_enable, error_enable);
    wait_end(use_irq && done_enable, status);
    if (status[STATUS_DONE] && status[STATUS_BUSY])
      wait_idle(status);
    check_good_image(status, done_enable);
    last_decode_cycles = decode_end_cycle - decode_start_cycle;
    decodes++;
    $display("%0.1f ns case %s decoded in %0d cycles, %0d beats", $realtime, name, last_decode_cycles, sink_received);
  endtask

  // Bad image, then good
  task automatic decode_bad(input string name, input int defect, input string next, input logic use_irq);
    logic [31:0] status;
    logic done_enable;
    logic error_enable;
    int code;
    int pages;
    int next_word;

    load_case(name, 1'b0);
    make_defect(defect, code);
    if (code == 0)
      fail($sformatf("case %s expects no error", name));
    pages = int'(meta[3]);
    if (code == POOL_EXHAUSTED)
      pages = pages - 1;
    set_pool(pages);
    done_enable = 1'(draw(0, 1));
    error_enable = use_irq ? 1'b1 : 1'(draw(0, 1));
    start_decode(done_enable, error_enable);
    wait_end(use_irq, status);

    if (!status[STATUS_ERROR] || status[STATUS_DONE])
      fail($sformatf("case %s: STATUS %h, expected ERROR with code %0d", name, status, code));
    if (int'(status[7:4]) != code)
      fail($sformatf("case %s: error code %0d, expected %0d", name, status[7:4], code));
    if (sink_received % 8 != 0)
      fail($sformatf("case %s: pixel output stopped inside a block (%0d beats)", name, sink_received));
    if (sink_received > 0 && u_sink.last_seen)
      fail($sformatf("case %s: px_last in an image that ended with an error", name));
    check_irq(error_enable, {"interrupt after ", name});

    // DRAIN TO THE NEXT SOI
    load_case(next, 1'b1);
    next_word = stream_base;
    wait_idle(status);
    stream_allowed = 1'b0;
    if (status != {24'h0, 4'(code), 4'b0100})
      fail($sformatf("case %s: STATUS %h after the drain, expected ERROR with code %0d", name, status, code));
    if (source_taken < next_word + 1) begin
      int early;
      early = source_taken;
      stream_allowed = 1'b1;
      core_cycles(4000);
      stream_allowed = 1'b0;
      mismatch($sformatf("case %s: BUSY fell with %0d words taken, before the next SOI in word %0d (%0d taken %0d cycles later)",
                         name, early, next_word, source_taken, 4000));
      if (source_taken < next_word + 1)
        fail($sformatf("case %s: the drain after the error stopped before the next SOI", name));
    end
    core_cycles(4);
    if (!mover_idle)
      fail($sformatf("case %s: page commands or write-done still open after the error", name));
    clear_status(name);
    decodes++;
    $display("%0.1f ns case %s stopped with code %0d as expected", $realtime, name, code);

    decode_good(next, draw(0, 4), 1'(draw(0, 1)), 1'b1);
  endtask

  // A second error while ERROR is still set replaces ERR_CODE.
  task automatic decode_two_bad(input string first, input int first_defect, input string second,
                                input int second_defect, input string next);
    logic [31:0] status;
    int first_code;
    int second_code;
    longint deadline;

    load_case(first, 1'b0);
    make_defect(first_defect, first_code);
    set_pool(int'(meta[3]) - (first_code == POOL_EXHAUSTED ? 1 : 0));
    start_decode(1'b0, 1'b1);
    wait_end(1'b1, status);
    if (status[7:0] != {4'(first_code), 4'b0100} && status[7:0] != {4'(first_code), 4'b0101})
      fail($sformatf("case %s: STATUS %h, expected ERROR with code %0d", first, status, first_code));

    load_case(second, 1'b1);
    make_defect(second_defect, second_code);
    wait_idle(status);
    set_pool(int'(meta[3]) - (second_code == POOL_EXHAUSTED ? 1 : 0));
    start_decode(1'b0, 1'b1, 1'b1);
    deadline = core_cycle + decode_limit();
    while (int'(status[7:4]) != second_code) begin
      if (core_cycle > deadline)
        fail($sformatf("case %s after %s: ERR_CODE stays %0d, expected %0d", second, first, status[7:4], second_code));
      register_read(OFFSET_STATUS, status);
    end
    if (!status[STATUS_ERROR] || status[STATUS_DONE])
      fail($sformatf("case %s after %s: STATUS %h", second, first, status));

    load_case(next, 1'b1);
    wait_idle(status);
    stream_allowed = 1'b0;
    if (status != {24'h0, 4'(second_code), 4'b0100})
      fail($sformatf("case %s: STATUS %h after the drain, expected ERROR with code %0d", second, status, second_code));
    clear_status(second);
    decodes += 2;
    $display("%0.1f ns cases %s and %s stopped with codes %0d and %0d as expected", $realtime, first, second,
             first_code, second_code);

    decode_good(next, draw(0, 4), 1'(draw(0, 1)), 1'b1);
  endtask

  // Images are decoded by one serving process, so that the long decode tasks are inlined there
  // alone and not at every call site.
  task automatic decode_case(input string name, input int pool_slack, input logic use_irq, input logic appended);
    image_name = name;
    image_slack = pool_slack;
    image_irq = use_irq;
    image_appended = appended;
    image_defect = -1;
    image_pending = 1'b1;
    wait (!image_pending);
  endtask

  task automatic decode_bad_case(input string name, input int defect, input string next, input logic use_irq);
    image_name = name;
    image_defect = defect;
    image_next = next;
    image_irq = use_irq;
    image_pending = 1'b1;
    wait (!image_pending);
  endtask

  initial begin
    image_pending = 1'b0;
    forever begin
      wait (image_pending);
      if (image_defect < 0)
        decode_good(image_name, image_slack, image_irq, image_appended);
      else
        decode_bad(image_name, image_defect, image_next, image_irq);
      image_pending = 1'b0;
    end
  end

  // RESETS
  function automatic real next_host_fall(input real after_time);
    real fall;
    fall = last_host_fall;
    while (fall < after_time)
      fall += HOST_PERIOD;
    return fall;
  endfunction

  task automatic assert_resets(input logic core, input logic host);
    if (core) begin
      core_rst_n = 1'b0;
      pool_first = '0;
      pool_count = '0;
      ctrl_value = '0;
      irq_allowed = 1'b0;
      irq_grace_until = host_cycle + 8;
      stream_allowed = 1'b0;
      u_source.stop();
      u_sink.disarm();
    end
    if (host)
      hresetn = 1'b0;
    reset_start = $realtime;
  endtask

  task automatic release_resets(input logic core, input logic host);
    string which;
    if (core)
      core_rst_n = 1'b1;
    if (host)
      hresetn = 1'b1;
    release_edge = next_host_fall($realtime);
    which = core && host ? "core_rst_n and hresetn" : core ? "core_rst_n" : "hresetn";
    $display("%0.1f ns %s released, %0.1f ns after the assertion", $realtime, which, $realtime - reset_start);
  endtask

  // Access on a given edge
  task automatic transfer_at_edge(input int edge_number, input logic write, input logic [11:0] address,
                                  input logic [31:0] data, output logic [31:0] rdata, output logic error,
                                  output int length);
    real drive_time;
    logic aborted;

    drive_time = release_edge + (edge_number - 1) * HOST_PERIOD;
    if ($realtime > drive_time - 0.02)
      fail($sformatf("access for edge %0d after the release could not be placed (%0.2f ns late)", edge_number,
                     $realtime - drive_time));
    #(drive_time - 0.01 - $realtime);
    u_ahb.transfer(write, address, data, 3'd2, rdata, error, aborted, length);
    if (aborted)
      fail("access after a reset abandoned");
  endtask

  // While the core is in reset, CORE_READY reads 0 within three hclk edges, ID and HOST_STATUS are
  // served and a core register access ends with ERROR.
  task automatic check_core_in_reset();
    logic [31:0] value;
    logic error;
    logic aborted;
    int length;

    host_cycles(3);
    u_ahb.transfer(1'b0, OFFSET_HOST_STATUS, '0, 3'd2, value, error, aborted, length);
    if (error || length != 1 || value != 32'h0)
      fail($sformatf("HOST_STATUS during core reset: %h, error %b, %0d cycles", value, error, length));
    u_ahb.transfer(1'b0, OFFSET_ID, '0, 3'd2, value, error, aborted, length);
    if (error || length != 1 || value[31:8] != 24'h4A5001)
      fail($sformatf("ID during core reset: %h, error %b, %0d cycles", value, error, length));
    u_ahb.transfer(1'b0, OFFSET_STATUS, '0, 3'd2, value, error, aborted, length);
    if (core_rst_n)
      fail("core reset released before the ERROR check ended");
    if (!error)
      fail("STATUS read during core reset ended OKAY");
  endtask

  // Accesses right after a release. After hresetn the first two edges are lost (OKAY, no wait
  // state, read data 0, no effect); after core_rst_n alone a core register access gets ERROR up to
  // the fourth edge. Later accesses are served.
  task automatic first_access(input logic core, input logic host, input logic use_write);
    logic [31:0] value;
    logic [31:0] old_ctrl;
    logic [31:0] old_first;
    logic error;
    int length;

    old_ctrl = core ? 32'h0 : ctrl_value;
    old_first = core ? 32'h0 : {16'h0, pool_first};

    // FIRST EDGE
    if (use_write)
      transfer_at_edge(1, 1'b1, OFFSET_CTRL, old_ctrl ^ 32'h4, value, error, length);
    else
      transfer_at_edge(1, 1'b0, OFFSET_POOL_FIRST, '0, value, error, length);
    if (host) begin
      if (error || length != 1)
        fail($sformatf("access on the first edge after hresetn: error %b, %0d cycles", error, length));
      if (!use_write && value != 32'h0)
        fail($sformatf("read on the first edge after hresetn returned %h", value));
    end else if (!error) begin
      fail("core register access on the first edge after core_rst_n ended OKAY");
    end

    // FIRST SERVED EDGE
    if (!core) begin
      transfer_at_edge(3, 1'b0, OFFSET_POOL_FIRST, '0, value, error, length);
      if (error || value != old_first)
        fail($sformatf("read on the third edge after hresetn: %h, error %b, expected %h", value, error, old_first));
    end else if (!host) begin
      transfer_at_edge(5, 1'b0, OFFSET_POOL_FIRST, '0, value, error, length);
      if (error || value != 32'h0)
        fail($sformatf("read on the fifth edge after core_rst_n: %h, error %b", value, error));
    end

    wait_core_ready("after reset");
    expect_register(OFFSET_CTRL, 32'hFFFF_FFFF, old_ctrl, "CTRL after a lost first write");
  endtask

  // Background register traffic
  task automatic background_traffic();
    logic [31:0] value;
    logic error;
    logic aborted;
    int length;

    background_running = 1'b1;
    while (!background_stop && hresetn) begin
      u_ahb.transfer(1'b0, OFFSET_STATUS, '0, 3'd2, value, error, aborted, length);
    end
    background_running = 1'b0;
  endtask

  // The release falls just before a falling hclk edge, so that the first access after it is
  // sampled on the first rising edge.
  task automatic reset_in_decode(input logic core, input logic host, input real length, input logic use_write);
    real release_time;

    release_time = next_host_fall($realtime + length + draw(1000, 10000) / 1000.0) - 0.05;
    background_stop = 1'b0;
    fork
      background_traffic();
      begin
        #(release_time - length - $realtime);
        background_stop = 1'b1;
        assert_resets(core, host);
        #(length);
        release_resets(core, host);
      end
    join
    first_access(core, host, use_write);
    if (core) begin
      check_core_reset_values("after core reset");
      check_irq(1'b0, "interrupt after core reset");
    end
  endtask

  // Long core reset
  task automatic core_reset_with_checks(input real length);
    real release_time;

    core_cycles(draw(0, 200));
    background_stop = 1'b1;
    assert_resets(1'b1, 1'b0);
    wait (!background_running);
    check_core_in_reset();
    release_time = next_host_fall($realtime + length) - 0.05;
    #(release_time - $realtime);
    release_resets(1'b1, 1'b0);
    first_access(1'b1, 1'b0, 1'(draw(0, 1)));
    check_core_reset_values("after core reset");
    check_irq(1'b0, "interrupt after core reset");
  endtask

  // Image cut by a reset
  task automatic start_partial(input string name, input longint span);
    load_case(name, 1'b0);
    set_pool(int'(meta[3]) + draw(0, 4));
    start_decode(1'(draw(0, 1)), 1'(draw(0, 1)));
    core_cycles(draw(0, int'(span)));
    #(draw(0, 9999) / 1000.0);
  endtask

  // Image after hresetn
  task automatic finish_partial(input logic use_irq);
    logic [31:0] status;

    wait_end(use_irq && ctrl_value[1], status);
    if (status[STATUS_DONE] && status[STATUS_BUSY])
      wait_idle(status);
    check_good_image(status, ctrl_value[1]);
    decodes++;
    $display("%0.1f ns case %s finished after hresetn", $realtime, case_name);
  endtask

  // MOVER SETTINGS
  task automatic mover_quiet();
    mover_never_stall = 1'b1;
    mover_command_wait = 0;
    mover_read_latency = 1;
    mover_read_gap = 0;
    mover_write_hold = 0;
    mover_done_min = 1;
    mover_done_max = 1;
  endtask

  task automatic mover_busy(input int done_min, input int done_max);
    mover_never_stall = 1'b0;
    mover_command_wait = 6;
    mover_read_latency = 24;
    mover_read_gap = 25;
    mover_write_hold = 25;
    mover_done_min = done_min;
    mover_done_max = done_max;
  endtask

  task automatic stalls(input int stream, input int pixel);
    stream_gap = stream;
    pixel_stall = pixel;
  endtask

  // TESTS
  task automatic run_workload();
    logic [31:0] id;
    real symbol_cycles;
    real refine_cycles;
    real final_cycles;
    real start_time;

    mover_quiet();
    stalls(0, 0);

    register_read(OFFSET_ID, id);
    $display("FIGURE lanes %0d", id[7:0]);

    start_time = $realtime;
    decode_case("workload", 0, 1'b1, 1'b0);

    if (meta[4] == UNUSED_FIELD || meta[7] == UNUSED_FIELD || meta[10] < 2)
      fail("workload case has no designated symbol or refinement scan");
    symbol_cycles = real'(u_source.accepted_at(int'(meta[5])) - u_source.accepted_at(int'(meta[4]))) / real'(meta[6]);
    refine_cycles = real'(u_source.accepted_at(int'(meta[8])) - u_source.accepted_at(int'(meta[7]))) / real'(meta[9]);
    final_cycles = real'(u_sink.last_block_cycle - u_sink.first_block_cycle) / real'(meta[10] - 1);
    $display("FIGURE symbol_cycles %0.3f", symbol_cycles);
    $display("FIGURE refine_block_cycles %0.3f", refine_cycles);
    $display("FIGURE final_block_cycles %0.3f", final_cycles);
    $display("FIGURE cycles %0d", last_decode_cycles);
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("page link: %0d read and %0d write commands, %0d read and %0d write beats",
             mover_read_commands, mover_write_commands, mover_read_beats, mover_write_beats);
  endtask

  task automatic run_wide(input string name);
    mover_busy(1, 40);
    stalls(20, 30);
    decode_case(name, draw(0, 8), 1'b0, 1'b0);
  endtask

  // The second image has two DC pages of luma, and each of its two interleaved DC scans must change
  // page in the middle of an MCU row.
  task automatic run_wide420();
    run_wide("wide420");
    run_wide("dc_evict");
    if (dc_changes == 0)
      fail("case dc_evict: no DC page changed inside a DC scan, so the DC page eviction was not exercised");
  endtask

  // Write-done held back for hundreds of cycles, so every scan's page-in waits on it.
  task automatic run_tenscan();
    mover_busy(150, 600);
    stalls(10, 10);
    decode_case("gray_tenscan", 0, 1'b1, 1'b0);
    mover_busy(1, 300);
    stalls(30, 60);
    decode_case("gray_tenscan", draw(1, 4), 1'b0, 1'b0);
  endtask

  // The long pixel pause backs the final pass up as far as it goes. The spilled groups' overflow
  // pages lie once near page 0 and once near page 65535, so their upper bits are 0 once and 1 once.
  task automatic run_features();
    int late_count;

    mover_busy(1, 60);
    stalls(draw(0, 40), draw(0, 80));
    pixel_pause = 2000;
    decode_case("dc_al", draw(0, 3), 1'b0, 1'b0);
    decode_case("eobrun_restart", draw(0, 3), 1'b1, 1'b0);
    pool_place = POOL_BOTTOM;
    decode_case("spill", 0, 1'b0, 1'b0);
    pool_place = POOL_TOP;

    // Page-outs crawl while page-ins and the stream run free, so a group spills while the other
    // outbound buffer is still draining.
    mover_busy(100, 400);
    mover_write_hold = 92;
    mover_read_latency = 2;
    mover_read_gap = 0;
    mover_command_wait = 0;
    stalls(0, 0);
    decode_case("spill", 0, 1'b1, 1'b0);
    mover_busy(1, 60);
    stalls(draw(0, 40), draw(0, 80));
    pool_place = POOL_RANDOM;
    decode_case("dqt_redef", draw(0, 3), 1'b0, 1'b0);
    decode_case("chroma_no_ac", draw(0, 3), 1'b1, 1'b0);

    // The DC refinement scan comes last, and the mover holds the write-done of every DC page for
    // 300 cycles. The final pass must then wait for it before it reads luma's DC page, while luma's
    // record arrives at once, so the luma block is written raw. Cb's write-done follows a cycle
    // later, so Cb's DC value is taken while the luma block is dequantized in place.
    late_count = mover_late_dones;
    mover_quiet();
    stalls(0, 0);
    pixel_pause = 0;
    late_dc_wait = 300;
    late_dc = 1'b1;
    decode_case("late_dc", 0, 1'b0, 1'b0);
    late_dc = 1'b0;
    late_count = mover_late_dones - late_count;
    $display("%0.1f ns case late_dc: %0d DC-page write-dones held %0d cycles", $realtime, late_count, late_dc_wait);
    $display("%0.1f ns case late_dc: the final pass read its first DC page %0d cycles after its first record", $realtime,
             final_dc_cycle - final_record_cycle);
    if (late_count == 0 || final_record_cycle < 0 || final_dc_cycle - final_record_cycle < 100)
      fail("case late_dc: luma's DC page was not read well after its record, so no block was written raw");

    // The refinement scan of dense_refine takes correction bits faster than the window fills, so
    // a scatter must wait for its bits. high_tables decodes from Huffman tables 2 and 3.
    decode_case("dense_refine", 0, 1'b1, 1'b0);
    stalls(draw(0, 40), draw(0, 80));
    decode_case("high_tables", draw(0, 3), 1'b0, 1'b0);
  endtask

  // Random small images
  task automatic run_mixed();
    string names[6];
    names = '{"dc_al", "eobrun_restart", "spill", "dqt_redef", "chroma_no_ac", "gray_tenscan"};
    for (int i = 0; i < 6; i++) begin
      if (draw(0, 2) == 0)
        mover_quiet();
      else
        mover_busy(1, draw(1, 400));
      mover_command_wait = draw(0, 12);
      mover_read_latency = draw(1, 60);
      mover_read_gap = draw(0, 60);
      mover_write_hold = draw(0, 60);
      stalls(draw(0, 70), draw(0, 90));
      pixel_pause = draw(0, 1) ? draw(300, 3000) : 0;
      decode_case(names[draw(0, 5)], draw(0, 2), 1'(draw(0, 1)), 1'b0);
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] unused;
    logic error;
    logic aborted;
    int length;

    register_read(OFFSET_ID, value);
    if (value[31:8] != 24'h4A5001 || !(value[7:0] inside {8'd4, 8'd8, 8'd16}))
      fail($sformatf("ID reads %h", value));
    register_write(OFFSET_ID, 32'h0);
    expect_register(OFFSET_ID, 32'hFFFF_FFFF, value, "ID after a write");

    // WAIT STATES
    u_ahb.transfer(1'b0, OFFSET_ID, '0, 3'd2, unused, error, aborted, length);
    if (length != 1)
      fail($sformatf("ID read took %0d wait states", length - 1));
    u_ahb.transfer(1'b0, OFFSET_HOST_STATUS, '0, 3'd2, unused, error, aborted, length);
    if (length != 1 || unused != 32'h1)
      fail($sformatf("HOST_STATUS read %h with %0d wait states", unused, length - 1));
    for (int i = 0; i < 8; i++) begin
      host_cycles(draw(6, 9));
      u_ahb.transfer(1'(i % 2), OFFSET_POOL_FIRST, 32'h0, 3'd2, unused, error, aborted, length);
      if (error)
        fail("core register access ended with ERROR");
      if (length - 1 < 5 || length - 1 > 6)
        mismatch($sformatf("core register access on its own with %0d wait states, expected 5 or 6", length - 1));
    end

    // UNMAPPED AND READ-ONLY
    expect_register(12'h020, 32'hFFFF_FFFF, 32'h0, "unmapped offset 0x20");
    register_write(12'h03C, 32'hFFFF_FFFF);
    expect_register(12'h03C, 32'hFFFF_FFFF, 32'h0, "unmapped offset 0x3C after a write");
    expect_register(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped offset 0xFFC");
    register_write(OFFSET_POOL_USED, 32'hFFFF_FFFF);
    register_write(OFFSET_SCAN_COUNT, 32'hFFFF_FFFF);
    register_write(OFFSET_IMAGE_SIZE, 32'hFFFF_FFFF);
    register_write(OFFSET_HOST_STATUS, 32'h0);
    expect_register(OFFSET_HOST_STATUS, 32'hFFFF_FFFF, 32'h1, "HOST_STATUS after a write");

    // FIELDS
    register_write(OFFSET_CTRL, 32'hFFFF_FFFE);
    expect_register(OFFSET_CTRL, 32'hFFFF_FFFF, 32'h6, "CTRL enables");
    register_write(OFFSET_CTRL, 32'h0);
    expect_register(OFFSET_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL cleared");
    register_write(OFFSET_POOL_FIRST, 32'hFFFF_FFFF);
    expect_register(OFFSET_POOL_FIRST, 32'hFFFF_FFFF, 32'hFFFF, "POOL_FIRST field");
    register_write(OFFSET_POOL_COUNT, 32'hFFFF_FFFF);
    expect_register(OFFSET_POOL_COUNT, 32'hFFFF_FFFF, 32'h1FFFF, "POOL_COUNT field");
    register_write(OFFSET_STATUS, 32'hFFFF_FFFF);
    expect_register(OFFSET_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writing ones");

    // NARROW AND MISALIGNED
    register_write(OFFSET_POOL_FIRST, 32'h1234);
    for (int size = 0; size < 2; size++) begin
      u_ahb.transfer(1'b1, OFFSET_POOL_FIRST, 32'h4321, 3'(size), unused, error, aborted, length);
      if (!error)
        fail($sformatf("write with HSIZE %0d ended OKAY", size));
      u_ahb.transfer(1'b0, OFFSET_ID, 32'h0, 3'(size), unused, error, aborted, length);
      if (!error)
        fail($sformatf("ID read with HSIZE %0d ended OKAY", size));
    end
    u_ahb.transfer(1'b1, OFFSET_POOL_FIRST | 12'h2, 32'h4321, 3'd2, unused, error, aborted, length);
    if (!error)
      fail("misaligned write ended OKAY");
    expect_register(OFFSET_POOL_FIRST, 32'hFFFF_FFFF, 32'h1234, "POOL_FIRST after refused writes");

    // BACK TO BACK
    for (int i = 0; i < 4; i++) begin
      logic [31:0] first_data;
      logic [31:0] second_data;
      logic first_error;
      logic second_error;
      logic [15:0] pattern;
      pattern = 16'(draw(0, 65535));
      u_ahb.transfer_pair(1'b1, OFFSET_POOL_FIRST, pattern, 3'd2, 1'b0, OFFSET_POOL_FIRST, 32'h0, first_data,
                          first_error, second_data, second_error);
      if (first_error || second_error || second_data != {16'h0, pattern})
        fail($sformatf("read right after a write of %h to POOL_FIRST: %h, errors %b %b", pattern, second_data,
                       first_error, second_error));
      u_ahb.transfer_pair(1'b1, OFFSET_POOL_COUNT, 32'h5, 3'd0, 1'b0, i % 2 ? OFFSET_ID : OFFSET_POOL_FIRST, 32'h0,
                          first_data, first_error, second_data, second_error);
      if (!first_error || second_error || (i % 2 ? second_data[31:8] != 24'h4A5001 : second_data != {16'h0, pattern}))
        fail($sformatf("transfer in the second cycle of an ERROR response: %h, errors %b %b", second_data,
                       first_error, second_error));
      u_ahb.transfer_pair(1'b0, OFFSET_HOST_STATUS, 32'h0, 3'd2, 1'b0, OFFSET_POOL_COUNT, 32'h0, first_data,
                          first_error, second_data, second_error);
      if (first_error || second_error || first_data != 32'h1 || second_data != 32'h1FFFF)
        fail($sformatf("HOST_STATUS then POOL_COUNT back to back: %h %h, errors %b %b", first_data, second_data,
                       first_error, second_error));
    end
  endtask

  task automatic run_bad_streams();
    mover_busy(1, 40);
    stalls(10, 20);
    run_registers();

    decode_bad_case("err_marker", DEFECT_NONE, "gray_tenscan", 1'b0);
    decode_bad_case("err_huffman", DEFECT_NONE, "dc_al", 1'b1);
    decode_bad_case("gray_tenscan", DEFECT_SOF0, "gray_tenscan", 1'b0);
    decode_bad_case("dc_al", DEFECT_DQT_16BIT, "gray_tenscan", 1'b0);
    decode_bad_case("gray_tenscan", DEFECT_UNDEFINED_TABLE, "dc_al", 1'b1);
    decode_bad_case("eobrun_restart", DEFECT_RESTART_NUMBER, "gray_tenscan", 1'b0);
    decode_bad_case("gray_tenscan", DEFECT_POOL, "dc_al", 1'b1);
    decode_bad_case("gray_tenscan", DEFECT_TWO_COMPONENTS, "dc_al", 1'b0);
    decode_bad_case("dc_al", DEFECT_PRECISION, "dc_al", 1'b1);
    decode_bad_case("dc_al", DEFECT_AL, "dc_al", 1'b0);
    decode_bad_case("dc_al", DEFECT_DHT_OVERFULL, "dc_al", 1'b0);
    decode_bad_case("gray_tenscan", DEFECT_SECOND_SOI, "dc_al", 1'b1);
    decode_two_bad("gray_tenscan", DEFECT_SOF0, "dc_al", DEFECT_DQT_16BIT, "gray_tenscan");
    decode_bad_case("err_pool", DEFECT_NONE, "dqt_redef", 1'b0);
    decode_bad_case("err_truncated", DEFECT_NONE, "gray_tenscan", 1'b0);
    decode_bad_case("err_band", DEFECT_NONE, "dc_al", 1'b1);
  endtask

  task automatic run_core_reset();
    mover_busy(1, 40);
    stalls(10, 20);
    decode_case("chroma_no_ac", 2, 1'b0, 1'b0);
    for (int i = 0; i < 3; i++) begin
      start_partial(i == 1 ? "gray_tenscan" : "chroma_no_ac", last_decode_cycles);
      background_stop = 1'b0;
      fork
        background_traffic();
        core_reset_with_checks(RESET_MINIMUM + draw(0, 300));
      join
      decode_case(i == 2 ? "gray_tenscan" : "chroma_no_ac", draw(0, 3), 1'(draw(0, 1)), 1'b0);
    end
  endtask

  task automatic run_host_reset();
    mover_busy(1, 40);
    stalls(10, 20);
    decode_case("chroma_no_ac", 2, 1'b1, 1'b0);
    for (int i = 0; i < 4; i++) begin
      start_partial("chroma_no_ac", last_decode_cycles);
      reset_in_decode(1'b0, 1'b1, RESET_MINIMUM + draw(0, 200), 1'(i % 2));
      finish_partial(1'(draw(0, 1)));
    end
  endtask

  task automatic run_reset_min();
    mover_busy(1, 20);
    stalls(10, 20);
    decode_case("dc_al", 1, 1'b0, 1'b0);
    for (int i = 0; i < 6; i++) begin
      logic core;
      logic host;
      core = i % 3 != 1;
      host = i % 3 != 0;
      start_partial(i < 3 ? "dc_al" : "gray_tenscan", last_decode_cycles);
      reset_in_decode(core, host, RESET_MINIMUM, 1'(i / 3));
      if (core)
        decode_case(i % 2 ? "dc_al" : "gray_tenscan", draw(0, 2), 1'(draw(0, 1)), 1'b0);
      else
        finish_partial(1'b0);
    end

    reset_bypass();
    decode_case("dc_al", 0, 1'b0, 1'b0);
  endtask

  // Reset synchronizers bypassed
  // With test_mode at 1 and scan_en at 0 both resets act without their synchronizers. The AHB side
  // then serves an access on the first edge after hresetn, and CORE_READY rises two edges earlier,
  // so a core register access on the third edge is served.
  task automatic reset_bypass();
    logic [31:0] value;
    logic error;
    int length;

    assert_resets(1'b1, 1'b1);
    #(RESET_MINIMUM);
    test_mode = 1'b1;
    #(next_host_fall($realtime + 1.0) - 0.05 - $realtime);
    release_resets(1'b1, 1'b1);
    transfer_at_edge(1, 1'b0, OFFSET_ID, '0, value, error, length);
    if (error || length != 1 || value[31:8] != 24'h4A5001)
      fail($sformatf("ID read on the first edge after hresetn in test mode: %h, error %b, %0d cycles", value, error,
                     length));
    transfer_at_edge(3, 1'b0, OFFSET_POOL_FIRST, '0, value, error, length);
    if (error || value != 32'h0)
      fail($sformatf("core register read on the third edge after core_rst_n in test mode: %h, error %b", value, error));

    assert_resets(1'b1, 1'b1);
    #(RESET_MINIMUM);
    test_mode = 1'b0;
    #(next_host_fall($realtime + 1.0) - 0.05 - $realtime);
    release_resets(1'b1, 1'b1);
    wait_core_ready("after test mode");
    check_core_reset_values("after test mode");
  endtask

  // Reset sweep over an access
  task automatic run_reset_sweep();
    logic [31:0] unused;
    logic error;
    logic aborted;
    int length;
    int span;
    int outcomes_error;
    int outcomes_okay;
    int outcomes_aborted;

    mover_busy(1, 20);
    outcomes_error = 0;
    outcomes_okay = 0;
    outcomes_aborted = 0;

    register_write(OFFSET_POOL_FIRST, 32'h5A5A);
    u_ahb.transfer(1'b1, OFFSET_POOL_FIRST, 32'hA5A5, 3'd2, unused, error, aborted, length);
    if (error || aborted)
      fail("reference access failed");
    span = length + 2;
    $display("a core register access takes %0d hclk cycles, sweeping %0d", length, span + 1);

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int cycle = 0; cycle <= span; cycle++) begin
          for (int point = 0; point < 4; point++) begin
            logic core;
            logic host;
            logic [11:0] address;
            logic [31:0] result;
            logic [31:0] old_value;
            logic [31:0] new_value;
            logic [31:0] value;
            logic [31:0] other;
            real offset;

            core = kind != 1;
            host = kind != 0;
            // The values differ in the 16 bits of POOL_FIRST too, so a write that lands on the other
            // register shows.
            address = point % 2 ? OFFSET_POOL_COUNT : OFFSET_POOL_FIRST;
            old_value = point % 2 ? 32'h03C3C : 32'h5A5A;
            new_value = point % 2 ? 32'h1C3C3 : 32'hA5A5;
            register_write(OFFSET_POOL_FIRST, 32'h5A5A);
            register_write(OFFSET_POOL_COUNT, 32'h03C3C);
            offset = HOST_PERIOD * cycle + 1.0 + 2.5 * point + draw(0, 1499) / 1000.0;

            // The transfer drives its address phase on the second falling edge from here, and a read
            // of the other pool register waits behind it on the bus.
            @(negedge hclk);
            u_ahb.early_address = point % 2 ? OFFSET_POOL_FIRST : OFFSET_POOL_COUNT;
            u_ahb.early_valid = 1'b1;
            fork
              u_ahb.transfer(1'(write), address, new_value, 3'd2, result, error, aborted, length);
              begin
                #(HOST_PERIOD + offset);
                assert_resets(core, host);
                #(RESET_MINIMUM);
                release_resets(core, host);
              end
            join
            u_ahb.early_valid = 1'b0;
            host_cycles(2);

            if (aborted && !host)
              fail("access abandoned with only the core reset");
            if (aborted)
              outcomes_aborted++;
            else if (error)
              outcomes_error++;
            else
              outcomes_okay++;
            if (core && !write && !aborted && !error && result != old_value)
              fail($sformatf("read ended OKAY across a core reset with %h, expected %h", result, old_value));

            wait_core_ready("after a reset in the sweep");
            if (core) begin
              check_core_reset_values($sformatf("reset kind %0d, write %0d, cycle %0d", kind, write, cycle));
              continue;
            end

            register_read(address, value);
            register_read(point % 2 ? OFFSET_POOL_FIRST : OFFSET_POOL_COUNT, other);
            if (write && value != old_value && value != new_value)
              fail($sformatf("hresetn in cycle %0d of a write left %h in register %h", cycle, value, address));
            if (!write && value != old_value)
              fail($sformatf("hresetn in cycle %0d of a read changed register %h to %h", cycle, address, value));
            if (!aborted && write && value != new_value)
              fail($sformatf("write ended OKAY before hresetn but register %h reads %h", address, value));
            if (other != (point % 2 ? 32'h5A5A : 32'h03C3C))
              fail($sformatf("hresetn during an access to %h changed the other pool register to %h", address, other));
          end
        end
      end
    end
    $display("sweep outcomes: %0d OKAY, %0d refused, %0d abandoned by hresetn", outcomes_okay, outcomes_error,
             outcomes_aborted);

    mover_busy(1, 20);
    decode_case("gray_tenscan", 0, 1'b0, 1'b0);
  endtask

  // CONTINUOUS CHECKS
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge hclk)
    host_cycle <= host_cycle + 1;

  always @(negedge hclk)
    last_host_fall = $realtime;

  always @(negedge core_clk) begin
    if (!core_rst_n && strm_ready)
      fail("strm_ready high during core reset");
    if (core_rst_n && strm_valid && strm_ready && !stream_allowed)
      fail("stream word taken without START");
  end

  always @(negedge hclk) begin
    if (hresetn && ahb_irq && !irq_allowed && host_cycle > irq_grace_until)
      fail("ahb_irq high with both interrupt enables clear");
  end

  // MAIN
  initial begin
    core_cycle = 0;
    host_cycle = 0;
    pool_first = '0;
    pool_count = '0;
    ctrl_value = '0;
    stream_allowed = 1'b0;
    irq_allowed = 1'b0;
    irq_grace_until = 0;
    decodes = 0;
    mismatches = 0;
    dc_components = 0;
    dc_changes = 0;
    dc_changes_expected = -1;
    background_stop = 1'b1;
    background_running = 1'b0;
    decode_start_cycle = 0;
    decode_end_cycle = 0;
    last_decode_cycles = 0;
    stream_base = 0;
    release_edge = 0.0;
    reset_start = 0.0;
    last_host_fall = 0.0;
    stalls(0, 0);
    pixel_pause = 0;
    pool_place = POOL_RANDOM;
    mover_quiet();
    late_dc = 1'b0;
    late_dc_wait = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    void'($urandom(seed));
    host_phase = draw(0, 9999) / 1000.0;
    core_phase = draw(0, 7499) / 1000.0;
    $display("test %s seed %0d core period %0.3f ns hclk phase %0.3f ns", test, seed, core_period, host_phase);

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
    #(2.0 * RESET_MINIMUM);
    #(next_host_fall($realtime + 1.0) - 0.05 - $realtime);
    release_resets(1'b1, 1'b1);
    wait_core_ready("after power-on reset");
    check_core_reset_values("after power-on reset");

    case (test)
      "workload":    run_workload();
      "wide420":     run_wide420();
      "wide444":     run_wide("wide444");
      "tenscan":     run_tenscan();
      "features":    run_features();
      "mixed":       run_mixed();
      "bad_streams": run_bad_streams();
      "core_reset":  run_core_reset();
      "host_reset":  run_host_reset();
      "reset_min":   run_reset_min();
      "reset_sweep": run_reset_sweep();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    core_cycles(20);
    $display("%0d images, %0d core cycles", decodes, core_cycle);
    if (mismatches > 0) begin
      $display("%0d mismatches", mismatches);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5_000_000.0);
    fail("watchdog: the run took more than 5 ms of simulated time");
  end

endmodule
