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
