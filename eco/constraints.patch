--- a/flow/jpegdec_func.sdc
+++ b/flow/jpegdec_func.sdc
@@ -4,7 +4,7 @@
 create_clock -name core_clk -period 7.5 [get_ports core_clk]
 create_clock -name hclk -period 10.0 [get_ports hclk]
 set_clock_uncertainty -setup 0.22 [all_clocks]
-set_clock_uncertainty -hold 0.04 [all_clocks]
+set_clock_uncertainty -hold 0.06 [all_clocks]
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
   set_propagated_clock [all_clocks]
 }
@@ -23,7 +23,7 @@
 # ELECTRICAL
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
 set_load 0.020 [all_outputs]
-set_max_transition 1.0 [current_design]
+set_max_transition 0.75 [current_design]
 set_max_fanout 8 [current_design]
 
 # CORE_CLK: STREAM
--- a/flow/jpegdec_shift.sdc
+++ b/flow/jpegdec_shift.sdc
@@ -5,7 +5,7 @@
 create_clock -name core_clk -period 40.0 [get_ports core_clk]
 create_clock -name hclk -period 40.0 [get_ports hclk]
 set_clock_uncertainty -setup 0.22 [all_clocks]
-set_clock_uncertainty -hold 0.04 [all_clocks]
+set_clock_uncertainty -hold 0.06 [all_clocks]
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
   set_propagated_clock [all_clocks]
 }
@@ -27,7 +27,7 @@
 # ELECTRICAL
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
 set_load 0.020 [all_outputs]
-set_max_transition 1.0 [current_design]
+set_max_transition 0.75 [current_design]
 set_max_fanout 8 [current_design]
 
 # SCAN PORTS
