# Views of the placed partition for the top: a timing model of one corner
# per session, since a second corner loaded gives every view the slow clock
# to output, and the LEF abstract once
source $::env(PLATFORM_TCL)
read_db $::env(ABSTRACT_ODB)
foreach lib $::env([string toupper $::env(ABSTRACT_CORNER)]_LIB_FILES) {
  read_liberty $lib
}

# The model takes its arcs from constraints without a driving cell, which
# write_timing_model would count into every arc
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib

if {$::env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
  source flow/abstract_outline.tcl
  obstruct_whole_outline $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
