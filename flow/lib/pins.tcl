# Ports whose names match PATTERNS, in the order of the patterns and then of their bit index.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name] || $name in $names} {
        continue
      }
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend group [list [regsub {\[\d+\]$} $name ""] $index $name]
    }
    foreach item [lsort -integer -index 1 [lsort -index 0 $group]] {
      lappend names [lindex $item 2]
    }
  }
  if {![llength $names]} {
    utl::error FLW 910 "No port matches $patterns."
  }
  return $names
}

# Place NAMES evenly along EDGE (north, south, east or west) between the fractions FROM and TO of its
# length, counted from the west or south end. Pins sit on the tracks of Metal2 (north, south) or Metal3.
proc place_edge_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x0 [expr {double([$die xMin]) / $dbu}]
  set y0 [expr {double([$die yMin]) / $dbu}]
  set x1 [expr {double([$die xMax]) / $dbu}]
  set y1 [expr {double([$die yMax]) / $dbu}]

  if {$edge in {north south}} {
    set layer Metal2
    set pitch 0.48
    set start [expr {$x0 + $from * ($x1 - $x0)}]
    set end [expr {$x0 + $to * ($x1 - $x0)}]
    set size {0.2 0.8}
  } else {
    set layer Metal3
    set pitch 0.42
    set start [expr {$y0 + $from * ($y1 - $y0)}]
    set end [expr {$y0 + $to * ($y1 - $y0)}]
    set size {0.8 0.2}
  }

  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  if {$step < 2 * $pitch} {
    utl::error FLW 911 "$count pins do not fit on the $edge edge between $from and $to."
  }

  set position 0
  foreach name $names {
    set along [expr {round(($start + ($position + 0.5) * $step) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $y1] }
      south { set location [list $along $y0] }
      east { set location [list $x1 $along] }
      west { set location [list $x0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr position
  }
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 912 "Pins without a place: $missing"
  }
}
