# Before global routing: more room on the horizontal layers M4 and M6
# The top routes horizontally only in the spine, the row channel and the
# strips, on M4 and M6, and there it runs out of tracks first: with the
# platform's 25% held back on every layer, global routing of the committed
# placement left 107,945 gcells of overflow, 98% of it on M4 and M6. The
# vertical layers keep the platform's margin.
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05
