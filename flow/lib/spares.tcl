# Gates and the scan flop of one spare cluster, as kind and master.
set ::spare_kinds {
  nand2 sg13g2_nand2_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv sg13g2_inv_2
  buf sg13g2_buf_2
  mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  flop sg13g2_sdfrbpq_1
}

# Centres of COUNT groups of POINTS ({x y} each), by a few rounds of k-means from equal slices along the
# wider side, each moved onto the point nearest to it so that it lands on the logic and not between.
proc spare_centres {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $wide $points]
  set total [llength $sorted]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    lappend centres [lindex $sorted [expr {(2 * $group + 1) * $total / (2 * $count)}]]
  }

  for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set group 0
      foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
        incr group
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y members
      lappend moved [expr {$members ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : $centre}]
    }
    set centres $moved
  }

  set anchors {}
  foreach centre $centres {
    set best_distance Inf
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set anchor $point
        set best_distance $distance
      }
    }
    lappend anchors $anchor
  }
  return $anchors
}

# The free-running clock above FLOP: its clock net, followed up through clock gates.
proc spare_clock_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm GCLK] eq "NULL"} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

# Spare clusters for metal-only ECOs, about one cell in a hundred, spread over the logic of every unit.
# A unit is the part of a cell's name that UNIT_PATTERN matches, and its spares are named
# spare_UNIT_CLUSTER_KIND_INDEX, with UNIT written without its u_ prefixes. Run after the scan chains are
# stitched, so that no spare flop joins one.
proc place_spare_cells {unit_pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cluster_size [expr {[llength $::spare_kinds] / 2}]

  # LOGIC CELLS BY UNIT
  # Logic cells are counted without buffers and tie cells. A unit of fewer than ten cells is the wrapper
  # of a synchronizer or a clock mux, and is served by the clusters of the units around it.
  set logic 0
  set places [dict create]
  set flops [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    if {![string match sg13g2_buf_* [$master getName]]} {
      incr logic
    }
    if {![regexp $unit_pattern [string map {\\ ""} [$inst getName]] unit]} {
      continue
    }
    set box [$inst getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend places $unit $place
    if {[$master findMTerm SCD] ne "NULL"} {
      dict lappend flops $unit [list {*}$place $inst]
    }
  }
  set units {}
  foreach unit [lsort [dict keys $places]] {
    if {[llength [dict get $places $unit]] >= 10 && [dict exists $flops $unit]} {
      lappend units $unit
    }
  }

  # CLUSTERS PER UNIT
  # One for every unit, at the middle of its cells. The rest of the budget goes, one cluster at a time, to
  # the unit with the most cells farther than 150 um from every cluster, whose clusters are then spread
  # again over its cells.
  set budget [expr {max([llength $units], int(ceil(0.01 * $logic / $cluster_size)))}]
  set reach [expr {150.0 * [$block getDbUnitsPerMicron]}]
  set counts [dict create]
  set anchors [dict create]
  foreach unit $units {
    dict set counts $unit 1
    dict set anchors $unit [spare_centres [dict get $places $unit] 1]
  }
  for {set clusters [llength $units]} {$clusters < $budget} {incr clusters} {
    set all [concat {*}[dict values $anchors]]
    set best ""
    set best_far -1
    foreach unit $units {
      set far 0
      foreach place [dict get $places $unit] {
        lassign $place x y
        set covered 0
        foreach anchor $all {
          if {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1]) <= $reach} {
            set covered 1
            break
          }
        }
        incr far [expr {!$covered}]
      }
      set size [llength [dict get $places $unit]]
      if {$far > $best_far || ($far == $best_far && $size > [llength [dict get $places $best]])} {
        set best $unit
        set best_far $far
      }
    }
    dict incr counts $best
    dict set anchors $best [spare_centres [dict get $places $best] [dict get $counts $best]]
  }

  # CLUSTERS
  # Each cluster sits in two rows at its anchor, and detailed placement legalizes it. Every input is tied
  # low, with at most eight loads on a tie cell for the kit's fanout limit. The flop takes the clock of
  # the unit's nearest flop, so that the tree builds it as a sink: with its clock pin tied, the timer
  # finds an unclocked register and the lane's clock insertion for the top comes out as -INF.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set created 0
  set untouched {}
  foreach unit $units {
    set label [regsub -all {(^|[/.])u_} [regsub {^u_core/} $unit {}] {\1}]
    set label [string map {/ _ . _} $label]
    set index 0
    foreach anchor [dict get $anchors $unit] {
      lassign $anchor anchor_x anchor_y
      set prefix spare_${label}_$index
      set cells {}
      set numbers [dict create]
      foreach {kind master_name} $::spare_kinds {
        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        lappend cells [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$number]
      }

      set inputs {}
      foreach inst $cells {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend inputs $iterm
          }
        }
      }
      set ties {}
      for {set first 0} {$first < [llength $inputs]} {incr first 8} {
        set number [llength $ties]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_$number]
        set net [odb::dbNet_create $block ${prefix}_tie_$number]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
          $iterm connect $net
        }
        lappend ties $tie
      }

      set nearest ""
      set nearest_distance Inf
      foreach flop [dict get $flops $unit] {
        set distance [expr {hypot([lindex $flop 0] - $anchor_x, [lindex $flop 1] - $anchor_y)}]
        if {$distance < $nearest_distance} {
          set nearest [lindex $flop 2]
          set nearest_distance $distance
        }
      }
      set clock [spare_clock_net $nearest]

      set gates [lrange $cells 0 end-1]
      set row_cells [list $gates [list [lindex $cells end] {*}$ties]]
      foreach line $row_cells offset {0 1} {
        set width 0
        foreach inst $line {
          incr width [[$inst getMaster] getWidth]
        }
        set x [expr {$anchor_x - $width / 2}]
        foreach inst $line {
          $inst setLocation $x [expr {$anchor_y + $offset * $row_height}]
          $inst setPlacementStatus PLACED
          incr x [[$inst getMaster] getWidth]
        }
      }
      [[lindex $cells end] findITerm CLK] connect $clock
      lappend untouched {*}$gates {*}$ties

      incr created [expr {[llength $cells] + [llength $ties]}]
      utl::info FLW 970 [format "Spare cluster %s at (%.1f, %.1f) um, flop on %s." $prefix \
        [ord::dbu_to_microns $anchor_x] [ord::dbu_to_microns $anchor_y] [$clock getName]]
      incr index
    }
  }

  # global_connect skips instances marked dont_touch (ODB-0383), so the supplies are joined first.
  global_connect
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  utl::info FLW 971 "Placed $budget spare clusters of $cluster_size cells in [llength $units] units,\
    $created cells with their tie cells, for $logic logic cells."
}
