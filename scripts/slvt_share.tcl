# SLVT share of each level's own cells, from its database
source [file join [file dirname [info script]] threshold_cells.tcl]

set limit $::env(SLVT_LIMIT)
set failures 0
set levels 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}

foreach {level path} $::env(SLVT_DATABASES) {
  incr levels
  if {![file readable $path]} {
    fail "SLVT $level database $path is missing"
    continue
  }

  # Each level in a database of its own, so that one session reads both
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message] || [$database getChip] eq "NULL"} {
    fail "SLVT $level database $path is unreadable: $message"
    continue
  }
  set block [[$database getChip] getBlock]

  # A planted case changes the block in memory only
  if {[info exists ::env(SLVT_CASE)] && $::env(SLVT_CASE) ne ""} {
    source $::env(SLVT_CASE)
  }

  lassign [slvt_count $block] slvt cells
  if {$cells == 0} {
    fail "SLVT $level no standard cell counted in $path"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "SLVT %s %d of %d cells %.1f%% limit %s%%" $level $slvt $cells $share $limit]
    if {$share > $limit} {
      fail [format "SLVT %s share %.1f%% is over %s%%" $level $share $limit]
    }
  }
  odb::dbDatabase_destroy $database
}

if {$levels == 0} {
  fail "SLVT no database given"
}
if {$failures > 0} {
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
