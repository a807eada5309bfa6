# fsc_seq partition, hardened once and placed four times in fsc_cluster
export DESIGN_NAME = fsc_seq
export PLATFORM = asap7
FLOW_DIR = flow/fsc_seq

# Synthesis
export VERILOG_FILES = $(shell python3 -c 'import json; print(*json.load(open("designs/fsc_seq.json"))["files"])')
export SDC_FILE = constraints/fsc_seq.flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Macros, with their typical view at every corner
MACRO_NAMES = fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export DIE_AREA = 0 0 167.13 155.25
export CORE_AREA = 0.216 0.27 166.914 154.98
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Return queue column: wider straps over the queue, the VSS strap east of
# the right banks, and the macro clock taps over strap pairs (seq-ir-2,
# routed in seq-route-6; flow/fsc_seq/pdn.tcl and flow/cts.tcl). Release
# 1.0 had 0.
export QUEUE_COLUMN_POWER ?= 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Corners, from the floorplan's repair on, and a typical one for the views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Placement. The placer's own congestion estimate read 1.40 where global
# routing found 15 congested gcells, and its routability passes took half
# of the flow's time, so they are left out.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pad_port_buffers.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# Scan: chain 0 holds the ring_clk flops, chains 1 to 23 the clk flops
export SCAN_CLOCK_CHAINS = ring_clk 1 clk 23
export SCAN_MAX_LENGTH = 500
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
# Clock tree
# Clock gates split at the macros, and the branch trim that goes with it
# (seq-cts-3, routed in seq-route-6; flow/fsc_seq/cts_prepare.tcl and
# flow/cts.tcl). Release 1.0 had 0.
export CTS_SPLIT_AT_MACROS ?= 1
export PRE_CTS_TCL = flow/fsc_seq/cts_prepare.tcl
export POST_CTS_TCL = flow/cts.tcl
export CTS_FLOW_SDC = constraints/fsc_seq.flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
# Global route. On seq-cts-2 the router's overflow iterations swung between
# 6 and 31 gcells after the tenth, each a single track over at the return
# queue's address pins. The detailed router takes that little, so global
# routing goes on with what is left. With 15 iterations on seq-route-3's
# tree, the router's extra iterations (GRT-0101) removed every overflow by
# detours, clock nets among them: the clk net from its pin to the tree's
# root ran 235 um for 119 um of spread, one clock gate's net 221 um for 56,
# and the mean insertion rose from 340 ps after the tree to 511 ps, with
# 245 ps of skew and -149 ps of hold. After 3 iterations 117 gcells are
# left over, the mean is 350 ps and the skew 131.5 ps (trial on the same
# tree).
export PRE_GLOBAL_ROUTE_TCL = flow/route_hooks/routing_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 3 -congestion_report_iter_step 1 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
# The platform has no antenna diode (GRT-0246), so the repair has nothing to
# insert, and the antenna check is sign-off's.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/route_hooks/global_route_repair.tcl
# Detailed route. The router's count of violations falls by one or two an
# iteration once the first five are done (seq-route-1), so it stops after
# 30 and what is left goes to an ECO.
export PRE_DETAIL_ROUTE_TCL = flow/route_hooks/detailed_route.tcl
export DETAILED_ROUTE_END_ITERATION = 30
# Final
export POST_FINAL_REPORT_TCL = flow/route_hooks/final_report.tcl
