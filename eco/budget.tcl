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
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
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
dict for {name now} $eco {
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  set was [dict get $base $name]
  if {[lindex $was 0] ne [lindex $now 0]} {
    incr resized
  }
  if {[lrange $was 1 end] ne [lrange $now 1 end]} {
    incr moved
  }
}
dict for {name was} $base {
  if {![dict exists $eco $name]} {
    incr removed
  }
}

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
