# CLOCK LEAVES
# The tree builder clusters sinks by count, and a few clusters take sinks far from their buffer: in run
# 006 a leaf buffer beside the readout pads drove the readout reset synchronizer 1 mm away, and 20 clock
# pins had a slew over 150 ps at the typical corner (up to 470 ps), lane and SRAM clock pins among them.
# Any buffer of the tree counts as a driver, the long-wire buffers that the tree builder adds among them
# (run 008: one station flop 1.27 mm from such a buffer, 215 ps).
# Each sink more than 400 um from the driver of its clock net gets a buffer among its neighbours, one
# buffer for the sinks within 150 um of each other. Timing repair and legalization follow below.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 400]
set radius [ord::microns_to_dbu 150]
set ::leaf_buffers 0

proc is_tree_buffer {inst} {
  return [string match sg13g2_buf* [[$inst getMaster] getName]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [is_tree_buffer [$iterm getInst]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $group {
      lassign $sink iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $group]
    set x [ord::dbu_to_microns [expr {$sum_x / $count}]]
    set y [ord::dbu_to_microns [expr {$sum_y / $count}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_leaf_near_$::leaf_buffers -net_name clknet_leaf_near_$::leaf_buffers
    incr ::leaf_buffers
  }
}
utl::info FLW 944 "Added $::leaf_buffers clock buffers beside sinks far from their tree buffer."

# TIMING AFTER THE TREE
# As in the library's post_cts.tcl, but setup alone: with both corners loaded, the readout clock takes the
# slow corner's latency up to its divider at the fast corner too, and hold repair here inserted 2,159
# buffers on 375 endpoints (run 008). Hold is repaired at global route with one corner at a time.
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC) {
  log_cmd source $sdc_file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LANE CLOCK BRANCHES
# The tree builder puts the lanes on the macro tree, which arrives ahead of the registers' tree, and the
# lane's own tree then comes on top of its pin (run 010: lane registers up to 0.8 ns ahead of the top's
# registers that face them). Each lane's clock pin gets buffers in front of it, one a round, until its
# registers' mean arrival (the pin's arrival plus the lane's own insertion from its views) comes within
# half a buffer of the mean arrival of the top's core registers. Judged at the slow corner.
set channel [open $::env(LANE_VIEWS)/twlane_slow.latency]
set lane_insertion [lindex [read $channel] 0]
close $channel
set core_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match u_core/* [get_full_name $pin]]} {
    continue
  }
  lappend core_pins $pin
}
proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set target [mean_arrival $core_pins]
set lane_pins {}
set lane_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "twlane"} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend lane_pins [get_pins [$inst getName]/clk]
    lappend lane_places [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set lane_clock_buffers 0
for {set round 0} {$round < 24} {incr round} {
  set added 0
  foreach pin $lane_pins place $lane_places {
    set early [expr {$target - [get_property $pin arrival_max_rise] - $lane_insertion}]
    if {$early < 0.07} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $place \
      -buffer_name clkbuf_lane_delay_$lane_clock_buffers -net_name clknet_lane_delay_$lane_clock_buffers
    incr lane_clock_buffers
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
foreach pin $lane_pins {
  utl::info FLW 949 [format "%s registers at %.3f ns against the core's %.3f ns" [get_full_name $pin] \
    [expr {[get_property $pin arrival_max_rise] + $lane_insertion}] $target]
}
utl::info FLW 950 "Added $lane_clock_buffers buffers in front of the lanes' clock pins."

repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
