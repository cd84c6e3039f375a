# PLACEMENT REGIONS
# Each strip unit and bus station is fenced into its planned region (regions.txt). Global placement
# diverges with fences on this design (GPL-0305, it counts the other movable cells as fixed in each
# region), so it runs free, and each region's members are then mapped from the box that they took onto
# their rectangle, keeping their order. Detailed placement keeps them inside, and keeps other cells out.
# Buffers that repair and the clock tree add later join no group and may sit anywhere.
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

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] || [$inst isFixed]} {
    continue
  }
  set plain [string map {\\ ""} [$inst getName]]
  foreach entry $regions {
    lassign $entry name pattern group
    if {[regexp $pattern $plain]} {
      $group addInst $inst
      lappend members($name) $inst
      break
    }
  }
}

foreach entry $regions {
  lassign $entry name pattern group box
  if {[llength $members($name)] == 0} {
    error "region $name holds no instance"
  }
  set xs [lmap inst $members($name) {lindex [$inst getLocation] 0}]
  set ys [lmap inst $members($name) {lindex [$inst getLocation] 1}]
  set from_x [tcl::mathfunc::min {*}$xs]
  set from_y [tcl::mathfunc::min {*}$ys]
  set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $from_x)}]
  set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $from_y)}]
  lassign $box x0 y0 x1 y1
  foreach inst $members($name) {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set room_x [expr {max(0, $x1 - $x0 - [$master getWidth])}]
    set room_y [expr {max(0, $y1 - $y0 - [$master getHeight])}]
    $inst setLocation [expr {$x0 + round(double($x - $from_x) / $span_x * $room_x)}] \
      [expr {$y0 + round(double($y - $from_y) / $span_y * $room_y)}]
  }
  utl::info FLW 948 "Region $name holds [llength $members($name)] instances."
}
