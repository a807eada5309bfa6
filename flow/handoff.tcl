# One level at one corner for the hand-off: its timing model, or the
# constraints of a mode as OpenSTA reads them on the layout
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}

# Extracted parasitics, or for a trial on an earlier stage the wires
# estimated from placement. They come before the constraints, so that the
# port budgets find the mean clock arrival of the tree.
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Timing model. With a second corner loaded every view would take the slow
# clock to output, so each corner has a session of its own.
if {[info exists ::env(HANDOFF_MODEL)]} {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(HANDOFF_LIBRARY_NAME) $::env(HANDOFF_MODEL)
}

# The mode's constraints with every port budget resolved to its reference
# register, so that the file needs no Tcl of the sign-off installation
if {[info exists ::env(HANDOFF_WRITE_SDC)]} {
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_WRITE_SDC)
}
