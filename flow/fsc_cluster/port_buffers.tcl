# Port buffers, and fences that keep port logic off the partitions. A north
# partition's lane buffer would otherwise sit halfway along its link, over
# the south partition, and the texture port registers over the east
# partitions beside their pins, where no row is.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_strip 8.0
set keep_out 1.0

proc fence {block name box} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  return [odb::dbGroup_create $region $name]
}

# Lane and shaded port buffers in the south strip
set strip [fence $block south_strip [list [$core xMin] [$core yMin] [$core xMax] [expr {round(1000 * ($south_strip - $keep_out))}]]]

# Texture port in the row channel east of the spine
set east_column [[$block findInst u_seq3] getBBox]
set channel [fence $block texture_port [list [$east_column xMin] [expr {[$east_column yMax] + round(1000 * $keep_out)}] \
  [$core xMax] [expr {[[[$block findInst u_seq1] getBBox] yMin] - round(1000 * $keep_out)}]]]

# A lane link is one wire from the partition pin to its port buffer, a
# BUFx4, with no repeater, as the partition's lane budget assumes
set fenced 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if {$net eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match lane* $name] || [string match shade_* $name]} {
      $strip addInst $inst
      incr fenced
    } elseif {[string match tex_* $name]} {
      $channel addInst $inst
      incr fenced
    }
    if {[string match lane* $name]} {
      $inst setDoNotTouch 1
      foreach buffer_term [$inst getITerms] {
        if {[$buffer_term getSigType] eq "SIGNAL" && [$buffer_term getNet] ne "NULL"} {
          [$buffer_term getNet] setDoNotTouch 1
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_texture_port/* [$inst getName]]} {
    $channel addInst $inst
    incr fenced
  }
}
utl::info FLW 970 "cells fenced off the partitions: $fenced"
