# Implementation flow of both levels on ORFS, included by the project Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin and would survive the scan swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4*

# $(call orfs,LEVEL,TARGETS): ORFS from the project's root into build/LEVEL
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) \
  RESULTS_DIR=build/$(1)/results LOG_DIR=build/$(1)/logs \
  REPORTS_DIR=build/$(1)/reports OBJECTS_DIR=build/$(1)/objects \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS) $(2)

# $(call stamp,FILE,INPUTS,SETTINGS): FILE changes only when the content of
# INPUTS or the text that the shell command SETTINGS prints does
define stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2); $(3); echo '$(FLOW_DONT_USE)'; } > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

# $(call eco_rounds,LEVEL,ENVIRONMENT,ORFS_ARGUMENTS): the timing ECO on the
# routed database (flow/route_hooks/eco.tcl), one round a session, until a
# round finds its input meeting the stage's targets (met) or meets them by
# flavour swaps alone (swapped); a round that repaired and routed again
# (routed) is timed by the next. Round ECO_ROUNDS only times its input
# (ECO_TIME_ONLY) and changes no wire: it passes it on if it meets the
# targets or the swaps meet them, and otherwise reads it as unmet (with
# any swaps that gain setup), and the stage fails unless ECO_ALLOW_UNMET
# = 1, which passes that timed database on. So the database that becomes
# 5_route.odb is always one that a round has timed. A round that routes
# nothing lists its swaps, and eco_apply.tcl writes them onto its input.
ECO_ROUNDS ?= 4
ECO_ALLOW_UNMET ?= 0
define eco_rounds
	input=5_3_fillcell.odb; status=none; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ECO_INPUT=$$input ECO_OUTPUT=5_4_eco_$$round.odb ECO_TIME_ONLY=$$([ $$round = $(ECO_ROUNDS) ] && echo 1 || echo 0) $(2) \
	    $(call orfs,$(1),$(3) run RUN_SCRIPT=flow/route_hooks/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round) || exit 1; \
	  status=$$(cat build/$(1)/results/5_4_eco_$$round.status) || exit 1; \
	  echo "ECO round $$round of $(1): $$status"; \
	  if [ "$$status" != routed ]; then \
	    ECO_INPUT=$$input ECO_OUTPUT=5_4_eco_$$round.odb \
	      $(call orfs,$(1),$(3) run RUN_SCRIPT=flow/route_hooks/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_$${round}_apply) || exit 1; \
	  fi; \
	  input=5_4_eco_$$round.odb; \
	  [ "$$status" = routed ] || break; \
	done; \
	if [ "$$status" = routed ]; then \
	  echo "ECO of $(1): round $$round routed again and is not timed" >&2; exit 1; \
	fi; \
	if [ "$$status" = unmet ] && [ "$(ECO_ALLOW_UNMET)" != 1 ]; then \
	  echo "ECO of $(1): round $$round, the last (ECO_ROUNDS), timed its input and found it short of the targets" >&2; exit 1; \
	fi; \
	cp build/$(1)/results/$$input build/$(1)/results/5_route.odb
endef

# $(call settings,CONFIG,SECTION): the configuration up to a section
settings = sed '/^\# $(2)/q' $(1)

# $(call placement_settings,CONFIG): the configuration without its clock
# tree and routing part, which only later stages read
placement_settings = sed '/^\# Clock tree/,$$d' $(1)

# $(call design_files,LEVEL): RTL of a level as its design description lists it
design_files = $(shell python3 -c 'import json; print(*json.load(open("designs/$(1).json"))["files"])')

.PHONY: flow-force
flow-force:

# Stages of one level, each redone only when its inputs' content changes:
# $(call level,LEVEL,SYNTH_INPUTS,FLOORPLAN_SCRIPTS,PLACEMENT_SCRIPTS,FLOORPLAN_SWITCHES),
# the last being make variables whose values enter the floorplan's stamp
define level
$(1)_BUILD = build/$(1)
$(1)_CONFIG = flow/$(1)/config.mk

build/$(1)/stamps/synth: $(2) flow-force
	$$(call stamp,$$@,$(2) constraints/$(1).flow.sdc constraints/$(1).func.sdc,$$(call settings,flow/$(1)/config.mk,Floorplan))

build/$(1)/results/1_synth.odb: build/$(1)/stamps/synth
	$$(call orfs,$(1),do-yosys-canonicalize do-yosys do-1_synth)
	cp build/$(1)/results/1_2_yosys.v build/$(1)/results/1_synth.v

build/$(1)/stamps/floorplan: build/$(1)/results/1_synth.odb flow-force
	$$(call stamp,$$@,build/$(1)/results/1_synth.v build/$(1)/results/1_synth.sdc flow/scan_swap.tcl flow/edge_pins.tcl $(3),$$(call settings,flow/$(1)/config.mk,Placement)$(foreach switch,$(5),; echo $(switch)=$$($(switch))))

build/$(1)/results/2_floorplan.odb: build/$(1)/stamps/floorplan
	$$(call orfs,$(1),do-floorplan)

build/$(1)/stamps/global_place: build/$(1)/results/2_floorplan.odb flow-force
	$$(call stamp,$$@,build/$(1)/stamps/floorplan flow/scan_stitch.tcl $(4),$$(call placement_settings,flow/$(1)/config.mk))

# Pins are placed with the floorplan, so the flow's pin placement is left out
build/$(1)/results/3_3_place_gp.odb: build/$(1)/stamps/global_place
	$$(call orfs,$(1),do-3_1_place_gp_skip_io)
	cp build/$(1)/results/3_1_place_gp_skip_io.odb build/$(1)/results/3_2_place_iop.odb
	$$(call orfs,$(1),do-3_3_place_gp)

# Setup check of the flow's and each mode's constraints on the globally
# placed design. In shift mode OpenSTA stops the clock at every gate whose
# test enable is held, so only the names are checked there.
build/$(1)/stamps/checked: build/$(1)/results/3_3_place_gp.odb flow/check_setup.tcl \
  constraints/$(1).flow.sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc
	rm -f $$@
	CHECK_SDC=constraints/$(1).flow.sdc $$(call orfs,$(1),run RUN_SCRIPT=flow/check_setup.tcl RUN_LOG_NAME_STEM=3_3_check_flow)
	CHECK_SDC=constraints/$(1).func.sdc $$(call orfs,$(1),run RUN_SCRIPT=flow/check_setup.tcl RUN_LOG_NAME_STEM=3_3_check_func)
	CHECK_SDC=constraints/$(1).shift.sdc CHECK_NAMES_ONLY=1 \
	  $$(call orfs,$(1),run RUN_SCRIPT=flow/check_setup.tcl RUN_LOG_NAME_STEM=3_3_check_shift)
	touch $$@

build/$(1)/stamps/place: build/$(1)/stamps/checked flow-force
	$$(call stamp,$$@,build/$(1)/stamps/global_place flow/place_repair.tcl,true)

build/$(1)/results/3_place.odb: build/$(1)/stamps/place
	$$(call orfs,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
endef

# Partition fsc_seq
SEQ_RTL ?= $(call design_files,fsc_seq)
$(eval $(call level,fsc_seq,$(SEQ_RTL),flow/fsc_seq/pins.tcl flow/fsc_seq/macros.tcl flow/fsc_seq/pdn.tcl flow/fsc_seq/straps.tcl,flow/fsc_seq/pad_port_buffers.tcl,QUEUE_COLUMN_POWER))

# Abstract of the placed partition for the top: LEF, and Liberty of each
# corner in a session of its own, from constraints without driving cells
SEQ_VIEWS = build/fsc_seq/views/fsc_seq.lef $(foreach corner,slow fast typical,build/fsc_seq/views/fsc_seq_$(corner).lib)

build/fsc_seq/stamps/abstract: build/fsc_seq/results/3_place.odb flow-force
	$(call stamp,$@,build/fsc_seq/stamps/place flow/abstract.tcl flow/abstract_outline.tcl constraints/fsc_seq.model.sdc constraints/fsc_seq.flow.sdc constraints/fsc_seq.func.sdc,true)

$(SEQ_VIEWS) &: build/fsc_seq/stamps/abstract
	mkdir -p build/fsc_seq/views
	$(foreach corner,slow fast typical,ABSTRACT_CORNER=$(corner) ABSTRACT_ODB=build/fsc_seq/results/3_place.odb \
	  ABSTRACT_SDC=constraints/fsc_seq.model.sdc ABSTRACT_DIR=build/fsc_seq/views \
	  $(call orfs,fsc_seq,run RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=3_abstract_$(corner)) &&) true

# Top fsc_cluster on the partition's views
CLUSTER_RTL ?= $(call design_files,fsc_cluster)
$(eval $(call level,fsc_cluster,$(CLUSTER_RTL) $(SEQ_VIEWS),flow/fsc_cluster/pins.tcl flow/fsc_cluster/macros.tcl flow/fsc_cluster/pdn.tcl flow/fsc_cluster/straps.tcl flow/fsc_cluster/aligned_pins.tcl,flow/fsc_cluster/port_buffers.tcl))

.PHONY: synth-seq floorplan-seq global-place-seq place-seq abstract-seq
synth-seq: build/fsc_seq/results/1_synth.odb
floorplan-seq: build/fsc_seq/results/2_floorplan.odb
global-place-seq: build/fsc_seq/stamps/checked
place-seq: build/fsc_seq/results/3_place.odb
abstract-seq: $(SEQ_VIEWS)

.PHONY: synth-cluster floorplan-cluster place-cluster
synth-cluster: build/fsc_cluster/results/1_synth.odb
floorplan-cluster: build/fsc_cluster/results/2_floorplan.odb
place-cluster: build/fsc_cluster/results/3_place.odb

# Floorplan and scan targets on the partition's globally placed design, and
# a planted fault that the check must catch, for the planted reason
.PHONY: check-floorplan check-floorplan-fault
check-floorplan: build/fsc_seq/stamps/checked
	CHECK_LEVEL=fsc_seq CHECK_ODB=build/fsc_seq/results/3_3_place_gp.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-fault: build/fsc_seq/stamps/checked
	! CHECK_LEVEL=fsc_seq CHECK_ODB=build/fsc_seq/results/3_3_place_gp.odb CHECK_CASE=tests/cases/floorplan_turned_bank.tcl \
	  openroad -no_init -exit scripts/check_floorplan.tcl > build/fsc_seq/logs/check_floorplan_fault.log 2>&1
	grep "^FAIL .* is R0, not MY" build/fsc_seq/logs/check_floorplan_fault.log
	! CHECK_LEVEL=fsc_seq CHECK_ODB=build/fsc_seq/results/3_3_place_gp.odb CHECK_CASE=tests/cases/floorplan_pin_on_strap.tcl \
	  openroad -no_init -exit scripts/check_floorplan.tcl > build/fsc_seq/logs/check_floorplan_pin_fault.log 2>&1
	grep "^FAIL port lane_result_data\[0\] lies 0.0 um from a strap on M5" build/fsc_seq/logs/check_floorplan_pin_fault.log

# Layout pictures of the placed levels for the run records, in a few colours
.PHONY: images
images: build/fsc_seq/reports/placed.png build/fsc_cluster/reports/placed.png

# The top's cells vanish below 0.2 um a pixel, so its picture is drawn at
# that and halved.
build/%/reports/placed.png: build/%/results/3_place.odb flow/save_image.tcl flow/save_image_view.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$(@:.png=_full.png) IMAGE_RESOLUTION=$(if $(filter fsc_seq,$*),0.25,0.2) \
	  openroad -no_init -exit flow/save_image.tcl
	magick $(@:.png=_full.png) -resize $(if $(filter fsc_seq,$*),100%,50%) -colors 8 -depth 4 $@
	rm -f $(@:.png=_full.png)

# The same of the routed levels
.PHONY: routed-images
routed-images: build/fsc_seq/reports/routed.png build/fsc_cluster/reports/routed.png

build/%/reports/routed.png: build/%/results/6_final.odb flow/save_image.tcl flow/save_image_view.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$(@:.png=_full.png) IMAGE_RESOLUTION=$(if $(filter fsc_seq,$*),0.25,0.2) \
	  openroad -no_init -exit flow/save_image.tcl
	magick $(@:.png=_full.png) -resize $(if $(filter fsc_seq,$*),100%,50%) -colors 8 -depth 4 $@
	rm -f $(@:.png=_full.png)

# Placed cells and macros of the final database, without fill or wires
build/%/reports/cells.png: build/%/results/6_final.odb flow/save_image.tcl flow/save_image_cells.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$(@:.png=_full.png) IMAGE_RESOLUTION=0.25 IMAGE_VIEW=flow/save_image_cells.tcl \
	  openroad -no_init -exit flow/save_image.tcl
	magick $(@:.png=_full.png) -colors 16 -depth 4 $@
	rm -f $(@:.png=_full.png)

# Whole block: the top's cells and macros with each partition's own cells
# drawn into its outline, both at one scale (make build/block.png)
# The viewer leaves out cells under about a pixel, so the pictures are drawn
# at 0.25 um a pixel and the whole reduced afterwards.
BLOCK_PICTURE_RESOLUTION = 0.25

build/%/reports/area.png: build/%/results/6_final.odb flow/save_image.tcl flow/save_image_area.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$@ IMAGE_PLACES=$(@:.png=.places) IMAGE_BLOCK=fsc_seq \
	  IMAGE_RESOLUTION=$(BLOCK_PICTURE_RESOLUTION) IMAGE_VIEW=flow/save_image_area.tcl openroad -no_init -exit flow/save_image.tcl

build/block.png: build/fsc_cluster/reports/area.png build/fsc_seq/reports/area.png scripts/block_picture.py
	python3 scripts/block_picture.py --top build/fsc_cluster/reports/area.png --top-places build/fsc_cluster/reports/area.places \
	  --block build/fsc_seq/reports/area.png --block-places build/fsc_seq/reports/area.places \
	  --resolution $(BLOCK_PICTURE_RESOLUTION) --scale 60% --out $@

# Clock tree, routing and the project's own measures
-include flow/route.mk
-include flow/cluster_route.mk
-include flow/measure.mk
-include flow/power.mk
-include flow/handoff.mk
-include flow/workloads.mk
