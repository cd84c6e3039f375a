# LONG NETS ON METAL3 TO METAL5
# The bus plan keeps long runs on Metal3 to Metal5 and leaves Metal2 to the rows. The global router has a
# layer range for signals and one for clock nets, and none for a single net, so every global route types
# each signal net whose pins lie more than 150 um apart as a clock net for the call, and back as a signal
# after it. The clock tree's own nets take the same range. At 50 um, global routing overflowed on the
# fenced placement (run 013). With BUS_LAYERS=1 the span is 50 um, the bus plan's limit for one net off
# its layers, which routed without overflow on the unfenced placement (run 020).
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set ::long_net_span [expr {[info exists ::env(BUS_LAYERS)] && $::env(BUS_LAYERS) ? 50 : 150}]

proc long_signal_nets {} {
  set reach [ord::microns_to_dbu $::long_net_span]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] placed x y
      if {$placed} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      lappend xs [$pin xMin]
      lappend ys [$pin yMin]
    }
    if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $reach} {
      lappend found $net
    }
  }
  return $found
}

# TYPING
# Each call below types every long signal net, and the nets go back to signals after it unless the
# stage holds them (BUS_LAYERS in route.tcl). Repairs between the calls route the nets that they change
# again inside the global router, where these commands are not called.
set ::long_nets_typed 0
if {![info exists ::long_nets_held]} {
  set ::long_nets_held 0
}

# A net that a repair splits off a typed net is born a clock net too. The clock nets from before the first
# typing are kept, and every other clock net goes back to a signal at the end.
proc type_long_nets {} {
  set block [ord::get_db_block]
  if {![info exists ::clock_nets_before]} {
    set ::clock_nets_before [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        dict set ::clock_nets_before [$net getName] 1
      }
    }
  }
  foreach net [long_signal_nets] {
    $net setSigType CLOCK
    incr ::long_nets_typed
  }
  return $::long_nets_typed
}

proc untype_long_nets {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $::clock_nets_before [$net getName]]} {
      $net setSigType SIGNAL
    }
  }
  set ::long_nets_typed 0
  unset ::clock_nets_before
}

# The fences' antenna repair legalizes and routes again inside a typed repair, so the calls nest, and only
# the outermost one gives the nets back.
set ::long_nets_depth 0

proc with_long_nets_typed {command arguments} {
  incr ::long_nets_depth
  set count [type_long_nets]
  set failed [catch {$command {*}$arguments} result]
  incr ::long_nets_depth -1
  if {!$::long_nets_held && $::long_nets_depth == 0} {
    untype_long_nets
  }
  if {$failed} {
    error $result
  }
  return [list $count $result]
}

if {[info commands flow_global_route] eq ""} {
  rename global_route flow_global_route
}
proc global_route {args} {
  lassign [with_long_nets_typed flow_global_route $args] count
  utl::info FLW 954 "Global route: $count long signal nets on Metal3 to Metal5."
}

# Antenna repair routes the nets that get diodes again inside the global router, so it gets the typing too
# where the stage holds it, and in the sessions that BUS_LAYERS=1 asks it of.
proc type_antenna_repair {} {
  if {[info commands ::flow_repair_antennas] eq ""} {
    rename ::repair_antennas ::flow_repair_antennas
    proc ::repair_antennas {args} {
      return [lindex [with_long_nets_typed flow_repair_antennas $args] 1]
    }
  }
}

if {$::long_nets_held} {
  type_antenna_repair
}

# METAL2 BESIDE THE MACROS
# The long nets that cross the lane array run upright in the channels beside the lanes, and those that cross
# the records row in the record channel and the row's narrow ends. Once overflow is removed there, the global
# router moves such runs onto Metal2 whatever the net's layer range (run 014: up to 2.4 mm on one time bit,
# run 017: 698 um beside record macro 1), so Metal2 gets no capacity over the lane array and 80 um to each
# side of it, nor across the records row. Over the macros themselves Metal2 is blocked already.
proc macro_row_box {master_pattern} {
  set boxes [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    $inst getBBox
  }]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# The detailed router sees none of these capacities and leaves its guides for Metal2 in the channels
# between the macros. Run 020's route stage left 154 um there on 13 nets, and run 019's ECO moved three
# untouched time and set nets from a full Metal4 column onto 534 um of it, up to 215 um on one net. Each
# gap between macro columns that holds no rows therefore gets a Metal2 obstruction, which binds both
# routers and takes no pin away.
proc block_metal2_between_macros {master_pattern} {
  set block [ord::get_db_block]
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend columns [$box xMin] [list [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spans {}
  dict for {x boxes} $columns {
    lappend spans [list $x [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
      [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]] \
      [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]]
  }
  set spans [lsort -integer -index 0 $spans]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocked 0
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set gap [list [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] \
      [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 3])}]]
    lassign $gap x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    if {[list Metal2 {*}$gap] in $existing} {
      incr blocked
      continue
    }
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr rows
      }
    }
    if {$rows == 0} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] $x0 $y0 $x1 $y1
      incr blocked
    }
  }
  return $blocked
}

proc keep_metal2_out_of_channels {} {
  set core [[ord::get_db_block] getCoreArea]
  set side [ord::microns_to_dbu 80]
  lassign [macro_row_box twlane] left bottom right top
  set lane_array [list [expr {$left - $side}] $bottom [expr {$right + $side}] $top]
  lassign [macro_row_box RM_IHPSG13_1P_2048x64*] left bottom right top
  set records_row [list [$core xMin] $bottom [$core xMax] $top]
  foreach box [list $lane_array $records_row] {
    set_global_routing_region_adjustment [lmap value $box {ord::dbu_to_microns $value}] \
      -layer Metal2 -adjustment 1.0
  }
  set blocked [expr {[block_metal2_between_macros twlane] + [block_metal2_between_macros RM_IHPSG13_1P_2048x64*]}]
  utl::info FLW 951 "Metal2 blocked in $blocked macro channels without rows."
}
