set database $::env(DATABASE)
set report_path $::env(OUTPUT)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![file exists $database]} {
  fail "$database does not exist"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}

# PARTS OF THE NETWORK
# Every net below a clock port is given the part that drives it: the spine (trunk, H nodes, taps and
# gate feeds), a tap's tree, a gate's tree, the skew pads, or the fabric clock's tree. A net that
# reaches a register's or a memory's clock pin is a leaf net as well.
proc cell_part {inst inherited} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_spine_* $name] || [string match clock_tap_* $name] || [string match clock_gate_feed_* $name]} {
    return spine
  }
  if {[string match clock_pad_* $name]} {
    return pads
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return gates
  }
  if {$inherited eq "spine" && [string match clock_tap_* [[[$inst findITerm A] getNet] getName]]} {
    return tap_trees
  }
  return $inherited
}

proc below_part {inst part above} {
  set name [$inst getName]
  if {[string match clock_tap_* $name]} {
    return tap_trees
  }
  if {[string match clock_gate_feed_* $name] || $part eq "gates"} {
    return gate_trees
  }
  if {$part eq "pads"} {
    return $above
  }
  return $part
}

set cell_parts [dict create]
set net_parts [dict create]
set leaf_nets [dict create]
set sinks 0
set queue {}
foreach {port part} {core_clk spine hclk host_tree} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  lappend queue [list [$bterm getNet] $part]
}
while {[llength $queue]} {
  lassign [lindex $queue 0] net part
  set queue [lrange $queue 1 end]
  if {[dict exists $net_parts [$net getName]]} continue
  dict set net_parts [$net getName] $part
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || $pin eq "CLK" && [$master getName] ne "sg13g2_slgcp_1" || $pin eq "GATE"} {
      dict set leaf_nets [$net getName] 1
      incr sinks
      continue
    }
    if {$pin ni {A CLK}} continue
    set cell [cell_part $inst $part]
    dict set cell_parts [$inst getName] $cell
    foreach driven [$inst getITerms] {
      if {[$driven isOutputSignal] && [$driven getNet] ne "NULL"} {
        lappend queue [list [$driven getNet] [below_part $inst $cell $part]]
      }
    }
  }
}

# TOTALS
# Routed length of every clock net, from the router's own report. An unrouted database reports none,
# and its nets count as 0.
set lengths [dict create]
set length_path $report_path.lengths
file delete $length_path
if {[catch {report_wire_length -net [join [dict keys $net_parts] " "] -detailed_route -file $length_path}]} {
  puts "NOTE no routed clock wires in $database"
} elseif {[file exists $length_path]} {
  set file [open $length_path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^drt: (\S+) (\S+)} $line -> name length]} {
      dict set lengths $name $length
    }
  }
  close $file
}

proc wire_length {net} {
  global lengths
  set name [$net getName]
  return [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0.0}]
}

proc total {key} {
  global totals
  return [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0}]
}

set totals [dict create]
set file [open $report_path w]
puts $file "kind\tname\tpart\tmaster\tarea_um2\twire_um"
dict for {name part} $cell_parts {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $file "cell\t$name\t$part\t[$master getName]\t[format %.2f $area]\t"
  dict incr totals $part,cells
  dict set totals $part,area [expr {[total $part,area] + $area}]
}
dict for {name part} $net_parts {
  set net [$block findNet $name]
  set length [wire_length $net]
  set kind [expr {[dict exists $leaf_nets $name] ? "leaf_net" : "net"}]
  puts $file "$kind\t$name\t$part\t\t\t[format %.1f $length]"
  dict set totals $part,wire [expr {[total $part,wire] + $length}]
  if {$kind eq "leaf_net"} {
    dict incr totals leaf,nets
    dict set totals leaf,wire [expr {[total leaf,wire] + $length}]
  }
}
close $file

foreach part {spine tap_trees gates gate_trees pads host_tree} {
  puts [format "%-10s %5d cells %10.1f um2 %10.0f um of wire" $part [total $part,cells] \
    [total $part,area] [total $part,wire]]
}
puts [format "leaf nets  %5d nets, %d sinks, %.0f um of wire" [total leaf,nets] $sinks \
  [total leaf,wire]]
if {$sinks == 0} {
  fail "no clock sink found"
}
