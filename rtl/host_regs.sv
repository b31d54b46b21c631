// Host interface: AHB-Lite slave in hclk, registers in core_clk, joined by a request handshake.
module host_regs #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // AHB-LITE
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

  // CORE
  output logic        start,
  output logic [15:0] pool_first,
  output logic [16:0] pool_count,
  input  logic        busy,
  input  logic        done,
  input  logic        err_valid,
  input  logic [3:0]  err_code,
  input  logic [16:0] pool_used,
  input  logic [15:0] img_width,
  input  logic [15:0] img_height,
  input  logic [15:0] scan_count
);

  logic        core_alive;
  logic        core_ready;
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        interrupt;
  logic        interrupt_sync;
  logic [2:0]  held_index;
  logic        held_write;
  logic [16:0] held_data;
  logic [31:0] core_read_data;

  // CORE-READY FLAG
  // The reset synchronizer drops the flag at once when core_rst_n asserts. Its output is cleared
  // asynchronously to hclk, so two more flops retime it before the slave uses it. They have no reset,
  // so the flag is valid as soon as hresetn releases.
  reset_sync u_ready_reset (
    .clk(hclk),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_alive)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(core_alive),
    .q(core_ready)
  );

  // HANDSHAKE SYNCHRONIZERS
  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_interrupt_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(interrupt),
    .q(interrupt_sync)
  );

  // AHB SIDE
  hr_ahb_slave #(
    .LANES(LANES)
  ) u_ahb (
    .hclk(hclk),
    .hrst_n(hrst_n),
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
    .core_ready(core_ready),
    .acknowledge_sync(acknowledge_sync),
    .interrupt_sync(interrupt_sync),
    .core_read_data(core_read_data),
    .request(request),
    .held_index(held_index),
    .held_write(held_write),
    .held_data(held_data)
  );

  // CORE SIDE
  hr_core_regs u_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .request_sync(request_sync),
    .held_index(held_index),
    .held_write(held_write),
    .held_data(held_data),
    .acknowledge(acknowledge),
    .read_data(core_read_data),
    .interrupt(interrupt),
    .start(start),
    .pool_first(pool_first),
    .pool_count(pool_count),
    .busy(busy),
    .done(done),
    .err_valid(err_valid),
    .err_code(err_code),
    .pool_used(pool_used),
    .img_width(img_width),
    .img_height(img_height),
    .scan_count(scan_count)
  );

endmodule
