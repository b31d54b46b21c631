// AHB-Lite slave of the host interface, hclk side of the register crossing.
module hr_ahb_slave #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        hrst_n,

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

  // CROSSING
  input  logic        core_ready,          // synchronized core-ready flag
  input  logic        acknowledge_sync,
  input  logic        interrupt_sync,
  input  logic [31:0] core_read_data,      // held in core flops, stable while acknowledged
  output logic        request,
  output logic [2:0]  held_index,
  output logic        held_write,
  output logic [16:0] held_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CLEAR,
    REQUEST,
    ERROR_FIRST
  } state_t;

  localparam logic [31:0] ID_VALUE = {16'h4A50, 8'd1, 8'(LANES)};

  state_t      state;
  logic [2:0]  phase_index;
  logic        phase_write;

  logic        transfer;
  logic        legal;
  logic        core_select;
  logic        id_select;
  logic        host_status_select;
  logic        refuse;
  logic [31:0] local_read_data;
  logic        start_request;

  // ADDRESS PHASE DECODE
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign core_select = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[4:2] != 3'd0);
  assign id_select = ahb_haddr[11:2] == 10'h000;
  assign host_status_select = ahb_haddr[11:2] == 10'h010;
  assign refuse = !legal | (core_select & !core_ready);

  always_comb begin
    local_read_data = 32'd0;
    if (id_select) begin
      local_read_data = ID_VALUE;
    end
    if (host_status_select) begin
      local_read_data = {31'd0, core_ready};
    end
  end

  // The request rises only once the previous acknowledge has returned to zero.
  assign start_request = (state == WAIT_CLEAR) & core_ready & !acknowledge_sync;

  // TRANSFER STATE
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (transfer & refuse) begin
            state <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (transfer & core_select) begin
            state <= WAIT_CLEAR;
            ahb_hreadyout <= 1'b0;
          end
        end

        WAIT_CLEAR: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end

        // A core reset wins over an acknowledge seen in the same cycle.
        REQUEST: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_sync) begin
            state <= IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // DATA PHASE ADDRESS
  always_ff @(posedge hclk) begin
    if (transfer) begin
      phase_index <= ahb_haddr[4:2];
      phase_write <= ahb_hwrite;
    end
  end

  // HELD CROSSING DATA
  // Held data have no reset, so a write under way when hresetn asserts keeps its values.
  always_ff @(posedge hclk) begin
    if (start_request) begin
      held_index <= phase_index;
      held_write <= phase_write;
      held_data <= ahb_hwdata[16:0];
    end
  end

  // READ DATA
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ahb_hrdata <= 32'd0;
    end else if ((state == IDLE) & transfer & !refuse & !core_select & !ahb_hwrite) begin
      ahb_hrdata <= local_read_data;
    end else if ((state == REQUEST) & core_ready & acknowledge_sync & !phase_write) begin
      ahb_hrdata <= core_read_data;
    end
  end

  // INTERRUPT
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= interrupt_sync;
    end
  end

endmodule
