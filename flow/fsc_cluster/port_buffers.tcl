# Port buffers, and fences that keep port logic off the partitions. A north
# partition's lane buffer would otherwise sit halfway along its link, over
# the south partition, and other port logic over the partitions, where no row is.
# The fences are placed here, before the rest of the top is spread over the
# spine and kept out of the row channel.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# Supplies of the new buffers, before the lane buffers are marked do not
# touch, which global_connect would skip
global_connect
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_strip 8.0
set keep_out 1.0

proc fence {block name box {type EXCLUSIVE}} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType $type
  return [odb::dbGroup_create $region $name]
}

# Lane and shaded port buffers in the south strip
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_top [expr {[$core yMin] + int(floor(double(round(1000 * ($south_strip - $keep_out)) - [$core yMin]) / $row_height)) * $row_height}]
set strip [fence $block south_strip [list [$core xMin] [$core yMin] [$core xMax] $strip_top]]

# Texture port registers in the east strip, beside their pins. The strip's
# stretch is the pins' 80 um and 20 um more at each end.
# Its edges lie on the site and row grid, or the legalizer puts cells a
# fraction of a site outside it.
set east_column [[$block findInst u_seq1] getBBox]
set channel_middle [expr {([$east_column yMin] + [[[$block findInst u_seq3] getBBox] yMax]) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set west [expr {[$core xMin] + int(ceil(double([$east_column xMax] + round(1000 * $keep_out) - [$core xMin]) / $site_width)) * $site_width}]
set south [expr {[$core yMin] + int(ceil(double($channel_middle - 60000 - [$core yMin]) / $row_height)) * $row_height}]
set north [expr {[$core yMin] + int(floor(double($channel_middle + 60000 - [$core yMin]) / $row_height)) * $row_height}]
set texture_port [fence $block texture_port [list $west $south [$core xMax] $north]]

# A lane link is one wire from the partition pin to its port buffer, with
# no repeater, as the partition's lane budget assumes. The links of the
# north partitions cross the south partition, about 170 um, so their input
# buffers are BUFx16f (cluster-place-3): behind a BUFx4 the lane result's
# control bits arrived 59 ps late.
set fenced 0
set strengthened 0
set long_link_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
proc drives_north_partition {inst} {
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    return 0
  }
  foreach term [[$output getNet] getITerms] {
    if {[[$term getInst] getName] in {u_seq0 u_seq1}} {
      return 1
    }
  }
  return 0
}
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
    }
    if {[string match tex_* $name]} {
      $texture_port addInst $inst
      incr fenced
    }
    if {[string match lane* $name] && [$port getIoType] eq "INPUT" && [drives_north_partition $inst]} {
      $inst swapMaster $long_link_buffer
      incr strengthened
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
    $texture_port addInst $inst
    incr fenced
  }
}
utl::info FLW 970 "cells fenced off the partitions: $fenced"
utl::info FLW 971 "north lane input buffers made BUFx16f: $strengthened"

# Router end of the texture links in the row channel's mouth, between the
# east banks and the east column: the request registers with the inverters
# behind them (the scan flop has only an inverted output) and the return
# registers. Left free, they sat halfway along their links in the channel,
# and their fanout to the partitions doubled back through it. With the
# channel closed they were stranded over the partitions, and fenced beside
# the mouth, in front of the banks, they left four times the overflow of
# global routing (cluster-route-1).
set west_column [[$block findInst u_seq0] getBBox]
set channel_south [[[$block findInst u_seq2] getBBox] yMax]
set channel_north [$west_column yMin]
set banks_east [$west_column xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match u_seq* [$inst getName]]} {
    set banks_east [expr {max($banks_east, [[$inst getBBox] xMax])}]
  }
}
set mouth_west [expr {[$core xMin] + int(ceil(double($banks_east + round(1000 * $keep_out) - [$core xMin]) / $site_width)) * $site_width}]
set mouth_east [expr {[$core xMin] + int(floor(double([$east_column xMin] - [$core xMin]) / $site_width)) * $site_width}]
set mouth_south [expr {[$core yMin] + int(ceil(double($channel_south - [$core yMin]) / $row_height)) * $row_height}]
set mouth_north [expr {[$core yMin] + int(floor(double($channel_north - [$core yMin]) / $row_height)) * $row_height}]
set router_link [fence $block texture_router_link [list $mouth_west $mouth_south $mouth_east $mouth_north]]
proc reaches_texture_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[string match u_texture_port/* [[$term getInst] getName]]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![string match u_texture_router/* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [reaches_texture_port [[$inst findITerm D] getNet]]} {
    $router_link addInst $inst
  } elseif {[string match INV* $master] && [reaches_texture_port [[$inst findITerm Y] getNet]]} {
    $router_link addInst $inst
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
      $router_link addInst [$driver getInst]
    }
  }
}
utl::info FLW 973 "texture link registers and inverters at the row channel's mouth: [llength [$router_link getInsts]]"

# The fences are placed first and legalized, and their cells stay fixed in
# the flow's global placement of the rest, behind blockages of the fences'
# size. The global placer counts every placement blockage against every
# fence as well, and with the blockages below the fences read a negative
# free area and diverged (cluster-route-0). The hook after global placement
# gives the fences back their cells (restore_fences).
global_placement -density $::env(PLACE_DENSITY) {*}$::env(GLOBAL_PLACEMENT_ARGS)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
set ::fences {}
set blockages {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set cells [$group getInsts]
  foreach inst $cells {
    $inst setPlacementStatus FIRM
    $group removeInst $inst
  }
  set boxes {}
  foreach box [$region getBoundaries] {
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend boxes $bounds
    lappend blockages [odb::dbBlockage_create $block {*}$bounds]
  }
  lappend ::fences [list [$region getName] [$region getRegionType] $boxes $cells]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
set ::fence_blockages $blockages

proc restore_fences {} {
  set block [ord::get_db_block]
  foreach blockage [concat $::fence_blockages [list $::spine_blockage $::channel_east]] {
    odb::dbBlockage_destroy $blockage
  }
  foreach fence $::fences {
    lassign $fence name type boxes cells
    set region [odb::dbRegion_create $block $name]
    foreach bounds $boxes {
      odb::dbBox_create $region {*}$bounds
    }
    $region setRegionType $type
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
      $inst setPlacementStatus PLACED
      $group addInst $inst
    }
  }
}

# Row channel, kept free of cells from the west edge to the texture port
# but for the router's end of the links. It carries the texture links on M4
# and M6 and the north lane links on M7, and the cells that the placer drew
# into it took the tracks that those links need (cluster-route-1). After
# global placement the stretch beside the east column opens again for the
# links' repeaters: kept out, they were legalized at the channel's ends,
# and global routing sent a third of the links along the south strip.
odb::dbBlockage_create $block [$core xMin] $channel_south $mouth_west $channel_north
set ::channel_east [odb::dbBlockage_create $block $mouth_east $channel_south $west $channel_north]

# Taps and row ends under the first blockage go, or the placement check
# counts them as cells outside the rows
set taps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set type [[$inst getMaster] getType]
  if {($type eq "CORE_WELLTAP" || [string match ENDCAP* $type]) && [$box yMax] > $channel_south &&
      [$box yMin] < $channel_north && [$box xMin] < $mouth_west} {
    lappend taps $inst
  }
}
foreach inst $taps {
  odb::dbInst_destroy $inst
}
utl::info FLW 972 "row channel taps removed: [llength $taps]"

# Spine logic spread over the spine. Its cells fill about 13% of the
# spine's rows, and at the flow's density the placer packed them into a band
# a third of the spine wide, where global routing ran out of horizontal
# tracks. A soft blockage leaves the global placer a share of every bin
# that brings the spine's interior down to spine_density. The link
# registers beside the partition pins keep the flow's density in a margin
# on each side, since at the interior's density they were the overfull
# bins (0.3 to 0.4 of each 5 um square along both edges).
set spine_density 0.25
set spine_margin 8000
set ::spine_blockage [odb::dbBlockage_create $block [expr {[$west_column xMax] + $spine_margin}] $strip_top \
  [expr {[$east_column xMin] - $spine_margin}] [$core yMax]]
$::spine_blockage setSoft
$::spine_blockage setMaxDensity [expr {100.0 * $spine_density / $::env(PLACE_DENSITY)}]
