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
  output logic        slot_step,
  output logic        last_in_scan,
  output logic        last_in_interval
);

  logic [1:0]  sub_block;
  logic [13:0] mcu_x;
  logic [13:0] mcu_y;
  logic [15:0] interval_count;

  logic        last_in_slot;
  logic        last_in_mcu;
  logic        last_column;
  logic        last_mcu;
  logic        interval_end;

  assign last_in_slot = ~slot_quad[slot] | (sub_block == 2'd3);
  assign last_in_mcu = last_in_slot & (slot == slot_count - 2'd1);
  assign last_column = (mcu_x == grid_width - 14'd1);
  assign last_mcu = last_column & (mcu_y == grid_height - 14'd1);
  assign interval_end = (restart_interval != 16'd0) & (interval_count == restart_interval - 16'd1);

  assign slot_step = advance & last_in_slot & (slot_count != 2'd1);
  assign last_in_scan = last_in_mcu & last_mcu;
  assign last_in_interval = last_in_mcu & interval_end & ~last_mcu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      sub_block <= 2'd0;
      mcu_x <= 14'd0;
      mcu_y <= 14'd0;
      interval_count <= 16'd0;
    end else if (init) begin
      slot <= 2'd0;
      sub_block <= 2'd0;
      mcu_x <= 14'd0;
      mcu_y <= 14'd0;
      interval_count <= 16'd0;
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
          mcu_x <= 14'd0;
          mcu_y <= mcu_y + 14'd1;
        end else begin
          mcu_x <= mcu_x + 14'd1;
        end

        if (interval_end) begin
          interval_count <= 16'd0;
        end else begin
          interval_count <= interval_count + 16'd1;
        end
      end
    end
  end

endmodule
