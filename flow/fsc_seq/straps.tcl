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

# The top's M7 strap pairs over the partition, in the partition's own
# coordinates, which are the same in both of its orientations: from, to and
# pitch, in microns. A lane link leaves its M5 pin for M7 in the row channel
# or the south strip, and where a strap pair stood over the pin it had to
# jog round the pair there: 76 of the 94 links that global routing sent 60 um
# or more along the channel or the strip had their pin within 0.4 um of a
# pair (cluster-route-6). The lane pins keep 0.2 um clear of them.
set ::overhead_straps {
  M5 {from 2.927 to 4.143 pitch 10.8 clearance 0.2}
}

