# Power straps of fsc_seq that reach the die edges, shared by the power grid
# and the pin placement, which keeps pins off their ends. For each layer:
# width, spacing within a VSS and VDD pair, pitch of the pairs, and the
# offset of the first strap's centre from the core's edge, in microns.
set ::straps {
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}

# add_pdn_stripe arguments of a layer's straps
proc strap_args {layer} {
  dict with ::straps $layer {}
  return [list -width $width -spacing $spacing -pitch $pitch -offset $offset]
}
