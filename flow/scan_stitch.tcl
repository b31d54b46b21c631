source flow/setup.tcl
load_stage $build/3_1_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Follows a clock pin back through buffers and clock gates to the port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

proc pin {inst name} {
  return [$inst findITerm $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# ORDER BY LOCATION
# The serpentine has twice as many bands as there are chains, so a chain covers about two bands and
# starts and ends near the west edge, where the scan ports are.
set core [$block getCoreArea]
set band_height [expr {[$core dy] / (2 * $chain_count)}]
set keyed {}
foreach inst $flops {
  lassign [centre $inst] x y
  set band [expr {min(2 * $chain_count - 1, max(0, ($y - [$core yMin]) / $band_height))}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along $inst [clock_port [pin $inst CLK]]]
}
set ordered [lsort -integer -index 1 $keyed]
set ordered [lsort -integer -index 0 $ordered]

# CLOCK DOMAINS
# Flops of hclk form one run inside the first chain, so every chain begins and ends on core_clk,
# the clock that the scan ports are timed against. Two lockup latches bridge the run.
set core_flops {}
set host_flops {}
foreach entry $ordered {
  if {[lindex $entry 3] eq "core_clk"} {
    lappend core_flops $entry
  } elseif {[lindex $entry 3] eq "hclk"} {
    lappend host_flops $entry
  } else {
    utl::error FLW 3 "[[lindex $entry 2] getName] is clocked by '[lindex $entry 3]', not by a clock port"
  }
}
set total [llength $ordered]
set first_length [expr {$total / $chain_count + ($total % $chain_count > 0)}]
if {[llength $host_flops] > $first_length - 2} {
  utl::error FLW 4 "[llength $host_flops] hclk flops do not fit inside one chain of $first_length"
}
set split [expr {($first_length - [llength $host_flops]) / 2}]
set ordered [concat [lrange $core_flops 0 [expr {$split - 1}]] $host_flops [lrange $core_flops $split end]]

# CHAINS
# Balanced to one flop. A chain never ends on a synchronizer's first stage: such a flop
# trades places with its neighbour.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members [lmap entry [lrange $ordered $start [expr {$start + $length - 1}]] {lindex $entry 2}]
  foreach end {0 end} other {1 end-1} {
    if {[string match *meta* [[lindex $members $end] getName]]} {
      set swapped [lindex $members $other]
      lset members $other [lindex $members $end]
      lset members $end $swapped
    }
  }
  lappend chains $members
  incr start $length
}

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_clock core_clk
  set previous_inst ""
  foreach inst [lindex $chains $chain] {
    set clock [clock_port [pin $inst CLK]]

    # Lockup latch, open while the launching clock is low, so the next domain captures
    # the bit that the last flop launched one edge earlier.
    # Its nets are named apart from its cells, since a Verilog netlist can't hold a wire and a cell of one name.
    if {$clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$latches]
      set tie_net [odb::dbNet_create $block scan_lockup_high_$latches]
      set latch_net [odb::dbNet_create $block scan_lockup_q_$latches]
      [pin $tie L_HI] connect $tie_net
      [pin $latch RESET_B] connect $tie_net
      [pin $latch GATE_N] connect [[pin $previous_inst CLK] getNet]
      [pin $latch D] connect $previous_net
      [pin $latch Q] connect $latch_net
      lassign [centre $previous_inst] x y
      foreach new [list $latch $tie] {
        $new setLocation $x $y
        $new setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr latches
    }

    [pin $inst SCD] connect $previous_net
    [pin $inst SCE] connect $scan_enable
    set q_net [[pin $inst Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block scan_chain_[$inst getId]]
      [pin $inst Q] connect $q_net
    }
    set previous_net $q_net
    set previous_clock $clock
    set previous_inst $inst
  }

  # Chain output, through a buffer that separates the port from the flop's own loads.
  # The tie cell that held the port low in the netlist goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [pin $buffer A] connect $previous_net
  [pin $buffer X] connect $out_net
  lassign [centre $previous_inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 5 "stitched $total flops into $chain_count chains of [join $lengths { }], with $latches lockup latches"

write_db $build/3_2_scan_chains.odb
