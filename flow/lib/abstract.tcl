source $::env(SCRIPTS_DIR)/load.tcl

# VIEWS OF THE FINAL BLOCK
# One corner is loaded in this session: with several, every view gets the slow clock-to-output.
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# CI has only the placed lane, whose views serve the top's synthesis and nothing later.
if {[info exists ::env(VIEW_SOURCE)]} {
  read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# The constraints are read without the clock port's driving cell, whose delay write_timing_model would
# add to every arc. Derates and uncertainty are left to the top, which applies its own.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {$port in [all_inputs -no_clocks]} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
foreach sdc_file $::env(FLOW_SDC) {
  source $sdc_file
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set view_dir $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
  file mkdir $view_dir
}
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef

# CLOCK INSERTION
# Mean, least and greatest clock arrival at the block's registers at this corner, which a top's tree
# can aim at, since the timing model hides them.
set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
if {[llength $arrivals] == 0} {
  error "no register clock pins in $::env(DESIGN_NAME)"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set channel [open $view_dir/$::env(DESIGN_NAME)_$view_corner.latency w]
puts $channel [format "%.4f %.4f %.4f" $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $channel
