# DIODES AT FENCED GATES
# repair_antennas puts each diode beside the gate that it guards and then legalizes it by itself, outside
# the wrapped detailed placement, so a diode at a fenced gate lands outside the fence (trial 3's route
# stage: 154 of its 183 diodes, a median of 20.6 um from their gate and up to 103 um). With regions in
# the database, every antenna repair of the session is therefore followed by a step that puts each new
# diode at a fenced gate into that gate's group beside the gate, legalizes again and routes the nets that
# moved again. Without regions the repair runs as the flow's own.

proc diode_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# The gate that a diode guards is the input pin on its net, other than another diode's, nearest to the
# place where the repair left the diode.
proc diode_gate_pin {diode} {
  set box [$diode getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gate_pin "NULL"
  set nearest 0
  foreach iterm [$diode getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      lassign [$sink getAvgXY] found pin_x pin_y
      if {!$found} {
        continue
      }
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$gate_pin eq "NULL" || $distance < $nearest} {
        set gate_pin $sink
        set nearest $distance
      }
    }
  }
  return $gate_pin
}

proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places $inst [$inst getLocation]
  }
  return $places
}

proc place_diodes_at_gates {known} {
  set block [ord::get_db_block]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $known [$inst getName]]} {
      continue
    }
    set gate_pin [diode_gate_pin $inst]
    if {$gate_pin eq "NULL"} {
      continue
    }
    set group [[$gate_pin getInst] getGroup]
    if {$group ne "NULL" && [$inst getGroup] ne $group} {
      lappend diodes $inst $gate_pin
    }
  }
  if {![llength $diodes]} {
    utl::info FLW 967 "Diodes at fenced gates: none new."
    return 0
  }

  # On the gate's pin
  # Each diode starts over its gate's pin in the gate's row, and legalization takes it to the nearest
  # free site of the fence. The global router follows only the moves made between its incremental calls.
  global_route -start_incremental
  set repaired [instance_places]
  foreach {diode gate_pin} $diodes {
    set gate [$gate_pin getInst]
    set group [$gate getGroup]
    if {[$diode getGroup] ne "NULL"} {
      [$diode getGroup] removeInst $diode
    }
    $group addInst $diode
    lassign [$gate_pin getAvgXY] found x y
    $diode setOrient [$gate getOrient]
    $diode setLocation [expr {$x - [[$diode getMaster] getWidth] / 2}] [[$gate getBBox] yMin]
    keep_inside $diode [lindex [[$group getRegion] getBoundaries] 0]
  }
  set started [instance_places]
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

  # Moves and nets to route again
  # After detailed routing a net whose cell moved loses its wires, so that the next detailed route
  # connects it again.
  set largest_diode 0
  set largest_other 0
  set moved_others 0
  set nets [dict create]
  dict for {inst place} $repaired {
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    if {$x == $new_x && $y == $new_y} {
      continue
    }
    set move [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set largest_diode [expr {max($largest_diode, $move)}]
    } else {
      set largest_other [expr {max($largest_other, $move)}]
      incr moved_others
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  set largest_legalization 0
  dict for {inst place} $started {
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set largest_legalization [expr {max($largest_legalization, abs($new_x - $x) + abs($new_y - $y))}]
  }
  set unwired 0
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  global_route -end_incremental
  utl::info FLW 967 [format "Diodes at fenced gates: %d joined their gate's group, moved up to %.1f um from where\
    the repair left them; legalization moved %d other cells, up to %.1f um, and any cell up to %.1f um from\
    where this step put it; %d routed nets lost their wires." [expr {[llength $diodes] / 2}] \
    [ord::dbu_to_microns $largest_diode] $moved_others [ord::dbu_to_microns $largest_other] \
    [ord::dbu_to_microns $largest_legalization] $unwired]
  return [expr {[llength $diodes] / 2}]
}

# A net that the step routes again can break the antenna rule again, so before detailed routing the
# repair runs again, up to three more times, until no new diode moves. After detailed routing the flow's
# own rounds of detailed route, check and repair follow.
if {[llength [[ord::get_db_block] getRegions]] && [info commands ::ungrouped_repair_antennas] eq ""} {
  source $::env(BLOCK_HOME)/region_groups.tcl
  rename ::repair_antennas ::ungrouped_repair_antennas
  proc ::repair_antennas {args} {
    set known [diode_names]
    set result [uplevel 1 [list ::ungrouped_repair_antennas {*}$args]]
    set placed [place_diodes_at_gates $known]
    for {set round 1} {$placed && $round < 4 && ![grt::have_detailed_routes]} {incr round} {
      set known [diode_names]
      set result [expr {[uplevel 1 [list ::ungrouped_repair_antennas {*}$args]] || $result}]
      set placed [place_diodes_at_gates $known]
    }
    return $result
  }
}
