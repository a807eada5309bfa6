# Clock tree, routing and finishing of fsc_seq, included by flow/flow.mk

ROUTE_CORES = 8
ECO_STAGE ?= 1

# $(call route_settings,FROM,TO): the lines of the partition's configuration
# from one heading of its clock tree part up to the next
route_settings = sed -n '/^\# $(2)/q; /^\# $(1)/,$$p' flow/fsc_seq/config.mk

# The last part, to the end of the configuration
final_settings = sed -n '/^\# Final/,$$p' flow/fsc_seq/config.mk

# $(call route_orfs,TARGETS): ORFS on the partition at the pinned thread count
route_orfs = $(call orfs,fsc_seq,NUM_CORES=$(ROUTE_CORES) $(1))

# Clock tree
build/fsc_seq/stamps/cts: build/fsc_seq/results/3_place.odb flow-force
	$(call stamp,$@,build/fsc_seq/stamps/place flow/cts.tcl flow/scan_reorder.tcl flow/route_hooks/cts_prepare.tcl flow/fsc_seq/cts_prepare.tcl flow/route_hooks/clock_report.tcl constraints/fsc_seq.flow.sdc constraints/fsc_seq.func.sdc,$(call route_settings,Clock tree,Global route); echo CTS_SPLIT_AT_MACROS=$(CTS_SPLIT_AT_MACROS); echo QUEUE_COLUMN_POWER=$(QUEUE_COLUMN_POWER))

build/fsc_seq/results/4_cts.odb: build/fsc_seq/stamps/cts
	$(call route_orfs,do-4_1_cts do-4_cts)

# Global route
build/fsc_seq/stamps/global_route: build/fsc_seq/results/4_cts.odb flow-force
	$(call stamp,$@,build/fsc_seq/stamps/cts flow/route_hooks/routing_layers.tcl flow/route_hooks/incremental_congestion.tcl flow/route_hooks/global_route_repair.tcl flow/route_hooks/global_route.tcl flow/route_hooks/clock_report.tcl,$(call route_settings,Global route,Detailed route))

build/fsc_seq/results/5_1_grt.odb: build/fsc_seq/stamps/global_route
	$(call route_orfs,do-5_1_grt)

# Detailed route and fill
build/fsc_seq/stamps/detailed_route: build/fsc_seq/results/5_1_grt.odb flow-force
	$(call stamp,$@,build/fsc_seq/stamps/global_route flow/route_hooks/detailed_route.tcl,$(call route_settings,Detailed route,Final))

build/fsc_seq/results/5_3_fillcell.odb: build/fsc_seq/stamps/detailed_route
	$(call route_orfs,do-5_2_route do-5_3_fillcell)

# Timing ECO on the routed database in rounds (eco_rounds in flow/flow.mk),
# whose last timed database stands as the routed one for the final stage;
# ECO_STAGE = 0 leaves it out, and the final stage takes the routed and
# filled database as it is. A round that repairs removes every signal wire
# and routes the partition again from the guides (about 22 GB and two
# hours at 8 threads): with only the changed nets' wires removed
# (ECO_REROUTE = touched), the router went from no violation at 20% of its
# first iteration to 996,611 at 30% in seq-route-3's ECO and to 1,068,297
# at 30% in seq-eco-4's second round (84 changed cells), for a cause not
# yet found. Rounds after the first run at ECO_LATER_CORES threads.
ECO_LATER_REROUTE ?= all
ECO_LATER_CORES ?= 12
build/fsc_seq/stamps/eco: build/fsc_seq/results/5_3_fillcell.odb flow-force
	$(call stamp,$@,build/fsc_seq/stamps/detailed_route flow/route_hooks/eco.tcl flow/route_hooks/eco_apply.tcl flow/route_hooks/eco_rc_nets.tcl flow/route_hooks/clock_report.tcl \
	  constraints/fsc_seq.flow.sdc constraints/fsc_seq.func.sdc,$(call route_settings,Detailed route,Final); echo ECO_STAGE=$(ECO_STAGE) ECO_ROUNDS=$(ECO_ROUNDS) ECO_LATER_REROUTE=$(ECO_LATER_REROUTE) ECO_LATER_CORES=$(ECO_LATER_CORES))

build/fsc_seq/results/5_route.odb: build/fsc_seq/stamps/eco
ifeq ($(ECO_STAGE),1)
	$(call eco_rounds,fsc_seq,ECO_REROUTE=$$([ $$round = 1 ] && echo all || echo $(ECO_LATER_REROUTE)),NUM_CORES=$$([ $$round = 1 ] && echo $(ROUTE_CORES) || echo $(ECO_LATER_CORES)))
else
	cp build/fsc_seq/results/5_3_fillcell.odb $@
endif
	$(call route_orfs,do-5_route.sdc)

# Final database, reports and GDS
build/fsc_seq/stamps/final: build/fsc_seq/results/5_route.odb flow-force
	$(call stamp,$@,build/fsc_seq/stamps/eco flow/route_hooks/final_report.tcl flow/route_hooks/clock_report.tcl,$(final_settings))

SEQ_FINAL = $(foreach kind,odb v spef gds,build/fsc_seq/results/6_final.$(kind))

$(SEQ_FINAL) &: build/fsc_seq/stamps/final
	$(call route_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call route_orfs,do-gds)

# Views of the routed partition, one Liberty corner per session
SEQ_FINAL_VIEWS = build/fsc_seq/views_final/fsc_seq.lef $(foreach corner,slow fast typical,build/fsc_seq/views_final/fsc_seq_$(corner).lib)

build/fsc_seq/stamps/views_final: build/fsc_seq/results/6_final.odb flow-force
	$(call stamp,$@,build/fsc_seq/stamps/final flow/route_hooks/views.tcl flow/abstract_outline.tcl constraints/fsc_seq.model.sdc constraints/fsc_seq.flow.sdc constraints/fsc_seq.func.sdc,true)

$(SEQ_FINAL_VIEWS) &: build/fsc_seq/stamps/views_final
	mkdir -p build/fsc_seq/views_final
	$(foreach corner,slow fast typical,VIEWS_CORNER=$(corner) VIEWS_ODB=build/fsc_seq/results/6_final.odb \
	  VIEWS_SPEF=build/fsc_seq/results/6_final.spef VIEWS_SDC=constraints/fsc_seq.model.sdc VIEWS_DIR=build/fsc_seq/views_final \
	  $(call route_orfs,run RUN_SCRIPT=flow/route_hooks/views.tcl RUN_LOG_NAME_STEM=6_views_$(corner)) &&) true

.PHONY: cts-seq global-route-seq detailed-route-seq route-seq final-seq views-seq-final
cts-seq: build/fsc_seq/results/4_cts.odb
global-route-seq: build/fsc_seq/results/5_1_grt.odb
detailed-route-seq: build/fsc_seq/results/5_3_fillcell.odb
route-seq: build/fsc_seq/results/5_route.odb
final-seq: $(SEQ_FINAL)
views-seq-final: $(SEQ_FINAL_VIEWS)

# Views of the globally routed partition, on which the top's clock tree and
# routing can start while the partition is in detailed routing. The top's
# sign-off reads the final views.
SEQ_GRT_VIEWS = build/fsc_seq/views_grt/fsc_seq.lef $(foreach corner,slow fast typical,build/fsc_seq/views_grt/fsc_seq_$(corner).lib)

$(SEQ_GRT_VIEWS) &: build/fsc_seq/results/5_1_grt.odb flow/route_hooks/views.tcl flow/abstract_outline.tcl constraints/fsc_seq.model.sdc
	mkdir -p build/fsc_seq/views_grt
	$(foreach corner,slow fast typical,VIEWS_CORNER=$(corner) VIEWS_ODB=build/fsc_seq/results/5_1_grt.odb \
	  VIEWS_SPEF= VIEWS_SDC=constraints/fsc_seq.model.sdc VIEWS_DIR=build/fsc_seq/views_grt \
	  $(call orfs,fsc_seq,NUM_CORES=2 run RUN_SCRIPT=flow/route_hooks/views.tcl RUN_LOG_NAME_STEM=5_views_$(corner)) &&) true

.PHONY: views-seq-grt
views-seq-grt: $(SEQ_GRT_VIEWS)
