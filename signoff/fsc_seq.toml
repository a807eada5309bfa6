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

# Scan is added after synthesis: the flow swaps every flop for the kit's scan
# flop (flow/scan_swap.tcl) and stitches the chains by location after global
# placement (flow/scan_stitch.tcl). The scan ports stand in the RTL, with the
# outputs tied low. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the project's own scripts"

# The register ring's copy handshake (Specification, register ring): the
# request and acknowledge toggles each enter a two-stage synchroniser, and the
# clk copy loads the holding register only on the synchronised request, while
# the holding register stays unchanged until the acknowledge returns.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "request and acknowledge toggles of the ring node's copy handshake, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_register[*].g_present.holding"]
to = ["u_ring_node.g_register[*].copy"]
reason = "held ring register values, loaded into the clk copy on the synchronised request only"

# Inputs that the partition does not read by design
[[allow]]
what = "unread_input"
names = ["fetch_rsp_data[0]", "fetch_rsp_data[1]", "fetch_rsp_data[2]", "fetch_rsp_data[3]", "fetch_rsp_data[4]",
         "fetch_rsp_data[5]", "fetch_rsp_data[6]", "fetch_rsp_data[7]", "fetch_rsp_data[8]", "fetch_rsp_data[9]",
         "fetch_rsp_data[10]", "fetch_rsp_data[11]", "fetch_rsp_data[12]", "fetch_rsp_data[13]", "fetch_rsp_data[14]",
         "fetch_rsp_data[15]", "fetch_rsp_data[16]", "fetch_rsp_data[17]", "fetch_rsp_data[18]", "fetch_rsp_data[19]",
         "fetch_rsp_data[20]", "fetch_rsp_data[21]", "fetch_rsp_data[22]", "fetch_rsp_data[23]", "fetch_rsp_data[32]"]
reason = "reserved bits 32 and 23:0 of the instruction word, written as 0 (Specification, instructions)"

[[allow]]
what = "unread_input"
names = ["quad_last"]
reason = "on the launch link it only marks beat 1, which the partition counts itself (Interface, launch link)"
