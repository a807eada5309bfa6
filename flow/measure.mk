# Flat timing, clock tree and SLVT share measures across both levels,
# included by flow/flow.mk

MEASURE_DIR ?= build/measure
MEASURE_THREADS ?= 2
MEASURE_TIMEOUT ?= 3600
MEASURE_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The measures read each level's final netlist and extracted parasitics.
# Another stage (SEQ_MEASURE_STAGE=4_cts, say) is written from that stage's
# database, with wires estimated from placement.
SEQ_MEASURE_STAGE ?= 6_final
CLUSTER_MEASURE_STAGE ?= 6_final

# $(call measure_file,LEVEL,STAGE,EXTENSION)
measure_file = $(if $(filter 6_final,$(2)),build/$(1)/results/6_final.$(3),$(MEASURE_DIR)/$(1).$(2).$(3))

MEASURE_INPUTS = \
  $(call measure_file,fsc_seq,$(SEQ_MEASURE_STAGE),v) $(call measure_file,fsc_seq,$(SEQ_MEASURE_STAGE),spef) \
  $(call measure_file,fsc_cluster,$(CLUSTER_MEASURE_STAGE),v) $(call measure_file,fsc_cluster,$(CLUSTER_MEASURE_STAGE),spef)

MEASURE_ENV = \
  FLAT_SEQ_NETLIST=$(word 1,$(MEASURE_INPUTS)) FLAT_SEQ_SPEF=$(word 2,$(MEASURE_INPUTS)) \
  FLAT_CLUSTER_NETLIST=$(word 3,$(MEASURE_INPUTS)) FLAT_CLUSTER_SPEF=$(word 4,$(MEASURE_INPUTS)) \
  FLOW_HOME=$(FLOW_HOME)

MEASURE_STA = timeout $(MEASURE_TIMEOUT) sta -no_splash -threads $(MEASURE_THREADS) -exit

# $(call measure_write,DATABASE,STEM): STEM.v and STEM.spef from a database
define measure_write
	@mkdir -p $(MEASURE_DIR)
	printf '%s\n' \
	  'foreach library [glob $(MEASURE_LIBRARY)/asap7sc7p5t_*_{L,SL,R}VT_SS_nldm_2*.lib*] { read_liberty $$library }' \
	  'foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} { read_liberty $(MEASURE_LIBRARY)/$$macro.lib }' \
	  'read_db $(1)' \
	  'write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL TAPCELL_ASAP7_75t_R} $(2).v' \
	  'source $(FLOW_HOME)/platforms/asap7/setRC.tcl' \
	  'estimate_parasitics -placement -spef_file $(2).spef' \
	  | openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit /dev/stdin > $(2).log 2>&1
endef

$(MEASURE_DIR)/fsc_seq.%.v $(MEASURE_DIR)/fsc_seq.%.spef: build/fsc_seq/results/%.odb
	$(call measure_write,$<,$(MEASURE_DIR)/fsc_seq.$*)

$(MEASURE_DIR)/fsc_cluster.%.v $(MEASURE_DIR)/fsc_cluster.%.spef: build/fsc_cluster/results/%.odb
	$(call measure_write,$<,$(MEASURE_DIR)/fsc_cluster.$*)

# $(call measure_run,SCRIPT,NAME,CORNER,SETTINGS): one corner into NAME_CORNER.log,
# whose last line is the verdict
define measure_run
	-$(MEASURE_ENV) FLAT_CORNER=$(3) $(4) $(MEASURE_STA) scripts/$(1).tcl > $(MEASURE_DIR)/$(2)_$(3).log 2>&1
	@grep -h '^\(FLAT\|CLOCK\|FAIL\) ' $(MEASURE_DIR)/$(2)_$(3).log || true
endef

.PHONY: flat-timing clock-tree flat-timing-fault clock-tree-fault

flat-timing: $(MEASURE_INPUTS) scripts/flat_timing.tcl constraints/fsc_cluster.func.sdc
	@mkdir -p $(MEASURE_DIR)
	$(call measure_run,flat_timing,flat,slow,FLAT_REPORTS=$(MEASURE_DIR))
	$(call measure_run,flat_timing,flat,fast,FLAT_REPORTS=$(MEASURE_DIR))
	tail -n 1 $(MEASURE_DIR)/flat_slow.log | grep -qx 'FLAT PASS'
	tail -n 1 $(MEASURE_DIR)/flat_fast.log | grep -qx 'FLAT PASS'

clock-tree: $(MEASURE_INPUTS) scripts/clock_tree.tcl scripts/flat_timing.tcl constraints/fsc_cluster.func.sdc
	@mkdir -p $(MEASURE_DIR)
	$(call measure_run,clock_tree,clock,slow,)
	$(call measure_run,clock_tree,clock,fast,)
	tail -n 1 $(MEASURE_DIR)/clock_slow.log | grep -qx 'CLOCK PASS'
	tail -n 1 $(MEASURE_DIR)/clock_fast.log | grep -qx 'CLOCK PASS'

# Planted faults, each of which must fail for its planted reason: a missing
# partition parasitics file, a link into u_seq0 delayed past the period,
# and a late clock branch to u_seq2, which only u_seq2 may fail on
flat-timing-fault: $(MEASURE_INPUTS) scripts/flat_timing.tcl tests/cases/flat_late_link.tcl
	@mkdir -p $(MEASURE_DIR)
	$(call measure_run,flat_timing,flat_missing,slow,FLAT_SEQ_SPEF=$(MEASURE_DIR)/missing.spef)
	tail -n 1 $(MEASURE_DIR)/flat_missing_slow.log | grep -qx 'FLAT FAIL'
	grep -q '^FAIL missing input $(MEASURE_DIR)/missing.spef' $(MEASURE_DIR)/flat_missing_slow.log
	$(call measure_run,flat_timing,flat_late_link,slow,FLAT_CASE=tests/cases/flat_late_link.tcl)
	tail -n 1 $(MEASURE_DIR)/flat_late_link_slow.log | grep -qx 'FLAT FAIL'
	grep -q '^FLAT slow setup path=1 slack=-[0-9.]* start=u_fetch_crossbar/fetch_rsp_valid.* end=u_seq0/' $(MEASURE_DIR)/flat_late_link_slow.log

clock-tree-fault: $(MEASURE_INPUTS) scripts/clock_tree.tcl scripts/flat_timing.tcl tests/cases/clock_late_branch.tcl
	@mkdir -p $(MEASURE_DIR)
	$(call measure_run,clock_tree,clock_late_branch,slow,FLAT_CASE=tests/cases/clock_late_branch.tcl)
	tail -n 1 $(MEASURE_DIR)/clock_late_branch_slow.log | grep -qx 'CLOCK FAIL'
	grep -q '^FAIL CLOCK slow clk u_seq2 pin=' $(MEASURE_DIR)/clock_late_branch_slow.log
	! grep -q '^FAIL CLOCK slow clk u_seq0 pin=' $(MEASURE_DIR)/clock_late_branch_slow.log

# SLVT share of each level's own cells, the partitions at the top being
# abstracts. The databases are not prerequisites, so that a missing one
# fails the measure and never starts a flow stage.
SLVT_LIMIT = 28
SEQ_SLVT_ODB ?= build/fsc_seq/results/$(SEQ_MEASURE_STAGE).odb
CLUSTER_SLVT_ODB ?= build/fsc_cluster/results/$(CLUSTER_MEASURE_STAGE).odb
SLVT_OPENROAD = timeout $(MEASURE_TIMEOUT) openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit

# $(call slvt_run,NAME,DATABASES,SETTINGS): into NAME.log, whose last line is the verdict
define slvt_run
	-SLVT_DATABASES='$(2)' SLVT_LIMIT=$(SLVT_LIMIT) $(3) $(SLVT_OPENROAD) scripts/slvt_share.tcl > $(MEASURE_DIR)/$(1).log 2>&1
	@grep -h '^\(SLVT\|FAIL\) ' $(MEASURE_DIR)/$(1).log || true
endef

.PHONY: slvt-share slvt-share-fault

slvt-share: scripts/slvt_share.tcl scripts/threshold_cells.tcl
	@mkdir -p $(MEASURE_DIR)
	$(call slvt_run,slvt,fsc_seq $(SEQ_SLVT_ODB) fsc_cluster $(CLUSTER_SLVT_ODB))
	tail -n 1 $(MEASURE_DIR)/slvt.log | grep -qx 'SLVT PASS'

# Planted faults, each of which must fail for its planted reason: the top's
# database missing, while the partition is still counted, and the
# partition's cells swapped to their SLVT twins up to 40%
slvt-share-fault: scripts/slvt_share.tcl scripts/threshold_cells.tcl tests/cases/slvt_swapped_cells.tcl
	@mkdir -p $(MEASURE_DIR)
	$(call slvt_run,slvt_missing,fsc_seq $(SEQ_SLVT_ODB) fsc_cluster $(MEASURE_DIR)/missing.odb)
	tail -n 1 $(MEASURE_DIR)/slvt_missing.log | grep -qx 'SLVT FAIL'
	grep -qx 'FAIL SLVT fsc_cluster database $(MEASURE_DIR)/missing.odb is missing' $(MEASURE_DIR)/slvt_missing.log
	grep -q '^SLVT fsc_seq [0-9]* of [0-9]* cells ' $(MEASURE_DIR)/slvt_missing.log
	$(call slvt_run,slvt_swapped,fsc_seq $(SEQ_SLVT_ODB),SLVT_CASE=tests/cases/slvt_swapped_cells.tcl)
	tail -n 1 $(MEASURE_DIR)/slvt_swapped.log | grep -qx 'SLVT FAIL'
	grep -q '^FAIL SLVT fsc_seq share [0-9.]*% is over $(SLVT_LIMIT)%$$' $(MEASURE_DIR)/slvt_swapped.log
