# CORE SUPPLY PADS TO THE RING
# pdngen finds no way into these pads: their core buses lie behind obstructions, except the VDD bus on
# TopMetal2 in the VDD pad and the last 2 um of the VSS bus on TopMetal1 in the VSS pad. Each core supply
# pad therefore gets a strap of its own to its ring line. VDD, the outer line, is reached on TopMetal2.
# VSS is reached on TopMetal1, which passes under the outer line where that is on TopMetal2 (north and
# south) and climbs onto TopMetal2 in front of the pad where the outer line is on TopMetal1 (east and
# west). A strap is narrowed where it would meet the other net's straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set cut [$tech findVia TopVia2EWNS]
set cut_pitch [ord::microns_to_dbu 1.96]
set cut_margin [ord::microns_to_dbu 1.0]
set strap_inset [ord::microns_to_dbu 5.0]
set narrowest [ord::microns_to_dbu 10.0]

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rectangle from ranges along the side (width) and towards the core (length).
proc side_rect {side width length} {
  lassign $width w0 w1
  lassign [lsort -integer $length] l0 l1
  return [expr {$side in {south north} ? [list $w0 $l0 $w1 $l1] : [list $l0 $w0 $l1 $w1]}]
}

proc side_ranges {side rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {$side in {south north} ? [list [list $x0 $x1] [list $y0 $y1]] : [list [list $y0 $y1] [list $x0 $x1]]}]
}

# The widest part of a width range that keeps clear of other nets' shapes on a layer along a length range.
proc clear_width {block net layer side width length} {
  set spacing [$layer getSpacing]
  lassign [lsort -integer $length] l0 l1
  set blocked {}
  foreach other [$block getNets] {
    if {$other eq $net || [$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        lassign [side_ranges $side [box_list $box]] box_width box_length
        if {[lindex $box_length 1] + $spacing > $l0 && [lindex $box_length 0] - $spacing < $l1} {
          lappend blocked [list [expr {[lindex $box_width 0] - $spacing}] [expr {[lindex $box_width 1] + $spacing}]]
        }
      }
    }
  }
  set free [list $width]
  foreach block_range $blocked {
    lassign $block_range b0 b1
    set next {}
    foreach range $free {
      lassign $range f0 f1
      if {$b1 <= $f0 || $b0 >= $f1} {
        lappend next $range
        continue
      }
      if {$b0 > $f0} {
        lappend next [list $f0 $b0]
      }
      if {$b1 < $f1} {
        lappend next [list $b1 $f1]
      }
    }
    set free $next
  }
  set best {}
  foreach range $free {
    if {$best eq "" || [lindex $range 1] - [lindex $range 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $range
    }
  }
  return $best
}

# Cuts between TopMetal1 and TopMetal2 over the overlap of two rectangles.
proc add_cuts {swire cut pitch margin first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set count 0
  for {set x [expr {max($ax0, $bx0) + $margin}]} {$x <= min($ax1, $bx1) - $margin} {incr x $pitch} {
    for {set y [expr {max($ay0, $by0) + $margin}]} {$y <= min($ay1, $by1) - $margin} {incr y $pitch} {
      odb::dbSBox_create $swire $cut $x $y STRIPE
      incr count
    }
  }
  if {!$count} {
    error "no room for cuts between $first and $second"
  }
}

# The ring line of a net along a side: its longest shape parallel to that side, outermost if several.
proc ring_line {net side} {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
        continue
      }
      lassign [side_ranges $side [box_list $box]] width length
      set extent [expr {[lindex $width 1] - [lindex $width 0]}]
      if {$extent < 10 * ([lindex $length 1] - [lindex $length 0])} {
        continue
      }
      set outside [expr {$side in {south west} ? -[lindex $length 0] : [lindex $length 1]}]
      if {$best eq "" || $extent > 1.5 * [dict get $best extent] ||
          ($extent > [dict get $best extent] / 1.5 && $outside > [dict get $best outside])} {
        set best [dict create layer [$box getTechLayer] box [box_list $box] extent $extent outside $outside]
      }
    }
  }
  return $best
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set bbox [$inst getBBox]
  set side [expr {[$bbox yMax] <= [$core yMin] ? "south" : [$bbox yMin] >= [$core yMax] ? "north" :
    [$bbox xMax] <= [$core xMin] ? "west" : "east"}]
  set toward [expr {$side in {south west} ? 1 : -1}]
  set net_name [expr {$cell eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set net [$block findNet $net_name]
  set layer [expr {$net_name eq "VDD" ? $top_metal2 : $top_metal1}]

  # core bus: the pad's pin shape on the strap layer that lies nearest the core
  set bus {}
  foreach geometry [[$inst findITerm [string tolower $net_name]] getGeometries] {
    lassign $geometry pin_layer rect
    if {[$pin_layer getName] ne [$layer getName]} {
      continue
    }
    lassign [side_ranges $side [box_list $rect]] width length
    set depth [expr {$toward > 0 ? [lindex $length 1] : -[lindex $length 0]}]
    if {$bus eq "" || $depth > [dict get $bus depth]} {
      set bus [dict create depth $depth width $width length $length]
    }
  }
  if {$bus eq ""} {
    error "[$inst getName] has no $net_name bus on [$layer getName]"
  }
  lassign [dict get $bus width] w0 w1
  set width [list [expr {$w0 + $strap_inset}] [expr {$w1 - $strap_inset}]]
  set start [expr {$toward > 0 ? [lindex [dict get $bus length] 0] : [lindex [dict get $bus length] 1]}]

  set line [ring_line $net $side]
  lassign [side_ranges $side [dict get $line box]] line_width line_length
  set end [expr {$toward > 0 ? [lindex $line_length 1] : [lindex $line_length 0]}]
  set swire [odb::dbSWire_create $net ROUTED]

  if {$net_name eq "VDD" || [[dict get $line layer] getName] eq "TopMetal2"} {
    set width [clear_width $block $net $layer $side $width [list $start $end]]
    if {$width eq "" || [lindex $width 1] - [lindex $width 0] < $narrowest} {
      error "no room for a strap from [$inst getName] to its ring line"
    }
    set strap [side_rect $side $width [list $start $end]]
    odb::dbSBox_create $swire $layer {*}$strap STRIPE
    if {[[dict get $line layer] getName] ne [$layer getName]} {
      add_cuts $swire $cut $cut_pitch $cut_margin $strap [dict get $line box]
    }
    continue
  }

  # VSS where the outer VDD line is on TopMetal1: climb to TopMetal2 between the pad and that line
  set outer [ring_line [$block findNet VDD] $side]
  lassign [side_ranges $side [dict get $outer box]] outer_width outer_length
  set outer_edge [expr {$toward > 0 ? [lindex $outer_length 0] : [lindex $outer_length 1]}]
  set pad_edge [expr {$toward > 0 ? [lindex [side_ranges $side [box_list $bbox]] 1 1] : [lindex [side_ranges $side [box_list $bbox]] 1 0]}]
  set hop [expr {($pad_edge + $outer_edge) / 2}]
  set half [ord::microns_to_dbu 1.2]
  set lower_length [list $start [expr {$hop + $toward * $half}]]
  set upper_length [list [expr {$hop - $toward * $half}] $end]
  set width [clear_width $block $net $top_metal1 $side $width $lower_length]
  set width [clear_width $block $net $top_metal2 $side $width $upper_length]
  if {$width eq "" || [lindex $width 1] - [lindex $width 0] < $narrowest} {
    error "no room for a strap from [$inst getName] to its ring line"
  }
  set lower [side_rect $side $width $lower_length]
  set upper [side_rect $side $width $upper_length]
  odb::dbSBox_create $swire $top_metal1 {*}$lower STRIPE
  odb::dbSBox_create $swire $top_metal2 {*}$upper STRIPE
  add_cuts $swire $cut $cut_pitch $cut_margin $lower $upper
  add_cuts $swire $cut $cut_pitch $cut_margin $upper [dict get $line box]
}
