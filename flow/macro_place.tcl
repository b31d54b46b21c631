source flow/setup.tcl
load_stage $build/2_2_scan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# Finds a memory by its instance name (u_pgbuf_in0 and so on).
proc find_memory {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 2 "expected one memory named $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc memory_width {name} {
  return [ord::dbu_to_microns [[[find_memory $name] getMaster] getWidth]]
}

proc memory_height {name} {
  return [ord::dbu_to_microns [[[find_memory $name] getMaster] getHeight]]
}

# Places a memory with its lower left corner at x y (um), rounded down to sites and rows.
proc place_memory {name x y orientation} {
  global core_left core_bottom site_width row_height
  set inst [find_memory $name]
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# PAGE BUFFERS
# Inbound row on the north edge with pins facing south, outbound row below with pins facing north.
# The two rows face each other across the page channel, and pg_* enter through the gap between the columns.
set page_channel 200.0
set in_y [expr {$core_top - [memory_height u_pgbuf_in0]}]
set out_y [expr {$in_y - $page_channel - [memory_height u_pgbuf_out0]}]
place_memory u_pgbuf_in0 $core_left $in_y R0
place_memory u_pgbuf_in1 [expr {$core_right - [memory_width u_pgbuf_in1]}] $in_y R0
place_memory u_pgbuf_out0 $core_left $out_y MX
place_memory u_pgbuf_out1 [expr {$core_right - [memory_width u_pgbuf_out1]}] $out_y MX

# HUFFMAN AND QUANTIZATION TABLES
# Back to back under the outbound row, pins facing south into the logic band.
set keep_out 10.0
set table_top [expr {$out_y - 2 * $keep_out}]
place_memory u_huffman $core_left [expr {$table_top - [memory_height u_huffman]}] R0
place_memory u_qtable [expr {$core_right - [memory_width u_qtable]}] [expr {$table_top - [memory_height u_qtable]}] R0

# DIRECTORY AND TRANSPOSE
# South edge under the page manager and the final pass, pins facing north. The west end stays free
# for the clock, reset and scan pins.
set directory_x [expr {$core_left + 0.25 * ($core_right - $core_left)}]
place_memory u_blkdir $directory_x $core_bottom MX
place_memory u_transpose [expr {$core_right - [memory_width u_transpose]}] $core_bottom MX

# KEEP-OUTS
# A hard blockage around every memory keeps cells off its edges and out of the gaps between
# neighbours. Rows under the memories go.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $keep_out)}]
  set bottom [expr {max($core_bottom, [ord::dbu_to_microns [$box yMin]] - $keep_out)}]
  set right [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $keep_out)}]
  set top [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $keep_out)}]
  create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
}
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

write_db $build/2_3_macros.odb
