source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan is idle in functional mode: the shift enable and the reset bypass are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# CORE_CLK: STREAM
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {strm_data[*] strm_valid}]
set_input_delay {*}$core_outside -max 3.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 3.0 [get_ports strm_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports strm_ready]

# CORE_CLK: PAGE LINK
set page_inputs [get_ports pg_* -filter "direction == input"]
set page_outputs [get_ports pg_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 3.75 $page_inputs
set_input_delay {*}$core_outside -min 0.0 $page_inputs
set_output_delay {*}$core_outside -max 3.75 $page_outputs
set_output_delay {*}$core_outside -min 0.0 $page_outputs

# CORE_CLK: PIXELS
set pixel_outputs [get_ports px_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 2.7 [get_ports px_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports px_ready]
set_output_delay {*}$core_outside -max 2.7 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# CORE_CLK: SCAN DATA
# The chain ends carry no function here, but their flops check them at every edge.
# They get half the period on each side, the SoC's share of the route to the tester pins.
set_input_delay {*}$core_outside -max 3.75 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3.75 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# HCLK: AHB
set host_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$host_outside -max 5.0 $ahb_inputs
set_input_delay {*}$host_outside -min 0.0 $ahb_inputs
set_output_delay {*}$host_outside -max 5.0 $ahb_outputs
set_output_delay {*}$host_outside -min 0.0 $ahb_outputs

# RESETS
# Both resets assert asynchronously and are released through a two-flop synchronizer in their own domain.
# The bound keeps assertion within one core period. Hold is not checked because release is resynchronized.
set reset_ports [get_ports {core_rst_n hresetn}]
set_max_delay -ignore_clock_latency 7.5 -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# core_clk and hclk are asynchronous. Register data crosses with held data behind a four-phase handshake,
# status bits through two-flop synchronizers. The bound keeps every crossing path within one core period,
# so held data settles before the synchronized request is seen. Hold is meaningless between the clocks.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
