# fsc_seq scan shift mode (ps, fF)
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

# The SRAM macros have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# Drivers and loads at the partition edge. The timing model is written
# without driving cells, since write_timing_model would count them into
# every arc; it takes the slew of a BUFx4 into 28 fF instead.
if {[info exists timing_model]} {
  set_input_transition 70 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 11 [get_ports -filter {direction == output} {quad_* group_done_* fetch_* tex_* shade_*}]
set_load 23 [get_ports {lane_operand_* lane_result_ready}]
set_load 19 [get_ports {ring_in_ready ring_out_* scan_out*}]

# Every port gets the top's shift budget of 3.0 ns plus 200 ps of top wiring.
# Chain 0 and the ring ports are on ring_clk, the rest on clk.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_inputs [get_ports -filter {direction == input} {quad_* fetch_* lane_* tex_* shade_* reset_n config_reset_n}]
set core_outputs [get_ports -filter {direction == output} {quad_* group_done_* fetch_* lane_* tex_* shade_*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready ring_reset_n scan_in[0]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out[0]}]
for {set chain 1} {$chain < 24} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3200 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3200 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 3200 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3200 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Ring and core clocks stay asynchronous in shift. Each chain holds one clock,
# so only the ring node's synchronized crossings join them, bounded to one
# core period as in functional mode, without a hold check.
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
