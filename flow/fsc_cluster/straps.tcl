# Power straps of fsc_cluster that reach the die edges, shared by the power
# grid and the pin placement, which keeps pins off their ends. For each
# layer: width, spacing within a VSS and VDD pair, pitch of the pairs, and
# the offset of the first strap's centre from the core's edge, in microns.
# The M7 offset puts the strap pairs at the same place over both
# orientations of the partition (west at x = 2.0 um, mirrored east at
# 263.14 um), 2.927 to 4.143 um from its origin every 10.8 um, where the
# partition keeps its lane pins away (flow/fsc_seq/straps.tcl).
set ::straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.128 pitch 10.8 offset 4.983}
  M8 {width 0.432 spacing 0.048 pitch 0.96 offset 5.76}
  M9 {width 0.432 spacing 0.048 pitch 0.96 offset 5.76}
}

# add_pdn_stripe arguments of a layer's straps
proc strap_args {layer} {
  dict with ::straps $layer {}
  return [list -width $width -spacing $spacing -pitch $pitch -offset $offset]
}
