source $::env(BLOCK_HOME)/scan.tcl

# SCAN FLOPS
# The swap comes before the power grid, which scan_replace does not survive on this kit. The scan enable
# pins join the core side of the scan_en pad. The chains are stitched after global placement.
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

set scan_enable [pad_core_net scan_en]
foreach inst [scan_flops] {
  [$inst findITerm SCE] connect $scan_enable
}
