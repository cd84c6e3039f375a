source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/spares.tcl

# SCAN CHAIN
scan_stitch scan_in [scan_order [scan_flops]]

# SPARE CELLS
place_spare_cells {^u_[a-z0-9_]+}
