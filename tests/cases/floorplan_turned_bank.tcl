# Fault for the floorplan check: the north-west bank turned to R0, so that
# its pins face the partition's west edge instead of the column
set block [ord::get_db_block]
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $inst : [continue]}}]
set west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] 0]
$west setPlacementStatus PLACED
$west setOrient R0
$west setPlacementStatus FIRM
