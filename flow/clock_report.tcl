# Appends the core clock's insertion delay and skew to a file, registers and memories apart. The slow
# corner is read from late arrivals and the fast one from early arrivals, each with its derate.
proc report_clock_tree {file_name mode} {
  set report [open $file_name a]
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    foreach kind {registers memories} {
      set arrivals {}
      foreach pin [get_pins -hierarchical *CLK] {
        if {![get_property $pin is_register_clock]} continue
        if {[string match *u_mem/* [get_full_name $pin]] != ($kind eq "memories")} continue
        if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
        lappend arrivals [get_property $pin $property]
      }
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      puts $report [format "%-6s %-5s %-9s sinks %5d  insertion %.3f to %.3f ns  skew %.3f ns" \
        $mode $corner $kind [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
    }
  }
  close $report
}
