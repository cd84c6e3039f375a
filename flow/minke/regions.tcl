# PLACEMENT REGIONS
# Each strip unit and bus station is fenced into its planned region (regions.txt). Global placement
# runs free, and each region's members are then moved onto their rectangle, keeping their order.
# Detailed placement keeps them inside, and keeps other cells out. The cells that repair and the tree
# add later join a group by region_groups.tcl.
# Global placement with the fences failed three ways on this design: it counts every placement blockage
# against each fence, wherever it lies (iq_path 154% full, GPL-0301); without the channel blockages it
# diverged in the small station fences (GPL-0305); and its timing-driven repair read the fenced cells at
# the origin (RSZ-2008).
set block [ord::get_db_block]
set channel [open $::env(BLOCK_HOME)/regions.txt]
set lines [split [read $channel] \n]
close $channel

# Each rectangle shrinks onto whole sites and rows: a fence edge inside a site leaves a cell at the edge
# partly outside, which detailed placement's check rejects.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] origin_x origin_y
proc snap {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction > 0 ? ceil($steps) : floor($steps)}]
  return [expr {$origin + int($steps) * $step}]
}

set regions {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6 || ![string is double -strict [lindex $line 2]]} {
    error "regions.txt: cannot read \"$line\""
  }
  lassign $line name pattern x0 y0 x1 y1
  set box [list [snap [ord::microns_to_dbu $x0] $origin_x $site_width 1] [snap [ord::microns_to_dbu $y0] $origin_y $row_height 1] \
    [snap [ord::microns_to_dbu $x1] $origin_x $site_width -1] [snap [ord::microns_to_dbu $y1] $origin_y $row_height -1]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  lappend regions [list $name $pattern $group $box]
  set members($name) {}
}

set region_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] || [$inst isFixed]} {
    continue
  }
  set plain [string map {\\ ""} [$inst getName]]
  foreach entry $regions {
    lassign $entry name pattern
    if {[regexp $pattern $plain]} {
      dict set region_of $inst $name
      break
    }
  }
}

# SYNTHESIS GATES
# A gate that synthesis named (_1512_) carries only its module's name, so a pattern cannot tell the
# hold multiplexers of a history macro's station from the rest of iq_path. With the names alone they sat
# in the iq_path fence, up to 2 mm from the station flops that they feed. Such a gate goes to another
# region when that region holds more than half of the members it drives or reads, each net weighted by
# its other pins, and a second round follows short chains. A gate between two regions stays with its own.
proc neighbour_regions {inst region_of} {
  set weights [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set others [lsearch -all -inline -not -exact [lmap other [$net getITerms] {$other getInst}] $inst]
    if {![llength $others] || [llength $others] > 20} {
      continue
    }
    foreach other $others {
      if {[dict exists $region_of $other]} {
        set name [dict get $region_of $other]
        set weight [expr {[dict exists $weights $name] ? [dict get $weights $name] : 0.0}]
        dict set weights $name [expr {$weight + 1.0 / [llength $others]}]
      }
    }
  }
  return $weights
}

for {set round 0} {$round < 2} {incr round} {
  set moves {}
  dict for {inst name} $region_of {
    if {![regexp {/_[0-9]+_$} [$inst getName]]} {
      continue
    }
    set weights [neighbour_regions $inst $region_of]
    set total [tcl::mathop::+ 0.0 {*}[dict values $weights]]
    dict for {other weight} $weights {
      if {$other ne $name && $weight > $total / 2} {
        lappend moves $inst $other
      }
    }
  }
  foreach {inst name} $moves {
    dict set region_of $inst $name
  }
  utl::info FLW 949 "Region membership round [expr {$round + 1}]: [expr {[llength $moves] / 2}] synthesis gates follow their neighbours."
}

foreach entry $regions {
  set group_of([lindex $entry 0]) [lindex $entry 2]
}
dict for {inst name} $region_of {
  $group_of($name) addInst $inst
  lappend members($name) $inst
}

# PLACES IN THE RECTANGLE
# The members are cut in two halves of equal cell area across the longer side of the rectangle, in the
# order that global placement gave them, the rectangle is cut in the same ratio, and each half goes on
# alone. The members then fill the rectangle evenly with their neighbours kept around them. A rank along
# each axis apart kept each axis even but not the area: 7% of iq_path's 20 um bins stayed empty and one in
# twenty was filled past 116%, and legalization then drew a carry chain of the loop unit out from 0.86 to
# 2.9 mm of wire.
proc bisect_places {items x0 y0 x1 y1} {
  set count [llength $items]
  if {$count <= 2} {
    set index 0
    foreach item $items {
      lappend ::region_places [lindex $item 0] [expr {$x0 + ($index + 0.5) / $count * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}]
      incr index
    }
    return
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set order [lsort -real -index [expr {$axis + 1}] $items]
  set total 0.0
  foreach item $order {
    set total [expr {$total + [lindex $item 3]}]
  }
  set sum 0.0
  set cut 0
  foreach item $order {
    set sum [expr {$sum + [lindex $item 3]}]
    incr cut
    if {$sum >= $total / 2} {
      break
    }
  }
  set cut [expr {max(1, min($count - 1, $cut))}]
  set first [lrange $order 0 [expr {$cut - 1}]]
  set share 0.0
  foreach item $first {
    set share [expr {$share + [lindex $item 3]}]
  }
  set share [expr {$share / $total}]
  if {$axis == 0} {
    set middle [expr {$x0 + $share * ($x1 - $x0)}]
    bisect_places $first $x0 $y0 $middle $y1
    bisect_places [lrange $order $cut end] $middle $y0 $x1 $y1
  } else {
    set middle [expr {$y0 + $share * ($y1 - $y0)}]
    bisect_places $first $x0 $y0 $x1 $middle
    bisect_places [lrange $order $cut end] $x0 $middle $x1 $y1
  }
}

foreach entry $regions {
  lassign $entry name pattern group box
  if {[llength $members($name)] == 0} {
    error "region $name holds no instance"
  }
  lassign $box x0 y0 x1 y1
  set items {}
  set area 0.0
  foreach inst $members($name) {
    set master [$inst getMaster]
    set bounds [$inst getBBox]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend items [list $inst [expr {([$bounds xMin] + [$bounds xMax]) / 2.0}] [expr {([$bounds yMin] + [$bounds yMax]) / 2.0}] $cell_area]
    set area [expr {$area + $cell_area}]
  }
  set ::region_places {}
  bisect_places $items $x0 $y0 $x1 $y1
  foreach {inst x y} $::region_places {
    set master [$inst getMaster]
    set x [expr {round($x) - [$master getWidth] / 2}]
    set y [expr {round($y) - [$master getHeight] / 2}]
    $inst setLocation [expr {max($x0, min($x1 - [$master getWidth], $x))}] [expr {max($y0, min($y1 - [$master getHeight], $y))}]
  }
  utl::info FLW 948 [format "Region %s holds %d instances, %.0f%% of its rows." $name [llength $members($name)] \
    [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
}
