# Usage: IN_ODB=fenced.odb OUT_ODB=crossed.odb openroad -exit -no_splash tests/cases/check_floorplan_regions_crossed.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fence [lindex [[$block findRegion time_station] getBoundaries] 0]
set group [lindex [[$block findRegion time_station] getGroups] 0]

# MEMBER ACROSS THE EAST EDGE
# The member nearest the edge moves east until one site of it lies outside.
set member [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] xMax] - [[$a getBBox] xMax]}}}} [$group getInsts]] 0]
lassign [$member getLocation] x y
$member setLocation [expr {[$fence xMax] - [[$member getBBox] getDX] + $site_width}] $y
puts "moved member [string map {\\ ""} [$member getName]] one site across the east edge of time_station"

# OTHER CELL OVER THE EAST EDGE
# The cell in no group nearest the edge's upper end moves into the top row until one site of it lies inside.
set nearest ""
set best Inf
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$master isCore] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - [$fence xMax], ([$box yMin] + [$box yMax]) / 2.0 - [$fence yMax])}]
  if {$distance < $best} {
    set nearest $inst
    set best $distance
  }
}
$nearest setLocation [expr {[$fence xMax] - $site_width}] [expr {[$fence yMax] - [[$nearest getBBox] getDY]}]
puts "moved other cell [string map {\\ ""} [$nearest getName]] one site into time_station"

# SPARE CLUSTER SPLIT
# One cell of the first cluster in a fence leaves its group and moves just below the fence.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_* [$inst getName]] && [$inst getGroup] ne "NULL"} {
    set spare_group [$inst getGroup]
    set spare_fence [lindex [[$spare_group getRegion] getBoundaries] 0]
    $spare_group removeInst $inst
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {[$spare_fence yMin] - [[$inst getBBox] getDY]}]
    puts "moved spare [$inst getName] out of [$spare_group getName]"
    break
  }
}

write_db $::env(OUT_ODB)
