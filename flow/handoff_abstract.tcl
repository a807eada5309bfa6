# Abstract of the top for chip placement, and its signal ports for the
# hand-off's check
source flow/abstract_outline.tcl
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

set ports [open $::env(HANDOFF_PORTS) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    puts $ports [$bterm getName]
  }
}
close $ports

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
obstruct_whole_outline $::env(HANDOFF_LEF)
