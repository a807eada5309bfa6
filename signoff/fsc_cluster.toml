include = ["signoff/fsc_cluster.limits.toml", "signoff/fsc_cluster.sources.toml"]
design = "designs/fsc_cluster.json"
patience = 6

[vars]
partition_views = "build/fsc_seq/views_final"

[files]
synth = "build/fsc_cluster/results/1_synth.v"
odb = "build/fsc_cluster/results/6_final.odb"
gds = "build/fsc_cluster/results/6_final.gds"

# Scan ports are quiet in functional mode and get a nominal third of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Reset pins, asynchronous, referred to their synchronizers' clocks at no delay
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[mode]]
name = "func"
sdc = ["constraints/fsc_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsc_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

# The routed partition's views. Early runs in CI, before anything is routed,
# give the placed partition's views instead (-D partition_views=build/fsc_seq/views).
[[macro]]
name = "fsc_seq"
lef = "$partition_views/fsc_seq.lef"
gds = "build/fsc_seq/results/6_final.gds"
lib = { slow = "$partition_views/fsc_seq_slow.lib", fast = "$partition_views/fsc_seq_fast.lib", typical = "$partition_views/fsc_seq_typical.lib" }

# Scan flops, chains and the top's scan ports' logic are inserted after
# synthesis by the project's scripts (flow/scan_swap.tcl, flow/scan_stitch.tcl)
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the project's own scripts"

# The register ring's copy handshake in the top's ring node (Specification,
# register ring), as in the partition: the request and acknowledge toggles
# each enter a two-stage synchroniser, and the clk copy loads the holding
# register only on the synchronised request.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "request and acknowledge toggles of the ring node's copy handshake, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_register[*].g_present.holding"]
to = ["u_ring_node.g_register[*].copy"]
reason = "held ring register values, loaded into the clk copy on the synchronised request only"

# The two asynchronous resets, each into two-stage synchronisers of the
# clock it releases (Specification, resets; Specification, top units:
# fsc_reset_sync); in shift mode the chains only shift.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_core_sync.first_stage"]
modes = ["func"]
reason = "asynchronous core reset, released through its two-stage synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync.u_config_sync.first_stage", "u_reset_sync.u_ring_sync.first_stage"]
modes = ["func"]
reason = "asynchronous ring reset, released through two-stage synchronisers on clk (configuration) and ring_clk (ring)"
