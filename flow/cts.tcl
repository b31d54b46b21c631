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
# deep as a tap's. At a tap's leaves it made its registers 0.85 ns late. Small gates go with the
# registers into the tap regions.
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
set small_feeds 0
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
    # A tap drives a buffer for its registers and memories, whose tree the builder makes, and feeds of
    # at most 8 small gates each. Hung at the leaves of the tap's tree, the small gates' registers were
    # the latest of the clock, three levels deeper than the tap's own registers.
    foreach band [list [expr {2 * $north}] [expr {2 * $north + 1}]] {
      foreach column [list [expr {2 * $east}] [expr {2 * $east + 1}]] {
        lassign [dict get $taps $band $column] tap_x tap_y
        set tap_net [add_spine_buffer clock_tap_${band}_$column $quadrant_net $tap_x $tap_y]
        set register_net [add_spine_buffer clock_tap_${band}_${column}_registers $tap_net $tap_x $tap_y]
        set small_gates {}
        foreach sink [dict get $regions $band $column] {
          set iterm [lindex $sink 2]
          if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend small_gates $sink
            continue
          }
          $iterm disconnect
          $iterm connect $register_net
        }
        lappend tap_nets [$register_net getName]

        # A tap has room for seven feeds. Beyond 56 small gates, those farthest from the tap stay on the
        # register buffer's net as sinks of the builder's tree.
        set small_gates [lsort -real -index 0 [lmap gate $small_gates {
          list [expr {abs([lindex $gate 0] - $tap_x) + abs([lindex $gate 1] - $tap_y)}] {*}$gate
        }]]
        foreach gate [lrange $small_gates 56 end] {
          set iterm [lindex $gate 3]
          $iterm disconnect
          $iterm connect $register_net
        }
        if {[llength $small_gates] > 56} {
          utl::warn FLW 38 "[expr {[llength $small_gates] - 56}] small clock gates at tap ${band}_$column left at its tree's leaves"
        }
        set small_gates [lsort -real -index 0 [lmap gate [lrange $small_gates 0 55] {lrange $gate 1 end}]]
        set feeds [expr {([llength $small_gates] + 7) / 8}]
        for {set feed 0} {$feed < $feeds} {incr feed} {
          set group [lrange $small_gates [expr {$feed * [llength $small_gates] / $feeds}] \
            [expr {($feed + 1) * [llength $small_gates] / $feeds - 1}]]
          set feed_net [add_spine_buffer clock_gate_feed_${band}_${column}_$feed $tap_net \
            [mean [lmap gate $group {lindex $gate 0}]] [mean [lmap gate $group {lindex $gate 1}]]]
          foreach gate $group {
            set iterm [lindex $gate 2]
            $iterm disconnect
            $iterm connect $feed_net
          }
          incr small_feeds
        }
      }
    }
  }
}
utl::info FLW 34 "[llength $large_gates] large clock gates fed from the spine over [llength $gate_feeds] feeds, small gates over $small_feeds feeds from the taps"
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

# CLOCK PIN SLEW
# The builder leaves some registers at the far end of an upper level's wire, and a few clusters of
# eight spread wide. A register over 200 um from a driver that is not a cluster's gets a buf_8
# halfway along its wire, and where the placement estimate gives a register's clock pin over 120 ps
# at the slow corner, its cluster's buffer is made a buf_8. On the gated RTL's first layout such
# pins of one gate's tree read up to 170.5 ps at the typical corner, against sign-off's 150, and
# global routing reads them at twice their placement estimate.
set ::clock_tree_built 1
read_sdc flow/jpegdec_func.sdc
estimate_parasitics -placement
set resized {}
set slew_buffers 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set driver "NULL"
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "NULL"} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {[[$driver getMaster] getName] in {sg13g2_buf_2 sg13g2_buf_4}} {
    if {$slew > 0.12 && [$driver getName] ni $resized} {
      lappend resized [$driver getName]
    }
    continue
  }
  if {$slew <= 0.12 && [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= 200} continue
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
    -location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]] \
    -buffer_name clock_slew_$slew_buffers -net_name clock_slew_${slew_buffers}_out]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  incr slew_buffers
}
# Resized last, since an insert_buffer after replace_cell stopped with EST-0104.
foreach name $resized {
  replace_cell [get_cells $name] sg13g2_buf_8
}
detailed_placement
utl::info FLW 41 "clock pin slew: [llength $resized] cluster buffers made buf_8, $slew_buffers registers given a buffer"

# SKEW BALANCING
# The builder balances each net it is given on its own, so the taps' trees and the gates' trees end up
# about 1 ns apart. Each branch of the core clock is delayed by the lead of its latest sink over the
# latest sink of its parent's branch, with a chain of buffers at the branch's input. The arrivals are
# read again after each round and the chains lengthened or shortened, since legalizing moves the new
# buffers. A pad's delay is measured after each round.
# No branch is aimed later than the latest sink of the unpadded tree. Aimed at its parent alone, a
# branch that one round's pads had made late became the aim of every other branch in the next, and
# on the gated RTL's placement the rounds raised the insertion delay by 0.58 ns.
# Memories are aimed 0.3 ns ahead of the registers, since their read paths are the longest in the
# block. Balanced with the registers on the placement of the frozen RTL, the Huffman table's read
# missed by 0.37 ns.
set pad_delay 0.15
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
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement

  # Pad delays by what a pad drives. One in front of a spine buffer, at the end of a long wire, is
  # about twice as slow as one in a chain.
  set chain_delay 0.11
  set first_delay [dict create]
  set measured [dict create]
  foreach name $pads {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
    set load "NULL"
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set load [$iterm getInst]
      }
    }
    set kind [expr {[string match *clock_pad_* [$load getName]] ? "chain" : [[$load getMaster] getName]}]
    dict lappend measured $kind [expr {[get_property [get_pins $name/X] arrival_max_rise] -
      [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  dict for {kind delays} $measured {
    dict set first_delay $kind [mean $delays]
  }
  if {[dict exists $first_delay chain]} {
    set chain_delay [dict get $first_delay chain]
  }
  if {[dict size $measured]} {
    set pad_delay [mean [concat {*}[dict values $measured]]]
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

  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    utl::info FLW 42 "skew balancing aims at [format %.3f $target] ns"
  }

  # Pads that left their branch later than the aim by half their own delay or more come out again, the
  # deepest first and one on a path in a round.
  set trimmed 0
  set covered [dict create]
  set candidates {}
  foreach name $pads {
    set inst [$block findInst $name]
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set branch_latest [tcl::mathfunc::max {*}[lmap iterm $loads {expr {[dict exists $latest $iterm] ? [dict get $latest $iterm] : -1e9}}]]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$branch_latest < $target + $delay / 2 || ![dict exists $parent [$inst findITerm A]]} continue
    set depth 0
    for {set up [dict get $parent [$inst findITerm A]]} {$up ne "NULL"} {set up [dict get $parent $up]} {
      incr depth
    }
    lappend candidates [list $depth $inst]
  }
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    set inst [lindex $candidate 1]
    if {[dict exists $covered [$inst getName]]} continue
    for {set up [dict get $parent [$inst findITerm A]]} {$up ne "NULL"} {set up [dict get $parent $up]} {
      dict set covered [[$up getInst] getName] 1
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    set pads [lsearch -all -inline -exact -not $pads [$inst getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr trimmed
  }
  if {$trimmed} {
    utl::info FLW 39 "skew balancing round $round: $trimmed pads taken out again"
    continue
  }

  # Chains at the inputs that lead their parent's latest sink by half a pad or more. Inputs of one net
  # share a chain as long as the shortest of their leads. The shared chain stands at the parent, so
  # that it adds no wire. At the members' centroid it made a detour of up to 800 um.
  set padded 0
  set groups [dict create]
  dict for {iterm driver} $parent {
    if {$driver eq "NULL"} continue
    set lead [expr {min([dict get $latest $driver], $target) - [dict get $latest $iterm]}]
    if {$lead < $pad_delay / 2} continue
    dict lappend groups $driver [list $iterm $lead]
  }
  dict for {driver members} $groups {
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

    # A shared chain repeats its driver's buffer, and each of its stages adds about the driver's own
    # delay. The rest of each lead is rounded to whole pads.
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] driver_x driver_y
    set shared_cell [[$driver_inst getMaster] getName]
    set shared_delay $pad_delay
    if {[string match sg13g2_buf_* $shared_cell]} {
      set shared_delay [expr {max($pad_delay, [get_property [get_pins [$driver_inst getName]/X] arrival_max_rise] -
        [get_property [get_pins [$driver_inst getName]/A] arrival_max_rise])}]
    } else {
      set shared_cell sg13g2_buf_8
    }
    set shared 0
    if {[llength $members] > 1} {
      set shared [expr {int([tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]] / $shared_delay)}]
    }
    set chain_pins $pins
    for {set stage 0} {$stage < $shared} {incr stage} {
      set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell $shared_cell -load_pins $chain_pins \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name clock_pad_[llength $pads] -net_name clock_pad_[llength $pads]_out]]
      [[$pad findITerm X] getNet] setSigType CLOCK
      set chain_pins [list [get_pins [$pad getName]/A]]
      lappend pads [$pad getName]
    }
    foreach member $members pin $pins x $xs y $ys {
      set rest [expr {[lindex $member 1] - $shared * $shared_delay}]
      set inst [[lindex $member 0] getInst]
      set behind_pad 0
      foreach other [[[lindex $member 0] getNet] getITerms] {
        if {[$other isOutputSignal] && [string match *clock_pad_* [[$other getInst] getName]] &&
            [[[$other getInst] getMaster] getName] eq "sg13g2_buf_2"} {
          set behind_pad 1
        }
      }
      set kind [[$inst getMaster] getName]
      set first [expr {[dict exists $first_delay $kind] ? [dict get $first_delay $kind] : $pad_delay}]
      if {$behind_pad} {
        set length [expr {round($rest / $chain_delay)}]
      } elseif {$rest < $first / 2} {
        set length 0
      } else {
        set length [expr {1 + max(0, round(($rest - $first) / $chain_delay))}]
      }
      for {set stage 0} {$stage < $length} {incr stage} {
        set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list $x $y] \
          -buffer_name clock_pad_[llength $pads] -net_name clock_pad_[llength $pads]_out]]
        [[$pad findITerm X] getNet] setSigType CLOCK
        set pin [get_pins [$pad getName]/A]
        lappend pads [$pad getName]
      }
      if {$shared || $length} {
        incr padded
      }
    }
  }
  utl::info FLW 35 "skew balancing round $round: pad delay [format %.3f $pad_delay] ns ([format %.3f $chain_delay] in a chain), $padded branches delayed, [llength $pads] pad buffers in all"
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
