# Fault for the top's IR run: the placed partition's views, whose clock pin
# carries the partition's ideal clock net, on a top that has its clock tree
set partition_views build/fsc_seq/views
