# Pin placement along the die edges, shared by both levels

# Port names for the patterns, in pattern order and buses in bit order
proc ports_matching {block patterns} {
  set entries {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    lappend entries [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
  }
  set entries [lsort -index 0 [lsort -integer -index 1 $entries]]
  set order {}
  foreach pattern $patterns {
    foreach entry $entries {
      set name [lindex $entry 2]
      if {[string match $pattern $name] && $name ni $order} {
        lappend order $name
      }
    }
  }
  return $order
}

# Power straps that run out to a die edge, as their grid defines them in
# the level's straps.tcl: a layer, then the width, spacing, pitch and offset
# of each pair of straps, offset from the core's edge to the first strap's
# centre. A pin on a track beside or under a strap's end cannot leave the
# edge on its own layer: seq-route-1's detailed route ended on 127
# violations, all between such pins and the straps' ends. The tracks within
# one track pitch of a strap pair are kept free of pins.
proc strap_keepouts {block layer_name} {
  if {![info exists ::straps] || ![dict exists $::straps $layer_name]} {
    return {}
  }
  dict with ::straps $layer_name {}
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  if {[$layer getDirection] eq "VERTICAL"} {
    set origin [$core xMin]
    set extent [$die xMax]
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set origin [$core yMin]
    set extent [$die yMax]
    set tracks [[$block findTrackGrid $layer] getGridY]
  }
  set margin [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set keepouts {}
  for {set centre [expr {$origin + round(1000 * $offset)}]} {$centre - 1000 * $width < $extent} {set centre [expr {$centre + round(1000 * $pitch)}]} {
    lappend keepouts [list [expr {$centre - round(500 * $width) - $margin}] [expr {$centre + round(1500 * $width + 1000 * $spacing) + $margin}]]
  }
  return $keepouts
}

# The level above's straps over this block, from the die's origin
proc overhead_keepouts {block layer_name} {
  if {![info exists ::overhead_straps] || ![dict exists $::overhead_straps $layer_name]} {
    return {}
  }
  dict with ::overhead_straps $layer_name {}
  set extent [[$block getDieArea] xMax]
  set keepouts {}
  for {set start [expr {round(1000 * ($from - $clearance))}]} {$start < $extent} {incr start [expr {round(1000 * $pitch)}]} {
    lappend keepouts [list $start [expr {$start + round(1000 * ($to - $from + 2 * $clearance))}]]
  }
  return $keepouts
}

# Tracks of a layer across an edge, in database units, from and to in
# microns, without those that a strap keeps
proc free_tracks {block layer_name edge from to} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] [expr {$edge in {left right} ? "getGridY" : "getGridX"}]]
  set keepouts [strap_keepouts $block $layer_name]
  if {$edge in {top bottom}} {
    lappend keepouts {*}[overhead_keepouts $block $layer_name]
  }
  set free {}
  foreach track $tracks {
    if {$track < 1000 * $from || $track > 1000 * $to} {
      continue
    }
    set kept 0
    foreach keepout $keepouts {
      if {$track > [lindex $keepout 0] && $track < [lindex $keepout 1]} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      lappend free $track
    }
  }
  return $free
}

# Spread pins evenly over a stretch of one edge, from and to in microns,
# taking the layers in turn. Each layer's pins spread over its free tracks
# and keep at least one free track between them.
proc place_edge_pins {block patterns edge from to layers} {
  set names [ports_matching $block $patterns]
  set count [llength $layers]
  for {set turn 0} {$turn < $count} {incr turn} {
    set layer_name [lindex $layers $turn]
    set own {}
    for {set index $turn} {$index < [llength $names]} {incr index $count} {
      lappend own [lindex $names $index]
    }
    if {![llength $own]} {
      continue
    }
    set free [free_tracks $block $layer_name $edge $from $to]
    if {[llength $free] < 2 * [llength $own]} {
      utl::error FLW 930 "[llength $own] pins from [lindex $own 0] do not fit the [llength $free] free $layer_name tracks from $from to $to um on the $edge edge"
    }
    set slots [expr {double([llength $free]) / [llength $own]}]
    set index 0
    foreach name $own {
      place_edge_pin $block $name $edge $layer_name [lindex $free [expr {int(($index + 0.5) * $slots)}]]
      incr index
    }
  }
}

# One pin on a die edge, at a position in database units along it
proc place_edge_pin {block name edge layer_name position} {
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set depth 200
  set wire [$layer getWidth]
  switch $edge {
    left   { set location [list 0 $position]; set size [list $depth $wire] }
    right  { set location [list [$die xMax] $position]; set size [list $depth $wire] }
    bottom { set location [list $position 0]; set size [list $wire $depth] }
    top    { set location [list $position [$die yMax]]; set size [list $wire $depth] }
  }
  place_pin -pin_name $name -layer $layer_name -location [lmap value $location {expr {$value / 1000.0}}] \
    -pin_size [lmap value $size {expr {$value / 1000.0}}] -force_to_die_boundary -placed_status
}

# Every port has its place
proc check_all_placed {block} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      utl::error FLW 931 "port [$bterm getName] has no place on an edge"
    }
  }
}
