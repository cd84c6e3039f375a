# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE RING AND GRID
# The ring takes 14 of the 20 um between the core and the pad ring. It is fed only from the four VDD and
# VSS pads, whose straps are added after pdngen. Standard-cell rails reach TopMetal1 through stacked vias,
# and TopMetal2 crosses over everything. The TopMetal2 straps are 6 um wide and run the core's width
# beside each other, so the kit's rule TM2.bR asks 5 um between the two of a pair (over 5 um wide, over
# 50 um of parallel run); the ring's 5 um lines are not over 5 um wide, so its 2 um spacing stands.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMS
# Their supply pins run upright on Metal4. Metal5 straps cross them, low enough that one pair also crosses
# the short VDD! pins of the periphery at the bottom edge, and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# LANES
# A lane brings its own rails and straps, with supply pins on TopMetal1. The top joins them from its
# TopMetal2 straps.
define_pdn_grid -name lane -macro -cells twlane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
