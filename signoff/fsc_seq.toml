include = "signoff/fsc_seq.limits.toml"
design = "designs/fsc_seq.json"
patience = 4

[files]
synth = "build/fsc_seq/results/1_synth.v"
odb = "build/fsc_seq/results/6_final.odb"
gds = "build/fsc_seq/results/6_final.gds"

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
