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

# Spread pins evenly over a stretch of one edge, from and to in microns,
# taking the layers in turn. Pins of one layer keep at least one free track
# between them.
proc place_edge_pins {block patterns edge from to layers} {
  set names [ports_matching $block $patterns]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set along_y [expr {$edge in {left right}}]
  set start [expr {1000 * $from}]
  set step [expr {1000.0 * ($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set tracks [[$block findTrackGrid $layer] [expr {$along_y ? "getGridY" : "getGridX"}]]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    if {[llength $layers] * $step < 2 * $pitch} {
      utl::error FLW 930 "[llength $names] pins from [lindex $names 0] do not fit [lindex $layers 0] to [lindex $layers end] on the $edge edge"
    }
    set position [expr {$origin + round(($start + ($index + 0.5) * $step - $origin) / $pitch) * $pitch}]
    place_edge_pin $block $name $edge [$layer getName] $position
    incr index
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
