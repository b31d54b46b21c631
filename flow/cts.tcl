source flow/setup.tcl
load_stage $build/3_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_16]

# Adds a spine buffer at x y (um) that is driven by input_net, and returns its output net. The net
# takes a name of its own, since a Verilog netlist can't hold a wire and a cell of one name.
proc add_spine_buffer {name input_net x y} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output_net
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK GATES
# Each gate moves to its registers' centroid, so that its tree starts at its centre. The placer had put
# gates beside their enable logic.
set gate_moves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
  incr gate_moves
}
detailed_placement
utl::info FLW 36 "$gate_moves clock gates moved to their registers' centroid"

# CORE CLOCK SINKS
# A clock gate over many registers is fed from the spine beside the taps, because its own tree is as
# deep as a tap's. At a tap's leaves it made its registers 0.85 ns late. Small gates stay with the
# registers.
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
set large_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > 65} {
    lappend large_gates [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    continue
  }
  lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
}

# TAP REGIONS
# Four bands of equal height from south to north, each cut into four columns of equal sink count.
# Bands of equal count made the page-channel band tall and wide around its memories, and its tap
# two tree levels deeper than the others (0.4 ns late).
set bands 4
set columns 4
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set band_height [expr {[ord::dbu_to_microns [$core dy]] / $bands}]
set banded [dict create]
foreach sink $sinks {
  set band [expr {min($bands - 1, int(([lindex $sink 1] - $core_bottom) / $band_height))}]
  dict lappend banded $band $sink
}
set regions [dict create]
for {set band 0} {$band < $bands} {incr band} {
  set members [lsort -real -index 0 [dict get $banded $band]]
  set column_size [expr {double([llength $members]) / $columns}]
  for {set column 0} {$column < $columns} {incr column} {
    dict set regions $band $column [lrange $members [expr {round($column * $column_size)}] \
      [expr {round(($column + 1) * $column_size) - 1}]]
  }
}

# SPINE GEOMETRY
# Taps sit at their registers' centroid. Above them an H: quadrant nodes over four taps, half nodes over
# two quadrants, and the centre over both halves, so that every tap is the same number of equal stages
# from the centre.
set taps [dict create]
dict for {band row} $regions {
  dict for {column members} $row {
    dict set taps $band $column [list [mean [lmap s $members {lindex $s 0}]] [mean [lmap s $members {lindex $s 1}]]]
  }
}
set quadrants [dict create]
foreach north {0 1} {
  foreach east {0 1} {
    set points {}
    foreach band [list [expr {2 * $north}] [expr {2 * $north + 1}]] {
      foreach column [list [expr {2 * $east}] [expr {2 * $east + 1}]] {
        lappend points [dict get $taps $band $column]
      }
    }
    dict set quadrants $north $east [list [mean [lmap p $points {lindex $p 0}]] [mean [lmap p $points {lindex $p 1}]]]
  }
}
set halves [dict create]
foreach east {0 1} {
  set points [list [dict get $quadrants 0 $east] [dict get $quadrants 1 $east]]
  dict set halves $east [list [mean [lmap p $points {lindex $p 0}]] [mean [lmap p $points {lindex $p 1}]]]
}
set centre_x [mean [list [lindex [dict get $halves 0] 0] [lindex [dict get $halves 1] 0]]]
set centre_y [mean [list [lindex [dict get $halves 0] 1] [lindex [dict get $halves 1] 1]]]

# TRUNK
# From the clock pin north, then east to the centre, repeated halfway.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[ord::dbu_to_microns [$core yMin]] + 5.0}]
set net [add_spine_buffer clock_spine_root $clock_net $pin_x $root_y]
set rise [expr {$centre_y - $root_y}]
set run [expr {$centre_x - $pin_x}]
set trunk_length [expr {abs($rise) + abs($run)}]
set half_way [expr {$trunk_length / 2.0}]
if {$half_way <= abs($rise)} {
  set repeater_x $pin_x
  set repeater_y [expr {$root_y + ($rise < 0 ? -$half_way : $half_way)}]
} else {
  set repeater_x [expr {$pin_x + ($run < 0 ? -1 : 1) * ($half_way - abs($rise))}]
  set repeater_y $centre_y
}
set net [add_spine_buffer clock_spine_trunk $net $repeater_x $repeater_y]

# H LEVELS
set centre_net [add_spine_buffer clock_spine_centre $net $centre_x $centre_y]
set tap_nets {}
set gate_feeds {}
foreach east {0 1} {
  set half_net [add_spine_buffer clock_spine_half_$east $centre_net {*}[dict get $halves $east]]
  foreach north {0 1} {
    set quadrant_net [add_spine_buffer clock_spine_quadrant_${north}_$east $half_net {*}[dict get $quadrants $north $east]]
    # A quadrant node drives its four taps and at most four feeds, so that it stays within the fanout
    # limit of 8. Where more large gates lie in a quadrant, neighbours by x share a feed.
    set members {}
    foreach gate $large_gates {
      lassign $gate x y iterm
      if {($x > $centre_x) == $east && ($y > $centre_y) == $north} {
        lappend members $gate
      }
    }
    set members [lsort -real -index 0 $members]
    set feeds [expr {min(4, [llength $members])}]
    for {set feed 0} {$feed < $feeds} {incr feed} {
      set group [lrange $members [expr {$feed * [llength $members] / $feeds}] [expr {($feed + 1) * [llength $members] / $feeds - 1}]]
      if {[llength $group] > 8} {
        utl::error FLW 37 "[llength $members] large clock gates in one quadrant, more than its feeds can drive"
      }
      set feed_net [add_spine_buffer clock_gate_feed_[llength $gate_feeds] $quadrant_net \
        [mean [lmap gate $group {lindex $gate 0}]] [mean [lmap gate $group {lindex $gate 1}]]]
      foreach gate $group {
        set iterm [lindex $gate 2]
        $iterm disconnect
        $iterm connect $feed_net
      }
      lappend gate_feeds [$feed_net getName]
    }
    foreach band [list [expr {2 * $north}] [expr {2 * $north + 1}]] {
      foreach column [list [expr {2 * $east}] [expr {2 * $east + 1}]] {
        set tap_net [add_spine_buffer clock_tap_${band}_$column $quadrant_net {*}[dict get $taps $band $column]]
        foreach sink [dict get $regions $band $column] {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
      }
    }
  }
}
utl::info FLW 34 "[llength $large_gates] large clock gates fed from the spine over [llength $gate_feeds] feeds"
utl::info FLW 30 "clock spine: trunk [format %.0f $trunk_length] um to ([format %.0f $centre_x], [format %.0f $centre_y]), [llength $tap_nets] taps of [join [lmap {band row} $regions {join [lmap {column members} $row {llength $members}] /}] { }] sinks"

# Spine cells are legalized once, where they were put, and then stay.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_spine_* [$inst getName]] || [string match clock_tap_* [$inst getName]] ||
      [string match clock_gate_feed_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# LEAF TREES
# The platform's clock wire figure is for the lower layers. Most of the tree's length is spine and
# upper levels on Metal5 and TopMetal1, so clock wires are estimated as Metal4 from here on.
set_wire_rc -clock -layer Metal4

# The spine nets and the upper tree levels are non-leaf clock nets, which global routing keeps on
# Metal5 and TopMetal1. Leaf nets route with the signals.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

# Nets behind clock gates get trees of their own, since the builder stops at the taps it is given.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
utl::info FLW 33 "[llength $gated_nets] gated clock nets"

# Liberty's fanout limit of 8 binds the tree too, so clusters hold at most 8 sinks. The clusters'
# buffers are buf_4. Offered buf_8 and buf_16 there too, the builder put buf_16 on nearly every level,
# and on the placement of 028c89c that tree drew 62 mW at the typical corner against 36 mW with buf_4
# and buf_8 only. The upper levels keep buf_8 and buf_16: with buf_4 and buf_8 throughout, the gated
# RTL's tree reached 3.13 ns of insertion at global route against 2.82 ns with these.
set host_clock_net [[[$block findBTerm hclk] getNet] getName]
# The names go over as one plain string, since a Tcl list would brace the escaped ones (gate nets
# inside generate blocks) and the builder would not find them.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets [list $host_clock_net]] " "] \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none

# FANOUT LIMIT
# The builder can leave a root over the limit (the fabric clock's drove 16). Such loads are split by
# position into groups of at most 8, each behind a buffer of its own, which delays every sink of that
# root alike.
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} continue
  set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  if {$groups > 8} {
    utl::error FLW 31 "[$net getName] has [llength $loads] loads, too many to split in one level"
  }
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set xs [lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clock_split_$splits]
    set output_net [odb::dbNet_create $block clock_split_${splits}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output_net
    }
    $inst setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $inst setPlacementStatus PLACED
    incr splits
  }
  utl::info FLW 32 "[$net getName]: [llength $loads] loads split over $groups buffers"
}
detailed_placement

# SKEW BALANCING
# The builder balances each net it is given on its own, so the taps' trees, the large gates' trees and
# the small gates at the taps' leaves end up to 0.85 ns apart. Each branch of the core clock is delayed
# by the lead of its latest sink over the latest sink of its parent's branch, with a chain of buffers
# at the branch's input. The arrivals are read again after each round and the chains lengthened,
# since legalizing moves the new buffers. A pad's delay is measured after each round.
# Memories are aimed 0.3 ns ahead of the registers, since their read paths are the longest in the
# block. Balanced with the registers on the placement of the frozen RTL, the Huffman table's read
# missed by 0.37 ns.
set ::clock_tree_built 1
read_sdc flow/jpegdec_func.sdc
set pad_delay 0.12
set memory_lead 0.3
set pads {}
proc clock_branch_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  if {[llength $pads]} {
    set pad_delay [mean [lmap pad $pads {expr {[get_property [get_pins $pad/X] arrival_max_rise] -
      [get_property [get_pins $pad/A] arrival_max_rise]}}]]
  }

  # Latest arrival below every clock input, from the sinks up.
  set latest [dict create]
  set parent [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set arrival [expr {$arrival + $memory_lead}]
    }
    while {$iterm ne "NULL"} {
      if {[dict exists $latest $iterm] && [dict get $latest $iterm] >= $arrival && [dict exists $parent $iterm]} break
      if {![dict exists $latest $iterm] || [dict get $latest $iterm] < $arrival} {
        dict set latest $iterm $arrival
      }
      set driver "NULL"
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [clock_branch_input [$other getInst]]
        }
      }
      dict set parent $iterm $driver
      set iterm $driver
    }
  }

  # Chains at the inputs that lead their parent's latest sink by a buffer or more. Inputs of one net
  # share a chain as long as the shortest of their leads, so that the registers of a leaf net that
  # also feeds a clock gate get one chain between them and not one each.
  set padded 0
  set groups [dict create]
  dict for {iterm driver} $parent {
    if {$driver eq "NULL"} continue
    set lead [expr {[dict get $latest $driver] - [dict get $latest $iterm]}]
    set length [expr {int($lead / $pad_delay)}]
    if {$length < 1} continue
    dict lappend groups $driver [list $iterm $length]
  }
  dict for {driver members} $groups {
    set shared [expr {[llength $members] > 1 ? [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]] : 0}]
    set pins {}
    set xs {}
    set ys {}
    foreach member $members {
      set inst [[lindex $member 0] getInst]
      lappend pins [get_pins [$inst getName]/[[[lindex $member 0] getMTerm] getName]]
      lassign [$inst getLocation] x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
    set chain_pins $pins
    for {set stage 0} {$stage < $shared} {incr stage} {
      set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $chain_pins \
        -location [list [mean $xs] [mean $ys]] -buffer_name clock_pad_[llength $pads] -net_name clock_pad_[llength $pads]_out]]
      [[$pad findITerm X] getNet] setSigType CLOCK
      set chain_pins [list [get_pins [$pad getName]/A]]
      lappend pads [$pad getName]
    }
    foreach member $members pin $pins x $xs y $ys {
      for {set stage $shared} {$stage < [lindex $member 1]} {incr stage} {
        set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list $x $y] \
          -buffer_name clock_pad_[llength $pads] -net_name clock_pad_[llength $pads]_out]]
        [[$pad findITerm X] getNet] setSigType CLOCK
        set pin [get_pins [$pad getName]/A]
        lappend pads [$pad getName]
      }
    }
    incr padded [llength $members]
  }
  utl::info FLW 35 "skew balancing round $round: pad delay [format %.3f $pad_delay] ns, $padded branches delayed, [llength $pads] pad buffers in all"
  detailed_placement
  if {$padded == 0} break
}

write_db $build/4_1_tree.odb

# PROPAGATED CLOCKS
# Port budgets count from the registers' mean clock arrival, so the constraints are read again now
# that the tree exists.
set ::clock_tree_built 1
read_sdc flow/jpegdec_func.sdc
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
# TIMING REPAIR
# Scan stays free, so that shift paths get their hold buffers too.
unset_case_analysis [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# Setup repair is bounded: paths in the page manager still miss by several nanoseconds, and an
# open-ended repair of them here would run for hours without closing them.
repair_timing -setup -repair_tns 10 -max_iterations 300 -verbose

# Hold buffers go in even where the setup path already fails, since those paths are mended in the RTL.
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose

detailed_placement
optimize_mirroring
check_placement
global_connect

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
source flow/clock_report.tcl
file delete $reports/4_cts_clock.txt
report_checks -path_delay max -group_path_count 1 > /dev/null
report_clock_tree $reports/4_cts_clock.txt func
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $reports/4_cts_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $reports/4_cts_timing.rpt

# The gates' enables see an earlier edge than their registers' data, so their worst paths are
# reported on their own.
set gate_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gate_enables [get_pins [$inst getName]/GATE]
  }
}
if {[llength $gate_enables]} {
  report_checks -corner slow -path_delay max -to $gate_enables -group_path_count 3 -digits 3 >> $reports/4_cts_timing.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/4_2_cts_func.odb
