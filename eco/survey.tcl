source eco/setup.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set database $::env(DATABASE)
set spef $::env(SPEF)
set out $::env(SURVEY)
load_eco $database $mode
read_corner_parasitics $spef $eco_build
set block [ord::get_db_block]

# MACROS AND CLOCK ROOT
set table [open $out w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $table [format "macro\t%s\t%.1f\t%.1f\t%.1f\t%.1f" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach port {core_clk hclk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  puts $table [format "clock_port\t%s\t%.1f\t%.1f" $port \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# WORST HOLD ENDPOINTS
# One line a endpoint: slack at the fast corner, its place and the cell that receives it.
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 200}]
set paths [find_timing_paths -path_delay min -corner fast -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts $table [format "hold\t%s\t%.4f\tport" $name $slack]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set start [get_full_name [get_property $path startpoint]]
  puts $table [format "hold\t%s\t%.4f\t%.1f\t%.1f\t%s\t%s" $name $slack \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[[$iterm getInst] getMaster] getName] $start]
}

# SLEW
foreach corner {slow fast} {
  utl::teeStringBegin
  report_check_types -scenes $corner -max_slew -violators -max_count 100000
  set said [utl::teeStringEnd]
  set over 0
  foreach line [split $said "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} [string trim $line] -> name limit slew]} {
      incr over
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set x 0
      set y 0
      if {$iterm ne "NULL" && $iterm ne ""} {
        lassign [[$iterm getInst] getLocation] x y
      }
      puts $table [format "slew\t%s\t%s\t%s\t%s\t%.1f\t%.1f" $corner $name $limit $slew [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  puts $table "slew_over\t$corner\t$over"
}
report_worst_slack -min
report_worst_slack -max
report_tns
close $table
