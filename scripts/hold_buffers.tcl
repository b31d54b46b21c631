set database $::env(DATABASE)
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : ""}]
set before [expr {[info exists ::env(PRE_REPAIR)] ? $::env(PRE_REPAIR) : ""}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc open_block {path} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL"} {
    fail "$path holds no design"
  }
  return [[$db getChip] getBlock]
}

proc area {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# HOLD BUFFERS
# repair_timing names its hold buffers hold1, hold2 and so on, inside the scope of the pin that they
# drive (u_final/hold76151). A hold buffer is therefore a buffer or delay cell whose name ends in the
# prefix and a number, which leaves out registers such as hold_even[85]. With the database from just
# before hold repair, every buffer or delay cell that it lacks counts as well, which also catches
# buffers that an ECO placed by hand under another name.
set block [open_block $database]
set existing {}
if {$before ne ""} {
  foreach inst [[open_block $before] getInsts] {
    dict set existing [$inst getName] 1
  }
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [area $inst]}]
  set name [$inst getName]
  set is_buffer [regexp {^sg13g2_(buf|dlygate|dlyg)} [$master getName]]
  set named [regexp "^${prefix}\[0-9\]+\$" [lindex [split $name /] end]]
  if {$is_buffer && ($named || ($before ne "" && ![dict exists $existing $name]))} {
    set hold_area [expr {$hold_area + [area $inst]}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$cell_area <= 0} {
  fail "$database holds no standard cells"
}

# RESULT
# The base revision reports the share. The ECO revision sets HOLD_LIMIT, in percent of the
# standard-cell area without fill and macros.
set share [expr {100.0 * $hold_area / $cell_area}]
set figures [format "%d hold buffers, %.0f um2, %.2f%% of %.0f um2 of cells" $hold_count $hold_area $share $cell_area]
set stage [file rootname [file tail $database]]
if {[dict size $masters]} {
  puts "  by cell: [join [lmap {master count} $masters {string cat $master " " $count}] {, }]"
}
if {$limit eq ""} {
  puts "REPORT $stage: $figures (no limit set)"
} elseif {$share < $limit} {
  puts "PASS $stage: $figures, under $limit%"
} else {
  puts "FAIL $stage: $figures, not under $limit%"
  exit 1
}
