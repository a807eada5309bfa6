# Power grid of fsc_cluster: M8 and M9 under the bumps, M7 down to the
# partitions' M6 straps, and the rows and the instruction store of the spine

source flow/fsc_cluster/straps.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows of the spine, channels and south strip
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_args M5]
add_pdn_stripe -grid core -layer M6 {*}[strap_args M6]

# Upper straps: M7 at the partitions' M6 pitch; M8 and M9, which carry only
# power, covered with VSS and VDD straps in turn. Release 1.0 had 1.6 um
# pairs every 25 um (6% of each layer per net), and the drop from the bumps
# to each partition's pins was 6.2% at 1.25 times the virus power, 2.5
# times the top's share (cluster-ir-1). The kit allows at most 2.0 um of M8
# and M9, and 1.0 um of space beside straps over 1.0 um wide, so narrow
# straps hold the most metal: 0.432 um with 0.048 um between, 45% of each
# layer per net. The first pair stays centred on the bump pattern's origin.
add_pdn_stripe -grid core -layer M7 {*}[strap_args M7]
add_pdn_stripe -grid core -layer M8 {*}[strap_args M8]
add_pdn_stripe -grid core -layer M9 {*}[strap_args M9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the M6 to M7 cuts 34 nm apart and the M8 to M9 cuts too close
# for the rule deck, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the top's M7 straps land on their M6 pins. Over the north
# partitions the pairs stand every 5.4 um, twice as often as in the spine,
# on the same pattern as the core's: the drop that the solver gives at a
# partition is mostly the way along its M6 pins from their middle, where
# it draws the partition's current, to the nearest M7 pair (cluster-ir-1),
# and twice the pairs took u_seq0's from 2.10% to 1.32% at 1.25 times the
# virus power. The pairs added lie over the partition only: its lane pins
# keep clear of the core's pairs, where the lane links leave them in the
# row channel. Over the south partitions M7 carries the north partitions'
# lane links, each straight over its pin, and the added pairs there sent 200
# of them 60 um or more along the row channel (cluster-route-8's first
# global route), so the south partitions keep the core's pairs. A macro
# grid's straps stay inside the instance and count their offset from its
# lower left corner, so each placement of a north partition gets a grid of
# its own.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
dict with ::straps M7 {}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $units}]
set die_middle [expr {([[[ord::get_db_block] getDieArea] yMin] + [[[ord::get_db_block] getDieArea] yMax]) / 2}]
set partition_pitch [expr {$pitch / 2}]
set north_grids {}
set south {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fsc_seq"} {
    continue
  }
  if {[[$inst getBBox] yMin] < $die_middle} {
    lappend south [$inst getName]
    continue
  }
  set left [expr {double([[$inst getBBox] xMin]) / $units}]
  set first [expr {$core_left + $offset - $left}]
  set first [format %.3f [expr {$first - floor($first / $partition_pitch) * $partition_pitch}]]
  dict lappend north_grids $first [$inst getName]
}
set grid_index 0
dict for {first names} $north_grids {
  set grid partitions_north_[incr grid_index]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $names -halo $halo
  add_pdn_stripe -grid $grid -layer M7 -width $width -spacing $spacing -pitch $partition_pitch -offset $first
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}
define_pdn_grid -name partitions_south -voltage_domains CORE -macro -instances $south -halo $halo
add_pdn_connect -grid partitions_south -layers {M6 M7} -cut_pitch 0.078

# Instruction store: M5 straps across its M4 rails
define_pdn_grid -name store -voltage_domains CORE -macro -cells fakeram_256x64 -halo $halo
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
