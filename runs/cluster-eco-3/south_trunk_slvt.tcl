# Trial of cluster-eco-3 (runs/cluster-eco-3.rst), not part of the flow:
# given as FLAT_CASE to make clock-tree's and make flat-timing's scripts
# (scripts/clock_tree.tcl, scripts/flat_timing.tcl), it sets the south clock
# trunk's three buffers to SLVT in the measure's own session, the same
# footprint and pins, so that no wire would move.
foreach name {partition_clk_south partition_clk_u_seq2 partition_clk_u_seq3} {
  set cell [get_cells $name]
  regsub {_ASAP7_75t_L$} [get_name [get_lib_cells -of_objects $cell]] {_ASAP7_75t_SL} flavour
  replace_cell $cell [lindex [get_lib_cells */$flavour] 0]
  puts "TRIAL $name -> $flavour"
}
