# Register banks and return queue of fsc_seq
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.270
set halo $::env(MACRO_ROWS_HALO_X)

# Bank pairs face a column that holds the bank registers, the crossbar and
# the write-back muxes. Macros keep two halos from the core edge and from
# each other.
set column_width 44.0
set bank_gap [expr {2 * $halo}]
set queue_channel 10.0
set queue_gap [expr {2 * $halo}]

# Grid points at or beyond a position, so that gaps never shrink
proc grid_above {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc grid_below {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set banks [macros_of $block fakeram7_64x256]
set queues [macros_of $block fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $queues] != 4} {
  utl::error FLW 901 "expected 4 banks and 4 return queue macros, found [llength $banks] and [llength $queues]"
}

# Banks 0 and 1 in the upper row, 2 and 3 below. The left pair is mirrored
# so that every bank's pin edge faces the column.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set left_x [grid_above [expr {[$core xMin] / 1000.0 + 2 * $halo}] $site_width]
set right_x [grid_above [expr {$left_x + $bank_width + $column_width}] $site_width]
set upper_y [grid_below [expr {[$core yMax] / 1000.0 - 2 * $halo - $bank_height}] $row_height]
set lower_y [grid_below [expr {$upper_y - $bank_gap - $bank_height}] $row_height]
foreach inst $banks x [list $left_x $right_x $left_x $right_x] y [list $upper_y $upper_y $lower_y $lower_y] \
  orientation {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Return queue in one column east of the right banks, pins facing them
# across a channel, from the north edge down in slice order.
set queue_master [[lindex $queues 0] getMaster]
set queue_height [expr {[$queue_master getHeight] / 1000.0}]
set queue_x [grid_above [expr {$right_x + $bank_width + $queue_channel}] $site_width]
set queue_y [grid_below [expr {[$core yMax] / 1000.0 - 2 * $halo - $queue_height}] $row_height]
foreach inst $queues {
  place_macro -macro_name [$inst getName] -location [list $queue_x $queue_y] -orientation R0
  set queue_y [grid_below [expr {$queue_y - $queue_gap - $queue_height}] $row_height]
}
