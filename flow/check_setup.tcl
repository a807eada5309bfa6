# Checks after global placement: constraints, macros and supplies. Any
# finding fails the flow.
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set findings 0

# Every name that the mode's constraints give matches an object
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    incr findings
  }
}

# Every endpoint constrained, every register clocked, no loop. In shift
# mode OpenSTA stops the clock at every gate whose test enable is held at 1,
# so there only the names are checked and sign-off times the rest.
if {![info exists ::env(CHECK_NAMES_ONLY)]} {
  utl::redirectStringBegin
  check_setup -verbose
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    incr findings
  }
}

# Macros fixed inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 940 "macro $name is not fixed ([$inst getPlacementStatus])"
    incr findings
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 941 "macro $name lies outside the core"
    incr findings
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    utl::warn FLW 942 "macro $name is off the manufacturing grid"
    incr findings
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0 &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::warn FLW 943 "macros $name and [$other getName] overlap"
      incr findings
    }
  }
}

# Every supply pin on its supply net, and each grid in one piece with the
# macros and taps that it feeds
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$term getNet] eq "NULL" || [[$term getNet] getSigType] ne $type)} {
      utl::warn FLW 944 "[$inst getName]/[[$term getMTerm] getName] is on no $type net"
      incr findings
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning}]} {
      incr findings
    }
  }
}

if {$findings > 0} {
  utl::error FLW 945 "$findings findings in the setup check of [file tail $::env(CHECK_SDC)]"
}
utl::info FLW 946 "setup check of [file tail $::env(CHECK_SDC)] is clean"
