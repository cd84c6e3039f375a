# ECO ON THE ROUTED TOP
# Run on the routed top (ECO_ODB) with sign-off's extracted parasitics (ECO_SPEF_DIR), in a session with
# the slow and fast corners (CORNERS=slow fast). Its constraints are shift's alone: in shift every clock is
# clk, so both corners load without the readout clock's mix of latencies, and the limits on slew and load
# are the same in both modes. It repairs slew and load, puts delay cells in front of the hold misses, moves
# only the new cells, and routes again the nets that it touched. Writes 6_1_fill.odb and its SDC to
# RESULTS_DIR, for the flow's report and GDS steps of the variant, which take the base's SDC beside it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(BLOCK_HOME)/shift.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

# BUS LAYERS
# With BUS_LAYERS=1 the nets that the ECO routes again get the route stage's Metal2 capacities, and its
# antenna repair the typing, so that a net split off by a new buffer stays off Metal2 (run 018: 748 um of
# Metal2 on a record-capture net that the ECO split). The database keeps the route stage's layer
# capacities, which the flow's defaults in FASTROUTE_TCL (0.3 on every layer) would replace, so that
# file is read only without BUS_LAYERS. The Metal2 obstructions in the macro channels come with the
# database, or are added here to one routed without them.
set bus_layers [expr {[info exists ::env(BUS_LAYERS)] && $::env(BUS_LAYERS)}]
if {!$bus_layers} {
  source $::env(FASTROUTE_TCL)
}
source $::env(BLOCK_HOME)/long_nets.tcl
source $::env(BLOCK_HOME)/region_groups.tcl
if {$bus_layers} {
  keep_metal2_out_of_channels
  type_antenna_repair
}
source $::env(BLOCK_HOME)/diode_groups.tcl

set block [ord::get_db_block]
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# STATE BEFORE
# Each net's pins and each instance's place and master, to find afterwards what the edits touched.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getId] [net_pins $net]
}
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getId] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# DRIVERS NEAR THEIR LOAD LIMIT
# Every load and slew repair of this stage works from sign-off's parasitics, with 10% of margin under
# the Liberty limit. repair_design is not run here: the nets that it makes have no parasitics in this
# session until they are routed, so it judged them unloaded (run 014, round one: buf_1 repeaters beside
# the scan input pads driving 1.7 mm of wire to 347 fF, and a fanout buffer driving two history
# macros' address pin 800 um away at 1.7 ns of slew).
# Each driver that sign-off's parasitics put above 90% of its Liberty limit, which in this kit is
# 300 fF for each unit of drive strength, first takes the next stronger cell of its kind. A driver
# with no stronger cell (a pad's core output, limited to 0.51 pF, or a cell at its strongest) gets a
# buf_8 beside it that takes every load of the net. So does a driver whose net has over 2.0 ns of slew
# at any pin, 80% of the cells' 2.507 ns at slow (the routed top of run 014: a nor3_1 driving 520 um of
# wire at 3.76 ns).
proc net_load {net} {
  set load 0.0
  foreach scene [sta::scenes] {
    set load [expr {max($load, [$net capacitance $scene max])}]
  }
  return $load
}
set resized 0
set split 0
foreach pin [get_pins -of_objects [get_nets *] -filter "direction == output"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set net [get_nets -of_objects $pin]
  set load [net_load $net]
  set stronger ""
  if {[regexp {^(sg13g2_.*_)([0-9]+)$} $master -> family strength]} {
    set limit [expr {0.3e-12 * $strength}]
    foreach size {2 4 8 16} {
      set candidate [get_lib_cells -quiet */$family$size]
      if {$size > $strength && $candidate ne "" && ![get_property [lindex $candidate 0] dont_use]} {
        set stronger [lindex $candidate 0]
        break
      }
    }
  } elseif {[regexp {^sg13g2_IOPad} $master] && [get_property $pin lib_pin_name] eq "p2c"} {
    set limit 0.51e-12
  } else {
    continue
  }
  set slew [get_property $pin slew_max]
  foreach load_pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load_pin slew_max])}]
  }
  set slow [expr {$slew > 2.0}]
  if {$load <= 0.9 * $limit && !$slow} {
    continue
  }
  if {$stronger ne "" && !$slow} {
    utl::info FLW 952 "[get_full_name $cell]: [format %.1f [expr {$load * 1e15}]] fF, $master to [get_name $stronger]."
    replace_cell $cell $stronger
    incr resized
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  set place [lmap value [lrange [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0 1] {ord::dbu_to_microns $value}]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {$found} {
    set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  utl::info FLW 960 "[get_full_name $pin] ($master): [format "%.1f fF, %.2f ns" [expr {$load * 1e15}] $slew]; a buf_8 beside it takes [llength $loads] loads."
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $place \
    -buffer_name eco_load_split_$split -net_name eco_load_split_net_$split
  incr split
}
utl::info FLW 953 "Resized $resized drivers near their load limit and put buffers beside $split drivers."

# SRAM INPUTS
# The SRAMs allow 0.595 ns of slew at slow, which a long wire alone can spend (run 014: an address pin of
# two history macros at 1.7 ns). Each SRAM input over 0.45 ns at slow gets a buffer beside it.
set sram_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*" *] -filter "direction == input"] {
  if {[get_property $pin slew_max] <= 0.45} {
    continue
  }
  set place [lmap value [lrange [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0 1] {ord::dbu_to_microns $value}]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {$found} {
    set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $place \
    -buffer_name eco_sram_input_$sram_buffers -net_name eco_sram_input_net_$sram_buffers
  incr sram_buffers
}
utl::info FLW 959 "Buffered $sram_buffers SRAM inputs over 0.45 ns of slew."

# LANE CLOCK BRANCHES
# The tree step aligns each lane's registers with the core's on placement estimates, which put the
# lanes' clock pins up to 0.4 ns too late against the core's registers once routed (run 013: the lanes'
# registers 0.15 to 0.6 ns ahead of the registers that face them, against 0.3 ns allowed). Here
# sign-off's parasitics give the arrivals: each lane's clock pin gets buffers in front of it, one a round,
# until its registers' mean arrival (the pin's plus the lane's own insertion from its views) comes within
# 40 ps of the mean arrival of the top's registers that launch into the lane or capture from it, or of
# 0.2 ns before the latest of them if that is later. Judged at the slow corner.
set channel [open $::env(LANE_VIEWS)/twlane_slow.latency]
set lane_insertion [lindex [read $channel] 0]
close $channel
set facing {}
set lane_pins {}
set lane_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "twlane"} {
    continue
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend lane_pins [get_pins [$inst getName]/clk]
  lappend lane_places [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial] ||
        [regexp {^(clk|rst_n|scan_.*|test_mode|mode_select.*)$} $name]} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    if {[$iterm isInputSignal]} {
      set ends [lmap end [find_timing_paths -to $pin -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint] {get_property $end startpoint}]
    } else {
      set ends [lmap end [find_timing_paths -from $pin -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {get_property $end endpoint}]
    }
    foreach end $ends {
      if {[get_property $end is_port]} {
        continue
      }
      set register [get_cells -quiet -of_objects $end]
      if {$register ne "" && [regexp {^sg13g2_s?df} [get_property $register ref_name]]} {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin ne ""} {
          dict set facing [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
}
set arrivals [lmap pin [dict values $facing] {get_property $pin arrival_max_rise}]
set target [expr {max([tcl::mathop::+ {*}$arrivals] / [llength $arrivals], [tcl::mathfunc::max {*}$arrivals] - 0.2)}]
utl::info FLW 955 [format "%d registers face the lanes, clocked at %.3f to %.3f ns; the lanes aim at %.3f ns" \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
set lane_clock_buffers 0
for {set round 0} {$round < 24} {incr round} {
  set added 0
  foreach pin $lane_pins place $lane_places {
    if {$target - [get_property $pin arrival_max_rise] - $lane_insertion < 0.04} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location $place \
      -buffer_name eco_lane_clock_$lane_clock_buffers -net_name eco_lane_clock_net_$lane_clock_buffers
    incr lane_clock_buffers
    incr added
  }
  if {!$added} {
    break
  }
}
foreach pin $lane_pins {
  utl::info FLW 956 [format "%s registers at %.3f ns" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] + $lane_insertion}]]
}
utl::info FLW 957 "Added $lane_clock_buffers buffers in front of the lanes' clock pins."

# The registers that face the lanes spread over 0.5 ns themselves (run 013), and those more than 0.15 ns
# ahead of the lanes get buffers in front of their clock pins in the same way, up to 0.1 ns ahead.
set register_clock_buffers 0
dict for {name pin} $facing {
  set place [lmap value [lrange [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0 1] {ord::dbu_to_microns $value}]
  if {$target - [get_property $pin arrival_max_rise] <= 0.15} {
    continue
  }
  for {set count 0} {$count < 6 && $target - [get_property $pin arrival_max_rise] > 0.1} {incr count} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location $place \
      -buffer_name eco_face_clock_$register_clock_buffers -net_name eco_face_clock_net_$register_clock_buffers
    incr register_clock_buffers
  }
}
set arrivals [lmap pin [dict values $facing] {get_property $pin arrival_max_rise}]
utl::info FLW 958 [format "Added %d buffers in front of early registers that face the lanes, now %.3f to %.3f ns" \
  $register_clock_buffers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# HOLD
# sd3 adds about 0.27 ns at the fast corner and sd1 about 0.12 ns. The clock buffers above take up to
# 0.6 ns of hold from paths into the lanes and the registers that face them.
set margin 0.05
set count 0
for {set round 0} {$round < 6} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set cell [expr {$slack < $margin - 0.12 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name "eco_hold_delay_$count" \
      -net_name "eco_hold_delay_net_$count"
    incr count
  }
}
utl::info FLW 946 "Inserted $count delay cells in front of hold endpoints."

# GATES OVER THE STRICT ANTENNA LIMIT
# scripts/antenna_strict counts a diode only from the layer that joins it, which check_antennas does not
# (run 024: a 720 um net into a buf_1 at a ratio of 200.16 that check_antennas passed). Each gate in its
# marker database (ECO_ANTENNA_REPORT) gets a diode beside its cell on the net of the input pin nearest
# the gate, legalized and routed below with the other edits.
set strict_diodes 0
if {[info exists ::env(ECO_ANTENNA_REPORT)] && $::env(ECO_ANTENNA_REPORT) ne ""} {
  set report [open $::env(ECO_ANTENNA_REPORT)]
  set markers [read $report]
  close $report
  set dbu [$block getDefUnits]
  set gates {}
  foreach {- points} [regexp -all -inline {polygon: \(([^)]*)\)} $markers] {
    set xs {}
    set ys {}
    foreach point [split $points ";"] {
      lassign [split $point ","] x y
      lappend xs $x
      lappend ys $y
    }
    set center [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 * $dbu)}] \
                  [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 * $dbu)}]]
    if {$center ni $gates} {
      lappend gates $center
    }
  }
  if {[llength $gates] == 0} {
    utl::error FLW 974 "No gate polygon in $::env(ECO_ANTENNA_REPORT)."
  }
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set nets_with_diode {}
  foreach gate $gates {
    lassign $gate x y
    set nearest ""
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $iterm $inst]
        }
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 975 "No input pin at the strict antenna marker at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])."
    }
    lassign $nearest - iterm inst
    set net [$iterm getNet]
    if {[$net getName] in $nets_with_diode} {
      continue
    }
    lappend nets_with_diode [$net getName]
    set diode [odb::dbInst_create $block $diode_master eco_strict_diode_$strict_diodes]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    utl::info FLW 976 "[$inst getName]/[[$iterm getMTerm] getName] ([$net getName]) takes diode eco_strict_diode_$strict_diodes."
    incr strict_diodes
  }
}
utl::info FLW 977 "Added $strict_diodes diodes at gates over the strict antenna limit."

# PLACEMENT
# Cells that the edits left as they were stay where they are; new and resized cells are legalized around
# them.
set locked {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $place_before $id] && [lindex [dict get $place_before $id] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TOUCHED
# A net whose pins changed, or one of whose cells moved or changed master, loses its wires and is routed
# again.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set id [$net getId]
  set changed [expr {![dict exists $pins_before $id] || [dict get $pins_before $id] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_id [$inst getId]
      if {![dict exists $place_before $inst_id] ||
          [dict get $place_before $inst_id] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 947 "Routing [llength $touched] nets again."

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The nets routed again are not guarded like the flow's (run 011: three new nets up to a ratio of 954),
# so diodes are added and the nets routed again, as the flow's detailed route does.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
