# ANTENNAS
# A margin of 30% on each ratio leaves room for the detailed router, whose wires differ from the guides,
# so that no round of repair is needed after detailed routing. With the fences, the new diodes at fenced
# gates are placed again after the repair (diode_groups.tcl).
source $::env(BLOCK_HOME)/diode_groups.tcl
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before_repair.log
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

if {$::long_nets_held} {
  set ::long_nets_held 0
  untype_long_nets
}
