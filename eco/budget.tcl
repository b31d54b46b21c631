set base_path $::env(BASE)
set eco_path $::env(DATABASE)
set added_limit [expr {[info exists ::env(ADDED_LIMIT)] ? $::env(ADDED_LIMIT) : 3.0}]
set moved_limit [expr {[info exists ::env(MOVED_LIMIT)] ? $::env(MOVED_LIMIT) : 2.0}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Cells by name, fill left out, with master, place and orientation.
proc read_cells {path} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL"} {
    fail "$path holds no design"
  }
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$master isBlock]]
  }
  if {[dict size $cells] == 0} {
    fail "$path holds no cells"
  }
  return $cells
}

set base [read_cells $base_path]
set eco [read_cells $eco_path]

# COUNTS
# A cell is added if the base lacks its name, and moved if its place or orientation changed, whether
# or not it was also resized.
set added 0
set removed 0
set resized 0
set moved 0
set macro_changes {}
dict for {name now} $eco {
  if {![dict exists $base $name]} {
    incr added
    if {[lindex $now 4]} {
      lappend macro_changes "$name added"
    }
    continue
  }
  set was [dict get $base $name]
  if {[lindex $was 0] ne [lindex $now 0]} {
    incr resized
  }
  if {[lrange $was 1 3] ne [lrange $now 1 3]} {
    incr moved
  }
  if {[lindex $was 4] && $was ne $now} {
    lappend macro_changes "$name from [lrange $was 0 3] to [lrange $now 0 3]"
  }
}
dict for {name was} $base {
  if {![dict exists $eco $name]} {
    incr removed
    if {[lindex $was 4]} {
      lappend macro_changes "$name removed"
    }
  }
}

# FROZEN MACROS
# Sign-off's frozen check has no item for macros, so their master, place and orientation are compared
# here.
set macro_count [llength [lmap {name cell} $base {if {[lindex $cell 4]} {set name} else continue}]]
if {$macro_count == 0} {
  fail "$base_path holds no macro"
}
if {[llength $macro_changes]} {
  fail "[llength $macro_changes] of $macro_count macros changed: [join $macro_changes {; }]"
}
puts "PASS $macro_count macros unchanged in master, place and orientation"

# RESULT
set count [dict size $base]
set added_pct [expr {100.0 * $added / $count}]
set moved_pct [expr {100.0 * $moved / $count}]
set figures [format "%d cells added (%.2f%%), %d moved (%.2f%%), %d resized, %d removed, against %d base cells" \
  $added $added_pct $moved $moved_pct $resized $removed $count]
if {$added_pct > $added_limit || $moved_pct > $moved_limit} {
  fail "$figures; limits $added_limit% added and $moved_limit% moved"
}
puts "PASS $figures; limits $added_limit% added and $moved_limit% moved"
