# LONG NETS BACK ONTO METAL3 TO METAL5
# Run on a routed top (BUS_LAYERS_ODB). Writes 6_1_fill.odb to RESULTS_DIR for the variant's report and
# GDS steps, which take the input's SDC and netlist beside it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUS_LAYERS_ODB)
source $::env(BLOCK_HOME)/long_nets.tcl
source $::env(BLOCK_HOME)/diode_groups.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set route_args [list -no_pin_access -output_drc $::env(REPORTS_DIR)/bus_layers_route_drc.rpt -verbose 1]

# Wire of NET on Metal1 and Metal2 (um) outside its pin boxes grown by 10 um, the bus plan's pin-access
# reach, measured as scripts/bus_plan measures it.
proc off_layer_length {net} {
  set reach [ord::microns_to_dbu 10]
  set zones {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set length 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $length
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia] || [[$segment getTechLayer] getName] ni {Metal1 Metal2}} {
        continue
      }
      set x0 [$segment xMin]
      set y0 [$segment yMin]
      set x1 [$segment xMax]
      set y1 [$segment yMax]
      set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
      set intervals {}
      foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$along_x && $zy1 >= $y0 && $zy0 <= $y1 && $zx1 > $x0 && $zx0 < $x1} {
          lappend intervals [list [expr {max($zx0, $x0)}] [expr {min($zx1, $x1)}]]
        } elseif {!$along_x && $zx1 >= $x0 && $zx0 <= $x1 && $zy1 > $y0 && $zy0 < $y1} {
          lappend intervals [list [expr {max($zy0, $y0)}] [expr {min($zy1, $y1)}]]
        }
      }
      set covered 0
      set reached -1
      foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        set low [expr {max($low, $reached)}]
        if {$high > $low} {
          incr covered [expr {$high - $low}]
          set reached $high
        }
      }
      set run [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
      set value [ord::dbu_to_microns [$segment getLength]]
      if {$run > 0} {
        set value [expr {$value * (1.0 - min(1.0, double($covered) / $run))}]
      }
      set length [expr {$length + $value}]
    }
  }
  return $length
}

# Wire shapes of NET on Metal2 as rectangles, vias that land on Metal2 included, with its straight runs
# longer than one gcell in a list of their own.
proc metal2_shapes {net} {
  set shapes {}
  set runs {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $shapes $runs]
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set segment [$shape cget -shape]
      set box [list [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]]
      if {[$segment isVia]} {
        set via [$segment getTechVia]
        if {$via eq "NULL"} {
          set via [$segment getVia]
        }
        if {"Metal2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          lappend shapes $box
        }
      } elseif {[[$segment getTechLayer] getName] eq "Metal2"} {
        lappend shapes $box
        lassign $box x0 y0 x1 y1
        if {max($x1 - $x0, $y1 - $y0) > $::gcell} {
          lappend runs $box
        }
      }
    }
  }
  return [list $shapes $runs]
}

# Adds BOX, grown by MARGIN, to the shapes that each strip it reaches keeps clear of.
proc keep_clear {box margin} {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set index 0
  foreach strip $::strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1} {
      lset ::clear_boxes $index end+1 [list $x0 $y0 $x1 $y1]
    }
    incr index
  }
}

proc route_violations {} {
  set channel [open $::env(REPORTS_DIR)/bus_layers_route_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# NETS OFF THEIR LAYERS
# Every net that the flow types (pins more than the typing span apart) and that still runs over 50 um on
# Metal1 or Metal2 away from its pins.
set selected {}
foreach net [long_signal_nets] {
  set length [off_layer_length $net]
  if {$length > 50.0} {
    lappend selected $net
    utl::info FLW 980 [format "%s: %.0f um on Metal1 and Metal2 away from its pins." [$net getName] $length]
  }
}
utl::info FLW 981 "[llength $selected] long nets run over 50 um on Metal1 and Metal2."
if {[llength $selected] == 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}
remove_fillers

# GUIDES
# Each Metal1 or Metal2 guide longer than one gcell moves up to Metal3 if it runs across and to Metal4 if
# it runs upright. The old layer and every layer between keep one gcell at each end, so that the guide
# still joins its neighbours.
set raised 0
foreach net $selected {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getName] ni {Metal1 Metal2}} {
      continue
    }
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {max($x1 - $x0, $y1 - $y0) <= $gcell} {
      continue
    }
    if {$x1 - $x0 >= $y1 - $y0} {
      set target [$tech findLayer Metal3]
      set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
    } else {
      set target [$tech findLayer Metal4]
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
    }
    odb::dbGuide_create $net $target $target [odb::new_Rect $x0 $y0 $x1 $y1] 0
    foreach end $ends {
      for {set level [$layer getRoutingLevel]} {$level < [$target getRoutingLevel]} {incr level} {
        odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
          [odb::new_Rect {*}$end] 0
      }
    }
    odb::dbGuide_destroy $guide
    incr raised
  }
}
utl::info FLW 982 "Raised $raised Metal1 and Metal2 guides."

# METAL2 OBSTRUCTIONS
# The detailed router has no layer range for one net and can still leave the raised guides for Metal2, so
# each old Metal2 run gets a temporary obstruction one gcell to each side. It keeps 1 um from every other
# net's Metal2 and from Metal2 pins, so that no fixed shape is covered, and 5 um from the selected nets'
# own pins, which are reached from Metal2.
set runs [odb::newSetFromRect 0 0 0 0]
set selected_ids {}
foreach net $selected {
  dict set selected_ids [$net getId] 1
  foreach run [lindex [metal2_shapes $net] 1] {
    lassign $run x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      set strip [odb::bloatSet [odb::newSetFromRect {*}$run] 0 $gcell]
    } else {
      set strip [odb::bloatSet [odb::newSetFromRect {*}$run] $gcell 0]
    }
    set runs [odb::orSet $runs $strip]
  }
}
set strips [lmap rect [odb::getRectangles $runs] {list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]}]
set clear_boxes [lmap strip $strips {list}]

set other_margin [ord::microns_to_dbu 1]
set pin_margin [ord::microns_to_dbu 5]
foreach net $selected {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pin_margin
  }
}
foreach net [$block getNets] {
  if {[dict exists $selected_ids [$net getId]]} {
    continue
  }
  foreach box [lindex [metal2_shapes $net] 0] {
    keep_clear $box $other_margin
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set touches [expr {"Metal2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
      } else {
        set touches [expr {[$sbox getTechLayer] eq $metal2}]
      }
      if {$touches} {
        keep_clear [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $other_margin
      }
    }
  }
}
set metal2_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $metal2_pins [$master getName]]} {
    set names {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq $metal2} {
            lappend names [$mterm getName]
          }
        }
      }
    }
    dict set metal2_pins [$master getName] [lsort -unique $names]
  }
  foreach name [dict get $metal2_pins [$master getName]] {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $selected_ids [$net getId]]} {
      continue
    }
    set box [$iterm getBBox]
    keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $other_margin
  }
}

set obstructions {}
foreach strip $strips boxes $clear_boxes {
  set free [odb::newSetFromRect {*}$strip]
  foreach box $boxes {
    set free [odb::subtractSet $free [odb::newSetFromRect {*}$box]]
  }
  foreach rect [odb::getRectangles $free] {
    if {min([$rect dx], [$rect dy]) >= [$metal2 getWidth]} {
      lappend obstructions [odb::dbObstruction_create $block $metal2 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}
utl::info FLW 983 "Added [llength $obstructions] temporary Metal2 obstructions over [llength $strips] strips."

# ROUTING
foreach net $selected {
  odb::dbWire_destroy [$net getWire]
}
detailed_route {*}$route_args
set violations [route_violations]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $selected {
  utl::info FLW 984 [format "%s: %.0f um on Metal1 and Metal2 away from its pins after routing." \
    [$net getName] [off_layer_length $net]]
}

# ANTENNAS
# The new wires can break antenna rules. One round of diodes and routing follows, as after the flow's own
# detailed routing, with the long nets typed for the repair's global routing.
if {[info exists ::env(BUS_LAYERS)] && $::env(BUS_LAYERS)} {
  keep_metal2_out_of_channels
  type_antenna_repair
}
# The diodes are new instances, and legalization may move others, so this route finds pin access again.
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}[lrange $route_args 1 end]
  set violations [route_violations]
}
check_antennas -report_file $::env(REPORTS_DIR)/bus_layers_antennas.log
if {$violations} {
  utl::error FLW 985 "Detailed routing left $violations violations (bus_layers_route_drc.rpt)."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
