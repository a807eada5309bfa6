# After global placement: the fences back, then the scan chains
restore_fences
source flow/scan_stitch.tcl
