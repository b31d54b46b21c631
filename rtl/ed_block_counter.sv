// Walks the blocks of a scan in MCU order and flags restart and scan ends.
module ed_block_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic        advance,
  input  logic [1:0]  slot_count,
  input  logic [2:0]  slot_quad,
  input  logic [13:0] grid_width,
  input  logic [13:0] grid_height,
  input  logic [15:0] restart_interval,
  output logic [1:0]  slot,
  output logic        slot_changes,
  output logic        last_in_scan,
  output logic        last_in_interval
);

  logic [1:0]  sub_block;
  logic [13:0] columns_left;
  logic [13:0] rows_left;
  logic [15:0] interval_left;

  logic        last_in_slot;
  logic        last_in_mcu;
  logic        last_column;
  logic        last_mcu;
  logic        interval_end;

  // The grid and interval counters count down to zero, so the scan-end and restart flags
  // need no compare against the header fields.
  assign last_in_slot = ~slot_quad[slot] | (sub_block == 2'd3);
  assign last_in_mcu = last_in_slot & (slot == slot_count - 2'd1);
  assign last_column = (columns_left == 14'd0);
  assign last_mcu = last_column & (rows_left == 14'd0);
  assign interval_end = (restart_interval != 16'd0) & (interval_left == 16'd0);

  assign slot_changes = last_in_slot & (slot_count != 2'd1);
  assign last_in_scan = last_in_mcu & last_mcu;
  assign last_in_interval = last_in_mcu & interval_end & ~last_mcu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      sub_block <= 2'd0;
      columns_left <= 14'd0;
      rows_left <= 14'd0;
      interval_left <= 16'd0;
    end else if (init) begin
      slot <= 2'd0;
      sub_block <= 2'd0;
      columns_left <= grid_width - 14'd1;
      rows_left <= grid_height - 14'd1;
      interval_left <= restart_interval - 16'd1;
    end else if (advance) begin
      if (!last_in_slot) begin
        sub_block <= sub_block + 2'd1;
      end else if (!last_in_mcu) begin
        sub_block <= 2'd0;
        slot <= slot + 2'd1;
      end else begin
        sub_block <= 2'd0;
        slot <= 2'd0;

        if (last_column) begin
          columns_left <= grid_width - 14'd1;
          rows_left <= rows_left - 14'd1;
        end else begin
          columns_left <= columns_left - 14'd1;
        end

        if (interval_end) begin
          interval_left <= restart_interval - 16'd1;
        end else begin
          interval_left <= interval_left - 16'd1;
        end
      end
    end
  end

endmodule
