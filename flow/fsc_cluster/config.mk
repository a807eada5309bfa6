# fsc_cluster top level, with the placed fsc_seq abstract four times
export DESIGN_NAME = fsc_cluster
export PLATFORM = asap7
FLOW_DIR = flow/fsc_cluster
PARTITION_VIEWS = build/fsc_seq/views

# Synthesis: fsc_seq is a black box with the partition's timing model, so
# its own module is left out of the design description's file list
export VERILOG_FILES = $(filter-out rtl/fsc_seq.sv,$(shell python3 -c 'import json; print(*json.load(open("designs/fsc_cluster.json"))["files"])'))
export SDC_FILE = constraints/fsc_cluster.flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Macros: the instruction store and the partition. The partition's own
# macros are cells to synthesis too, so that the partition's other modules
# in the file list elaborate.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_VIEWS)/fsc_seq.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_VIEWS)/fsc_seq_slow.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export DIE_AREA = 0 0 438.318 332.64
export CORE_AREA = 0.216 0.27 438.102 332.37
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Corners, from the floorplan's repair on, and a typical one
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_VIEWS)/fsc_seq_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_VIEWS)/fsc_seq_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_VIEWS)/fsc_seq_typical.lib

# Placement, with the port buffers made by the flow's own hook. Timing-driven
# global placement would remove them first; the top's few cells are placed
# by wire length and repaired after detailed placement.
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0

# The routability passes reverted to snapshots without settling, as on the
# partition, and the global router is the judge of congestion.
export GPL_ROUTABILITY_DRIVEN = 0

# Most of the top is the partitions, where no row is. At the stock density
# penalty the cells pulled toward partition pins kept the overflow near 0.6
# for over 1,000 iterations; a penalty about twelve times the stock one settles by 0.1.
export GLOBAL_PLACEMENT_ARGS = -init_density_penalty 0.001
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_after.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# Repair buffers on the top's long nets are dropped over the partitions,
# where no row is (cluster-place-2). The detailed placer may move them up to
# 200 um to the nearest row.
export DETAIL_PLACEMENT_ARGS = -max_displacement 200

# Scan: chain 0 holds the ring_clk flops, chains 1 to 15 the clk flops. The
# partitions' chains pass through the top as wires.
export SCAN_CLOCK_CHAINS = ring_clk 1 clk 15
export SCAN_MAX_LENGTH = 500
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ASYNC_INPUTS = rst_n ring_rst_n

# Clock tree. From here on the partition is the routed one: its views give
# the clock pin the input of the partition's own root buffer, where the
# placed views gave it the whole internal clock net (cluster-route-0).
# ROUTED_PARTITION_VIEWS = build/fsc_seq/views_grt starts the top's tree and
# routing on the globally routed partition while its detailed route runs.
ROUTED_PARTITION_VIEWS ?= build/fsc_seq/views_final
ifneq ($(filter do-4% do-5% do-6% do-gds,$(MAKECMDGOALS)),)
PARTITION_VIEWS = $(ROUTED_PARTITION_VIEWS)
endif
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_FLOW_SDC = constraints/fsc_cluster.flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Leaves of at most 10 registers within 20 um: at the builder's defaults a
# leaf buffer drove up to 20 link registers strung 60 to 75 um along the
# spine from one end, and sign-off read 151 ps of clock slew at TT at 1,112
# pins against 60 ps (cluster-route-4).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Global route. FastRoute put the north lane links on M3 and M5 over the
# south partitions, where the abstract blocks every layer below M7, and
# left 477,265 gcells of overflow (cluster-route-0); the 3-D router CUGR
# assigns them to M7. The flow's repair after global routing is left out,
# since repair_design stopped on a net whose CUGR route missed one of its
# ten pins (RSZ-0074, at a texture port flop); the hook after global
# routing repairs setup and hold on the routes' parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export GLOBAL_ROUTE_ARGS = -use_cugr -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl

# Detailed route. In cluster-route-3's first detailed route the router's
# count fell from 10,579 to 102 in five iterations and to 10 by the 25th,
# all at pins on the die edge and at the partitions' edges, at up to 25 GB;
# it stops after 20, and what is left is listed.
export PRE_DETAIL_ROUTE_TCL = flow/route_hooks/detailed_route.tcl
export DETAILED_ROUTE_END_ITERATION = 20

# Final. The flow's own drop analysis stops on M8 and M9, which have no
# resistance in the platform; the project's IR drop measure gives them one
# and places the bumps, so it is left out here.
export ADDITIONAL_GDS = build/fsc_seq/results/6_final.gds
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = flow/route_hooks/final_report.tcl
