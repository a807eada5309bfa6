include = "signoff/fsc_seq.limits.toml"
design = "designs/fsc_seq.json"
patience = 4

[files]
synth = "build/fsc_seq/results/1_synth.v"
odb = "build/fsc_seq/results/6_final.odb"
gds = "build/fsc_seq/results/6_final.gds"

# Partition port budgets, from the top's link registers and lane wires
# (derived in the floorplan document)
[[timing.port]]
name = ["quad_*", "fetch_*", "tex_*", "shade_*", "group_done_*", "reset_n", "config_reset_n"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]

[[timing.port]]
name = ["lane_result_valid", "lane_result_data*", "lane_result_group*", "lane_result_register*", "lane_result_generation*"]
modes = ["func"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = ["lane_operand_*", "lane_result_ready"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_reset_n"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 11.0

[[mode]]
name = "func"
sdc = ["constraints/fsc_seq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsc_seq.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

# The top's instruction store, simulated in the bench that this partition shares
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]
