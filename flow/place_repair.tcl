# Setup repair on the detailed placement, at both corners, then legalize
# again. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 960 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
