# fsc_cluster scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The instruction store has a typical view only, so it carries 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads at the block edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter {direction == output} tex_*]

# Every port gets the shift budget of 3.0 ns. Chain 0 of the top and of
# each partition, and the ring ports, are on ring_clk, the rest on clk.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_inputs [get_ports -filter {direction == input} {quad_* lane* shade_* tex_*}]
set core_outputs [get_ports -filter {direction == output} {quad_* lane* shade_* tex_*}]
set ring_inputs [get_ports -filter {direction == input} {ring_in_* ring_out_*}]
set ring_outputs [get_ports -filter {direction == output} {ring_in_* ring_out_*}]
set ring_chains {0 16 40 64 88}
for {set chain 0} {$chain < 112} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend ring_outputs {*}[get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# The resets are asynchronous pins that only the reset synchronizers sample.
# Each is bounded to one core period and has no hold check.
set_max_delay 1066.7 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core clocks stay asynchronous in shift. Each chain holds one
# clock, so only the synchronized crossings join them, bounded to one core
# period as in functional mode, without a hold check.
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
