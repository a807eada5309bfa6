# Cells of a block that its threshold mix counts: the block's own standard
# cells, so not its macros or hardened partitions, and neither tap cells nor
# fill and decap cells (CORE SPACER in the kit). The flow fills gaps from a
# list that holds both thresholds' fill and decap cells, so counting them
# would move the share with the free area and not with the logic.
proc threshold_counted {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

# SLVT cells and all counted cells of a block, as a list
proc slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![threshold_counted $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
