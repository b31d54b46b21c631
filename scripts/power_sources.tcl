# Writes the [power] sources of signoff/jpegdec.toml from a database with the power grid. The SoC's
# TopMetal2 straps run east-west over the block, those of each net every 151.2 um and the two nets
# 75.6 um apart, and land by via wherever they cross one of the block's TopMetal1 straps of their net.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set pitch 151.2
set offsets {VDD 37.8 VSS 113.4}
set die [$block getDieArea]
set output [open $::env(OUTPUT) w]

foreach {name offset} $offsets {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < [$box getDX]} continue
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set bottom [ord::dbu_to_microns [$box yMin]]
      set top [ord::dbu_to_microns [$box yMax]]
      for {set y [expr {[ord::dbu_to_microns [$die yMin]] + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
        if {$y > $bottom + 2.0 && $y < $top - 2.0} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no TopMetal1 straps on $name"
  }
  puts $output "sources.$name = \["
  for {set first 0} {$first < [llength $points]} {incr first 4} {
    puts $output "  [join [lrange $points $first [expr {$first + 3}]] {, }],"
  }
  puts $output "\]"
}
close $output
