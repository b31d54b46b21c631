// Final pass: DC join, dequantization, row and column IDCT through the transpose buffer, pixel output.
module final_pass #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cf_valid,
  output logic                cf_ready,
  input  logic [LANES*12-1:0] cf_data,
  input  logic                cf_last,
  input  logic                fp_valid,
  output logic                fp_ready,
  input  logic [1:0]          fp_comp,
  input  logic [15:0]         fp_dc,
  input  logic                fp_last,
  input  logic                qt_req,
  input  logic                qt_we,
  input  logic [5:0]          qt_addr,
  input  logic [63:0]         qt_wdata,
  output logic [63:0]         qt_rdata,
  output logic                px_valid,
  input  logic                px_ready,
  output logic [63:0]         px_data,
  output logic [1:0]          px_comp,
  output logic                px_first,
  output logic                px_last
);

  logic               descriptor_space;
  logic               table_read;
  logic [5:0]         table_address;
  logic               table_grant;
  logic [63:0]        table_data;
  logic               row_block_grant;
  logic [2:0]         row_slot;
  logic               row_block_issued;
  logic               row_block_written;
  logic               read_valid;
  logic [2:0]         read_row;
  logic [1:0]         read_pair;
  logic [2:0]         read_slot;
  logic signed [15:0] read_even_coefficient;
  logic [7:0]         read_even_quantizer;
  logic signed [11:0] read_odd_coefficient;
  logic [7:0]         read_odd_quantizer;
  logic               row_valid;
  logic [7:0]         row_tag;
  logic signed [15:0] row_even_value;
  logic signed [15:0] row_odd_value;
  logic               row_even_valid;
  logic               row_odd_valid;
  logic [7:0]         row_product_tag;
  logic signed [27:0] row_product [7];
  logic               row_done;
  logic [5:0]         row_hold_tag;
  logic [3:0][29:0]   row_hold_even;
  logic [3:0][29:0]   row_hold_odd;
  logic               transpose_write_enable;
  logic [7:0]         transpose_write_address;
  logic [31:0]        transpose_write_data;
  logic               transpose_read_enable;
  logic [7:0]         transpose_read_address;
  logic [31:0]        transpose_read_data;
  logic               advance;
  logic               column_even_valid;
  logic               column_even_stream;
  logic [1:0]         column_even_index;
  logic signed [15:0] column_even_value;
  logic               column_odd_valid;
  logic               column_odd_stream;
  logic [1:0]         column_odd_index;
  logic [2:0]         column_odd_tag;
  logic signed [15:0] column_odd_value;
  logic               product_even_valid;
  logic               product_odd_valid;
  logic [8:0]         product_tag;
  logic signed [27:0] column_product [7];
  logic               first_done;
  logic [2:0]         first_hold_tag;
  logic [3:0][29:0]   first_hold_even;
  logic [3:0][29:0]   first_hold_odd;
  logic               second_done;
  logic [2:0]         second_hold_tag;
  logic [3:0][29:0]   second_hold_even;
  logic [3:0][29:0]   second_hold_odd;
  logic               first_write_valid;
  logic [2:0]         first_write_row;
  logic [2:0]         first_write_column;
  logic               first_write_tag;
  logic               first_write_last_pair;
  logic [7:0]         first_write_sample;
  logic               second_write_valid;
  logic [2:0]         second_write_row;
  logic [2:0]         second_write_column;
  logic               second_write_tag;
  logic               second_write_last_pair;
  logic [7:0]         second_write_sample;

  // QUANTIZATION TABLES
  // The decoder port wins the RAM in any cycle that it asks for it, and the table fill waits.
  assign table_grant = table_read && !qt_req;

  sram_1p_64x64 u_qtable (
    .clk(clk),
    .en(qt_req || table_read),
    .we(qt_req && qt_we),
    .addr(qt_req ? qt_addr : table_address),
    .wdata(qt_wdata),
    .rdata(table_data)
  );

  assign qt_rdata = table_data;

  // BLOCK BUFFER
  fp_block_buffer #(
    .LANES(LANES)
  ) u_block_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .cf_valid(cf_valid),
    .cf_ready(cf_ready),
    .cf_data(cf_data),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_comp(fp_comp),
    .fp_dc(fp_dc),
    .descriptor_space(descriptor_space),
    .table_read(table_read),
    .table_address(table_address),
    .table_grant(table_grant),
    .table_data(table_data),
    .block_grant(row_block_grant),
    .block_slot(row_slot),
    .block_issued(row_block_issued),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_pair(read_pair),
    .read_slot(read_slot),
    .read_even_coefficient(read_even_coefficient),
    .read_even_quantizer(read_even_quantizer),
    .read_odd_coefficient(read_odd_coefficient),
    .read_odd_quantizer(read_odd_quantizer)
  );

  // ROW PASS
  fp_dequantize #(
    .TAG_WIDTH(8)
  ) u_dequantize (
    .clk(clk),
    .rst_n(rst_n),
    .valid_in(read_valid),
    .even_coefficient(read_even_coefficient),
    .even_quantizer(read_even_quantizer),
    .odd_coefficient(read_odd_coefficient),
    .odd_quantizer(read_odd_quantizer),
    .tag_in({read_pair, read_row, read_slot}),
    .valid_out(row_valid),
    .even_value(row_even_value),
    .odd_value(row_odd_value),
    .tag_out(row_tag)
  );

  fp_products #(
    .TAG_WIDTH(8)
  ) u_row_products (
    .clk(clk),
    .rst_n(rst_n),
    .advance(1'b1),
    .even_valid_in(row_valid),
    .odd_valid_in(row_valid),
    .even_value(row_even_value),
    .odd_value(row_odd_value),
    .tag_in(row_tag),
    .even_valid_out(row_even_valid),
    .odd_valid_out(row_odd_valid),
    .product_a(row_product[0]),
    .product_c2(row_product[1]),
    .product_c6(row_product[2]),
    .product_c1(row_product[3]),
    .product_c3(row_product[4]),
    .product_c5(row_product[5]),
    .product_c7(row_product[6]),
    .tag_out(row_product_tag)
  );

  fp_idct_accumulate #(
    .BIAS(512),
    .TAG_WIDTH(6)
  ) u_row_idct (
    .clk(clk),
    .rst_n(rst_n),
    .advance(1'b1),
    .even_valid(row_even_valid),
    .even_index(row_product_tag[7:6]),
    .product_a(row_product[0]),
    .product_c2(row_product[1]),
    .product_c6(row_product[2]),
    .odd_valid(row_odd_valid),
    .odd_index(row_product_tag[7:6]),
    .product_c1(row_product[3]),
    .product_c3(row_product[4]),
    .product_c5(row_product[5]),
    .product_c7(row_product[6]),
    .odd_tag(row_product_tag[5:0]),
    .done(row_done),
    .hold_tag(row_hold_tag),
    .hold_even(row_hold_even),
    .hold_odd(row_hold_odd)
  );

  fp_row_drain u_row_drain (
    .clk(clk),
    .rst_n(rst_n),
    .done(row_done),
    .done_tag(row_hold_tag),
    .hold_even(row_hold_even),
    .hold_odd(row_hold_odd),
    .write_enable(transpose_write_enable),
    .write_address(transpose_write_address),
    .write_data(transpose_write_data),
    .block_written(row_block_written)
  );

  // TRANSPOSE
  sram_2p_256x32 u_transpose (
    .clk(clk),
    .wr_en(transpose_write_enable),
    .wr_addr(transpose_write_address),
    .wr_data(transpose_write_data),
    .rd_en(transpose_read_enable),
    .rd_addr(transpose_read_address),
    .rd_data(transpose_read_data)
  );

  fp_transpose_control u_transpose_control (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .row_block_issued(row_block_issued),
    .row_block_written(row_block_written),
    .row_block_grant(row_block_grant),
    .row_slot(row_slot),
    .read_enable(transpose_read_enable),
    .read_address(transpose_read_address),
    .read_data(transpose_read_data),
    .even_valid(column_even_valid),
    .even_stream(column_even_stream),
    .even_index(column_even_index),
    .even_value(column_even_value),
    .odd_valid(column_odd_valid),
    .odd_stream(column_odd_stream),
    .odd_index(column_odd_index),
    .odd_tag(column_odd_tag),
    .odd_value(column_odd_value)
  );

  // COLUMN PASS
  fp_products #(
    .TAG_WIDTH(9)
  ) u_column_products (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .even_valid_in(column_even_valid),
    .odd_valid_in(column_odd_valid),
    .even_value(column_even_value),
    .odd_value(column_odd_value),
    .tag_in({column_even_stream, column_even_index, column_odd_stream, column_odd_index, column_odd_tag}),
    .even_valid_out(product_even_valid),
    .odd_valid_out(product_odd_valid),
    .product_a(column_product[0]),
    .product_c2(column_product[1]),
    .product_c6(column_product[2]),
    .product_c1(column_product[3]),
    .product_c3(column_product[4]),
    .product_c5(column_product[5]),
    .product_c7(column_product[6]),
    .tag_out(product_tag)
  );

  fp_idct_accumulate #(
    .BIAS(32768),
    .TAG_WIDTH(3)
  ) u_first_idct (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .even_valid(product_even_valid && !product_tag[8]),
    .even_index(product_tag[7:6]),
    .product_a(column_product[0]),
    .product_c2(column_product[1]),
    .product_c6(column_product[2]),
    .odd_valid(product_odd_valid && !product_tag[5]),
    .odd_index(product_tag[4:3]),
    .product_c1(column_product[3]),
    .product_c3(column_product[4]),
    .product_c5(column_product[5]),
    .product_c7(column_product[6]),
    .odd_tag(product_tag[2:0]),
    .done(first_done),
    .hold_tag(first_hold_tag),
    .hold_even(first_hold_even),
    .hold_odd(first_hold_odd)
  );

  fp_idct_accumulate #(
    .BIAS(32768),
    .TAG_WIDTH(3)
  ) u_second_idct (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .even_valid(product_even_valid && product_tag[8]),
    .even_index(product_tag[7:6]),
    .product_a(column_product[0]),
    .product_c2(column_product[1]),
    .product_c6(column_product[2]),
    .odd_valid(product_odd_valid && product_tag[5]),
    .odd_index(product_tag[4:3]),
    .product_c1(column_product[3]),
    .product_c3(column_product[4]),
    .product_c5(column_product[5]),
    .product_c7(column_product[6]),
    .odd_tag(product_tag[2:0]),
    .done(second_done),
    .hold_tag(second_hold_tag),
    .hold_even(second_hold_even),
    .hold_odd(second_hold_odd)
  );

  fp_column_drain #(
    .MIRROR(1'b0)
  ) u_first_drain (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .done(first_done),
    .done_tag(first_hold_tag),
    .hold_even(first_hold_even),
    .hold_odd(first_hold_odd),
    .write_valid(first_write_valid),
    .write_row(first_write_row),
    .write_column(first_write_column),
    .write_tag(first_write_tag),
    .write_last_pair(first_write_last_pair),
    .write_sample(first_write_sample)
  );

  fp_column_drain #(
    .MIRROR(1'b1)
  ) u_second_drain (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .done(second_done),
    .done_tag(second_hold_tag),
    .hold_even(second_hold_even),
    .hold_odd(second_hold_odd),
    .write_valid(second_write_valid),
    .write_row(second_write_row),
    .write_column(second_write_column),
    .write_tag(second_write_tag),
    .write_last_pair(second_write_last_pair),
    .write_sample(second_write_sample)
  );

  // PIXEL OUTPUT
  fp_pixel_output u_pixel_output (
    .clk(clk),
    .rst_n(rst_n),
    .descriptor_push(fp_valid && fp_ready),
    .descriptor_comp(fp_comp),
    .descriptor_last(fp_last),
    .descriptor_space(descriptor_space),
    .first_valid(first_write_valid),
    .first_row(first_write_row),
    .first_column(first_write_column),
    .first_tag(first_write_tag),
    .first_sample(first_write_sample),
    .second_valid(second_write_valid),
    .second_row(second_write_row),
    .second_column(second_write_column),
    .second_tag(second_write_tag),
    .second_last_pair(second_write_last_pair),
    .second_sample(second_write_sample),
    .advance(advance),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_data(px_data),
    .px_comp(px_comp),
    .px_first(px_first),
    .px_last(px_last)
  );

endmodule
