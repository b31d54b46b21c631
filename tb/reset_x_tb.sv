`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real HOST_PERIOD = 10.0;
  localparam real RESET_MINIMUM = 80.0;    // 8 periods of the slower clock
  localparam int IDLE_CYCLES = 300;
  localparam int SETTLE_EDGES = 3;         // release edges of the reset synchronizer, plus one

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(HOST_PERIOD / 2) hclk = ~hclk;
  end

  // OUTPUTS
  logic        strm_ready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        pg_rcmd_valid;
  logic [15:0] pg_rcmd_page;
  logic [7:0]  pg_rcmd_word;
  logic [8:0]  pg_rcmd_count;
  logic        pg_rdata_ready;
  logic        pg_wcmd_valid;
  logic [15:0] pg_wcmd_page;
  logic [7:0]  pg_wcmd_word;
  logic [8:0]  pg_wcmd_count;
  logic        pg_wdata_valid;
  logic [63:0] pg_wdata;
  logic        pg_flush_req;
  logic        px_valid;
  logic [63:0] px_data;
  logic [1:0]  px_comp;
  logic        px_first;
  logic        px_last;
  logic [7:0]  scan_out;

  // Inputs stay at idle values: no valid, every ready high, an idle AHB bus, functional mode.
  jpegdec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .strm_data(32'd0),
    .strm_valid(1'b0),
    .strm_ready(strm_ready),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .pg_rcmd_valid(pg_rcmd_valid),
    .pg_rcmd_ready(1'b1),
    .pg_rcmd_page(pg_rcmd_page),
    .pg_rcmd_word(pg_rcmd_word),
    .pg_rcmd_count(pg_rcmd_count),
    .pg_rdata_valid(1'b0),
    .pg_rdata_ready(pg_rdata_ready),
    .pg_rdata(64'd0),
    .pg_wcmd_valid(pg_wcmd_valid),
    .pg_wcmd_ready(1'b1),
    .pg_wcmd_page(pg_wcmd_page),
    .pg_wcmd_word(pg_wcmd_word),
    .pg_wcmd_count(pg_wcmd_count),
    .pg_wdata_valid(pg_wdata_valid),
    .pg_wdata_ready(1'b1),
    .pg_wdata(pg_wdata),
    .pg_wdone(1'b0),
    .pg_flush_req(pg_flush_req),
    .pg_flush_ack(1'b0),
    .px_valid(px_valid),
    .px_ready(1'b1),
    .px_data(px_data),
    .px_comp(px_comp),
    .px_first(px_first),
    .px_last(px_last),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  // Every output except the payload buses, which only count while their valid is high.
  wire [19:0] control = {
    strm_ready,
    ahb_hreadyout,
    ahb_hresp,
    ahb_irq,
    pg_rcmd_valid,
    pg_rdata_ready,
    pg_wcmd_valid,
    pg_wdata_valid,
    pg_flush_req,
    px_valid,
    px_first,
    px_last,
    scan_out
  };

  wire [227:0] payload = {
    ahb_hrdata, pg_rcmd_page, pg_rcmd_word, pg_rcmd_count, pg_wcmd_page, pg_wcmd_word,
    pg_wcmd_count, pg_wdata, px_data, px_comp
  };

  // CHECKING
  // From the third edge of either clock after a release to the end of the idle window, every edge
  // of either clock samples the control outputs.
  bit    checking = 1'b0;
  int    samples;
  string unknown;
  string payload_unknown;

  function automatic string unknown_names();
    string found = "";
    if ($isunknown(strm_ready)) found = {found, " strm_ready"};
    if ($isunknown(ahb_hreadyout)) found = {found, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) found = {found, " ahb_hresp"};
    if ($isunknown(ahb_irq)) found = {found, " ahb_irq"};
    if ($isunknown(pg_rcmd_valid)) found = {found, " pg_rcmd_valid"};
    if ($isunknown(pg_rdata_ready)) found = {found, " pg_rdata_ready"};
    if ($isunknown(pg_wcmd_valid)) found = {found, " pg_wcmd_valid"};
    if ($isunknown(pg_wdata_valid)) found = {found, " pg_wdata_valid"};
    if ($isunknown(pg_flush_req)) found = {found, " pg_flush_req"};
    if ($isunknown(px_valid)) found = {found, " px_valid"};
    if ($isunknown(px_first)) found = {found, " px_first"};
    if ($isunknown(px_last)) found = {found, " px_last"};
    if ($isunknown(scan_out)) found = {found, " scan_out"};
    return found;
  endfunction

  function automatic string unknown_payload();
    string found = "";
    if ($isunknown(ahb_hrdata)) found = {found, " ahb_hrdata"};
    if ($isunknown({pg_rcmd_page, pg_rcmd_word, pg_rcmd_count})) found = {found, " pg_rcmd"};
    if ($isunknown({pg_wcmd_page, pg_wcmd_word, pg_wcmd_count})) found = {found, " pg_wcmd"};
    if ($isunknown(pg_wdata)) found = {found, " pg_wdata"};
    if ($isunknown(px_data)) found = {found, " px_data"};
    if ($isunknown(px_comp)) found = {found, " px_comp"};
    return found;
  endfunction

  always @(core_clk or hclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(control) && unknown == "") begin
        unknown = $sformatf("%s at %0.1f ns", unknown_names(), $realtime);
      end
      if ($isunknown(payload) && payload_unknown == "") begin
        payload_unknown = unknown_payload();
      end
    end
  end

  int failures = 0;

  task automatic idle_window(string what);
    samples = 0;
    unknown = "";
    payload_unknown = "";
    repeat (SETTLE_EDGES) @(posedge core_clk);
    repeat (SETTLE_EDGES) @(posedge hclk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    if (unknown == "") begin
      $display("PASS %s: control outputs known in %0d samples over %0d core cycles", what, samples, IDLE_CYCLES);
    end else begin
      failures++;
      $display("FAIL %s: X or Z on%s", what, unknown);
    end
    if (payload_unknown != "") begin
      $display("NOTE %s: X or Z while idle on payload%s", what, payload_unknown);
    end
  endtask

  // RESET SEQUENCE
  // Both resets from power-up, then each alone, each at the specification's minimum length
  // and released off either clock's edge.
  initial begin
    #(RESET_MINIMUM + 3.1);
    core_rst_n = 1'b1;
    #2.2;
    hresetn = 1'b1;
    idle_window("both resets");

    #0.7;
    core_rst_n = 1'b0;
    #(RESET_MINIMUM);
    core_rst_n = 1'b1;
    idle_window("core_rst_n alone");

    #1.9;
    hresetn = 1'b0;
    #(RESET_MINIMUM);
    hresetn = 1'b1;
    idle_window("hresetn alone");

    $display("reset simulation: %0d of 3 sequences with unknown control outputs", failures);
    $finish;
  end

endmodule
