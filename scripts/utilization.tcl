set databases $::env(DATABASES)
set failed 0

# The floorplan is sized for 53% of the core. Half a point covers rounding of the outline to the
# placement grid, and another point small changes of the RTL until the outline is fixed.
set target 53.0
set tolerance 1.5

proc microns {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# Standard cells and macros over the core box. Filler cells are left out, since they only
# occupy what no cell needs.
proc utilization {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  set block [$chip getBlock]
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  if {$core_area <= 0} {
    error "$path has no core area"
  }
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  odb::dbDatabase_destroy $db
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area]
}

# STAGES
set floorplan ""
foreach path $databases {
  set stage [file rootname [file tail $path]]
  if {![file exists $path]} {
    puts "FAIL $stage: $path does not exist"
    incr failed
    continue
  }
  if {[catch {utilization $path} result]} {
    puts "FAIL $stage: $result"
    incr failed
    continue
  }
  lassign $result percent cells macros core_area
  set figures [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $percent $cells $macros $core_area]

  # The floorplan is held to the target. Later stages only add cells, so their figure is reported
  # with its growth.
  if {[string match 2_floorplan* $stage]} {
    set floorplan $percent
    set floorplan_core $core_area
    if {abs($percent - $target) <= $tolerance} {
      puts "PASS $stage: utilization $figures, target $target +- $tolerance"
    } else {
      puts "FAIL $stage: utilization $figures, target $target +- $tolerance"
      incr failed
    }
  } elseif {$floorplan ne ""} {
    puts [format "REPORT %s: utilization %s, %+.2f points from the floorplan" $stage $figures [expr {$percent - $floorplan}]]

    # A stage on another outline comes from another run of the floorplan.
    if {abs($core_area - $floorplan_core) > 1.0} {
      puts [format "NOTE %s: core of %.0f um2, not the floorplan's %.0f um2" $stage $core_area $floorplan_core]
    }
  } else {
    puts "REPORT $stage: utilization $figures"
  }
}

if {$floorplan eq ""} {
  puts "FAIL no floorplan database among '$databases', where the target applies"
  incr failed
}
if {$failed} {
  puts "utilization: $failed failed"
  exit 1
}
puts "utilization: [llength $databases] databases read"
