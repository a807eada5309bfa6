# Partitions and instruction store of fsc_cluster
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set halo $::env(MACRO_ROWS_HALO_X)

# Margins around the partitions: the die edges, the row channel between the
# rows, the south strip for the lane and shaded port buffers, and the east
# strip for the texture port registers beside their pins
set edge_margin 2.0
set row_channel 12.0
set south_strip 8.0
set east_strip 8.048

proc instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "no instance $name"
  }
  return $inst
}

# Partitions: the west column R0, the east column mirrored so that both
# face the spine with their spine-side edge
set master [[instance $block u_seq0] getMaster]
set partition_width [expr {[$master getWidth] / 1000.0}]
set partition_height [expr {[$master getHeight] / 1000.0}]
set west_x $edge_margin
set east_x [expr {$width - $east_strip - $partition_width}]
set south_y $south_strip
set north_y [expr {$south_strip + $partition_height + $row_channel}]
foreach {name x y orientation} [list u_seq0 $west_x $north_y R0 u_seq1 $east_x $north_y MY \
                                     u_seq2 $west_x $south_y R0 u_seq3 $east_x $south_y MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Instruction store in the middle of the spine, two banks on each side of
# the fetch crossbar with their pin edges facing it
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
if {[llength $banks] != 4} {
  utl::error FLW 951 "expected 4 instruction store banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set spine_west [expr {$edge_margin + $partition_width}]
set spine_east $east_x

# The banks stand 20 um off the partitions, beside the row channel. In
# front of them lie the south partitions' quad intake pins and the north
# partitions' shaded result pins, whose link registers need about 5 um of
# rows at the flow's density; against the partitions the banks had left
# them none, and the placer stacked them over the banks. Across the row
# channel's mouth a bank leaves only M6 free, and there the texture links
# had too few tracks and detoured along the south strip (cluster-route-1).
# The crossbar keeps 20 um between the pairs.
set bank_offset 20.15
set left_x [expr {$spine_west + $bank_offset}]
set right_x [expr {$spine_east - $bank_offset - $bank_width}]
set upper_y $north_y
set lower_y [expr {$south_y + $partition_height - $bank_height}]
foreach inst $banks x [list $left_x $right_x $left_x $right_x] y [list $upper_y $upper_y $lower_y $lower_y] \
  orientation {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
