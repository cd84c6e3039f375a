source $::env(FLOW_LIB)/scan.tcl

# SCAN FLOPS
# The swap comes before the power grid, which scan_replace does not survive on this kit. The chain itself
# is stitched after global placement.
set_dft_config -max_chains 1 -clock_mixing no_mix
scan_replace
scan_connect_enable scan_en
