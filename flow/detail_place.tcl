source flow/setup.tcl
load_stage $build/3_2_scan_chains.odb

set block [ord::get_db_block]

# Scan stays free while repairing, so that the scan enable and the reset bypass get their buffer trees
# and shift paths are repaired too. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# TIE CELLS
# The floorplan gave every tied pin a tie cell of its own, most of them on the reset pins of flops
# without reset. Neighbouring pins now share one, up to the fanout limit of 8.
set core [$block getCoreArea]
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
foreach {master output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lassign [$inst getLocation] x y
      set band [expr {($y - [$core yMin]) / $band_height}]
      lappend ties [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
  }
  set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]
  set kept 0
  set keeper ""
  foreach entry $ties {
    set inst [lindex $entry 2]
    set net [[$inst findITerm $output] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    lassign [$inst getLocation] x y
    if {$keeper ne "" && [llength [$net getBTerms]] == 0 && $shared + [llength $loads] <= 8 &&
        abs($x - $keeper_x) + abs($y - $keeper_y) <= $reach} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr shared [llength $loads]
    } else {
      set keeper $inst
      set keeper_net $net
      lassign [$inst getLocation] keeper_x keeper_y
      set shared [llength $loads]
      incr kept
    }
  }
  utl::info FLW 20 "[llength $ties] $master cells shared as $kept"
}

# PORT BUFFERS
# Every switching port gets its own buffer. buffer_ports leaves out inputs under case analysis,
# so the scan enable and test mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name input_$port
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement

# MACROS
# Every memory stays fixed where the floorplan put it, inside the core, on the manufacturing grid,
# and clear of every other memory.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $memories {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 10 "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 11 "[$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 12 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $memories {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 13 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every cell and memory pin on its supply net, and each net joined to the block's pins.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 14 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CONSTRAINED ENDPOINTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {![check_setup -unconstrained_endpoints -verbose]} {
  utl::error FLW 15 "unconstrained endpoints in functional mode"
}

write_db $build/3_place.odb
