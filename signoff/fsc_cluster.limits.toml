# Sequencer cluster top level, with the four partitions as hardened blocks.
kind = "block"
kit = "asap7"
cells = 29000                      # twice the 14,500-cell estimate of the top's own logic

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0667                 # 937.5 MHz core clock
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0                    # 200 MHz register ring
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.032]

# Functional port budgets, by interface
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.43]             # adjacent distributor
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["lane*", "shade_*"]
modes = ["func"]
input_ns = [0.0, 0.48]             # lanes abut the south edge
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["tex_*"]
modes = ["func"]
input_ns = [0.0, 0.53]             # texture unit shared across the die
output_ns = [0.0, 0.53]
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift: every port at 30% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0                  # top share of 3% at 1.25 times virus power (2.4% at virus power)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
workload = "test=virus"
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "bench_min_issue_permille"
min = 750                          # 0.75 issues per cycle on every sequencer, at 12 and at 16 groups

# Outline at RTL freeze: partitions at 54% utilization, 2x2 with the spine,
# row channel and edge strips (438.32 x 332.64 um)
[[goal]]
figure = "die_area_um2"
max = 146000
