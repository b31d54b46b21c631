// Final pass: dequantization, column and row IDCT through the transpose buffer, pixel output.
module final_pass #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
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

  logic               table_read;
  logic [5:0]         table_address;
  logic               table_grant;
  logic [63:0]        table_data;
  logic               tag_push;
  logic [2:0]         tag_data;
  logic               tag_space;
  logic               tag_pop;
  logic [2:0]         tag_queue [8];
  logic [2:0]         tag_head;
  logic [2:0]         tag_tail;
  logic [3:0]         tag_count;
  logic               block_ready;
  logic               block_written;
  logic               block_read;
  logic               pass_idle;
  logic [4:0]         even_index;
  logic [4:0]         odd_index;
  logic               even_read;
  logic               odd_read;
  logic signed [15:0] even_value;
  logic signed [15:0] odd_value;
  logic               even_full;
  logic               odd_full;
  logic               transpose_write_enable;
  logic [7:0]         transpose_write_address;
  logic [31:0]        transpose_write_data;
  logic               transpose_read_enable;
  logic [7:0]         transpose_read_address;
  logic [31:0]        transpose_read_data;

  // QUANTIZATION TABLES
  // The decoder port wins the RAM in any cycle that it asks for it, and the dequantization waits.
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

  // COEFFICIENT BUFFER
  fp_coefficient_buffer #(
    .LANES(LANES)
  ) u_coefficient_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cf_valid(cf_valid),
    .cf_ready(cf_ready),
    .cf_data(cf_data),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_comp(fp_comp),
    .fp_dc(fp_dc),
    .fp_last(fp_last),
    .table_read(table_read),
    .table_address(table_address),
    .table_grant(table_grant),
    .table_data(table_data),
    .tag_push(tag_push),
    .tag_data(tag_data),
    .tag_space(tag_space),
    .block_ready(block_ready),
    .pass_idle(pass_idle),
    .even_index(even_index),
    .odd_index(odd_index),
    .even_read(even_read),
    .odd_read(odd_read),
    .even_value(even_value),
    .odd_value(odd_value),
    .even_full(even_full),
    .odd_full(odd_full)
  );

  // BLOCK TAGS
  // Component and last flag of every block between its dequantization and its last pixel beat.
  assign tag_space = tag_count != 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_head <= 3'd0;
      tag_tail <= 3'd0;
      tag_count <= 4'd0;
    end else begin
      tag_tail <= tag_tail + 3'(tag_push);
      tag_head <= tag_head + 3'(tag_pop);
      tag_count <= tag_count + 4'(tag_push) - 4'(tag_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_queue[tag_tail] <= tag_data;
    end
  end

  // COLUMN PASS
  fp_column_pass u_column_pass (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .block_ready(block_ready),
    .block_read(block_read),
    .pass_idle(pass_idle),
    .even_index(even_index),
    .odd_index(odd_index),
    .even_read(even_read),
    .odd_read(odd_read),
    .even_value(even_value),
    .odd_value(odd_value),
    .even_full(even_full),
    .odd_full(odd_full),
    .write_enable(transpose_write_enable),
    .write_address(transpose_write_address),
    .write_data(transpose_write_data),
    .block_written(block_written)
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

  // ROW PASS
  fp_row_pass u_row_pass (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .block_written(block_written),
    .block_read(block_read),
    .read_enable(transpose_read_enable),
    .read_address(transpose_read_address),
    .read_data(transpose_read_data),
    .tag_comp(tag_queue[tag_head][2:1]),
    .tag_last(tag_queue[tag_head][0]),
    .tag_pop(tag_pop),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_data(px_data),
    .px_comp(px_comp),
    .px_first(px_first),
    .px_last(px_last)
  );

endmodule
