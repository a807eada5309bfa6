# Obstructions of a partition's abstract over its whole outline.
#
# write_abstract_lef -bloat_occupied_layers covers each layer up to the
# extent of its shapes, which differs between the placed and the routed
# partition (y up to 155.003 um placed and 155.219 um routed, of 155.25):
# the top was laid out on the placed abstract, and sign-off's macros check
# read the routed one as a different LEF (cluster-route-4 and -5), with a
# sliver along each partition's north edge left open to the top's router.
# Every obstruction rectangle becomes the whole outline, so that both
# abstracts block the same area and the router keeps out of the sliver.
proc obstruct_whole_outline {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set size ""
  set in_obs 0
  set out {}
  set changed 0
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set size [list $width $height]
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      if {$size eq ""} {
        error "obstruct_whole_outline: no SIZE before OBS in $path"
      }
      set line "${indent}RECT  0 0 [lindex $size 0] [lindex $size 1] ;"
      incr changed
    }
    lappend out $line
  }
  if {$changed == 0} {
    error "obstruct_whole_outline: no obstruction found in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "obstruct_whole_outline: $changed obstruction rectangles set to the outline in $path"
}
