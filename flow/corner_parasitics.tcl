# Reads an extraction for each corner as sign-off does: its SPEF files carry the extraction's
# capacitance 1.12 times at the slow corner and 0.88 times at the fast one, in their C_UNIT lines.
# The scaled copies are written to FOLDER and removed once read.
proc read_corner_parasitics {spef folder} {
  foreach corner {slow fast} scale {1.12 0.88} {
    set scaled $folder/parasitics_$corner.spef
    set input [open $spef]
    set output [open $scaled w]
    set found 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $output "*C_UNIT [expr {$value * $scale}] $unit"
        set found 1
        break
      }
      puts $output $line
    }
    if {!$found} {
      utl::error FLW 83 "$spef has no C_UNIT line"
    }
    fcopy $input $output
    close $input
    close $output
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  utl::info FLW 84 "parasitics of $spef read with 1.12 times the capacitance at the slow corner and 0.88 at the fast one"
}
