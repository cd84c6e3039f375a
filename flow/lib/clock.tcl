# Move each clock gate to the centre of the registers it clocks, so that its subtree grows from the
# middle of its sinks and not from wherever its enable logic drew it during placement.
proc center_clock_gates {master_pattern} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] from_x from_y
    set to_x [expr {$x / $count}]
    set to_y [expr {$y / $count}]
    $inst setLocation $to_x $to_y
    $inst setPlacementStatus PLACED
    utl::info FLW 920 [format "%s moved %.1f um to the centre of its %d registers." [$inst getName] \
      [expr {hypot($to_x - $from_x, $to_y - $from_y) / $dbu}] $count]
  }
  detailed_placement
}
