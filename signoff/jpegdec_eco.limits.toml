kind = "block"
kit = "ihp-sg13g2"
cells = 190000                     # ceiling: twice the 95,000 cells counted at the smallest lane count, 4

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the SoC grid
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.75                 # core-net max transition, ECO revision
max_delay_ns = 7.5                 # bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.06, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.06, 0.22]

[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.06, 0.22]

# PORTS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["strm_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["pg_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["px_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

# THROUGHPUT
[[goal]]
figure = "bench_symbol_cycles"
max = 3.0

[[goal]]
figure = "refine_rate_ratio"              # cycles per block against max(8, 64 / lanes)
value = "bench_refine_block_cycles / max(8, 64 / bench_lanes)"
max = 1.0

[[goal]]
figure = "bench_final_block_cycles"
max = 32.0

# OUTLINE
# Fixed at RTL freeze: a 2551.2 x 1701.0 um core at 53% starting utilization, die 2571.36 x 1723.68 um
[[goal]]
figure = "die_area_um2"
min = 4432000.0
max = 4432400.0

# ECO BUDGET
# At most 3% of the base's cells added and 2% moved, macros and fill aside. The base's count is the
# final count less the cells added, plus those removed.
[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0
