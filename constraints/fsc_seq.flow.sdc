# fsc_seq constraints for the flow: functional mode with scan_en left free
source constraints/fsc_seq.func.sdc

# Free scan_en so that placement and repair see the shift paths too, the
# hold of the chains included. Sign-off holds it in each mode instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 355 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan_en changes only between shift edges of the 100 MHz scan clock, and
# the tester holds it a whole shift period before the capture edge, so its
# paths get nine core cycles here, as in the top's flow constraints. The
# enable tree to some 9,000 flops would otherwise have to fit one core
# cycle after its 355 ps budget. Sign-off times scan_en in shift mode at
# the shift period instead, and holds it at 0 in functional mode.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]

# The core-to-ring bound of the functional constraints would take the ring
# flops' enables back to one core period, so they get the same nine cycles.
set_max_delay 9600 -from [get_ports scan_en] -to [get_clocks ring_clk]
