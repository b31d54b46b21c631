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
  logic               gather_valid;
  logic [1:0]         gather_column;
  logic [5:0]         gather_tag;
  logic signed [16:0] gather_a;
  logic signed [15:0] gather_c2;
  logic signed [15:0] gather_c6;
  logic signed [15:0] gather_c1;
  logic signed [15:0] gather_c3;
  logic signed [15:0] gather_c5;
  logic signed [15:0] gather_c7;
  logic               row_product_valid;
  logic [7:0]         row_product_tag;
  logic signed [29:0] row_product_a;
  logic signed [28:0] row_product [6];
  logic               row_sum_valid;
  logic [7:0]         row_sum_tag;
  logic signed [30:0] row_even;
  logic signed [30:0] row_odd;
  logic               transpose_write_enable;
  logic [7:0]         transpose_write_address;
  logic [31:0]        transpose_write_data;
  logic               transpose_read_enable;
  logic [7:0]         transpose_read_address;
  logic [31:0]        transpose_read_data;
  logic               advance;
  logic               column_valid;
  logic [1:0]         column_index;
  logic [2:0]         column_number;
  logic               column_last;
  logic signed [15:0] column_even_value;
  logic signed [15:0] column_odd_value;
  logic               term_valid;
  logic [1:0]         term_index;
  logic [3:0]         term_tag;
  logic [3:0][30:0]   even_term;
  logic [3:0][30:0]   odd_term;
  logic [3:0]         even_carry;
  logic [3:0]         odd_carry;
  logic               column_done;
  logic [3:0]         column_hold_tag;
  logic [3:0][30:0]   column_hold_even;
  logic [3:0][30:0]   column_hold_odd;
  logic               pixel_write_valid;
  logic [1:0]         pixel_write_pair;
  logic [2:0]         pixel_write_column;
  logic               pixel_write_last;
  logic [7:0]         upper_sample;
  logic [7:0]         lower_sample;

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
    .table_written(qt_req && qt_we),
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

  fp_row_gather u_row_gather (
    .clk(clk),
    .rst_n(rst_n),
    .valid_in(row_valid),
    .pair_in(row_tag[7:6]),
    .tag_in(row_tag[5:0]),
    .even_in(row_even_value),
    .odd_in(row_odd_value),
    .valid_out(gather_valid),
    .column_out(gather_column),
    .tag_out(gather_tag),
    .a_value(gather_a),
    .c2_value(gather_c2),
    .c6_value(gather_c6),
    .c1_value(gather_c1),
    .c3_value(gather_c3),
    .c5_value(gather_c5),
    .c7_value(gather_c7)
  );

  fp_products #(
    .TAG_WIDTH(8)
  ) u_row_products (
    .clk(clk),
    .rst_n(rst_n),
    .advance(1'b1),
    .valid_in(gather_valid),
    .a_value(gather_a),
    .c2_value(gather_c2),
    .c6_value(gather_c6),
    .c1_value(gather_c1),
    .c3_value(gather_c3),
    .c5_value(gather_c5),
    .c7_value(gather_c7),
    .tag_in({gather_column, gather_tag}),
    .valid_out(row_product_valid),
    .product_a(row_product_a),
    .product_c2(row_product[0]),
    .product_c6(row_product[1]),
    .product_c1(row_product[2]),
    .product_c3(row_product[3]),
    .product_c5(row_product[4]),
    .product_c7(row_product[5]),
    .tag_out(row_product_tag)
  );

  fp_row_sums u_row_sums (
    .clk(clk),
    .rst_n(rst_n),
    .valid_in(row_product_valid),
    .tag_in(row_product_tag),
    .product_a(row_product_a),
    .product_c2(row_product[0]),
    .product_c6(row_product[1]),
    .product_c1(row_product[2]),
    .product_c3(row_product[3]),
    .product_c5(row_product[4]),
    .product_c7(row_product[5]),
    .valid_out(row_sum_valid),
    .tag_out(row_sum_tag),
    .even(row_even),
    .odd(row_odd)
  );

  fp_row_drain u_row_drain (
    .clk(clk),
    .rst_n(rst_n),
    .valid(row_sum_valid),
    .tag(row_sum_tag),
    .even(row_even),
    .odd(row_odd),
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
    .column_valid(column_valid),
    .column_index(column_index),
    .column_number(column_number),
    .column_last(column_last),
    .even_value(column_even_value),
    .odd_value(column_odd_value)
  );

  // COLUMN PASS
  fp_column_terms #(
    .TAG_WIDTH(4)
  ) u_column_terms (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .valid_in(column_valid),
    .index_in(column_index),
    .tag_in({column_number, column_last}),
    .even_value(column_even_value),
    .odd_value(column_odd_value),
    .valid_out(term_valid),
    .index_out(term_index),
    .tag_out(term_tag),
    .even_term(even_term),
    .odd_term(odd_term),
    .even_carry(even_carry),
    .odd_carry(odd_carry)
  );

  fp_idct_accumulate #(
    .BIAS(131072),
    .TAG_WIDTH(4)
  ) u_column_idct (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .valid(term_valid),
    .index(term_index),
    .tag(term_tag),
    .even_term(even_term),
    .odd_term(odd_term),
    .even_carry(even_carry),
    .odd_carry(odd_carry),
    .done(column_done),
    .hold_tag(column_hold_tag),
    .hold_even(column_hold_even),
    .hold_odd(column_hold_odd)
  );

  fp_column_drain u_column_drain (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .done(column_done),
    .done_tag(column_hold_tag),
    .hold_even(column_hold_even),
    .hold_odd(column_hold_odd),
    .write_valid(pixel_write_valid),
    .write_pair(pixel_write_pair),
    .write_column(pixel_write_column),
    .write_last(pixel_write_last),
    .upper_sample(upper_sample),
    .lower_sample(lower_sample)
  );

  // PIXEL OUTPUT
  fp_pixel_output u_pixel_output (
    .clk(clk),
    .rst_n(rst_n),
    .descriptor_push(fp_valid && fp_ready),
    .descriptor_comp(fp_comp),
    .descriptor_last(fp_last),
    .descriptor_space(descriptor_space),
    .write_valid(pixel_write_valid),
    .write_pair(pixel_write_pair),
    .write_column(pixel_write_column),
    .write_last(pixel_write_last),
    .upper_sample(upper_sample),
    .lower_sample(lower_sample),
    .advance(advance),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_data(px_data),
    .px_comp(px_comp),
    .px_first(px_first),
    .px_last(px_last)
  );

endmodule
