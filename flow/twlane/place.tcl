source $::env(FLOW_LIB)/scan.tcl

# SCAN CHAIN
scan_stitch scan_in [scan_order [scan_flops]]
