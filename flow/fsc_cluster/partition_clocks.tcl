# Partition clock branches, after the tree builder and before the shared
# clock hook. Each partition clocks its flops some 330 ps after its pin, so
# its pin hangs off the root, ahead of the top's own tree: a trunk buffer
# beside the tree's root buffer, a wire to the pin repeated where it is
# long, and a BUFx24 at the pin for its 505 fF.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

foreach clock {clk ring_clk} {
  set root [$block findInst clkbuf_0_$clock]
  if {$root eq "NULL"} {
    utl::error FLW 711 "no root buffer clkbuf_0_$clock from the tree builder"
  }
  set root_net [[$root findITerm A] getNet]
  set trunk [odb::dbInst_create $block $trunk_master partition_${clock}_trunk]
  set trunk_net [odb::dbNet_create $block partition_${clock}_trunk_net]
  $trunk_net setSigType CLOCK
  $trunk setLocation {*}[$root getLocation]
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $root_net
  [$trunk findITerm Y] connect $trunk_net

  foreach partition {u_seq0 u_seq1 u_seq2 u_seq3} {
    set pin "$partition/$clock"
    if {![dict exists $::partition_clock_nets $pin]} {
      utl::error FLW 712 "partition clock pin $pin was not set aside"
    }
    set term [[$block findInst $partition] findITerm $clock]
    lassign [$term getAvgXY] found x y
    set tap [odb::dbInst_create $block $tap_master partition_${clock}_$partition]
    set tap_net [odb::dbNet_create $block partition_${clock}_${partition}_net]
    $tap_net setSigType CLOCK
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $trunk_net
    [$tap findITerm Y] connect $tap_net
    $term connect $tap_net
  }
}

# The branches' long-wire buffers can land over a partition, where no row
# is, so they may move as far as in placement (DETAIL_PLACEMENT_ARGS, which
# the flow withholds from this stage)
detailed_placement -max_displacement 200
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement 200
estimate_parasitics -placement
foreach clock {clk ring_clk} {
  foreach partition {u_seq0 u_seq1 u_seq2 u_seq3} {
    utl::info FLW 713 [format "%s/%s arrival %.1f ps" $partition $clock [get_property [get_pins $partition/$clock] arrival_max_rise]]
  }
}
