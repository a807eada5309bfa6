# Padding for the south lane port buffers ahead of detailed placement
#
# The output buffers of the south lane ports toggle every cycle in the
# virus workload, and packed into the bottom rows they overload those rails
# (seq-ir-1). Sixteen sites each side spread them over the band's first
# dozen rows.
set block [ord::get_db_block]
set south_limit [expr {[$block micronsToDbu 1.0]}]
set padded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] > $south_limit} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend padded [$inst getName]
    }
  }
}
if {![llength $padded]} {
  utl::error FLW 730 "no south lane port buffer found to pad"
}
set_placement_padding -instances [get_cells $padded] -left 16 -right 16
utl::info FLW 731 "[llength $padded] south lane port buffers padded by 16 sites each side"
