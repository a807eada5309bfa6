# Trial case of run cluster-ir-1 for scripts/ir_drop.tcl (IR_CASE): the
# top's grid ripped up and built again from the power grid script named by
# IR_GRID_TCL, once per session. The trial grids were copies of
# flow/fsc_cluster/pdn.tcl with the M8, M9 and M7 lines changed as the run
# record lists. IR_SPLIT_PINS, if set, then cuts each supply pin shape of
# the partition's abstract into pieces of that many microns, each a pin
# shape of its own (split_pins.tcl).
if {![info exists ::cluster_ir_regrid_done]} {
  if {[info exists ::env(IR_GRID_TCL)]} {
    set ::env(MACRO_ROWS_HALO_X) 1.0
    set ::env(MACRO_ROWS_HALO_Y) 1.0
    pdngen -ripup
    source $::env(IR_GRID_TCL)
    pdngen
    # straps.tcl's dictionary would shadow the script's own array
    unset ::straps
  }
  if {[info exists ::env(IR_SPLIT_PINS)]} {
    source [file join [file dirname [info script]] split_pins.tcl]
  }
  set ::cluster_ir_regrid_done 1
}
