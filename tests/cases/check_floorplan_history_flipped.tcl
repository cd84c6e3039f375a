# Usage: IN_ODB=placed.odb OUT_ODB=flipped.odb openroad -exit -no_splash tests/cases/check_floorplan_history_flipped.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# HISTORY MACRO IN MX
# The first 512x64 macro by name is mirrored on its own footprint, which turns its bottom-edge pins toward
# the pad ring.
set history {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend history $inst
  }
}
set macro [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $history] 0]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
set before [$macro getOrient]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setLocation $x $y
$macro setPlacementStatus $status
set box [$macro getBBox]
if {[$box xMin] != $x || [$box yMin] != $y} {
  error "[$macro getName] moved to ([$box xMin], [$box yMin]) from ($x, $y)"
}
puts "mirrored [$macro getName] from $before to [$macro getOrient] in place"

write_db $::env(OUT_ODB)
