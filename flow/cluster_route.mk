# Clock tree, routing and finishing of fsc_cluster, included by flow/flow.mk

CLUSTER_ROUTE_CORES = 6
# The detailed route runs alone on the machine, at twice the threads
CLUSTER_DETAILED_ROUTE_CORES = 12
# The top's own switch: the partition's ECO_STAGE (route.mk, included first)
# is 1, and in cluster-route-6 it started the ECO at the top as well. On
# since run cluster-eco-2, which closed the top's hold at sign-off.
CLUSTER_ECO_STAGE ?= 1
# A round of the top's ECO that repairs routes every signal net again from
# the guides (ECO_REROUTE = all), at 12 threads. With only the changed
# nets' wires removed (touched, run cluster-eco-1), its detailed route went
# from no violation at 10% of its first iteration to 454,508 at 30%, as the
# partition's did in seq-route-3 and seq-eco-4.
CLUSTER_ECO_REROUTE ?= all

# $(call cluster_route_settings,FROM,TO): the lines of the top's
# configuration from one heading of its clock tree part up to the next
cluster_route_settings = sed -n '/^\# $(2)/q; /^\# $(1)/,$$p' flow/fsc_cluster/config.mk

# The last part, to the end of the configuration
cluster_final_settings = sed -n '/^\# Final/,$$p' flow/fsc_cluster/config.mk

# $(call cluster_route_orfs,TARGETS): ORFS on the top at the pinned thread count
cluster_route_orfs = $(call orfs,fsc_cluster,NUM_CORES=$(CLUSTER_ROUTE_CORES) $(1))

# Clock tree, on the routed partition's views
ROUTED_PARTITION_VIEWS ?= build/fsc_seq/views_final
CLUSTER_TREE_VIEWS = $(ROUTED_PARTITION_VIEWS)/fsc_seq.lef $(foreach corner,slow fast typical,$(ROUTED_PARTITION_VIEWS)/fsc_seq_$(corner).lib)

build/fsc_cluster/stamps/cts: build/fsc_cluster/results/3_place.odb $(CLUSTER_TREE_VIEWS) flow-force
	$(call stamp,$@,build/fsc_cluster/stamps/place $(CLUSTER_TREE_VIEWS) flow/route_hooks/cts_prepare.tcl \
	  flow/route_hooks/clock_report.tcl flow/fsc_cluster/cts_prepare.tcl flow/fsc_cluster/clock_tree.tcl \
	  flow/fsc_cluster/partition_clocks.tcl flow/fsc_cluster/register_clocks.tcl constraints/fsc_cluster.flow.sdc constraints/fsc_cluster.func.sdc,$(call cluster_route_settings,Clock tree,Global route))

build/fsc_cluster/results/4_cts.odb: build/fsc_cluster/stamps/cts
	$(call cluster_route_orfs,do-4_1_cts do-4_cts)

# Global route
build/fsc_cluster/stamps/global_route: build/fsc_cluster/results/4_cts.odb flow-force
	$(call stamp,$@,build/fsc_cluster/stamps/cts flow/fsc_cluster/routing_layers.tcl flow/fsc_cluster/global_route_repair.tcl flow/route_hooks/global_route.tcl \
	  flow/route_hooks/clock_report.tcl,$(call cluster_route_settings,Global route,Detailed route))

build/fsc_cluster/results/5_1_grt.odb: build/fsc_cluster/stamps/global_route
	$(call cluster_route_orfs,do-5_1_grt)

# Detailed route and fill
build/fsc_cluster/stamps/detailed_route: build/fsc_cluster/results/5_1_grt.odb flow-force
	$(call stamp,$@,build/fsc_cluster/stamps/global_route flow/route_hooks/detailed_route.tcl,$(call cluster_route_settings,Detailed route,Final))

build/fsc_cluster/results/5_3_fillcell.odb: build/fsc_cluster/stamps/detailed_route
	$(call orfs,fsc_cluster,NUM_CORES=$(CLUSTER_DETAILED_ROUTE_CORES) do-5_2_route do-5_3_fillcell)

# Timing ECO on the routed database in rounds (eco_rounds in flow/flow.mk),
# whose last timed database stands as the routed one for the final stage;
# CLUSTER_ECO_STAGE = 0 leaves it out. It runs with the top's routing layer
# settings (fsc_cluster/eco_route.tcl), the ring_clk tree's long leaf
# wires moved onto the partitions' trunks or buffered (fsc_cluster/eco_clock_leaves.tcl) and on the quad links'
# clock roots (fsc_cluster/eco_link_clocks.tcl) as hooks of the shared
# script. A round that repairs takes about two hours at 12 threads.
build/fsc_cluster/stamps/eco: build/fsc_cluster/results/5_3_fillcell.odb flow-force
	$(call stamp,$@,build/fsc_cluster/stamps/detailed_route flow/route_hooks/eco.tcl flow/route_hooks/eco_apply.tcl flow/route_hooks/eco_rc_nets.tcl flow/route_hooks/clock_report.tcl \
	  flow/fsc_cluster/eco_route.tcl flow/fsc_cluster/eco_clock_leaves.tcl flow/fsc_cluster/eco_link_clocks.tcl $(CLUSTER_TREE_VIEWS) \
	  constraints/fsc_cluster.flow.sdc constraints/fsc_cluster.func.sdc,$(call cluster_route_settings,Detailed route,Final); echo CLUSTER_ECO_STAGE=$(CLUSTER_ECO_STAGE) CLUSTER_ECO_REROUTE=$(CLUSTER_ECO_REROUTE) ECO_ROUNDS=$(ECO_ROUNDS))

build/fsc_cluster/results/5_route.odb: build/fsc_cluster/stamps/eco
ifeq ($(CLUSTER_ECO_STAGE),1)
	$(call eco_rounds,fsc_cluster,ECO_REROUTE=$(CLUSTER_ECO_REROUTE) ECO_ROUTE_TCL=flow/fsc_cluster/eco_route.tcl ECO_REPAIR_TCL='flow/fsc_cluster/eco_clock_leaves.tcl flow/fsc_cluster/eco_link_clocks.tcl',NUM_CORES=$(CLUSTER_DETAILED_ROUTE_CORES) PARTITION_VIEWS=$(ROUTED_PARTITION_VIEWS))
else
	cp build/fsc_cluster/results/5_3_fillcell.odb $@
endif
	$(call cluster_route_orfs,do-5_route.sdc)

# Final database, reports and GDS, with the routed partition's layout
build/fsc_cluster/stamps/final: build/fsc_cluster/results/5_route.odb build/fsc_seq/results/6_final.gds flow-force
	$(call stamp,$@,build/fsc_cluster/stamps/eco build/fsc_seq/results/6_final.gds \
	  flow/route_hooks/final_report.tcl flow/route_hooks/clock_report.tcl,$(cluster_final_settings))

CLUSTER_FINAL = $(foreach kind,odb v spef gds,build/fsc_cluster/results/6_final.$(kind))

$(CLUSTER_FINAL) &: build/fsc_cluster/stamps/final
	$(call cluster_route_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call cluster_route_orfs,do-gds)

.PHONY: cts-cluster global-route-cluster detailed-route-cluster route-cluster final-cluster
cts-cluster: build/fsc_cluster/results/4_cts.odb
global-route-cluster: build/fsc_cluster/results/5_1_grt.odb
detailed-route-cluster: build/fsc_cluster/results/5_3_fillcell.odb
route-cluster: build/fsc_cluster/results/5_route.odb
final-cluster: $(CLUSTER_FINAL)
