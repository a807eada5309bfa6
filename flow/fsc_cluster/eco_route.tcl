# Top ECO, before the incremental global route (ECO_ROUTE_TCL of
# flow/route_hooks/eco.tcl): the routing layers' adjustments of the top's
# global route (flow/fsc_cluster/routing_layers.tcl, where the reasons
# stand), which the routed database does not keep. Its M7 keep-outs along
# the partitions' edges are obstructions in the database and stay.
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M3 0.1
