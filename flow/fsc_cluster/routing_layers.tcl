# Before global routing: the share of each layer's tracks that the global
# router holds back (the platform's 25% on every layer otherwise).
#
# The top routes horizontally only in the spine, the row channel and the
# strips, on M4 and M6, and there it runs out of tracks first: with the
# platform's 25% held back on every layer, global routing of the committed
# placement left 107,945 gcells of overflow, 98% of it on M4 and M6.
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05
# The north partitions' lane links cross the south partitions on M7, the
# only layer the partition's abstract leaves free. With 25% of M7, M5 and M3
# held back, 235 of the 4,252 lane nets ran 60 um or more along the row
# channel and the south strip, up to 500 um in all, and sign-off read
# 1.56 ns of slew and -363 ps at the lane output ports (cluster-route-4).
# On the same tree with M7 free and 10% held back on M5 and M3, global
# routing left 83 such nets and 320 of wire overflow, against 2,511
# (trial on cluster-route-4's tree; 0% on M5 gave 76 and 321).
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M3 0.1
