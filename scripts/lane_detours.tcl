# Lane links of the top that run along the row channel or the south strip
#
# A lane link joins a partition pin and its port buffer, which stand within
# a micron of each other in x, so any horizontal run is a detour. For every
# net between a partition lane pin and a buffer, the horizontal length of
# its global route guides (or of its wires, on a routed database) is summed;
# a link with more than DETOUR_LIMIT um of it counts as a detour.
read_db $::env(DETOUR_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {[info exists ::env(DETOUR_LIMIT)] ? $::env(DETOUR_LIMIT) : 60.0}]
set source [expr {[info exists ::env(DETOUR_SOURCE)] ? $::env(DETOUR_SOURCE) : "guides"}]

proc horizontal_length {net} {
  set total 0
  if {$::source eq "guides"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$width > $height} {
        incr total $width
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [$shape getDX] > [$shape getDY]} {
          incr total [$shape getDX]
        }
      }
    }
  }
  return [expr {double($total) / $::units}]
}

set links 0
set unrouted 0
set detours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fsc_seq"} {
    continue
  }
  foreach term [$inst getITerms] {
    if {![string match lane* [[$term getMTerm] getName]]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    incr links
    set length [horizontal_length $net]
    if {$length == 0 && (($source eq "guides" && [llength [$net getGuides]] == 0) || ($source ne "guides" && [$net getWire] eq "NULL"))} {
      incr unrouted
      continue
    }
    if {$length > $limit} {
      lappend detours [list $length [$net getName] [$inst getName] [[$term getMTerm] getName]]
    }
  }
}
if {$links == 0} {
  error "no lane link found in $::env(DETOUR_ODB)"
}
if {$unrouted > 0} {
  error "$unrouted of $links lane links have no $source"
}
set detours [lsort -real -decreasing -index 0 $detours]
set total 0.0
foreach detour $detours {
  set total [expr {$total + [lindex $detour 0]}]
}
foreach detour [lrange $detours 0 19] {
  lassign $detour length name inst pin
  puts [format "DETOUR %-20s %-8s %-32s %.1f um" $name $inst $pin $length]
}
puts [format "DETOURS %s links=%d over_%g_um=%d horizontal_um=%.0f" $source $links $limit [llength $detours] $total]
