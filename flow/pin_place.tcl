source flow/setup.tcl
load_stage $build/2_3_macros.odb

set block [ord::get_db_block]

# Names of the ports that match a pattern.
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}

# WEST
# Stream and AHB side by side on the west edge, with the fabric clock and reset among the AHB pins.
set west [concat [port_names strm_*] [port_names ahb_*] hclk hresetn]
set_io_pin_constraint -pin_names $west -region left:*

# NORTH
# The page link enters over the gap between the inbound page buffers.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *u_pgbuf_in0* [$inst getName]]} {
    set gap_left [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
  if {[string match *u_pgbuf_in1* [$inst getName]]} {
    set gap_right [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set_io_pin_constraint -pin_names [port_names pg_*] -region top:$gap_left-$gap_right

# EAST
set_io_pin_constraint -pin_names [port_names px_*] -region right:*

# SOUTH-WEST CORNER
# Core clock, core reset and scan at the west end of the south edge, where the clock generator sits.
set corner [concat core_clk core_rst_n test_mode [port_names scan_*]]
set_io_pin_constraint -pin_names $corner -region bottom:0-250

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 15

write_db $build/2_4_pins.odb
