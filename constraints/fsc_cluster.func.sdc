# fsc_cluster functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1066.7 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds scan_en low
set_case_analysis 0 [get_ports scan_en]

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

# Quad intake, from the adjacent distributor
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 430 [get_ports -filter {direction == input} quad_*]
set_input_delay {*}$core -min 0 [get_ports -filter {direction == input} quad_*]
set_output_delay {*}$core -max 430 [get_ports -filter {direction == output} quad_*]
set_output_delay {*}$core -min 0 [get_ports -filter {direction == output} quad_*]

# Lanes and shaded results at the south edge
set_input_delay {*}$core -max 480 [get_ports -filter {direction == input} {lane* shade_*}]
set_input_delay {*}$core -min 0 [get_ports -filter {direction == input} {lane* shade_*}]
set_output_delay {*}$core -max 480 [get_ports -filter {direction == output} {lane* shade_*}]
set_output_delay {*}$core -min 0 [get_ports -filter {direction == output} {lane* shade_*}]

# Texture unit, shared across the die
set_input_delay {*}$core -max 530 [get_ports -filter {direction == input} tex_*]
set_input_delay {*}$core -min 0 [get_ports -filter {direction == input} tex_*]
set_output_delay {*}$core -max 530 [get_ports -filter {direction == output} tex_*]
set_output_delay {*}$core -min 0 [get_ports -filter {direction == output} tex_*]

# Scan ports are quiet in this mode and get a nominal third of the period.
# Chain 0 of the top and chain 0 of each partition hold ring_clk flops.
set ring_chains {0 16 40 64 88}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 112} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 355 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 355 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports -filter {direction == input} {ring_in_* ring_out_*}]
set_input_delay {*}$ring -min 0 [get_ports -filter {direction == input} {ring_in_* ring_out_*}]
set_output_delay {*}$ring -max 2000 [get_ports -filter {direction == output} {ring_in_* ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports -filter {direction == output} {ring_in_* ring_out_*}]
set_input_delay {*}$ring -max 1667 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 1667 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# The resets are asynchronous pins that only the reset synchronizers sample.
# Each is bounded to one core period, the shorter of its two clocks, and
# has no hold check.
# Each pin is referred to its synchronizer's clock at no delay, so that it has
# an arrival and its paths are checked; the bound below then applies.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1066.7 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core clocks are asynchronous. Every crossing goes through a ring
# node's request and acknowledge synchronizers, or a reset synchronizer,
# while the held data stands, so we bound each crossing to one core period
# and drop its hold check.
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
