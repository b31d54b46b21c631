// Progressive JPEG decoder with a DRAM coefficient store, top level.
module jpegdec #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // COMPRESSED STREAM
  input  logic [31:0] strm_data,
  input  logic        strm_valid,
  output logic        strm_ready,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // PAGE LINK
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

  // PIXEL OUT
  output logic        px_valid,
  input  logic        px_ready,
  output logic [63:0] px_data,
  output logic [1:0]  px_comp,
  output logic        px_first,
  output logic        px_last,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst_n;
  logic hrst_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  reset_sync u_ahb_reset (
    .clk(hclk),
    .arst_n(hresetn),
    .test_mode(test_mode),
    .rst_n(hrst_n)
  );

  // Scan chains are stitched after synthesis, which drives these ports.
  assign scan_out = 8'd0;

  // HOST CONTROL AND STATUS
  logic        start;
  logic [15:0] pool_first;
  logic [16:0] pool_count;
  logic        decoder_busy;
  logic        manager_busy;
  logic        manager_done;
  logic        record_clear;
  logic        manager_done_seen;
  logic        last_beat_seen;
  logic        image_done;
  logic        decoder_err_valid;
  logic [3:0]  decoder_err_code;
  logic        manager_err_valid;
  logic [3:0]  manager_err_code;
  logic        err_valid;
  logic [3:0]  err_code;
  logic [16:0] pool_used;
  logic [15:0] scan_count;

  // FRAME, SCAN AND END OF IMAGE
  logic        frame_valid;
  logic [15:0] frm_width;
  logic [15:0] frm_height;
  logic [1:0]  frm_ncomp;
  logic        frm_420;
  logic        scan_valid;
  logic        scan_ready;
  logic [1:0]  scan_ncomp;
  logic [2:0]  scan_comp_mask;
  logic [1:0]  scan_comp;
  logic [5:0]  scan_ss;
  logic [5:0]  scan_se;
  logic [3:0]  scan_ah;
  logic [3:0]  scan_al;
  logic        eoi_valid;
  logic        eoi_ready;
  logic        abort;

  // DC VALUES AND MAPS
  logic        dc_valid;
  logic        dc_ready;
  logic [15:0] dc_value;
  logic        dc_refine;
  logic        map_valid;
  logic        map_ready;
  logic [63:0] map;

  // AC EVENTS
  logic        ev_set;
  logic [5:0]  ev_pos;
  logic        ev_sign;
  logic [9:0]  ev_mag;
  logic        ev_corr;
  logic [63:0] ev_corr_mask;
  logic        ev_commit;
  logic        ev_space;

  // QUANTIZATION TABLES
  logic        qt_req;
  logic        qt_we;
  logic [5:0]  qt_addr;
  logic [63:0] qt_wdata;
  logic [63:0] qt_rdata;

  // RECORDS AND COEFFICIENTS
  logic                 rec_valid;
  logic                 rec_ready;
  logic [63:0]          rec_data;
  logic                 rec_last;
  logic [1:0]           rec_comp;
  logic [1:0]           unpack_comp;
  logic [255:0]         width_old;
  logic [255:0]         width_new;
  logic                 cf_valid;
  logic                 cf_ready;
  logic [LANES*12-1:0]  cf_data;
  logic                 cf_last;
  logic                 merge_cf_ready;
  logic                 final_cf_ready;
  logic                 route_final;
  logic                 mg_valid;
  logic                 mg_ready;
  logic [LANES*12-1:0]  mg_data;
  logic                 mg_last;
  logic                 pk_valid;
  logic                 pk_ready;
  logic [63:0]          pk_data;
  logic                 pk_map;
  logic                 pk_last;

  // FINAL PASS BLOCKS
  logic        fp_valid;
  logic        fp_ready;
  logic [1:0]  fp_comp;
  logic [15:0] fp_dc;
  logic        fp_last;

  // ENTROPY DECODER
  entropy_decoder #(
    .LANES(LANES)
  ) u_entropy (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .strm_data(strm_data),
    .strm_valid(strm_valid),
    .strm_ready(strm_ready),
    .start(start),
    .busy(decoder_busy),
    .abort(abort),
    .qt_req(qt_req),
    .qt_we(qt_we),
    .qt_addr(qt_addr),
    .qt_wdata(qt_wdata),
    .qt_rdata(qt_rdata),
    .frame_valid(frame_valid),
    .frm_width(frm_width),
    .frm_height(frm_height),
    .frm_ncomp(frm_ncomp),
    .frm_420(frm_420),
    .scan_valid(scan_valid),
    .scan_ready(scan_ready),
    .scan_ncomp(scan_ncomp),
    .scan_comp_mask(scan_comp_mask),
    .scan_comp(scan_comp),
    .scan_ss(scan_ss),
    .scan_se(scan_se),
    .scan_ah(scan_ah),
    .scan_al(scan_al),
    .eoi_valid(eoi_valid),
    .eoi_ready(eoi_ready),
    .dc_valid(dc_valid),
    .dc_ready(dc_ready),
    .dc_value(dc_value),
    .dc_refine(dc_refine),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map(map),
    .ev_set(ev_set),
    .ev_pos(ev_pos),
    .ev_sign(ev_sign),
    .ev_mag(ev_mag),
    .ev_corr(ev_corr),
    .ev_corr_mask(ev_corr_mask),
    .ev_commit(ev_commit),
    .ev_space(ev_space),
    .err_valid(decoder_err_valid),
    .err_code(decoder_err_code)
  );

  // PAGE MANAGER
  page_manager #(
    .LANES(LANES)
  ) u_pages (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pg_rcmd_valid(pg_rcmd_valid),
    .pg_rcmd_ready(pg_rcmd_ready),
    .pg_rcmd_page(pg_rcmd_page),
    .pg_rcmd_word(pg_rcmd_word),
    .pg_rcmd_count(pg_rcmd_count),
    .pg_rdata_valid(pg_rdata_valid),
    .pg_rdata_ready(pg_rdata_ready),
    .pg_rdata(pg_rdata),
    .pg_wcmd_valid(pg_wcmd_valid),
    .pg_wcmd_ready(pg_wcmd_ready),
    .pg_wcmd_page(pg_wcmd_page),
    .pg_wcmd_word(pg_wcmd_word),
    .pg_wcmd_count(pg_wcmd_count),
    .pg_wdata_valid(pg_wdata_valid),
    .pg_wdata_ready(pg_wdata_ready),
    .pg_wdata(pg_wdata),
    .pg_wdone(pg_wdone),
    .pg_flush_req(pg_flush_req),
    .pg_flush_ack(pg_flush_ack),
    .start(start),
    .pool_first(pool_first),
    .pool_count(pool_count),
    .frame_valid(frame_valid),
    .frm_width(frm_width),
    .frm_height(frm_height),
    .frm_ncomp(frm_ncomp),
    .frm_420(frm_420),
    .scan_valid(scan_valid),
    .scan_ready(scan_ready),
    .scan_ncomp(scan_ncomp),
    .scan_comp_mask(scan_comp_mask),
    .scan_comp(scan_comp),
    .scan_ss(scan_ss),
    .scan_se(scan_se),
    .scan_ah(scan_ah),
    .scan_al(scan_al),
    .eoi_valid(eoi_valid),
    .eoi_ready(eoi_ready),
    .dc_valid(dc_valid),
    .dc_ready(dc_ready),
    .dc_value(dc_value),
    .dc_refine(dc_refine),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map(map),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_comp(rec_comp),
    .unpack_comp(unpack_comp),
    .width_old(width_old),
    .width_new(width_new),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_data(pk_data),
    .pk_map(pk_map),
    .pk_last(pk_last),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_comp(fp_comp),
    .fp_dc(fp_dc),
    .fp_last(fp_last),
    .route_final(route_final),
    .decoder_err_valid(decoder_err_valid),
    .abort(abort),
    .busy(manager_busy),
    .done(manager_done),
    .record_clear(record_clear),
    .err_valid(manager_err_valid),
    .err_code(manager_err_code),
    .pool_used(pool_used),
    .scan_count(scan_count)
  );

  // RECORD UNPACKER
  record_unpacker #(
    .LANES(LANES)
  ) u_unpack (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(record_clear),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_comp(rec_comp),
    .head_comp(unpack_comp),
    .width_old(width_old),
    .cf_valid(cf_valid),
    .cf_ready(cf_ready),
    .cf_data(cf_data),
    .cf_last(cf_last)
  );

  // COEFFICIENT ROUTE
  // The page manager changes route_final only while no block is in flight.
  assign cf_ready = route_final ? final_cf_ready : merge_cf_ready;

  // REFINEMENT MERGE
  refine_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(record_clear),
    .cf_valid(cf_valid & !route_final),
    .cf_ready(merge_cf_ready),
    .cf_data(cf_data),
    .cf_last(cf_last),
    .ev_set(ev_set),
    .ev_pos(ev_pos),
    .ev_sign(ev_sign),
    .ev_mag(ev_mag),
    .ev_corr(ev_corr),
    .ev_corr_mask(ev_corr_mask),
    .ev_commit(ev_commit),
    .ev_space(ev_space),
    .scan_ss(scan_ss),
    .scan_se(scan_se),
    .scan_ah(scan_ah),
    .scan_al(scan_al),
    .mg_valid(mg_valid),
    .mg_ready(mg_ready),
    .mg_data(mg_data),
    .mg_last(mg_last)
  );

  // RECORD PACKER
  record_packer #(
    .LANES(LANES)
  ) u_pack (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(record_clear),
    .mg_valid(mg_valid),
    .mg_ready(mg_ready),
    .mg_data(mg_data),
    .mg_last(mg_last),
    .width_new(width_new),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_data(pk_data),
    .pk_map(pk_map),
    .pk_last(pk_last)
  );

  // FINAL PASS
  final_pass #(
    .LANES(LANES)
  ) u_final (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cf_valid(cf_valid & route_final),
    .cf_ready(final_cf_ready),
    .cf_data(cf_data),
    .cf_last(cf_last),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_comp(fp_comp),
    .fp_dc(fp_dc),
    .fp_last(fp_last),
    .qt_req(qt_req),
    .qt_we(qt_we),
    .qt_addr(qt_addr),
    .qt_wdata(qt_wdata),
    .qt_rdata(qt_rdata),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_data(px_data),
    .px_comp(px_comp),
    .px_first(px_first),
    .px_last(px_last)
  );

  // HOST INTERFACE
  // The decoder reports stream errors and the page manager pool errors. The page manager stays
  // silent when the decoder reports in the same cycle, so at most one of them is valid.
  assign err_valid = decoder_err_valid | manager_err_valid;
  assign err_code = decoder_err_valid ? decoder_err_code : manager_err_code;

  host_regs #(
    .LANES(LANES)
  ) u_host (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .start(start),
    .pool_first(pool_first),
    .pool_count(pool_count),
    .busy(decoder_busy | manager_busy | manager_done | manager_done_seen),
    .done(image_done),
    .err_valid(err_valid),
    .err_code(err_code),
    .pool_used(pool_used),
    .img_width(frm_width),
    .img_height(frm_height),
    .scan_count(scan_count)
  );

  // IMAGE END
  // The page manager finishes once the final pass has taken the last block, some hundred cycles
  // before that block's last pixel beat leaves. DONE waits for both, so that it follows the beat.
  // The manager drops its busy with the done pulse and the seen flag follows a cycle later, so BUSY
  // includes the pulse.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      manager_done_seen <= 1'b0;
      last_beat_seen <= 1'b0;
      image_done <= 1'b0;
    end else begin
      image_done <= 1'b0;

      if ((manager_done | manager_done_seen) & ((px_valid & px_ready & px_last) | last_beat_seen)) begin
        image_done <= 1'b1;
        manager_done_seen <= 1'b0;
        last_beat_seen <= 1'b0;
      end else begin
        if (manager_done) begin
          manager_done_seen <= 1'b1;
        end

        if (px_valid & px_ready & px_last) begin
          last_beat_seen <= 1'b1;
        end
      end
    end
  end

endmodule
