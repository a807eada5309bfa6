# fsc_cluster constraints for the flow: functional mode with scan_en left free
source constraints/fsc_cluster.func.sdc

# Free scan_en so that placement and repair see the shift paths too, the
# hold of the chains included. Sign-off holds it in each mode instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 355 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
