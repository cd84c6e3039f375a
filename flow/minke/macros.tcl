# FLOORPLAN RULES
# Bands from south to north: the I/O strip, the records row, the logic band with the lane array, and the
# history row along the north edge.
set strip_height 200.0
set record_channel 250.0
lassign $::env(MACRO_PLACE_HALO) halo

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# MACROS BY QUERY
# Instances of one master, in the order of their unit number. PATTERN picks the indices out of the
# instance name and NUMBER combines them (a and b).
proc macros_of {block master pattern number count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set b 0
      if {![regexp $pattern [$inst getName] -> a b]} {
        error "[$inst getName] has no unit number"
      }
      lappend found [list [expr $number] $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  set numbers [lmap entry $found {lindex $entry 0}]
  set expected {}
  for {set i 0} {$i < $count} {incr i} {
    lappend expected $i
  }
  if {$numbers ne $expected} {
    error "expected $master instances numbered $expected, found $numbers"
  }
  return [lmap entry $found {lindex $entry 1}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_at {inst x y orientation} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {int(round($x * $dbu / $grid)) * $grid}] [expr {int(round($y * $dbu / $grid)) * $grid}]
  $inst setPlacementStatus FIRM
}

# Records: u_macro0 to u_macro3 of rec_capture. History: macro 2p + m is macro m of pair p. Lanes: u_lane0
# to u_lane5.
set records [macros_of $block RM_IHPSG13_1P_2048x64_c2_bm_bist {u_rec_capture\W.*macro(\d+)} {$a} 4]
set history [macros_of $block RM_IHPSG13_1P_512x64_c2_bm_bist {pair\D*(\d+)\D*macro\D*(\d+)} {2 * $a + $b} 4]
set lanes [macros_of $block twlane {u_lane(\d+)} {$a} 6]

# RECORDS ROW
# Record 0 is the west pair and record 1 the east pair, with the channel for the northbound buses between
# them on the die's centre line. Pins are on the bottom edge, so R0 faces them to the strip, and MY mirrors
# the east macro of each pair.
lassign [master_size [lindex $records 0]] record_width record_height
set record_y [expr {$core_bottom + $strip_height + $halo}]
set west_inner [expr {$core_middle - $record_channel / 2.0 - $record_width}]
set east_inner [expr {$core_middle + $record_channel / 2.0}]
place_at [lindex $records 0] [expr {$west_inner - $halo - $record_width}] $record_y R0
place_at [lindex $records 1] $west_inner $record_y MY
place_at [lindex $records 2] $east_inner $record_y R0
place_at [lindex $records 3] [expr {$east_inner + $record_width + $halo}] $record_y MY
set record_top [expr {$record_y + $record_height}]

# HISTORY ROW
# The pairs sit at the core's corners. R0 already faces the bottom-edge pins down to the logic band, and the
# gap between the pairs lets the north pads' signals through.
lassign [master_size [lindex $history 0]] history_width history_height
set history_y [expr {$core_top - $history_height}]
place_at [lindex $history 0] $core_left $history_y R0
place_at [lindex $history 1] [expr {$core_left + $history_width + $halo}] $history_y MY
place_at [lindex $history 2] [expr {$core_right - 2 * $history_width - $halo}] $history_y R0
place_at [lindex $history 3] [expr {$core_right - $history_width}] $history_y MY

# LANE ARRAY
# Three columns west of the channel: voltage lanes 0 to 2 in the upper row and current lanes 3 to 5 below,
# so that each lane's group sits beside it and its partner under or over it. The lower row is mirrored
# about the x axis, so that the partner pins of both rows face the gap between them. Lanes keep two halos
# from each other and from the macro rows, which leaves an 80 um routing channel on every side for the
# group exchange, the set bus and the register bus.
set lane_gap [expr {2 * $halo}]
lassign [master_size [lindex $lanes 0]] lane_width lane_height
set array_height [expr {2 * $lane_height + $lane_gap}]
if {$array_height + 2 * $lane_gap > $history_y - $record_top} {
  error "the lane array needs [expr {$array_height + 2 * $lane_gap}] um between the macro rows, which leave [expr {$history_y - $record_top}] um"
}
set lower_y [expr {($record_top + $history_y - $array_height) / 2.0}]
set upper_y [expr {$lower_y + $lane_height + $lane_gap}]
set array_right [expr {$core_middle - $record_channel / 2.0}]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$array_right - (3 - $column) * $lane_width - (2 - $column) * $lane_gap}]
  place_at [lindex $lanes $column] $x $upper_y R0
  place_at [lindex $lanes [expr {$column + 3}]] $x $lower_y MX
}

# CHANNEL BLOCKAGES
# Global placement keeps out of the record channel and the two narrow ends of the records row, where
# logic would crowd the wires at the channel mouths. Repair and legalization may still use them.
proc soft_blockage {block x0 y0 x1 y1} {
  if {$x1 - $x0 <= 0 || $y1 - $y0 <= 0} {
    return
  }
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

set record_left [expr {$west_inner - $halo - $record_width}]
set record_right [expr {$east_inner + 2 * $record_width + $halo}]
soft_blockage $block [expr {$west_inner + $record_width}] $record_y $east_inner $record_top
soft_blockage $block $core_left $record_y $record_left $record_top
soft_blockage $block $record_right $record_y $core_right $record_top
