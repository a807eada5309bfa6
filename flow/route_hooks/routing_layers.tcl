# Before global routing: more room on the horizontal layers M4 and M6
# Links from the bank column to the spine-side pins cross the right banks and
# the return queue on M4 and M6. With the platform's 25% held back on every
# layer, global routing kept 563 gcells of overflow there (411 on M6, 122 on
# M4), so those two layers hold back 15% and 10% instead.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.10

# Repair after global routing works on the worst tenth of the failing
# endpoints only. All of them start at lane_result_generation, whose paths
# no sizing closes, and a full pass over them ran past an hour.
set ::env(TNS_END_PERCENT) 10
