# INPUT DIODES
# The top's wires reach the lane's inputs on any layer, and a diode that the top places beside a pin joins
# the gate only through the top's own wire. Each input net gets a diode in a row next to the gate nearest
# its pin, with the two A pins on one Metal2 track, so that the router joins them by a straight Metal2
# wire below the pin's layer. Diodes beside their gates in the same row were joined on Metal3 or Metal4
# by some routes. The clock port is left out: it feeds two buf_8 roots of the tree (1.45 um2 of gate),
# and the top's tree drives it from a buffer beside the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [[$diode_master findMTerm A] getBBox]
set clock_ports [get_property [all_clocks] sources]

set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gates {}
set pin_layers [dict create]

foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getBBox]

  set nearest NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] + [$box xMax] - 2 * [$pin xCenter]) + abs([$box yMin] + [$box yMax] - 2 * [$pin yCenter])}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 960 "Input [$bterm getName] feeds no gate inside the lane."
  }
  lappend gates $nearest
  dict set pin_layers $nearest [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

# The gates and diodes are held while the other cells are legalized around them.
set held_boxes {}
foreach iterm $gates {
  set box [[$iterm getInst] getBBox]
  lappend held_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  [$iterm getInst] setPlacementStatus FIRM
}

set diodes 0
foreach iterm $gates {
  # Above or below the gate first. Where both are taken, a pin on Metal3 takes the site beside the gate in
  # its own row, since a join on Metal3 still lies at the pin's layer, and a pin on Metal2 a row further.
  set gate_box [[$iterm getInst] getBBox]
  set gate_y [$gate_box yMin]
  set aligned [expr {[[$iterm getBBox] xCenter] - [$diode_pin xCenter]}]
  set candidates [list [list $aligned [expr {$gate_y + $row_height}]] [list $aligned [expr {$gate_y - $row_height}]]]
  set beside [list [list [expr {[$gate_box xMin] - [$diode_master getWidth]}] $gate_y] [list [$gate_box xMax] $gate_y]]
  set further [lmap step {2 -2 3 -3} {list $aligned [expr {$gate_y + $step * $row_height}]}]
  if {[dict get $pin_layers $iterm] eq "Metal3"} {
    lappend candidates {*}$beside {*}$further
  } else {
    lappend candidates {*}$further {*}$beside
  }
  set site ""
  foreach candidate $candidates {
    lassign $candidate wanted_x y
    if {![dict exists $rows $y]} {
      continue
    }
    set row [dict get $rows $y]
    set row_x [lindex [$row getOrigin] 0]
    set x [expr {$row_x + round(double($wanted_x - $row_x) / $site_width) * $site_width}]
    set x1 [expr {$x + [$diode_master getWidth]}]
    if {$x < [[$row getBBox] xMin] || $x1 > [[$row getBBox] xMax]} {
      continue
    }
    set free 1
    foreach held $held_boxes {
      lassign $held held_x held_y held_x1
      if {$held_y == $y && $x < $held_x1 && $held_x < $x1} {
        set free 0
      }
    }
    if {$free} {
      set site [list $x $y [$row getOrient]]
      break
    }
  }
  if {$site eq ""} {
    utl::error FLW 962 "No free site beside the gate [[$iterm getInst] getName]."
  }

  lassign $site x y orient
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect [$iterm getNet]
  lappend held_boxes [list $x $y [expr {$x + [$diode_master getWidth]}]]
  incr diodes
}

utl::info FLW 961 "Placed $diodes diodes at the lane's inputs, none on [get_full_name $clock_ports]."

global_connect
detailed_placement
check_placement -verbose
foreach iterm $gates {
  [$iterm getInst] setPlacementStatus PLACED
}
