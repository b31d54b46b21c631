module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic        irq
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;
  localparam int HANG_LIMIT = 200;
  localparam int WAIT_LIMIT = 12;

  logic previous_hresp;
  logic previous_hreadyout;
  logic previous_hresetn;

  logic        request_pending;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  logic [31:0] reply_data;
  logic        reply_error;
  logic        reply_aborted;
  int          reply_length;
  logic        request_pair;
  logic        second_write;
  logic [11:0] second_address;
  logic [31:0] second_data;
  logic [2:0]  second_size;
  logic [31:0] second_reply_data;
  logic        second_reply_error;
  logic        early_valid;         // next address phase driven while a transfer waits
  logic [11:0] early_address;

  assign hready = hreadyout;

  task automatic fail(input string message);
    $display("%0.1f ns ahb master: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic go_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // One transfer with an idle cycle before it. The address phase is driven on a falling edge, so
  // the slave samples it on the next rising edge. An hresetn during the transfer abandons it, as
  // the reset would do to a real master.
  task automatic serve(input logic write, input logic [11:0] address, input logic [31:0] data,
                       input logic [2:0] size, output logic [31:0] rdata, output logic error,
                       output logic aborted, output int length);
    int waited;

    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    length = 0;

    // ADDRESS PHASE
    @(negedge hclk);
    waited = 0;
    while (hresetn && !hreadyout) begin
      waited++;
      if (waited > HANG_LIMIT)
        fail("bus never became ready for a new transfer");
      @(negedge hclk);
    end
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;

    // DATA PHASE
    // A pipelined master may put its next address phase, here a read, on the bus while the transfer
    // waits, and hresetn lets the slave sample it at once. A write abandoned by hresetn stops
    // driving its data. Either way the slave must keep its own copy of the access for the crossing.
    @(negedge hclk);
    go_idle();
    if (early_valid) begin
      hsel = 1'b1;
      haddr = early_address;
      htrans = NONSEQ;
      hsize = WORD;
    end
    if (write)
      hwdata = data;
    length = 1;
    forever begin
      if (!hresetn) begin
        aborted = 1'b1;
        hwdata = data ^ 32'h3C3C_3C3C;
        if (early_valid) begin
          @(negedge hclk);
          go_idle();
        end
        return;
      end
      if (hreadyout)
        break;
      if (length > HANG_LIMIT)
        fail($sformatf("transfer to %h never ended", address));
      @(negedge hclk);
      length++;
    end
    error = hresp;
    rdata = hrdata;
    if (length - 1 > WAIT_LIMIT)
      fail($sformatf("transfer to %h took %0d wait states", address, length - 1));

    // The transfer ends on the next rising edge, and a reset before it abandons the transfer. An
    // early address phase is taken at that edge, and its read data are not used.
    @(posedge hclk);
    if (!hresetn)
      aborted = 1'b1;
    if (early_valid) begin
      @(negedge hclk);
      go_idle();
    end
  endtask

  task automatic wait_ready(input string what);
    int waited;
    waited = 0;
    while (!hreadyout) begin
      waited++;
      if (waited > HANG_LIMIT)
        fail($sformatf("%s never ended", what));
      @(negedge hclk);
    end
  endtask

  // Two transfers back to back. The second address phase is driven in the last cycle of the first
  // transfer, which for an ERROR response is its second cycle.
  task automatic serve_pair();
    @(negedge hclk);
    wait_ready("transfer before a pair");
    hsel = 1'b1;
    haddr = request_address;
    htrans = NONSEQ;
    hwrite = request_write;
    hsize = request_size;

    @(negedge hclk);
    go_idle();
    if (request_write)
      hwdata = request_data;
    wait_ready("first transfer of a pair");
    reply_error = hresp;
    reply_data = hrdata;
    reply_length = 0;
    reply_aborted = 1'b0;
    hsel = 1'b1;
    haddr = second_address;
    htrans = NONSEQ;
    hwrite = second_write;
    hsize = second_size;

    @(negedge hclk);
    go_idle();
    if (second_write)
      hwdata = second_data;
    wait_ready("second transfer of a pair");
    second_reply_error = hresp;
    second_reply_data = hrdata;
    @(posedge hclk);
    if (!hresetn)
      fail("reset during a pair of transfers");
  endtask

  task automatic transfer_pair(input logic write, input logic [11:0] address, input logic [31:0] data,
                               input logic [2:0] size, input logic next_write, input logic [11:0] next_address,
                               input logic [31:0] next_data, output logic [31:0] rdata, output logic error,
                               output logic [31:0] next_rdata, output logic next_error);
    if (request_pending)
      fail("two transfers requested at once");
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    second_write = next_write;
    second_address = next_address;
    second_data = next_data;
    second_size = WORD;
    request_pair = 1'b1;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = reply_data;
    error = reply_error;
    next_rdata = second_reply_data;
    next_error = second_reply_error;
  endtask

  // Callers hand their transfer to one serving process, so that the transfer's code exists once
  // instead of being inlined at every call site.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] rdata, output logic error,
                          output logic aborted, output int length);
    if (request_pending)
      fail("two transfers requested at once");
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_pair = 1'b0;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = reply_data;
    error = reply_error;
    aborted = reply_aborted;
    length = reply_length;
  endtask

  initial begin
    request_pending = 1'b0;
    request_pair = 1'b0;
    early_valid = 1'b0;
    early_address = '0;
    forever begin
      wait (request_pending);
      if (request_pair)
        serve_pair();
      else
        serve(request_write, request_address, request_data, request_size, reply_data, reply_error, reply_aborted,
              reply_length);
      request_pending = 1'b0;
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    logic aborted;
    int length;
    transfer(1'b1, address, data, WORD, unused, error, aborted, length);
    if (aborted)
      fail($sformatf("write to %h abandoned by a reset the test did not expect", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    logic aborted;
    int length;
    transfer(1'b0, address, '0, WORD, data, error, aborted, length);
    if (aborted)
      fail($sformatf("read of %h abandoned by a reset the test did not expect", address));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic error;
    write(address, data, error);
    if (error)
      fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic error;
    read(address, data, error);
    if (error)
      fail($sformatf("read of %h got ERROR", address));
  endtask

  // RESPONSE RULES
  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = '0;
    previous_hresp = 1'b0;
    previous_hreadyout = 1'b1;
    previous_hresetn = 1'b0;

    forever begin
      @(negedge hclk);

      if (!hresetn) begin
        if (!hreadyout || hresp || irq || hrdata != 32'h0)
          fail($sformatf("during hresetn: hreadyout %b hresp %b irq %b hrdata %h", hreadyout, hresp, irq, hrdata));
      end else if (previous_hresetn) begin
        if (hresp && hreadyout && !(previous_hresp && !previous_hreadyout))
          fail("ERROR response without its first cycle");
        if (previous_hresp && !previous_hreadyout && !(hresp && hreadyout))
          fail("ERROR response without its second cycle");
      end

      previous_hresp = hresp;
      previous_hreadyout = hreadyout;
      previous_hresetn = hresetn;
    end
  end

  // A master that keeps an early address phase is not reset with the slave and leaves it on the bus.
  always @(negedge hresetn)
    if (!early_valid)
      go_idle();

endmodule
