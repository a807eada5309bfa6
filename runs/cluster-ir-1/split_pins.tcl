# Trial of run cluster-ir-1: the partition abstract's VDD and VSS pin shapes
# (full-width M6 straps) cut into pieces of IR_SPLIT_PINS microns, each added
# as a pin shape of its own. The solver puts one terminal node at the centre
# of each pin shape and joins them all to the instance's node, so the
# partition's current then enters the top's grid wherever an M7 strap lands
# on a piece, as if the partition's own grid were ideal, where with whole
# straps it enters at the middle of each strap.
set piece [expr {round(1000 * $::env(IR_SPLIT_PINS))}]
set master [[ord::get_db] findMaster fsc_seq]
set added 0
foreach name {VDD VSS} {
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      for {set x [$box xMin]} {$x + $piece <= [$box xMax]} {incr x $piece} {
        odb::dbBox_create $mpin $layer $x [$box yMin] [expr {$x + $piece}] [$box yMax]
        incr added
      }
    }
  }
}
puts "split_pins: $added pin pieces of $::env(IR_SPLIT_PINS) um added to fsc_seq's VDD and VSS"
