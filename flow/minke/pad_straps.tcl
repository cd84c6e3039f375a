# CORE SUPPLY PADS TO THE RING
# pdngen finds no way into these pads: their core buses lie behind obstructions, except the VDD bus on
# TopMetal2 in the VDD pad and the last 2 um of the VSS bus on TopMetal1 in the VSS pad. Each core supply
# pad therefore gets a strap of its own to its ring line. VDD, the outer line, is reached on TopMetal2.
# VSS is reached on TopMetal1, which passes under the outer line where that is on TopMetal2 (north and
# south) and climbs onto TopMetal2 in front of the pad where the outer line is on TopMetal1 (east and
# west). A strap is narrowed where it would meet the other net's straps.
# A strap is drawn as fingers of at most 28 um, because TopMetal wider than 30 um needs slits (Slt.c.TM1,
# Slt.c.TM2). TopVia2 goes in as arrays of 0.9 um cuts 1.06 um apart with 0.5 um of both metals around
# them (TV2.a to TV2.d), kept clear of the cuts that pdngen has already placed under a strap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set cut_rule [dict create layer [$tech findLayer TopVia2] size [ord::microns_to_dbu 0.9] \
  space [ord::microns_to_dbu 1.06] enclosure [ord::microns_to_dbu 0.5] grid [$tech getManufacturingGrid]]
set strap_inset [ord::microns_to_dbu 5.0]
set narrowest [ord::microns_to_dbu 10.0]
set widest_finger [ord::microns_to_dbu 28.0]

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

proc range_minus {ranges b0 b1} {
  set rest {}
  foreach range $ranges {
    lassign $range f0 f1
    if {$b1 <= $f0 || $b0 >= $f1} {
      lappend rest $range
      continue
    }
    if {$b0 > $f0} {
      lappend rest [list $f0 $b0]
    }
    if {$b1 < $f1} {
      lappend rest [list $b1 $f1]
    }
  }
  return $rest
}

# Supply shapes on a layer that come within its spacing of a length range: net, width range and the run
# alongside that range.
proc nearby_shapes {block layer side length} {
  set spacing [$layer getSpacing]
  lassign [lsort -integer $length] l0 l1
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        lassign [side_ranges $side [box_list $box]] box_width box_length
        if {[lindex $box_length 1] + $spacing > $l0 && [lindex $box_length 0] - $spacing < $l1} {
          lappend shapes [list $net $box_width [expr {min([lindex $box_length 1], $l1) - max([lindex $box_length 0], $l0)}]]
        }
      }
    }
  }
  return $shapes
}

# The widest part of a width range that keeps clear of other nets' shapes on a layer along a length range.
# A shape of the own net beside that part must either touch it or keep the spacing too.
proc clear_width {block net layer side width length} {
  set spacing [$layer getSpacing]
  set shapes [nearby_shapes $block $layer $side $length]
  set free [list $width]
  foreach shape $shapes {
    lassign $shape owner range run
    if {$owner ne $net} {
      set space [run_spacing $layer $run]
      set free [range_minus $free [expr {[lindex $range 0] - $space}] [expr {[lindex $range 1] + $space}]]
    }
  }
  set best {}
  foreach range $free {
    if {$best eq "" || [lindex $range 1] - [lindex $range 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $range
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best b0 b1
  foreach shape $shapes {
    lassign $shape owner range
    lassign $range s0 s1
    if {$owner eq $net && $s1 < $b0 && $b0 - $s1 < $spacing} {
      set b0 [expr {$s1 + $spacing}]
    }
    if {$owner eq $net && $s0 > $b1 && $s0 - $b1 < $spacing} {
      set b1 [expr {$s0 - $spacing}]
    }
  }
  return [expr {$b1 > $b0 ? [list $b0 $b1] : {}}]
}

# Own-net shapes that a strap takes in, such as a grid stripe that ends on the ring under it. A gap
# between fingers must not come within the spacing of one, or it would leave a notch.
proc taken_in {block net layer side width length} {
  set spacing [$layer getSpacing]
  lassign $width w0 w1
  set keep_out {}
  foreach shape [nearby_shapes $block $layer $side $length] {
    lassign $shape owner range
    lassign $range s0 s1
    if {$owner eq $net && $s1 > $w0 && $s0 < $w1 && ($s0 > $w0 || $s1 < $w1)} {
      lappend keep_out [list [expr {$s0 - $spacing}] [expr {$s1 + $spacing}]]
    }
  }
  return $keep_out
}

# Fingers across a width range: as few as keep each within the widest, a gap apart, on the grid, with
# each gap moved off the ranges to keep out of.
proc fingers {width gap widest grid keep_out} {
  lassign $width w0 w1
  for {set count [expr {($w1 - $w0 + $widest + $gap - 1) / ($widest + $gap)}]} {$count * $gap < $w1 - $w0} {incr count} {
    set ranges {}
    set f0 $w0
    for {set left $count} {$left > 1} {incr left -1} {
      set f1 [expr {$f0 + ($w1 - $f0 - ($left - 1) * $gap) / $left / $grid * $grid}]
      foreach range [lsort -integer -index 0 $keep_out] {
        lassign $range k0 k1
        if {$f1 < $k1 && $f1 + $gap > $k0} {
          set f1 [expr {$k0 - $gap - $f0 >= ($f1 - $f0) / 2 ? $k0 - $gap : $k1}]
        }
      }
      lappend ranges [list $f0 $f1]
      set f0 [expr {$f1 + $gap}]
    }
    lappend ranges [list $f0 $w1]
    set fits 1
    foreach range $ranges {
      lassign $range f0 f1
      if {$f1 - $f0 > $widest || $f1 - $f0 < $widest / 4} {
        set fits 0
      }
      foreach keep $keep_out {
        if {$f1 < $w1 && $f1 < [lindex $keep 1] && $f1 + $gap > [lindex $keep 0]} {
          set fits 0
        }
      }
    }
    if {$fits} {
      return $ranges
    }
  }
  error "no fingers fit across $width"
}

# Spacing on a layer beside a run of a given length: 5 um on TopMetal2 for runs of over 50 um (TM2.bR).
proc run_spacing {layer run} {
  if {[$layer getName] eq "TopMetal2" && $run > [ord::microns_to_dbu 50.0]} {
    return [expr {max([$layer getSpacing], [ord::microns_to_dbu 5.0])}]
  }
  return [$layer getSpacing]
}

# Cut rectangles already on a layer, from every supply net's vias.
proc placed_cuts {block layer} {
  set cuts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        set shapes [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
        lassign [$box getViaXY] x y
        foreach shape $shapes {
          if {[$shape getTechLayer] eq $layer} {
            lappend cuts [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      }
    }
  }
  return $cuts
}

proc cut_count {extent rule} {
  dict with rule {
    return [expr {($extent - 2 * $enclosure + $space) / ($size + $space)}]
  }
}

# A TopVia2 array of rows by columns, shared by every strap that needs that shape.
proc cut_array {block rule rows columns} {
  set name "strap_cuts_${rows}_${columns}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [$block getTech]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [dict get $rule layer]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize [dict get $rule size]
  $params setYCutSize [dict get $rule size]
  $params setXCutSpacing [dict get $rule space]
  $params setYCutSpacing [dict get $rule space]
  $params setXBottomEnclosure [dict get $rule enclosure]
  $params setYBottomEnclosure [dict get $rule enclosure]
  $params setXTopEnclosure [dict get $rule enclosure]
  $params setYTopEnclosure [dict get $rule enclosure]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  $via setViaParams $params
  return $via
}

# Cuts between TopMetal1 and TopMetal2 over the overlap of two rectangles, an array for each stretch along
# the side that keeps a cut space from the cuts placed before.
proc add_cuts {block swire side rule placed first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set overlap [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign [side_ranges $side $overlap] width length
  set space [dict get $rule space]
  set grid [dict get $rule grid]
  set free [list $width]
  foreach cut $placed {
    lassign [side_ranges $side $cut] cut_width cut_length
    if {[lindex $cut_length 1] + $space > [lindex $length 0] && [lindex $cut_length 0] - $space < [lindex $length 1]} {
      set free [range_minus $free [expr {[lindex $cut_width 0] - $space}] [expr {[lindex $cut_width 1] + $space}]]
    }
  }
  set count 0
  foreach range $free {
    lassign [side_rect $side $range $length] x0 y0 x1 y1
    set columns [cut_count [expr {$x1 - $x0}] $rule]
    set rows [cut_count [expr {$y1 - $y0}] $rule]
    if {$columns < 1 || $rows < 1} {
      continue
    }
    set span_x [expr {$columns * [dict get $rule size] + ($columns - 1) * $space}]
    set span_y [expr {$rows * [dict get $rule size] + ($rows - 1) * $space}]
    set x [expr {$x0 + ($x1 - $x0 - $span_x) / 2 / $grid * $grid + $span_x / 2}]
    set y [expr {$y0 + ($y1 - $y0 - $span_y) / 2 / $grid * $grid + $span_y / 2}]
    odb::dbSBox_create $swire [cut_array $block $rule $rows $columns] $x $y STRIPE
    incr count [expr {$rows * $columns}]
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
set placed [placed_cuts $block [dict get $cut_rule layer]]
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
    set length [list $start $end]
    set width [clear_width $block $net $layer $side $width $length]
    if {$width eq "" || [lindex $width 1] - [lindex $width 0] < $narrowest} {
      error "no room for a strap from [$inst getName] to its ring line"
    }
    set keep_out [taken_in $block $net $layer $side $width $length]
    set gap [run_spacing $layer [expr {abs($end - $start)}]]
    foreach finger [fingers $width $gap $widest_finger [dict get $cut_rule grid] $keep_out] {
      set strap [side_rect $side $finger $length]
      odb::dbSBox_create $swire $layer {*}$strap STRIPE
      if {[[dict get $line layer] getName] ne [$layer getName]} {
        add_cuts $block $swire $side $cut_rule $placed $strap [dict get $line box]
      }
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
  set keep_out [concat [taken_in $block $net $top_metal1 $side $width $lower_length] \
    [taken_in $block $net $top_metal2 $side $width $upper_length]]
  set gap [expr {max([run_spacing $top_metal1 0], [run_spacing $top_metal2 [expr {abs($end - $hop)}]])}]
  foreach finger [fingers $width $gap $widest_finger [dict get $cut_rule grid] $keep_out] {
    set lower [side_rect $side $finger $lower_length]
    set upper [side_rect $side $finger $upper_length]
    odb::dbSBox_create $swire $top_metal1 {*}$lower STRIPE
    odb::dbSBox_create $swire $top_metal2 {*}$upper STRIPE
    add_cuts $block $swire $side $cut_rule $placed $lower $upper
    add_cuts $block $swire $side $cut_rule $placed $upper [dict get $line box]
  }
}
