# Top ECO, inside the incremental global route (ECO_REPAIR_TCL of
# flow/route_hooks/eco.tcl): clock buffers on the ring_clk tree's long
# leaf wires.
#
# The ring_clk tree has four leaf buffers for the registers of the ring
# node copies and the reset synchronizer, which stand beside the partitions
# they feed. In cluster-route-9 a leaf wire ran 124 um to its farthest
# load, and a placement buffer (max_length8754) drove one distribution
# register 112 um away: sign-off read 141.4 ps of clock slew at TT at that
# register's clock pin and 96.5 ps at the buffer's input, against 60 ps.
# Each load farther than ECO_CLOCK_REACH from its driver, with the loads
# within 30 um of it, gets a buffer on the way toward them, at the reach;
# the pass repeats on the new nets until every load is within reach. The
# clk tree is left as it is: its longest leaf wire read 37.5 ps (60 um),
# and a buffer there would add to the flat insertion, 593.7 ps against
# 595 ps.
set eco_clock_reach 40.0
set eco_clock_group 30.0
set eco_clock_buffer BUFx12_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nets of a clock's tree below its port, through buffers and inverters
proc eco_clock_tree_nets {block port} {
  set net [[$block findBTerm $port] getNet]
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
        continue
      }
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc eco_clock_xy {term dbu} {
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set eco_clock_inserted 0
for {set round 1} {$round <= 6} {incr round} {
  set inserted 0
  foreach net [eco_clock_tree_nets $block ring_clk] {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      continue
    }
    # Leaf nets only: those with a register's clock pin among their loads.
    # The trunks to the partitions' clock pins are the top's own design
    # (partition_clocks.tcl) and stay as they are.
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![[[$term getInst] getMaster] isBlock] && [[$term getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {!$leaf} {
      continue
    }
    lassign [eco_clock_xy $driver $dbu] dx dy
    set far {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![[[$term getInst] getMaster] isBlock]} {
        lassign [eco_clock_xy $term $dbu] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $eco_clock_reach} {
          lappend far [list $term $x $y $distance]
        }
      }
    }
    if {![llength $far]} {
      continue
    }
    lassign [lindex [lsort -real -decreasing -index 3 $far] 0] farthest fx fy
    set group {}
    set sx 0.0
    set sy 0.0
    foreach entry $far {
      lassign $entry term x y
      if {abs($x - $fx) + abs($y - $fy) <= $eco_clock_group} {
        lappend group [sta::find_pin [$term getName]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    set span [expr {abs($cx - $dx) + abs($cy - $dy)}]
    # The buffer stands at 85% of the reach, so that its own input is within it
    set share [expr {$span > $eco_clock_reach ? 0.85 * $eco_clock_reach / $span : 1.0}]
    set bx [expr {$dx + ($cx - $dx) * $share}]
    set by [expr {$dy + ($cy - $dy) * $share}]
    set name "ring_clk_leaf_[incr eco_clock_inserted]"
    insert_buffer -buffer_cell $eco_clock_buffer -net [$net getName] -load_pins $group \
      -location [list $bx $by] -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the names that it is given: the
    # new buffer is the driver of the loads' new net
    set inst ""
    foreach term [[$farthest getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set inst [$term getInst]
      }
    }
    set name [$inst getName]
    utl::info FLW 981 "ECO clock leaf: $name on [$net getName] at ([format %.2f $bx], [format %.2f $by]) um,\
      placed at [$inst getLocation], [llength $group] loads at [format %.1f $span] um"
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
if {$inserted} {
  error "ECO clock leaves: loads still beyond $eco_clock_reach um after $round rounds."
}
utl::info FLW 982 "ECO clock leaves: $eco_clock_inserted buffers on the ring_clk tree."
