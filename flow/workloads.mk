# Virus vectors and the issue rate at 12 and 16 groups, included by flow/flow.mk

WORKLOADS_DIR ?= build/workloads
WORKLOADS_THREADS ?= 2

# Bench on the RTL, from the same lists as the sign-off bench
WORKLOADS_RTL = $(call design_files,fsc_cluster) $(wildcard rtl/sram/*.sv)
WORKLOADS_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(WORKLOADS_THREADS)

# Virus stimulus at the top's ports, from reset to the end of the virus
# window. A stimulus of the ports alone can only be replayed from reset, so
# the dump starts at time 0 and window.txt gives the window's bounds.
# Verilator ignores the arguments of $dumpvars, so the configuration file
# turns tracing off for all but the port list of fsc_cluster.
$(WORKLOADS_DIR)/virus/ports.vlt: rtl/fsc_cluster.sv flow/workloads.mk
	@mkdir -p $(@D)
	body=$$(awk '/^\);/ { print NR + 1; exit }' $<) && test -n "$$body" && \
	printf '%s\n' \
	  '`verilator_config' \
	  'tracing_off -scope "fsc_cluster_tb*"' \
	  'tracing_off -file "*_pkg.sv"' \
	  'tracing_on -scope "fsc_cluster_tb.dut" -levels 1' \
	  "tracing_off -file \"*rtl/fsc_cluster.sv\" -lines $$body-$$(wc -l < $<)" > $@

$(WORKLOADS_DIR)/virus/window.sv: flow/workloads.mk
	@mkdir -p $(@D)
	printf '%s\n' \
	  '`timescale 1ns / 1ps' \
	  'module virus_ports_window;' \
	  '  initial begin' \
	  '    $$dumpfile("ports.vcd");' \
	  '    $$dumpvars;' \
	  '    wait (fsc_cluster_tb.virus_window);' \
	  '    $$display("VIRUS WINDOW START %0.3f ns cycle %0d", $$realtime, fsc_cluster_tb.cycle);' \
	  '    wait (!fsc_cluster_tb.virus_window);' \
	  '    $$display("VIRUS WINDOW END %0.3f ns cycle %0d", $$realtime, fsc_cluster_tb.cycle);' \
	  '    $$finish;' \
	  '  end' \
	  'endmodule' > $@

$(WORKLOADS_DIR)/virus/bench: $(WORKLOADS_DIR)/virus/ports.vlt $(WORKLOADS_RTL) $(POWER_BENCH) $(WORKLOADS_DIR)/virus/window.sv
	$(WORKLOADS_VERILATOR) --trace -Wno-MULTITOP --Mdir $(@D)/build -o $(abspath $@) $^ > $(@D)/build.log 2>&1
	touch $@

# $(call virus_ports,RUN_DIR,PLUSARGS), one shell command. The run stops at
# the end of the window, before the bench's own final checks, so the log
# must show both ends of the window, an issue on every sequencer in every
# cycle of it and no error.
define virus_ports
rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
{ $(abspath $(WORKLOADS_DIR)/virus/bench) +test=virus +period_ns=$(POWER_PERIOD_NS) $(2) > run.log 2>&1 || \
  { echo "virus: the simulation stopped with status $$?"; exit 1; }; } && \
{ grep '^VIRUS WINDOW START' run.log || { echo "virus: the window never opened"; exit 1; }; } && \
{ grep '^VIRUS WINDOW END' run.log || { echo "virus: the window never ended"; exit 1; }; } && \
{ grep ' 0 sequencer-cycles without an issue' run.log || { echo "virus: a sequencer missed an issue"; exit 1; }; } && \
{ ! grep 'BENCH ERROR' run.log || { echo "virus: the bench reported an error"; exit 1; }; } && \
{ grep -q '^ *\$$scope module dut \$$end' ports.vcd || { echo "virus: no ports of dut in ports.vcd"; exit 1; }; }
endef

$(WORKLOADS_DIR)/virus/ports.vcd: $(WORKLOADS_DIR)/virus/bench
	$(call virus_ports,$(@D)/run,)
	grep '^VIRUS WINDOW' $(@D)/run/run.log > $(@D)/window.txt
	mv $(@D)/run/ports.vcd $@

# Activity of the top's netlist over the virus window, from the power rules.
# Those reach the databases through the flow's own rules, which redo any
# stage whose inputs changed, so this is run on a finished layout only.
# Without both databases it fails rather than start a layout run.
WORKLOADS_DATABASES = $(SEQ_POWER_ODB) $(CLUSTER_POWER_ODB)

# The power rule keeps its dump when its own checks fail, so the checks
# are repeated here on its log.
$(WORKLOADS_DIR)/virus/activity.vcd: $(POWER_DIR)/fsc_cluster/virus.vcd
	@mkdir -p $(@D)
	grep '^VIRUS WINDOW END' $(POWER_DIR)/fsc_cluster/virus.log
	! grep 'BENCH ERROR' $(POWER_DIR)/fsc_cluster/virus.log
	printf 'fsc_cluster %s\nfsc_seq %s\n' $(CLUSTER_POWER_ODB) $(SEQ_POWER_ODB) > $(@D)/activity.txt
	ln -f $< $@

.PHONY: virus-vectors virus-ports virus-activity virus-vectors-fault
virus-vectors: virus-ports virus-activity

virus-ports: $(WORKLOADS_DIR)/virus/ports.vcd
	@cat $(WORKLOADS_DIR)/virus/window.txt

ifeq ($(words $(wildcard $(WORKLOADS_DATABASES))),2)
virus-activity: $(WORKLOADS_DIR)/virus/activity.vcd
	@sed 's/^/netlist of /' $(WORKLOADS_DIR)/virus/activity.txt
	@grep -q '6_final.odb' $(WORKLOADS_DIR)/virus/activity.txt || echo "virus-activity: from placed databases, not the final ones"
else
virus-activity:
	@echo "virus-activity: no database yet: $(filter-out $(wildcard $(WORKLOADS_DATABASES)),$(WORKLOADS_DATABASES))"
	@false
endif

# A planted fault: the watchdog stops the run at cycle 1361, 200 cycles
# after the window opens, so the window never ends
virus-vectors-fault: $(WORKLOADS_DIR)/virus/bench
	! ( $(call virus_ports,$(WORKLOADS_DIR)/virus/fault,+watchdog=1361) ) > $(WORKLOADS_DIR)/virus/fault.log 2>&1
	grep '^virus: the window never ended$$' $(WORKLOADS_DIR)/virus/fault.log
	grep 'BENCH ERROR: watchdog' $(WORKLOADS_DIR)/virus/fault/run.log

# Issue rate at 12 and at 16 groups. Each count gets its own copy of the
# package with GROUPS changed and nothing else, and the bench is built with
# that copy in place of rtl/fsc_pkg.sv. The layout stays at the RTL's count.
WORKLOADS_GROUPS = 12 16
WORKLOADS_PACKAGE = rtl/fsc_pkg.sv
WORKLOADS_ISSUE_MIN = $(shell python3 -c 'import tomllib; \
  print(*[goal["min"] for goal in tomllib.load(open("signoff/fsc_cluster.limits.toml", "rb"))["goal"] \
  if goal["figure"] == "bench_min_issue_permille"])')

# $(call groups_package,SOURCE,TARGET,GROUPS), one shell command
define groups_package
mkdir -p $(dir $(2)) && \
{ test $$(grep -c '^  localparam int GROUPS = [0-9]*;$$' $(1)) -eq 1 || \
  { echo "groups: $(1) does not set GROUPS on exactly one line"; exit 1; }; } && \
sed 's/^\(  localparam int GROUPS = \)[0-9]*;$$/\1$(3);/' $(1) > $(2).new && \
{ test $$(grep -cx '  localparam int GROUPS = $(3);' $(2).new) -eq 1 || \
  { echo "groups: GROUPS is not $(3) in the copy"; exit 1; }; } && \
{ test $$(diff $(1) $(2).new | grep -c '^>') -le 1 || \
  { echo "groups: the copy differs from $(1) in more than one line"; exit 1; }; } && \
mv $(2).new $(2)
endef

# $(call issue_rate,BENCH,LOG,TEST), one shell command
define issue_rate
{ $(1) +test=$(3) +period_ns=$(POWER_PERIOD_NS) > $(2) 2>&1 || \
  { echo "throughput: the simulation stopped with status $$?"; exit 1; }; } && \
{ grep -q '^BENCH PASS' $(2) && ! grep -q 'BENCH ERROR' $(2) || \
  { echo "throughput: the bench failed, see $(2)"; exit 1; }; } && \
{ test $$(grep -c '^FIGURE issue_permille [0-9][0-9]*$$' $(2)) -eq 1 || \
  { echo "throughput: no issue rate in $(2)"; exit 1; }; }
endef

$(foreach count,$(WORKLOADS_GROUPS),$(WORKLOADS_DIR)/groups$(count)/fsc_pkg.sv): $(WORKLOADS_DIR)/groups%/fsc_pkg.sv: $(WORKLOADS_PACKAGE)
	$(call groups_package,$<,$@,$*)

$(foreach count,$(WORKLOADS_GROUPS),$(WORKLOADS_DIR)/groups$(count)/bench): $(WORKLOADS_DIR)/groups%/bench: \
  $(WORKLOADS_DIR)/groups%/fsc_pkg.sv $(WORKLOADS_RTL) $(POWER_BENCH)
	$(WORKLOADS_VERILATOR) --Mdir $(@D)/build -o $(abspath $@) $< $(filter-out $(WORKLOADS_PACKAGE),$(WORKLOADS_RTL)) \
	  $(POWER_BENCH) > $(@D)/build.log 2>&1
	touch $@

$(foreach count,$(WORKLOADS_GROUPS),$(WORKLOADS_DIR)/groups$(count)/issue_permille.txt): $(WORKLOADS_DIR)/groups%/issue_permille.txt: \
  $(WORKLOADS_DIR)/groups%/bench
	$(call issue_rate,$<,$(@D)/throughput.log,throughput)
	sed -n 's/^FIGURE issue_permille //p' $(@D)/throughput.log > $@

# Both figures against the specification's minimum
.PHONY: throughput-groups throughput-groups-fault
throughput-groups: $(foreach count,$(WORKLOADS_GROUPS),$(WORKLOADS_DIR)/groups$(count)/issue_permille.txt)
	@$(foreach count,$(WORKLOADS_GROUPS),echo "issue rate at $(count) groups: $$(cat $(WORKLOADS_DIR)/groups$(count)/issue_permille.txt) per mille \
	  (+test=throughput, $(WORKLOADS_DIR)/groups$(count)/throughput.log)";)
	@test -n "$(WORKLOADS_ISSUE_MIN)" || { echo "throughput: no minimum issue rate in signoff/fsc_cluster.limits.toml"; exit 1; }
	@$(foreach count,$(WORKLOADS_GROUPS),rate=$$(cat $(WORKLOADS_DIR)/groups$(count)/issue_permille.txt) && \
	  { test $$rate -ge $(WORKLOADS_ISSUE_MIN) || { echo "throughput: $$rate per mille at $(count) groups, below $(WORKLOADS_ISSUE_MIN)"; exit 1; }; } &&) true

# Planted faults: a package that sets GROUPS twice, a failing run, a passing
# run that prints no figure, and a minimum that neither count reaches
throughput-groups-fault: $(WORKLOADS_DIR)/groups12/bench $(foreach count,$(WORKLOADS_GROUPS),$(WORKLOADS_DIR)/groups$(count)/issue_permille.txt)
	mkdir -p $(WORKLOADS_DIR)/fault
	sed '/^  localparam int GROUPS = /p' $(WORKLOADS_PACKAGE) > $(WORKLOADS_DIR)/fault/fsc_pkg_twice.sv
	! ( $(call groups_package,$(WORKLOADS_DIR)/fault/fsc_pkg_twice.sv,$(WORKLOADS_DIR)/fault/groups16/fsc_pkg.sv,16) ) \
	  > $(WORKLOADS_DIR)/fault/package.log 2>&1
	grep '^groups: .* does not set GROUPS on exactly one line$$' $(WORKLOADS_DIR)/fault/package.log
	! ( $(call issue_rate,$<,$(WORKLOADS_DIR)/fault/unknown.log,through_put) ) > $(WORKLOADS_DIR)/fault/failed.log 2>&1
	grep '^throughput: the bench failed' $(WORKLOADS_DIR)/fault/failed.log
	! ( $(call issue_rate,$<,$(WORKLOADS_DIR)/fault/smoke.log,smoke) ) > $(WORKLOADS_DIR)/fault/figure.log 2>&1
	grep '^throughput: no issue rate' $(WORKLOADS_DIR)/fault/figure.log
	! $(MAKE) --no-print-directory throughput-groups WORKLOADS_ISSUE_MIN=1000 > $(WORKLOADS_DIR)/fault/minimum.log 2>&1
	grep '^throughput: [0-9]* per mille at 12 groups, below 1000$$' $(WORKLOADS_DIR)/fault/minimum.log
