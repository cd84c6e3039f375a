source $::env(SCRIPTS_DIR)/load.tcl

# VIEWS OF THE FINAL BLOCK
# One corner is loaded in this session: with several, every view gets the slow clock-to-output.
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# CI has only the placed lane, whose views serve the top up to its detailed placement and nothing later.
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

# ANTENNA VALUES
# write_abstract_lef gives the pins no antenna values, so the top's antenna check and repair would pass
# every net that reaches the block. Each pin gets the gate and diffusion areas of the cell pins on its
# net inside the block, read from the cells' LEF: for an input the gates that it feeds and its diode, for
# an output its driver. The kit's pad cells carry none, so the top's own pins get none.
set lef_files $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lef_files {*}$::env(ADDITIONAL_LEFS)
}
set cell_areas [dict create]
foreach lef_file $lef_files {
  set channel [open $lef_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      dict set cell_areas $macro {}
    }
    regexp {^  PIN (\S+)} $line -> pin
    if {[regexp {^\s+(ANTENNAGATEAREA|ANTENNADIFFAREA) ([0-9.]+)} $line -> kind value]} {
      dict set cell_areas $macro $pin $kind $value
    }
  }
  close $channel
}

set pin_lines [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set areas {ANTENNAGATEAREA 0 ANTENNADIFFAREA 0}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $cell_areas $master]} {
      utl::error FLW 970 "$master on [$bterm getName] has no view in $lef_files."
    }
    foreach kind {ANTENNAGATEAREA ANTENNADIFFAREA} {
      if {[dict exists $cell_areas $master $pin $kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $cell_areas $master $pin $kind]}]
      }
    }
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set lines {}
  dict for {kind area} $areas {
    if {$area > 0} {
      lappend lines [format "    %s %.4f LAYER %s ;" $kind $area $layer]
    }
  }
  if {[llength $lines]} {
    dict set pin_lines [$bterm getName] $lines
  }
}

# The values go ahead of each pin's first PORT.
set channel [open $view_dir/$::env(DESIGN_NAME).lef]
set abstract [split [read -nonewline $channel] \n]
close $channel
set written {}
set pin ""
set lef {}
foreach line $abstract {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin $name
  } elseif {$line eq "    PORT" && [dict exists $pin_lines $pin] && $pin ni $written} {
    lappend lef {*}[dict get $pin_lines $pin]
    lappend written $pin
  }
  lappend lef $line
}
if {[llength $written] != [dict size $pin_lines]} {
  utl::error FLW 971 "[expr {[dict size $pin_lines] - [llength $written]}] pins of the abstract got no antenna values."
}
set channel [open $view_dir/$::env(DESIGN_NAME).lef w]
puts $channel [join $lef \n]
close $channel
utl::info FLW 972 "Wrote antenna values for [llength $written] pins of the abstract."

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
