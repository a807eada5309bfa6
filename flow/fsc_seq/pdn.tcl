# Power grid of fsc_seq, with its pins on M6 for the top's M7 straps

source flow/fsc_seq/straps.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the rows
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_args M5]
add_pdn_stripe -grid core -layer M6 {*}[strap_args M6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: M5 straps across their M4 rails, joined to the M6 straps above.
# The halo keeps the row rails and their vias off the macro pins.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
if {!([info exists ::env(QUEUE_COLUMN_POWER)] && $::env(QUEUE_COLUMN_POWER))} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} -halo $halo
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
  return
}

# Left banks
define_pdn_grid -name banks_left -voltage_domains CORE -macro -cells fakeram7_64x256 -orient MY -halo $halo
add_pdn_stripe -grid banks_left -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid banks_left -layers {M4 M5}
add_pdn_connect -grid banks_left -layers {M5 M6}

# Right banks. Their pins face the bank column, so the halo on their east
# side is cut to 0.4 um. With the full halo the VSS strap at x = 113.9 um
# stood too close to its edge and was left out, and the channel between
# bank and return queue had two VSS straps to three VDD ones.
set east_halo [lreplace $halo 2 2 0.4]
define_pdn_grid -name banks_right -voltage_domains CORE -macro -cells fakeram7_64x256 -orient R0 -halo $east_halo
add_pdn_stripe -grid banks_right -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid banks_right -layers {M4 M5}
add_pdn_connect -grid banks_right -layers {M5 M6}

# Return queue. Its straps are 0.216 um wide, which takes four V5 cuts at
# each M6 strap instead of two. Sign-off counts each macro with its Liberty
# power and its budget, 6.4 mW, and at 0.12 um the macro stood 3.79 mV
# below its pins (seq-ir-2). Global routing sends about 26 wires across the
# column on M5 against its 174 tracks, so the 12 tracks that the wider
# straps take are spare.
#
# At this width the kit's wide power via rule, or an array of three default
# vias, joins each 96 nm macro rail with an M4 patch 216 nm wide and 96 nm
# tall, which breaks M4.W.3 (no even multiple of the minimum width across a
# short shape). Two default vias, as on the banks' narrower straps, leave a
# patch 104 nm wide and 24 nm tall.
define_pdn_grid -name queue -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo $halo
add_pdn_stripe -grid queue -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid queue -layers {M4 M5} -dont_use_vias M5_M4widePWR0p864 -max_columns 2
add_pdn_connect -grid queue -layers {M5 M6}
