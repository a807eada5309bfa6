# After the top's clock tree: the partitions' branches first, so that the
# shared hook's repair times the links to and from the partitions
source flow/fsc_cluster/partition_clocks.tcl
source flow/cts.tcl
