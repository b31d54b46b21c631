source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clock ports at 25 MHz from one source, so the clocks are timed together in shift.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift: every flop takes its scan input, clock gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n hresetn}]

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

# SCAN PORTS
# The tester applies scan data and strobes the chain outputs within a quarter of the shift period.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and ignores the outputs during shift. They keep the same quarter-period
# budget against their own clock, so that no port is left without a check.
set core_inputs [get_ports {strm_* pg_* px_*} -filter "direction == input"]
set core_outputs [get_ports {strm_* pg_* px_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set host_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$host_outside -max 10.0 $ahb_inputs
set_input_delay {*}$host_outside -min 0.0 $ahb_inputs
set_output_delay {*}$host_outside -max 10.0 $ahb_outputs
set_output_delay {*}$host_outside -min 0.0 $ahb_outputs
