# Views of the routed partition for the top, one corner per session: a
# timing model from its extracted parasitics with the clock tree
# propagated, and the LEF abstract once
source $::env(PLATFORM_TCL)
read_db $::env(VIEWS_ODB)
foreach lib $::env([string toupper $::env(VIEWS_CORNER)]_LIB_FILES) {
  read_liberty $lib
}

# The parasitics come first, so that the port budgets find the mean clock
# arrival of the routed tree. Views of the globally routed partition, which
# let the top start before detailed routing ends, take the wires from the
# global router's guides instead.
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEWS_CORNER) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEWS_CORNER).lib

if {$::env(VIEWS_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  source flow/abstract_outline.tcl
  obstruct_whole_outline $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
