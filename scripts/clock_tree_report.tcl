set database $::env(DATABASE)
set mode $::env(MODE)
set corner $::env(CORNER)
set failed 0

# Limits of the core clock. The fabric clock is only reported.
set insertion_limit 2.7
set skew_limit 0.6

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc judge {ok message} {
  global failed
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failed
  }
}

if {![file exists $database]} {
  fail "$database does not exist"
}
if {![file exists flow/jpegdec_$mode.sdc]} {
  fail "no constraints flow/jpegdec_$mode.sdc for mode $mode"
}
switch $corner {
  slow { set suffixes {slow_1p08V_125C slow_1p08V_125C} }
  fast { set suffixes {fast_1p32V_m40C fast_1p32V_m55C} }
  default { fail "unknown corner $corner" }
}

# LIBRARIES
# One corner a session, as sign-off times it. Memories are found in the database.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set probe [odb::dbDatabase_create]
odb::read_db $probe $database
if {[$probe getChip] eq "NULL"} {
  fail "$database holds no design"
}
set memories {}
foreach inst [[[$probe getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
odb::dbDatabase_destroy $probe

# FAST_LIB replaces the kit's fast-corner cell Liberty, as it does in the ECO and its sign-off.
set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[lindex $suffixes 0].lib
if {$corner eq "fast" && [info exists ::env(FAST_LIB)] && $::env(FAST_LIB) ne ""} {
  set cell_liberty $::env(FAST_LIB)
}
if {![file exists $cell_liberty]} {
  fail "cell Liberty $cell_liberty does not exist"
}
puts "NOTE $corner corner cells from $cell_liberty"
read_liberty $cell_liberty
foreach memory [lsort -unique $memories] {
  read_liberty $kit/sg13g2_sram/lib/${memory}_[lindex $suffixes 1].lib
}

# DESIGN
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/jpegdec_$mode.sdc

# CLOCK TREE
# Without a tree the registers hang on the port's net, and the figures would be those of an ideal clock.
foreach port {core_clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_N A_CLK B_CLK}} {
      incr direct
    }
  }
  if {$direct > 8} {
    fail "no clock tree on $port: $direct clock pins hang on the port net"
  }
}

# PARASITICS
# Sign-off's extraction for this corner where it is given, else the flow's rules on a routed
# database, else an estimate from placement. The flow's rules are nominal, so their SPEF is read
# back with sign-off's spread of the capacitance, 1.12 times at the slow corner and 0.88 times at
# the fast one. An extraction reaches the timer only through a SPEF read. Read straight after
# extract_parasitics in the same session, release 1.0's insertion was 0.64 ns short.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set extracted 0
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef eq "" && $routed} {
  set spef [expr {[info exists ::env(EXTRACTION)] ? $::env(EXTRACTION) : ""}]
  if {$spef eq ""} {
    fail "$database is routed, and no EXTRACTION file is named for its parasitics"
  }
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef.nominal

  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set input [open $spef.nominal]
  set output [open $spef w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  file delete $spef.nominal
  set extracted 1
  if {!$found} {
    fail "the extraction of $database has no C_UNIT line"
  }
  puts "NOTE $database extracted with the flow's rules, capacitance times $scale"
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    fail "$spef does not exist"
  }
  read_spef $spef
  if {$extracted} {
    file delete $spef
  }
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE $database is not routed: parasitics estimated from placement with the platform's wire RC"
}

# Every clock net that an instance drives must carry the SPEF's parasitics, or its arrivals would
# rest on no wire at all.
if {$spef ne ""} {
  set clock_nets 0
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      lappend bare [$net getName]
    } elseif {![sta::parasitics_annotated $driver [sta::cmd_scene]]} {
      lappend bare [$net getName]
    }
    incr clock_nets
  }
  if {[llength $bare]} {
    fail "[llength $bare] of $clock_nets clock nets without parasitics, such as [lindex $bare 0]"
  }
  puts "NOTE $clock_nets clock nets annotated"
}

# ARRIVALS
# Late arrival of the rising edge at every register, latch and memory clock pin, with the SDC's derates.
# Skew is the spread of those arrivals within one clock.
set pins [all_registers -clock_pins]
set unclocked {}
set arrivals [dict create]
foreach pin $pins {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || $arrival eq "" || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals [get_full_name $clock] [list $arrival [get_full_name $pin]]
  }
}
judge [expr {[llength $unclocked] == 0}] "$mode $corner: [expr {[llength $pins] - [llength $unclocked]}] of [llength $pins] register clock pins reached by a clock"
foreach pin [lrange $unclocked 0 4] {
  puts "  no clock at $pin"
}

foreach clock {core_clk hclk} {
  if {![dict exists $arrivals $clock]} {
    judge 0 "$mode $corner $clock: reaches no register"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set count [llength $sorted]
  set insertion [format "%s %s %s: insertion %.3f ns at %s, %d pins" $mode $corner $clock $latest $latest_pin $count]
  set spread [format "%s %s %s: skew %.3f ns, %.3f at %s to %.3f" $mode $corner $clock $skew $earliest $earliest_pin $latest]
  if {$clock eq "core_clk"} {
    judge [expr {$latest <= $insertion_limit}] "$insertion (at most $insertion_limit)"
    judge [expr {$skew <= $skew_limit}] "$spread (at most $skew_limit)"

    # Memories apart, to show what the registers' own tree gives.
    set registers [lmap entry $sorted {expr {[regexp {/[AB]_CLK$} [lindex $entry 1]] ? [continue] : $entry}}]
    if {[llength $registers]} {
      puts [format "REPORT %s %s %s: skew %.3f ns among the %d flop and latch clock pins" $mode $corner $clock \
        [expr {[lindex $registers end 0] - [lindex $registers 0 0]}] [llength $registers]]
    }
  } else {
    puts "REPORT $insertion"
    puts "REPORT $spread"
  }
}

if {$failed} {
  puts "clock tree $mode $corner: $failed failed"
  exit 1
}
puts "clock tree $mode $corner: within limits"
