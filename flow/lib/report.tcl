source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# After the tree the port budgets follow the tree's mean arrival, as in the flow.
set number [string index $stage 0]
if {$number >= 4} {
  set ::clock_tree_built 1
  foreach sdc_file $::env(FLOW_SDC) {
    source $sdc_file
  }
  set_propagated_clock [all_clocks]
}
if {$number >= 6 && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$number >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "REPORT %s cells %d area_um2 %.0f core_um2 %.0f utilization_pct %.1f" \
  $stage $cells $area $core_area [expr {100.0 * $area / $core_area}]]

# SLACK
foreach corner $::env(CORNERS) {
  puts [format "REPORT %s %s setup_ns %.3f tns_ns %.3f hold_ns %.3f" $stage $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
