# HOLD AT THE FAST CORNER
# Run on 5_1_grt.odb in a session with the fast corner alone (CORNERS=fast), before detailed routing. With
# both corners loaded, the readout clock takes the slow corner's latency up to its divider at the fast one
# too, and the flow's own hold repair pads paths that the fast corner alone does not need. The repairer
# leaves a few scan links between distant clock leaves; a delay cell goes in front of each such load pin.
# With HOLD_FIX_SDC, the session reads that mode's constraints alone (shift.sdc after the functional
# round): in shift every domain takes its clock through the clk tree and its own, which the flow's
# constraints cannot show, so the shift round pads the scan inputs and links for it.
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(HOLD_FIX_SDC)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set sdc_files $::env(HOLD_FIX_SDC)
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set sdc_files $::env(FLOW_SDC)
}
source $::env(BLOCK_HOME)/long_nets.tcl
source $::env(BLOCK_HOME)/region_groups.tcl
set prefix [expr {[info exists ::env(HOLD_FIX_SDC)] ? "shift_hold_delay" : "hold_delay"}]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  source $sdc_file
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# Sign-off's extraction read up to 0.065 ns less hold than this session's estimate (run 008).
set margin 0.1

# REPAIR
# The repair routes the nets that it changes again inside the global router, so with BUS_LAYERS=1 the
# Metal2 capacity is taken out as in the route stage.
if {[info exists ::env(BUS_LAYERS)] && $::env(BUS_LAYERS)} {
  keep_metal2_out_of_channels
}
detailed_placement
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose

# DELAY CELLS
# sd3 adds about 0.27 ns at the fast corner and 0.55 ns at the slow one, sd1 about 0.12 ns. A scan input
# whose chain starts at a register of the sample clock sees up to 4.4 ns of that clock's insertion in
# shift, so the rounds go on until the misses end.
set count 0
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -global_routing
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set cell [expr {$slack < $margin - 0.12 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name "${prefix}_$count" -net_name "${prefix}_net_$count"
    incr count
  }
}
utl::info FLW 941 "Inserted $count delay cells in front of hold endpoints."

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min
write_db $::env(RESULTS_DIR)/5_1_grt.odb
