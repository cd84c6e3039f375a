# TIMING AFTER THE TREE
# Port delays count from the tree's mean arrival once the tree exists, so the constraints are read again
# before timing repair. The flow has dropped SDC_FILE by now, so FLOW_SDC names the same files.
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC) {
  log_cmd source $sdc_file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
