# Hand-off views of both levels for chip integration, included by flow/flow.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS = slow fast typical
HANDOFF_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Inputs, the final files of both levels by default. A trial may point any
# of them at an earlier stage, and a SPEF at nothing to have the wires
# estimated from placement.
HANDOFF_SEQ_ODB ?= build/fsc_seq/results/6_final.odb
HANDOFF_SEQ_GDS ?= build/fsc_seq/results/6_final.gds
HANDOFF_SEQ_NETLIST ?= build/fsc_seq/results/6_final.v
HANDOFF_SEQ_SPEF ?= build/fsc_seq/results/6_final.spef
HANDOFF_SEQ_VIEWS ?= build/fsc_seq/views_final
HANDOFF_SEQ_LEF ?= $(HANDOFF_SEQ_VIEWS)/fsc_seq.lef
HANDOFF_CLUSTER_ODB ?= build/fsc_cluster/results/6_final.odb
HANDOFF_CLUSTER_GDS ?= build/fsc_cluster/results/6_final.gds
HANDOFF_CLUSTER_NETLIST ?= build/fsc_cluster/results/6_final.v
HANDOFF_CLUSTER_SPEF ?= build/fsc_cluster/results/6_final.spef
HANDOFF_CLUSTER_FLOW_SDC ?= constraints/fsc_cluster.flow.sdc

HANDOFF_INPUTS = $(HANDOFF_SEQ_ODB) $(HANDOFF_SEQ_GDS) $(HANDOFF_SEQ_NETLIST) $(HANDOFF_SEQ_SPEF) $(HANDOFF_SEQ_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SEQ_VIEWS)/fsc_seq_$(corner).lib) \
  $(HANDOFF_CLUSTER_ODB) $(HANDOFF_CLUSTER_GDS) $(HANDOFF_CLUSTER_NETLIST) $(HANDOFF_CLUSTER_SPEF) \
  $(foreach level,fsc_seq fsc_cluster,$(foreach mode,func shift,constraints/$(level).$(mode).sdc)) \
  $(HANDOFF_CLUSTER_FLOW_SDC)

# Inputs are prerequisites by their absolute paths, which no rule of the
# flow names. Make then takes each as it stands: a missing one stops the
# hand-off and never starts a flow stage.
handoff_input = $(abspath $(1))

# The kit's cell libraries of a corner, in the flow's threshold voltages
HANDOFF_KIT_slow = SS
HANDOFF_KIT_fast = FF
HANDOFF_KIT_typical = TT
handoff_cells = $(wildcard $(foreach vt,LVT SLVT,$(HANDOFF_KIT)/asap7sc7p5t_*_$(vt)_$(HANDOFF_KIT_$(1))_nldm_2*.lib*))
handoff_seq_liberty = $(call handoff_cells,$(1)) $(HANDOFF_KIT)/fakeram7_64x256.lib $(HANDOFF_KIT)/fakeregfile_64x64.lib
handoff_cluster_liberty = $(call handoff_cells,$(1)) $(HANDOFF_KIT)/fakeram_256x64.lib $(HANDOFF_SEQ_VIEWS)/fsc_seq_$(1).lib

# A session that fails shows the end of its log
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_log = { tail -n 20 $(1); false; }

# $(call handoff_copy,TARGET,INPUT)
define handoff_copy
$(1): $(call handoff_input,$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Partition fsc_seq
HANDOFF_SEQ = $(HANDOFF_DIR)/fsc_seq

$(eval $(call handoff_copy,$(HANDOFF_SEQ)/fsc_seq.gds,$(HANDOFF_SEQ_GDS)))
$(eval $(call handoff_copy,$(HANDOFF_SEQ)/fsc_seq.v,$(HANDOFF_SEQ_NETLIST)))
$(eval $(call handoff_copy,$(HANDOFF_SEQ)/fsc_seq.spef,$(HANDOFF_SEQ_SPEF)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_SEQ)/fsc_seq_$(corner).lib,$(HANDOFF_SEQ_VIEWS)/fsc_seq_$(corner).lib)))

# $(call handoff_supply_pins,LEF,LAYER): VDD of use POWER and VSS of use
# GROUND, each with shapes on LAYER
define handoff_supply_pins
	@for supply in VDD:POWER VSS:GROUND; do \
	  pin=$${supply%:*}; \
	  use=$${supply#*:}; \
	  block=$$(sed -n "/^ *PIN $$pin *$$/,/^ *END $$pin *$$/p" $(1)); \
	  shapes=$$(echo "$$block" | awk '$$1 == "LAYER" {layer = $$2} $$1 == "RECT" && layer == "$(2)" {count++} END {print count + 0}'); \
	  echo "$$block" | grep -q "USE $$use ;" || { echo "HANDOFF no $$pin pin of use $$use in $(1)"; exit 1; }; \
	  test $$shapes -gt 0 || { echo "HANDOFF $$pin pin without a shape on $(2) in $(1)"; exit 1; }; \
	  echo "HANDOFF $$pin pin, use $$use, $$shapes shapes on $(2)"; \
	done
endef

# The top's M7 straps land on the partition's supply pins, so the abstract
# must carry VDD and VSS with shapes on M6
$(HANDOFF_SEQ)/fsc_seq.lef: $(call handoff_input,$(HANDOFF_SEQ_LEF))
	@mkdir -p $(@D)
	$(call handoff_supply_pins,$<,M6)
	cp $< $@

# Scan chains as the database holds them
$(HANDOFF_DIR)/work/fsc_seq/chains.txt: $(call handoff_input,$(HANDOFF_SEQ_ODB)) tests/scan/scan_chains.tcl
	@mkdir -p $(@D)
	SCAN_ODB=$(HANDOFF_SEQ_ODB) SCAN_DIR=$(@D) \
	  $(HANDOFF_OPENROAD) tests/scan/scan_chains.tcl > $(@D)/chains.log 2>&1 || $(call handoff_log,$(@D)/chains.log)

$(HANDOFF_SEQ)/fsc_seq.chains.txt: $(HANDOFF_DIR)/work/fsc_seq/chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode, read on the layout at the slow corner
HANDOFF_SEQ_SDC = $(foreach mode,func shift,$(HANDOFF_SEQ)/fsc_seq.$(mode).sdc)

$(HANDOFF_SEQ_SDC): $(HANDOFF_SEQ)/fsc_seq.%.sdc: constraints/fsc_seq.%.sdc $(call handoff_input,$(HANDOFF_SEQ_ODB)) \
  $(call handoff_input,$(HANDOFF_SEQ_SPEF)) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	FLOW_HOME=$(FLOW_HOME) HANDOFF_ODB=$(HANDOFF_SEQ_ODB) HANDOFF_SPEF=$(HANDOFF_SEQ_SPEF) \
	  HANDOFF_LIBERTY='$(call handoff_seq_liberty,slow)' HANDOFF_SDC=$< HANDOFF_WRITE_SDC=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/work/fsc_seq.$*.sdc.log 2>&1 \
	  || $(call handoff_log,$(HANDOFF_DIR)/work/fsc_seq.$*.sdc.log)
	mv $@.new $@

# Top fsc_cluster. Its GDS holds the partition's, which the flow merges in
# at the final stage.
HANDOFF_CLUSTER = $(HANDOFF_DIR)/fsc_cluster

$(eval $(call handoff_copy,$(HANDOFF_CLUSTER)/fsc_cluster.gds,$(HANDOFF_CLUSTER_GDS)))
$(eval $(call handoff_copy,$(HANDOFF_CLUSTER)/fsc_cluster.v,$(HANDOFF_CLUSTER_NETLIST)))
$(eval $(call handoff_copy,$(HANDOFF_CLUSTER)/fsc_cluster.spef,$(HANDOFF_CLUSTER_SPEF)))

# Abstract of the top for chip placement, and its signal ports as the
# database holds them. The chip's bumps land on the M9 straps, so the
# abstract must carry VDD and VSS with shapes on M9, and a pin for every
# signal port.
HANDOFF_CLUSTER_ABSTRACT ?= $(HANDOFF_DIR)/work/fsc_cluster/fsc_cluster.lef
HANDOFF_CLUSTER_PORTS ?= $(HANDOFF_DIR)/work/fsc_cluster/ports.txt

$(HANDOFF_DIR)/work/fsc_cluster/fsc_cluster.lef $(HANDOFF_DIR)/work/fsc_cluster/ports.txt &: \
  $(call handoff_input,$(HANDOFF_CLUSTER_ODB)) flow/handoff_abstract.tcl flow/abstract_outline.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_CLUSTER_ODB) HANDOFF_LEF=$(@D)/fsc_cluster.lef HANDOFF_PORTS=$(@D)/ports.txt \
	  $(HANDOFF_OPENROAD) flow/handoff_abstract.tcl > $(@D)/abstract.log 2>&1 || $(call handoff_log,$(@D)/abstract.log)

$(HANDOFF_CLUSTER)/fsc_cluster.lef: $(HANDOFF_CLUSTER_ABSTRACT) $(HANDOFF_CLUSTER_PORTS)
	@mkdir -p $(@D)
	$(call handoff_supply_pins,$<,M9)
	@test -s $(HANDOFF_CLUSTER_PORTS) || { echo "HANDOFF no signal port in $(HANDOFF_CLUSTER_PORTS)"; exit 1; }
	@missing=$$(LC_ALL=C comm -23 <(LC_ALL=C sort $(HANDOFF_CLUSTER_PORTS)) <(awk '$$1 == "PIN" {print $$2}' $< | LC_ALL=C sort)); \
	if test -n "$$missing"; then \
	  echo "$$missing" | sed "s|^|HANDOFF signal port |; s|$$| without a pin in $<|"; exit 1; fi
	@echo "HANDOFF $$(wc -l < $(HANDOFF_CLUSTER_PORTS)) signal ports, each with a pin"
	cp $< $@

# Constraints of the top's timing model: the flow's, with the partition
# model's 70 ps input transition in place of the driving cells, which
# write_timing_model would count into every arc, the clock's included
$(HANDOFF_DIR)/work/fsc_cluster.model.sdc: constraints/fsc_cluster.func.sdc $(HANDOFF_CLUSTER_FLOW_SDC)
	@mkdir -p $(@D)
	{ echo '# fsc_cluster constraints for its timing model, made by flow/handoff.mk'; \
	  sed 's/^set_driving_cell .*/set_input_transition 70 [all_inputs]/' constraints/fsc_cluster.func.sdc; \
	  sed '/^source constraints\//d' $(HANDOFF_CLUSTER_FLOW_SDC); } > $@.new
	@if grep -n 'set_driving_cell\|^ *source constraints/' $@.new; then \
	  echo "HANDOFF $@ keeps a driving cell or reads other constraints"; exit 1; fi
	mv $@.new $@

# Timing model of each corner, one session each
HANDOFF_CLUSTER_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CLUSTER)/fsc_cluster_$(corner).lib)

$(HANDOFF_CLUSTER_MODELS): $(HANDOFF_CLUSTER)/fsc_cluster_%.lib: $(call handoff_input,$(HANDOFF_SEQ_VIEWS))/fsc_seq_%.lib \
  $(call handoff_input,$(HANDOFF_CLUSTER_ODB)) $(call handoff_input,$(HANDOFF_CLUSTER_SPEF)) $(HANDOFF_DIR)/work/fsc_cluster.model.sdc flow/handoff.tcl
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) HANDOFF_ODB=$(HANDOFF_CLUSTER_ODB) HANDOFF_SPEF=$(HANDOFF_CLUSTER_SPEF) \
	  HANDOFF_LIBERTY='$(call handoff_cluster_liberty,$*)' HANDOFF_SDC=$(HANDOFF_DIR)/work/fsc_cluster.model.sdc \
	  HANDOFF_LIBRARY_NAME=fsc_cluster_$* HANDOFF_MODEL=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/work/fsc_cluster_$*.lib.log 2>&1 \
	  || $(call handoff_log,$(HANDOFF_DIR)/work/fsc_cluster_$*.lib.log)
	mv $@.new $@

# Scan chains, the partition's counted in through its scan pins
$(HANDOFF_DIR)/work/fsc_cluster/chains.txt: $(call handoff_input,$(HANDOFF_CLUSTER_ODB)) $(HANDOFF_DIR)/work/fsc_seq/chains.txt tests/scan/scan_chains.tcl
	@mkdir -p $(@D)
	SCAN_ODB=$(HANDOFF_CLUSTER_ODB) SCAN_DIR=$(@D) SCAN_PARTITION_CHAINS=$(HANDOFF_DIR)/work/fsc_seq/chains.txt \
	  $(HANDOFF_OPENROAD) tests/scan/scan_chains.tcl > $(@D)/chains.log 2>&1 || $(call handoff_log,$(@D)/chains.log)

$(HANDOFF_CLUSTER)/fsc_cluster.chains.txt: $(HANDOFF_DIR)/work/fsc_cluster/chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode, as for the partition
HANDOFF_CLUSTER_SDC = $(foreach mode,func shift,$(HANDOFF_CLUSTER)/fsc_cluster.$(mode).sdc)

$(HANDOFF_CLUSTER_SDC): $(HANDOFF_CLUSTER)/fsc_cluster.%.sdc: constraints/fsc_cluster.%.sdc $(call handoff_input,$(HANDOFF_CLUSTER_ODB)) \
  $(call handoff_input,$(HANDOFF_CLUSTER_SPEF)) $(call handoff_input,$(HANDOFF_SEQ_VIEWS))/fsc_seq_slow.lib flow/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_DIR)/work
	FLOW_HOME=$(FLOW_HOME) HANDOFF_ODB=$(HANDOFF_CLUSTER_ODB) HANDOFF_SPEF=$(HANDOFF_CLUSTER_SPEF) \
	  HANDOFF_LIBERTY='$(call handoff_cluster_liberty,slow)' HANDOFF_SDC=$< HANDOFF_WRITE_SDC=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/work/fsc_cluster.$*.sdc.log 2>&1 \
	  || $(call handoff_log,$(HANDOFF_DIR)/work/fsc_cluster.$*.sdc.log)
	mv $@.new $@

# Manifest: each file's path, size in bytes and MD5, after the inputs
HANDOFF_FILES = \
  $(foreach kind,gds lef v spef func.sdc shift.sdc chains.txt,$(HANDOFF_SEQ)/fsc_seq.$(kind)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SEQ)/fsc_seq_$(corner).lib) \
  $(foreach kind,gds lef v spef func.sdc shift.sdc chains.txt,$(HANDOFF_CLUSTER)/fsc_cluster.$(kind)) \
  $(HANDOFF_CLUSTER_MODELS)

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	{ echo '# fsc_cluster hand-off: path, size in bytes, MD5'; \
	  $(foreach file,$(HANDOFF_INPUTS),echo '# input $(file)';) \
	  cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES:$(HANDOFF_DIR)/%=%); do \
	    echo "$$file $$(stat -c %s $$file) $$(md5sum < $$file | cut -c 1-32)"; \
	  done; } > $@.new
	mv $@.new $@

.PHONY: handoff handoff-inputs handoff-fault
handoff: handoff-inputs $(HANDOFF_DIR)/MANIFEST
	@grep -v '^#' $(HANDOFF_DIR)/MANIFEST

handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "HANDOFF missing input $$file"; missing=1; }; \
	done; \
	exit $$missing

# Planted faults, each of which must stop the hand-off for its own reason:
# the top's GDS missing, the partition's LEF without its VSS pin, top
# constraints that give the clock port a driving cell of its own, and the
# top's abstract without its VSS pin and without its clk pin
HANDOFF_FAULT = $(HANDOFF_DIR)/fault

handoff-fault: $(HANDOFF_CLUSTER_ABSTRACT) $(HANDOFF_CLUSTER_PORTS)
	@mkdir -p $(HANDOFF_FAULT)
	! $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_FAULT)/missing \
	  HANDOFF_CLUSTER_GDS=$(HANDOFF_FAULT)/missing.gds > $(HANDOFF_FAULT)/missing.log 2>&1
	grep -qx 'HANDOFF missing input $(HANDOFF_FAULT)/missing.gds' $(HANDOFF_FAULT)/missing.log
	sed '/^ *PIN VSS *$$/,/^ *END VSS *$$/d' $(HANDOFF_SEQ_LEF) > $(HANDOFF_FAULT)/no_vss.lef
	! $(MAKE) --no-print-directory $(HANDOFF_FAULT)/lef/fsc_seq/fsc_seq.lef HANDOFF_DIR=$(HANDOFF_FAULT)/lef \
	  HANDOFF_SEQ_LEF=$(HANDOFF_FAULT)/no_vss.lef > $(HANDOFF_FAULT)/lef.log 2>&1
	grep -qx 'HANDOFF no VSS pin of use GROUND in $(call handoff_input,$(HANDOFF_FAULT)/no_vss.lef)' $(HANDOFF_FAULT)/lef.log
	{ cat $(HANDOFF_CLUSTER_FLOW_SDC); echo 'set_driving_cell -lib_cell BUFx12_ASAP7_75t_L -pin Y [get_ports clk]'; } > $(HANDOFF_FAULT)/flow.sdc
	! $(MAKE) --no-print-directory $(HANDOFF_FAULT)/sdc/work/fsc_cluster.model.sdc HANDOFF_DIR=$(HANDOFF_FAULT)/sdc \
	  HANDOFF_CLUSTER_FLOW_SDC=$(HANDOFF_FAULT)/flow.sdc > $(HANDOFF_FAULT)/sdc.log 2>&1
	grep -q '^HANDOFF $(HANDOFF_FAULT)/sdc/work/fsc_cluster.model.sdc keeps a driving cell' $(HANDOFF_FAULT)/sdc.log
	sed '/^ *PIN VSS *$$/,/^ *END VSS *$$/d' $(HANDOFF_CLUSTER_ABSTRACT) > $(HANDOFF_FAULT)/cluster_no_vss.lef
	! $(MAKE) --no-print-directory $(HANDOFF_FAULT)/cluster_vss/fsc_cluster/fsc_cluster.lef HANDOFF_DIR=$(HANDOFF_FAULT)/cluster_vss \
	  HANDOFF_CLUSTER_ABSTRACT=$(HANDOFF_FAULT)/cluster_no_vss.lef HANDOFF_CLUSTER_PORTS=$(HANDOFF_CLUSTER_PORTS) > $(HANDOFF_FAULT)/cluster_vss.log 2>&1
	grep -qx 'HANDOFF no VSS pin of use GROUND in $(HANDOFF_FAULT)/cluster_no_vss.lef' $(HANDOFF_FAULT)/cluster_vss.log
	sed '/^ *PIN clk *$$/,/^ *END clk *$$/d' $(HANDOFF_CLUSTER_ABSTRACT) > $(HANDOFF_FAULT)/cluster_no_clk.lef
	! $(MAKE) --no-print-directory $(HANDOFF_FAULT)/cluster_clk/fsc_cluster/fsc_cluster.lef HANDOFF_DIR=$(HANDOFF_FAULT)/cluster_clk \
	  HANDOFF_CLUSTER_ABSTRACT=$(HANDOFF_FAULT)/cluster_no_clk.lef HANDOFF_CLUSTER_PORTS=$(HANDOFF_CLUSTER_PORTS) > $(HANDOFF_FAULT)/cluster_clk.log 2>&1
	grep -qx 'HANDOFF signal port clk without a pin in $(HANDOFF_FAULT)/cluster_no_clk.lef' $(HANDOFF_FAULT)/cluster_clk.log
