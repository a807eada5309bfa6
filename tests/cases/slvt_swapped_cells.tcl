# Fault for the SLVT share: LVT cells swapped to their SLVT twins, in the
# database's order, until 40% of the counted cells are SLVT
set database [$block getDataBase]
lassign [slvt_count $block] swapped_slvt swapped_cells
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped_slvt >= 0.4 * $swapped_cells} {
    break
  }
  set master [$inst getMaster]
  if {![threshold_counted $master] || ![string match *_L [$master getName]]} {
    continue
  }
  set twin [$database findMaster [string range [$master getName] 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped_slvt
    incr swapped
  }
}
puts "slvt_swapped_cells: $swapped cells of $level swapped to SLVT"
