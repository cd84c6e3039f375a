if {[catch {
  if {[string match *.def $database]} {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $database
  } else {
    read_db $database
  }
} message]} {
  puts "UTILIZATION ERROR: $message"
  exit 1
}

# Cells are the core cells without fillers, macros are the SRAMs and, at the top, the lanes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0 || $cells == 0} {
  puts "UTILIZATION ERROR: no core area or no cells in $database"
  exit 1
}
puts [format "UTILIZATION %s %.2f cells %d of %.0f um2 macros %d of %.0f um2 core %.0f um2" [$block getName] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cells $cell_area $macros $macro_area $core_area]
exit 0
