# Sequencer partition (one of four copies of the same hardened block).
kind = "block"
kit = "asap7"
cells = 48000                      # twice the 24,000-cell estimate; synthesis may hold 1.5 times this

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

[limits]
ir_drop_pct = 0.4                  # partition share of 3% at 1.25 times virus power (2.4% at virus power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "func"
workload = "test=virus"
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_64x64 = 1.2

# Outline at RTL freeze: 54% utilization (167.13 x 155.25 um)
[[goal]]
figure = "die_area_um2"
max = 26000
