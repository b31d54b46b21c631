// Page manager: coefficient store pages, record and DC streams, and the page link.
module page_manager #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // page link
  output logic         pg_rcmd_valid,
  input  logic         pg_rcmd_ready,
  output logic [15:0]  pg_rcmd_page,
  output logic [7:0]   pg_rcmd_word,
  output logic [8:0]   pg_rcmd_count,
  input  logic         pg_rdata_valid,
  output logic         pg_rdata_ready,
  input  logic [63:0]  pg_rdata,
  output logic         pg_wcmd_valid,
  input  logic         pg_wcmd_ready,
  output logic [15:0]  pg_wcmd_page,
  output logic [7:0]   pg_wcmd_word,
  output logic [8:0]   pg_wcmd_count,
  output logic         pg_wdata_valid,
  input  logic         pg_wdata_ready,
  output logic [63:0]  pg_wdata,
  input  logic         pg_wdone,
  output logic         pg_flush_req,
  input  logic         pg_flush_ack,

  // host
  input  logic         start,
  input  logic [15:0]  pool_first,
  input  logic [16:0]  pool_count,

  // decoder
  input  logic         frame_valid,
  input  logic [15:0]  frm_width,
  input  logic [15:0]  frm_height,
  input  logic [1:0]   frm_ncomp,
  input  logic         frm_420,
  input  logic         scan_valid,
  output logic         scan_ready,
  input  logic [1:0]   scan_ncomp,
  input  logic [2:0]   scan_comp_mask,
  input  logic [1:0]   scan_comp,
  input  logic [5:0]   scan_ss,
  input  logic [5:0]   scan_se,
  input  logic [3:0]   scan_ah,
  input  logic [3:0]   scan_al,
  input  logic         eoi_valid,
  output logic         eoi_ready,
  input  logic         dc_valid,
  output logic         dc_ready,
  input  logic [15:0]  dc_value,
  input  logic         dc_refine,
  output logic         map_valid,
  input  logic         map_ready,
  output logic [63:0]  map,
  input  logic         decoder_err_valid,
  output logic         abort,

  // record path
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic         rec_last,
  output logic [1:0]   rec_comp,
  input  logic [1:0]   unpack_comp,
  output logic [255:0] width_old,
  output logic [255:0] width_new,
  input  logic         pk_valid,
  output logic         pk_ready,
  input  logic [63:0]  pk_data,
  input  logic         pk_map,
  input  logic         pk_last,

  // final pass
  output logic         fp_valid,
  input  logic         fp_ready,
  output logic [1:0]   fp_comp,
  output logic [15:0]  fp_dc,
  output logic         fp_last,
  output logic         route_final,

  // status
  output logic         busy,
  output logic         done,
  output logic         record_clear,
  output logic         err_valid,
  output logic [3:0]   err_code,
  output logic [16:0]  pool_used,
  output logic [15:0]  scan_count
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_HOME = 2'd1;
  localparam logic [1:0] KIND_OVERFLOW = 2'd2;
  localparam logic [1:0] KIND_DC = 2'd3;

  // CONNECTIONS
  logic         unit_clear;
  logic         halt;
  logic         link_idle;

  logic [1:0]   read_request;
  logic [1:0]   read_accept;
  logic [15:0]  read_page [2];
  logic [7:0]   read_word [2];
  logic [8:0]   read_count [2];
  logic [1:0]   read_kind [2];
  logic [1:0]   read_buffer [2];
  logic [1:0]   write_request;
  logic [1:0]   write_accept;
  logic [15:0]  write_page [2];
  logic [7:0]   write_word [2];
  logic [8:0]   write_count [2];
  logic [1:0]   write_buffer [2];

  logic         beat_valid;
  logic [63:0]  beat_data;
  logic [1:0]   beat_kind;
  logic [1:0]   beat_buffer;
  logic [7:0]   beat_word;
  logic         beat_first;
  logic         beat_last;
  logic         beat_take;
  logic         walker_take;
  logic         record_beat;

  logic         drain_enable;
  logic [1:0]   drain_buffer;
  logic [7:0]   drain_address;
  logic         drain_grant;
  logic         release_valid;
  logic [1:0]   release_buffer;

  logic         dir_enable;
  logic         dir_write;
  logic [7:0]   dir_address;
  logic [47:0]  dir_wdata;
  logic [47:0]  dir_rdata;

  logic         ahead_enable;
  logic [1:0]   ahead_buffer;
  logic [7:0]   ahead_address;
  logic         ahead_grant;
  logic         reader_enable;
  logic [1:0]   reader_buffer;
  logic [7:0]   reader_address;
  logic         reader_grant;
  logic         writer_enable;
  logic [1:0]   writer_buffer;
  logic [7:0]   writer_address;
  logic [63:0]  writer_data;
  logic         writer_grant;
  logic         header_enable;
  logic [1:0]   header_buffer;
  logic [63:0]  header_data;
  logic         header_grant;
  logic         dc_port_enable;
  logic         dc_port_write;
  logic [1:0]   dc_port_buffer;
  logic [7:0]   dc_port_address;
  logic [63:0]  dc_port_wdata;
  logic         dc_port_grant;
  logic [63:0]  buffer_rdata [4];
  logic [63:0]  buffer_data [4];

  logic         geometry_compute;
  logic         geometry_ready;
  logic         geometry_exhausted;
  logic [13:0]  block_width [3];
  logic [13:0]  block_height [3];
  logic [26:0]  block_count [3];
  logic [26:0]  dc_slots [3];
  logic [12:0]  mcu_width;
  logic [15:0]  dc_base [3];
  logic [15:0]  home_base [3];
  logic [20:0]  group_count [3];
  logic [17:0]  layout_end;
  logic [17:0]  pool_end;

  logic [1:0]   width_comp;
  logic [1:0]   table_comp;
  logic [5:0]   band_start;
  logic [5:0]   band_end;
  logic [3:0]   band_al;
  logic         width_commit;
  logic [1:0]   walk_comp;
  logic [255:0] width_walk;

  logic         refine;
  logic         group_valid;
  logic         group_ready;
  logic [1:0]   group_home;
  logic [1:0]   group_overflow;
  logic [5:0]   group_blocks;
  logic         group_records;
  logic [1:0]   group_comp;
  logic         group_done;
  logic         reader_empty;

  logic         plan_valid;
  logic         plan_ready;
  logic [15:0]  plan_page;
  logic         plan_linked;
  logic [15:0]  plan_overflow_page;
  logic [5:0]   plan_blocks;
  logic [1:0]   out_free;
  logic         claim;
  logic [1:0]   claim_buffer;
  logic         page_request;
  logic         page_grant;
  logic [15:0]  page_number;
  logic         group_written;
  logic         writer_idle;

  logic         dc_start_scan;
  logic         dc_start_final;
  logic         dc_interleaved;
  logic [2:0]   dc_comp_mask;
  logic [1:0]   dc_single_comp;
  logic         dc_flush;
  logic         dc_walk_done;
  logic         dc_flushed;
  logic         dc_landed;
  logic         sequencer_read_request;
  logic         header_seen;
  logic [63:0]  header_word;
  logic [1:0]   drain_pending_buffer;
  logic [1:0]   drain_data_buffer;
  logic         stopping;
  logic         discard;
  logic         record_busy;
  logic         path_clear;
  logic         writer_pk_ready;
  logic [3:0]   records_open;
  logic         packed_valid;
  logic [63:0]  packed_data;
  logic         packed_map;
  logic         packed_pop;

  // PAGE LINK
  pm_link u_link (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .halt(halt),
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
    .read_request(read_request),
    .read_accept(read_accept),
    .read_page(read_page),
    .read_word(read_word),
    .read_count(read_count),
    .read_kind(read_kind),
    .read_buffer(read_buffer),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_kind(beat_kind),
    .beat_buffer(beat_buffer),
    .beat_word(beat_word),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_take(beat_take),
    .write_request(write_request),
    .write_accept(write_accept),
    .write_page(write_page),
    .write_word(write_word),
    .write_count(write_count),
    .write_buffer(write_buffer),
    .drain_enable(drain_enable),
    .drain_buffer(drain_buffer),
    .drain_address(drain_address),
    .drain_grant(drain_grant),
    .drain_data(buffer_data[drain_data_buffer]),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .idle(link_idle)
  );

  // Header beats are registered before the sequencer uses them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
    end else begin
      header_seen <= beat_valid && beat_kind == KIND_HEADER && !halt;
    end
  end

  always_ff @(posedge clk) begin
    header_word <= {32'd0, beat_data[31:16], 5'd0, beat_data[10:0]};
  end

  // Header beats are always taken, record beats when the walker allows.
  assign record_beat = beat_kind == KIND_HOME || beat_kind == KIND_OVERFLOW;

  // At 4 lanes the record path takes 16 cycles a block, which leaves the inbound port time for both
  // the page-in and the reader's read of every record word. There, while the reader reads the buffer
  // that a page-in is filling, record beats pause every other cycle, so the reader gets the port at
  // least every second cycle. With more lanes that half rate is too slow, so the reader also keeps
  // the words of its group from the fill stage in a queue, and record beats for its buffer pause
  // while it reads landed words from the port or while that queue is nearly full. A record beat for
  // either buffer also pauses for one cycle when the map read-ahead is refused there, because maps
  // that went through the directory would otherwise wait for the whole page-in.
  localparam bit READ_THROUGH = LANES > 4;

  logic fill_pause;
  logic queue_full;

  if (READ_THROUGH) begin : g_reader_first
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_pause <= 1'b0;
      end else begin
        fill_pause <= beat_valid && record_beat
                      && (((reader_enable || queue_full) && beat_buffer[0] == reader_buffer[0])
                          || (!fill_pause && ahead_enable && !ahead_grant && beat_buffer[0] == ahead_buffer[0]));
      end
    end
  end else begin : g_fill_first
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_pause <= 1'b0;
      end else begin
        fill_pause <= !fill_pause && reader_enable && beat_valid && record_beat
                      && beat_buffer[0] == reader_buffer[0];
      end
    end
  end
  // A DC beat fills a buffer from the fill stage ahead of the DC store, and in the final pass that
  // buffer can be the one that the DC store reads. When the DC store is refused there, the next DC
  // beat waits one cycle, so the DC store gets the port within three cycles.
  logic dc_yield;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_yield <= 1'b0;
    end else begin
      dc_yield <= !dc_yield && dc_port_enable && !dc_port_grant && beat_valid && beat_kind == KIND_DC
                  && beat_buffer == dc_port_buffer;
    end
  end

  assign beat_take = record_beat ? walker_take : !(dc_yield && beat_kind == KIND_DC);
  assign dc_landed = beat_valid && (beat_take || halt) && beat_kind == KIND_DC && beat_last;

  always_ff @(posedge clk) begin
    if (drain_enable && drain_grant) begin
      drain_pending_buffer <= drain_buffer;
    end
    drain_data_buffer <= drain_pending_buffer;
  end

  // PAGE BUFFER PORTS
  // One access per buffer and cycle, granted in a fixed order: page-in beat, page-out read,
  // DC store, record reader, map read-ahead, record writer, group header. The read-ahead comes after the reader
  // and takes the cycle in which the reader starts a record from the map store.
  logic        fill [4];
  logic        drain_hit [4];
  logic        dc_hit [4];
  logic        ahead_hit [4];
  logic        reader_hit [4];
  logic        writer_hit [4];
  logic        header_hit [4];
  logic        memory_enable [4];
  logic        memory_write [4];
  logic [7:0]  memory_address [4];
  logic [63:0] memory_wdata [4];

  // Page-in beats are written from a register stage, so the walker's beat decision does not reach
  // the port arbitration. The walker moves its fill front with the same delay. The stage follows the
  // head beat whether it is taken or not, and only its valid flag waits for the walker.
  logic        fill_valid;
  logic [1:0]  fill_buffer;
  logic [7:0]  fill_address;
  logic [63:0] fill_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= beat_valid && beat_take && !halt && beat_kind != KIND_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    fill_buffer <= beat_buffer;
    fill_address <= beat_word;
    fill_data <= beat_data;
  end

  always_comb begin
    drain_grant = 1'b0;
    dc_port_grant = 1'b0;
    ahead_grant = 1'b0;
    reader_grant = 1'b0;
    writer_grant = 1'b0;
    header_grant = 1'b0;
    for (int b = 0; b < 4; b++) begin
      fill[b] = fill_valid && fill_buffer == 2'(b);
      drain_hit[b] = drain_enable && drain_buffer == 2'(b);
      dc_hit[b] = dc_port_enable && dc_port_buffer == 2'(b);
      // Records are read from the inbound pair only and written to the outbound pair only.
      ahead_hit[b] = b < 2 && ahead_enable && ahead_buffer[0] == b[0];
      reader_hit[b] = b < 2 && reader_enable && reader_buffer[0] == b[0];
      writer_hit[b] = b >= 2 && writer_enable && writer_buffer[0] == b[0];
      header_hit[b] = b >= 2 && header_enable && header_buffer[0] == b[0];

      // Inbound buffers write only page-in beats and DC slots, so their write data needs one
      // multiplexer.
      memory_enable[b] = 1'b1;
      memory_write[b] = 1'b0;
      memory_address[b] = (b < 2) ? ahead_address : writer_address;
      memory_wdata[b] = (b < 2) ? dc_port_wdata : writer_data;
      if (fill[b]) begin
        memory_write[b] = 1'b1;
        memory_address[b] = fill_address;
        memory_wdata[b] = fill_data;
      end else if (drain_hit[b]) begin
        memory_address[b] = drain_address;
        drain_grant = 1'b1;
      end else if (dc_hit[b]) begin
        memory_write[b] = dc_port_write;
        memory_address[b] = dc_port_address;
        memory_wdata[b] = dc_port_wdata;
        dc_port_grant = 1'b1;
      end else if (reader_hit[b]) begin
        memory_address[b] = reader_address;
        reader_grant = 1'b1;
      end else if (ahead_hit[b]) begin
        memory_address[b] = ahead_address;
        ahead_grant = 1'b1;
      end else if (writer_hit[b]) begin
        memory_write[b] = 1'b1;
        writer_grant = 1'b1;
      end else if (header_hit[b]) begin
        memory_write[b] = 1'b1;
        memory_address[b] = 8'd0;
        memory_wdata[b] = header_data;
        header_grant = 1'b1;
      end else begin
        memory_enable[b] = 1'b0;
      end
    end
  end

  sram_1p_256x64 u_pgbuf_in0 (
    .clk(clk),
    .en(memory_enable[0]),
    .we(memory_write[0]),
    .addr(memory_address[0]),
    .wdata(memory_wdata[0]),
    .rdata(buffer_rdata[0])
  );

  sram_1p_256x64 u_pgbuf_in1 (
    .clk(clk),
    .en(memory_enable[1]),
    .we(memory_write[1]),
    .addr(memory_address[1]),
    .wdata(memory_wdata[1]),
    .rdata(buffer_rdata[1])
  );

  sram_1p_256x64 u_pgbuf_out0 (
    .clk(clk),
    .en(memory_enable[2]),
    .we(memory_write[2]),
    .addr(memory_address[2]),
    .wdata(memory_wdata[2]),
    .rdata(buffer_rdata[2])
  );

  sram_1p_256x64 u_pgbuf_out1 (
    .clk(clk),
    .en(memory_enable[3]),
    .we(memory_write[3]),
    .addr(memory_address[3]),
    .wdata(memory_wdata[3]),
    .rdata(buffer_rdata[3])
  );

  sram_1p_256x48 u_blkdir (
    .clk(clk),
    .en(dir_enable),
    .we(dir_write),
    .addr(dir_address),
    .wdata(dir_wdata),
    .rdata(dir_rdata)
  );

  // PAGE BUFFER READ DATA
  // The macros' read data arrives late in the cycle at the slow corner, so it is registered at the
  // macros before any selection, and every reader takes it two cycles after its read.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      buffer_data[b] <= buffer_rdata[b];
    end
  end

  // GEOMETRY AND LAYOUT
  pm_geometry u_geometry (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(unit_clear),
    .compute(geometry_compute),
    .frm_width(frm_width),
    .frm_height(frm_height),
    .frm_ncomp(frm_ncomp),
    .frm_420(frm_420),
    .pool_first(pool_first),
    .pool_count(pool_count),
    .ready(geometry_ready),
    .exhausted(geometry_exhausted),
    .block_width(block_width),
    .block_height(block_height),
    .block_count(block_count),
    .dc_slots(dc_slots),
    .mcu_width(mcu_width),
    .dc_base(dc_base),
    .home_base(home_base),
    .group_count(group_count),
    .layout_end(layout_end),
    .pool_end(pool_end)
  );

  // WIDTH TABLE
  // In the final pass the table reads the component of the unpacker's head map, because the
  // sequencer moves width_comp on while the last record of a component is still being expanded.
  // An AC scan has one component, and no record is in the unpacker when width_comp changes there.
  assign table_comp = route_final ? unpack_comp : width_comp;

  pm_width_table u_widths (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .read_comp(table_comp),
    .walk_comp(walk_comp),
    .band_start(band_start),
    .band_end(band_end),
    .band_al(band_al),
    .commit(width_commit),
    .width_old(width_old),
    .width_new(width_new),
    .width_walk(width_walk)
  );

  // RECORD READER

  pm_record_reader #(
    .READ_THROUGH(READ_THROUGH)
  ) u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(unit_clear),
    .refine(refine),
    .stop(stopping),
    .width_walk(width_walk),
    .width_comp(width_comp),
    .walk_comp(walk_comp),
    .group_valid(group_valid),
    .group_ready(group_ready),
    .group_home(group_home),
    .group_overflow(group_overflow),
    .group_blocks(group_blocks),
    .group_records(group_records),
    .group_comp(group_comp),
    .beat_valid(beat_valid && record_beat && !halt && !fill_pause),
    .beat_data(beat_data),
    .beat_word(beat_word),
    .beat_overflow(beat_kind == KIND_OVERFLOW),
    .beat_first(beat_first),
    .beat_take(walker_take),
    .dir_enable(dir_enable),
    .dir_write(dir_write),
    .dir_address(dir_address),
    .dir_wdata(dir_wdata),
    .dir_rdata(dir_rdata),
    .ahead_enable(ahead_enable),
    .ahead_buffer(ahead_buffer),
    .ahead_address(ahead_address),
    .ahead_grant(ahead_grant),
    .reader_enable(reader_enable),
    .reader_buffer(reader_buffer),
    .reader_address(reader_address),
    .reader_grant(reader_grant),
    .fill_data(fill_data),
    .queue_full(queue_full),
    .buffer_rdata(buffer_data),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map(map),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_comp(rec_comp),
    .group_done(group_done),
    .empty(reader_empty),
    .record_busy(record_busy)
  );

  // PACKED WORD QUEUE
  // Packed words enter a two-entry queue whose ready comes from its count, so the writer's port
  // grant does not reach the packer.
  logic [63:0] packed_word [2];
  logic        packed_is_map [2];
  logic [1:0]  packed_count;
  logic        packed_push;

  assign pk_ready = packed_count != 2'd2;
  assign packed_push = pk_valid && pk_ready;
  assign packed_valid = packed_count != 2'd0;
  assign packed_data = packed_word[0];
  assign packed_map = packed_is_map[0];
  // Packed words that no AC scan expects, left over from a stopped scan, are dropped.
  assign packed_pop = packed_valid && (discard || writer_pk_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_count <= '0;
    end else begin
      packed_count <= packed_count + 2'(packed_push) - 2'(packed_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (packed_pop) begin
      packed_word[0] <= packed_word[1];
      packed_is_map[0] <= packed_is_map[1];
    end
    if (packed_push) begin
      packed_word[packed_count[0] ^ packed_pop] <= pk_data;
      packed_is_map[packed_count[0] ^ packed_pop] <= pk_map;
    end
  end

  // RECORDS IN THE RECORD PATH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_open <= '0;
    end else if (unit_clear) begin
      records_open <= '0;
    end else begin
      records_open <= records_open + 4'(rec_valid && rec_ready && rec_last) - 4'(packed_pop && packed_map);
    end
  end

  assign path_clear = records_open == 4'd0 && !record_busy;

  // RECORD WRITER
  pm_record_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(unit_clear),
    .plan_valid(plan_valid),
    .plan_ready(plan_ready),
    .plan_page(plan_page),
    .plan_linked(plan_linked),
    .plan_overflow_page(plan_overflow_page),
    .plan_blocks(plan_blocks),
    .pk_valid(packed_valid && !discard),
    .pk_ready(writer_pk_ready),
    .pk_data(packed_data),
    .pk_map(packed_map),
    .out_free(out_free),
    .claim(claim),
    .claim_buffer(claim_buffer),
    .write_enable(writer_enable),
    .write_buffer(writer_buffer),
    .write_address(writer_address),
    .write_data(writer_data),
    .write_grant(writer_grant),
    .header_enable(header_enable),
    .header_buffer(header_buffer),
    .header_data(header_data),
    .header_grant(header_grant),
    .page_request(page_request),
    .page_grant(page_grant),
    .page_number(page_number),
    .out_request(write_request[1]),
    .out_accept(write_accept[1]),
    .out_page(write_page[1]),
    .out_word(write_word[1]),
    .out_count(write_count[1]),
    .out_buffer(write_buffer[1]),
    .group_written(group_written),
    .idle(writer_idle)
  );

  // DC STORE
  pm_dc_store u_dc (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(unit_clear),
    .frame_420(frm_420),
    .frame_ncomp(frm_ncomp),
    .block_width(block_width),
    .block_height(block_height),
    .dc_slots(dc_slots),
    .mcu_width(mcu_width),
    .dc_base(dc_base),
    .start_scan(dc_start_scan),
    .start_final(dc_start_final),
    .interleaved(dc_interleaved),
    .comp_mask(dc_comp_mask),
    .single_comp(dc_single_comp),
    .flush(dc_flush),
    .walk_done(dc_walk_done),
    .flushed(dc_flushed),
    .dc_valid(dc_valid),
    .dc_ready(dc_ready),
    .dc_value(dc_value),
    .dc_refine(dc_refine),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_comp(fp_comp),
    .fp_dc(fp_dc),
    .fp_last(fp_last),
    .read_request(read_request[0]),
    .read_accept(read_accept[0]),
    .read_page(read_page[0]),
    .read_count(read_count[0]),
    .read_buffer(read_buffer[0]),
    .write_request(write_request[0]),
    .write_accept(write_accept[0]),
    .write_page(write_page[0]),
    .write_word(write_word[0]),
    .write_count(write_count[0]),
    .write_buffer(write_buffer[0]),
    .landed_valid(dc_landed),
    .landed_buffer(beat_buffer),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .port_enable(dc_port_enable),
    .port_write(dc_port_write),
    .port_buffer(dc_port_buffer),
    .port_address(dc_port_address),
    .port_wdata(dc_port_wdata),
    .port_grant(dc_port_grant),
    .buffer_rdata(buffer_data)
  );

  assign read_word[0] = 8'd0;
  assign read_kind[0] = KIND_DC;
  assign read_request[1] = sequencer_read_request;

  // PASS SEQUENCER
  pm_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(start),
    .pool_first(pool_first),
    .frame_valid(frame_valid),
    .frm_ncomp(frm_ncomp),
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
    .decoder_err_valid(decoder_err_valid),
    .geometry_compute(geometry_compute),
    .geometry_ready(geometry_ready),
    .geometry_exhausted(geometry_exhausted),
    .block_count(block_count),
    .home_base(home_base),
    .group_count(group_count),
    .layout_end(layout_end),
    .pool_end(pool_end),
    .width_comp(width_comp),
    .band_start(band_start),
    .band_end(band_end),
    .band_al(band_al),
    .width_commit(width_commit),
    .unit_clear(unit_clear),
    .refine(refine),
    .group_valid(group_valid),
    .group_ready(group_ready),
    .group_home(group_home),
    .group_overflow(group_overflow),
    .group_blocks(group_blocks),
    .group_records(group_records),
    .group_comp(group_comp),
    .group_done(group_done),
    .reader_empty(reader_empty),
    .plan_valid(plan_valid),
    .plan_ready(plan_ready),
    .plan_page(plan_page),
    .plan_linked(plan_linked),
    .plan_overflow_page(plan_overflow_page),
    .plan_blocks(plan_blocks),
    .out_free(out_free),
    .claim(claim),
    .claim_buffer(claim_buffer),
    .page_request(page_request),
    .page_grant(page_grant),
    .page_number(page_number),
    .group_written(group_written),
    .writer_idle(writer_idle),
    .dc_start_scan(dc_start_scan),
    .dc_start_final(dc_start_final),
    .dc_interleaved(dc_interleaved),
    .dc_comp_mask(dc_comp_mask),
    .dc_single_comp(dc_single_comp),
    .dc_flush(dc_flush),
    .dc_walk_done(dc_walk_done),
    .dc_flushed(dc_flushed),
    .fp_taken(fp_valid && fp_ready),
    .fp_taken_comp(fp_comp),
    .read_request(sequencer_read_request),
    .read_accept(read_accept[1]),
    .read_page(read_page[1]),
    .read_word(read_word[1]),
    .read_count(read_count[1]),
    .read_kind(read_kind[1]),
    .read_buffer(read_buffer[1]),
    .header_valid(header_seen),
    .header_data(header_word),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .halt(halt),
    .link_idle(link_idle),
    .path_clear(path_clear),
    .stopping(stopping),
    .discard(discard),
    .route_final(route_final),
    .abort(abort),
    .busy(busy),
    .done(done),
    .err_valid(err_valid),
    .err_code(err_code),
    .pool_used(pool_used),
    .scan_count(scan_count)
  );

  // An error drain can leave a cut record or committed events in the record path, so the path is
  // cleared with the manager at the end of the drain. At the end of an image the last block may
  // still be on its way to the final pass, so that clear (which comes with done) is not passed on.
  assign record_clear = unit_clear & ~done;

endmodule
